#!/bin/bash
# Core utilization of the routed chip
set -u
cd "$(dirname "$0")/../.."
CHECK=utilization
source tests/signoff/corners.sh
PHY_MASTER=${PHY_MASTER:-cxp_rx_phy}
export PHY_MASTER

if [ ! -r "$ODB" ]; then
  echo "utilization: FAIL, no database at $ODB"
  exit 1
fi
log=$OUT_DIR/utilization.log
echo "utilization: reading $ODB, log in $log"
timeout 600 openroad -no_init -exit -threads "$NUM_THREADS" tests/signoff/utilization.tcl > "$log" 2>&1
status=$?
grep '^utilization:' "$log"
if [ $status -ne 0 ] || ! grep -q '^RESULT ' "$log"; then
  echo "utilization: session ended with $status before a result:"
  grep -E 'Error|ERROR' "$log" | tail -3
  verdict 1
fi
DEV_PARASITICS= verdict 0
