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
GROUP_TABLE=""
ODB=""
SPEF=""
SPEF_DIR=""
CORNERS="SS TT FF"
LATENCY_REFERENCE=""
LATENCY_TOLERANCE=10

while [ $# -gt 0 ]; do
  case "$1" in
    --odb) ODB=$2; shift 2 ;;
    --spef) SPEF=$2; shift 2 ;;
    --spef-dir) SPEF_DIR=$2; shift 2 ;;
    --signoff-dir) SPEF_DIR=$2/parasitics; shift 2 ;;
    --placement-only) CORNERS=""; shift ;;
    --work) REPORT=$2/clock_report.txt; shift 2 ;;
    --report) REPORT=$2; shift 2 ;;
    --groups) GROUP_TABLE=$2; shift 2 ;;
    --latency-reference) LATENCY_REFERENCE=$2; shift 2 ;;
    --latency-tolerance) LATENCY_TOLERANCE=$2; shift 2 ;;
    *) echo "usage: $0 [--odb FILE] [--spef FILE | --spef-dir DIR | --signoff-dir DIR] [--placement-only]" \
            "[--work DIR | --report FILE] [--groups FILE]" \
            "[--latency-reference CSV [--latency-tolerance PS]]" >&2; exit 2 ;;
  esac
done

# Session logs and the sink group table go beside the report
WORK=$(dirname "$REPORT")
GROUP_TABLE=${GROUP_TABLE:-$WORK/clock_groups.csv}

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
mkdir -p "$WORK" "$(dirname "$GROUP_TABLE")"
rm -f "$GROUP_TABLE" "$WORK"/groups_*.csv "$WORK"/groups_*.txt

# ----------------------------------------------------------------------------
# One session for the cell mix and one for each corner
# ----------------------------------------------------------------------------

for corner in none $CORNERS; do
  spef=$SPEF
  if [ -n "$SPEF_DIR" ] && [ "$corner" != none ]; then
    spef=$SPEF_DIR/$corner.spef
  fi
  CLOCK_ODB=$ODB CLOCK_SPEF=$spef CLOCK_CORNER=$corner \
    CLOCK_GROUPS=$WORK/groups_$corner.csv CLOCK_SUMMARY=$WORK/groups_$corner.txt \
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

# Every session must give its judged items (four for the cell mix, five a
# corner), with every SPEF name found
status=0
for corner in none $CORNERS; do
  items=$([ "$corner" = none ] && echo 4 || echo 5)
  if grep -q "STA-1648" "$WORK/session_$corner.log"; then
    echo "CLOCK FAIL: session $corner met names in the SPEF that are not in the database" | tee -a "$REPORT"
    status=1
  fi
  rows=$(grep -cE '  (pass|FAIL)' "$WORK/session_$corner.log")
  if [ "$rows" -ne "$items" ]; then
    echo "CLOCK FAIL: session $corner gave $rows of $items items, see $WORK/session_$corner.log" | tee -a "$REPORT"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Sink groups, every corner or none
# ----------------------------------------------------------------------------

missing=0
for corner in $CORNERS; do
  if [ ! -s "$WORK/groups_$corner.csv" ] || [ ! -s "$WORK/groups_$corner.txt" ]; then
    reason=$(grep -m 1 '^CLOCK GROUPS FAIL' "$WORK/session_$corner.log" | sed 's/^CLOCK GROUPS FAIL: //')
    echo "CLOCK FAIL: session $corner gave no sink groups (${reason:-see $WORK/session_$corner.log})" | tee -a "$REPORT"
    missing=1
  fi
done
if [ -n "$CORNERS" ] && [ $missing -eq 0 ]; then
  {
    echo "# $(basename "$GROUP_TABLE") generated by scripts/clock_report.sh from $ODB, parasitics ${SPEF_DIR:-${SPEF:-placement estimate}}"
    echo "corner,kind,group,sinks,min_ps,mean_ps,max_ps,skew_ps,early_ps,late_ps,offset_ps"
    for corner in $CORNERS; do
      cat "$WORK/groups_$corner.csv"
    done
  } > "$GROUP_TABLE"
  {
    echo
    echo "sink groups $GROUP_TABLE"
    echo
    printf "%-12s  %-6s  %9s  %6s  %9s  %9s  %9s  %10s  %10s\n" domain corner insertion skew \
      "flop mean" "SRAM mean" "SRAM lead" "flop late" "SRAM early"
    for corner in $CORNERS; do
      head -n 1 "$WORK/groups_$corner.txt"
    done
    echo
    printf "%-12s  %-6s  %-4s  %5s  %7s  %6s  %7s  %s\n" worst corner kind sinks mean skew offset group
    for corner in $CORNERS; do
      tail -n +2 "$WORK/groups_$corner.txt"
    done
  } >> "$REPORT"
fi
[ $missing -eq 0 ] || status=1

# ----------------------------------------------------------------------------
# Latency seen by the top, against a reference table
# ----------------------------------------------------------------------------

if [ -n "$LATENCY_REFERENCE" ]; then
  {
    echo
    echo "flops' mean against $LATENCY_REFERENCE"
    echo
    if [ $missing -eq 0 ] && [ -n "$CORNERS" ]; then
      python3 "$ROOT/scripts/latency_compare.py" "$GROUP_TABLE" \
        --reference "$LATENCY_REFERENCE" --tolerance "$LATENCY_TOLERANCE"
    else
      echo "LATENCY FAIL: no sink group table to compare"
    fi
  } >> "$REPORT"
  grep -q "^LATENCY PASS" "$REPORT" || status=1
fi
if grep -q '  FAIL' "$REPORT"; then
  status=1
fi

cat "$REPORT"
[ $status -eq 0 ] && echo "CLOCK PASS" || echo "CLOCK FAIL"
exit $status
