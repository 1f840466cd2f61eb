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

![Routed tbf, release run P](runs/routed_small.png)

The picture shows the routed block of release run P (1,155.36 x 1,840.86
um die): the three weight lists in the west column, the predistortion table
and the power-sum SRAM in the east column, keep-outs in orange and the
TopMetal1 supply straps in blue. `runs/placed_units.png` shows the placed
standard cells coloured by unit.

## Status

Release 1.1 is **signed off**. `signoff run signoff/tbf.toml --release` on
the build of release run P gave SIGNOFF PASS: 30 checks passed, the lock
and the record among them, and frozen, rebuilt, levels and faults were not
applicable. Setup and hold are met in both modes at every corner: setup
+0.111 ns at the slow corner, hold +0.082 ns at the fast corner. DRC, LVS,
equivalence, gatesim on both netlists, crossings, antennas, slew and
capacitance, IR drop, clocks, power, coverage, mutants and the goals pass.
Every target that the project's own scripts measure is met, and
`signoff/pending` is empty.

Release 1.1 recovers standard-cell area within the outline fixed at RTL
freeze. Synthesis now maps the multipliers as radix-4 Booth multipliers
(`flow/config.mk`), chosen from the area report of release 1.0
(`runs/area_release_1_0.txt`). The cell area of the floorplan stage falls
from 722,469 to 655,305 um2, and the starting utilization from 54.1% to
50.88% against the plan's 53%. The RTL, the testbench and the reference
model are those of release 1.0. The record of the change, with the figures
before and after, is `runs/release_1_1.rst`.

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

The targets and the results of release run P are given below. Run P was
`make signoff` in a fresh clone of commit 0ed1734 with an empty build
folder, 76 minutes on 8 threads. It ended in SIGNOFF PASS with 30 checks
passed, every own check passed, and the command exited 0. The commits after
0ed1734 change only documents and run records, so `make signoff` at the
head rebuilds the same design. The run records are in
`runs/release_1_1.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 | +0.111 ns | sign-off |
| Hold, every corner, both modes | slack >= 0 | +0.082 ns (fast) | sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.12 ns) | sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Throughput under the backpressure budget | 20 core cycles per instant | 20.0 | bench `backpressure` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.170, +0.132, +0.220 ns | `make routed-timing` |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.593 (die), 1.602 (core) | frozen outline |
| Starting utilization | 53% | 50.88% in the frozen outline (60.8% routed) | `make check-floorplan`, sign-off |
| Placed cells | about 33,000 (estimate) | 58,697 routed, 47,954 logic cells | sign-off, `runs/sizing.rst` |
| Accumulator file cell area | reported | 118,324 um2 | `make routed-timing` |
| Static IR drop | <= 2% per rail | 0.16% (1.92 mV) | sign-off |
| Power, `workload` activity | reported | 67.7 mW (69.4 mW in release 1.0) | sign-off |
| Clock skew, insertion delay (`clk_core`, slow) | reported | 0.388 ns, 1.918 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| SRAM pins after a core reset, clear arcs timed | no path from the reset | none; worst pin +0.849 ns setup, +0.058 ns hold | `make reset-sram-timing` |
| DRC, LVS | clean | 0 markers, pass | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` on run P |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement (`make place`), the floorplan check and its bad-input case,
`signoff run --early` on the placed database, the four-state reset check
of the synthesized netlist and the area report with its bad-input case, and
ends with a line of passed and failed steps.
It takes about 10 to 15 minutes.

| Target | Function |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, scan replacement, grid, placement, timing |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | extraction in its own session, timing and slew repair, only the changed nets routed again |
| `make views` | hand-off views in `build/views` (GDS, LEF with antenna data, Liberty for both modes at both corners, netlist, SPEF, standalone SDC) |
| `make routed-timing` | slack by unit, accumulator file area and loop slack of each lane, routed |
| `make reset-sram-timing` | SRAM pins timed with clear-to-Q arcs at both corners |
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

Closed in release 1.1:

- Starting utilization (`floorplan-utilization`, listed in release 1.0):
  50.88% in the frozen outline against the plan's 53.0%, from Booth
  multipliers in synthesis. The floorplan check now treats 53.0% as a
  ceiling. The row has left `signoff/pending`.
- Area report: `make area-report` splits the synthesized netlist by unit
  and kind of cell, with a bad-input case (`tests/cases/area_report_bad.sh`).
  The reports of both releases are in `runs/`.
- One extraction procedure (`flow/extract.tcl`) serves the ECO's extraction
  stage and the final stage.
- The ECO buffers the net of a driver that is within 10% of its slew or
  capacitance limit and has no larger size (run N ended on one such flop
  at 608 fF against 600 fF). Its check lists the pins within 10% of a limit
  on a fresh extraction of its result.

The items closed in release 1.0 are given in `runs/release_1_0.rst`.

Open and listed:

- The sign-off `rtl` check does not prove the Booth multipliers: 440 of
  16,847 compare points (every product register of the lane and feed-path
  multipliers) rest on 20,000 random cycles, against 10 points in release
  1.0. Those registers are checked by simulation only (that check's cycles
  and the bench on both netlists in `gatesim`). No exhaustive or formal
  check of the multipliers was written.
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
- The placed cell count (58,697 routed, 47,954 logic cells) is far above the
  requirement's estimate of 33,000, while the specification's locked limits
  plan 66,000 synthesized cells. LANES stays at 3 (`runs/sizing.rst`).
- The setup margin of the block is small (+0.111 ns in the accumulate loop
  of lane 1 at the slow corner).
- The ECO's repair after a buffer insertion has no parasitics for the nets
  that the buffer splits. In run P its fast-corner hold estimate was 23 ps
  above its fresh extraction (+0.058 ns on a weight list's write data);
  sign-off's hold slack is +0.082 ns.
- The reset runs of the bench do not enable the power monitor, so the power
  sums are not read back after a core reset.
