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
still ended on both; these nets were not counted again on run 12. The outer overlap strips of ``u_sector0`` and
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
run 14 they failed with -2.413 ns of setup slack and with 23,660 drivers
without parasitics.

In run 14 every loaded net of both levels was annotated within the limit of
10 drivers. The netlists leave out the antenna diodes, whose pins the
extractions still name, so the capacitance of those pins is missing.

3.2 Results
-----------

.. generated by make flat-timing: sessions

The worst slack of each session of flat timing of run 27 is given in the
following table, in ns.

=====  ============  ======  =====  =======  ======  =====  =======
Mode   Corner        Setup   Setup  Setup    Hold    Hold   Hold
                     worst   TNS    failing  worst   TNS    failing
=====  ============  ======  =====  =======  ======  =====  =======
func   ss_100C_1v60  +0.106  0.000  0        +0.335  0.000  0
func   ff_n40C_1v95  +4.573  0.000  0        +0.058  0.000  0
shift  ss_100C_1v60  +2.221  0.000  0        +0.335  0.000  0
shift  ff_n40C_1v95  +8.475  0.000  0        +0.058  0.000  0
=====  ============  ======  =====  =======  ======  =====  =======

.. end of generated table

In run 14 the worst setup path in ``func`` lies inside every partition, from
``clusters`` of layer 0's cluster select to ``ratio_remainder`` of its
Gatti unit (+0.062 ns), which the partition's own sign-off times at +0.400
ns with its clock ideal at its pin. In ``shift`` it is the reset from
``rst_n`` through the partitions' bypass to their flops (+0.284 ns against
the 12 ns bound). Hold is closest at ff_n40C_1v95 (+0.112 ns).

.. generated by make flat-timing: boundary

The worst slack of the paths that cross the partition boundary, and the clock
skew between their launch and capture registers (capture less launch), are
given in the following table for run 27, in ns.

=====  ============  ======  ======  ================  =======  ======  ================
Mode   Corner        Into    Into    Into              Out of   Out of  Out of
                     setup   hold    skew              setup    hold    skew
=====  ============  ======  ======  ================  =======  ======  ================
func   ss_100C_1v60  +3.215  +1.300  -0.464 to -0.197  +0.515   +1.101  +0.238 to +0.329
func   ff_n40C_1v95  +5.856  +0.403  -0.192 to -0.070  +6.103   +0.260  +0.104 to +0.134
shift  ss_100C_1v60  +2.848  +1.300  -0.464 to -0.197  +20.591  +1.101  +0.238 to +0.329
shift  ff_n40C_1v95  +8.706  +0.403  -0.192 to -0.070  +22.618  +0.260  +0.104 to +0.134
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
from flat timing of run 27, is given in the following table, in ns.

=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Bus            Leg                                  func ss  func ss  func ff  func ff  shift ss  shift ss  shift ff  shift ff
                                                    setup    hold     setup    hold     setup     hold      setup     hold
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Strip bus      pins to strip input register         +3.416   +0.335   +5.556   +0.058   +30.941   +0.335    +33.081   +0.058
Strip bus      strip input to pedestal register     +1.292   +1.117   +9.064   +0.304   +28.817   +1.117    +36.589   +0.304
Strip bus      pedestal to sector input register    +6.619   +1.521   +10.325  +0.427   +34.144   +1.521    +37.850   +0.427
Segment buses  sector output to sorter and SEC-DED  +0.515   +1.101   +8.904   +0.260   +28.040   +1.101    +36.429   +0.260
Trigger link   sorter to trigger link register      +8.638   +1.026   +11.046  +0.253   +36.163   +1.026    +38.571   +0.253
Trigger link   trigger link register to pins        +2.699   +1.127   +4.821   +0.370   +30.224   +1.127    +32.346   +0.370
Anode bus      pins to station 1                    +2.978   +0.656   +4.573   +0.172   +30.503   +0.656    +32.098   +0.172
Anode bus      station 1 to station 2               +8.860   +1.484   +11.019  +0.534   +36.385   +1.484    +38.544   +0.534
Anode bus      station 2 to pins                    +3.434   +0.885   +4.672   +0.265   +30.959   +0.885    +32.197   +0.265
Readout        SRAM read port to read register      +3.955   +6.328   +4.965   +6.456   +17.717   +20.091   +18.728   +20.219
Readout        stream register to pins              +3.327   +1.256   +5.813   +0.412   +30.852   +1.256    +33.338   +0.412
Readout        ``rdo_ready`` pin                    +0.680   +0.783   +5.271   +0.178   +28.205   +0.783    +32.796   +0.178
Configuration  configuration to partitions          +3.369   +1.608   +9.373   +0.489   +30.894   +1.608    +36.898   +0.489
Configuration  configuration to pedestal station    +10.557  +0.698   +11.659  +0.169   +38.082   +0.698    +39.184   +0.169
Configuration  pedestal station to pedestal words   +1.816   +1.585   +8.759   +0.513   +29.341   +1.585    +36.284   +0.513
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========

.. end of generated table

.. generated by make flat-timing: routes

The routes of the worst setup path of each leg in ``func`` at ss_100C_1v60 are
given in the following table, from the top's DEF of run 27. Only the top's
nets are counted, so the wire inside a partition is left out.

=============  ===================================  ========  ======  ========  ===============================================
Bus            Leg                                  Top nets  Length  Longest   Layers (5% or more)
                                                              (um)    net (um)
=============  ===================================  ========  ======  ========  ===============================================
Strip bus      pins to strip input register         7         2038    641       met3 50%, met1 21%, met2 15%, met4 13%
Strip bus      strip input to pedestal register     13        346     201       met4 38%, met2 32%, met1 27%
Strip bus      pedestal to sector input register    5         1272    362       met3 64%, met1 21%, met2 10%
Segment buses  sector output to sorter and SEC-DED  18        1373    1095      met5 58%, met4 12%, met2 11%, met1 10%, met3 9%
Trigger link   sorter to trigger link register      5         379     115       met1 49%, met2 47%
Trigger link   trigger link register to pins        6         1330    543       met3 72%, met1 14%, met4 9%, met2 5%
Anode bus      pins to station 1                    4         155     89        met1 63%, met3 33%
Anode bus      station 1 to station 2               4         3855    1944      met5 88%, met4 8%
Anode bus      station 2 to pins                    4         147     104       met1 56%, met3 38%, met2 6%
Readout        SRAM read port to read register      4         384     166       met1 84%, met3 10%, met2 6%
Readout        stream register to pins              7         1510    497       met1 47%, met3 33%, met4 14%, met2 6%
Readout        ``rdo_ready`` pin                    13        2239    976       met3 55%, met4 21%, met5 13%, met1 7%
Configuration  configuration to partitions          8         1137    335       met3 63%, met1 29%, met2 7%
Configuration  configuration to pedestal station    1         51      51        met2 70%, met1 30%
Configuration  pedestal station to pedestal words   16        4132    978       met2 43%, met1 25%, met3 23%, met4 9%
=============  ===================================  ========  ======  ========  ===============================================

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
run of the sign-off bench of run 14 measured 3 clocks, fewest and most.
Neither station has a reset.

The outside paths have 6.8 ns at both edges. ``anode_in`` has an input delay
of 6.8 ns (0 ns for hold) and ``anode_out`` an output delay of 6.8 ns (0 ns
for hold), both counted from the mean clock arrival at the top's registers.
That leaves 5.3 ns inside the block at each edge, and the whole period
between the stations.

The bus runs in the anode corridor, 700 um tall and centred on the partition
row (y 208.96 to 908.96 in run 14), which the met5 supply straps leave free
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
the stretch are given in the following table for run 27, with the routed
length of the longest net from the top's DEF and the mean over the stretch's
nets. The slow corner reads the maximum RC extraction and the fast one the
minimum. Of the 256 met5 nets, 26 are more than 20% longer than their median
of 1354 um.

===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
Stretch                      Nets  Capacitance  Capacitance  Slew ss  Slew ff  Mean net  Longest   Main layer
                                   ss (pF)      ff (pF)      (ns)     (ns)     (um)      net (um)
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
pins to station 1            256   0.018        0.016        0.108    0.039    62        142       met3 95%
station 1 to drive buffer    128   0.014        0.011        0.452    0.200    19        88        met2 64%
drive buffer to repeater     128   0.442        0.339        0.699    0.293    1407      2139      met5 97%
repeater to receive buffer   128   0.438        0.336        0.687    0.287    1434      2171      met5 97%
receive buffer to station 2  128   0.001        0.001        0.050    0.024    3         4         met1 100%
station 2 to pins            256   0.021        0.018        n/a      n/a      64        135       met1 90%
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========

.. end of generated table

Most bits run straight along their row. The long halves of the table are
bits that the detailed router took out of their row on met5. The global
route hook holds every half to met5, and the top's ECO stage holds them there
again before it reroutes anything, since the layer range lives only in the
session that sets it. In run 12 the ECO rerouted three halves without it, on
met1 to met4 (``anode_east_29``: 2,026 um, 1.105 ns of slew at its receive
buffer in sign-off, over the 1.0 ns limit). In run 14 every half runs on
met5, the longest 2,340 um, and the worst slew in the table above is
0.761 ns; read in OpenSTA on the sign-off command's extraction of the same
layout (trial 14a), the worst is 0.837 ns at ``anode_receive_16/A``. The legs of the bus in section 3.3 keep their slack.
