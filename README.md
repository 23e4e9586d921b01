# gnss_acq

`gnss_acq` is the GNSS acquisition and oscillator-discipline engine of a
crystal-less asset tracker, a hard macro in IHP SG13G2. It filters and
decimates the front end's 2-bit I/Q samples to two samples per C/A chip,
keeps the newest 4 ms in four sample SRAMs, and correlates stored
milliseconds in a row of correlator lanes at 150 MHz, for eight tracked
channels and for acquisition. A frequency-lock loop and a least-squares
fit of the oscillator's error against time and temperature feed a drift
polynomial, which the block evaluates every millisecond into a registered
20-bit trim word. Firmware reaches the block over AHB-Lite on a 50 MHz
fabric clock.

![Placed layout](doc/images/placed.png)

The picture shows the placed layout of release 1.5 (run `hc1`), whose
floorplan is release 1.3's: the SRAM rows along the north and south
edges with their pin strips (blue), the six lanes in columns either side
of the hub (large green region), the sample broadcast's halves in the
narrow columns beside the hub, and the host interface's bus logic in the
channel mouth north-west of the hub (dark green).

## Targets and results

Release 1.5 is the 150 MHz speed grade of revision 3: release 1.4's RTL
and testbench with `clk` at 6.666 ns. Its figures come from the sign-off
command on the routed block with extracted parasitics, in run `hc1`
(`make signoff` with `--record` from a clean checkout of `f2dd839`,
beside the lock folder) and the release run `hr1` (`--release` from a
clean checkout of the release commit `3200da8`, SIGNOFF PASS); release 1.4's figure (run `rc3`,
at 140 MHz) stands in parentheses. The runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (the lock check 3 of 3), 5 not applicable; 11 of 11 steps of `make signoff` from a clean checkout; release run 30 passed, the record's 18 figures within bounds, 11 of 11 steps, final DEF rebuilt byte for byte | `hc1`, `hr1` |
| Compute clock, slow corner, OCV 5% | 6.666 ns (150 MHz) | setup slack +0.562 ns (+0.648 ns at 7.142 ns) | `hc1` |
| Setup at the routed margin | at least 0.55 ns | +0.562 ns | `hc1` |
| Hold, slow and fast corners | at least 0.05 ns | +0.200 ns slow, +0.069 ns fast (+0.201, +0.062 ns) | `hc1` |
| Fabric clock | 20 ns | met in sign-off slack | `hc1` |
| Scan shift, 25 MHz | met | setup +16.985 ns, hold +0.069 ns | `hc1` |
| Fill in the timing | worst setup with grounded fill at least 0.05 ns over every endpoint | +0.299 ns over all 40,678 setup endpoints (+0.160 ns over the 100 worst); largest change 0.482 ns within the 0.50 ns allowance | `hc1`, `make fill-timing` |
| Update loop slack, reported alone | both corners; setup at least 0.55 ns, no repair buffer on its path | setup +0.644 ns slow, hold +0.170 ns fast (+0.791, +0.121 ns); 4 repair buffers on its worst path (missed, `signoff/pending`); skew without derates +0.027 ns | `hc1`, `make loop-slack-routed` |
| Port budgets, 2.5 ns and 9 ns | met | met in sign-off slack; port-register skew 0.105 ns (`clk`), 0.054 ns (`hclk`), slow corner | `hc1` |
| Boundary timing from the views | within 20 ps of flat timing | all port rows within 8.7 ps | `hc1`, `make integration-timing` |
| Pass period | at most 2,080 cycles | 2,058 cycles (`FIGURE pass_cycles`), 13.72 us at 150 MHz | bench `workload`, `hc1` |
| Dump latency | at most 20 cycles | 15 cycles (`FIGURE dump_cycles`) | bench `workload`, `hc1` |
| Same-cycle writes of both register-file ports to one entry | port 0 wins, then an immediate read | passed: port 0's value read in the next cycle and from the array after | `nco_rf` unit bench, task `directed_collision`, in `make ci` |
| Power, workload run, typical corner | at most 29.5 mW | 28.18 mW (26.21 mW at 140 MHz) | `hc1`, `make power-budget` |
| Standard cells and area, final layout | at most 5% above release 1.4's | 73,089 cells (+0.12%) and 1,435,279 um2 (+0.15%), spares, SRAMs and fill left out (72,999 and 1,433,127 um2) | `hc1`, `make cell-census`, `make power-budget` |
| Lanes (`NUM_LANES`) | 6 to 8 | 6, nearest to the planned size | specification, Section 13 |
| Outline, fixed at RTL freeze | 4:1, 52% starting utilization | 3771.84 x 941.22 um (4.007:1), 52.0% | `hc1`, `scripts/outline.py` |
| Pins | south, north, west by group | as required; size, 155 signal pins and 2 supply pins equal to release 1.4's LEF, shape by shape | `hc1`, target check, `make lef-compare` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, nothing on TopMetal2 | `hc1`, target check |
| Static IR drop | 3% per rail; design target 0.5% | 0.47% on VSS, 0.36% on VDD (0.316%) | `hc1` |
| Slew, capacitance, fan-out | within limits | worst slew 0.477 ns (0.6; 0.376 ns), capacitance 31.2 fF (64), fan-out 8 (8), clock slew 117.3 ps (150; 120.3 ps) | `hc1` |
| Reset trees | recovery and removal met, no repair buffer on a reset net | 19 trees, 2,057 cells, at most 13 in series, no repeater outside a tree; recovery +2.550 ns slow, removal +0.474 ns fast, +0.238 ns in shift (+3.081, +0.441, +0.341 ns); tree nets at risk from switching neighbours 1 (44) | `hc1`, `make reset-trees` |
| Scan | eight balanced chains, lockup latches, ends at the west edge | 8 chains of 1,669 flops, 2 lockup latches, ends within 58.1 um of the west edge; shift simulated | `hc1`, `make scan-sim` |
| No unknown output after reset | four-state run | none, RTL and final netlist | `hc1`, `make reset-x-sim` |
| Mutants | 85% of 30, 70% of 20 | 90%, 85%; the same six survivors as release 1.4, caught by rule checkers and unit benches | `hc1` |
| Coverage | 90% of lines and branches | 99.19%, 98.47% | `hc1` |
| Gate simulation | bench on both netlists | all seven runs passed on both netlists, from three random starts and all ones | `hc1` |
| LVS and DRC | clean | LVS 10 of 10; DRC 3 of 3 items; density rules apart in `dn7`: TM2.c alone | `hc1`, `dn7` |
| Global route | overflow no worse than 4 tracks | 6 tracks at the first global route (4), detailed route clean; missed, `signoff/pending` | `hc1` |

Two targets of the grade are missed and stand in `signoff/pending` with
their figures. The update loop's worst path still runs through four
repair buffers on the register file's read multiplexers, whose wires
span the file; three layouts that kept them off failed or left two
(run record *Release 1.5*, Section 4). The first global route overflows
by 6 tracks against release 1.4's 4. The kit's density rules are not
part of the sign-off configuration, because their TopMetal2 rule
(TM2.c) needs 25% on a layer that the block leaves to the chip; run
apart on the GDS, they flag TM2.c alone (integration notes, Section 9).

Two figures moved towards their limits. The static drop on VSS rose
from 0.267% to 0.47%, in the rows where two tap columns carry no stacks,
against the design target of 0.5%. Grounded fill takes up to 0.482 ns
from a setup endpoint, within the fill allowance of 0.50 ns, after
Metal4 and Metal5 fillers moved to 1.05 um from drawn shapes.

## Release 1.5 against release 1.4

Release 1.5 runs `clk` at 150 MHz, 7% faster than release 1.4, with the
same RTL, `ID`, registers, pins, outline and port budgets. The grade's
path classes, its review and the trials are in the specification,
Section 15, the design review, Section 6, and the run records *Release
1.5* and *Run h_fill*.

| Figure | Target | `rc3` (140 MHz) | `hc1` (150 MHz) |
|---|---|---|---|
| Period of `clk` | 6.666 ns | 7.142 ns | 6.666 ns |
| Setup, slow corner | at least 0.55 ns | +0.648 ns | +0.562 ns |
| Worst setup with grounded fill | at least 0.05 ns | +0.160 ns (100 worst endpoints) | +0.299 ns (every endpoint) |
| Hold, fast and slow corners | at least 0.05 ns | +0.062, +0.201 ns | +0.069, +0.200 ns |
| Power, workload, typical corner | at most 29.5 mW | 26.21 mW | 28.18 mW |
| Final cells, spares, SRAMs and fill left out | at most 76,648 | 72,999 | 73,089 |
| Standard-cell area, final | at most 1,504,783 um2 | 1,433,127 um2 | 1,435,279 um2 |
| Reset-tree nets at risk from switching neighbours | fewer | 44 on extracted wires | 1 |
| First global route | at most 4 tracks | 4 | 6 (missed) |
| Static IR drop | at most 0.5% | 0.316% | 0.47% |
| Pass period at 150 MHz | at most 2,080 cycles | 2,058 cycles, 14.70 us | 2,058 cycles, 13.72 us |

## Releases

Each release suits the front ends and the compute clock of the following
table; releases 1.3 to 1.5 serve all four senses of a front end through
`FE_SENSE` (specification, Section 3.5), and its reset value is release
1.2's sense. Releases 1.4 and 1.5 are release 1.3's revision with new
layouts: the same function, registers and pins, with less power (1.4)
and a faster grade (1.5). The release history with each release's
figures and open items is in `doc/release.rst`, and the verification,
the surviving mutants and the bench's known weaknesses are in
`doc/verification.rst`.

| Release | Commit | Revision | `clk` grade | Front end | `ID`, six lanes |
|---|---|---|---|---|---|
| 1.5 | `3200da8` | 3 | 150 MHz (6.666 ns) | as release 1.3 | 0x4741_0603 |
| 1.4 | `1b208fe` | 3 | 140 MHz (7.142 ns) | as release 1.3 | 0x4741_0603 |
| 1.3 | `d3226ca` | 3 | 140 MHz | any of the four senses, set by `FE_SENSE` (reset value 1, release 1.2's) | 0x4741_0603 |
| 1.2 | `80d62bf` | 2 | 140 MHz | high-side injection, spectrum inverted, IF at -fs/4 | 0x4741_0602 |
| 1.1 | `a5e9bbb` | 1 | 140 MHz | low-side injection, IF at +fs/4 | 0x4741_0601 |
| 1.0 | `15e638a` | 1 | 140 MHz | low-side injection, IF at +fs/4 | 0x4741_0601 |

An earlier release is built from its commit in a clean clone with an
empty `build/`: `git checkout <commit>`, then `make signoff`. The grade
is set by the commit, not by an option: release 1.4's commit `1b208fe` carries `clk` at 7.142 ns in its
constraints, `design.json` and limits, and builds the 140 MHz layout of
run `rc3` (its release run `rl5` rebuilt that final DEF byte for byte).
The sign-off's lock check compares the commit's limits with the lock
folder beside the checkout, which for release 1.4 must hold the limits
of the 140 MHz grade.
Release 1.3's layout, with its larger clock trees, is built so from
`d3226ca` (run `rl4`). At `80d62bf` that builds release 1.1's layout and
then applies the revision 2 ECO to it (`make eco`), and signs off both.

## Test and build

The project needs the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and OpenSTA, KLayout, Python 3.11 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff`
counts as signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through placement with the floorplan check, the
equivalence check of the placed netlist, the early sign-off run on the
placed DEF, the model tests, the unit benches, the top-level bench at
eight lanes, and the top-level bench with the rule checkers. The
simulations that read no layout run beside the sign-off and layout
steps. From a clean clone of the release commit `3200da8`, with an
empty HOME, `.ci/run` passed 9 of 9 steps in 850 s (run `ci17`), while
the release run `hr1` shared the machine (`ci16` at `f2dd839`: 748 s); with every step in series it took 1,301 s (run
`ci10`, release 1.3).

`make gds` builds the routed and filled block, `make views` the hand-off
views with their manifest, and `make signoff` the whole sign-off: the
flow, the views, the sign-off command and the project's own checks
(target check, current density, fill timing, reset-tree report, cell
census, outline, scan shift and four-state reset run).

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface specification, design review, integration notes, releases, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its case images and their generator, unit benches, scan and reset simulations |
| `constraints/` | SDC by mode, clock and interface |
| `flow/`, `scripts/` | layout stages, views and scripts |
| `checks/` | floorplan and target checks of the placed and final layouts |
| `tools/` | every command of the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | record of each layout run, the table of runs and the recorded sign-off figures |
