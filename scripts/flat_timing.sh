#!/usr/bin/env bash
# =====================================================================
# flat_timing.sh
# Flat timing of the tile across both levels
# =====================================================================

# usage: scripts/flat_timing.sh [func|shift ...]
#
# Each level's netlist and parasitics come from its sign-off run, as
# layout/final.v and parasitics/CORNER.spef. FLAT_TILE_DIR,
# FLAT_LANE_DIR and FLAT_STREAM_DIR name other runs, FLAT_OUT another
# output folder. FLAT_SPEF=none times without parasitics, which never
# passes, and FLAT_PERIOD_PS replaces every clock's period.

set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

MODES=${*:-func shift}
for mode in $MODES; do
  case $mode in
    func|shift) ;;
    *)
      echo "usage: scripts/flat_timing.sh [func|shift ...]"
      exit 2
      ;;
  esac
done

# Paths are taken from the project's root.
OUT=$(realpath -ms "${FLAT_OUT:-build/flat}")
TILE_DIR=$(realpath -ms "${FLAT_TILE_DIR:-build/signoff/attn_tile}")
LANE_DIR=$(realpath -ms "${FLAT_LANE_DIR:-build/signoff/attn_lane}")
STREAM_DIR=$(realpath -ms "${FLAT_STREAM_DIR:-build/signoff/attn_stream}")
SPEF=${FLAT_SPEF:-read}
KIT=$FLOW_HOME/platforms/asap7/lib/NLDM
CORNERS="SS FF"

mkdir -p "$OUT"
rm -rf "$OUT"/summary.txt "$OUT"/boundaries.txt "$OUT"/liberty "$OUT"/func.* "$OUT"/shift.*

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
missing=()
for dir in "$TILE_DIR" "$LANE_DIR" "$STREAM_DIR"; do
  files=("$dir/layout/final.v")
  if [ "$SPEF" != none ]; then
    files+=("$dir/parasitics/SS.spef" "$dir/parasitics/FF.spef")
  fi
  for file in "${files[@]}"; do
    [ -s "$file" ] || missing+=("$file")
  done
done
for file in "$KIT/fakeregfile_64x64.lib" "$KIT/fakeram_256x128.lib"; do
  [ -s "$file" ] || missing+=("$file")
done
command -v sta > /dev/null || missing+=("sta on PATH")

if [ ${#missing[@]} -gt 0 ]; then
  {
    echo "# Flat timing of attn_tile, written by scripts/flat_timing.sh"
    for file in "${missing[@]}"; do
      echo "missing  $file"
    done
    echo "FLAT TIMING ERROR: inputs missing, nothing was timed"
  } | tee "$OUT/summary.txt"
  exit 1
fi

# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------
# Sign-off times the clock gate from a copy of the kit's SEQ files
# without the condition on its falling-only arc, because that condition
# disables the default arc of a gate that is held open (scan_en high).
# The same copy is made here.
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
      echo "FLAT TIMING ERROR: the clock gate's arc condition was not found in $name" | tee "$OUT/summary.txt"
      exit 1
    fi
  done
done

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------
# One sta session for each mode and corner, two at a time, each on one
# thread: setup at the slow corner, hold at the fast one.
session() {
  local mode=$1 corner=$2 role dir begin
  role=$([ "$corner" = SS ] && echo slow || echo fast)
  dir=$OUT/$mode.$corner
  mkdir -p "$dir"
  begin=$SECONDS
  FLAT_ROOT=$ROOT FLAT_OUT=$dir FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=$role \
  FLAT_SPEF=$SPEF FLAT_LIBS="$(libs "$corner")" \
  FLAT_TILE_NETLIST=$TILE_DIR/layout/final.v \
  FLAT_LANE_NETLIST=$LANE_DIR/layout/final.v \
  FLAT_STREAM_NETLIST=$STREAM_DIR/layout/final.v \
  FLAT_TILE_SPEF=$TILE_DIR/parasitics/$corner.spef \
  FLAT_LANE_SPEF=$LANE_DIR/parasitics/$corner.spef \
  FLAT_STREAM_SPEF=$STREAM_DIR/parasitics/$corner.spef \
    timeout 7200 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - begin)) > "$dir/seconds"
}

for mode in $MODES; do
  for corner in $CORNERS; do
    session "$mode" "$corner" &
  done
  wait
done

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
# A session passes only when it ran to the end, read everything and
# found no negative slack.
field() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$2"
}

failed=0
{
  echo "# Flat timing of attn_tile, written by scripts/flat_timing.sh"
  echo "# tile $TILE_DIR, lane $LANE_DIR, stream $STREAM_DIR, parasitics $SPEF"
  [ -n "${FLAT_PERIOD_PS:-}" ] && echo "# every clock's period replaced by $FLAT_PERIOD_PS ps"
  printf "%-6s %-6s %-6s %12s %10s  %s\n" mode corner check worst_ps violating verdict
} > "$OUT/summary.txt"
echo "# Worst slack (ps) of the paths from the tile's inputs and across each partition boundary" > "$OUT/boundaries.txt"
references=$(printf "%-6s %-6s %12s %12s %12s %10s  %s" mode corner reference_ps top_mean_ps all_mean_ps spread_ps reference_pin)

for mode in $MODES; do
  for corner in $CORNERS; do
    dir=$OUT/$mode.$corner
    result=$dir/result.txt
    check=$([ "$corner" = SS ] && echo setup || echo hold)
    worst=-
    violating=-
    notes=()
    if [ ! -f "$result" ] || ! grep -qx end "$result"; then
      verdict=ERROR
      notes+=("session ended early with status $(cat "$dir/status"), see $dir/sta.log")
    elif grep -q "^Error" "$dir/sta.log"; then
      verdict=ERROR
      notes+=("$(grep -m1 "^Error" "$dir/sta.log")")
    else
      worst=$(field worst_ps "$result")
      violating=$(field violating "$result")
      worst=${worst:--}
      violating=${violating:--}
      if grep -q "^problem" "$result"; then
        verdict=ERROR
        while read -r line; do
          notes+=("${line#problem }")
        done < <(grep "^problem" "$result")
      elif ! [[ $worst =~ ^-?[0-9]+\.[0-9]+$ && $violating =~ ^[0-9]+$ ]]; then
        verdict=ERROR
        notes+=("slack or violation count unreadable in $result")
      elif [ "$(field parasitics "$result")" = none ]; then
        verdict=NO-SPEF
      elif [ "$violating" -gt 0 ] || [[ $worst == -* ]]; then
        verdict=FAIL
      else
        verdict=PASS
      fi
      references+=$'\n'$(printf "%-6s %-6s %12s %12s %12s %10s  %s" "$mode" "$corner" \
        "$(field reference_ps "$result")" "$(field top_mean_ps "$result")" \
        "$(field all_mean_ps "$result")" "$(field spread_ps "$result")" "$(field reference_pin "$result")")
      awk -v mode="$mode" -v corner="$corner" '$1 == "boundary" { printf "%-6s %-6s %-13s %10s\n", mode, corner, $2, $3 }' \
        "$result" >> "$OUT/boundaries.txt"
    fi
    [ "$verdict" = PASS ] || failed=1
    printf "%-6s %-6s %-6s %12s %10s  %s\n" "$mode" "$corner" "$check" "$worst" "$violating" "$verdict" >> "$OUT/summary.txt"
    for note in "${notes[@]}"; do
      echo "  $mode $corner: $note" >> "$OUT/summary.txt"
    done
    echo "  $mode $corner: $(cat "$dir/seconds") s" >> "$OUT/summary.txt"
  done
done

# Port budget reference
# The budgets count from the top's own registers, as in the tile's
# sign-off. The spread is the top's mean less the mean of every register
# of the tile, which is the hold margin that the top's input paths need
# wherever the partitions' registers are counted.
{
  echo "# Port budget reference: clock arrival (ps) at the top's own registers, and its spread from the mean of every register"
  echo "$references"
} >> "$OUT/summary.txt"

if [ "$SPEF" = none ]; then
  echo "Timed without parasitics: not a sign-off result." >> "$OUT/summary.txt"
fi
if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS" >> "$OUT/summary.txt"
else
  echo "FLAT TIMING FAIL" >> "$OUT/summary.txt"
fi
cat "$OUT/summary.txt" "$OUT/boundaries.txt"
exit $failed
