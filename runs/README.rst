..
   ===========================================================================
   README.rst : table of the runs that decided something
   ===========================================================================

====
Runs
====

Every run that decided something has a record in this folder, failed ones
too. Slacks are setup slacks at ss_100C_1v60 with 5% OCV and 0.37 ns
uncertainty: with ideal clocks up to placement, with the built tree from the
clock tree on (global-route rows give the slack at the route gate, sign-off
rows the extracted slack, hold repair rows the top's ECO stage's own
extraction of the routed top after its repair). Hold is the worst hold slack
at ff_n40C_1v95.
Overflow counts the tracks over capacity after global routing: over the
router's reduced capacity for the partition, and over the real tracks for the
top (whose edges over the reduced capacity all kept free tracks). DRC counts
the faults that detailed routing left. Figures that a stage does not give are
marked n/a. Areas are synthesized cell areas, and the sign-off command's cell
areas in the sign-off rows. The runs are listed in the following table.

===  ===================================  ==========  ================  ==========  ========  ======  ========  =====  ============
No.  Record                               Level       Stage reached     WNS (ns)    TNS (ns)  Hold    Overflow  DRC    Area (um2)
===  ===================================  ==========  ================  ==========  ========  ======  ========  =====  ============
1    first_synthesis                      sector      synthesis         n/a         n/a       n/a     n/a       n/a    217,160 (2 engines)
2    placement_two_engines                sector      legal placement   +0.226      0         n/a     n/a       n/a    218,630
2    placement_two_engines                top         legal placement   +0.462      0         n/a     n/a       n/a    (14,644 cells)
3    placement_one_engine                 sector      global placement  +0.204      0         n/a     n/a       n/a    187,743
3    placement_one_engine                 sector      legal placement   +0.260      0         n/a     n/a       n/a    187,743
3    placement_one_engine                 top         global placement  -2.168      -7.063    n/a     n/a       n/a    2,180,719
3    placement_one_engine                 top         legal placement   +0.692      0         n/a     n/a       n/a    2,180,719
4    pedestal_read                        top         legal placement   +0.600      0         n/a     n/a       n/a    2,181,268
5    own_checks                           both        legal placement   n/a         n/a       n/a     n/a       n/a    n/a
6    sector_backend                       sector      sign-off          +0.289      0         +0.133  1,318     0      216,209
7    top_backend                          top         partial sign-off  +1.201      0         +0.075  0         0      329,170
8    top_signoff (trial 8a)               top         detailed route    +1.026      0         n/a     0         5,782  n/a
8    top_signoff (trial 8b)               top         detailed route    +0.313      0         n/a     0         7,531  n/a
8    top_signoff (trial 8c)               top         detailed route    +0.586      0         n/a     0         7,131  n/a
8    top_signoff (trial 8d)               top         global route      n/a         n/a       n/a     failed    n/a    n/a
8    top_signoff                          top         sign-off          +0.882      0         -0.050  0         0      333,594
8    top_signoff (after the ECO)          top         sign-off          +0.882      0         +0.117  0         0      333,853
8    top_signoff                          sector      sign-off          +0.289      0         +0.133  1,318     0      216,209
9    anode_repeaters                      top         sign-off          +0.879      0         +0.134  0         0      333,502
10   sector_outline (trial 10a)           sector      global route      +0.346      0         n/a     1,987     n/a    223,919
10   sector_outline (trial 10h)           sector      global route      +0.137      0         n/a     2         n/a    n/a
10   sector_outline (trial 10m)           sector      partial sign-off  +0.450      0         +0.115  3         0      224,575
11   budgets_and_repairs (trial 11a)      top         hold repair       +0.973      0         +0.066  n/a       0      n/a
11   budgets_and_repairs (trial 11b)      top         hold repair       +0.061      0         +0.055  n/a       0      n/a
11   budgets_and_repairs (trial 11c)      top         partial sign-off  +0.045      0         +0.106  n/a       0      n/a
12   release_1_0                          sector      sign-off          +0.400      0         +0.125  8         0      217,605
12   release_1_0                          top         sign-off          +0.988      0         +0.135  n/a       0      332,344
13   release_1_0 (trial 13a)              top         partial sign-off  n/a         n/a       n/a     n/a       0      n/a
14   clean_run_14 (trial 14a)             top         partial sign-off  +0.987      0         +0.135  n/a       0      n/a
14   clean_run_14 (trial 14b)             sector      mutants only      n/a         n/a       n/a     n/a       n/a    n/a
14   clean_run_14                         sector      sign-off          +0.400      0         +0.125  8         0      217,605
14   clean_run_14                         top         sign-off          +0.987      0         +0.135  n/a       0      332,346
15   clean_run_15 (trial 15a)             sector      global route      n/a         n/a       n/a     4         n/a    n/a
15   clean_run_15 (trial 15b)             sector      global route      n/a         n/a       n/a     5         n/a    n/a
15   clean_run_15                         sector      sign-off          +0.400      0         +0.125  8         0      217,600
15   clean_run_15                         top         sign-off          +0.987      0         +0.135  n/a       0      332,350
16   clean_run_16 (trial base)            sector      global route      +0.101      0         n/a     8         n/a    n/a
16   clean_run_16 (trial 16a)             sector      global route      n/a         n/a       n/a     2         n/a    n/a
16   clean_run_16 (trial 16b)             sector      global route      n/a         n/a       n/a     5         n/a    n/a
16   clean_run_16 (trial 16c)             sector      global route      n/a         n/a       n/a     1         n/a    n/a
16   clean_run_16 (trial 16d)             sector      detailed route    +0.192      0         n/a     0         0      n/a
16   clean_run_16                         sector      sign-off          +0.386      0         +0.132  0         0      218,257
16   clean_run_16                         top         sign-off          +0.717      0         +0.082  n/a       0      332,733
17   clean_run_17 (trial 17a)             top         global route      +0.675      0         n/a     n/a       n/a    n/a
17   clean_run_17 (trial 17b)             top         legal placement   n/a         n/a       n/a     n/a       n/a    n/a
17   clean_run_17 (trial 17c)             top         global route      +0.357      0         n/a     n/a       n/a    n/a
17   clean_run_17                         sector      sign-off          +0.386      0         +0.132  0         0      218,257
17   clean_run_17                         top         sign-off          +0.717      0         +0.082  n/a       0      332,733
18   eco_release_1_3 (trial 18a)          top ECO     global route      n/a         n/a       n/a     n/a       n/a    n/a
18   eco_release_1_3 (trial 18b)          top ECO     detailed route    n/a         n/a       n/a     792       6,000  n/a
18   eco_release_1_3 (trial 18c)          top ECO     global route      n/a         n/a       n/a     461       n/a    n/a
18   eco_release_1_3 (trial 18d)          top ECO     detailed route    -5.454      n/a       +0.108  313       0      n/a
18   eco_release_1_3 (trial 18e)          top ECO     detailed route    -0.274      n/a       +0.108  313       0      n/a
18   eco_release_1_3 (trial 18f)          top ECO     partial sign-off  +0.270      n/a       +0.108  313       0      n/a
18   eco_release_1_3 (trial 18g)          top ECO     sign-off          +0.164      n/a       +0.107  361       0      n/a
18   eco_release_1_3 (trial 18h)          top ECO     detailed route    +0.565      n/a       +0.107  n/a       0      n/a
18   eco_release_1_3 (trial 18i)          top ECO     detailed route    +0.573      n/a       +0.107  n/a       0      n/a
19   eco_release_1_3                      top ECO     sign-off          +0.627      0         +0.084    375       0      335,770
20   eco_release_1_3                      top ECO     sign-off          +0.512      0         +0.083    n/a       0      335,692
21   eco_release_1_3 (trial 21a)          top ECO     detailed route    +0.310      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21b)          top ECO     detailed route    +0.454      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21c)          top ECO     detailed route    +0.412      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21d)          top ECO     detailed route    +0.443      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21d)          top ECO     partial sign-off  +0.547      0         +0.084  n/a       0      335,810
21   eco_release_1_3 (trial 21e)          top ECO     detailed route    +0.457      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21f)          top ECO     detailed route    +0.391      n/a       +0.107  350       0      n/a
21   eco_release_1_3 (trial 21g)          top ECO     detailed route    +0.435      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21h)          top ECO     detailed route    +0.442      n/a       +0.107  348       0      n/a
21   eco_release_1_3 (trial 21h)          top ECO     partial sign-off  +0.549      0         +0.083  n/a       0      336,290
22   eco_release_1_3                      top ECO     sign-off          +0.549      0         +0.083  n/a       0      336,288
23   eco_release_1_3 (trial 23a)          top ECO     detailed route    +0.625      n/a       +0.108  176       0      n/a
23   eco_release_1_3 (trial 23b)          top ECO     detailed route    +0.491      n/a       +0.107  176       0      n/a
23   eco_release_1_3 (trial 23c)          top ECO     detailed route    +0.553      n/a       +0.108  279       0      n/a
23   eco_release_1_3 (trial 23d)          top ECO     detailed route    +0.540      n/a       +0.108  279       0      n/a
23   eco_release_1_3 (trial 23e)          top ECO     detailed route    +0.492      n/a       +0.108  324       0      n/a
24   eco_release_1_3                      top ECO     sign-off          +0.547      0         +0.087  n/a       0      335,666
25   release_2_0 (trial 25a)              both        detailed route    n/a         n/a       n/a     1         0      n/a
25   release_2_0 (trial 25b)              sector      sign-off          +0.386      0         +0.132  0         0      218,257
25   release_2_0 (trial 25b)              top         sign-off          +1.183      0         +0.065  n/a       0      331,910
25   release_2_0 (trial 25c)              sector      partial sign-off  +0.247      0         +0.138  1         0      n/a
25   release_2_0                          sector      sign-off          +0.251      0         +0.138  2         0      224,887
25   release_2_0                          top         sign-off          +0.237      0         +0.110  n/a       0      344,404
26   release_2_1 (trial 26a)              sector      sign-off          +0.251      0         +0.138  1         0      224,887
26   release_2_1 (trial 26a)              top         sign-off          +0.027      0         +0.105  n/a       0      346,110
26   release_2_1 (trial 26a)              top         sign-off          +0.166      0         +0.109  n/a       0      346,133
26   release_2_1 (trial 26b)              both        sign-off          +0.166      0         +0.109  1         0      346,133
26   release_2_1 (repair try)             top         hold repair       n/a         n/a       n/a     n/a       57     n/a
26   release_2_1                          sector      sign-off          +0.251      0         +0.138  1         0      224,887
26   release_2_1                          top         sign-off          +0.502      0         +0.103  n/a       0      346,236
27   release_2_2 (trial 27a)              top         global route      -0.041      -0.058    n/a     n/a       n/a    n/a
27   release_2_2 (trial 27b)              top         global route      +0.374      0         n/a     n/a       n/a    n/a
27   release_2_2 (trial 27c)              top         global route      +0.018      0         n/a     n/a       n/a    n/a
27   release_2_2 (trial 27e)              both        sign-off          +0.495      0         +0.135  1         0      343,411
27   release_2_2                          sector      sign-off          +0.251      0         +0.138  1         0      224,887
27   release_2_2                          top         sign-off          +0.495      0         +0.135  n/a       0      343,411
===  ===================================  ==========  ================  ==========  ========  ======  ========  =====  ============

The top's areas include its four SRAMs and the four partitions as boxes.
The ECO's trial rows give its own session's extraction, overflow the gcell
edges of its incremental global route's report; its sign-off rows give the
sign-off command's slack.
Trials 17a and 17c give the slack of an own timing session on the global
routes (the route gate's method), not a route gate's log.

Known weaknesses
================

The weaknesses below stand at release 2.2 (run 27) unless a line names
another run.

- The partition's global route ends one gcell edge over its adjusted
  capacity, by one track, over the peak finder of layer 1. The route gate
  takes up to two such edges; detailed routing ended with no violation.
  Each change of the netlist or placement moved the count between 1 and 3
  in the trials of run 25.
- The top's mean clock insertion delay is 4.34 ns at ss_100C_1v60, against
  the plan's 3.5 ns.
- The spread of the clock arrival at the top's port registers follows the
  tree builder's clustering, which changes with any change ahead of it: in
  trials 27a to 27c (27b with another placement, 27c with another form of
  the partitions' branch) it read 0.270, 0.413 and 0.421 ns, against
  0.244 ns in run 27 and the specification's 300 ps. Nothing in the flow
  bounds it beyond the tree builder's own skew limit.
- The sorter's duplicate window compare is a ripple of nine full adders,
  which takes about 8.4 ns (flat timing of run 26) of the 10.2 ns that the
  partition's segment budget leaves the top. The budget's margin, +0.173 ns
  or more in run 27, rests on the partitions' clock lead of about 0.45 ns
  before the top's registers; in trial 27c, with another form of the
  branch, it read -0.009 ns on ``u_sector3``.
- The routed repair's report of hold cells (``make hold-cells``) also counts
  the cells that its setup pass resized.
- By the partition's own bench alone, which binds at a release, 13 of 20
  control mutants are caught. Rows 103, 104, 105 and 109 (the enumerator's
  ``issue`` and ``valid_next``) are proved not to change an output by ``make
  mutant-proofs``, with the scan inputs held at 0. Rows 91, 107 and 108 lie
  in the compare that enables the partition's configuration clock gate; the
  top's bench catches them, the partition's own bench does not.
- The configuration clock gate's enable is a 71-bit compare of input ports
  that arrive 5.0 ns into the clock, not a register.
- The power proofs hold scan enable and test mode at 0 and start from a zero
  state. They run on Yosys and sby; the equivalence checker of the flow was
  not tried for a sequential proof of RTL against RTL. The top's proof cuts out the partitions, the sorter, the APB slave,
  the synchronizers and the SRAMs and compares their inputs.
- The strip input unit's ``input_charge`` and ``strip_out`` (1,920 flops,
  9.6 mW in revision 2) take new data every clock and are not gated, so the
  top's own logic stays above the 29.0 mW share of the plan's power budget.
- The spare flops join no scan chain, so scan does not test them. The reset
  synchronizer's two flops keep their place in the chain order and link to
  neighbours about 800 um away.
- Flat timing reads less setup slack than the partition's own sign-off,
  because it reads the flow's extraction with the kit's maximum rules (run
  17: +0.237 against +0.492 ns on the same path).
- The detailed router takes single anode halves out of their row on met5
  (run 14: 32 of 256 more than 20% over their median of 1,356 um; run 19:
  longest 2,152 um). Run 25 did not measure them again.
- The top's port budgets count from the mean clock arrival of the top's
  registers, where the partitions' registers arrive 0.03 to 0.06 ns earlier
  at ff_n40C_1v95 in flat timing (run 16).
- In the flow's own mode, which leaves ``test_mode`` free, the path from
  ``test_mode`` through the reset synchronizer's bypass into the clock gates'
  enables reads up to -0.3 ns; both sign-off modes hold ``test_mode``.
- The SRAMs have a typical view only, timed with a 10% derate, and each is
  counted at the specification's 5 mW.
- At a sector boundary each sector sees one strip beyond its edge, so an
  inclined track with missed layers can leave neither sector four layers in
  a road, or leave four layers only to the sector whose own-strip test
  rejects the fit. No sector then sends a segment (for example mid-plane
  7.35 strips, slope 1.0 strip per layer, layers 0, 2, 3, 4 and 5 hit). The
  rounded fit weights can also put the two sectors' fits of a five-layer
  track one unit apart across the meeting point of their own-strip windows,
  within 0.03 strip of a boundary (for example mid-plane 7.485 strips, slope
  0.1, layers 0 to 4 hit). The largest share lost at any slope in a range is
  given in the following table, for tracks with their mid-plane within half a
  strip of a boundary, every hit inside the chamber, the reset thresholds and
  cut, and a peak of 300 counts.

  ========================  ======================  ======================  ======================
  Slope (strip per layer)   Six-layer tracks lost   Five-layer tracks lost  Four-layer tracks lost
  ========================  ======================  ======================  ======================
  0 to 0.25                 none                    1%                      none
  above 0.25 to 0.5         none                    none                    0.3%
  above 0.5 to 0.75         none                    none                    25%
  above 0.75 to 1.0         none                    8.5%                    66%
  above 1.0 to 1.25         none                    30%                     81%
  ========================  ======================  ======================  ======================
- The two fits of a four- or five-layer track at a boundary can lie up to
  31/32 strip apart, beyond the reset position window of 24. Both are then
  sent, for some five-layer tracks at about 0.77 to 0.84 and 0.92 to 1.12
  strip per layer (up to 14% of the tracks of one slope) and for some
  four-layer tracks at about 0.62 to 0.67 strip per layer (up to 1%), for
  tracks as in the table above.
- The chi-square clamp and saturation are never reached from real strips, so
  no test exercises them.
- CLK_RESET reads 1 after power-up when presetn is released at most 60 ns
  after rst_n, and 0 when it is released more than 125 ns after it (Cathode
  LCT Segment Finder: Interface, section 3).
