..
   ===========================================================================
   top_signoff.rst : top routed again, hold repaired on the routed database,
   whole sign-off of both levels
   ===========================================================================

================================================================================
Run 8: Top back end with a repeater on the anode bus and a whole sign-off
================================================================================

This run took the changes that the partial sign-off of run 7 called for into
the top's flow, tried a repeater on every anode bit, and ran the whole
sign-off of both levels. The partition was not rebuilt: its sign-off was
run again, whole, on the GDS that the top merges, with its own bench added
(``build/signoff/clct_sector``).

1. Changes carried into the flow
================================

- Partition inputs whose nets span more than 300 um reach each partition pin
  through a buf_4 of their own, the others have a diode as before. Run 7's antenna fault on
  ``u_sector0/sec_threshold[1]`` is gone: sign-off's antenna check passes.
- After the flow's hold repair and the antenna repair, the top's global route
  hook repairs slew and load again. In run 7, eight ``anode_out`` ports read
  1.21 ns behind hold delay cells and an antenna buffer's input 1.24 ns; in
  run 8 no pin off the anode wires is over the slew limit.
- In the flow's own mode ``scan_en`` and ``test_mode`` have an input delay
  against each clock, and the checks across the two clocks through them are
  cut. Run 7's repairs chased -9.5 ns on their paths to pclk flops; the clock
  tree step of run 8 ends at +0.963 ns with no such path.
- The first version of the partition input rule counted a net's span from
  the partitions' outlines, so all 1,448 partition input nets counted as long
  and got four diodes at each pin (5,792 in all), and global routing
  overflowed (49,887 tracks at its first pass); that run was stopped. The
  span is now taken from the pins: in the signed-off layout 248 inputs have a
  buffer and 1,200 a diode.

2. Anode repeater trials
========================

Run 7's anode wires are single met5 wires of about 2.4 mm, each driven by one
buf_16, and sign-off read up to 1.42 ns of slew on them at ss_100C_1v60
against the limit of 1.0 ns. Four layouts with a buf_16 repeater on each bit
in the channel between partitions 1 and 2 were tried. None closed, and the
run went back to single wires. The trials are given in the following table.

=====  ==========================================  ============  ==================================
Trial  Repeater layout                             Route gate    Result
=====  ==========================================  ============  ==================================
8a     at the mean height of the bit's two         +1.026 ns     detailed placement moved 114 of
       station flops, four diodes on each half,                  126 repeaters out of the corridor
       left to detailed placement                                (up to 450 um); 5,782 faults left
                                                                 by detailed routing, on the
                                                                 anode nets
8b     spread one to a row over the corridor in    +0.313 ns     7,531 faults left, nearly all
       the order of the mean heights, set on the                 met5 shorts between anode nets
       sites by the hook and fixed, no diodes                    where they cross to reach rows out
                                                                 of their order
8c     station flops fixed in the row of their     +0.586 ns     7,131 faults left, all but 200 on
       pins' met5 track, each repeater in the                    met5 between anode nets: the via
       same row, the rows kept free by blockages                 stacks of neighbouring bits stand
       between the taps; nets held to met5                       2.72 um apart (one row), where two
                                                                 met5 wires need 3.2 um
8d     as 8c, nets held to met4 and met5           n/a           global route failed (GRT-0116),
                                                                 the channels' met4 crowded up to
                                                                 200% by the bits' vertical runs
=====  ==========================================  ============  ==================================

A repeater therefore needs the bits spread over twice the corridor's height
(rows 5.44 um apart) or a second routing layer over the partitions; neither
is possible in the present floorplan. The slew on the anode wires stays open
(signoff/pending, clct:electrical). Run 9 took the first way: a taller
corridor with two rows for each bit closed it.

3. Stages
=========

The layout that was signed off has the single anode wires of run 7 (all 128
bits, where run 7 had 126), the buffered partition inputs and the last slew
repair. The stages are given in the following table.

========================  ===========  ==============  =============  =========================
Stage                     Time         Setup WNS (ns)  Hold WNS (ns)  Overflow / DRC
========================  ===========  ==============  =============  =========================
Synthesis                 1 min        +0.05 (est.)    n/a            14,536 cells
Clock tree and repair     28 s         +0.963          +0.150         n/a
Global route and repairs  32 s         +0.996          n/a            0 over the real tracks
Detailed route            27 min       n/a             n/a            0 violations
Sign-off, extracted       37 min       +0.882          -0.050 (ff)    0 router violations
Hold repair (ECO)         4 min        +0.617 (own)    +0.146 (own)   0 violations, 35 nets
Sign-off after the ECO    41 min       +0.882          +0.117 (ff)    0 router violations
========================  ===========  ==============  =============  =========================

The ECO's figures come from its own extraction with the kit's maximum and
minimum rules; before the repair that extraction read the same hold slack as
sign-off (-0.050 ns), and a setup slack 0.26 ns below sign-off's.

4. Whole sign-off before the hold repair
========================================

The whole run (``signoff run signoff/clct.toml -j 8``) ended with these
lines:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row clct:antenna: remove the row
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 81 pins over; worst anode_receive_18/A 3.951 ns (at most 1)
   FAIL  slack        41 of 45 items passed
         fail hold/func/ff_n40C_1v95: -0.050494 ns (at least 0), strip_charge[406] to
              u_strip_input/input_charge[406]$_DFF_PN0_/D; 8 of 13648 endpoints miss, by 0.2792 ns in all
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  levels       0 of 1 items passed
         fail clct_sector: build/signoff/clct_sector/report.json says OPEN [open: listed at the block's level]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for clct: run once with --record, and commit it
   SIGNOFF FAIL clct (not signed off): 25 passed; failed: structure, antenna, slack, record; open: electrical, levels

The diagnoses and fixes:

- structure: the APB byte offset ``paddr[1:0]`` is ignored by design
  (Cathode LCT Segment Finder: Interface, section 3); it is now listed under
  ``[[allow]]`` with that reason.
- antenna: the fault of run 7 is gone; its pending row was removed.
- electrical: of the 81 pins, six are on three bits (18, 24 and 39) that
  detailed routing took off met5 round the partition row on met1 to met4
  (3.8 mm, 3.5 to 3.95 ns); the rest are single met5 wires at 1.02 to
  1.48 ns, as in run 7. The pending row gives the figures.
- slack: eight strip inputs miss hold at ff_n40C_1v95 by up to 0.050 ns. The
  port budgets refer to the mean clock arrival, and the finished tree clocks
  their capture flops up to 0.18 ns after it; the hold repair at global route
  had timed them on estimated wires. A hold repair on the routed database
  (``flow/common/hold_eco.tcl``, the top's ``eco`` stage between detailed
  routing and the final report) added 30 delay cells, repaired the slew and
  load of 9 nets after them, and routed 35 nets again.
- levels: the partition's own sign-off is OPEN on its control mutants, so the
  top is open there too.
- record: the run after the ECO was made with ``--record``.

5. Whole sign-off after the hold repair
=======================================

The first round of the hold repair left four of its delay cells at up to
1.65 ns of slew and one over its load limit (run stopped after the
electrical group), so the stage repairs slew and load after hold. The whole
run on the result (``signoff run signoff/clct.toml -j 8 --record``, 41
minutes, drc alone 34) ended as follows:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 81 pins over; worst anode_receive_18/A 3.951 ns (at most 1)
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN clct (not signed off): 28 passed; open: electrical, levels

The main figures of both levels' whole runs are given in the following table.

==============================  =====================  ======================
Figure                          Top (after the ECO)    Partition
==============================  =====================  ======================
Setup slack, ss                 +0.882 ns              +0.289 ns
Hold slack, ff                  +0.117 ns              +0.133 ns
Clock skew                      0.225 ns               0.112 ns
Port skew                       0.126 ns               n/a
Clock latency                   3.88 ns                n/a
Static IR drop                  0.102%                 0.007%
Power (workload)                137.0 mW               17.0 mW
Utilization                     71.6% (macros in)      45.1%
Placed cells                    26,636                 20,575
Cells of all levels             90,405                 n/a
Router violations               0                      0
Sign-off verdict                OPEN: electrical,      OPEN: mutants (control
                                levels                 12 of 20, bar 14)
==============================  =====================  ======================

The partition's whole run (``build/signoff/clct_sector``, with its own bench
as an extra bench) passed 27 checks, drc and lvs among them, on the GDS that
the top merges; only its control mutants are open (signoff/pending,
clct_sector:mutants:control). Its figures did not move from run 6, so they
were not recorded again.

The routed top is shown below (``make pictures-routed``).

.. image:: ../doc/pictures/clct_routed.png
