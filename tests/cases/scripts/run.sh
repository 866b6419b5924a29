#!/usr/bin/env bash
# Bad inputs of the sign-off scripts

set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/scripts
build=build/scripts/cases
mkdir -p "$build"
failed=0

# Run one case and compare its verdict
# Arguments: name, expected verdict, command.
check() {
  local name=$1
  local expected=$2
  shift 2
  echo "cases: $name, expecting $expected"
  "$@" > "$build/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$build/$name.log" | grep -o -E '(PASS|FAIL)$')
  grep -E '(FAIL|ERROR|missing|cannot|holds no)' "$build/$name.log" | grep -v -E ': (PASS|FAIL)$' | head -4 | sed 's/^/  /'
  if [ "$expected" = FAIL ] && [ $status -ne 0 ] && [ "$verdict" = FAIL ]; then
    echo "cases: $name failed as it must"
  elif [ "$expected" = PASS ] && [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "cases: $name passed as it must"
  else
    echo "cases: $name gave '${verdict:-no verdict}' with exit $status, see $build/$name.log"
    failed=1
  fi
}

# Reset check on a grid-out read pointer without reset
check reset_without_reset FAIL scripts/reset_four_state --patch $cases/grid_out_read_pointer_without_reset.patch

# SLVT share of a bank tile netlist mapped wholly to SLVT
if [ -f build/bank_tile/1_synth.v ]; then
  sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/bank_tile/1_synth.v > "$build/bank_tile_slvt.v"
  check slvt_all_slvt FAIL env SLVT_SHARE_SOURCES="bank_tile $build/bank_tile_slvt.v" \
    openroad -exit -no_init -no_splash scripts/slvt_share.tcl
else
  echo "cases: slvt_all_slvt cannot run without build/bank_tile/1_synth.v"
  failed=1
fi

# Clock slew of the placed bank tile against a 60 ps clock-path limit
check clock_slew_limit FAIL env CLOCK_SLEW_SDC_DIR=$cases/clock_slew CLOCK_SLEW_LAYOUT=placed \
  openroad -exit -no_init -no_splash scripts/clock_slew.tcl

# Clock skew of the bank tile's scan stage, which has no clock tree, with placement parasitics
check clock_report_no_tree FAIL env CLOCK_REPORT_LIMIT=44 CLOCK_REPORT_SOURCES="bank_tile build/bank_tile/3_scan.odb placement" \
  CLOCK_REPORT_DIR=$build/clock_report_no_tree openroad -exit -no_init -no_splash scripts/clock_report.tcl
if ! grep -q "port-register skew .* is over the limit" "$build/clock_report_no_tree.log"; then
  echo "cases: clock_report_no_tree does not fail on the port-register skew"
  failed=1
fi

# Clock skew of the same database with a SPEF file that no stage writes
check clock_report_missing_spef FAIL env CLOCK_REPORT_SOURCES="bank_tile build/bank_tile/3_scan.odb build/bank_tile/3_scan.spef" \
  CLOCK_REPORT_DIR=$build/clock_report_missing_spef openroad -exit -no_init -no_splash scripts/clock_report.tcl
if ! grep -q "missing build/bank_tile/3_scan.spef" "$build/clock_report_missing_spef.log"; then
  echo "cases: clock_report_missing_spef does not name the missing SPEF file"
  failed=1
fi

# Scan flush of small netlists with, without and with a broken chain
python3 $cases/make_scan_chains.py build/scripts/scan_chains > /dev/null
check scan_stitched PASS scripts/scan_flush --name stitched build/scripts/scan_chains/stitched.v
check scan_no_chains FAIL scripts/scan_flush --name no_chains build/scripts/scan_chains/no_chains.v
check scan_broken_chain FAIL scripts/scan_flush --name broken build/scripts/scan_chains/broken.v

# Scan paths of the bank tile's scan stage, and of a copy with three damaged scan paths
# The scan stage holds the stitched chains and the port buffers, and continuous integration
# builds it.
bank_tile_odb=build/bank_tile/3_scan.odb
expected=$build/bank_tile_damaged_scan.expected
rm -f "$build/bank_tile_damaged_scan.odb" "$expected"
if [ -n "$bank_tile_odb" ] && [ -f "$bank_tile_odb" ] && \
    env SCAN_PATHS_DAMAGE_SOURCE="$bank_tile_odb" SCAN_PATHS_DAMAGE_OUTPUT="$build/bank_tile_damaged_scan.odb" \
    openroad -exit -no_init -no_splash tests/cases/scan_paths/damage_scan_paths.tcl > "$build/scan_paths_damage.log" 2>&1; then
  check scan_paths_bank_tile PASS env SCAN_PATHS_SOURCES="bank_tile $bank_tile_odb" \
    openroad -exit -no_init -no_splash scripts/check_scan_paths.tcl
  check scan_paths_damaged FAIL env SCAN_PATHS_SOURCES="bank_tile $build/bank_tile_damaged_scan.odb" \
    openroad -exit -no_init -no_splash scripts/check_scan_paths.tcl

  # Check that the check names each of the three faults
  if [ ! -f "$expected" ] || [ "$(grep -c . "$expected")" -ne 3 ]; then
    echo "cases: scan_paths_damaged has no list of its three faults in $expected"
    failed=1
  fi
  while read -r line; do
    if ! grep -q -F "$line" "$build/scan_paths_damaged.log"; then
      echo "cases: scan_paths_damaged does not name the fault '$line'"
      failed=1
    fi
  done < "$expected"
else
  echo "cases: scan_paths_damaged cannot run without the bank tile's scan stage database, see $build/scan_paths_damage.log"
  failed=1
fi

# Bank tile shift constraints that hold the scan_enable and test_mode ports
# The check must fail on the registers that the held clock gates leave unclocked.
echo "cases: shift_ports_held, expecting FAIL"
if env LEVEL=bank_tile MODE=shift CONSTRAINTS=$cases/shift_ports_held/bank_tile.shift.sdc \
    openroad -threads 4 -no_splash -exit flow/check_constraints.tcl > "$build/shift_ports_held.log" 2>&1; then
  echo "cases: shift_ports_held passed, see $build/shift_ports_held.log"
  failed=1
elif grep -q "unconstrained endpoints" "$build/shift_ports_held.log"; then
  grep -E "^Warning: There are|^FAIL" "$build/shift_ports_held.log" | sed 's/^/  /'
  echo "cases: shift_ports_held failed as it must"
else
  echo "cases: shift_ports_held failed without naming unconstrained endpoints, see $build/shift_ports_held.log"
  failed=1
fi

# Flat timing of the placed levels with an 88.9 ps core clock
check flat_timing_short_period FAIL env FLAT_TIMING_SOURCE=placed FLAT_TIMING_SDC_DIR=$cases/flat_timing_short_period \
  sta -no_splash -exit scripts/flat_timing.tcl

if [ $failed -eq 0 ]; then
  echo "cases: PASS"
else
  echo "cases: FAIL"
fi
exit $failed
