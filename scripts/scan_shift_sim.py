#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VT = "R"


class SimError(Exception):
    pass


def read_chains(path):
    chains = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 6:
                index, length, first, last = (int(field) for field in fields[1:5])
                chains[index] = (length, first, last)
                flops[index] = []
            elif fields[0] == "flop" and len(fields) == 5 and int(fields[1]) in flops:
                index, position, phase = (int(field) for field in fields[1:4])
                if position != len(flops[index]):
                    raise SimError(f"{path}:{number}: flop out of order")
                flops[index].append(phase)
            else:
                raise SimError(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise SimError(f"{path}: chains must be numbered from 0 without gaps")
    for index, (length, first, last) in chains.items():
        phases = flops[index]
        if len(phases) != length or length == 0:
            raise SimError(f"{path}: chain {index} lists {len(phases)} flops for length {length}")
        if (phases[0], phases[-1]) != (first, last):
            raise SimError(f"{path}: chain {index} phases disagree with its flops")
        if any(after > before for before, after in zip(phases, phases[1:])):
            raise SimError(f"{path}: chain {index} crosses to a later phase")
        if not all(0 <= phase <= 3 for phase in phases):
            raise SimError(f"{path}: chain {index} has a phase outside 0 to 3")
    return [chains[index] for index in range(len(chains))]


def read_netlist(path, chains):
    text = open(path).read()
    body = re.search(r"^module etu\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise SimError(f"{path}: no module etu")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", body.group(1), re.M)
    if not width or int(width.group(1)) + 1 != chains:
        raise SimError(f"{path}: scan_in is not {chains} bits wide")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
    used = {}
    for match in instance.finditer(body.group(1)):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        empty = match.group(3) is not None
        used[cell] = used.get(cell, True) and empty
    return used


# The kit's models drive their functions from the delayed copies that
# $setuphold makes of the pins, which Icarus 12 leaves undriven. The copies
# written here drop the specify blocks and assign those nets from the pins.
# A flop's output also gets 20 ps of delay. Without it a flop whose clock
# passes fewer buffers, each a zero-delay step, changes its output before a
# later-clocked neighbour has sampled it, and the chain loses a bit.
def cell_models(text, vt):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

    def module(match):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        pins = {port.strip() for port in ports.split(",")}
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", body)) & pins)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        if "altos_dff " in body:
            body = re.sub(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", body)
        return f"module {name[:-len(KIT_VT)]}{vt} ({ports});{body}{assigns}endmodule"

    return re.sub(r"module\s+(\w+_ASAP7_75t_" + KIT_VT + r")\s*\(([^)]*)\);(.*?)endmodule", module, text, flags=re.S)


def kit_models(work, used):
    files = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    if not files:
        raise SimError("no ASAP7 cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell")
    defined = set()
    sources = []
    vts = {match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", cell) for cell in used) if match}
    for vt in sorted(vts):
        for name in files:
            text = cell_models(open(name).read(), vt)
            name = os.path.join(work, os.path.basename(name).replace(f"_{KIT_VT}VT_", f"_{vt}VT_"))
            with open(name, "w") as handle:
                handle.write(text)
            defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
            sources.append(name)
    return defined, sources


def macro_shell(name, lef):
    pins = {}
    current = None
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "PIN":
            current = fields[1]
        elif current and len(fields) >= 2 and fields[0] == "DIRECTION":
            base, _, index = current.partition("[")
            width = int(index.rstrip("]")) + 1 if index else 0
            direction = fields[1].lower()
            old = pins.get(base, (direction, 0))
            pins[base] = (direction, max(old[1], width))
            current = None
    lines = [f"module {name} ("]
    lines.append(",\n".join(
        f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base}"
        for base, (direction, width) in pins.items() if direction in ("input", "output")))
    lines.append(");")
    lines += [f"  assign {base} = 'x;" for base, (direction, _) in pins.items() if direction == "output"]
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="shift a flush and a random pattern through every scan chain of the etu netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb/scan_shift_tb.sv"))
    parser.add_argument("--macro-models", default=os.path.join(ROOT, "tb/models"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SimError(f"{tool} is not installed")
    for path in (args.netlist, args.chains, args.bench):
        if not os.path.isfile(path):
            raise SimError(f"{path} does not exist")
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    used = read_netlist(args.netlist, len(chains))
    defined, sources = kit_models(args.work, used)

    # macros and physical cells
    extra = []
    for cell in sorted(set(used) - defined):
        lef = os.path.join(FLOW_HOME, "platforms/asap7/lef", f"{cell}.lef")
        model = os.path.join(args.macro_models, f"{cell}.v")
        if os.path.isfile(model):
            sources.append(model)
        elif os.path.isfile(lef):
            extra.append(macro_shell(cell, lef))
        elif used[cell]:
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise SimError(f"no model for {cell}")
    shells = os.path.join(args.work, "scan_shift_shells.v")
    with open(shells, "w") as handle:
        handle.write("\n".join(extra))

    # chain parameters
    count = len(chains)
    packed = lambda bits, values: "{" + ", ".join(f"{bits}'d{value}" for value in reversed(values)) + "}"
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int SEED = {args.seed};\n")
        handle.write(f"localparam logic [{16 * count - 1}:0] LENGTHS = {packed(16, [c[0] for c in chains])};\n")
        handle.write(f"localparam logic [{4 * count - 1}:0] FIRST_PHASES = {packed(4, [c[1] for c in chains])};\n")
        handle.write(f"localparam logic [{4 * count - 1}:0] LAST_PHASES = {packed(4, [c[2] for c in chains])};\n")

    # compile and run
    image = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", args.work, "-o", image,
               args.bench, args.netlist, shells] + sources
    log = os.path.join(args.work, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(log) if "error" in line.lower()]
        raise SimError(f"iverilog failed, see {log}:\n" + "".join(errors[:10]))
    log = os.path.join(args.work, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"simulation ran past {args.timeout} s")
    lines = [line.rstrip() for line in open(log) if line.startswith("scan_shift:")]
    for line in lines[:40] + lines[40:][-1:]:
        print(line)
    if result.returncode != 0 or not lines or "PASS" not in lines[-1]:
        raise SimError(f"scan shift failed, see {log}")
    lengths = [chain[0] for chain in chains]
    print(f"scan_shift: {count} chains of {min(lengths)} to {max(lengths)} flops, netlist {args.netlist}")


if __name__ == "__main__":
    try:
        main()
    except (SimError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
