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

![Routed tbf, run F](runs/routed_small.png)

The picture shows the routed block of run F (1,155.36 x 1,840.86 um die): the
three weight lists in the west column, the predistortion table and the
power-sum SRAM in the east column, keep-outs in orange and the TopMetal1
supply straps in blue.

## Status

The block is **not signed off**. The full `signoff run` on the routed design
(run F) ended in SIGNOFF FAIL. DRC, LVS, equivalence, RTL match, crossings of
the functional mode, IR drop, power, routing, clocks, coverage, mutants and
the bench pass. The failures are listed in `signoff/pending` and below.

RTL freeze is declared at commit 503daf6: the RTL has not changed since, and
later changes need a reason from a report, a review finding or a failing
test. The outline fixed at RTL freeze, from the 53% starting utilization, is
a die of 1,155.36 x 1,840.86 um (2,126,856 um2) with a core of
1,135.20 x 1,818.18 um (2,063,998 um2).

The targets and the measured results are given below. Run F is the full
sign-off run on the RTL of commit 503daf6 with the flow of commit 2a2a963,
less its last fix (the SRAM tie nets are split after global placement since
run F, which has not been rerun). Run D is the placement run of commit
0c4f17e, repeated by CI's steps.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 | -0.591 ns, 121 endpoints (accumulate loop) | run F |
| Hold, fast corner, both modes | slack >= 0 | +0.003 ns | run F |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met (shift +19.98 ns) | run F |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload`, run F |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load`, run F |
| Accumulate loop | one cycle | slack 1.144, 1.204, 1.194 ns placed; fails by 0.59 ns routed | run D, run F |
| Feed path, accumulator read to output register | <= 14 cycles | 12 cycles | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.602 | run D |
| Starting utilization | 53% | 52.9% (62.8% routed) | run D, run F |
| Placed cells | about 33,000 (estimate) | 65,433 routed, 53,267 logic cells | run F, runs/sizing.rst |
| Accumulator file cell area | reported | 115,125 um2 placed | run D |
| Static IR drop | <= 2% per rail | 0.11% (1.33 mV) | run F |
| Power, `workload` activity | reported | 67.2 mW | run F |
| Clock skew, insertion delay (`clk_core`) | reported | 0.30 ns, 1.93 ns | run F |
| DRC, LVS | clean | 0 markers, pass | run F |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | run F |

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
| `make signoff` | every stage to GDS, scan shift simulation, clock report, full `signoff run` |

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

- Setup at the slow corner misses by 0.591 ns in the accumulate loop after
  extraction, because the flip-flops of one accumulator entry spread over
  about 190 x 737 um. The file needs a placement region and repair on
  extracted parasitics.
- All tied pins of the power-sum SRAM shared one tie net, which broke the
  electrical, parasitics and antenna checks. The flow now splits tie nets
  after global placement; the routed run has not been repeated.
- gatesim fails from random start states because the bench judges the feed
  output before reset has acted.
- The structure and crossings failures of run F have configuration fixes
  that have not been rerun.
- `make signoff` rebuilds every stage to GDS and runs `signoff run`, but has
  not yet been run end to end from a clean checkout with the current flow.
- The placed cell count is far above the requirement's estimate of 33,000,
  while the specification's locked limits plan 66,000 cells. LANES stays at
  3 (runs/sizing.rst).
- Five mutants survive the bench; none is visible at the ports as the
  interface description stands (the tlast reset value is now stated and not
  yet tested).
- The hand-off views (LEF, Liberty at both corners, SPEF, scan netlist) are
  not written yet.
