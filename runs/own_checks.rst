..
   ===========================================================================
   own_checks.rst : scan, reset, equivalence and coverage checks
   ===========================================================================

=============================================
Run 5: Project checks on the placed netlists
=============================================

The checks that the sign-off command does not make were run on the legal
placement of both levels (synthesis of 18,977 sector cells and 14,688 top
cells, as in run 4). The results are given in the following table.

==========================  ==============================================  ==============================
Check                       Result                                          Seen to fail on
==========================  ==============================================  ==============================
Scan shift, sector          4 chains of 614, 616, 614 and 614 flops, 0      two scan inputs swapped (805
                            errors in 3,336 shift clocks                    errors); one chain cut
Scan shift, top             21 chains: sector chains as above in all four   the same two changes in the
                            copies, clk chains of 1,453, 1,454, 1,453 and   top's netlist
                            1,452 flops, pclk chain of 87, 0 errors in
                            7,526 shift clocks
Four-state reset            no trigger, readout or APB output unknown in    a copy of the RTL whose FIFO
                            231 clocks after reset; four no-data words for  count has no reset
                            an accept that reaches back before the reset;
                            counters and status known
Equivalence, sector         placed netlist equal to the RTL, outputs from   one gate changed from nand2 to
                            any start and register by register, about 40 s  nor2 (exit 1)
Equivalence, top            placed netlist equal to the RTL with the        the same change (exit 1)
                            partitions as boxes
Coverage (sign-off)         lines 99.8% (572 of 573), branches 97.3%        not applicable
                            (291 of 299)
==========================  ==============================================  ==============================

Every scan flop lies on exactly one chain, 2,458 in the sector and 5,899 at
the top. The equivalence proofs hold the scan enable and test mode at 0, so
the scan path is covered by the shift simulation alone. At the top the proof
runs with its glitch rule off, because of the two clocks, so crossings are
left to the sign-off crossing check, which needs the routed layout and was
not run.

Not run: the shift simulation with a random start state, scan on a netlist
after the clock tree, and a swap between two different chains in the
self-test.
