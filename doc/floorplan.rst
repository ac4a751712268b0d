..
   ===========================================================================
   floorplan.rst : outlines, pins, budgets and grids of both levels
   ===========================================================================

=====================================
Cathode LCT Segment Finder: Floorplan
=====================================

1. Design
=========

The block is laid out on two levels. The sector partition ``clct_sector`` is
hardened once and placed four times in a row, all in orientation R0, above
the strip input band on the south edge of the die. The four SRAMs stand in a
row north of the partitions, with the SEC-DED encoders and the sorter in the
channel between the rows and the readout, FIFO and APB in the north band. Data
therefore flows north through every partition, from the strip pins on its
south edge to the segment pins on its north edge.

Sizes are in micrometres and times in nanoseconds. Every coordinate lies on
the 0.46 um site grid horizontally and on the 2.72 um row grid vertically,
unless a line of a table says otherwise.

2. Sector partition outline
===========================

The outline is sized from the routed partition so that the final cells,
with scan flops, taps, antenna diodes, clock tree and repair buffers, fill
half of the core. The cell area is measured on the final DEF of run 6, with
fill cells left out, by the count that the level check makes (section 10).
The derivation is given in the following table.

==========================================  ==============  =========================================
Quantity                                    Value           Source
==========================================  ==============  =========================================
Final cell area                             224,416 um2     routed partition of run 6, fill left
                                                            out, taps and diodes counted
Core area needed at 50%                     448,833 um2     twice the final cell area
Outline (width x height)                    556.60 x        605 steps of 0.92 um by 307 rows,
                                            835.04          height over width 1.5003
Outline area                                464,783 um2     the specification's bound is 466,000 um2
Core                                        (4.60, 10.88)   10 sites inside the outline at the sides,
                                            to (552.00,     4 rows at the south edge and 2 at the
                                            829.60)         north edge
Core area                                   448,167 um2     1,190 sites by 301 rows, 50.1% at run
                                                            6's cell area
==========================================  ==============  =========================================

The first outline of 584.20 x 875.84 um came from the synthesized area plus
nine points for taps, clock tree and repair. The routed partition then filled
45.1% of its core, so the outline was cut to the figures above. The four rows
of margin along the south edge leave the nets of the 303 strip pins a strip
free of rails and via stacks, where they run sideways to their input
buffers. With two rows the global router's last overflow lay there. The
utilization of the routed partition is held to 48 to 52% by the level check.

The width is also a multiple of 0.92 um, so that with a spacing of a multiple
of 0.92 um the pins of all four copies fall on the top's met2 and met4 tracks.
The partition routes on met1 to met4 only, which leaves met5 over it to the
top.

3. Sector partition pins
========================

The pins of the partition are listed by edge in the following table. All
signal pins are on met2, on its tracks, at least 10 um from the corners.

======  ====  ==================================================================
Edge    Pins  Ports and order
======  ====  ==================================================================
South   303   ``sec_strip`` by local strip -1 to 8 from west to east, the three
              layers of a strip side by side; ``sec_beat``, ``clk`` and
              ``rst_n`` at the middle of the edge
North   107   ``sec_threshold``, ``sec_scan_en``, ``sec_test_mode``,
              ``sec_segment``, ``sec_chi2_cut``, ``sec_enable``, ``sec_index``
              from west to east; the pair ``sec_scan_in[i]``, ``sec_scan_out[i]``
              over the middle of the quarter of the width that chain ``i`` covers
West    0
East    0
======  ====  ==================================================================

The strip pins stand about 2.0 um apart, below the peak finders that take
them. The supply pins are the met4 straps of the grid (section 6).

4. Sector port budgets
======================

Every partition input and output is registered at the boundary, so a port
path inside the partition is a register and a short wire, and the larger
share of the period goes to the top, whose paths cross the die. The budgets
are counted from the mean clock arrival at the registers, with the 0.37 ns
setup uncertainty and the 5% derate on top. They are given in the following
table, in mode ``func`` at the 12.475 ns period.

====================================  ====  =======  =====  ===========================================
Port group                            Edge  In       Out    Path outside the partition
====================================  ====  =======  =====  ===========================================
``sec_strip``, ``sec_beat``           S     5.0             pedestal register of the top in the south
                                                            band, up to 0.3 mm of wire
``sec_threshold``,                    N     5.0             configuration station of the top in the
``sec_chi2_cut``, ``sec_enable``,                           north channel
``sec_index``
``sec_segment``                       N              10.2   up to 1.3 mm of north channel and the rank
                                                            of four segments into the sorter register,
                                                            or the SEC-DED encoder
``sec_scan_in``, ``sec_scan_out``     N     50%      50%    the top's scan pins, passed through
``rst_n``                             S     max 6.0         synchronized reset of the top, into the
                                                            partition's own synchronizer
``sec_scan_en``, ``sec_test_mode``    N     held            0 in ``func``, 1 in ``shift``
====================================  ====  =======  =====  ===========================================

An input budget of 5.0 ns leaves 7.1 ns inside the partition for an input
buffer, up to 0.5 mm of wire and the setup of the input register. Outside, a
clock-to-output of about 0.6 ns and 0.3 mm of buffered wire at the slow corner
use under half of the 5.0 ns. The output budget of 10.2 ns leaves 1.9 ns for
the output register's clock-to-output and its short wire to the pin, and
gives the top 10.2 ns for up to 1.3 mm of north channel and the four-way rank
into the sorter register. The first budget of 8.0 ns gave the top 7.6 ns, and
flat timing of run 9 showed the top's side taking 10.1 ns on every copy
(section 4.1), while the partition's side took 2.0 ns. Flat timing of run 11
put the top's side at up to 10.0 ns once the repairs kept no needless hold
cells on these paths.

The scan budgets are half the period of the mode, 20 ns in ``shift``, which
covers the top's 16 ns at its own pins and its wiring to the partition. The
bound on ``rst_n`` holds from the port to the synchronizer's flops in
``func`` and, through the bypass, to every flop in ``shift``. Minimum input
and output delays are 0 ns, but for ``sec_segment``, whose minimum output
delay of -0.15 ns holds the segment for 0.15 ns after the clock. The top's
shortest path from ``u_sector3`` needed 0.125 ns of it in run 11, because
the top clocks its registers there later than the partition's. The same budgets hold in all four placements,
because the copies are identical and their pins meet the top at the same
points of their outlines.

4.1 Budgets against flat timing
-------------------------------

The budgets above are held against flat timing of both levels (Cathode LCT
Segment Finder: Bus Plan, section 3) on all four copies by ``make
partition-budgets``, because each level's sign-off judges only its own side
of a budget. The timer has no arrival at a hierarchical pin, so each pin is
measured on the cells on either side of it, in the direction that can only
make the figure worse. An input takes the latest arrival at the first cells
inside the partition for setup, and the earliest at the top's driver for
hold. An output takes the earliest required time at the partition's driver
for setup, and the latest hold requirement at the top's first cells for
hold. The budgets are read from the partition's sign-off configuration. The
scan pins carry data in ``shift`` only and are judged there. ``rst_n`` has no
budget against the clock and is left to the recovery checks of flat timing.
The check fails on any pin that misses its budget, on a group with no timed
pin, and on a missing or faulty flat session. ``make
partition-budgets-selftest`` cuts the strip budget to 1.0 ns on the command
line, which must fail on the strip pins, and removes the figures of one
session, which must fail.

.. generated by make partition-budgets: partition_budgets

The budgets of the partition are held against flat timing of run 27 in the
following table, which ``make partition-budgets`` writes. For an input the
figure is the latest arrival (setup) or the earliest (hold) at the pin, and
for an output the earliest required time (setup) or the latest hold
requirement, each in ns after the mean clock arrival at that copy's own
registers. The limit is the budget in the same terms, and the margin is
positive where the budget holds. The configuration group is ``sec_threshold``,
``sec_chi2_cut``, ``sec_enable`` and ``sec_index``.

===========================  =========  ===  =====  ========  =========  ======  =======  ========  ======
Port group                   Instance   Dir  Mode   Setup ss  Limit      Margin  Hold ff  Limit     Margin
===========================  =========  ===  =====  ========  =========  ======  =======  ========  ======
``sec_strip``, ``sec_beat``  u_sector0  in   func   2.661     <= 5.000   +2.339  0.326    >= 0.000  +0.326
``sec_strip``, ``sec_beat``  u_sector1  in   func   2.641     <= 5.000   +2.359  0.262    >= 0.000  +0.262
``sec_strip``, ``sec_beat``  u_sector2  in   func   2.672     <= 5.000   +2.328  0.242    >= 0.000  +0.242
``sec_strip``, ``sec_beat``  u_sector3  in   func   3.495     <= 5.000   +1.505  0.258    >= 0.000  +0.258
configuration                u_sector0  in   func   3.972     <= 5.000   +1.028  0.572    >= 0.000  +0.572
configuration                u_sector1  in   func   3.277     <= 5.000   +1.723  0.299    >= 0.000  +0.299
configuration                u_sector2  in   func   3.252     <= 5.000   +1.748  0.307    >= 0.000  +0.307
configuration                u_sector3  in   func   4.288     <= 5.000   +0.712  0.516    >= 0.000  +0.516
``sec_segment``              u_sector0  out  func   2.078     >= 1.905   +0.173  0.037    <= 0.200  +0.163
``sec_segment``              u_sector1  out  func   2.193     >= 1.905   +0.288  0.056    <= 0.200  +0.144
``sec_segment``              u_sector2  out  func   2.353     >= 1.905   +0.448  0.007    <= 0.200  +0.193
``sec_segment``              u_sector3  out  func   2.217     >= 1.905   +0.312  0.016    <= 0.200  +0.184
``sec_scan_in``              u_sector0  in   shift  17.933    <= 20.000  +2.067  0.268    >= 0.000  +0.268
``sec_scan_in``              u_sector1  in   shift  18.353    <= 20.000  +1.647  0.446    >= 0.000  +0.446
``sec_scan_in``              u_sector2  in   shift  18.393    <= 20.000  +1.607  0.310    >= 0.000  +0.310
``sec_scan_in``              u_sector3  in   shift  17.595    <= 20.000  +2.405  0.245    >= 0.000  +0.245
``sec_scan_out``             u_sector0  out  shift  22.258    >= 19.630  +2.628  -0.165   <= 0.050  +0.215
``sec_scan_out``             u_sector1  out  shift  22.130    >= 19.630  +2.500  -0.161   <= 0.050  +0.211
``sec_scan_out``             u_sector2  out  shift  22.335    >= 19.630  +2.705  -0.177   <= 0.050  +0.227
``sec_scan_out``             u_sector3  out  shift  22.135    >= 19.630  +2.505  -0.191   <= 0.050  +0.241
===========================  =========  ===  =====  ========  =========  ======  =======  ========  ======

The groups of ``func``, judged in ``shift`` as well, have a worst margin of
+0.144 ns there. The scan pins carry no data in ``func`` and are not judged in
it (worst margin -1.146 ns). In all, 0 pins miss their budget.

.. end of generated table

In run 9 the top's side of the segment buses took about 10.1 ns, against
the 8.0 ns that the first budget gave it, and the check missed on every
copy. With the budgets of the table above, every pin of every copy meets
its budget in run 14.

5. Scan
=======

Every flop of the partition is a scan flop, swapped for its scan twin of the
same drive after the floorplan. The partition has four chains, all on
``clk``. After a first rough placement the flops are split by x into four
columns of equal count, and the chain of each column runs down its west half
and back up its east half in bands of four rows, so that it starts and ends
near its pins on the north edge. The first stage of the reset synchronizer is
followed by its second stage in its chain, so no chain ends on it. The order
of every chain is written to ``scan_chains.txt`` in the flow's reports.

6. Sector power grid
====================

The partition's grid is given in the following table.

=======  =========  =========  ===========================================
Layer    Width      Pitch      Use
=======  =========  =========  ===========================================
met1     0.48       2.72       rails along the rows
met4     1.60       165.60     straps over the full core height, VDD and VSS
                               82.80 apart; these are the supply pins
=======  =========  =========  ===========================================

The straps use 2% of the met4 tracks. The top feeds them from its met5 straps
wherever these cross the partition, so the drop inside the partition is that
of the rails between two straps and of the via stacks. The first grid had six
times as many straps and dropped 0.007% (run 6). Each strap's via stacks
narrow the met2 and met3 tracks at every rail it crosses, and the global
router's last overflow lay on those gcells, so the pitch was widened within
the partition's 1.0% share of the drop limit. With the wider pitch the last
edges over still lay in the straps' columns over the enumerator, so soft
placement blockages keep cells 3.45 um, half a gcell, clear of each strap
on either side over the full core height, and the enumerator's cells are
padded by three sites on each side. With both, the partition's global route
ends with no gcell edge over its adjusted capacity (trial 16d and run 16).
The blockages are soft because the taps, placed before the grid, lie under
the straps; in run 16 the columns held about half the cells that the mean
density would put there.

7. Top floorplan
================

The die width is set by the SRAM row and its height by the south band, the
partition row, the north channel, the SRAM row and the north band. The
derivation is given in the following table.

========================  ========================  ==========================================
Quantity                  Value                     Rule
========================  ========================  ==========================================
Die                       2,960.10 x 1,659.20       6,435 sites by 610 rows
Core                      (9.66, 8.16) to           21 sites and 3 rows inside the die
                          (2,950.44, 1,651.04)
South band                0 to 141.44               strip input unit below the partitions,
                                                    181,459 um2 in 380,000 um2 of rows
Partition pitch           576.84                    width plus at least 20, multiple of 0.92
Partition channels        20.24                     at most 25
Partition row             x 335.80 to 2,622.92,     four partitions, R0
                          y 141.44 to 976.48
Anode corridor            y 208.96 to 908.96        two rows for each of the 128 bits, across
                                                    the row and the margins
Anode station flops       x 140 and 2,820.10,       station 1 west, station 2 east of the
                          bit b in corridor row 2b  partitions, fixed; repeaters in the
                                                    channel between partitions 1 and 2
SRAM pitch                743.36                    width plus 60, multiple of 0.46
SRAM row                  x 23.46 to 2,936.64,      four SRAMs, R0
                          y 1,129.86 to 1,546.40
SRAM top edge             1,546.40                  224 x 6.9 + 0.8
North channel             153.38                    at least 150, for the segment buses,
                                                    configuration and SRAM port 0 wiring
North band                112.80                    at least 100
========================  ========================  ==========================================

The die height follows the partition outline of run 10, which is 40.80 um
lower than the first, so the die lost 15 rows. Its width stays with the SRAM
row.

The strip input unit fills about half of the south band's rows, so the top
is placed at a target density of 0.6, which keeps the unit inside the band.
The partitions and SRAMs are placed from west to east in index order, all in
R0, so that port 0 on the lower edge of each SRAM faces the encoders in the
north channel. Soft blockages keep logic out of the channels between the
partitions and between the SRAMs. The rows stop 2 um beside and 4 um above and
below every macro, which leaves rows of 16 um in the partition channels. The
two anode stations stand in the margins, so that the bus crosses the
partition row between them. Bit b has the corridor's rows 2b and 2b + 1: its
two station flops are fixed in row 2b, 140 um inside the west and east die
edges, with a buf_16 beside each, and a buf_16 repeater stands in the same
row of the channel between partitions 1 and 2, so that each buffer drives
at most about 1.35 mm of met5 and each bit runs straight along one height.
The widest stretch between taps in each of the channel's rows within the
corridor is kept free of cells by a placement blockage until global routing
places the repeaters there. The coordinates follow from the
macro sizes in ``flow/clct/geometry.tcl``, so that a new partition outline
moves them with it.

8. Top pins
===========

The pins of the top are listed by edge in the following table.

======  ====  ======  ===================================================================
Edge    Pins  Layer   Ports and place
======  ====  ======  ===================================================================
South   963   met2    ``strip_charge`` of sector ``k``'s strips directly below partition
                      ``k``; ``strip_beat``, ``clk`` and ``rst_n`` in the middle channel
North   128   met2    each partition's eight scan pins above it; APB inputs, controls
                      with the top's chains 16 to 20, and APB outputs between them
West    128   met5    ``anode_in`` across the anode corridor
East    189   met5,   ``anode_out`` across the anode corridor on met5; trigger link and
              met3    readout stream north of the partitions on met3
======  ====  ======  ===================================================================

9. Top power grid
=================

The top's grid is given in the following table. Both strap layers reach the
die edge, where the grid is fed.

=======  =========  =========  ===========================================
Layer    Width      Pitch      Use
=======  =========  =========  ===========================================
met1     0.48       2.72       rails along the rows
met4     1.60       55.20      upright straps, cut at the macros
met5     3.20       54.40      level straps over the whole die but the anode
                               corridor, which they leave free across the
                               whole die width; they join the partitions' met4 pins
                               and the SRAMs' met4 rings
=======  =========  =========  ===========================================

10. Checks
==========

``scripts/check_floorplan.py`` holds the placed design of a level and its flow
settings to the targets of this document: the outline and its grids, the
utilization limit, cells inside the core and clear of the macros' margins,
macro orientation, pin edges and
the middle of the clock pin, the strip order, the routing and supply layers,
the number and completeness of the scan chains, and the spare groups of
section 12 (their number, their cells and the largest distance from a point
of the logic rows to the nearest group). Before each check it runs itself on
a small layout that breaks ten of these targets, one of them a spare group
without its second NOR gate, and fails unless exactly those ten fail.

``scripts/level_checks.py`` (``make level-checks``) measures the routed
levels together: the partition's utilization on its final DEF, with fill left
out and taps and diodes counted, against 48 to 52%, the channels between the
partitions in the top's final DEF against 25 um, and the sum of both levels'
static IR drop from their sign-off reports against 3%. Its self-test fails it
once on the top with one partition moved 10 um east and once on the
partition with every row 12% longer.

11. Reset synchronizer
======================

The partition's reset synchronizer ``u_reset_sync`` (its two flops, the
test bypass multiplexer and the tie cell of the first stage) is set down
after global placement 40 um above the middle of the core's south edge,
beside the ``rst_n`` pin, and fixed there once the placement is legal.
Left to the placer, it followed the ``sec_test_mode`` pin and its scan chain
to the north edge, about 800 um from ``rst_n``, and the bound of 6.0 ns from
``rst_n`` in ``shift`` then ran through six buffers before the bypass. The
40 um keep it clear of the strip registers and input buffers, which fill 60
to 85% of the lowest four rows there. The chains keep the order of their
first stitching, so the synchronizer's flops are linked to neighbours about
800 um away, which the 40 ns shift period takes. The slack of the bound at
ss_100C_1v60 in ``shift``, timed on the partition's final database with its
hand-off SPEF, is given in the following table.

=======================================  ====================  ==============
Build                                    Synchronizer at       Shift slack
=======================================  ====================  ==============
First build of revision 2                y = 797 um            +0.736 ns
Trial 25a                                y = 43.5 to 57.1 um   +2.659 ns
=======================================  ====================  ==============

The worst path of the bound in trial 25a still ends at a
``u_best_select/segment`` reset pin near the north edge, behind two buffers
after the bypass.

12. Spare cells
===============

Both levels hold groups of spare cells for metal-only changes. A group
contains the cells given in the following table. Every input is tied through
the group's own tie cell and every output is left open.

=====================  =============================  =====
Cell                   Master                         Count
=====================  =============================  =====
Inverter               ``sky130_fd_sc_hd__inv_2``     2
Two-input NAND         ``sky130_fd_sc_hd__nand2_2``   2
Two-input NOR          ``sky130_fd_sc_hd__nor2_2``    2
Two-input multiplexer  ``sky130_fd_sc_hd__mux2_1``    1
AND-OR-invert          ``sky130_fd_sc_hd__a21oi_1``   1
Scan flop              ``sky130_fd_sc_hd__sdfxtp_1``  1
Tie cell               ``sky130_fd_sc_hd__conb_1``    1
=====================  =============================  =====

The groups are created after global placement, each cell on the free sites
nearest to the group's point, and legalized with the other cells. The gates
and the tie cell are then fixed and kept from the repairs (dont_touch). The
flop takes the clock port's net and stays movable and free of dont_touch,
because the tree builder must reconnect its clock pin. Its data, scan data
and scan enable are tied low, so it holds 0 in every mode and is on no scan
chain. The cells are named ``spare_GROUP_CELL`` and are counted apart from
the function's cells.

The partition takes a 4 x 6 grid of 24 groups, one in the middle of each
cell of a grid of 139.15 x 139.17 um over its outline, so that no point of
its core lies more than about 100 um from a group (the half diagonal of a
grid cell is 98.3 um). The top takes 30 groups: a row of eight along the
middle of each of the south band, the north channel and the north band, at
a pitch of 367.6 um, and three down the middle of each margin beside the
partition row. A point of a band then lies at most about 200 um from a
group. In a margin the three groups cover the 835 um of the partition row's
height, which leaves its corners about 213 um from the nearest group. The
floorplan check measures these distances over the rows that hold logic, which
are the rows outside every placement blockage in pieces of at least 20 um,
at points 4 um apart along the middle of each row, and fails above 110 um in
the partition and 220 um at the top, or on any number of whole groups other
than 24 and 30.

.. generated by make clct_sector-check: spares

The spare groups of the partition at its legal placement in run 27 are given
in the following table, which make clct_sector-check writes. A group stands at
the middle of the box that its cells take.

=====  ======  ======  =====
Group  x (um)  y (um)  Cells
=====  ======  ======  =====
0      67.4    69.4    10
1      207.0   69.4    10
2      355.4   69.4    10
3      487.4   70.7    10
4      68.5    208.1   10
5      208.8   213.5   10
6      346.4   209.4   10
7      484.4   209.4   10
8      67.4    346.8   10
9      208.4   345.4   10
10     350.3   345.4   10
11     485.3   348.2   10
12     67.4    486.9   10
13     209.8   488.2   10
14     347.1   486.9   10
15     484.6   489.6   10
16     66.7    625.6   10
17     204.7   624.2   10
18     352.6   622.9   10
19     484.1   621.5   10
20     66.7    765.7   10
21     212.3   765.7   10
22     350.3   764.3   10
23     489.9   767.0   10
=====  ======  ======  =====

.. end of generated table

.. generated by make clct-check: spares

The spare groups of the top at its legal placement in run 27 are given in the
following table, which make clct-check writes. A group stands at the middle of
the box that its cells take.

=====  ======  ======  =====
Group  x (um)  y (um)  Cells
=====  ======  ======  =====
0      187.7   74.8    10
1      561.4   74.8    10
2      929.9   73.4    10
3      1298.3  73.4    10
4      1656.0  70.7    10
5      2031.6  74.8    10
6      2397.5  72.1    10
7      2763.0  76.2    10
8      191.1   1051.3  10
9      564.2   1054.0  10
10     929.7   1055.4  10
11     1294.4  1049.9  10
12     1664.7  1054.0  10
13     2032.0  1054.0  10
14     2401.4  1049.9  10
15     2763.7  1055.4  10
16     194.6   1602.1  10
17     561.4   1598.0  10
18     929.9   1599.4  10
19     1294.9  1600.7  10
20     1661.1  1598.0  10
21     2029.5  1596.6  10
22     2400.1  1602.1  10
23     2763.0  1596.6  10
24     172.3   278.8   10
25     168.1   559.0   10
26     169.7   839.1   10
27     2787.4  282.9   10
28     2785.3  557.6   10
29     2786.2  836.4   10
=====  ======  ======  =====

.. end of generated table

13. Top clock tree
==================

The top's tree is built from the clkbuf and clkinv families at drives 4, 8
and 16 (``-buf_list`` of the tree builder, ``CTS_BUFFERS_clct`` in
``flow/flow.mk``). The SRAMs' clock pins are sinks of the same tree,
balanced with the insertion delay of their timing views. Left to its
default, the tree builder keeps to the buf and inv families. With drives 1
and 2 as well, the tree took 13 levels and its mean insertion delay did not
fall.

The four partitions' clock pins are driven by a branch of their own
(``flow/clct/partition_clock.tcl``, run by the tree's repair hook before any
repair). Once the tree is built, the pins are taken off it and the tree
cells left without a load are removed. The branch starts at the root's
output and runs along the channel south of the partitions: head stages
(clkbuf_4) and a clkbuf_16 at the middle of the four pins, one clkbuf_16 at
the middle of each pair, and one wire from it to each pin, 288 um long.
The branch is symmetric, so the pins arrive together. Head stages are
added until the pins arrive within half a stage of 2.23 ns before the mean
arrival at the top's registers at ss_100C_1v60
(``CLCT_PARTITION_CLOCK_OFFSET`` in ``flow/clct/config.mk``): the
partition's own insertion delay of 1.78 ns from its pin to the mean of its
registers (flat timing of run 26), and a lead of 0.45 ns. The lead gives the
segment outputs, whose budget leaves the top 10.2 ns to the sorter, more of
the cycle, and the partition inputs, whose budgets keep 0.71 ns and more
in run 27, less of it (section 4). The branch's cells and nets are kept from every
later repair.

``scripts/clock_skew.tcl`` (``make clock-skew``) reads the routed top's final
database with its hand-off SPEF at ss_100C_1v60, in mode ``func``, and takes
the late arrival of the rising clock at every register clock pin of the top,
at every port register and at each partition's clock pin. A port register
takes an input port or drives an output port; the clock ports, ``scan_en``,
``test_mode`` and the resets are left out. It fails where the port registers
of a clock, or the four partition pins, spread over more than 300 ps, or
where it finds none. Its self-test puts a delay cell in front of
``u_sector3/clk`` in memory, which must fail it. The figures of run 27 are
given in the following table, in ns.

==========================  =====  ======  ======
Set                         Pins   Mean    Spread
==========================  =====  ======  ======
Top registers, ``clk``      5,887  4.342   0.294
Port registers, ``clk``     1,302  4.321   0.244
Port registers, ``pclk``    80     1.148   0.013
Partition clock pins        4      2.088   0.046
==========================  =====  ======  ======

The mean insertion delay misses the plan's 3.5 ns. The port registers of
``clk`` lie within the specification's 300 ps, the earliest being
``u_anode_station2``'s in the east margin and the latest
``u_strip_input``'s in the south channel.
