..
   ===========================================================================
   clean_run_14.rst : the anode bus held to met5 through the top's ECO, the
   mutant proof's limits, and one make signoff from a clean checkout
   ===========================================================================

==============================================================================
Run 14: anode halves held to met5 in the ECO, make signoff from a clean checkout
==============================================================================

Run 12 left two pins of the top over the 1.0 ns slew limit at ss_100C_1v60,
and trial 13a, which repaired slew inside a 5% margin, moved the miss to
another anode half. This record gives the cause, the fix (trial 14a), a
second attempt at the partition's control mutants (trial 14b), and run 14,
one ``make signoff`` of commit ``fa0163c`` from a clean checkout.

1. Cause of the slew misses
===========================

The routed wires of the 256 anode halves (``anode_west_N`` from the drive
buffer to the repeater, ``anode_east_N`` from the repeater to the receive
buffer) were measured by layer in the DEF of run 12's detailed route
(``5_2_route.odb``, before the ECO) and in its final DEF (after the ECO),
and the slew at each repeater's and receive buffer's input was read with
OpenSTA from sign-off's layout and ss_100C_1v60 parasitics of run 12:

.. code-block:: text

   half            slew (ns)   before the ECO                 after the ECO
   anode_east_29   1.105       met5 1552, met4 305 um          met1 826, met2 308, met3 559, met4 333 um
   anode_west_11   0.976       met5 1737, met4 244 um          met1 1010, met2 218, met3 336, met4 359 um
   anode_east_16   0.799       met5 1930, met4 264 um          met1 510, met2 82, met3 864, met4 581 um
   all 256         median 0.351, 90% 0.514, max 1.105; median length 1,351 um

All 256 halves ran on met5 after detailed routing; after the ECO three ran
on met1 to met4 with no met5 at all. The global route hook holds the halves
to met5 with a per-net layer range, which lives only in that session. The
ECO's reroute (incremental global route, then detailed routing, whose first
call left 224 faults) routed the three nets again without the range, round
the partitions on the lower layers; which of the two steps took them off
met5 was not traced. Trial 13a's reroute left ``anode_west_19`` at
1.132 ns; its layers were not measured. The reset wire's 1.004 ns came from
the global route's repair on estimated wires, which the ECO did not repair on
extracted ones.

2. Trial 14a: the ECO holds the anode halves to met5
=====================================================

The ECO stage (``flow/common/hold_eco.tcl``) now reads the level's router
settings and holds the nets named in ``clct_ECO_LAYER_NETS`` (the 256
halves) to met5 before any route; it repairs slew and load 5% inside their
limits on its own extraction in every round, whether hold needs cells or not;
it locks only the cells that kept their master, and reroutes the nets of
resized cells. It was run on the main work folder's routed top, whose
``5_3_fillcell.odb`` is byte for byte run 12's (same SHA-256):

.. code-block:: text

   [INFO FLW-0980] hold_eco: 256 nets held to met5
   [INFO FLW-0971] hold_eco: routed, setup WNS -0.248 ns, hold WNS -0.030 ns
   [INFO FLW-0972] hold_eco: 12 nets changed
   [INFO FLW-0975] hold_eco: detailed routing call 1 left 0 faults
   [INFO FLW-0978] hold_eco: antennas clean after 1 rounds of repair
   [INFO FLW-0971] hold_eco: after the repair, setup WNS -0.248 ns, hold WNS 0.123 ns

(The ECO times the flow's own mode, which leaves ``test_mode`` free; its
setup figure is the path of the README's Known weaknesses, which neither
sign-off mode has.) The repair found 2 hold endpoints and 3 slew misses,
resized 2 cells and put 4 buffers on 3 nets. Every anode half kept met5
(longest 2,340 um, median 1,356 um). The sign-off command's groups
``antenna``, ``parasitics``, ``electrical``, ``slack``, ``routing`` and
``clocks`` on that top (``--only``, 8 minutes) passed, but for the pending
row of the slew item, under which nothing failed any more:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 88 s
   FAIL  electrical   19 of 20 items passed, 88 s
         fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row clct:electrical:slew/*/ss_100C_1v60: remove the row
   PASS  slack        45 of 45 items passed, 88 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 485 s
   figures: wire_length_um=2.3727e+06 period_ns=12.475 setup_slack_ns=0.98734 hold_slack_ns=0.13467

The anode pins then read, by the same OpenSTA measurement: median 0.354 ns,
90% 0.481 ns, worst 0.837 ns (``anode_receive_16/A``, behind a 2,303 um
met5 half). The pending row was removed and the change kept (commit
``e658d7b``).

3. Trial 14b: the control mutants with more patience
====================================================

The sign-off command's mutant check was run on the partition alone with
``patience = 8`` in a copy of its configuration (not kept). It took 115 s and
gave the same result, 12 of 20 control mutants caught and the same 8
survivors: its proof commands kept the same limits (20 s of CPU, 8 time
frames), so the setting does not reach them. Its proof logs read "Reached
limit on the number of timeframes (8)" for rows 99, 100, 102, 105, 107 and
109, and "Networks are not equivalent" (the miter's output asserted in frame
1) for rows 101 and 108, as they did in run 12. The pending row said before
that all 8 were undecided; it now says what the logs read.

The own proof was run again with the reset left free from the zero start
(``make mutant-proofs PROOF_RESET_STEPS=0``): all 8 were proved again, in
30 to 314 s each (rows 101 and 108 in 98 and 108 s). Why the command's
model and the own model differ on rows 101 and 108 was not traced.

4. Run 14: make signoff from a clean checkout
=============================================

Commit ``fa0163c`` was cloned into an empty folder, ``build/`` was linked to
an empty folder, and ``make signoff`` was run once (74 minutes, 8 threads).
The partition's final DEF came out identical to run 12's, and the top's to
trial 14a's (same MD5), so the layouts of trial 14a are those of this run.
The summary of ``scripts/signoff_all.sh`` was as follows:

.. code-block:: text

   PASS  sector_build (164 s)
   OPEN  sector_global_route_overflow (0 s), listed in signoff/pending
         route_gate: 8 gcell edges over the adjusted capacity, 8 tracks over
   PASS  sector_signoff (636 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (965 s)
   PASS  top_signoff (1808 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  floorplan (8 s)
   PASS  equiv (202 s)
   PASS  scan (17 s)
   PASS  xreset (2 s)
   PASS  mutant_proofs (482 s)
   PASS  hold_cells (22 s)
   PASS  flat_timing (65 s)
   PASS  budgets (71 s)
   PASS  level_checks (23 s)
   1 open, listed in signoff/pending
   13 passed, 0 failed

Both levels end SIGNOFF OPEN. The partition's only open check is
``mutants`` (the control draw, 12 of 20), and the top's only open check is
``levels``, which follows the partition's verdict. Every row of
``signoff/pending`` had a failing item under it, and nothing failed outside
them.

The main figures are given in the following table (run 12's in brackets
where they differ).

==============================  =====================  ======================
Figure                          Partition              Top
==============================  =====================  ======================
Setup slack, func, ss           +0.400 ns              +0.987 ns (+0.988)
Setup slack, shift, ss          +1.380 ns              +1.615 ns (+1.575)
Hold slack, ff                  +0.125 ns              +0.135 ns
Clock skew / latency, ss        0.111 / 2.06 ns        0.332 / 3.88 ns
Port skew                       0.052 ns               0.155 ns
Static IR drop                  0.120% (limit 1.0%)    1.553% (limit 2.0%)
Power, workload                 26.6 mW                175.7 mW (SRAMs
                                                       estimated)
Utilization                     50.2%                  69.5% (macros in)
Cells synthesized / placed      19,437 / 21,184        14,570 / 25,305
Cells, all levels               n/a                    92,287
Mutants, all / control          29 of 30 / 12 of 20    27 of 30 / 20 of 20
Coverage, lines / branches      99.6% / 98.4%          99.8% / 98.0%
Slew over the limit             0 pins                 0 pins (2)
DRC, router faults              0, 0                   0, 0
==============================  =====================  ======================

The own checks gave the following results.

- Scan shift through every chain of both levels' final netlists: 4 chains of
  the partition (3,336 cycles) and 21 of the top (7,526 cycles) with no
  error; the self-test's swapped and cut copies were caught.
- Equivalence of both levels' final netlists with the RTL, in both jobs:
  equivalent, exit 0 in all four jobs (the top with the partitions and
  SRAMs as boxes); the self-tests' broken copies were caught (partition:
  exits 1 and 2, top: 1 and 1).
- Four-state reset simulation: no output unknown in 231 clk cycles after
  reset; the self-test's unreset FIFO count was caught.
- Mutant proofs: all 8 survivors proved (38 to 359 s each); the self-test
  disproved mutant 98 with a trace (85 s).
- Hold cells: the ECO's 4 new cells serve 3 gate inputs (worst hold through
  them +0.659 ns at ff_n40C_1v95, none under the 0.10 ns margin); the hold
  repair itself resized 2 cells into delay cells and added none; 12 diodes
  and 1 antenna load gate came from the antenna repair.
- Flat timing: setup +0.062 ns in ``func`` and +0.284 ns in ``shift`` at
  ss_100C_1v60, hold +0.112 ns at ff_n40C_1v95, 0 failing ends; the
  self-test failed the cut period (-2.413 ns) and the lost SPEF (23,660
  drivers).
- Partition budgets: every pin of every copy within its budget; self-test
  caught.
- Level checks: utilization 50.20% (224,997 of 448,167 um2), channels
  20.24 um, IR drop of both levels 1.673%, all met; the self-test's wide
  copies (44.85%, 30.24 um) were misses.

5. Release runs
===============

``signoff run --release`` on both levels' results of this run, after the
clean run:

- Partition: ``SIGNOFF FAIL clct_sector (not signed off): 28 passed;
  failed: mutants`` (the mutant run took 572 s; the run record check read
  21 of 21 records passed). A release allows no open item, so the pending
  mutant row fails it.
- Top: the run went to its end in 28 min 56 s, but its log was lost with
  the build folder before its last lines were copied here; it is not
  counted. Run 15 repeats both release runs.

6. Not run
==========

- Metal density was not checked (the sign-off command's note), and fill
  cells are placed.
- Setup and hold at the typical corner are in the sign-off runs of each
  level, not in flat timing.
- The layers of the anode halves after trial 13a were not measured.
- The partition's last 8 gcell edges over the adjusted capacity were not
  taken up again in this run (13 trials of run 10; see "Run 10: Partition
  outline at 50% utilization").
