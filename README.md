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
partition `clct_sector` placed four times. This is release 2.2: revision 2
(the DUP_WINDOW register of the sorter's duplicate rule) with clock gating,
a clkbuf top clock tree whose partition clock pins hang on a balanced branch
of their own, spare cells, a readout that keeps the event of every accept,
and timing views of both modes at both levels.

![Top level routed: partition row with the anode corridor, SRAM row, anode stations in the margins](doc/pictures/clct_routed.png)

## Targets and measured results

The targets are the specification's. Release 2.2's figures come from run
27, one `make signoff` of commit `ea257d8` from a clean checkout, and
release 2.1's from run 26 (commit `a91edc5`). The records are in
[runs/](runs/README.rst), and the following table gives the targets against
the measured results.

| Target | Limit | Release 2.1 (run 26) | Release 2.2 (run 27) |
|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 | 20 |
| Anode latency | exactly 3 clocks | 3 | 3 |
| Throughput | at least 500 BX per 1000 clocks | 500 | 500 |
| Events of accepts with the stream stalled | four words for every accept | all, to 65,535 pending (1,100 tested) | the same RTL |
| Sector cells | about 17,000 | 19,495 synthesized, 22,237 placed (240 spare) | the same partition |
| Top cells | about 15,000 | 14,767 synthesized, 27,862 placed (300 spare) | 14,767 synthesized, 27,036 placed (300 spare) |
| Cells, all levels | about 83,000 | 92,716 | 92,716 |
| Spare cell groups | 24 in the partition, about 30 at the top | 24 (farthest point 99.3 um), 30 (215.8 um) | the same placement |
| Partition utilization | 48 to 52% final | 51.83% (spares included) | 51.83% |
| Partition global route | no gcell edge over capacity | **1 edge, one track** (listed) | **1 edge, one track** (listed) |
| Sector setup / hold | slack >= 0 | +0.251 / +0.138 ns | +0.251 / +0.138 ns |
| Sector shift recovery (rst_n bound) | slack >= 0 | +2.568 ns | +2.568 ns |
| Top setup func / shift, hold | slack >= 0 | +0.502 / +2.338, +0.103 ns | +0.495 / +1.833, +0.135 ns |
| Flat timing setup func / shift, hold | slack >= 0 | +0.106 / +2.639, +0.087 ns | +0.106 / +2.221, +0.058 ns |
| Segment output budget margin | at least 0.10 ns, four copies | **-0.005 ns** (u_sector3, listed) | setup +0.173 ns (u_sector0), hold +0.144 ns (u_sector1) or more |
| Top clock insertion at ss | about 3.5 ns | **4.41 ns** | **4.34 ns** |
| Clock skew, port registers / partition pins | at most 300 ps | **0.316 / 0.314 ns** (listed) | 0.244 / 0.046 ns |
| Static IR drop | 1.0% partition, 2.0% top | 0.116%, 1.354% | 0.116%, 1.354% |
| Power, partition | at most 24.5 mW | 23.15 mW | 23.15 mW |
| Power, top with macros (SRAMs at 5 mW) | at most 147.0 mW | 143.0 mW | 143.1 mW |
| Mutants, partition | 26 of 30, 14 of 20 control | 29, 16 (own bench alone: 13, 65%) | 29, 16 (own bench alone: 13, 65%) |
| Mutants, top | 26 of 30, 14 of 20 control | 26, 20 | 26, 20 |
| Coverage, lines / branches | 90% | 99.8 / 98.0% | 99.8 / 98.0% |
| Sign-off, partition | SIGNOFF PASS | **PASS** (release run of trial 26b: FAIL on mutants) | **PASS** (release run: FAIL on mutants) |
| Sign-off, top | SIGNOFF PASS | **PASS** (release run: PASS, 31 checks, its levels check on the partition's normal sign-off) | **PASS** (release run: FAIL on levels alone, after the partition's release run) |

## Status

The partition and the top each gave **SIGNOFF PASS** in run 27. Of the
project's own steps 16 passed and 1 stands open in `signoff/pending`:
the partition's global route ends one gcell edge over its adjusted
capacity, by one track (the route gate takes two); detailed routing left no
violation.

`signoff run --release` fails the partition on its control mutants alone
(by its own bench alone 13 of 20 are caught, against 14). The partition is
therefore **not released**. The top's release run passes 30 checks and
fails on its levels check alone, which reads the partition's release
report, so the top is not released either. The release runs' last lines
are in the run record. The top's mean clock insertion of 4.34 ns misses
the plan's 3.5 ns. The plan's share of 29.0 mW for the top's own logic
is still missed, while the top's goal of 147.0 mW is met. The records are
"Run 27: release 2.2, make signoff of commit ea257d8" and the earlier ones
in [runs/](runs/README.rst), which also lists the known weaknesses.

## Releases

Each release is rebuilt by `make signoff` or `make handoff` from its commit.
The releases are listed in the following table. The patches, scripts and
configurations of release 1.3's functional ECO stand in `eco/release_1_3`,
outside the build and the continuous integration, and run at commit
`36c9ab5`.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | `2026f55` | run 12 ("Run 12: make signoff from a clean checkout, release 1.0") | first release of both levels, from a clean checkout |
| 1.1 | `fa0163c` | run 14 ("Run 14: anode halves held to met5 in the ECO, make signoff from a clean checkout") | the anode halves held to met5 through the top's hold repair, which ends run 12's two slew misses |
| 1.2 | `96cf593` | run 16 ("Run 16: strap-column blockages, make signoff of commit 96cf593") | the partition's global route with no edge over its adjusted capacity |
| 1.3 | `36c9ab5` | run 24 ("Runs 18 to 24: functional ECO of revision 2, release 1.3") | revision 2 (DUP_WINDOW) as an all-layer ECO on release 1.2's routed top |
| 2.0 | `907ded6` | run 25 ("Run 25: release 2.0, make signoff of commit 907ded6") | revision 2 from its RTL, clock gating, clkbuf top tree, spare cells, reset synchronizer at its pin |
| 2.1 | `a91edc5` | run 26 ("Run 26: release 2.1, make signoff of commit a91edc5") | readout pending count of 16 bits with each event numbered by its own accept, timing views of both modes, the top's shift mode on the partition's shift views, setup repair on the routed top |
| 2.2 | `ea257d8` | run 27 ("Run 27: release 2.2, make signoff of commit ea257d8") | the partitions' clock pins on a balanced branch of their own, the routed repair holding the partition outputs to their hold budget |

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
| `make handoff` | the hand-off sets of both levels in `build/LEVEL/handoff/`: GDS, abstract LEF, Liberty of both modes and SPEF for each corner, netlists, SDC of the modes |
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
