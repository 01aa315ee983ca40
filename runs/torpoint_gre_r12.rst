torpoint_gre r12 to r22: making room for the merge chains
=========================================================

These runs took the top from placement to the global route after each
change to the RTL, the floorplan or the partition's reserved M6, and judged
each at the global route. Each change came from the overflow map, the nets
through the crowded cuts, or the repair log of the run before.

1 Runs
------

The runs are listed in the following table. Overflow is the global
router's final total. Setup and hold are the flow's slack at the slow and
fast corners after the repair on the built tree (hold carries its 8 ps
margin). All runs place the same RTL from r12 on (commit 854e393).

=====  ==============================================================  ==========  =========  ============  ===========
run    change                                                          overflow    tightest   setup/hold    hold bufs
=====  ==============================================================  ==========  =========  ============  ===========
r11    the last run before these (commit 6355294)                      888,595                +23.3/+8.0    4,469
r12    one OR per partition join (RTL), MAC ports above their          846,581     3,333%     hold missed   4,524
       partition pins, no port buffers
r13    registers keep their output inverters in their groups           478,490     3,270%     hold missed   7,900
r14    north channel of 3.24 um with rows, port buffers, HB cells       399,002     3,222%     +19.9/+8.0    5,550
r15    a cell joins only the first band group that lists it            211,900     553%       +9.5/+8.0     6,692
r16    joins at the bottom of the band (reverted)                      356,638     685%                     5,105
r17    merge band 24.84 um, joins at the top again                     151,022     311%       +19.0/+8.0    6,090
r18    the partition's reserved M6 is its south third                  94,141      162%       +25.0/+8.0    5,540
r19    band groups at 30% density, 50 rounds, no timing weight         90,119      317%       +3.2/+8.0     5,712
r20    merge band 28.08 um, groups at 40%                              75,685      151%       +17.0/+8.0    5,219
r21    join strip 5.4 um, global-route adjustments 0.25 (M2), 0.20     17,818      147%       +2.7/+7.9     5,811
       (M3), 0.15 (M4), 0.05 (M5 to M7)
r22    join strip 8.1 um, groups at 45% (not kept)                     19,354      144%       +20.4/+8.0    5,673
=====  ==============================================================  ==========  =========  ============  ===========

2 Findings
----------

Where the wire went. On r11's placement the nets were traced back through
their repeaters to the logic that drives them. The MAC nets, each a wire of
about 1 um from a north pin to the partition pin under it, had 15,182
buffers and 552,000 um of wire: the fast corner needs about 75 ps of hold
delay at every MAC input, because the partition clocks its MAC registers
that much after its pin, and the only rows were in the band 110 um away.
The partitions' beat buses reached their chain ORs 64 um away on average,
because synthesis had built ORs of three buses (partitions 2 and 3 with
the mid register), which placement puts between the two partitions, and
the mid registers' output inverters were placed at the centre of the band.

What each fix did. r12 made one OR per partition, which lands under the
partition's pins. r13 kept the inverters with their registers. r14 gave
the north channel rows, so that the MAC port buffers and hold delays stand
at the pins (2,982 HB cells and 1,713 buffers there in r15). r15 found the
west chain's inverters still at the centre: the chain ends' logic cones
reach back through the joins, and the end groups took the west mid
inverters; a cell now joins only the first group that lists it.

What remained. From r15 on the overflow lies in the band under partitions
1 to 5, on M2, M4 and M6 about equally. A cut through the band crosses
about 1,040 chain wires, 300 to 450 slice words from the root, 150 to 250
wires from translation to the dispatcher, and the request buses, against
about 910 horizontal tracks in an 18.36 um band. The partition's M6 bands
over the row were used only near its edge (r17: the nearest band full, the
fourth a quarter used). r18 reserved the partition's south third instead,
next to the band, and r17 and r20 made the band taller.

3 Detailed routing
------------------

The detailed router was run on r18, r20 and r21. On r18 it went from
160,527 violations after its first pass to 53,680 after five and stopped
(DRT-9910, DRT-9976: the layout does not close), and the flow ended on
unrouted nets. On r20 it followed the same course (144,653, 190,637,
96,301, 60,028, 56,649) and was stopped. On r21 it went from 98,586 to
9,404 in five rounds and stopped (DRT-9984: the count fell from 9,166 to
9,153 in 16 passes). Of r21's violations, 4,526 lie between x = 220 and 240
um, 1,215 between 340 and 360 um and 1,167 between 120 and 140 um, all in
the top 10 um of the band and the partitions' edge: where the join strip
meets the plane links 3 and 4 and the chain ends, and the east end of
partition 1's joins. By kind, 4,031 end-of-line keep-outs, 2,080 shorts and
1,669 end-of-line spacings; by layer M4 3,017, M2 1,806 and M6 1,419.

4 Cost
------

The north channel and the taller band grow the die from 546.9 x 219.0 um to
576.72 x 230.85 um, the channels to 11.91 um, and the top's starting
utilization falls from 51.1% to 42.6%, further below its 52% target.
