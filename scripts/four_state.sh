#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset simulation of the RTL
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${WORK:-$ROOT/build/kmc/checks/four_state}
DESIGN=$ROOT/design.json
PLUSARGS=()

while [ $# -gt 0 ]; do
  case "$1" in
    --no-reset) PLUSARGS+=(+no_reset); shift ;;
    --design) DESIGN=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    *) echo "usage: $0 [--design FILE] [--work DIR] [--no-reset]" >&2; exit 2 ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "FOUR-STATE FAIL: missing tool $tool"; exit 1; }
done
[ -f "$DESIGN" ] || { echo "FOUR-STATE FAIL: no design file $DESIGN"; exit 1; }
DESIGN=$(realpath "$DESIGN")
mkdir -p "$WORK"
cd "$WORK"

# ----------------------------------------------------------------------------
# Run-time models
# ----------------------------------------------------------------------------

cat > icg_model.v <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Icarus rejects the edge-sensitive path in the macro's specify block
sed '/^\s*specify/,/endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > fakeram_256x128.v

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# The design's files are named from the project root, wherever the design
# file stands. They are passed on as real paths, because slang folds a
# "build/.." lexically and build may be a link.
if ! LISTED=$(python3 -c '
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
if not files:
    sys.exit("no files")
for name in files:
    path = os.path.join(sys.argv[2], name)
    if not os.path.isfile(path):
        sys.exit(f"no file {name}")
    print(os.path.realpath(path))' "$DESIGN" "$ROOT" 2>&1); then
  echo "FOUR-STATE FAIL: $DESIGN: ${LISTED##*$'\n'}"
  exit 1
fi
mapfile -t SOURCES <<< "$LISTED"
echo "design $DESIGN, ${#SOURCES[@]} files"

# Icarus 13 aborts on part selects of struct fields in unpacked arrays
# (kmc_fetch), so the RTL is elaborated by slang and written out as plain
# Verilog processes, without optimization.
yosys -q -l elaborate.log -p "
  read_verilog -lib icg_model.v fakeram_256x128.v
  read_slang --top kmc ${SOURCES[*]}
  hierarchy -top kmc
  proc
  write_verilog -noattr kmc_elaborated.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -s four_state_tb -o four_state.vvp \
  "$ROOT/tests/cases/four_state_tb.sv" kmc_elaborated.v icg_model.v fakeram_256x128.v

# One edge of rst is a complete reset, and three edges cover scan exit.
: > simulation.log
for cycles in 1 3; do
  vvp -n four_state.vvp +reset_cycles=$cycles "${PLUSARGS[@]}" | tee -a simulation.log
done

test "$(grep -c "^FOUR-STATE PASS" simulation.log)" -eq 2
