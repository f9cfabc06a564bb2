#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*(?:,|$))", re.S)


class BreakError(Exception):
    pass


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        found[match.group(3).lstrip("\\")] = match
    return found


def pins(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(4))}


def rewire(text, match, changes):
    body = match.group(4)
    for pin, net in changes.items():
        body, count = re.subn(r"\." + pin + r"\((.*?)\)(?=\s*(?:,|$))", lambda _: f".{pin}({net})", body, count=1, flags=re.S)
        if count != 1:
            raise BreakError(f"{match.group(3)} has no pin {pin}")
    start, end = match.span(4)
    return text[:start] + body + text[end:]


def find(found, name):
    if name not in found:
        raise BreakError(f"no instance {name}")
    return found[name]


# chain: the third flop of a chain takes its scan input from the first, so the second is skipped
def break_chain(text, chains, chain):
    flops = []
    for line in open(chains):
        fields = line.split()
        if fields and fields[0] == "flop" and int(fields[1]) == chain:
            flops.append(re.sub(r"\\(.)", r"\1", fields[4]))
    if len(flops) < 3:
        raise BreakError(f"chain {chain} has fewer than three flops")
    found = instances(text)
    skipped = pins(find(found, flops[1]))["SI"]
    return rewire(text, find(found, flops[2]), {"SI": skipped})


def read_wait(text, replace):
    found = instances(text)
    names = {name.split("$")[0]: name for name in found if name.startswith("u_capture.wait_chain[")}
    if "u_capture.wait_chain[6]" not in names or "u_capture.wait_chain[2]" not in names:
        raise BreakError("no settling wait u_capture.wait_chain")
    late = pins(found[names["u_capture.wait_chain[6]"]])["QN"]
    net = replace(pins(found[names["u_capture.wait_chain[2]"]])["QN"])
    for name, match in sorted(found.items(), key=lambda item: -item[1].start()):
        changes = {pin: net for pin, value in pins(match).items() if value == late and pin != "QN"}
        if changes:
            text = rewire(text, match, changes)
    return text


def add_cells(text, wire, cells):
    first = re.search(r"^\s*wire\s", text, re.M)
    if not first:
        raise BreakError("no wire declarations in the netlist")
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    return text[:first.start()] + f" wire {wire};\n" + text[first.start():]


# capture: the window reads the seventh stage of the settling wait as never filled, so it never opens
def break_capture(text):
    text = read_wait(text, lambda early: "gatesim_high")
    return add_cells(text, "gatesim_high", " TIEHIx1_ASAP7_75t_L gatesim_tie (.H(gatesim_high));\n")


# early: the window reads the third stage of the settling wait in place of the seventh
def break_early(text):
    return read_wait(text, lambda early: early)


# output: the cell that drives a control output reads a flop that has no reset and toggles
def break_output(text, port):
    driver = [match for match in instances(text).values() if port in pins(match).values()]
    driver = [match for match in driver if any(net == port and pin in ("Y", "H", "L", "QN", "Q")
                                               for pin, net in pins(match).items())]
    if len(driver) != 1:
        raise BreakError(f"no single cell drives {port}")
    changes = {pin: "gatesim_unreset" for pin, net in pins(driver[0]).items() if net != port}
    text = rewire(text, driver[0], changes)
    return add_cells(text, "gatesim_unreset", " DFFHQNx1_ASAP7_75t_L gatesim_unreset_flop (.CLK(clk_core),\n"
                     "    .D(gatesim_unreset),\n    .QN(gatesim_unreset));\n")


def main():
    parser = argparse.ArgumentParser(description="write a broken copy of the etu netlist")
    parser.add_argument("fault", choices=["chain", "capture", "early", "output"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=9)
    parser.add_argument("--port", default="cfg_bvalid")
    args = parser.parse_args()
    text = open(args.netlist).read()
    try:
        if args.fault == "chain":
            text = break_chain(text, args.chains, args.chain)
        elif args.fault == "capture":
            text = break_capture(text)
        elif args.fault == "early":
            text = break_early(text)
        else:
            text = break_output(text, args.port)
    except (BreakError, KeyError) as error:
        print(f"gatesim_break: {error}")
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
