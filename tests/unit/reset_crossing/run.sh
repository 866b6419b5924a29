#!/usr/bin/env bash
# Build and run the reset crossing unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/reset_crossing"
here="$root/tests/unit/reset_crossing"
# CONSTRAINTS names another constraints file
constraints="${CONSTRAINTS:-$root/constraints/grid_memory.func.sdc}"
former_bound=888.9
sweep_limit=120
mkdir -p "$build"
cd "$root"

# Print the verdict on every exit
passed=0
trap '[ "$passed" = 1 ] && echo "RESET CROSSING PASS" || echo "RESET CROSSING FAIL"' EXIT

# Stop with a reason
fail() {
  echo "run: $*"
  exit 1
}

# Check a delay in ps
check_delay() {
  echo "$1" | grep -Eq '^[0-9]+(\.[0-9]+)?$' || fail "'$1' is not a delay in ps"
}

# Read the bound of the synchroniser inputs
pattern='^[[:space:]]*set[[:space:]]+synchroniser_bound([[:space:]]|$)'
[ -f "$constraints" ] || fail "no constraints file $constraints"
count=$(grep -Ec "$pattern" "$constraints" || true)
[ "$count" = 1 ] || fail "expected one 'set synchroniser_bound' line in $constraints, found $count"
line=$(grep -E "$pattern" "$constraints")
bound=$(echo "$line" | sed -nE 's/^[[:space:]]*set[[:space:]]+synchroniser_bound[[:space:]]+([0-9]+(\.[0-9]+)?)[[:space:]]*$/\1/p')
[ -n "$bound" ] || fail "cannot read a delay in ps from '$line' in $constraints"
echo "run: synchroniser input bound $bound ps from $constraints"

# Take the delays of the first sweep
# One delay in ps on the command line replaces the bound on all three inputs. Three delays set
# the core state, request and acknowledge inputs in that order.
case $# in
  0) core_state=$bound; request=$bound; acknowledge=$bound; first_name="the bound" ;;
  1) core_state=$1; request=$1; acknowledge=$1; first_name="the command line" ;;
  3) core_state=$1; request=$2; acknowledge=$3; first_name="the command line" ;;
  *) fail "usage: run.sh [delay_ps | core_state_ps request_ps acknowledge_ps]" ;;
esac
for delay in "$core_state" "$request" "$acknowledge"; do
  check_delay "$delay"
done

echo "run: building with Verilator in $build/obj"
nice -n 10 verilator --binary --timing -j 4 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_crossing_tb -Mdir "$build/obj" -o reset_crossing_tb \
  rtl/synchronizer.sv rtl/grid_memory_reset.sv rtl/grid_memory_ahb_slave.sv \
  rtl/grid_memory_ahb_crossing.sv rtl/grid_memory_registers.sv tb/ahb_master.sv \
  "$here/transport_delay.sv" "$here/input_delay_check.sv" "$here/reset_crossing_tb.sv" \
  > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; fail "build failed, see $build/build.log"; }

# Run one sweep and leave its figures in wrong and first
sweep() {
  local name=$1 log=$2 start seconds summary offsets delay_errors
  echo "run: sweep with $name, core state $3 ps, request $4 ps, acknowledge $5 ps"
  start=$(date +%s.%N)
  nice -n 10 timeout "$sweep_limit" "$build/obj/reset_crossing_tb" \
    +core_state_delay_ps="$3" +request_delay_ps="$4" +acknowledge_delay_ps="$5" 2>&1 | tee "$log" \
    || fail "sweep with $name stopped or ran over $sweep_limit s, see $log"
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  summary=$(grep '^SWEEP ' "$log" || true)
  [ -n "$summary" ] || fail "sweep with $name ended without a summary, see $log"
  offsets=$(echo "$summary" | sed -nE 's/^SWEEP ([0-9]+) offsets, .*/\1/p')
  wrong=$(echo "$summary" | sed -nE 's/^SWEEP [0-9]+ offsets, ([0-9]+) wrong reads, .*/\1/p')
  first=$(echo "$summary" | sed -nE 's/.*first wrong offset (.*), [0-9]+ late writes, .*/\1/p')
  delay_errors=$(echo "$summary" | sed -nE 's/.*, ([0-9]+) delay check errors$/\1/p')
  [ -n "$offsets" ] && [ -n "$wrong" ] && [ -n "$first" ] && [ -n "$delay_errors" ] \
    || fail "cannot read the summary '$summary'"
  [ "$offsets" = 522 ] || fail "sweep with $name made $offsets offsets, expected 522"
  [ "$delay_errors" = 0 ] || fail "sweep with $name did not delay the synchroniser inputs as set"
  printf "run: sweep with %s, %s offsets, %s wrong reads, first wrong offset %s, %.1f s\n" \
    "$name" "$offsets" "$wrong" "$first" "$seconds"
}

# Sweep with the bound, which must give no wrong read and no other reset violation
sweep "$first_name" "$build/run.bound.log" "$core_state" "$request" "$acknowledge"
grep -q '^BENCH PASS' "$build/run.bound.log" \
  || fail "sweep with $first_name broke the Resets section of the Grid memory specification, see $build/run.bound.log"

# Sweep with the former bound of one core period, which must give wrong reads
# This is the bad case, which shows that the check can fail.
sweep "the former bound" "$build/run.former_bound.log" "$former_bound" "$former_bound" "$former_bound"
[ "$wrong" -gt 0 ] || fail "sweep with the former bound gave no wrong read, so the check cannot fail"
echo "run: the former bound gives wrong reads, as it must"

passed=1
