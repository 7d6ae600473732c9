#!/usr/bin/env python3
# ============================================================================
# copy_paths.py : a source copy names its own folder only
# ============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="copy folder, e.g. build/spare/src")
parser.add_argument("--others", nargs="+", required=True,
                    help="the other configurations' copy folders")
args = parser.parse_args()

copy = os.path.normpath(args.copy)
design_path = os.path.join(copy, "design.json")
bench_path = os.path.join(copy, "tb", "kmc_tb.sv")
failures = []

for path in (design_path, bench_path):
    if not os.path.isfile(path):
        failures.append("%s is missing" % path)
if failures:
    for failure in failures:
        print("COPY FAIL %s" % failure)
    sys.exit(1)

with open(design_path) as handle:
    design = json.load(handle)
with open(bench_path) as handle:
    bench = handle.read()

# Every file of the design and bench lies in the copy
named = list(design["files"]) + list(design["bench"]["files"]) + list(design["bench"]["data"])
named.append(design["model"])
for name in named:
    if not os.path.normpath(name).startswith(copy + os.sep):
        failures.append("design.json names %s outside %s" % (name, copy))

# No other configuration's folder in the design file or the bench
for other in args.others:
    other = os.path.normpath(other)
    if other == copy:
        continue
    for path, text in ((design_path, json.dumps(design)), (bench_path, bench)):
        if other + "/" in text:
            failures.append("%s names %s" % (path, other))

# The bench reads its cases from the copy
cases = re.findall(r'"([^"]*tests/cases/)"', bench)
if not cases:
    failures.append("%s names no cases folder" % bench_path)
for folder in cases:
    if os.path.normpath(folder) != os.path.join(copy, "tests", "cases"):
        failures.append("%s reads cases from %s" % (bench_path, folder))

for failure in failures:
    print("COPY FAIL %s" % failure)
if failures:
    sys.exit(1)
print("COPY PASS %s: %d files, cases from %s" % (copy, len(named), cases[0]))
