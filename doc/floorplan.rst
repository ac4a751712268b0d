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

The outline is sized from the first synthesis so that the final partition,
with scan flops, taps, clock tree and repair buffers, fills half of its core.
The derivation is given in the following table.

==========================================  ============  =========================================
Quantity                                    Value         Source
==========================================  ============  =========================================
Synthesized cells                           18,977        synthesis with one fit engine, 2,458 of
                                                          them registers
Synthesized cell area                       187,743 um2   same synthesis, slow-corner library
Scan flops over plain flops                 15,387 um2    6.26 um2 for each of the 2,458 flops
Taps, clock tree and repair                 9 points      1.6 points of taps, measured, and 7.4
Cell area over core at placement            41%           50% less the 9 points
Core area needed                            495,439 um2   (187,743 + 15,387) / 0.41
Outline (width x height)                    584.20 x      1,270 sites by 322 rows, height over
                                            875.84        width 1.4992
Core                                        (4.60, 5.44)  10 sites and 2 rows inside the outline
                                            to (579.60,
                                            870.40)
Core area                                   497,352 um2   0.4% over the need
==========================================  ============  =========================================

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
``sec_segment``                       N              8.0    up to 1.3 mm of north channel and the rank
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
use under half of the 5.0 ns. The output budget of 8.0 ns leaves 4.1 ns for the
output register's clock-to-output and its wire to the pin, and gives the top
about 7.6 ns for 1.3 mm of wire and the four-way rank.

The scan budgets are half the period of the mode, 20 ns in ``shift``, which
covers the top's 16 ns at its own pins and its wiring to the partition. The
bound on ``rst_n`` holds from the port to the synchronizer's flops in
``func`` and, through the bypass, to every flop in ``shift``. Minimum input
and output delays are 0 ns. The same budgets hold in all four placements,
because the copies are identical and their pins meet the top at the same
points of their outlines.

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
met4     1.60       27.60      straps over the full core height, VDD and VSS
                               13.80 apart; these are the supply pins
=======  =========  =========  ===========================================

The straps use 6% of the met4 tracks. The top feeds them from its met5 straps
wherever these cross the partition, so the drop inside the partition is that
of the rails between two straps and of the via stacks, well within the
partition's 1.0% share of the drop limit.

7. Top floorplan
================

The die width is set by the SRAM row and its height by the south band, the
partition row, the north channel, the SRAM row and the north band. The
derivation is given in the following table.

========================  ========================  ==========================================
Quantity                  Value                     Rule
========================  ========================  ==========================================
Die                       2,960.10 x 1,700.00       6,435 sites by 625 rows
Core                      (9.66, 8.16) to           21 sites and 3 rows inside the die
                          (2,950.44, 1,691.84)
South band                0 to 141.44               strip input unit below the partitions,
                                                    181,459 um2 in 380,000 um2 of rows
Partition pitch           604.44                    width plus at least 20, multiple of 0.92
Partition channels        20.24                     at most 25
Partition row             x 280.60 to 2,678.12,     four partitions, R0
                          y 141.44 to 1,017.28
Anode corridor            y 339.36 to 819.36        128 met5 tracks of 3.4 and 12 spare, across
                                                    the row
Anode station flops       x 140 and 2,820.10,       station 1 west, station 2 east of the
                          bit b in corridor row 2b  partitions, fixed; repeaters in the
                                                    channel between partitions 1 and 2
SRAM pitch                743.36                    width plus 60, multiple of 0.46
SRAM row                  x 23.46 to 2,936.64,      four SRAMs, R0
                          y 1,171.26 to 1,587.80
SRAM top edge             1,587.80                  230 x 6.9 + 0.8
North channel             153.98                    at least 150, for the segment buses,
                                                    configuration and SRAM port 0 wiring
North band                104.04                    at least 100
========================  ========================  ==========================================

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
and the number and completeness of the scan chains. Before each check it
runs itself on a small layout that breaks eight of these targets and fails
unless exactly those eight fail.
