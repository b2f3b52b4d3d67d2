#!/usr/bin/env python3
# Threshold-voltage share of a netlist
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0


def count_flavours(path):
    flavours = Counter()
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                flavours[match.group(2)] += 1
    return flavours


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py NETLIST")
    flavours = count_flavours(sys.argv[1])
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cell found in {sys.argv[1]}")

    # report each flavour, then judge SLVT
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"vt_share: {flavour:4} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: SLVT {share:.2f}% of {total} cells, limit {LIMIT_PCT}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
