torpoint_gre r40 to r43: the outline at 52%
=============================================

The locked limits hold the top's die to 119,014 um2, the outline at which its
own region starts at 52% (section 7.2 of the specification). Release layout
r39 is 576.72 x 230.85 um (133,136 um2, 42.7%). These runs tried outlines
within the limit on the RTL of commit 0d4e221 and the flow of commit
f1e3550, each judged at global route (overflow, the guides at every cut,
slack after the tree) before any detailed routing. Each ran at five threads,
the partitions at six. Every figure of the guides comes from `make
route-cuts` on the run's 5_1_grt database.

1 Starting point: r39's global route
------------------------------------

The die's height is the column: 3.24 um of north channel, the 110.97 um
partition, the 28.08 um merge band, the 84 um reorder row and the south
strip. At 2.5:1 and 119,014 um2 the die is at most 545.47 x 218.19 um. The
row of eight partitions with 2.16 um channels and 4.32 um side edges must
fit the width, so a partition at 52% is at least 103.1 um tall and the band
at most 23.37 um.

r39's guides at the fullest cut of each region are listed in the following
table. The band's M4 and M6 carry the two chains (1,038 wires each at the
root), the joins under each partition and the words from the chain ends at
the root to the slices; M2 there is mostly the band cells' own wiring. The
reorder row's M6, over the SRAMs, is little used east of x = 430 um.

=========  =====  ======  =====  =====
Region     Layer  Nets    Free   Share
=========  =====  ======  =====  =====
band       M2     493     630    78%
band       M4     535     585    91%
band       M6     380     410    93%
partition  M6     390     544    72%
reorder    M6     730     1,247  59%
=========  =====  ======  =====  =====

Over the band and the partitions' reserved M6 together, the fullest cut
holds 1,239 nets on 1,539 free M4 and M6 tracks (80%), against 1,054 wires
in the floorplan's own count at that cut (`track_count.tcl`), which leaves
out the band cells' local wires and the router's detours.

2 Runs
------

=====  =====================================================  ==========================================
Run    Change                                                 Result at global route
=====  =====================================================  ==========================================
r40    A1. Partition 65.178 x 103.14 um (1,187 sites by 378   overflow 17,332 tracks (M2 7,950, M4
       rows of core, 52.0%, partition run r12), channels      4,765, M6 2,048, M7 1,929); 14,116 of it
       2.16 um, band 23.22 um; die 545.184 x 218.16 um        horizontal in the band; setup after the
       (118,937 um2), top region 52.1%                        tree +12.8 ps, at global route -962.7 ps
r41    A2. r40, with each slice's chain-end registers in      overflow 17,800 tracks; setup after the
       its pair's channel instead of at the root, so that     tree +3.2 ps, at global route -670.4 ps
       the end words run over the reorder row
r42    A3. r40's partition with r39's 28.08 um band; die      overflow 43 tracks; setup after the tree
       557.28 x 223.02 um (124,285 um2), top region 48.1%     +11.3 ps, at global route -636.6 ps
=====  =====================================================  ==========================================

r40 and r41 were not routed further. The runs were built from commit
f1e3550 with changes that stand only here (``f1e3550-A1`` to ``-A3`` in
runs.csv). They are
PORT_WIDTH = 65.178 and PORT_HEIGHT = 103.14 (flow/gre_port/config.mk) and
``::plan(merge_band)`` = 23.22 (r40, r41) or 28.08 (r42) in
flow/torpoint_gre/plan.tcl. r41 also hands each slice's end cells to the
group ``slice_K`` in flow/torpoint_gre/regions.tcl in place of a band item
``end_K``.

3 A1: the 52% outline
---------------------

The partition at 65.178 x 103.14 um routes and signs off like the one of
r9 (run r12: SIGNOFF PASS, 28 checks, setup +56.5 ps, hold +4.8 ps,
`runs/gre_port_r12_signoff.txt`), with 537 of its 1,611 M6 tracks reserved
for the top (577 in r9). The top placed and built its tree as r39 did, but
global routing overflowed 17,332 tracks. The guides at the fullest cuts are
listed in the following table.

=========  =====  ======  =====  =====
Region     Layer  Nets    Free   Share
=========  =====  ======  =====  =====
band       M2     451     523    86%
band       M4     508     484    105%
band       M6     351     343    102%
partition  M6     405     516    78%
reorder    M6     839     1,242  68%
=========  =====  ======  =====  =====

The band lost 17% of its tracks and the partitions 7% of their reserved
ones, while the nets along the band stayed what they were in r39 (1,060 to
1,215 on M4 and M6 at the cuts from x = 110 to 350 um). The overflow grows
toward the band's top, under the partitions' south edges: 2,840 of it lies
in the 2 um under the join strip and 1,993 to 1,829 in the 4 um below,
against about 400 in each 2 um near the band's bottom. The nets named in
the overflow report are mostly the chains' join nets (``west_joinN`` and
``east_joinN``), the wires from the partitions' beat pins to their joins
and the chain registers' outputs (in a sample of 150 unnamed nets, 52 came
from beat pins and 34 from chain or link registers).

4 A2: chain ends in the slice channels
--------------------------------------

In r39 the registers at the end of both chains sit at the root, in groups by
slice, and each slice's 128-bit word runs from the root along the band to
its pair. A2 put each slice's end registers into its pair's channel, so that
the word leaves the band at the root and can run over the SRAMs. The router
took that room (the reorder row's M6 rose to 947 of 1,242 tracks, 76%), but
the band stayed as full (M4 105%, M6 104%, M2 92%) and the overflow grew to
17,800 tracks, again mostly in the top 6 um of the band. The band's demand
at the partitions' edge is the chains and their joins, which the end
registers do not move.

5 A3: the partition's new aspect with r39's band
------------------------------------------------

With the partition of A1 and r39's band the die is 557.28 x 223.02 um
(124,285 um2) and the channels 3.89 um. Global routing overflowed 43 tracks
(39 in r39), with setup at -636.6 ps on the global routes against r39's
-515.4 ps. r42 was then routed to GDS: detailed routing and the ECO round
left no marker, and the round ended at setup +32.6 ps and hold +8.1 ps
(+27.8 ps after its input hold round), with no pin over its limits. The
top's region starts at 48.1%, which still misses 52%.

Its sign-off run (-j 6, against the partition's run r12) was stopped after
3,784 s, when the tool session that had started it ended. The checks that
had finished are listed in the following table.

========================================================  ==============================================
Checks                                                    Result
========================================================  ==============================================
lock, size, design, placement, structure, grid, equiv,    pass
crossings, bench, lvs, coverage, rtl, parasitics,
corners, gatesim, macros, power, ir, routing
slack (42 items)                                          pass: setup +31.7 / +125.3 / +174.4 ps at
                                                          SS / TT / FF in func, hold +23.8 / +13.2 /
                                                          +7.1 ps
electrical                                                fail: 10 pins over the 320 ps slew limit at
                                                          SS (worst 399.3 ps at ``_064672_/A``), 5 at
                                                          TT, on the loads of one net (``_054413_/Y``)
mutants, drc, clocks, sdc, constrained, exceptions,       not run
levels, goals
========================================================  ==============================================

The slew misses are the kind that r37's sign-off found on ``scan_en``,
which the ECO round does not see. r42 would need that net repaired and a
complete sign-off run before it could replace r39, and it still misses the
die area goal and the starting utilization.

6 A4: each slice's chain ends at its pair (r43)
-----------------------------------------------

A4 changes the merge RTL on branch ``outline-a4`` (commit a31ba47), which
is not merged. Of partitions 2 to 5, those whose pins lie west of pair k
join slice k's west chain end and the others its east end (last west
partition 1, 1, 2, 2, 4, 4, 5, 5 for slices 0 to 7), so that each slice's
128 bits run toward its pair from both sides, and each slice's ends stand
above the pair. Every partition passes the same registers as before, so
latency and grant timing are unchanged. The field bits keep their chains.
A model of the cuts with the ends at the pairs gave 1,024 to 1,280 beat
wires at every cut, against 1,024 to 1,536 with the root at the centre.

The change was reviewed before its RTL. The review judged it equivalent at
the merge's outputs, but doubted the gain, since r41 had already taken the
slice words out of the band without effect, and asked for a global route
at the 52% outline before anything else. It also found a fault in the
released RTL (design review R47). The layout used A1's outline and the
partition of run r12. Global routing overflowed 29,760 tracks, as listed in
the following table, with setup at -1,056.2 ps on the global routes (+4.3
ps after the tree).

=====  ======  ======  ======  =====  =====  =====  ======
Run    M2      M3      M4      M5     M6     M7     Total
=====  ======  ======  ======  =====  =====  =====  ======
r40    7,950   426     4,765   214    2,048  1,929  17,332
r43    14,674  370     7,599   343    4,197  2,577  29,760
=====  ======  ======  ======  =====  =====  =====  ======

At the fullest cut (x = 150 um) the band's M4 holds 512 nets on 484 free
tracks (106%), its M6 354 on 343 (103%) and its M2 457 on 523, as in r40.
The nets on the band's M4 and M6 and the partitions' reserved M6 at each
cut are listed in the following table, for every cut where r40 held more
than 1,000.

=======  =====  =====  =====  ======
x (um)   r40    r41    r43    Tracks
=======  =====  =====  =====  ======
110      1,111  1,118  1,147  1,343
150      1,067  1,150  1,113  1,343
170      1,122  1,220  1,168  1,343
210      1,215  1,166  1,225  1,343
250      1,115  984    1,218  1,343
310      1,069  1,053  1,187  1,343
350      1,178  1,098  1,178  1,343
=======  =====  =====  =====  ======

Each cut carries the chain's 1,038 wires whatever the arrangement of its
ends, and with the band's own nets that is 1,100 to 1,225 nets on 1,343
tracks. The overflow lies at the band's top under the partitions' edges,
where the joins, the beat pins' drops and the chain meet (the tightest
gcell at 168% near x = 246 um, y = 111.7 um). A4 was not routed further, and the
draft equivalence check of the two merges (bounded, six cycles when it was
stopped) is no result.

7 Result
--------

None of the three outlines within the limit routes: with the RTL of
0d4e221 the band needs about 28 um of height, and 52% admits 23.37 um. The
chain's 1,038 wires cross every cut of the band, and neither moving the
words from the root over the reorder row (r41) nor merging each slice
toward its pair (r43) brings a cut under its tracks. Meeting 52% at 2.5:1
would need a narrower beat bus along the row, and a bus of half the width
carries at most half a beat a cycle, against the merge's load of up to
0.82 beats a cycle (section 6.1 of the specification). The die area stays listed in `signoff/pending` with
r39's 133,136 um2, and r39 stays the release layout.

8 Not run
---------

r40, r41 and r43 were not routed in detail, since their global routes
overflowed by more than 17,000 tracks. r42's sign-off run did not finish
(section 5), and the project's own checks were not run on r42.
