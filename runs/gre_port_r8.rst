gre_port r8 to r10: the top's M6 in the partition's south third
===============================================================

The top's routing (top runs r17 and r18) used the partition's reserved M6
bands only near the partition's south edge. These runs move the reserved
third of the partition's M6 tracks into one region along its south edge,
next to the top's merge band, and then repair the static drop that this
cost. The RTL of the partition is unchanged.

1 Runs
------

The runs are listed in the following table. Setup and hold are the flow's
slack after the ECO round on the routed partition.

====  ========  ==================================================  ===========  ==========  =======
run   commit    reserved M6                                         setup/hold   markers     drop
====  ========  ==================================================  ===========  ==========  =======
r7    c70b992   ten bands of 3.7 um every 11.1 um                   +51.2/+8.3   0           0.197%
r8    1f77db8   south 36.99 um                                      +39.4/+8.0   0           0.895%
r9    b891bfe   south 37.99 um around a 1.6 um gap with one pair    +45.2/+8.2   0           0.254%
====  ========  ==================================================  ===========  ==========  =======

2 Static drop of r8
-------------------

The sign-off run's ir check on r8 failed at both rails:

.. code-block:: text

   fail drop/VDD: 0.89529 % (at most 0.75), 6.27 mV at clkbuf_leaf_24_core_clk (30.24, 16.47)
   fail drop/VSS: 0.86057 % (at most 0.75), 6.02 mV at clkbuf_leaf_13_core_clk (29.322, 18.9)

With the M6 supply straps only north of the reserved region, the cells of
the south third reached them over up to 37 um of M5 strap. r9 splits the
region around a 1.6 um gap in its middle that holds one VDD and VSS pair,
and extends it by 1.6 um so that the top keeps its 577 tracks. The
floorplan check now allows one supply pair in each part of the region.

3 Effect on the top
-------------------

With the south third reserved, the top's global-route overflow fell from
151,022 tracks (r17) to 94,141 (r18) on the same top floorplan. The M6 over
the partitions' south third then carried 3,000 to 8,000 um of the top's
wire in each 1 um row, against under 1,000 beyond the first band before.

4 Sign-off of r9 (run r10)
--------------------------

The sign-off run on the layout of r9 (commit 181ffce, with the merge RTL of
commit 854e393 in the bench) ended SIGNOFF PASS with 26 checks passing. Its
figures are recorded in ``signoff.csv``; the main ones are listed in the
following table.

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
setup slack, func, SS / TT / FF          +42.9 / +122.1 / +159.7 ps
hold slack, func, SS / TT / FF           +32.4 / +16.9 / +7.9 ps
hold slack, shift, FF                    +6.0 ps
clock skew, latency                      42.5 ps, 171 ps (core_clk, SS)
static drop                              0.254% (1.78 mV)
power (workload)                         4.82 mW
DRC, LVS, router violations              pass, pass, 0
coverage, mutants                        99.1% / 98.0%, 26 of 30 (16 of 20)
=======================================  ===================================
