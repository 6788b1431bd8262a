#!/usr/bin/env python3
"""Folds the clock gate parts of a lane netlist onto their gates, for a proof by register name."""

import re
import sys

# The clock tree stage splits a gate NAME into NAME and NAME_part1, NAME_part2 and so on, each
# with its own gated net. The netlist from synthesis has NAME alone, so every register's clock
# is compared against the gate's output only after the parts are folded back.
INSTANCE = re.compile(r"^\s*(ICG\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"(?<=[\s(,])\.(\w+)\s*\(\s*(\\\S+(?=\s)|[^\s()\\]+)\s*\)")
PART = re.compile(r"^(\\?.+)_part(\d+)$")


def fail(message):
    sys.exit(f"fold_gates: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: fold_gates.py NETLIST FOLDED")
    text = open(sys.argv[1]).read()

    gates = {}
    for match in INSTANCE.finditer(text):
        gates[match.group(2)] = (match, dict(PIN.findall("(" + match.group(3))))
    net_of_part = {}
    parts = []
    for name, (match, pins) in gates.items():
        part = PART.match(name)
        if not part:
            continue
        base = part.group(1)
        if base not in gates:
            fail(f"{name} has no gate {base}")
        base_pins = gates[base][1]
        # A part's clock, enable and scan enable come through other buffers of the same nets,
        # so they are not compared here. Sign-off's equivalence proves them with the lane.
        if "GCLK" not in pins or "GCLK" not in base_pins:
            fail(f"{name} has no GCLK connection")
        net_of_part[pins["GCLK"]] = base_pins["GCLK"]
        parts.append(match)

    # Parts out, their nets renamed to the gate's net wherever a pin names them
    for match in sorted(parts, key=lambda m: m.start(), reverse=True):
        text = text[: match.start()] + text[match.end():]

    # An escaped name ends at white space, so one is kept before the bracket
    def rename(pin):
        net = net_of_part.get(pin.group(2), pin.group(2))
        space = " " if net.startswith("\\") else ""
        return f".{pin.group(1)}({net}{space})"

    text = PIN.sub(rename, text)
    open(sys.argv[2], "w").write(text)
    print(f"fold_gates: {len(parts)} parts folded onto {len(set(net_of_part.values()))} gates")


if __name__ == "__main__":
    main()
