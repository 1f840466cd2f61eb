.. ===========================================================================
.. integration.rst: notes for chip integration of tbf
.. ===========================================================================

=========================
tbf Integration Notes
=========================

1. Block
========

``tbf`` is a flat hard block of 1,155.36 x 1,840.86 um (the outline fixed at
RTL freeze) with five IHP SG13G2 SRAM macros inside. Eight instances
serve the chip's 128 feeds. The ports and registers are given in the tbf
Interface Description, and the function in the tbf Specification.

2. Views
========

``make views`` writes the hand-off views from the final routed database into
``build/views``, and ``make test-views`` checks that the LEF and both Liberty
files list exactly the netlist's ports. The views are listed below.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``tbf.gds``            the routed layout with fill, streamed from the final DEF
``tbf.lef``            abstract with the pins, the TopMetal1 supply straps as
                       ``VDD`` and ``VSS`` pins, and the whole outline obstructed
                       on Metal1 to TopMetal1
``tbf_slow.lib``       timing model at 1.08 V, 125 C, functional mode
``tbf_fast.lib``       timing model at 1.32 V, -40 C, functional mode
``tbf.v``              scan-inserted netlist without fill cells
``tbf_slow.spef``      extracted parasitics at maximum RC
``tbf_fast.spef``      extracted parasitics at minimum RC
``tbf_func.sdc``       functional constraints
``tbf_shift.sdc``      scan shift constraints
=====================  ==========================================================

Each timing model is written in its own session with only its corner
loaded, and without the SDC's input driving cell, which would otherwise be
counted into every arc. The models cover the functional mode only. Both SDCs
source the sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``),
so the chip's flow must provide it or a resolved copy. The chip routes over
the block on TopMetal2 only.

3. Pins and Neighbours
======================

The channelizer and the feed framer both abut the north edge, so both streams
leave the block there in those neighbours' pin order: beam input in the west
half with ``s_axis_beam_tdata[0]`` at the west end, feed output in the east
half with ``m_axis_feed_tdata[0]`` at the east end, both on Metal4. The bus,
clocks, resets and scan pins are on the west edge on Metal3. Signals use
Metal1 to Metal5. TopMetal2 is left to the chip.

The feed output keeps 6 Msps only while the feed framer holds
``m_axis_feed_tready`` high. The output buffer holds exactly the ten beats
that the start rule needs at that rate, so every cycle in which tready is low
while a beat waits can delay the next instant start by a cycle, which is
never recovered. With one low cycle per instant the rate falls to one
instant in 20.5 cycles.

4. Clocks and Resets
====================

``clk_core`` (120 MHz) and ``clk_fabric`` (50 MHz) are asynchronous. The
block's port budgets count from the mean clock arrival at its port registers,
so the chip should balance its own registers at the ports to that arrival.
Each reset must be held low for at least 100 ns with both clocks running. The
AHB-Lite master must start no transfer before the second rising edge of
``clk_fabric`` after ``rst_fabric_n`` rises. A core reset alone keeps the
weight lists and the table, so software need not reload them.

5. Load Rates
=============

While both streams run at full rate, each SRAM accepts four bus accesses per
instant, so a full 512-word table (1,024 bus writes) loads in 256 instants
(43 us), and one lane's 256-word weight list in 64 instants. With the
streams stopped, every cycle is free and the write queue limits the rate to
one write per bus transfer.

6. Power
========

The block's supply pins are its vertical TopMetal1 straps. The chip's
TopMetal2 straps must cross them, and the block's IR-drop analysis feeds the
grid at those crossings. The limit of 2% per rail is the block's share, and
the chip's own drop adds to it.
