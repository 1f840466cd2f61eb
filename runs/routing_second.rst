.. ===========================================================================
.. routing_second.rst: runs G and H, closing the accumulate loop
.. ===========================================================================

==============================================
Runs G and H: Closing the Accumulate Loop
==============================================

1. Cause
========

Run F missed setup at the slow corner by 0.591 ns in the accumulate loop,
although the flow's own estimate after global routing had the loop met. The
flow repaired on the platform's nominal wire RC, while sign-off extracts the
slow corner at maximum RC. The loop's read-select nets each fan out to 36
gates spread over the file's height (about 860 um), so they are among the
longest nets of the design, and they were left with weak drivers.

2. Run G: Region for the File (not kept)
========================================

Run G placed the file's 7,497 cells inside a 420 x 420 um region in the
centre of the core, from the placed database of the tie-net fix. The placer
treated the region as its own group and filled it to its limit::

    [INFO GPL-1002] Placed Cell Area            127412.2676
    [INFO GPL-1003] Available Free Area         129619.3248
    [INFO GPL-1004] Minimum Feasible Density        0.9600 (cell_area / free_area)

The placed loop slack fell from +0.533 ns to -0.483 ns, because the
crowded cells were kept small and far from the buffers that the repair
added. The file already spans about 320 x 860 um without a region, and a
square region large enough for a usable density would shorten its longest
loop path by only about 5%. The file therefore stays without a region.

3. Run H: Corner RC, Margins and an ECO Stage
=============================================

Run H took the flow of commit 9c3402a from synthesis to GDS. Every stage
scales its wire RC by corner (1.11 at slow, 0.89 at fast) and repairs setup
to a 0.15 ns margin. A new stage after detailed routing extracts the
routed design with the platform's RCX rules, repairs setup and hold on
those parasitics, and routes again. The ECO stage took three attempts.

* The first read back the routed wires and stopped on the router's own
  wires at macro and block pins::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(953.76, 1054.54) end=(953.28, 1054.62), layer Metal3 on net u_feed_path/u_table_ram/net17919

* The second routed every signal net again. Its slew and fanout repair,
  blind to the new nets' wires (EST-0027), split a loop read-select net,
  whose antenna diode counted as its ninth load, with a ``sg13g2_buf_1``.
  That buffer drove 226 fF once routed::

      8    0.226    1.421    1.244    4.778 ^ u_acc_file/fanout21124/X (sg13g2_buf_1)
                                      -0.596   slack (VIOLATED)

* The third repaired setup and hold only and routed every net again. Three
  resized cells and two hold buffers closed the loop.

The figures of each stage are given below (ns, slow corner setup and fast
corner hold, flow estimate unless marked).

=============================  ========  ========  ========  ========  =====
Stage                          WNS       TNS       Hold      Overflow  DRC
=============================  ========  ========  ========  ========  =====
Clock tree                     +0.023    0.000     +0.081    --        --
Global route, after antennas   -0.321    -4.062    +0.033    0         --
Detailed route, extracted      -0.078    -0.078    +0.028    --        0
ECO 2, extracted               -0.596    -26.88    +0.079    --        0
ECO 2, sign-off                -0.626    -30.46    +0.080    --        0
ECO 3, extracted               +0.139    0.000     +0.052    --        0
ECO 3, sign-off                +0.109    0.000     +0.076    --        0
=============================  ========  ========  ========  ========  =====

The full sign-off run on the second attempt's layout passed DRC, LVS,
equivalence, gatesim on both netlists, structure, crossings, antennas,
parasitics, IR drop (0.13%), clocks and power (67.4 mW). The sign-off run on
the third attempt's layout was limited to slack, electrical, antenna,
parasitics, clocks, routing and placement. Setup and hold passed in both
modes at every corner.

4. Remaining Failure
====================

Both layouts miss the slew limit on the predistortion table's write data
pins, worst 1.032 ns against 0.595 ns (``A_DIN[37]``, third attempt), and
one weight-list capture register drives 338 fF against 300 fF::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[37] 1.032 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[0].u_lane/u_weight_ram/rdata[30]$_DFFE_PP_/Q 338.3 fF (at most 300)

No stage after placement repaired slew. The global-route stage now repairs
slew and capacitance with a 20% margin before timing repair, and the ECO
stage routes again only the changed nets and the nets at macro and block
pins. Both changes are first run in the release run from a clean checkout.
