..
   ===========================================================================
   eco_release_1_3.rst : the functional ECO of revision 2 on release 1.2
   ===========================================================================

==============================================================================
Runs 18 to 24: functional ECO of revision 2, release 1.3
==============================================================================

Revision 2 makes the sorter's boundary-duplicate window a configuration
register, DUP_WINDOW (Cathode LCT Segment Finder: Specification, section
6.2). It is made as a functional ECO on release 1.2's routed top (run 16,
commit ``96cf593``), after its hold repair, with the partitions, SRAMs,
anode bus wires and clock tree cells left as they are. Release 1.2 has no
spare cells, so the ECO adds cells on every layer. Run 18 holds the trials of
the ECO stage (``flow/common/function_eco.tcl``), run 19 the whole ``make
signoff`` that rebuilds release 1.2, applies the ECO and signs it off, and
run 20 the ECO of a later commit on run 19's build. Run 21 holds the trials
that mended run 20's open items, and run 22 the whole ``make signoff`` of
their commit. Run 23 holds the trials that cut the patch to the logic that
differs and kept the router off the other wires, and run 24 the whole
``make signoff`` of their commit.

The ECO's patches, configuration, frozen table, scripts and make rules were
removed when revision 2 went into ``rtl/`` and ``tb/`` for release 2.0. The
commands and paths below are those of commit ``36c9ab5``, from which release
1.3 is rebuilt.

1. The patch
============

Revision 2's RTL and testbench stand as patches in ``eco/``. Synthesis of
the patched RTL (the top's script, the partition as a box) gives 14,813
cells. ``scripts/eco_cones.py`` takes from that netlist the fan-in cones of
the registers listed in ``eco/registers.txt`` (the sorter's ``best`` and
``second``, 13 bits of the configuration block's read data and its error
flag) and of the registers that release 1.2 lacks, back to registers, macro
pins and ports. The ECO stage joins each cone's inputs at the copy of its
source that release 1.2's old cone used (behind buffers or inverters; a new
inverter where the old cone took the inverted copy), removes the cells of
the old cones that drive nothing afterwards, places the new cells with
every other cell locked, clocks each new register from the nearest free
clock leaf, stitches the new registers into a top chain (``scan_insert.txt``),
reroutes only the nets that gained or lost a pin, with the anode halves held
as special wires, and repairs the timing of the new cells and their nets
alone.

Since run 23 the patch holds only the logic that differs. The patch writer
simulates the new cones and the old cones of the placed database (its
netlist ``6_final.v``) on the same 8,192 random values of their common
inputs (registers, partition and macro pins, ports), with each cell's
function read from the kit's typical Liberty. A new net whose values equal
those of an old net (driven by a cell other than a buffer), of a cone input,
or their complement, is a claim; each claim is proven by a SAT miter of both
cones over their inputs (Yosys's ``sat -prove``, 20 s a claim), and only a
proven claim is taken: the new cones then stop at that net, which the ECO
stage takes from the database (``pin``, or ``pinv`` for the complement,
from an inverted copy or through a new inverter). A changed register whose
new data function is proven equal to its old one is left as it is. Nets
with fewer than 1% ones or zeros on the random values are not matched.

2. Goals
========

The goals of ``signoff/clct_eco.toml`` were written before the first routed
run, from its patch (878 cone cells and 13 registers): at most 1,000 cells
added (the patch with 100 for diodes and repair), at most 1,093 removed (the
cells of the old cones in the routed database), none moved or resized, at
most 1,600 nets rerouted (the 905 new nets and those that gain or lose a pin).

The goals have not been changed since. An own comparison of the wires of
each net in release 1.2's and run 22's final databases (not the sign-off's
method, which was not read) gave 1,156 new nets, 665 removed and 1,183 whose
wires differ, 3,004 in all, against the sign-off's 2,995: the nets that the
old cones leave empty count as well as the new ones, which the goals' 905
did not foresee. Run 23 cut all three parts (section 8).

3. Run 18: trials of the ECO stage
==================================

Each trial ran the stage on release 1.2's ``5_route.odb``, at 8 threads (18h
and 18i at 6, beside other runs).

The trials are listed in the following table. Setup (ns) is the worst slack
of the ECO's own extraction at ss_100C_1v60 in the flow's mode, hold (ns)
at ff_n40C_1v95; overflow counts the gcell edges of the incremental global
route's congestion report.

=====  ==========================================  ========  =========  ========  ==========================================
Trial  Change                                      Overflow  Setup      Hold      Result
=====  ==========================================  ========  =========  ========  ==========================================
18a    new cells averaged from the core's centre   n/a       n/a        n/a       633 cells legalized up to 294 um away,
                                                                                  global route stopped (GRT-0232)
18b    averaged from their own pins                792       n/a        n/a       sorter cells drawn 215 um towards the
                                                                                  configuration block; detailed routing
                                                                                  stalled near 6,000 violations, stopped
18c    clique weights, placer at 0.8               461       n/a        n/a       gate stopped it
18d    placer at 0.6, judging routes; sources      313       -5.454     +0.108    0 route violations; no repair yet
       taken behind inverters
18e    timing repair of the new cells, margin 0    313       -0.274     +0.108    repaired to 0 on estimated wires
18f    margin 0.30, a second round                 313       +0.270     +0.108    sign-off groups: see below
18g    flags held (RTL), anode halves held,        361       +0.164     +0.107    whole sign-off: see below
       names escaped, one new register a leaf
18h    margin 0.80, slew repaired 20% inside       n/a       +0.565     +0.107    new cells' worst slew 0.836 ns in the
                                                                                  session
18i    leaf with the nearest buffer                n/a       +0.573     +0.107    1,061 cells added, taken
=====  ==========================================  ========  =========  ========  ==========================================

18a to 18c: the band between the SRAM row and the partition row that holds
the sorter and the configuration block is full (69.7% of its sites). New
cells at the mean of their connections gathered on the configuration block,
where the window register's fan-out pulled the sorter's compare cells, and
the horizontal edges there overflowed (capacity 4 to 12 tracks, usage up to
21). The placer, run on the new cells alone with every other cell locked, at
a density of 0.6 and judging routes, spread them; the partition outputs
that the new cones read were taken at the buffered copies that the old cones
used, so that their long wires stayed. The top's own global route leaves
edges over and routes clean; 313 edges over routed to 0 violations in the
first call, so the gate lets detailed routing start below 400.

18d to 18f: the new cones missed setup by 5.45 ns before repair. A partition
output that drove a new inverter directly took 6.37 ns to its pin against
3.34 ns in release 1.2, and the cones' cells (drive 1) drove long wires. One
round of repair (``repair_design``, then ``repair_timing``), with every cell
and net outside the new cells held by dont_touch, reached 0 on estimated
wires and -0.274 ns once routed; with 0.30 ns of margin and a second round,
+0.270 ns. The sign-off command's groups on 18f (``--only``, everything but
the function checks) failed on three counts: 52 nets without parasitics (the
new registers were named with plain brackets, which the database writes
escaped), clock slew of 157 ps at tt_025C_1v80 (two new registers on a leaf;
limit 150), and, by ``make eco-anode-wires``, 129 of the 256 anode halves
rerouted by the router beside the new nets. The own partition budgets
missed on 38 ``sec_segment`` pins by up to 0.307 ns: the compare against a
register window is deeper than against constants.

18g: three causes were mended. The sorter now registers the duplicate flags
in a BX's first cycle and chooses the second segment with them in its second
(the segments hold for both cycles and the best segment never depends on the
flags), which gives the window compare a cycle of its own; a simulation of
release 1.2's and revision 2's sorter and trigger link over 200,000 random
BXs with near-duplicate pairs gave equal trigger data at the reset windows,
and 12,708 differences with a position window of 2. The anode halves are made
special nets with their wires as special wires for each routing round, and
their wires are put back after it. New cells take the database's escaped
names. Its whole sign-off (not recorded) passed every check but electrical
(a partition output read 1.11 ns of slew at a new inverter 210 um away,
0.951 ns in the ECO's own session) and clocks (313 ps at 138 pins: a leaf
chosen for its few pins lay far from its new register); the partition
budgets missed on 12 pins by up to 0.214 ns. 18h and 18i mended these in the
repair's margins and the choice of leaf.

4. Run 19: make signoff
=======================

Run 19 is ``make signoff`` of commit ``9d39450`` in a checkout with all
committed and nothing else, on the build folder of run 17, whose stages of
release 1.2 were up to date (their inputs' content had not changed), so the
partition's and the top's builds were taken as they stood and their sign-offs
run again (110 minutes in all). The steps:

.. code-block:: text

   PASS  sector_signoff (799 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants
   PASS  top_signoff (2209 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels
   PASS  floorplan, equiv, scan, xreset, mutant_proofs, hold_cells,
         flat_timing, budgets, level_checks (release 1.2's own checks)
   PASS  eco_build (108 s), eco_frozen_table, eco_anode_wires, eco_handoff
   FAIL  eco_signoff (2277 s)
         FAIL  clocks  slew/func/tt_025C_1v80: 307.41 ps (at most 150),
               u_config/dup_slope[5]$_DFFE_PN0P_/CLK; 133 of 5915 pins over
         OPEN  levels, goals (cells_added 1046, nets_rerouted 2918)
         SIGNOFF FAIL clct-eco (not signed off): 28 passed; failed: clocks
   PASS  eco_floorplan, eco_equiv, eco_scan, eco_xreset, eco_flat_timing,
         eco_budgets, eco_level_checks
   26 passed, 1 failed

The nearest free clock leaf of the few registers named as clock sources lay
400 um from ``dup_slope[5]``. The ECO now takes the leaves of every register
of the configuration block and the sorter that no clock gate drives (traced
through the tree's buffers, since a gated clock's leaves are buffers too: a
first try without the trace clocked three new registers from gated leaves,
and was rebuilt before its sign-off).

Run 20 is the ECO of commit ``08b6191`` on the same build: ``make
clct_eco-final eco-frozen-check eco-anode-wires clct_eco-handoff``, the
ECO's sign-off with ``--record`` and, beside it, with ``--release``, and the
ECO's own checks. It is not a whole ``make signoff``: release 1.2's steps of
run 19 stand, since no input of theirs changed. The ECO's log:

.. code-block:: text

   [INFO FLW-0980] function_eco: 256 nets held as special wires
   [INFO FLW-0953] function_eco: 1093 cells in the old cones
   [INFO FLW-0962] function_eco: 880 cells and 925 nets added, 66 registers moved to new cones
   [INFO FLW-0963] function_eco: 645 cells of the old cones removed, 665 nets left empty and removed
   [INFO FLW-0967] function_eco: 16 new registers stitched ahead of u_config/dropped_count\[13\]$_DFF_PN0_
   [INFO FLW-0968] function_eco: 1505 nets rerouted
   [INFO FLW-0951] function_eco: routed, setup WNS -2.872 ns, hold WNS 0.106 ns
   [INFO FLW-0951] function_eco: repair round 1, setup WNS 0.524 ns, hold WNS 0.106 ns
   [INFO FLW-0951] function_eco: after the ECO, setup WNS 0.522 ns, hold WNS 0.107 ns
   [INFO FLW-0973] function_eco: cells added 1060, removed 645, resized 0, moved 0; nets rerouted 2338

The ECO's sign-off of run 20 (``--record``):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, placement, grid,
         antenna, frozen, parasitics, slack, corners, bench, rtl, coverage,
         routing, macros, exceptions, constrained, sdc, power, lvs, ir,
         gatesim, mutants
   FAIL  electrical  slew/func/ss_100C_1v60: 2 pins over; worst
         eco_u_config/_1097_/A2 1.526 ns (at most 1), load_slew12227/X
         capacitance/func/ss_100C_1v60: load_slew12227/X 83.03 fF (at most 81.49)
         (the same in shift)
   FAIL  clocks      slew/func/tt_025C_1v80: 214.64 ps (at most 150),
         u_config/dup_slope[0]$_DFFE_PN0P_/CLK; 110 of 5915 pins over
         (the same in shift)
   PASS  drc         3 of 3 items passed, 2632 s
   OPEN  levels, goals (cells_added, nets_rerouted 2903)
   SIGNOFF FAIL clct-eco (not signed off): 27 passed; failed: clocks,
         electrical; open: levels, goals

The electrical and clocks rows of ``signoff/pending`` were written while the
run went on, so it judged them as failures; the ``--release`` run beside it
ended with SIGNOFF FAIL, failed: clocks, electrical, levels, goals.

Both failures are now pending rows. The repair buffer ``load_slew12227``
drives a 362 um two-pin wire on met1 to met4 to ``eco_u_config/_1097_``,
whose pins the router reached with difficulty in trial 18g (DRT-0073 with
the clock nets held); why the wire is that long was not traced. The clock
leaves that took a new register are rerouted whole, some longer than before
(``clknet_leaf_196_clk``: 134 um on met1 and met2 in release 1.2, 267 um up
to met5 after the ECO); holding or repairing the leaves was not tried.

The own checks of run 20 on the ECO:

.. code-block:: text

   clct_eco-check          20 passed, 0 failed
   clct_eco-equiv          outputs and registers: EQUIVALENT (exit 0); self-test
                           NOT-EQUIVALENT (exit 1) and INCONCLUSIVE (exit 2)
   clct_eco-scan           SCAN PASS: 21 chains shifted 7606 cycles; chain 17
                           1,470 flops (1,454 and the 16 new); self-tests caught
                           the swapped, cut and bypassed copies
   clct_eco-xreset         XRESET PASS: 231 clk cycles checked; self-test caught
   clct_eco-flat-timing    setup +0.235 / +0.900 ns (func / shift, ss),
                           hold +0.329 / +0.052 ns (ss / ff); self-test pass
   clct_eco-partition-budgets  FAIL: u_sector2 sec_segment[16] -0.043 ns,
                           [15] -0.002 ns at ss_100C_1v60, both modes (pending)
   eco-anode-wires         PASS, 256 nets, 0 faults; self-test pass
   eco-frozen-check        the committed table equals the build's

The worst paths into the sorter's registers (``make eco-sorter-paths``):

.. code-block:: text

   release 1.2  func  ss_100C_1v60 setup +1.177 ns at u_sorter/second[0]
   ECO          func  ss_100C_1v60 setup +0.522 ns at u_sorter/duplicate_held[1]
   release 1.2  shift ss_100C_1v60 setup +28.702 ns at u_sorter/second[0]
   ECO          shift ss_100C_1v60 setup +28.047 ns at u_sorter/duplicate_held[1]
   release 1.2  func  ff_n40C_1v95 hold  +0.348 ns at u_sorter/second[14]
   ECO          func  ff_n40C_1v95 hold  +0.384 ns at u_sorter/second[3]

The patch against its goals and release 1.2, by the sign-off command's
figures of run 20 where it gives them, is given in the following table.

================================  ==============  ==========================
Figure                            Goal            Run 20
================================  ==============  ==========================
cells added                       at most 1,000   1,042 by the sign-off
                                                  (1,060 by the ECO's record:
                                                  880 patch cells, the rest
                                                  repair buffers and antenna
                                                  diodes)
cells removed                     at most 1,093   645
cells moved                       0               0
cells resized                     0               0
nets rerouted                     at most 1,600   2,903 by the sign-off
                                                  (2,338 by the ECO's count)
anode halves changed              0               0 of 256
new registers                     n/a             16 (13 DUP_WINDOW, 3 flags)
================================  ==============  ==========================

The pictures ``doc/pictures/clct_band.png`` (release 1.2) and
``doc/pictures/clct_eco_band.png`` (run 20) show the band between the SRAM
row and the partition row, x 900 to 2,100 um, routed; the new cells cannot be
told from the old ones in them.


6. Run 21: trials on the clock leaves, long nets and the budget
===============================================================

Run 21 holds the trials of the ECO stage after run 20, each on release 1.2's
``5_route.odb`` at 8 threads, as in run 18, with the figures of the ECO's
own session (setup at ss_100C_1v60 in the flow's mode, hold at ff_n40C_1v95).
Clock slew (tt) is the worst slew at a flip-flop's clock pin at
tt_025C_1v80, timed on an own extraction with the kit's nominal rules
(release 1.2 reads 145.9 ps that way, 145.4 ps by the sign-off); budget is
the worst slack of the partition's ``sec_segment`` outputs against their
budget, less the clock reconvergence pessimism, by an own session on the
trial's extraction.

=====  ==========================================  ========  =========  ========  ==========================================
Trial  Change                                      Overflow  Setup      Hold      Result
=====  ==========================================  ========  =========  ========  ==========================================
21a    leaf of the nearest register, the new       348       +0.310     +0.107    72 loads over
       register moved beside it, the leaf's                                       the slew limit behind partition outputs
       wire kept and held to a length; rerouted                                   whose held nets the repair left
       nets of 2 or 3 pins over 100 um held                                       unbuffered; 1,280 cells added
       within 1.25 times their box
21b    holds dropped before each repair            348       +0.454     +0.107    no slew or load miss in the session;
                                                                                  clock slew (tt) 146 ps on one new leaf;
                                                                                  budget -0.17 ns at u_sector2
21c    setup repair against the partition's        348       +0.412     +0.107    budget -0.06 ns at u_sector2
       output budget
21d    a second round while the budget misses      348       +0.443     +0.107    budget +0.05 ns or more on every copy;
                                                                                  clock slew (tt) 145.8 ps; sign-off
                                                                                  groups: see below
21e    repair 30% inside the slew limit, 20%       348       +0.457     +0.107    a 722 um net between two repair buffers,
       inside the load limit                                                      held to its length, ran 644 um on met1
                                                                                  (0.826 ns); 1,116 cells added; not taken
21f    21e, long nets held to met2 to met5 too     350       +0.391     +0.107    28 loads over the slew limit after the
                                                                                  first round, 1,313 cells added; not taken
21g    21d, and a buffer halfway on nets of the    348       +0.435     +0.107    42 nets buffered; a 1,000 um net left at
       ECO's cells with a load over 0.70 ns                                       0.89 ns; 1,135 cells added
       more than 100 um from the driver
21h    21g with a chain of buffers, one every      348       +0.442     +0.107    42 nets, 65 buffers; worst load of an
       250 um                                                                     ECO cell 0.840 ns, behind a release
                                                                                  register that the ECO does not size;
                                                                                  1,143 cells added; taken
=====  ==========================================  ========  =========  ========  ==========================================

21a to 21d mend the clock leaves and the budget. Each new register now takes
the free leaf with a register nearest to it (not the leaf with the nearest
buffer) and is placed beside that register, so that the leaf needs a branch
of 6 to 28 um after legalization. The leaf's wire is kept: global routing's
incremental update, then detailed routing, goes on from what is left of a
net's wires and adds the branch. In 21b the 16 leaves came out 1 to 28 um
longer than in release 1.2 (``clknet_leaf_196_clk`` 134.4 to 137.1 um, on
met1 and met2 as before; 268 um up to met5 in run 20). Each leaf is also
held within its start length plus twice the branch and 20 um. Rerouted nets
of two or three pins over 100 um of bounding box are held within 1.25 times
it plus 20 um, since the router had led run 20's repair-buffer net round
the crowded band in twice its length; in 21a the holds stayed on through
the timing repair, which left the held nets unbuffered, so they are now
dropped before each repair and set again on the nets that it changes. The
setup repair now times each ``sec_segment`` output of a partition copy as
the start of a path whose greatest delay is the partition's output budget
(10.2 ns) less the copy's mean register clock arrival at ss_100C_1v60 in
release 1.2's flat timing of run 19, plus the setup uncertainty and the
repair's margin less 0.10 ns; those paths stand in the repair's session only
and are taken back before the hold repair and every report. A second round
follows while that budget misses (21d).

The ECO of 21d, built by ``make clct_eco-final``, was checked by the sign-off
command's groups that read the layout (``--only`` clocks, electrical,
frozen, slack, corners, parasitics, placement, routing, antenna, macros,
goals, levels; not a sign-off): clocks passed (145.43 ps, release 1.2's own
worst pin), and the own partition budgets passed (0 pins miss), but
electrical failed on four loads of one 471 um net of a new cell at 1.025 ns
(limit 1.0). That net's wire capacitance is 0.126 pF in the sign-off's
extraction and 0.094 pF in the ECO session's; over all nets of more than
20 fF the sign-off reads a median of 0.98 times the session, and up to 1.48
on single nets (met3 and met5 alike). 21e to 21h answer that: wider repair
margins added cells and left a held 722 um net on met1 (21e), layers for the
held nets made the first round worse (21f), one buffer halfway left a
1,000 um net at 0.89 ns (21g). 21h, taken, gives every net of the ECO's cells
whose extracted slew at a load exceeds 0.70 ns, with loads over 100 um from
the driver, a chain of buf_4 cells every 250 um towards those loads ahead of
the second round, and the second round now also sizes and buffers the cells
that the first one added. The two nets left over 0.70 ns are driven by
release 1.2's registers, which the ECO does not size. The same groups on
21h's build (commit ``11807ae``) all passed: clocks 145.43 ps, electrical
19 of 19, setup +0.549 ns, hold +0.083 ns (the groups above but goals and
levels); the own partition budgets passed
with +0.125 ns or more on every ``sec_segment`` pin.

7. Run 22: make signoff, release 1.3
====================================

Run 22 is ``make signoff`` of commit ``ddc4b56`` in a checkout with all
committed and nothing else, on the build folder of run 17, whose stages of
release 1.2 were up to date (their inputs' content had not changed), so the
partition's and the top's builds were taken as they stood and their
sign-offs run again; the ECO's build of run 21's trial 21h (commit
``11807ae``, whose ECO inputs ``ddc4b56`` keeps) was taken as it stood too
(91 minutes in all). The steps:

.. code-block:: text

   PASS  sector_build, sector_global_route_overflow, route_gate
   PASS  sector_signoff (618 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants
   PASS  top_build, top_signoff (1951 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels
   PASS  floorplan, equiv, scan, xreset, mutant_proofs, hold_cells,
         flat_timing, budgets, level_checks (release 1.2's own checks)
   PASS  eco_build, eco_frozen_table, eco_anode_wires, eco_handoff
   PASS  eco_signoff (1861 s)
         OPEN  levels, goals (cells_added 1111, nets_rerouted 2995)
         SIGNOFF OPEN clct-eco (not signed off): 29 passed; open: levels, goals
   PASS  eco_floorplan, eco_equiv, eco_scan, eco_xreset, eco_flat_timing,
         eco_budgets, eco_level_checks
   27 passed, 0 failed

The ECO's log:

.. code-block:: text

   [INFO FLW-0962] function_eco: 880 cells and 925 nets added, 66 registers moved to new cones
   [INFO FLW-0963] function_eco: 645 cells of the old cones removed, 665 nets left empty and removed
   [INFO FLW-0968] function_eco: 1511 nets rerouted, 16 clock leaves of them on their wires
   [INFO FLW-0976] function_eco: 348 gcell edges over capacity after the incremental global route
   [INFO FLW-0951] function_eco: routed, setup WNS -3.219 ns, hold WNS 0.106 ns
   [INFO FLW-0985] function_eco: repair round 1 leaves 0 slew and 0 capacitance violations, 42 nets with far loads over 0.70 ns of slew, budget slack -0.155 ns
   [INFO FLW-0988] function_eco: 42 slow nets of the ECO's cells given 65 buffers towards their far loads
   [INFO FLW-0985] function_eco: repair round 2 leaves 0 slew and 0 capacitance violations, 2 nets with far loads over 0.70 ns of slew, budget slack -0.043 ns
   [INFO FLW-0951] function_eco: after the ECO, setup WNS 0.442 ns, hold WNS 0.107 ns
   [INFO FLW-0973] function_eco: cells added 1143, removed 645, resized 0, moved 0; nets rerouted 2407

The budget slack of the log is less the budget margin of 0.10 ns and the
clock reconvergence pessimism; the own partition budgets, which count from
the copies' mean clock arrival in flat timing, read +0.125 ns or more.

The ECO's sign-off of run 22 (``--record``): lock, size, design,
structure, crossings, equiv, bench, grid, placement, parasitics,
electrical, antenna, corners, slack, frozen, rtl, macros, coverage, power,
gatesim, routing, ir, clocks, exceptions, constrained, sdc, mutants, lvs and
drc passed; levels (the partition's verdict) and goals (cells_added 1,111
against 1,000, nets_rerouted 2,995 against 1,600) stand open in
``signoff/pending``. Figures: setup +0.549 ns (func) and +2.488 ns (shift)
at ss_100C_1v60, hold +0.083 ns, clock slew 145.43 ps (a pin of release
1.2's, as in its own sign-off), IR drop 1.561%, power 176.6 mW, mutants 27 of
30 and 20 of 20 control, coverage 99.8% of lines and 98.0% of branches.

The own checks of run 22 on the ECO:

.. code-block:: text

   clct_eco-equiv          both proofs EQUIVALENT (exit 0); self-test
                           NOT-EQUIVALENT (exit 1)
   clct_eco-scan           SCAN PASS: 21 chains shifted 7606 cycles; self-tests
                           caught the swapped, cut and bypassed copies
   clct_eco-xreset         XRESET PASS: 231 clk cycles checked; self-test caught
   clct_eco-flat-timing    setup +0.235 / +0.904 ns (func / shift, ss),
                           hold +0.328 / +0.052 ns (ss / ff); self-test pass
   clct_eco-partition-budgets  PASS, 0 pins miss their budget; sec_segment
                           +0.143, +0.185, +0.208, +0.125 ns (u_sector0 to 3)
   eco-anode-wires         PASS, 256 nets, 0 faults (median 1,346 um, longest
                           2,152 um, as in release 1.2)
   eco-frozen-check        the committed table equals the build's

The worst paths into the sorter's registers (``make eco-sorter-paths``, on
run 22's build):

.. code-block:: text

   release 1.2  func  ss_100C_1v60 setup +1.177 ns at u_sorter/second[0]
   ECO          func  ss_100C_1v60 setup +0.442 ns at u_sorter/duplicate_held[0]
   release 1.2  shift ss_100C_1v60 setup +28.702 ns at u_sorter/second[0]
   ECO          shift ss_100C_1v60 setup +27.967 ns at u_sorter/duplicate_held[0]
   release 1.2  func  ff_n40C_1v95 hold  +0.348 ns at u_sorter/second[14]
   ECO          func  ff_n40C_1v95 hold  +0.382 ns at u_sorter/second[3]

The patch against its goals and release 1.2, by the sign-off command's
figures of runs 20 and 22:

================================  ==============  ================  ================
Figure                            Goal            Run 20            Run 22
================================  ==============  ================  ================
cells added                       at most 1,000   1,042             1,111 (1,143 by
                                                                    the ECO's record:
                                                                    880 patch cells,
                                                                    the rest repair
                                                                    buffers, 65 of
                                                                    them in chains,
                                                                    and antenna
                                                                    diodes)
cells removed                     at most 1,093   645               645
cells moved                       0               0                 0
cells resized                     0               0                 0
nets rerouted                     at most 1,600   2,903             2,995 (2,407 by
                                                                    the ECO's count)
anode halves changed              0               0 of 256          0 of 256
clock slew, tt_025C_1v80          at most 150 ps  214.64 ps         145.43 ps
slew over 1.0 ns, ss_100C_1v60    0 pins          2                 0
partition budgets missed          0 pins          2                 0
new registers                     n/a             16                16
================================  ==============  ================  ================

The picture ``doc/pictures/clct_eco_band.png`` now shows run 22's ECO
(``doc/pictures/clct_band.png``, release 1.2, is unchanged); as before, the
new cells cannot be told from the old ones in it. ``signoff run --release``
on the ECO's configuration, run on run 22's build after it, ended:

.. code-block:: text

   FAIL  levels       0 of 1 items passed (clct_sector: build/signoff/clct_sector/report.json says OPEN)
   FAIL  goals        7 of 9 items passed (cells_added 1111, nets_rerouted 2995)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL clct-eco (not signed off): 30 passed; failed: levels, goals; not applicable: rebuilt, faults

8. Run 23: trials on the patch's size
=====================================

Run 22 met every check of the ECO but its size goals (1,111 cells added,
2,995 nets rerouted). The trials of run 23 each ran the ECO stage on release
1.2's ``5_route.odb`` at 8 threads (23b at 7, beside 23a), with the figures
of the ECO's own session; cells added is the stage's own count, with the
antenna diodes, and wires changed the own comparison of each net's wires
with release 1.2's (new, removed, and differing nets), which is how the
sign-off's count of run 22 was read (section 2). Budget is the repair's
figure: the worst ``sec_segment`` slack against the partition's output
budget, less its 0.10 ns margin and the clock reconvergence pessimism.

=====  ==========================================  ========  =======  ======  ======  =======  =======  =====================================
Trial  Change                                      Overflow  Setup    Hold    Cells   Wires    Budget   Result
                                                                              added   changed
=====  ==========================================  ========  =======  ======  ======  =======  =======  =====================================
23a    the source walk passes the old cones'       176       +0.625   +0.108  1,049   2,524    -0.019   62 repair and 15 chain buffers
       buffers and inverters                                                                            (231 in run 22); 49 new inverters
23b    23a, and every other routed net held as     176       +0.491   +0.107  1,055   2,439    -0.148   676 to 870 nets left free; 496
       special wires in each detailed routing                                                           nets with as many pins as before
       call, but nets of the ECO's cells and                                                            moved (591 in 23a)
       those with li1 to met2 shapes within 1 um
23c    23b, and the patch only where the new       279       +0.553   +0.108  643     1,648    -0.085   452 of 864 cone cells patched,
       cones' functions differ (simulation                                                              26 registers untouched, 215 cells
       matches, on the synthesized netlist's                                                            removed; 325 nets with the same
       names)                                                                                           pins moved
23d    23c, nets free only with li1 or met1        279       +0.540   +0.108  647     1,554    +0.135   324 to 419 nets free, 227 with the
       shapes within 0.2 um of an ECO cell                                                              same pins moved; equivalence failed
                                                                                                        (below); not taken
23e    23d, matches on the placed database's       324       +0.492   +0.108  634     1,527    -0.161   417 matches, all proven; both
       netlist, each proven by a SAT miter                                                              equivalence proofs pass; taken
=====  ==========================================  ========  =======  ======  ======  =======  =======  =====================================

The partition outputs' new loads (23a): the walk from a signal to the copy
that the old cones used stopped at any cell of the old cones, so where a
partition output's repeater fed the old cones and other logic, the new
cells took the partition pin's own net; in run 22 86 of the 231 repair
buffers sat on such nets, whose new load lay up to 190 um from the pin.

The router's neighbours (23b, 23d): in run 22 the router moved the wires of
588 nets that the ECO had not touched. Each detailed routing call now holds
every other routed net as special wires (the anode halves' method), but for
the nets of the ECO's own cells and those with li1 or met1 shapes within
``ECO_PIN_ROOM`` um of them, which the router may need to reach the new
pins; a call that leaves faults frees the nets that the faults name and
those within ``ECO_FAULT_ROOM`` um for the next call. Every call of 23b to
23e ended with 0 faults in its first pass.

The patch (23c to 23e): of the 66 changed registers' cones, 864 cells in
revision 2's netlist, 452 are patched; 26 registers keep their function.
23d's build by ``make clct_eco-final`` (the same log as the trial) failed
``make clct_eco-equiv``: NOT-EQUIVALENT at ``trig_data[17]``, with new
sorter cells beside reused old nets as suspects. The matches had been proven
against the synthesized netlist of release 1.2, whose top-level cells are
named differently from the placed database's (``_1917_`` inverts a
partition pin in the one and ``u_sorter/_0164_`` in the other); an own
simulation of the 56 data pins of the patch against revision 2's netlist
found 26 differing. Reading the old cones from the placed database's
netlist (23e) mended it: 417 claims, 0 refuted, 26 registers kept; both
equivalence proofs pass.

23e is the build of commit ``2bb4c2e`` by ``make clct_eco-final``. On it,
the sign-off command's frozen check alone (``--only frozen,goals``, not a
sign-off) counted 617 cells added (the diodes not counted) and 1,520 nets
rerouted, and the own checks gave: equivalence EQUIVALENT in both jobs,
flat timing setup +0.235 / +0.900 ns (func / shift, ss) and hold +0.055 ns
(ff), partition budgets PASS with ``sec_segment`` setup margins of +0.674,
+0.454, +0.466 and +0.004 ns (u_sector0 to 3), the anode halves all 256
unchanged.

9. Run 24: make signoff, release 1.3
====================================

Run 24 is ``make signoff`` of commit ``a553ad9``, on the build folder of run
17, whose stages of release 1.2 were up to date, so the partition's and the
top's builds were taken as they stood and their sign-offs run again; the
ECO's build of trial 23e (commit ``2bb4c2e``, whose ECO inputs ``a553ad9``
keeps) was taken as it stood too (71 minutes in all). The checkout held
uncommitted edits of this record, the README, the runs table, the band
picture and the CI script, which no step of the run reads. The steps:

.. code-block:: text

   PASS  sector_build, sector_global_route_overflow, route_gate
   PASS  sector_signoff (490 s)
         SIGNOFF OPEN clct_sector (not signed off): 27 passed; open: mutants
   PASS  top_build, top_signoff (1525 s)
         SIGNOFF OPEN clct (not signed off): 29 passed; open: levels
   PASS  floorplan, equiv, scan, xreset, mutant_proofs, hold_cells,
         flat_timing, budgets, level_checks (release 1.2's own checks)
   PASS  eco_build, eco_frozen_table, eco_anode_wires, eco_handoff
   PASS  eco_signoff (1560 s)
         OPEN  levels       0 of 1 items passed
         PASS  goals        9 of 9 items passed
         SIGNOFF OPEN clct-eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   PASS  eco_floorplan, eco_equiv, eco_scan, eco_xreset, eco_flat_timing,
         eco_budgets, eco_level_checks
   27 passed, 0 failed

The ECO's log:

.. code-block:: text

   [INFO FLW-0962] function_eco: 533 cells and 539 nets added, 40 registers moved to new cones
   [INFO FLW-0963] function_eco: 215 cells of the old cones removed, 215 nets left empty and removed
   [INFO FLW-0968] function_eco: 1027 nets rerouted, 16 clock leaves of them on their wires
   [INFO FLW-0976] function_eco: 324 gcell edges over capacity after the incremental global route
   [INFO FLW-0951] function_eco: routed, setup WNS -3.349 ns, hold WNS 0.107 ns
   [INFO FLW-0985] function_eco: repair round 1 leaves 0 slew and 0 capacitance violations, 21 nets with far loads over 0.70 ns of slew, budget slack -0.303 ns
   [INFO FLW-0988] function_eco: 21 slow nets of the ECO's cells given 23 buffers towards their far loads
   [INFO FLW-0985] function_eco: repair round 2 leaves 0 slew and 0 capacitance violations, 1 nets with far loads over 0.70 ns of slew, budget slack -0.161 ns
   [INFO FLW-0951] function_eco: after the ECO, setup WNS 0.492 ns, hold WNS 0.108 ns
   [INFO FLW-0973] function_eco: cells added 634, removed 215, resized 0, moved 0; nets rerouted 1326

The ECO's sign-off of run 24 (``--record``): every check passed but levels,
which follows the partition's verdict and stands in ``signoff/pending``;
rebuilt, faults and record had nothing to judge (the record check's figures
were written to ``runs/signoff.csv``). Figures: setup +0.547 ns (func) and
+2.482 ns (shift) at ss_100C_1v60, hold +0.087 ns at ff_n40C_1v95, clock
slew 145.43 ps (a pin of release 1.2's), IR drop 1.561%, power 176.6 mW,
mutants 27 of 30 and 20 of 20 control, coverage 99.8% of lines and 98.0% of
branches, cells added 617, removed 215, moved 0, resized 0, nets rerouted
1,520.

The own checks of run 24 on the ECO:

.. code-block:: text

   clct_eco-equiv          both proofs EQUIVALENT (exit 0); self-test
                           NOT-EQUIVALENT (exit 1) and INCONCLUSIVE (exit 2)
   clct_eco-scan           SCAN PASS: 21 chains shifted 7606 cycles; self-tests
                           caught the swapped, cut and bypassed copies
   clct_eco-xreset         XRESET PASS: 231 clk cycles checked; self-test caught
   clct_eco-flat-timing    setup +0.235 / +0.900 ns (func / shift, ss),
                           hold +0.336 / +0.055 ns (ss / ff); self-test pass
   clct_eco-partition-budgets  PASS, 0 pins miss their budget; sec_segment
                           +0.674, +0.454, +0.466, +0.004 ns (u_sector0 to 3)
   eco-anode-wires         PASS, 256 nets, 0 faults (median 1,346 um, longest
                           2,152 um, as in release 1.2)
   eco-frozen-check        the committed table equals the build's

The worst paths into the sorter's registers (``make eco-sorter-paths``, on
trial 23e's build, which run 24 took):

.. code-block:: text

   release 1.2  func  ss_100C_1v60 setup +1.177 ns at u_sorter/second[0]
   ECO          func  ss_100C_1v60 setup +0.492 ns at u_sorter/second[10]
   release 1.2  shift ss_100C_1v60 setup +28.702 ns at u_sorter/second[0]
   ECO          shift ss_100C_1v60 setup +28.017 ns at u_sorter/second[10]
   release 1.2  func  ff_n40C_1v95 hold  +0.348 ns at u_sorter/second[14]
   ECO          func  ff_n40C_1v95 hold  +0.331 ns at u_sorter/best[3]

The patch against its goals and release 1.2, by the sign-off command's
figures of runs 22 and 24:

================================  ==============  ================  ================
Figure                            Goal            Run 22            Run 24
================================  ==============  ================  ================
cells added                       at most 1,000   1,111             617 (634 by the
                                                                    ECO's record, with
                                                                    17 antenna diodes:
                                                                    533 patch cells,
                                                                    the rest repair
                                                                    buffers, 23 in
                                                                    chains)
cells removed                     at most 1,093   645               215
cells moved                       0               0                 0
cells resized                     0               0                 0
nets rerouted                     at most 1,600   2,995             1,520
changed registers patched         n/a             66                40 (26 keep their
                                                                    function)
anode halves changed              0               0 of 256          0 of 256
clock slew, tt_025C_1v80          at most 150 ps  145.43 ps         145.43 ps
slew over 1.0 ns, ss_100C_1v60    0 pins          0                 0
partition budgets missed          0 pins          0                 0
new registers                     n/a             16                16
================================  ==============  ================  ================

The picture ``doc/pictures/clct_eco_band.png`` now shows trial 23e's ECO,
which run 24 signed off (made by ``make eco-pictures``); the new cells still
cannot be told from the old ones in it.

``signoff run --release`` on the ECO's configuration, run on run 24's build
after it, ended:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL clct-eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

10. Not checked
===============

- Run 20 is the ECO's build and sign-off on run 19's build, not a whole
  ``make signoff`` of its commit; runs 22 and 24 are, on run 17's build
  folder, not from a clean checkout.
- How the sign-off command counts nets rerouted was not read; the own
  comparison of wires (new, removed and differing nets) came within 9 nets
  of its count in run 22 and within 7 in trial 23e.
- The patch writer's random values and SAT miter judge combinational
  functions between registers only; the equivalence proofs judge the whole
  patch. A match that the miter does not decide within 20 s is not taken;
  none was undecided in 23e.
- The ``sec_segment`` budget of u_sector3 holds by 4 ps in 23e's flat
  timing. The repair's own figure for it was -0.161 ns after its second and
  last round (less its margin of 0.10 ns and the clock reconvergence
  pessimism); a third round was not tried.
- Why the sign-off's extraction reads up to 1.48 times the ECO session's
  wire capacitance on single nets (median 0.98) was not traced; the ECO
  keeps 0.30 ns of slew in hand on the long nets of its cells for it, by
  its own extraction.
- The ECO's session does not time the clock leaves at tt_025C_1v80, where
  the sign-off judges their slew; by an own extraction with the kit's
  nominal rules the worst flip-flop on a leaf that took a new register read
  145.8 ps in trial 21d, and release 1.2's worst 145.9 ps.
- The copies' mean clock arrivals that the setup repair's budget paths use
  are release 1.2's of run 19, written in ``flow/eco.mk``; run 20's flat
  timing of the ECO read them up to 4 ps later.
- The repair's setup margin of 0.80 ns comes from trials 18f to 18h.
- The bench's mid-traffic check places the switching edge within one of two
  clk edges; a delay of a few clk would pass it.
