..
   ===========================================================================
   bus_plan.rst : long buses, stations, layers and routes
   ===========================================================================

=========================================
Cathode LCT Segment Finder: Bus Plan
=========================================

1. Design
=========

The long buses of the block carry the strip charges north from the south
edge into the four partitions, the sector segments north to the sorter and
the SRAMs, the trigger link and readout east, and the anode bus west to east
across the partition row. Every bus has its register stations inside the
latency budgets of the specification (Cathode LCT Segment Finder:
Specification, section 4), so no station can be added. The coordinates are
those of the floorplan document (Cathode LCT Segment Finder: Floorplan,
section 7).

2. Buses
========

The buses are listed in the following table. The flat slack of each bus,
from timing across both levels with extracted parasitics, is not measured
yet, because the top is not routed. The placed slack is the worst slack of
the bus's end registers after the top's legal placement with ideal clocks
(run 4), where every register group not among the twelve worst had more than
2.5 ns to spare.

=============  =========  ==================================  ====================================  ============
Bus            Width      Stations                            Route and layers                      Placed slack
=============  =========  ==================================  ====================================  ============
Strip bus      961        strip input register, pedestal      north from the south pins on met2     +0.694 ns
                          register (top, south band), sector  and met4 into each partition's south
                          input register (partition)          edge; overlap strips sideways on
                                                              met3 in the south band
Segment buses  4 x 26     sector output register, sorter and  north channel on met3 to the sorter   +0.600 ns
                          SEC-DED write registers             at the centre; met2 and met4 up into
                                                              SRAM port 0
Trigger link   27         trigger link register               met3 along the north channel to the   > +2.5 ns
                                                              east edge
Anode bus      128        station 1 (west margin), station 2  met5 across the partition row in the  +2.463 ns
                          (east margin)                       corridor between the met5 straps (y
                                                              359.36 to 799.36)
Readout        4 x 32     SRAM read register, event FIFO,     north band on met3 to the east edge   > +2.5 ns
                          stream register
Configuration  about 300  pedestal write station (south       north band to the partitions' north   > +2.5 ns
                          band), configuration registers      pins; down the west margin to the
                          (north band)                        pedestal station
=============  =========  ==================================  ====================================  ============

The anode budgets are 5.3 ns from ``anode_in`` to station 1, 12.1 ns between
the stations across about 2.4 mm and 5.3 ns from station 2 to ``anode_out``,
before on-chip variation.
