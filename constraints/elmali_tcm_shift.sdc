# elmali_tcm scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The clock muxes hand scan_clk to both domains, so it is the only clock here.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode: the clock muxes select scan_clk and the reset synchronizers are
# held inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register-file macros come with one typical view only, so they carry
# twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every clocked port, functional ones included, has 2000 ps (40% of the
# scan_clk period) outside the block each way, against the tester's scan_clk.
set tester [at_mean_arrival scan_clk]
set clocked_inputs [get_ports {cap_valid cap_ca0 cap_ca1 cap_stamp0 cap_stamp1 rec_ready reg_req reg_write reg_addr reg_wdata scan_in}]
set_input_delay {*}$tester -max 2000 $clocked_inputs
set_input_delay {*}$tester -min 0 $clocked_inputs
set clocked_outputs [get_ports {trig_flag trig_class rec_valid rec_data reg_ack reg_rdata scan_out}]
set_output_delay {*}$tester -max 2000 $clocked_outputs
set_output_delay {*}$tester -min 0 $clocked_outputs

# Reset ports
# The reset ports still preset and clear the reset synchronizer stages, so
# they are bounded like a crossing, as in functional mode. The recovery and
# removal checks at the stages carry the same bound, since the second stage
# resynchronizes a release that breaks them. scan_mode holds every internal
# reset and port gate off, so no reset path reaches beyond the stages here.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
# Asynchronous resets: one scan_clk period.
set_max_delay -ignore_clock_latency 5000 -from $reset_ports
# Asynchronous resets: no hold check against scan_clk.
set_false_path -hold -from $reset_ports
