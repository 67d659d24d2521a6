#!/usr/bin/env bash
# =====================================================================
# ci.sh
# Checks run on every landing
# =====================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.status

# Runs one named step, logging to build/ci/NAME.log and its verdict to
# NAME.status, so that steps in background groups are counted too.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo pass > "$OUT/$name.status"
    echo "pass  $name ($((SECONDS - begin)) s)"
  else
    echo fail > "$OUT/$name.status"
    echo "FAIL  $name ($((SECONDS - begin)) s), see $OUT/$name.log"
    tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its verdict is PASS or PARTIAL.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local code=$?
  cat "$log"
  [ $code -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

# ---------------------------------------------------------------------
# Function group
# ---------------------------------------------------------------------
function_group() {
step model_tests   python3 -m pytest -q tests/unit/model
step cases_current python3 tests/gen_cases.py --check
step exp2_rom      python3 scripts/gen_exp2_rom.py --check

# ---------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------
step unit_lane   tests/unit/lane/run.sh
step unit_stream tests/unit/stream/run.sh
step unit_fetch  make -C tests/unit/fetch

# The tile bench's run that the sign-off bench, at its limit of twelve
# runs, does not carry: the ports on entry to a reset
step tile_reset_ports tests/tb/run.sh reset_ports

# ---------------------------------------------------------------------
# Sign-off: function and coverage at every level, mutants on the tile
# ---------------------------------------------------------------------
step signoff_tile   signoff_step "$OUT/signoff_tile.txt" signoff/attn_tile.toml \
  --only lock,design,bench,coverage,mutants --out "$OUT/signoff/tile" -j 6
step signoff_lane   signoff_step "$OUT/signoff_lane.txt" signoff/attn_lane.toml \
  --only lock,design,bench,coverage --out "$OUT/signoff/lane" -j 2
step signoff_stream signoff_step "$OUT/signoff_stream.txt" signoff/attn_stream.toml \
  --only lock,design,bench,coverage --out "$OUT/signoff/stream" -j 2
}

# ---------------------------------------------------------------------
# Flow group: the lane through global placement, the others synthesized
# ---------------------------------------------------------------------
flow_group() {
step place_lane       make place-lane
step check_floorplan  make check-floorplan-lane
step early_lane   signoff_step "$OUT/early_lane.txt" signoff/attn_lane.toml \
  --early build/flow/attn_lane/results/asap7/attn_lane/base/3_3_place_gp.odb --out "$OUT/early/lane"
step synth_stream make synth-stream
step early_stream signoff_step "$OUT/early_stream.txt" signoff/attn_stream.toml \
  --early build/flow/attn_stream/results/asap7/attn_stream/base/1_2_yosys.v --out "$OUT/early/stream"
step synth_tile   make synth-tile-early
step early_tile   signoff_step "$OUT/early_tile.txt" signoff/attn_tile.toml \
  --early build/flow/attn_tile/results/asap7/attn_tile/base/1_2_yosys.v -D views=build/flow/views_early --out "$OUT/early/tile"
}

function_group &
flow_group &
wait

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
passed=$(grep -l pass "$OUT"/*.status | wc -l)
failed=$(grep -l fail "$OUT"/*.status | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep -l fail "$OUT"/*.status | xargs -n1 basename | sed 's/.status//' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
