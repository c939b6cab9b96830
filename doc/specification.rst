Ibadan-CRX specification
========================

Ibadan-CRX is the four-channel MR-OFDM receiver of the field-area-network collector SoC. It takes 9.6 Msps complex
baseband from an external transceiver over a DDR source-synchronous interface, splits it into eight 1.2 MHz channels,
follows up to four chosen channels at once and hands decoded frames to the SoC on AXI4-Stream. It is one flat sky130hd
block, ``crx_top``, with nine SRAM macros, 67,480 cells at ACS_COUNT 8 (the requirements estimated about 37,000, see
Sizing), a 75 MHz core clock and two other functional clocks.

The air interface is IEEE 802.15.4g MR-OFDM option 1: a 128-point FFT at 1.3333 Msps, 10.4167 kHz tone spacing, 120 us
symbols of 32 prefix and 128 data samples, 96 data and 8 pilot tones, and MCS0 to MCS3. All four use the rate 1/2 code
(K = 7, 133 and 171 octal) with no puncturing, so a symbol carries 12, 24, 48 or 96 decoded bits. The exact frame,
tone map, fixed-point arithmetic and the design's departures from the standard are in *Signal processing*. Ports,
registers, reset behaviour and the packet format are in *Interface*.

Operation
---------

Software picks a channel (bin 0 to 7) for each of the four slots and enables the slot. An enabled slot searches its
channel for a short training field. On detection the slot's carrier offset is corrected, the long training field gives the
channel estimate, the three PHR symbols are decoded at MCS0, and the PSDU symbols follow at the PHR's MCS. The frame leaves
on AXI4-Stream with the slot on ``m_axis_tid``, opened by a header beat and closed by tlast with a status. The slot then
searches again, from the moment the frame's last PSDU symbol has arrived, so a frame that follows with no gap is
received. Meanwhile the bin-power block integrates the power of all eight channels over a programmed number of
filter-bank blocks, for clear-channel assessment and for software.

A slot takes its configuration (its bin) when it starts searching. Disabling a slot acts at once: the slot's frame
number steps, all work in flight for the old frame is dropped by the engines, and a packet already opened on AXI4-Stream is
closed with an aborted status.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (hold / setup)
     - Domain
   * - clk_core
     - SoC PLL, pin at the southeast corner
     - 13.333 ns
     - 0.05 / 0.4 ns
     - sample FIFO read side to AXI4-Stream
   * - clk_ctl
     - same PLL, pin beside clk_core
     - 26.666 ns
     - 0.05 / 0.4 ns
     - AXI4-Lite slave, registers, interrupt, reset control
   * - rx_clk
     - forwarded by the transceiver, west edge
     - 34.722 ns
     - 0.05 / 0.7 ns
     - capture, deserializer, FIFO write side
   * - scan_clk
     - tester, on all three clock pins
     - 40 ns
     - 0.05 / 0.4 ns
     - every flop in scan shift

clk_ctl is exactly twice the core period with its rising edges on every other clk_core rising edge, so paths between
the two are timed as single-cycle core paths. rx_clk is asynchronous to both. The block has no clock mux: in shift mode
the SoC puts the scan clock on the three clock pins. Clock gates (``crx_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp_1``)
take ``scan_en`` as their test enable.

The PLL clocks run whenever rx_clk delivers samples. The core reads the sample FIFO at the sample rate, and the filter
bank is built for samples that arrive at 9.6 Msps, one every 7.8 clk_core cycles on average. If the SoC must
stop clk_core and clk_ctl while the transceiver still clocks samples in, it holds ``rst_rx_n`` low across the stop
(the FIFO's write side then stays empty and one rx reset is counted). A stop without it overflows the FIFO and is
outside the block's operating conditions: see the probe in the design review.

Each domain has its own active-low reset. ``rst_ctl_n`` is synchronized into clk_ctl by two flops with no asynchronous
clear. ``rst_core_n`` is synchronized into clk_ctl first. The register block then stops accepting core-backed addresses,
lets any core access in progress finish, and only then asserts the internal core reset, a clk_ctl flop that the core reads
as a timed path. So no core flop and no port changes between edges, and no core access is accepted once the core is in
reset. ``rst_rx_n`` asserts asynchronously, since rx_clk may be stopped, and releases through a two-flop synchronizer.
In ``test_mode`` the synchronizers are bypassed and the tester drives the resets directly. What each reset alone does
to the other domains is given in *Interface*.

Modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1, scan_en free, scan clock on the three clock
pins). Full scan has 8 chains. Every chain starts and ends on clk_core flops, and clk_ctl and rx_clk flops are spliced in
with a lockup latch, clocked by the source domain, at every link between clock domains in both directions. Falling-edge
capture flops are followed by a lockup latch. No chain ends on a synchronizer's first stage.

Data path
---------

Samples arrive as 6 unit intervals on 4 lanes: I[11:0] over the three UIs with ``rx_frame`` high, then Q[11:0] over
the three with it low, most significant nibble first. A new sample starts on every third rising edge of rx_clk. A
16-entry flop FIFO with Gray pointers carries the samples into clk_core, where they arrive every 7.8 cycles on average.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Job and budget
   * - capture
     - crx_rx_capture
     - DDR capture flops for 5 lanes on both edges, deserializer, alignment to rx_frame, frame-error flag
   * - sample FIFO
     - crx_rx_fifo
     - rx to core, 16 x 25 bits, reset seen in both directions
   * - filter bank
     - crx_pfb
     - 8 branches, decimation 4 (2x oversampled), 96-tap prototype, 12 taps a branch, 16-bit coefficients.
       One block every 31.25 cycles, two blocks to each delay-line read, 4 MAC lanes
   * - channel FFT
     - crx_chan_fft
     - 8-point radix-2 single-delay-feedback FFT with per-stage scaling, as the pipelined FFT of the
       *ASTRON FFT wide unit module description* (section 5.2)
   * - bin power
     - crx_bin_power
     - 48-bit power of each bin over the programmed period, latched for readout, as the subband statistics of the
       same description (section 5.5.3), and the clear-channel flags of the four slots
   * - channel converter
     - crx_ddc
     - four slots, each picking a bin, an NCO mixer for carrier offset and a cubic Farrow resampler from 2.4 to
       1.3333 Msps (step 9/5), time-shared
   * - detectors
     - crx_stf_detect x4
     - delayed autocorrelation at lag 16 over the short training field, detection, coarse timing and carrier offset
   * - symbol buffer
     - crx_symbol_buffer
     - prefix removal, 128 samples a symbol into ping-pong banks, ready flags per slot
   * - scheduler
     - crx_scheduler
     - slot control, and lends the FFT engine, equalizer, demapper and decoder to the slot whose symbol is ready,
       round robin, in pipeline order
   * - FFT engine
     - crx_fft128
     - 128-point in-place radix-2 engine, one butterfly every 2 cycles on both ports of its RAM
   * - equalizer
     - crx_equalizer
     - channel estimate per tone and slot from the LTF, equalization, common phase and phase slope from the pilots
   * - demapper
     - crx_demapper
     - BPSK and QPSK soft bits (4 bits), repetition combining for MCS0 to MCS2, deinterleaving
   * - decoder
     - crx_viterbi
     - K = 7, 64 states, ACS_COUNT add-compare-select units, path metrics in flops, traceback depth 48, context per slot
   * - frame output
     - crx_frame_out
     - PHR decode and check, descrambling, byte packing, header beat, 16-word FIFO, AXI4-Stream master
   * - registers
     - crx_csr
     - AXI4-Lite slave, configuration, statistics, interrupt, reset control

The PHR of a slot is decoded before its first PSDU symbol is demapped, because it gives the MCS and length. The decoder
starts each PHR from state 0 with cleared metrics, and the PHR's tail bits end it in state 0. The scheduler holds the
slot's PSDU symbols until then. Each slot carries a 2-bit frame number, stepped on disable, abort and frame end, which
travels with every symbol, so the engines and the frame output drop work of an old frame (DR-8 in *Design review*).

The FFT window of each symbol starts 16 samples before the end of its cyclic prefix, at the prefix's middle. The timing
error of the detector and the drift of a sample-clock offset then both stay inside the prefix: at 20 ppm the longest MCS0
frame (1,366 symbols) drifts 4.4 samples, against 16 samples of margin either way. The equalizer removes the resulting
phase slope across the tones, estimated with the common phase from the pilots of every symbol.

Cycle budgets
-------------

Each slot delivers a symbol every 120 us, which is 9,000 core cycles. The throughput figure is the worst time from a
symbol's last sample to the decoder's last add-compare-select step for that symbol, over the sustained workload with all
four slots busy at MCS3. The specification limits it to 9,000 cycles. The 48-step traceback comes on top, is flushed by
each frame's tail bits, and is about 48 x 64 / ACS_COUNT cycles plus the next symbol's wait.

.. list-table::
   :header-rows: 1

   * - Engine
     - Work per symbol
     - Cycles for four MCS3 symbols
   * - FFT engine
     - 7 stages x 64 butterflies x 2 cycles = 896, load and unload overlapped
     - about 4,100
   * - equalizer
     - 128 tones in, 96 data tones out, pilot pass
     - about 1,200
   * - demapper
     - 96 tones in, 96 steps out
     - about 800
   * - decoder, 16 ACS units
     - 96 steps x 4 cycles + about 150 cycles of context switch
     - about 2,100 (3,700 with 8 units)

The engines work in a pipeline, so the figure is set by the longest engine and the queueing of four slots, not by the
sum. The worst case comes when the four slots' symbols end in the same cycle: the last of them then waits for
three FFTs before its own, and adds its equalizer, demapper and decoder work, about 4,100 + 300 + 200 + 950 = 5,600
cycles at ACS_COUNT 8 by this table. The bench's figure (``SYMBOL_CYCLES_MAX`` in the workload run) is smaller,
because the workload starts its slots 300 samples apart, and no bench run makes the aligned case. The filter bank's two single-port banks give 125 access slots per two blocks (62.5 cycles each) and need 96 reads and
8 writes. Its MAC lanes need 2 x 96 / 4 = 48 of the 62.5 cycles.

Memories
--------

All nine memories are kit SRAM macros behind the wrappers ``crx_sram_256x32``, ``crx_sram_512x32`` and
``crx_sram_1024x8``. Read data follows the falling edge, so a read has half a cycle to reach its capture flop, which takes
it with no logic in front and stands within 150 um of the data pins. Unused port 1 inputs are tied, with csb1 high and clk1
low. From release 1.3 each port in use is clocked through a clock gate on its select (see Release 1.3).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Ports
   * - u_pfb/u_bank0, u_bank1
     - 32 x 256
     - filter delay line by sample parity, newest 4 samples in flops
     - 0
   * - u_symbuf/u_bank0, u_bank1
     - 32 x 512
     - ping and pong, 128 words a slot each
     - 0
   * - u_fft/u_work_ram
     - 32 x 256
     - two 128-point halves, one transformed while the other loads or unloads
     - 0 and 1
   * - u_eq/u_chest_ram
     - 32 x 512
     - 128 tones x 4 slots of channel estimates
     - 0
   * - u_demap/u_deint_ram
     - 8 x 1024
     - two soft bits an entry, 96 entries a symbol, ping-pong per slot (768 used)
     - 0
   * - u_vit/u_surv_ram0, u_surv_ram1
     - 32 x 512
     - decisions of states 0 to 31 and 32 to 63, one word a step, and the saved metrics and survivor tails of each slot
     - 0

The 32 x 256 macro is the smallest 32-bit macro of the kit, so the filter delay line leaves most of its banks unused.
The macros take 2.198 mm\ :sup:`2`: three 32 x 256 (479.78 x 397.5 um), five 32 x 512 (683.1 x 416.54 um) and one
8 x 1024 (455.3 x 446.46 um).

Floorplan
---------

The outline is a 3:2 rectangle whose core holds the synthesized cell area plus the macro area at 46% utilization. The
first synthesis at ACS_COUNT 8 gives 0.613 mm\ :sup:`2` of cells, so the core needs (0.613 + 2.198) / 0.46 =
6.11 mm\ :sup:`2`. At 3:2 and rounded to whole rows and sites that is 3,027.72 x 2,018.24 um, and with the core 10 um
inside the die edge the die is 3,047.96 x 2,040.00 um: 6.218 mm\ :sup:`2` with an aspect of 1.494, inside the
outline goals of at most 6.22 mm\ :sup:`2` and an aspect of 1.48 to 1.52. The requirements' estimate of about 37,000
cells (about 0.41 mm\ :sup:`2`) would have given a core near 2,916 x 1,944 um. The flow computes the outline from the
synthesized area at every run, so the figures below follow the measured core. The data run west to east along the south edge, up
through an island in the east half, west along the north row, and out at the northeast.

::

   north:                                     AXI4-Stream, AXI4-Lite, irq
   +--------------------------------------------------------------------+
   | [surv_ram1]  [surv_ram0]  [deint_ram]    frame_out   csr            |
   |        viterbi            demapper                                  |
   |  rx    pfb   chan_fft  ddc  stf   [work_ram] [chest_ram]            |
   | (pins) fifo                         fft128    equalizer             |
   |        symbol buffer                scheduler                       |
   |  [pfb bank0] [pfb bank1] [sym bank0] [sym bank1]     clock corner    |
   +--------------------------------------------------------------------+
   south                                  clocks, resets, test, scan (SE)

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (x from the core's west edge)
     - Orientation
   * - pfb bank0, bank1, sym bank0, bank1
     - south row, from x = 60 with 60 um between, ending at x = 60 + 2 x 479.78 + 2 x 683.1 + 3 x 60 = 2,566
     - MX, port 0 faces north
   * - surv_ram1, surv_ram0, deint_ram
     - north row, from x = 60 with 60 um between, ending at x = 60 + 2 x 683.1 + 455.3 + 2 x 60 = 2,002
     - R0, port 0 faces south
   * - work_ram, chest_ram
     - island in the middle band, east half, at least 150 um of rows all round
     - work_ram port 0 south, port 1 north

Row macros stand 25 um off the core edge, so the strip behind them has tapped rows for the port 1 tie cells (rows under
14 um get no taps), and pfb bank0 keeps a 60 um channel to the west edge for its side pins. Top edges sit 0.8 to 1.5 um
above a multiple of 6.9 um, which routed cleanly in earlier sky130 blocks. The southeast corner stays free of macros for
3,028 - 2,567 = 461 um (at least 350 um), so the clock and test pins land in standard-cell rows, and the northeast
3,028 - 2,002 = 1,026 um of the north row holds the frame output, the registers and their pins. The middle band between
the rows is 2,018 - 2 x 25 - 416.54 - 446.46 = 1,105 um tall.

The north row runs against the data: the decoder and its memories sit at the west end, and decoded bits travel about
1.7 mm east to the frame output (the two units' cells centre 1,678 um apart). The order follows the traffic of each
neighbour. The decoder writes the 64 decisions of every trellis step (every 8 cycles at ACS_COUNT 8) to its two
survivor memories, reads one decision word a cycle during traceback and parks 32-bit metric words at a slot switch,
and every read has half a cycle. The demapper beside it reads and writes its deinterleaver memory every cycle while a
symbol is reordered. Toward the frame output the decoder sends at most one decoded bit a cycle, while its stack is
popped, with a valid and an end flag and a 32-bit symbol descriptor that changes once a symbol. These 35 bits of the
RTL (16 nets in the netlist, since the frame output reads only part of the descriptor) run from register to register
with a whole cycle, so the long run is given to them. On the final database
(``runs/decoder_paths.txt``) the 317 paths from the decoder to the frame output have a worst setup slack of
2.411 ns at ss and a worst hold slack of 0.322 ns at ff, against 0.634 ns for the block's worst flop-to-flop setup
path. Their crossing nets hold 8.3 mm of routed wire, 0.29% of the block's 2.89 m. The worst of them, from the
traceback's stack count to the frame output's position, crosses the distance three times through end-of-frame logic
placed at the decoder, 3,451 um of wire for registers 1,113 um apart, and spends 4.45 ns in long wires. The order
costs neither timing nor wire that matters, so it stands and nothing is listed for a later outline.

The rx pins sit at the middle of the west edge with rx_clk in the centre and 10 um between pins. The capture flops stand
within 60 um of their pins, so the five data paths and the clock branch are short and alike.

Signals route on met1 to met4. The grid has met1 rails, met4 straps between macros and met5 straps across the whole
block, joined to the macros' met4 supply pins. The block's supply pins are the met5 strap ends at the west and east edges,
and the IR analysis feeds the grid there only. The limit is 3% static drop on each of VDD and VSS at the workload's power
plus 6 mW for each SRAM. In the SoC the drop of the top level adds to the block's, so the 3% is the block's share.

Clock structure
---------------

clk_core enters at the southeast corner and must reach every register and all nine SRAMs within 3.5 ns at the slow
corner, with at most 0.7 ns of skew over all sinks, macro clock pins included. The flow builds a trunk on met3 and met4
(met4 at double width and spacing) from the corner to the middle band and an H-tree along it, and lets the tree builder
cluster the leaves below its taps, with the clock gates as tap drivers where a unit is gated. The plan's trunk was of
``clkbuf_16``. At this die size (the synthesized area, not the requirements' estimate of 37,000 cells) that trunk
reached the registers at 4.2 to 4.7 ns, so the trunk and H stages are ``clkinv_16``, in an even number on every path,
with ``clkbuf_16`` taps, and each clock gate stands at the median of its registers (the clock-tree record in the runs
folder gives the trials).

.. list-table::
   :header-rows: 1

   * - Stage (ss_100C_1v60)
     - Budget
   * - input buffer
     - 0.3 ns
   * - trunk and H-tree, three stages
     - 1.4 ns
   * - gate or leaf driver
     - 0.5 ns
   * - leaf
     - 0.5 ns
   * - total, against the 3.5 ns cap
     - 2.7 ns

Delay cells in front of the taps, clock gates and SRAM clock buffers balance the branches on the placement's
estimates. After detailed routing the route stage measures every branch on the extracted wires and sets its delay
cells again. A padded register branch is brought to between 0.12 ns below and 15 ps above the latest branch without
delay cells. A branch without delay cells that arrives earlier than that gets one, unless even the shortest cell would
make it later than that latest branch. The SRAM pins and clk_ctl are then set to their own windows.

In release 1.5 a unit gate drives no register itself. The registers behind it stand in banks of at most 11 within
150 um, each behind a clock buffer of its own (``clkbuf_8`` above six registers, else ``clkbuf_4``), which toggles
only while the gate is open, and up to four banks within 120 um share one copy of the gate. The copies hang on the
centre's gate inverters, each of which takes the gates of at most six of the plan's groups of unit gates, so that
the bank buffer stands where a group driver stood, and a copy's delay cells set its whole cluster. The bank buffers
also keep the clock pins' slew at tt under the 150 ps limit, which an ``sdlclkp_4`` breaks above about ten spread
registers.

SRAM clock pins hang on taps up to 0.2 ns earlier than the register mean, never later. clk_ctl drives only the
northeast corner, about 1.9 mm from its pin, and delay at its root brings its mean arrival within 0.3 ns of clk_core's,
because the two domains exchange single-cycle paths. rx_clk drives a small local tree at the west edge, under 1.5 ns of
insertion and 0.3 ns of skew against caps of 3.0 and 0.5 ns.

The capture window is measured on the routed database by the project's script: for each rx lane and edge, data delay to
the capture flop minus its rx_clk insertion must stay within -1.5 to +1.0 ns at ss and ff, and the lanes within 0.5 ns of
each other.

Timing budget
-------------

A clk_core stage has 13.333 ns less 0.4 of uncertainty, 0.7 of skew, about 0.6 of derate at 5% and 0.15 of setup,
which leaves 11.4 ns. Synthesis aims at 9.5 ns of logic a stage at the slow corner so that wires can take the rest. The
add-compare-select loop is one cycle with path metrics in flops, so it uses modulo metric arithmetic with no
normalization step and a prefix adder.

An SRAM read has half a cycle, 6.667 ns, less 0.58 ns of clock-to-data (0.53 ns at the full 27.6 fF load on the macro's
typical-only view, plus 10% derate), 0.4 ns of uncertainty and 0.15 ns of setup, which leaves about 5.5 ns for the wire
and buffers to the capture flop.

Each rx lane is valid 2.5 ns before and after every rx_clk edge at the pins. With a unit interval of 34.722 / 2 =
17.361 ns the input delay lies between 2.5 and 17.361 - 2.5 = 14.861 ns from the launching edge, on both edges, against
the clock at the pin. AXI ports have 45% of their clock's period outside the block, and scan ports 40% of the scan period.
Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output sees 20 fF.

Crossings between rx_clk and clk_core are bounded by set_max_delay of at most 13.333 ns with hold cut. In shift mode the
domain trees are joined by the scan clock, so paths between domains are either hold-fixed or cut with a stated reason.

Sizing
------

The planned size is the first synthesis's count, 67,480 cells at ACS_COUNT 8 (0.613 mm\ :sup:`2`, 11,917 of them flops
and latches). The requirements estimated about 37,000 cells. ACS_COUNT is the area lever they name: after the first
synthesis ACS_COUNT was set, within 8, 16 and 32, to come nearest that estimate, and every value meets the throughput
limit with the budgets above. The first synthesis counted 67,480 cells at 8, 68,259 at 16 and 69,356 at 32, so
ACS_COUNT is 8 and the lever moves the size by under 3%. The frozen RTL synthesizes to the same 67,480 cells, since
the RTL did not change between the first synthesis and the freeze but for the ACS_COUNT default.

The requirements give the estimate for the block as a whole, with no split by unit. The cells of each unit come from a
synthesis that keeps the module borders and optimizes across them, so that its total equals the flat count:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops and latches
     - Share
   * - equalizer
     - 8,947
     - 1,024
     - 13.3%
   * - filter bank
     - 7,908
     - 1,066
     - 11.7%
   * - decoder
     - 7,096
     - 1,519
     - 10.5%
   * - channel converter
     - 4,488
     - 1,040
     - 6.7%
   * - frame output
     - 4,369
     - 1,067
     - 6.5%
   * - channel FFT
     - 4,332
     - 572
     - 6.4%
   * - detectors, four
     - 16,383
     - 2,284
     - 24.3%
   * - bin power
     - 3,193
     - 894
     - 4.7%
   * - FFT engine
     - 3,021
     - 497
     - 4.5%
   * - registers
     - 2,699
     - 549
     - 4.0%
   * - sample FIFO, capture, rx reset
     - 1,459
     - 552
     - 2.2%
   * - symbol buffer
     - 1,277
     - 441
     - 1.9%
   * - scheduler
     - 1,237
     - 239
     - 1.8%
   * - demapper
     - 752
     - 199
     - 1.1%
   * - top level (port buffers, ties)
     - 319
     - 0
     - 0.5%
   * - total
     - 67,480
     - 11,917
     - 100%

Four groups alone exceed the estimate's total between them: the four detectors (16,383), the equalizer (8,947), the
filter bank (7,908) and the decoder (7,096) come to 40,334 cells. The detectors are four full copies, each with its
own multiplier, CORDIC and 64-sample correlation and power sums, because each slot searches on its own. The equalizer
multiplies every data tone by conj(H) and turns it back by the common phase plus the slope times the tone, and tracks
both from the pilots. The filter bank has four complex-by-real MAC lanes and its table of 48 16-bit coefficients (mirrored for the
96 taps) in logic. The decoder keeps its 64 path metrics in flops, as the one-cycle add-compare-select loop needs. The
frame output holds its 16-beat output FIFO in flops (2,357 cells). Nothing was padded to reach a size, and nothing was
cut to come nearer the estimate. Cutting the detectors' word widths would be the largest saving left, at some cost in
detection margin, and was not tried.

Verification
------------

The reference model (Python, ``model/``) was written from this specification and *Signal processing* before the RTL. It
is bit-exact with the RTL for the filter bank, channel FFT and bin power, and decodes the generated frames, which the RTL
must decode to the same bytes. The top-level testbench was written from the specification, apart from the RTL. Its twelve runs are named in ``design.json``, and *Design review* names the run that covers each review row.
Beyond those rows, ``rx_align`` covers lane misalignment and a stopped rx_clk, ``rx_reset`` also stops the PLL clocks
inside its rx reset (the stop sequence of *Clocks, resets and modes*), ``registers`` the register rules,
``shift`` the shift mode on the RTL and rx resets released in test mode, and ``sensitivity`` weak and noisy frames and a stall with four packets open.

Sign-off is the installed ``signoff`` command. The project's own scripts cover what it does not measure: utilization and
floorplan rules, clock insertion and skew per clock at both corners, the per-lane capture window, scan shift through every
chain, and a four-state simulation in which no control output is unknown after reset.

Release 1.2 power recovery
--------------------------

Release 1.2 is release 1.1's RTL and bench built again for lower power, and it drops into the SoC in place of 1.1:
the same outline, pins and their order, SRAM places, power grid and source constraints. Most of the block's registers
take a new value far less often than every core cycle, so synthesis turns the enables of registers that share one
into clock gates (``sky130_fd_sc_hd__sdlclkp_4``), and each register then sees a clock only on the cycles it loads.

Synthesis gates banks of 4 to 8 registers. A wider bank spread too far after placement for one gate to drive it
within the clock-pin slew limit, and narrower ones cost more in the gate's own clock power than they save. It leaves
the rx_clk domain, the synchronizers and every register behind one of 1.0's unit gates alone, so no gate stands behind
another, and it keeps the multiplexers of the control interface's write capture, whose enable comes straight from
the AXI4-Lite inputs and would be unconstrained at a gate in shift mode. The result is 558 gates for 4,141 registers.
After placement a bank spread over more than 100 um (half the perimeter of its box) is shared between copies of its
gate, and so are the decoder's 1,184 metric registers behind their unit gate, whose tree was one stage deeper than
any other. Every gate's test enable is on ``scan_en``.

The trunk, H-tree, taps and unit-gate drivers are 1.0's. An inferred gate takes the place of a leaf buffer: up to
eight gates hang on a group driver (``clkbuf_8``), and the groups of a tap on gate drivers (``clkbuf_16``) that stand
beside the tap on its quarter's net, so that a gated register passes the same number of stages as its neighbours
below the tap. The gate's delay sets the budget of that leaf stage:

.. list-table::
   :header-rows: 1

   * - Leaf stage of a gated register
     - ss_100C_1v60
     - ff_n40C_1v95
   * - gate driver and group driver
     - 0.25 to 0.46 ns
     - 0.09 to 0.17 ns
   * - gate, driving up to eight registers
     - 0.31 to 0.50 ns
     - 0.08 to 0.16 ns

The gate speeds up from ss to ff by about three times, as the tree's buffers do, so branches balanced at ss stay
balanced at ff. Each group gets delay cells up to its tap's mean on the placement's estimates. On the routed wires
the gates and their drivers take the smallest cell that keeps the slew at their loads under 0.2 ns at ss (206 gates
became ``sdlclkp_2`` or ``sdlclkp_1``), and the groups are set again: a late group loses cells or takes a
``clkbuf_16`` as driver, an early one gains ``clkbuf_2`` cells. The insertion cap, the skew cap,
the SRAM window and clk_ctl's offset are those of release 1.0.

After routing, a scripted ECO gives each logic cell with over 3 ns of setup slack in every scene, 0.3 ns of hold
slack and sharp edges at its loads the next smaller size of its kind, and the router redoes the nets of every cell
that changed. Clock cells, hold buffers, port buffers, the ``scan_en`` tree and the rx capture path keep their cells.

Release 1.3 power recovery in the RTL
-------------------------------------

Release 1.3 takes the largest item that 1.2 left: the SRAM Liberty charges clock-pin energy on every rising edge,
selected or not, and the ten clock pins in use drew 13.85 mW on cycles with their port deselected (u_eq, u_symbuf
and u_vit are selected on about 4% of cycles, u_demap on 5%, u_fft on 29% and u_pfb on 83%). Each SRAM wrapper
now clocks its macro through ``crx_clock_gate`` with the port's select ``cs`` (``cs1`` for port 1 of u_fft's work
RAM) as enable and ``scan_en`` as test enable. Every unit forms ``cs`` combinationally in the cycle of the access,
so the gate opens in that cycle and the macro samples on the edge that ends it, as before. The enable path runs
from the select logic to the gate's enable pin and is timed against the gate's own clock, which leads the macro
pin by the gate's delay. The unused port 1 of the single-port memories stays tied off. 1.3 drops into the SoC in
place of 1.1 or 1.2: the function at the ports, the constraints, the outline, the pins and their order, the macro
places and the power grid are unchanged.

The kit's model drives its output unknown shortly after every rising edge and loads the read data after the
falling edge of a selected cycle. With the clock stopped the output holds instead. So a read word is good for one
capture, at the edge that ends the cycle after the read, and two assertions carry the change: each wrapper's macro
clock rises only while ``cs`` or ``scan_en`` is set, and each unit that captures read data uses a captured word
only two cycles after a selected read of its port (``faults/README.rst`` gives the nine assertions and the bad
RTL that trips each one). A gate is worth its cost only where its enable is low on enough cycles. 1.2's gates cost
about 8.1 uW each with their drivers, and 51 of its banks (386 registers) are left with their multiplexers in 1.3,
because their enable is high so often that the gate costs more than it saves. 1.3's synthesis infers 507 gates for
3,755 registers, and the netlist has 63,287 cells.

The SRAM gates stand outside the gated tree. Each is planned at its macro pin on the nearest tap, as the pin was in
1.0, but hangs on a ``clkbuf_16`` of its own (``clock_sram_N``) beside that tap's quarter driver, with the pin's
delay cells in front of it. The gate adds about 0.35 ns at ss, which a branch starting below the tap could not
absorb, and the buffer carries the wire of up to a millimetre to the gate, which would otherwise load the tap and
slow its registers. The macro pin's window, 0 to 0.2 ns before the register mean at ss and ff, and the half-cycle
read budget count the gate's delay directly.

The insertion margin that 1.2 lost is won back where its latest sinks were. Unit gates with more than 150
registers are copied, which takes a stage out of the decoder's metric tree and the detectors' line and detect
trees. The route stage's clock ECO sets each register branch against the register mean as it stood before its
changes, and the recovery stage no longer takes a clock cell down to a size that makes its registers the latest,
nor pads a group again once it has lost a delay cell.

Release 1.4 spare cells and a revision register
-----------------------------------------------

Release 1.4 adds two things that a production block needs and 1.3 lacked. Software can now tell the releases apart
by ``REVISION`` (0x0FC), which reads ``0x00000104``, while ``ID`` keeps ``0x43525801``. And a later functional fix
can be made in metal alone: 1.1's ECO needed 47 new cells, each with its own diffusion, poly and contacts, because the
block had no spare cells. Each REVISION bit is a module of its own (``crx_revision_one`` or ``crx_revision_zero``)
that holds a constant and nothing else, so the mutant draw sees a constant, and in the layout each bit is a
``conb_1`` tie cell of the same name (``u_csr.u_revision_NN``). A metal-only change of the value moves the bit's
net from one output of its tie cell to the other.

1.4 is not placed again. 1.3's latest clk_core sink is 107 ps inside the 3.5 ns cap, and other placements moved the
latest branch by up to 0.2 ns, so 1.4 is a base-layer ECO on 1.3's routed layout, which is rebuilt from 1.3's
release commit and checked against its digest first. The steps are:

#. The netlist edit adds REVISION's read logic in front of the CSR's read-data and response flops: a decode of word
   0x03F with READ_TAKE, WRITE_TAKE and the register reset, one ``mux2`` on each ``s_axil_rdata`` flop's D pin
   whose other input is the bit's tie cell, and an ``and2b`` on each response flop that turns SLVERR into OKAY.
   Buffers beside the slave's state flops and the reset multiplexer carry their signals to the decode. That is 77
   cells, 32 of them tie cells. The edit is checked against a synthesis of the 1.4 RTL in which each REVISION
   bit is its tie cell, so the sign-off's equivalence proves the edit.
#. The cells go into fill sites beside their loads that no li1 or met1 wire crosses.
#. The spare groups go into fill sites of the same kind (below).
#. Only the new nets, the spares' tie nets and the nets whose pins moved are routed, with every other net held.

Every 1.3 cell keeps its place, and the clock tree, the pins and the outline are 1.3's. The sign-off's frozen check
compares the layout with 1.3's DEF on exactly these points.

The spare groups stand near the points of a staggered grid over the standard-cell area. The grid's pitch is set so
that every point of that area lies within 200 um of a spare of each kind. Each group holds an ``inv_2``, ``buf_2``,
``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``mux2_2``, a scan flop
``sdfxtp_1`` and a ``conb_1``. Every input of a group, the flop's clock, data and scan pins included, sits on the
tie cell's low output, and the outputs are open, so the spares toggle nothing, join no clock tree and stay out of
the scan chains. A spare's pins are on li1 and are reached through mcon, and a held met1 wire over a pin would shut
it in, so the groups take only sites that no met1 signal wire crosses. Release 1.5 places its groups before the
clock trees instead, and a met1 blockage over one landing of each open output keeps the router off it. The landing is
the spot on the output's li1 farthest from the cell's other pins, so that the tie net still reaches the inputs. The groups also keep clear of the rx capture
flops and the clock trunk. The project's checks exempt instances whose names start with ``spare_`` and nothing
else.

A metal-only change uses the stage in ``flow_1_4/metal_eco.py``. It reads a gate-level change, takes the nearest
unused spare of each kind whose pins are reachable, ties off what the change frees, reroutes only the changed nets
with every other net held, and repairs antennas only by changing layers, since a metal-only change can add no
diode. Its sign-off configuration keeps the base layers of 1.4 frozen.

RTL freeze
----------

The RTL is frozen at commit 7450a2b, the first whose routed layout passed sign-off's timing, layout and deck checks
(see the run records). After it, an RTL change needs a reason from a report, a review or a failing test, named in its
commit message.

Release 1.1 changes the detector alone, for design review M-1 and the assertion that fails on the frozen RTL. The
change and the assertion are patches in ``eco/`` that the build applies to a copy of ``crx_stf_detect.sv``, so
``rtl/`` stays at the freeze and still builds release 1.0. The layout of 1.1 is an ECO on 1.0's, not a new run of
the flow.

Release 1.3 changes ``rtl/`` for the power goal that 1.2 left open (design review RP-1 to RP-4): the SRAM clock gates
and their assertions, with 1.1's gain fix folded into ``crx_stf_detect.sv``. M-1's assertion stays in its patch,
applied to a copy for simulation. Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits
(``make release-1.0``, ``release-1.1``, ``release-1.2``), which check their GDS digests.

Release 1.4 changes ``rtl/`` for REVISION alone (``crx_csr.sv`` and the two constant modules), and its RTL is
proved equal to 1.3's except at the CSR's read data and responses. Release 1.3 is rebuilt from its release commit
(``make release-1.3``), and that rebuild is the start of 1.4's layout.
