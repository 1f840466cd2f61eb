.. ===========================================================================
.. eco_split_nets.rst: parasitics of the nets split by the ECO's buffer
.. ===========================================================================

=============================================
ECO Parasitics of Split Nets, Run Q
=============================================

1. Cause
========

In run P the ECO stage found the scan flop ``u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_``
(``sg13g2_sdfrbpq_2``, no larger size) within 10% of its capacitance
limit and put ``sg13g2_buf_4`` beside it with ``insert_buffer -net``. In
this OpenROAD the loads keep the net ``lane_bus_wdata[25]`` and its name,
and the flop's output moves to a new net ``u_regs/eco_electrical_net22657``
with the buffer's input. The session then timed the flop with the whole
extracted wire and the buffer's output with its pins only, while
``repair_timing`` ran and the estimate was written. In run P's session the
path to lane 2's weight list read as follows (fast corner, ns)::

      Cap      Slew     Delay      Time   Description
   0.4164    0.4353    0.3543    1.1730 v u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   0.0222    0.0375    0.1246    1.2975 v u_regs/eco_electrical_buffer22673/X (sg13g2_buf_4)
   0.0056    0.0157    0.0510    1.3486 v sram_input_buffer_82/X (sg13g2_buf_2)
                                 0.1403   slack (MET)

Run P's report compared the worst fast hold slack, +0.0804 ns estimated
against +0.0576 ns extracted. The two figures belong to different
endpoints. The estimate's worst was the power sums' ``B_ADDR[0]``, which
extracts at +0.0799 ns. The extraction's worst is ``A_DIN[25]`` of lane 2's
weight list behind the new buffer, which the estimate put at +0.1403 ns.
Run P printed no path through the buffer, so that figure and the others
in the run P column below come from run P's ``flow/eco.tcl`` (commit
203ba1b) run again on the same database up to its estimate, in a session
of its own. That session wrote the same ``5_3_eco.estimate`` as run P.

2. Fix
======

After the buffers go in, the ECO writes a SPEF for each corner
(``5_3_eco_split.slow.spef`` and ``5_3_eco_split.fast.spef``) from that
corner's extraction before repair. The loads net takes its original D_NET,
and the buffer's output replaces the flop's output in it. The new net from
the flop to the buffer gets one wire as long as the distance between the
two pins, at the signal wire RC that ``flow/stage.tcl`` sets for the
corner, with half its capacitance at each pin. The name map keeps the
extraction's indices.

The files are read with ``read_spef -name slow`` and ``-name fast``. The
OpenSTA in this OpenROAD (26Q2) accepts ``read_spef -increment`` but does
not pass it on. ``read_spef -corner`` starts a new set of parasitics for
the corner, and in a trial it left 58,795 drivers unannotated instead of
248. ``-name`` adds the two nets to the set that the corner already uses.
The stage stops on a name or D_NET missing from the extraction, on a line
that it does not parse, on any warning from ``read_spef``, and on any change
in the count of unannotated and partly annotated drivers. The first four
cases were tried in a separate session, and each stopped with its error
(the unknown pin as STA-1648). The estimate now lists the paths through
each buffer.

3. Run
======

Run Q is ``make eco`` (commit 4a112bc) on run P's build, where only the
stamp of 5_3_eco changed. It took 20 minutes on 8 threads. The log shows
the two nets as read::

    ECO: slow wire, u_regs/eco_electrical_net22657 13.3 um 2.6 fF, lane_bus_wdata[25] 545.7 fF
    ECO: fast wire, u_regs/eco_electrical_net22657 13.3 um 2.1 fF, lane_bus_wdata[25] 394.1 fF

The repair made the same moves as in run P (14 cells sized up and 28 hold
buffers, 100 nets routed again, no router violations). The fresh
extraction of run Q equals run P's final SPEFs line for line, apart from
the date. The worst slacks are the same in both runs. They are listed
below (ns).

======  =====  =================  =================  ==========
Corner  Check  Estimate, run P    Estimate, run Q    Extracted
======  =====  =================  =================  ==========
slow    setup  +0.1295            +0.1295            +0.1316
slow    hold   +0.2702            +0.2702            +0.2659
fast    setup  +2.6375            +2.6375            +2.6405
fast    hold   +0.0804            +0.0804            +0.0576
======  =====  =================  =================  ==========

The worst paths through the buffer's output are listed below (ns). The
extracted figures come from ``report_checks -through`` on run Q's database
with ``5_3_eco_check.slow.spef`` and ``5_3_eco_check.fast.spef``.

======  =====  ===============  ===============  ==========
Corner  Check  Estimate, run P  Estimate, run Q  Extracted
======  =====  ===============  ===============  ==========
slow    setup  +5.3322          +6.1317          +6.2139
slow    hold   +0.7890          +0.3889          +0.3165
fast    setup  +7.1695 (1)      +7.3213          +7.3734
fast    hold   +0.1403          +0.0866          +0.0576
======  =====  ===============  ===============  ==========

(1) at ``u_regs/mon_target[25]``. Every other setup figure is at
``A_DIN[25]`` of lane 0's weight list, and every hold figure at ``A_DIN[25]``
of lane 2's.

The fast hold path in run Q's estimate and in the fresh extraction is shown
below::

    estimate
   0.0059    0.0262    0.1384    0.9570 v u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
             0.0262    0.0001    0.9571 v u_regs/eco_electrical_buffer22673/A (sg13g2_buf_4)
   0.4164    0.1936    0.1219    1.0790 v u_regs/eco_electrical_buffer22673/X (sg13g2_buf_4)
             0.2951    0.1010    1.1800 v sram_input_buffer_82/A (sg13g2_buf_2)
   0.0056    0.0260    0.1028    1.2829 v sram_input_buffer_82/X (sg13g2_buf_2)

    extracted
   0.0054    0.0258    0.1378    0.9552 v u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
             0.0258    0.0003    0.9554 v u_regs/eco_electrical_buffer22673/A (sg13g2_buf_4)
   0.3735    0.1827    0.1269    1.0823 v u_regs/eco_electrical_buffer22673/X (sg13g2_buf_4)
             0.2487    0.0769    1.1592 v sram_input_buffer_82/A (sg13g2_buf_2)
   0.0055    0.0243    0.0966    1.2558 v sram_input_buffer_82/X (sg13g2_buf_2)

The flop's stage now matches within 1 ps. The gap on this path fell from
83 ps to 29 ps, and at the slow corner from 882 to 82 ps for setup and
from 473 to 72 ps for hold.

4. Open
=======

The 29 ps left come from the loads net. Its pins changed, so the ECO
destroys its wire and routes it again from the buffer. The new wire holds
351.3 fF instead of 394.1 fF at the fast corner, and its delay to
``sram_input_buffer_82/A`` is 77 ps instead of 101 ps. The estimate cannot
see that route, so the report still marks fast hold as 22.8 ps over its
5 ps tolerance. Keeping the loads net's wire and routing only the stub to
the buffer's output was not tried. The driver net's wire is taken before
legalization, which moved the buffer by a few microns (2.1 fF estimated,
1.5 fF extracted at the fast corner). The nets that ``repair_timing``
creates still have no wire in the estimate (EST-0027).

Run P buffered one net, so a run with several split nets has not been
tried. Sign-off and the final stage were not run on run Q. The routed
result is the same as run P's, so its figures stand. The comment in
``flow/eco_extract.tcl`` that the ECO's session holds no parasitics for
split nets is out of date. It was left because a change to that file
reruns the extraction stage before the ECO.
