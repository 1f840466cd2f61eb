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

![Placed tbf, run D](runs/placed.png)

The picture shows the placed block of run D (1,155 x 1,841 um die): the three
weight lists in the west column, the predistortion table and the power-sum
SRAM in the east column, keep-outs in orange and the TopMetal1 supply straps
in blue.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow
through detailed placement are complete at full size and pass CI. Scan
stitching, clock trees, routing, GDS and the full `signoff run` are open.

The targets and the measured results are given below. Figures marked run D
come from the placement run of commit 0c4f17e, repeated by CI's steps on
commit f4233e1 with equal results. Bench figures come from
`signoff run --only design,bench` on commit f4233e1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | 8.333 ns, slack >= 0 | +0.212 ns, placed, ideal clocks | run D |
| Fabric clock, setup | 20 ns, slack >= 0 | +6.91 ns, placed, ideal clocks | run D |
| Hold, fast corner | slack >= 0 | not measured (no clock tree) | |
| Scan shift | 25 MHz | not timed (chains not stitched) | |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | slack 1.144, 1.204, 1.194 ns (lanes 0, 1, 2) | run D |
| Feed path, accumulator read to output register | <= 14 cycles | 12 cycles | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.602 | run D |
| Starting utilization | 53% | 52.9% | run D |
| Placed cells | about 33,000 (estimate) | 58,960 | run D, see runs/sizing.rst |
| Accumulator file cell area | reported | 115,125 um2 | run D |
| Static IR drop | <= 2% per rail | not measured | |
| Sign-off | SIGNOFF PASS | not run (no routed layout) | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,mutants`, the flow from synthesis through detailed placement
(`make place`), the floorplan check and its bad-input case, and
`signoff run --early` on the placed database, and ends with a line of passed
and failed steps. It takes about 10 minutes.

| Target | Function |
|---|---|
| `make bench` | testbench on the RTL through `signoff` |
| `make function` | bench and mutants through `signoff` |
| `make synth` | ORFS synthesis into `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, scan replacement, grid, placement, timing |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the full `signoff run` (needs a routed layout) |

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

- Scan chains are replaced but not stitched, so `scan_out` is still tied low.
- Clock tree synthesis, routing, GDS, the hand-off views and the full
  sign-off run have not been made.
- The placed cell count (58,960) is far above the requirement's estimate of
  33,000, while the specification's locked limits plan 66,000 cells. LANES
  stays at 3 (runs/sizing.rst).
- Seven mutants survive the bench (listed in the last `function` run).
