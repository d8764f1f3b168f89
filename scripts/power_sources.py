#!/usr/bin/env python3
"""Print the [power] sources of signoff/ddce.toml from a placed DEF.

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1
straps. Each net's TopMetal2 straps run east-west at PITCH um, the first at
FIRST um above the die's south edge, VSS half a pitch above VDD.
"""
import re
import sys

PITCH = 200.0
FIRST = {"VDD": 100.0, "VSS": 200.0}


def straps(def_text, net):
    """x of each full-height TopMetal1 strap of a supply net, in um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M).group(0)
    body = re.search(r"^    - %s .*?;\s*$" % net, section, re.S | re.M).group(0)
    found = set()
    for x0, y0, x1, y1 in re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if x0 == x1 and float(y0) / units <= die[1] and float(y1) / units >= die[3]:
            found.add(float(x0) / units)
    return sorted(found), die


def main():
    text = open(sys.argv[1]).read()
    print("[power]")
    for net in ("VDD", "VSS"):
        xs, die = straps(text, net)
        if not xs:
            sys.exit("no full-height TopMetal1 strap on %s" % net)
        ys = []
        y = FIRST[net]
        while y < die[3]:
            ys.append(y)
            y += PITCH
        points = ", ".join('["TopMetal1", %.2f, %.2f]' % (x, y) for y in ys for x in xs)
        print("sources.%s = [%s]" % (net, points))


if __name__ == "__main__":
    main()
