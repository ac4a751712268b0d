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

![Top level after legal placement: partition row with the anode corridor, SRAM row, anode stations in the margins](doc/pictures/clct.png)

The block is **not signed off**. The sector partition is routed and passes
every sign-off check but its control-mutant score. The top level is routed
with setup and hold met; one antenna net and the slew on the anode wires are
open, and its whole sign-off run has not been made yet.

## Targets and measured results

The targets are the specification's. Each figure names the run and commit
that made it; run records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Strip to trigger latency | at most 22 clocks | 20 clocks | bench, `b52bb3c` |
| Anode latency | exactly 3 clocks | 3 clocks | bench, `b52bb3c` |
| Throughput | at least 500 BX per 1000 clocks | 500 | bench workload, `b52bb3c` |
| Sector cells | about 17,000 | 18,977 (1 fit engine) | run 3, `b640609` |
| Top cells | about 15,000 | 14,688 | run 4, `0f3d0bf` |
| Sector setup at ss_100C_1v60, 12.475 ns | slack >= 0 | +0.289 ns, routed, sign-off | run 6, `32f88f2` |
| Sector hold at ff_n40C_1v95 | slack >= 0 | +0.133 ns, routed, sign-off | run 6, `32f88f2` |
| Top setup at ss_100C_1v60, 12.475 ns | slack >= 0 | +1.201 ns, routed, sign-off timing | run 7, `4acf518` |
| Partition utilization | 50% final | 45.1% routed | run 6, `32f88f2` |
| Partition outline | 2:3 | 584.20 x 875.84 um (1.4992) | run 3, `b640609` |
| Channels between partitions | at most 25 um | 20.24 um | run 7, `4acf518` |
| Top hold at ff_n40C_1v95 | slack >= 0 | +0.075 ns, routed, sign-off timing | run 7, `4acf518` |
| Static IR drop, partition | 1.0% | 0.007% | run 6, `32f88f2` |
| Static IR drop, top | 2.0% | 0.10% | run 7, `4acf518` |
| Flat timing across both levels | both modes | not run | |
| Sign-off, partition | SIGNOFF PASS | FAIL: control mutants 8 of 20 (bar 14) | run 6, `32f88f2` |
| Sign-off, top | SIGNOFF PASS | layout and timing groups only: antenna (1 net) and slew (95 pins) fail | run 7, `4acf518` |
| Mutants, top draw | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | mutant run, `b52bb3c` |
| Coverage | 90% lines and branches | 99.8% lines, 97.3% branches | run 5, `00ec488` |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst) with the steps each
one runs. The sky130 kit is taken from `$PDK_ROOT` and the OpenROAD flow
scripts from `$FLOW_HOME`.

The test command is `bash .ci/run`. It installs pytest and runs `make ci`,
which runs the model's own tests, the sign-off command's lock, design, bench
and mutant checks, the sector through legal placement with its stage and
floorplan checks, the equivalence proof of the placed sector netlist against
the RTL, the scan shift simulation of the placed sector, the early
constraint checks of both levels and the four-state reset simulation. Other targets:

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
| `make signoff`, `make handoff` | fail: the whole sign-off and the top's hand-off set are not scripted yet |

`build/` is a work folder and is not committed. Every stage is redone when the
content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review, model notes |
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | generated test inputs and expected outputs |
| `tb/` | top-level testbench |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | flow settings and layout scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | floorplan check and the CI steps |
| `runs/` | run table and run records |
| `tools/` | tool set-up: make include, synthesis script, notes |

## Open items

Open sign-off items stand in `signoff/pending` with their figures. Beyond
them, the top's whole sign-off run, flat timing across both levels as a
project script, metal density fill and the rest of the bus plan's flat
slacks are not done yet, and the RTL is not frozen.
