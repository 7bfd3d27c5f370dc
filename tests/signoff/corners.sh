# Settings shared by the sign-off scripts

ODB=${ODB:-build/gwadar/final.odb}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/gwadar}
SIGNOFF_CONFIG=${SIGNOFF_CONFIG:-signoff/gwadar.toml}
OUT_DIR=${OUT_DIR:-build/signoff_checks}
CORNERS=${CORNERS:-slow fast typ}
NUM_THREADS=${NUM_THREADS:-2}
SDC=${SDC:-constraints/gwadar_func.sdc}
DEV_PARASITICS=${DEV_PARASITICS:-}
export ODB SDC NUM_THREADS DEV_PARASITICS
mkdir -p "$OUT_DIR"

# Set spef to the file that the signoff run wrote for a corner. Returns 1
# when the corner cannot be timed, and 2 for a typical corner that is not set up.
corner_spef() {
  local corner=$1 libraries name
  spef=""
  libraries=LIBS_${corner^^}
  if [ -z "${!libraries:-}" ]; then
    if [ "$corner" = typ ]; then
      echo "$CHECK: $corner: skipped, $libraries is not set"
      return 2
    fi
    echo "$CHECK: $corner: FAIL, $libraries is not set (run through make)"
    return 1
  fi
  if [ ! -r "$ODB" ]; then
    echo "$CHECK: $corner: FAIL, no database at $ODB"
    return 1
  fi
  if [ "$DEV_PARASITICS" = placement ]; then
    echo "$CHECK: $corner: DEVELOPMENT run, parasitics estimated from placement"
    return 0
  fi
  name=$(grep -oE "^name = \"${corner}[^\"]*\"" "$SIGNOFF_CONFIG" | cut -d'"' -f2)
  if [ "$(echo "$name" | grep -c .)" != 1 ]; then
    echo "$CHECK: $corner: FAIL, $SIGNOFF_CONFIG names no single $corner corner"
    return 1
  fi
  if [ ! -s "$SIGNOFF_OUT/parasitics/$name.spef" ]; then
    echo "$CHECK: $corner: FAIL, no parasitics at $SIGNOFF_OUT/parasitics/$name.spef"
    return 1
  fi
  spef=$SIGNOFF_OUT/parasitics/$name.spef
}

# Print the verdict line and leave with its status
verdict() {
  local failed=$1 note=""
  if [ "$DEV_PARASITICS" = placement ]; then
    note=" (development parasitics, not a sign-off result)"
  fi
  if [ "$failed" -eq 0 ]; then
    echo "$CHECK: PASS$note"
    exit 0
  fi
  echo "$CHECK: FAIL, $failed failed$note"
  exit 1
}
