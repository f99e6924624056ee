#!/usr/bin/env bash
# Long RTL runs of the testbench across the timebase wrap, on Verilator
#
# Usage: scripts/long_run.sh case ...
# LONG_RUN_DIR, LONG_RUN_RTL (a folder that replaces rtl/), LONG_RUN_DATA (a folder
# that holds tests/cases in place of this one), LONG_RUN_SECONDS and LONG_RUN_THREADS
# may be set from the environment.

set -u -o pipefail

cases=("$@")
out=$(realpath -m ${LONG_RUN_DIR:-build/long_run})
data=${LONG_RUN_DATA:-.}
rtl=${LONG_RUN_RTL:-rtl}
seconds=${LONG_RUN_SECONDS:-600}
threads=${LONG_RUN_THREADS:-4}
sram_models=${SRAM_MODELS:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}

fail() {
  echo "FAIL long run: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ ${#cases[@]} -gt 0 ] || fail "no case given"
[ ${#cases[@]} -le $threads ] || fail "more cases than the $threads threads"
for case_name in "${cases[@]}"; do
  [ -f $data/tests/cases/$case_name/meta.hex ] || fail "$data/tests/cases/$case_name has no case files"
done

# Sources as design.json gives them, with the SRAM models of the kit and the clock gate cell
mkdir -p $out
python3 - "$rtl" > $out/sources.txt <<'EOF' || fail "design.json cannot be read"
import json, sys
design = json.load(open("design.json"))
rtl = sys.argv[1]
for path in design["files"]:
    print(rtl + path[len("rtl"):] if path.startswith("rtl/") else path)
for path in design["bench"]["files"]:
    print(path)
EOF
models=()
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  [ -f $sram_models/$macro.v ] || fail "no model $sram_models/$macro.v"
  models+=($sram_models/$macro.v)
done
for path in $(cat $out/sources.txt); do
  [ -f $path ] || fail "missing source $path"
done

# Build
rm -rf $out/obj
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -O3 -CFLAGS -O2 -j $threads --top-module dds_line_tb -I$rtl -Itb \
  "${models[@]}" tests/clock_gate_cells.sv $(cat $out/sources.txt) --Mdir $out/obj -o bench > $out/build.log 2>&1 \
  || fail "Verilator build failed, see $out/build.log"

# Every case runs in a process of its own, under a wall-clock limit
start=$(date +%s)
for case_name in "${cases[@]}"; do
  rm -f $out/$case_name.log $out/$case_name.status
  ( cd $data && timeout $seconds $out/obj/bench +verilator+seed+1 +test=$case_name +period_ns=7.5 \
      > $out/$case_name.log 2>&1
    echo $? > $out/$case_name.status ) &
done
wait
elapsed=$(( $(date +%s) - start ))

failed=""
cycles=""
for case_name in "${cases[@]}"; do
  log=$out/$case_name.log
  status=$(cat $out/$case_name.status 2> /dev/null || echo none)
  grep -E '^(BENCH|FIGURE|case )' $log
  if [ "$status" = 124 ]; then
    failed="$failed $case_name (stopped by the $seconds s limit)"
  elif grep -q '^BENCH FAIL' $log; then
    failed="$failed $case_name (BENCH FAIL, see $log)"
  elif [ "$status" != 0 ]; then
    failed="$failed $case_name (exit status $status, see $log)"
  elif [ "$(grep -c '^BENCH PASS$' $log)" != 1 ]; then
    failed="$failed $case_name (no BENCH PASS, see $log)"
  else
    count=$(sed -n "s/^case $case_name: \([0-9]*\) cycles.*/\1/p" $log)
    cycles="$cycles${cycles:+, }$case_name $count cycles"
  fi
done
[ -z "$failed" ] || fail "${failed# } after $elapsed s"
echo "PASS long run: every cycle matched the model ($cycles) in $elapsed s"
