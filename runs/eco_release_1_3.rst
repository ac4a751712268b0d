..
   ===========================================================================
   eco_release_1_3.rst : the functional ECO of revision 2 on release 1.2
   ===========================================================================

==============================================================================
Runs 18 and 19: functional ECO of revision 2, release 1.3
==============================================================================

Revision 2 makes the sorter's boundary-duplicate window a configuration
register, DUP_WINDOW (Cathode LCT Segment Finder: Specification, section
6.2). It is made as a functional ECO on release 1.2's routed top (run 16,
commit ``96cf593``), after its hold repair, with the partitions, SRAMs,
anode bus wires and clock tree cells left as they are. Release 1.2 has no
spare cells, so the ECO adds cells on every layer. Run 18 holds the trials of
the ECO stage (``flow/common/function_eco.tcl``), run 19 the whole ``make
signoff`` that rebuilds release 1.2, applies the ECO and signs it off.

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

2. Goals
========

The goals of ``signoff/clct_eco.toml`` were written before the first routed
run, from its patch (878 cone cells and 13 registers): at most 1,000 cells
added (the patch with 100 for diodes and repair), at most 1,093 removed (the
cells of the old cones in the routed database), none moved or resized, at
most 1,600 nets rerouted (the 905 new nets and those that gain or lose a pin).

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


5. Not checked
==============

- Run 20 is the ECO's build and sign-off on run 19's build, not a whole
  ``make signoff`` of its commit.
- The clock leaves' slew and the one repair buffer's net were not mended.
- The ECO session's own slew and load read within the margins where the
  sign-off read 1.526 ns; the difference was not traced.
- The repair's setup margin of 0.80 ns comes from trials 18f to 18h.
- The bench's mid-traffic check places the switching edge within one of two
  clk edges; a delay of a few clk would pass it.
