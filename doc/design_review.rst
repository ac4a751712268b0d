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
R-5. Revision 2 and the release 2.0 plan were reviewed once in the same way,
which gave DR-11 to DR-13. The rows V2-1 to V2-4 are not findings but the
cases that revision 2 is tested for, a ``DUP_WINDOW`` write during traffic,
each reset alone and an access in the first cycle after each reset. The fix
of every finding is part of the specification, and its test or run is named
in the last column.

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
                 every later event                             for an accept that found the FIFO full,   accepts with ``rdo_ready`` held low,
                                                               in order; a 16-bit pending count, and     then 1,100 accepts, one per BX, that
                                                               each event numbered by its own accept     end 1,092 pending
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
DR-11  high      With sectors 1 and 2 at positions 506 and     A register is gated only where its        bench case ``dr11_duplicate_then_apart``
                 518 in one BX and at 300 and 700 in the       skipped values are shown unused or        in the cases run, ``trig_data`` in the
                 next, a sorter register gated to load once    unchanged, and the sorter loads           second beat after a duplicate pair at
                 per BX in cycle 18 sends 0 instead of sector  ``second`` in cycle 19 or every cycle;    each boundary; a sorter loading
                 2, because the held duplicate flags are       the sorter comment and the station table  ``second`` only in cycle 18 fails it in
                 still the previous BX's                       corrected                                 every BX
DR-12  low       At about 1% spare cells (16 or 17 groups),    About 30 groups at the top, a row         spare count and largest distance to a
                 points of the top's 2,960 um bands lie about  centred in each band and three in each    group at both levels: run 25, floorplan
                 300 um from a group, and the 90 um north      margin, and 24 groups on a 139 um pitch   check, 24 groups and 99.3 um in the
                 channel has none within 400 um                in the partition                          partition, 30 groups and 215.2 um at
                                                                                                         the top
DR-13  low       The power baseline for release 2.0 was        Baseline and per-instance groups taken    before-and-after power table by unit and
                 release 1.2's, while revision 2's ECO         from revision 2, with both given in the   class: run 25 ("Run 25: release 2.0",
                 database draws 0.25 mW more in the top's own  plan                                      section 1), revision 2's run 24 as the
                 logic                                                                                   baseline
V2-1   case      A ``DUP_WINDOW`` write during traffic         The BX is sorted wholly with the windows  bench run ``dup_window``, five writes
                                                               held in its cycle 18                      alternating a narrow and the reset
                                                                                                         window; every ``trig_data`` beat matches
                                                                                                         the model's outputs of one window, the
                                                                                                         change lies between the request's
                                                                                                         synchronizer and the acknowledge's, and
                                                                                                         the value reads back
V2-2   case      ``rst_n`` alone in mid-traffic                ``DUP_WINDOW`` returns to its reset       bench run ``dup_window``, a write
                                                               value, and accesses end with ``pslverr``  refused during the reset, every BX from
                                                                                                         the release sorted with the reset
                                                                                                         window, ``DUP_WINDOW`` read back at its
                                                                                                         reset value; also ``registers`` and
                                                                                                         ``clk_reset``
V2-3   case      ``presetn`` alone in mid-traffic              ``DUP_WINDOW`` is kept and the data path  bench run ``dup_window``, ``trig_data``
                                                               runs on                                   checked against the narrow window's
                                                                                                         outputs through and after the reset;
                                                                                                         also ``registers`` and ``apb_reset``
V2-4   case      An access in the first cycle after each       After ``presetn`` the access waits until  bench runs ``dup_window`` and
                 reset                                         the handshake is idle, and after          ``registers``, a ``DUP_WINDOW`` read in
                                                               ``rst_n`` it is refused until the clk     the first cycle after ``presetn`` done
                                                               side is out of reset                      after at least 3 wait states with the
                                                                                                         kept value, and a write in the first
                                                                                                         cycle after ``rst_n`` ending with
                                                                                                         ``pslverr`` and changing nothing
=====  ========  ============================================  ========================================  ========================================
