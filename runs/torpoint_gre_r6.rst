torpoint_gre r6: clock tree and global route of the committed RTL
=================================================================

The committed RTL (commit ceb545c, with the pin reset synchronizers) was
taken through placement, the clock tree, the repair on the built tree and
the global route (flow of commit f1bdad6, chain ends at the centre of
the band). Placement repair inserted 26,198 buffers, and detailed placement
read 76.7% utilization.

1 Clock tree
------------

Each of the 21 SRAMs got its own clock buffer beside its clock pin, fed
from the net above its nearest ungated leaf buffer, 2.8 to 19.7 um away.
The tree builder reported core_clk latency of 211.9 to 415.9 ps; by the
timer the registers of core_clk lie 81.4 ps apart, under the 100 ps target
through the hierarchy. hclk has 5.6 ps of skew at 92 to 98 ps.

2 Repair on the built tree
--------------------------

The repair after the tree started from -1,099 ps (TNS -297 ns, 1,817
endpoints, the LIFETIME copies) and ended with setup met at +10.9 ps and
hold met at +8.0 ps (the 8 ps margin), with 13,439 setup buffers and 4,800
hold buffers (9,919 in r2, where -406 ps remained).

3 Global route
--------------

The global route overflowed and stopped (GRT-0116).

.. code-block:: text

   M2   969824  629850  64.94%   58 /  0 / 264889
   M4   992349  706448  71.19%   34 /  0 / 216379
   M6  1423147 1222696  85.91%   32 /  0 / 327920
   M7  1760488 1438646  81.72%    0 /  7 / 143816
   Total          7947475       5910128           74.36%   124 / 23 / 1105189
   [INFO GRT-9011] Tightest area (277.0, 103.7) (279.3, 106.0) um: 3314% of
   what detailed routing can fill; 53.9% of the die is above 100%.

Of the 20,000 congestion markers in the report, 7,819 (243,000 tracks of
overflow) are horizontal in the merge band and 8,860 lie in the top of the
reorder row, between x = 150 and 350 um; the worst gcells lie under the
partitions' south edges. The chain-end groups of all eight slices stood at
the centre of the band, so the band there carried both chains' words in and
each slice's word back out toward its slice, about two beat buses, where
the floorplan provides for one.

4 Fix for r7
------------

Each slice's chain-end group is placed above its slice, so that every cut
through the band crosses the west chain's words of the slices east of the
cut and the east chain's words of those west of it. The band takes 3.24 um
of the north channel, which holds no cells since r4 (band 18.36 um, north
channel 1.08 um).
