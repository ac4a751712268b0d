..
   ===========================================================================
   README.rst : functional ECO of revision 2, release 1.3
   ===========================================================================

===============================
Functional ECO of release 1.3
===============================

These are the patches, scripts, make rules and sign-off configurations of
the all-layer functional ECO that put revision 2 (the ``DUP_WINDOW``
register) on release 1.2's routed top as release 1.3. Release 2.0 builds
revision 2 from its RTL, so they are not part of the build or of the
continuous integration here.

They run at commit ``36c9ab5``, where each file stands at the same path
without the leading ``eco/release_1_3/`` (the two patches and the register
list in ``eco/``), and ``make signoff`` there rebuilds release 1.3. The
record of those runs is "Runs 18 to 24: functional ECO of revision 2,
release 1.3" in the runs folder.
