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
r30    r26 with a 150 ps setup margin in the repair after   14,242 buffers more (+2.1% area) and overflow
       the tree                                             7,042 tracks; stopped at global routing
r31    r26 with the port buffers kept from repair and       setup after the tree -73.1 ps, overflow 4,358
       scan_en left free in the flow's repair               tracks; see section 6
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

sram_edges.tcl was taken back: in the first run from a clean build with it
(commit 759eaef), detailed routing stopped at once (DRT-0073), since the
bottom strip shut in the read-data pin rd_out[0] of a key cache SRAM.
r26's database, whose scripts equal commit 4d0f93c's but for comments,
stands as the top's layout. Its placement and tree ran at five threads, as
the top's make targets now pin; its routing stage ran at ten.

5 Sign-off of r26
-----------------

The sign-off command ran on r26's layout in full (commit 63d5c2a, 67 min at
12 cores; ``runs/torpoint_gre_r26_signoff.txt``). It ends SIGNOFF FAIL with
24 checks passing: lock, size, placement, structure, design, bench, grid,
coverage, equivalence, the RTL match, crossings, macros, netlist simulation,
parasitics, corners, LVS, power (165.1 mW), mutants, static IR drop (0.93% on
VDD, 0.83% on VSS), exceptions, clocks, constrained, sdc and goals.

===========  =====================================================================
Check        Result on r26
===========  =====================================================================
routing      open: the two M4 spacing markers beside the SRAMs' clock pins
slack        open: setup -203.5 ps at SS in func (475 of 40,955 endpoints), met at
             TT and FF; func hold met at every corner; shift hold -99.9 ps (SS) to
             -86.1 ps (FF) at scan_in[48] and a few chain inputs (4 to 11 endpoints)
electrical   open: 740 pins over the 320 ps slew limit at SS (113 at FF), up to
             1.70 ns; seven cfg_haddr inputs with no port buffer
drc          fail, on a pending row only: the kit's deck found nothing in the 279 of
             the die's 1,392 windows that it ran on; 358,254 markers in the 16 rules
             that stock blocks break too are not judged. The row is removed.
levels       fail: the partition's own passing run (r10, on this GDS and RTL) was
             not under the top's build folder; with it there, levels passes
             (``--only levels``)
===========  =====================================================================

The project's own checks on r26: hold buffers 3.73% of standard-cell area
(6,698 buffers) pass, SLVT 4.21% passes, the scan shift through all 57
chains (87,704 flops, partitions' final netlists included) passes with no
bit wrong, the four-state reset check of the top passes (83 control outputs
known 200 cycles after reset), utilization fails (42.6% against 52%, widest
channel 11.99 um) and the clock tree fails: core_clk skew 214.1 ps at SS
and 145.0 ps at FF against 100 ps, between the SRAM clock pins of reorder
slice 5 and of the index ring, insertion 489.2 ps (within 595 ps), tree
slew at most 130.8 ps. Flat timing across the hierarchy (both final netlists, each partition
copy's parasitics by path; the partition's from its sign-off run r10), run
one corner at a time in parallel (about 40 minutes a corner), fails on
r26's setup and skew, as listed in the following table.

======  =============  ============  =================  ======================
Corner  Setup WNS ps   Hold WNS ps   core_clk skew ps   port_clk skew, latency
======  =============  ============  =================  ======================
SS      -203.5         +18.5         214.1              9.9 ps, 158.5 ps
TT      +63.3          +14.4         170.8              7.7 ps, 117.0 ps
FF      +157.2         +4.8          145.0              8.2 ps, 94.8 ps
======  =============  ============  =================  ======================

A first flat run, with all three corners in one call, was stopped after its
slow corner when its build folder link changed under it.

6 r31: port buffers kept and scan_en free in the repair
------------------------------------------------------

Against r26's two open items of the repair after the tree (seven cfg_haddr
inputs without a port buffer, shift hold at the chain inputs), r31 kept the
3,505 port buffers from removal and resizing and left scan_en free of its
case analysis during that repair (commit 82a1621), from a clean build at
five threads. The kept host_ready buffer left setup after the tree at -73.1
ps (-16.8 in r26), with 5,895 hold buffers, and global routing overflowed
4,358 tracks (265); detailed routing went from 62,928 violations to 1,635
in six rounds, where r26 had closed to two in four minutes. The change was
taken back (commit a7fb140); the port buffers need a narrower keep (the
inputs whose buffers the repair removed) and the chain inputs their hold
repair in a mode of their own.
