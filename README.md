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
partition `clct_sector` placed four times. Revision 2, released as 1.3,
makes the sorter's boundary-duplicate window a configuration register; it is
made as a functional ECO on release 1.2's routed top (see Revision 2 and
release 1.3 below).

![Top level routed: partition row with the anode corridor, SRAM row, anode stations in the margins](doc/pictures/clct_routed.png)

## Targets and measured results

The targets are the specification's. Every figure comes from run 16, the
whole `make signoff` of commit `96cf593` from a clean checkout, unless its line
names another run. Run 17, the same of commit `06e8ce2` (which adds the route
gate's self-test), gave every figure that the sign-off command records again,
the same layouts and the same own figures. Run records are in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 clocks | bench, run 16 (`96cf593`) |
| Anode latency | exactly 3 clocks | 3 clocks | bench, run 16 (`96cf593`) |
| Throughput | at least 500 BX per 1000 clocks | 500 | top bench workload, run 16 (`96cf593`) |
| Sector cells | about 17,000 | 19,437 synthesized, 21,320 placed | run 16 (`96cf593`) |
| Top cells | about 15,000 | 14,649 synthesized, 25,249 placed | run 16 (`96cf593`) |
| Cells, all levels | about 83,000 | 92,366 | run 16 (`96cf593`) |
| Partition outline | 2:3, at most 466,000 um2 | 556.60 x 835.04 um (1.5003), 464,783 um2 | run 16 (`96cf593`) |
| Partition utilization | 50% final (48 to 52%) | 50.35% routed | run 16 (`96cf593`), level check |
| Channels between partitions | at most 25 um | 20.24 um | run 16 (`96cf593`), level check |
| Partition global route | no gcell edge over capacity | 0 edges (route gate) | run 16 (`96cf593`) |
| Sector setup at ss_100C_1v60, 12.475 ns | slack >= 0 | +0.386 ns (func), +0.735 ns (shift) | run 16 (`96cf593`), sign-off |
| Sector hold at ff_n40C_1v95 | slack >= 0 | +0.132 ns | run 16 (`96cf593`), sign-off |
| Top setup at ss_100C_1v60 | slack >= 0 | +0.717 ns (func), +2.501 ns (shift) | run 16 (`96cf593`), sign-off |
| Top hold at ff_n40C_1v95 | slack >= 0 | +0.082 ns, after the hold repair | run 16 (`96cf593`), sign-off |
| Flat timing, both levels | slack >= 0, both modes, ss and ff | setup +0.235 / +0.910 ns (func / shift, ss), hold +0.052 ns (ff); every bus in Cathode LCT Segment Finder: Bus Plan, section 3 | run 16 (`96cf593`) |
| Partition port budgets | held on all four copies | 0 pins miss | run 16 (`96cf593`) |
| Slew, top, ss_100C_1v60 | at most 1.0 ns | 0 pins over; anode bus worst 0.683 ns (flat timing) | run 16 (`96cf593`), sign-off |
| Static IR drop | 1.0% partition, 2.0% top, 3% together | 0.132%, 1.561%, 1.693% | run 16 (`96cf593`), sign-off |
| Power, workload | none | 176.3 mW top (SRAMs estimated), 26.7 mW a partition | run 16 (`96cf593`), sign-off |
| Mutants, top draw | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | run 16 (`96cf593`) |
| Mutants, partition draw | 26 of 30, 14 of 20 control | 29 of 30, **12 of 20** (the 8 survivors proved equivalent by `make mutant-proofs` with the scan inputs held at 0) | run 16 (`96cf593`) |
| Coverage | 90% lines and branches | 99.8% / 98.0% (top), 99.6% / 98.4% (partition; 99.6% / 96.9% by its own bench alone) | run 16 (`96cf593`) |
| Sign-off, partition | SIGNOFF PASS | **OPEN: control mutants** (release run: FAIL, mutants only) | run 16 (`96cf593`) |
| Sign-off, top | SIGNOFF PASS | **OPEN: levels (follows the partition)** (release run: FAIL, levels only) | run 16 (`96cf593`) |

## Status

The block is **not signed off**. Runs 16 and 17, each one `make signoff`
from a clean checkout (commits `96cf593` and `06e8ce2`), gave SIGNOFF OPEN for
both levels: the sector partition's only open check is its control mutants,
and the top's only open check is its levels check, which follows the
partition's verdict. All own steps passed, none open (14 in run 16; 15 in run
17, with the route gate's self-test). Run 24, `make signoff` of commit
`a553ad9` on the build folder of run 17, whose release 1.2 stages were up to
date, gave the same verdicts for both levels. The open item stands in
`signoff/pending` with its figures and cause:

- `clct_sector:mutants:control`, a `tool:` row: 12 of 20 control mutants
  caught against a bar of 14. The 8 survivors, the enumerator's `issue`,
  `valid_next` and `second_valid` bits, stay survivors of the sign-off
  command's own proof, whose logs reach its limit of 8 time frames for six
  and read "Networks are not equivalent" for two (rows 101 and 108).
  `make mutant-proofs` proves that none of the 8 changes a partition output
  with the scan inputs held at 0, from reset and with `rst_n` free from a
  zero start. With the scan inputs free it disproves 101, 102, 107, 108 and
  109 (99, 100 and 105 undecided at 900 s); in all five traces `sec_segment`
  differs only after `sec_scan_en` has risen, a pin that in the RTL only
  holds the clock gates open and that the partition's `[[inserted]]` entry
  holds at 0. The command's rule for mutants seen only when a clock gate's
  test pin rises did not set them aside. A larger `patience` did not change
  the command's proof limits (trial 14b). Tried again in run 17 and in run
  21 (version 1.6d): the same 12 of 20 and the same 8 survivors. The top's
  levels check follows this verdict.

Revision 2 (release 1.3, the ECO on release 1.2's top) is **not signed off**
either: in run 24, `make signoff` of commit `a553ad9`, its sign-off gave
SIGNOFF OPEN clct-eco (30 passed; open: levels). Its only open check is the
levels check, which follows the partition's verdict; its size goals now
pass (617 cells added against 1,000, 1,520 nets rerouted against 1,600), and
every own step passed. See Revision 2 and release 1.3 below.

The partition's global route now ends with no gcell edge over its adjusted
capacity: soft placement blockages keep cells half a gcell clear of each
met4 strap, whose via stacks narrow the horizontal edges of its column, and
the enumerator's cells are padded by three sites (trials 16a to 16d). The
route gate stops detailed routing at any edge over; `make
route-gate-selftest`, a step of `make signoff` since run 17, shows it
failing on seven bad inputs. The run records are "Run 16: strap-column
blockages, make signoff of commit 96cf593" and "Run 17: route gate
self-test, make signoff of commit 06e8ce2".

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst), with the step that
each one runs. The sky130 kit is taken from `$PDK_ROOT` and the OpenROAD flow
scripts from `$FLOW_HOME`. The mutant proofs use Yosys and sby; the ECO's
patch writer (`scripts/eco_cones.py`) proves its matches with Yosys's SAT
prover.

## Building and testing

The test command is `bash .ci/run`. It installs pytest and runs `make ci`:
the model's own tests, the ECO patch writer's test of its cell functions,
the sign-off command's lock, design, bench, coverage
(both levels) and mutant checks, the sector through legal placement with its
stage and floorplan checks, the equivalence proof and scan shift simulation
of the placed sector, the early constraint checks of both levels, the
sector's clock tree and global route with the route gate's self-test, and
the four-state reset simulation. Other targets:

| Command | Result |
|---|---|
| `make signoff` | every level from the sources to GDS, the top's hold repair included, the sign-off command on each level with `--record`, then the own checks on the final netlists and layouts (`scripts/signoff_all.sh`, logs in `build/signoff_all`) |
| `make handoff` | the hand-off sets of both levels in `build/LEVEL/handoff/`: GDS, abstract LEF with antenna values, Liberty for each corner written in a session of its own without drivers, SPEF for each corner, netlists (the top's `clct_full.v` holds both levels), SDC of the modes |
| `make flat-timing`, `make partition-budgets` | flat timing of both levels, setup and hold in both modes at ss and ff, and the partition's port budgets held against it on all four copies, each with a `-selftest` |
| `make level-checks` | the partition's utilization (48 to 52%), the channels between partitions and the IR-drop sum of both levels, with a `-selftest` |
| `make route-gate-selftest` | the partition's route gate run again on its global route: it must pass on the build's own status and fail on seven bad inputs (missing or unknown status, stale report, one edge over, an unread line, a report without edges, a setup limit above the slack) |
| `make mutant-proofs` | the sequential proofs of the partition's surviving control mutants, with `mutant-proof-selftest` |
| `make hold-cells` | the cells of the top's ECO (hold and slew repair) by the endpoint or gate input they serve, with a `-selftest` |
| `make LEVEL-equiv`, `make LEVEL-scan` | equivalence with the RTL and scan shift through every chain, on the legal placement or, with `EQUIV_STAGE=final` and `SCAN_STAGE=final`, on the final netlist |
| `make xreset` | four-state simulation: no output unknown after reset (and `xreset-selftest`) |
| `make LEVEL-final`, `make LEVEL-handoff` | a level through clock tree, routing, fill and GDS, and its hand-off views |
| `make flat-timing partition-budgets integration-tables DOC_RUN="run N"` | the generated tables of the floorplan, bus plan and integration documents, from run N |
| `make cases`, `make bench`, `make mutants`, `make early`, `make pictures-routed` | test cases from the model, function checks, early constraint checks, layout pictures |
| `make eco-src`, `make clct_eco-final`, `make clct_eco-handoff` | revision 2's sources (release 1.2's `rtl/` and `tb/` with the patches of `eco/`), the ECO on release 1.2's routed top through fill and GDS, and its hand-off set |
| `make clct_eco-check`, `clct_eco-equiv`, `clct_eco-scan`, `clct_eco-xreset`, `clct_eco-flat-timing`, `clct_eco-partition-budgets`, `clct_eco-level-checks` | the own checks on the ECO's layout and revision 2's RTL, each with a `-selftest` |
| `make eco-anode-wires`, `make eco-frozen-check`, `make eco-sorter-paths`, `make eco-pictures` | the anode halves against release 1.2's wires (with a `-selftest`), the committed frozen table against the ECO's cell record, the sorter's worst paths before and after, pictures of the changed band |

`build/` is a work folder and is not committed. Every stage is redone when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, bus plan, integration notes, design review, model notes |
| `rtl/` | Verilog of both levels, one module per file (release 1.2, frozen) |
| `eco/` | revision 2's RTL and testbench patches, and the registers whose cones the ECO replaces |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | generated test inputs and expected outputs |
| `tb/` | top-level testbench, the partition's bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and layout scripts of both levels, own checks' make rules |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | floorplan, level and budget checks, flat timing, mutant proofs, the CI steps and the whole sign-off run |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool set-up: make include, synthesis script, notes |

## RTL freeze

The RTL is frozen from the commit that declares it ("RTL freeze" in the
history). No RTL change was made after it: the closure work changed the
layout scripts, the constraints' budgets and the tests.

## Release 1.2

Release 1.2 hands off the layouts of run 16, built from commit `96cf593`;
the figures of this README and the generated tables of the documents come
from that run, and other figures in the documents name the run that made
them. `make handoff` rebuilds its views. It replaces release 1.1 (run 14,
commit `fa0163c`), whose partition's global route ended 8 gcell edges over
its adjusted capacity. Closed: the partition outline at 50% within the
specification's area bound, the partition's global route with no edge
over, setup and hold at both levels and corners in both modes, slew, load
and fanout at every corner, flat timing and the partition budgets on all
four copies, the floorplan and level targets, scan shift through every
chain and equivalence of both levels' final netlists, the four-state reset
simulation, DRC, LVS, antennas and IR drop. Open: the control mutants
above. `signoff run --release` was run on both levels of runs 16 and 17:
the partition fails on its control mutants alone (28 passed), the top on
its levels check alone (30 passed). Run 17 gave the same layouts and
figures, so release 1.2 stays run 16's.

## Revision 2 and release 1.3

Revision 2 adds the configuration register DUP_WINDOW at 0x01C (position
window, slope window and enable of the sorter's boundary-duplicate rule;
reset value 0x00011018, release 1.2's fixed windows), and its ID reads
0xC1C70002 (Cathode LCT Segment Finder: Interface, section 3; Specification,
section 6.2). The sorter registers the duplicate flags in a BX's first
cycle and chooses the second segment with them in its second. At the reset
values every output is release 1.2's, bit for bit and cycle for cycle, but
for APB accesses to the ID and to 0x01C; the latencies and the throughput do
not change, and no timing exception is added.

`rtl/` and `tb/` stay release 1.2's, and `make` rebuilds release 1.2 from
them. Revision 2's RTL and testbench changes stand as patches in `eco/`,
which `make eco-src` applies to a copy in the build folder. The ECO is a
scripted stage on release 1.2's routed top after its hold repair
(`flow/common/function_eco.tcl`): the changed registers' fan-in cones of the
resynthesized netlist, cut at the nets whose function the placed database
already carries (each such match proven by a SAT miter of both cones,
`scripts/eco_cones.py`), replace the old logic, the dead cells are removed,
the new cells are placed with every other cell locked, each new register
beside a register of the clock leaf that it takes, only changed nets are
rerouted, with the anode halves and, in each detailed routing call, every
other routed net away from the new cells held as special wires, and the
clock leaves on their wires, and only the new logic is repaired, against
the partition's output budget too.
Release 1.2 has no spare cells, so the ECO adds cells on every layer. Its
sign-off configuration is `signoff/clct_eco.toml` (clct-eco), with the top's
locked limits, a frozen table generated from the ECO's cell record, and goals
for the patch's size. The partitions, SRAMs, anode wires, the clock tree's
cells, the ports, pins, pin order and outline do not change, so the abstract
and its pins are release 1.2's (`make clct_eco-handoff` compares them). The
trials and the whole runs are in "Runs 18 to 24: functional ECO of revision
2, release 1.3".

The targets of revision 2 beside release 1.2's are given in the following
table. Revision 2's figures come from run 24, the whole `make signoff` of
commit `a553ad9`, which rebuilt release 1.2 from its up-to-date stages on
run 17's build folder, took the ECO's up-to-date build, signed it off with
`--record` and ran the own checks on it (27 of 27 steps passed, 71 minutes).

| Target | Limit | Release 1.2 (run 16) | Revision 2 (run 24) |
|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 clocks | 20 clocks (bench) |
| Anode latency | exactly 3 clocks | 3 clocks | 3 clocks (bench) |
| Throughput | at least 500 BX per 1000 clocks | 500 | 500 (bench) |
| Outputs at DUP_WINDOW's reset value | release 1.2's, bit for bit | n/a | every existing bench run and case passes unchanged |
| Top cells | about 15,000 | 14,649 synthesized | 14,805 synthesized, ECO: 617 added, 215 removed, 0 moved, 0 resized |
| ECO size goals | set before the first routed run | n/a | cells added 617 (goal 1,000), nets rerouted 1,520 (goal 1,600), cells removed 215 (goal 1,093), moved 0, resized 0 |
| Top setup at ss_100C_1v60 | slack >= 0 | +0.717 ns (func), +2.501 ns (shift) | +0.547 ns (func), +2.482 ns (shift) |
| Top hold at ff_n40C_1v95 | slack >= 0 | +0.082 ns | +0.087 ns |
| Sorter's worst path, setup at ss / hold at ff (`make eco-sorter-paths`) | slack >= 0 | +1.177 ns (func), +28.702 ns (shift), hold +0.348 ns | +0.492 ns (func, `second[10]`), +28.017 ns (shift), hold +0.331 ns |
| Flat timing, both levels | slack >= 0 | setup +0.235 / +0.910 ns, hold +0.052 ns | setup +0.235 / +0.900 ns, hold +0.055 ns |
| Partition port budgets | held on all four copies | 0 pins miss | 0 pins miss; `sec_segment` +0.004 ns (u_sector3) or more |
| Slew and load, ss_100C_1v60 | 1.0 ns, the cells' limits | 0 pins over | 0 pins over |
| Clock slew, tt_025C_1v80 | at most 150 ps | 145.43 ps | 145.43 ps (the same release 1.2 pin) |
| Anode halves | unchanged | median 1,346 um, longest 2,152 um (run 19's measure) | all 256 wired as in release 1.2 (`make eco-anode-wires`) |
| Static IR drop, top | 2.0% | 1.561% | 1.561% |
| Power, workload | none | 176.3 mW top | 176.6 mW top |
| Mutants, top draw | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30 (90%), 20 of 20 control |
| Coverage | 90% lines and branches | 99.8% / 98.0% | 99.8% / 98.0% |
| Scan chains | every chain shifts | 21 chains | 21 chains, chain 17 1,470 flops with the 16 new ones (`make clct_eco-scan`) |
| Equivalence | ECO netlist against the patched RTL | n/a | both proofs EQUIVALENT (`make clct_eco-equiv`) |
| Sign-off | SIGNOFF PASS | OPEN: levels | **OPEN clct-eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record** |

Closed for revision 2: the function of DUP_WINDOW with the bench's seven
new checks, the mutant and coverage bars on the patched RTL and bench,
equivalence of the ECO's netlist with the patched RTL, scan shift through
every chain, the four-state reset, setup and hold at both levels in both
modes, flat timing, the partition budgets, slew and load, the clock slew,
the frozen ports, pins, pin order, outline, placement and clock tree cells,
the anode wires, antennas and IR drop, LVS and DRC, and the size goals.
Run 20's open clock
slew, slew and load, and budget items were mended in run 21's trials (see
the run record): each new register now takes a clock leaf beside one of its
registers and the leaf keeps its wire, long nets of the ECO's cells are held
to their length and given buffers where the ECO's extraction reads over
0.70 ns, and the setup repair times the partition outputs against their
budget. Run 22's open size goals were met in run 23's trials: the patch now
holds only the logic whose function differs (452 of the 864 cone cells; 26
of the 66 changed registers keep their function), the partition outputs no
longer gain far loads, and the detailed router holds every other wire away
from the new cells. The ECO's verdict can be no better than OPEN while the
partition's control-mutant row stands (levels), its only open item.

### Release 1.3

Release 1.3 hands off the ECO of run 24, built from commit `2bb4c2e` (ECO
inputs unchanged at `a553ad9`) on release 1.2's routed top; `make handoff`
also builds its views (GDS, flat netlist, SPEF per corner, SDC, Liberty)
under `build/clct_eco/handoff`. The abstract and its pins are release 1.2's,
so the partitions and the top's footprint for integration do not change.
`signoff run --release` on the ECO's configuration (run 24, after the whole
run, on its build) ended:

```
FAIL  levels       0 of 1 items passed, 0 s
PASS  goals        9 of 9 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       21 of 21 items passed, 0 s
SIGNOFF FAIL clct-eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
```

Under `--release` an open item fails, so the one open item (levels, which
follows the partition) reads as a failure there; every other check of the
ECO passed (31, with the record's).

## Known weaknesses

- The detailed router takes single anode halves out of their row on met5:
  in run 14 32 of the 256 halves ran more than 20% over their median of
  1,356 um, the longest 2,340 um; the worst slew at their ends is 0.683 ns
  in run 16 (flat timing) against the 1.0 ns limit. Measured again from
  release 1.2's final DEF in run 19 (`make eco-anode-wires`, the sum of its
  wire segments): median 1,346 um, longest 2,152 um; the ECO keeps every
  half's wires.
- The sign-off command's proof reads a difference for the partition's
  surviving mutants 101 and 108 that the own proof with the scan inputs held
  at 0 does not find. With the scan inputs free (runs 15 and 16) the own
  proof disproves 101, 102, 107, 108 and 109; all five traces show
  `sec_segment` changing only after `sec_scan_en`, which in the RTL only
  holds the clock gates open, has risen. Whether the command's proof sees
  the same was not shown: its logs give no trace.
- Flat timing reads less setup slack than the partition's own sign-off:
  in run 14 +0.062 ns inside every partition, from layer 0's cluster select
  to its Gatti unit, against +0.400 ns with the clock ideal at the
  partition's pin; in run 16 +0.235 ns against +0.386 ns. Run 16's flat
  worst path lies inside each partition, from a fit engine's `sums_mask`
  register through its weights and product tree to `a_round`. Timed in the
  partition alone on run 16's netlist (in run 17), it reads +0.237 ns with
  the hand-off SPEF (the flow's extraction with the kit's maximum rules,
  which flat timing reads) and +0.492 ns with the sign-off command's own
  SPEF, so the difference is in the extraction, not in the top's clock.
  Flat timing is the more pessimistic of the two.
- The proofs of the partition's surviving mutants hold the scan inputs at 0;
  with them free five are disproved and three undecided at 900 s (run 15). The
  model changes ``rst_n`` once a cycle, so shorter reset pulses rest on the
  benches alone.
- The partition's global route ends with no edge over only with the strap
  blockages and enumerator padding of run 16; in its trials the count moved
  between 0 and 5 with each change, as it did between 2 and 16 in run 10's.
  A small change of the netlist or placement can bring edges back, and the
  route gate then stops the build.
- The top's setup slack fell from +0.987 to +0.717 ns and its wire length
  grew 8.3% when the partition's layout changed in run 16. Traced in run
  17's trials: the top's placement follows both the partition's timing
  views (through timing-driven placement) and the top's netlist, which
  synthesis builds against those views. Run 15's top rebuilt placed at
  2.158e6 um of HPWL; with run 16's top netlist and run 15's views, 2.239e6;
  run 16, 2.316e6. The strip input unit's cells moved a median 70 um in x,
  and the strip ports' input buffers lie a median 101 um from their pins
  against 42. Its pedestal read path (`station_index` to `slice_read_data`)
  became the top's worst: +0.357 ns at global route, against +0.675 ns for
  the worst of run 15's rebuild (trial 17a, in the readout). The top's
  clock tree also keeps to the buf family in run 16 (the tree builder's own
  warning: 26% more latency; insertion 4.49 ns against 3.88 ns in run 14);
  trial 17c built it from the clkbuf family, which lowered the latency by
  about 1 ns but left the setup slack at global route unchanged (+0.357
  ns), and was not taken.
- The partition's shift-mode setup slack fell from +1.380 to +0.735 ns in
  run 16. Its worst path runs from the `rst_n` port through the reset
  synchronizer's test bypass to the reset pins, under the mode's 6 ns
  maximum delay. In run 16 the synchronizer was placed near the north edge
  (y = 797 um), about 800 um from the pin on the south edge (run 15 rebuilt:
  y = 386 um), and the path gained three buffers and a weak final driver
  (buf_2, 21 loads, 0.88 ns).
- The top's port budgets count from the mean clock arrival of the top's
  registers in its sign-off and from that of both levels in flat timing,
  where the partitions' registers arrive 0.03 to 0.06 ns earlier at
  ff_n40C_1v95. The top's hold repair keeps 0.10 ns in hand for it.
- In the flow's own mode, which leaves ``test_mode`` free, the path from
  ``test_mode`` through the reset synchronizer's bypass into the clock gates'
  enables reads up to -0.3 ns; both sign-off modes hold ``test_mode`` and do
  not have it.
- The partition's segment outputs have a window of 0.15 ns after the clock
  (hold, for the top's shortest path) to 1.9 ns (setup, for the top's rank).
- The SRAMs have a typical view only, timed with a 10% derate; readout and
  power figures that touch them are estimates.
- Rounded fit weights can lose a five-layer track within about 0.005 strip
  of a sector boundary in both sectors (146 of 37,863 points of a fine scan).
- The ECO's own session reads less wire capacitance than the sign-off's
  extraction on some nets: a median of 0.98 times over all nets, but up to
  1.48 times on single nets (run 21), whose cause was not traced. The ECO
  keeps 0.30 ns of slew in hand on the long nets of its cells for it (its
  own extraction's worst load of an ECO cell, 0.840 ns, is behind a release
  1.2 register that the ECO does not size); the sign-off read no pin over.
- The ECO's setup repair times the partition outputs against their budget
  with the copies' mean clock arrivals of release 1.2's flat timing (run
  19), written in `flow/eco.mk`; the margin of the ECO's timing repair
  (0.80 ns) was set from run 18's trials, not derived.
- The ECO's session does not time the clock leaves at tt_025C_1v80, where the
  sign-off judges their slew; the new leaves read up to 145.8 ps by an own
  extraction with the kit's nominal rules in trial 21d, 4 ps under the limit.
- The ECO's patch writer matches nets of the new cones to nets of the
  placed database by simulation and takes only what a SAT miter of both
  cones proves, with the registers as cut points; the equivalence proofs
  are what judge the whole patch. A match left undecided is not taken.
- The partition output budget of u_sector3's `sec_segment` holds by 4 ps in
  the ECO's flat timing (trial 23e); the ECO's repair stops after two
  rounds, the second of which left its own figure for that budget 0.06 ns
  short of its 0.10 ns margin.
- How the sign-off command counts nets rerouted was not read; an own
  comparison of each net's wires (new, removed and differing nets) came
  within 9 nets of its figure in run 22 and 7 in trial 23e.
- The pictures of the ECO's band show the routed layout, in which the new
  cells cannot be told from the old ones.
- In release 1.2 the sorter's 3/4-strip duplicate window, needed for steep
  tracks across a boundary, also merges two real tracks closer than that at
  a boundary. Revision 2 makes the window a register, whose reset value
  keeps that behaviour.
- The chi-square clamp and saturation are never reached from real strips, so
  no test exercises them.
- CLK_RESET reads 1 after power-up unless presetn is released more than 16
  clk cycles after rst_n (Cathode LCT Segment Finder: Interface).
