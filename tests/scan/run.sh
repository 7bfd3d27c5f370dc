#!/bin/sh
# Scan shift simulation of the chip netlist in Icarus
# Usage: tests/scan/run.sh [netlist] [--full] [--fault]   (netlist also from NETLIST)
set -u
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/gwadar/final.v}
cone=--cone
fault=
for argument in "$@"; do
  case "$argument" in
    --full) cone= ;;
    --fault) fault=--broken ;;
    -*) echo "scan: unknown option $argument"; echo "SCAN FAIL"; exit 1 ;;
    *) netlist=$argument ;;
  esac
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
build=build/scan/$(basename "$netlist" .v)${cone:+_cone}${fault:+_fault}
time_limit=1800
[ -n "$cone" ] && time_limit=600
time_limit=${SCAN_TIME_LIMIT:-$time_limit}

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# Trace the chains and write a netlist for each. It keeps only the cells that
# can reach the chain in shift mode, unless --full is given. With --fault one
# scan input of chain 0 skips a flop, while the bench still expects the lengths
# traced on the intact netlist.
echo "scan: tracing the chains of $netlist"
python3 tests/scan/trace_chains.py "$netlist" $cone $fault --plusargs "$build/plusargs" \
  --listing "$build/chains.txt" --write "$build/netlist{chain}.v" || fail "chains could not be traced"

# Give flop and latch outputs 100 ps, because with zero delays Icarus can let a
# flop behind a deeper clock tree sample its neighbour's new value
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
delayed=$(grep -c '#0.1 ' "$build/sg13g2_stdcell.v")
[ "$delayed" -ge 21 ] || fail "only $delayed flop and latch outputs delayed in the cell models"

# Compile, a bench for each chain
echo "scan: compiling with the kit models"
for chain in 0 1; do
  {
    iverilog -g2012 -DFUNCTIONAL -o "$build/scan$chain.vvp" -s scan_tb \
      "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/sg13g2_stdcell.v" \
      "$kit/sg13g2_io/verilog/sg13g2_io.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      tests/scan/bondpad_70x70.v "$build/netlist$chain.v" tests/scan/cxp_rx_phy.sv tests/scan/scan_tb.sv \
      > "$build/compile$chain.log" 2>&1
    echo $? > "$build/compiled$chain"
  } &
done
wait
for chain in 0 1; do
  if [ "$(cat "$build/compiled$chain")" -ne 0 ]; then
    grep -v 'sorry: ifnone' "$build/compile$chain.log" | head -20
    fail "compile failed, see $build/compile$chain.log"
  fi
done

# Shift both chains in each bench and check its own chain
echo "scan: shifting at 20 MHz, limit $time_limit s"
for chain in 0 1; do
  {
    timeout "$time_limit" vvp -n "$build/scan$chain.vvp" $(cat "$build/plusargs") +chains=$((1 << chain)) 2>&1
    echo $? > "$build/status$chain"
  } | tee "$build/run$chain.log" | grep --line-buffered 'scan:\|SCAN' &
done
wait
echo "scan: took $(( $(date +%s) - start )) s"

# Judge both runs
passed=0
for chain in 0 1; do
  status=$(cat "$build/status$chain" 2>/dev/null || echo 1)
  [ "$status" -eq 124 ] && fail "chain $chain timed out after $time_limit s"
  if [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$build/run$chain.log"; then
    passed=$((passed + 1))
  elif ! grep -q '^SCAN FAIL' "$build/run$chain.log"; then
    fail "chain $chain ended without a verdict, see $build/run$chain.log"
  fi
done
lengths=$(sed -n 's/^+length[0-9]=//p' "$build/plusargs" | paste -sd/)
bits=$(cat "$build"/run?.log | sed -n 's/^scan: chain [0-9], [0-9]* cycles, \([0-9]*\) bits checked.*/\1/p' | paste -sd/)
if [ $passed -eq 2 ]; then
  echo "SCAN PASS: chains of $lengths shift cycles, $bits bits checked, no mismatch or unknown"
  exit 0
fi
echo "SCAN FAIL: $passed of 2 chains returned the pattern, lengths $lengths, $bits bits checked"
exit 1
