#!/bin/sh
# Four-state run of the chip netlist in Icarus
# Usage: tests/xprop/run.sh [netlist] [+inject_x=out_valid|irq|spi_miso|out_sid]
# The netlist is the argument, else NETLIST, else the flow's synthesized one,
# because Icarus cannot read the core RTL.
set -u
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/gwadar/1_synth.v}
case "${1:-}" in
  *.v) netlist=$1; shift ;;
esac
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
build=build/xprop/$(basename "$netlist" .v)

fail() {
  echo "xprop: $1"
  echo "xprop: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist (run make synth first)"
[ -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ] || fail "no cell models under $kit"
mkdir -p "$build"
rm -f "$build/xprop.vvp" "$build/run.log" "$build/status"
start=$(date +%s)

# Give flop and latch outputs 100 ps, because with zero delays Icarus can let a
# flop behind a deeper clock tree sample its neighbour's new value
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
delayed=$(grep -c '#0.1 ' "$build/sg13g2_stdcell.v")
[ "$delayed" -ge 21 ] || fail "only $delayed flop and latch outputs delayed in the cell models"

# Compile
echo "xprop: compiling $netlist with the kit models"
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/xprop.vvp" -s xprop_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/scan/bondpad_70x70.v "$netlist" tests/xprop/cxp_rx_phy.sv tests/xprop/xprop_tb.sv \
    > "$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" | head -20
  fail "compile failed, see $build/compile.log"
fi

# Run
echo "xprop: simulating"
{
  timeout "${XPROP_TIME_LIMIT:-600}" vvp -n "$build/xprop.vvp" "$@" 2>&1
  echo $? > "$build/status"
} | tee "$build/run.log" | grep --line-buffered 'xprop:\|XPROP'
status=$(cat "$build/status")
echo "xprop: took $(( $(date +%s) - start )) s"
[ "$status" -eq 124 ] && fail "simulation timed out"
if [ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$build/run.log"; then
  echo "xprop: pass"
  exit 0
fi
echo "xprop: FAIL, see $build/run.log"
exit 1
