..
   ===========================================================================
   top_backend.rst : top routed, partial sign-off
   ===========================================================================

==============================================
Run 7: Top back end and a partial sign-off
==============================================

The top was taken from legal placement through clock tree, global route,
antenna repair, detailed route on met1 to met5, fill and a GDS merged with
the routed partition and the SRAMs, on the partition's routed hand-off views.
Three global-route trials decided two floorplan changes:

- With the north channel at 85 um, about 500 nets (segment buses,
  configuration to the partitions' north pins and SRAM port 0) crossed its
  stretch above one partition on under 490 tracks. The channel is now at least
  150 um, which moves the SRAM row to y 1,171.26 to 1,587.80 (top edge 230 x
  6.9 + 0.8 um).
- With an anode corridor of exactly 128 met5 tracks (440 um), the router found
  room for about 116 bits, and the rest detoured over the north channel on met1
  to met3 at up to 1.6 ns of slew. The corridor is now 480 um.

Each anode bit is one met5 wire between a buf_16 at each end, held to met5,
with four diodes at the receiving end. Placement repeaters on the bus were
removed before the tree, so the repairs do not break the wires up. The stages
are given in the following table.

===========================  ===========  ==============  =============  ==========================
Stage                        Time         Setup WNS (ns)  Hold WNS (ns)  Overflow / DRC
===========================  ===========  ==============  =============  ==========================
Synthesis to legal place     1.5 min      +0.259          n/a            n/a
Clock tree and repair        23 s         +0.986          +0.150         n/a
Global route                 30 s         +1.200          +0.148         0 over the real tracks
Detailed route               24 min       n/a             n/a            0 violations
Sign-off, extracted          n/a          +1.201          +0.075 (ff)    0 router violations
===========================  ===========  ==============  =============  ==========================

The whole sign-off could not start in time, so the layout groups and timing
were run alone (slack, electrical, clocks, placement, routing, antenna, grid,
macros, power and ir). The report ended as follows:

.. code-block:: text

   PASS   placement    4 of 4 items passed
   PASS   macros       11 of 11 items passed
   PASS   grid         7 of 7 items passed
   PASS   routing      6 of 6 items passed
   FAIL   antenna      0 of 1 items passed
          nets 1 nets break an antenna rule: net11248 on met3 at
          u_sector0/sec_threshold[1] (ratio 3068.87, at most 2947.76)
   PASS   power        4 of 4 items passed
   PASS   ir           2 of 2 items passed
   PASS   slack        45 of 45 items passed
   PASS   clocks       16 of 16 items passed
   FAIL   electrical   17 of 19 items passed
          slew/func/ss_100C_1v60 95 pins over; worst anode_receive_14/A
          1.417 ns (at most 1)

The main figures are given in the following table.

==============================  ======================
Figure                          Value
==============================  ======================
Setup slack, ss                 +1.201 ns
Hold slack, ff                  +0.075 ns
Clock skew                      0.332 ns
Port skew                       0.190 ns
Clock slew (typical)            130 ps
Static IR drop                  0.10% (limit 2.0%)
Power (workload)                136.7 mW
Utilization                     71.6% (macros included)
Placed cells                    26,208
==============================  ======================

The antenna fault is on a threshold bit that is shared by sectors 0 and 1 and
runs about 600 um on met3 from a buf_12 in the north channel; the partition's
abstract gives the gate area of one flop, so the router's own check passes
it. The slew faults are on the anode wires, whose extracted load reaches
0.88 pF because 126 wires are packed track by track on met5, and on eight
``anode_out`` ports behind weak hold buffers. A repeater at each bit's own
height in the middle channel, or wider spacing, is the fix to try next. In the
flow's own mode the repair saw -9.5 ns on paths from ``scan_en`` and
``test_mode`` to pclk flops, which are timed against clk there; the
constraints need a pclk reference or a flow-only exception for them.

A scratch flat timing of both netlists with the top's and each partition's
SPEF (not a project script yet) put registers that talk across the boundary
within about 140 ps of the mean clock arrival at ss and 125 ps at ff, and flat
hold at +0.108 ns at ff.

Not run: drc, lvs, levels, the function and logic checks on the top's final
netlist, and the top's crossing check. The partition GDS that the top merged
differs from the one the sector's sign-off judged, so levels and the decks
are expected to need a fresh sector run. The routed top is shown below.

.. image:: ../doc/pictures/clct_routed.png
