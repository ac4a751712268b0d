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

The worst slack of each session of flat timing of run 26 is given in the
following table, in ns.

=====  ============  ======  =====  =======  ======  =====  =======
Mode   Corner        Setup   Setup  Setup    Hold    Hold   Hold
                     worst   TNS    failing  worst   TNS    failing
=====  ============  ======  =====  =======  ======  =====  =======
func   ss_100C_1v60  +0.106  0.000  0        +0.359  0.000  0
func   ff_n40C_1v95  +4.406  0.000  0        +0.087  0.000  0
shift  ss_100C_1v60  +2.639  0.000  0        +0.359  0.000  0
shift  ff_n40C_1v95  +8.667  0.000  0        +0.087  0.000  0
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
given in the following table for run 26, in ns.

=====  ============  ======  ======  ================  =======  ======  ================
Mode   Corner        Into    Into    Into              Out of   Out of  Out of
                     setup   hold    skew              setup    hold    skew
=====  ============  ======  ======  ================  =======  ======  ================
func   ss_100C_1v60  +3.198  +1.221  -0.437 to +0.050  +0.412   +1.082  -0.058 to +0.298
func   ff_n40C_1v95  +5.830  +0.332  -0.157 to +0.039  +6.014   +0.271  -0.036 to +0.135
shift  ss_100C_1v60  +2.940  +1.221  -0.437 to +0.043  +20.393  +1.082  -0.058 to +0.298
shift  ff_n40C_1v95  +8.713  +0.332  -0.157 to +0.025  +22.529  +0.271  -0.036 to +0.135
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
from flat timing of run 26, is given in the following table, in ns.

=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Bus            Leg                                  func ss  func ss  func ff  func ff  shift ss  shift ss  shift ff  shift ff
                                                    setup    hold     setup    hold     setup     hold      setup     hold
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========
Strip bus      pins to strip input register         +3.213   +0.359   +5.485   +0.087   +30.738   +0.359    +33.010   +0.087
Strip bus      strip input to pedestal register     +1.381   +1.202   +9.234   +0.292   +28.906   +1.202    +36.759   +0.292
Strip bus      pedestal to sector input register    +5.817   +1.357   +10.082  +0.332   +33.342   +1.357    +37.607   +0.332
Segment buses  sector output to sorter and SEC-DED  +0.412   +1.208   +8.686   +0.290   +27.937   +1.208    +36.211   +0.290
Trigger link   sorter to trigger link register      +8.662   +1.033   +11.052  +0.255   +36.187   +1.033    +38.577   +0.255
Trigger link   trigger link register to pins        +2.994   +1.053   +4.930   +0.328   +30.519   +1.053    +32.455   +0.328
Anode bus      pins to station 1                    +2.773   +0.903   +4.406   +0.235   +30.298   +0.903    +31.931   +0.235
Anode bus      station 1 to station 2               +8.679   +1.500   +10.963  +0.541   +36.204   +1.500    +38.488   +0.541
Anode bus      station 2 to pins                    +3.157   +0.579   +4.590   +0.136   +30.682   +0.579    +32.115   +0.136
Readout        SRAM read port to read register      +3.975   +6.320   +4.926   +6.456   +17.738   +20.082   +18.689   +20.218
Readout        stream register to pins              +3.765   +1.322   +5.983   +0.426   +31.290   +1.322    +33.508   +0.426
Readout        ``rdo_ready`` pin                    +0.595   +0.890   +5.205   +0.227   +28.120   +0.890    +32.730   +0.227
Configuration  configuration to partitions          +3.411   +1.316   +9.500   +0.379   +30.936   +1.316    +37.025   +0.379
Configuration  configuration to pedestal station    +10.553  +0.698   +11.659  +0.167   +38.078   +0.698    +39.184   +0.167
Configuration  pedestal station to pedestal words   +1.256   +1.744   +8.599   +0.554   +28.781   +1.744    +36.124   +0.554
=============  ===================================  =======  =======  =======  =======  ========  ========  ========  ========

.. end of generated table

.. generated by make flat-timing: routes

The routes of the worst setup path of each leg in ``func`` at ss_100C_1v60 are
given in the following table, from the top's DEF of run 26. Only the top's
nets are counted, so the wire inside a partition is left out.

=============  ===================================  ========  ======  ========  ======================================
Bus            Leg                                  Top nets  Length  Longest   Layers (5% or more)
                                                              (um)    net (um)
=============  ===================================  ========  ======  ========  ======================================
Strip bus      pins to strip input register         8         1735    580       met3 44%, met1 40%, met2 14%
Strip bus      strip input to pedestal register     13        315     113       met2 45%, met1 33%, met4 15%, met3 8%
Strip bus      pedestal to sector input register    7         1254    341       met3 68%, met1 20%, met2 8%
Segment buses  sector output to sorter and SEC-DED  21        1281    441       met1 46%, met3 31%, met2 23%
Trigger link   sorter to trigger link register      5         376     112       met1 51%, met2 49%
Trigger link   trigger link register to pins        7         1162    303       met1 87%, met3 9%
Anode bus      pins to station 1                    4         153     122       met3 79%, met1 18%
Anode bus      station 1 to station 2               4         3462    1807      met5 86%, met4 9%
Anode bus      station 2 to pins                    4         145     102       met1 95%
Readout        SRAM read port to read register      4         581     288       met1 49%, met3 48%
Readout        stream register to pins              7         969     453       met3 47%, met1 44%, met2 9%
Readout        ``rdo_ready`` pin                    13        2236    1140      met3 52%, met1 22%, met4 22%
Configuration  configuration to partitions          8         1375    471       met3 67%, met1 19%, met2 9%, met4 5%
Configuration  configuration to pedestal station    1         51      51        met2 69%, met1 31%
Configuration  pedestal station to pedestal words   19        4421    699       met2 36%, met1 26%, met3 25%, met4 12%
=============  ===================================  ========  ======  ========  ======================================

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
the stretch are given in the following table for run 26, with the routed
length of the longest net from the top's DEF and the mean over the stretch's
nets. The slow corner reads the maximum RC extraction and the fast one the
minimum. Of the 256 met5 nets, 30 are more than 20% longer than their median
of 1344 um.

===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
Stretch                      Nets  Capacitance  Capacitance  Slew ss  Slew ff  Mean net  Longest   Main layer
                                   ss (pF)      ff (pF)      (ns)     (ns)     (um)      net (um)
===========================  ====  ===========  ===========  =======  =======  ========  ========  ==========
pins to station 1            256   0.018        0.016        0.110    0.039    62        142       met3 95%
station 1 to drive buffer    128   0.014        0.011        0.446    0.195    19        88        met2 64%
drive buffer to repeater     128   0.422        0.327        0.668    0.282    1399      2035      met5 97%
repeater to receive buffer   128   0.464        0.363        0.739    0.315    1423      2159      met5 96%
receive buffer to station 2  128   0.001        0.001        0.051    0.025    3         4         met1 100%
station 2 to pins            256   0.021        0.018        n/a      n/a      54        129       met1 90%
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
