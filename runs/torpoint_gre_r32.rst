torpoint_gre r32 to r39: register stages, detours and the ECO round
======================================================================

These runs laid out the top with the register stages of design review R46
(the RTL of commit 0d4e221 on) and the bench of commit 7728c51, against the
partition of commit b891bfe (sign-off run r10). Each ran at five threads.
r32 and r33 went from synthesis to GDS; r34 to r36 started from r33's tree
and changed only global routing and its repair; r37 ran from a clean build
folder at commit 7728c51, and r38 and r39 took its tree and added rounds to
the ECO round. r39 is the release layout.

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

4 r37 to r39
------------

r37 ran the flow of r33 with scan_en buffered after the tree and the ECO
round of six rounds with -all_gains, from a clean build folder (its placed
DEF equals r33's). Global routing overflowed 39 tracks and detailed routing
ended with no marker. The ECO round took setup on the routed wires from
-253.5 ps to -15.2 ps and then +15.4 ps, with hold +8.1 ps and no pin over
its limits:

::

   [INFO RCX-0910] Routed: setup slack -253.459, total -17044.128, hold slack 0.269, pins at or over limits 1676.
   [INFO RCX-0911] Round 1 kept: setup slack -15.233, total -87.429, hold slack 7.865, pins at or over limits 6.
   [INFO RCX-0911] Round 2 kept: setup slack 15.375, total 0.000, hold slack 8.100, pins at or over limits 0.

Sign-off on r37 (stopped after 23 checks, all passing but one) met setup and
hold at every corner in both modes and failed only electrical: 115 pins over
the slew limit at SS, 3 at TT and 1 at FF, all SE pins of clock gates on
scan_en (up to 421 ps). The functional constraints hold scan_en at 0, and a
net under case analysis carries no slew, so neither repair had seen it;
``repair_design -case_ports`` after the tree had changed nothing there. The
ECO round now ends with two rounds with scan_en free of its case analysis.

r38 took r37's tree and ran routing again: that last round found 125 pins
over the limits (with its 15% margin) and mended them with 13 buffers and 11
resized cells. Sign-off on r38 (commit 1d55568,
``runs/torpoint_gre_r38_signoff.txt``) passed 28 checks; levels failed
because the partition's passing run r10 predated the change of
rtl/gre_pkg.sv, which the partition also reads. The partition's run r11 on
the same layout passes (``runs/gre_port_r11_signoff.txt``). Flat timing of
r38 across the hierarchy met setup and hold at SS (+27.5 / +27.4 ps) and TT
(+140.2 / +8.5 ps), but missed hold at FF by 6.0 ps on the input path from
cmd_rows[13] to the command port's entry register, which sign-off's own run
met by 8.6 ps. An input's budget counts from the register nearest the mean
clock arrival; timed flat, the partitions' registers are among them and that
register is another one, earlier at FF. The ECO round now ends with one
round that gives the paths from the inputs (but the MAC streams) 20 ps more
hold in hand.

r39 took r38's tree again. The input round found 65 endpoints under its
margin and added 55 hold buffers (hold on those paths 9.5 to 27.8 ps), with
no marker and setup unchanged (+15.3 ps). The sign-off run on r39 (commit bd44b56,
``runs/torpoint_gre_r39_signoff.txt``) ends SIGNOFF PASS with 29 checks
passing, with the partition's run r11 under the top's build folder.

=====================  =========================  =========================
Figure                 r26 (commit 63d5c2a)       r39 (commit bd44b56)
=====================  =========================  =========================
verdict                SIGNOFF FAIL, 24 passing   SIGNOFF PASS, 29 passing
setup, func SS/TT/FF   -203.5 / +63.3 / +157.2    +19.8 / +129.6 / +179.2 ps
setup, shift SS        met                        +137.4 ps
hold, SS/TT/FF         func met, shift -99.9 ps   +27.4 / +16.3 / +7.1 ps
slew over the limit    740 pins at SS             none
router markers         2                          0
global-route overflow  265 tracks                 39 tracks
power                  165.1 mW                   197.6 mW
static IR drop         0.93%                      0.95%
core_clk skew, flat    214.1 ps (SS)              52.7 ps (SS)
flat setup, SS/TT/FF   -203.5 / +63.3 / +157.2    +27.5 / +140.2 / +190.9 ps
flat hold, SS/TT/FF    +18.5 / +14.4 / +4.8       +27.4 / +16.3 / +7.1 ps
hold buffers           3.73% (6,698)              5.46% (8,315)
=====================  =========================  =========================

The project's own checks on r39: hold buffers 5.46% of standard-cell area,
SLVT 4.43% of cells, the scan shift through all 57 chains (88,105 flops),
the four-state reset check (83 control outputs known) and the clock tree
(core_clk skew 43.5 ps at the top's sinks at SS, insertion 453.7 ps, tree
slew at most 92.5 ps) pass; flat timing passes at SS, TT and FF, each corner
in a run of its own, with the partition's netlist and parasitics from its
sign-off run; utilization fails (42.7% against 52%) and stays listed. Power
is 197.6 mW against r26's 165.1 mW; the rise was not broken down.
