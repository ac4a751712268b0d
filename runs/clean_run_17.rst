..
   ===========================================================================
   clean_run_17.rst : route gate self-test, the causes of run 16's changed
   figures, the mutant row tried again, make signoff of 06e8ce2 and both
   release runs
   ===========================================================================

==============================================================================
Run 17: route gate self-test, make signoff of commit 06e8ce2
==============================================================================

Run 16 left four things unread or run only by hand: the route gate's bad
inputs, the partition's new shift-mode worst path, the flat worst path, and
the cause of the top's longer wires and lower setup slack. Run 17 makes the
first a make target and a step of ``make signoff``, reads the other three on
run 16's build and on a rebuild of run 15's commit, tries the control-mutant
``tool:`` row again, and runs one ``make signoff`` of commit ``06e8ce2`` from a
clean checkout with both release runs.

1. Route gate self-test
=======================

``make route-gate-selftest`` (``flow/checks.mk``) runs the partition's route
gate again on its global route database: once on the status and report of
the build, which must pass, and once on each of seven bad inputs, each of
which must fail with its own line. ``make signoff`` runs it as the step
``route_gate``. First run on run 16's build (5.6 s):

.. code-block:: text

   build           route_gate: pass, detailed routing may start
   no_status       route_gate: FAIL, no status of the last incremental global route (...)
   unknown_status  route_gate: FAIL, unread status of the last incremental global route: garbage
   stale_report    route_gate: FAIL, .../congestion.rpt exists, but the status says it was not written
   edge_over       route_gate: FAIL, more than 0 gcell edges over the adjusted capacity
   unread_line     route_gate: FAIL, unread line in .../congestion.rpt:  comment: usage over capacity
   no_edge         route_gate: FAIL, .../congestion.rpt was written but names no gcell edge
   slack           route_gate: FAIL, setup WNS is below 5.0 ns

2. The partition's worst paths
==============================

Flat timing (run 16, func, ss_100C_1v60) read +0.235 ns, against +0.386 ns
in the partition's sign-off. The flat worst path lies inside each
partition: from ``engine[0].u_fit_engine/sums_mask[0]`` through the fit
weights and the product tree of ``u_product_a`` (five full adders) to
``a_round``, launched behind the clock gate ``u_gate_sums`` and captured
behind ``u_gate_products``. The same path was timed in the partition alone
(OpenSTA, run 16's hand-off netlist, constraints in mode func):

.. code-block:: text

   hand-off SPEF (flow's extraction, maximum rules)   +0.237 ns
   sign-off command's SPEF (ss_100C_1v60)              +0.492 ns

The data path reads about 0.22 ns slower with the flow's extraction. The
difference between flat timing and the partition's sign-off is therefore
in the extraction that flat timing reads, not in the top's clock; the
partition's own worst path at sign-off is another (a Gatti unit's
``middle_pos`` to the enumerator's ``seed_road``, +0.386 ns).

The partition's shift-mode worst path (run 16, +0.735 ns against +1.380 ns
in runs 14 and 15) runs from the ``rst_n`` port through the reset
synchronizer's test bypass (``u_reset_sync/_02_``) to the reset pins of the
registers, under the mode's 6 ns maximum delay. Timed the same way on the
hand-off views of run 16 and of run 15's commit rebuilt (trial 17a):

.. code-block:: text

                       run 15 (17a)        run 16
   synchronizer at     y = 386 um          y = 797 um (pin on the south edge, y = 0)
   port to bypass      4 buffers, 1.17 ns  7 buffers, 1.77 ns
   after the bypass    2 x buf_8 in turn   1 x buf_2 (21 loads, 0.88 ns)
   slack               +1.411 ns           +0.724 ns

The synchronizer went to the north edge in run 16's placement. The path
still meets its bound; nothing was changed.

3. The top's longer wires
=========================

Commit ``68aa553`` (run 15's flow) was rebuilt from an empty build folder
to the top's global route (trial 17a, 8 threads). Its top synthesis gave
79 cells fewer than run 16's, as run 15's did; its placement could not be
compared with run 15's, whose build is gone. The top's inputs differ between runs 15 and 16 only in the
partition's hand-off set: the abstract has the same pins (412, none moved)
and differs in antenna values; the slow timing view's insertion delay rose
from 1.956 to 2.066 ns. Trial 17b placed run 16's top netlist against run
15's partition views:

.. code-block:: text

                               HPWL after detailed placement
   17a  run 15 rebuilt           2,158,273 um
   17b  run 16 netlist,          2,239,204 um
        run 15 views
   run 16                        2,316,318 um

About half of the growth follows the top's netlist and half the views,
which the timing-driven placement reads. By net class (17a against run 16),
the strip ports' nets grew from 59,003 to 107,161 um and the strip input
unit's from 308,862 to 333,050 um; the unit's cells moved a median 70 um in
x, and the ports' input buffers lie a median 101 um from their pins
against 42 um. The top's worst setup path at global route (own OpenSTA
session, ss_100C_1v60, func) moved with it:

.. code-block:: text

   17a  +0.675 ns  u_readout/reserved[3]
   16   +0.357 ns  u_strip_input/slice_read_data[3][3]  (the pedestal read path)

The top's clock tree also changed: run 15's builder kept to the clkbuf and
inverter families (14 levels), run 16's to the buf and inverter families
with its own warning that they add 26% to the tree's latency (17 levels;
insertion at sign-off 4.494 ns against 3.881 ns in run 14). Trial 17c
rebuilt run 16's top from the floorplan with the tree's cells given as
the clkbuf and inverter families:

.. code-block:: text

                 tree latency (ss)     levels  setup (ss)  hold (ss)  hold (ff)
   run 16        2.097 to 4.310 ns     17      +0.357      -0.115     -0.010
   17c           1.138 to 3.340 ns     12      +0.357      +0.311     +0.058

(Global route, own OpenSTA sessions, one corner each, before the top's
hold repair.) The setup slack at global route was the same, on the same
path; the timer's spread of the clock's registers grew from 534 to 630 ps
and the pclk tree's latency rose from 1.10 to 1.52 ns. The change was not
taken: it leaves the binding path as it is and changes a tree that signs
off. The top's hold repair mends the run 16 hold misses at global route
(see section 5).

4. The control mutants tried again
==================================

``signoff run signoff/clct_sector.toml --only mutants`` (version 1.6d, 8
jobs, 204 s) gave the same verdict as runs 15 and 16: 12 of 20 control
mutants caught (0 proved equivalent, 2 set aside: 97 and 103), the same 8
survivors (99, 100, 101, 102, 105, 107, 108 and 109), and 29 of 30 of the
whole draw. The ``tool:`` row stands. The same command was run once more
on commit ``eadc8eb`` with the same version (8 jobs, 192 s) and gave the same
verdict, the same two set aside and the same 8 survivors.

The partition's timing views were checked against the sign-off command's
note on views written with several corners loaded: each corner's view is
written in a session of its own, from constraints without drivers. Run
16's fast view gives ``sec_segment[0]`` a clock-to-output of 1.064 ns, the
slow view 3.114 ns.

5. make signoff from a clean checkout
=====================================

Commit ``06e8ce2`` was cloned into an empty folder, ``build/`` was linked
to an empty folder, and ``make signoff`` was run once (3,333 s, 8 threads).
The summary of ``scripts/signoff_all.sh``:

.. code-block:: text

   PASS  sector_build (128 s)
   PASS  sector_global_route_overflow (0 s)
   PASS  route_gate (5 s)
   PASS  sector_signoff (592 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (482 s)
   PASS  top_signoff (1555 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  floorplan (5 s)
   PASS  equiv (123 s)
   PASS  scan (11 s)
   PASS  xreset (1 s)
   PASS  mutant_proofs (324 s)
   PASS  hold_cells (14 s)
   PASS  flat_timing (38 s)
   PASS  budgets (42 s)
   PASS  level_checks (13 s)
   15 passed, 0 failed

The partition's route gate and the top's hold repair:

.. code-block:: text

   route_gate: the last incremental global route ended and wrote no congestion report
   route_gate: 0 gcell edges over the adjusted capacity, 0 tracks over
   route_gate: pass, detailed routing may start

   hold_eco: routed, setup WNS 0.678 ns, hold WNS -0.028 ns
   hold_eco: hold WNS -0.028 ns against the 0.100 ns margin
   hold_eco: 35 nets changed

Every figure that the sign-off command records (94 for the partition, 101
for the top) equals run 16's, except the simulation times (partition 0.129
against 0.140 s, top 12.82 against 12.01 s); ``runs/signoff.csv`` was left
unchanged by ``--record``. Flat timing, the hold cells (1 output port, 2
register D) and the routed layout pictures (``make pictures-routed``, byte
for byte) are also run 16's. The figures of run 16's record therefore hold
for run 17, and release 1.2 stays run 16's layout.

6. Release runs
===============

``signoff run --release`` on each level after the clean run, partition
first, each with its own output folder (partition 516 s, top 1,563 s). The
last lines:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 343 s
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail clct_sector: build/signoff/clct_sector_release/report.json says FAIL
   SIGNOFF FAIL clct (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

As in runs 15 and 16, the partition fails only on its control mutants (the
same 12 of 20, the same 8 survivors) and the top only on its levels check,
which follows the partition's release verdict. Both runs read their figures
against ``runs/signoff.csv`` and passed that check (21 of 21 items).

7. Not run
==========

- Metal density was not checked (the sign-off command's note); fill cells
  are placed.
- Trials 17a to 17c were built by hand in clones of the named commits, with
  their own build folders; they are not make targets.
- No bench test for the control mutants was added.
