Interface
=========

``crx_top`` takes complex baseband samples from the transceiver on a DDR lane interface, hands
decoded frames to the SoC on an AXI4-Stream master and is configured and observed through an
AXI4-Lite slave with one interrupt line. Each port belongs to one of three clocks. ``clk_core``
(75 MHz) runs the whole receive chain and the stream. ``clk_ctl`` (37.5 MHz) comes from the same
PLL with its rising edges on every other ``clk_core`` rising edge and runs the registers. ``rx_clk``
(28.8 MHz) is forwarded with the samples and is asynchronous to both.

This page gives what a testbench needs to drive and check the block from its ports. The numeric
processing behind the frames is in the signal processing description.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 13.333 ns
   * - ``clk_ctl``
     - in
     - 1
     - 
     - Register clock, 26.666 ns, rising edges aligned with every other ``clk_core`` rising edge
   * - ``rx_clk``
     - in
     - 1
     - 
     - Sample clock from the transceiver, 34.722 ns, both edges used
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_ctl``
     - Core reset request, active low, sampled by a two-flop synchronizer in ``clk_ctl``
   * - ``rst_ctl_n``
     - in
     - 1
     - ``clk_ctl``
     - Register reset, active low, sampled by a two-flop synchronizer in ``clk_ctl``
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - Sample interface reset, active low, asserts at once and releases on ``rx_clk``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: the reset pins drive the internal resets directly
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - Scan chain outputs
   * - ``rx_data``
     - in
     - 4
     - ``rx_clk``
     - Sample lanes, one nibble on each edge
   * - ``rx_frame``
     - in
     - 1
     - ``rx_clk``
     - High during the three I nibbles of a sample, low during the three Q nibbles
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - Stream data, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 4
     - ``clk_core``
     - Byte enables, contiguous from byte 0
   * - ``m_axis_tid``
     - out
     - 2
     - ``clk_core``
     - Slot (channel) the beat belongs to
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk_core``
     - 1 on a header beat, the frame status on a closing beat, 0 otherwise
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - Last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - Beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - Beat taken
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``clk_ctl``
     - Write address, byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``clk_ctl``
     - Write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``clk_ctl``
     - Write address taken
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_ctl``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_ctl``
     - Write byte strobes
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``clk_ctl``
     - Write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``clk_ctl``
     - Write data taken, always together with ``s_axil_awready``
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_ctl``
     - Write response, 0 OKAY or 2 SLVERR
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``clk_ctl``
     - Write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``clk_ctl``
     - Write response taken
   * - ``s_axil_araddr``
     - in
     - 12
     - ``clk_ctl``
     - Read address, byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``clk_ctl``
     - Read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``clk_ctl``
     - Read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_ctl``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_ctl``
     - Read response, 0 OKAY or 2 SLVERR
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``clk_ctl``
     - Read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``clk_ctl``
     - Read data taken
   * - ``irq``
     - out
     - 1
     - ``clk_ctl``
     - Interrupt, level, active high

Every output comes from a flop of its clock, except ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready``, which are flops gated by the register reset so that they fall in the same cycle
as the reset asserts.

Sample input
------------

A sample is 12 bits of I and 12 bits of Q, two's complement, sent over six unit intervals of
``rx_data``. It starts on a rising edge of ``rx_clk``. The three nibbles of I follow on that edge,
the falling edge and the next rising edge with ``rx_frame`` high, most significant nibble first,
and the three nibbles of Q follow on the next three edges with ``rx_frame`` low. A new sample thus
starts on every third rising edge (9.6 Msps). When ``rx_frame`` breaks the pattern 1, 1, 1, 0, 0, 0
counted from a rising edge, the capture logic re-aligns on the next complete pattern, and the next
sample it delivers carries a frame error, which is counted in ``RX_FRAME_ERRORS`` and sets
``IRQ_STATUS[3]``. The next pattern may begin inside the broken one. After one ``rx_clk`` period of
``rx_frame`` high between two samples, for example, the sample that starts on the next rising edge
is taken and flagged.

A frame error neither ends nor marks a frame in progress on any slot. Such a frame is usually
decoded whole, but it may also be delivered with status 0 and wrong octets, or fail its header
check.

Frame output stream
-------------------

Every decoded frame becomes one packet on AXI4-Stream. ``m_axis_tid`` carries the slot that
received it (0 to 3) on every beat of the packet. Frames of different slots are decoded at the same
time, so their packets interleave beat by beat on the stream. A consumer must therefore collect
packets per TID. Within one TID, packets never overlap: a header beat is always preceded by the
closing beat of the previous packet on that TID, or is the first beat on that TID after the core
reset.

Packet format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Beat
     - tuser
     - tkeep
     - tlast
     - tdata
   * - header
     - 1
     - ``0xF``
     - 0
     - ``{8'hC5, 2'b00, slot[1:0], 2'b00, mcs[1:0], 5'b0, length[10:0]}``
   * - data
     - 0
     - ``0xF``
     - 0
     - four PSDU octets, octet ``4n`` in bits 7:0 up to octet ``4n + 3`` in bits 31:24
   * - last data
     - status
     - 1, 3, 7 or ``0xF``
     - 1
     - the last one to four octets from bits 7:0 upwards, unused bytes zero
   * - closing only
     - status
     - 0
     - 1
     - zero

``mcs`` and ``length`` are the rate and length fields of the frame's PHY header (length in
octets, 1 to 2047). Octets are the descrambled PSDU, each with its first bit on air in bit 0.
A frame that completes normally ends with a last data beat carrying status 0, so a frame of
``length`` octets takes ``1 + ceil(length / 4)`` beats. A frame that ends any other way ends with a
closing beat that carries no data (``tkeep`` 0).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - ok
     - All ``length`` octets delivered
   * - 1
     - aborted
     - The slot was disabled or aborted by ``SLOT_COMMAND`` after the header beat was sent
   * - 2
     - overflow
     - A beat of the frame found the output FIFO full, and the rest of the frame was dropped
   * - 3
     - sample loss
     - Samples of the frame were lost after the header beat was sent, by an rx reset or by a
       symbol buffer overrun

A frame whose PHY header fails its check produces no beats at all. It is counted in
``FRAMES_HCS_ERROR``. A frame stopped before its header beat was sent (disable, abort or rx reset
during the preamble or header) produces no beats either.

Example
~~~~~~~

Slot 1 receives a 10-octet frame at MCS3 while slot 2 receives a 5-octet frame at MCS1. Both
headers are decoded before either slot's data, so the stream can carry:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 8 16 44

   * - Beat
     - tid
     - tuser
     - tkeep
     - tlast
     - tdata
     - Content
   * - 0
     - 1
     - 1
     - ``F``
     - 0
     - ``C513000A``
     - header, slot 1, MCS3, 10 octets
   * - 1
     - 2
     - 1
     - ``F``
     - 0
     - ``C5210005``
     - header, slot 2, MCS1, 5 octets
   * - 2
     - 1
     - 0
     - ``F``
     - 0
     - octets 3..0
     - slot 1 data
   * - 3
     - 2
     - 0
     - ``F``
     - 0
     - octets 3..0
     - slot 2 data
   * - 4
     - 1
     - 0
     - ``F``
     - 0
     - octets 7..4
     - slot 1 data
   * - 5
     - 2
     - 0
     - ``1``
     - 1
     - ``000000xx``
     - slot 2 octet 4, status ok
   * - 6
     - 1
     - 0
     - ``3``
     - 1
     - ``0000xxxx``
     - slot 1 octets 9..8, status ok

Had slot 1 been disabled after beat 4, beat 6 would instead be a closing beat with
``tuser`` 1, ``tkeep`` 0 and ``tdata`` 0.

Flow control and the output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats wait in a 16-word FIFO whose head drives the stream outputs. A beat is transferred on
every ``clk_core`` edge with ``m_axis_tvalid`` and ``m_axis_tready`` both high. An offered beat
stays on the outputs unchanged until it is taken. Only the core reset lowers ``m_axis_tvalid``
without a transfer.

The decoder is never held up by the stream. When a beat of slot ``s`` is due (header or data) and
all 16 FIFO words are occupied at the start of that cycle, the beat is discarded and so is the rest
of that frame. A beat taken by the consumer in the same cycle does not make room for it. Slot ``s``
then owes a closing beat with status 2, which enters the FIFO as soon as a word is free, always
ahead of any later header of slot ``s``. If the header beat itself was dropped, this closing beat
is the only beat of the packet. If further frames of ``s`` are dropped while the closing beat still
waits, they share it, and each dropped frame is counted in ``FRAMES_OVERFLOW``.

A consumer that keeps ``m_axis_tready`` high never sees an overflow, because at most one beat
enters the FIFO a cycle.

Register interface
------------------

The AXI4-Lite slave serves one access at a time. It waits until both ``s_axil_awvalid`` and
``s_axil_wvalid`` are high before it takes a write, and raises ``s_axil_awready`` and
``s_axil_wready`` together for one cycle. A read is taken with ``s_axil_arready`` high for one
cycle. The ready outputs are registered, so a ready never rises in the cycle in which its valid
first appears. When a complete write and a read are both waiting at the same edge, the write is
taken first and the read after the write response has been taken.

Registers held in ``clk_ctl`` answer directly. Registers backed by core logic (``SLOT_STATUS``,
``SLOT_COMMAND``, ``BIN_POWER_LO``, ``BIN_POWER_HI`` and the counters from ``0x0C0``) are reached
through a request that the core acts on in a single ``clk_core`` cycle, so their response comes
one ``clk_ctl`` cycle later. Edges are counted on ``clk_ctl`` with the valid first seen at edge 0:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Access
     - ready high between
     - response valid from
     - next access seen at
   * - write, clk_ctl register
     - edges 0 and 1
     - edge 1
     - edge after the response is taken
   * - read, clk_ctl register
     - edges 0 and 1
     - edge 1
     - edge after the response is taken
   * - write or read, core-backed register
     - edges 0 and 1
     - edge 2
     - edge after the response is taken

An unmapped address is answered as a ``clk_ctl`` register, with its response at edge 1, also
during the core reset.

With ``bready`` and ``rready`` held high, back-to-back accesses thus take three ``clk_ctl`` cycles
each to a ``clk_ctl`` register and four to a core-backed one. A write to a ``clk_ctl`` register
takes effect at edge 1, and a write to ``SLOT_COMMAND`` issues its abort at the ``clk_core`` edge
halfway between edges 1 and 2.

Write strobes select the bytes written in read-write registers. A command (``SLOT_COMMAND``) or a
clear (``IRQ_STATUS``) is taken from byte 0 and needs ``s_axil_wstrb[0]``.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. ``s`` is a slot (0 to 3) and ``k`` a bin (0 to 7). Unused bits read
0. Access "core" marks a core-backed register.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x43525801``
     - block identifier
   * - ``0x004``
     - ``STF_THRESHOLD``
     - RW
     - ``0x00000040``
     - [7:0] detection threshold
   * - ``0x008``
     - ``BIN_PERIOD``
     - RW
     - ``0x00000960``
     - [15:0] blocks per power integration (2400 = 1 ms), 0 acts as 1
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables of the ``IRQ_STATUS`` bits
   * - ``0x010``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] frame ok, [1] header error, [2] frame aborted or overflow (a packet closed with status
       1, 2 or 3), [3] rx frame error, [4] bin power latched
   * - ``0x020 + 0x10 s``
     - ``SLOT_CONFIG``
     - RW
     - 0
     - [0] enable, [6:4] bin
   * - ``0x024 + 0x10 s``
     - ``SLOT_CCA_THRESHOLD``
     - RW
     - ``0xFFFFFFFF``
     - [31:0] clear-channel threshold, compared with latched power [47:16] of the slot's bin (see
       ``SLOT_STATUS``)
   * - ``0x028 + 0x10 s``
     - ``SLOT_STATUS``
     - RO core
     - ``0x10``
     - [1:0] state (0 off, 1 search, 2 header, 3 payload), [3:2] frame number, [4] channel clear.
       A slot leaves state 1 for 2 when its detector finds the LTF start. [4] reads 1 while the
       latched power [47:16] of the bin that the slot took when it last entered the search state is
       below ``SLOT_CCA_THRESHOLD``. That bin is 0 after the core reset, for disabled slots too, and
       the power is 0 before the first latch.
   * - ``0x02C + 0x10 s``
     - ``SLOT_COMMAND``
     - WO core
     - 
     - [0] write 1 to abort the slot's frame, reads 0
   * - ``0x080 + 8 k``
     - ``BIN_POWER_LO``
     - RO core
     - 0
     - [31:0] bits 31:0 of the latched power of bin ``k``. The read copies bits 47:32 into the shadow.
   * - ``0x084 + 8 k``
     - ``BIN_POWER_HI``
     - RO core
     - 0
     - [15:0] the shadow
   * - ``0x0C0``
     - ``FRAMES_OK``
     - RO core
     - 0
     - packets closed with status 0, counted as the last beat enters the output FIFO
   * - ``0x0C4``
     - ``FRAMES_HCS_ERROR``
     - RO core
     - 0
     - PHY headers that failed their check
   * - ``0x0C8``
     - ``FRAMES_ABORTED``
     - RO core
     - 0
     - packets closed with status 1 or 3, counted as the closing beat enters the output FIFO
   * - ``0x0CC``
     - ``FRAMES_OVERFLOW``
     - RO core
     - 0
     - frames dropped at a full output FIFO, counted as the first beat is dropped
   * - ``0x0D0``
     - ``RX_FRAME_ERRORS``
     - RO core
     - 0
     - samples delivered with a frame error
   * - ``0x0D4``
     - ``SYMBOL_CYCLES_MAX``
     - RO core
     - 0
     - [15:0] largest time in ``clk_core`` cycles from a symbol's last sample to the decoder's last
       add-compare-select step for that symbol, since the core reset
   * - ``0x0D8``
     - ``RX_SAMPLES_LOST``
     - RO core
     - 0
     - sample FIFO overflows plus rx resets seen by the core. An rx reset counts when the core sees
       it begin, so one that is already under way when the core reset ends is not counted. The FIFO
       can overflow only if clk_core stops while samples arrive, which the clocking rules exclude.
       Samples lost while clk_core stands are then undercounted.
   * - ``0x0FC``
     - ``REVISION``
     - RO
     - ``0x00000105``
     - [15:8] major and [7:0] minor release number, [31:16] 0. Added in release 1.4, which reads
       ``0x00000104``.

Any other address in the 4 KB window is unmapped. A read of an unmapped address returns 0 with
SLVERR, and a write to one is ignored with SLVERR. Writes to read-only registers are ignored with
OKAY.

All counters are 32 bits and stop at ``0xFFFFFFFF``. They clear only on the core reset.

``ID`` reads ``0x43525801`` in every release, so software that checks it keeps working. Software
tells the releases apart by ``REVISION``. Releases 1.0 to 1.3 do not have it, and there the address
is unmapped: a read returns 0 with SLVERR. Release 1.1 changed the detectors' function, so software
that must know whether the detectors take their start gain in the arming cycle reads ``REVISION``
and treats SLVERR as a release from 1.0 to 1.3. The value is set by one tie cell per bit in the
layout, so a later metal-only change can give it a new value.

Slot configuration
~~~~~~~~~~~~~~~~~~

Clearing ``SLOT_CONFIG.enable`` stops the slot at once: its frame in progress is aborted and, if
its header beat was sent, the packet is closed with status 1. Setting it starts the search for a
frame. The bin, ``STF_THRESHOLD`` and the slot's CCA threshold are read by the core continuously,
but the slot takes its bin only when it enters the search state, so a new bin written to an
enabled slot applies after the slot's next frame ends or is aborted.

A write of 1 to ``SLOT_COMMAND[0]`` aborts the slot's frame as a disable does, and the slot
searches again. A command to a slot that is searching only steps its frame number and keeps its bin,
and a command to a disabled slot has no effect. A slot is searching until its detector finds the
LTF start, so a command while a frame's STF is on the air does not stop that frame from being
received. The frame number in ``SLOT_STATUS`` steps on every disable, abort,
header error and frame end, and for every enabled slot when the core sees an rx reset begin. A frame end
steps it at the ``clk_core`` edge at which the frame's last data beat enters the output FIFO (or
would have entered it, for a frame dropped at a full FIFO). The number has thus stepped before that
beat is offered on the stream, and a disable, abort, header error or rx reset in the same cycle or
later steps it once more.

Bin power
~~~~~~~~~

The core integrates ``I*I + Q*Q`` of every bin over ``BIN_PERIOD`` blocks and then latches the
eight 48-bit sums at once, which sets ``IRQ_STATUS[4]``. Software reads a bin as ``BIN_POWER_LO(k)``
followed by ``BIN_POWER_HI(k)``. The low read returns bits 31:0 of the latched value and copies bits
47:32 of the same latched value into a single shadow register, and every ``BIN_POWER_HI`` address
returns that shadow. The pair therefore always belongs to one integration period, even when a latch
falls between the two reads.

Interrupt
~~~~~~~~~

An event sets its ``IRQ_STATUS`` bit whatever ``IRQ_ENABLE`` holds. ``irq`` is high while any bit
is set in both registers. It rises one ``clk_ctl`` cycle after the bit is set, and falls one cycle
after the write that clears the last enabled bit.

Colliding requests
------------------

Where two requests meet on one address or resource in the same cycle, the outcome is fixed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite write (address and data) and read presented at the same edge
     - The write is taken first, the read after the write response has been taken.
   * - A write to a core-backed address is held off by the core reset while a read of a
       ``clk_ctl`` register waits
     - The read is taken. A held-off request never blocks the other direction.
   * - ``IRQ_STATUS`` clear and an event on the same bit at the same ``clk_ctl`` edge
     - The bit stays set. An event is never lost.
   * - ``BIN_POWER_LO`` read in the ``clk_core`` cycle in which the latch updates
     - Both halves come from the value before the update. The shadow always matches the low word.
   * - ``BIN_POWER_HI`` read with no low read since the core reset
     - Returns 0.
   * - Abort or disable of a slot in the cycle in which its last data beat enters the FIFO
     - The packet ends normally with status 0 and no closing beat follows.
   * - Abort or disable of a slot whose frame was already dropped at a full FIFO
     - The owed closing beat keeps status 2.
   * - Abort or disable of a slot whose header beat has not entered the FIFO yet
     - No beat is sent for that frame.
   * - A slot enabled again on the ``clk_core`` edge at which the search that its disable ended would have found a
       frame
     - The enable starts a new search. The ended search's detection is not taken: no header is decoded for that
       frame, no beat is sent and no counter steps.
   * - Several slots disabled in one cycle (``rst_ctl_n``)
     - Each slot with an open packet gets its closing beat, lower slots first.
   * - A data beat, owed closing beats and headers due in the same ``clk_core`` cycle
     - The data beat enters the FIFO first. Closing beats go next, lowest slot first, and headers
       after them, lowest slot first, one beat a cycle. A slot's closing beat always precedes its
       next header.
   * - Counter event and the counter at ``0xFFFFFFFF``
     - The counter stays at ``0xFFFFFFFF``.
   * - Two events of ``RX_SAMPLES_LOST`` in one ``clk_core`` cycle
     - The counter steps by 2.
   * - A core reset driven directly in ``test_mode`` while a core-backed access waits for the core
     - The access ends with SLVERR (read data 0). In functional mode the core reset waits for the
       access instead.

Resets
------

The three reset pins act alone. ``rst_core_n`` and ``rst_ctl_n`` are both sampled by two-flop
synchronizers on ``clk_ctl`` without an asynchronous clear, so their effects start and end on
clock edges. ``rst_rx_n`` asserts the sample interface's reset at once and releases it on the second
``rx_clk`` rising edge after the pin rises. In ``test_mode`` the synchronizers are bypassed and the
pins drive the internal resets directly.

Below, ``C1``, ``C2`` ... are the ``clk_ctl`` rising edges after a reset pin changes, with the pin
changing before ``C1``.

Core reset alone
~~~~~~~~~~~~~~~~

The register block sees ``rst_core_n`` low after ``C2``. From ``C3`` on no ready rises for a
core-backed address, while ``clk_ctl`` registers keep answering. An access to a core-backed address
whose ready rose at ``C2`` or earlier completes with its normal response. The internal core reset
then asserts at ``C3``, or, when such an access is still in progress, at the edge after the register
block has received its core response. The ``clk_core`` logic is reset from the ``clk_core`` edge
after that.

While the core is in reset:

* ``m_axis_tvalid`` is low. A packet that was in flight is cut without a closing beat, and every
  beat still in the FIFO is lost. The consumer must discard incomplete packets on every TID.
* The sample FIFO is held empty and incoming samples are dropped.
* Configuration registers keep their values. Counters, the shadow and the latched bin powers
  clear. ``IRQ_STATUS`` keeps its bits.

When ``rst_core_n`` rises, the core reset releases at ``C3`` and the ``clk_core`` logic runs from
the ``clk_core`` edge after ``C3``. A request to a core-backed address that is waiting in that
cycle is taken at ``C4`` (ready high between ``C4`` and ``C5``). The stream restarts empty. The
first beat on each TID is a header, and the enabled slots search for frames again from the first
samples that arrive.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The internal register reset asserts at ``C2``. From then on all three ready outputs are low. A
response that was waiting (``bvalid`` or ``rvalid`` high) is withdrawn at ``C3`` and is lost.
At ``C3`` every register returns to its reset value, which disables all slots. Their frames in
progress are aborted exactly as by a disable, so every open packet is closed on the stream with
status 1 and counted in ``FRAMES_ABORTED``. ``irq`` is low from ``C3``. The core keeps running: the
stream, the counters and the bin power integration go on. A core reset that arrives meanwhile
asserts at ``C3`` of its own pin change, as there is no access to wait for.

When ``rst_ctl_n`` rises, the register reset releases at ``C2``. ``C3`` is the first edge at which
the slave sees a request, so a request presented from the start is accepted between ``C3`` and ``C4``
(ready high) with the handshake at ``C4``. All slots stay disabled until they are written.

Sample interface reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_rx_n`` low resets the capture logic and the write side of the sample FIFO at once. The core
sees the rx reset through a synchronized flag, flushes the FIFO and counts one event in
``RX_SAMPLES_LOST``. Frames in progress end: a slot whose header beat was sent closes its packet
with status 3 (sample loss), and it searches again once samples flow. Registers, the register
interface and packets of frames already complete are not affected.

After ``rst_rx_n`` rises, the capture logic takes the first complete sample that starts after its
reset has released. Samples reach the core once the FIFO's read side has seen the release.

What the ports accept during and after each reset:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Reset
     - AXI4-Lite
     - AXI4-Stream
     - Samples
   * - core, during
     - ``clk_ctl`` registers answer, core-backed addresses wait with ready low
     - ``tvalid`` low
     - dropped
   * - core, first cycle after
     - core-backed request seen at ``C4``
     - empty, the first beat of a TID is a header
     - taken
   * - register, during
     - all ready low, responses lost
     - continues, open packets close with status 1
     - taken
   * - register, first cycle after
     - request seen at ``C3``
     - continues
     - taken
   * - rx, during
     - normal
     - continues, open packets close with status 3
     - lost
   * - rx, first cycle after
     - normal
     - continues
     - taken from the first aligned sample
