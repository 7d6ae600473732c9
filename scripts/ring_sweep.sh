#!/usr/bin/env bash
# ============================================================================
# ring_sweep.sh : bench runs over a range of core clock periods
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
DESIGN=$ROOT/design.json
WORK=$ROOT/build/ring_sweep
PERIODS="1.000 1.006 1.024 1.052 1.072 1.100 1.116 1.150 1.176 1.186 1.218 1.240 1.276 1.300"
SEED=1

while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    --periods) PERIODS=$2; shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    *) echo "usage: $0 [--design FILE] [--work DIR] [--periods 'NS ...'] [--seed N]" >&2; exit 2 ;;
  esac
done

for tool in verilator python3 make; do
  command -v "$tool" >/dev/null || { echo "SWEEP FAIL: missing tool $tool"; exit 1; }
done
[ -f "$DESIGN" ] || { echo "SWEEP FAIL: no design file $DESIGN"; exit 1; }
DESIGN=$(realpath "$DESIGN")
rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Run-time models
# ----------------------------------------------------------------------------

# Clock gate, latch open while CLK is low
cat > "$WORK/cell_models.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_enable;
  always_latch if (!CLK) open_enable = ENA | SE;
  assign GCLK = CLK & open_enable;
endmodule
EOF

# The platform's SRAM model ORs a write into the old word: a write replaces it.
sed -e '/^\s*specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$WORK/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$WORK/fakeram_256x128.v" \
  || { echo "SWEEP FAIL: SRAM model write not found"; exit 1; }

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

# Sources and runs from the design file, paths from the project root
if ! LISTED=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for name in design["files"] + bench["files"]:
    if not os.path.isfile(os.path.join(sys.argv[2], name)):
        sys.exit(f"no file {name}")
    print("file", name)
print("top", bench["top"])
for plusargs in bench["plusargs"]:
    print("run", plusargs)' "$DESIGN" "$ROOT" 2>&1); then
  echo "SWEEP FAIL: $DESIGN: ${LISTED##*$'\n'}"
  exit 1
fi
SOURCES=$(awk '$1 == "file" { print $2 }' <<< "$LISTED")
TOP=$(awk '$1 == "top" { print $2 }' <<< "$LISTED")
mapfile -t RUNS < <(awk '$1 == "run" { $1 = ""; sub(/^ /, ""); print }' <<< "$LISTED")

cd "$ROOT"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique --x-assign unique -O1 -j 4 --top-module "$TOP" \
       --Mdir "$WORK/obj" -o bench "$WORK/cell_models.sv" "$WORK/fakeram_256x128.v" \
       $SOURCES > "$WORK/build.log" 2>&1; then
  tail -20 "$WORK/build.log"
  echo "SWEEP FAIL: bench build"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run passes on its last line. Every probe of the ring that the run
# places must print its byte 5 at least 10 ps from a clk edge.
failed=0
printf '%-8s %-28s %-5s %6s %s\n' period run verdict probes "distance ps (stretch ps)"
for period in $PERIODS; do
  for plusargs in "${RUNS[@]}"; do
    name=$(tr -c 'a-zA-Z0-9=._\n' '_' <<< "${plusargs//+/}")
    log=$WORK/$period.$name.log
    verdict=PASS
    # shellcheck disable=SC2086
    timeout 120 "$WORK/obj/bench" +verilator+seed+$SEED $plusargs +period_ns=$period > "$log" 2>&1 \
      || verdict=FAIL
    [ "$(grep -v '^- ' "$log" | grep -c -e 'BENCH FAIL' -e '%Error')" -eq 0 ] || verdict=FAIL
    grep -q '^BENCH PASS' "$log" || verdict=FAIL
    placed=$(grep -c '^ring write with its synchronized request rising' "$log" || true)
    taken=$(grep -c '^ring probe: byte 5 taken' "$log" || true)
    pattern='^ring probe: byte 5 taken at [0-9.]* ns, \([0-9.]*\) ps from the nearest clk edge, stretch \([0-9.]*\) ps$'
    parsed=$(sed -n "s/$pattern/\1/p" "$log" | wc -l)
    distances=$(sed -n "s/$pattern/\1 (\2)/p" "$log" | paste -sd' ')
    close=$(sed -n "s/$pattern/\1/p" "$log" | awk '$1 < 10' | wc -l)
    [ "$taken" -eq "$placed" ] && [ "$parsed" -eq "$taken" ] && [ "$close" -eq 0 ] || verdict=FAIL

    # The resets run places six probes on a ring write.
    case " $plusargs " in
      *" +test=resets "*) [ "$taken" -eq 6 ] || verdict=FAIL ;;
    esac
    if [ "$verdict" = FAIL ]; then
      failed=$((failed + 1))
      first=$(grep -m1 -e 'BENCH FAIL' -e '%Error' "$log" || true)
      distances="$distances ${first:-no BENCH PASS}"
    fi
    printf '%-8s %-28s %-5s %6s %s\n' "$period" "$name" "$verdict" "$taken" "$distances"
  done
done

if [ "$failed" -gt 0 ]; then
  echo "SWEEP FAIL: $failed runs failed"
  exit 1
fi
echo "SWEEP PASS"
