..
   ===========================================================================
   model.rst : reference model and generated test cases
   ===========================================================================

=====================================================
Cathode LCT Segment Finder: Reference Model and Cases
=====================================================

1. Design
=========

The reference model (``model/clct_model.py``) states the segment finder's
data path in plain Python 3 with the standard library only. It is bit-exact
at the four sector segments and the trigger pair of every bunch crossing
(BX), and it was written from the specification without reference to the
RTL. It has no notion of clocks, so latency, resets and the APB handshake are
left to the testbench. The generator (``model/gen_cases.py``) builds the test
stimulus, runs it through the model and writes the expected outputs in the
case files read by the testbench.

The model's functions follow the units of the design, as listed in the
following table.

==================================  =============================================
Function                            Unit
==================================  =============================================
``subtract_pedestals``              pedestal subtraction, clamped at 0
``sector_strips``                   sector partition with the overlap strips
``find_cluster_centres``            peak finder and edge clusters
``select_clusters``                 two largest centres of a layer
``gatti_position``                  Gatti interpolation through ``GATTI_TABLE``
``issue_combinations``              seeds, roads, candidates, budget, truncation
``fit_positions``                   fit engine with ``FIT_WEIGHTS``
``select_best``                     own-strip window and best-segment select
``segment_from_fit``                26-bit segment packing
``sector_detail``                   whole sector, with its intermediate results
``sort_segments``                   sorter with the boundary-duplicate rule
``window_from_register``            fields of ``DUP_WINDOW`` (revision 2)
``hsiao_encode``, ``hsiao_decode``  (32,26) SEC-DED code with ``HSIAO_COLUMNS``
``process_bx``                      one BX: raw charges in, segments and pair out
==================================  =============================================

``process_bx`` takes the six layers' raw charges, the pedestals, the six
thresholds, the chi-square cut, the enable bits, FIT_ENGINES and the
boundary-duplicate window, and returns the four sector segments and the pair
(best, second) as integers. The window is a ``DuplicateWindow`` of position
window, slope window and enable, the fields of revision 2's ``DUP_WINDOW``
register. It defaults to ``DEFAULT_WINDOW`` (24, 16, 1), which is the
register's reset value and release 1.2's fixed rule, so the model gives
release 1.2's outputs wherever the window is not given.

2. Tables
=========

The three fixed tables are typed in as the specification gives them and are
derived again by the model, and the tests require both to agree. The
derivations are listed in the following table.

==================  ============================  =====================================
Table               Derivation                    Method
==================  ============================  =====================================
``GATTI_TABLE``     ``derive_gatti_table``        Mathieson neighbour-to-peak ratio,
                                                  solved by bisection for each bin
``FIT_WEIGHTS``     ``derive_fit_weights``        least-squares weights in exact
                                                  fractions, halves away from zero
``HSIAO_COLUMNS``   ``derive_hsiao_columns``      weight-3 values, then weight-5
                                                  values, each in rising order
==================  ============================  =====================================

3. Reading of the rules
=======================

The model follows the specification. Where its text leaves a choice, the
model takes the reading below.

- A fit is on the sector's own strips when ``16 <= a < 272``, which runs from
  the lower edge of local strip 0 to the upper edge of local strip 7. The
  two sectors at a boundary then have own-strip windows that meet without
  a gap.
- When overlap strip 8 and strip 7 carry equal charge above threshold, strip
  7 is a peak and strip 8 is an edge cluster, so the layer holds both.
- The seed number counts only the seeds that exist. Numbering by fixed slot
  gives the same order and so the same result.
- The sorter ranks more layers first and compares slopes as signed values.
  A dropped duplicate still takes part in the judgement of its other pair.
- Both window comparisons include the limit, so a window of 0 merges only
  equal positions and slopes. Because only the lower-ranked segment of a
  pair is dropped, the best segment never depends on the window.
- A disabled sector gives 0 in every bit, including the truncation flag.

4. Case files
=============

Each case ``NAME`` is a set of files in ``tests/cases/``, read with
``$readmemh``. Every file starts with one ``//`` comment line. The files are
given in the following table.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``NAME.count.hex``     number of BXs N, one line
``NAME.strips.hex``    N lines of 480 digits, {beat 1, beat 0} of ``strip_charge``
``NAME.config.hex``    APB writes {addr[11:0], data[31:0]}, ended by address 0xFFF
``NAME.expect.hex``    N lines of 39 digits, {second, best, seg3, seg2, seg1, seg0}
``fit_engines.txt``    FIT_ENGINES of the expected outputs, one line
=====================  ==========================================================

Registers that a case does not write keep their reset values. Every
configuration write is applied before the first BX.

5. Cases
========

The cases and what each one exercises are given in the following table.
Positions are chip strips with strip centres on integers.

========================  ===================================================================
Case                      Exercises
========================  ===================================================================
workload                  1,500 BXs of 0 to 3 tracks with slopes up to 1.5 strip per layer,
                          Mathieson sharing, charge fluctuation, 1.5 counts rms noise, missed
                          layers, noise clusters and close track pairs, over random pedestals
                          and thresholds with a cut of 48
dr1_two_tracks            tracks at local strips 1 and 5 with the larger charge alternating by
                          layer, and swapped; both are fitted, and with equal charge sums the
                          swap moves the reported segment to the other track
dr2_boundary              six-layer tracks across each boundary, split after every layer, in
                          both directions; each is sent exactly once with six layers
dr3_noise                 five-layer tracks with noise three strips away in the missed layer,
                          and six-layer tracks with one hit displaced by 2 strips
key_layer_noise           track at local strip 3 without hits in layer 2 (or 3), with noise at
                          strip 6 in that layer; the pair (1, 4) seeds a five-layer segment
neighbour_track           six-layer neighbour track on an overlap strip beside the sector's own
                          five-layer track; each sector reports its own, at every boundary
boundary_inclined         track with slope 0.34 and mid-plane within 0.1 strip of a boundary,
                          and a five-layer track in an outer sector; the boundary track is the
                          best and the other the second
thresholds_pedestals      per-strip pedestals and per-layer thresholds, peaks at threshold
                          minus 1, at threshold and plus 1, background below its pedestal
sector_enable             sectors 1 and 3 disabled, tracks in every sector
fit_stress                single-candidate fits in two sectors per BX with a cut of 45, whose
                          square sums are multiples of 64 where chi2 reaches a quality step
                          (8 to 40) or the cut plus 1, and fits spread over chi2 0 to 95
charge_rank               two tracks per sector with missed layers and displaced hits, giving
                          more candidates than the budget, with peak charges from 40 to 1023
                          and near ties between the last issued and the first waiting candidate
window_half_strip         two six-layer tracks half a strip apart at a boundary and a five-layer
                          track in an outer sector; the default window merges the pair, so
                          one of them and the outer track are sent
window_narrow             the strips of window_half_strip with ``DUP_WINDOW`` 0x00011008 (a
                          position window of 1/4 strip); both tracks of the pair are sent
window_apart              pairs at a boundary that the default window keeps apart, by position
                          alone (about 1 to 1.6 strip) or by slope alone; both tracks are sent
window_wide               the strips of window_apart with ``DUP_WINDOW`` 0x00011828 (40 and
                          24), which merges every pair
window_slope              the strips of window_apart with ``DUP_WINDOW`` 0x0001103F (63 and
                          16), which keeps only the pairs apart by slope
window_off                the strips of boundary_inclined with ``DUP_WINDOW`` 0x00003F3F (enable
                          0, both windows at 63); where both sectors fit the boundary track,
                          both fits are sent
========================  ===================================================================

The window cases are revision 2 cases, since their configuration writes
``DUP_WINDOW``. Their geometries are drawn at random and kept when the model
gives the intended split under both the case's window and the default one.
Positions in window_apart are matched within 1/4 strip, because the shared
overlap strip pulls the fits of two close tracks towards each other. The
testbench also plays window_half_strip with the outputs of window_narrow as a
second set, to follow a ``DUP_WINDOW`` write in mid-traffic, so the two cases
must send the same best segment and a different second one in every BX.

The generator prints one line per case, which for FIT_ENGINES = 1 gives the
figures in the following table. Truncated counts the sector segments with
the truncation flag set, and dropped counts the segments that the sorter
removed as boundary duplicates.

========================  =====  =====================  =========  =======
Case                      BXs    Valid by sector        Truncated  Dropped
========================  =====  =====================  =========  =======
workload                  1500   474 / 588 / 566 / 470  321        167
dr1_two_tracks            24     6 / 6 / 6 / 6          0          0
dr2_boundary              30     4 / 10 / 10 / 6        0          0
dr3_noise                 48     12 / 12 / 12 / 12      0          0
key_layer_noise           32     8 / 8 / 8 / 8          0          0
neighbour_track           36     12 / 24 / 24 / 12      0          0
boundary_inclined         48     28 / 28 / 28 / 48      0          36
thresholds_pedestals      28     4 / 4 / 4 / 4          0          0
sector_enable             12     12 / 0 / 12 / 0        0          0
fit_stress                96     31 / 32 / 24 / 24      0          0
charge_rank               116    57 / 59 / 51 / 58      225        0
window_half_strip         24     16 / 16 / 16 / 24      3          24
window_narrow             24     16 / 16 / 16 / 24      3          0
window_apart              24     16 / 16 / 16 / 24      25         0
window_wide               24     16 / 16 / 16 / 24      25         24
window_slope              24     16 / 16 / 16 / 24      25         12
window_off                48     28 / 28 / 28 / 48      0          0
========================  =====  =====================  =========  =======

Every directed BX also carries its physical intent (which sector reports
which track with how many layers, or which two sectors' segments are sent),
and the generator checks the model's output against it. It exits with an
error when an intent is not met.

The two stress cases place each cluster through its peak charge and
neighbour ratio, so that its Gatti position is known exactly, and they are
selected for FIT_ENGINES = 1. Every residual of a fit has the parity of its
slope, so a square sum of 64 n - 1 never occurs, and fit_stress tests the
floor of chi2 = sum >> 6 where the sum is a multiple of 64. Any candidate's
hits lie within the road of 24/32 strip around the line through two of them,
so chi2 stays below about 150, and the residual clamp at 127 and the
saturation at 255 cannot be reached from the strips. In charge_rank a sector
configuration is kept when forcing one bit of one cluster's peak charge
changes the sector's segment, until every bit of both cluster slots of every
layer has done so twice in every sector.

6. Use
======

The cases are rebuilt with ``python3 model/gen_cases.py``, optionally with
``--fit-engines N`` (1 to 3, default 1). The generator is seeded, so a rerun
gives identical files. The model's own tests run with
``python3 -m pytest -q model/test_model.py``. They check the three tables
against their derivations, every single-bit error of random words for
correction and every double error for detection, the unit rules on small
hand-made inputs, the window rules against release 1.2's fixed rule, the
intents of every directed case for 1, 2 and 3 fit engines, the rounding
edges and charge bits of the stress cases, and that the committed case files
equal a fresh run. Three of them
corrupt a table on purpose and require the check to fail.
