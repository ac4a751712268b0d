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
partition `clct_sector` placed four times.

The block is **not signed off**. Both levels are routed to GDS and have had
the whole sign-off run (runs 8 and 9): the sector partition passes every
check but its control-mutant score, and the top passes every check but the
levels check, which follows the partition's open item. That item stands in
`signoff/pending` with its figure.

![Top level routed: partition row with the anode corridor, SRAM row, anode stations in the margins](doc/pictures/clct_routed.png)

## Targets and measured results

The targets are the specification's. Each figure names the run and commit
that made it; run records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 clocks | bench, run 8, `cbd3418` |
| Anode latency | exactly 3 clocks | 3 clocks | bench, run 8, `cbd3418` |
| Throughput | at least 500 BX per 1000 clocks | 500 | bench workload, run 8, `cbd3418` |
| Sector cells | about 17,000 | 18,977 (1 fit engine) | run 6, `32f88f2` |
| Top cells | about 15,000 | 14,528 | run 8, `cbd3418` |
| Placed cells, all levels | about 83,000 | 90,405 | run 9, `8a58b42` |
| Sector setup at ss_100C_1v60, 12.475 ns | slack >= 0 | +0.289 ns, routed, sign-off | run 8 (layout of run 6), `9f58e3c` |
| Sector hold at ff_n40C_1v95 | slack >= 0 | +0.133 ns, routed, sign-off | run 8 (layout of run 6), `9f58e3c` |
| Top setup at ss_100C_1v60, 12.475 ns | slack >= 0 | +0.879 ns, routed, sign-off | run 9, `8a58b42` |
| Top hold at ff_n40C_1v95 | slack >= 0 | +0.134 ns, routed, sign-off, after the hold repair | run 9, `8a58b42` |
| Partition utilization | 50% final | 45.1% routed | run 8 (layout of run 6), `9f58e3c` |
| Partition outline | 2:3 | 584.20 x 875.84 um (1.4992) | run 3, `b640609` |
| Channels between partitions | at most 25 um | 20.24 um | run 9, `8a58b42` |
| Static IR drop, partition | 1.0% | 0.007% | run 8 (layout of run 6), `9f58e3c` |
| Static IR drop, top | 2.0% | 0.142% | run 9, `8a58b42` |
| Slew, top | at most 1.0 ns | 0 pins over; worst 0.486 ns (SRAM address pins), the anode wires with a repeater on each bit | run 9, `8a58b42` |
| Flat timing across both levels | slack >= 0, both modes, ss and ff | setup +0.105 ns (ss), hold +0.117 ns (ff); every bus in Cathode LCT Segment Finder: Bus Plan, section 3 | flat timing of run 9, `8a58b42` |
| Sign-off, partition | SIGNOFF PASS | OPEN: control mutants 12 of 20 (bar 14) | run 8, `9f58e3c` |
| Sign-off, top | SIGNOFF PASS | OPEN: levels (the whole run failed electrical only on its stale pending row; electrical alone then passed 19 of 19) | run 9, `8a58b42` |
| Mutants, top draw | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | run 9, `8a58b42` |
| Mutants, partition draw | 26 of 30, 14 of 20 control | 29 of 30, 12 of 20 | run 8, `9f58e3c` |
| Coverage | 90% lines and branches | 99.8% lines, 98.0% branches (top); 99.6%, 98.4% (partition) | run 8 |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst) with the steps each
one runs. The sky130 kit is taken from `$PDK_ROOT` and the OpenROAD flow
scripts from `$FLOW_HOME`.

The test command is `bash .ci/run`. It installs pytest and runs `make ci`,
which runs the model's own tests, the sign-off command's lock, design, bench,
coverage (both levels, so the partition's own bench runs too) and mutant
checks, the sector through legal placement with its stage and floorplan
checks, the equivalence proof of the placed sector netlist against the RTL,
the scan shift simulation of the placed sector, the early constraint checks
of both levels and the four-state reset simulation. Other targets:

| Command | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants` | sign-off command's function checks, into `build/signoff/` |
| `make clct_sector-legal`, `make clct-legal` | a level through legal placement, into `build/LEVEL/` |
| `make LEVEL-timing-legal`, `LEVEL-check`, `LEVEL-verify` | slack by pipeline stage, floorplan check, stage check |
| `make LEVEL-equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early constraint checks of both levels |
| `make LEVEL-scan` | scan shift simulation through every chain of the placed netlist (and `LEVEL-scan-selftest`) |
| `make xreset` | four-state simulation: no output unknown after reset (and `xreset-selftest`) |
| `make pictures` | the layout pictures in `doc/pictures/` |
| `make clct_sector-handoff` | the sector through clock tree, routing and GDS to its hand-off views |
| `make clct-final` | the top through clock tree, routing, fill and GDS |
| `make handoff` | the hand-off sets of both levels in `build/LEVEL/handoff/`: abstract LEF with antenna values, Liberty and SPEF for each corner, netlists (the top's `clct_full.v` holds both levels), constraints and GDS |
| `make flat-timing`, `make level-checks` | flat timing across both levels in both modes at ss and ff, and the cross-level figures (partition utilization, channel widths, IR-drop sum), each with a `-selftest` |
| `make signoff` | every level from the sources to GDS, the sign-off command on each level, then the project's own checks (`scripts/signoff_all.sh`); figures are recorded in `runs/signoff.csv` |

`build/` is a work folder and is not committed. Every stage is redone when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review, model notes |
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | generated test inputs and expected outputs |
| `tb/` | top-level testbench, the partition's own bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and layout scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | floorplan check, flat timing, cross-level checks, the CI steps and the whole sign-off run |
| `runs/` | run table and run records |
| `tools/` | tool set-up: make include, synthesis script, notes |

## RTL freeze

The RTL is frozen from the commit that declares it ("RTL freeze" in the
history). From then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message. The first full pass through
both levels' layout and sign-off called for no RTL change: the top's antenna
and slew faults were met in the layout scripts.

## Open items

Open sign-off items stand in `signoff/pending` with their figures: the
partition's control mutants (12 of 20 against a bar of 14; the 8 survivors
only enable the fit engine's clocks, and no port shows them). The top's
levels check stays open while the partition is open.

The run records "Run 8: Top back end with a repeater on the anode bus and a
whole sign-off" and "Run 9: Anode repeaters in a taller corridor" list what
was run and what failed on the way.

## Known weaknesses

- Rounded fit weights can lose a five-layer track within about 0.005 strip
  of a sector boundary in both sectors (146 of 37,863 points of a fine scan).
- The sorter's 3/4-strip duplicate window, needed for steep tracks across a
  boundary, also merges two real tracks closer than that at a boundary.
- The chi-square clamp and saturation are never reached from real strips, so
  no test exercises them.
- Flat timing counts the port budgets from the mean clock arrival of both
  levels, the top's sign-off from the top's registers alone; on run 8 before
  its hold repair the flat view was 0.035 ns worse on the strip and anode
  inputs. The hold repair keeps 0.05 ns in hand for that.
- CLK_RESET reads 1 after power-up unless presetn is released more than 16
  clk cycles after rst_n (Cathode LCT Segment Finder: Interface).

