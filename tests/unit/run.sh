#!/bin/bash
# Builds and runs the unit tests with Verilator; fails if any build or run fails
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit}
jobs=${JOBS:-4}
status=0

run_test() {
  local top=$1
  shift
  mkdir -p "$build/$top"
  if ! verilator --binary --timing -j "$jobs" --x-initial unique --top-module "$top" \
      -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/$top" -o "$top" \
      "$@" tests/unit/kit_cells.sv "tests/unit/$top.sv" > "$build/$top/build.log" 2>&1; then
    echo "FAIL $top: build, see $build/$top/build.log"
    status=1
    return
  fi
  if timeout 120 "$build/$top/$top" +verilator+rand+reset+2 +verilator+seed+1 > "$build/$top/run.log" 2>&1 \
      && grep -q "^PASS $top" "$build/$top/run.log"; then
    echo "PASS $top"
  else
    echo "FAIL $top: see $build/$top/run.log"
    status=1
  fi
}

run_test ports_tb rtl/tcm_port_buffer.sv rtl/tcm_port_gate.sv rtl/tcm_clock_mux.sv rtl/tcm_sync.sv rtl/tcm_reset_sync.sv \
  rtl/tcm_capture.sv rtl/tcm_trigger.sv

run_test record_fifo_tb rtl/tcm_pkg.sv rtl/tcm_port_buffer.sv rtl/tcm_port_gate.sv rtl/tcm_sram_128x64.sv \
  rtl/models/fakeregfile_128x64.sv rtl/tcm_record_fifo.sv

run_test reg_port_tb rtl/tcm_pkg.sv rtl/tcm_port_gate.sv rtl/tcm_sync.sv rtl/tcm_reset_sync.sv rtl/tcm_clock_gate.sv \
  rtl/tcm_reg_port.sv rtl/tcm_reg_core.sv rtl/tcm_rule_table.sv rtl/tcm_counters.sv

exit $status
