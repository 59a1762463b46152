#!/bin/bash
# Builds the hand-off views of the final database into one folder and writes their manifest. Any view that
# can't be built or fails its check stops the script with a non-zero status.
set -u
cd "$(dirname "$0")/../.."

design=neuquen_tdp
database=build/flow/results/ihp-sg13g2/neuquen_tdp/eco
views=build/views
work=build/views_work
manifest=runs/views_manifest.txt
run=""
signoff_out=build/signoff/neuquen_tdp
update_doc=0
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --database) database=$2; shift ;;
    --views) views=$2; shift ;;
    --work) work=$2; shift ;;
    --manifest) manifest=$2; shift ;;
    --signoff) signoff_out=$2; shift ;;
    --run) run=$2; shift ;;
    --doc) update_doc=1 ;;
    --self-test) self_test=1 ;;
    *)
      echo "usage: scripts/views/views.sh [--database FOLDER] [--views FOLDER] [--work FOLDER] [--manifest FILE]" >&2
      echo "         [--signoff FOLDER]" >&2
      echo "         [--run NAME] [--doc] [--self-test]" >&2
      exit 2 ;;
  esac
  shift
done

fail() {
  echo "views: FAIL $*"
  exit 1
}

# tools and inputs
python=${PYTHON_EXE:-python3}
for tool in openroad sta yosys signoff sha256sum git "$python"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
# the ECO stage's database holds its own stage stamp, the base database that of the last flow stage
stamp_file=$database/stage_eco.sha256
[ -f "$stamp_file" ] || stamp_file=$database/stage_6.sha256
for file in 6_final.odb 6_final.gds "$(basename "$stamp_file")"; do
  [ -f "$database/$file" ] || fail "$database/$file is missing; run the flow to the GDS first"
done
odb=$database/6_final.odb
stamp=$(cat "$stamp_file")
source_text="the final database with stage stamp ${stamp:0:12}${run:+ (run $run)}"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
memory=RM_IHPSG13_1P_256x48_c2_bm_bist
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
declare -A liberty=(
  [slow_1p08V_125C]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib"
  [typ_1p20V_25C]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib"
  [fast_1p32V_m40C]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib")

mkdir -p "$views" "$work" || fail "can't make $views and $work"
find "$views" -mindepth 1 -maxdepth 1 -type f -delete
log=$work/views.log
: >"$log"

# one tool run, its output kept in the log and its summary lines shown
tool() {
  local name=$1
  shift
  echo "== $name" >>"$log"
  "$@" >>"$log.$name" 2>&1
  local status=$?
  cat "$log.$name" >>"$log"
  grep -E "^(pins|stub|gds|lef|netlist|spef|sdc):" "$log.$name"
  rm -f "$log.$name"
  return $status
}

# pin order
tool pins_dump env VIEW_ODB="$odb" VIEW_OUT="$work/pins.json" \
  openroad -python -no_init -exit -threads 1 scripts/views/pins_dump.py || fail "the pin dump stopped"
[ -s "$work/pins.json" ] || fail "the pin dump wrote nothing"
tool pins python3 scripts/views/pins.py "$work/pins.json" --csv "$views/${design}_pins.csv" \
  --rst "$work/pin_order.rst" --source "$source_text" || fail "pin order"
if [ $update_doc -eq 1 ]; then
  cp "$work/pin_order.rst" doc/pin_order.rst
fi

# netlist and stub
tool netlist env VIEW_ODB="$odb" VIEW_OUT="$views/$design.v" \
  openroad -no_init -exit -threads 1 scripts/views/netlist.tcl || fail "netlist"
written=$(grep -c -E '^ *(sg13g2_|RM_)' "$views/$design.v")
reported=$(grep -o -E '^netlist: [0-9]+ instances' "$log" | tail -1 | grep -o -E '[0-9]+')
[ -n "$reported" ] && [ "$written" = "$reported" ] || fail "netlist holds $written instances, the database ${reported:-none}"
diodes=$(grep -c -E '^ *sg13g2_antennanp ' "$views/$design.v")
tool stub python3 scripts/views/stub.py "$views/$design.v" "$views/${design}_stub.v" --design $design \
  --files design.json --liberty ${liberty[typ_1p20V_25C]} || fail "stub"

# layout
memories=$(grep -c -E "^ *$memory " "$views/$design.v")
tool gds "$python" scripts/views/gds.py "$database/6_final.gds" "$views/$design.gds" --pins "$work/pins.json" \
  --library "$platform/gds/sg13g2_stdcell.gds" "$kit/sg13g2_sram/gds/$memory.gds" --macro $memory \
  --instances "$memories" || fail "gds"

# abstract
tool lef env VIEW_ODB="$odb" VIEW_OUT="$views/$design.lef" \
  openroad -python -no_init -exit -threads 1 scripts/views/lef.py || fail "lef"
grep -q "^END LIBRARY" "$views/$design.lef" || fail "the LEF was not written to its end"
lef_check() {
  mkdir -p "$work/lef"
  VIEW_DESIGN=$design VIEW_WORK=$work/lef VIEW_LEF=$1 VIEW_PINS=$views/${design}_pins.csv \
    VIEW_TECH_LEF=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef VIEW_CELL_LEF=$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    openroad -no_init -exit -threads 1 scripts/views/lef_check.tcl
}
tool lef_check lef_check "$views/$design.lef" || fail "the LEF check"

# parasitics
# the sign-off command's extraction is copied when it was made from this database and passed its check.
# Otherwise the command's parasitics step runs on a folder of its own.
parasitics_of() {
  python3 - "$1/report.json" "$(sha256sum "$odb" | cut -c1-64)" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(1)
odb = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
check = report.get("checks", {}).get("parasitics", {})
sys.exit(0 if odb and report["inputs"][odb[0]] == sys.argv[2] and check.get("status") == "pass" else 1)
EOF
}
if ! parasitics_of "$signoff_out"; then
  echo "views: the sign-off parasitics in $signoff_out are missing or from another database; extracting"
  signoff_out=$work/signoff
  tool signoff signoff run signoff/$design.toml --only parasitics -j 1 --out "$signoff_out"
  parasitics_of "$signoff_out" || fail "the sign-off parasitics step gave no passing extraction of $odb"
fi
notes="parasitics   the sign-off command's extraction in $signoff_out, made from this database"
for corner in $corners; do
  [ -s "$signoff_out/parasitics/$corner.spef" ] || fail "$signoff_out/parasitics/$corner.spef is missing"
  cp "$signoff_out/parasitics/$corner.spef" "$views/${design}_$corner.spef"
  tool spef_$corner env VIEW_LIBERTY="${liberty[$corner]}" VIEW_NETLIST="$views/$design.v" VIEW_DESIGN=$design \
    VIEW_SPEF="$views/${design}_$corner.spef" sta -no_init -no_splash -threads 1 -exit scripts/views/netlist_parasitics.tcl \
    || fail "parasitics at $corner"
done

# constraints
# each mode's view must read back to exactly the constraints that the flow's own file gives on this layout
written_sdc() {
  sed -e ':a' -e '/\\$/N; s/\\\n//; ta' "$1" | grep -v '^#' | sed 's/  */ /g' | sort
}
for corner in $corners; do
  export VIEW_LIBERTY_$corner="${liberty[$corner]}" VIEW_SPEF_$corner="$views/${design}_$corner.spef"
done
for mode in func shift; do
  tool sdc_$mode env VIEW_CORNERS="$corners" VIEW_WORK="$work" VIEW_MODE=$mode VIEW_ODB="$odb" \
    VIEW_SDC=flow/constraints/$mode.sdc VIEW_TEMPLATE=scripts/views/sdc_$mode.template \
    VIEW_OUT="$views/${design}_$mode.sdc" VIEW_SOURCE="$source_text" \
    openroad -no_init -exit -threads 1 scripts/views/sdc.tcl || fail "$mode constraints"
  tool sdc_check_$mode env VIEW_LIBERTY="${liberty[typ_1p20V_25C]}" VIEW_ODB="$odb" VIEW_SDC="$views/${design}_$mode.sdc" \
    VIEW_OUT="$work/${mode}_views.sdc" openroad -no_init -exit -threads 1 scripts/views/sdc_check.tcl \
    || fail "the $mode view does not read"
  if ! cmp -s <(written_sdc "$work/${mode}_flow.sdc") <(written_sdc "$work/${mode}_views.sdc"); then
    diff <(written_sdc "$work/${mode}_flow.sdc") <(written_sdc "$work/${mode}_views.sdc") | head -5
    fail "the $mode view differs from flow/constraints/$mode.sdc"
  fi
  echo "sdc: PASS the $mode view reads back to the flow's constraints ($(written_sdc "$work/${mode}_views.sdc" | wc -l) lines)"
done

# timing models
if [ -f scripts/views/liberty.sh ]; then
  bash scripts/views/liberty.sh --design "$odb" --parasitics "$signoff_out/parasitics" --out "$views" \
    --work "$work/liberty" \
    || fail "scripts/views/liberty.sh exited with status $?"
else
  echo "views: scripts/views/liberty.sh is not present, so no timing models are built"
  notes+=$'\n'"timing       no models, scripts/views/liberty.sh is not present"
fi

# self-tests
# each check runs once on a broken input and must fail
if [ $self_test -eq 1 ]; then
  tool pins_self_test python3 scripts/views/pins.py "$work/pins.json" --self-test || fail "the pin self-test"
  tool stub_self_test python3 scripts/views/stub.py "$views/$design.v" "$work/${design}_stub.v" --design $design \
    --files design.json --liberty ${liberty[typ_1p20V_25C]} --self-test || fail "the stub self-test"
  tool gds_self_test "$python" scripts/views/gds.py "$database/6_final.gds" "$work/$design.gds" \
    --pins "$work/pins.json" --library "$platform/gds/sg13g2_stdcell.gds" "$kit/sg13g2_sram/gds/$memory.gds" \
    --macro $memory --instances "$memories" --self-test || fail "the GDS self-test"
  rm -f "$work/$design.gds"

  sed -e '/^  PIN VDD$/,/^  END VDD$/s/USE POWER/USE SIGNAL/' -e '/^    LAYER Metal4 ;$/,+1d' \
    "$views/$design.lef" >"$work/broken.lef"
  if tool lef_self_test lef_check "$work/broken.lef"; then
    fail "the LEF check passed an abstract with VDD as a signal and no Metal4 obstruction"
  fi
  grep -q "VDD is USE SIGNAL" "$log" && grep -q "no obstruction on Metal4" "$log" \
    || fail "the LEF check failed the broken abstract for another reason"
  echo "lef: self-test PASS, an abstract with VDD as a signal and no Metal4 obstruction fails"

  awk '/^\*D_NET/ && !dropped {skip = 1; dropped = 1} !skip {print} /^\*END/ {skip = 0}' \
    "$views/${design}_typ_1p20V_25C.spef" >"$work/broken.spef"
  if tool spef_self_test env VIEW_LIBERTY="${liberty[typ_1p20V_25C]}" VIEW_NETLIST="$views/$design.v" \
      VIEW_DESIGN=$design VIEW_SPEF="$work/broken.spef" sta -no_init -no_splash -threads 1 -exit \
      scripts/views/netlist_parasitics.tcl; then
    fail "the parasitics check passed a SPEF without its first net"
  fi
  echo "spef: self-test PASS, a SPEF without its first net fails"
  rm -f "$work/broken.spef"

  sed '0,/-max 3.3/s//-max 3.2/' "$views/${design}_func.sdc" >"$work/broken.sdc"
  tool sdc_self_test env VIEW_LIBERTY="${liberty[typ_1p20V_25C]}" VIEW_ODB="$odb" VIEW_SDC="$work/broken.sdc" \
    VIEW_OUT="$work/broken_views.sdc" openroad -no_init -exit -threads 1 scripts/views/sdc_check.tcl \
    || fail "the broken constraints do not read"
  if cmp -s <(written_sdc "$work/func_flow.sdc") <(written_sdc "$work/broken_views.sdc"); then
    fail "the constraints comparison passed an input budget of 3.2 ns"
  fi
  echo "sdc: self-test PASS, a func view with one input budget of 3.2 ns differs from the flow's constraints"

  # the manifest's hash without the write time: equal for a copy written at another time, not for a changed copy
  tool stamps_self_test python3 scripts/views/stamps.py --self-test "$views/$design.gds" \
    "$views/${design}_typ_1p20V_25C.spef" || fail "the stamp-free hash self-test"
fi

# manifest
notes+=$'\n'"netlist      fill cells left out, $diodes antenna diodes kept"
MANIFEST_NOTES=$notes bash scripts/views/manifest.sh "$views" "$database" "$manifest" || fail "manifest"
echo "views: PASS $(find "$views" -maxdepth 1 -type f | wc -l) views in $views, manifest $manifest"
