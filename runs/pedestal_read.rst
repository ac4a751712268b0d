..
   ===========================================================================
   pedestal_read.rst : pedestal read back split into two clocks
   ===========================================================================

=======================================
Run 4: Pedestal read back in two clocks
=======================================

The pedestal read back missed setup at the top's global placement in runs 2
and 3 (-2.98 and -2.168 ns), because one 192-way selection spans the whole
south band. The read back now selects within each sector slice in one clock
and across the four slices in the next, and the configuration unit answers
one clock later. An APB read takes one more ``clk`` cycle, which no port
budget sees. The bench passed unchanged.

==================================  ===================  ===================
Figure (top)                        Run 3                Run 4
==================================  ===================  ===================
Synthesized cells                   15,001               14,688
Registers                           5,858                5,899
Pedestal read back, global place    -2.168 ns            not among the worst
WNS / TNS after global placement    -2.168 / -7.063      -5.358 / -65.90
WNS / TNS after legal placement     +0.692 / 0           +0.600 / 0
==================================  ===================  ===================

The worst path at global placement moved to the L1 offset register into the
readout's read enable (-5.358 ns) and the error injection registers, which
are long unbuffered nets from the configuration unit in the north band. Port
buffering and repair in the legal placement stage meet them, and the worst
group after legal placement is the sorter (``u_sorter/second``, +0.600 ns).
Global placement alone is therefore not a fair measure of the top, and the
legal placement is taken as its placed timing.
