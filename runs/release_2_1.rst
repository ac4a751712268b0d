..
   ===========================================================================
   release_2_1.rst : readout accept count and timing views of both modes
   ===========================================================================

==============================================================================
Run 26: release 2.1, make signoff of commit a91edc5
==============================================================================

Release 2.1 mends two faults of release 2.0. The readout lost the events of
accepts beyond 1023 pending, and the hand-off views of both levels were
written in func alone, so the top's shift-mode sign-off read partition
views without the shift reset arcs. The new layout of both levels was first
built and signed off in a working checkout (trial 26a), then by ``make
signoff`` from a clean checkout (trial 26b). Run 26 is ``make signoff`` of
commit ``a91edc5`` from a clean checkout.

1. Readout pending count
========================

With ``rdo_ready`` low for 1,100 accepts, one per BX, the second burst of
the bench run ``l1a_burst`` failed on the RTL of release 2.0:

.. code-block:: text

   ERROR at 263007000, cycle 21081: 276 readout words never arrived
   ERROR at 263131000, cycle 21091: 4124 words for 1100 accepts

The pending count was 10 bits wide and held at 1023, so a deferred accept
was neither placed nor counted while it stood there. The stream's event
field also counted the events sent, not the accepts. The count is now 16
bits wide with no hold, and a 2-bit accept number travels with each event
into its FIFO entry: a data event takes the number of its own accept, a
pending event that of the oldest pending accept. All 16 bench runs pass.
The top's mutants stay at 26 of 30 and 20 of 20 control. ``make
top-power-proof``, whose revision 2 copy now takes the current readout
(the gating did not change it), proved the gated top in 1,899 s.

2. Timing views by mode
=======================

Each level now writes a functional and a shift view at every corner, each
in a session of its own. The top's shift mode has two corners of its own
in its sign-off configuration, which read the partition's shift views, and
the top's layout reads partition views written in the flow mode, whose
scan controls are free. The arcs of the routed partition's views at
ss_100C_1v60 are given in the following table (setup values at the
smallest slew and load).

=================  ====================  ====================  ====================
Pin                func                  shift                 flow
=================  ====================  ====================  ====================
``rst_n``          setup -1.925 ns       setup -0.320 ns       setup -0.319 ns
``sec_scan_in``    setup -0.560, hold    the same              the same
                   +0.922 ns
``sec_test_mode``  none                  none                  setup and hold
=================  ====================  ====================  ====================

In func ``rst_n`` reaches only the synchronizer's flops, and in shift the
bypass carries it to every flop. The functional view already held the scan
inputs' arcs, since case analysis on ``sec_scan_en`` leaves the scan flops'
own checks on ``SCD`` in place.

3. Trials 26a and 26b: the top's setup repair
===============================================

The first build of both levels (trial 26a, the tree of commit ``70da8c9``)
gave SIGNOFF PASS at the partition, and at the top 30 checks passed with
setup +0.027 ns in func at ss_100C_1v60. The worst path runs from
``u_sector0``'s segment to the sorter's ``duplicate_held[0]`` through the
DUP_WINDOW compare, eight full adders in a ripple. Flat timing read
-0.093 ns on the same path, since the partition's view does not carry the
partition's own clock skew, and the top's routed repair read -0.090 ns in
its own session. The routed repair was given a setup pass to 0.10 ns ahead
of hold (commit ``632dac8``): 36 nets changed, the top's sign-off read
+0.166 ns, and flat timing +0.106 ns in func and +2.639 ns in shift.

Trial 26b, ``make signoff`` of commit ``703ac2b`` from a clean checkout,
built the same layouts (the DEFs of both levels equal those of trial 26a)
and passed both sign-offs, but the partition budgets failed. The top's side
of the segment paths into the sorter took more than the 10.2 ns that the
partition's output budget leaves it:

.. code-block:: text

   MISS PIN func_ss_100C_1v60 setup u_sector0/sec_segment[15]: required 1.709 ns against 1.905 ns, -0.196 ns (configuration budget)
   MISS PIN func_ss_100C_1v60 setup u_sector2/sec_segment[15]: required 1.884 ns against 1.905 ns, -0.021 ns (configuration budget)
   MISS PIN func_ss_100C_1v60 setup u_sector3/sec_segment[15]: required 1.713 ns against 1.905 ns, -0.192 ns (configuration budget)

The repair's margin was raised to 0.40 ns, to cover that miss, the 0.12 ns
by which its session reads these paths below sign-off, and 0.10 ns of
budget margin. With the scan controls free, as the flow mode leaves them,
the repair put 532 buffers on scan enable paths, which only the 40 ns shift
clock times, and the first detailed route after it left 57 faults; that try
was stopped. The setup pass now holds ``scan_en`` and ``test_mode`` at 0, as
func does, and frees them again for hold. It resized 38 cells, changed 129
nets and left +0.304 ns in its session. The budgets then missed on one pin
by 0.005 ns (commit ``a91edc5``).

4. Run 26
=========

Commit ``a91edc5`` was cloned into an empty folder with ``build/`` linked to
an empty folder, and ``make signoff`` was run (65 minutes). Both levels gave
SIGNOFF PASS, the partition with 28 checks and the top with 30:

.. code-block:: text

   PASS  sector_signoff (636 s)
         SIGNOFF PASS clct_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  top_signoff (1693 s)
         SIGNOFF PASS clct: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN  clock_skew (1 s), listed in signoff/pending
   OPEN  budgets (23 s), listed in signoff/pending
   3 open, listed in signoff/pending
   14 passed, 0 failed

The top's timing from its sign-off report, by mode and corner, is given in
the following table. The shift corners read the partition's shift views.

=========================  ==========  ==========  ==========  ==========
Corner                     Setup func  Hold func   Setup shift Hold shift
=========================  ==========  ==========  ==========  ==========
ss_100C_1v60               +0.502      +0.480      +2.338      +0.515
tt_025C_1v80               +3.875      +0.226      n/a         n/a
ff_n40C_1v95               +4.388      +0.103      +8.502      +0.103
=========================  ==========  ==========  ==========  ==========

The figures of run 26 against run 25 are given in the following table. The
partition's layout is the one of run 25 (the same slacks, power and cells).

=====================================  ===================  ===================
Figure                                 Run 25               Run 26
=====================================  ===================  ===================
Top setup func / shift (ns)            +0.237 / +0.036      +0.502 / +2.338
Top hold (ns)                          +0.110               +0.103
Flat setup func / shift (ns)           +0.106 / -0.328      +0.106 / +2.639
Flat hold at ff_n40C_1v95 (ns)         +0.131               +0.087
Segment budget, worst copy (ns)        +0.675               -0.005 (u_sector3)
Top power (mW)                         143.89               142.98
Top cells, synthesized / placed        14,580 / 27,186      14,767 / 27,862
Clock insertion, mean (ns)             4.812                4.407
Port-register / partition pin spread   0.406 / 0.090 ns     0.316 / 0.314 ns
Partition global route, edges over     2                    1
=====================================  ===================  ===================

Flat timing's worst setup path in func now lies inside the partitions
(``layer[1].u_gatti1`` to ``u_enumerator/seed_road[61]``, +0.106 ns in
every copy). The own steps' equivalence, scan, four-state reset, mutant
proofs, power proofs, hold cells, flat timing and level checks passed, the
top's equivalence proof on its final netlist among them.

The partition's release run (trial 26b, on the same partition layout)
failed on its control mutants alone, as in run 25:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 462 s
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL clct_sector (not signed off): 28 passed; failed: mutants

The top's release run on run 26's build passed, with its levels check on
the partition's normal sign-off report:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS clct: 31 passed; not applicable: frozen, rebuilt, faults

5. Not run or not met
=====================

- The top's clock tree: port registers 0.316 ns and partition pins
  0.314 ns against 300 ps, insertion 4.41 ns against about 3.5 ns. The
  cause was not traced.
- The segment budget of ``u_sector3``'s ``sec_segment[15]``, 0.005 ns short.
- The partition's global route, one edge over by one track.
- The release bars of both levels (the partition's control mutants, and the
  top's levels after it).
- The routed repair's hold-cell report counts the 38 cells that the setup
  pass resized among its 47 resized cells.
- The bus plan's and integration notes' generated tables were written again
  from run 26; the anode halves' wire lengths were not measured again.
