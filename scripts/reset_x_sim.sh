#!/usr/bin/env bash
set -uo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
log=${3:?log file}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
build_limit=${RESET_X_BUILD_TIMEOUT:-300}
run_limit=${RESET_X_RUN_TIMEOUT:-300}

fail() {
  echo "$1"
  echo "RESET X FAIL"
  exit 1
}

simulate() {
  # INPUTS
  for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$root/tb/reset_x_tb.sv"; do
    [[ -s $file ]] || fail "missing file $file"
  done
  for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
  rm -rf "$work"
  mkdir -p "$work"

  # SRAM MODEL
  # The kit's model prints every access unless VERBOSE is 0, and Icarus needs its memory declared
  # ahead of the first use, so the run uses an edited copy.
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^ *parameter T_HOLD = .*$/&\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' "$sram" > "$work/sram.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/sram.v" || fail "SRAM model has no VERBOSE parameter to clear"
  grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$work/sram.v" || fail "SRAM model memory not found"

  # BUILD
  # Flops get a unit delay. With zero delay, a flop behind more clock buffers than its
  # neighbour samples the neighbour's new Q in the same time step.
  local start=$SECONDS
  timeout "$build_limit" iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s reset_x_tb -o "$work/reset_x.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" "$netlist" "$root/tb/reset_x_tb.sv" \
    > "$work/build.log" 2>&1
  local status=$?
  echo "reset_x: build took $((SECONDS - start)) s"
  [[ $status -eq 0 ]] || { grep -v timescale "$work/build.log" | tail -20; fail "iverilog ended with status $status"; }

  # SIMULATION
  start=$SECONDS
  timeout "$run_limit" vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
  status=$?
  echo "reset_x: simulation took $((SECONDS - start)) s"
  cat "$work/run.log"
  [[ $status -eq 0 ]] || fail "simulation ended with status $status"
  grep -q '^RESET X PASS' "$work/run.log" || fail "no pass line in the simulation log"
}

mkdir -p "$(dirname "$log")"
simulate 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
