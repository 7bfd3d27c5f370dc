#!/bin/sh
# Gwadar-CXP testbench runs
# Usage: tb/run.sh [run ...]   (default: every run of design.json)
set -u
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=build/tb
mkdir -p "$build"

# Take the RTL and the runs from design.json, as the sign-off tool does
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
runs=${*:-$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}

# Build
echo "tb: building the bench in $build/obj"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
    --timescale 1ns/1ps +define+FUNCTIONAL --top-module gwadar_tb -Mdir "$build/obj" -o gwadar_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -y rtl $rtl tb/phy_stim_pkg.sv tb/gwadar_ref_pkg.sv tb/cxp_rx_phy.sv tb/gwadar_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "tb: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each entry; a run passes when its last line is BENCH PASS
passed=0
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  start=$(date +%s.%N)
  log=$build/$run.log
  "$build/obj/gwadar_tb" +test="$run" +period_ns=8.695 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'tb: %-16s pass  %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf 'tb: %-16s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/tb:   /'
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'tb: runs took %.1f s together\n' "$seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
