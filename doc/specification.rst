..
   ===========================================================================
   specification.rst : segment finder datasheet and bit-exact rules
   ===========================================================================

=========================================
Cathode LCT Segment Finder: Specification
=========================================

1. Design
=========

The cathode local charge-track (LCT) segment finder finds straight-line track
segments in the cathode strips of one half chamber of the endcap muon readout
ASIC. It takes 32 strips in each of six layers, subtracts a pedestal from
every strip and splits the strips into four 8-strip sectors. Each sector
finds clusters, interpolates their positions to 1/32 strip, enumerates
cluster combinations, fits them with a straight line and selects one 26-bit
segment per bunch crossing (BX). The top level sorts the four sector segments
and sends the best two on the trigger link. Every sector segment is also
written, protected by a (32,26) SEC-DED code, into that sector's own 512-word
SRAM, which serves as the L1 latency buffer. An L1 accept reads, corrects and
ships the four words of one BX on a 32-bit valid/ready readout stream. A
128-bit anode bus passes through the block from west to east in exactly three
clocks.

This specification covers release 1.2 (revision 1) and revision 2, which was
released as 1.3 (an ECO on the routed top of release 1.2) and as 2.0 (built
from its RTL). Revision 2 changes only the configuration registers and the
sorter. It adds the
``DUP_WINDOW`` register, which sets the sorter's boundary-duplicate windows
(section 6.2) that are fixed in release 1.2, and it has its own ID value.
With ``DUP_WINDOW`` at its reset value, revision 2 gives the outputs of
release 1.2 bit for bit and cycle for cycle, apart from APB accesses to the
ID and ``DUP_WINDOW`` addresses. The latencies, the throughput and the timing
constraints are the same in both. Text that names no revision holds for both.

The block is built in sky130hd. The main clock runs at 80.16 MHz (12.475 ns),
twice the BX rate, so every BX lasts two clocks, called beat 0 and beat 1.
Configuration and status are reached over a 32-bit APB port on its own clock.

The design has two levels, listed in the following table.

================  ===============  ==============================  ==============
Level             Module           Instances                       Routing layers
================  ===============  ==============================  ==============
Top               ``clct``         1                               met1 to met5
Sector partition  ``clct_sector``  ``u_sector0`` to ``u_sector3``  met1 to met4
================  ===============  ==============================  ==============

The ports and registers are listed in the interface document (Cathode LCT
Segment Finder: Interface), which also gives the outcome wherever two requests
meet on one resource.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other in every mode. Their periods
are given in the following table.

=========  =======  ===================  ====================
Clock      Port     Mode ``func``        Mode ``shift``
=========  =======  ===================  ====================
``clk``    clk      12.475 ns            40 ns
``pclk``   pclk     50 ns                40 ns
=========  =======  ===================  ====================

Setup uncertainty is 0.37 ns and hold uncertainty 0.05 ns in both modes.
Timing is signed off at ss_100C_1v60 with 5% on-chip variation for setup and
at ff_n40C_1v95 for hold. The SRAM has only a typical timing view, so it is
timed with a 10% derate and its figures are estimates. In ``func``,
``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are held at 1.

2.2 Resets
----------

Each clock domain has its own active-low reset: ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each is asserted asynchronously, but only in its own
domain, and is released through a two-flop reset synchronizer of that domain.
With ``test_mode`` at 1 the synchronizer is bypassed, so the reset port
drives the flops directly. The sector partition receives the synchronized
``clk`` reset of the top on its ``rst_n`` port and passes it through a
synchronizer of its own.

A reset of one domain never acts asynchronously on the other. Where one
domain must learn of the other's reset (the APB handshake, section 8), the
reset state is passed as a level through a two-flop synchronizer, stretched
so that a short pulse is not missed.

3. Data format at the inputs
============================

Strip charges arrive as 96 strips of 10 bits per clock. Beat 0 of a BX
carries layers 0 to 2 and beat 1 carries layers 3 to 5. Strip ``s`` (0 to 31)
of the beat's layer ``j`` (0 to 2) is on ``strip_charge[10*(32*j+s) +: 10]``.
``strip_beat`` is 0 during beat 0 and 1 during beat 1. The charges are
unsigned ADC counts.

The sector with index ``k`` (0 to 3) owns chip strips ``8k`` to ``8k+7``. It
also receives one overlap strip from each neighbour: chip strip ``8k-1`` as
its local strip -1 and chip strip ``8k+8`` as its local strip 8. The overlap
strips of sector 0 (strip -1) and sector 3 (strip 32) carry zero charge.
Local strip ``s`` (-1 to 8) of beat layer ``j`` is on
``sec_strip[10*(10*j+s+1) +: 10]``.

4. Pipeline and latency
=======================

The strip-to-trigger latency is the number of clocks from the cycle in which a
BX's beat 0 is on ``strip_charge`` (cycle 0) to the cycle in which beat 0 of
its trigger pair is on ``trig_data``. The limit is 22 clocks. The stations of
the pipeline are given in the following table, with the cycle in which each
register holds beat 0 of the BX (per-BX stations hold their value for both
beats).

========  ========================  =========  ==========================================================
Cycle     Station                   Level      Content
========  ========================  =========  ==========================================================
1         Strip input register      top        raw charges, ``strip_beat``
2         Pedestal register         top        charge minus pedestal, clamped at 0
3         Sector input register     sector     3 layers by 10 strips
4         Peak register             sector     best two cluster centres of each half layer
5         Cluster register          sector     two clusters per layer, charge-ranked
6 to 8    Gatti pipeline            sector     ratio index, table offset, position
9         Road register             sector     beat 0 clusters held, roads of all 12 seeds
10        Candidate register        sector     combinations, duplicates removed, charges
11        Combination register      sector     ranked combinations, truncation flag
12 to 15  Fit pipeline              sector     sums, products, residuals, chi-square
16        Group register            sector     best fit of the first group
17        Best-segment register     sector     best of 2 x FIT_ENGINES fits
18        Sector output register    sector     26-bit segment on ``sec_segment``, sorted in cycles 18 and 19
19        Duplicate flag register   top        boundary-duplicate flags of the BX (revision 2)
19        Sorter register           top        best of four, then in cycle 20 the second, duplicates dropped
20        Trigger link register     top        best segment on ``trig_data``
21        Trigger link register     top        second segment on ``trig_data``
========  ========================  =========  ==========================================================

The roads of beat 1 layers are formed from the last Gatti stage of beat 0 and
the one before it of beat 1, so the road register already holds all six
layers in cycle 9. The first group of FIT_ENGINES combinations enters the fit
pipeline in cycle 12 and leaves it in cycle 15. The second group follows one
cycle later and leaves in cycle 16. The latency is therefore 20 clocks, with 2
in reserve. The SRAM write register holds the encoded words in cycle 19, and
the words are written at the end of that cycle.

The sorter register loads in every cycle, and the trigger link takes the best
segment from it in cycle 19 and the second in cycle 20. In revision 2 the
duplicate flags that the sorter sees in cycle 18 are still those of the
previous BX, and they can drop a valid segment of the current one. For
example, with sectors 1 and 2 at positions 506 and 518 in one BX and at 300
and 700 in the next, the second segment chosen in cycle 18 of the next BX is
0, and only the one chosen in cycle 19 is the segment of sector 2. The second
segment must therefore be loaded at the end of cycle 19, never only at the
end of cycle 18.

The anode latency, from the launch flop outside the block to the capture flop
of the serializer, is exactly 3 clocks. The block holds exactly two anode
register stations, which have no reset.

5. Sector partition
===================

The partition is hardened once and placed four times in the same orientation.
``sec_index`` is tied at the top to the sector's index. FIT_ENGINES (1 to 3)
sets the number of fit engines; the combination budget per BX is
2 x FIT_ENGINES. The block is built with FIT_ENGINES = 1, the value whose
synthesized sector comes nearest the planned 17,000 cells (19,269 cells,
against 22,357 with two engines and 25,919 with three, in the run record
Run 1: First synthesis and FIT_ENGINES). On the workload case
the budget of two combinations truncates 5% of the sector BXs but loses
under 1% of the segments found with a budget of four. Every partition input and output is registered at the
partition boundary. In this section a charge ``q[s]`` is the pedestal-subtracted
10-bit charge of local strip ``s`` of one layer.

5.1 Peak finder
---------------

The threshold of layer ``L`` is ``sec_threshold[10*L +: 10]``, where ``L`` is
``3 x beat + j``. A local strip is a cluster centre under these rules:

- An inner strip ``s`` (0 to 7) is a peak when ``q[s] > threshold``,
  ``q[s] > q[s-1]`` and ``q[s] >= q[s+1]``. A plateau of equal charges therefore
  gives its lowest strip.
- Overlap strip -1 is an edge cluster when ``q[-1] > threshold`` and
  ``q[-1] >= q[0]``.
- Overlap strip 8 is an edge cluster when ``q[8] > threshold`` and
  ``q[8] >= q[7]``.

5.2 Cluster select
------------------

The cluster centres of a layer are ranked by charge, larger first, with equal
charges ranked by lower strip. The first two are kept as cluster 0 and
cluster 1 of the layer and the rest are dropped. A layer can hold no, one or
two clusters.

5.3 Gatti interpolation
-----------------------

Each cluster gets a position ``pos`` in 1/32 strip, counted from the centre of
local strip -1, so that ``pos = 32 x (s + 1) + offset``. The peak charge is
``p`` and the neighbour charge ``n`` is taken as follows:

- An inner strip uses its larger neighbour. When ``q[s+1] > q[s-1]`` the
  direction is +1 and ``n = q[s+1]``. When ``q[s-1] > q[s+1]`` the direction is
  -1 and ``n = q[s-1]``. When both neighbours are equal the offset is 0.
- Strip -1 uses ``n = q[0]`` with direction +1, and strip 8 uses ``n = q[7]``
  with direction -1.

The ratio index is ``k = min(31, floor(32 x n / p))``. Since ``n <= p`` for
every cluster centre, ``k`` lies between 0 and 31. The offset is
``direction x T[k]``, where ``T`` is the correction table below, so ``pos``
lies between 0 and 288.

The table follows from the Mathieson form of the charge induced on cathode
strips. With ``u`` in strip pitches, the integrated charge of a strip with
centre ``c`` for a track at ``x`` is ``F(c + 0.5 - x) - F(c - 0.5 - x)`` with
``F(u) = atan(sqrt(K3) x tanh(K2 x u / h))``, ``K2 = (pi / 2) x (1 - sqrt(K3) / 2)``,
``K3 = 0.45`` and an anode-cathode gap ``h`` of 0.5 strip pitch. The
neighbour-to-peak ratio ``r(x)`` of a track at ``x`` (0 to 0.5 strip from the
peak strip's centre) rises from 0.111 at ``x = 0`` to 1 at ``x = 0.5``.
``T[k]`` is ``x`` at ``r(x) = (k + 0.5) / 32``, in 1/32 strip rounded to the
nearest integer, and 0 where that ratio is below ``r(0)``. The table is given
in the following table.

======  ==================================
k       T[k]
======  ==================================
0-7     0, 0, 0, 0, 2, 3, 5, 6
8-15    7, 7, 8, 9, 9, 10, 11, 11
16-23   11, 12, 12, 13, 13, 13, 14, 14
24-31   14, 14, 15, 15, 15, 15, 16, 16
======  ==================================

The cluster record passed on holds a valid bit, ``pos`` (9 bits) and the peak
charge ``p`` (10 bits).

5.4 Layer alignment
-------------------

Beat 0 clusters (layers 0 to 2) are held for one clock and joined with the
beat 1 clusters (layers 3 to 5), so that the road register sees all six layers
of one BX. Layer ``L`` has clusters ``C[L][0]`` and ``C[L][1]``.

5.5 Combination enumerator
--------------------------

Seeds are taken from three layer pairs, in this order: (2, 3), (1, 4) and
(0, 5). A pair (``A``, ``B``) gives a seed for every valid cluster pair
(``C[A][i]``, ``C[B][j]``), in the order (0, 0), (0, 1), (1, 0), (1, 1), so there
are at most 12 seeds, numbered 0 to 11.

A seed defines a line through ``xA`` and ``xB``. For every other layer ``L``
its prediction is compared in integers scaled by ``d = B - A`` (1, 3 or 5):

``D(c) = | d x pos(c) - (xA x (B - L) + xB x (L - A)) |``

A cluster ``c`` of layer ``L`` lies in the road when ``D(c) <= 24 x d``, so the
road half-width is 24/32 strip. The layer takes its in-road cluster with the
smaller ``D``, cluster 0 on a tie, and is left out when neither lies in the
road. The two seed clusters are always taken.

A seed's combination is its per-layer choice (none, cluster 0 or cluster 1).
Its charge is the sum of the peak charges of the chosen clusters. A
combination is a candidate when it has at least four layers and no lower-numbered
seed has the same combination. The candidates are ranked by charge, larger
first, with equal charges ranked by lower seed number. The first
2 x FIT_ENGINES candidates are issued, ranks 0 to FIT_ENGINES - 1 in the first
group and the rest in the second. The truncation flag of the BX is set when
there are more candidates than that.

Any track that leaves four or more layers keeps one intact layer pair, so it
always yields a seed of its own. At a sector boundary each sector sees one
strip beyond its edge, so inclined tracks with missed layers can be lost by
both sectors (known weaknesses).

5.6 Fit engine
--------------

An engine fits ``x = a + b z`` by least squares to the positions ``x[L]`` of
the combination's layers, with ``z`` the layer number measured from the
mid-plane between layers 2 and 3. All arithmetic is in integers. For the
layer set ``M`` of ``n`` layers, with ``u[L] = 2L - 5``:

- ``Sx = sum x[L]`` and ``Sux = sum u[L] x[L]`` over ``M``.
- ``a_full = A1[M] x Sx + A2[M] x Sux`` and
  ``b_full = B1[M] x Sux + B2[M] x Sx``.
- ``a = (a_full + 2048) >> 12`` and ``b = (b_full + 2048) >> 12``, arithmetic
  shifts, so ``a`` is the mid-plane position in 1/32 strip (same origin as
  ``pos``) and ``b`` the slope in 1/32 strip per layer.
- For each layer of ``M``, the residual in 1/64 strip is
  ``r[L] = 2 x[L] - 2a - u[L] x b``, and its clamped size is
  ``e[L] = min(|r[L]|, 127)``.
- ``chi2 = min(255, (sum e[L]^2) >> 6)``, in 1/64 strip squared.
- The fit passes when ``chi2 <= sec_chi2_cut``.

The weights follow from the least-squares solution. With ``Su = sum u[L]``,
``Suu = sum u[L]^2`` and ``E = n Suu - Su^2``, ``A1 = Suu / E``,
``A2 = -Su / E``, ``B1 = 2n / E`` and ``B2 = -2 Su / E``, each scaled by 4096 and
rounded to the nearest integer (halves away from zero). The 22 layer sets are
given in the following table, with ``M`` as a mask of layers (bit ``L`` set
for layer ``L``).

======  ===  =====  =====  =====  =====
Mask    n    A1     A2     B1     B2
======  ===  =====  =====  =====  =====
0x0f    4    1843   410    410    819
0x17    4    1287   176    234    351
0x1b    4    1126   102    205    205
0x1d    4    1053   59     234    117
0x1e    4    1024   0      410    0
0x1f    5    922    102    205    205
0x27    4    1097   73     146    146
0x2b    4    1041   35     139    69
0x2d    4    1024   0      158    0
0x2e    4    1053   -59    234    -117
0x2f    5    844    42     138    83
0x33    4    1024   0      120    0
0x35    4    1041   -35    139    -69
0x36    4    1126   -102   205    -205
0x37    5    822    12     119    24
0x39    4    1097   -73    146    -146
0x3a    4    1287   -176   234    -351
0x3b    5    822    -12    119    -24
0x3c    4    1843   -410   410    -819
0x3d    5    844    -42    138    -83
0x3e    5    922    -102   205    -205
0x3f    6    683    0      117    0
======  ===  =====  =====  =====  =====

5.7 Best-segment select
-----------------------

A fit is eligible when its combination is a candidate, it passes the cut and
its mid-plane position lies on the sector's own strips, ``16 <= a < 272``
(from the lower edge of local strip 0 to the upper edge of local strip 7).
The position test is made on every fit before the fits are compared, so a
neighbour's track can never displace the sector's own. Among the eligible
fits the one with the most layers wins, then the smallest ``chi2``, then the
lowest candidate rank.

5.8 Segment format
------------------

The 26-bit segment is given in the following table. When no fit is eligible
the segment is invalid and every field but the truncation flag is 0. When
``sec_enable`` is 0 the whole segment is 0.

=======  =========  ===========================================================
Bits     Field      Content
=======  =========  ===========================================================
25       valid      1 when a segment was found
24:15    position   ``256 x sec_index + a - 16``, mid-plane position in 1/32 strip
                    from the lower edge of chip strip 0
14:8     slope      ``b`` saturated to -64 to 63, 1/32 strip per layer
7:6      layers     number of layers minus 4
5:1      quality    ``min(31, chi2 >> 3)``
0        truncated  truncation flag of the BX
=======  =========  ===========================================================

The top two bits of the position are the sector's index. The partition
presents the segment of a BX on ``sec_segment`` for two clocks, starting 16
clocks after its beat 0 was on ``sec_strip``.

5.9 Partition reset and test mode
---------------------------------

The partition's flops are reset by its own two-flop synchronizer on
``rst_n``. The following rules hold at the partition's ports.

- ``sec_segment`` is 0 from the moment ``rst_n`` falls, without waiting for a
  clock edge, and stays 0 while ``rst_n`` is low.
- A beat is taken when the sector input register loads it from
  ``sec_strip``. With ``sec_test_mode`` at 0 the synchronizer releases the
  partition at the second rising ``clk`` edge at which ``rst_n`` is high (the
  release edge), and only beats taken at later edges count. With
  ``sec_test_mode`` at 1 the synchronizer is bypassed, and every beat taken
  at an edge at which ``rst_n`` is high counts.
- A BX gives a segment only when its beat 0 and its beat 1 both count and
  were taken at consecutive edges. Charge on beats that do not count gives
  no segment, and ``sec_segment`` stays 0 until the first BX that counts
  reaches it.
- The partition keeps no state across a reset: after any reset, however long
  the activity before it, the partition behaves as after power-up.

6. Top-level units
==================

6.1 Strip input and pedestals
-----------------------------

The strip input register captures ``strip_charge`` and ``strip_beat`` every
clock. The pedestal register holds ``max(0, charge - pedestal)`` for every
strip, with the pedestal of chip strip ``s`` in layer ``3 x beat + j``. The
192 pedestals are 10-bit flop registers written over APB. The pedestal
register output is distributed to the four partitions with the overlap strips
duplicated. While the ``clk`` domain is in reset the strip inputs are ignored
and the pedestal register holds zero charge.

6.2 Sorter
----------

The sorter takes the four sector segments of one BX. Two valid segments of
adjacent sectors ``k`` and ``k+1`` are boundary duplicates when the enable of
``DUP_WINDOW`` (Cathode LCT Segment Finder: Interface, section 3) is 1, their
positions differ by at most its position window and their slopes by at most
its slope window. With the enable at 0 no pair is a duplicate. Release 1.2 has
no ``DUP_WINDOW`` and uses fixed windows of 24 (3/4 strip) for the position
and 16 for the slope, which are the register's reset values. The reset
position window is that wide because a steep track that crosses a boundary is
fitted by each sector with only one overlap strip, so the two fits of a
six-layer track lie up to 24/32 strip apart. The fits of a four- or five-layer
track can lie up to 31/32 strip apart, and the reset window then sends both
(known weaknesses). Of a duplicate pair the lower-ranked segment is dropped.
Every pair is judged on the segments as they come from the sectors. Segments
are ranked by layers, then by smaller quality field, then by lower sector. The
best two remaining valid segments are sent, and a missing one is sent as 26
zero bits. Because only the lower-ranked segment of a pair is dropped, the
best valid segment is always sent first, and the windows can change only the
second segment. In revision 2 the duplicate flags of a BX are registered in
its cycle 18, from the segments and windows of that cycle, and the second
segment is chosen with them in cycle 19, while the segments are held. The
window compare so has a cycle of its own, and the latency does not change.

6.3 Trigger link
----------------

``trig_data`` carries the best segment of a BX in the cycle in which
``trig_beat`` is 0 and the second in the next cycle, in which ``trig_beat``
is 1. While the ``clk`` domain is in reset both outputs are 0.

6.4 SEC-DED code
----------------

Each sector's segment is extended by six check bits into one 32-bit word,
data in bits 25:0 and check bit ``c[j]`` in bit 26 + j. The code is a
Hsiao code (an odd-weight-column single-error-correcting, double-error-detecting
code), a form of the error detection and correction codes that protect
memories against single event upsets (Study and development of a VHDL
infrastructure for signals probing of GPGPU architectures, section 1.2, Single
Event Upsets). The column of data bit ``i`` is a 6-bit value ``h[i]``, and
``c[j]`` is the XOR of the data bits whose column has bit ``j`` set. The
columns ``h[0]`` to ``h[19]`` are the twenty 3-bit-weight values 0x07, 0x0b,
0x0d, 0x0e, 0x13, 0x15, 0x16, 0x19, 0x1a, 0x1c, 0x23, 0x25, 0x26, 0x29, 0x2a,
0x2c, 0x31, 0x32, 0x34 and 0x38 in rising order, and ``h[20]`` to ``h[25]`` are
the 5-bit-weight values 0x1f, 0x2f, 0x37, 0x3b, 0x3d and 0x3e. The column of
check bit ``c[j]`` is ``1 << j``.

On decoding, the syndrome is the XOR of the stored check bits with those
recomputed from the stored data. A zero syndrome is clean. A syndrome equal
to a column marks a single error in that bit, which is corrected (status
corrected, also when the flipped bit is a check bit). Every other syndrome has
even weight and marks an uncorrectable word, whose data is passed on
uncorrected.

6.5 Anode stations
------------------

``anode_in`` is captured by station 1 in the west margin, passed to station 2
in the east margin, and station 2 drives ``anode_out``. Neither station has a
reset, so the bus keeps its three-clock latency through a reset of either
domain.

7. Memories and readout
=======================

7.1 Latency buffer
------------------

Each sector has its own ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the
``clct_sram_512x32`` wrapper. Port 0 writes one word per BX at the write
pointer, a 9-bit count of the words written since reset. Port 1 reads. The
512 words hold 512 x 24.95 ns = 12.77 us, which covers the 12.5 us L1
latency. BX numbers count from 0 after each reset. BX 0 is the first BX whose
beat 0 is sampled by the strip input register at or after the third rising
``clk`` edge after ``rst_n`` rises (the synchronizer takes two), and the word
of BX ``m`` is written at address ``m mod 512`` at the end of cycle 19 of that
BX. No word is written for a BX sampled earlier.

7.2 L1 accept
-------------

``l1a`` is sampled only in the clock in which ``strip_beat`` is 0 at the
ports. One high sample is one accept, and its value in the other clock is
ignored, so a trigger system can send a one-clock pulse aligned with beat 0
or hold the signal for the whole BX. An accept sampled with BX ``m`` on the
strip inputs reads address ``(m - 9 - l1a_offset) mod 512`` of all four SRAMs
in the same cycle, which holds the segments of BX ``m - 9 - l1a_offset``.
``l1a_offset`` lies between 2 and 511, so the read never meets the write of
the same address. When ``m - 9 - l1a_offset`` is negative the BX predates the
reset: the accept then gives four "no data" words, which are not decoded, so
CORRECTED and FAILED do not change. While the ``clk`` domain is in reset ``l1a`` is ignored.

7.3 Event FIFO and stream
-------------------------

The read data is registered, decoded and corrected, and stored as one event of
four words in an 8-event FIFO. An accept becomes a data event when, in the
cycle in which it is sampled, fewer than 8 events are held in or on their way
to the FIFO and no accept is pending. Otherwise the accept is counted as
dropped and as pending. An event stops counting as held when its fourth word
is loaded onto ``rdo_data``. One "no data" event is placed in the FIFO for
each pending accept as soon as there is room, ahead of any later accept, so
events always leave in accept order. The pending count is 16 bits wide and
holds 65,535 accepts, 1.6 ms of a stalled stream at one accept per BX, so no
accept loses its event in operation. Each event carries the number of its own
accept.

The stream sends exactly four words for every accept, in accept order and
sector 0 first, on ``rdo_data`` with ``rdo_valid``. A word is transferred in a
cycle in which ``rdo_valid`` and ``rdo_ready`` are both 1. ``rdo_valid`` stays
1 and ``rdo_data`` stable until the word is transferred. The word format is
given in the following table.

=======  ========  =============================================================
Bits     Field     Content
=======  ========  =============================================================
31:30    event     number of the accept since reset, modulo 4
29:28    status    0 clean, 1 corrected, 2 uncorrectable, 3 no data
27:26    sector    sector index
25:0     segment   corrected segment; stored data when uncorrectable; 0 for no data
=======  ========  =============================================================

8. Configuration, crossings and resets
======================================

8.1 Registers
-------------

The configuration and status registers live in the ``clk`` domain and reset to
their defaults on ``rst_n``, except the APB status register, which lives in
the ``pclk`` domain. The register map is in the interface document. A
configuration write takes effect at one ``clk`` edge. A BX whose beats
straddle that edge can use the old value for beat 0 and the new one for beat 1.

8.2 APB handshake
-----------------

An APB access to a ``clk``-domain register is passed across by a four-phase
request and acknowledge handshake. In the setup phase the ``pclk`` side
captures ``paddr``, ``pwrite`` and ``pwdata`` into hold registers, which have
no reset, and then raises its request. The ``clk`` side synchronizes the
request through two flops, executes the access once on its rising edge,
stores read data in a hold register without reset and raises its
acknowledge. The ``pclk`` side synchronizes the acknowledge, completes the
access with ``pready`` and the read data, and lowers its request. The
``clk`` side then lowers its acknowledge, and the ``pclk`` side starts no new
request until it has seen the acknowledge low. Hold registers change only while
no request is outstanding, so the data they carry is stable whenever the other
side takes it.

8.3 Reset of one domain
-----------------------

While ``presetn`` is asserted, the APB outputs are 0 and the ``clk`` domain
keeps running with its configuration. A request raised before ``presetn`` is
asserted is either executed once or not at all, since the APB master abandons
that access. After ``presetn`` ends the ``pclk`` side waits three ``pclk``
cycles, and until it has seen the acknowledge low, before it raises a request.
An access started in the first cycle after the reset is held with ``pready``
low until then.

While ``rst_n`` is asserted, and for 16 ``clk`` cycles after its synchronizer
releases, the ``clk`` side raises a reset flag, which is synchronized into the
``pclk`` domain. While the ``pclk`` side sees the flag, every access to a
``clk``-domain register completes in its first access cycle with
``pslverr``, a request that is outstanding completes with ``pslverr`` and is
dropped, and the sticky bit ``CLK_RESET`` of the APB status register is set.
The ``clk`` side executes no request while its flag is raised, and after the
flag falls it executes nothing until it has seen the request low, so an
access refused with ``pslverr`` is never executed later. The trigger link and
readout outputs are idle while ``rst_n`` is asserted.

9. Floorplan
============

The die is set by the SRAM row. Each partition has a 2:3 outline (width to
height), with its strip inputs on the south edge and its outputs and
configuration on the north edge, so data flows north through it. The four
partitions sit in a row above a strip input band on the south edge of the
die. The SEC-DED encoders and the sorter sit in a channel north of the
partitions, the SRAM row above that, and the readout, FIFO and APB in a north
band. The floorplan document (Cathode LCT Segment Finder: Floorplan) gives the
coordinates and their derivation.

10. Test
========

Every flop is a scan flop. Chains never mix clock domains and never end on the
first stage of a synchronizer. Each partition has four chains on its own scan
ports (``sec_scan_in``, ``sec_scan_out``). The top passes them through as
chains 0 to 15 (chain ``4k + i`` is chain ``i`` of sector ``k``), and adds
chains 16 to 19 for its own ``clk`` flops and chain 20 for its ``pclk`` flops.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their scan enable on
``scan_en``.
