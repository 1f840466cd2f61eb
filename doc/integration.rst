.. ===========================================================================
.. integration.rst: notes for chip integration of tbf
.. ===========================================================================

=========================
tbf Integration Notes
=========================

1. Block
========

``tbf`` is a flat hard block of 1,155.36 x 1,840.86 um (run D of the
placement record) with five IHP SG13G2 SRAM macros inside. Eight instances
serve the chip's 128 feeds. The ports and registers are given in the tbf
Interface Description, and the function in the tbf Specification.

2. Views
========

The hand-off views are listed below. Only the RTL, the constraints and the
placed database exist at this revision; the others follow from the routed
database.

=================  ==============================  =========================
View               Source                          Status
=================  ==============================  =========================
RTL                ``rtl/``                        complete
SDC                ``constraints/tbf_func.sdc``,   complete
                   ``constraints/tbf_shift.sdc``
scan netlist       routed database                 not built
GDS, LEF           routed database                 not built
Liberty            routed database, slow and fast  not built
SPEF               routed database                 not built
=================  ==============================  =========================

3. Pins and Neighbours
======================

The channelizer and the feed framer both abut the north edge, so both streams
leave the block there in those neighbours' pin order: beam input in the west
half with ``s_axis_beam_tdata[0]`` at the west end, feed output in the east
half with ``m_axis_feed_tdata[0]`` at the east end, both on Metal4. The bus,
clocks, resets and scan pins are on the west edge on Metal3. Signals use
Metal1 to Metal5. TopMetal2 is left to the chip.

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
