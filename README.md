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

![Routed tbf, run H](runs/routed_small.png)

The picture shows the routed block of run H (1,155.36 x 1,840.86 um die): the
three weight lists in the west column, the predistortion table and the
power-sum SRAM in the east column, keep-outs in orange and the TopMetal1
supply straps in blue.

## Status

The block is **not signed off**. Run H, the routed design of this revision's
flow, meets setup and hold at sign-off in both modes at every corner
(setup +0.109 ns, hold +0.076 ns), and passes DRC, LVS, equivalence,
gatesim, crossings, antennas, IR drop and the rest, but misses the slew limit
on eight SRAM data pins and the capacitance limit on one capture register.
The global-route stage now repairs both with a margin, which the release run
from a clean checkout (`make signoff`) is the first to exercise. The open
items are listed in `signoff/pending` and below.

RTL freeze is declared at commit 503daf6: the RTL has not changed since, and
later changes need a reason from a report, a review finding or a failing
test. The outline fixed at RTL freeze, from the 53% starting utilization, is
a die of 1,155.36 x 1,840.86 um (2,126,856 um2) with a core of
1,135.20 x 1,818.18 um (2,063,998 um2). `flow/settings.tcl` holds these
numbers and the floorplan check holds the database to them.

The targets and the measured results are given below. Run H is the routed
run of commit 9c3402a's flow with the ECO stage of commit 58e6f2b less its
reroute of pin nets (runs/routing_second.rst). Its timing and electrical
figures are from `signoff run --only` on the final layout (H2), and its DRC,
LVS, IR, power and function figures from the full sign-off run on the
layout of the ECO's previous attempt (H1), which differs from H2 only in the
ECO's cells and wires.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 | +0.109 ns | run H2 |
| Hold, every corner, both modes | slack >= 0 | +0.076 ns (fast) | run H2 |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.47 ns) | run H2 |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload`, run H1 |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load`, run H1 |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.139, +0.339, +0.528 ns (flow extraction, slow) | run H2 routed timing report |
| Feed path, accumulator read to output register | <= 14 cycles | 12 cycles | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.602 | frozen outline |
| Starting utilization | 53% | 52.9% (63% routed) | frozen outline, run H |
| Placed cells | about 33,000 (estimate) | 63,374 routed, 53,267 logic cells | run H, runs/sizing.rst |
| Accumulator file cell area | reported | 117,223 um2 routed | run H2 routed timing report |
| Static IR drop | <= 2% per rail | 0.13% (1.55 mV) | run H1 |
| Power, `workload` activity | reported | 67.4 mW | run H1 |
| Clock skew, insertion delay (`clk_core`) | reported | 0.22 ns, 1.94 ns | run H2 |
| Slew, capacitance, fanout | Liberty and SDC limits | 8 slew and 1 capacitance misses | run H2 |
| DRC, LVS | clean | 0 markers, pass | run H1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (run H1) | run H |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement
(`make place`), the floorplan check and its bad-input case, and
`signoff run --early` on the placed database and the four-state reset check
of the synthesized netlist, and ends with a line of passed
and failed steps. It takes about 10 to 15 minutes.

| Target | Function |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench and mutants through `signoff` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, scan replacement, grid, placement, timing |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make gds` | clock trees, routing, final database and GDS |
| `make eco` | timing repair on the extracted routed design, rerouting the changed nets |
| `make views` | hand-off views in `build/views` (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) |
| `make routed-timing` | slack by unit, accumulator file area and loop slack of each lane, routed |
| `make signoff` | every stage to GDS and the views, full `signoff run`, then every own check |

The project needs the tools of the machine image: the `signoff` command
(the project's sign-off, never modified), Yosys with `read_slang`,
OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, KLayout and the
IHP SG13G2 PDK at `$PDK_ROOT`. Build outputs go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model used by the bench |
| `tb/` | self-checking testbench (11 runs) |
| `constraints/` | `func` and `shift` SDC |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/`, `tests/` | floorplan check, CI steps and their test cases |
| `runs/` | run table, run records, layout picture |

## Open items

- Slew and capacitance: eight predistortion-table data pins (worst 1.032 ns
  against 0.595 ns) and one weight-list capture register (338 fF against
  300 fF) in run H. The global-route stage now repairs them with a 20%
  margin; the release run is the first to route with it.
- `make signoff` has been started from a clean checkout of commit 58e6f2b;
  its result is not recorded in this revision.
- Sign-off record: `runs/signoff.csv` is written with `--record` from the
  first run without failures.
- The placed cell count is far above the requirement's estimate of 33,000,
  while the specification's locked limits plan 66,000 cells. LANES stays at
  3 (runs/sizing.rst).
- Four mutants survive the bench, none visible at the ports by the reasoning
  given here: the drain feed index is never reset (it is loaded in the cycle
  before the drain becomes valid), bit 4 of the output queue count stuck at 0
  (the count never exceeds 9), and two that add idle reads of the power-sum
  SRAM. No test can reach them, and none was written.
- The RTL assertions are not disabled during reset, so an RTL simulation
  from a random start state stops on them at the first clock edges. The
  netlist runs of gatesim carry no assertions and pass.
