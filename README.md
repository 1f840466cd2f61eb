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

![Routed tbf, release run M](runs/routed_small.png)

The picture shows the routed block of release run M (1,155.36 x 1,840.86
um die): the three weight lists in the west column, the predistortion table
and the power-sum SRAM in the east column, keep-outs in orange and the
TopMetal1 supply straps in blue. `runs/placed_units.png` shows the placed
standard cells coloured by unit.

## Status

The block is **signed off**: `signoff run signoff/tbf.toml --release` on the
build of release run M gave SIGNOFF PASS (30 checks passed, and frozen,
rebuilt, levels and faults not applicable). Setup and hold are met in both modes at
every corner (setup +0.119 ns at the slow corner, hold +0.074 ns at the fast
corner), and DRC, LVS, equivalence, gatesim on both netlists, crossings,
antennas, slew and capacitance, IR drop, clocks, power, coverage, mutants
and the goals pass. One target that the project's own scripts measure is
missed and listed in `signoff/pending`: the starting utilization in the
frozen outline is 54.1% against the plan's 53% (see the open items).

RTL freeze was declared at commit 503daf6. The RTL has changed since, for
review findings R18 (no asynchronous clear reaches an SRAM pin) and R19 (a
12-beat output buffer with a backpressure budget) at commit 0680622, and a
comment at commit 067f002. The outline fixed at RTL freeze, from the 53%
starting utilization, is a die of 1,155.36 x 1,840.86 um (2,126,856 um2, the
specification's goal at most 2,126,860 um2) with a core of 1,135.20 x
1,818.18 um. `flow/settings.tcl` holds these numbers and the floorplan check
holds the database to them.

The targets and the results of release run M (`make signoff` in a fresh
clone of commit 9070f7f with an empty build folder, 90 minutes on
8 threads) are given below. The sign-off command ended that run in SIGNOFF
OPEN on the record alone, since `runs/signoff.csv` did not exist yet, and
`make signoff` exited with an error because the floorplan check failed on
the starting utilization. The item was then listed, the record was written
by `signoff run --record` on the same build (SIGNOFF PASS), the own checks
were run again on that build at commit 646d27b and all passed, and the
release run followed. The run records are in `runs/release_1_0.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 | +0.119 ns | sign-off |
| Hold, every corner, both modes | slack >= 0 | +0.074 ns (fast) | sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.27 ns) | sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Throughput under the backpressure budget | 20 core cycles per instant | 20.0 | bench `backpressure` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.146, +0.184, +0.256 ns | `make routed-timing` |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.593 (die), 1.602 (core) | frozen outline |
| Starting utilization | 53% | 54.1% in the frozen outline, missed and listed (64.2% routed) | `make check-floorplan`, sign-off |
| Placed cells | about 33,000 (estimate) | 66,145 routed, 55,246 logic cells | sign-off, `runs/sizing.rst` |
| Accumulator file cell area | reported | 118,453 um2 | `make routed-timing` |
| Static IR drop | <= 2% per rail | 0.12% (1.47 mV) | sign-off |
| Power, `workload` activity | reported | 69.4 mW | sign-off |
| Clock skew, insertion delay (`clk_core`, slow) | reported | 0.29 ns, 1.94 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| SRAM pins after a core reset, clear arcs timed | no path from the reset | none; worst pin +1.93 ns setup, +0.069 ns hold | `make reset-sram-timing` |
| DRC, LVS | clean | 0 markers, pass | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` on run M |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement (`make place`), the floorplan check and its bad-input case,
`signoff run --early` on the placed database and the four-state reset check
of the synthesized netlist, and ends with a line of passed and failed steps.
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

Closed in this release:

- Review item R18: no asynchronous clear reaches an SRAM pin. The 194
  registers in the SRAM pins' fan-in take the core reset synchronously, and
  `make reset-sram-timing` finds no path from the core reset synchronizer to
  an SRAM pin at either corner with clear-to-Q arcs timed (run J's database:
  -3.200 ns on the power sums' B_MEN).
- Review item R19: the output buffer holds 12 beats, and the backpressure
  budget (at most 8 low cycles of `m_axis_feed_tready` in any 20
  consecutive cycles) keeps 20 cycles per instant (bench `backpressure`).
- Review items R22 to R26 of the second review of the post-review changes,
  all minor, fixed in the specification, the interface description and one
  comment.
- Table data pin slew: a buffer beside every SRAM input on a shared net
  (`runs/slew_pin_buffers.rst`), no slew or capacitance miss in run M.
- The ECO extracts in a session of its own and routes only the nets that it
  changed; its slow-corner setup estimate held within 1 ps
  (`runs/eco_incremental.rst`).
- Hand-off views stand alone: SDCs resolved to numbers, LEF antenna data,
  Liberty for both modes at both corners, each in its own session.
- RTL assertions are disabled in reset, and the four-state reset check also
  runs on the routed netlist.

Open and listed:

- `floorplan-utilization` (own check, in `signoff/pending`): the starting
  utilization in the frozen outline is 54.1% against the plan's 53% within
  1 point, because the 12-beat buffer added 25,700 um2 of cells after RTL
  freeze and the specification's die-area goal holds the outline. The
  floorplan check passes only on failures that the pending list names.
- Mutants 8, 31, 91 and 110 survive the bench while the mutant bars pass
  (28 of 30, 18 of 20). None changes a port or a bus-visible register, by
  cycle-by-cycle reasoning: 8 (`drain_feed` never reset) is loaded in the
  cycle before `drain_valid` rises and every reader is qualified by a valid
  bit; 31 (`drain_enabled` inverted) toggles three times between its load
  and its only reader 4 cycles later, so the reader sees the loaded value;
  91 and 110 add power-sum reads in idle cycles whose data is never
  sampled. The bench may not reach inside the design and mutants are
  simulated without RTL assertions, so port B's enable cannot be checked
  against the schedule, and no test was written for these four. Mutant 33
  of the last release (`queued[4]` stuck at 0) is not drawn now; the count
  never exceeds 11.
- The placed cell count (66,145 routed, 55,246 logic cells) is far above the
  requirement's estimate of 33,000, while the specification's locked limits
  plan 66,000 synthesized cells. LANES stays at 3 (`runs/sizing.rst`).
- The setup margin of the block is small (+0.119 ns in the accumulate loop
  of lane 0 at the slow corner).
- The ECO's fast-corner hold estimate was 10 ps above its fresh extraction,
  which its report marks; sign-off's hold slack is +0.074 ns.
- The reset runs of the bench do not enable the power monitor, so the power
  sums are not read back after a core reset.
