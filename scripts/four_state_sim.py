import argparse
import json
import os
import re
import subprocess
import sys

from scan_shift_sim import PLATFORM, kit_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a patched copy")
    parser.add_argument("--netlist", help="gate netlist to run in place of the RTL")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(root, "design.json")) as source:
        design = json.load(source)

    # MODELS
    # The kit's cells and its 256x128 macro, in a form Icarus runs. The macro
    # model ORs a write into the word, so a write replaces it here. In a gate
    # netlist the flip-flops switch 50 ps after their edge, so that the clock
    # tree of zero-delay buffers cannot race the data.
    cells = os.path.join(arguments.work, "cells.v")
    kit_models(cells, flop_delay=0.05 if arguments.netlist else None)
    with open(os.path.join(PLATFORM, "verilog", "fakeram_256x128.v")) as source:
        macro = source.read()
    macro = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", macro, flags=re.S | re.M)
    macro = macro.replace("(wd_in) | (mem[addr_in])", "wd_in")
    macro_model = os.path.join(arguments.work, "fakeram_256x128.v")
    with open(macro_model, "w") as out:
        out.write(macro)

    # BUILD AND RUN
    program = os.path.join(arguments.work, "four_state.vvp")
    sources = [cells, os.path.join(root, "tb", "models", "fakeram7_64x256.sv"), macro_model]
    if arguments.netlist:
        sources.append(arguments.netlist)
    else:
        rtl = arguments.rtl or os.path.join(root, "rtl")
        sources += [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    sources.append(os.path.join(root, "tb", "x", "four_state_tb.v"))
    subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "four_state_tb"] + sources, check=True)
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "four_state.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("FOUR-STATE", "X at", "STATUS", "TOP_N", "expected"))]
    print("\n".join(lines))
    if run.returncode != 0 or not lines or lines[-1] != "FOUR-STATE PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
