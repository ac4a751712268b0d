..
   ===========================================================================
   placement_one_engine.rst : placement with one fit engine
   ===========================================================================

===========================================
Run 3: Placement of both levels, one engine
===========================================

After FIT_ENGINES was set to 1 (run 1), the sector outline was derived again
from the synthesized area (Floorplan, section 2) and both levels were placed
again. The sector's outline is 584.20 x 875.84 um, and the top's partition row
moved with it.

==================================  ===============  ===================
Figure                              Sector           Top
==================================  ===============  ===================
Synthesized cells                   18,977           15,001
Registers                           2,458            5,858
WNS / TNS after global placement    +0.204 / 0       -2.168 / -7.063
WNS / TNS after legal placement     +0.260 / 0       +0.692 / 0
Utilization (floorplan check)       43.4%            18.3% outside macros
Floorplan check                     13 of 13         20 of 20
Stage check, func and shift         clean            clean
==================================  ===============  ===================

The top's miss at global placement was again the pedestal read back
(``u_strip_input/pedestal_read_data``, -2.168 ns, 5 endpoints) and the
configuration read data (-0.010 ns).

The slack of each pipeline stage of the sector after legal placement is given
in the following table (worst register group of the stage, design review
DR-8). Every stage meets 12.475 ns, the tightest by 0.26 ns.

=====  ==========================  ================================  ==========
Cycle  Station                     Worst register group              Slack (ns)
=====  ==========================  ================================  ==========
4      Peak register               ``layer[0].u_peak_finder/peaks``  1.507
5      Cluster register            ``layer[2].u_cluster_select``     3.716
6      Gatti ratio                 ``u_gatti0/ratio_remainder``      0.931
7      Gatti position              ``u_gatti0/middle_pos``           0.614
8      Gatti output                ``u_gatti1/out_pos5``             2.480
9      Road register               ``u_enumerator/seed_road``        0.260
10     Candidate register          ``u_enumerator/charge``           0.449
11     Combination register        ``u_enumerator/slot_choice``      0.417
12     Fit sums                    ``u_fit_engine/sum_ux``           0.549
13     Fit products                ``u_fit_engine/a_round``          0.373
14     Fit residuals               ``u_fit_engine/residual_error``   0.709
15     Fit chi-square              ``u_fit_engine/chi2``             0.558
16-17  Best select                 ``u_best_select/segment``         4.824
18     Output (port budget)        ``sec_segment``                   2.930
=====  ==========================  ================================  ==========

The sector input register (cycle 3) is not among the 40 worst groups. The
utilization after legal placement is 43.4% against the 50% target of the
final partition (design review DR-9); taps, clock tree and repair are
expected to add the rest.

Not run: clock tree, routing, hold at the fast corner, IR drop.
