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

The buses are listed in the following table. The placed slack is the worst
slack of the bus's end registers after the top's legal placement with ideal
clocks (run 4), where every register group not among the twelve worst had
more than 2.5 ns to spare. The flat slack is the worst slack over the legs of
the bus in mode ``func`` from the flat timing of section 3, as setup at
ss_100C_1v60 and hold at ff_n40C_1v95.

=============  =========  ==================================  ====================================  ============  ==================
Bus            Width      Stations                            Route and layers                      Placed slack  Flat slack
=============  =========  ==================================  ====================================  ============  ==================
Strip bus      961        strip input register, pedestal      north from the south pins on met2     +0.694 ns     +1.838 / +0.142 ns
                          register (top, south band), sector  and met4 into each partition's south
                          input register (partition)          edge; overlap strips sideways on
                                                              met3 in the south band
Segment buses  4 x 26     sector output register, sorter and  north channel on met3 to the sorter   +0.600 ns     +0.779 / +0.300 ns
                          SEC-DED write registers             at the centre; met2 and met4 up into
                                                              SRAM port 0
Trigger link   27         trigger link register               met3 along the north channel to the   > +2.5 ns     +2.477 / +0.237 ns
                                                              east edge
Anode bus      128        station 1 (west margin), station 2  met5 across the partition row in the  +2.463 ns     +3.478 / +0.153 ns
                          (east margin); one buf_16 repeater  corridor free of met5 straps (y
                          per bit between partitions 1 and 2  229.36 to 929.36), one bit to every
                                                              other row
Readout        4 x 32     SRAM read register, event FIFO,     north band on met3 to the east edge   > +2.5 ns     +0.964 / +0.117 ns
                          stream register
Configuration  about 300  pedestal write station (south       north band to the partitions' north   > +2.5 ns     +1.388 / +0.262 ns
                          band), configuration registers      pins; down the west margin to the
                          (north band)                        pedestal station
=============  =========  ==================================  ====================================  ============  ==================

The anode budgets are 5.3 ns from ``anode_in`` to station 1, 12.1 ns between
the stations across about 2.4 mm and 5.3 ns from station 2 to ``anode_out``,
before on-chip variation.

3. Flat timing
==============

The flat timing of 22 Dec on the routed top of run 9 timed the top and its
four partitions as one design. It read the top's final netlist, with the
partition's final netlist as the definition of ``clct_sector``, the top's own
extraction, and the partition's own extraction once for each of
``u_sector0`` to ``u_sector3`` at its instance path. The top's constraints
were read in the mode of each session against the built clock tree, so the
port budgets were counted from the mean clock arrival of the registers of
both levels. Setup was timed at ss_100C_1v60 with the maximum RC extraction
of both levels and hold at ff_n40C_1v95 with the minimum, in one session for
each mode and corner. The SRAMs have a typical view only, so the readout
figures are estimates.

Every loaded net of both levels was annotated. The netlists leave out the
antenna diodes, whose 1,433 pins the extractions still name, so the
capacitance of those pins is missing. The results of the four sessions are
given in the following table.

=======  ============  =====  ==========  =========  =======  ==========  ============
Mode     Corner        Check  Worst (ns)  TNS (ns)   Failing  Into the    Out of the
                                                     ends     partitions  partitions
=======  ============  =====  ==========  =========  =======  ==========  ============
func     ss_100C_1v60  setup  +0.105      0          0        +3.726      +0.779
shift    ss_100C_1v60  setup  +1.797      0          0        +1.797      +20.284
func     ff_n40C_1v95  hold   +0.117      0          0        +0.371      +0.300
shift    ff_n40C_1v95  hold   +0.117      0          0        +0.371      +0.300
=======  ============  =====  ==========  =========  =======  ==========  ============

The worst setup path in ``func`` lies inside the partitions, from
``sums_mask`` to ``a_round`` of fit engine 0, with +0.105 ns as when the
partition is timed alone on the same extraction. In ``shift`` it is the
reset from ``rst_n`` to the partitions' flops. Across the boundary the worst
paths into the partitions are the scan inputs, and out of them the segment
buses into the sorter register.

Hold is closest at the ``rdo_ready`` input, with +0.117 ns. Flat timing on
run 8's layout before its hold repair found 23 hold misses at the strip and
anode input ports (worst -0.085 ns): these paths have only the port buffer
between pin and flop, and their minimum input delay of 0 ns is counted from
the register nearest the mean clock arrival. Flat, that mean takes in the
partitions' registers, which the tree reaches earlier than the top's own, so
the hold slack of the input port paths is about 0.04 ns smaller than in the
top's own timing. The top's hold repair on the routed database keeps 0.05 ns
in hand for that.

The clock arrival at the registers is given in the following table, midway
between early and late as the port budgets take it. It is counted from the
``clk`` port, so it is the insertion delay. The boundary column is the
arrival at the partition's first clock buffer.

==========  =========  ===========================  ===========================  ========
Level       Registers  ss_100C_1v60 (ns)            ff_n40C_1v95 (ns)            Boundary
                       mean, min, max               mean, min, max               (ss, ns)
==========  =========  ===========================  ===========================  ========
top         5,812      3.667, 3.533, 3.845          1.364, 1.314, 1.429
u_sector0   2,458      3.615, 3.576, 3.674          1.355, 1.338, 1.374          1.979
u_sector1   2,458      3.505, 3.465, 3.563          1.314, 1.298, 1.334          1.869
u_sector2   2,458      3.506, 3.466, 3.564          1.314, 1.298, 1.334          1.869
u_sector3   2,458      3.485, 3.446, 3.544          1.308, 1.291, 1.327          1.849
SRAMs       8          3.432, 3.351, 3.530          1.284, 1.251, 1.326
==========  =========  ===========================  ===========================  ========

The mean arrival of both levels together, from which the port budgets were
counted, was 3.579 ns at ss_100C_1v60 and 1.338 ns at ff_n40C_1v95. Between
registers that talk across the boundary, the capture register's clock
arrival less the launch register's was -0.260 to +0.016 ns into the
partitions and -0.080 to +0.192 ns out of them at ss_100C_1v60 (-0.085 to
+0.004 ns and +0.008 to +0.085 ns at ff_n40C_1v95).

The worst slack of each leg of the buses in mode ``func`` is given in the
following table.

=============  ===================================  =========  =========
Bus            Leg                                  Setup      Hold
=============  ===================================  =========  =========
Strip bus      pins to strip input register         +3.852     +0.142
Strip bus      strip input to pedestal register     +1.838     +0.281
Strip bus      pedestal to sector input register    +7.755     +0.414
Segment buses  sector output to sorter and SEC-DED  +0.779     +0.300
Trigger link   sorter to trigger link register      +8.096     +0.237
Trigger link   trigger link register to pins        +2.477     +0.373
Anode bus      pins to station 1                    +3.541     +0.153
Anode bus      station 1 to station 2               +8.786     +0.568
Anode bus      station 2 to pins                    +3.478     +0.245
Readout        SRAM read port to read register      +3.470     +6.472
Readout        stream register to pins              +3.500     +0.411
Readout        ``rdo_ready`` pin                    +0.964     +0.117
Configuration  configuration to partitions          +6.947     +0.476
Configuration  configuration to pedestal station    +5.697     +0.296
Configuration  pedestal station to pedestal words   +1.388     +0.262
=============  ===================================  =========  =========

``make flat-timing`` runs the four sessions of ``scripts/flat_timing.tcl``,
two at a time, and writes a summary of each and a table of all four under
``build/flat``. It fails on a negative slack, a missing file, a partition
copy that is not linked, a cell named in a SPEF that the netlist lacks, any
warning of the SPEF reader other than those on the diode pins, and more than
10 drivers of loaded nets without parasitics. ``make flat-timing-selftest``
runs the func session at ss_100C_1v60 once with the ``clk`` period cut to
10 ns and once without the SPEF of ``u_sector3``, and passes only when both
fail for those reasons. On 21 Dec they failed with -2.370 ns and with 23,149
drivers without parasitics.

Setup at ff_n40C_1v95, hold at ss_100C_1v60 and the typical corner were not
run flat.
