import argparse
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
CHAINS = 16


def kit_models(path, flop_delay):
    """Writes the kit's RVT cell models, renamed for LVT and SLVT too, in a form Icarus runs.

    Icarus drives no delayed_* net of a $setuphold, so the specify blocks go and
    each delayed net follows its pin. With flop_delay (in ns), every flip-flop
    output changes that long after its edge, so that a clock tree of zero-delay
    buffers cannot race the data. Returns the output pins of each module.
    """
    primitives = {}
    modules = []
    outputs = {}
    for name in KIT_MODELS:
        with open(os.path.join(PLATFORM, "verilog", "stdcell", name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)
            delayed = re.findall(r"\bdelayed_(\w+)\b", body)
            assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(delayed)))
            body = body.replace("endmodule", assigns + "endmodule")
            if flop_delay and re.search(r"\baltos_dff", body):
                body = re.sub(r"\bbuf\s*\(", f"buf #{flop_delay} (", body)
            modules.append(body)
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[match.group(1)] = pins
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for suffix in ("R", "L", "SL"):
            for module in modules:
                out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}") + "\n\n")
    return {re.sub(r"_ASAP7_75t_R$", "", name): pins for name, pins in outputs.items()}


def macro_stubs(path, netlist_text):
    """Writes a module for each macro of the netlist from its LEF, outputs left undriven."""
    with open(path, "w") as out:
        for lef in sorted(os.listdir(os.path.join(PLATFORM, "lef"))):
            macro = lef[:-4]
            if not lef.startswith("fakeram") or not re.search(rf"^\s*{macro}\s", netlist_text, re.M):
                continue
            with open(os.path.join(PLATFORM, "lef", lef)) as source:
                text = source.read()
            pins = {}
            for name, direction in re.findall(r"PIN\s+(\S+).*?DIRECTION\s+(\w+)", text, re.S):
                bus = re.match(r"(\w+)\[(\d+)\]", name)
                base, index = (bus.group(1), int(bus.group(2))) if bus else (name, None)
                width = pins.get(base, (direction, -1))[1]
                pins[base] = (direction, max(width, index if index is not None else -1))
            ports = []
            for base, (direction, top) in pins.items():
                kind = "input" if direction == "INPUT" else "output"
                ports.append(f"  {kind} {f'[{top}:0] ' if top >= 0 else ''}{base}")
            out.write(f"module {macro} (\n" + ",\n".join(ports) + "\n);\nendmodule\n\n")


def instances(netlist_text):
    """Yields master, instance name and {pin: net} for every cell of a flat netlist from write_verilog."""
    body = netlist_text.split(";", 1)[1]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        if match.group(1) in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        yield match.group(1), match.group(2), {name: net.lstrip("\\") for name, net in pin.findall(match.group(3))}


def trace_chains(netlist_text, outputs):
    """Follows each chain back from scan_out[i] to scan_in[i]: its flip-flops and whether it inverts."""
    drivers = {}
    flops = []
    for master, name, pins in instances(netlist_text):
        kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
        if kind.startswith("SDF"):
            flops.append(name)
        for pin, net in pins.items():
            if pin in outputs.get(kind, ()):
                drivers[net] = (kind, name, pins)
    if re.search(r"^\s*assign\s", netlist_text, re.M):
        sys.exit("the netlist has assign statements, which the chain trace does not follow")

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members = []
        inverted = False
        while net != f"scan_in[{chain}]":
            if net not in drivers:
                sys.exit(f"chain {chain}: {net} has no driver on the way back to scan_in[{chain}]")
            kind, name, pins = drivers[net]
            if kind.startswith("SDFH") and net == pins.get("QN"):
                members.append(name)
                inverted = not inverted
                net = pins["SI"]
            elif re.match(r"(BUF|HB)", kind):
                net = pins["A"]
            elif kind.startswith("INV"):
                inverted = not inverted
                net = pins["A"]
            else:
                sys.exit(f"chain {chain}: {net} is driven by {name} ({kind}), which is no scan stage or buffer")
            if len(members) > len(flops):
                sys.exit(f"chain {chain}: loop through {name}")
        chains.append((list(reversed(members)), inverted))
    return chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as source:
        netlist = source.read()
    models = os.path.join(arguments.work, "cells.v")
    stubs = os.path.join(arguments.work, "macros.v")
    outputs = kit_models(models, flop_delay=1)
    macro_stubs(stubs, netlist)

    # EXPECTED CHAINS
    # The netlist's own wiring gives each chain's flip-flops and polarity. The
    # chains must hold every scan flip-flop once and differ in length by one at
    # most, as the stitching cuts them from equal strips.
    chains, flops = trace_chains(netlist, outputs)
    lengths = [len(members) for members, _ in chains]
    failures = []
    stitched = [flop for members, _ in chains for flop in members]
    if not flops:
        failures.append("no scan flip-flop in the netlist")
    if len(set(stitched)) != len(stitched):
        failures.append("a scan flip-flop sits in more than one chain")
    missing = set(flops) - set(stitched)
    if missing:
        failures.append(f"{len(missing)} scan flip-flops are in no chain, for example {sorted(missing)[0]}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    for chain, (members, inverted) in enumerate(chains):
        print(f"SCAN chain {chain}: traced {len(members)} flip-flops, {'inverting' if inverted else 'not inverting'}")

    # SIMULATION
    # Enough cycles to fill the longest chain and then compare a whole chain's
    # worth of bits at its end.
    cycles = 2 * max(lengths) + 64
    with open(os.path.join(arguments.work, "chains.vh"), "w") as header:
        for chain, (members, inverted) in enumerate(chains):
            header.write(f"expected_length[{chain}] = {len(members)};\n")
            header.write(f"expected_invert[{chain}] = 1'b{int(inverted)};\n")
    program = os.path.join(arguments.work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-I", arguments.work, "-o", program, "-s", "scan_shift_tb", models, stubs,
                    arguments.netlist, os.path.join(root, "tb", "scan", "scan_shift_tb.v")], check=True)
    run = subprocess.run(["vvp", "-n", program, f"+cycles={cycles}"], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines))

    # VERDICT
    if run.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        failures.append("the shift simulation did not pass")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"SCAN PASS {len(flops)} flip-flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
