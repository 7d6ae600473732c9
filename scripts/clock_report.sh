#!/usr/bin/env bash
# ============================================================================
# clock_report.sh : clock report at SS, TT and FF
# ============================================================================
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# The final database may be a variant of its own (KMC_VARIANT, e.g. eco).
RESULTS=$ROOT/build/kmc/flow/results/asap7/kmc/${KMC_VARIANT:-base}
WORK=$ROOT/build/kmc/checks/clock
REPORT=$WORK/clock_report.txt
ODB=""
SPEF=""
SPEF_DIR=""
CORNERS="SS TT FF"

while [ $# -gt 0 ]; do
  case "$1" in
    --odb) ODB=$2; shift 2 ;;
    --spef) SPEF=$2; shift 2 ;;
    --spef-dir) SPEF_DIR=$2; shift 2 ;;
    --placement-only) CORNERS=""; shift ;;
    --report) REPORT=$2; shift 2 ;;
    *) echo "usage: $0 [--odb FILE] [--spef FILE | --spef-dir DIR] [--placement-only] [--report FILE]" >&2; exit 2 ;;
  esac
done

# Newest database, and its SPEF if the flow wrote one
if [ -z "$ODB" ]; then
  ODB=$(ls -t "$RESULTS"/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -n 1)
fi
if [ -z "$ODB" ] || [ ! -f "$ODB" ]; then
  echo "CLOCK FAIL: no database '$ODB'"
  exit 1
fi
# A sign-off run's folder of parasitics (SS.spef, TT.spef, FF.spef) gives
# each corner its own extraction.
if [ -n "$SPEF_DIR" ]; then
  for corner in $CORNERS; do
    if [ ! -f "$SPEF_DIR/$corner.spef" ]; then
      echo "CLOCK FAIL: no SPEF '$SPEF_DIR/$corner.spef'"
      exit 1
    fi
  done
elif [ -z "$SPEF" ] && [ -f "${ODB%.odb}.spef" ]; then
  SPEF=${ODB%.odb}.spef
elif [ -z "$SPEF" ] && [ -f "${ODB%.odb}_slow.spef" ]; then
  # The global-route stage writes one file a corner (flow/grt_post.tcl);
  # their wires are the same, and each session loads its own Liberty.
  SPEF=${ODB%.odb}_slow.spef
fi
if [ -n "$SPEF" ] && [ ! -f "$SPEF" ]; then
  echo "CLOCK FAIL: no SPEF '$SPEF'"
  exit 1
fi
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# One session for the cell mix and one for each corner
# ----------------------------------------------------------------------------

for corner in none $CORNERS; do
  spef=$SPEF
  if [ -n "$SPEF_DIR" ] && [ "$corner" != none ]; then
    spef=$SPEF_DIR/$corner.spef
  fi
  CLOCK_ODB=$ODB CLOCK_SPEF=$spef CLOCK_CORNER=$corner \
    openroad -exit -no_splash -no_init "$ROOT/scripts/clock_report.tcl" \
    > "$WORK/session_$corner.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

{
  echo "kmc clock report"
  echo "database    $ODB"
  echo "parasitics  ${SPEF_DIR:-${SPEF:-placement estimate}}"
  echo "corners     ${CORNERS:-none, placement items only}"
  echo
  printf "%-24s  %-6s  %10s  %-16s  %s\n" item corner measured target verdict
  for corner in none $CORNERS; do
    grep -E '^[A-Za-z].*  (pass|FAIL)|^(core flops|SRAM clk pins|ring_clk flops) ' \
      "$WORK/session_$corner.log"
  done
} > "$REPORT"

# Every session must give its four judged items, with every SPEF name found
status=0
for corner in none $CORNERS; do
  if grep -q "STA-1648" "$WORK/session_$corner.log"; then
    echo "CLOCK FAIL: session $corner met names in the SPEF that are not in the database" | tee -a "$REPORT"
    status=1
  fi
  rows=$(grep -cE '  (pass|FAIL)' "$WORK/session_$corner.log")
  if [ "$rows" -ne 4 ]; then
    echo "CLOCK FAIL: session $corner gave $rows of 4 items, see $WORK/session_$corner.log" | tee -a "$REPORT"
    status=1
  fi
done
if grep -q '  FAIL' "$REPORT"; then
  status=1
fi

cat "$REPORT"
[ $status -eq 0 ] && echo "CLOCK PASS" || echo "CLOCK FAIL"
exit $status
