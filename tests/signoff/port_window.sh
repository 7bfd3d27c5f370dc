#!/bin/bash
# Output-port window at every corner
set -u
cd "$(dirname "$0")/../.."
CHECK=port_window
source tests/signoff/corners.sh

failed=0
rows=()
for corner in $CORNERS; do
  corner_spef "$corner"
  case $? in
    1) failed=$((failed + 1)); continue ;;
    2) continue ;;
  esac
  log=$OUT_DIR/port_window_$corner.log
  echo "port_window: $corner corner, log in $log"
  CORNER=$corner SPEF=$spef timeout 1800 openroad -no_init -exit -threads "$NUM_THREADS" \
    tests/signoff/port_window.tcl > "$log" 2>&1
  status=$?
  grep '^port_window:' "$log"
  result=$(grep '^RESULT ' "$log")
  if [ $status -ne 0 ] || [ -z "$result" ]; then
    echo "port_window: $corner: FAIL, the session ended with $status before a result:"
    grep -E 'Error|ERROR' "$log" | tail -3
    failed=$((failed + 1))
    continue
  fi
  rows+=("$result")
  case $result in *FAIL) failed=$((failed + 1)) ;; esac
done

# Summary
printf '%-6s %9s %9s %9s %9s %9s %9s %9s %s\n' corner earliest latest "margin-" "margin+" offset setup hold verdict
for row in "${rows[@]}"; do
  printf '%-6s %9s %9s %9s %9s %9s %9s %9s %s\n' ${row#RESULT }
done
verdict "$failed"
