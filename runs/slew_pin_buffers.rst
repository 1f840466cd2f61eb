.. ===========================================================================
.. slew_pin_buffers.rst: table data pin slew, buffers beside shared SRAM inputs
.. ===========================================================================

=================================================
Table Data Pin Slew: Buffers beside SRAM Inputs
=================================================

1. Cause
========

Run J missed the slew limit on two predistortion-table data pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[0] 0.6228 ns (at most 0.5952), u_feed_path/u_table_ram/gen_512x64.u_macro/A_DIN[32] 0.6057 ns (at most 0.5952)

The table is written with the bus word in both halves, so A_DIN[0] and
A_DIN[32] share one net, and their pins lie 429 um apart on the pin edge.
The write data comes from ``u_regs`` in the south-west and also feeds the
gain registers and the three weight lists. The placement repair left one
``sg13g2_buf_4`` 798 um from A_DIN[0], and the routed net was 1,090 um long,
mostly on Metal4 along the pin edge. The slew at A_DIN[0] was traced on run
J's final database with the flow's extraction.

=========================================  ==========
Stage                                      Slew (ns)
=========================================  ==========
placement estimate                         0.486
global route, after repair at 20% margin   0.558
ECO's extraction of the detailed route     0.579
final extraction, every net routed again   0.633
=========================================  ==========

Length and layers hardly changed between the last two, but the coupling
capacitance rose from 97 to 129 fF against the rerouted neighbours. The
same pattern, one buffer driving bit i and bit i + 32 over more than
850 um, also held for bits 3 and 18 (A_DIN[3] at 0.562 ns). The other SRAM
inputs among the worst ten were on unshared nets of 209 to 530 um.

2. Fix
======

The global placement stage gives every SRAM input on a net shared with
another SRAM pin its own ``sg13g2_buf_2``, placed on the pin's row just
outside the keep-out and held there through global placement. These are
the table data and byte masks, the weight-list data and four power-sum
enables, 228 pins in all. Each such pin then sees a stub of 12 to 39 um,
and the long wire ends at a standard-cell input, whose limit is 2.507 ns.
A max transition on exactly these pins was tried first, but the timer
refuses ``set_max_transition`` on a pin (STA-0100).

3. Trial
========

Stages 3_1 to 5_1 were run again from run J's floorplan database on 4
threads (the flow uses 8). Run J's global-route stage repeated on 4 threads
gave run J's own figures. Detailed routing, the ECO and sign-off were not
run on this trial. The figures below are the flow's estimates (ns).

=================================  ==============  ==============
Figure                             Run J           Pin buffers
=================================  ==============  ==============
A_DIN[0], placed                   0.485           0.103
A_DIN[0], global route             0.558           0.088
A_DIN[3], global route             0.590           0.109
worst SRAM input, global route     0.590           0.459
worst buffered SRAM pin            --              0.127
worst pin buffer input             --              1.33
setup WNS, TNS, global route       -0.268, -3.141  -0.398, -1.947
hold, fast, global route           +0.039          +0.005
overflow                           0               0
cells                              63,350          63,464
=================================  ==============  ==============

The worst buffered pin lies 4.7 times below the limit, while run J's nets
rose by at most 1.30 times from the placement estimate to the final
extraction. The worst setup path at global route is a feed-path multiply
and does not pass through the new buffers. The fast-corner hold slack to the
weight-list data pins fell to +0.005 ns at global route, below the hold
margin, and is left to the later repair. The result on a complete run is
given in the release record.
