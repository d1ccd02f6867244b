#!/usr/bin/env python3
# Equivalence job for one level

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def liberty_files(vts, macros):
    files = []
    for vt in vts:
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"error: expected one {group} {vt} SS library, found {found}")
            files.append(found[0])
    for macro in macros:
        files.append(LIB_DIR / f"{macro}.lib")
    for path in files:
        if not path.is_file():
            sys.exit(f"error: missing Liberty {path}")
    return files


def strip_outputs(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, flags=re.S)
    if not header:
        sys.exit(f"error: the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"error: the netlist's {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r'^(\s*)output(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;',
                              r'\1wire\2 ' + port + ';', text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"error: cannot find the declaration of output {port}")
    return text


def tie_box_inputs(text, pins, boxes):
    """Tie the named inputs of every black box instance to 0, so that scan wiring between boxes is not compared."""
    for pin in pins:
        declared = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+" + re.escape(pin) + r"\s*;", boxes, flags=re.M)
        width = abs(int(declared.group(1)) - int(declared.group(2))) + 1 if declared else 1
        pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
        pieces = []
        position = 0
        count = 0
        for match in pattern.finditer(text):
            if match.start() < position:
                continue
            depth = 1
            index = match.end()
            while depth:
                if index >= len(text):
                    sys.exit(f"error: unbalanced connection of pin {pin}")
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            pieces.append(text[position:match.start()])
            pieces.append(f".{pin}({{{width}{{1'b0}}}})")
            position = index
            count += 1
        text = "".join(pieces) + text[position:]
        if count == 0:
            sys.exit(f"error: no box input {pin} to tie")
        print(f"eq: tied {pin} of {count} box instances to 0")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of one level against its RTL.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sources", type=Path, required=True, help="file list of the RTL")
    parser.add_argument("--stages", type=Path, required=True, help="stages folder of the synthesis")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=["scan_out"])
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--tie-box-input", action="append", default=[])
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--cells", type=Path, default=Path("build/cells"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    options = parser.parse_args()

    for path in (options.netlist, options.sources, options.stages):
        if not path.exists():
            sys.exit(f"error: missing {path}")
    sources = [line.strip() for line in options.sources.read_text().splitlines() if line.strip()]
    libraries = liberty_files(options.vt.split(), options.macro)

    # The checker refuses links and inputs in its own folder, so it runs in the real
    # folder with every input one level below.
    out = Path(os.path.realpath(options.out))
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "eqcheck.log", "difference.vcd"):
        (out / stale).unlink(missing_ok=True)
    print(f"eq: {options.level}: {options.netlist} against {len(sources)} RTL files in {out}")

    # write the reference
    command = ["gatesyn", "ref", "--top", options.level, "--threads", str(options.threads),
               "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for library in libraries:
        command += ["--lib", str(library)]
    for box in options.blackbox:
        command += ["--blackbox", box]
    for port in options.remove_port:
        command += ["--remove-port", port]
    command += sources
    print("eq: writing the reference")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "ref.log").write_text(result.stdout)
    if result.returncode != 0 or not (inputs / "ref.v").is_file():
        print(result.stdout[-3000:])
        sys.exit(f"error: gatesyn ref ended with {result.returncode}")
    if options.tie_box_input:
        reference = inputs / "ref.v"
        reference.write_text(tie_box_inputs(reference.read_text(), options.tie_box_input, (inputs / "ref.v.boxes").read_text()))
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"
    if "stop" in kinds:
        sys.exit("error: the reference findings say stop")
    print(f"eq: reference findings {sorted(kinds)}, golden_x {golden_x}")

    # copy the netlist without the scan outputs, and the stages
    netlist = strip_outputs(options.netlist.read_text(), options.level, options.remove_port)
    if options.tie_box_input:
        netlist = tie_box_inputs(netlist, options.tie_box_input, (inputs / "ref.v.boxes").read_text())
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(options.stages, inputs / "stages")
    physical = set((options.cells / "physical.txt").read_text().split())
    used = set(re.findall(r'^\s*(\S+)\s+\S+\s*\(', netlist, flags=re.M))
    ignored = sorted(physical & used)

    # write the job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    constants = ", ".join(item.replace("=", ": ") for item in options.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.level}'",
        f"verilog_design2_top: '{options.level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    # With several clocks the pulse and crossing guards cannot hold, so they are left to the
    # crossing check.
    if len(options.clock) > 1:
        job.append("control_rule: off")
    if ignored:
        job.append(f"ignored_cells: {quoted(ignored)}")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    # run the check
    print(f"eq: running the checker, {options.threads} threads, {options.wall} s at most")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "eqcheck.out").write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict" in line or "diagnosis" in line]
    for line in verdicts[-12:]:
        print("eq: " + line.split("] ", 3)[-1])
    if result.returncode == 0:
        print(f"eq: {options.level} PASS")
    else:
        print(f"eq: {options.level} FAIL (exit {result.returncode}), see {out}/eqcheck.out")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
