torpoint_gre r7 to r9: global routes of the merge band
======================================================

These runs took the committed RTL (ceb545c) from placement to the global
route with three arrangements of the merge band, looking for one that the
global router can fit. Each repaired setup and hold on the built tree (the
table below); each global route overflowed.

1 Runs
------

The runs are listed in the following table. Overflow is the global router's
final total after its congestion iterations, and the share is that of the
die above 100% of what detailed routing can fill (GRT-9011).

====  ========================================  ==========  =====  ==========  ==========
run   band                                      overflow    share  setup/hold  utilization
====  ========================================  ==========  =====  ==========  ==========
r6    15.12 um, both ends at the centre         1,105,189   53.9%  +10.9/+8.0  76.7%
r7    18.36 um, each slice's ends above it      1,198,832   49.8%  +16.4/+8.0  78.6%
r8    as r7, buses priced at M4, M5-M7 at 0.15  1,187,469   57.1%  +19.8/+8.0  not read
r9    30.24 um (11.9 um channels, 576.7 x       1,017,345   43.9%  +19.3/+8.0  70.2%
      230.9 um die), ends above their slices
====  ========================================  ==========  =====  ==========  ==========

Setup and hold are the slack at the slow and fast corners after the repair
on the built tree (hold carries its 8 ps margin). Utilization is that of the
rows that detailed placement reads, with the repair buffers.

2 Detailed routing of r8
------------------------

The global route of r8 was taken through with its overflow
(-allow_congestion), and detailed routing started. After its first pass it
counted 4,585,968 violations and after the second 1,734,721; the router
then stopped (DRT-9910, DRT-9976: 120,350 nets meet in far more places than
rounds can part) and the flow ended on unrouted nets. No layout was written.

3 Diagnosis
-----------

In every run the overflow lies in the merge band between x = 150 and 350
um, horizontal, and in the top of the reorder row under it. For r9 the
drivers of the nets through the band's centre were traced back through
their repeaters: 552, 526, 471 and 463 of them come from the beat buses of
partitions 2, 5, 4 and 3, 451 and 341 from the mid chain registers, and
about 170 from all other logic. With each slice's end registers above its
slice, partitions 2 to 5, which feed the chain ends straight, send their
whole 1,038-bit buses across the centre, and the mid stages theirs as well.
With both ends at the centre (r6) the band carried both chains in and the
words back out to the slices. Wider channels and a taller band (r9) lowered
the overflow by only 15%.

4 Fix for r10
-------------

Each chain's end register sits under the boundary between the two
partitions that feed it straight (2/3 for the west chain, 4/5 for the east
chain), and the slices' write registers take the OR of the two ends, so
that a cut through the centre crosses one bus: the west end's words of the
eastern slices and the east end's words of the western ones.

5 r10 and r11
-------------

r10 placed each chain's end register under the boundary between the two
partitions that feed it straight (2/3 and 4/5). The floorplan's own track
count stopped it before placement: 1,294 wires on 1,361 tracks (95%) at the
centre cut of the reorder row, over its 90% limit.

r11 (commit 6355294) returned to 7.65 um channels (die 546.9 x 219.0 um,
region at 51.1%) with both chain ends at the centre, the 18.36 um band and
the layer settings of r8. After the tree, setup was met at +23.3 ps and hold
at +8.0 ps with 4,469 hold buffers; core_clk registers lay 86.4 ps apart by
the timer (latency 226 to 415 ps). Placement repair inserted 39,366 buffers
and the repair after the tree 32,668, and detailed placement read 78.2%. The
global route overflowed by 888,595 tracks (69.7% of the resources in use,
52.9% of the die above 100%), the lowest of these runs, and the top stays
without a routed layout. The design review's R43 holds the finding.
