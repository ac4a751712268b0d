# Amersfoort-LCT: cathode local charge-track segment finder

The block finds straight-line track segments in the cathode strips of one half
chamber of an endcap muon readout ASIC. It takes 32 strips in each of six
layers, subtracts a pedestal from every strip, finds clusters and their
positions to 1/32 strip in four 8-strip sector partitions, fits straight lines
through cluster combinations and selects one 26-bit segment per sector and
bunch crossing. The top level sends the best two segments on the trigger
link, keeps every segment with SEC-DED check bits in four 512x32 SRAMs for the
L1 latency, and ships the four words of a BX on a readout stream for each L1
accept. A 128-bit anode bus passes through in exactly three clocks. It is
built in sky130hd at 80.16 MHz, as a top level `clct` and a hardened sector
partition `clct_sector` placed four times. This is release 2.0: revision 2
(the DUP_WINDOW register of the sorter's duplicate rule) built from its RTL,
with clock gating for power, a clkbuf top clock tree, spare cells at both
levels and the partition's reset synchronizer beside its pin.

![Top level routed: partition row with the anode corridor, SRAM row, anode stations in the margins](doc/pictures/clct_routed.png)

## Targets and measured results

The targets are the specification's. Release 2.0's figures come from run 25,
one `make signoff` of commit `907ded6` from a clean checkout (the top's
sign-off run again on the same build, see Status), release 1.2's from run 16
(commit `96cf593`) and revision 2's from run 24 (release 1.3, the ECO
database). The records are in [runs/](runs/README.rst), and the following
table gives the targets against the measured results.

| Target | Limit | Release 1.2 (run 16) | Revision 2 (run 24) | Release 2.0 (run 25) |
|---|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 | 20 | 20 |
| Anode latency | exactly 3 clocks | 3 | 3 | 3 |
| Throughput | at least 500 BX per 1000 clocks | 500 | 500 | 500 |
| Sector cells | about 17,000 | 19,437 synthesized | 19,437 | 19,495 synthesized, 22,237 placed (240 spare) |
| Top cells | about 15,000 | 14,649 synthesized | 14,805 | 14,580 synthesized, 27,186 placed (300 spare) |
| Cells, all levels | about 83,000 | 92,366 | 92,522 | 92,529 |
| Spare cell groups | 24 in the partition, about 30 at the top | none | none | 24 (farthest point 99.3 um), 30 (215.2 um) |
| Partition utilization | 48 to 52% final | 50.35% | 50.35% | 51.83% (spares included) |
| Partition global route | no gcell edge over capacity | 0 | 0 | **2 edges, one track each** (listed) |
| Sector setup / hold | slack >= 0 | +0.386 / +0.132 ns | the same | +0.251 / +0.138 ns |
| Sector shift setup (rst_n bound) | slack >= 0 | +0.735 ns | the same | +2.568 ns |
| Top setup / hold | slack >= 0 | +0.717 / +0.082 ns | +0.547 / +0.087 ns | +0.237 (func), +0.036 (shift) / +0.110 ns |
| Flat timing setup / hold | slack >= 0 | +0.235 / +0.052 ns | +0.235 / +0.055 ns | +0.106 ns func, **-0.328 ns shift** (listed) / +0.131 ns |
| Segment output budget margin | at least 0.10 ns, four copies | n/a | +0.004 ns (u_sector3) | +0.675 ns (u_sector0) or more |
| Top clock insertion at ss | about 3.5 ns | 4.49 ns | 4.51 ns | **4.81 ns** |
| Clock skew, port registers / partition pins | at most 300 ps | n/a | n/a | **0.406 ns** (listed) / 0.090 ns |
| Static IR drop | 1.0% partition, 2.0% top | 0.132%, 1.561% | 0.132%, 1.561% | 0.116%, 1.354% |
| Power, partition | at most 24.5 mW | 26.69 mW | 26.69 mW | 23.15 mW |
| Power, top with macros (SRAMs at 5 mW) | at most 147.0 mW | 158.5 mW | 158.8 mW | 143.9 mW |
| Mutants, partition | 26 of 30, 14 of 20 control | 29, **12** | 29, **12** | 29, 16 (own bench alone: 13, 65%) |
| Mutants, top | 26 of 30, 14 of 20 control | 27, 20 | 27, 20 | 26, 20 |
| Coverage, lines / branches | 90% | 99.8 / 98.0% | 99.8 / 98.0% | 99.8 / 98.0% |
| Sign-off, partition | SIGNOFF PASS | OPEN (mutants) | OPEN | **PASS** (release run: FAIL on mutants) |
| Sign-off, top | SIGNOFF PASS | OPEN (levels) | OPEN (levels) | **PASS** (release run: FAIL on levels, LVS inside the partition and record, after the partition's) |

## Status

The partition and the top each gave **SIGNOFF PASS** in run 25, the first
such verdict of either level. Both are **not released**: `signoff run
--release` fails the partition on its control mutants (by the partition's
own bench alone, which binds at a release, 13 of 20 are caught against 14),
and the top on its levels check, which follows the partition's release
verdict. Release 2.0's build is the one of run 25 all the same, with these
items open.

The top's first sign-off in run 25 read the partition's release report,
which ran beside it, and failed its levels check on it; it was run again on
the same build with the partition's normal report and passed (30 checks).
Of the own steps, 9 passed, 2 stand open in `signoff/pending` and 3 failed:

- Open: the partition's global route ends 2 gcell edges over its adjusted
  capacity, one track each (the route gate takes 2), and the top's port
  registers of `clk` spread over 0.406 ns against 300 ps (`make
  clock-skew`).
- Failed: flat timing in shift at ss_100C_1v60, -0.328 ns from `rst_n` to
  `u_sector0/u_best_select/segment` under the top's 12 ns bound, since the
  partition's reset synchronizer now stands at the south edge and its
  bypass feeds the north rows through the reset tree.
- Failed and mended after the run: the partition's equivalence self-test
  (its first NAND, in a fit engine, left the proof without a verdict) and
  the top's scan self-test (its first scan inputs were spare flops'). Both
  self-tests, with the mended rules of the head, fail as they must on run
  25's netlists. The top's own equivalence proof on its final netlist did
  not run; the sign-off's own equivalence check passed.

The top's clkbuf tree reached 3.46 ns of insertion at ss in trial 25a, on
revision 2's RTL, and 4.81 ns in run 25 with the gated RTL; the cause was
not traced. The plan's share of 29.0 mW for the top's own logic is missed
(31.28 mW, revision 2: 32.04 mW), while the top's goal of 147.0 mW is met.
The records of the runs are "Run 25: release 2.0, make signoff of commit
907ded6" and the earlier ones in [runs/](runs/README.rst), which also lists
the known weaknesses.

## Releases

Each release is rebuilt by `make signoff` or `make handoff` from its commit.
The releases are listed in the following table.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | `2026f55` | run 12 ("Run 12: make signoff from a clean checkout, release 1.0") | first release of both levels, from a clean checkout |
| 1.1 | `fa0163c` | run 14 ("Run 14: anode halves held to met5 in the ECO, make signoff from a clean checkout") | the anode halves held to met5 through the top's hold repair, which ends run 12's two slew misses |
| 1.2 | `96cf593` | run 16 ("Run 16: strap-column blockages, make signoff of commit 96cf593") | the partition's global route with no edge over its adjusted capacity |
| 1.3 | `36c9ab5` | run 24 ("Runs 18 to 24: functional ECO of revision 2, release 1.3") | revision 2 (DUP_WINDOW) as an all-layer ECO on release 1.2's routed top |
| 2.0 | `907ded6` | run 25 ("Run 25: release 2.0, make signoff of commit 907ded6") | revision 2 from its RTL, clock gating, clkbuf top tree, spare cells, reset synchronizer at its pin |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst), with the step that
each one runs. The sky130 kit is taken from `$PDK_ROOT` and the OpenROAD flow
scripts from `$FLOW_HOME`. The mutant proofs use Yosys and sby.

## Building and testing

The test command is `bash .ci/run`. It installs pytest and runs `make ci`:
the model's own tests, the sign-off command's lock, design, bench, coverage
and mutant checks, the partition through legal placement with its stage and
floorplan checks, the equivalence proof and scan shift simulation of the
placed partition, the early constraint checks of both levels, the route
gate's self-test and the four-state reset simulation. The main targets are
given in the following table.

| Command | Result |
|---|---|
| `make signoff` | both levels from the sources to GDS, the sign-off command on each with `--record`, then the own checks on the final netlists and layouts (logs in `build/signoff_all`) |
| `make handoff` | the hand-off sets of both levels in `build/LEVEL/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlists, SDC of the modes |
| `make LEVEL-final`, `make LEVEL-handoff` | a level through clock tree, routing, fill and GDS, and its hand-off views |
| `make LEVEL-check` | the floorplan check, spare cells included |
| `make LEVEL-equiv`, `make LEVEL-scan` | equivalence with the RTL and scan shift through every chain (`EQUIV_STAGE=final`, `SCAN_STAGE=final` for the final netlist) |
| `make flat-timing`, `make partition-budgets`, `make level-checks`, `make clock-skew` | flat timing of both levels, the partition's port budgets on all four copies, utilization, channels and IR drop, clock skew |
| `make power-proofs`, `make top-power-proof`, `make mutant-proofs`, `make xreset` | sequential proofs of the clock gating of both levels against revision 2 and of the partition's surviving mutants, four-state reset simulation |
| `make cases`, `make bench`, `make mutants`, `make coverage`, `make early`, `make pictures-routed` | model cases, function checks, early constraint checks, layout pictures |

Every check written here has a `-selftest` target that must see it fail on
a bad input. `build/` is a work folder and is not committed. Every stage is
redone when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, bus plan, integration notes, design review, model notes |
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | generated test inputs and expected outputs |
| `tb/` | top-level testbench, the partition's bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and layout scripts of both levels, own checks' make rules |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | floorplan, level and budget checks, flat timing, proofs, the CI steps and the whole sign-off run |
| `runs/` | run table, run records, known weaknesses and the recorded sign-off figures |
| `tools/` | tool set-up: make include, synthesis script, notes |
