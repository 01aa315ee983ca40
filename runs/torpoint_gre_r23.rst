torpoint_gre r23: the first routed top and its layout checks
===========================================================

Run r23 took the top of commit 181ffce, with the partition of commit
b891bfe (signed off in partition run r10), from synthesis to GDS. It is the
first run of the top that reaches a routed database.

1 Flow
------

The flow's figures are listed in the following table.

=======================================  ===================================
Step                                     Result
=======================================  ===================================
floorplan                                576.72 x 230.85 um, channels 11.91 um, 42.6% starting utilization
repair on the built tree                 setup +17.9 ps (SS), hold +8.0 ps (FF), 5,313 hold buffers
global route                             13,427 tracks of overflow, tightest 152%
detailed route                           92,682, 18,488, 15,877, 10,550, 4,970, 4,462, 3,475, 3,487 violations in its first rounds; stopped at 4,072 (DRT-9910, DRT-9984)
final report                             extraction refused: 1,235 nets touch metal of another net (RCX-0577)
=======================================  ===================================

keep_route.tcl wrote the routed database, and fill, the DEF, the netlist and
the GDS followed. The final report of the flow did not run.

2 Layout checks of the sign-off command
---------------------------------------

The sign-off command ran on this layout with every check but the bench,
coverage, mutants, netlist simulation and DRC (``--only``, so no verdict).
The pending rows of the top then still listed every layout check, so checks
that passed ended FAIL on their stale row ("nothing fails under the pending
row"); those rows are removed now. The results are listed in the following
table.

===========  ==========================================================================
Check        Result on r23
===========  ==========================================================================
size         pass
equiv        pass (but the stale row)
rtl          pass (but the stale row)
macros       pass (but the stale row)
grid         pass (but the stale row)
corners      pass (but the stale row)
power        pass (but the stale row)
ir           pass (but the stale row): 0.93% on VDD, 0.83% on VSS, over 53 M9 pin shapes each
antenna      nothing to judge in the kit (but the stale row)
structure    5 constant DMA address bits and 6 unread input bits not listed; now under [[allow]]
placement    416 fill cells on wells without taps, in row pieces under the partition row
crossings    1,014 crossings of port_rst_n_N into the partitions unlisted; core_rst_n reaches eight partition pins
lvs          493 shorts, 1 open net of 98,596, 17 n-wells without taps
parasitics   the open net has partial parasitics at SS, TT and FF
electrical   876 pins over the slew limit at SS (up to 1.87 ns); cfg_hsize[2] without a port buffer
routing      the routing check counts the router's violations (4,964 lines in its list, by rule and layer: corner and end-of-line spacing, cut and metal shorts) and the open net
slack        setup -363.9 ps (SS, 899 endpoints), -46.6 ps (TT); hold -23.9 ps (FF), -10.6 ps (TT); shift output hold -173.7 ps at SS
===========  ==========================================================================

The worst setup path runs from ``u_translate.command_bytes[7]`` to
``u_translate.state[2]``, and the slew misses lie behind repeaters whose nets
the router left shorted. The shift-mode output hold misses lie at the hclk
ports and the scan outputs: in shift every clock port carries scan_clk, and
the output budgets count from the mean arrival of all its registers, most of
them on the deeper core_clk tree.

3 Own checks
------------

The hold-buffer check passes at 3.07% of standard-cell area (limit under
10%), the SLVT check at 3.54% (at most 35%). The utilization check fails at
42.6% against 52%, with the widest channel 11.99 um. The clock-tree check,
on sign-off's SS and FF parasitics, fails: core_clk skew 179.9 ps at SS and
115.9 ps at FF, between the SRAM clock pins of reorder slices 5 and 6,
against 100 ps; insertion 472.7 ps (within 595 ps); tree slew at most 132.7
ps.

4 Not run
---------

DRC and netlist simulation of the sign-off command were not run on this
layout, and its clocks, sdc, constrained, exceptions and levels checks had
not finished when the run was stopped after 66 minutes. Flat
timing, the top's scan shift and its four-state reset check were not run on
this layout.
