.. ===========================================================================
.. release_1_1.rst: area recovery, runs N1 to P, release 1.1
.. ===========================================================================

=====================================================
Runs N1 to P: Area Recovery and Release 1.1
=====================================================

1. Aim
======

Release 1.0 started at 54.1% utilization in the outline fixed at RTL freeze,
against the plan's 53%. The die-area goal of the specification holds the
outline at 1,155.36 x 1,840.86 um, so the cells had to shrink: with the
394,835 um2 of SRAMs over the 2,063,998 um2 core, 53.0% leaves at most about
699,000 um2 of synthesized standard cells, against 722,469 um2 in release
1.0. No function, register visible at a port or on the bus, SRAM or lane
was to be removed, and the testbench and reference model stay as locked.

2. Area Report of Release 1.0
=============================

``make area-report`` (``scripts/area_report.tcl`` under Yosys,
``scripts/area_report.py``) was run on the RTL and synthesis settings of
commit 8aa5eac. Its output is ``area_release_1_0.txt`` (commit 066e184).
The synthesis and placement trials of section 3.2 ran while the report was
being written, and the change was committed after it (commit 84ecf0b).
The report has two parts. The first part splits the flow's own netlist by
unit, with and without ABC's buffers. The second part comes from a separate
synthesis run in which each multiplier, adder and accumulator-file
multiplexer is mapped in a module of its own. That run is 112,301 um2 larger
than the flow's netlist, because constants and unused bits no longer cross
the module boundaries. It gives the kind of cell, not the flow's exact
total. The main figures:

=====================================  ============  ==============================
Item                                   um2           Note
=====================================  ============  ==============================
flow netlist without ABC's buffers     722,432       floorplan stage: 722,469
ABC's buffers                          57,056        removed by the floorplan stage
flip-flops (5,204 Q-only scan flops)   255,330       a third of the area
multipliers (20), area run             316,837       12 in the lanes, 8 in the feed path
adders, area run                       75,199
accumulator file multiplexers          47,721        read 22,693, write 17,912, drain 7,116
reset and enable gates (estimate)      91,994        probe registers mapped alone
=====================================  ============  ==============================

The twenty multipliers are the largest item that is not a register. One
12x12 lane multiplier takes 8,308 um2 mapped alone, one 16x16 feed-path
multiplier 13,622 um2 and one 18x13 multiply-add 19,385 um2. The flip-flops
are already the smallest scan flop of the kit. Synchronous resets come to
about 10,800 um2 by the estimate (253 plain and 117 enabled register bits),
less than half of the 23,500 um2 needed, and the enables are function. So
the multipliers were examined first. Truncated products, merged pipeline
stages and narrower registers were not examined, since the first attempt
reached the target.

3. Attempt 1: Booth Multipliers
===============================

3.1 Change
----------

The change is in synthesis only (commit 84ecf0b, ``flow/config.mk``):
``SYNTH_OPERATIONS_ARGS = -extra-map lcu_kogge_stone.v -booth``. Yosys
then maps every multiplier as a radix-4 Booth multiplier. Adders keep the
flow's Kogge-Stone carry network, as in release 1.0. The RTL is unchanged,
so no register, port or SRAM changes. Equivalence to the RTL is judged by
sign-off's ``rtl``, ``equiv`` and ``gatesim`` checks and by the bench
(section 6).

3.2 Judged at the Floorplan and at Placement
--------------------------------------------

Three variants were synthesized from one RTL. Two were placed with the
flow of release 1.0 on 8 threads (runs N1 and N2). Placement timing has
ideal clocks.

==========================================  ============  ============  ============
Figure                                      N1 (1.0)      N2 (Booth)    Booth, B-K
==========================================  ============  ============  ============
synthesized cell area, floorplan (um2)      722,469       655,305       631,446
starting utilization                        54.1%         50.9%         49.7%
placed cells                                64,014        56,552        --
placed cell area (um2)                      865,162       795,533       --
placed utilization, detailed placement      61%           58%           --
worst setup slack, placed (ns)              -0.155        -0.043        --
worst hold slack, ideal clocks (ns)         -0.364        -0.483        --
accumulate loop, lanes 0, 1, 2 (ns)         +0.136,       +0.869,       --
                                            +0.520,       +0.831,
                                            +0.704        +0.868
accumulator file area, placed (um2)         117,863       117,276       --
==========================================  ============  ============  ============

Booth recoding removes 67,164 um2 from the floorplan stage's cell area. The
lanes fall from 58,530 to 48,532 um2 each and the feed path from 216,438 to
178,533 um2. The worst placed path stays in the feed path and improves from
-0.155 to -0.043 ns (from stage 6 of the output multiply to stage 5, the
word fraction to the shaped gain); the global-route stage and the ECO
repair such paths. The accumulate loop improves in every lane. Its logic
is unchanged, so the gain comes from placement: the smaller lanes leave the
file more room. The placed pictures by unit (``placed_units_1_0.png`` of
release 1.0, ``placed_units.png`` of run N's placement) keep the plan's
arrangement, with narrower lanes in the west column and the file between
them and the feed path. The worst hold slack with ideal clocks only shows
input paths, which the clock tree moves.

The variant with the Brent-Kung carry network (``-booth`` alone) would
save 23,859 um2 more. It was synthesized and floorplanned but not placed.
A Brent-Kung network has about twice the logic levels of a Kogge-Stone
network, and the accumulate loop holds the block's setup margin (release
1.0: +0.119 ns). Booth with Kogge-Stone already reaches 50.9%, so that
margin was not traded, and no second or third attempt was needed.

4. Runs
=======

4.1 Run N
---------

Run N took commit 84ecf0b from placement through GDS, the views and
``signoff run --record`` in the working build folder on 8 threads. Global
routing had no overflow. Its worst setup slack was -1.177 ns before repair
(feed-path stage 1, the 18x13 multiply-add of the gain), -0.009 ns after
repair and -0.336 ns after the incremental reroute (stage 5, the word
fraction's fan-out buffers, Booth tree and carry-propagate adder into the
shaped gain). The ECO repaired it on extracted parasitics with 14 resized
cells to +0.129 ns (estimate) and +0.134 ns (fresh extraction), and added 8
hold buffers. Detailed routing left no violation.

Sign-off ended in SIGNOFF FAIL on one item alone::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q 608.3 fF (at most 600)

Every other check passed, with setup +0.114 ns and hold +0.082 ns. The ECO
had listed the pin (566 fF on the flow's extraction, within its 10% margin)
but could not size it up: the flop was already ``sg13g2_sdfrbpq_2``, the
largest of its family, whose 600 fF limit equals that of size 1. The flow's
extraction uses a 1.11 scale on the nominal RC, where sign-off's maximum RC
is the capacitance times 1.12, and it read this net 7% below sign-off.

4.2 Run O
---------

Commit a0efa27 gives the ECO a fallback. A driver that has no larger size
gets an ``sg13g2_buf_4`` (1.2 pF limit) beside it, and the buffer takes
over the whole net. The changed nets are then routed again with the ECO's
other edits. Run O reran run N's build from the ECO on. The ECO buffered the
bus data flop, resized 14 cells, added 8 hold buffers and routed 100
changed nets with no violation. ``signoff run --record`` gave SIGNOFF PASS
(28 passed; lock, frozen, rebuilt, levels, faults and record not
applicable), and its record was committed at 0ed1734::

    figures: bench_instant_cycles=20 bench_backpressure_instant_cycles=20 bench_writes_per_instant=4 synth_cells=52246 die_area_um2=2.1269e+06 core_area_um2=2.064e+06 cell_area_um2=8.6068e+05 wire_length_um=3.0186e+06 power_mw=67.739 period_ns=8.333 setup_slack_ns=0.11084 hold_slack_ns=0.081917 timed_endpoints=26263 exceptions=16 excepted_endpoints=372 max_delays_ns=68.333

Every own check passed. The ECO's fresh extraction found its fast hold
estimate 23 ps too high (+0.080 against +0.058 ns, on the weight list's
write data behind the new buffer). The ECO's session has no parasitics for
the nets that a buffer splits. Sign-off's own hold figure at the fast
corner was +0.082 ns, on another path. Commit 5170c48 therefore takes the
ECO's count of pins near their limits from the fresh extraction. On run O's
database it found no pin within 10% of a slew or capacitance limit.

4.3 Run P, Release 1.1
----------------------

Run P is the release run. Commit 0ed1734 (run O's record committed) was
cloned into a fresh folder with an empty build folder, and ``make signoff
VIEWS_RUN_NAME=P`` rebuilt every stage from synthesis to GDS, the views and
the full sign-off run, then every own check. It took 76 minutes on 8
threads, with the CI steps beside it on six cores for six minutes. Its
detailed placement and final DEF are byte for byte those of run O, and the
ECO's report is the same. The sign-off command ended in SIGNOFF PASS, and
``make signoff`` exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_instant_cycles=20 bench_backpressure_instant_cycles=20 bench_writes_per_instant=4 synth_cells=52246 die_area_um2=2.1269e+06 core_area_um2=2.064e+06 cell_area_um2=8.6068e+05 wire_length_um=3.0186e+06 power_mw=67.739 period_ns=8.333 setup_slack_ns=0.11084 hold_slack_ns=0.081917 timed_endpoints=26263 exceptions=16 excepted_endpoints=372 max_delays_ns=68.333
    SIGNOFF PASS tbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared with the specification's locked limits placed beside
the clone. Every own check passed, and each bad-input case failed as it
must (floorplan, cut scan chain, loop parasitics five times too large,
reset clear, four-state self-test on both netlists, three view cases, area
report)::

    pass  utilization: 50.88% at the start (plan at most 53.0%)
    PASS  scan shift: 769 cycles, 5204 scan flip-flops, 0 failing checks
    PASS  setup slack 0.849 ns at u_feed_path/u_table_ram/gen_512x64.u_macro/A_ADDR[4], from u_feed_path/square_q[8]$_SDFF_PP0_/Q
    PASS  hold slack 0.058 ns at gen_lane[2].u_lane/u_weight_ram/gen_256x32.u_macro/A_DIN[25], from u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q
    XCHECK PASS: no control output unknown after reset in build/flow/1_synth.v
    XCHECK PASS: no control output unknown after reset in build/flow/6_final.v
    check_views: every view of build/views is present and standalone, and its pins match the netlist

``signoff run signoff/tbf.toml --record`` on run P's build then renewed
``runs/signoff.csv``. It ended in SIGNOFF PASS (29 passed; the record not
compared) and wrote the same figures as run O, so the committed file did not
change. ``signoff run signoff/tbf.toml --release`` on the same build, in
the clone at commit 0ed1734 with the locked limits beside it, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore signed off by the sign-off command, with
``signoff/pending`` empty. The hand-off views were written by run P into
its ``build/views`` and pass ``make test-views``.

5. Before and After
===================

Release 1.0 is run M (commit 9070f7f, released at 8aa5eac); release 1.1 is
run P. Sign-off's figures are at the slow corner for setup and at the fast
corner for hold, in both modes.

Synthesized standard-cell area by unit, without ABC's buffers (um2, each
unit rounded, from ``area_release_1_0.txt`` and ``area_release_1_1.txt``):

=====================================  ============  ============  ============
Unit                                   Release 1.0   Release 1.1   Change
=====================================  ============  ============  ============
``u_feed_path``                        216,438       178,533       -37,905
``u_feed_out``                         110,931       110,931       0
``u_acc_file``                         96,380        96,380        0
``gen_lane[0..2].u_lane``, each        58,530        48,532        -9,998
``u_power_monitor``                    41,528        42,223        +695
``u_beam_in``                          39,207        39,207        0
``u_regs``                             20,968        20,968        0
``u_ahb``                              18,585        18,585        0
``u_sequencer``, synchronizers, top    2,807         2,807         0
total                                  722,432       655,230       -67,202
floorplan stage (after remove_buffers) 722,469       655,305       -67,164
multipliers, area run                  316,837       240,285       -76,552
=====================================  ============  ============  ============

Layout, timing and power (sign-off unless named):

=========================================  ==============  ==============
Figure                                     Run M (1.0)     Run P (1.1)
=========================================  ==============  ==============
starting utilization (check-floorplan)     54.1%           50.88%
routed utilization                         64.2%           60.8%
placed cells, routed                       66,145          58,697
synthesized cells                          59,472          52,246
cell area, routed (um2)                    930,689         860,679
wire length (m)                            3.19            3.02
setup slack, slow (ns)                     +0.119          +0.111
hold slack, fast (ns)                      +0.074          +0.082
loop slack, lanes 0, 1, 2 (ns) (1)         +0.146,         +0.170,
                                           +0.184,         +0.132,
                                           +0.256          +0.220
accumulator file area (um2) (1)            118,453         118,324
power, workload activity (mW)              69.4            67.7
clock network power (mW)                   26.0            25.8
static IR drop, worst rail                 0.12% (1.47 mV) 0.16% (1.92 mV)
clk_core arrival, skew, slow (ns)          1.943, 0.286    1.918, 0.388
mutants caught, all and control            28/30, 18/20    28/30, 18/20
rtl compare points on random cycles        10              440
verdict                                    PASS (2)        PASS
=========================================  ==============  ==============

(1) ``make routed-timing`` on the flow's extraction. (2) With the
utilization miss listed in ``signoff/pending``.

The setup margin is 8 ps below release 1.0's and stays in the accumulate
loop, whose logic is unchanged; the lane that binds moved from 0 to 1. Hold
is 8 ps better. The worst IR drop (1.47 to 1.92 mV) and sign-off's clock
skew (0.286 to 0.388 ns) rose; both stay far within their bars, and their
causes were not analysed.

The worst paths of each mode and corner in run P are given below (ns).
Shift-mode setup includes the scan outputs (+20.117 ns at slow, to
``scan_out[0]``).

=====  ======  =======  ======================================  =======  ======================================
Mode   Corner  Setup    Setup path                              Hold     Hold path
=====  ======  =======  ======================================  =======  ======================================
func   slow    +0.111   ``u_acc_file/loop_read[24]`` to         +0.267   ``u_feed_path/applied_gain[37]`` to
                        ``gen_entry[1].stored_q[14]``                    ``gen_entry[3].stored_q[15]`` (scan)
func   typ     +1.891   ``m_axis_feed_tready`` to               +0.147   as func, slow
                        ``u_feed_out/output_data[10]``
func   fast    +2.599   ``m_axis_feed_tready`` to               +0.082   as func, slow
                        ``u_feed_out/output_data[9]``
shift  slow    +20.383  ``s_axis_beam_tvalid`` to               +0.267   as func, slow
                        ``u_beam_in/load_bank[10]``
shift  typ     +21.695  as shift, slow                          +0.147   as func, slow
shift  fast    +22.334  ``ahb_hready`` to                       +0.082   as func, slow
                        ``u_ahb/data_address[3]``
=====  ======  =======  ======================================  =======  ======================================

6. Function
===========

The testbench and the reference model are the locked files of release 1.0
and were not changed (``signoff lock``: LOCK PASS). In run P the bench's
eleven runs pass on the RTL (20 cycles per instant, 20 under the
backpressure budget, 4 bus writes per instant). Coverage is 99.6% of lines
and 99.3% of branches, and the mutant bars pass at 28 of 30 and 18 of 20,
with the same four survivors as release 1.0 (8, 31, 91, 110). The
synthesized netlist is compared with the RTL by sign-off's ``rtl`` check,
and the routed netlist with the synthesized one by ``equiv``. Gate-level
simulation passes on both netlists from four starting states, and the
four-state reset check passes on both netlists.

The ``rtl`` check is not a full proof on the Booth netlist. In runs O and
P, 440 of its 16,847 compare points rested on 20,000 random cycles instead
of a proof. They are every product register of the twelve lane multipliers
(``partial_ii`` to ``partial_qq``, 240 points) and of the feed path's
multipliers (``partial_*``, ``square_*``, ``shaped_gain_*``, ``scaled_*``,
200 points). In release 1.0 (run M) it was 10 points, all in the feed
path's ``square_*`` and ``scaled_*``. The SAT proof does not settle a
radix-4 Booth tree against the RTL's product. These registers are checked
by simulation only: the check's random cycles, and the bench's eleven runs
on both netlists from four starting states in ``gatesim``, bit-exact
against the reference model. No exhaustive or formal check of the Booth
multipliers was written, and the item is listed as open.

7. Not Checked
==============

The Brent-Kung variant was not placed, so its effect on the accumulate loop
is reasoned, not measured. The reset and enable figure of the area report is
an estimate. The ECO's repair after a buffer insertion runs without
parasitics for the split nets, so its hold estimate can be high; the fresh
extraction and sign-off judge the result. Signal electromigration, noise
and ATPG coverage were not checked.
