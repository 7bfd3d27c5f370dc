#!/bin/bash
# Clock skew and insertion delay at every corner
set -u
cd "$(dirname "$0")/../.."
CHECK=clock_tree
source tests/signoff/corners.sh

failed=0
rows=()
for corner in $CORNERS; do
  corner_spef "$corner"
  case $? in
    1) failed=$((failed + 1)); continue ;;
    2) continue ;;
  esac
  log=$OUT_DIR/clock_tree_$corner.log
  echo "clock_tree: $corner corner, log in $log"
  CORNER=$corner SPEF=$spef timeout 1800 openroad -no_init -exit -threads "$NUM_THREADS" \
    tests/signoff/clock_tree.tcl > "$log" 2>&1
  status=$?
  grep '^clock_tree:' "$log"
  result=$(grep '^RESULT ' "$log")
  if [ $status -ne 0 ] || [ -z "$result" ]; then
    echo "clock_tree: $corner: FAIL, the session ended with $status before a result:"
    grep -E 'Error|ERROR' "$log" | tail -3
    failed=$((failed + 1))
    continue
  fi
  mapfile -t -O ${#rows[@]} rows < <(grep '^ROW ' "$log")
  set -- $result
  failed=$((failed + $3))
done

# Table, in ns, from the clock's edge at its source
printf '%-12s %-6s %7s %10s %10s %10s %8s\n' clock corner sinks early_min late_min late_max skew
for row in "${rows[@]}"; do
  set -- $row
  printf '%-12s %-6s %7s %10s %10s %10s %8s\n' "$3" "$2" "$4" "$5" "$6" "$7" "$8"
done | sort -s -k1,1
verdict "$failed"
