#!/usr/bin/env python3
# ============================================================================
# latency_compare.py : flops' mean latency against a reference table
# ============================================================================

import argparse
import csv
import sys

CORNERS = ("SS", "TT", "FF")
GROUPS = (("flops", "clk"), ("ring", "ring_clk"))


def read_means(path):
    means = {}
    with open(path) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith("#")]
    for row in csv.reader(rows):
        if row[0] == "corner":
            continue
        corner, kind, group = row[0], row[1], row[2]
        if (kind, group) in GROUPS:
            means[(corner, group)] = float(row[5])
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="clock_groups.csv of the database under test")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    args = parser.parse_args()

    try:
        reference = read_means(args.reference)
        measured = read_means(args.table)
    except (OSError, ValueError, IndexError) as error:
        print(f"LATENCY FAIL: {error}")
        return 1

    failed = 0
    print(f"{'clock':<9} {'corner':<6} {'mean ps':>8} {'reference':>9} {'shift':>7}  verdict")
    for _, group in GROUPS:
        for corner in CORNERS:
            key = (corner, group)
            if key not in reference or key not in measured:
                print(f"LATENCY FAIL: no flops' mean of {group} at {corner}")
                failed += 1
                continue
            shift = measured[key] - reference[key]
            verdict = "pass" if abs(shift) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{group:<9} {corner:<6} {measured[key]:8.1f} {reference[key]:9.1f} {shift:+7.1f}  {verdict}")
    if failed:
        print(f"LATENCY FAIL: {failed} of {len(GROUPS) * len(CORNERS)} means beyond {args.tolerance:g} ps")
        return 1
    print(f"LATENCY PASS: every flops' mean within {args.tolerance:g} ps of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
