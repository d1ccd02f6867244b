#!/usr/bin/env bash
# Fail unless every design tool that the build calls is installed
set -euo pipefail
for tool in gatesyn laypnr eqcheck poppy openroad verilator signoff; do
  command -v "$tool" >/dev/null || { echo "ci: $tool is not installed"; exit 1; }
done
