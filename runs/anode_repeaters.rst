..
   ===========================================================================
   anode_repeaters.rst : anode repeaters in a taller corridor, whole top
   sign-off
   ===========================================================================

===============================================================
Run 9: Anode repeaters in a taller corridor
===============================================================

Run 8 left the slew on the anode wires open: single met5 wires of 2.4 mm from
one buf_16 read up to 1.48 ns at ss_100C_1v60 (limit 1.0 ns), and three bits
routed off met5 read up to 3.95 ns. Of run 8's four repeater trials, the
closest (8c: station flops and repeaters of a bit in one row) left 7,131
met5 faults, because the via stacks of neighbouring bits stood one row
(2.72 um) apart where two met5 wires need 3.2 um. This run gives each bit two
rows.

1. Changes
==========

- The anode corridor is 700 um tall (y 229.36 to 929.36) in place of 480 um,
  which holds 256 rows, two for each bit, and the met5 straps leave it free
  across the whole die width, margins included.
- After the taps are inserted, bit b's two station flops are fixed in the
  corridor's row 2b, 140 um inside the west and east die edges (moved past any
  tap). The widest stretch between taps in each of the middle channel's
  rows within the corridor is kept free by a placement blockage.
- The global route hook takes those blockages away and puts a buf_16 beside
  each station flop and a buf_16 repeater in the same row of the channel
  between partitions 1 and 2, all fixed, and holds the two halves of each
  bit to met5. Each half is at most about 1.35 mm, and no half carries a
  diode (side-area ratio about 2,100 against 3,700 with the driver's
  diffusion on the same metal).
- The flow is otherwise run 8's, with the hold repair on the routed database.

2. Stages
=========

The stages are given in the following table.

========================  ===========  ==============  =============  =========================
Stage                     Time         Setup WNS (ns)  Hold WNS (ns)  Overflow / DRC
========================  ===========  ==============  =============  =========================
Clock tree and repair     about 30 s   +0.649          +0.150         n/a
Global route and repairs  about 1 min  +0.584          n/a            0 over the real tracks
Detailed route            5 min        n/a             n/a            0 violations
Hold repair (ECO)         5 min        +0.642 (own)    +0.140 (own)   0 violations, 244 nets
========================  ===========  ==============  =============  =========================

Detailed routing took 5 minutes, where run 8's single wires took 27. All 128
bits were built as drive, repeater and receive buffers in line (the clock
tree step joined every bit into one wire first). Before the repair the
hold repair's own extraction read +0.085 ns of hold; it added 242 delay
cells, which it found short of its 0.05 ns margin at one corner or the
other, and left hold at +0.140 ns.

3. Flat timing
==============

Flat timing of both levels (``make flat-timing``) passed in all four
sessions: setup +0.105 ns in ``func`` at ss_100C_1v60 (inside the
partitions, as when the partition is timed alone), +1.797 ns in ``shift``,
hold +0.117 ns at ff_n40C_1v95 in both modes. The figures of each bus are in
the bus plan (Cathode LCT Segment Finder: Bus Plan, section 3).

4. Whole sign-off
=================

The whole run (``signoff run signoff/clct.toml -j 8 --record``, 33 minutes,
drc alone 24) ended as follows:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row clct:electrical: remove the row
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL clct (not signed off): 28 passed; failed: electrical; open: levels

Every slew, load and fanout item passed at all three corners in both modes;
the only failing item was the pending row of the anode slew, which nothing
failed under any more. The row was removed, and the electrical group alone
(``--only electrical``) then passed 19 of 19 items: at ss_100C_1v60 no pin
is over its limit, the worst being an SRAM address pin at 0.486 ns against
the constraints' 1.0 ns. The whole run was not repeated with the row removed.
The main figures are given in the following table.

==============================  =====================  =====================
Figure                          Run 8 (after the ECO)  Run 9
==============================  =====================  =====================
Setup slack, ss                 +0.882 ns              +0.879 ns
Hold slack, ff                  +0.117 ns              +0.134 ns
Clock skew                      0.225 ns               0.291 ns
Port skew                       0.126 ns               0.164 ns
Clock latency                   3.88 ns                3.76 ns
Static IR drop                  0.102%                 0.142%
Power (workload)                137.0 mW               136.1 mW
Placed cells                    26,636                 25,732
Slew over the limit, ss         81 pins                0 pins
Router violations               0                      0
==============================  =====================  =====================

The static drop rose from 0.102% to 0.142%, since the partitions now take
their supply from fewer met5 straps outside the taller corridor; the level
checks put both levels together at 0.149% against 3%. The top's levels check
stays open while the partition's control mutants are open.

The routed top is shown below.

.. image:: ../doc/pictures/clct_routed.png
