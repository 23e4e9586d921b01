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

The picture shows the placed layout of release 1.1, which release 1.2
keeps (run `c4`, the layout of `cl5`): the SRAM rows along the north
and south edges with their pin strips (blue), the six lanes in columns
either side of the hub (large green region).

## Release 1.2

Release 1.2 is commit `80d62bf` on `main`. It is revision 2 of the
block, for a front end with high-side local-oscillator injection,
whose spectrum is inverted: Q's sign bit is inverted ahead of the
front-end port register, and `ID` reads 0x4741_0602 (specification,
Section 3.5). It is made as a metal-only ECO with 13 placed spare gates
on release 1.1's routed database (`eco/`, specification, Section 14.1):
no cell is added, moved, resized or removed, and 38 nets are rerouted.
Release 1.1's RTL, model, bench, constraints and flow are unchanged, and
the change stands as patches in `eco/patches` that make applies to a
copy, so `make` still builds release 1.1's database.

Its sign-off configuration `signoff/gnss_acq_eco.toml` gave **SIGNOFF
PASS** (30 checks passed, 4 not applicable) in run `ec1`, `make
eco-signoff` with `--record` at `167c935`, with every step of `make
signoff` passed on the ECO; its figures are the ECO's record in
`runs/signoff.csv`. `make signoff` from a clean checkout of `430ed0c`
(run `cl7`) passed all nine steps of release 1.1 with SIGNOFF PASS (29
passed, 5 not applicable, record unchanged) and rebuilt its final DEF
byte for byte, and then all nine steps of the ECO with SIGNOFF PASS (30
passed, record unchanged) and `ec1`'s final DEF byte for byte. At
`80d62bf`, `make signoff` from a clean checkout with `--release` (run
`rl3`) passed all ten steps: SIGNOFF PASS for release 1.1 (30 passed)
and for the ECO (31 passed), each with its record's 18 figures within
bounds, and both final DEFs rebuilt byte for byte. The
figures beside release 1.1's and the open items are in
`doc/release.rst`, and the run record is *ECO of revision 2*.

Each release suits one front end, as the following table gives.

| Front end | Release | `ID`, six lanes |
|---|---|---|
| low-side injection, IF at +fs/4 | 1.1 (revision 1) | 0x4741_0601 |
| high-side injection, spectrum inverted, IF at -fs/4 | 1.2 (revision 2) | 0x4741_0602 |

With the other front end a revision finds no satellite (specification,
Section 3.5; design review, case E9). The change takes the new front
end's output as its statement gives it, the conjugate of the old; a
measurement of the front end on the chip is still to confirm it (design
review, case E1).

## Release 1.1

Release 1.1 is commit `a5e9bbb` on `main`. Its sign-off run `cl5`, `make signoff` with `--record` from a clean checkout of `9aafeb5`, whose layout the release holds, passed all nine steps with **SIGNOFF PASS** (29 checks passed, 5 not applicable). At `a5e9bbb`, `make signoff` from a clean checkout passed all nine steps with `--release` (run `rl2`, **SIGNOFF PASS**, 30 checks passed, the record's 18 figures within bounds) and again with `--record` (run `cl6`, SIGNOFF PASS, 29 checks passed, 5 not applicable, record unchanged); both rebuilt `cl5`'s final DEF byte for byte (run record *Release 1.1*).

It changes the layout of release 1.0, not the RTL: a power grid sized
from its static-drop budget (specification, Section 12.3; 13 TopMetal1
strap pairs in tap columns, which are the new supply pins), SRAM pin
strips that keep their own cells, a scan chain mended on the routed
database so that every chain ends at the west edge, and the fill's
effect on timing measured (`make fill-timing`) and covered by the routed
setup margin. The first global route overflows by 274 tracks, against
2,317 in release 1.0; the target of 0 is not met. The trades against
release 1.0 are a static IR drop of 0.24% in place of 0.079% (design
target 0.5%, limit 3%) and a setup slack of +0.588 ns in place of +0.732 ns, with hold at the fast corner +0.066 ns in place of +0.079 ns, both above the flow's routed margins (run record *Release 1.1*, Section 5). The contents, the figures beside
release 1.0's and the open items are in `doc/release.rst`.

## Release 1.0

Release 1.0 is commit `15e638a` on `main`, signed off on the layout of
run `cl1` (`make signoff` with `--record` from a clean checkout at
`1d7d128`, SIGNOFF PASS, 29 checks passed, 5 not applicable) and by its
release run `rl1` (`--release` at `15e638a`, SIGNOFF PASS, 30 checks
passed, 4 not applicable; run record *Run rl1: release 1.0*). It stays
buildable from its commit. The RTL is frozen at commit `87715ae`, and
the outline was fixed from its netlist (specification, Section 14).

## Targets and results

Each figure names the run that measured it; the runs are recorded in
`runs/`. Sign-off figures come from the sign-off command on the routed
block with extracted parasitics: for release 1.2 in run `ec1`, the ECO's
sign-off in the working tree at `167c935`, whose layout `cl7` rebuilt
from a clean checkout; release 1.1's figure stands in parentheses where
it differs, and figures not measured again name their run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable; 9 of 9 steps of `make signoff` on the ECO; from a clean checkout, release 1.1 (29 passed) and the ECO (30 passed), 10 of 10 steps, record unchanged; release run of both, 30 and 31 passed, records within | `ec1` at `167c935`; `cl7` at `430ed0c`; `rl3` at `80d62bf` |
| Metal-only ECO | no cell added, moved, resized or removed | 0, 0, 0, 0; 38 nets rerouted (goal at most 38); ports, pins, outline, placement, base layers, clock tree and TopMetal1/2 unchanged | `ec1`, frozen check |
| Compute clock, slow corner, OCV 5% | 7.142 ns | setup slack +0.528 ns (+0.588 ns) | `ec1` |
| Hold, slow and fast corners | met | +0.210 ns slow, +0.066 ns fast | `ec1` |
| Fabric clock | 20 ns | met in sign-off slack | `ec1` |
| Scan shift, 25 MHz | met | setup +17.23 ns, hold +0.066 ns | `ec1` |
| Fill in the timing | slack with fill reported | worst setup with grounded fill +0.175 ns; largest change 0.498 ns within the 0.50 ns allowance | `ec1`, `make fill-timing` |
| Update loop slack, reported alone | both corners | setup +0.904 ns slow, hold +0.220 ns fast (setup +4.558 ns fast, hold +0.624 ns slow) | `ec1`, `make loop-slack-routed` on sign-off's parasitics |
| Port budgets, 2.5 ns and 9 ns | met | met in sign-off slack and sdc; port-register skew 0.165 ns (`clk`), 0.021 ns (`hclk`), slow corner | `ec1` |
| Boundary timing from the views | within 20 ps of flat timing | all port rows within 6.0 ps | `ec1`, `make integration-timing` |
| Pass period | at most 2,080 cycles | 2,058 cycles (`FIGURE pass_cycles`) | bench `workload`, `ec1` |
| Dump latency | at most 20 cycles | 15 cycles (`FIGURE dump_cycles`) | bench `workload`, `ec1` |
| Host read cost per pass | reported | 256 hclk cycles | bench `workload`, `ec1` |
| Same-cycle writes of both register-file ports to one entry | port 0 wins, then an immediate read | passed: port 0's value read in the next cycle and from the array after | `nco_rf` unit bench (`tests/unit/nco_rf_tb.sv`), task `directed_collision`, in `make ci` |
| Standard cells | about 31,000 placed planned | 52,739 synthesized from the patched RTL (52,704); the layout keeps release 1.1's 73,378 placed and 80,724 routed cells (plan corrected to about 70,000 placed) | `ec1`, `cl5` |
| Lanes (`NUM_LANES`) | 6 to 8 | 6, nearest to the planned size | specification, Section 13 |
| Outline, fixed at RTL freeze | 4:1, 52% starting utilization | 3771.84 x 941.22 um (4.007:1), 52.0%; die area 3,550,131 um2 (goal at most 3,550,200) | `ec1`, `scripts/outline.py` |
| Pins | south, north, west by group | as required, unchanged; supply pins 13 TopMetal1 strap pairs | `ec1`, target check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, nothing on TopMetal2 | `ec1`, target check |
| Static IR drop | 3% per rail; design target 0.5% | 0.24% | `ec1` |
| Power, workload run | reported | 30.2 mW at the typical corner | `ec1` |
| Slew, capacitance, fan-out | within limits | worst slew 0.529 ns (0.6), clock slew 115.4 ps (150) | `ec1` |
| Scan | eight balanced chains, lockup latches, ends at the west edge | 8 chains of 1,668 or 1,669 flops, 6 lockup latches, ends within 46.6 um of the west edge, shift simulated | `ec1`, `make scan-sim` |
| No unknown output after reset | four-state run | none, patched RTL and final netlist | `ec1`, `make reset-x-sim` |
| Mutants | 85% of 30, 70% of 20 | 90%, 85% (90%, 80%); survivors release 1.1's, below | `ec1` |
| Coverage | 90% of lines and branches | 99.1%, 98.3% | `ec1` |
| Gate simulation | bench on both netlists | passed from three random starts and all ones | `ec1` |
| LVS and DRC | clean | LVS 10 of 10; DRC 0 markers with the extra rules; density rules apart: TM2.c alone, TopMetal1 36.09%, Metal5 44.01% | `ec1`, `dn3` |
| Global route | no overflow | release 1.1's layout: 274 tracks of router overflow at its first global route; detailed route clean. Revision 3 on the new floorplan: 11 tracks (Metal2 2, Metal3 6, Metal5 3), detailed route clean, sign-off setup +0.623 ns and hold +0.066 ns | `cl5`, record *Release 1.1*; `o15`, record *Runs o1 to o23* |

Two targets are not met in full. Global route still overflows. In
release 1.1 it did so at the ends of the middle SRAMs' pin strips and
along two tap columns; 17 layouts were judged at global route for that
release, and the best, 95 tracks, cost the reset trees' recovery slack
(run records *Runs g1 to g6, s1 to s8 and cl2* and *Release 1.1*). For
revision 3 the floorplan gives the free units and the strips' added
buffers places of their own, and the grid leaves out the stacks of three
column spans, which brings the overflow to 11 tracks (run `o15`; 25
with the placer's seed 2, run `o21`). They
are one track each in 11 gcells of the hub's north rows, which carry
the dump path's traffic between both correlation SRAMs and the hub's
west end across the tap columns (record *Runs o1 to o23*, Section 6;
listed in `signoff/pending`). The kit's density rules are
not part of the sign-off configuration, because their TopMetal2 rule
(TM2.c) needs 25% on a layer that the block leaves to the chip; run
apart on the GDS of either release, they flag TM2.c alone (integration
notes, Section 9).

## Verification

The top-level testbench has five runs (workload, fit, registers,
reset_compute, directed), 26.1 s together in the sign-off command's
simulator in run `cl1`, with expected values from the bit-exact Python
model in `model/`. The directed run plays PRN 1 without noise, so that
every channel's prompt sum saturates by construction, on I and on Q in
both directions. It clears the fit after a millisecond of points and
then searches each of the 32 PRNs in one pass, with the peak word and
the sums compared with the model's. Unit benches cover every unit. The
runs reach 99.1% of the RTL's lines and 98.3% of its branches, and all
five pass on the synthesized and the final netlist, from three random
starts and from all ones (run `cl1`).

Five rules that no port shows are checked by assertions in
`tb/rule_checks.sv`, bound into `reset_sync`, `nco_update`, `pass_ctrl`,
`sample_bcast` and `fll`. The sign-off's design check counts a bind in
the bench as reaching inside the design, so `tests/rules/rules_sim.sh`
builds the checkers into the top-level bench on the RTL and runs every
run, as a step of `make ci`. They take no part in the sign-off's
mutant, coverage or gate-level checks.

Release 1.2's mutant check (run `ec1`, on the patched RTL) caught 90%
of 30 and 85% of 20; its survivors are the six below, none in the
patched lines, and it judged mutant 99 equivalent. The ECO's CI step
runs the rule checkers in the patched copy.

Six mutants survive the sign-off's mutant check, which caught 90% of 30
and 85% of 20 (run `cl1`; the same in `cl3` and `cl4`). In run `cl5`
it caught 90% and 80%, within the bars of 85% and 70%: a seventh mutant
of the control draw, number 99 (`u_nco_update.read_cycle` is never
reset), which the command had judged equivalent in `cl3` and `cl4`, was
counted a survivor. That register loads `read_issue` at every clock
edge, and `read_issue` is 0 while the compute reset holds, since it
needs `request_pending`, which the reset clears; the reset synchronizer
holds the reset for two edges at least, so the mutant behaves as the
design from the end of every reset, and no stimulus that the block can
receive tells them apart. The four-state reset run (`tools/reset_x_sim.sh
rtl`) on a copy of the RTL with that change passed, with no unknown
output. No test is written for it; it is listed here as a survivor
that the command does not always prove equivalent. None of the six
others changes
a port with the stimulus the block can receive, and the sign-off
simulates its mutants with the top-level bench alone, so they stay
survivors there. Each fails the test in the following table, which
gives the sign-off's mutant number, when it is applied by hand to a copy
of the RTL.

| Mutant | Change | Test that fails on it |
|---|---|---|
| 4 | `nco_update` commits a staged rate again at every later epoch step | rule `a_commit_once`, every run |
| 17 | the reset synchronizer of `sample_bcast` releases one edge early | rule `a_release_two_edges`, every run |
| 30 | the `fll` port of `epoch_store` keeps its word on a step from an odd channel to the even one below | `epoch_store` unit bench, and the `nco_update` unit bench, which drives that port at random; `fll` never makes the step |
| 90 | `pass_ctrl` reads one ring word past the end of a pass | rule `a_reads_in_pass`, every run |
| 91 | `last` of the eastern lanes stuck at 1 | rule `a_last_of_pass`, every run |
| 97 | `fll` moves its epoch-store address outside the tracking states | rule `a_address_at_channel`, runs with fit blocks |

Known weaknesses of the benches:

- The rule checkers run on the RTL only. The simulator drops a bind to a
  module that is missing without a message, so the script fails when a
  checker is not found in the built model.
- The check that spare words of `corr_ram0` stay untouched compares them
  with their own starting value, so a write of that value is not seen:
  zeros in the sign-off's bench check, which starts memories at zero, and
  unknown data in a four-state run. A known write is seen in four-state
  simulation too, as two changed copies of the RTL showed in the team's
  four-state simulator. A clear sent to `corr_ram0`, which passes the
  workload run from a zero start, is caught by the directed run's fit
  check.
- The directed stream repeats every millisecond, so its PRN searches
  tell the candidate milliseconds apart by the peak word's `d` field
  alone, and each PRN is searched at one code offset.
- The epoch-store mutant is caught by unit benches alone.

Own scripts cover what the sign-off command does not measure:
`checks/targets_check.py` (utilization, outline, pin sides, SRAM
orientation, scan chains, routing layers), `scripts/outline.py` (the
frozen outline from the netlist), `make scan-sim` (a shift through every
chain of the final netlist, without delays, so that a missing lockup
latch is caught by its netlist check and not by the shift) and `make reset-x-sim` (a four-state run in
which no output may be unknown after reset, on the RTL and the final
netlist). `make signoff` rebuilds the block from a clean checkout to GDS
and runs the views, the sign-off command and these scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its case images and their generator, unit benches, scan and reset simulations |
| `constraints/` | SDC by mode, clock and interface |
| `flow/`, `scripts/` | layout stages, views and scripts |
| `checks/` | floorplan and target checks of the placed and final layouts |
| `tools/` | every command of the synthesis, layout, simulation and equivalence tools, with their versions |
| `eco/` | revision 2 ECO: patches on the released sources, the ECO stage on release 1.1's layout, its make rules |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, their shared settings, locked limits and the pending list |
| `runs/` | record of each layout run, the table of runs and the recorded sign-off figures |

## Tools

The project needs the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, OpenROAD and OpenSTA, KLayout, Python 3.11 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff`
counts as signed off.

## Test

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through placement with the floorplan check, the
equivalence check of the placed netlist, the early sign-off run on the
placed DEF, the model tests, the unit benches, the top-level bench at
eight lanes, and the top-level bench with the rule checkers. Beside
them, from the start, it applies the ECO's patches to a copy and runs
the ECO configuration's lock, design, bench and mutant checks, the
patched model's tests, the changed unit benches and the rule checkers
there (`make eco-sources-check`). From a clean clone at commit
`c202a2a` (release 1.2 with its records), with an empty HOME, `.ci/run`
passed 10 of 10 steps in 1,234 s. `make gds` builds
the routed and filled block, `make eco` the ECO's, `make views` the
hand-off views with their manifest, and `make signoff` the whole
sign-off of both.
