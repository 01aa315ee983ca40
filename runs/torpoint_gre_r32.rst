torpoint_gre r32 to r37: register stages, detours and the ECO round
====================================================================

These runs laid out the top with the register stages of design review R46
(the RTL of commit 0d4e221 on) and the bench of commit 7728c51, against the
partition of commit b891bfe (sign-off run r10). Each ran at five threads.
r32 and r33 went from synthesis to GDS; r34 to r36 started from r33's tree
and changed only global routing and its repair; r37 is the release layout,
from a clean build folder at commit 7728c51.

1 r32: the register stages alone
--------------------------------

r32 took r26's flow with three changes after the tree: the port buffers
kept by the repair's own setting in place of dont_touch, no buffers
against crosstalk, and a hold repair of the chain inputs with scan_en at 1
(flow/torpoint_gre/post_cts.tcl). Global routing overflowed 42 tracks
(265 in r26) and the ECO round took the pins over their slew or load limits
from 3,220 to 5, but setup on the routed wires was -421.8 ps and stayed at
-319.2 ps. Detailed routing left four markers, and the final report
stopped on one of them, a short (RCX-0577).

The markers lay at the lower left corner of the two upper front-end SRAMs
(y = 46.56 to 46.63 um), where each stood on the SRAM below without a gap.
Their first read pin, rd_out[0], sits 48 nm above the macro's lower edge,
so the router reached it within spacing of the lower SRAM's top supply
strap. The same two places held r26's two markers.

The setup misses were register-to-register wires across the die that the
stages of R46 now bound: 146 endpoints from the translator's row registers
to the dispatcher's intake (-319.1 ps), 113 from the dispatcher's request
registers to plane links 2 and 3 (-296.0 ps), and the configuration's
paths to and from the dispatcher (-263.2 ps). Each ran through five to
nine BUFx2 repeaters at 150 to 200 ps a stage:

::

     2   13.1  203.6  106.3  649.0 ^ _060092_/Y (INVx1_ASAP7_75t_R)
     1   22.2  181.9  140.8  789.8 ^ load_slew9309/Y (BUFx2_ASAP7_75t_R)
     1   21.1  171.3  150.2  940.0 ^ load_slew9310/Y (BUFx2_ASAP7_75t_R)
     1   28.5  232.6  161.9 1101.9 ^ load_slew9311/Y (BUFx2_ASAP7_75t_R)

The repeaters stood in the lowest rows of the merge band (y = 89.64 um),
41 um apart, but their routes were 114 to 164 um long, 120 um of it on M7:
the global route, without timing weights, took them round the band's
crowded horizontal tracks. The repair after the tree had priced straight
wires and seen the paths met (+14.1 ps).

2 Runs
------

=====  ===================================================  ==============================================
Run    Change                                               Result
=====  ===================================================  ==============================================
r32    R46's RTL; port buffers kept, no crosstalk           overflow 42; ECO round: setup -319.2 ps, hold
       buffers, shift hold repair of the chain inputs       +8.7 ps, 5 pins over limits; 4 router markers
r33    a row (0.27 um) between the stacked SRAMs; each      overflow 34; no router marker; ECO round:
       SRAM's clock buffer fed by arrival; global route     setup -298.6 to -294.2 ps (judged out of
       weighted by slack                                    reach), hold +8.0 ps, no pin over limits
r34    r33's tree, the flow's repair at global route,       -119.4 ps on the global routes, overflow 763;
       no slack weights                                     detailed routing 60 markers in 27 min, the ECO
                                                            round stuck at 45 (M7 over partition 3); stopped
r35    r33's tree, slack weights and the flow's repair at   4,710 slew, 3,679 setup and 5,861 hold buffers;
       global route                                         -116.8 ps, overflow 732; 83 markers; stopped
r36    r33's tree, slack weights, setup repair only on      -467.4 to -128.8 ps, hold -3.5 ps, overflow
       the global routes                                    594; 262 markers at the stop
ECO    r33's routed database, six rounds that take any      -294.2, -149.4, -30.5, then +55.4 ps; hold
       gain (-all_gains)                                    +8.1 ps, no pin over limits, no marker
r37    r33 with scan_en buffered after the tree and the     see section 4
       ECO round of six rounds with -all_gains
=====  ===================================================  ==============================================

The repairs on the global routes (r34 to r36) met their estimates better
than the repair after the tree, but their buffers crowded the routes: the
router then left 60 to 262 markers, most on M7 over the partitions. The
ECO round on r33's clean route, allowed to take any gain, rerouted the late
nets on faster layers, shortened the ones that went round and sized their
repeaters, and closed setup in three rounds.

3 Sign-off checks on r33
------------------------

``signoff run --only slack,electrical`` on r33's layout (before its ECO
round could take any gain) found hold met in both modes at every corner
(+6.8 ps at worst), the chain inputs' shift hold met and every port with
its buffer, so the pending rows for shift hold and port buffers went. Setup
missed by 274.4 ps at SS (162 of 41,793 endpoints), and 97 pins at SS, 18
at TT and 7 at FF were over the 320 ps slew limit. Those at FF were the
scan_en pins of the merge chains' clock gates (361 ps): repair leaves a
net under case analysis with all its loads, so scan_en is now buffered
after the tree (``repair_design -case_ports``), and the ECO round keeps 15%
of the slew limit in hand.

The SRAMs' clock pins, each on its own buffer fed from the tree net whose
arrival with that buffer comes nearest the registers' mean, were clocked
at 408 to 446 ps against a mean of 429.7 ps on the flow's estimates (r26:
275 to 489 ps).

4 r37
-----

To be completed with the routed results.
