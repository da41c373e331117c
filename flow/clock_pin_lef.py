#!/usr/bin/env python3
"""Routing copy of a cell LEF with the clock gates' CLK pins reduced to M2."""

# A clock gate's CLK pin joins M1 pieces to an M2 bar through V1 cuts. The router can drop a VIA12 on an M1 piece
# within 23 nm (V1.S.2) of the cell's own cut, a rule it does not hold against pin cuts (an ICGx6p67DC in runs 21
# and 22, one marker each). The copy keeps the M2 bar as the pin and turns the M1 pieces and the cuts into
# obstructions, so the router joins the pin on M2 and keeps its own cuts clear of the cell's.

import re
import sys

GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")


def fail(message):
    sys.exit(f"clock_pin_lef: {message}")


def convert(lines):
    output = []
    changed = []
    macro = None
    pin = None
    moved = {}
    kept = set()
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1] if GATE.match(words[1]) else None
            moved = {}
            kept = set()
        elif macro and words[:2] == ["PIN", "CLK"]:
            pin = "CLK"
        elif pin and words[:2] == ["END", "CLK"]:
            if set(moved) != {"M1", "V1"}:
                fail(f"line {number}: {macro} CLK has layers {sorted(moved)} to move, M1 and V1 expected")
            if kept != {"M2"}:
                fail(f"line {number}: {macro} CLK keeps layers {sorted(kept)}, M2 expected")
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in ("M1", "V1"):
                moved[layer] = []
                continue
            kept.add(layer)
        elif pin and words[:1] == ["RECT"] and layer in ("M1", "V1"):
            moved[layer].append(line.strip())
            continue
        elif pin and words[:1] == ["END"]:
            layer = None
        elif macro and words == ["OBS"]:
            if not moved:
                fail(f"line {number}: {macro} has OBS before its CLK pin")
            output.append(line)
            for name in ("M1", "V1"):
                output.append(f"    LAYER {name} ;\n")
                output.extend(f"      {rect}\n" for rect in moved[name])
            changed.append((macro, len(moved["M1"]), len(moved["V1"])))
            macro = None
            continue
        elif macro and words[:2] == ["END", macro]:
            fail(f"line {number}: {macro} ends without OBS")
        output.append(line)
    return output, changed


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_pin_lef.py KIT_LEF OUTPUT_LEF")
    with open(sys.argv[1]) as source:
        lines = source.readlines()
    output, changed = convert(lines)
    if not changed:
        fail(f"{sys.argv[1]} holds no DC clock gate")
    with open(sys.argv[2], "w") as target:
        target.writelines(output)
    for macro, m1, v1 in changed:
        print(f"{macro}: CLK keeps M2, {m1} M1 and {v1} V1 rectangles made obstructions")
    print(f"{len(changed)} clock gates changed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
