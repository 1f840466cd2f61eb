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
um die): the three weight lists in the west column, the predistortion table
and the power-sum SRAM in the east column, keep-outs in orange and the
TopMetal1 supply straps in blue. `runs/placed_spares.png` shows the placed
standard cells coloured by unit, with the spare-cell clusters in black.

## Status

Release 1.2 is **signed off**. `signoff run signoff/tbf.toml --release` on
the build of release run T gave SIGNOFF PASS: 30 checks passed, the lock
and the record among them, and frozen, rebuilt, levels and faults were not
applicable. Setup and hold are met in both modes at every corner: setup
+0.151 ns at the slow corner, hold +0.092 ns at the fast corner. DRC, LVS,
equivalence, gatesim on both netlists, crossings, antennas, slew and
capacitance, grid, IR drop, clocks, power, coverage, mutants and the goals
pass. Every target that the project's own scripts measure is met, and
`signoff/pending` is empty.

Release 1.2 adds spare cells to the base layers, so that a change after
the base masks can be made in metal alone. 2,008 spare cells in 90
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
its release run T; the commits after it change only documents and run
records. Release 1.2's database, rebuilt so on 8 threads, is the base for
metal-only changes: `build/flow/6_final.odb` with its SPEFs, and `make
spare-lookup SPARE_ODB=build/flow/6_final.odb SPARE_AT=...` to find the
spares nearest a cell or a point.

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

The targets and the results of release run T are given below. Run T was
`make signoff VIEWS_RUN_NAME=T` in a fresh clone of commit c54fbb7 with an
empty build folder, 87 minutes on 8 threads. It ended in SIGNOFF PASS with
30 checks passed, every own check passed, and the command exited 0. The
commits after c54fbb7 change only documents and run records, so `make
signoff` at the head rebuilds the same design.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 (release: +0.100 ns) | +0.151 ns | sign-off |
| Hold, every corner, both modes | slack >= 0 (release: +0.070 ns) | +0.092 ns (fast) | sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.26 ns) | sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Throughput under the backpressure budget | 20 core cycles per instant | 20.0 | bench `backpressure` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.208, +0.344, +0.177 ns | `make routed-timing` |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.593 (die), 1.602 (core) | frozen outline |
| Starting utilization | 53% | 52.05% with the spares in the frozen outline (62.0% routed) | `make check-floorplan`, sign-off |
| Spare cells | 1% to 3% of the cell area | 24,102 um2, 2.72% of the routed cell area | `make spare-report-final` |
| Spare coverage | 150 um (logic), 250 um (flip-flops) | 128.7 um, 144.8 um (`clk_core`), 124.1 um (`clk_fabric`) | `make spare-report-final` |
| Placed cells | about 33,000 (estimate) | 60,759 routed, 47,954 logic cells synthesized | sign-off, `runs/sizing.rst` |
| Accumulator file cell area | reported | 118,921 um2 | `make routed-timing` |
| Static IR drop | <= 2% per rail | 0.12% (1.43 mV) | sign-off |
| Power, `workload` activity | reported | 68.1 mW, clock network 25.8 mW (1.1: 67.7 and 25.8 mW) | sign-off |
| Clock skew, insertion delay (`clk_core`, slow) | reported | 0.342 ns, 1.944 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| SRAM pins after a core reset, clear arcs timed | no path from the reset | none; worst pin +0.991 ns setup, +0.105 ns hold | `make reset-sram-timing` |
| DRC, LVS | clean | 0 markers, pass | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` on run T |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement (`make place`, spare cells included), the floorplan check and its
bad-input case, the spare report on the placed database with its bad-input
cases, `signoff run --early` on the placed database, the four-state reset
check of the synthesized netlist and the area report with its bad-input
case, and ends with a line of passed and failed steps. On commit e46965a it
took 8 minutes (9 steps passed) beside release run S.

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
| `make signoff` | every stage to GDS and the views, full `signoff run`, then every own check |

`make signoff` takes about 75 to 90 minutes on 8 threads. The project needs
the tools of the machine image: the `signoff` command (the project's
sign-off, never modified), Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK at `$PDK_ROOT`. Build outputs go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model used by the bench |
| `tb/` | self-checking testbench (11 runs) |
| `constraints/` | `func` and `shift` SDC |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/`, `tests/` | own checks, CI steps and their bad-input cases |
| `runs/` | run table, run records, layout pictures, sign-off record |

## Closed and open items

Closed in release 1.2:

- Spare cells in the base layers: the plan in the specification (section
  14.3), fixed before the first placement; `flow/spares.tcl`, which creates
  the clusters after global placement from the plan's pitch and weighting
  and leaves the other cells' legal places to detailed placement; `make
  spare-report` in CI and `make spare-report-final` in `make signoff`,
  with a lookup (`make spare-lookup`) and bad-input cases for a floating
  input, an input and an output on a functional net, and a missing cluster
  (`tests/cases/spare_bad.sh`). The floorplan check and the scan shift
  simulation count the 80 spare flip-flops apart from the chained ones.
- The ECO's repair after a buffer insertion now has parasitics for the two
  nets that the buffer splits (`runs/eco_split_nets.rst`), and a second ECO
  round repairs on a fresh extraction of the first. In run T the estimates
  held within 2 ps of the fresh extraction after the second round.
- `scripts/clock_report.tcl` reads the final stage's SPEFs, which the one
  extraction procedure (`flow/extract.tcl`) writes, and fails on a missing
  or unreadable one.
- The cause of the `clk_core` skew rise from 0.286 ns (1.0) to 0.388 ns
  (1.1) is recorded in `runs/clock_skew.rst`: the accumulator file's clock
  gates receive the clock in steps of one 0.1 ns delay buffer. Release 1.2
  reads 0.342 ns; the spare flip-flops' effect on both trees is given in
  `runs/release_1_2.rst` (section 6).
- The ECO repairs hold to 0.10 ns on its extraction, since sign-off read
  11.5 ps less hold than the ECO's fresh extraction on one path of run S.

The items closed in releases 1.0 and 1.1 are given in `runs/release_1_0.rst`
and `runs/release_1_1.rst`.

Open and listed:

- The sign-off `rtl` check does not prove the Booth multipliers: 440 of
  16,847 compare points (every product register of the lane and feed-path
  multipliers) rest on 20,000 random cycles. Those registers are checked by
  simulation only (that check's cycles and the bench on both netlists in
  `gatesim`). No exhaustive or formal check of the multipliers was written.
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
- The spare report checks ties, outputs and places, not the spares' supply
  pins; sign-off's grid check covers those.
- The reset runs of the bench do not enable the power monitor, so the power
  sums are not read back after a core reset.
