#!/usr/bin/env python3
# ============================================================================
# targets.py : project target table beyond sign-off
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BRANCH_LIMIT = 7

ITEMS = (
    ("placed cells", "-"),
    ("utilization of L %", "-"),
    ("core insertion ps", "SS"), ("core insertion ps", "TT"), ("core insertion ps", "FF"),
    ("core skew ps", "SS"), ("core skew ps", "TT"), ("core skew ps", "FF"),
    ("flop late spread ps", "SS"), ("flop late spread ps", "TT"), ("flop late spread ps", "FF"),
    ("SRAM lead ps", "SS"), ("SRAM lead ps", "TT"), ("SRAM lead ps", "FF"),
    ("SRAM spread ps", "SS"), ("SRAM spread ps", "TT"), ("SRAM spread ps", "FF"),
    ("hold buffer area %", "-"),
    ("SLVT cells %", "-"),
)


def judge(value, limit):
    match = re.fullmatch(r"(at most|under) ([\d.]+)|([\d.]+) to ([\d.]+)", limit)
    if value is None or not match:
        return "FAIL"
    if match.group(1) == "at most":
        return "pass" if value <= float(match.group(2)) else "FAIL"
    if match.group(1) == "under":
        return "pass" if value < float(match.group(2)) else "FAIL"
    return "pass" if float(match.group(3)) <= value <= float(match.group(4)) else "FAIL"


# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

def read_clock_report(path):
    rows = {}
    if not path.exists():
        return rows, "missing"
    text = path.read_text()
    database = re.search(r"^database\s+(\S+)", text, re.M)
    if not database or not Path(database.group(1)).exists():
        return rows, "no database"
    if Path(database.group(1)).stat().st_mtime > path.stat().st_mtime:
        return rows, "stale"
    for line in text.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) >= 5 and (fields[0], fields[1]) in ITEMS:
            try:
                value = float(fields[2])
            except ValueError:
                value = None
            rows[(fields[0], fields[1])] = (value, fields[3])
    return rows, None


# ----------------------------------------------------------------------------
# Branch latency from the bench
# ----------------------------------------------------------------------------

def run_bench(work, design_file):
    # The kit's SRAM model ORs each write into the stored word, so the
    # run-time copy writes plainly. The ICG model is written here too.
    work.mkdir(parents=True, exist_ok=True)
    fakeram = (FLOW_HOME / "platforms/asap7/verilog/fakeram_256x128.v").read_text()
    fakeram = fakeram.replace("(wd_in) | (mem[addr_in])", "wd_in")
    (work / "fakeram_256x128.v").write_text(fakeram)
    (work / "icg_model.v").write_text(
        "module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n"
        "  logic enable_latch;\n"
        "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
        "  assign GCLK = CLK & enable_latch;\n"
        "endmodule\n")

    try:
        design = json.loads(design_file.read_text())
        sources = [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    except (OSError, ValueError, KeyError) as error:
        return work / "run.test=branches.log", f"no design ({error})"
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        return work / "run.test=branches.log", f"no file {missing[0]}"

    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", design["bench"]["timescale"], "--top-module", design["bench"]["top"],
             "--Mdir", str(work / "obj"), "-o", "bench", "-j", "4",
             str(work / "fakeram_256x128.v"), str(work / "icg_model.v")] + sources
    log = work / "run.test=branches.log"
    with open(work / "build.log", "w") as handle:
        if subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT).returncode:
            return log, "build failed"
    with open(log, "w") as handle:
        subprocess.run([str(work / "obj/bench"), "+test=branches"], cwd=ROOT,
                       stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    return log, None


def read_branch_latency(log):
    if not log.exists():
        return None, "missing"
    text = log.read_text()
    if "BENCH PASS" not in text:
        return None, "bench failed"
    match = re.search(r"^worst branch latency (\d+) cycles", text, re.M)
    if not match:
        return None, "no latency"
    return int(match.group(1)), None


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build/kmc/checks")
    parser.add_argument("--signoff-dir", type=Path, default=ROOT / "build/signoff/kmc")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--clock-report", type=Path,
                        help="default: clock/clock_report.txt in the work folder")
    parser.add_argument("--bench-log", type=Path,
                        help="default: bench/run.test=branches.log in the sign-off folder")
    parser.add_argument("--run-bench", action="store_true",
                        help="run the branches bench here instead of reading a log")
    args = parser.parse_args()
    args.clock_report = args.clock_report or args.work / "clock/clock_report.txt"

    table = []
    rows, problem = read_clock_report(args.clock_report)
    for item, corner in ITEMS:
        name = item if corner == "-" else f"{item} {corner}"
        if (item, corner) in rows:
            value, limit = rows[(item, corner)]
            measured = "-" if value is None else f"{value:g}"
            table.append((name, limit, measured, judge(value, limit), args.clock_report))
        else:
            table.append((name, "-", problem or "not in report", "FAIL", args.clock_report))

    # Branches run of the judged sign-off folder
    log = args.bench_log or args.signoff_dir / "bench/run.test=branches.log"
    problem = None
    if args.run_bench:
        log, problem = run_bench(args.work / "bench", args.design)
    latency, problem = (None, problem) if problem else read_branch_latency(log)
    table.append(("branch latency cycles", f"at most {BRANCH_LIMIT}",
                  problem or str(latency), judge(latency, f"at most {BRANCH_LIMIT}"), log))

    lines = [f"{'target':<26}{'limit':<18}{'measured':<14}{'verdict':<9}source"]
    for name, limit, measured, verdict, source in table:
        try:
            source = Path(os.path.abspath(source)).relative_to(ROOT)
        except ValueError:
            pass
        lines.append(f"{name:<26}{limit:<18}{measured:<14}{verdict:<9}{source}")
    misses = sum(row[3] != "pass" for row in table)
    lines.append(f"TARGETS {'FAIL' if misses else 'PASS'}: {len(table) - misses} of {len(table)} met")

    print("\n".join(lines))
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "targets.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
