..
   ===========================================================================
   clean_run_16.rst : the partition's last global-route overflow, make
   signoff of 96cf593, both release runs and the scan-free proof traces
   ===========================================================================

==============================================================================
Run 16: strap-column blockages, make signoff of commit 96cf593
==============================================================================

Run 15 left one item of the project's own open besides the control mutants:
the partition's global route ended 8 gcell edges over the adjusted capacity.
Run 16 takes that item at its cause in four global route trials, gates
detailed routing on any edge over, runs one ``make signoff`` from a clean
checkout, runs both release runs, and reads the traces of the four scan-free
disproofs of the control mutants that run 15 left unread.

1. Where the last edges lay
===========================

Commit ``68aa553`` (the flow of run 15) was built on this machine from an
empty build folder to the partition's global route (8 threads), as trial 16
base. It ended with the same count as run 15, 8 edges each one track over,
but not all in the same places. The congestion report of the last
incremental global route (``congestion_post_repair_timing.rpt``):

.. code-block:: text

   Horizontal  capacity:14 usage:15  (138.0, 696.9) - (144.9, 703.8)
   Horizontal  capacity:11 usage:12  (138.0, 703.8) - (144.9, 710.7)
   Horizontal  capacity:14 usage:15  (138.0, 710.7) - (144.9, 717.6)
   Horizontal  capacity:11 usage:12  (55.2, 717.6) - (62.1, 724.5)
   Horizontal  capacity:13 usage:14  (55.2, 752.1) - (62.1, 759.0)
   Vertical    capacity:17 usage:18  (227.7, 538.2) - (234.6, 545.1)
   Vertical    capacity:16 usage:17  (207.0, 552.0) - (213.9, 558.9)
   Vertical    ...                   (one more inside the enumerator)

The five horizontal edges lie in the gcell columns that hold the met4
straps at x = 59.8 and 142.6 um; every net on them is the enumerator's
(``charge`` bits and the logic of its rank compare) or a buffer of it. The
via stacks that join a strap to the met1 rails narrow met2 and met3 there.
The three vertical edges lie inside the enumerator.

2. Trials
=========

Each trial ran from synthesis to the partition's global route in a clone of
its own with a build folder of its own. Trials 16a to 16c set the clearance
through an environment variable of the trial's copy of the script; the
committed script fixes it at 3.45 um.

======  ========================================================  =======  =====  =======
Trial   Change against run 15's flow                              Threads  Edges  Tracks
======  ========================================================  =======  =====  =======
base    none                                                      8        8      8
16a-0   hard placement blockages 1.84 um either side of straps    4        failed failed
16a     soft placement blockages 1.84 um either side of straps    4        2      2
16b     as 16a, and the enumerator padded by 3 sites (2)          4        5      5
16c     soft blockages 3.45 um (half a gcell) either side         4        1      1
16c     the same                                                  8        1      1
16d     as 16c, and the enumerator padded by 3 sites (2)          8        0      0
======  ========================================================  =======  =====  =======

Trial 16a-0 stopped at detailed placement: the taps, placed before the
grid, lie under the straps, and the legalizer's check fails on fixed cells
under a hard blockage. The blockages were made soft from then on. In 16a
the two edges left were one horizontal edge in the strap column at x =
142.6 um and one vertical edge inside the enumerator; in 16c the one edge
left was vertical, inside the enumerator, at (345.0, 483.0) - (351.9,
489.9) um, capacity 16, usage 17. Padding the enumerator by a third site
made 16b worse than 16a at the narrower clearance, and closed the last
vertical edge at the wider one (16d). Trial 15a of run 15 (padding alone)
had left 4 edges. Trial 16c gave the same edge at 4 and at 8 threads.

In trial 16d detailed routing ended with 0 violations, and the setup slack
at the route gate was +0.192 ns (trial 16 base: +0.101 ns).
Counting the cells whose origin lies within the blocked columns of the
legal placement: 156 to 194 per column, where the mean density of the
partition would put 326 in an 8.5 um column. The soft blockages halve the
cells there rather than empty the columns.

Kept (commit ``34b3fe9``): ``flow/clct_sector/strap_blockage.tcl`` as the
partition's POST_PDN_TCL, three sites of padding on the enumerator, and the
route gate's limit set to 0 edges.

3. The route gate with no report
================================

The router writes its congestion report only where edges are over, so with
none the gate of run 15 failed on the missing report (seen in trial 16d).
The repair hook now deletes an earlier copy of the report before the last
incremental global route and writes a status file after it, and the gate
reads the status: only "congestion report not written" counts as no edge
over. The gate was run by hand on the base build's global route with
altered inputs, and failed each time:

.. code-block:: text

   no status file                     route_gate: FAIL, no status of the last incremental global route (...)
   status "written", base report      route_gate: 8 gcell edges over the adjusted capacity, 8 tracks over
                                      route_gate: FAIL, more than 0 gcell edges over the adjusted capacity
   status "not written", report kept  route_gate: FAIL, ... exists, but the status says it was not written
   status "garbage"                   route_gate: FAIL, unread status of the last incremental global route: garbage

These four runs are not a make target; they were run once, here.

4. make signoff from a clean checkout
=====================================

Commit ``96cf593`` was cloned into an empty folder, ``build/`` was linked
to an empty folder, and ``make signoff`` was run once (3,425 s, 8 threads).
The summary of ``scripts/signoff_all.sh``:

.. code-block:: text

   PASS  sector_build (136 s)
   PASS  sector_global_route_overflow (0 s)
   PASS  sector_signoff (612 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (497 s)
   PASS  top_signoff (1537 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  floorplan (7 s)
   PASS  equiv (173 s)
   PASS  scan (14 s)
   PASS  xreset (1 s)
   PASS  mutant_proofs (324 s)
   PASS  hold_cells (16 s)
   PASS  flat_timing (50 s)
   PASS  budgets (45 s)
   PASS  level_checks (13 s)
   14 passed, 0 failed

The route gate's log:

.. code-block:: text

   route_gate: setup WNS 0.192 ns, TNS 0.000 ns on the global routes
   route_gate: the last incremental global route ended and wrote no congestion report
   route_gate: 0 gcell edges over the adjusted capacity, 0 tracks over
   route_gate: pass, detailed routing may start

Detailed routing of the partition ended with 0 violations. All 14 own
steps pass and none is open; the overflow row was taken out of
``signoff/pending``. The only open items are the partition's control
mutants and the top's levels check, which follows them.

Figures against run 15 (sign-off command's figures unless named):

======================================  ================  ================
Figure                                  Run 14            Run 16
======================================  ================  ================
Partition global route, edges over      8                 0
Partition setup, ss_100C_1v60 (func)    +0.400 ns         +0.386 ns
Partition setup, ss_100C_1v60 (shift)   +1.380 ns         +0.735 ns
Partition hold, ff_n40C_1v95            +0.125 ns         +0.132 ns
Partition cell area                     217,605 um2       218,257 um2
Partition utilization (level check)     50.20%            50.35%
Partition wire length                   984,345 um        988,557 um
Partition power, workload               26.56 mW          26.69 mW
Partition static IR drop                0.120%            0.132%
Top synthesized cells                   14,570            14,649
Top setup, ss_100C_1v60 (func)          +0.987 ns         +0.717 ns
Top setup, ss_100C_1v60 (shift)         +1.615 ns         +2.501 ns
Top hold, ff_n40C_1v95                  +0.135 ns         +0.082 ns
Top wire length                         2.3727e+06 um     2.5697e+06 um
Top power, workload                     175.73 mW         176.33 mW
Top static IR drop                      1.553%            1.561%
Flat setup, ss (func / shift)           +0.062 / +0.284   +0.235 / +0.910
Flat hold, ff (both modes)              +0.112 ns         +0.052 ns
Anode bus worst slew (flat, ss)         0.761 ns          0.683 ns
Top hold repair                         not compared      35 nets changed
Hold cells (own step), by class         not compared      1 output port, 2 register D
======================================  ================  ================

The first column gives run 14's figures; run 15 repeated those that the
sign-off command records (slacks, areas, wire, power), and its global
route also ended 8 edges over. The partition's setup slack in shift mode
fell from +1.380 to +0.735 ns; its path was not read. The top's synthesis reads the partition's timing view, so the new partition
layout changed the top's netlist (79 more cells) and its layout; the top's
wire length grew by 8.3% and its setup slack fell by 0.27 ns. The cause of
the longer wires was not traced. The top's hold repair found a worst hold
slack of -0.028 ns against its 0.10 ns margin on the routed top, changed 35
nets, and left +0.108 ns on its own extraction; the sign-off command reads
+0.082 ns. The own mutant proofs (scan inputs held at 0) proved all 8
control survivors in 32 to 235 s.

5. Release runs
===============

``signoff run --release`` on each level after the clean run, partition
first, each with its own output folder (partition 602 s, top 1,692 s). The
last lines:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 366 s
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail clct_sector: build/signoff/clct_sector_release/report.json says FAIL
   SIGNOFF FAIL clct (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

As in run 15, the partition fails only on its control mutants (the same 12
of 20, the same 8 survivors), and the top only on its levels check, which
follows the partition's release verdict. Both runs read their figures
against ``runs/signoff.csv`` as run 16 left it and passed that check (21 of
21 items).

6. Traces of the scan-free disproofs
====================================

Run 15 disproved 101, 102, 107, 108 and 109 with the scan inputs free and
read only 108's trace. The four others were proved again here (``make
mutant-proofs PROOF_SCAN_FREE=1``, one job each, 900 s limit; disproved in
503, 614, 514 and 514 s) and their traces read with a short script that
compares the two copies' outputs cycle by cycle. By cycle (0 first, 21
cycles, the first 6 in reset):

.. code-block:: text

   101  sec_scan_en 110000101011111111100  sec_test_mode 000110000010100000000  sec_segment differs from cycle 19
   102  sec_scan_en 110001000011101101100  sec_test_mode 000110111101110100000  sec_segment differs from cycle 19
   107  sec_scan_en 110000101011111111100  sec_test_mode 000110000010100000000  sec_segment differs from cycle 19
   109  sec_scan_en 110000101011111111100  sec_test_mode 000110000010100000000  sec_segment differs from cycle 19

In each, ``sec_segment`` differs only after ``sec_scan_en`` has been high
after reset, as in 108. In 102 the proof's internal probe outputs of the
fit engines differ from cycle 14, also after ``sec_scan_en`` has risen.
With the scan inputs held at 0 all 8 are proved (section 4). The pending
row now says that all five traces were read.

7. Not run
==========

- Metal density was not checked (the sign-off command's note); fill cells
  are placed.
- The route gate's four failing inputs (section 3) were run by hand, not as
  a make target.
- The cause of the top's longer wires after the partition's new layout was
  not traced.
- No bench test for the control mutants was added.
