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
run 12 they failed with -2.413 ns of setup slack and with 23,660 drivers
without parasitics.

In run 12 every loaded net of both levels was annotated within the limit of
10 drivers. The netlists leave out the antenna diodes, whose pins the
extractions still name, so the capacitance of those pins is missing.

3.2 Results
-----------

.. generated by make flat-timing: sessions

The worst slack of each session of flat timing of run 12 is given in the
following table, in ns.

=====  ============  ======  =====  =======  ======  =====  =======
Mode   Corner        Setup   Setup  Setup    Hold    Hold   Hold
                     worst   TNS    failing  worst   TNS    failing
=====  ============  ======  =====  =======  ======  =====  =======
func   ss_100C_1v60  +0.062  0.000  0        +0.353  0.000  0
func   ff_n40C_1v95  +4.617  0.000  0        +0.110  0.000  0
shift  ss_100C_1v60  +0.231  0.000  0        +0.353  0.000  0
shift  ff_n40C_1v95  +7.806  0.000  0        +0.110  0.000  0
=====  ============  ======  =====  =======  ======  =====  =======

.. end of generated table

In run 12 the worst setup path in ``func`` lies inside every partition, from
``clusters`` of layer 0's cluster select to ``ratio_remainder`` of its
Gatti unit (+0.062 ns), which the partition's own sign-off times at +0.400
ns with its clock ideal at its pin. In ``shift`` it is the reset from
``rst_n`` through the partitions' bypass to their flops (+0.231 ns against
the 12 ns bound). Hold is closest at ff_n40C_1v95 (+0.110 ns).

.. generated by make flat-timing: boundary

The worst slack of the paths that cross the partition boundary, and the clock
skew between their launch and capture registers (capture less launch), are
given in the following table for run 12, in ns.

=====  ============  ======  ======  ================  =======  ======  ================
Mode   Corner        Into    Into    Into              Out of   Out of  Out of
                     setup   hold    skew              setup    hold    skew
=====  ============  ======  ======  ================  =======  ======  ================
func   ss_100C_1v60  +2.940  +1.365  -0.403 to -0.061  +0.872   +1.074  +0.166 to +0.345
func   ff_n40C_1v95  +5.714  +0.407  -0.151 to -0.043  +5.919   +0.254  +0.090 to +0.144
shift  ss_100C_1v60  +0.231  +1.365  -0.403 to -0.061  +19.840  +1.074  +0.167 to +0.345
shift  ff_n40C_1v95  +7.806  +0.407  -0.151 to -0.043  +22.434  +0.254  +0.090 to +0.144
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
from flat timing of run 12, is given in the following table, in ns.

=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Bus            Leg                                  func ss  func ss  func ff  func ff  shift ss  shift ss  shift ff  shift ff
                                                    setup    hold     setup    hold     setup     hold      setup     hold
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Strip bus      pins to strip input register         +3.617   +0.429   +5.596   +0.110   +31.142   +0.429    +33.121   +0.110
Strip bus      strip input to pedestal register     +2.158   +1.137   +9.405   +0.288   +29.683   +1.137    +36.930   +0.288
Strip bus      pedestal to sector input register    +8.003   +1.440   +10.789  +0.430   +35.528   +1.440    +38.314   +0.430
Segment buses  sector output to sorter and SEC-DED  +0.872   +1.074   +8.738   +0.254   +28.396   +1.074    +36.263   +0.254
Trigger link   sorter to trigger link register      +8.894   +0.918   +11.115  +0.217   +36.419   +0.918    +38.640   +0.217
Trigger link   trigger link register to pins        +2.921   +1.192   +4.849   +0.364   +30.446   +1.192    +32.374   +0.364
Anode bus      pins to station 1                    +3.524   +0.353   +4.698   +0.133   +31.049   +0.353    +32.223   +0.133
Anode bus      station 1 to station 2               +8.406   +1.501   +10.808  +0.491   +35.931   +1.501    +38.333   +0.491
Anode bus      station 2 to pins                    +3.424   +0.725   +4.617   +0.183   +30.949   +0.725    +32.142   +0.183
Readout        SRAM read port to read register      +3.684   +6.394   +4.870   +6.432   +17.446   +20.156   +18.633   +20.195
Readout        stream register to pins              +3.369   +1.220   +5.834   +0.375   +30.894   +1.220    +33.359   +0.375
Readout        ``rdo_ready`` pin                    +1.090   +0.664   +5.334   +0.169   +28.615   +0.664    +32.859   +0.169
Configuration  configuration to partitions          +6.684   +1.802   +10.306  +0.511   +34.209   +1.802    +37.831   +0.511
Configuration  configuration to pedestal station    +6.336   +1.005   +10.201  +0.255   +33.861   +1.005    +37.726   +0.255
Configuration  pedestal station to pedestal words   +2.067   +1.067   +8.890   +0.319   +29.592   +1.067    +36.415   +0.319
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========

.. end of generated table

.. generated by make flat-timing: routes

The routes of the worst setup path of each leg in ``func`` at ss_100C_1v60 are
given in the following table, from the top's DEF of run 12. Only the top's
nets are counted, so the wire inside a partition is left out.

=============  ===================================  ========  ======  ========  ===============================================
Bus            Leg                                  Top nets  Length  Longest   Layers (5% or more)
                                                              (um)    net (um)
=============  ===================================  ========  ======  ========  ===============================================
Strip bus      pins to strip input register         6         1156    383       met3 48%, met1 29%, met2 18%
Strip bus      strip input to pedestal register     13        342     152       met4 37%, met1 34%, met2 27%
Strip bus      pedestal to sector input register    4         286     196       met3 34%, met2 29%, met4 26%, met1 10%
Segment buses  sector output to sorter and SEC-DED  22        1622    640       met5 33%, met3 25%, met1 19%, met2 16%, met4 6%
Trigger link   sorter to trigger link register      4         332     124       met2 61%, met1 22%, met3 17%
Trigger link   trigger link register to pins        5         1313    971       met1 43%, met3 43%, met4 10%
Anode bus      pins to station 1                    2         139     88        met1 62%, met3 36%
Anode bus      station 1 to station 2               4         4085    2146      met5 45%, met1 25%, met4 15%, met3 9%, met2 6%
Anode bus      station 2 to pins                    3         139     85        met1 92%
Readout        SRAM read port to read register      5         960     356       met1 50%, met3 45%
Readout        stream register to pins              6         1629    389       met1 44%, met3 30%, met4 11%, met5 10%
Readout        ``rdo_ready`` pin                    13        2318    754       met5 31%, met3 30%, met4 23%, met2 10%, met1 6%
Configuration  configuration to partitions          9         1730    414       met3 42%, met1 41%, met2 10%, met4 7%
Configuration  configuration to pedestal station    13        1455    329       met2 74%, met1 14%, met3 8%
Configuration  pedestal station to pedestal words   20        3817    554       met3 33%, met2 29%, met1 28%, met4 11%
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
run of the sign-off bench of run 12 measured 3 clocks, fewest and most.
Neither station has a reset.

The outside paths have 6.8 ns at both edges. ``anode_in`` has an input delay
of 6.8 ns (0 ns for hold) and ``anode_out`` an output delay of 6.8 ns (0 ns
for hold), both counted from the mean clock arrival at the top's registers.
That leaves 5.3 ns inside the block at each edge, and the whole period
between the stations.

The bus runs in the anode corridor, 700 um tall and centred on the partition
row (y 208.96 to 908.96 in run 12), which the met5 supply straps leave free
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
the stretch are given in the following table for run 12, with the routed
length of the longest net from the top's DEF and the mean over the stretch's
nets. The slow corner reads the maximum RC extraction and the fast one the
minimum. Of the 256 met5 nets, 32 are more than 20% longer than their median
of 1351 um.

===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
Stretch                      Nets  Capacitance  Capacitance  Slew ss  Slew ff  Mean net  Longest   Main layer
                                   ss (pF)      ff (pF)      (ns)     (ns)     (um)      net (um)
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
pins to station 1            256   0.019        0.016        0.266    0.117    70        145       met3 73%
station 1 to drive buffer    128   0.015        0.012        0.460    0.201    19        88        met2 64%
drive buffer to repeater     128   0.459        0.348        0.956    0.463    1408      2268      met5 95%
repeater to receive buffer   128   0.468        0.362        1.093    0.532    1451      2358      met5 94%
receive buffer to station 2  128   0.001        0.001        0.059    0.029    3         4         met1 100%
station 2 to pins            256   0.021        0.018        n/a      n/a      66        130       met1 82%
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========

.. end of generated table

Most bits run straight along their row. The long halves of the table are
bits that the router took out of their row. In run 12 the east half of bit
29 (``anode_east_29``) ran 2,026 um where its neighbours run about 1,340,
and its receive buffer's input read 1.105 ns of slew at ss_100C_1v60 in
sign-off, over the 1.0 ns limit (1.093 ns in the table above). That miss
stands in the open items. The legs of the bus in section 3.3 keep their
slack.
