# Torpoint-GRE

Torpoint-GRE is the remote gather read engine of one port of an 800 Gb/s NIC.
It takes gather commands (an index vector in host memory, a remote key and a
row size of 128 to 512 bytes), fetches the indices over DMA, translates each
index through a two-way remote-key cache, reads one row per index from the
network on eight 100 Gb/s planes and returns the rows in index order on a
1,024-bit host stream at one 128-byte beat per core cycle. It is built in the
ASAP7 kit at 1.171875 GHz as two levels: the port partition `gre_port`,
hardened once and placed eight times, and the top `torpoint_gre`, which holds
the front end, the beat merge, the 64 KB reorder store and all 21 SRAMs.

![torpoint_gre after the clock tree](doc/images/torpoint_gre.png)

The picture shows the top `torpoint_gre` (546.9 x 219.0 um) after its clock
tree in run r11: the eight partitions along the north edge, the merge band
under them, the reorder store's sixteen SRAMs in facing pairs and the front
end with its five SRAMs in the west, under the M7 to M9 supply mesh. The
partition's own layout is in [doc/images/gre_port.png](doc/images/gre_port.png).

## Status

The design is **not signed off**, and the RTL is **not frozen**.

The partition `gre_port` is routed to GDS and **signed off**: its sign-off run
with the bench of commit a3323c6 (run r7, commit c70b992, `runs/gre_port_r7.rst`) ends
SIGNOFF PASS, with timing in both modes at SS, TT and FF, clocks, electrical
rules, placement, routing, the power grid and static IR drop, DRC (no class
beyond a stock block's), LVS, equivalence, the RTL match, crossings, the bench,
netlist simulation from random starts, coverage (99.1% of lines, 98.0% of
branches) and mutants (26 of 30, 16 of 20 in control logic) passing. Its own
checks (hold buffers, SLVT, clock tree, scan shift) were run on that layout
(`runs/gre_port_r4.rst`) and pass.

The top `torpoint_gre` is placed with its clock tree built, and setup and hold
are met there on placement wires. It does not route: its global route
overflows by 0.9 to 1.2 million tracks in every arrangement of the merge band
tried (runs r6 to r11, design review R43), and a detailed route taken through
the overflow stopped at 1.7 million violations. It therefore has no GDS, and
its sign-off run (commit c70b992, recorded in `runs/signoff.csv`) passes
design, bench, coverage (98.9% of lines, 97.2% of branches), mutants (26 of
30, 17 of 20 in control logic), size and goals, and netlist simulation of the
synthesized netlist from random starts; every check that needs the final
layout stays open. That run ended SIGNOFF FAIL only on two pending rows under
which nothing failed (the rebuilt views and the record), which were then
removed; it was not run again. The RTL stays open to the merge change that routing needs,
so it is not frozen.

The bench has two runs, `workload` and `resets`, about 30 s together in the
sign-off build; both pass, and the workload gives all three throughput
figures above their goals. Every open item stands in `signoff/pending` with
its figure and cause, and `runs/` holds the records.

## Targets and results

The following table holds the specification's targets against the figures
measured so far. Partition figures come from sign-off run r7 of the routed
partition (layout of run r6 in `runs/runs.csv`, commit ceed418) at commit
c70b992. Top figures come from run r11 (commit 6355294, after the
clock tree on placement wires, `runs/torpoint_gre_r7.rst`). Bench figures come
from that partition sign-off run; the hold-buffer and SLVT figures of the
partition from its own checks on the same layout (`runs/gre_port_r4.rst`).

| Target | Limit | gre_port | torpoint_gre |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% OCV | >= 0 | +51.2 ps (func), +476.5 ps (shift) | +23.3 ps after the tree, placement wires (not routed) |
| hold WNS, SS / TT / FF | >= 0 | +34.3 / +18.2 / +8.3 ps (func) | +8.0 ps at FF after the tree (not routed) |
| clock skew | 80 ps per partition domain, 100 ps through the hierarchy | 44.4 ps (sign-off) | core_clk 86.4 ps between registers by the timer after the tree |
| insertion delay | 350 ps port_clk, 595 ps core_clk | 145 ps, 180 ps (SS) | core_clk 226 to 415 ps |
| hold buffers | < 8% partition, < 10% top of cell area | 4.37% | 4,469 buffers after the tree; not measured on a final layout |
| SLVT share | <= 35% of cells | 0.36% | not routed |
| starting utilization | 52% | 52.0% | 51.1% (open) |
| channels between partitions | <= 12 um | - | 7.65 um |
| static IR drop | 0.75% partition, 2.25% top | 0.197% (sign-off, workload power 5.0 mW) | not routed |
| DRC, LVS | no class beyond a stock block's | pass | not routed |
| global route | no overflow | 2 (routed clean) | 888,595 tracks (open) |
| payload, 512-byte rows | >= 760 Gb/s | 776.4 Gb/s (bench, workload run) | |
| payload, 128-byte rows | >= 697 Gb/s | 713.0 Gb/s (bench, workload run) | |
| retirement | >= 1,176 Gb/s | 1,196.7 Gb/s (bench, workload run) | |
| cells | 50,000 / 36,000 (limits) | 18,069 at synthesis | 49,222 of its own at synthesis (size check passes) |

## Building

The project needs the sign-off command `signoff`, the tools listed in
[tools/README.rst](tools/README.rst) as installed on the machine, and
OpenROAD-flow-scripts in `$FLOW_HOME`. Output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (26 min 13 s in a clean checkout at commit fd284d3, from `.ci/run` with an empty HOME): bench, coverage and mutants of the top on the RTL, the partition through placement with its floorplan check and equivalence, early sign-off of both levels, reference-model tests, the checks' self-tests |
| `make port-place`, `make top-place` | a level through placement |
| `make port-final`, `make top-final` | a level to its final DEF, GDS and abstract |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make checks` | the project's own measurements (hold buffers, SLVT, clock tree, utilization, flat timing, reset X check, scan shift) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the protocol models, outside CI |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds simulation models of the SRAMs and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock and repair scripts of each level |
| `tools/` | the tool calls: synthesis script, make includes, ECO hook, equivalence |
| `scripts/` | the project's own measurements, the floorplan check and the picture script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, model results |
| `runs/` | the table of runs and a record of each run that decided something |

## Sign-off and checks

Only SIGNOFF PASS from `signoff run` on every level, with the project's own
checks passing, signs the design off. The sign-off command checks the bench,
coverage, mutants, netlist simulation, equivalence, crossings, timing in both
modes at every corner with extracted parasitics, electrical rules, placement,
routing, the power grid and static IR drop, DRC and LVS. The project's own
scripts (`scripts/`, `make checks`) measure what it does not: hold-buffer area,
SLVT share, clock skew, insertion delay and slew, starting utilization and
channels, flat timing across the hierarchy, a four-state reset simulation and a
scan shift through every chain. Each of them was seen to fail on a bad input
(`make check-selftest`, inputs in `tests/cases/`).

The following were not run on the top, which has no routed layout: its
layout sign-off (timing, clocks, electrical rules, power, IR drop, DRC, LVS,
equivalence), flat timing, and its scan shift, hold-buffer, SLVT and clock
checks. Coverage and mutants of the top run in `make ci`.
