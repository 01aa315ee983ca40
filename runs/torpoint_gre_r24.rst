torpoint_gre r24 to r30: the merge band's density, padding and the routed timing
=================================================================================

These runs took the top from r23's unclosed route (4,072 router violations)
to a detailed route with two markers. Each started from the synthesized
netlist of r23 (the RTL of commit 854e393) and the partition of commit
b891bfe (partition run r10). Runs r24 to r27 went to global routing, r26
on to detailed routing and the ECO round; r28 to r30 changed only the
repair steps after the clock tree or at global routing.

1 Cause of r23's violations
---------------------------

The router's markers of r23 lay at x = 220 to 232 um and y = 107 to 117 um
(1,144 of 4,072 in one 20 x 10 um window), at the west end of partition 3's
join strip, with the plane link 3 and chain end 0 groups below it; the next
windows were under partitions 1 and 4. A density map of r23 (cell area in
10 x 2.7 um bins) showed the cause:

- after global placement, the band's groups filled its upper two thirds
  (y = 96 to 110 um) at 55 to 65%, the placer's target of 0.55, and left its
  lower third (y = 88 to 96 um) at 0 to 25%, since every group's pins pull
  north toward the partitions;
- after the tree, hold and slew repair, the same bins held 75 to 90%, and
  the join strip under the partitions 50 to 85% (slew buffers);
- global routing overflowed almost only horizontally (11,144 of 12,181
  tracks), in the band between x = 100 and 280 um; 2,317 horizontal routes
  crossed the cut at x = 230 um, of which 949 were the west chain's joins,
  201 the translator's row entries (x = 81 um) on their way to a row mux in
  the dispatcher's column (x = 271 um), and 562 local nets of the chain
  ends.

2 Runs
------

=====  ===================================================  ==============================================
Run    Change                                               Result
=====  ===================================================  ==============================================
r24    placement target 0.55 to 0.40, one site of padding   global-route overflow 23,236 tracks: the cells
       on each side of every cell                           spread and the wire length grew (HPWL +6%)
r25    back to 0.55, no padding; logic fed only by other    overflow 12,001; 2,099 routes cross x = 230 um,
       units' registers leaves the dispatcher's group       the 201 row entries no longer
r26    r25 with one site of padding in global and detailed  overflow 265 tracks; detailed routing 2 markers
       placement                                            (metal spacing on M4 at two SRAMs' top edges)
                                                            in 4 minutes
r27    r25 with a join strip of 8.1 um (5.4)                overflow 5,001; not taken further
r28    r26 with the flow's repair at global routing         repair_design put 217,692 buffers on 155,029
                                                            nets (+25.8% area); stopped
r29    r26 with setup repair only on the global routes      worst setup -486.4 ps on the global routes'
       (grt_repair.tcl, 30 ps margin)                       parasitics, -304.0 ps after the repair and
                                                            hold -71.8 ps; not taken further
r30    r26 with a 150 ps setup margin in the repair after   see below
       the tree
=====  ===================================================  ==============================================

3 r26: routed, and its ECO round
--------------------------------

After the tree the flow's repair reached setup -16.8 ps (host_ready to a
slice's output gate) and hold +8.0 ps on placement estimates. Detailed
routing ended with two markers in 4 minutes (DRT-9910): metal spacing on M4
one track above the top edge of the key cache's way-1 descriptor SRAM and
of the index ring SRAM, beside their clock pins. The ECO round on the
routed wires (tools/eco_top.tcl) found setup -218.3 ps and hold -19.3 ps at
SS and FF, and 11,046 pins at or over their slew or load limits; it mended
hold (+7.9 ps) and routed again to the same two markers, but its last round
was undone (setup stayed at -218.3 ps) and 366 pins stayed over their
limits.

The routed misses are long cross-die paths that the repair after the tree,
with wires priced at M4, saw as met. 581 endpoints miss at SS on the flow's
extraction; by start and end:

====================================================  =========  =========
From, to                                              Endpoints  Worst ps
====================================================  =========  =========
translator's row pointer to the dispatcher's intake   76         -200.7
dispatcher's request address to plane links 2 and 3   160        -180.3
dispatcher's request key to plane links 2 and 3       92         -202.9
translator's command key to the dispatcher's intake   32         -164.2
configuration lifetime to plane link 7                14         -129.1
west chain's mid registers to its end registers       10         -213.2
configuration plane mask to the dispatcher            6          -218.5
====================================================  =========  =========

4 Fixes taken
-------------

- regions.tcl: logic that only other units' registers feed stays out of the
  dispatcher's group (own_logic).
- config.mk: one site of padding in global and detailed placement.
- sram_edges.tcl: two M4 tracks along each SRAM's top and bottom edge are
  obstructed, against r26's two markers.
- tools/eco_top.tcl: the ECO round of the partition on the top's routed
  database, ahead of keep_route.tcl.
