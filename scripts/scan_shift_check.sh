#!/usr/bin/env bash
# Scan shift simulation of a stitched batfish_pme netlist in Icarus Verilog
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "scan shift: FAIL: $*"
  exit 1
}

netlist=${1:-build/batfish_pme/16_final.v}
case_file=${SCAN_SHIFT_CASE:-}
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}

# Tools and inputs
for tool in iverilog vvp timeout awk sed grep; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -x /usr/bin/time ] || fail "/usr/bin/time not found"

icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${icarus_version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, $(command -v iverilog) is version ${icarus_version:-unknown}"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_models=(
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/empty.v"
)
for model in "${cell_models[@]}"; do
  [ -f "$model" ] || fail "cell model $model not found"
done

bench=tests/scan_shift/scan_shift_tb.sv
flop_model=tests/scan_shift/scan_flop.v
for file in "$bench" "$flop_model"; do
  [ -f "$file" ] || fail "$file not found"
done

macro_models=(model/macros/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in model/macros"

[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -s "$netlist" ] || fail "netlist $netlist is empty"

# Netlist facts
grep -qE '^module batfish_pme \(' "$netlist" || fail "no module batfish_pme in $netlist"

in_msb=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;$/\1/p' "$netlist")
out_msb=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;$/\1/p' "$netlist")
[[ "$in_msb" =~ ^[0-9]+$ ]] || fail "cannot read the width of scan_in in $netlist"
[[ "$out_msb" =~ ^[0-9]+$ ]] || fail "cannot read the width of scan_out in $netlist"
[ "$in_msb" = "$out_msb" ] || fail "scan_in has $((in_msb + 1)) bits, scan_out $((out_msb + 1))"
chains=$((in_msb + 1))

flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
other_flops=$(grep -E '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" | grep -cvE '^ *SDFHx1_ASAP7_75t_(L|SL|R) ')
[ "$other_flops" -eq 0 ] || fail "$other_flops scan flops in $netlist are not SDFHx1, which the testbench models"
echo "scan shift: $netlist has $chains chains and $flops scan flops"

# Working copy of the netlist
run_name=clean
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  run_name=$(basename "$case_file" .awk)
fi
out=build/scan_shift/$run_name
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

source_netlist=$netlist
if [ -n "$case_file" ]; then
  source_netlist=$out/case.v
  awk -f "$case_file" "$netlist" > "$source_netlist" 2> "$out/case.log" \
    || { cat "$out/case.log"; fail "case $case_file does not apply to $netlist"; }
  cat "$out/case.log"
  changed=$(diff "$netlist" "$source_netlist" | grep -c '^>')
  [ "$changed" -ge 1 ] || fail "case $case_file left $netlist unchanged"
  echo "scan shift: running on $netlist with $case_file applied ($changed line changed)"
fi

# The kit has Verilog models for its RVT cells only, and the L and SL cells
# have the same functions, so every cell is mapped to its RVT model. SDFHx1
# goes to the wrapper that adds a clock-to-QN delay.
sim_netlist=$out/netlist.v
sed -E \
  -e 's/^( *)SDFHx1_ASAP7_75t_(L|SL|R) /\1scan_shift_sdfhx1 /' \
  -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' \
  "$source_netlist" > "$sim_netlist" || fail "cannot write $sim_netlist"
mapped_flops=$(grep -c '^ *scan_shift_sdfhx1 ' "$sim_netlist")
[ "$mapped_flops" -eq "$flops" ] || fail "$mapped_flops of $flops scan flops mapped to the simulation model"

# Build
# The kit models go last, so their own timescale does not reach the netlist.
image=$out/scan_shift.vvp
build_log=$out/build.log
/usr/bin/time -f "%e %M" -o "$out/build.time" \
  iverilog -g2012 -s scan_shift_tb -o "$image" \
    -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.FLOPS="$flops" \
    "$bench" "$flop_model" "$sim_netlist" "${macro_models[@]}" "${cell_models[@]}" \
    > "$build_log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -20 "$build_log"; fail "iverilog exited with $status (log $build_log)"; }
[ -f "$image" ] || fail "iverilog wrote no image"

# Icarus skips the specify blocks of the kit models, which carry no delays, but
# names the edge-sensitive paths of the set-reset flops that it cannot parse.
# Any other message is a fault.
unexpected=$(grep -vE 'sorry: ifnone with an edge-sensitive path is not supported' "$build_log")
[ -z "$unexpected" ] || { echo "$unexpected" | head -20; fail "unexpected messages from iverilog (log $build_log)"; }

# Simulation
sim_log=$out/sim.log
/usr/bin/time -f "%e %M" -o "$out/sim.time" timeout "$time_limit" vvp -n "$image" > "$sim_log" 2>&1
status=$?
grep -E '^(chain |scan shift:|PASS|FAIL)' "$sim_log"

# GNU time puts a line about the exit status ahead of its figures
read -r build_seconds build_kb < <(tail -1 "$out/build.time" 2> /dev/null)
read -r sim_seconds sim_kb < <(tail -1 "$out/sim.time" 2> /dev/null)
echo "scan shift: build ${build_seconds:-?} s, ${build_kb:-?} KB; simulation ${sim_seconds:-?} s, ${sim_kb:-?} KB peak"

[ "$status" -ne 124 ] || fail "simulation stopped after $time_limit s (log $sim_log)"

unexpected=$(grep -vE '^(chain +[0-9]+ +(ok|FAIL) |scan shift: |PASS scan shift$|FAIL scan shift$|FATAL: .*scan shift check failed|\s*Time: [0-9]+ +Scope: scan_shift_tb|[^ ]+scan_shift_tb.sv:[0-9]+: \$(finish|fatal) called at [0-9]+ )' "$sim_log")
[ -z "$unexpected" ] || { echo "$unexpected" | head -20; fail "unexpected lines in $sim_log"; }

chain_lines=$(grep -cE '^chain +[0-9]+ +(ok|FAIL) ' "$sim_log")
failed_chains=$(grep -cE '^chain +[0-9]+ +FAIL ' "$sim_log")
[ "$chain_lines" -eq "$chains" ] || fail "$chain_lines chain results for $chains chains in $sim_log"

if grep -q '^PASS scan shift$' "$sim_log" && [ "$status" -eq 0 ]; then
  verdict=pass
elif grep -q '^FAIL scan shift$' "$sim_log" && [ "$status" -ne 0 ]; then
  verdict=fail
else
  fail "vvp exited with $status and no verdict in $sim_log"
fi

# A case must be caught by a complete run
if [ -n "$case_file" ]; then
  [ "$verdict" = fail ] || fail "the check passed on $case_file"
  [ "$failed_chains" -ge 1 ] || fail "no chain failed on $case_file"
  echo "scan shift: $case_file fails as expected (failing chains: $failed_chains)"
  exit 0
fi

if [ "$verdict" = fail ]; then
  [ "$failed_chains" -eq 0 ] || fail "$failed_chains of $chains chains failed (log $sim_log)"
  fail "chain lengths do not add up to the scan flops (log $sim_log)"
fi
echo "scan shift: PASS ($chains chains, $flops flops)"
