#!/usr/bin/env python3
"""Cell models of the three Vt flavours for gate-level simulation"""

import argparse
import os
import re
import sys

KIT = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

# The kit's flops and latches switch in zero time, and the clock reaches
# them through different numbers of zero-delay gates (clock gates, buffers).
# A 10 ps delay on their outputs keeps every flop sampling its old data.
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the RVT files and delay the sequential outputs
    text = []
    for name in FILES:
        path = os.path.join(arguments.kit, name)
        if not os.path.isfile(path):
            sys.exit("cells: no model file %s" % path)
        with open(path) as file:
            content = file.read()
        if name.startswith("asap7sc7p5t_SEQ"):
            content, count = OUTPUT_BUFFER.subn(r"\1buf #0.01 (\2, \3);", content)
            if count == 0:
                sys.exit("cells: no flop or latch output found in %s" % path)
            print("cells: %d flop and latch outputs delayed" % count)
        text.append(content)
    source = "\n".join(text)

    # write one copy of every cell for each flavour
    modules = 0
    with open(arguments.out, "w") as file:
        for flavour in FLAVOURS:
            copy = source.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
            modules += len(re.findall(r"^module ", copy, re.M))
            file.write(copy)
            file.write("\n")
    print("cells: %d cell models in %s" % (modules, arguments.out))


if __name__ == "__main__":
    main()
