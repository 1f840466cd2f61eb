.. ===========================================================================
.. release_1_3.rst: symmetric output clamp in metal, runs U1 to U4
.. ===========================================================================

=====================================================================
Runs U1 to U4: Symmetric Output Clamp as a Metal-Only Change
=====================================================================

1. Change
=========

The feed framer negates the samples of some feeds, and -8192 has no
negation in 14 bits. Release 1.3 therefore clamps the feed output
symmetrically: yI and yQ (specification, section 3.4) are clamped to
[-8191, +8191] in place of [-8192, +8191]. A value that rounds to -8192 or
below leaves the block as -8191, and every other value is unchanged. P, the
power sums, the gains, the schedule, the latency and the ports are not
touched.

The RTL change is one comparison and one constant in ``saturate14`` of
``tbf_feed_path`` (commit 34fb8c1). The reference model clamps the same way,
and the bench run ``feed_clamp`` drives the output to exactly -8192 and
below -8192 in I and Q of all four slots of a beat, and shows that +8191 and
-8191 pass unchanged. The fault ``old_lower_bound``, which restores the old
bound, fails the bench in three runs.

The change is carried by release 1.3. It is made in Metal1 to Metal5 and
Via1 to Via4 on the final database of release 1.2, with spare cells, so
the masks from Activ to Cont, the supply grid on TopVia1 and TopMetal1 and
every cell place stay those of release 1.2.

2. Base
=======

``make base`` extracts commit c54fbb7 into ``build/base/src`` and runs its
own ``make gds`` there on 8 threads, with none of the head's make variables.
In the development build the rebuilt base DEF, database, netlist and LEF were byte
for byte those of release run T, and ``make base-check`` compares every DEF
section with ``runs/release_1_2_def.md5``, written from run T's DEF.

3. Patch
========

3.1 Changed registers
---------------------

``scripts/eco_derive.py`` simulates the feed path module of the release 1.2
and release 1.3 syntheses bit-parallel over 2,048 vectors, half of them
steered onto the clamp limits, and compares the next state of every
register. Exactly bit 0 of each of the eight beat fields differs (I and Q
of four slots). Bits 1 to 13 are unchanged, because the old field of every
value that the new clamp raises is 0x2000.

3.2 Logic
---------

With v the 17-bit sum ahead of the clamp and unf the old underflow
(v < -8192), the new bit 0 is

::

    bit0' = bit0 | (v16 & unf) | (v16 & zero),   zero = (v12..v1 all clear)

where zero is read only while v lies in [-8192, -1], where the old clamp
passes the low bits unchanged. The taps are found by simulating every net
of the beat registers' fan-in against v: v16 and unf by their match in
every vector, each low bit by its match in [-8192, -1]. Synthesis merged
v2 to v8 and v12 of I, and v1 to v8 of Q, into the clamp gates, so these
are taken from the deepest such gate, whose inputs would load the carry
chain. A first form that rebuilt those bits with spare XOR2 cells from
the sum's inputs (run U2) loaded the carry chain by 69 fF a stage and is
not used.

The last gate is a NAND of NOR(bit0, v16 & unf) and NOT (v16 & zero). A
spare ``sg13g2_buf_8`` drives the four slot multiplexers of the field,
whose A0 pins are cut from the base's bit 0 buffer. That buffer keeps its
input and drives nothing. Each field takes 17 spares. The derivation checks
the patched base against the release 1.3 synthesis by simulation on another
2,048 vectors, and sign-off's equivalence check proves it.

3.3 Spares and script
---------------------

The spare of each gate is the nearest free one of its kind (or of a kind
that stands for it, an AOI21 for a NOR2, an OAI21 for a NAND2) to the
spare cluster with the most free logic spares within 200 um of the field's
taps, found with the spare report's lookup. ``flow/eco_patch.tcl`` opens
release 1.2's final database, finds each tap by following pin names from
the beat register it belongs to, cuts the used spares' inputs from their
tie nets, connects them, and cuts the slot multiplexers' pins. No cell is
added, removed, moved or resized.

3.4 Routing
-----------

The changed nets are routed in the patch session itself, as described in
section 4: the global router follows the edits, repairs antennas by
jumpers only, and the detailed router routes the nets without wires among
the kept ones.

4. Routing
==========

The first routing method held every wire that the patch does not change.
A session of its own read the patched DEF, turned every unchanged net into
a special net with its wires as special wiring, routed the changed nets on
Metal2 to Metal5, and copied their wiring back into the patched database
(commit 13af6f1, ``flow/eco_route.tcl``). Spare outputs under other nets'
Metal2 and taps in the dense clamp logic left violations that the router
could not clear, so later runs added rounds: a violation at a used spare
left that spare out of the next plan, and one at held wiring released that
net. Run U3 routed so in four rounds, with three held nets released and no
router violation left. Sign-off's routing check then found 25 Metal2
spacing violations between the changed nets and held nets, four of them
against clock nets, whose non-default spacing a special net does not carry:

::

    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal2: 25 in .../routing/violations.txt:
          clknet_7_30_0_clk_core_regs and u_feed_path/_03314_ at 622.560 1256.405 um, ...

The router does not check its routes against special wiring as it checks
them against ordinary nets. From run U4 on, the changed nets are routed in
the patch session itself, on the patched database: the global router
follows the edits (``global_route -start_incremental``), and the detailed
router routes the nets without wires among the kept ones, which it may move
where they are in the way. The frozen check counts the nets whose wires
changed. This departs from holding every other wire, and is listed in the
README.

5. Attempts and Timing
======================

Bit 0 of a field had 0.93 ns of setup slack in release 1.2, and the whole
beat register 0.84 ns (both at the slow corner on release run T's SPEF).
The patch adds gates on the path of bit 0, so it must fit in that slack.
Three attempts were made, each on another cut point, other taps and
another choice of spares. The slack figures are those of
``make patch-timing`` on the flow's extraction, which sign-off matched
within 0.1 ns where both were run.

===  ===========================================  ======  ========  =====================  ==========
Run  Attempt                                      Spares  Changed   Routing                Setup (ns)
===  ===========================================  ======  ========  =====================  ==========
U1   clamped bits 13 to 1 as taps, cut at the     26      67 nets   held wires, 8          -2.04
     base's bit 0 buffer                                            violations left
U2   sum bits as taps, low bits rebuilt by spare  56      139 nets  held wires, rounds     -4.68
     XOR2 from the sum's inputs                                     diverged (30 to 20)
U3   sum bits off the carry chain, spare buf_8    34      88 nets   held wires, 4 rounds,  -4.24
     at the slot multiplexers, clusters near                        25 spacing at sign-off
     the taps
U4   as U3, routed in the patch session           34      87 nets   0 violations           -2.75
U5   as U4, antenna jumpers with a 50% margin     34      87 nets   0 violations           -2.75
===  ===========================================  ======  ========  =====================  ==========

In run U1 the clamped bits settle at about 8.3 ns, so the 13-input NOR and
the OR with bit 0 came after the last clamp gate. In run U2 the XOR2 taps
loaded the carry chain of the stage-7 adder: a ``sg13g2_nand2_1`` of the
chain drove 69 fF and took 0.65 ns, and the chain passes eight such nodes.
In runs U3 and U4 every tap loads no carry, but the path from the sum bits
that synthesis merged into the clamp gates (8.3 ns) crosses spares in
several clusters:

::

    u_feed_path/_25384_/Y (sg13g2_nand3_1)        0.327   8.337
    spare_x0430_y1151_nand2_0/Y (sg13g2_nand2_1)  0.546   8.883
    spare_x0550_y1031_nor2_1/Y (sg13g2_nor2_1)    0.919   9.803
    spare_x0550_y1511_nand2_0/Y (sg13g2_nand2_1)  0.750  10.552

The spares nearest the taps lie in clusters 100 um to 230 um away, and the
cluster with the most free spares near the taps holds 22 logic spares, so a
field's 17 gates cannot all sit in one place. Each hop between clusters
drives 40 fF to 100 fF from a size-1 spare, 0.3 ns to 1 ns. The patch
therefore misses setup with spares alone, and is listed with its best
routed figure.

6. Sign-off of Run U5
=====================

Run U5 is ``make patch gds`` at commit 8135d71 on the development build,
with the base rebuilt from c54fbb7, and ``signoff run signoff/tbf.toml``
on it. It ended in SIGNOFF FAIL with 29 checks passed, slack and the record
open as listed, and antenna failed:

::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_feed_path/_03327_ on Metal4
          at spare_x0430_y1151_nand2_2/A (ratio 200.15, at most 200.00)
    OPEN  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -2.7905 ns (at least 0),
          u_feed_path/partial_iq[2]$_DFF_PN0_/Q to u_feed_path/beat_data[42]$_DFFE_PN0P_/D;
          39 of 10742 endpoints miss, by 24.62 ns in all
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF FAIL tbf (not signed off): 29 passed; failed: antenna; open: slack, record

The antenna row was added to ``signoff/pending`` after run U5. Equivalence
proved every register of the patched netlist against the release 1.3
synthesis, and gatesim ran the renewed bench, ``feed_clamp`` among its
runs, on both netlists. The frozen figures are 0 cells added, removed,
resized and moved, and 566 nets rerouted: the 87 changed nets and 479 nets
whose wires the router moved. Of the 39 setup misses, the worst is bit 0
of the Q field in slot 1; the others were not listed one by one.

7. Before and After
===================

The table compares release 1.2 (release run T) with run U5. Slack and
power figures are sign-off's unless the source says otherwise.

=========================================  ==================  ==================
Figure                                     Release 1.2 (T)     Release 1.3 (U5)
=========================================  ==================  ==================
spares used, left                          0, 2,008            34, 1,974
spares used by kind                        --                  13 NAND2, 11 NOR2, 3 AOI21, 3 OAI21, 2 inverters, 2 buf_8
cells added, removed, resized, moved       --                  0, 0, 0, 0
nets rerouted                              --                  566 (87 changed)
masks changed                              --                  Metal1 to Metal5, Via1 to Via4
LEF                                        --                  equal to release 1.2's
setup, slow corner (ns)                    +0.151              -2.790
hold, fast corner (ns)                     +0.092              +0.089
bit 0 of the beat fields, setup (ns)       +0.934              -2.750 (patch-timing)
beat register, all bits, setup (ns)        +0.836              -2.750 (patch-timing)
beat register, hold (ns)                   +0.215              +0.222 (patch-timing)
accumulate loop, lanes 0, 1, 2 (ns)        +0.208, +0.344,     +0.208, +0.341,
                                           +0.177              +0.177 (routed-timing)
power, ``workload`` (mW)                   68.1                68.2
clock network power (mW)                   25.8                25.8
IR drop                                    0.12% (1.43 mV)     0.12% (1.43 mV)
=========================================  ==================  ==================

The spare names, by kind, are listed by ``make spare-report-final`` in
section 6 of its report, from ``build/eco/6_1_patch.spares_used``. With
the spares in use, the worst distance from a logic cell to a free spare
stays 124.9 um for inverters, 125.7 um for multiplexers and 124.8 um for
XOR2, but rises to 229.7 um to 237.8 um for NAND2, NOR2, AOI21, OAI21 and
buffers around the feed path, whose nearest clusters the patch took. The
flip-flop distances are unchanged (144.8 um on ``clk_core``, 124.1 um on
``clk_fabric``). The report gives these without a bar, since the radii
were release 1.2's plan.

8. Masks
========

``make masks`` compares the GDS of run U5 with the base's cell by cell.
Only the top cell differs, on the metal-only layers, and three via cells
that the router had not used before are new:

::

    Metal2.drawing   10/0   1   2471   2265   1805   1450
    Metal3.drawing   30/0   1   1688   1159   1885   1321
    Metal4.drawing   50/0   1    576    171    557    207
    Cells only in the new GDS, metal-only layers: VIA_Via1_XX VIA_Via2_XX VIA_Via3_XX
    PASS  masks: 9 layers differ, all of them within Metal1 to Metal5 and Via1 to Via4

Its bad-input cases (``make test-masks``) reject an added TopMetal1 shape,
a moved GatPoly shape, a moved cell and a new cell, and pass a moved Metal2
shape and an added Via1. ``make lef-compare`` found the LEF of run U5
equal to release 1.2's byte for byte.

9. Release Run U
================

Run U was ``make signoff VIEWS_RUN_NAME=U`` in a fresh clone of commit
8135d71 with an empty build folder, 93 minutes on 8 threads beside other
work. It rebuilt the base from c54fbb7 (``make base-check``: all seven DEF
sections equal to release 1.2's), synthesized the head's RTL, derived and
applied the patch, and wrote the views. Its final DEF equals run U5's byte
for byte, and its 98 sign-off figures equal run U5's but for the
simulation time. Sign-off ended as run U5's did:

::

    SIGNOFF FAIL tbf (not signed off): 29 passed; failed: antenna; open: slack, record;
    not applicable: rebuilt, levels

The antenna row was not yet in the pending list of commit 8135d71, so the
antenna net failed the run rather than leaving it open, and ``make
signoff`` exited 1 on sign-off's verdict. Every own check passed: the
floorplan, scan shift, clock report, routed timing, SRAM reset, four-state,
views, area, spare report, base and mask checks with their bad-input
cases, ``make patch-timing`` (-2.750 ns) and ``make lef-compare`` (equal
to release 1.2's). ``signoff run --record`` and ``--release`` were not run
on the build, because release 1.3 misses setup.

10. Not Done
============

- Setup is missed by 2.79 ns and one net breaks the antenna rule by 0.15,
  so release 1.3 is not signed off and ``signoff run --release`` was not
  run on it. ``runs/signoff.csv`` keeps release 1.2's figures.
- The patch moves the wires of 479 nets that it does not change, since
  routing with every other wire held left spacing violations (section 4).
- A patch that meets timing would need spares nearer the feed path's clamp
  logic, or larger ones, in the base layers, which only an all-layer
  release can add.

``routed_1_3.png`` shows run U5's routed block, drawn by
``flow/layout_image.py`` from its final DEF (``make route-image``); at this
scale it looks as release 1.2's, since the patch changes 87 nets and moves
479 others in the feed path.
