#!/usr/bin/env bash
set -uo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
log=${3:?log file}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
build_limit=${SCAN_BUILD_TIMEOUT:-600}
run_limit=${SCAN_RUN_TIMEOUT:-120}

fail() {
  echo "$1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

flush() {
  # INPUTS
  for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$root/tb/scan_flush_tb.sv"; do
    [[ -s $file ]] || fail "missing file $file"
  done
  for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
  rm -rf "$work"
  mkdir -p "$work"

  # CHAIN LENGTHS
  python3 "$root/scripts/scan_chains.py" "$netlist" --plusargs "$work/chains.args" || fail "chain trace failed"

  # SRAM MODEL
  # The kit's model prints every access unless VERBOSE is 0, so the run uses a quiet copy. Its
  # memory is declared ahead of the first use, which Icarus needs and Verilator accepts.
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^ *parameter T_HOLD = .*$/&\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' "$sram" > "$work/sram.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/sram.v" || fail "SRAM model has no VERBOSE parameter to clear"

  # BUILD
  # The C++ is compiled at -O0. Verilator's default optimization takes about five minutes on this
  # netlist, and the flush itself runs for seconds.
  local start=$SECONDS
  timeout "$build_limit" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module scan_flush_tb -Mdir "$work/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" "$netlist" "$root/tb/scan_flush_tb.sv" \
    > "$work/build.log" 2>&1
  local status=$?
  echo "scan_flush: build took $((SECONDS - start)) s"
  [[ $status -eq 0 ]] || { tail -20 "$work/build.log"; fail "verilator build ended with status $status"; }

  # FLUSH
  start=$SECONDS
  timeout "$run_limit" "$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 +seed=7 \
    $(cat "$work/chains.args") > "$work/run.log" 2>&1
  status=$?
  echo "scan_flush: simulation took $((SECONDS - start)) s"
  grep -v '^- ' "$work/run.log"
  [[ $status -eq 0 ]] || fail "simulation ended with status $status"
  grep -q '^SCAN FLUSH PASS' "$work/run.log" || fail "no pass line in the simulation log"
}

mkdir -p "$(dirname "$log")"
flush 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
