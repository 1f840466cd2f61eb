==========================================
Scan Runs: Chain Outputs and Scan Enable
==========================================

1. Runs
=======

Three runs were made from synthesis through the clock tree stage with the
full RTL (``LANES = 3``). Chains are stitched by location after global
placement. Every run gave eight chains, seven of 672 flip-flops on
``clk_core`` and one of 274 on ``clk_fabric`` (4,978 scan flip-flops).

====  ===========================  ==========  =========  =========  ==========================
Run   Change                       Scan shift  WNS (ns)   Hold (ns)  Scan enable loads per net
====  ===========================  ==========  =========  =========  ==========================
E1    first stitching              fails 7/8   --         --         4,994
E2    own output nets              passes      -65.670    -0.631     4,994
E3    scan enable tree             passes      +0.074     +0.063     at most 8
====  ===========================  ==========  =========  =========  ==========================

Slack is taken after the clock tree, with propagated clocks, ``scan_en``
left free, at the slow corner for setup and the fast corner for hold. Runs
E1 and E2 were stopped before timing repair.

2. Chain Outputs
================

The scan shift simulation of run E1 (on the placed netlist) passed chain 7
and lost the pattern on chains 0 to 6. Every ``scan_out`` bit showed the
same value in every cycle::

    699 11111111
    700 00000000

Synthesis had left all eight ``scan_out`` ports on one net, driven by one
tie cell. The stitching script connected each chain's output buffer to the
port's net, so the eight buffers drove one net. Each ``scan_out`` port now
gets a net of its own before its buffer is connected, and tie cells left
without loads are removed. The simulation of run E2 measured every chain at
its designed length.

3. Scan Enable
==============

The first tree stage of run E2 reported a setup slack of -65.670 ns on the
scan enable::

    4994   31.787   41.014   59.341   64.873 ^ scan_en (in)
                  91.011    0.000   64.873 ^ u_feed_out/queue[687]$_DFFE_PN0P_/SCE

The functional constraints hold ``scan_en`` at 0, and ``repair_design``
skips a net under case analysis. The shift constraints hold it at 1, so
neither mode ever timed the net, but its fanout, slew and capacitance break
the kit's limits. The stitching stage now places a buffer at the
``scan_en`` pin, and the detailed placement stage frees ``scan_en`` for one
``repair_design``, which inserted 893 buffers in the one net. Freeing it in
the stitching stage itself had no effect there, so the repair runs in the
next stage. From the clock tree on, the flow keeps ``scan_en`` free so that
the shift paths get hold repair, and the worst setup path of run E3 is a
scan enable path with 0.074 ns of slack.

4. Not Checked
==============

The scan shift simulation runs without delays (cells from the Liberty
functions, with a clock gate model written for the test), so it proves the
chain order and lengths but not shift timing, which the ``shift`` mode of
the sign-off run covers.
