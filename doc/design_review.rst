Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and the
plan. A second review of the plan, again by reading alone, added five cases (R2-1 to R2-5), a simulation probe of the
frozen design one more (P-1), and reading the surviving mutants another (M-1). A review of the plan for release 1.1's
ECO, by reading, added five more (E-1 to E-5), one of the plan for release 1.2's power recovery four more (PR-1 to
PR-4), one of the plan for release 1.3's SRAM clock enables four more (RP-1 to RP-4), and one of the plan for
release 1.4's spare cells and revision register five more (RS-1 to RS-5). Each row below gives the
failing case,
its severity, the fix now in the design (or the reason for none), and the bench run or flow step that shows it.
Bench runs are named as in ``design.json`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The throughput figure was defined up to the last decoded bit. With a 48-step traceback the last bits of a symbol
       wait for the next symbol of the same channel, 9,000 cycles later, so the figure could never meet its 9,000-cycle
       limit at any decoder size.
     - The figure ends at the decoder's last add-compare-select step for the symbol. Traceback latency is stated
       separately and is flushed by each frame's tail bits.
     - ``workload`` prints ``FIGURE symbol_cycles``, held by the goal ``bench_symbol_cycles`` to at most 9,000.
   * - DR-2
     - high
     - Four frames in flight share one AXI4-Stream. Without a channel tag the first tlast closed a packet holding words
       of all four frames.
     - ``m_axis_tid`` carries the slot. Frames interleave at symbol granularity, each with its own header beat and tlast.
     - ``workload`` reassembles packets per TID and compares each with the model.
   * - DR-3
     - high
     - Core and control resets asserted asynchronously changed flops between edges on timed core-to-control paths and on
       the AXI4-Stream outputs.
     - Both resets assert and release on their own clock edges through two-flop synchronizers with no asynchronous
       clear. The rx reset still asserts asynchronously.
     - ``rx_reset``, ``core_reset`` and ``ctl_reset``, each with an access in the first cycle after release. The reset
       synchronizers are read in the netlist by the crossing check.
   * - DR-4
     - high
     - clk_core from the southeast pin to northwest sinks through a clock mux and a stock tree was estimated at 3.7 to
       4.4 ns against the 3.5 ns cap. A northwest register block made clk_ctl impossible to balance.
     - No clock muxes. Registers, frame output and AXI pins sit in the northeast. A designed trunk and H-tree with a
       2.7 ns stage budget, and a short clk_ctl tree delayed to match.
     - The clock script on the routed database: insertion and skew per clock at ss and ff, macro pins included. On
       the database of sign-off run full8, clk_core reaches its sinks at 3.09 to 3.37 ns at ss with a trunk of
       inverters, the late padded branches trimmed and an early tap padded on the routed wires (the planned
       clkbuf_16 trunk gave 4.35 to 4.73 ns).
   * - DR-5
     - medium
     - SRAM clock pins 0.3 to 0.6 ns early plus the register spread broke the 0.7 ns skew cap, and the half-cycle read
       did not need the early clock.
     - SRAM taps at most 0.2 ns early. Skew is measured over all sinks and 0.7 ns of skew is booked in each stage.
     - Clock script skew figure with macro pins, and the SRAM read paths in the sign-off timing report.
   * - DR-6
     - medium
     - The south macro row, its gaps and the corner keep-out filled the core width to 10 um. pfb bank0 flush at the west
       edge turned its side pins to the boundary, and the port 1 tie pins faced the die edge with no room for tie cells or
       taps.
     - Row macros 25 um off the core edge with tapped rows behind, a 60 um channel west of pfb bank0, and a 350 um corner
       keep-out.
     - ``scripts/check_floorplan.py`` in CI, and the routed database with no opens and no router violations.
   * - DR-7
     - medium
     - While the core was in reset, AXI4-Lite accepted a command write with OKAY and the core lost it, and statistics
       reads returned reset values with OKAY.
     - AXI4-Lite holds its ready outputs low for core-backed addresses while the core is in reset. Registers held in
       clk_ctl answer normally.
     - ``core_reset`` and ``registers``.
   * - DR-8
     - medium
     - A channel disabled mid-frame left its symbol in the FFT RAM, its soft bits in the deinterleaver and its decoder
       state, which came out later inside the next frame on that channel.
     - A 2-bit frame number per slot, stepped on disable, abort and frame end, travels with every symbol. Engines drop
       work whose number is stale, and each PHR starts from state 0 with cleared metrics.
     - ``disable``.
   * - DR-9
     - medium
     - A 48-bit bin power read as two words straddled a latch update in about 10% of reads at short periods, giving values
       off by 2^32.
     - A low-word read copies the high half into a shadow that the next high-word read returns.
     - ``binpower``.
   * - DR-10
     - medium
     - The plan took option 1 MCS3 as 144 bits a symbol with depuncturing. It is QPSK at rate 1/2, 96 bits, with no
       puncturing.
     - 12, 24, 48 and 96 decoded bits a symbol for MCS0 to MCS3, no depuncturer, budgets recomputed.
     - ``mcs`` decodes frames at every MCS.
   * - DR-11
     - low
     - The rx chain's scan output at the southeast corner was about 3.9 mm from its last flop at the west edge, with
       falling-edge flops at its end.
     - Chains start and end on clk_core flops. rx and control flops are spliced in with lockup latches.
     - Scan shift simulation through every chain of the routed netlist, and shift-mode timing in sign-off.

One finding was not taken. The reviewers read the locked ``cells = 74000`` as twice the required 37,000 cells. It is
a ceiling set at twice the estimate on purpose, because synthesis settings alone move the count by half. The floorplan
is sized from the synthesized area, and ACS_COUNT was chosen to come nearest 37,000 cells, as the run records show. The
planned size was then corrected to the first synthesis's 67,480 cells, with the cells of each unit (*Specification*,
Sizing).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A sample-clock offset of 20 ppm drifts the FFT window by 0.0032 samples a symbol, 0.55 samples over a 2,047-octet
       MCS3 frame. The outer tones then turn about 80 degrees in opposite directions, which common-phase correction
       cannot remove.
     - The equalizer estimates the phase slope across tones as well as the common phase from the eight pilots and
       removes both. The FFT window sits at the middle of the cyclic prefix, so the 4.4 samples of drift of the longest
       MCS0 frame stay inside the prefix and no feedback to the resampler is needed.
     - ``mcs`` holds a 100-octet MCS3 frame with a 280 ppm offset, which drifts 0.55 samples like the 2,047-octet frame at 20 ppm. The model fails it without slope tracking.
   * - R2-2
     - medium
     - Lockup latches were planned only from an earlier clock branch to a later one. With the scan clock reaching
       rx_clk 3 ns after clk_core in the SoC, a core-to-rx link loses a bit.
     - A lockup latch, clocked by the source domain, sits at every scan link between clock domains in both directions.
       The integration notes state the allowed skew between the three clock pins in shift mode.
     - Scan stitching script and the chain check in CI. The scan shift simulation with the pins up to 19.8 ns apart,
       and the shift-skew timing check on the routed block with the pins 10 ns apart (``runs/shift_skew.txt``).
   * - R2-3
     - medium
     - A slot disabled after its header beat was sent left its packet without tlast, and the next header on the same TID
       joined the two frames.
     - A closing beat with tlast and aborted status goes out before any new header on that TID. An offered beat is never
       withdrawn.
     - ``disable``.
   * - R2-4
     - medium
     - With tready low, the 16-word output FIFO fills in about 160 us. Stalling the decoder would back up into the symbol
       buffer, which cannot stop, and frames would continue with missing symbols.
     - The decoder never stalls for output space. A frame that finds the FIFO full is dropped, a closing beat with
       overflow status is sent when space returns, and the event is counted.
     - ``tready``.
   * - R2-5
     - medium
     - A core reset asserted on the middle core edge of an accepting control cycle let AXI4-Lite accept a core access
       that the core then lost.
     - The core reset request is first seen in clk_ctl. Core-backed addresses stop being accepted, any access in
       progress finishes, and only then does the internal core reset assert.
     - ``core_reset``.

Found by probes
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P-1
     - low
     - clk_core and clk_ctl stopped while rx_clk delivers samples. The sample FIFO fills. When the clocks return, the
       core reads the held samples in consecutive cycles and the filter bank drops one or two passes. Lost samples are
       undercounted, since the count follows a toggle that clk_core does not see while it stands.
     - None in the frozen RTL. The specification now requires the PLL clocks to run while samples arrive, and the
       integration notes give the sequence for stopping them (``rst_rx_n`` held low across the stop). Frames after
       the stop decoded intact in the probe.
     - The stop sequence: ``rx_reset`` holds the PLL clocks for 5 us inside its rx reset. The unguarded stop is not a
       bench run, since it fails the filter bank's own assertion. The probe pll-hold (``runs/pll_hold_probe.rst``)
       ran it once.

Found from surviving mutants
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - low
     - A detector's sample that arrives in its arming cycle is scaled with the gain that the previous search left,
       because the arming edge reloads the gain and takes that sample at once. The sample weighs once in the
       64-sample power average and can change the first gain decision, which later decisions correct. It happens
       only where a slot is armed again while its samples are in flight (a header that fails its check, an abort in
       the header or payload, or an enable soon after a disable). The probe arm-gain found none of the bench's 102
       armings with a sample. Sweeping the time of an abort command over 100 clk_ctl cycles put a sample into 2
       armings, with the gain one step off, and the next frame was found at the same cycle with the same estimates
       as with the start gain, also where that sample took the extreme gains 0 and 8. Probe arm-gain-3 later
       produced an STF that starts at the arming.
     - Release 1.1 (an ECO on the 1.0 layout): the hold register takes the start gain in the arming cycle, as the
       Detector section of *Signal processing* now states (``eco/detector_gain.patch``). Release 1.0 keeps the frozen
       RTL of 7450a2b.
     - An assertion in ``crx_stf_detect`` checks the hold register in the cycle after an arming edge with a valid
       sample. The ``disable`` run's abort now issues 4 clk_ctl cycles later, which puts a sample into u_stf2's
       arming cycle. With the assertion alone on the 1.0 RTL the run fails at 1,471.87 us, and with the fix every
       run passes. Probe arm-gain-3 armed a detector on the first STF sample: the same detection time and LTF
       offset with and without the fix, the frequency estimate 1 unit apart (``runs/arm_gain_probe.rst``). Mutant
       10 of the sign-off draw led to this case.

Plan of the release 1.1 ECO
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - A second RTL tree, or 1.1 files among 1.0's inputs, would rebuild 1.0's stages, so that the ECO's start would
       not be the released layout.
     - ``rtl/`` and ``tb/`` stay at 1.0. The RTL and bench changes are patches in ``eco/`` that make applies to
       copies in ``build/eco``, named by ``design_1_1.json``, and no 1.0 stage has a 1.1 file among its inputs.
     - ``make signoff`` in a clean clone rebuilds the 1.0 layout first and checks its GDS digest with the dates
       zeroed against release 1.0's (``runs/release_1_1.rst``).
   * - E-2
     - high
     - A thirteenth bench run, or a bench that reaches into the design, fails the sign-off bench rules.
     - The check is an assertion in the detector's RTL, and the case comes from a changed time in the existing
       ``disable`` run.
     - The sign-off checks design and bench pass on 1.1 with twelve runs.
   * - E-3
     - medium
     - A ``[frozen]`` start given as the router's database can't be read by the check.
     - The start is the 1.0 DEF that make rebuilds.
     - The frozen check of ``signoff/crx_top_1_1.toml`` reads it and passes.
   * - E-4
     - low
     - "Every sample of a search at the start gain" is false for gain steps and relaunches.
     - The Detector section states the rule for the first sample of an armed search, for later samples and for a
       relaunch.
     - The assertion checks the first sample only.
   * - E-5
     - high
     - The frozen clock_tree item compares cells, places and sinks, not wires. A rerouted clock branch would pass it,
       while clk_core's insertion has 135 ps to its cap.
     - The ECO routes its 94 nets in a copy of the design in which every other net is held as fixed shapes, clock
       nets with their non-default spacing, and splices only those nets' wires back.
     - The frozen layers met1 to met4 and their vias pass with only the ECO's nets excepted. The clock report of 1.1
       stands beside 1.0's to the picosecond (``runs/release_1_1/compare_1_0.txt``).

Plan of release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - 1.0's flow settings bar ``dlclkp*`` and ``sdlclkp*`` from synthesis, so a 1.2 synthesis with those settings
       infers no gate. Editing that list changes a 1.0 input, so every 1.0 stage rebuilds and the 1.0 and 1.1
       digests are at risk, and a gated netlist proved without the gated synthesis's hints ends undecided.
     - 1.2 has its own synthesis script and cell list (``flow_1_2/config.tcl``), and its stages run 1.0's layout
       scripts unchanged in a folder of their own. The hints of the gating go to 1.2's equivalence job.
     - Synthesis reports 558 gates for 4,141 bits, set beside the enable table in ``runs/power_1_1/``. ``make
       signoff`` rebuilds 1.0 and 1.1 with their GDS digests checked (``GDS_DIGEST_1_0``, ``GDS_DIGEST_1_1``).
       ``make equivalence-1.2`` proves the stitched netlist in CI.
   * - PR-2
     - high
     - An ``sdlclkp_4`` as a leaf driver or behind a unit gate adds a stage: the tree reaches about 3.8 ns against
       the 3.5 ns cap, and a bank over about 45 fF breaks the clock-pin slew.
     - No inferred gate on registers behind a unit gate, the rx_clk domain or a synchronizer. Banks of at most eight
       registers, and a bank spread over more than 100 um shared between copies of its gate. Each gate drives its
       bank directly from a group driver beside its tap, and the groups are balanced on the routed wires.
     - ``runs/release_1_2/clock_report.txt`` at ss and ff on the routed database, the sign-off clocks check, and
       ``make gate-check-1.2`` (gates behind another gate: 0). The tree's attempts are in ``runs/clock_1_2.rst``.
   * - PR-3
     - medium
     - The scan-swap stage connects SCE on flops only, so an inferred gate's test enable stays tied low and a bank
       whose enable is 0 after reset gets no scan clock. Equivalence in functional mode and shift timing do not see
       it.
     - Every gate's SCE moves to ``scan_en`` by query in the scan-swap stage, and the stitch stage builds the
       ``scan_en`` tree over all its loads (823 buffers for 12,501 pins, against 605 for 11,943 in 1.0).
     - ``make gate-check-1.2``, seen failing on a netlist with one gate's SCE left on the tie net, and the scan shift
       simulation of the routed 1.2 netlist through every chain, starting from reset with every channel disabled
       (``eco/scan_shift_reset.patch`` on a copy of the shift testbench).
   * - PR-4
     - medium
     - The written SDCs name a reference register near each clock's mean arrival, which a new tree moves, so 1.2's
       written SDCs can't equal 1.1's, and an SoC that keeps 1.1's SDCs names a pin that may now sit behind a gate.
     - The drop-in contract is on ``constraints/``, equal to release 1.1's. The written SDCs are compared with the
       reference pins set aside, and the integration notes tell the SoC to take 1.2's SDCs and models.
     - ``build/1_2/handoff/drop_in.txt`` from ``make handoff-1.2``, and the timing-model check against the 1.2 block
       (``runs/release_1_2/model_check.txt``).

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RP-1
     - high
     - The plan took each macro's select for a registered signal and asked for an assertion that the macro is
       selected only while its gate is open. Every unit forms ``cs`` combinationally in the cycle of the access
       (u_pfb ``read_now || (write_now && !write_bank)``, u_symbuf through the scheduler's grant, u_vit from its state
       decode), so that assertion compares a net with itself, and registering ``cs`` would move every access a
       cycle late. The property the change rests on, that read data is used only after a selected read, was never
       seen, because the two-state bench turns the model's unknown output into a value.
     - The gate's enable is ``cs`` as each unit forms it, timed against the gate's clock. Each wrapper asserts that
       the macro clock rises only while ``cs`` or ``scan_en`` is set (``port0_clock``, ``port1_clock``), and each
       unit that captures read data asserts, where it uses the word, that the port was selected for a read two
       cycles earlier (nine assertions in u_pfb, u_fft, u_eq, u_symbuf, u_vit and u_demap).
     - ``make assertion-faults-1.3``: 13 bad RTL copies in ``faults/``, each stopping the testbench on its
       assertion, and the unpatched RTL passing the workload; the unit benches pass on 1.3 (``runs/units_1_3.rst``).
       The gates' enable paths are in the SRAM path report at ss and ff (``runs/release_1_3/sram_paths.txt``).
   * - RP-2
     - high
     - The inherited clock scripts class every ``dlclkp`` cell on clk_core as a unit gate, hang it on a quarter gate
       driver and pad it to the latest gated branch, and the SRAM step traces a macro pin back through buffers only,
       so it skips a pin behind a gate. Each macro pin would arrive with the latest branch, outside the 0 to 0.2 ns
       early window, and the SRAM write hold at ff would shrink by the same amount.
     - An SRAM gate is found by its macro load and planned at its macro pin on a tap, never as a unit gate. Its
       ``clock_sram_N`` buffer stands beside the tap's quarter driver, with the pin's padding in front of it, and
       carries the wire to the gate, which stands at the pin. The route stage's clock ECO trims the buffer and its
       padding as before.
     - The clock report with every macro pin at ss and ff (``runs/release_1_3/clock_report.txt``), the SRAM write
       hold at ff, and ``make gate-check-1.3``, which names the ten SRAM gates apart and fails on release 1.2's
       netlist, whose macro pins are on buffers.
   * - RP-3
     - medium
     - Enables on free-running stages were ranked by cycles with an unchanged value, an upper bound. u_pfb's stages
       have a strobe high on 80% of cycles, so their gates at 1.2's measured 8.1 uW each cost more than they save,
       and 62 of 1.2's own gates already did. Each added gate also joins the gate-group stage that left 1.2 29 ps
       under the insertion cap.
     - Free-running enables are left out of 1.3 and measured for later (``runs/power_1_3_analysis.rst``). 1.2's
       banks whose gate costs more than it saves (51 banks, 386 registers, by the measured cost of each gate with
       its drivers) keep their multiplexers (``flow_1_3/ungated.tcl``).
     - Synthesis of 1.3 infers 507 gates for 3,755 registers; the power table of 1.3 beside 1.2's by class and unit
       and the insertion margin at ss in ``runs/release_1_3.rst``.
   * - RP-4
     - medium
     - 26 of 30 mutants are caught and 26 are needed, the bench is locked, and mutants are drawn from the RTL's
       expressions, so any RTL change moves the draw. A stuck-open mutant of a new enable changes nothing at the
       ports and survives, and one more survivor fails ``--release``.
     - The gate's enable is the wrapper's ``cs`` port itself, so the change adds no expression of its own to draw
       from. The mutant check ran on the 1.3 RTL before layout.
     - ``runs/release_1_3/mutants_1_1.txt`` (``make mutants-1.3``): 26 of 30 and 16 of 20 caught, the same eight
       survivors as 1.1's, no new survivor. Two mutants moved with the new text, both caught.

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RS-1
     - high
     - The plan laid 1.4 out again with the spare groups fixed before global placement. 1.3's latest clk_core sink
       is 7 ps inside the 100 ps insertion margin, and other placements moved the latest branch by up to 0.2 ns, so a
       new placement could lose the margin and move the SRAM pins out of their 0 to 0.2 ns window.
     - 1.4 is a base-layer ECO on 1.3's routed layout, rebuilt from 1.3's commit with its digest: REVISION's logic
       by netlist edit, spares and tie cells in free sites, only the new and touched nets routed, and a frozen table
       from 1.3's DEF that keeps placement, clock tree, pins, pin order and outline.
     - The sign-off's frozen check (cells moved and removed 0), the clock report and capture window beside 1.3's
       (``runs/release_1_4/compare_1_3.txt``) and the insertion margin at ss (``runs/release_1_4.rst``).
   * - RS-2
     - high
     - A spare's pins are on li1 and reached through mcon. With its outputs open and its inputs on a tie net, nothing
       keeps met1 off them, and an ECO that routes only its own nets with the others held can't reach a pin that a
       held wire shuts in (1.1's first held route stopped on 8 such pins).
     - The groups take only fill sites that no li1 or met1 signal wire crosses, and the metal-only stage takes the
       nearest spare whose pins are reachable.
     - The spare-cell table with its count of reachable pins (``runs/spares_1_4.rst``), and the ECO test routing to
       its spares with every other net held (``runs/eco_1_4_test.rst``).
   * - RS-3
     - medium
     - The flow's check of unclocked registers exempted only the SRAMs' tied ``clk1`` pins, and the floorplan check
       fails on scan flops in no chain, so spare flops with tied clocks out of the chains fail both.
     - The project's checks exempt instances named ``spare_`` at the top level and nothing else: unclocked
       registers, unchained scan flops, the gate check, the power and unit-size tables and the equivalence jobs.
     - ``make spare-checks`` and ``make spare-checks-bad``: each check fails on a flop that is not a spare, left
       unclocked or out of the chains (``runs/spare_checks_1_4.rst``).
   * - RS-4
     - medium
     - The plan judged the metal-only change by the project's own GDS comparison on a partial sign-off run, while the
       sign-off command already judges it (``[frozen]`` keeping ``base_layers``), and the ECO had no configuration
       of its own.
     - ``signoff/crx_top_1_4_eco.toml`` holds the locked limits and a frozen table from 1.4's routed DEF that keeps
       base layers, placement, pins, pin order, outline and ports. The project's GDS comparison only lists the
       changes on mcon and above by net.
     - The ECO test's full sign-off run on its own output folder (``runs/eco_1_4_test.rst``).
   * - RS-5
     - medium
     - The mutant prover cuts instances out and leaves their outputs free, so a REVISION bit taken from a kit tie
       cell in the RTL would give a mutant that changes nothing in simulation yet is never proved equivalent.
     - Each REVISION bit is a constant in a module of its own, with no expression and no kit cell. The layout gives
       each bit a tie cell of the instance's name.
     - The mutant table of 1.4 beside 1.3's (``runs/release_1_4/mutants_1_3.txt``: 27 of 30 and 16 of 20, no new
       survivor) and the bench's reads and writes of ``REVISION`` (``runs/bench_1_4.rst``).

Release 1.5 defects
-------------------

Defects and eased targets found in release 1.4 after its release, each mended or listed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RD-1
     - high
     - The detector's C and E were exponential sums with E from the current samples only, so two bursts leaking in
       from other channels passed the ratio test and a quiet slot locked on them and lost its own frame.
     - Exact 64-sample window sums from an 80-sample line, E = max(P[n], P[n-16]), passes counted only on full
       windows (*Signal processing*, Detector).
     - Bench run ``quiet_slot`` and the detector's unit bench (``runs/bench_1_5.rst``, ``runs/detector_1_5.rst``).
   * - RD-2
     - high
     - In LOCK the first negative run of 4 to 39 decisions anywhere within 767 samples counted as the sign change, so
       a frame whose sign change was missed, or came before the search, was timed from the LTF.
     - A windowed 16-sample correlation, a negative bound relative to the largest projection since the lock, the
       ratio kept passing in LOCK and a run of 12 to 20 decisions; anything else relaunches the search.
     - Bench run ``late_search`` and the detector's unit bench. The 10 dB loss was not reproduced on 1.4 by the bench
       (``sign_change``, run alone).
   * - RD-3
     - medium
     - The frame end stepped the frame number from the decoder's end bit, after the tail, and an abort in between made
       it stale, so the step was lost.
     - The step comes with the last data beat's write into the output FIFO (*Interface*, Slot configuration).
     - Bench run ``frame_number`` and the frame output and scheduler unit benches (``runs/frame_number_1_5.rst``).
   * - RD-4
     - medium
     - The detector's hold assertion fired in the arming cycle, in which a stale held sample is dropped as intended.
     - The assertion exempts the arming cycle.
     - Bench run ``rearm_hold`` and the detector's unit bench.
   * - RD-5
     - medium
     - Shift-mode scan_en was bounded by a 13.333 ns maximum delay with latency ignored and no hold check, not by the
       limits' 0 to 40% budget.
     - scan_en is timed as an input of scan_clk with that budget. It misses at the falling-edge rx capture flops and
       on port skew, listed in ``signoff/pending``; *Integration*, Scan, gives the scan controller's rule.
     - The sign-off's shift-mode slack and port skew, and the shift-skew table (``runs/scan_enable_1_5.rst``).
   * - RD-6
     - medium
     - The clock report measured clk_core's insertion without the constraints' derates.
     - The report applies the late derate to the latest sink and the early one to the earliest; the 1.5 tree is
       built to meet the 3.5 ns cap with them.
     - The clock report and ``make clock-report-bad`` (``runs/layout_1_5.rst``).
   * - RD-7
     - medium
     - The crossing entry for ``rst_core_n`` exempted every path from the pin for one redundant term of the test-mode
       bypass.
     - The bypass takes each reset pin through a kept net gated by test_mode, and the entry is dropped.
     - The sign-off's crossings check and the flow's reset trace (``runs/reset_bypass_1_5.rst``).
