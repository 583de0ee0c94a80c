#!/usr/bin/env python3
"""SLVT share of a level's standard cells"""

import argparse
import re
import sys
from collections import Counter

from check_readers import CheckError, read_netlist_cells

SLVT_LIMIT = 0.28
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps, fillers and decaps hold no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(netlist):
    flavours = Counter()
    for master, _ in read_netlist_cells(netlist):
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if not cells:
        raise CheckError(f"{netlist} has no standard cells")
    return flavours, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one netlist per level")
    arguments = parser.parse_args()

    failed = 0
    for netlist in arguments.netlists:
        try:
            flavours, cells = share(netlist)
        except CheckError as error:
            print(f"{netlist}: cannot run: {error}  FAIL")
            failed += 1
            continue
        slvt = flavours["SL"] / cells
        passed = slvt <= SLVT_LIMIT
        failed += not passed
        print(f"{netlist}: SLVT {flavours['SL']} of {cells} cells ({100 * slvt:.1f}%, at most {100 * SLVT_LIMIT:.0f}%), "
              f"LVT {flavours['L']}, RVT {flavours['R']}  {'PASS' if passed else 'FAIL'}")
    print(f"vt: {len(arguments.netlists)} netlists, {failed} failed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
