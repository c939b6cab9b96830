# crx_top scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# In shift the SoC puts the tester's clock on all three clock pins, so one clock starts at all of them.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_ctl rx_clk}]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# test_mode bypasses the reset synchronizers, and the tester holds every reset released while it shifts,
# so the rx flops' asynchronous clears stay quiet during shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_ctl_n rst_rx_n}]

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

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.40 * 40.0}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs and masks the functional outputs while it shifts (the scan shift
# testbench ties them), so they are bounded like static signals, with no hold check.
set functional_inputs [get_ports {rx_data[*] rx_frame m_axis_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set functional_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_max_delay 13.333 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 13.333 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
