Core reset bypass of release 1.5
================================

In test mode the reset pins drive the internal resets directly, past their synchronizers. Release 1.4's RTL wrote
each bypass as a select (``test_mode ? ~rst_core_n : core_rst_q`` and the like). In release 1.3's netlist, which
1.4's layout keeps, synthesis built the one for ``core_rst`` as an ``a222oi_1`` holding the consensus term of the
select::

  _054316_ (sky130_fd_sc_hd__a222oi_1)   A1 test_mode   A2 rst_core_n
                                         B1 !test_mode  B2 !core_rst_q
                                         C1 rst_core_n  C2 !core_rst_q

The C term does not depend on ``test_mode``, so with ``test_mode`` held low the pin still had a live path into
``core_rst`` and from there into the core's registers. The function is right, since the term is redundant, but
the structure is not what the func constraints describe, and sign-off carried a crossing entry of scheme other
that exempted every path from ``rst_core_n``.

Fix
---

Each pin now enters its bypass only through a kept net that ``test_mode`` gates (``u_csr.ctl_reset_forced``,
``u_csr.core_reset_forced`` and ``u_rx_reset_sync.test_release``), and the reset is that net ORed with the
functional side. Synthesis can't merge logic across a kept net, so no term can pair the pin with the
functional side. The 1.5 synthesis gives ``nor2_1 (!test_mode, rst_core_n)`` driving ``u_csr.core_reset_forced``,
which case analysis holds at 0 in func mode. The RTL's function is unchanged. ``rst_ctl_n`` and ``rst_rx_n`` had
come out as ``mux2`` cells, which case analysis already cut, and get the same form so that a later synthesis
can't repeat the fault on them. The crossing entry is gone.

The flow's layout checks now trace each reset pin in func mode and fail on any endpoint other than its
synchronizer stages, or a gate input that case analysis disables.

Results
-------

Old is release 1.3's flow rebuilt from 91382b8 at 3 threads, whose bypass is release 1.4's; the signed-off 1.4
layout was not read itself. New is the current RTL with this change, once through the placement flow (``make
flow-placement``, 3 threads) and once as release 1.5's routed layout of the recovery stage (digest of its DEF
09597b49...). The crossings check ran with the entry removed in every case.

================================= ============================== ============================ ===========================
Check                             Old bypass (1.3's flow)        New, stitched                New, 1.5 routed
================================= ============================== ============================ ===========================
Layout checks, func, reset pins   FAIL, 21 faults: rst_core_n    clean, 2 endpoints           clean, 2 endpoints
                                  reaches 1,494 endpoints that
                                  are no synchronizer stage
Sign-off crossings                FAIL, 1,498 unlisted           PASS, 10 of 10               PASS, 10 of 10
                                  crossings from rst_core_n
Equivalence with the RTL          -                              EQUIVALENT (exit 0)          -
Sign-off rtl (``--only rtl``)     -                              PASS, 7 of 7                 -
================================= ============================== ============================ ===========================

From the layout checks' report on the 1.5 routed layout::

  rst_core_n: 2 endpoints
    _057786_/B (held by case analysis)
    u_csr.u_core_reset_sync.stage1$_DFF_P_/D
  rst_ctl_n: 2 endpoints
    _057369_/B (held by case analysis)
    u_csr.u_ctl_reset_sync.stage1$_DFF_P_/D
  rst_rx_n: 3 endpoints
    _070676_/A (held by case analysis)
    u_rx_reset_sync.stage1$_DFF_PN0_/RESET_B
    u_rx_reset_sync.stage2$_DFF_PN0_/RESET_B

and from sign-off on the old layout::

  FAIL  crossings    9 of 10 items passed, 109 s
        fail unlisted/func: 1498 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
        u_rx_fifo.u_core_reset_sync.stage1 (rx_clk), rst_core_n (asynchronous) to u_vit.write_pending (clk_core).

Not checked
-----------

The equivalence and sign-off's rtl check ran on the stitched netlist of the placement flow, not on the routed
one, and the rtl check rests 743 of its 36,345 compare points on random cycles, as its note says. Sign-off's equiv
check was not run. The four-state reset check passes on the RTL and on the new
synthesized netlist, and the scan shift simulation of the stitched netlist passes its two required cases (pins in
step, and the SoC's skew). The bench and the gate-level simulations were not run again for this change, whose
function is the same. Sign-off's timing of the 1.5 layout
(``runs/scan_enable_1_5.rst``) passes every func-mode slack item with the new gates on the reset paths, but no
test-mode timing of the bypass exists, as before.
