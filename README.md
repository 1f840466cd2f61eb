# tbf: transmit beam synthesizer with per-feed power equalization

`tbf` forms 16 feed signals from 12 beam signals for one eighth of a
mobile-satellite payload processor. Every instant (20 cycles of the 120 MHz
core clock, 6 Msps) it takes 12 complex beam samples on a 96-bit AXI4-Stream,
multiplies them by up to 16 complex weights per lane in three lanes, sums the
products into 16 feed accumulators, applies a per-feed gain and a
power-indexed predistortion gain, and sends 16 complex feed samples on a
128-bit AXI4-Stream. A power monitor steps each feed's gain towards a common
power target every 2,048 instants. Plans, tables and gains are loaded over
AHB-Lite on a 50 MHz fabric clock. The block is hardened flat on IHP SG13G2
with five SRAM macros.

![Routed tbf, release run T](runs/routed_small.png)

The picture shows the routed block of release run T (1,155.36 x 1,840.86
um die), which release 1.3 changes only in its wires (`runs/routed_1_3.png`
is run X's): the three weight lists in the west column, the predistortion table
and the power-sum SRAM in the east column, keep-outs in orange and the
TopMetal1 supply straps in blue. `runs/placed_spares.png` shows the placed
standard cells coloured by unit, with the spare-cell clusters in black.

## Status

Release 1.3 is **signed off**: `signoff run signoff/tbf.toml --release` on
the build of release run X (commit 9e9a5ca) gave SIGNOFF PASS. It clamps
the feed output symmetrically to [-8191, +8191], because the feed framer
negates some feeds and -8192 has no negation in 14 bits (specification,
section 3.4). The RTL, the reference model, the bench and the documents
carry the change; the layout carries it as a metal-only patch of 105 spare
cells on release 1.2's final database, with only Metal1 to Metal5 and Via1
to Via4 changed. The patch reads the test for -8192 from the stage-7
adder's first gates, which settle early, so that only the last two or three
spare gates lie on bit 0's path (`runs/release_1_3.rst`, sections 3 and 5).
The changed nets are routed in a session where every other net is held as
special wiring, and a short repair route then moves 10 held nets that were
in the way (section 4 of the record). Two nets that broke the antenna rule
after the route get idle spares' inputs as gate area, since no diode may
be added. Release 1.3 is the hand-off; release 1.2 stays buildable at its
own commit.

Release run X was `make signoff VIEWS_RUN_NAME=X` in a fresh clone of
commit 9e9a5ca with an empty build folder, 96 minutes on 8 threads, beside
other work. It rebuilt the base from commit c54fbb7, synthesized the head's
RTL, derived and applied the patch, and ended in SIGNOFF PASS with 32
checks passed; every own check passed and the command exited 0. `signoff
run --record` and `--release` followed on its build. Its final DEF equals
that of development run U13 byte for byte. The figures below are run X's.
Release run W (commit ddc7ce9), whose router moved 893 nets that the patch
does not change, was signed off before it and is superseded.

| Figure | Target | Run X | Source |
|---|---|---|---|
| Setup, slow corner | >= +0.100 ns (release 1.2: +0.151) | +0.150 ns (accumulate loop, lane 2) | sign-off |
| Hold, fast corner | >= +0.070 ns (release 1.2: +0.092) | +0.096 ns | sign-off |
| Accumulate loop, lanes 0, 1, 2 | positive | +0.207, +0.338, +0.177 ns | `make routed-timing` |
| Bit 0 of the beat fields, setup | reported (release 1.2: +0.934 ns) | +0.275 ns (Q), +0.328 ns (I) | `make patch-timing` |
| Spares used, left | reported | 105 (34 NOR2, 16 NAND2, 15 inverters, 14 XOR2, 13 AOI21, 10 buf_8, 2 OAI21, 1 multiplexer), 1,903 | `make spare-report-final` |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off `frozen` |
| Nets rerouted | only the changed ones | 237 (227 changed, 10 moved by the repair route) | sign-off `frozen` |
| Masks changed | Metal1 to Metal5, Via1 to Via4 only | Metal1 to Metal5, Via1 to Via4 | `make masks` |
| LEF | reported | equal to release 1.2's | `make lef-compare` |
| Power, clock network | reported (release 1.2: 68.1, 25.8 mW) | 68.3, 25.8 mW | sign-off |
| Static IR drop | <= 2% | 0.12% (1.43 mV) | sign-off |
| Antenna | no violation | none | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` on run X |

Release 1.3 is rebuilt by `make signoff` at the head: it rebuilds the base
from commit c54fbb7 into `build/base` (`make base`, checked by `make
base-check`), synthesizes the head's RTL, derives and applies the patch
(`make patch`) into `build/eco`, and signs off from there. The full flow at
the head (`make place`, `make final` into `build/flow`) stays as it is for
the next all-layer release, and CI runs it through placement.

Release 1.2 is **signed off**: `signoff run signoff/tbf.toml --release` on
the build of release run T gave SIGNOFF PASS with 30 checks passed. It adds
spare cells to the base layers, so that a change after the base masks can
be made in metal alone. 2,008 spare cells in 90
clusters (24,102 um2, 2.72% of the routed cell area) hold inverters, NAND2,
NOR2, AOI21, OAI21, multiplexers, XOR2, strong buffers and 80 scan
flip-flops (73 on `clk_core`, 7 on `clk_fabric`), each input on a tie cell
of its own cluster. Every logic cell lies within 150 um of a free spare of
each logic kind (worst 128.7 um) and every flip-flop within 250 um of a
spare flip-flop of its clock (worst 144.8 um on `clk_core`, 124.1 um on
`clk_fabric`). The starting utilization with the spares is 52.05% against
the plan's 53.0%. The function, the RTL, the testbench and the reference
model are those of release 1.1. The plan is in the specification (section
14.3), the record of the change, with the figures before and after, in
`runs/release_1_2.rst`, and the use of the spares in the integration notes
(section 10).

Release 1.2 is rebuilt by `make signoff` at commit c54fbb7, the commit of
its release run T, and at the head by `make base` into `build/base`.
Release 1.2's database, rebuilt so on 8 threads, is the base for
metal-only changes: `build/base/src/build/flow/6_final.odb` with its SPEFs,
and `make spare-lookup SPARE_ODB=build/base/src/build/flow/6_final.odb
SPARE_AT=...` to find the spares nearest a cell or a point. Release 1.3 is
rebuilt by `make signoff` at commit 9e9a5ca, the commit of its release run
X; its form of release run W, whose router moved kept wires, at ddc7ce9,
and its first form, not signed off, at 8135d71.

Release 1.1 is rebuilt by `make signoff` at commit 0ed1734, the commit of
its release run P; commit 203ba1b, its last, changes only documents.
Release 1.0 is rebuilt by `make signoff` at commit 8aa5eac. Its release
run M was made at commit 9070f7f, whose design and flow stages are those
of 8aa5eac; 8aa5eac adds the listing of the utilization miss, the record
and the documents.

RTL freeze was declared at commit 503daf6. The RTL has changed since, for
review findings R18 (no asynchronous clear reaches an SRAM pin) and R19 (a
12-beat output buffer with a backpressure budget) at commit 0680622, and a
comment at commit 067f002. The outline fixed at RTL freeze, from the 53%
starting utilization, is a die of 1,155.36 x 1,840.86 um (2,126,856 um2, the
specification's goal at most 2,126,860 um2) with a core of 1,135.20 x
1,818.18 um. `flow/settings.tcl` holds these numbers and the floorplan check
holds the database to them.

The targets and the results of release run X (release 1.3, commit
9e9a5ca) are given below; the spare coverage within the bars is release
1.2's (run T), whose cells and places release 1.3 keeps. The commits after
9e9a5ca change only documents and run records, so `make signoff` at the
head rebuilds the same design.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 (release: +0.100 ns) | +0.150 ns | sign-off |
| Hold, every corner, both modes | slack >= 0 (release: +0.070 ns) | +0.096 ns (fast) | sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.26 ns) | sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Throughput under the backpressure budget | 20 core cycles per instant | 20.0 | bench `backpressure` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.207, +0.338, +0.177 ns | `make routed-timing` |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.593 (die), 1.602 (core) | frozen outline |
| Starting utilization | 53% | 52.05% with the spares in the frozen outline (62.0% routed) | `make check-floorplan`, sign-off |
| Spare cells | 1% to 3% of the cell area | 24,102 um2, 2.72% of the routed cell area (release 1.3 uses 105 of 2,008) | `make spare-report-final` |
| Spare coverage | 150 um (logic), 250 um (flip-flops) | release 1.2: 128.7 um, 144.8 um (`clk_core`), 124.1 um (`clk_fabric`); release 1.3: logic up to 353.9 um near the feed path, no bar | `make spare-report-final` |
| Placed cells | about 33,000 (estimate) | 60,759 routed, 47,954 logic cells synthesized | sign-off, `runs/sizing.rst` |
| Accumulator file cell area | reported | 118,921 um2 | `make routed-timing` |
| Static IR drop | <= 2% per rail | 0.12% (1.43 mV) | sign-off |
| Power, `workload` activity | reported | 68.3 mW, clock network 25.8 mW (1.2: 68.1 and 25.8 mW) | sign-off |
| Clock skew, insertion delay (`clk_core`, slow) | reported | 0.342 ns, 1.948 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| SRAM pins after a core reset, clear arcs timed | no path from the reset | none; worst pin +0.991 ns setup, +0.105 ns hold | `make reset-sram-timing` |
| DRC, LVS | clean | 0 markers, pass | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` on run X |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement (`make place`, spare cells included), the floorplan check and its
bad-input case, the spare report on the placed database with its bad-input
cases, `signoff run --early` on the placed database, the four-state reset
check of the synthesized netlist, the area report with its bad-input case
and the patch's antenna report parser on good and bad reports (`make
test-eco-antenna`), and ends with a line of passed and failed steps. On a
fresh clone of commit b5e727c with an empty HOME it took 6 minutes (10
steps passed).

| Target | Function |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, scan replacement, grid, placement, timing |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | two ECO rounds on the routed database, each on a fresh extraction: timing and slew repair, only the changed nets routed again |
| `make views` | hand-off views in `build/views` (GDS, LEF with antenna data, Liberty for both modes at both corners, netlist, SPEF, standalone SDC) |
| `make routed-timing` | slack by unit, accumulator file area and loop slack of each lane, routed |
| `make reset-sram-timing` | SRAM pins timed with clear-to-Q arcs at both corners |
| `make spare-report` | spare count and area by kind, worst distance from a logic cell and a flip-flop to the nearest free spare of each kind, tie and output checks, on the placed database (`make spare-report-final` on the final one; `SPARE_USED=<file>` leaves out the spares in use) |
| `make spare-lookup SPARE_AT=<instance or x,y>` | nearest free spare of each kind to a named cell or a point, with its place and distance |
| `make clock-report` | insertion delay and skew of each clock on the final SPEFs, first-level branches, clock gates, SRAM clock pins and the tree paths of the extreme sinks |
| `make area-report` | synthesized area by unit and by kind of cell (flip-flops, multipliers and adders with their operand widths, accumulator file multiplexers, reset and enable gates, ABC's buffers) in `build/flow/reports/area_report.txt` |
| `make base`, `make base-check` | release 1.2 rebuilt from commit c54fbb7 in `build/base`, and its DEF held to release run T's section by section (`runs/release_1_2_def.md5`) |
| `make patch` | release 1.3's patch: changed registers, taps and spares from the 1.2 and 1.3 syntheses (`scripts/eco_derive.py`), the spares wired into the base (`flow/eco_patch.tcl`), the changed nets routed in a scratch session with every other net held as special wiring (`flow/eco_route.tcl`), their wires copied back with a short repair route (`flow/eco_wires.tcl`), nets above the antenna rule given idle spares' inputs as gate area (`flow/eco_antenna.tcl`), final database, SPEFs and netlist in `build/eco` |
| `make patch-timing` | setup and hold into the beat register, on the base and on the patch |
| `make test-eco-antenna` | the patch's antenna repair reads `check_antennas`'s report: a good report gives its violations, and a violation without a net, pin or ratio, or on a line of another form, stops it |
| `make masks`, `make lef-compare` | the patch's GDS against the base's, layer by layer, and its LEF against release 1.2's |
| `make mult-check` | every multiplier register that sign-off's `rtl` check leaves on random cycles (its `build/signoff/full/rtl/points.txt`) proved for every operand value on the final and the synthesized netlists, against the RTL as Yosys elaborates it (`make test-mult-check`: a NOR2 in place of a NAND2 and a missing operand flip-flop) |
| `make signoff` | the base, the synthesis and the patch to GDS and the views, full `signoff run`, then every own check |

`make signoff` takes about 100 minutes on 8 threads (96 in run X, 110 in
run W), of which the base's rebuild takes about 45. The project needs
the tools of the machine image: the `signoff` command (the project's
sign-off, never modified), Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
gcc and ABC (`yosys-abc`), and the IHP SG13G2 PDK at `$PDK_ROOT`. Build outputs go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model used by the bench |
| `tb/` | self-checking testbench (12 runs) |
| `constraints/` | `func` and `shift` SDC |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/`, `tests/` | own checks, CI steps and their bad-input cases |
| `runs/` | run table, run records, layout pictures, sign-off record |

## Closed and open items

Closed in release 1.3, with the figures of release run X:

- The symmetric output clamp in the specification (section 3.4, with the
  notation ssat14), the interface description (feed fields in [-8191,
  +8191]), the integration notes (section 10.1) and the change record
  `runs/release_1_3.rst`.
- RTL, model and bench: one comparison and one constant in `saturate14`;
  the bench run `feed_clamp` drives -8192 and below in I and Q of every slot
  and checks -8191 at the port, and +8191 and -8191 unchanged; every earlier
  run stays and passes; the fault `old_lower_bound` fails the bench
  (sign-off `faults`); the reset runs read back the power sums after the
  resets; coverage 99.6% of lines and 99.3% of branches, mutants 28 of 30
  and 18 of 20.
- The patch from spares by script, with no cell added, removed, moved or
  resized and nothing on TopVia1 or TopMetal1 changed; equivalence with the
  1.3 synthesis proved, `rtl` and gatesim on both netlists passed; the used
  spares left out of the spare report (`SPARE_USED`), whose coverage is
  then reported without the base's bar; bad-input cases for a lookup of an
  unknown instance and a used list that names a logic cell
  (`tests/cases/spare_bad.sh`).
- The base rebuilt from commit c54fbb7 by a make target, with its DEF
  checked against run T's; the mask comparison with its bad-input cases.
- Routing with every other wire held: the changed nets are routed in a
  session where every other net is special wiring, the detailed router's
  patch rectangles included, whose absence had left run U3's 25 spacing
  violations; a short repair route in the patched database clears what
  that session leaves at held wiring. Release run X changed the wires of
  237 nets, the 227 changed ones and 10 that the repair route and the
  antenna round moved, against 893 moved in run W.
- Timing of the patch: setup +0.150 ns and hold +0.096 ns at sign-off, bit
  0 of the beat fields +0.275 ns, the loops of the three lanes positive.
  The fourth form reads the test for -8192 carry-free from the stage-7
  adder's first gates and rewires the I field's bit 0 gate on its NOT ovf
  pin (`runs/release_1_3.rst`, sections 3.2 and 5); the derivation's own
  simulation check failed a first form of it, whose carry into bit 17 could
  be 2, in 4 beat bits.
- Antenna: jumpers on the changed nets' global routes, and idle spares'
  inputs as gate area for the two nets still above the rule after the
  detailed route (`flow/eco_antenna.tcl`, with its report parser's
  bad-input cases in `make test-eco-antenna`); no violation is left, and
  `signoff/pending` is empty.
- Release from a clean checkout: release run X, SIGNOFF PASS, every own
  check passed, `--record` and `--release` on its build; views written in
  its build; rebuild commits of releases 1.0 to 1.3 named above.
- The spare report checks every spare's supply pins, each on a supply net
  of its own type, with a bad-input case (one spare's VDD on no net,
  another's VSS on VDD) in `make test-spare-report`. On run X it passes
  4,016 supply pins of 2,008 spares and tie cells.
- The Booth multipliers are proved. `make mult-check` takes the 440
  compare points that sign-off's `rtl` check leaves on 20,000 random
  cycles (every product register of the lane and feed-path multipliers,
  and the feed path's `scaled`, `square` and `shaped_gain` registers) and
  proves each register's cone in the netlist equal to the RTL's for every
  value of its leaf registers: by exhaustive bit-parallel simulation up to
  32 leaves, with the partial products also held to the integer product,
  and by ABC's equivalence check in 256 cases of `word_fraction` for
  `shaped_gain` (172 leaves). Four registers that synthesis removed are
  shown in the RTL to equal a kept bit or zero. In run X it proved 440 of
  440 on the final and on the synthesized netlist, in 151 s and 159 s on 8
  threads; `make test-mult-check` fails a netlist with one NAND2 made a
  NOR2 and one without an operand flip-flop.
- The antenna repair's estimates were compared with the routed ratios:
  51.9 against 10.68 and 98.6 against 88.36 in run X, 96.6 against 87.63
  and 52.0 against 7.58 in run W (`runs/release_1_3.rst`, section 4).

The items closed in releases 1.0 to 1.2 are given in `runs/release_1_0.rst`,
`runs/release_1_1.rst` and `runs/release_1_2.rst`.

Open and listed:

- The multiplier check's RTL side rests on Yosys's elaboration and its own
  mapping of `*`, `+` and saturation. The partial products are also held to
  the integer product, but `scaled`, `square` and `shaped_gain` are not;
  `shaped_gain` rests on ABC's equivalence check, whose case split is
  written into the script. Reset values and the scan path are not compared
  there, only the functional D cone. Its list of points is read from
  sign-off's `rtl` report, so it runs only after `signoff run`.
- The cause of the 119 ps gain on Q's bit 0 between runs U12 and U13 was
  not traced path by path (`runs/release_1_3.rst`, section 5).
- Mutants 8, 31, 91 and 110 survive the bench while the mutant bars pass
  (28 of 30, 18 of 20). None changes a port or a bus-visible register, by
  cycle-by-cycle reasoning: 8 (`drain_feed` never reset) is loaded in the
  cycle before `drain_valid` rises and every reader is qualified by a valid
  bit; 31 (`drain_enabled` inverted) toggles three times between its load
  and its only reader 4 cycles later, so the reader sees the loaded value;
  91 and 110 add power-sum reads in idle cycles whose data is never
  sampled. The bench may not reach inside the design and mutants are
  simulated without RTL assertions, so port B's enable cannot be checked
  against the schedule, and no test was written for these four.
- The placed cell count (60,759 routed, 47,954 logic cells) is far above the
  requirement's estimate of 33,000, while the specification's locked limits
  plan 66,000 synthesized cells. LANES stays at 3 (`runs/sizing.rst`).
- The accumulator file's clock gates still receive the clock in delay-buffer
  steps, which sets `clk_core`'s skew. A step that balances the gates at
  the clock tree stage was tried on run R1's placement and not taken into
  the release (`runs/release_1_2.rst`, section 4.3).
- The ECO's first-round setup estimate misses the fresh extraction by about
  25 ps on the nets that it routes again; the second round closes it.
- The repair route and the antenna round of the patch run in the patched
  database, where the router may move any wire in the way: 10 nets that
  the patch does not change were moved in run X, among them a clock leaf
  net.
- Three spares, an AOI21 and two inverters, serve only as gate area for
  the antenna rule, their outputs open; the estimate that chose them counts
  0.2 um2 of metal per um of new branch. It lies above the routed ratios on
  both nets, but the new branches' own area was not measured.
- With the 105 spares in use, the feed path's neighbourhood falls short of
  release 1.2's 150 um spare radius for every logic kind (229 um to 354
  um), which a later metal-only change there would meet.
- Release runs U and V (fresh clones of commits 8135d71 and ae845ff) ended
  in SIGNOFF FAIL, on antenna and on a stale pending row; they are kept in
  the run table.
