===============================================
Routing Run F: First Routed Design and Sign-off
===============================================

1. Run
======

Run F took the design of run E3 (Scan Runs) through global routing, antenna
repair, detailed routing, fill and GDS, and then through the full sign-off
run in both modes at every corner. The IR analysis fed each supply where the
chip's TopMetal2 straps (east to west, 100 um pitch, VDD at 25 um and VSS at
75 um) cross the block's TopMetal1 straps, with the activity of the bench
run ``test=workload``. The verdict was SIGNOFF FAIL.

The figures of each stage are given below.

==================  =========  =========  =========  ========  =====  ==========
Stage               WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
==================  =========  =========  =========  ========  =====  ==========
Clock tree          +0.074     0.000      +0.063     --        --     878,755
Global route        -0.169     -2.699     +0.080     0         --     901,965
Sign-off (routed)   -0.591     -22.52     +0.003     --        0      901,965
==================  =========  =========  =========  ========  =====  ==========

Flow figures use the flow's RC estimates with ``scan_en`` free. Sign-off
figures are from extracted parasitics, setup at the slow corner of ``func``
and hold at the fast corner of ``shift``. Global routing used 62% of
Metal2, 42% of Metal3, 35% of Metal4 and 8% of Metal5 with no overflow.
Detailed routing went from 19,647 violations after the first iteration to
none after the eighth, in 32 minutes on 8 threads.

2. Sign-off Failures
====================

Every failing check is listed below with a line of its report.

* parasitics: ``1 of 61543 loaded nets have no or partial parasitics
  (unrouted or open?): u_power_monitor/u_power_ram/_105_``
* electrical: ``slew/func/slow_1p08V_125C: 4167 pins over; worst
  u_power_monitor/u_power_ram/u_macro/A_BIST_BM[0] 32.5 ns (at most 0.5952)``
* antenna: ``16 nets break an antenna rule: power_bus_rdata[15] on Metal3
  at u_power_monitor/u_power_ram/rdata[14]$_DFFE_PP_/SCD (ratio 319.46, at
  most 200.00)``
* slack: ``setup/func/slow_1p08V_125C: -0.59122 ns,
  u_acc_file/loop_read[20]$_DFF_PN0_/Q to
  u_acc_file/gen_entry[8].stored_i[16]$_DFF_PN0_/D; 121 of 10290 endpoints
  miss, by 22.52 ns in all``
* structure: ``1 unread inputs not listed under [[allow]]: ahb_htrans[0]``
* crossings: ``other/rst_core_n: matches no crossing``
* gatesim: ``synth/test=workload: fails from seed1, ones: MISMATCH
  [workload] t=13.5 ns: unexpected output beat``, on both netlists
* record: ``runs/signoff.csv has no row for tbf``

3. Diagnosis
============

The first three failures come from one net. Synthesis left a single tie
cell on every tied pin of the power-sum SRAM wrapper (``B_DIN``, the BIST
inputs), so one net ran along the macro's pin edge. Antenna repair then
added 3,868 diodes in its first round, nearly all on that net, which ended
with 4,061 pins. Its extracted parasitics are incomplete and its slew is
about 30 ns. The floorplan stages had not run ``repair_tie_fanout``. The
global placement stage now runs it for both tie cells before placement. In
a session on the grid database it gave 1,154 tie cells, each with one load.
That change has not yet been through routing.

The setup miss is the accumulate loop. The launching register
``u_acc_file/loop_read[20]`` (``sg13g2_sdfrbpq_1``) drives 200 fF with a
1.26 ns slew, and the inverter after it 160 fF with a 1.04 ns slew::

     8  200.1226    1.2598    1.1879    3.2617 ^ u_acc_file/loop_read[20]$_DFF_PN0_/Q
     4  159.6483    1.0418    1.4564    4.7181 v u_acc_file/_08787_/Y (sg13g2_inv_1)
    ...
                                      -0.5912   slack (VIOLATED)

The tree stage shows the cause. The 36 flip-flops of one accumulator entry
(``entry_clk[9]``) span 190 x 737 um, so the read multiplexer's inputs and
the write data cross most of the core's height inside the loop. The flow's
estimate after global routing put the worst path in the feed path at
-0.169 ns, so the loop's wires were underestimated there. The loop needs
the file's entries kept together (a region for ``u_acc_file``) or a
post-route repair on extracted parasitics.

The remaining 15 antenna nets are long Metal3 runs into scan inputs. The
structure, crossings and gatesim failures are outside the layout. The
gatesim failure shows on the synthesized netlist as well. The shift-mode
reset entry in the configuration, which caused the crossings failure, has
been removed, since sign-off does not search the shift mode, and
``ahb_htrans[0]`` is now listed under ``[[allow]]``. Neither change has been
run again.

4. Passed and Not Run
=====================

DRC (main and extra rules), LVS, routing, grid, IR drop (0.11%, 1.3 mV),
placement, macros, clocks, equivalence, RTL comparison and power (67.2 mW)
passed. Hold passed at every corner, worst +0.003 ns (``shift``, fast).
The scan shift simulation passed on the routed netlist with all eight
chains at their designed lengths (7 x 672 and 274), and failed as required
on the copy with chain 3 cut. The record check needs a run with
``--record``, which was not made because the design does not pass.

5. Worst Paths by Mode and Corner
=================================

The worst slack of each mode and corner from the sign-off run is given
below (ns). The setup figure of ``func`` at the slow corner is the
accumulate-loop path of section 3. The worst hold paths are a bus write
into the weight SRAM of lane 2 (``u_regs/lane_bus_wdata[8]`` to its
``A_DIN``) in ``shift`` and a fabric reset path into
``u_ahb/ahb_hrdata[23]`` in ``func``.

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   slow        -0.591      +0.108
func   typical     +1.781      +0.033
func   fast        +2.576      +0.003
shift  slow        +19.979     +0.108
shift  typical     +21.536     +0.033
shift  fast        +22.326     +0.003
=====  ==========  ==========  ==========

The clock report of the routed database (``make clock-report``) gave a
``clk_core`` insertion delay of 1.53 ns mean and 0.20 ns skew over 4,704
register pins at the slow corner, and 0.67 ns and 0.09 ns at the fast one.
Sign-off measured 1.93 ns latency and 0.30 ns skew with its own derates.
The report shows no skew for ``clk_fabric`` (274 pins at 0.477 ns), which
has not been checked against the tree.
