# Ledsham-DMAP scan shift mode

set lanes {0 1 2 3}

# Test clock on every clock pin
# In shift every clock pin carries the chip's 25 MHz test clock, so the clocks share one phase.
foreach clock [concat core_clk reg_clk [lmap lane $lanes {set clock lane_clk$lane}]] {
    create_clock -name $clock -period 40.0 [get_ports $clock]
    set_clock_uncertainty -setup 1.2 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls in shift
# Case analysis: every scan flop takes its scan input, so the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Case analysis: test_mode opens every clock gate and holds every synchronized reset inactive.
set_case_analysis 1 [get_ports test_mode]

# Apply 5% on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Set drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane inputs, timed at the pins
foreach lane $lanes {
    set lane_inputs [get_ports [list lane_valid$lane lane_data$lane\[*\]]]
    set_input_delay -clock lane_clk$lane -min 0.8 $lane_inputs
    set_input_delay -clock lane_clk$lane -max 7.2 $lane_inputs
}

# Register port
set reg_side [at_mean_arrival reg_clk]
set_input_delay {*}$reg_side -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_side -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_side -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_side -max 16.0 [get_ports {reg_ack reg_rdata[*]}]

# Decoder interface
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -min 0.0 [get_ports llr_ready]
set_input_delay {*}$core_side -max 3.3 [get_ports llr_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_side -max 2.9 [get_ports {llr_valid llr_data[*]}]

# Monitor pass-through
set_input_delay {*}$core_side -min 0.0 [get_ports {mon_in[*]}]
set_input_delay {*}$core_side -max 3.6 [get_ports {mon_in[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {mon_out[*]}]
set_output_delay {*}$core_side -max 4.0 [get_ports {mon_out[*]}]

# Scan data, a quarter of the chain clock's period
# Chains 0 to 3 are on the lane clocks, chain 4 on reg_clk, chains 5 to 16 on core_clk.
set chain_clocks [list lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk]
for {set chain 5} {$chain < 17} {incr chain} {
    lappend chain_clocks core_clk
}
for {set chain 0} {$chain < 17} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set quarter [expr {0.25 * [get_property [get_clocks $chain_clock] period]}]
    set chain_side [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_side -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_side -max $quarter [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_side -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -max $quarter [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
# The reset pins are asynchronous to the test clock. Their paths end on reset synchronizers (the
# register port's core-running flag and the LLR output's port reset among them) and on the flush
# synchronizers of the lane buffers, so bound them and drop hold.
foreach reset [concat core_rst_n reg_rst_n [lmap lane $lanes {set reset lane_rst_n$lane}]] {
    set_max_delay 5.0 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# Crossings of the functional clocks
# The scan enable blocks these paths in shift. Each keeps its functional bound, so no crossing is
# timed as a single-cycle path between branches of the test clock.

# Synchronizer stages
# A first stage that goes metastable resolves until the second stage samples it, so keep the path
# between the two stages of every synchronizer short and free of repair cells. The bound covers the
# first stage's clock to output (0.33 to 0.55 ns at slow), the wire and the second stage's setup
# (up to 0.42 ns), and leaves the rest of the period to resolution. Synthesis names the second
# stage of sync_2ff after its output q.
set sync_first_stages [get_cells {*_sync.stage1_q* *_reset.stage1_q* u_reg_port.u_core_running.stage1_q*}]
set sync_second_stages [get_pins {*_sync.q*/D *_reset.stage2_q*/D u_reg_port.u_core_running.stage2_q*/D}]
set_max_delay 1.2 -ignore_clock_latency -from $sync_first_stages -to $sync_second_stages

# Lane buffers
foreach lane $lanes {
    set first_stages [get_pins u_lane_buffer$lane.*stage1_q*/D]
    set lane_words [get_cells u_lane_buffer$lane.g_word*word_q*]

    # The Gray write pointer and drop counter reach core_clk, and the Gray read pointer reaches
    # lane_clkN, at the first stage of their synchronizers. Bound the delay so that every bit
    # lands within one sampling cycle of the others, and drop hold.
    set_max_delay 5.0 -ignore_clock_latency -to $first_stages
    set_false_path -hold -to $first_stages

    # The core reads a lane word only after the synchronized write pointer has passed it, at
    # least two core cycles after the write. Bound the delay and drop hold.
    set_max_delay 5.0 -ignore_clock_latency -from $lane_words -to [get_clocks core_clk]
    set_false_path -hold -from $lane_words -to [get_clocks core_clk]
}

# Register port
set handshake_stages [get_pins u_reg_port.*stage1_q*/D]

# The request and acknowledge levels reach the other clock at the first stage of their
# synchronizers. Bound them like the Gray pointers and drop hold.
set_max_delay 5.0 -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages

# Besides the request, reg_clk reaches core_clk only through the held write enable, address and
# write data. They are held from before the request until after the acknowledge, and their capture
# flops beside the request synchronizer load only while the synchronized request is high. Bound
# the delay so that every bit lands within one core cycle of the others, and drop hold.
set held_fields [get_pins {u_reg_port.held_we_q*/CLK u_reg_port.held_addr_q*/CLK u_reg_port.held_wdata_q*/CLK}]
set held_captures [get_pins {u_reg_port.core_we*/D u_reg_port.core_addr*/D u_reg_port.core_wdata*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $held_fields -to $held_captures
set_false_path -hold -from $held_fields -to $held_captures

# Besides the acknowledge, core_clk reaches reg_clk only through the read data, which the core
# holds while the acknowledge is high. Bound and drop hold.
set core_read_data [get_pins u_control_regs.core_rdata*/CLK]
set port_read_data [get_pins u_reg_port.reg_rdata*/D]
set_max_delay 5.0 -ignore_clock_latency -from $core_read_data -to $port_read_data
set_false_path -hold -from $core_read_data -to $port_read_data
