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

![Routed tbf, run J](runs/routed_small.png)

The picture shows the routed block of run J (1,155.36 x 1,840.86 um die): the
three weight lists in the west column, the predistortion table and the
power-sum SRAM in the east column, keep-outs in orange and the TopMetal1
supply straps in blue.

## Status

The block is **not signed off**: the last full sign-off run (run J) ended in
SIGNOFF OPEN. Setup and hold are met in both modes at every corner (setup
+0.108 ns at the slow corner, hold +0.070 ns at the fast corner), and DRC,
LVS, equivalence, gatesim on both netlists, crossings, antennas, IR drop,
clocks, power, coverage and mutants pass. Two predistortion-table data pins
miss the slew limit by up to 27 ps, and the sign-off record is not written
until a run passes. Both are listed in `signoff/pending`.

RTL freeze is declared at commit 503daf6: the RTL has not changed since, and
later changes need a reason from a report, a review finding or a failing
test. The outline fixed at RTL freeze, from the 53% starting utilization, is
a die of 1,155.36 x 1,840.86 um (2,126,856 um2) with a core of
1,135.20 x 1,818.18 um (2,063,998 um2). `flow/settings.tcl` holds these
numbers and the floorplan check holds the database to them.

`make signoff` was run from a clean clone of commit 1680820 with an empty
build folder (run I, 75 minutes on 8 threads). Run J is `make signoff` at
commit 7781079 in a clone holding run I's build folder: the content stamps
of every stage through detailed routing matched, so only the ECO and the
later stages ran again (46 minutes). Later commits change documents and
tests only. The targets and run J's results are given below
(runs/release_runs.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 | +0.108 ns | run J sign-off |
| Hold, every corner, both modes | slack >= 0 | +0.070 ns (fast) | run J sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +20.35 ns) | run J sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload`, run J |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load`, run J |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.187, +0.134, +0.370 ns | run J routed timing report |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.602 | frozen outline |
| Starting utilization | 53% | 52.9% (63% routed) | frozen outline, run J |
| Placed cells | about 33,000 (estimate) | 63,411 routed, 53,267 logic cells | run J, runs/sizing.rst |
| Accumulator file cell area | reported | 117,236 um2 routed | run J routed timing report |
| Static IR drop | <= 2% per rail | 0.13% (1.57 mV) | run J sign-off |
| Power, `workload` activity | reported | 67.4 mW | run J sign-off |
| Clock skew, insertion delay (`clk_core`) | reported | 0.29 ns, 1.97 ns | run J sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 slew misses, worst 0.623 ns against 0.595 ns | run J sign-off |
| DRC, LVS | clean | 0 markers, pass | run J sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | run J |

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

- Slew: two predistortion-table data pins (worst 0.623 ns against 0.595 ns)
  in run J. They were within the limit before the ECO routed every net
  again. The ECO's driver sizing needs a slew margin, or a last ECO round
  that routes no net again; neither has been run.
- Sign-off record: `runs/signoff.csv` is written with `--record` from the
  first run without failures.
- Review item R18 (serious, open): the core reset clears control
  flip-flops through asynchronous clears, so the power-sum SRAM's port B
  read controls can change while the next clock edge samples them, on
  clear-to-Q paths that no timing check searches. The proposed fix (a third
  synchronizer stage, and the SRAM enables gated by the second) is an RTL
  change that has not been made.
- Review item R19 (open): one low `m_axis_feed_tready` cycle per instant
  costs a cycle per instant for good, because the output buffer's ten beats
  leave no slack. It is stated in the integration notes.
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
- The timing models cover the functional mode only, and the hand-off SDCs
  source the sign-off command's port-budget helper.
