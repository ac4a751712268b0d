..
   ===========================================================================
   design_review.rst : review findings with their fixes and tests
   ===========================================================================

========================================
Cathode LCT Segment Finder: Design Review
========================================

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

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix                                             Test or run
=====  ========  =================================================  ==============================================  ==========================================
DR-1   high      Two tracks at local strips 1 and 5 with the        Seeds from key-layer pairs in charge order,     bench case ``dr1_two_tracks``, both charge
                 larger charge alternating by layer give 64         each taking the nearest in-road cluster in      orders, in every sector
                 combinations for a budget of 4, and ranking by     every other layer
                 second-ranked clusters issues only mixtures
DR-2   high      A track across a sector boundary between layers   Overlap strips become edge clusters, and a      bench case ``dr2_boundary``, each
                 2 and 3 leaves each sector three layers            segment is kept only on its own strips          boundary split after every layer
DR-3   medium    A noise cluster three strips off in a missed       The road leaves out clusters outside it, so     bench case ``dr3_noise``
                 layer forces a six-layer fit that fails the cut    the five-layer fit is made
DR-4   high      Accepts dropped at a full FIFO misalign every      Four words for every accept, "no data" for an   bench run of an accept burst with
                 later event                                        accept that found the FIFO full, in order       ``rdo_ready`` held low
DR-5   medium    An accept soon after reset reads words never       A saturating count of BXs written since reset   bench run of an accept right after
                 written since that reset                           gives "no data" words, not decoded or counted   ``rst_n``, four-state reset run
DR-6   high      A reset of one side of the APB toggle handshake    Four-phase handshake, cross-domain reset        bench runs of each reset at every
                 replays or delays an access                        information passed synchronously and            handshake phase, access in the first
                                                                    stretched, refused accesses never executed      cycle after each reset
DR-7   low       ``rst_n`` cut the anode pass-through               Anode stations without reset                    bench anode latency across an ``rst_n``
                                                                                                                    pulse
DR-8   high      The fit did not fit five stages, pushing the       Position and slope as weighted sums with        placed slow-corner timing of the sector
                 latency to 23 clocks                               per-mask weights on Sx and Sux, clamped         with a per-stage slack table; the
                                                                    residuals, four stages                          ``trigger_latency_cycles`` figure
DR-9   medium    An outline sized from the synthesized area         Outline sized for 50% in the final partition    floorplan check of placed and routed
                 reaches 57% placed and 65% routed                                                                  utilization
DR-10  low       Floorplan coordinates off the SRAM and routing     Partition size and spacing on the 0.46, 0.92    legal macro placement in sign-off, top
                 grids                                              and 2.72 um grids, SRAM top edges 0.8 um above  global route without overflow
                                                                    a multiple of 6.9 um
R-1    high      A noise cluster in key layer 2 leaves the single   Seeds from layer pairs 2-3, 1-4 and 0-5,        bench case ``key_layer_noise``
                 seed (6, 3), and a good five-layer track is lost   duplicates removed, ranked by charge
R-2    high      A neighbour's six-layer track wins the selection   Every fit is tested for its position before     bench case ``neighbour_track``
                 and is then dropped, losing the sector's own       the fits are compared
R-3    high      An asynchronous reset of one domain clears         Asynchronous assertion only in a reset's own    bench reset runs; crossing check of the
                 handshake flops of the other while it runs         domain; the other learns of it through a        netlist
                                                                    stretched synchronizer
R-4    high      The beat in which ``l1a`` is sampled was           ``l1a`` sampled only in beat 0, one high        bench run with one-clock pulses in beat 0
                 undefined, so a one-clock pulse could be missed    sample is one accept                            and beat 1
R-5    medium    An inclined track across a boundary is kept by     The sorter drops the lower-ranked of two        bench case ``boundary_inclined``
                 both sectors and displaces a real second track     adjacent-sector segments that agree in
                                                                    position and slope
=====  ========  =================================================  ==============================================  ==========================================
