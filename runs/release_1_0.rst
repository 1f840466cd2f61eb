.. ===========================================================================
.. release_1_0.rst: runs K, L and M, closure and release 1.0
.. ===========================================================================

=========================================
Runs K, L and M: Closure and Release 1.0
=========================================

1. Run K
========

Run K took the RTL of commit 0680622 (review findings R18 and R19 fixed)
through detailed routing with run J's flow. Global routing had no overflow
and detailed routing no violation. On its routed database, extracted in a
session of its own, the reset check of SRAM pins with clear-to-Q arcs
enabled found no path from the core reset synchronizer to any SRAM pin at
either corner, where run J's database had failed::

    run J  FAIL  setup slack -3.200 ns at u_power_monitor/u_power_ram/u_macro/B_MEN, from u_core_reset_sync/stage[1]$_DFF_P_/Q
    run K  PASS  setup slack 1.992 ns at u_feed_path/u_table_ram/gen_512x64.u_macro/A_ADDR[4], from u_feed_path/square_q[3]$_SDFF_PP0_/Q
    run K  PASS  hold slack 0.247 ns at gen_lane[2].u_lane/u_weight_ram/gen_256x32.u_macro/A_DIN[3], from u_regs/lane_bus_wdata[3]$_SDFFE_PN0P_/Q

With the power feed tag cleared by the core reset again (the check's
bad-input case), the check failed on B_MEN of the power sums. The first
version of the check passed a clear-to-Q path that happened to meet setup
(-0.035 ns on that case was a near miss), so the check now fails on any path
from the synchronizer to an SRAM pin, whatever its slack.

2. Run L
========

Run L used the flow of commit 9070f7f, with a buffer beside every SRAM input
on a shared net (slew_pin_buffers.rst) and the incremental ECO
(eco_incremental.rst), from placement on in the working build folder. The
ECO repaired 67 setup endpoints from -0.023 ns to +0.147 ns with nine
resized cells, added seven hold buffers and routed 45 changed nets again
with no router violation; 34 antenna diodes followed in its antenna rounds.
Its fresh extraction agreed with its estimate::

    corner check    estimate  extracted difference
    slow   max        0.1467     0.1461    -0.0006  ok
    slow   min        0.2910     0.2900    -0.0010  ok
    fast   max        2.5847     2.5845    -0.0002  ok
    fast   min        0.0800     0.0696    -0.0104  over 0.005

Sign-off ended in SIGNOFF OPEN with 29 checks passed and only the record
open. Of the own checks, the floorplan check failed on the starting
utilization (54.1% in the frozen outline against 53% within one point),
because the 12-beat output buffer added 25,700 um2 of cells after RTL
freeze. The outline is held by the specification's die-area goal, so the
item is listed in ``signoff/pending`` and the check passes only on listed
failures. Every other own check passed.

3. Run M, Release 1.0
=====================

Run M is the release run. Commit 9070f7f was cloned into a fresh folder
with an empty build folder, and ``make signoff VIEWS_RUN_NAME=M`` rebuilt
every stage to GDS, the views and the full sign-off run, then the own
checks. It took 90 minutes on 8 threads, while run L's sign-off shared the
machine. Every figure equals run L's, since the synthesized netlist is the
same byte for byte and the thread count is fixed. The sign-off command
ended in SIGNOFF OPEN::

    figures: bench_instant_cycles=20 bench_backpressure_instant_cycles=20 bench_writes_per_instant=4 synth_cells=59472 die_area_um2=2.1269e+06 core_area_um2=2.064e+06 cell_area_um2=9.3069e+05 wire_length_um=3.1909e+06 power_mw=69.366 period_ns=8.333 setup_slack_ns=0.11908 hold_slack_ns=0.074072 timed_endpoints=26263 exceptions=16 excepted_endpoints=372 max_delays_ns=68.333
    SIGNOFF OPEN tbf (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults

The lock was not applicable in the clone, which has no copy of the locked
limits beside it; the working checkout compares them (LOCK PASS). The only
open item was the record, since ``runs/signoff.csv`` did not exist yet. Of
the own checks, the floorplan check failed on the starting utilization, as
in run L, so ``make signoff`` exited with an error.

The pending list then gained the utilization row and lost the record row,
and the own checks were run again on run M's build at commit 646d27b
(``make -k`` with every own check): all passed, the floorplan check on its
listed miss::

    listed miss (floorplan-utilization): utilization: 54.1% at the start (plan 53% within 1 point)
    PASS  scan shift: 769 cycles, 5204 scan flip-flops, 0 failing checks
    PASS  setup slack 1.932 ns at u_feed_path/u_table_ram/gen_512x64.u_macro/A_ADDR[3], from u_feed_path/square_i[3]$_SDFF_PP0_/Q
    PASS  hold slack 0.069 ns at gen_lane[1].u_lane/u_weight_ram/gen_256x32.u_macro/A_DIN[25], from u_regs/lane_bus_wdata[25]$_SDFFE_PN0P_/Q
    XCHECK PASS: no control output unknown after reset in build/flow/6_final.v

Each bad-input case failed as required (floorplan, scan chain cut, loop
parasitics, reset clear, four-state self-test on both netlists, three view
cases). ``signoff run --record`` on the same build wrote
``runs/signoff.csv`` and ended in SIGNOFF PASS with 28 checks passed.

``runs/signoff.csv`` was committed at 6e2fb8a, and
``signoff run signoff/tbf.toml --release`` on run M's build, in the clone
updated to that commit with the locked limits beside it, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore signed off by the sign-off command, with one own
target missed and listed (the starting utilization). The hand-off views
were written by run M into its ``build/views`` and pass ``make test-views``.

4. Worst Paths
==============

The worst slack of each mode and corner in run M is given below (ns), with
the end points of the worst path.

=====  ======  =======  ======================================  =======  ======================================
Mode   Corner  Setup    Setup path                              Hold     Hold path
=====  ======  =======  ======================================  =======  ======================================
func   slow    +0.119   ``u_acc_file/loop_read[46]`` to         +0.290   ``u_power_monitor/write_sum[30]`` to
                        ``gen_entry[15].stored_i[17]``                   power-sum ``A_DIN[30]``
func   typ     +1.753   ``m_axis_feed_tready`` to               +0.172   ``gen_entry[11].stored_q[13]`` to
                        ``u_feed_out/output_data[92]``                   ``gen_entry[12].stored_q[13]`` (scan)
func   fast    +2.519   ``m_axis_feed_tready`` to               +0.074   ``gen_entry[0].stored_i[3]`` to
                        ``u_feed_out/output_data[92]``                   ``gen_entry[15].stored_i[3]`` (scan)
shift  slow    +20.269  ``m_axis_feed_tready`` to               +0.290   as func, slow
                        ``u_feed_out/output_data[92]``
shift  typ     +21.620  as shift, slow                          +0.172   as func, typ
shift  fast    +22.386  as shift, slow                          +0.074   as func, fast
=====  ======  =======  ======================================  =======  ======================================

The accumulate loop still carries the setup margin of the block. The worst
hold paths are scan connections inside the accumulator file and the
power-sum write data.

5. Figures
==========

The figures of run J, the last run before this work, and of run M are
given below.

====================================  ============  ============
Figure                                Run J         Run M
====================================  ============  ============
setup slack, func slow (ns)           +0.108        +0.119
hold slack, fast (ns)                 +0.070        +0.074
slew misses, slow                     2             0
placed cells                          63,411        66,145
cell area (um2)                       896,589       930,689
starting utilization                  52.9%         54.1%
routed utilization                    62.6%         64.2%
IR drop                               0.13%         0.12%
power, workload activity (mW)         67.4          69.4
clk_core latency, skew (ns)           1.97, 0.29    1.94, 0.29
loop slack, lanes 0, 1, 2 (ns)        +0.187,       +0.146,
                                      +0.134,       +0.184,
                                      +0.370        +0.256
accumulator file area (um2)           117,236       118,453
SRAM pins from the core reset         -3.200 ns     no path
backpressure cycles per instant       --            20.0
verdict                               OPEN          PASS
====================================  ============  ============

6. Not Checked
==============

The ECO's fast-corner hold estimate was 10 ps above its fresh extraction in
runs L and M, which its report marks. Signal electromigration, noise and
ATPG coverage were not checked. The power sums are not read back after the
bench's core resets, since the reset runs do not enable the monitor.
