==========================================
Placement Runs: SRAM Capture Registers
==========================================

1. Runs
=======

Four flow runs were made on the full RTL (``LANES = 3``), each from
synthesis through detailed placement, with the ``func`` constraints at the
slow corner (1.08 V, 125 C), scan flip-flops, clock gates, 5% OCV derates and
the specification's uncertainty. Clocks are ideal at this stage, so the hold
figures only show the input paths that the clock tree will move, and nothing
was routed. The table below gives the figures of each run.

===  =================  ==================  ========  =======  =========  ========  =====  ==========
Run  RTL                Stage reached       WNS (ns)  TNS      Hold (ns)  Overflow  DRC    Area (um2)
===  =================  ==================  ========  =======  =========  ========  =====  ==========
A    first complete     detailed placement  0.000     0.000    -0.380     --        --     819,209
B    first complete     detailed placement  -0.408    -9.549   -0.431     --        --     817,886
C    revised            detailed placement  0.000     0.000    -0.541     --        --     814,067
D    revised            detailed placement  0.000     0.000    -0.541     0.0997    --     814,067
===  =================  ==================  ========  =======  =========  ========  =====  ==========

Area is the placed standard-cell area without the SRAMs. Overflow is the
global placer's final overflow, which was kept for run D only. DRC was not
run, since no run was routed. Run D has 58,960 placed cells (57,258 in the
synthesized netlist, 3,951 of them ABC buffers) on a core of
1,135.20 x 1,818.18 um, at 52.9% starting and 59% placed utilization.

2. Table Read Path
==================

In run A the worst path was the predistortion table read, with 4 ps of
slack::

    6.829  ^ u_feed_path/u_table_ram/gen_512x64.u_macro/A_DOUT[17]
    7.088  ^ u_feed_path/u_table_ram/wire19478/X (sg13g2_buf_4)
    7.364  ^ u_feed_path/u_table_ram/wire19477/X (sg13g2_buf_4)
    7.736  ^ u_feed_path/u_table_ram/rdata[17]$_DFFE_PP_/D
    0.004    slack (MET)

The two wire buffers showed that the capture registers were far from their
pins. The median register stood 473 um from its ``A_DOUT`` pin and the worst
946 um, because the global placer pulled them towards the interpolation
logic that reads them. The floorplan plan requires each capture register at
its own pin.

The fix places every register that an SRAM data output feeds on the row of
its pin, just outside the pin-edge keep-out, and holds it there during
global placement (192 registers, runs B and C). Run C showed that this
alone was not enough for the table: the two NAND gates of the register's
load enable were still free, and one of them was placed 300 um from its pin,
below the table. Run D therefore also moves those gates to their register
after global placement, before legalization.

The SRAM read slack of runs C and D is compared below.

==================================  ==========  ==========
SRAM                                Run C (ns)  Run D (ns)
==================================  ==========  ==========
Predistortion table                 0.085       0.638
Weight lists, worst lane            --          2.137
Power sums                          --          1.983
==================================  ==========  ==========

3. Bus Arbiter Path
===================

Run B, on the first complete RTL, failed on 71 endpoints of the power
monitor's gain registers, worst at -0.408 ns. The path starts at a feed path
register, decodes the power monitor's port use, passes the register file's
SRAM arbiter and returns to the power monitor, 25 cells deep across three
units. In run B the power monitor's cells centre 360 um east of the register
file's, and the path crosses that distance twice. In the revised RTL the same arbiter structure is the worst path of
run D (feed path to ``u_regs/access_address``, 27 cells, +0.212 ns). No
placement change was made for it, because a register between the monitor's
port decode and the arbiter removes it. The clock tree and routing will take
part of its margin.

4. Accumulate Loop
==================

The worst accumulate-loop slack of each lane in run D is given below. A
lane's loop is traced through the logic that only its own product registers
reach, since the adders are not a module of their own.

======  ==========
Lane    Slack (ns)
======  ==========
0       1.144
1       1.204
2       1.194
======  ==========

The accumulator file (``u_acc_file``) has 115,125 um2 of cells in run D.

5. Not Checked
==============

Clock tree, routing, parasitic extraction, hold, the fast corner and the
``shift`` mode timing were not run. Scan chains are not stitched yet, so
9,956 scan pins have no driver and were excluded from the constraint check.
The SRAM figures rest on the kit's Liberty models at the slow corner.
``signoff run --early`` on run D's database and the ``crossings`` check on
its netlist passed.
