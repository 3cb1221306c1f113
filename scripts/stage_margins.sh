#!/bin/bash
# Setup slack lost per endpoint after the clock tree, stage by stage, at SS
#
# bash scripts/stage_margins.sh
#
# Compares the endpoint files that the flow writes (STAGE.endpoints in the build
# folder). MARGIN_FINAL names the final stage (default 16_final). MARGIN_CASE, a
# Tcl file, plants a fault: the final database is timed again in a session that
# sources it, and that session's endpoint file stands in for the final one.
# FINAL_DB and FINAL_SPEF name that session's database and SPEF, MARGIN_DIR its
# folder (default build/checks/margins).

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/batfish_pme}
openroad=${OPENROAD:-openroad}
final=${MARGIN_FINAL:-16_final}
logs=${MARGIN_DIR:-build/checks/margins}
export MARGIN_DIR=$logs
mkdir -p "$logs"

fail() {
    echo "STAGE MARGINS FAILED: $1"
    exit 1
}

final_file=$build/$final.endpoints
case_file=${MARGIN_CASE:-}
unset MARGIN_CASE
if [ -n "$case_file" ]; then
    final_db=${FINAL_DB:-$build/$final.odb}
    final_spef=${FINAL_SPEF:-$build/$final.spef}
    [ -f "$case_file" ] || fail "no case $case_file"
    [ -f "$final_db" ] || fail "no database $final_db"
    [ -f "$final_spef" ] || final_spef=extract
    rm -f "$logs/$final.endpoints"
    env MARGIN_STAGE=$final MARGIN_DB=$final_db MARGIN_PARASITICS=$final_spef MARGIN_CASE=$case_file \
        "$openroad" -no_init -exit -threads 2 scripts/stage_margins.tcl > "$logs/$final.log" 2>&1
    status=$?
    grep -E "^(MARGIN|STAGE MARGINS|\[ERROR|Error)" "$logs/$final.log"
    [ $status -eq 0 ] || fail "the $final session stopped with status $status; log in $logs/$final.log"
    final_file=$logs/$final.endpoints
fi

MARGIN_FINAL=$final MARGIN_FINAL_FILE=$final_file BUILD_DIR=$build tclsh scripts/stage_margins.tcl
