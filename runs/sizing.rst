.. ===========================================================================
.. sizing.rst: choice of LANES from measured cell counts
.. ===========================================================================

==============================
Sizing Record: Number of Lanes
==============================

1. Measurements
===============

The full RTL was synthesized by the project's ORFS configuration
(``flow/config.mk``, ABC_AREA = 1, hierarchy kept) at ``LANES`` = 2, 3 and 4,
the last two by ``VERILOG_TOP_PARAMS``, on the RTL of commit 0c4f17e. Only
``LANES = 3`` was placed (run D of the placement record). The counts are
given below. Placed counts for 2 and 4 lanes are estimates, scaled from the
synthesized count without ABC's buffers by the ratio that ``LANES = 3``
showed (58,960 placed over 53,307, 1.106).

=====  ===========  ===========  ===============  ================  =====
LANES  Synthesized  ABC buffers  Without buffers  Placed            SRAMs
=====  ===========  ===========  ===============  ================  =====
2      48,662       3,143        45,519           about 50,300      4
3      57,258       3,951        53,307           58,960 (run D)    5
4      65,175       4,601        60,574           about 67,000      6
=====  ===========  ===========  ===============  ================  =====

The synthesized cells of ``LANES = 3`` are divided among the units as below
(cells include each unit's wrappers; ABC buffers are counted where they lie).

=======================  ======  ============
Unit                     Cells   Area (um2)
=======================  ======  ============
``tbf_feed_path``        19,263  224,000
``tbf_acc_file``         8,605   110,000
``tbf_lane`` (each)      5,223   59,500
``tbf_feed_out``         5,492   96,100
``tbf_power_monitor``    2,692   41,800
``tbf_regs``             1,911   22,500
``tbf_beam_in``          1,669   41,000
``tbf_ahb``              934     18,500
``tbf_sequencer``        119     2,510
=======================  ======  ============

The netlist holds 4,978 flip-flops, so about 48,300 of the cells are logic
gates (16 of them clock gates).

2. Decision
===========

``LANES`` stays at 3. One lane adds about 8,000 cells (its multipliers, its
read port and adders in the accumulator file and its beam bank), but the
units that do not scale with ``LANES`` (feed path, output buffer, accumulator
entries, monitor, bus) already hold about 35,000 cells, more than the whole
estimate of 33,000. No lane count reaches the estimate. Two lanes would come
nearest to it by count (about 50,300 placed cells), but would carry 8 beams
instead of the 12 that the function requires and four SRAMs instead of five,
while still lying 52% above the estimate. The specification's planned size
in the locked limits is 66,000 cells, and three lanes meet its size bar
(1.5 times that) with room. The floorplan therefore keeps three weight lists
in the west column and needs no south-edge list (R12).

The figures that grew most against the plan's estimate are the feed path
(ten multipliers, six of them 16 by 16) and the output buffer of ten beats.
