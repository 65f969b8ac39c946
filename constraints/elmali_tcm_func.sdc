# elmali_tcm functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode: the clock muxes pass core_clk and reg_clk.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Capture and trigger, west
set outside [at_mean_arrival core_clk]
set capture_ports [get_ports {cap_valid cap_ca0 cap_ca1 cap_stamp0 cap_stamp1}]
set_input_delay {*}$outside -max 720 $capture_ports
set_input_delay {*}$outside -min 0 $capture_ports
set trigger_ports [get_ports {trig_flag trig_class}]
set_output_delay {*}$outside -max 720 $trigger_ports
set_output_delay {*}$outside -min 0 $trigger_ports

# Record stream, east
set_input_delay {*}$outside -max 500 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set record_ports [get_ports {rec_valid rec_data}]
set_output_delay {*}$outside -max 500 $record_ports
set_output_delay {*}$outside -min 0 $record_ports

# Register port, north
set host [at_mean_arrival reg_clk]
set request_ports [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$host -max 4000 $request_ports
set_input_delay {*}$host -min 0 $request_ports
set reply_ports [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$host -max 4000 $reply_ports
set_output_delay {*}$host -min 0 $reply_ports

# Scan, south
# Scan data moves only in shift mode, where the shift constraints time it
# against scan_clk. Here each chain end is timed against its chain's domain
# clock with the capture ports' 720 ps outside, which keeps its hold check.
# Chain 7 is the register domain's.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 720 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 720 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$host -max 720 [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host -max 720 [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[7]}]

# Register port crossings
# reg_clk and core_clk are asynchronous. The request and acknowledge levels
# cross through two-flop synchronizers, and the address and data words are
# held stable while the levels cross, so a bound of one core_clk period keeps
# every bit inside the window that the handshake gives it.
# Request side into the core: bounded to one core_clk period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Request side into the core: asynchronous, so hold has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge side and read data into reg_clk: bounded to one core_clk period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Acknowledge side and read data into reg_clk: asynchronous, no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Reset ports
# Each reset port presets and clears the two stages of its reset
# synchronizers, and enters the plain two-flop synchronizer of the register
# port in the other domain. Both are bounded like a crossing, and the bound
# holds the recovery and removal checks at the stages' preset and clear pins
# too. A release that breaks them can leave the first stage metastable, and
# the second stage then resynchronizes it, while the second stage itself takes
# a D equal to its reset value at that edge.
# The assertion runs on from the stages through their preset and clear arcs
# to the internal resets and the port gates of trig_*, rec_valid and reg_ack.
# The timer does not propagate those arcs, and the assertion has no timing
# relation to any clock, so it needs no exception. The release leaves the
# second stage on its clock, an ordinary core_clk or reg_clk path.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
# Asynchronous resets: one core_clk period, the shortest of their destinations.
set_max_delay -ignore_clock_latency 1111 -from $reset_ports
# Asynchronous resets: no hold check against any clock.
set_false_path -hold -from $reset_ports
