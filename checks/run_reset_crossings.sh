#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"

# ARGUMENTS
build=
rtl=$ROOT/rtl
design=$ROOT/design.json
patch=
work=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(realpath -m "$2"); shift 2 ;;
        --design) design=$(realpath -m "$2"); shift 2 ;;
        --patch) patch=$(realpath -m "$2"); shift 2 ;;
        --work) work=$(realpath -m "$2"); shift 2 ;;
        -*) echo "usage: $0 [BUILD] [--rtl DIR] [--design FILE] [--patch FILE] [--work DIR]"; exit 1 ;;
        *) build=$1; shift ;;
    esac
done
# A run in a folder of its own leaves the build folder's results alone
if [ -z "$work" ]; then
    check_start reset_crossings "$build"
else
    CHECK=reset_crossings
    KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
    WORK=$work
    rm -rf "$WORK"
    mkdir -p "$WORK" || fail "cannot make $WORK"
    set -E
    trap 'fail "the script stopped at line $LINENO"' ERR
fi

# SOURCES
# A patch applies to a copy of the RTL folder, with paths that start at rtl/.
need "$design"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
if [ -n "$patch" ]; then
    need "$patch"
    mkdir -p "$WORK/copy"
    cp -r "$rtl" "$WORK/copy/rtl"
    patch -s -p1 -d "$WORK/copy" < "$patch" > "$WORK/patch.log" 2>&1 ||
        fail "$patch does not apply, see $WORK/patch.log"
    rtl=$WORK/copy/rtl
    echo "patched: $(head -n 1 "$patch")"
fi
fields=$($PYTHON - "$design" << 'END'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("macros", [])))
END
) || fail "cannot read top, files and macros from $design"
{ read -r top; read -r sources; read -r macros; } <<< "$fields"
files=()
for file in $sources; do
    case $file in
        rtl/*) files+=("$rtl/${file#rtl/}") ;;
        *) fail "$file in $design is outside rtl/" ;;
    esac
done
need "${files[@]}"
echo "rtl: $rtl (${#files[@]} files, top $top)"

# BLACK BOXES
# Only the cells' pins matter here, so the typical corner is read.
liberty=("$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $macros; do
    liberty+=("$KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
need "${liberty[@]}"

# NETLIST
# Synthesis writes the flat generic netlist with the test controls tied low. Its
# command line lives with the other tool commands in tools/.
script=${CROSSING_NETLIST:-$ROOT/tools/reset_crossings_netlist.sh}
[ -f "$script" ] || fail "missing file $script, which writes the generic netlist"
export CROSSING_TOP=$top CROSSING_WORK=$WORK CROSSING_THREADS=$THREADS CROSSING_TIE_LOW="test_mode scan_en"
export CROSSING_LIBERTY="${liberty[*]}" CROSSING_RTL="${files[*]}" PYTHON
run_logged "$WORK/netlist.log" bash "$script" ||
    fail "the netlist step stopped with exit $?, see $WORK/netlist.log"
need "$WORK/netlist.json"

# CROSSINGS
step $PYTHON "$CHECKS/reset_crossings.py" --netlist "$WORK/netlist.json" \
    --allow "$CHECKS/reset_crossings_allow.txt" --top "$top" --clock sys_clk --reset line_rst_n --macros $macros
fail "the judging step gave no verdict"
