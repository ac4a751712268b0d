..
   ===========================================================================
   placement_two_engines.rst : first placement of both levels
   ===========================================================================

==================================================
Run 2: First placement of both levels, two engines
==================================================

Both levels were taken through synthesis, floorplan, scan-flop swap, power
grid, global placement, scan stitching and legal placement, with the sector
built with two fit engines on a 628.36 x 943.84 um outline. The results are
given in the following table.

==================================  ===============  ===================
Figure                              Sector           Top
==================================  ===============  ===================
Synthesized cells                   22,420           14,644
WNS / TNS after global placement    +0.146 / 0       -5.509 / -32.76
WNS / TNS after legal placement     +0.226 / 0       +0.462 / 0
Utilization                         43.4%            23.0%
==================================  ===============  ===================

At global placement, which runs before port buffering and design repair, the
top missed setup on long unbuffered nets. The worst were the pedestal read
back (``u_strip_input/station_index`` to ``pedestal_read_data``, a 192-way
selection across the 2.6 mm south band, -2.98 ns), the L1 offset into the read
enable of the readout (-5.51 ns) and the sector outputs into the sorter
(-5.27 ns). All were met after legal placement with repair. The pedestal read
back reached -23.7 ns in one trial in which the strip input unit spread out,
so it was marked for a change in the RTL (run 4).

The sector's worst stages after legal placement were the road register
(0.227 ns, from the Gatti position registers) and the fit products (0.226 ns).
