.. ===========================================================================
.. eco_incremental.rst: ECO routing only the changed nets
.. ===========================================================================

========================================
Incremental ECO on Run J's Routed Design
========================================

1. Cause
========

The ECO stage extracted the routed design with ``extract_parasitics`` and
then ran ``detailed_route`` in the same session. Extraction drops the
router's patches, so the router rejected some of its own wires when it read
them back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(953.76, 1054.54) end=(953.28, 1054.62), layer Metal3 on net u_feed_path/u_table_ram/net17919

With the other wires kept, the first pass started at 475,000 violations, so
every signal net was routed again. That moved the accumulate loop by up to
0.13 ns and put two table data pins over the slew limit in run J.

2. Fix
======

Extraction now runs in a stage of its own (5_3_extract). The ECO reads the
routed database fresh with those SPEFs. It sizes up the driver of every pin
within 10% of its slew or capacitance limit, repairs setup and hold, and
legalizes only new and resized cells. It then destroys the wires of the
changed nets alone and routes them incrementally. A signature of every
signal net's wire is compared before and after routing, and the result is
extracted again in a fresh session and compared with the ECO's slack
estimate. The full reroute remains as the fallback for diagonal segments in
the wires read back, or for changed nets that do not route clean.

3. Run
======

The stage ran on a copy of run J's routed database in 20 minutes on 8
threads. It read 63,300 signal nets with no diagonal segment and routed 32
changed nets with no DRT-1010. The passes had 257, 10, 6 and 0 violations.
The 30 antenna nets that detailed routing leaves took three rounds of
diodes and routing, after which the antenna count was 0. Of 63,308 signal
nets, 174 changed their wire: 62 that the repair or the diodes changed, and
112 neighbours that the router moved. The figures below are the flow's
extraction (ns).

========================================  ==========  ============
Figure                                    Run J       Incremental
========================================  ==========  ============
nets routed again                         63,300      32
setup, slow, ECO estimate                 +0.159      +0.159
setup, slow, extracted after the ECO      +0.134      +0.072
hold, fast, ECO estimate                  +0.082      +0.082
hold, fast, extracted after the ECO       +0.075      +0.079
worst table data pin slew (limit 0.595)   0.623 (1)   0.436
ECO run time (min)                        20          20
========================================  ==========  ============

(1) at sign-off

4. Open
=======

Hold at both corners and setup at the fast corner matched the estimate
within 2.3 ps, but setup at the slow corner lost 87 ps. The worst loop path
moved from ``loop_read[28]`` to ``loop_read[24]``, and nets on it whose pins
did not change gained up to 8.2 fF (``u_acc_file/_01741_``, 85.4 to
93.6 fF). Whether the change came from the antenna rounds or from moved
neighbours was not checked, and sign-off was not run on this trial. The ECO
marks a difference over 5 ps in its report and goes on, since sign-off
judges the slack.
