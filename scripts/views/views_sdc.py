#!/usr/bin/env python3
import re
import sys

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, and
# test_mode held low holds the capture gates open, so the model would have
# almost no register arcs.
HEAD = """# timing model
# With this switch func.sdc leaves test_mode and scan_en free. test_mode stays
# free so that the capture gates pass clk_core and clk_cfg to the registers.
set ::etu_test_pins_free 1

"""
TAIL = """
# scan_en held low again, which keeps every clock mux and scan flop functional
set_case_analysis 0 [get_ports scan_en]
"""


def commands(text):
    command = []
    for line in text.split("\n"):
        command.append(line)
        if line.endswith("\\"):
            continue
        yield "\n".join(command)
        command = []
    if command:
        yield "\n".join(command)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_sdc.py FUNC_SDC OUT_SDC")
    source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()

    kept = []
    dropped = 0
    for command in commands(text):
        if re.match(r"\s*set_driving_cell\b", command):
            dropped += 1
            continue
        kept.append(command)

    # A driving cell set any other way (in a one-line loop, or through a
    # variable) would still reach write_timing_model.
    code = "\n".join(line.split("#", 1)[0] for line in "\n".join(kept).split("\n"))
    if "set_driving_cell" in code:
        sys.exit(f"views_sdc: {source} sets a driving cell in a form this script cannot remove")
    if "::etu_test_pins_free" not in code:
        sys.exit(f"views_sdc: {source} has no ::etu_test_pins_free switch to leave test_mode free")

    with open(target, "w") as stream:
        stream.write(HEAD + "\n".join(kept).rstrip("\n") + "\n" + TAIL)
    print(f"views_sdc: {target} written from {source}, {dropped} set_driving_cell command(s) left out")


main()
