torpoint_gre r48: the joins at the foot of the band
===================================================

Runs r40 to r43 (`torpoint_gre_r40.rst`) found the band at its top, under
the partitions' south edges, where the join gates of each partition sit in
a strip of 5.4 um. r48 tested whether the joins cause that crowding, at the
outline of r40 (partition 65.178 x 103.14 um, band 23.22 um, die 545.184 x
218.16 um), on the RTL and scripts of commit dd93a96. The join strip was
moved to the band's foot, beside the reorder row, and the other band groups
took the height above it. The partition was built to GDS at that size
(partition run r16, setup +39.9 ps and hold +8.9 ps after its ECO round,
537 of its 1,611 M6 tracks left to the top), and the top was run to global
route at five threads. The change stands only here: in
flow/torpoint_gre/regions.tcl the joins were placed from the band's bottom
edge plus the halo, and ``::plan(merge_band)`` was 23.22.

1 Result
--------

Global routing overflowed 30,604 tracks, against r40's 17,332, and the
tightest gcell was again at the band's top (166% at x = 391.0 um, y =
111.7 um, under partition 5). Setup on the global routes was -926.1 ps
(r40: -962.7 ps). The congestion report gives the overflow by layer::

    M2   12803    M3   3503    M4   7147    M5   860
    M6    3920    M7   2371    Total       30604

The guides at the fullest cut of each region (`make route-cuts` on the
5_1_grt database) are listed in the following table, with r40's.

=========  =====  =================  =================
Region     Layer  r40                r48
=========  =====  =================  =================
band       M2     451 / 523 (86%)    462 / 523 (88%)
band       M4     508 / 484 (105%)   505 / 484 (104%)
band       M6     351 / 343 (102%)   354 / 343 (103%)
partition  M6     405 / 516 (78%)    377 / 516 (73%)
reorder    M6     839 / 1,242 (68%)  961 / 1,242 (77%)
=========  =====  =================  =================

The band's cuts hold what they held with the joins at its top, and the
router took more of the reorder row's M6. Where the joins stand does not
change the demand at a cut: each cut still carries the chain's 1,038
wires, as section 7 of `torpoint_gre_r40.rst` found. Over the band, the
partitions' reserved M6 and the reorder row's M6, the fullest cut asks
2,197 of 2,585 horizontal tracks (85%), beside M2. r48 was not routed
further, and the die area stays listed in `signoff/pending`.
