#!/bin/bash
# Setup slack change per endpoint from placement to the clock tree and to routing, at SS
#
# bash scripts/stage_margins.sh
#
# Databases and SPEF may be named by PLACED_DB, CTS_DB, FINAL_DB and FINAL_SPEF.
# Without a final SPEF the routed database is extracted with the platform's rules.
# MARGIN_CASE, a Tcl file, is sourced in the routed session only, to plant a fault.

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/batfish_pme}
openroad=${OPENROAD:-openroad}
placed_db=${PLACED_DB:-$build/10_dplace.odb}
cts_db=${CTS_DB:-$build/12_repair.odb}
final_db=${FINAL_DB:-$build/15_final.odb}
final_spef=${FINAL_SPEF:-$build/15_final.spef}
logs=build/checks/margins
mkdir -p "$logs"

fail() {
    echo "STAGE MARGINS FAILED: $1"
    exit 1
}

for database in "$placed_db" "$cts_db" "$final_db"; do
    [ -f "$database" ] || fail "no database $database"
done

if [ -f "$final_spef" ]; then
    final_parasitics=$final_spef
else
    final_parasitics=extract
fi

# one session a stage, each with its own log
case_file=${MARGIN_CASE:-}
unset MARGIN_CASE
slack() {
    local stage=$1
    env MARGIN_STAGE=$stage MARGIN_DB=$2 MARGIN_CLOCKS=$3 MARGIN_PARASITICS=$4 ${5:+MARGIN_CASE=$5} \
        "$openroad" -no_init -exit -threads 4 scripts/stage_margins.tcl > "$logs/$stage.log" 2>&1
    local status=$?
    grep -E "^(MARGIN|STAGE MARGINS|\[ERROR|Error)" "$logs/$stage.log"
    [ $status -eq 0 ] || fail "the $stage session stopped with status $status; log in $logs/$stage.log"
}

rm -f "$logs"/*.slack
slack placed "$placed_db" ideal placement
slack cts "$cts_db" propagated placement
slack routed "$final_db" propagated "$final_parasitics" "$case_file"

MARGIN_STAGES="placed cts routed" BUILD_DIR=$build tclsh scripts/stage_margins.tcl
