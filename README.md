# gnss_acq

`gnss_acq` is the GNSS acquisition and oscillator-discipline engine of a
crystal-less asset tracker, a hard macro in IHP SG13G2. It filters and
decimates the front end's 2-bit I/Q samples to two samples per C/A chip,
keeps the newest 4 ms in four sample SRAMs, and correlates stored
milliseconds in a row of correlator lanes at 140 MHz, for eight tracked
channels and for acquisition. A frequency-lock loop and a least-squares
fit of the oscillator's error against time and temperature feed a drift
polynomial, which the block evaluates every millisecond into a registered
20-bit trim word. Firmware reaches the block over AHB-Lite on a 50 MHz
fabric clock.

![Placed layout](doc/images/placed.png)

The picture shows the placed layout of release 1.4 (runs `rc1` and
`rc3`, which share their placement), whose floorplan is release 1.3's:
the SRAM rows along the north and south edges with their pin strips
(blue), the six lanes in columns either side of the hub (large green
region), the sample broadcast's halves in the narrow columns beside the
hub, and the host interface's bus logic in the channel mouth north-west
of the hub (dark green).

## Targets and results

Release 1.4 is revision 3 of the block, release 1.3's RTL with a new
layout for lower power. Its figures come from the sign-off command on
the routed block with extracted parasitics, in run `rc3` (`make signoff`
with `--record` from a clean checkout of `db316bc`, beside the lock
folder) and the release run `rl5` (`--release` from a clean checkout
of the release commit `1b208fe`, SIGNOFF PASS); release 1.3's figure (run `cl8`) stands in parentheses. The
runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (the lock check 3 of 3), 5 not applicable; 11 of 11 steps of `make signoff` from a clean checkout; release run 30 passed, the record's 18 figures within bounds, 11 of 11 steps, final DEF rebuilt byte for byte | `rc3` at `db316bc`, `rl5` at `1b208fe` |
| Compute clock, slow corner, OCV 5% | 7.142 ns | setup slack +0.648 ns (+0.754 ns) | `rc3` |
| Hold, slow and fast corners | met | +0.201 ns slow, +0.062 ns fast (+0.215, +0.078 ns) | `rc3` |
| Fabric clock | 20 ns | met in sign-off slack | `rc3` |
| Scan shift, 25 MHz | met | setup +17.02 ns, hold +0.062 ns | `rc3` |
| Fill in the timing | slack with fill reported | worst setup with grounded fill +0.160 ns (+0.560 ns); largest change 0.490 ns within the 0.50 ns allowance | `rc3`, `make fill-timing` |
| Update loop slack, reported alone | both corners | setup +0.791 ns slow, hold +0.121 ns fast (+0.797, +0.223 ns); setup +4.450 ns fast, hold +0.407 ns slow | `rc3`, `make loop-slack-routed` |
| Port budgets, 2.5 ns and 9 ns | met | met in sign-off slack and sdc; port-register skew 0.147 ns (`clk`), 0.019 ns (`hclk`), slow corner | `rc3` |
| Boundary timing from the views | within 20 ps of flat timing | all port rows within 7.8 ps | `rc3`, `make integration-timing` |
| Pass period | at most 2,080 cycles | 2,058 cycles (`FIGURE pass_cycles`) | bench `workload`, `rc3` |
| Dump latency | at most 20 cycles | 15 cycles (`FIGURE dump_cycles`) | bench `workload`, `rc3` |
| Host read cost per pass | reported | 256 hclk cycles | bench `workload`, `rc3` |
| Same-cycle writes of both register-file ports to one entry | port 0 wins, then an immediate read | passed: port 0's value read in the next cycle and from the array after | `nco_rf` unit bench, task `directed_collision`, in `make ci` |
| Standard cells | about 31,000 placed planned | 52,744 synthesized, 65,952 placed and 73,575 routed, SRAMs and fill left out (68,038 and 73,987); by kind in the run record *Release 1.4* (plan corrected to about 70,000 placed) | `rc3`, `make cell-census` |
| Lanes (`NUM_LANES`) | 6 to 8 | 6, nearest to the planned size | specification, Section 13 |
| Outline, fixed at RTL freeze | 4:1, 52% starting utilization | 3771.84 x 941.22 um (4.007:1), 52.0%; die area 3,550,131 um2 | `rc3`, `scripts/outline.py` |
| Pins | south, north, west by group | as required; size, 155 signal pins and 2 supply pins (13 TopMetal1 strap pairs) equal to release 1.3's LEF, shape by shape | `rc3`, target check, `make lef-compare` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, nothing on TopMetal2 | `rc3`, target check |
| Static IR drop | 3% per rail; design target 0.5% | 0.316% (0.325%) | `rc3` |
| Power, workload run | reported; release target at most 26.9 mW | 26.2 mW at the typical corner (29.9 mW); by kind, unit and clock-tree level in the specification, Section 12.7 | `rc3`, `make power-budget` |
| Slew, capacitance, fan-out | within limits | worst slew 0.376 ns (0.6; 0.545 ns), capacitance 39.2 fF (64), fan-out 8 (8), clock slew 120.3 ps (150; 63.7 ps) | `rc3` |
| Reset trees | no repair buffer on a reset net | 19 trees, 2,021 cells, at most 9 in series, no repeater outside a tree; recovery +3.081 ns slow (+3.108 ns), removal +0.441 ns fast, +0.341 ns in shift (+0.470, +0.244 ns) | `rc3`, `make reset-trees` |
| Scan | eight balanced chains, lockup latches, ends at the west edge | 8 chains of 1,669 flops, 2 lockup latches, ordered at placement with no change on the routed database; ends within 51.8 um of the west edge; shift simulated | `rc3`, `make scan-sim` |
| Spare gates | reported | 288 in 36 clusters | `rc3`, specification, Section 12.6 |
| No unknown output after reset | four-state run | none, RTL and final netlist | `rc3`, `make reset-x-sim` |
| Mutants | 85% of 30, 70% of 20 | 90%, 85%; the same six survivors as release 1.3, caught by rule checkers and unit benches | `rc3` |
| Coverage | 90% of lines and branches | 99.19%, 98.47% | `rc3` |
| Gate simulation | bench on both netlists | all seven runs passed on both netlists, from three random starts and all ones | `rc3` |
| LVS and DRC | clean | LVS 10 of 10; DRC 0 markers of 862 rules; density rules apart in `dn6` | `rc3`, `dn6` |
| Global route | no overflow | 4 tracks at the first global route (11); detailed route clean | `rc3`, `congestion_nets` in `signoff/pending` |

Two targets of the block are not met in full. The first global route
overflows by 4 tracks (Metal3 3, Metal5 1), single tracks in the hub's
north rows where the dump path's traffic crosses the tap columns (run
record *Runs o1 to o23*, listed in `signoff/pending`). The kit's density
rules are not part of the sign-off configuration, because their
TopMetal2 rule (TM2.c) needs 25% on a layer that the block leaves to the
chip; run apart on the GDS, they flag TM2.c alone (integration notes,
Section 9).

Three figures are worse than release 1.3's, each within its limit. The
clock slew rose from 63.7 to 120.3 ps, since the trees are built of
small buffers aimed at 0.20 ns at the slow corner; that is most of the
power saving. Setup fell from +0.754 to +0.648 ns and fast-corner hold
from +0.078 to +0.062 ns, both above the routed margins of the
specification, Section 12.5. Grounded fill now costs up to 0.490 ns of
setup, at the edge of the 0.50 ns allowance, and leaves +0.160 ns. The
update loop's setup stays at +0.791 ns: its worst path still runs
through three repair buffers (0.48 ns) on the register file's decode
(run record *Release 1.4*, Section 8).

## Release 1.4 against release 1.3

Release 1.4 is a layout release of revision 3 that turns margin into
power: the RTL, the testbench and `ID` stay at release 1.3's, and so do
the outline, the pins and the supply pins. Its budget, the planned
savings and the targets are in the specification, Section 12.7, and
the trials in the run records *Placement recovery*, *Clock trees sized
to their budgets* and *Release 1.4*. The first sign-off run, `rc1`,
failed the clock slew at 8 pins (161.95 ps); the route stage now sizes
the tree buffers behind such pins at the typical corner, and `rc3`
passed.

| Figure | Target | `cl8` | `rc3` |
|---|---|---|---|
| Power, workload, typical corner | at most 26.9 mW | 29.88 mW | 26.21 mW, 12.3% less |
| Clock network power | reported | 10.24 mW | 6.75 mW |
| Placed cells, SRAMs and spares left out | at most 60,716 | 67,462 | 65,376 (missed) |
| Final cells, same definition | fall at least as far as placed | 73,411 | 72,999 (missed) |
| Standard-cell area, final | at most 1,376,094 um2 (-5%) | 1,448,521 um2 | 1,433,127 um2, -1.1% (missed) |
| Setup, slow corner | at least 0.55 ns | +0.754 ns | +0.648 ns |
| Worst setup with grounded fill | at least 0 | +0.560 ns | +0.160 ns |
| Hold, fast and slow corners | at least 0.05 ns | +0.078, +0.215 ns | +0.062, +0.201 ns |
| Clock slew, typical corner | at most 150 ps | 63.7 ps | 120.3 ps |
| Worst slew | at most 0.6 ns | 0.545 ns | 0.376 ns |
| Static IR drop | at most 0.5% | 0.325% | 0.316% |
| First global route overflow | at most 11 tracks | 11 | 4 |
| Mutants, coverage, gate simulation | as in release 1.3 | passed | passed, same figures |

The cell and area targets are missed after three attempts each; they
stand in `signoff/pending` with their best figures and causes: the
registers hold 59% of the standard-cell area and cannot shrink, the
hold cells follow the smaller trees' latency (2,552 against 1,988), and
the repair buffering of fan-out and long nets (about 9,000 cells) and
the scan-enable tree remain.

## Releases

Each release suits the front ends of the following table; releases 1.3
and 1.4 serve all four senses of a front end through `FE_SENSE`
(specification, Section 3.5), and its reset value is release 1.2's
sense. Release 1.4 is release 1.3's revision with a new layout: the same
function, registers and pins, less power (Section *Release 1.4 against
release 1.3*). The release
history with each release's figures and open items is in
`doc/release.rst`, and the verification, the surviving mutants and the
bench's known weaknesses are in `doc/verification.rst`.

| Release | Commit | Revision | Front end | `ID`, six lanes |
|---|---|---|---|---|
| 1.4 | `1b208fe` | 3 | as release 1.3 | 0x4741_0603 |
| 1.3 | `d3226ca` | 3 | any of the four senses, set by `FE_SENSE` (reset value 1, release 1.2's) | 0x4741_0603 |
| 1.2 | `80d62bf` | 2 | high-side injection, spectrum inverted, IF at -fs/4 | 0x4741_0602 |
| 1.1 | `a5e9bbb` | 1 | low-side injection, IF at +fs/4 | 0x4741_0601 |
| 1.0 | `15e638a` | 1 | low-side injection, IF at +fs/4 | 0x4741_0601 |

An earlier release is built from its commit in a clean clone with an
empty `build/`: `git checkout <commit>`, then `make signoff`. Release
1.3's layout, with its larger clock trees, is built so from `d3226ca`,
where its release run `rl4` rebuilt the final DEF of `cl8` byte for
byte (`doc/release.rst`, Section 2). At
`80d62bf` that builds release 1.1's layout and then applies the revision
2 ECO to it (`make eco`), and signs off both.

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
steps. From a clean clone of the release commit `1b208fe`, with an
empty HOME, `.ci/run` passed 9 of 9 steps in 641 s (run `ci14`), while
the release run `rl5` shared the machine (`ci13` at `db316bc`: 597 s); with every step in series it took 1,301 s (run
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
