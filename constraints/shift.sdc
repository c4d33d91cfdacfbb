# CLOCKS
# Scan shift runs both clocks at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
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
# scan_en carries no case analysis here. A constant on the port would start no path at it, and its tree to the
# SCE pins of the scan flops and clock gates must meet the shift budget against both clocks. With the enable free,
# the scan inputs and the data inputs are both timed at the test period, which covers the shift and the capture
# cycles.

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

# CORE_CLK: CHAINS 0 TO 6 AND FUNCTIONAL PORTS
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    stripe_tdata[*] stripe_tvalid stripe_tlast beat_tready line_trig rst_n}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    stripe_tready beat_tdata[*] beat_tvalid beat_tlast pt_line_start pt_fault[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# REG_CLK: CHAIN 7 AND REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {scan_in[7] reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {scan_out[7] reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 16.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 16.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# scan_en reaches chain 7 as well.
set_input_delay {*}$reg_outside -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# Each SCE pin is timed against its own clock at the 16 ns budget. The same scan_en edge also reaches the other
# clock's registers, which the crossing bound below would hold to 13.333 ns from the outside arrival. The tester
# changes scan_en once between shift and capture and holds it for whole test cycles, so that pairing is bounded by
# one test period instead.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]

# REGISTER CROSSING
# No chain mixes clocks. The functional crossing keeps its bound in shift mode.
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
