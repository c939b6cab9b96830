# crx_top functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ctl comes from the same PLL as clk_core with its rising edges on every other core edge, so it is a
# plain clock on its own port with a matching waveform and the paths between the two stay timed.
create_clock -name clk_ctl -period 26.666 -waveform {0 13.333} [get_ports clk_ctl]
set_clock_uncertainty -setup 0.4 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

create_clock -name rx_clk -period 34.722 [get_ports rx_clk]
set_clock_uncertainty -setup 0.7 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Mode
# Functional mode holds the synchronizer bypass and the scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

# Sample input
# Each lane is valid 2.5 ns either side of every rx_clk edge at the pins, so data launched on one edge may
# change from 2.5 ns after it until 2.5 ns before the next (one unit interval of 17.361 ns later).
set rx_lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 14.861 $rx_lanes
set_input_delay -clock rx_clk -min 2.5 $rx_lanes
set_input_delay -clock rx_clk -clock_fall -max 14.861 -add_delay $rx_lanes
set_input_delay -clock rx_clk -clock_fall -min 2.5 -add_delay $rx_lanes

# Frame output
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.45 * 13.333}]
set axis_inputs [get_ports m_axis_tready]
set axis_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max $core_budget $axis_inputs
set_input_delay {*}$core_outside -min 0 $axis_inputs
set_output_delay {*}$core_outside -max $core_budget $axis_outputs
set_output_delay {*}$core_outside -min 0 $axis_outputs

# Registers and interrupt
set ctl_outside [at_mean_arrival clk_ctl]
set ctl_budget [expr {0.45 * 26.666}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$ctl_outside -max $ctl_budget $axil_inputs
set_input_delay {*}$ctl_outside -min 0 $axil_inputs
set_output_delay {*}$ctl_outside -max $ctl_budget $axil_outputs
set_output_delay {*}$ctl_outside -min 0 $axil_outputs

# Scan ports
# Every chain starts and ends on clk_core flops, so the scan ports keep their shift share of the period
# against clk_core.
set scan_budget [expr {0.40 * 13.333}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# With test_mode low, rst_core_n and rst_ctl_n reach only the first stages of their two-flop synchronizers in
# clk_ctl, and rst_rx_n only the asynchronous clears of the rx reset synchronizer. Each starts on the clock it
# is synchronized to, its delay is bounded to one core period, and hold does not apply to an input with no
# clock relation.
set_input_delay -clock clk_ctl 0 [get_ports {rst_core_n rst_ctl_n}]
set_input_delay -clock rx_clk 0 [get_ports rst_rx_n]
set reset_inputs [get_ports {rst_core_n rst_ctl_n rst_rx_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings
# The write side's Gray pointer, its lost-sample toggle and its reset flag cross into clk_core through
# synchronizers, and the FIFO words are read only once the pointer shows them. One core period bounds the
# skew between the pointer bits, and hold does not apply between unrelated clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# The read side's Gray pointer and its reset answer cross back into rx_clk through synchronizers, bounded
# in the same way.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# The core reset is a clk_ctl flop and reaches the write side through a synchronizer of its own.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks rx_clk]
