.. ===========================================================================
.. release_1_2.rst: spare cells, runs R1 to T, release 1.2
.. ===========================================================================

=====================================================
Runs R1 to T: Spare Cells and Release 1.2
=====================================================

1. Aim
======

Release 1.1 had no spare cells, so any change after the base masks would
have needed new base masks. Release 1.2 places spare gates and flip-flops
in the base layers, so that a later change can be made in metal alone,
without a change of function. The RTL, the testbench and the reference
model are those of release 1.1. The plan is given in the specification,
section 14.3, and was fixed before the first run.

2. Plan
=======

One logic group holds two inverters (``sg13g2_inv_2``), two NAND2 and two
NOR2, one AOI21, one OAI21, one 2:1 multiplexer, one XOR2 and one
``sg13g2_buf_8``, with three tie cells. These follow the cells that the
design uses most (section 5 of the area report: 10,629 NAND2, 3,854 OAI21,
3,727 inverters, 3,690 XNOR2, 3,611 NOR2, 3,191 AOI21, 2,040 XOR2 and 758
multiplexers in the flow netlist). A cluster adds one ``sg13g2_sdfrbpq_1``
on ``clk_core`` and, near the bus interface, one on ``clk_fabric``.
Clusters stand on a staggered lattice of 240 um, whose points lie within
120 um of any point of the core, and carry two logic groups where the
lanes, the accumulator file and the feed path hold most of the nearest
cells. A cell left farther than the coverage limit less 15 um gets a
cluster of its own. Every input is tied low on a tie cell of its own
cluster (at most eight inputs a tie cell), and every output is open.

3. Placement, Run R1
====================

Run R1 placed commit 288151a from the floorplan on, with the synthesized
netlist of release 1.1. The spares went in after global placement, and
detailed placement moved the other cells off them. The placer's total
displacement rose from 170,949 um to 178,560 um, 3.0 um a cell on average
in both. The figures below compare run R1 with run N2, the placement of the
release 1.1 design.

===================================  ==============  ==============
Figure                               Run N2          Run R1
===================================  ==============  ==============
starting utilization                 50.88%          52.05%
placed cell area (um2)               795,533         819,635
spare cells, clusters                --              2,008, 90
placed WNS, slow (ns)                -0.043          -0.056
loop slack, lane 0 (ns)              +0.869          +0.869
loop slack, lane 1 (ns)              +0.831          +0.834
loop slack, lane 2 (ns)              +0.868          +0.861
===================================  ==============  ==============

The 73 lattice clusters (42 with two logic groups) and 17 clusters for
holes, mostly at the SRAM pin rows where the clusters keep 30 um away, are
shown over the placed units in ``placed_spares.png``, drawn from the
placement of release run T, which has run R1's cluster count, spare area
and worst spare distances. The spare report on
the placed database gave a worst distance of 124.3 to 128.7 um from a
logic cell to a spare of each kind (limit 150 um), 144.8 um from a
``clk_core`` flip-flop and 124.1 um from a ``clk_fabric`` flip-flop to a
spare flip-flop of its clock (limit 250 um). The placed worst path is in
the feed path, as in run N2, and the loop slack moved by 7 ps at most, so
the plan was taken to routing unchanged.

4. Routing Trial, Run R
=======================

4.1 Supply pins of the spares
-----------------------------

Run R took run R1 through the clock trees, routing, the ECO and the final
stage. ``signoff run`` on its layout passed 27 checks, DRC and LVS among
them, and failed on grid and IR drop::

    FAIL  grid         6 of 7 items passed, 81 s
            fail pins: 3856 supply pins are on no net of their kind (global_connect
            ties cells that were added late): spare_x1030_y1031_tie_logic_3/VDD, ...

``global_connect`` skips cells that carry ``dont_touch``, and the placement
script had set it on each spare gate and tie cell as it was created. The
script now connects the supply pins first and sets ``dont_touch`` last
(commit 002f124). CI then failed the floorplan check, and the scan shift
simulation failed on run R's netlist, because both compared the chained
flip-flops with every scan flip-flop in the design. The 80 spare
flip-flops are left out of the chains by plan, and both checks now count
them apart (commits f73841a and 4925524).

4.2 ECO estimate and the second round
-------------------------------------

The ECO buffered two drivers in run R, the bus-data flip-flops of
``lane_bus_wdata[19]`` and ``[25]`` (``sg13g2_sdfrbpq_2``, no larger size),
and its estimate then missed the fresh extraction by 25 ps in setup and
46 ps in hold::

    corner check    estimate  extracted difference
    slow   max        0.0914     0.0665    -0.0249  over 0.005
    fast   min        0.0800     0.0336    -0.0464  over 0.005

The hold miss lies behind the new buffers (lane 2's weight list,
``A_DIN[19]``), whose nets had no parasitics in the ECO session. Run Q gave
the split nets their extracted wire before repair (``eco_split_nets.rst``),
which brought run P's estimate on that path from +0.140 to +0.087 ns against
+0.058 ns extracted. The rest of the error comes from the nets that the ECO
routes again, whose new wires differ from the old (351 fF against 394 fF
on the rerouted net in run Q). The setup miss is the accumulate loop of
lane 1, whose launching register ``loop_read[31]`` is clocked at 2.096 ns
and whose capturing entry behind its clock gate at 1.760 ns, so 0.336 ns of
skew works against the loop. Section 5 gives its cause.

A second ECO round (``5_4_eco``) now repairs on the fresh extraction of the
first round's result with the same script, and keeps the routing when it
changes nothing. Run R2 ran it on run R's first round: 6 cells added, 25
nets routed again, and the estimate held within 4 ps::

    corner check    estimate  extracted difference
    slow   max        0.1727     0.1766    +0.0039  ok
    slow   min        0.2614     0.2613    -0.0001  ok
    fast   max        2.6371     2.6371    +0.0000  ok
    fast   min        0.0802     0.0803    +0.0001  ok

4.3 Clock gate balancing, not taken
-----------------------------------

The clock tree stage was also run with a step that puts buffers ahead of
each accumulator-file clock gate until its registers' mean arrival comes
within 0.05 ns of the latest gate's. On run R1's placement it added 12
buffers and moved the gates' mean arrivals from 2.070 to 2.237 ns to 2.193
to 2.264 ns (placement parasitics). It was not routed and is not in the
release, because the second ECO round met the margins alone.

5. Release Runs
===============

5.1 Run S
---------

Run S was ``make signoff`` in a fresh clone of commit e46965a with an empty
build folder and the specification's locked limits beside it, on 8
threads, with CI's steps (``.ci/run`` with an empty HOME) beside it on the
other seven cores for eight minutes. CI passed its 9 steps. Run S's stages
to detailed routing repeat run R's. The split nets of the first ECO round
now had their extracted wire, and its hold estimate held within 1 ps; the
setup estimate again missed by 24 ps on the rerouted nets, and the second
round closed it::

    5_3_eco: 130 nets changed, 253 nets rewired, 2 drivers buffered
    corner check    estimate  extracted difference
    slow   max        0.0914     0.0671    -0.0243  over 0.005
    slow   min        0.2608     0.2596    -0.0012  ok
    fast   max        2.6380     2.6369    -0.0011  ok
    fast   min        0.0800     0.0794    -0.0006  ok

    5_4_eco: 17 nets changed, 17 nets rewired
    corner check    estimate  extracted difference
    slow   max        0.1700     0.1739    +0.0039  ok
    slow   min        0.2596     0.2596    +0.0000  ok
    fast   max        2.6369     2.6369    +0.0000  ok
    fast   min        0.0802     0.0803    +0.0001  ok

Sign-off passed 29 checks, DRC, LVS, grid and IR among them, and failed
only the record, whose cell area was release 1.1's::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 8.8498e+05, recorded as 8.6068e+05 (within 1.72e+04)
    SIGNOFF FAIL tbf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every own check passed, with each bad-input case failing as it must. The
spares add 24,102 um2 of cells, 2.8% of release 1.1's area, and the record
allows 2%, so a renewed record was needed before the release run in any
case. ``signoff run signoff/tbf.toml --record`` on run S's build renewed
``runs/signoff.csv`` (commit 0ff7e28).

5.2 Hold at sign-off and the ECO's hold margin
----------------------------------------------

Sign-off's hold slack in run S was +0.0688 ns at the fast corner, below the
release's figure of +0.070 ns, on a register-to-register path with no logic
between the two flip-flops::

    gen_lane[0].u_lane/product_q[10]  clock 0.853 ns, via clkbuf_1_1_0_clk_core_regs
    u_acc_file/loop_product_q[38]     clock 0.991 ns, via clkbuf_1_0_0_clk_core_regs
    hold slack                        +0.0688 ns (library hold 0.098, uncertainty 0.050,
                                      reconvergence pessimism 0.026)

The two flip-flops hang on different first-level subtrees of the free
clock branch, and the capture clock is 0.137 ns later than the launch. The
ECO's fresh extraction put every fast-corner hold path at +0.0803 ns or
more, so the two extractions differ by at least 11.5 ps here. In release 1.1 (run P) the difference went the
other way (+0.058 ns in the flow against +0.082 ns at sign-off, on another
path). The ECO's hold margin of 0.08 ns, the same as the earlier stages',
therefore left no room for the release figure. The ECO now repairs hold to
0.10 ns on its extraction (``eco_hold_margin`` in ``flow/eco.tcl``, commit
c54fbb7), which leaves 30 ps for such a difference; the earlier stages keep
0.08 ns. The setting lies in the ECO's script, so that only the ECO stages
and those after them run again.

Run S1 took a copy of run S's build through the ECO stages and the final
stage again with this margin, and ``signoff run --only timing`` judged it.
The first round inserted 69 hold buffers (28 in run S) and the second one
more (2 in run S); the first round's 213 changed nets were routed again
without a full reroute. Its estimates and sign-off's slack were::

    5_3_eco: fast min estimate 0.1001, extracted 0.1000
    5_4_eco: slow max estimate 0.1752, extracted 0.1772
             fast min estimate 0.1005, extracted 0.1005
    sign-off: setup +0.1507 ns (lane 2's accumulate loop), hold +0.0922 ns
              (u_feed_path/partial_valid to beat_data[97]/SCD, fast corner)

The path of run S's miss no longer binds, and setup is 3 ps better than in
run S (+0.148 ns). The cause of the 11.5 ps difference between the two
extractions on run S's path was not analysed further.

5.3 Run T, Release 1.2
----------------------

Run T is the release run. Commit c54fbb7 (run S's record and the ECO's
hold margin) was cloned into a fresh folder with an empty build folder and
the specification's locked limits beside it, and ``make signoff
VIEWS_RUN_NAME=T`` rebuilt every stage from synthesis to GDS, the views and
the full sign-off run, then every own check. It took 87 minutes on 8
threads. Its placed DEF is byte for byte run S's, and its final DEF and
ECO reports are run S1's. The sign-off command ended in SIGNOFF PASS, and
``make signoff`` exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_instant_cycles=20 bench_backpressure_instant_cycles=20 bench_writes_per_instant=4 synth_cells=52246 die_area_um2=2.1269e+06 core_area_um2=2.064e+06 cell_area_um2=8.8562e+05 wire_length_um=3.0507e+06 power_mw=68.145 period_ns=8.333 setup_slack_ns=0.15068 hold_slack_ns=0.092154 timed_endpoints=26263 exceptions=16 excepted_endpoints=372 max_delays_ns=68.333
    SIGNOFF PASS tbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and each bad-input case failed as it must
(floorplan, cut scan chain, loop parasitics five times too large, reset
clear, four-state self-test on both netlists, three view cases, area
report, and the spare report's floating input, functional input and output,
and missing cluster)::

    pass  utilization: 52.05% at the start with 24102 um2 of spares (plan at most 53.0%)
    PASS  scan shift: 769 cycles, 5204 scan flip-flops, 80 spare flip-flops left out, 0 failing checks
    pass  accumulate loop closes in every lane
    PASS  setup slack 0.991 ns at u_feed_path/u_table_ram/gen_512x64.u_macro/A_ADDR[2], from u_feed_path/square_q[8]$_SDFF_PP0_/Q
    PASS  hold slack 0.105 ns at gen_lane[2].u_lane/u_weight_ram/gen_256x32.u_macro/A_DIN[30], from u_regs/lane_bus_wdata[30]$_SDFFE_PN0P_/Q
    XCHECK PASS: no control output unknown after reset in build/flow/1_synth.v
    XCHECK PASS: no control output unknown after reset in build/flow/6_final.v
    check_views: every view of build/views is present and standalone, and its pins match the netlist
    PASS  spare report
    PASS  spare report rejects a floating input, an input and an output on a functional net, and a missing cluster

``signoff run signoff/tbf.toml --record`` on run T's build then renewed
``runs/signoff.csv``. It ended in SIGNOFF PASS (29 passed; the record not
compared) and wrote run T's figures in place of run S's: cell area 885,623
um2, setup +0.151 ns, hold +0.092 ns, power 68.145 mW (commit 40cf1df). ``signoff run signoff/tbf.toml
--release`` on the same build, in the clone with the locked limits beside
it, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is therefore signed off by the sign-off command, with
``signoff/pending`` empty. The hand-off views were written by run T into
its ``build/views`` and pass ``make test-views``.

6. Clock Trees
==============

The clock report (``make clock-report``, on the final stage's SPEFs) gives
the register and spare flip-flop arrivals below in the func mode (ns).
Release 1.1 is run P, release 1.2 run T. The shift mode gives the same
figures.

==========  ======  ===  =====  =====  =====  =====  =====
Clock       Corner  Run  Sinks  Min    Mean   Max    Skew
==========  ======  ===  =====  =====  =====  =====  =====
clk_core    slow    P    4,930  1.749  1.934  2.138  0.389
clk_core    slow    T    5,003  1.797  1.961  2.138  0.341
clk_core    fast    P    4,930  0.742  0.842  0.905  0.163
clk_core    fast    T    5,003  0.758  0.852  0.903  0.145
clk_fabric  slow    P    274    0.606  0.615  0.626  0.020
clk_fabric  slow    T    281    0.483  0.602  0.614  0.131
clk_fabric  fast    P    274    0.249  0.255  0.262  0.013
clk_fabric  fast    T    281    0.200  0.250  0.255  0.056
==========  ======  ===  =====  =====  =====  =====  =====

Sign-off's clock skew, the largest spread over both clocks, modes and
corners, is set by ``clk_core`` at the slow corner in both runs: 0.388 ns in
run P and 0.342 ns in run T.

The spare flip-flops add 73 sinks to ``clk_core`` (4,930 to 5,003) and 7 to
``clk_fabric`` (274 to 281). They hang on the free branch of each tree
(specification, section 14.3), and none of them sets an extreme of
``clk_core``: both its earliest and its latest register are accumulator-file
registers behind clock gates, as in release 1.1. The gate inputs still
arrive in steps of one delay buffer: one gate at 0.990 ns, seven at 1.093
to 1.097 ns, four at 1.191 to 1.192 ns and four at 1.299 to 1.300 ns,
against 0.988, 1.070 to 1.075, 1.168 and 1.277 to 1.278 ns in run P. The
latest register is again behind the latest step, at 2.138 ns as in run P.
The earliest register, behind entry 0's gate in both runs, arrives 48 ps
later than in run P, so the skew falls from 0.389 to 0.341 ns; the cause of
that shift in entry 0's gated tree was not traced. The mean insertion
delay rose by 27 ps at the slow corner.

In ``clk_fabric``, the earliest sink is a spare flip-flop,
``spare_x0190_y0431_flop_clk_fabric_0``, which the tree builder hung
straight on a third-level buffer (``clkbuf_3_7__f_clk_fabric``) with no leaf
buffer ahead of it, so it is clocked at 0.483 ns, 0.11 ns before the
earliest sink of the other three first-level branches (0.592 ns). The
tree's spread rose from 0.020 to 0.131 ns, and this spare sets its lower
end. A spare
flip-flop has its data input tied and its output open, so its clock
arrival times no path until a change puts it to use; the change must then
time it with its new neighbours. Sign-off's skew is the largest over both
clocks and is set by ``clk_core``.

7. Before and After
===================

Release 1.1 is run P (commit 0ed1734); release 1.2 is run T (commit
c54fbb7). Sign-off's figures are at the slow corner for setup and at the
fast corner for hold, in both modes. The spares by kind are given in the
tbf Integration Notes, section 10.

=========================================  ================  ================
Figure                                     Run P (1.1)       Run T (1.2)
=========================================  ================  ================
spare cells, clusters                      --                2,008, 90
spare cell area (um2), share of routed     --                24,102, 2.72%
worst spare distance, logic, flop (um)     --                128.7, 144.8
starting utilization (1)                   50.88%            52.05%
routed utilization                         60.8%             62.0%
placed cells, routed                       58,697            60,759
cell area, routed (um2)                    860,679           885,623
wire length (m)                            3.02              3.05
setup slack, slow (ns)                     +0.111            +0.151
hold slack, fast (ns)                      +0.082            +0.092
loop slack, lanes 0, 1, 2 (ns) (2)         +0.170,           +0.208,
                                           +0.132,           +0.344,
                                           +0.220            +0.177
accumulator file area (um2) (2)            118,324           118,921
clk_core arrival, skew, slow (ns) (3)      1.918, 0.388      1.944, 0.342
clk_fabric arrival, slow (ns) (3)          0.613             0.601
clk_fabric skew, slow (ns) (4)             0.020             0.131
power, workload activity (mW)              67.7              68.1
clock network power (mW), share            25.8, 38.1%       25.8, 37.8%
static IR drop, worst rail                 0.16% (1.92 mV)   0.12% (1.43 mV)
verdict                                    PASS              PASS
=========================================  ================  ================

(1) ``make check-floorplan``. (2) ``make routed-timing`` on the flow's
extraction. (3) Sign-off's clock check, mean register arrival and spread.
(4) ``make clock-report``.

Setup gains 40 ps and stays in the accumulate loop. Hold is 10 ps better,
from the ECO's wider hold margin. The spares, the hold buffers and the rest
of the repair add 24,944 um2 of cells. Total power rose by 0.4 mW and the
clock network's power stayed at 25.8 mW; by reasoning, the 80 spare
flip-flops are held in reset with their data inputs tied, so only their
clock pins switch. The IR drop fell from 1.92 to 1.43 mV; its cause was not
analysed.

8. Function
===========

The testbench and the reference model are the locked files of release 1.0
and were not changed (``signoff lock``: LOCK PASS), and the RTL is that of
release 1.1. In run T the bench's eleven runs pass on the RTL (20 cycles
per instant, 20 under the backpressure budget, 4 bus writes per instant).
Coverage is 99.6% of lines and 99.3% of branches, and the mutant bars pass
at 28 of 30 and 18 of 20, with the same four survivors as release 1.1 (8,
31, 91, 110). The synthesized netlist is compared with the RTL by
sign-off's ``rtl`` check, and the routed netlist, spares included, with the
synthesized one by ``equiv``. Gate-level simulation passes on both netlists
from four starting states, and the four-state reset check passes on both
netlists. The ``rtl`` check's 440 compare points on random cycles in the
Booth multipliers are as in release 1.1.

9. Not Checked
==============

No metal-only change was made with the spares. The lookup and the list of
spares in use were run by hand on run S's routed database: ``make
spare-lookup`` for ``u_acc_file/loop_read[13]`` gave a spare of each logic
kind 78 to 99 um away in cluster ``spare_x0430_y0671`` and the nearest
``clk_core`` spare flip-flop 90 um away, and failed on an unknown instance;
a list that named one spare NAND2 left 263 of 264 free, and a list that
named no spare failed the report. Neither is among the bad-input cases of
``make test-spare-report``. The rest of the procedure in the integration
notes (section 10) was not tried. The spare report does not check the
spares' supply pins; sign-off's grid check found them unconnected in run R. The
clock gate balancing step was not routed (section 4.3). The cause of the
11.5 ps hold difference between the flow's extraction and sign-off's on
run S's path was not traced. Signal electromigration, noise and ATPG
coverage were not checked.
