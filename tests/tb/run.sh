#!/usr/bin/env bash
# =====================================================================
# run.sh
# Build the tile testbench and run its runs
# =====================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${TB_BUILD:-build/tb}
KIT_SEQ=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

RUNS=(
  "+case=workload +lat=200"
  "+case=single +lat=0"
  "+case=single +lat=600 +kvgap=1"
  "+case=single +lat=1000"
  "+case=short64 +lat=200"
  "+case=pair_max +lat=200 +res_stall=500,1"
  "+case=lengths +lat=900"
  "+case=reset_mid +lat=300"
  "+case=reset_cmd +lat=200"
  "+case=config +lat=200 +rand_ready=1 +seed=3 +res_stall=200,200"
  "+case=errors +lat=100 +rand_ready=1 +seed=7 +res_stall=300,0,300"
  "+case=drop +lat=200 +rand_ready=1 +kvgap=1 +seed=5"
  "+case=reset_ports"
)

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

if [ ! -f "$KIT_SEQ" ]; then
  echo "FAIL: no clock gate model at $KIT_SEQ"
  exit 1
fi
mkdir -p "$BUILD"
sources=(rtl/attn_pkg.sv)
for file in rtl/*.sv rtl/macros/*.v; do
  [ -f "$file" ] && [ "$file" != rtl/attn_pkg.sv ] && sources+=("$file")
done

echo "building $BUILD/obj/attn_tile_tb"
if ! verilator --binary --timing --timescale 1ns/1ps -j 3 \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
     --top-module attn_tile_tb --Mdir "$BUILD/obj" -o attn_tile_tb \
     "${sources[@]}" "$KIT_SEQ" tests/tb/attn_tile_tb.sv > "$BUILD/build.log" 2>&1; then
  grep -m 5 "%Error" "$BUILD/build.log" || tail -n 20 "$BUILD/build.log"
  echo "FAIL: the bench does not build, see $BUILD/build.log"
  exit 1
fi

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------

# RANDOM_START=1 starts every register and memory from random contents
start_args=(+verilator+seed+1)
if [ "${RANDOM_START:-0}" = 1 ]; then
  start_args+=(+verilator+rand+reset+2)
fi

rm -f "$BUILD"/run.*.log
failed=0
made=0
total=0
printf "%-62s %-6s %8s\n" "run" "result" "seconds"
for args in "${RUNS[@]}"; do
  case_name=${args%% *}
  case_name=${case_name#+case=}
  # case names on the command line select runs
  if [ $# -gt 0 ] && [[ " $* " != *" $case_name "* ]]; then
    continue
  fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  made=$((made + 1))
  log="$BUILD/run.$name.log"

  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$BUILD/obj/attn_tile_tb" "${start_args[@]}" $args +period_ns=1 > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)

  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-62s %-6s %8.2f\n" "$name" "$result" "$seconds"
  grep "^FIGURE kv_" "$log" | sed 's/^/    /'
  if [ $result = FAIL ]; then
    grep -m 8 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'
  fi
done
printf "%-62s %-6s %8.2f\n" "total" "" "$total"

if [ $made -eq 0 ]; then
  echo "FAIL: no run matches $*"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "FAIL: $failed runs failed, logs in $BUILD"
  exit 1
fi
echo "PASS"
