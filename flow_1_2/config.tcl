# Release 1.2 settings: what differs from release 1.0's flow settings, which stay as they are

# Synthesis cell list. Release 1.0 bars every clock gate cell from synthesis, since its only gates are the
# RTL's own unit gates; release 1.2 frees the gate with a test enable so that synthesis can infer gates.
set synth_dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
}

# Inferred clock gates. The strongest gate drives its bank directly. A bank's registers share an enable, not
# a place, and half of the 16-bit banks spanned over 100 um after placement, which took the gate's output slew
# to 450 ps at ss; eight registers keep it near a leaf buffer's. Banks narrower than the least width cost more
# in the gate's own clock power than they save.
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_bits 4
set clock_gate_max_bits 8

# Registers that get no inferred gate (design review PR-2): the rx_clk domain (capture flops, deserializer,
# FIFO write side), the synchronizers, and every register already clocked by a unit gate. The last are also
# kept out by module (a gate of the same module), and the netlist check counts gates behind gates.
#
# The control interface's write capture (u_csr.access_*) loads straight from the AXI4-Lite inputs, which the shift
# constraints bound by a maximum delay from the port. A gate's enable pin takes no such bound, so its check would
# be left unconstrained in shift mode; these 36 registers of clk_ctl keep their multiplexers.
set clock_gate_except {
    u_capture.* u_rx_fifo.* u_rx_reset_sync.* *sync* u_csr.access_*
}
