torpoint_gre r5: placement with scan stitched late and regions released
=======================================================================

The netlist of r4 (commit bf0589b) was placed with the fixes of r4: scan
chains stitched on the final global placement, placement regions released
and the partition row closed before repair, the placer's routability and
timing modes off. Global placement converged at iteration 180 (overflow
0.094). The top's own region starts at 51.1% utilization (8,011 um2 of cells
and 25,281 um2 of SRAM), against 49.0% in r1.

1 Results
---------

The following table gives the placed design before and after a trial setup
repair (repair_timing -setup, two passes) at the slow corner with ideal
clocks and placement parasitics.

==============================  ==========  ==============
item                            as placed   trial repair
==============================  ==========  ==============
worst setup slack (core_clk)    -1,068.6    +39.1 ps
setup TNS                       -313.9 ns   0
failing endpoints               1,919       0
worst hold slack                -7.1 ps     -0.2 ps
repair_design buffers           25,702
long wires found                11,451
utilization in detailed place   76.7%
mean / largest displacement     4.1 / 132 um
==============================  ==========  ==============

Before the trial repair the worst paths were LIFETIME into the links (a
static register with one flop per bit across the die, -1,069 ps), the
two-stage multiply in gre_translate (-683 ps) and the merge region's reset
synchronizer into the links (-557 ps). Repair closes all of them; none
needs an exception.

2 Not run
---------

The clock tree, routing and sign-off of this netlist. The next run takes the
committed RTL (pin reset synchronizers) through the clock tree and the
global route.
