..
   ===========================================================================
   first_synthesis.rst : cell counts by fit engine count
   ===========================================================================

======================================
Run 1: First synthesis and FIT_ENGINES
======================================

The sector partition was synthesized at ss_100C_1v60 for 12.475 ns with one,
two and three fit engines, and the top alone with the partitions as boxes.
The specification plans about 17,000 cells for a sector and 15,000 for the
top. The counts are given in the following table.

============  ===========  ==========  ============  =============================
FIT_ENGINES   Cells        Registers   Area (um2)    Build
============  ===========  ==========  ============  =============================
1             19,269       2,458       188,181       sector, balanced script
2             22,357       2,759       217,160       sector, balanced script
3             25,919       3,060       248,608       sector, balanced script
2             22,420       2,759       218,630       sector, flow script (run 2)
1             18,977       2,458       187,743       sector, flow script (run 3)
n/a           14,638       5,858       n/a           top, partitions as boxes
============  ===========  ==========  ============  =============================

By unit, with two engines, the enumerator took 9,000 cells (its 96 road
distances about 4,100), each fit engine 3,300, the peak finders 3,100 and the
Gatti units 2,850. The cells are small: with two engines the area was only 6%
over the plan's 17,000 cells at 12 um2, while the count was 31% over.

FIT_ENGINES was set to 1, the value nearest 17,000 cells. On the workload
case the reference model finds 2,098 sector segments with one engine and
2,107 with two, so the smaller budget of two combinations per BX loses 0.4% of
the segments while it raises the truncated sector BXs from 48 to 321 of 6,000.

Not run: a two-engine layout beyond legal placement, so the choice rests on
counts and on the model, not on a routed comparison.
