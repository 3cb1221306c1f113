#!/usr/bin/env bash
# Copy rate of the workload bench at the smallest and largest copier table, in Verilator
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2

# Exit 1 when a gate run misses 1000 lines per 1000 cycles, 2 when the check can't run
fail() {
  echo "copy rate: FAIL: $*"
  exit 2
}

depths=(${COPY_RATE_DEPTHS-16 48})
beyond=(${COPY_RATE_BEYOND-1 2 4 8})
gate_offset=${COPY_RATE_GATE_OFFSET:-0}
parallel=${COPY_RATE_JOBS:-2}
time_limit=${COPY_RATE_TIMEOUT:-600}

[ "${#depths[@]}" -gt 0 ] || fail "no table depth given"
for number in "${depths[@]}" "${beyond[@]}" "$gate_offset" "$parallel" "$time_limit"; do
  [[ "$number" =~ ^[0-9]+$ ]] || fail "$number is not a whole number"
done
[ "$parallel" -ge 1 ] || fail "COPY_RATE_JOBS must be at least 1"

# Tools and inputs
for tool in verilator jq make flock timeout cmp sed grep awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -x /usr/bin/time ] || fail "/usr/bin/time not found"
[ -f design.json ] || fail "design.json not found"
echo "copy rate: $(verilator --version)"

mapfile -t design_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
[ "${#design_files[@]}" -gt 0 ] || fail "no design files in design.json"
[ "${#bench_files[@]}" -gt 0 ] || fail "no bench files in design.json"
[[ "$period_ns" =~ ^[0-9.]+$ ]] || fail "cannot read the first clock's period from design.json"
for file in "${design_files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

macro_models=(model/macros/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in model/macros"

top_file=rtl/batfish_pme.sv
[ "$(grep -cE '^ *parameter int COPY_OUTSTANDING = [0-9]+$' "$top_file")" = 1 ] \
  || fail "$top_file has no single line 'parameter int COPY_OUTSTANDING = N'"
grep -qE '^ *parameter int COPY_OUTSTANDING = [0-9]+;' "${bench_files[@]}" \
  || fail "the bench has no COPY_OUTSTANDING parameter to set"
grep -q 'copy_round_trip=%d' "${bench_files[@]}" || fail "the bench reads no +copy_round_trip"

# Builds are kept for each depth and shared by every run of this script;
# Verilator skips a build whose sources and options are unchanged.
root=build/copy_rate
run_name=clean
[ "$gate_offset" -eq 0 ] || run_name=round_trip_plus$gate_offset
out=$root/$run_name
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Write a file only when its text changes, so that its date does not force a rebuild
update_file() {
  local target=$1
  cat > "$target.new"
  if cmp -s "$target.new" "$target"; then
    rm "$target.new"
  else
    mv "$target.new" "$target"
  fi
}

# Clock gate cell, as its Liberty function: latch open while CLK is low.
# The kit's Verilog model drives its delayed inputs from a specify block, which
# Verilator ignores, so it can't be used here.
update_file "$root/cells.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# Build and runs of one table depth
depth_runs() {
  local depth=$1
  local build_dir=$root/depth$depth
  local run_dir=$out/depth$depth
  local sources=()
  local file extra run runs round_trip kind log status rate rate_reads near far verdict
  mkdir -p "$build_dir" "$run_dir"

  # Verilator's -G reaches only the top, and the bench may not override the
  # design's parameters, so the design's default is set in a copy of its top.
  sed -E "s/^( *parameter int COPY_OUTSTANDING = )[0-9]+$/\1$depth/" "$top_file" \
    | update_file "$build_dir/batfish_pme.sv"
  grep -qE "^ *parameter int COPY_OUTSTANDING = $depth$" "$build_dir/batfish_pme.sv" || {
    echo "depth $depth: cannot set the default in the copy of $top_file"
    return 2
  }
  for file in "${design_files[@]}"; do
    if [ "$file" = "$top_file" ]; then
      sources+=("$build_dir/batfish_pme.sv")
    else
      sources+=("$file")
    fi
  done

  # The lock keeps two runs of the script off one build folder.
  if ! flock "$build_dir/lock" /usr/bin/time -f "build depth $depth: %e s, %M KB" -o "$run_dir/build.time" \
      verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$build_dir/obj" --top-module "$bench_top" -GCOPY_OUTSTANDING="$depth" -o bench \
        -Imodel -Itb -Irtl \
        "$root/cells.sv" "${macro_models[@]}" "${sources[@]}" "${bench_files[@]}" \
        > "$run_dir/build.log" 2>&1; then
    tail -20 "$run_dir/build.log"
    echo "depth $depth: build failed (log $run_dir/build.log)"
    return 2
  fi
  [ -x "$build_dir/obj/bench" ] || { echo "depth $depth: no bench binary"; return 2; }
  cat "$run_dir/build.time"

  # Gate run first, then the longer round trips
  runs=("$((depth + gate_offset)) gate")
  for extra in "${beyond[@]}"; do
    runs+=("$((depth + extra)) beyond")
  done
  for run in "${runs[@]}"; do
    read -r round_trip kind <<< "$run"
    log=$run_dir/round_trip$round_trip.log
    timeout "$time_limit" "$build_dir/obj/bench" +verilator+seed+1 +test=workload \
      +copy_round_trip="$round_trip" +period_ns="$period_ns" > "$log" 2>&1
    status=$?

    rate=$(sed -n 's/^FIGURE copy_lines_per_kcycle \([0-9]*\)$/\1/p' "$log" | head -1)
    rate_reads=$(sed -n 's/^FIGURE copy_lines_per_kcycle_host_reads \([0-9]*\)$/\1/p' "$log" | head -1)
    near=$(sed -n 's/^copier: .*round trip \([0-9]* to [0-9]*\) cycles (near).*/\1/p' "$log" | head -1)
    far=$(sed -n 's/^copier: .*(near), \([0-9]* to [0-9]*\) (far)$/\1/p' "$log" | head -1)
    if grep -q '^BENCH PASS' "$log"; then
      verdict=pass
    elif grep -q '^BENCH FAIL' "$log"; then
      verdict=fail
    else
      echo "depth $depth, round trip $round_trip: the bench ended without a verdict (exit $status, log $log)"
      return 2
    fi
    if [ -z "$rate" ] || [ -z "$near" ] || [ -z "$far" ]; then
      echo "depth $depth, round trip $round_trip: no copy rate or round trip in $log"
      return 2
    fi

    # Every copier read in the window must come back in exactly the round trip asked for
    if [ "$near" != "$round_trip to $round_trip" ] || [ "$far" != "$round_trip to $round_trip" ]; then
      echo "depth $depth, round trip $round_trip: the tiers answered in $near (near) and $far (far) cycles"
      return 2
    fi
    echo "$depth $round_trip $kind $rate ${rate_reads:--} $verdict" >> "$run_dir/rates.txt"
  done
}

# Depths side by side, at most $parallel at a time
pids=()
for depth in "${depths[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  depth_runs "$depth" > "$out/depth$depth.log" 2>&1 &
  pids+=($!)
done

cannot_run=0
for index in "${!depths[@]}"; do
  wait "${pids[$index]}"
  status=$?
  cat "$out/depth${depths[$index]}.log"
  [ "$status" -eq 0 ] || cannot_run=1
done
[ "$cannot_run" -eq 0 ] || fail "not every run completed (logs in $out)"

# Table and verdict
rates=()
for depth in "${depths[@]}"; do
  [ -s "$out/depth$depth/rates.txt" ] || fail "no rates for depth $depth"
  rates+=("$out/depth$depth/rates.txt")
done
# Lines per 1000 cycles, alone and with host reads on the far tier; the bench
# leaves out the second window once the first has failed.
awk 'BEGIN { printf "%-6s %-11s %-7s %-6s %-11s %s\n", "depth", "round trip", "run", "rate", "host reads", "bench" }
     { printf "%-6s %-11s %-7s %-6s %-11s %s\n", $1, $2, $3, $4, $5, $6 }' "${rates[@]}" | tee "$out/rates.txt"

misses=$(awk '$3 == "gate" && ($4 < 1000 || $5 == "-" || $5 < 1000 || $6 != "pass")' "${rates[@]}" | wc -l)
if [ "$misses" -gt 0 ]; then
  echo "copy rate: MISS: $misses of the gate runs below 1000 lines per 1000 cycles or failing the bench"
  exit 1
fi
echo "copy rate: PASS: 1000 lines per 1000 cycles at a round trip of COPY_OUTSTANDING, depths ${depths[*]}"
