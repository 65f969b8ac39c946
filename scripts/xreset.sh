#!/usr/bin/env bash
# Four-state reset simulation in Icarus of the elaborated RTL
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/xreset}
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Netlist under test
# With XRESET_NETLIST set, the built netlist is simulated with the cell
# models of the scan shift run (Liberty functions and the clock gate).
# Otherwise Yosys elaborates the RTL, since Icarus reads no SystemVerilog
# packages, and kit cells and macros take the models of tests/unit.
if [[ -n "${XRESET_NETLIST:-}" ]]; then
  cells=${XRESET_CELLS:?XRESET_CELLS must name the cell models of the netlist}
  for file in "$XRESET_NETLIST" "$cells"; do
    [[ -f "$file" ]] || { echo "XRESET FAIL: no $file"; exit 1; }
  done
  iverilog -g2012 -o "$out/xreset.vvp" -s xreset_tb \
    "$XRESET_NETLIST" "$cells" tests/scan/clock_gate_cells.sv \
    rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv tests/xreset/xreset_tb.v
else
  yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
    read_verilog -sv -lib tests/unit/kit_cells.sv
    read_slang $(ls ${RTL_DIR:-rtl}/*.sv | tr '\n' ' ') --top elmali_tcm
    hierarchy -top elmali_tcm
    proc
    bwmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $out/elmali_tcm_elaborated.v"
  iverilog -g2012 -o "$out/xreset.vvp" -s xreset_tb \
    "$out/elmali_tcm_elaborated.v" rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv \
    tests/unit/kit_cells.sv tests/xreset/xreset_tb.v
fi
vvp -n "$out/xreset.vvp" | tee "$out/xreset.log"
grep -q "^XRESET PASS" "$out/xreset.log"
