# CLOCKS
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clocks stay ideal until the flow sets ::clock_tree_built and reads this file again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit has only a typical view of the SRAM, so its delays get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# MODE
# Scan shift is off in functional mode, so sign-off holds scan_en at 0 and every flop takes its data input. The
# flow reads this file with scan_en free, so that repair buffers the enable's tree and the chains get hold repair.
set signoff_run [info exists ::env(SIGNOFF_MODE)]
if {$signoff_run} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW LIMIT
# The kit's view characterizes SRAM inputs only up to 0.04 ns and limits the address pins to that, which no cell
# meets at the slow corner. Sign-off holds those pins to this design limit instead, which equals the cell
# library's default. The SRAM's timing at such slews is extrapolated from its tables.
set_max_transition 1.5 [current_design]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CORE_CLK: STRIPE INPUT AND BEAT OUTPUT
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {stripe_tdata[*] stripe_tvalid stripe_tlast beat_tready}]
set stream_outputs [get_ports {stripe_tready beat_tdata[*] beat_tvalid beat_tlast}]
set_input_delay {*}$core_outside -max 6.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 6.7 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# CORE_CLK: TRIGGER, RESET AND PULSE-TIMING OUTPUTS
set west_inputs [get_ports {line_trig rst_n}]
set east_outputs [get_ports {pt_line_start pt_fault[*]}]
set_input_delay {*}$core_outside -max 5.3 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 5.3 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# REG_CLK: REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 16.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 16.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# SCAN
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
if {$signoff_run} {
    # Chain ends at the shift budget
    set_input_delay {*}$core_outside -max 16.0 $core_chain_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
    set_output_delay {*}$core_outside -max 16.0 $core_chain_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
    set_input_delay {*}$reg_outside -max 16.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$reg_outside -max 16.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

    # Scan data are only shifted in test, so the chain ends are not timed in functional mode.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
} else {
    # The flow times the scan ports at the stream budgets, so that they get buffers and hold repair at the
    # functional period. Sign-off times shift at its own period in the shift mode. scan_en is static in
    # functional use, so it arrives with the mean clock and no budget, which leaves a whole period for its tree
    # of some 6,800 pins and the clock-gate checks and asks for no hold delay once the tree is built. It also
    # reaches chain 7 and the register port's clock gates, so it is timed against reg_clk as well.
    set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
    set_input_delay {*}$reg_outside 0.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$core_outside -max 6.0 $core_chain_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
    set_output_delay {*}$core_outside -max 6.7 $core_chain_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
    set_input_delay {*}$reg_outside -max 16.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$reg_outside -max 16.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
}

# REGISTER CROSSING
# The clocks are asynchronous and meet only at the request and acknowledge synchronizers, the address, write
# data and read data that these qualify, and the reg_rst_n synchronizer into core_clk. The held data are launched no
# later than their request or acknowledge level, which needs two capturing-clock edges through its synchronizer
# before they are sampled. A bound of one functional core_clk period in each direction therefore leaves them settled
# when sampled, and it keeps each first synchronizer stage close to its source.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous clocks have no hold relation, and the synchronizers absorb any sampling edge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
