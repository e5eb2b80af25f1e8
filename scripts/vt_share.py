#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 0.25
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+(\\?\S+)", re.M)
SPARE = re.compile(r"^\\?spare_")
# Fill, taps and decap carry no logic, so they count neither way.
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    args = parser.parse_args()

    flavours = Counter()
    spares = Counter()
    excluded = 0
    for cell, flavour, name in CELL.findall(open(args.netlist).read()):
        if EXCLUDED.match(cell):
            excluded += 1
        else:
            flavours[flavour] += 1
            if SPARE.match(name):
                spares[flavour] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.netlist}")
        return 1

    share = flavours["SL"] / total
    counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("R", "L", "SL", "SRAM") if flavours[flavour])
    print(f"standard cells: {total} ({counts}); {excluded} tap, fill and decap cells left out")
    print(f"SLVT share: {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    if spares:
        logic = total - sum(spares.values())
        print(f"of which spare cells: {sum(spares.values())}; without them {logic} cells, "
              f"SLVT share {100 * (flavours['SL'] - spares['SL']) / logic:.2f}%")
    if share > LIMIT:
        print("FAIL the SLVT share is over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
