..
   ===========================================================================
   release_1_0.rst : one make signoff from a clean checkout, release 1.0
   ===========================================================================

==============================================================
Run 12: make signoff from a clean checkout, release 1.0
==============================================================

Commit ``2026f55`` was cloned into an empty folder, ``build/`` was linked to an
empty folder, and ``make signoff`` was run once (79 minutes). It built both
levels from the RTL to GDS, the top's hold repair included, ran the sign-off
command on each level with ``--record``, and ran the project's own checks on
the final netlists and layouts. The final DEF of both levels came out
identical to those built step by step in the main work folder from the same
sources (same MD5), so the layouts of runs 10m and 11d are those of this run.

1. Steps
========

The summary of ``scripts/signoff_all.sh`` was as follows:

.. code-block:: text

   PASS  sector_build (156 s)
   OPEN  sector_global_route_overflow (0 s), listed in signoff/pending
         route_gate: 8 gcell edges over the adjusted capacity, 8 tracks over
   PASS  sector_signoff (587 s)
   PASS  top_build (1205 s)
   FAIL  top_signoff (2051 s)
   PASS  floorplan (9 s)
   FAIL  equiv (166 s)
   PASS  scan (15 s)
   PASS  xreset (1 s)
   PASS  mutant_proofs (422 s)
   FAIL  hold_cells (12 s)
   PASS  flat_timing (56 s)
   PASS  budgets (50 s)
   FAIL  level_checks (4 s)
   1 open, listed in signoff/pending
   9 passed, 4 failed

2. Sign-off of both levels
==========================

The verdict lines of the two sign-off runs were:

.. code-block:: text

   SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 277 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst anode_receive_29/A 1.105 ns (at most 1), u_clk_reset_sync/load_slew8778/A 1.004 ns (at most 1)
         fail slew/shift/ss_100C_1v60: 2 pins over; worst anode_receive_29/A 1.105 ns (at most 1), u_clk_reset_sync/load_slew8778/A 1.004 ns (at most 1)
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL clct (not signed off): 28 passed; failed: electrical; open: levels; not applicable: frozen, rebuilt, faults, record

The main figures are given in the following table.

==============================  ===================  ===================
Figure                          Partition            Top
==============================  ===================  ===================
Setup slack, func, ss           +0.400 ns            +0.988 ns
Setup slack, shift, ss          +1.380 ns            +1.575 ns
Hold slack, ff                  +0.125 ns            +0.135 ns
Clock skew / latency, ss        0.111 / 2.06 ns      0.334 / 3.88 ns
Port skew                       0.052 ns             0.156 ns
Static IR drop                  0.120% (limit 1.0%)  1.553% (limit 2.0%)
Power, workload                 26.6 mW              175.7 mW (SRAMs
                                                     estimated)
Die area                        464,783 um2          4,911,398 um2
Utilization                     50.2%                69.5% (macros in)
Cells synthesized / placed      19,437 / 21,184      14,570 / 25,304
Cells, all levels               n/a                  92,287
Mutants, all / control          29 of 30 / 12 of 20  27 of 30 / 20 of 20
Coverage, lines / branches      99.6% / 98.4%        99.8% / 98.0%
DRC, router faults              0, 0                 0, 0
==============================  ===================  ===================

The top's static drop rose from 0.142% (run 9) to 1.553%, within its 2.0%
share. Each partition now draws the 26.6 mW of its own workload run (17.0 mW
from the top's workload before) and takes it through 3 met4 straps of each
net instead of 20 (run 10), so the top's grid feeds it at fewer points.

3. Own checks
=============

The own checks gave the following results.

- Floorplan and scan targets of both levels' legal placement: pass.
- Scan shift through every chain of both levels' final netlists: 4 chains of
  the partition (3,336 cycles) and 21 of the top (7,526 cycles) with no
  error; the self-test's swapped and cut copies were caught.
- Four-state reset simulation: no output unknown in 231 clk cycles after
  reset; the self-test's unreset FIFO count was caught.
- Mutant proofs: all 8 survivors proved (36 to 302 s each); the self-test
  disproved mutant 98 with a trace.
- Flat timing: setup +0.062 ns in ``func`` and +0.231 ns in ``shift`` at
  ss_100C_1v60, hold +0.110 ns at ff_n40C_1v95, 0 failing ends; its self-test
  failed the cut period (-2.413 ns) and the lost SPEF (23,660 drivers).
- Partition budgets: every pin of every copy within its budget; self-test
  caught.
- Level checks: utilization 50.20% (224,997 of 448,167 um2), channels
  20.24 um, IR drop of both levels 1.673%, all met.

Four steps failed, three of them on faults of the project's own scripts,
which were mended after the run (commits ``966e477`` and ``bf12731``) and run
again by hand on run 12's build folder:

- ``equiv``: the partition's final netlist was proved equal to the RTL in
  both jobs. The self-test's broken copy ended the outputs job with a
  difference and the registers job with registers it could not pair (exit
  2), where the test wanted exit 1, and make stopped before the top. With
  the test mended, both levels' final netlists were proved equal to the RTL in
  both jobs (the top with the partitions and SRAMs as boxes), and both
  self-tests caught their broken copies (partition: exits 1 and 2, top: 1
  and 1).
- ``level_checks``: all three targets were met, but the self-test's DEF edit
  changed the wrong fields and the guard against an unchanged copy stopped
  it. Mended, the wide copy read 44.85% and turned to a miss.
- ``hold_cells``: it stopped on the antenna repair's load gates and, once
  those were counted apart, on run 12's four hold cells, which feed gates
  and not registers. This step stays failed (Known weaknesses of the
  README).
- ``top_signoff``: the two slew pins above, now listed in
  ``signoff/pending`` with their cause.

Running the mended equivalence target from the main work folder against
run 12's build folder first rebuilt the partition there from synthesis,
because the stage hashes name the inputs by path. That was stopped after the
partition's final stage, which came out identical (same MD5 of the final
DEF); the partition's hand-off views, the top and both sign-off folders were
not touched, and the partition's release run had finished its layout checks
before it.

4. Release runs
===============

``signoff run --release`` was run on each level on the same layouts. Its
last lines were:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1242 s
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

   FAIL  electrical   17 of 19 items passed, 672 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL clct (not signed off): 29 passed; failed: electrical, levels; not applicable: frozen, rebuilt, faults

At a release no row of ``signoff/pending`` excuses a check, so the listed
items fail instead of standing open. Both runs compared their figures with
``runs/signoff.csv`` as recorded by run 12 and passed that check.

5. A repair of the slew misses, not kept
=========================================

After run 12 the top's ECO stage was run once more on run 12's routed
database with its slew and load repair 5% inside the limits, whether hold
needed cells or not (trial 13a). It put 4 buffers on 3 nets and resized 2
cells, and its routes ended clean. The sign-off command's ``electrical``,
``slack``, ``antenna`` and ``routing`` groups on that top then found both of
run 12's pins within the limit, but the west half of anode bit 19, rerouted
beside the new cells, at 1.132 ns on ``anode_repeat_19/A``; the other three
groups passed. The change was not kept, so the layouts of release 1.0 stay
those of run 12, and the slew item stays open. The detours of single anode
halves in detailed routing are the cause to take up next.

6. Not run
==========

- The whole ``make signoff`` was not repeated after the three script fixes;
  the mended steps were run alone on run 12's build folder.
- Metal density was not checked (the sign-off command's note), and fill
  cells are placed.
- Setup and hold at the typical corner are in the sign-off runs of each
  level, not in flat timing.
- The slew misses were found by this run and were not repaired.
