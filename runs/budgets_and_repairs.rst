..
   ===========================================================================
   budgets_and_repairs.rst : segment budgets, hold padding, top on the new
   outline
   ===========================================================================

==========================================================
Run 11: Segment budgets, hold padding and the new top
==========================================================

The top was built on the partition of run 10 (trial 10m), and the new flat
timing and partition budget check (``make flat-timing``,
``make partition-budgets``) were run on every trial. Four faults came up and
were fixed in order. The trials are given in the following table. Slacks are
the hold repair stage's own extraction of the routed top (two corners in one
session), flat figures are from ``make flat-timing``.

=====  ==========================================  =========  =========  ===========  ===========  ==============
Trial  Change                                      Top setup  Top hold   Flat setup   Flat hold    Budget misses
=====  ==========================================  =========  =========  ===========  ===========  ==============
11a    top on trial 10m, hold ECO skip when met    +0.973     +0.066     n/a          n/a          n/a
11b    segment output budget 8.0 to 10.5 ns        +0.061     +0.055     +0.116       -0.013       10 setup
11c    own repairs at global route, missed-only    +0.045     +0.106     +0.235       +0.025       2 hold
       hold, ECO margin 0.10 ns
11d    segment budget 10.2 / -0.15 ns              +0.754     +0.117     +0.062       +0.088       none
=====  ==========================================  =========  =========  ===========  ===========  ==============

1. Segment budget
=================

On run 9's layouts the new budget check found every copy's ``sec_segment``
outputs 2.1 ns short of their 8.0 ns budget: the top's rank of four segments
into the sorter register takes about 10.1 ns, the partition's side 2.0 ns.
Flat timing met because the partition used little of its share. The budget
was raised to 10.5 ns in 11b. There the partition's new views gave the top's
worst path, from ``u_sector2/sec_segment[8]`` into ``u_sorter/second[7]``,
+0.13 ns, and the check missed on 5 pins by up to 0.283 ns.

2. Hold padding
===============

That path held a ``dlygate4sd2_1`` of 0.76 ns at ss_100C_1v60 right behind the
partition pin. Its endpoints met hold by +0.52 ns at ff_n40C_1v95 with it,
and by about +0.3 ns without it, in one corner or two. The repairs at global
route had put in 364 such cells, and the router's hold repair also pads
endpoints that meet the margin narrowly. The flow's own repairs at that step
were replaced by the same steps in ``flow/common/global_route_repair.tcl``,
which mend hold only where an endpoint misses the margin, as the clock tree's
repair and the ECO stage now do. The top's global-route stage then put in 179
hold cells, the partition's 8 in place of 64, and flat setup rose from +0.116
to +0.235 ns (11c).

3. Hold at the top's strip inputs
=================================

In 11b flat timing missed hold by 0.013 ns at 15 strip inputs, which the top's
own analysis met by +0.055 ns. The port budgets count from the mean clock
arrival of the registers that each analysis holds: the top's alone in its
flow and sign-off, those of both levels in flat timing, where the
partitions' registers arrive 0.03 to 0.06 ns earlier at ff_n40C_1v95 and
0.10 to 0.19 ns earlier at ss_100C_1v60. The partitions' early clock also
helps the segment paths into the sorter, so the tree was left as it is and
the ECO's hold margin was raised from 0.05 to 0.10 ns. It then added 37
delay cells and 5 slew buffers (11c).

4. ECO routing
==============

In 11c the ECO's first detailed routing call left 480 faults on the anode
bus's met5 wires near the repeaters, where the incremental global route had
taken detailed wires off beside the new cells, and stopped because the count
no longer fell. A second call went on from those wires and ended at 0. The
ECO now calls the router until its report is empty, three times at most, and
fails after that.

5. Segment hold
===============

11c's budget check missed hold on ``u_sector3/sec_segment[2]``: the top's
first cell there needs the segment held 0.125 ns after the partition's mean
clock, against the 0.05 ns that a minimum output delay of 0 gives, because
the top clocks those registers later. A minimum output delay of -0.2 ns left
the partition's outputs 0.03 ns short of setup at global route, since the
hold cells it needs at ff_n40C_1v95 are three times slower at ss_100C_1v60.
With -0.15 ns and the maximum output delay at 10.2 ns (the top's side took at
most 10.0 ns in 11c) the partition met setup by +0.101 ns at global route,
and its whole sign-off passed every check but its listed control mutants
and the comparison with the figures recorded on run 8, since it ran without
``--record`` (setup +0.400 ns, hold +0.125 ns). The budget check passed on all four
copies in 11d.

6. Antenna at a partition input
===============================

The sign-off command's antenna check of 11d's top found one net over its
met3 side-area ratio: the net from a repair inverter to
``u_sector2/sec_enable`` spanned 280 um, ran 291 um mostly on met3 and read
3,327 against 3,130 with the diode that each partition input of a net under
300 um gets. The router's own check, and its repair with a 30% margin, passed
it. The ECO stage now repairs antennas with that margin after its routes and
checks them, which changed nothing on this net. The span above which a
partition input gets a buffer of its own in place of a diode was lowered
from 300 to 200 um, and the antenna check passed. That also buffered the
reset into the partitions, and flat timing in ``shift`` then missed the
reset's 12 ns bound by 0.21 ns on 30 flops of ``u_sector0``, through the
partition's bypass. So only the configuration inputs, which are static in
use, get the buffer from 200 um, and the rest from 300 um as before.

Not run on these trials: the sign-off command's whole run (only its
``slack``, ``electrical`` and ``clocks`` groups on 11c's top, which passed),
the partition's bench and mutants, scan and equivalence.
