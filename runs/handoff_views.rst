Hand-off timing views
=====================

``make handoff`` writes the block's Liberty view of each corner in a session of its own, since with several corners
loaded a view can take another corner's delays, and a fast view with the slow clock-to-output hides hold misses at the
top. ``scripts/check_views.py`` then holds the views to the order of their corners: for every clock-to-output arc of
every output pin, the fastest entry of its table must be longest at ss_100C_1v60, shorter at tt_025C_1v80 and
shortest at ff_n40C_1v95. A missing arc, a view without arcs or a table that can't be read fails the build.

On the views of the layout of commit 5ea2b51 (``build/handoff/views.txt``, the same figures as on abf984c)::

  ss_100C_1v60     368 clock-to-output tables from build/handoff/crx_top_ss_100C_1v60.lib
  tt_025C_1v80     368 clock-to-output tables from build/handoff/crx_top_tt_025C_1v80.lib
  ff_n40C_1v95     368 clock-to-output tables from build/handoff/crx_top_ff_n40C_1v95.lib
  fastest clock-to-output of irq: ss_100C_1v60 4.798, tt_025C_1v80 2.632, ff_n40C_1v95 1.749 ns
  368 arcs over 92 output pins in 3 views
  views: PASS

Bad inputs, each seen to fail: the slow view given as the fast one (every arc fails, exit 1)::

  fail: irq from clk_ctl (cell_fall): ff_n40C_1v95 4.798 ns is not below tt_025C_1v80 2.632 ns
  fail: ... 348 more
  views: FAIL

and the fast view cut off at 300,000 characters (``group cell_rise (template_38) is not closed``, exit 1).

The check compares clock-to-output delays only. Setup and hold arcs of the inputs, and the views' capacitances, are
not compared between corners.
