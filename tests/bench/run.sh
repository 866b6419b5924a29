#!/bin/sh
# Top-level testbench runner
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
# BENCH_BUILD names another build folder, so that several benches can build at once
build="${BENCH_BUILD:-$root/build/bench}"
models="$build/models"
period_ns=0.8889
cd "$root"
mkdir -p "$build" "$models"

# List the runs, one plusargs entry each
all_runs="
workload:+test=workload +seed=1
latency:+test=latency +seed=2
registers:+test=registers +seed=3
reset_core:+test=reset_core +seed=4
reset_fabric:+test=reset_fabric +seed=5
reset_both:+test=reset_both +seed=6
backpressure:+test=backpressure +seed=7
periodic:+test=periodic +seed=8
corner:+test=corner +seed=9
saturation:+test=saturation +seed=10
smooth:+test=smooth +seed=11
reset_response:+test=reset_response +seed=12
"

# Pick the design files and the macro models in rtl/macros
# GRID_MEMORY_FILES replaces them, for example with a behavioural stand-in.
if [ -n "$GRID_MEMORY_FILES" ]; then
  design="$GRID_MEMORY_FILES"
elif [ -f design.json ]; then
  design="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(ls rtl/macros/*.sv)"
else
  design="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg.sv$') $(ls rtl/macros/*.sv)"
fi
bench="tb/ahb_master.sv tb/stream_source.sv tb/stream_sink.sv tb/grid_memory_tb.sv"

# Derive the SRAM model from the kit's, which ORs a write into the old word
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$models/fakeram_256x128.v"
grep -q "mem\[addr_in\] <= wd_in;" "$models/fakeram_256x128.v"

# Model the clock-gate cell with a latch that is open while the clock is low
cat > "$models/ICGx2_ASAP7_75t_R.sv" <<'EOF'
// Clock-gate cell model
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build the bench as signoff does
echo "bench: building with Verilator in $build/obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module grid_memory_tb --Mdir "$build/obj" -o grid_memory_tb \
  $design "$models/fakeram_256x128.v" "$models/ICGx2_ASAP7_75t_R.sv" $bench \
  > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
}
echo "bench: built"

# Make the runs named as arguments, or every run, from the project root
wanted="$*"
passed=0
failed=0
start=$(date +%s)
echo "$all_runs" | while IFS=: read -r name plusargs; do
  [ -z "$name" ] && continue
  if [ -n "$wanted" ] && ! echo " $wanted " | grep -q " $name "; then
    continue
  fi
  log="$build/run.$name.log"
  run_start=$(date +%s.%N)
  "$build/obj/grid_memory_tb" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "bench: %-13s %-40s %5.1f s  %s\n" "$name" "${verdict:-no verdict}" "$seconds" "$figures"
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/bench:     /'
    echo fail >> "$build/failed.$$"
  fi
done
total=$(( $(date +%s) - start ))
if [ -f "$build/failed.$$" ]; then
  count=$(wc -l < "$build/failed.$$")
  rm -f "$build/failed.$$"
  echo "bench: $count runs failed in ${total} s, logs in $build"
  exit 1
fi
echo "bench: every run passed in ${total} s"
