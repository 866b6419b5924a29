#!/usr/bin/env bash
# Chip view test

# Check the views as written, then damaged copies that must fail
# VIEWS_DIR names the views folder, build/views by default. A view that is missing or cannot
# be read fails its check, and a checker that stops before its verdict fails the case.
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_DIR:-build/views}
work=$views/test
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one checker and compare its verdict
# Arguments: case name, expected verdict (PASS or FAIL), text that a FAIL must show, command.
check() {
  local name=$1
  local expected=$2
  local reason=$3
  shift 3
  echo "views test: $name, expecting $expected"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E 'FAIL|^\[?(Error|ERROR)' "$work/$name.log" | head -4 | sed 's/^/  /'
  tail -n 1 "$work/$name.log" | sed 's/^/  /'

  # Count a verdict only when the checker ran to its end
  local finished=0
  grep -q -E '^check_(views|sdc): [0-9]+ passed, [0-9]+ failed$' "$work/$name.log" && finished=1
  if [ "$expected" = PASS ] && [ $status -eq 0 ] && [ $finished -eq 1 ] && grep -q ' 0 failed$' "$work/$name.log" \
      && ! grep -q -E '^\[?(Error|ERROR)' "$work/$name.log"; then
    echo "views test: $name passed as it must"
    passed=$((passed + 1))
  elif [ "$expected" = FAIL ] && [ $status -ne 0 ] && [ $finished -eq 1 ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "views test: $name failed on '$reason' as it must"
    passed=$((passed + 1))
  else
    echo "views test: $name did not give $expected as it must (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Abstract and timing view checker on one folder
# Arguments: folder, levels.
check_views() {
  VIEWS_DIR=$1 VIEW_LEVELS=$2 openroad -threads 1 -no_splash -exit tests/views/check_views.tcl
}

# Constraint checker on one folder
# Arguments: folder, level, mode.
check_sdc() {
  VIEWS_DIR=$1 LEVEL=$2 MODE=$3 sta -no_splash -exit tests/views/check_sdc.tcl
}

# Link a damaged copy's folder to the good views of a level, less the files to damage
# Arguments: folder, level, files to leave out.
good_copy() {
  local folder=$1
  local level=$2
  shift 2
  mkdir -p "$folder/$level"
  for file in "$views/$level"/*; do
    local name
    name=$(basename "$file")
    if [[ " $* " != *" $name "* ]]; then
      ln -s "$(realpath "$file")" "$folder/$level/$name"
    fi
  done
}

# Check every abstract and timing view as written
check views_as_written PASS "" check_views "$views" "grid_memory bank_tile transfer_unit"

# Check every level's constraints in each mode on its netlist
for level in grid_memory bank_tile transfer_unit; do
  for mode in func shift; do
    check "constraints_${level}_$mode" PASS "" check_sdc "$views" $level $mode
  done
done

# Check a top abstract without the grid_in_valid pin
damaged=$work/lef_without_pin
good_copy "$damaged" grid_memory grid_memory.lef
if "$python" tests/views/damage.py --lef-pin grid_in_valid "$views/grid_memory/grid_memory.lef" "$damaged/grid_memory/grid_memory.lef"; then
  check lef_without_pin FAIL "grid_memory abstract pins FAIL .*missing grid_in_valid" check_views "$damaged" grid_memory
else
  echo "views test: lef_without_pin could not be made"
  failed=$((failed + 1))
fi

# Check a typical timing view without the arc of the grid_in_ready output
damaged=$work/liberty_without_arc
good_copy "$damaged" grid_memory grid_memory_TT.lib
if "$python" tests/views/damage.py --liberty-pin grid_in_ready "$views/grid_memory/grid_memory_TT.lib" "$damaged/grid_memory/grid_memory_TT.lib"; then
  check liberty_without_arc FAIL "grid_memory TT arcs FAIL .*grid_in_ready has {}" check_views "$damaged" grid_memory
else
  echo "views test: liberty_without_arc could not be made"
  failed=$((failed + 1))
fi

# Check a fast timing view that is the slow one renamed
# This is what a view written with several corners loaded looks like.
damaged=$work/fast_view_with_slow_delays
good_copy "$damaged" grid_memory grid_memory_FF.lib
sed -e 's/grid_memory_SS/grid_memory_FF/' -e 's/nom_temperature *: *100.0/nom_temperature : 0.0/' \
  -e 's/nom_voltage *: *0.63/nom_voltage : 0.77/' "$views/grid_memory/grid_memory_SS.lib" > "$damaged/grid_memory/grid_memory_FF.lib"
check fast_view_with_slow_delays FAIL "grid_memory core_clk corner order FAIL" check_views "$damaged" grid_memory

# Check a fast timing view cut off halfway
damaged=$work/truncated_view
good_copy "$damaged" grid_memory grid_memory_FF.lib
head -c 200000 "$views/grid_memory/grid_memory_FF.lib" > "$damaged/grid_memory/grid_memory_FF.lib"
check truncated_view FAIL "grid_memory FF timing view FAIL cannot read" check_views "$damaged" grid_memory

# Check a folder with the abstract missing
damaged=$work/missing_abstract
good_copy "$damaged" grid_memory grid_memory.lef
check missing_abstract FAIL "grid_memory abstract FAIL .*missing" check_views "$damaged" grid_memory

# Check a bank tile budget that names a port the tile lacks
damaged=$work/budget_with_unknown_port
good_copy "$damaged" bank_tile bank_tile_func_budget.sdc
sed 's/get_ports {write_valid /get_ports {write_strobe /' "$views/bank_tile/bank_tile_func_budget.sdc" \
  > "$damaged/bank_tile/bank_tile_func_budget.sdc"
check budget_with_unknown_port FAIL "bank_tile func constraints FAIL .*write_strobe" check_sdc "$damaged" bank_tile func

# Report the verdict
echo "views test: $passed passed, $failed failed"
[ $failed -eq 0 ]
