..
   ===========================================================================
   release_2_2.rst : the partitions' clock branch and the segment budgets
   ===========================================================================

==============================================================================
Run 27: release 2.2, make signoff of commit ea257d8
==============================================================================

Release 2.1's top missed two figures that release 2.0 met: the output
budget of ``u_sector3``'s ``sec_segment[15]`` (0.005 ns short) and the
spread of the four partitions' clock pins (0.314 ns against 300 ps). Release
2.2 builds the partitions' clock pins a branch of their own and has the
top's routed repair keep the partition outputs' hold budget. Only the top's
layout changes; the partition's layout is that of runs 25 and 26. The trials
27a to 27d ran in a working checkout on run 26's partition and the top's
placement of run 26. Trial 27e is ``make signoff`` of commit ``aa7a2ee``
from a clean checkout, and run 27 that of commit ``ea257d8``, which mends
the clock skew step's self-test.

1. Causes, read on release 2.1
==============================

The tree of release 2.1 was traced from each partition's clock pin back to
the clock port on the routed top. The pins lie 577 um apart on the partitions'
south edges (x = 614, 1,191, 1,768 and 2,345 um, y = 141 um). ``u_sector0``
and ``u_sector1`` shared one leaf inverter at x = 868 um, fed through
``clkbuf_3_1_0_clk`` at y = 905 um, about 780 um north of the pins, in 7
stages. ``u_sector2`` was fed in 6 stages along the south channel and
``u_sector3`` in 8. The pins arrived at 2.439, 2.440, 2.126 and 2.264 ns
(``make clock-skew``, ss_100C_1v60).

The budget's path was read in flat timing at ss_100C_1v60:
``u_sector3/u_best_select/segment[16]`` is clocked behind the partition's
output clock gate at 4.129 ns, 0.214 ns after the copy's mean of 3.915 ns;
the segment leaves the partition at 5.414 ns, and nine full adders of the
sorter's window compare take it from 6.107 to 14.490 ns, into
``u_sorter/duplicate_held[2]``, which is clocked at 3.880 ns, 0.035 ns
before the copy's mean. Flat timing reads +0.449 ns on this path, since the
partition's output comes 0.4 ns inside its budget. The budget leaves the
top 10.2 ns from the copy's mean, and the compare, with its capture clocked
before that mean, took 0.005 ns more (on ``sec_segment[15]``).

2. The partitions' branch
=========================

``flow/clct/partition_clock.tcl`` runs in the tree's repair hook, before any
repair. It takes the four pins off the built tree, removes the 7 tree cells
left without a load, and drives the pins from the root's output through an
H-shaped branch in the south channel: head stages (clkbuf_4) and a
clkbuf_16 at the middle of the four pins, a clkbuf_16 at the middle of each
pair, and one wire from it to each pin. Head stages are added until the pins
arrive within half a stage of 2.23 ns before the mean of the top's registers
(``CLCT_PARTITION_CLOCK_OFFSET``): the partition's own 1.78 ns from its pin
to the mean of its registers in run 26's flat timing, and a lead of 0.45 ns
for the segment outputs. Its log in run 27:

.. code-block:: text

   partition_clock: tree as built: top registers' mean 4.270 ns, partition pins 2.295 2.299 2.162 2.296, spread 0.137 ns
   partition_clock: branch with 0 head stages: top registers' mean 4.226 ns, partition pins 1.525 1.524 1.526 1.524, spread 0.002 ns
   partition_clock: branch with 1 head stages: top registers' mean 4.208 ns, partition pins 1.765 1.764 1.765 1.763, spread 0.002 ns
   partition_clock: branch with 2 head stages: top registers' mean 4.208 ns, partition pins 2.000 1.999 2.000 1.999, spread 0.002 ns
   partition_clock: 7 cells removed from the tree, a branch of 5 cells built, aim 1.978 ns

The first build (trial 27a) met the budgets' setup margin but left
``u_sector0``'s ``sec_segment[4]`` +0.095 ns inside its hold budget: its
path into ``u_encoder0/encoded[4]`` is one buffer long, and its hold check
(+0.192 ns in flat timing) counts the partition's output as it comes, 0.296 ns
after the copy's mean at ff_n40C_1v95, where the budget allows the top to
rely on 0.20 ns. The routed repair now reads ``constraints/clct_eco.sdc``
beside the top's constraints, a minimum delay of 0.15 ns through the
partitions' segment and scan outputs, so that its hold margin of 0.10 ns
also keeps the budget's.

3. Trials
=========

Each trial built the top from its tree (27b from its floorplan) to its
hand-off views, and ran ``make clock-skew`` and ``make partition-budgets``
(with flat timing) on it. The figures are given in the following table, in
ns; the budget columns give the worst copy's margin.

=====  ==========================================  ======  =====  ======  ======  ======  =======
Trial  Change                                      Route   Port   Pins    Budget  Budget  Flat
                                                   gate    regs.  spread  setup   hold    hold ff
=====  ==========================================  ======  =====  ======  ======  ======  =======
27a    branch from the root's output               -0.041  0.270  0.042   +0.218  +0.095  +0.056
27b    27a and the minimum delay in the flow mode  +0.374  0.413  0.029   +0.676  +0.127  -0.011
       of ``clct.sdc``, for every stage
27c    27b's delay in the routed repair alone, a   +0.018  0.421  0.037   -0.009  +0.130  +0.033
       first branch stage beside the root
27d    27a's branch, the delay in the routed       -0.041  0.244  0.046   +0.173  +0.144  +0.058
       repair alone (commit ``0ba0a41``)
=====  ==========================================  ======  =====  ======  ======  ======  =======

In trial 27b the flow-mode constraint changed the placement and the tree
(mean insertion 3.97 ns), and the port registers spread over 0.413 ns. In
27c the branch's first stage sat beside the root, so the tree repair and
routing differed from 27a's, and ``u_sector3``'s ``sec_segment[16]`` missed
its budget by 0.009 ns. Trial 27d keeps 27a's branch, whose layout it
repeats up to the routed repair. Run 27 repeats trial 27d.

4. Trial 27e and run 27
=======================

In trial 27e, commit ``aa7a2ee`` was cloned into an empty folder with
``build/`` linked to an empty folder, and ``make signoff`` was run (70
minutes). The top's DEF equals trial 27d's, and the partition's that of run
26. Both levels gave SIGNOFF PASS, and of the own steps 15 passed, 1 stood
open in ``signoff/pending`` and ``clock_skew`` failed on its self-test alone:

.. code-block:: text

   PASS  sector_signoff (651 s)
         SIGNOFF PASS clct_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (750 s)
   PASS  top_signoff (1954 s)
         SIGNOFF PASS clct: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL  clock_skew (2 s)
         clock_skew: port_registers   clk    1302 pins, arrival 4.174 to 4.418 ns, mean 4.321, spread 0.244, farthest from the mean 0.147
         clock_skew: partition_pins   clk       4 pins, arrival 2.065 to 2.111 ns, mean 2.088, spread 0.046, farthest from the mean 0.023
         clock_skew: pass, every spread within 0.300 ns at ss_100C_1v60
         [ERROR ODB-0372] Attempt to disconnect iterm u_sector3/clk of dont_touch net partition_clock_east_net

The self-test puts a delay cell in front of ``u_sector3/clk`` in memory,
and the branch's nets are kept from repairs by dont_touch, which also bars
taking the pin off its net. Commit ``ea257d8`` frees that net in memory
first; on trial 27e's build the self-test then failed the pins as it must.

In run 27, commit ``ea257d8`` was cloned into an empty folder with
``build/`` linked to an empty folder, and ``make signoff`` was run (65
minutes). The DEFs of both levels equal trial 27e's, as do the recorded
sign-off figures and the generated tables of the documents. Both levels gave
SIGNOFF PASS, and of the own steps 16 passed and 1 stood open:

.. code-block:: text

   PASS  sector_signoff (578 s)
         SIGNOFF PASS clct_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_build (755 s)
   PASS  top_signoff (1773 s)
         SIGNOFF PASS clct: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  flat_timing (37 s)
   PASS  clock_skew (4 s)
   PASS  budgets (48 s)
   PASS  level_checks (16 s)
   1 open, listed in signoff/pending
   16 passed, 0 failed

``make clock-skew`` and ``make partition-budgets`` in run 27:

.. code-block:: text

   clock_skew: registers        clk    5887 pins, arrival 4.160 to 4.454 ns, mean 4.342, spread 0.294, farthest from the mean 0.182
   clock_skew: port_registers   clk    1302 pins, arrival 4.174 to 4.418 ns, mean 4.321, spread 0.244, farthest from the mean 0.147
   clock_skew: partition_pins   clk       4 pins, arrival 2.065 to 2.111 ns, mean 2.088, spread 0.046, farthest from the mean 0.023
   clock_skew: pass, every spread within 0.300 ns at ss_100C_1v60
   ``sec_segment``              u_sector0  out  func   2.078     >= 1.905   +0.173  0.037    <= 0.200  +0.163
   ``sec_segment``              u_sector1  out  func   2.193     >= 1.905   +0.288  0.056    <= 0.200  +0.144
   ``sec_segment``              u_sector2  out  func   2.353     >= 1.905   +0.448  0.007    <= 0.200  +0.193
   ``sec_segment``              u_sector3  out  func   2.217     >= 1.905   +0.312  0.016    <= 0.200  +0.184
   partition budgets: PASS, 0 pins miss their budget, 0 faults

The top's timing from its sign-off report, by mode and corner, is given in
the following table. The shift corners read the partition's shift views.

=========================  ===========  ===========  ===========  ===========
Corner                     Setup func   Hold func    Setup shift  Hold shift
=========================  ===========  ===========  ===========  ===========
ss_100C_1v60               +0.495       +0.481       +1.833       +0.506
tt_025C_1v80               +3.920       +0.249       n/a          n/a
ff_n40C_1v95               +4.512       +0.135       +8.264       +0.135
=========================  ===========  ===========  ===========  ===========

The figures of run 27 against run 26 are given in the following table. The
partition's layout is the one of runs 25 and 26.

=====================================  ===================  ===================
Figure                                 Run 26               Run 27
=====================================  ===================  ===================
Top setup func / shift (ns)            +0.502 / +2.338      +0.495 / +1.833
Top hold (ns)                          +0.103               +0.135
Flat setup func / shift (ns)           +0.106 / +2.639      +0.106 / +2.221
Flat hold at ff_n40C_1v95 (ns)         +0.087               +0.058
Segment budget setup, worst copy (ns)  -0.005 (u_sector3)   +0.173 (u_sector0)
Segment budget hold, worst copy (ns)   +0.190 (u_sector2)   +0.144 (u_sector1)
Top power (mW)                         142.98               143.07
Top cells, synthesized / placed        14,767 / 27,862      14,767 / 27,036
Clock insertion, mean (ns)             4.407                4.342
Port-register / partition pin spread   0.316 / 0.314 ns     0.244 / 0.046 ns
Partition global route, edges over     1                    1
=====================================  ===================  ===================

The top's worst setup path in shift runs from ``rst_n`` through the reset
bypass to ``u_strip_input/strip_out[347]``, under its bound of 12.0 ns
(+1.833 ns; +2.338 ns on run 26's wires).

5. Release runs
===============

``signoff run --release`` ran on trial 27e's build, whose layouts run 27
repeats, first on the partition (``-j 4``, 15 minutes) and then on the top
(``-j 6``, 30 minutes). The partition failed on its control mutants alone,
as in runs 25 and 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 912 s
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

The top's levels check read the partition's release report this time and
failed on it; every other check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1804 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail clct_sector: build/signoff/clct_sector_release/report.json says FAIL
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL clct (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

6. Not run or not met
=====================

- The partition's global route, one edge over by one track (listed).
- The top's mean insertion delay of 4.34 ns, against the plan's 3.5 ns.
- The port registers' spread follows the tree builder's clustering: 0.244
  to 0.421 ns over the trials. Nothing in the flow bounds it beyond the tree
  builder's own skew limit.
- The sorter's window compare stays a ripple of full adders; the segment
  budget's margin rests on the partitions' clock lead.
- The release bars of both levels: the partition's control mutants, and
  the top's levels check after it.
- The routed repair's hold-cell report counts the cells that its setup pass
  resized.
