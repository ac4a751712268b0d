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

The buses are listed in the following table. The width counts the bits at
the point where the bus is widest. The measured routes, lengths and layers
of each leg are given in section 3.3 and the anode bus in section 4.

=============  ============  ==================================  ====================================  ======================
Bus            Width         Stations                            Route                                 Repeaters
=============  ============  ==================================  ====================================  ======================
Strip bus      961 at the    strip input register, pedestal      north from the south pins into the    repair buffers of the
               pins, 4 x     register (top, south band), sector  south band, then north into each      flow
               301 into the  input register (partition)          partition's south edge; overlap
               partitions                                        strips sideways in the south band
Segment buses  4 x 26        sector output register, sorter and  along the north channel to the        repair buffers of the
                             SEC-DED write registers             sorter at the centre, and up into     flow
                                                                 SRAM port 0
Trigger link   27            trigger link register               along the north channel to the east   repair buffers of the
                                                                 edge                                  flow
Anode bus      128           station 1 (west margin), station 2  met5 across the partition row in the  a buf_16 drive,
                             (east margin)                       anode corridor, one bit to every      repeater and receive
                                                                 other row                             buffer on every bit
Readout        4 x 32, then  SRAM read register, event FIFO,     north band to the east edge           repair buffers of the
               34            stream register                                                           flow
Configuration  4 x 69 and    pedestal write station (south       north band to the partitions' north   repair buffers of the
               the pedestal  band), configuration registers      pins; down the west margin to the     flow
               station       (north band)                        pedestal station
=============  ============  ==================================  ====================================  ======================

Each partition takes 300 strip bits and ``sec_beat``: its own eight strips
and one overlap strip from each neighbour, in the three layers of the beat.
The overlap strips are duplicated by fanout of the pedestal register, so
each of the three boundaries between partitions takes 60 bits to both of its
partitions. In run 9 the repair buffers gave most of these bits a branch of
their own for each partition, and 17, 22 and 26 nets of the three boundaries
still end on both. The outer overlap strips of ``u_sector0`` and
``u_sector3`` are tied to zero charge at the top, so 60 partition pins carry
no timing.

The anode budgets are 5.3 ns from ``anode_in`` to station 1, 12.1 ns between
the stations, whose flops stand 2,680 um apart, and 5.3 ns from station 2 to
``anode_out``, before on-chip variation.

3. Flat timing
==============

3.1 Method
----------

Flat timing times the top and its four partitions as one design. It reads
the top's final netlist, with the partition's final netlist as the definition
of ``clct_sector``, the top's own extraction, and the partition's own
extraction once for each of ``u_sector0`` to ``u_sector3`` at its instance
path. The top's constraints are read in the mode of each session against the
built clock tree, so the port budgets are counted from the mean clock arrival
of the registers of both levels. Each session checks setup and hold at its
corner, with the maximum RC extraction of both levels at ss_100C_1v60 and the
minimum at ff_n40C_1v95. The clock arrival at the registers of both levels is
given in the integration notes (Cathode LCT Segment Finder: Integration
Notes, section 4). The SRAMs have a typical view only, so the readout
figures are estimates.

``make flat-timing`` runs the four sessions of ``scripts/flat_timing.tcl``,
two at a time, in under half a minute on four threads. It writes a summary of
each and a table of all four under ``build/flat``, and the tables of this
section and section 4 with them. It fails on a negative setup or hold slack,
a missing file, a partition copy that is not linked, a cell named in a SPEF
that the netlist lacks, any warning of the SPEF reader other than those on
the antenna diode pins, and more than 10 drivers of loaded nets without
parasitics. ``make flat-timing-selftest`` runs the func session at
ss_100C_1v60 once with the ``clk`` period cut to 10 ns and once without the
SPEF of ``u_sector3``, and passes only when both fail for those reasons. On
run 9 they failed with -2.370 ns of setup slack and with 23,146 drivers
without parasitics.

In run 9 every loaded net of both levels was annotated. The netlists leave
out the antenna diodes, whose 1,433 pins the extractions still name, so the
capacitance of those pins is missing.

3.2 Results
-----------

.. generated by make flat-timing: sessions

The worst slack of each session of flat timing of run 9 is given in the
following table, in ns.

=====  ============  ======  =====  =======  ======  =====  =======
Mode   Corner        Setup   Setup  Setup    Hold    Hold   Hold
                     worst   TNS    failing  worst   TNS    failing
=====  ============  ======  =====  =======  ======  =====  =======
func   ss_100C_1v60  +0.105  0.000  0        +0.462  0.000  0
func   ff_n40C_1v95  +4.619  0.000  0        +0.117  0.000  0
shift  ss_100C_1v60  +1.797  0.000  0        +0.462  0.000  0
shift  ff_n40C_1v95  +8.209  0.000  0        +0.117  0.000  0
=====  ============  ======  =====  =======  ======  =====  =======

.. end of generated table

In run 9 the worst setup path in ``func`` lies inside the partitions, from
``sums_mask`` to ``a_round`` of fit engine 0, with the same slack as when the
partition is timed alone on the same extraction. In ``shift`` it is the
reset from ``rst_n`` to the partitions' flops. Hold is closest at the
``rdo_ready`` input at ff_n40C_1v95, and at the strip inputs at
ss_100C_1v60.

.. generated by make flat-timing: boundary

The worst slack of the paths that cross the partition boundary, and the clock
skew between their launch and capture registers (capture less launch), are
given in the following table for run 9, in ns.

=====  ============  ======  ======  ================  =======  ======  ================
Mode   Corner        Into    Into    Into              Out of   Out of  Out of
                     setup   hold    skew              setup    hold    skew
=====  ============  ======  ======  ================  =======  ======  ================
func   ss_100C_1v60  +3.726  +1.205  -0.260 to +0.016  +0.779   +1.188  -0.080 to +0.192
func   ff_n40C_1v95  +5.979  +0.371  -0.085 to +0.004  +6.002   +0.300  +0.007 to +0.086
shift  ss_100C_1v60  +1.797  +1.205  -0.260 to +0.016  +20.284  +1.188  -0.080 to +0.192
shift  ff_n40C_1v95  +8.209  +0.371  -0.078 to +0.004  +22.517  +0.300  +0.007 to +0.086
=====  ============  ======  ======  ================  =======  ======  ================

.. end of generated table

Across the boundary the worst setup paths into the partitions are the scan
inputs, and out of them the segment buses into the sorter register. The
registers of the partitions are reached up to about 0.26 ns earlier than the
top's own, so the mean arrival from which the top's input budgets are
counted lies earlier flat than in the top's own timing, and the input ports'
hold slack is smaller flat. Run 8 found 23 hold misses at the strip and anode
inputs for that reason before its hold repair, which now keeps 0.05 ns in
hand for it.

3.3 Legs
--------

.. generated by make flat-timing: legs

The worst slack of each leg in both modes, setup and hold at both corners,
from flat timing of run 9, is given in the following table, in ns.

=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Bus            Leg                                  func ss  func ss  func ff  func ff  shift ss  shift ss  shift ff  shift ff
                                                    setup    hold     setup    hold     setup     hold      setup     hold
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Strip bus      pins to strip input register         +3.852   +0.462   +5.652   +0.142   +31.377   +0.462    +33.177   +0.142
Strip bus      strip input to pedestal register     +1.838   +1.095   +9.350   +0.281   +29.363   +1.095    +36.875   +0.281
Strip bus      pedestal to sector input register    +7.755   +1.499   +10.696  +0.414   +35.280   +1.499    +38.221   +0.414
Segment buses  sector output to sorter and SEC-DED  +0.779   +1.188   +8.791   +0.300   +28.304   +1.188    +36.316   +0.300
Trigger link   sorter to trigger link register      +8.096   +0.984   +10.873  +0.237   +35.621   +0.984    +38.398   +0.237
Trigger link   trigger link register to pins        +2.477   +1.239   +4.741   +0.373   +30.002   +1.239    +32.266   +0.373
Anode bus      pins to station 1                    +3.541   +0.506   +4.706   +0.153   +31.066   +0.506    +32.231   +0.153
Anode bus      station 1 to station 2               +8.786   +1.655   +11.014  +0.568   +36.311   +1.655    +38.539   +0.568
Anode bus      station 2 to pins                    +3.478   +1.033   +4.619   +0.245   +31.003   +1.033    +32.144   +0.245
Readout        SRAM read port to read register      +3.470   +6.417   +4.792   +6.472   +17.233   +20.180   +18.554   +20.235
Readout        stream register to pins              +3.500   +1.409   +5.926   +0.411   +31.025   +1.409    +33.451   +0.411
Readout        ``rdo_ready`` pin                    +0.964   +0.488   +5.232   +0.117   +28.489   +0.488    +32.757   +0.117
Configuration  configuration to partitions          +6.947   +1.607   +10.382  +0.476   +34.472   +1.607    +37.907   +0.476
Configuration  configuration to pedestal station    +5.697   +1.145   +9.988   +0.296   +33.222   +1.145    +37.513   +0.296
Configuration  pedestal station to pedestal words   +1.388   +0.993   +8.687   +0.262   +28.913   +0.993    +36.212   +0.262
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========

.. end of generated table

.. generated by make flat-timing: routes

The routes of the worst setup path of each leg in ``func`` at ss_100C_1v60 are
given in the following table, from the top's DEF of run 9. Only the top's nets
are counted, so the wire inside a partition is left out.

=============  ===================================  ========  ======  ========  ================================================
Bus            Leg                                  Top nets  Length  Longest   Layers (5% or more)
                                                              (um)    net (um)
=============  ===================================  ========  ======  ========  ================================================
Strip bus      pins to strip input register         6         1352    527       met3 44%, met1 32%, met2 16%, met4 8%
Strip bus      strip input to pedestal register     13        184     82        met2 47%, met1 32%, met4 21%
Strip bus      pedestal to sector input register    7         1131    327       met1 57%, met3 37%, met2 7%
Segment buses  sector output to sorter and SEC-DED  29        1559    614       met3 61%, met2 20%, met1 18%
Trigger link   sorter to trigger link register      5         792     252       met3 35%, met1 33%, met2 31%
Trigger link   trigger link register to pins        6         1315    552       met1 64%, met3 22%, met2 14%
Anode bus      pins to station 1                    2         140     90        met1 63%, met3 35%
Anode bus      station 1 to station 2               4         3795    1933      met5 86%, met4 10%
Anode bus      station 2 to pins                    3         185     106       met1 87%, met2 12%
Readout        SRAM read port to read register      7         946     304       met1 73%, met3 24%
Readout        stream register to pins              7         1086    291       met1 67%, met2 17%, met3 17%
Readout        ``rdo_ready`` pin                    15        2096    894       met3 67%, met4 22%, met2 8%
Configuration  configuration to partitions          9         1471    507       met3 49%, met1 41%, met2 8%
Configuration  configuration to pedestal station    13        1983    678       met2 50%, met1 22%, met3 20%, met4 9%
Configuration  pedestal station to pedestal words   20        5854    1891      met5 32%, met1 22%, met4 16%, met2 16%, met3 15%
=============  ===================================  ========  ======  ========  ================================================

.. end of generated table

4. Anode bus
============

The anode trigger block's 128-bit wire-group bus crosses the block from west
to east in exactly three clocks, counted from its launch flop in the anode
trigger block to the serializer's capture flop. The launch flop drives
``anode_in`` in cycle 0, station 1 (``u_anode_station1``) captures the bus at
the first edge, station 2 (``u_anode_station2``) at the second, and the
serializer's capture flop takes ``anode_out`` at the third. The testbench
measures the three clocks from launch to capture on every bit, and every
run of the sign-off bench of run 9 measured 3 clocks, fewest and most.
Neither station has a reset.

The outside paths have 6.8 ns at both edges. ``anode_in`` has an input delay
of 6.8 ns (0 ns for hold) and ``anode_out`` an output delay of 6.8 ns (0 ns
for hold), both counted from the mean clock arrival at the top's registers.
That leaves 5.3 ns inside the block at each edge, and the whole period
between the stations.

The bus runs in the anode corridor, 700 um tall and centred on the partition
row (y 229.36 to 929.36 in run 9), which the met5 supply straps leave free
across the whole die width. Bit b has the corridor's rows 2b and 2b + 1. Its
two station flops are fixed in row 2b, 140 um inside the west and east die
edges, each with a buf_16 beside it (``anode_drive_b`` after station 1,
``anode_receive_b`` before station 2), and a buf_16 repeater
(``anode_repeat_b``) stands in the same row of the channel between
partitions 1 and 2. The two halves of each bit, ``anode_west_b`` and
``anode_east_b``, are held to met5. The slew limit is 1.0 ns.

.. generated by make flat-timing: anode

The worst net capacitance of each stretch of the anode bus, from the top's
SPEF with its coupling capacitance, and the worst slew at the inputs that end
the stretch are given in the following table for run 9, with the routed length
of the longest net from the top's DEF and the mean over the stretch's nets.
The slow corner reads the maximum RC extraction and the fast one the minimum.
Of the 256 met5 nets, 35 are more than 20% longer than their median of 1347
um.

===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
Stretch                      Nets  Capacitance  Capacitance  Slew ss  Slew ff  Mean net  Longest   Main layer
                                   ss (pF)      ff (pF)      (ns)     (ns)     (um)      net (um)
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
pins to station 1            256   0.018        0.015        0.259    0.114    70        139       met3 81%
station 1 to drive buffer    128   0.006        0.005        0.327    0.152    6         47        met2 68%
drive buffer to repeater     128   0.486        0.371        0.774    0.323    1410      2359      met5 96%
repeater to receive buffer   128   0.457        0.352        0.720    0.302    1437      2226      met5 96%
receive buffer to station 2  128   0.001        0.001        0.050    0.025    3         3         met1 100%
station 2 to pins            256   0.013        0.011        n/a      n/a      23        88        met1 82%
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========

.. end of generated table

Most bits run straight along their row. The long halves of the table are
bits that the router took out of their row: in run 9 ``anode_west_74``
leaves the corridor and runs on met5 above the north edge of the partition
row before it comes back down. Those bits set the worst capacitance and slew
of the table, which still meet the limit, and the legs of the bus in section
3.3 keep their slack.
