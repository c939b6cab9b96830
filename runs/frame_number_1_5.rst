Frame-end step of the frame number, release 1.5
===============================================

A slot that received a clean frame and was then aborted 8 to about 100 ``clk_core`` cycles after the frame's
last data beat showed its frame number stepped once in ``SLOT_STATUS``, where the frame end and the abort
should step it twice. With the abort 150 cycles or more after the beat it stepped twice.

Cause
-----

In release 1.4 the frame output raised ``frame_closed`` from the decoder's end bit, which comes after the
tail and pad bits, 20 to 150 cycles after the last data beat. It did so only while those bits still carried
the slot's frame number, and the scheduler took the step only in the search state and only when no found,
abort, disable or rx reset came in the same cycle. An abort between the last beat and the end bit stepped the
number first, so the tail bits were stale and the frame end was never reported. The same gating lost the
frame-end step when a disable came in the cycle before the report, when the next frame was found first, and
when a header error or an rx reset fell in the report's cycle.

Fix
---

The frame output now reports the frame end from the frame's last PSDU byte, so ``frame_closed`` is high in the
cycle in which the last data beat is written into the output FIFO, or would be written if the frame had been
dropped at a full FIFO. The scheduler adds that step to the one for a disable, abort, header error or rx reset
of the same cycle, in every slot state. The frame number therefore steps at the ``clk_core`` edge at which
the last data beat enters the FIFO, before the beat is offered on the stream. Stops of one frame in the same
cycle (an abort with an rx reset, say) still count as one step, as they did before.

The tail and pad bits that follow the last beat are now stale, so their end bit no longer clears the bit
position. The frame output clears it at the last word instead. Without that, a header that comes back to the
slot's previous frame number after four steps would be gathered from the wrong position.

A frame found before the old frame's end now takes the new number, where 1.4 let it share the old one and
dropped the step. This holds because a new frame's first symbol is tagged only when its first LTF window
closes. In a copy of the project's testbench with a monitor added (workload and mcs runs), the frame end came
at most 2,450 cycles after the last payload symbol was captured, and a frame's first symbol was tagged at
least 9,785 cycles after its found pulse. No frame end fell in a header or payload state there.

Checks
------

The unit benches were run with the files, arguments and verdict rule of ``mk/units.mk``, on the RTL of this
change and on a copy of release 1.4's ``crx_scheduler.sv`` and ``crx_frame_out.sv`` from c947e2f. The frame
output bench now steps the number as the scheduler does, one cycle after ``frame_closed``.

=====================================================  ==============================  =========================
Check                                                  1.4 RTL                         This RTL
=====================================================  ==============================  =========================
Frame output: frame end in the cycle of the last       231 beats written without it,   pass
data beat's FIFO write                                 69 reports away from the word
Frame output: abort 0 to 200 cycles after the last     steps once at 164 of 201        steps twice at all 201
data bit, tail and pad 100 cycles behind it            offsets (0 to 163)
Frame output: header after stale tail bits, four       pass                            pass
steps on
Scheduler: abort and disable 0 to 200 cycles after     once at offset 0 for each       twice at all 402
the frame end, four slots at once
Scheduler: frame end in the cycle after a disable      1 step                          2 steps
Scheduler: frame end in the cycle after an abort       2 steps                         2 steps
Scheduler: frame end with found                        0 steps, frame shares the old   1 step, then 2 at the
                                                       number                          new frame's end
Scheduler: frame end in the next frame's header        0 steps                         1 step, then 2
Scheduler: frame end with a header error               1 step                          2 steps
Scheduler: frame end with the start of an rx reset     1 step                          2 steps
Unit bench verdicts                                    both UNIT FAIL (331 and 8       both UNIT PASS, seeds 1
                                                       errors)                         to 5
=====================================================  ==============================  =========================

On the 1.4 RTL the frame output bench reports::

    ERROR 10555001057: abort after the last beat: the number did not step twice at 164 of 201 offsets, 0 to 163

and the scheduler bench::

    ERROR at cycle 23395: frame end and stop: 1 aborts and 1 disables of 201 did not step twice, last at 0 and 0

The check of a header after stale tail bits passes on 1.4, whose tail bits were still current. It fails on
a copy of this RTL without the position clear (``header after stale tail bits: 17 beats missing on TID 0``).

The project's testbench passes on this RTL. In a build of ec2256d alone all twelve runs end in BENCH PASS.
``signoff run signoff/crx_top_1_5.toml --only lock,design,bench -j 2`` on the working tree, whose testbench
now has a case that aborts or disables each slot 8 to 160 cycles after its last beat, passes bench with 17 of
17 items (bench_symbol_cycles 2435), and its disable run reports::

    frame number stepped for the frame end and for each abort or disable, at every delay after the last beat

A slightly earlier working copy of that testbench, built once with this RTL and once with 1.4's
``crx_scheduler.sv`` and ``crx_frame_out.sv``, passes the disable run on the first and fails it on the
second::

    BENCH FAIL at 7498.783 us: the frame number stepped once instead of twice after 10 commands

Only the abort and the disable at 160 cycles stepped twice there.

Not checked: coverage, mutants and gate-level runs on this RTL.
