#!/usr/bin/env python3
# ============================================================================
# check_stage_sdc.py : clock period and constraints path of each flow stage
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Written SDC and log of each stage of a routed variant, in flow order
ROUTED = (
    ("1_synth.sdc", "1_2_yosys.log"),
    ("2_1_floorplan.sdc", None),
    ("2_floorplan.sdc", None),
    ("3_place.sdc", None),
    ("4_cts.sdc", "4_1_cts.log"),
    ("5_1_grt.sdc", None),
    ("5_route.sdc", None),
    ("6_1_fill.sdc", None),
    ("6_final.sdc", None),
)
PLACED = ROUTED[:4]

# A repair session on a routed database writes its fill stage anew, and
# the final report after it writes no SDC of its own
REPAIRED = {
    "vt": (("6_1_fill.sdc", "6_vt_swap.log"),),
    "eco": (("6_1_fill.sdc", "6_eco.log"),),
}

CONSTRAINT_NAMES = ("kmc_flow.sdc", "kmc_func.sdc", "kmc_shift.sdc")


def stages_of(variant, index, placed_only):
    if index == 0:
        return PLACED if placed_only else ROUTED
    kind = variant.rsplit("_", 1)[-1]
    if kind not in REPAIRED:
        raise ValueError(f"variant {variant} is neither a routed nor a repaired one")
    return REPAIRED[kind]


def check_sdc(path, period):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    clock = re.search(r"^create_clock -name clk -period ([\d.]+)", text, re.M)
    if not clock:
        return f"{path}: no create_clock of clk"
    if abs(float(clock.group(1)) - period) > 1e-6:
        return f"{path}: clk period {float(clock.group(1)):g} ps, {period:g} expected"
    bounds = re.findall(r"^set_max_delay .*?([\d.]+)$", text, re.M)
    if len(bounds) != 2 or any(abs(float(bound) - period) > 1e-6 for bound in bounds):
        return f"{path}: crossing bounds {bounds}, two of {period:g} ps expected"
    return None


def check_log(path, constraints):
    named = []
    for line in path.read_text(errors="replace").splitlines():
        for match in re.finditer(r"(\S*(?:%s))" % "|".join(map(re.escape, CONSTRAINT_NAMES)), line):
            named.append(match.group(1))
    if not named:
        return f"{path}: names no constraints file"
    foreign = sorted({name for name in named if Path(name).parent != constraints})
    if foreign:
        return f"{path}: names constraints outside {constraints}: {', '.join(foreign)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True, help="the flow's WORK_HOME")
    parser.add_argument("--variants", nargs="+", required=True,
                        help="routed variant first, then its repair variants (*_vt, *_eco)")
    parser.add_argument("--period", type=float, required=True, help="clk period in ps")
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the copy's SDC")
    parser.add_argument("--stages", choices=("placement", "all"), default="all")
    args = parser.parse_args()

    failures = []
    checked = 0
    for index, variant in enumerate(args.variants):
        results = args.work / "results/asap7/kmc" / variant
        logs = args.work / "logs/asap7/kmc" / variant
        try:
            stages = stages_of(variant, index, args.stages == "placement")
        except ValueError as error:
            failures.append(str(error))
            continue
        for sdc, log in stages:
            checked += 1
            problems = []
            if not (results / sdc).is_file():
                problems.append(f"{results / sdc}: missing")
            else:
                problems.append(check_sdc(results / sdc, args.period))
            if log and not (logs / log).is_file():
                problems.append(f"{logs / log}: missing")
            elif log:
                problems.append(check_log(logs / log, args.constraints))
            problems = [problem for problem in problems if problem]
            failures += problems
            print(f"{variant:<16} {sdc:<18} {log or '-':<16} {'FAIL' if problems else 'pass'}")

    for failure in failures:
        print(f"SDC FAIL: {failure}")
    if failures:
        print(f"SDC FAIL: {len(failures)} problems in {checked} stages")
        return 1
    print(f"SDC PASS: {checked} stages at {args.period:g} ps, constraints from {args.constraints}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
