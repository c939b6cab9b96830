Timing model in context
=======================

``make model-check`` (part of ``make handoff``) times a wrapper that instantiates ``crx_top`` from its Liberty model
with the block's functional constraints, at ss_100C_1v60 and ff_n40C_1v95, and compares the worst setup and hold slack
of each port group with the block's own timing on the final database and its extracted parasitics. The AXI budgets
of the constraints count from a register near the mean clock arrival inside the block; the wrapper has no registers,
so each of its clocks gets a virtual twin whose source latency is that register's early and late arrival, read from
the block's session. A virtual clock shifted by the mean arrival alone left the AXI inputs up to 0.2 ns optimistic,
because the block launches from the late arrival and captures at the early one.

First run
---------

On the views of the layout of full9 (release-3's database), comparing the wrapper with the block under the block's
own constraints, 9 of the 32 rows broke the bounds (model less block, ns)::

  ss_100C_1v60   axil_out  setup   -0.240     irq setup   -0.288     resets setup   +2.955
  ss_100C_1v60   axil_out  hold    -0.263     irq hold    -0.286
  ff_n40C_1v95   axil_out  hold    -0.100     irq setup   -0.110     irq hold       -0.110     resets setup   +1.129

Two causes, neither of them in the model:

* The output budgets count from the reference register, whose clock shares the tree with the launching register, so
  the block's own timing takes a clock reconvergence credit between the two. For ``irq`` at ss they share the tree
  down to ``clkbuf_4_0_0_clk_ctl``, worth 0.286 ns: the block's required time is 17.629 ns and the wrapper's 17.342,
  with arrivals of 5.488 and 5.490. No register of the SoC shares that tree, so the block's output slacks are
  optimistic by the credit (at most 0.286 ns, ``irq`` at ss), and the model gives the truer figure. Every output
  still meets with at least 0.16 ns of hold and 4.97 ns of setup without the credit.
* The reset pins are bounded by ``set_max_delay 13.333 -ignore_clock_latency``. The model's reset arcs are ordinary
  setup arcs, which net the capture register's clock insertion off, and at the top the same exception ignores only
  the latency up to the model's pin. Under that bound the model is optimistic by about the insertion (2.955 ns at ss
  against 3.136 ns at ``u_stf0.freq[15]``, 1.129 ns at ff). No Liberty model can ignore the latency inside itself.

Fix
---

Each session now also times its side as a model can show it: clock reconvergence pessimism removal off, and the
reset pins' max delay counted from the capture edge (both sides). The judge compares those figures, and the table
keeps the block's signed-off slack (``signoff_ns``) and the model under the block's own constraints (``own_ns``)
beside them. All 30 timed rows then agree within 6 ps (the largest is axis_out setup at ss, 0.006 ns pessimistic);
reset hold is false-pathed on both sides and untimed. The table is ``runs/model_check.txt``.

Bad input: the ff_n40C_1v95 model given as the ss_100C_1v60 one (``make model-check
MODEL_VIEW_ss_100C_1v60=build/handoff/crx_top_ff_n40C_1v95.lib``) fails all 15 timed ss rows, exit 1, for example
rx_rise setup 0.192 ns pessimistic and hold 0.453 ns optimistic, axis_in setup 1.176 ns optimistic. A model cut at
300,000 characters stops at ``braces do not balance``, a missing model at ``no FILE``, and a renamed pin, a table cut
short and a slack that is not a number each stop the judge.

The block side is the flow's own timing of the final database on the flow's extraction, with the constraints as
sign-off reads them. Sign-off times the block on an extraction of its own and reports other figures for some port
groups: output hold of ``m_axis_tdata[4]`` is 0.864 ns at ss and 0.269 ns at ff in full10 against the flow's
0.605 and 0.194 ns. The two sessions take different reference registers for the AXI budgets (sign-off's effective
constraints name ``u_stf3.short_q[15]``, the flow's session ``u_stf0.current_i[0]``), whose clock arrivals and shared
tree with the output registers differ, which would explain it; that was not traced further. The model is compared
with the flow's figures.

Not covered: tt_025C_1v80, shift mode, the model's pin capacitances and limits, and any port better than its group's
worst. The wrapper has ideal wires between its ports and the model's pins. The model's clock-to-output arcs carry no
derate; the wrapper applies the constraints' derates to them, which is what matches the block, so a top level that
derates the instance otherwise sees other output figures.
