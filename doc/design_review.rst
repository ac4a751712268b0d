..
   ===========================================================================
   design_review.rst : review findings with their fixes and tests
   ===========================================================================

=========================================
Cathode LCT Segment Finder: Design Review
=========================================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
holds a failing case that was worked through the plan, and each was accepted.
A second reading of the plan against the requirements added the cases R-1 to
R-5. The fix of every finding is part of the specification, and its test or
run is named in the last column.

2. Findings
===========

The findings are listed in the following table.

=====  ========  ============================================  ========================================  ========================================
ID     Severity  Failing case                                  Fix                                       Test or run
=====  ========  ============================================  ========================================  ========================================
DR-1   high      Two tracks at local strips 1 and 5 with the   Seeds from key-layer pairs in charge      bench case ``dr1_two_tracks``, both
                 larger charge alternating by layer give 64    order, each taking the nearest in-road    charge orders, in every sector; the
                 combinations for a budget of 4, and ranking   cluster in every other layer              model's test shows that both tracks pass
                 by second-ranked clusters issues only                                                   the fit
                 mixtures
DR-2   high      A track across a sector boundary between      Overlap strips become edge clusters, and  bench case ``dr2_boundary``, each
                 layers 2 and 3 leaves each sector three       a segment is kept only on its own strips  boundary split after every layer
                 layers
DR-3   medium    A noise cluster three strips off in a missed  The road leaves out clusters outside it,  bench case ``dr3_noise``
                 layer forces a six-layer fit that fails the   so the five-layer fit is made
                 cut
DR-4   high      Accepts dropped at a full FIFO misalign       Four words for every accept, "no data"    bench run ``l1a_burst``, more than 16
                 every later event                             for an accept that found the FIFO full,   accepts with ``rdo_ready`` held low
                                                               in order
DR-5   medium    An accept soon after reset reads words never  Accepts reaching back before the reset    bench run ``l1a_after_reset``; four-state
                 written since that reset                      give "no data" words, not decoded or      reset run ``make xreset`` (CI, runs 12, 14 to 17)
                                                               counted
DR-6   high      A reset of one side of the APB toggle         Four-phase handshake, the clk reset       bench runs ``handshake_reset``,
                 handshake replays or delays an access         passed to pclk synchronously and          ``clk_reset`` and ``apb_reset``, with an
                                                               stretched, refused accesses never         access in the first cycle after each
                                                               executed                                  reset
DR-7   low       ``rst_n`` cut the anode pass-through          Anode stations without reset              bench run ``anode_reset``, 3 clocks
                                                                                                         across an ``rst_n`` pulse
DR-8   high      The fit did not fit five stages, pushing the  Position and slope as weighted sums of    per-stage slack table of the placed
                 latency to 23 clocks                          Sx and Sux with per-mask weights,         sector (run 3, worst stage +0.26 ns) and
                                                               clamped residuals, four stages            a latency of 20 clocks in the bench
DR-9   medium    An outline sized from the synthesized area    Outline sized for 50% in the final        floorplan check, 45.1% routed (run 6);
                 reaches 57% placed and 65% routed             partition                                 outline re-derived, level check 48 to
                                                                                                         52% (runs 10, 12, 14)
DR-10  low       Floorplan coordinates off the SRAM and        Partition size and spacing on the 0.46,   floorplan and stage checks of the placed
                 routing grids                                 0.92 and 2.72 um grids, SRAM top edges    top (run 4); global and detailed route of
                                                                                                         the top, 0 faults (runs 7 to 9, 11 to 17)
                                                               0.8 um above a multiple of 6.9 um
R-1    high      A noise cluster in key layer 2 leaves the     Seeds from layer pairs 2-3, 1-4 and 0-5,  bench case ``key_layer_noise``
                 single seed (6, 3), and a good five-layer     duplicates removed, ranked by charge
                 track is lost
R-2    high      A neighbour's six-layer track wins the        Every fit is tested for its position      bench case ``neighbour_track``
                 selection and is then dropped, losing the     before the fits are compared
                 sector's own
R-3    high      An asynchronous reset of one domain clears    Asynchronous assertion only in a reset's  bench runs ``clk_reset``, ``apb_reset``
                 handshake flops of the other while it runs    own domain; the other learns of it        and ``handshake_reset``; crossing check
                                                               through a stretched synchronizer          of the top's sign-off (runs 8, 9, 12, 14)
R-4    high      The beat in which ``l1a`` is sampled was      ``l1a`` sampled only in beat 0, one high  bench run ``l1a_beat``, one-clock pulses
                 undefined, so a one-clock pulse could be      sample is one accept                      in beat 0 and in beat 1
                 missed
R-5    medium    An inclined track across a boundary is kept   The sorter drops the lower-ranked of two  bench case ``boundary_inclined``
                 by both sectors and displaces a real second   adjacent-sector segments that agree in
                 track                                         position (3/4 strip) and slope
=====  ========  ============================================  ========================================  ========================================
