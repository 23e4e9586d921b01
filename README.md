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

The picture shows the placed layout of release 1.6 (run `mc1`, whose
layout the record run `mc2` rebuilt byte for byte). Its floorplan is
release 1.3's: the SRAM rows along the north and south
edges with their pin strips (blue), the six lanes in columns either side
of the hub (large green region), the sample broadcast's halves in the
narrow columns beside the hub, and the host interface's bus logic in the
channel mouth north-west of the hub (dark green).

## Targets and results

Release 1.6 (`5d5dd71`) is the 150 MHz grade of revision 3 with a
mend of the fit: a block that ended before a clear keeps its block end
and its copy (specification, Section 8.3). It is signed off by the
record run `mc2` (`make signoff` with `--record` from a clean checkout
of `8f81f56`, beside the lock folder), which passed all eleven steps
with SIGNOFF PASS, and by the release run `mr1` (`--release` from a
clean checkout of the release commit `5d5dd71`), which passed all
eleven steps with SIGNOFF PASS and the record's 18 figures within their
bounds.
Two of the project's own design targets stay missed and stand in
`signoff/pending`. The figures below are `mc2`'s, from the sign-off
command on the routed block with extracted parasitics, with release
1.5's (run `hc1`) in parentheses. The runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (the lock check 3 of 3), 5 not applicable; 11 of 11 steps of `make signoff` from a clean checkout; release run 30 checks passed, 11 of 11 steps | `mc2`, `mr1` |
| Compute clock, slow corner, OCV 5% | 6.666 ns (150 MHz) | setup slack +0.573 ns (+0.562 ns) | `mc2` |
| Setup at the routed margin | at least 0.55 ns | +0.573 ns, with 13 late registers given a clock pad | `mc2` |
| Hold, slow and fast corners | at least 0.05 ns | +0.195 ns slow, +0.067 ns fast (+0.200, +0.069 ns) | `mc2` |
| Fabric clock | 20 ns | met in sign-off slack | `mc2` |
| Scan shift, 25 MHz | met | setup +17.011 ns, hold +0.067 ns | `mc2` |
| Fill in the timing | worst setup with grounded fill at least 0.05 ns over every endpoint | +0.360 ns over all 40,690 setup endpoints (+0.299 ns); largest change 0.475 ns within the 0.50 ns allowance (0.482 ns), with Metal2 and Metal3 fillers 0.80 um from drawn shapes | `mc2`, `make fill-timing` |
| Update loop slack, reported alone | both corners; setup at least 0.55 ns, no repair buffer on its path | setup +0.623 ns slow, hold +0.173 ns fast (+0.644, +0.170 ns); 5 repair buffers on its worst path (4), missed, `signoff/pending`; skew without derates -0.045 ns | `mc2`, `make loop-slack-routed` |
| Port budgets, 2.5 ns and 9 ns | met | met in sign-off slack | `mc2` |
| Boundary timing from the views | within 20 ps of flat timing | no port row over 20 ps | `mc2`, `make integration-timing` |
| Pass period | at most 2,080 cycles | 2,058 cycles (`FIGURE pass_cycles`), 13.72 us at 150 MHz | bench `workload`, `mc2` |
| Dump latency | at most 20 cycles | 15 cycles (`FIGURE dump_cycles`) | bench `workload`, `mc2` |
| Same-cycle writes of both register-file ports to one entry | port 0 wins, then an immediate read | passed: port 0's value read in the next cycle and from the array after | `nco_rf` unit bench, task `directed_collision`, in `make ci` |
| Fit block end at a clear | a block that ended before a clear keeps its copy | passed in four cases, failed with 48 errors on release 1.5's RTL | `fll` unit bench, in `make ci` |
| Power, workload run, typical corner | at most 29.5 mW | 28.09 mW (28.18 mW) | `mc2` |
| Standard cells and area, final layout | at most 5% above release 1.4's | 71,982 cells (73,089), spares, SRAMs and fill left out, 1.4% under release 1.4's 72,999; sign-off's cell area 1,438,470 um2 (1,440,500 um2) | `mc2`, `make cell-census` |
| Lanes (`NUM_LANES`) | 6 to 8 | 6, nearest to the planned size | specification, Section 13 |
| Outline, fixed at RTL freeze | 4:1, 52% starting utilization | 3771.84 x 941.22 um (4.007:1), 52.0% | `mc2`, `scripts/outline.py` |
| Pins | south, north, west by group | as required; size, 155 signal pins and 2 supply pins equal to release 1.5's LEF, shape by shape | `mc2`, target check, `make lef-compare` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, nothing on TopMetal2 | `mc2`, target check |
| Static IR drop | 3% per rail; design target 0.5% | 0.37% on VDD, 0.34% on VSS (0.47% on VSS) | `mc2` |
| Slew, capacitance, fan-out | within limits | worst slew 0.526 ns (0.6; 0.477 ns), capacitance 31.8 fF (64), fan-out 8 (8), clock slew 127.6 ps (150; 117.3 ps) | `mc2` |
| Reset trees | recovery and removal met, no repair buffer on a reset net | 19 trees, 2,065 cells, at most 12 in series, no repeater outside a tree; recovery +2.748 ns slow, removal +0.390 ns fast, +0.224 ns in shift (+2.550, +0.474, +0.238 ns) | `mc2`, `make reset-trees` |
| Scan | eight balanced chains, lockup latches, ends at the west edge | 8 chains of 1,669 or 1,670 flops, 2 lockup latches, restitched with the fit's 4 new flops; shift simulated | `mc2`, `make scan-sim` |
| No unknown output after reset | four-state run | none, RTL and final netlist | `mc2`, `make reset-x-sim` |
| Mutants | 85% of 30, 70% of 20 | 90%, 80% (90%, 85%); the survivors caught by rule checkers and unit benches, one of them now in `fll` (its unit bench) | `mc2` |
| Coverage | 90% of lines and branches | 99.19%, 98.46% (99.19%, 98.47%) | `mc2` |
| Gate simulation | bench on both netlists | all seven runs passed on both netlists | `mc2` |
| LVS and DRC | clean | LVS 10 of 10; DRC 3 of 3 items, 862 rules, 0 markers items; density rules apart: TM2.c alone in the density deck's report of `dn9` (Metal2 40.75%, Metal3 38.40%) | `mc2`, `dn9` |
| Global route | overflow no worse than 4 tracks | 8 tracks at the first global route (6), detailed route clean; missed, `signoff/pending` | `mc2` |

Two of the project's own design targets are missed on this layout and
stand in `signoff/pending` with their figures. The update loop's worst path
still runs through repair buffers on the register file's read
multiplexers, whose wires span the file; three layouts of release 1.5
that kept them off failed or left two (run record *Release 1.5*,
Section 4). The first global route overflows by 8 tracks against
release 1.4's 4 and release 1.5's 6. The kit's density rules are not
part of the sign-off configuration, because their TopMetal2 rule
(TM2.c) needs 25% on a layer that the block leaves to the chip; run
apart on this GDS, the density deck flagged TM2.c alone (integration
notes, Section 9).

## Release 1.6 against release 1.5

Release 1.6 has release 1.5's grade, registers, `ID`, pins, outline and
port budgets. Its fit keeps the block end of a block that ended before
a clear, which release 1.5 dropped where the block's last millisecond
was not tracked, and its layout was built again (run record *Fit
block end at a clear*). The route stage now gives late registers of a
near miss a clock pad of their own (specification, Section 12.5), and
Metal2 and Metal3 fillers keep 0.80 um from drawn shapes. The scan
chains were stitched again, so the scan order view is new.

| Figure | Target | `hc1` (release 1.5) | `mc2` (release 1.6) |
|---|---|---|---|
| Setup, slow corner | at least 0.55 ns | +0.562 ns | +0.573 ns |
| Hold, fast and slow corners | at least 0.05 ns | +0.069, +0.200 ns | +0.067, +0.195 ns |
| Worst setup with grounded fill | at least 0.05 ns | +0.299 ns | +0.360 ns |
| Power, workload, typical corner | at most 29.5 mW | 28.18 mW | 28.09 mW |
| Final cells, spares, SRAMs and fill left out | at most 76,648 | 73,089 | 71,982 |
| First global route | at most 4 tracks | 6 (missed) | 8 (missed) |
| Static IR drop | at most 0.5% | 0.47% | 0.37% |
| Fill in the timing, largest change | at most 0.50 ns | 0.482 ns | 0.475 ns |

## Releases

Each release suits the front ends and the compute clock of the following
table; releases 1.3 to 1.6 serve all four senses of a front end through
`FE_SENSE` (specification, Section 3.5), and its reset value is release
1.2's sense. Releases 1.4 and 1.5 are release 1.3's revision with new
layouts: the same function, registers and pins, with less power (1.4)
and a faster grade (1.5). Release 1.6 mends the fit's block end at a
clear and keeps `ID` 0x4741_0603, so firmware will not tell it from
release 1.5 by `ID`. The release history with each release's
figures and open items is in `doc/release.rst`, and the verification,
the surviving mutants and the bench's known weaknesses are in
`doc/verification.rst`.

| Release | Commit | Revision | `clk` grade | Front end | `ID`, six lanes |
|---|---|---|---|---|---|
| 1.6 | `5d5dd71` | 3 | 150 MHz (6.666 ns) | as release 1.3 | 0x4741_0603 |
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
The ECO's scripts and patches are kept in `eco/`, outside the build and
CI; they run at `80d62bf`.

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
steps. From a clean clone of release 1.6's commit `5d5dd71`, with an
empty HOME, `.ci/run` passed 9 of 9 steps in 1,737 s (run `ci21`),
beside that commit's release run `mr1`, and alone at `563dfaa`, which
changes only the specification, in 1,308 s (run `ci22`); at release 1.5's commit
`3200da8` it took 850 s beside one sign-off run (`ci17`), and with every
step in series 1,301 s (run `ci10`, release 1.3).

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
