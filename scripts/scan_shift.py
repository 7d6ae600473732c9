#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
# The final database may be a variant of its own (KMC_VARIANT, e.g. eco).
RESULTS = ROOT / "build/kmc/flow/results/asap7/kmc" / os.environ.get("KMC_VARIANT", "base")
REPORTS = ROOT / "build/kmc/flow/reports/asap7/kmc/base"
STAGES = ("3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb")
CHAINS = 9
EXTRA_CYCLES = 96

TESTBENCH = """\
`timescale 1ns/1ps
module scan_tb;
  reg        clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg  [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  reg  [8:0] pattern [0:CYCLES-1];

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  kmc dut (
    .clk(clk), .rst(1'b0), .ring_clk(ring_clk), .ring_rst(1'b0),
    .cmd_in_valid(1'b0), .cmd_in_data(64'd0), .cmd_out_ready(1'b0),
    .cond_valid(1'b0), .cond_bits(16'd0), .stream_ready(8'd0), .stream_space(8'd0),
    .ring_in_valid(1'b0), .ring_in_data(8'd0),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  integer cycle;
  initial begin
    $readmemb("pattern.txt", pattern);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $display("out %b", scan_out);
      scan_in = pattern[cycle];
    end
    $display("done");
    $finish;
  end
endmodule
"""


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        sys.exit(f"SCAN FAIL: {command[0]} failed, see {log}")


def newest_database():
    found = [RESULTS / name for name in STAGES if (RESULTS / name).exists()]
    if not found:
        sys.exit(f"SCAN FAIL: no placed or final database in {RESULTS}")
    return max(found, key=lambda path: path.stat().st_mtime)


# ----------------------------------------------------------------------------
# Run-time cell models
# ----------------------------------------------------------------------------

def write_models(work):
    # The kit ships RVT models only, so the L and SL copies are renamed and
    # lose their primitives, which the RVT copy already defines. Flop outputs
    # get 1 ns so that zero-delay clock buffers and gates cannot race the
    # data into the next flop of a chain.
    stdcell = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    models = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            text = text.replace("buf (QN, int_fwire_IQN)", "buf #1 (QN, int_fwire_IQN)")
            if flavour != "R":
                text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            model = work / f"{source.stem}_{flavour}.v"
            model.write_text(text)
            models.append(model)

    fakeram = (FLOW_HOME / "platforms/asap7/verilog/fakeram_256x128.v").read_text()
    fakeram = re.sub(r"^\s*specify.*?endspecify", "", fakeram, flags=re.S | re.M)
    (work / "fakeram_256x128.v").write_text(fakeram)
    models.append(work / "fakeram_256x128.v")
    return models


# ----------------------------------------------------------------------------
# Chain structure
# ----------------------------------------------------------------------------

def read_trace(path):
    chains = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) flops (\d+) inversions (\d) clock (\S+)$", line)
        if not match:
            sys.exit(f"SCAN FAIL: unparsed trace line '{line}'")
        index, status, flops, inversions, clock = match.groups()
        chains[int(index)] = dict(status=status, length=int(flops),
                                  inverted=int(inversions), clock=clock)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"SCAN FAIL: trace lists chains {sorted(chains)}")
    return chains


def read_flow_report(path):
    if not path.exists():
        sys.exit(f"SCAN FAIL: missing chain report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "flops", "clock"]:
        sys.exit(f"SCAN FAIL: {path} has no chain report header")
    lengths = {}
    for line in lines[1:]:
        match = re.match(r"(\d+)\s+(\d+)\s+(\S+)\s", line)
        if not match:
            sys.exit(f"SCAN FAIL: unparsed chain report line '{line}'")
        if int(match.group(1)) in lengths:
            sys.exit(f"SCAN FAIL: chain {match.group(1)} twice in {path}")
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def measured_latency(outputs, pattern, cycles):
    for delay in range(1, cycles - 8):
        observed = outputs[delay:]
        for inverted in (0, 1):
            expected = [bit ^ inverted for bit in pattern[:cycles - delay]]
            if observed == [str(bit) for bit in expected]:
                return delay, inverted
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--chain-report", type=Path, default=REPORTS / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/kmc/checks/scan")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="tie the middle scan input of chain N to scan_en")
    parser.add_argument("--skip-flop", type=int, metavar="N",
                        help="bypass the middle flop of chain N")
    args = parser.parse_args()

    database = args.odb or newest_database()
    if not database.exists():
        sys.exit(f"SCAN FAIL: missing database {database}")
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    print(f"database {database}")
    print(f"chain report {args.chain_report}")

    # Netlist and chain trace
    fault = ""
    if args.break_chain is not None:
        fault = f"break {args.break_chain}"
    elif args.skip_flop is not None:
        fault = f"skip {args.skip_flop}"
    environment = dict(os.environ, SCAN_ODB=str(database), SCAN_FAULT=fault,
                       SCAN_CHAINS=str(work / "chains.txt"),
                       SCAN_NETLIST=str(work / "kmc_scan.v"))
    run(["openroad", "-exit", "-no_splash", "-no_init", str(ROOT / "scripts/scan_netlist.tcl")],
        work / "netlist.log", env=environment)
    chains = read_trace(work / "chains.txt")
    reported = read_flow_report(args.chain_report)

    # Pattern and simulation
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    generator = random.Random(850)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    (work / "scan_tb.v").write_text(TESTBENCH.replace("CYCLES", str(cycles)))

    models = write_models(work)
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", "scan.vvp", "scan_tb.v", "kmc_scan.v"]
        + [model.name for model in models], work / "compile.log", cwd=work)
    run(["vvp", "-n", "scan.vvp"], work / "simulation.log", cwd=work)

    lines = [line.split()[1] for line in (work / "simulation.log").read_text().splitlines()
             if line.startswith("out ")]
    if len(lines) != cycles:
        sys.exit(f"SCAN FAIL: {len(lines)} of {cycles} cycles simulated")

    # Verdict per chain
    failures = 0
    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'report':>7} {'latency':>8} {'output':<11} verdict")
    for index in range(CHAINS):
        chain = chains[index]
        outputs = [line[CHAINS - 1 - index] for line in lines]
        length = chain["length"]
        expected = [str(bit ^ chain["inverted"]) for bit in pattern[index][:cycles - length]]
        observed = outputs[length:]
        latency, inverted = measured_latency(outputs, pattern[index], cycles)

        problems = []
        if chain["status"] != "ok":
            problems.append(f"trace {chain['status']}")
        if chain["clock"] != ("ring_clk" if index == 8 else "clk"):
            problems.append(f"clock {chain['clock']}")
        if reported.get(index) != length:
            problems.append(f"flow report {reported.get(index)}")
        if any(bit not in "01" for bit in observed):
            problems.append("X")
        if observed != expected:
            problems.append("mismatch")
        if latency is None:
            problems.append("pattern never emerges")
        elif latency != length:
            problems.append(f"latency {latency}")
        failures += bool(problems)

        sense = "inverted" if chain["inverted"] else "true"
        print(f"{index:<6} {chain['clock']:<9} {length:>6} {reported.get(index, '-'):>7} "
              f"{latency if latency else '-':>8} {sense:<11} "
              f"{'ok' if not problems else 'FAIL ' + ', '.join(problems)}")

    if failures:
        print(f"SCAN FAIL: {failures} of {CHAINS} chains")
        return 1
    print(f"SCAN PASS: {CHAINS} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
