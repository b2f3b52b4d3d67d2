#!/usr/bin/env python3
"""Hold slack on global-route estimates against sign-off's, endpoint by endpoint

Usage: compare_hold.py ESTIMATE_DIR SIGNOFF_TIMING_DIR [NEAR_PS]

ESTIMATE_DIR holds slow.rpt and fast.rpt from scripts/hold_estimates.tcl. SIGNOFF_TIMING_DIR is
sign-off's timing/func folder, whose SS and FF folders hold sta.tsv. Prints, for each corner, how
far the estimate lies above sign-off's slack over all endpoints and over those that sign-off puts
within NEAR_PS (default 30 ps) of zero, and the endpoints that sign-off finds failing.
"""
import os
import re
import sys

ROW = re.compile(r"^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(\[WARNING|min_delay/hold group|Required|Endpoint|-+$|$)")


def read_estimates(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ROW.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
            elif not SKIP.match(line.strip()):
                sys.exit(f"compare_hold: {path}:{number}: unparsed line: {line}")
    if not slacks:
        sys.exit(f"compare_hold: {path} holds no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                pin = fields[5]
                slack = float(fields[4]) * 1000.0
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"compare_hold: {path} holds no hold slack")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate_dir, signoff_dir = sys.argv[1:3]
    near = float(sys.argv[3]) if len(sys.argv) == 4 else 30.0
    for corner, scene in (("SS", "slow"), ("FF", "fast")):
        estimates = read_estimates(os.path.join(estimate_dir, f"{scene}.rpt"))
        signoff = read_signoff(os.path.join(signoff_dir, corner, "sta.tsv"))
        common = sorted(set(estimates) & set(signoff))
        if not common:
            sys.exit(f"compare_hold: {corner}: no endpoint in both reports")
        gaps = [estimates[pin] - signoff[pin] for pin in common]
        near_pins = [pin for pin in common if signoff[pin] < near]
        near_gaps = [estimates[pin] - signoff[pin] for pin in near_pins]
        print(f"compare_hold: {corner}: {len(estimates)} estimated, {len(signoff)} signed-off, {len(common)} in both")
        print(f"compare_hold: {corner}: estimate minus sign-off over all: mean {sum(gaps) / len(gaps):.1f} ps, "
              f"99th percentile {percentile(gaps, 0.99):.1f} ps, max {max(gaps):.1f} ps, min {min(gaps):.1f} ps")
        if near_gaps:
            print(f"compare_hold: {corner}: over the {len(near_pins)} endpoints within {near:.0f} ps: mean "
                  f"{sum(near_gaps) / len(near_gaps):.1f} ps, 99th percentile {percentile(near_gaps, 0.99):.1f} ps, "
                  f"max {max(near_gaps):.1f} ps")
        failing = sorted((signoff[pin], pin) for pin in common if signoff[pin] < 0)
        print(f"compare_hold: {corner}: {len(failing)} endpoints fail at sign-off")
        for slack, pin in failing:
            print(f"compare_hold: {corner}:   {pin} sign-off {slack:.1f} ps, estimate {estimates[pin]:.1f} ps")


if __name__ == "__main__":
    main()
