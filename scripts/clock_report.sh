#!/usr/bin/env bash
# =====================================================================
# clock_report.sh
# Clock skew and insertion delay at every level
# =====================================================================

# usage: scripts/clock_report.sh REPORT
#
# Each level's netlist and parasitics come from its sign-off run, as
# layout/final.v and parasitics/CORNER.spef. CLOCK_TILE_DIR,
# CLOCK_LANE_DIR and CLOCK_STREAM_DIR name other runs, CLOCK_OUT another
# working folder.

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/clock_report.sh REPORT"
  exit 2
fi
REPORT=$(realpath -ms "$1")
cd "$(dirname "$0")/.."

OUT=$(realpath -ms "${CLOCK_OUT:-build/clock_report}")
TILE_DIR=$(realpath -ms "${CLOCK_TILE_DIR:-build/signoff/attn_tile}")
LANE_DIR=$(realpath -ms "${CLOCK_LANE_DIR:-build/signoff/attn_lane}")
STREAM_DIR=$(realpath -ms "${CLOCK_STREAM_DIR:-build/signoff/attn_stream}")
KIT=$FLOW_HOME/platforms/asap7/lib/NLDM
CORNERS="SS FF"
RUNS="attn_lane attn_stream attn_tile"

mkdir -p "$OUT" "$(dirname "$REPORT")"
rm -rf "$OUT"/liberty "$OUT"/attn_*.* "$REPORT"

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
missing=()
for dir in "$TILE_DIR" "$LANE_DIR" "$STREAM_DIR"; do
  for file in "$dir/layout/final.v" "$dir/parasitics/SS.spef" "$dir/parasitics/FF.spef"; do
    [ -s "$file" ] || missing+=("$file")
  done
done
for file in "$KIT/fakeregfile_64x64.lib" "$KIT/fakeram_256x128.lib"; do
  [ -s "$file" ] || missing+=("$file")
done
command -v sta > /dev/null || missing+=("sta on PATH")

if [ ${#missing[@]} -gt 0 ]; then
  {
    echo "# Clock arrival at every level, written by scripts/clock_report.sh"
    for file in "${missing[@]}"; do
      echo "missing  $file"
    done
    echo "CLOCK REPORT ERROR: inputs missing, nothing was measured"
  } | tee "$REPORT"
  exit 1
fi

# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------
# The clock gate is read from a copy of the kit's SEQ files without the
# condition on its falling-only arc, as in sign-off and flat timing.
mkdir -p "$OUT/liberty"
libs() {
  local corner=$1 vt group list=""
  for vt in R L SL; do
    for group in AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz; do
      list+=" $KIT/asap7sc7p5t_$group"
    done
    list+=" $OUT/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
  done
  echo "$list $KIT/fakeregfile_64x64.lib $KIT/fakeram_256x128.lib"
}
for corner in $CORNERS; do
  for vt in R L SL; do
    name=asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$KIT/$name" > "$OUT/liberty/$name"
    if cmp -s "$KIT/$name" "$OUT/liberty/$name"; then
      echo "CLOCK REPORT ERROR: the clock gate's arc condition was not found in $name" | tee "$REPORT"
      exit 1
    fi
  done
done

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------
# One sta session for each level and corner, two at a time, each on
# one thread. A partition is read alone, and the tile flat with its
# partitions' netlists and parasitics.
session() {
  local design=$1 corner=$2 dir begin netlists own
  dir=$OUT/$design.$corner
  mkdir -p "$dir"
  case $design in
    attn_lane)   netlists=$LANE_DIR/layout/final.v;   own=$LANE_DIR ;;
    attn_stream) netlists=$STREAM_DIR/layout/final.v; own=$STREAM_DIR ;;
    attn_tile)   netlists="$LANE_DIR/layout/final.v $STREAM_DIR/layout/final.v $TILE_DIR/layout/final.v"
                 own=$TILE_DIR ;;
  esac
  begin=$SECONDS
  CLOCK_OUT=$dir CLOCK_DESIGN=$design CLOCK_LIBS="$(libs "$corner")" \
  CLOCK_NETLISTS="$netlists" CLOCK_SPEF=$own/parasitics/$corner.spef \
  CLOCK_SPEF_attn_lane=$LANE_DIR/parasitics/$corner.spef \
  CLOCK_SPEF_attn_stream=$STREAM_DIR/parasitics/$corner.spef \
    timeout 3600 sta -no_splash -threads 1 -exit scripts/clock_report.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - begin)) > "$dir/seconds"
}

jobs=0
for design in $RUNS; do
  for corner in $CORNERS; do
    session "$design" "$corner" &
    jobs=$((jobs + 1))
    if [ $jobs -eq 2 ]; then
      wait
      jobs=0
    fi
  done
done
wait

# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------
# A session counts only when it ran to the end and found every sink
# clocked. Arrival is from the clk port of the run's own level, so the
# mean of a flat scope is its insertion delay from the tile's clk.
failed=0
{
  echo "# Clock arrival (ps) at register and macro clock pins, written by scripts/clock_report.sh"
  echo "# tile $TILE_DIR, lane $LANE_DIR, stream $STREAM_DIR"
  echo "# Rising edge, midway between early and late, without derates, from the clk port"
  echo "# of the run's level (a partition's own pin when alone, the tile's in the flat run)."
  echo "# Skew is max - min, and the mean is the insertion delay. An entry is the cell that"
  echo "# a partition's clk pin drives in the flat run, where the top's branch ends."
  printf "%-10s %-12s %-6s %-10s %6s %8s %8s %8s %8s\n" run scope corner sinks count min mean max skew
} > "$REPORT"

for design in $RUNS; do
  for corner in $CORNERS; do
    dir=$OUT/$design.$corner
    result=$dir/result.txt
    case $design in
      attn_tile) run=tile-flat ;;
      *)         run=${design#attn_} ;;
    esac
    if [ ! -f "$result" ] || ! grep -qx end "$result"; then
      failed=1
      echo "$design $corner: session ended early with status $(cat "$dir/status"), see $dir/sta.log" >> "$REPORT.notes"
      continue
    fi
    if grep -q "^problem" "$result"; then
      failed=1
      grep "^problem" "$result" | sed "s/^problem /$design $corner: /" >> "$REPORT.notes"
    fi
    awk -v run="$run" -v corner="$corner" '$1 == "group" {
      printf "%-10s %-12s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f\n", run, $2, corner, $3, $4, $5, $6, $7, $7 - $5
    }' "$result" >> "$REPORT"
    open=$(awk '$1 == "open_ports" { print $2 }' "$result")
    bare=$(awk '$1 == "unannotated" { print $2 }' "$result")
    note="$design $corner: $(cat "$dir/seconds") s"
    if [ -n "$open" ] && [ -n "$bare" ]; then
      note+=", $open open partition ports, $bare drivers off the clock without parasitics"
    fi
    echo "$note" >> "$REPORT.notes"
  done
done

sed 's/^/  /' "$REPORT.notes" >> "$REPORT"
rm -f "$REPORT.notes"
if [ $failed -eq 0 ]; then
  echo "CLOCK REPORT COMPLETE" >> "$REPORT"
else
  echo "CLOCK REPORT ERROR: not every level was measured" >> "$REPORT"
fi
cat "$REPORT"
exit $failed
