..
   ===========================================================================
   sector_backend.rst : sector routed and signed off but for mutants
   ===========================================================================

==================================================
Run 6: Sector back end and first whole sign-off
==================================================

The sector partition was taken from legal placement through clock tree,
global route, antenna repair, detailed route on met1 to met4, fill cells, GDS
and its hand-off views, and the sign-off command was run on it in full (both
modes, three corners). The stages are given in the following table.

===========================  ==============  ===============  ============  =========
Stage                        Setup WNS (ns)  Hold WNS (ns)    Overflow      DRC
===========================  ==============  ===============  ============  =========
Legal placement (ideal)      +0.260          +0.044           n/a           n/a
Clock tree, after repair     +0.557          +0.150           n/a           n/a
Global route, after repair   +0.265          +0.146           see below     n/a
Detailed route               n/a             n/a              n/a           0
Sign-off, extracted          +0.289          +0.133 (ff)      n/a           0
===========================  ==============  ===============  ============  =========

The tree has 195 buffers, 45 ps of skew in the flow and 112 ps at sign-off,
and 1.74 ns of latency at the slow corner. Repair added 233 hold buffers after
the tree and 64 after global route. Antenna repair mended 56 nets after
global route and 110 after detailed route, and none are left.

Global route ends 1,318 tracks over the reduced capacity on 995 edges, with
no edge short of real tracks. The crowding is horizontal, over the peak
finders next to the strip pins and over the enumerator, where the cell density
is only 44 to 54%, so it comes from the wiring of those units and not from the
placement. Detailed routing closed it in five passes (1,151 violations after
the first, 0 after the fifth), so the gate before detailed routing checks the
slack alone. This is the first item to look at if the sector grows.

The sign-off report ended as follows (the record check had no row yet):

.. code-block:: text

   PASS   bench        15 of 15 items passed
   PASS   coverage     3 of 3 items passed
   FAIL   mutants      1 of 2 items passed
          all: 90 % (at least 85), 27 of 30 caught
          control: 40 % (at least 70), 8 of 20 caught
   PASS   gatesim      24 of 24 items passed
   PASS   equiv        5 of 5 items passed
   PASS   rtl          6 of 6 items passed
   PASS   crossings    5 of 5 items passed
   PASS   routing      6 of 6 items passed
   PASS   antenna      1 of 1 items passed
   PASS   ir           2 of 2 items passed
   PASS   drc          3 of 3 items passed
   PASS   lvs          9 of 9 items passed
   PASS   slack        39 of 39 items passed
   PASS   clocks       10 of 10 items passed
   PASS   electrical   13 of 13 items passed
   ERROR  record       0 of 1 items passed
   FAIL

The main figures are given in the following table.

==============================  =================
Figure                          Value
==============================  =================
Setup slack, func, ss           +0.289 ns
Setup slack, shift, ss          +1.471 ns
Hold slack, ff                  +0.133 ns
Clock skew / slew (typical)     0.112 ns / 126 ps
Port skew                       0.050 ns
Power (workload)                17.0 mW
Static IR drop                  0.007% (limit 1.0%)
Utilization                     45.1%
Cells placed / logic            20,575 / 18,971
Wire length                     882 mm
==============================  =================

The control mutants that survive are the valid bits of the enumerator's
issue and the partition's valid register, stuck at 1 or never reset, and the
reset synchronizer's test-mode select. The bench does not see them, because
an issued combination that is not a candidate never wins the selection and the
simulator starts its registers at 0. The routed sector is shown below.

.. image:: ../doc/pictures/clct_sector_routed.png

Not run: metal density fill (fill cells are placed; density is not checked by
the DRC of this run), the top level on these views.
