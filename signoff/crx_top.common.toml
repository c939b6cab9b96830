# Sign-off settings of crx_top that every release shares: modes, macros, budgets, scan and crossings
include = "signoff/crx_top.limits.toml"
patience = 3

# clk_ctl is half of clk_core from the same PLL, rising on every other core edge: paths between them are timed
related_clocks = [["clk_core", "clk_ctl"]]

[[mode]]
name = "func"
sdc = ["constraints/crx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_top.shift.sdc"]

# SRAM behaviour for every simulation: the kit's model prints each access. The layout was made with a
# run-time copy of each SRAM's LEF that gives every input pin an antenna gate area, so that the router
# protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The plan budgets the scan ports only in shift mode. In func mode the chains' first and last flops still meet
# scan_in and scan_out, so those ports keep the scan period's 40% there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan flops, chains and lockup latches come after the floorplan; the RTL has the scan ports tied off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement; shift mode is tested by the project's scan shift simulation"

# The kit's SRAM views put a 0.04 ns slew limit on the address and write mask pins that no cell of the
# library can drive at any load, so these pins are held to the constraints' limit instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM views' 0.04 ns slew limit on address and mask pins is below what any sky130_fd_sc_hd cell drives"

# In shift mode the functional inputs are static: the tester holds them while it shifts, and the scan shift
# testbench ties them.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rx_data*", "rx_frame", "m_axis_tready", "s_axil_*"]
reason = "static during shift: the tester holds the functional inputs while the chains shift"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.hold", "u_rx_fifo.lost_toggle", "u_rx_fifo.reset_ack"]
reason = "Gray-coded FIFO pointers, the write side's hold flag, the lost-sample toggle and the reset answer, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_csr.core_rst_q"]
to = ["u_rx_fifo.u_core_reset_sync.stage1"]
reason = "the core reset level reaches the FIFO's write side through a two-flop synchronizer in rx_clk"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_rx_fifo.entries"]
to = ["u_rx_fifo.rd_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them, and stay put until the read pointer passes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.stage2"]
reason = "an outside pin: asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ctl_n", "rst_core_n"]
to = ["u_csr.u_ctl_reset_sync.stage1", "u_csr.u_core_reset_sync.stage1"]
reason = "outside pins sampled by two-flop synchronizers in clk_ctl with no asynchronous clear; test_mode's bypass is off in this mode"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each link between clock domains"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-addressed; the byte offset within a word is ignored, as the interface specification says"
