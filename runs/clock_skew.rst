.. ===========================================================================
.. clock_skew.rst: clk_core skew rise from release 1.0 to 1.1
.. ===========================================================================

=================================================
Clock Skew of Release 1.1: Clock Gate Branches
=================================================

1. Clock Report
===============

Sign-off's clock skew rose from 0.286 ns in release 1.0 (run M) to
0.388 ns in release 1.1 (run P). Sign-off takes it as the largest spread,
over every mode, corner and clock, of the register clock-pin arrivals
midway between early and late. SRAM pins and clock gates are not counted.
In both releases it is set by ``clk_core`` at the slow corner, and the
shift mode gives the same arrivals as the func mode.

``make clock-report`` could not show the rise. Its script ran
``extract_parasitics`` but never read the result into the timer, so the
trees were timed without wires (58,825 drivers unannotated on run P). Its
target also piped openroad into ``tee``, so it passed whatever the script
did. The script now reads ``6_final.slow.spef`` and ``6_final.fast.spef``,
which ``extract_corners`` wrote with the sign-off corner scales. It fails on
a missing SPEF or on any warning while reading one, and the target returns
the script's status (commit 9778acf). Both failures were checked with make,
once with run M's fast SPEF and once without the file. The earlier figures
in ``routing_first.rst`` came from the old script and are also without wires.

Both versions of the script were run with ``openroad -threads 4``, the old
one with its thread count held at 4 and a ``report_parasitic_annotation``
added after the extraction. Run P's figures at the slow corner in the func
mode are given below (ns).

==============================  ==========  ==========  ==========
Figure                          Old report  New report  Sign-off
==============================  ==========  ==========  ==========
clk_core earliest register      1.272       1.749       1.733
clk_core mean                   1.525       1.934       1.918
clk_core latest register        1.558       2.138       2.121
clk_core skew                   0.286       0.389       0.388
clk_fabric mean                 0.477       0.615       0.613
clk_fabric skew                 0.000       0.020       0.018
==============================  ==========  ==========  ==========

The old report gave 0.267 ns of ``clk_core`` skew on run M, so it showed
almost no change. The new report finds the same earliest and latest
registers as sign-off in both releases. Sign-off extracts with its own
rules, and its ``clk_core`` arrivals lie 16 to 22 ps lower at the slow
corner.

2. Cause
========

The root buffer of ``clk_core`` drives two branches. ``clkbuf_regs_0``
feeds the 4,354 free-running registers, and ``delaybuf_28`` feeds the 16
clock gates of the accumulator file (``sg13g2_slgcp_1``, 36 registers each)
and the six SRAM clock pins. The tree builder evens out the legs of this
branch with whole ``sg13g2_buf_16`` delay buffers of about 0.10 ns each, so
the gate inputs arrive in steps. The spread of the free branch
shrank, and the gated branch set both extremes in both releases. The lines
below are from the report of each run (first-level branch, cell, x and y in
um, input arrival, sinks and their arrival span in ns)::

    run M
      clkbuf_regs_0_clk_core                                   sg13g2_buf_16      507.8   914.8  0.255   4354 1.800-2.040
      delaybuf_28_clk_core                                     sg13g2_buf_16      268.3   703.1  0.238    576 1.784-2.074
    run P
      clkbuf_regs_0_clk_core                                   sg13g2_buf_16      507.4   918.5  0.242   4354 1.796-1.999
      delaybuf_28_clk_core                                     sg13g2_buf_16      256.3   703.1  0.225    576 1.749-2.138

Entry 0's gate shares a leaf buffer with the start of an SRAM delay chain
in both releases, so no delay buffer lies between it and ``delaybuf_28``.
Its input is 6 buffers from the pin. In run M the other gates arrived in
two steps (10 gates at 1.134 to 1.151 ns and 5 at 1.237 to 1.240 ns), and
the latest was 8 buffers from the pin. In run P they arrive in three steps
(7 gates at 1.070 to 1.075 ns, 4 at 1.168 ns and 4 at 1.277 to 1.278 ns).
The four latest gates (entries 3, 7, 9 and 10) sit behind ``delaybuf_25``,
``delaybuf_26`` and ``delaybuf_24`` in series, 9 buffers from the pin. The
gate lines give the same columns as the branch lines::

    run M
      u_acc_file/gen_entry[0].u_clock_gate/u_cell              sg13g2_slgcp_1     459.8   483.8  1.010     36 1.784-1.863
      u_acc_file/gen_entry[12].u_clock_gate/u_cell             sg13g2_slgcp_1     454.6   502.7  1.237     36 2.009-2.074
    run P
      u_acc_file/gen_entry[0].u_clock_gate/u_cell              sg13g2_slgcp_1     481.4   706.9  0.988     36 1.749-1.829
      u_acc_file/gen_entry[9].u_clock_gate/u_cell              sg13g2_slgcp_1     503.0   650.2  1.277     36 2.026-2.138

The path to run P's latest register continues as follows from
``clkbuf_1_0_1_clk_core``, which it shares with the earliest (cell, x and y
in um, distance in um and wire delay from the cell before, input and output
arrival in ns)::

      delaybuf_25_clk_core                                     sg13g2_buf_16      554.9   778.7     55  0.006  0.825  0.935
      delaybuf_26_clk_core                                     sg13g2_buf_16      542.4   737.1     54  0.001  0.936  1.046
      delaybuf_24_clk_core                                     sg13g2_buf_16      540.5   744.7      9  0.004  1.050  1.161
      clkbuf_leaf_1_clk_core                                   sg13g2_buf_16      504.0   653.9    127  0.007  1.168  1.275
      u_acc_file/gen_entry[9].u_clock_gate/u_cell              sg13g2_slgcp_1     503.0   650.2      5  0.002  1.277  1.490
      ...
      u_acc_file/gen_entry[9].stored_i[7]$_DFF_PN0_/CLK        sg13g2_sdfrbpq_1   438.7   653.9    225  0.036  2.138

Below each gate, a tree of 13 buffers in four levels reaches the entry's
36 registers, which span most of the file's height (y from 23 to 968 um
in run M, and from 178 to 1,130 um in run P). From a gate's output to its
registers takes 0.54 to 0.65 ns. The latest register of run P
(``gen_entry[9].stored_i[7]``) lies 225 um from its leaf buffer, with 36 ps
of wire. The skew splits as follows (ns).

==========================================  ======  ======
Part                                        Run M   Run P
==========================================  ======  ======
latest gate input less earliest gate input  0.228   0.289
gate and gated tree, latest less earliest   0.063   0.100
skew                                        0.291   0.389
==========================================  ======  ======

The rise is thus one more delay-buffer step ahead of the latest gates
(62 ps) and a slower path below the latest gate (37 ps). The flow did not
change between the releases. After the Booth multipliers, the gates moved north
(y from 450 to 548 um in run M, 601 to 707 um in run P), and the tree
builder grouped them and placed its delay buffers afresh.

The SRAM clock pins are not counted by sign-off, but they sit on the same
branch. They spread from 1.785 to 1.994 ns in run M and from 1.708 to
2.095 ns in run P. In run P the power-sum SRAM's B_CLK has a delay buffer
of its own (``u_power_monitor/u_power_ram/delaybuf_14_clk_core``) and
arrives 0.151 ns after its A_CLK. In run M both pins arrived at 1.943 ns.

3. Skew and Insertion Delay
===========================

The clock report gives the following register arrivals in the func mode
(ns). The last column is sign-off's spread for the same clock and corner.

==========  ======  ===  =====  =====  =====  =====  ========
Clock       Corner  Run  Min    Mean   Max    Skew   Sign-off
==========  ======  ===  =====  =====  =====  =====  ========
clk_core    slow    M    1.784  1.961  2.074  0.291  0.286
clk_core    slow    P    1.749  1.934  2.138  0.389  0.388
clk_core    fast    M    0.757  0.856  0.899  0.142  0.152
clk_core    fast    P    0.742  0.842  0.905  0.163  0.171
clk_fabric  slow    M    0.591  0.598  0.605  0.015  0.014
clk_fabric  slow    P    0.606  0.615  0.626  0.020  0.018
clk_fabric  fast    M    0.246  0.250  0.254  0.009  0.011
clk_fabric  fast    P    0.249  0.255  0.262  0.013  0.016
==========  ======  ===  =====  =====  =====  =====  ========

The ``clk_fabric`` tree changed from two first-level branches to four, and
its skew stays at 0.02 ns or less. The report now lists, for both clocks, the
earliest and latest register with its path from the root, the sinks under
each first-level branch and each clock gate, and the SRAM clock pins
(commit 39bb1de). The spare flip-flops of the next release can be compared
against these lines.

4. Not Checked
==============

No change was made to the trees. Why the tree builder grouped the gates
in these steps was not traced inside the tool, and balancing the gate
inputs was not tried. The paths were traced at the slow corner only. At the
fast corner the report's ``clk_core`` arrivals lie 41 to 57 ps below
sign-off's, and the cause was not analysed. Whether the skew moved any setup
or hold path was not analysed, since both releases passed sign-off. ``signoff run`` was not
run for this record, and its figures are those of runs M and P.
