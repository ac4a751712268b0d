..
   ===========================================================================
   sector_outline.rst : partition outline at 50%, global route overflow
   ===========================================================================

==================================================
Run 10: Partition outline at 50% utilization
==================================================

The routed partition of run 6 held 224,416 um2 of cells (fill left out, taps
and diodes counted) in a 497,352 um2 core, 45.1%, against the
specification's 50%. The outline was cut to 556.60 x 835.04 um (464,783 um2,
bound 466,000 um2), derived in Cathode LCT Segment Finder: Floorplan,
section 2. The level check now holds the routed partition to 48 to 52%, and
its self-test fails on a copy of the partition's DEF with every row 12%
longer.

At the new outline with run 6's settings the global route of the partition
ended 1,987 tracks over the adjusted capacity on 1,534 gcell edges (run 6:
1,318 on 995). The gate before detailed routing now also reads the congestion
report of the last incremental global route.

1. Diagnosis
============

The congestion report was binned in 50 um squares against the placed cells
of each unit. Two areas held almost all of the overflow, with the units'
own nets named in it:

- the enumerator, 88,700 um2 of the partition's 224,000, placed at 58 to 68%
  in the middle of the west half, on its internal nets and ``seed_road``;
- the lowest 100 um along the strip pins, where the strip registers, their
  input buffers (delay cells from hold repair) and the peak finders stood at
  51 to 67%, on the ``sec_strip`` and peak finder nets.

The detailed routes of run 6, which ended clean, were measured in each 6.9 um
gcell from the final DEF. In the busiest 1% of gcells they took 48% of the
met1 tracks, 76% of met2, 71% of met3 and 80% of met4, while the global
router's shares of 0.60 and 0.45 had left it only 40% of met1 and 55% of met2.

2. Trials
=========

Each trial went from the floorplan to global route, about a minute. The
trials are given in the following table, in order, each with the change from
the one before it. Edges and tracks are over the adjusted capacity after the
last incremental route. Slack is the flow's setup slack after the global
route's repairs.

=====  ==================================================================  ======  ======  =========
Trial  Change                                                              Edges   Tracks  Slack (ns)
=====  ==================================================================  ======  ======  =========
10a    new outline, run 6's settings                                       1,534   1,987   +0.346
10b    one site of padding on enumerator and peak finder cells, met2 0.30  631     750     +0.372
10c    shares from the measured 1% use: met1 0.50, met2 0.25               131     133     +0.299
10d    enumerator padding two sites, strip cells one, density 0.65         60      62      +0.329
10e    met4 straps at 55.2 um (27.6), input buffers two sites              33      33      +0.235
10f    met4 straps at 110.4 um, strip registers two sites                  16      16      +0.220
10g    peak finders two sites                                              11      11      +0.213
10h    south core margin of 4 rows (2), met2 0.24                          2       2       +0.137
10i    met1 share 0.20 in the south margin                                 14      15      +0.186
10j    south margin of 6 rows, no margin share                             5       5       +0.240
10k    shares from the busiest 0.1%: 0.44, 0.15, 0.17, 0.07                8       8       +0.446
10l    enumerator padding three sites, density 0.70                        4       4       +0.157
10m    10h with met4 straps at 165.6 um                                    3       3       +0.338
=====  ==================================================================  ======  ======  =========

From 10e on, the overflow left lay on the gcells where the met4 straps' via
stacks narrow the met2 and met3 tracks at every rail, along the strip pins
and over the enumerator, and fewer straps halved it twice. The static drop of
the partition was 0.007% with straps at 27.6 um (run 6), so the pitch was
widened to 165.6 um, and the drop of 10m's layout was 0.104% (limit 1.0%). In
10i the region share cut the margin's capacity from 18 to 9 tracks instead
of raising it, and it was taken out. In 10l the fit engines were packed to
80%, and it was taken back. A global route without slack weighting and a
repair that keeps cell footprints, each tried on 10m's placement, ended at 3
and 2 edges: the last edges move from one small change to the next.

3. Result
=========

The layout scripts keep 10m: the outline above, a core margin of 4 rows at
the south edge, layer shares from the measured 1% use (0.50, 0.24, 0.20,
0.15), two sites of padding on the enumerator, the peak finders, the strip
registers and their input buffers, a placement density of 0.65 and met4
straps at 165.6 um. 10m was routed and checked by the sign-off command's
layout groups (``--only lock,goals,slack,electrical,ir,routing,antenna,
clocks,drc,lvs``): detailed routing left 0 violations after 2 s, slack,
electrical, routing, antenna, clocks, ir, drc and lvs passed, with setup
+0.450 ns at ss_100C_1v60 and hold +0.115 ns at ff_n40C_1v95. The goals
check failed there only because the figure ``die_area_um2`` comes from a
group that was left out.

The target of no gcell edge over the adjusted capacity was missed by 2 to 4
single tracks in every trial from 10h on, each with free real tracks, and
detailed routing ended clean each time. The gate stops above 20 edges and
names any edge over as a miss, and the miss stands in ``signoff/pending``
with its figure (row ``sector_global_route_overflow``).

Not run in these trials: the partition's bench, coverage and mutants (the
RTL did not change), and the top level on 10m's views, which run 11 covers.
