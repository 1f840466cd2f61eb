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

![Routed tbf, release run Y](runs/routed_small.png)

The picture shows the routed block of release run Y (1,155.36 x 1,840.86
um die, `runs/routed_1_4.png` at full size): the three weight lists in the
west column, the predistortion table and the power-sum SRAM in the east
column, keep-outs in orange and the TopMetal1 supply straps in blue.
`runs/placed_spares.png` shows release 1.2's placed standard cells coloured
by unit, with the spare-cell clusters in black.

## Status

Release 1.4 is **signed off** (release runs Y and Y2, below). It mends four
defects of release 1.3, each reachable with legal input
(`runs/release_1_4.rst`):

- The monitor's update at the end of a window is made in full even when
  MON_CTRL.ENABLE is cleared during it. A GAIN write waits for it, and an
  instant that starts draining meanwhile keeps the previous gain set, so no
  instant uses part of an update and no GAIN write made while ENABLE is 0
  is overwritten (specification, section 10.3).
- The predistortion table is indexed over the whole power range, so all 32
  segments of a feed can be reached (specification, section 3.4).
- A core reset no longer discards posted writes. The fabric queues every
  write that it answers OKAY and the core performs them after its reset, so
  a write answered OKAY is never lost (specification, section 11.3).
- `rst_fabric_n` is sampled like data, so no asynchronous clear reaches
  the write queue's entries, which have no reset. `make
  queue-reset-timing` checks this on the routed design (specification,
  section 12).

Release 1.4 is a new layout from the repaired RTL through the whole flow,
with the floorplan, pins, outline, supply grid and spare-cell plan of
release 1.2. The repairs change two reset synchronizers, the write queue's
control and the power monitor's gain registers, which a metal-only change
with spare cells could not carry.

Release run Y was `make signoff VIEWS_RUN_NAME=Y` in a fresh clone of
commit 932d8c8 with an empty build folder, 103 minutes on 8 threads beside
other work. Every own check passed and its final DEF equals that of
development run D1 byte for byte, but sign-off failed its record check
alone (29 checks passed), because the number of endpoints under timing
exceptions fell from 372 to 368 once `rst_fabric_n` reached only a
synchronizer's data input. `signoff run --record` on run Y's build renewed
`runs/signoff.csv` (commit edfcd8b), and `signoff run --release` on the same
build at that commit gave SIGNOFF PASS with 31 checks passed, lock and
record among them. Release run Y2 then repeated `make signoff
VIEWS_RUN_NAME=Y2` in a fresh clone of commit edfcd8b with an empty build
folder: 101 minutes on 8 threads, SIGNOFF PASS with 30 checks passed (lock
not applicable outside the project's home), every own check passed, exit 0,
and a final DEF equal to run Y's byte for byte. The figures below are those
of runs Y and Y2, which are the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner, OCV, extracted | 8.333 ns, slack >= 0 (release: +0.100 ns) | +0.145 ns (accumulate loop, lane 0) | sign-off |
| Hold, every corner, both modes | slack >= 0 (release: +0.070 ns) | +0.095 ns (fast) | sign-off |
| Fabric clock and scan shift setup | 20 ns and 40 ns | met | sign-off |
| Throughput | <= 20 core cycles per instant | 20.0 | bench `workload` |
| Throughput under the backpressure budget | 20 core cycles per instant | 20.0 | bench `backpressure` |
| Bus writes to one SRAM at full stream rate | 4 per instant | 4.0 | bench `bus_load` |
| Accumulate loop | one cycle | met; lanes 0, 1, 2 at +0.159, +0.230, +0.231 ns | `make routed-timing` |
| Feed path, accumulator read to output register | <= 14 cycles | 11 cycles with the output buffer empty | RTL assertion, bench |
| Outline height over width | about 1.6 | 1.593 (die), 1.602 (core) | frozen outline |
| Starting utilization | 53% | 52.07% with the spares in the frozen outline (62.0% routed) | `make check-floorplan`, sign-off |
| Spare cells | 1% to 3% of the cell area | 2,022 cells, 24,242 um2, 2.74% of the routed cell area, none in use | `make spare-report-final` |
| Spare coverage | 150 um (logic), 250 um (flip-flops) | 128.6 um, 148.8 um (`clk_core`), 122.2 um (`clk_fabric`) | `make spare-report-final` |
| Placed cells | about 33,000 (estimate) | 60,740 routed, 52,237 synthesized | sign-off, `make spare-report-final` |
| Accumulator file cell area | reported | 118,479 um2 | `make routed-timing` |
| Static IR drop | <= 2% per rail | 0.22% (2.68 mV, VDD) | sign-off |
| Power, `workload` activity | reported | 68.2 mW, clock network 25.6 mW | sign-off |
| Clock skew, insertion delay (`clk_core`, slow) | reported | 0.294 ns, 1.932 ns mean | `make clock-report` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off |
| SRAM pins after a core reset, clear arcs timed | no path from the reset | none; worst pin +2.446 ns setup (slow), +0.103 ns hold (fast) | `make reset-sram-timing` |
| Write queue entries after a fabric reset, clear arcs timed | no path from a reset pin | none; worst entry pin +9.208 ns setup (slow), +0.162 ns hold (fast) | `make queue-reset-timing` |
| DRC, LVS | clean | 0 markers, pass | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff` in run Y2, `signoff run --release` on run Y's build |

The commits after edfcd8b change only documents and run records, so `make
signoff` at the head rebuilds the same design.

### Earlier releases

Each release is rebuilt by `make signoff` at the commit of its release run:

| Release | Commit | Release run | Change |
|---|---|---|---|
| 1.4 | edfcd8b | Y2 | four RTL repairs, new layout |
| 1.3 | 9e9a5ca | X | symmetric output clamp, metal-only patch on release 1.2 |
| 1.2 | c54fbb7 | T | spare cells |
| 1.1 | 0ed1734 | P | Booth multipliers |
| 1.0 | 8aa5eac | M (made at 9070f7f) | first release |

Release 1.3's metal-only patch on release 1.2's database is no longer part
of the build. Its stages and checks stay in the tree outside the build and
CI, and run at commit 9e9a5ca: `flow/base.mk` (`make base`, `make
base-check`, `make masks`), `flow/patch.mk` (`make patch`, `make
patch-timing`, `make lef-compare`, `make test-eco-antenna`),
`flow/eco_patch.tcl`, `flow/eco_route.tcl`, `flow/eco_wires.tcl`,
`flow/eco_antenna.tcl`, `flow/eco_common.tcl`, `flow/eco_avoid.txt`,
`scripts/eco_derive.py`, `scripts/eco_wires.py`, `scripts/compare_masks.py`,
`scripts/def_digest.py`, `scripts/patch_timing.tcl`,
`runs/release_1_2_def.md5`, `tests/cases/eco_antenna_bad.tcl` and
`tests/cases/masks_bad.py`. The release 1.3 record (`runs/release_1_3.rst`)
describes them.

RTL freeze was declared at commit 503daf6. The RTL has changed since, for
review findings R18 (no asynchronous clear reaches an SRAM pin) and R19 (a
12-beat output buffer with a backpressure budget) at commit 0680622, a
comment at commit 067f002, the symmetric output clamp of release 1.3 at
commit 34fb8c1 and the four repairs of release 1.4 at commit a582652. The
outline fixed at RTL freeze, from the 53% starting utilization, is a die of
1,155.36 x 1,840.86 um (2,126,856 um2, the specification's goal at most
2,126,860 um2) with a core of 1,135.20 x 1,818.18 um. `flow/settings.tcl`
holds these numbers and the floorplan check holds the database to them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs `signoff run signoff/tbf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement (`make place`, spare cells included), the floorplan check and its
bad-input case, the spare report on the placed database with its bad-input
cases, `signoff run --early` on the placed database, the four-state reset
check of the synthesized netlist and the area report with its bad-input
case, and ends with a line of passed and failed steps. On a fresh clone of
commit afeac72 with an empty HOME it took 9 minutes (9 steps passed).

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
| `make reset-sram-timing` | SRAM pins timed with clear-to-Q arcs at both corners (`make test-reset-sram-timing`: an address register cleared by the reset again) |
| `make queue-reset-timing` | write queue entries timed with clear-to-Q arcs at both corners, failing on any path from a reset pin (`make test-queue-reset-timing`: the write count cleared from `rst_fabric_n`) |
| `make spare-report` | spare count and area by kind, worst distance from a logic cell and a flip-flop to the nearest free spare of each kind, tie, output and supply checks, on the placed database (`make spare-report-final` on the final one; `SPARE_USED=<file>` leaves out the spares in use) |
| `make spare-lookup SPARE_AT=<instance or x,y>` | nearest free spare of each kind to a named cell or a point, with its place and distance |
| `make clock-report` | insertion delay and skew of each clock on the final SPEFs, first-level branches, clock gates, SRAM clock pins and the tree paths of the extreme sinks |
| `make area-report` | synthesized area by unit and by kind of cell (flip-flops, multipliers and adders with their operand widths, accumulator file multiplexers, reset and enable gates, ABC's buffers) in `build/flow/reports/area_report.txt` |
| `make mult-check` | every multiplier register that sign-off's `rtl` check leaves on random cycles (its `build/signoff/full/rtl/points.txt`) proved for every operand value on the final and the synthesized netlists, against the RTL as Yosys elaborates it (`make test-mult-check`: a NOR2 in place of a NAND2 and a missing operand flip-flop) |
| `make signoff` | synthesis to GDS and the views, full `signoff run`, then every own check |

`make signoff` takes about 100 minutes on 8 threads. The project
needs the tools of the machine image: the `signoff` command (the project's
sign-off, never modified), Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout,
gcc and ABC (`yosys-abc`), and the IHP SG13G2 PDK at `$PDK_ROOT`. Build
outputs go to `build/`.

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

Closed in release 1.4, with the figures of release run Y:

- Window-end gain update: made in full, GAIN writes wait for it, and an
  instant that starts draining during it keeps the previous set. The
  bench's `window` run also runs `gain_update` (the two cases of a cleared
  ENABLE, five windows); on release 1.3's RTL GAIN[0] to GAIN[2] read back
  4095 and the instant after the window's last fitted no single gain set.
- Predistortion index over the whole power range. The `saturation` run
  also runs `top_segments` (segments 17 to 31 at zero gain must be reached,
  segment 31 at full scale); on release 1.3's RTL no output used a segment
  above 16.
- Posted writes kept over a core reset. The `reset_core` run also runs
  `reset_writes` (24 resets during back-to-back weight writes, every write
  answered OKAY read back) and `reset_registers` (32 resets at
  quarter-period steps through register writes); on release 1.3's RTL an
  OKAY write was lost in every `reset_writes` trial.
- Fabric reset sampled like data. `make queue-reset-timing` fails on run
  H0's routed database of release 1.3's RTL (`rst_fabric_n reaches
  u_ahb/queue_storage[3][26]$_DFFE_PP_/D through a clear`) and passes on
  run Y's; `make test-queue-reset-timing` fails a database whose write
  count is cleared from the pin.
- Faults `window_update_partial`, `index_half_range` and `core_reset_drop`
  restore each defect, and sign-off's `faults` check finds each caught.
- The documents follow the repairs (specification 3.4, 10.3, 11.2, 11.3,
  12; interface description 6.2, 7.4, 7.6, 8.1 to 8.3; integration notes
  5 and 7), and a design review of the repairs added R27 to R36
  (`doc/design_review.rst`).
- Eight places where the documents left a rule to be guessed or stated a
  false one (interface description 1, 5, 7.1, 7.5, 7.6, 8.2; integration
  notes 5, 7, 8; specification 12).
- Release from a clean checkout: release run Y, then `--record` and
  `--release` on its build, and release run Y2 at the renewed record,
  SIGNOFF PASS with every own check passed;
  coverage 100% of lines and 99.65% of branches, mutants 29 of 30 and 19
  of 20.

The items closed in releases 1.0 to 1.3 are given in `runs/release_1_0.rst`
to `runs/release_1_3.rst`.

Open and listed:

- A MON_CTRL write that clears ENABLE during a window-end update also
  writes SHIFT, which the feeds not yet updated then use (review item R30).
  The interface description (section 7.4) asks software to keep SHIFT in
  such a write; SHIFT and TARGET are not latched for the update.
- Bench gaps of the repairs: no test starts an instant between 21 and 25
  cycles after a window's last drain, the instant from which each GAIN
  write takes effect is not checked (only the order and the final set),
  and no test performs a write that the fabric accepted between the fall
  of `rst_fabric_n` and its entry into reset. The `reset_registers` trial
  rests on the minimum write latency of specification 11.1.
- Run H0, the whole flow on release 1.3's RTL (commit e8c109c), stopped in
  the first ECO round with RSZ-0074 (no global route tree for a net that
  the router had routed). Run Y's netlist does not meet it, and the cause
  was not traced (`runs/release_1_4.rst`, section 4).
- The table write rate with the streams stopped, given in the integration
  notes (section 8), is not measured by the bench or by any run of this
  project.
- The multiplier check's RTL side rests on Yosys's elaboration and its own
  mapping of `*`, `+` and saturation. The partial products are also held to
  the integer product, but `scaled`, `square` and `shaped_gain` are not;
  `shaped_gain` rests on ABC's equivalence check, whose case split is
  written into the script. Reset values and the scan path are not compared
  there, only the functional D cone. Its list of points is read from
  sign-off's `rtl` report, so it runs only after `signoff run`.
- Mutants 8 and 91 survive the bench while the mutant bars pass. Neither
  changes a port or a bus-visible register, by cycle-by-cycle reasoning: 8
  (`drain_feed` never reset) is loaded in the cycle before `drain_valid`
  rises and every reader is qualified by a valid bit; 91 adds power-sum
  reads in idle cycles whose data is never sampled. The bench may not
  reach inside the design and mutants are simulated without RTL
  assertions, so port B's enable cannot be checked against the schedule.
- The placed cell count (60,740 routed, 52,237 synthesized) is far above
  the requirement's estimate of 33,000, while the specification's locked
  limits plan 66,000 synthesized cells. LANES stays at 3
  (`runs/sizing.rst`).
- The accumulator file's clock gates still receive the clock in
  delay-buffer steps, which sets `clk_core`'s skew (0.294 ns in run Y).
