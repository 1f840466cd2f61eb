.. ===========================================================================
.. release_runs.rst: runs I and J, make signoff from a clean checkout
.. ===========================================================================

=============================================
Runs I and J: make signoff from a Clean Clone
=============================================

1. Run I
========

Run I was ``make signoff`` in a fresh clone of commit 1680820 with an empty
build folder. It took 75 minutes on 8 threads: every stage to GDS, the
views, the full sign-off run and the own checks. The global-route stage's
new slew repair buffered 20 nets (17 slew and 3 capacitance misses),
global routing had no overflow, and detailed routing ended with no
violations. The ECO repaired the extracted loop from -0.111 ns to +0.05 ns
and routed every signal net again, after which the loop read +0.028 ns in
the flow's extraction and -0.004 ns at sign-off. The verdict was SIGNOFF
FAIL on two misses::

    fail setup/func/slow_1p08V_125C: -0.003818 ns (at least 0), u_acc_file/loop_read[34]$_DFF_PN0_/Q to u_acc_file/gen_entry[12].stored_i[17]$_DFF_PN0_/D; 1 of 10290 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[0] 0.5961 ns (at most 0.5952)

Every other check passed, among them DRC, LVS, equivalence, gatesim on both
netlists, antennas, crossings, hold (+0.070 ns), IR drop (0.13%), clocks
(skew 0.29 ns, latency 1.97 ns) and power (67.4 mW). The own checks passed
as well: floorplan, scan shift through all eight chains and its cut-chain
case, clock report, routed loop slack (lanes +0.028, +0.089 and +0.383 ns),
four-state netlist check and the views.

2. Fix
======

Both misses came after the ECO's last repair, when every net was routed
again. The extracted loop moved by 0.13 ns between the ECO's repair and the
final layout in run I, and by 0.03 to 0.05 ns in run H. The ECO's setup
margin was raised from 0.05 to 0.15 ns, and the ECO now sizes up the driver
of every pin over the slew or capacitance limit. On run H's final database
that cleared all nine misses by one drive step each.

3. Run J
========

Run J is ``make signoff`` at commit 7781079 in a clone that holds run I's
build folder. The content stamps of every stage through detailed routing
matched, so only the ECO and the later stages ran again. The ECO repaired
74 endpoints within its margin with six resized cells, from -0.111 ns to
+0.159 ns, and added six hold buffers.
The run took 46 minutes and ended in SIGNOFF OPEN: 27 checks passed, and
the only misses are the electrical row and the record row of the pending
list. Setup and hold passed in both modes at every corner. The worst slack
of each mode and corner is given below (ns).

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   slow        +0.108      +0.305
func   typical     +1.826      +0.170
func   fast        +2.587      +0.070
shift  slow        +20.346     +0.305
shift  typical     +21.693     +0.170
shift  fast        +22.454     +0.070
=====  ==========  ==========  ==========

The worst setup path is the accumulate loop of lane 1
(``u_acc_file/loop_read[24]`` to ``gen_entry[9].stored_q[14]``). The worst
hold path in both modes is a scan connection from
``u_acc_file/gen_entry[5].stored_i[2]`` to
``gen_lane[1].u_lane/partial_iq[8]``. The flow's routed timing report gave
loop slacks of +0.187, +0.134 and +0.370 ns for lanes 0 to 2 and a file
area of 117,236 um2. All own checks passed, and each bad-input case failed
as required.

The remaining miss is the slew of two table data pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[0] 0.6228 ns (at most 0.5952), u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[32] 0.6057 ns (at most 0.5952)

Both pins were within the limit in the ECO's extraction of the detailed
route, so its driver sizing did not touch them, and they went over when
every net was routed again. The next fix is a slew margin in the ECO's
sizing, or a second ECO round that routes no net again. Neither has been
run.

4. Figures
==========

The figures of both runs are given below.

====================================  ============  ============
Figure                                Run I         Run J
====================================  ============  ============
setup slack, func slow (ns)           -0.004        +0.108
hold slack, fast (ns)                 +0.070        +0.070
slew misses, slow                     1             2
placed cells                          63,412        63,411
cell area (um2)                       896,588       896,589
IR drop                               0.13%         0.13%
power, workload activity (mW)         67.4          67.4
clk_core latency, skew (ns)           1.97, 0.29    1.97, 0.29
verdict                               FAIL          OPEN
====================================  ============  ============
