..
   ===========================================================================
   clean_run_15.rst : make signoff again on a new machine, both release
   runs, the control mutants with scan free, and two overflow trials
   ===========================================================================

==============================================================================
Run 15: make signoff and release runs of commit 930f956 on a new machine
==============================================================================

Run 14's build folder was lost with its machine before the top's release
verdict was copied into its record. Run 15 repeats the clean run on a new
machine with the sign-off command as installed there (version 1.6d), runs
both release runs, and tries the pending mutant row again. This record also
gives two global route trials made after run 14 (15a and 15b), which were
not kept.

1. make signoff from a clean checkout
=====================================

Commit ``930f956`` (the same sources, scripts and constraints as
``fa0163c``; only records and documents changed) was cloned into an empty
folder, ``build/`` was linked to an empty folder, and ``make signoff`` was
run once (4,434 s, 8 threads). The summary of ``scripts/signoff_all.sh``:

.. code-block:: text

   PASS  sector_build (131 s)
   OPEN  sector_global_route_overflow (0 s), listed in signoff/pending
         route_gate: 8 gcell edges over the adjusted capacity, 8 tracks over
   PASS  sector_signoff (606 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (1017 s)
   PASS  top_signoff (1965 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  floorplan (7 s)
   PASS  equiv (201 s)
   PASS  scan (17 s)
   PASS  xreset (2 s)
   PASS  mutant_proofs (362 s)
   PASS  hold_cells (12 s)
   PASS  flat_timing (40 s)
   PASS  budgets (56 s)
   PASS  level_checks (18 s)
   1 open, listed in signoff/pending
   13 passed, 0 failed

The figures that the sign-off command recorded equal run 14's: the
``--record`` runs left ``runs/signoff.csv`` unchanged (partition setup
+0.3996 ns, hold +0.1250 ns, cell area 217,600 um2; top setup +0.9873 ns,
hold +0.1347 ns, power 175.73 mW, wire 2.3727e+06 um). Run 14's final DEFs
were lost with its build folder, so the layouts were compared by these
figures only, not byte for byte. The own mutant proofs took 33 to 268 s
each (all 8 proved, scan inputs held at 0).

2. Release runs
===============

``signoff run --release`` on each level, after the clean run (partition
668 s, top 1,792 s). The last lines:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 186 s
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail clct_sector: build/signoff/clct_sector_release/report.json says FAIL
   SIGNOFF FAIL clct (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

At a release no pending row excuses a check. The partition fails only on its
control mutants, and the top only on its levels check, which follows the
partition's release verdict. Both runs read their figures against
``runs/signoff.csv`` and passed that check (21 of 21 items).

3. The pending mutant row, tried again
======================================

The mutant check gave the same result as in runs 12 and 14: 12 of 20 control
mutants caught, 2 set aside by rule (97 and 103), and the same 8 survivors.
Its proof logs read, for rows 101 and 108:

.. code-block:: text

   Output 0 of miter "proof_proof_miter" was asserted in frame 1. Time =     0.01 sec
   Networks are not equivalent.

and for the other six "Reached limit on the number of timeframes (8)".

The own proofs were then run with the scan inputs free
(``make mutant-proofs PROOF_SCAN_FREE=1``, in a build folder of their own).
Mutant 108 (``issue`` stuck at 1) was disproved in 33 s, with a trace: after
3 cycles of reset, ``sec_scan_en`` high in cycles 6 and 8 and
``sec_test_mode`` high in cycles 3, 4 and 9, the mutant's ``sec_segment``
shows a segment in cycle 9 where the partition's shows none. In the RTL,
``sec_scan_en`` does one thing: it holds the four clock gates open (there is
no scan multiplexer before scan insertion). The mutant's change is therefore
seen only when a clock gate's test pin rises, an input that the partition's
``[[inserted]]`` entry holds at 0; with the scan inputs held at 0 the same
proof finds no difference under any inputs. This explains the frame-1
failure of the command's proof for 108 as far as the own model can show it;
the command's rule that sets such mutants aside did not set them aside.
The results of the other seven with scan free are given in section 5; their traces were not read.

The pending row now says this. No bench test can catch 108 on the final
netlist: there ``sec_scan_en`` also shifts the four scan chains, so a bench
that raises it in function fails the gate-level runs.

4. Global route trials after run 14 (not kept)
==============================================

Each from the partition's floorplan to its global route, in a clean clone
with a build folder of its own, with one change against run 14:

=====  ===================================================  =====  ======
Trial  Change                                               Edges  Tracks
=====  ===================================================  =====  ======
14     (run 14, for comparison)                             8      8
15a    enumerator padding three sites on each side (two)    4      4
15b    placement density 0.60 (0.65)                        5      5
=====  ===================================================  =====  ======

Neither reached zero, and both were dropped. In run 15, 7 of the 8 edges
over the adjusted capacity lie in one column of gcells, x 138.0 to
144.9 um, y 676.2 to 724.5 um: horizontal edges with 11 to 14 tracks, one
over each, in the gcells that hold the met4 strap at x = 142.6 um over the
enumerator. Their nets are the enumerator's (``charge`` bits and their
logic). The eighth lies at x 296.7 to 303.6 um, y 351.9 um. A placement
blockage along the strap columns was not tried.

5. Mutant proofs with scan free
===============================

``make mutant-proofs PROOF_SCAN_FREE=1`` (8 jobs, 900 s each, run after
run 15 on the same sources):

.. code-block:: text

   m099_issue_never_reset undecided 902
   m100_valid_next0_stuck1 undecided 902
   m101_second_issue_value_stuck1 disproved 526
   m102_valid_next1_stuck1 disproved 637
   m105_first_issue_value_stuck1 undecided 901
   m107_second_valid_stuck1 disproved 551
   m108_issue_stuck1 disproved 33
   m109_second_valid_read_stuck1 disproved 533

Five of the eight change ``sec_segment`` once the scan inputs move; only the
trace of 108 was read (section 3). Three stayed undecided at the limit. With
the scan inputs held at 0 all eight are proved (section 1).

6. Not run
==========

- Metal density was not checked (the sign-off command's note), and fill
  cells are placed.
- Run 14's layouts were not compared byte for byte with run 15's.
- No bench test for the control mutants was added in this run.
