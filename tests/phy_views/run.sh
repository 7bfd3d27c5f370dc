#!/bin/sh
# PHY view check at every corner

set -u
cd "$(dirname "$0")/../.."

view_dir=${1:-views}
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
work_dir=build/phy_views
mkdir -p "$work_dir"

if ! command -v sta >/dev/null; then
  echo "PHY VIEWS FAIL: sta not found"
  exit 1
fi

status=0
for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
  role=${pair%%:*}
  corner=${pair#*:}
  phy_lib=$view_dir/cxp_rx_phy_$role.lib
  cell_lib=$cell_dir/sg13g2_stdcell_$corner.lib
  log=$work_dir/check_arcs_$role.log
  echo "checking $phy_lib at $corner"
  if [ ! -f "$phy_lib" ] || [ ! -f "$cell_lib" ]; then
    echo "PHY VIEWS FAIL $corner: missing $phy_lib or $cell_lib"
    status=1
    continue
  fi
  PHY_CORNER=$corner PHY_LIB=$phy_lib CELL_LIB=$cell_lib PHY_CHECK_DIR=$work_dir \
    timeout 300 sta -no_splash -exit tests/phy_views/check_arcs.tcl >"$log" 2>&1
  code=$?
  grep -E "^(FAIL|PHY VIEWS|checked)" "$log"
  if [ $code -ne 0 ] || ! grep -q "^PHY VIEWS PASS $corner" "$log"; then
    echo "see $log"
    status=1
  fi
done

# Every delay table holds the window's edge at every slew and load, since
# the arrivals above sample one operating point only
for role in slow typ fast; do
  phy_lib=$view_dir/cxp_rx_phy_$role.lib
  [ -f "$phy_lib" ] || continue
  if ! python3 - "$phy_lib" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
tables = re.findall(r'(cell_rise|cell_fall)\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;', text, re.S)
bad = 0
edges = set()
for kind, body in tables:
    values = {float(v) for v in re.findall(r'-?\d+\.?\d*', body)}
    if len(values) != 1 or not values <= {1.0, 3.6}:
        print(f"FAIL {path}: a {kind} table holds {sorted(values)}, not one edge of the 1.0 to 3.6 ns window")
        bad += 1
    edges |= values
if not tables or edges != {1.0, 3.6}:
    print(f"FAIL {path}: the delay tables hold {sorted(edges)}, not both window edges")
    bad += 1
print(f"checked {len(tables)} delay tables in {path}")
sys.exit(1 if bad else 0)
PYTHON
  then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PHY VIEWS PASS"
else
  echo "PHY VIEWS FAIL"
fi
exit $status
