.. ===========================================================================
.. release_1_3.rst: symmetric output clamp in metal, runs U1 to U13, V to X
.. ===========================================================================

=========================================================================
Runs U1 to U13, V to X: Symmetric Output Clamp as a Metal-Only Change
=========================================================================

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

With v the 17-bit sum ahead of the clamp, unf the old underflow (v <
-8192, which implies v16) and ovf the overflow (v > 8191), the base's bit 0
is ``ovf | (v0 & NOT unf)`` and the new bit 0 is

::

    bit0' = bit0 | (v16 & (unf | zero)),   zero = (v12..v1 all clear)

where zero is read only while v lies in [-8192, -1], where the old clamp
passes the low bits unchanged. v16, unf, ovf and bit 0 settle at the end of
the stage-7 adder's carry chain, about 8.3 ns after the clock edge at the
slow corner, with 0.93 ns of slack left on bit 0. Synthesis merged most
low sum bits into the clamp gates, so they too settle that late. The
patch therefore reads zero from the adder's first gates, which settle
early, and puts only v16, unf, ovf, bit 0 and, for Q, v1 on its late
gates.

*Zero term.* The stage-7 sum is A + B + K, A and B the two product
registers (for I, B is the inverse of ``partial_qq``) and K the rounding
constant. The adder's first gates compute, at each bit, X = a ^ b and Y,
the AND of the bits one place lower, so that A + B = X + Y. The carry of X
+ Y + K into bit 17 is 0 or 1 (that of A + B + K reaches 2 where a16 = b16
= 1, which a first form of the check missed: the derivation's own
simulation failed it in 4 beat bits). With P = X ^ Y and O = X | Y, where
sum bits 17 to i are clear the carry into bit i + 1 is O(i), so

::

    zero = NOT v1 & AND over i = 17..27 of (P(i+1) = O(i))

without any carry. Each term is one XOR2 of P(i+1), a net of the adder
(in either sense), and O(i), one NOR2 or NAND2 of two nets of the adder;
where a cluster has no free XOR2, a NOR2 and an AOI21 make it. The taps
are found by simulating every net within four gates of the operand
registers of bits i and i - 1 and reading its truth table over those four
bits. For I, v1 is an early net of its own and joins the AND; for Q it is
merged into the clamp and joins the late gates.

*Late gates.* The latest tap is put nearest the output:

- I: the base's bit 0 gate is a NAND2 with NOT ovf on pin B. That pin
  takes ``NOT (ovf | s)`` with ``s = unf | (v16 & zero)``, one OAI21 of NOT
  v16, NOT zero and NOT unf and one spare multiplexer whose input A1 stays
  on its tie net. Bit 0's own path and the slot multiplexers are left as
  they are.
- Q: ``bit0' = NAND(NOR(bit0, unf), NAND(NOT v1, NOR(NOT v16, NOT Z)))``,
  with an inverter for unf, and a spare ``sg13g2_buf_8`` drives the four
  slot multiplexers, whose A0 pins are cut from the base's bit 0 buffer.
  That buffer keeps its input and drives nothing.

The derivation checks the patched base against the release 1.3 synthesis
by simulation on another 2,048 vectors (the same steered vectors, half of
them on the clamp limits), and sign-off's equivalence check proves it.

3.3 Spares and script
---------------------

The late gates of each field sit in one home cluster, chosen with the
other field's so that the wires from the late taps, which load gates on bit
0's own path, count four times those to the slot multiplexers, which the
strong buffer drives: I in ``spare_x0550_y1271``, Q in
``spare_x0670_y1391``. Each term of the zero AND sits in the nearest cluster
to its taps that holds its two or three gates; the terms are ANDed first
within each cluster, then the nearest two at a time, and a term that
travels more than 150 um is driven by a spare buf_8 of its own cluster. A
gate takes the nearest free spare of its kind, or of a kind that stands
for it (an AOI21 for a NOR2, an OAI21 for a NAND2). ``flow/eco_avoid.txt``
leaves out four spares with their reasons: three whose pins had no access
point for the detailed router, which stopped with DRT-1231 (runs U6, U8
and U9), and one from the held-wire routing of run 2.

``flow/eco_patch.tcl`` opens release 1.2's final database and finds each
tap by name: a late tap by following pin names from the beat register it
belongs to, an early tap as a register's output or as the output of the one
gate of a named master that reads named taps. It cuts the used spares'
inputs from their tie nets, connects them, cuts the Q field's slot
multiplexer pins and rewires the I field's bit 0 gate. No cell is added,
removed, moved or resized. The logic of the patch takes 102 spares: 34
NOR2, 16 NAND2, 14 XOR2, 13 inverters, 12 AOI21, 10 buf_8, 2 OAI21 and 1
multiplexer, in 14 clusters, with 102 new nets and 226 changed nets. In
release run X the antenna repair (section 4) takes three more, an AOI21
and two inverters, so 105 spares are in use and 227 nets changed (run W:
a NOR2 and a buf_8, 104 spares and 228 nets).

3.4 Routing
-----------

The changed nets are routed in a scratch session where every other net is
held as special wiring (``flow/eco_route.tcl``), their wiring is copied
into the patched database, and a short repair route there clears what the
scratch session left at held wiring (``flow/eco_wires.tcl``). A net that
then breaks the antenna rule gets idle spares' inputs as gate area and is
routed again (``flow/eco_antenna.tcl``). Section 4 gives the methods tried
and why.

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

From run U4 to run W, the changed nets were routed in the patch session
itself, on the patched database: the global router followed the edits
(``global_route -start_incremental``), and the detailed router routed the
nets without wires among the kept ones, which it moved where they were in
the way (893 nets in run W).

The antenna repair in the patch session may insert jumpers only, since no
diode may be added. After detailed routing, ``repair_antennas
-jumper_only`` reports the violations but changes no wire (GRT-0121: one
iteration only when the source is detailed routing), so its three rounds
leave every violation as it was; in runs U4 to U11 the count after the
first detailed route was the count at the end. Long patch nets into a
size-1 input (0.24 um2 of gate) reach the cumulative limit of 200 at about
240 um of Metal3 or Metal4, and nets that the router moves near an SRAM
pin (0.20 um2) do so sooner.

From run U12 on (commit ddc7ce9), ``flow/eco_antenna.tcl`` repairs such a
net with more gate area, since no cell may be added. It reads
``check_antennas``'s report, and for each pin above the rule it takes the
idle spares nearest that pin (not in use, not on the avoid list, every
input on a tie net), cuts all their inputs from their tie nets and joins
them to the net, nearest first, until the estimated ratio, the net's metal
and the new branches' (0.2 um2 per um) over the gate area, is 100 or less.
The spares' outputs stay open, as an idle spare's do, so the logic is
unchanged; they count as used and leave the spare report. The changed nets
and tie nets lose their wires, the global router follows the edit, and
the detailed router routes them again; up to three rounds run while a
violation is left. Its report parser stops on a violation without a net,
pin or ratio and on a violation line of another form (``make
test-eco-antenna``, in CI and the own checks). In run U12 one round
repaired both nets, and the router left no violation:

::

    Antenna: round 1, net table_bus_rdata[10] at u_regs/_2108_/A2 (ratio 237.26):
      spare_x0910_y0911_nor2_3 (A,B) joined, 37 um away, estimate 96.6
    Antenna: round 1, net eco_f0_c9i at spare_x0550_y1511_nand2_0/B (ratio 204.73):
      spare_x0550_y1511_buf_0 (A) joined, 4 um away, estimate 52.0
    Antenna: 2 spares used for gate area in 1 rounds

``check_antennas -verbose`` on the final databases gives each repaired
pin's cumulative ratio on the layer that broke the rule, below its
estimate in every case. The estimate assumes that the net's wires stay,
while the second route moved most of the Metal4 of ``eco_f0_c9i`` and
the Metal3 of ``eco_f1_x24`` away. The table gives run W's two nets
(run U12's database, the same DEF) and run X's two (section 4 below).

=====  =========================  ======  ========  ========  ======
Run    Net                        Layer   Before    Estimate  Routed
=====  =========================  ======  ========  ========  ======
W      ``table_bus_rdata[10]``    Metal4  237.26    96.6      87.63
W      ``eco_f0_c9i``             Metal4  204.73    52.0      7.58
X      ``eco_f1_x24``             Metal3  205.80    51.9      10.68
X      ``eco_f0_c10i``            Metal4  489.54    98.6      88.36
=====  =========================  ======  ========  ========  ======

The first form of this step, in the development build only, took out the
jumper-only rounds ahead of it, since they insert no jumper; the route
then came out different, so those rounds do change wires (through their
detailed routes or otherwise; which was not traced), and a net of the zero
tree into an AOI21 reached 359.51, which no single spare input near it
could take below the target. The rounds were put back, as runs U4 to U11
had them, and each spare now joins with all its inputs.

Run U13 found the cause of run U3's violations in the conversion to
special wiring. It read each held wire with odb's path iterator, which
passes over the detailed router's patch rectangles (``RECT`` in the DEF),
so the scratch session never saw them. At the first violation of run U3
the clock net ends in such a patch, from y = 1256.490 um up, and the
changed net's via pad ends at 1256.365 um, 0.125 um away:

::

    - clknet_7_30_0_clk_core_regs ...
          NEW Metal2 ( 622560 1257060 ) RECT ( -100 -570 100 0 )
    - u_feed_path/_03314_ ...
          NEW Metal2 ( 622560 1256220 ) Via2_YX

The block has no non-default rule, so the clock nets' spacing was not the
cause, as first thought. From run U13 on (commit 9e9a5ca) the patch is
routed in three sessions:

1. ``flow/eco_patch.tcl`` makes the edits on release 1.2's final database,
   with the global router following them, so that the changed nets get
   guides, and writes the database and its DEF with the changed nets
   unrouted.
2. ``flow/eco_route.tcl`` reads that DEF in a scratch session and turns
   every unchanged net into a special net, with its segments, vias and
   patch rectangles (read from the wire's opcodes) as special wiring. The
   global router then routes only the changed nets, ``repair_antennas
   -jumper_only`` inserts jumpers on their global routes, and the detailed
   router routes them in up to 20 iterations.
3. ``flow/eco_wires.tcl`` copies the changed nets' wiring from the scratch
   DEF into the patched database (``scripts/eco_wires.py`` gives the steps
   of odb's DEF reader), runs the detailed router once more to clear what
   the scratch session left at held wiring, and runs the antenna repair
   below.

In run U13 the scratch session left 22 violations, each against the held
wiring of one of 16 nets (a clock leaf net among them). The repair route,
where every net is ordinary again, began at 12 violations and cleared
them in four iterations; with the antenna round, 10 nets that the patch
does not change were moved. The jumpers went into 2 nets at the global route;
after the detailed route 2 nets were above the antenna rule, and 3 idle
spares cleared them:

::

    Route: 22 router violations left at held wiring or among the changed nets
    Wires: 215 nets encoded
    Antenna: round 1, net eco_f1_x24 at spare_x0910_y1391_nor2_0/A (ratio 205.80):
      spare_x0910_y1391_aoi21_0 (A1,A2,B1) joined, 2 um away, estimate 51.9
    Antenna: round 1, net eco_f0_c10i at spare_x0550_y1511_aoi21_0/B1 (ratio 489.54):
      spare_x0550_y1511_inv_1 (A) joined, 2 um away, estimate 163.8
    Antenna: round 1, net eco_f0_c10i at spare_x0550_y1511_aoi21_0/B1 (ratio 489.54):
      spare_x0550_y1511_inv_0 (A) joined, 2 um away, estimate 98.6

A first form of run U13 released the held nets at the scratch session's
violations and routed again in new scratch sessions, up to four rounds.
The released nets, read back as ordinary wiring, started each round at
about 20,000 violations, and the rounds ended at 21, 6 and 4 violations,
so that form was dropped for the repair route.

5. Attempts and Timing
======================

Bit 0 of a field had 0.93 ns of setup slack in release 1.2, and the whole
beat register 0.84 ns (both at the slow corner on release run T's SPEF).
The patch adds gates on the path of bit 0, so it must fit in that slack.
The slack figures below are those of ``make patch-timing`` on the flow's
extraction, which sign-off matched within 0.1 ns where both were run. The
antenna column counts the nets that the patch session's own check left
above the rule.

===  ===========================================  ======  ========  =====================  ==========  =======
Run  Attempt                                      Spares  Changed   Routing                Setup (ns)  Antenna
===  ===========================================  ======  ========  =====================  ==========  =======
U1   clamped bits 13 to 1 as taps, cut at the     26      67 nets   held wires, 8          -2.04       --
     base's bit 0 buffer                                            violations left
U2   sum bits as taps, low bits rebuilt by spare  56      139 nets  held wires, rounds     -4.68       --
     XOR2 from the sum's inputs                                     diverged (30 to 20)
U3   sum bits off the carry chain, spare buf_8    34      88 nets   held wires, 4 rounds,  -4.24       --
     at the slot multiplexers, clusters near                        25 spacing (sign-off)
     the taps
U4   as U3, routed in the patch session           34      87 nets   0 violations           -2.75       1
U5   as U4, antenna jumpers with a 50% margin     34      87 nets   0 violations           -2.75       1
U6   zero from the adder's first gates, carry-    94      213 nets  0 violations           -1.15       5
     free; gates placed one by one
U7   as U6, terms gathered by cluster, buf_8 on   103     225 nets  0 violations           -0.03       3
     long hops
U8   as U7, latest tap nearest the output         99      223 nets  0 violations           -0.14       4
U9   as U8, I rewired on its NOT ovf pin; east    97      220 nets  0 violations           -2.23       24
     clusters out; pin access pass
U10  as U9 with a multiplexer for the rewire,     98      217 nets  0 violations           +0.28       6
     no pin access pass
U11  as U10 with the east clusters                102     226 nets  0 violations           +0.21       2
U12  as U11, antenna repair with idle spares'     104     228 nets  0 violations           +0.16       0
     gate area
U13  as U12, routed with every other wire held,   105     227 nets  held wires, repair     +0.28       0
     patch rectangles included                                      route, 0 violations
===  ===========================================  ======  ========  =====================  ==========  =======

*Runs U1 to U5.* In run U1 the clamped bits settle at about 8.3 ns, so the
13-input NOR and the OR with bit 0 came after the last clamp gate. In run
U2 the XOR2 taps loaded the carry chain of the stage-7 adder: a
``sg13g2_nand2_1`` of the chain drove 69 fF and took 0.65 ns, and the chain
passes eight such nodes. In runs U3 to U5 every tap loads no carry, but the
path from the sum bits that synthesis merged into the clamp gates (8.3 ns)
crosses spares in several clusters:

::

    u_feed_path/_25384_/Y (sg13g2_nand3_1)        0.327   8.337
    spare_x0430_y1151_nand2_0/Y (sg13g2_nand2_1)  0.546   8.883
    spare_x0550_y1031_nor2_1/Y (sg13g2_nor2_1)    0.919   9.803
    spare_x0550_y1511_nand2_0/Y (sg13g2_nand2_1)  0.750  10.552

Each hop between clusters drives 40 fF to 100 fF from a size-1 spare, 0.3
ns to 1 ns, and the zero term took four such hops after 8.3 ns.

*Runs U6 to U11* read the zero term from the adder's first gates (section
3.2), which settle between 2.3 and 4.5 ns, so that only the last gates see
a late tap. The zero AND needs about 90 spares, more than the clusters
within 250 um hold, so its terms spread to 350 um. In run U6 its gates were
placed one by one near their inputs and the Q field's tree crossed five
clusters at 0.6 ns to 0.9 ns a hop (-1.15 ns). Run U7 builds each term and
its first ANDs in one cluster and drives hops over 150 um with a spare
buf_8; the worst path then came from Q's late v1 tap, four gates before the
output (-0.03 ns). Run U8 puts the latest tap nearest the output, which
gave Q +0.38 ns, but its NOR2 on I's bit 0 took -0.14 ns, with the v16 and
underflow taps loading gates on bit 0's own path. Run U9 leaves I's bit 0
path as it is and rewires the NOT ovf pin of its last gate; an inverter on
ovf and a long NOR2 wire back made it -0.03 ns, and a pin access pass
before routing, added to name every pin without access point at once,
changed the access points of the whole block, so that the router moved
many kept nets (24 antenna violations), and its Q tree, held to end at the
home cluster, took a 600 um hop (-2.23 ns); both were taken out. Run U10
uses a spare multiplexer with its tied input for the rewire (+0.28 ns).
Run U10 also left out the ten spare clusters beside the table SRAM's pins,
after run U8's router had moved two nets at those pins beyond the antenna
rule; that left 6 nets above the rule against 2 in run U11, which uses
those clusters, so run U11 is the patch of commit ae845ff.

The worst patched path of run U11 is Q's bit 0 in slot 1 (+0.209 ns), from
the underflow through the base's bit 0 gate to the spare NOR2, NAND2 and
buf_8; I's bit 0 has +0.337 ns through the rewired gate:

::

    u_feed_path/_25413_/Y (sg13g2_nand2_1)        0.271   8.672
    spare_x0670_y1391_nor2_0/Y (sg13g2_nor2_1)    0.186   8.858
    spare_x0670_y1391_nand2_0/Y (sg13g2_nand2_1)  0.152   9.010
    spare_x0670_y1391_buf_0/X (sg13g2_buf_8)      0.192   9.202
    u_feed_path/_25414_/X (sg13g2_mux2_1)         0.220   9.422
    data required 9.631, slack +0.209

Run U12 (commit ddc7ce9) is run U11 with the antenna repair of section 4.
Its second route moved the wire of ``u_feed_path/_03200_``, a net of the
stage-7 adder that three spares of the zero term read: its driver, an
``sg13g2_xnor2_1``, drives 97 fF in place of 92 fF and takes 1.445 ns in
place of 1.399 ns, so Q's bit 0 in slot 1 (``beat_data[42]``) has +0.156
ns by ``make patch-timing`` and +0.133 ns at sign-off, the block's worst
setup path; I's bit 0 has +0.330 ns. Both stay above the release's +0.100
ns.

Run U13 (commit 9e9a5ca) routes the same plan with every other wire held
(section 4). Q's bit 0 in slot 1 has +0.275 ns and I's bit 0 +0.328 ns by
``make patch-timing`` (run U12: +0.156 and +0.330 ns, after its antenna
round had moved a tap net of the zero term). The cause of the 119 ps gain
on Q was not traced path by path. At
sign-off the patched paths are no longer among the 20 worst, and the
block's worst setup path is again the accumulate loop of lane 2 (+0.150
ns, release 1.2: +0.151 ns).

6. Sign-off
===========

6.1 Release run X
-----------------

Release run X (section 9) ended in SIGNOFF PASS:

::

    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tbf: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/tbf.toml --record`` on its build then renewed
``runs/signoff.csv`` (SIGNOFF PASS, 31 passed, the record not compared),
and ``signoff run signoff/tbf.toml --release`` on the same build gave
SIGNOFF PASS with 32 checks. The record holds release run
X's figures: setup +0.1503 ns, hold +0.0958 ns, power 68.27 mW. The frozen
figures are 0 cells added, removed, resized and moved, and 237 nets
rerouted: the 227 changed nets and 10 nets that the repair route and the
antenna round moved. Equivalence proved every register of the patched
netlist against the release 1.3 synthesis, ``rtl`` compared it with the
1.3 RTL (with 440 compare points on random cycles, which ``make
mult-check`` proves, section 9), and gatesim ran the renewed bench on
both netlists. Every check passed at every corner in both modes; the
worst setup path is the accumulate loop of lane 2 (+0.150 ns) and the
worst hold +0.096 ns at the fast corner. Development run U13, ``signoff
run`` on the development build of commit 9e9a5ca, gave the same verdict
and figures, and its final DEF equals run X's byte for byte.

6.2 Release run W
-----------------

Release run W (section 9) ended in SIGNOFF PASS:

::

    SIGNOFF PASS tbf: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/tbf.toml --record`` on its build then wrote 16
figures to ``runs/signoff.csv`` (SIGNOFF PASS, 31 passed, the record not
compared), and ``signoff run signoff/tbf.toml --release`` on the same build
gave:

::

    SIGNOFF PASS tbf: 32 passed; not applicable: rebuilt, levels

The record then held run W's figures: setup +0.1334 ns, hold +0.0928 ns,
power 68.27 mW, 52,345 synthesized cells (release 1.2: +0.1507 ns,
+0.0922 ns, 68.15 mW, 52,246). Equivalence proved every
register of the patched netlist against the release 1.3 synthesis, ``rtl``
compared it with the 1.3 RTL (with the Booth multipliers' 440 compare
points on random cycles, as in release 1.2), and gatesim ran the renewed
bench, ``feed_clamp`` among its runs, on both netlists. The frozen figures
are 0 cells added, removed, resized and moved, and 1,121 nets rerouted: the
228 changed nets and 893 nets whose wires the router moved. Every check
passed at every corner in both modes; the worst setup path is Q's bit 0 in
slot 1 (+0.133 ns, section 5) and the worst hold +0.093 ns at the fast
corner.

6.3 Run U11
-----------

Run U11 is ``make patch gds`` at commit ae845ff on the development build,
with the base rebuilt from c54fbb7, and ``signoff run signoff/tbf.toml`` on
it. Its final DEF equals that of the exploratory run of the same plan byte
for byte. Sign-off passed 30 checks, left the antenna row open and failed
the record, because the pending list of ae845ff still held a row for it
that nothing failed under:

::

    OPEN  antenna      0 of 1 items passed
          fail nets: 2 nets break an antenna rule: table_bus_rdata[10] on Metal4
          at u_regs/_2108_/A2 (ratio 237.26, at most 200.00), eco_f0_c9i on Metal4
          at spare_x0550_y1511_nand2_0/B (ratio 204.73, at most 200.00)
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  record       18 of 19 items passed
          fail pending/*: nothing fails under the pending row tbf:record: remove the row
    SIGNOFF FAIL tbf (not signed off): 30 passed; failed: record; open: antenna

The record's other 18 items passed: every figure of run U11 is within the
record's bounds of release 1.2's. The row was removed from the pending
list after this run. A second ``signoff run`` on run U11's build, with
the pending list of the head, gave:

::

    SIGNOFF OPEN tbf (not signed off): 31 passed; open: antenna; not applicable: rebuilt, levels

Equivalence proved every register of the patched netlist against the
release 1.3 synthesis, and gatesim ran the renewed bench, ``feed_clamp``
among its runs, on both netlists. The frozen figures are 0 cells added,
removed, resized and moved, and 1,120 nets rerouted: the 226 changed nets
and 894 nets whose wires the router moved.

6.4 Run U5
----------

Run U5, the first form of the patch (commit 8135d71), ended in SIGNOFF FAIL
with 29 checks passed, setup -2.79 ns into bit 0 of the Q field in slot 1,
one antenna net at ratio 200.15, and the record open.

7. Before and After
===================

The table compares release 1.2 (release run T), the first form of the patch
(run U5), the fourth form as release run W routed it, with the router free
to move kept wires, and release 1.3 (release run X, every other wire
held). Slack and power figures are sign-off's unless the source says
otherwise.

========================================  ==================  ==================  ====================  ====================
Figure                                    Release 1.2 (T)     First form (U5)     Run W                 Release 1.3 (X)
========================================  ==================  ==================  ====================  ====================
spares used, left                         0, 2,008            34, 1,974           104, 1,904            105, 1,903
cells added, removed, resized, moved      --                  0, 0, 0, 0          0, 0, 0, 0            0, 0, 0, 0
nets rerouted                             --                  566 (87 changed)    1,121 (228 changed)   237 (227 changed)
masks changed                             --                  Metal1 to Metal5,   Metal1 to Metal5,     Metal1 to Metal5,
                                                              Via1 to Via4        Via1 to Via4          Via1 to Via4
LEF                                       --                  equal to 1.2's      equal to 1.2's        equal to 1.2's
setup, slow corner (ns)                   +0.151              -2.790              +0.133                +0.150
hold, fast corner (ns)                    +0.092              +0.089              +0.093                +0.096
bit 0 of the beat fields, setup (ns)      +0.934              -2.750              +0.156 (Q),           +0.275 (Q),
                                                                                  +0.330 (I)            +0.328 (I)
beat register, all bits, setup (ns)       +0.836              -2.750              +0.156                +0.275
beat register, hold (ns)                  +0.215              +0.222              +0.220                +0.217
accumulate loop, lanes 0, 1, 2 (ns)       +0.208, +0.344,     +0.208, +0.341,     +0.208, +0.334,       +0.207, +0.338,
                                          +0.177              +0.177              +0.179                +0.177
power, ``workload`` (mW)                  68.1                68.2                68.3                  68.3
clock network power (mW)                  25.8                25.8                25.8                  25.8
IR drop                                   0.12% (1.43 mV)     0.12% (1.43 mV)     0.12% (1.43 mV)       0.12% (1.43 mV)
antenna                                   clean               1 net (200.15)      clean                 clean
========================================  ==================  ==================  ====================  ====================

The beat register figures are ``make patch-timing``'s and the loop slacks
``make routed-timing``'s, both on the flow's extraction. Run U11, the
fourth form before the antenna repair, had setup +0.153 ns, bit 0 +0.209
ns, 102 spares and 1,120 nets rerouted, and two nets above the antenna
rule (204.73 and 237.26).

``make spare-report-final`` on run X lists the spares in use by kind
and by name (section 6 of its report, from
``build/eco/6_3_wires.spares_used``): 34 NOR2, 16 NAND2, 15 inverters, 14
XOR2, 13 AOI21, 10 buf_8, 2 OAI21 and 1 multiplexer; 1,427 logic spares
and flip-flops stay free, and the supply pins of all 2,008 spares and tie
cells are on their supply nets. With them in use, the worst distance from
a logic cell to a free spare around the feed path rises to 229.1 um
(multiplexers) to 353.9 um (XOR2): inverters 229.7, NAND2 238.6, NOR2
347.3, AOI21 331.0, OAI21 235.4, buffers 233.3 um. The flip-flop distances
are unchanged (144.8 um on ``clk_core``, 124.1 um on ``clk_fabric``). The
neighbourhood of the feed path now falls short of release 1.2's 150 um
radius for every logic kind; the report gives these without a bar, since
the radii were release 1.2's plan.

8. Masks
========

``make masks`` compares the GDS of run X with the base's cell by cell.
Only the top cell differs, on the metal-only layers, with about a third of
the shapes that run W's router changed:

::

    layer                 gds       cells  shapes added  removed  vias added  removed
    Metal1.drawing        8/0           1             0        0         214      120
    Metal2.drawing        10/0          1          1459      834        1085      478
    Via1.drawing          19/0          1             0        0         214      120
    Via2.drawing          29/0          1             0        0         871      358
    Metal3.drawing        30/0          1          1084      297        1237      368
    Via3.drawing          49/0          1             0        0         366       10
    Metal4.drawing        50/0          1           282        6         470       10
    Via4.drawing          66/0          1             0        0         104        0
    Metal5.drawing        67/0          1            59        0         104        0
    PASS  masks: 9 layers differ, all of them within Metal1 to Metal5 and Via1 to Via4

Run W changed 4,301 and 3,995 Metal2 shapes (added and removed) and
3,230 and 2,083 on Metal3, and brought three via cells that the router
had not used before (``VIA_Via2_XX``, ``VIA_Via3_XX``, ``VIA_Via4_XX``).

Its bad-input cases (``make test-masks``) reject an added TopMetal1 shape,
a moved GatPoly shape, a moved cell and a new cell, and pass a moved Metal2
shape and an added Via1.

9. Release Runs
===============

Run X was ``make signoff VIEWS_RUN_NAME=X`` in a fresh clone of commit
9e9a5ca with an empty build folder, 96 minutes on 8 threads, beside a
development sign-off run for part of the time. It rebuilt the base from
c54fbb7 (``make base-check``: all seven DEF sections equal to release
1.2's), synthesized the head's RTL, derived the patch, routed it with
every other wire held, and wrote the views. Its final DEF equals run U13's
byte for byte. Sign-off ended in SIGNOFF PASS (section 6.1), every own
check passed, among them ``make patch-timing`` (+0.275 ns on bit 0),
``make masks``, ``make lef-compare`` (the LEF of run X equals release
1.2's), ``make test-eco-antenna``, the spare report with its supply pin
check, and ``make mult-check``, which proved all 440 of the ``rtl``
check's undecided compare points on the final and on the synthesized
netlist (151 s and 159 s on 8 threads), with its bad-input cases; ``make
signoff`` exited 0. ``signoff run --record`` and ``--release`` followed on
its build. The hand-off views of release 1.3 are those written in run X's
build.

Release 1.3 is rebuilt by ``make signoff`` at commit 9e9a5ca; release 1.2
at c54fbb7, release 1.1 at 0ed1734 and release 1.0 at 8aa5eac.

Run W was ``make signoff VIEWS_RUN_NAME=W`` in a fresh clone of commit
ddc7ce9 with an empty build folder, 110 minutes on 8 threads. It rebuilt
the base from c54fbb7, synthesized the head's RTL, derived and applied the
patch, routed in the patch session with the router free to move kept
wires, with the antenna repair, and wrote the views. Its final DEF equals
run U12's byte for byte. Sign-off ended in SIGNOFF PASS (section 6.2),
every own check of that commit passed, and ``make signoff`` exited 0;
``signoff run --record`` and ``--release`` followed on its build. Its
layout is superseded by run X's, whose router moved 884 fewer nets.

Run V was ``make signoff VIEWS_RUN_NAME=V`` in a fresh clone of commit
ae845ff with an empty build folder, 114 minutes on 8 threads beside other
work. It rebuilt the base from c54fbb7 (``make base-check``: all seven DEF
sections equal to release 1.2's), synthesized the head's RTL, derived and
applied the patch, and wrote the views. Its final DEF equals run U11's
byte for byte. Sign-off ended as run U11's first sign-off did:

::

    SIGNOFF FAIL tbf (not signed off): 30 passed; failed: record; open: antenna;
    not applicable: rebuilt, levels

The record failed only on the pending row for the record, which the commit
after ae845ff removed, and ``make signoff`` exited 1 on sign-off's verdict.
Every own check passed: the floorplan, scan shift, clock report, routed
timing, SRAM reset, four-state, views, area, spare report, base and mask
checks with their bad-input cases, ``make patch-timing`` (+0.209 ns on bit
0) and ``make lef-compare`` (the LEF of run V equals release 1.2's).
``signoff run --record`` and ``--release`` were not run on the build,
because the antenna row is open. The views were written in run V's build.

Run U was ``make signoff VIEWS_RUN_NAME=U`` in a fresh clone of commit
8135d71, the first form: it equalled run U5, byte for byte in its final
DEF, and ended in SIGNOFF FAIL on the antenna net, whose pending row came
after that commit.

10. Not Done
============

- The repair route and the antenna round run in the patched database,
  where the router may move any wire in the way; they moved 10 nets that
  the patch does not change, a clock leaf net among them (section 4).
- A pin access pass run before the router, to name every pin without an
  access point at once, changed the whole block's access points (run U9),
  so the spares without access were found one a run and are listed in
  ``flow/eco_avoid.txt``.
- The antenna repair chooses spares by an estimate (0.2 um2 of metal per
  um of new branch). The routed ratios lie below the estimates on every
  repaired net (section 4), but the area of the new branches alone was
  not measured. Why taking out the jumper-only rounds of run U12's form
  changed the route was not traced (section 4).
- The cause of the 119 ps gain on Q's bit 0 between runs U12 and U13 was
  not traced path by path (section 5).

``routed_1_3.png`` shows run X's routed block, drawn by
``flow/layout_image.py`` from its final DEF (``make route-image``); at this
scale it is the same picture as release 1.2's, since the patch changes only
wires.
