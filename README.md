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

![torpoint_gre after detailed routing](doc/images/torpoint_gre.png)

The picture shows the top `torpoint_gre` (576.72 x 230.85 um) after detailed
routing in run r23 (commit 181ffce), with 4,072 router violations left: the
eight partitions along the north edge, the merge band under them, the reorder
store's sixteen SRAMs in facing pairs and the front end with its five SRAMs in
the west, under the M7 to M9 supply mesh. The partition's own layout is in
[doc/images/gre_port.png](doc/images/gre_port.png).

## Status

The design is **not signed off**, and the RTL is **not frozen**.

The partition `gre_port` is routed to GDS and **signed off**: its sign-off run
r10 (commit 181ffce, layout of run r9, `runs/gre_port_r8.rst`) ends SIGNOFF
PASS, with timing in both modes at SS, TT and FF, clocks, electrical rules,
placement, routing, the power grid and static IR drop, DRC (no class beyond a
stock block's), LVS, equivalence, the RTL match, crossings, the bench,
netlist simulation from random starts, coverage (99.1% of lines, 98.0% of
branches) and mutants (26 of 30, 16 of 20 in control logic) passing. Its
reserved third of M6 for the top now lies along its south edge, next to the
top's merge band.

The top `torpoint_gre` is placed with its clock tree built, and setup and hold
are met after the tree. Its global route went from an overflow of 888,595
tracks (r11) to 13,427 (r23) by one OR per partition join, rows in the north
channel for the MAC inputs' port buffers and hold delay, a 28.08 um merge
band, the partition's reserved M6 along its south edge and global-route
settings (design review R43 to R45, `runs/torpoint_gre_r12.rst`). Run r23
(commit 181ffce) is the first that reaches a routed database and a GDS: the
detailed router ends with 4,072 violations (DRT-9910) in the top of the band,
where the join strip meets the plane links and the chain ends, so the route
is not closed and the layout is not clean. The top's layout checks were run on
that layout (sign-off command, all but bench, coverage, mutants, netlist
simulation and DRC, which are not run on it; the bench, coverage and mutants
pass on the same RTL in `make ci`). Passing there: size, equivalence, the
RTL match, the macros, the power grid, corners, power and static IR drop (0.93%). Open there: the
route's shorts and one open net (LVS, parasitics), slew behind them,
setup (-363.9 ps at SS) and hold (-23.9 ps at FF) on that route, shift-mode
output hold at the hclk ports and scan outputs, the reset crossings into the
partitions, and taps in the row pieces under the partition row's channels
(a flow fix is committed, not yet seen on a layout). Each stands in
`signoff/pending` with its figure (`runs/torpoint_gre_r23.rst`). The RTL stays open to the band's last
routing fixes, so it is not frozen.

The bench has two runs, `workload` and `resets`, about 30 s together in the
sign-off build; both pass, and the workload gives all three throughput
figures above their goals. On the top's RTL of commit 854e393, coverage is
98.9% of lines and 97.2% of branches, and 26 of 30 mutants (18 of 20 in
control logic) are killed; the survivors are a mid register's clear flag
held at 1, a commit mask bit held at 0, the partition's response-ready term
held at 1, the arbiter's bank index inverted, the steal pointer's order
among urgent planes (which the interface leaves free) and a slice reset
held inactive. They still need better tests. Every open item stands in `signoff/pending` with
its figure and cause, and `runs/` holds the records.

## Targets and results

The following table holds the specification's targets against the figures
measured so far. Partition figures come from its sign-off run r10 (layout of
run r9, commit 181ffce, `runs/gre_port_r8.rst`). Top figures come from run
r23 (commit 181ffce): the flow's slack after the clock tree, the router's
counts, and the project's own checks on its routed layout. Bench figures come
from the partition's sign-off run.

| Target | Limit | gre_port | torpoint_gre |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.9 ps (func), +479.4 ps (shift) | -363.9 ps on the unclosed route (open); +17.9 ps after the tree in the flow |
| hold WNS, SS / TT / FF | >= 0 | +32.4 / +16.9 / +7.9 ps (func), +6.0 ps (shift, FF) | FF -23.9 ps, TT -10.6 ps on the unclosed route (open); +8.0 ps at FF after the tree in the flow |
| clock skew | 80 ps per partition domain, 100 ps through the hierarchy | 42.5 ps (sign-off) | core_clk 179.9 ps at SS (open, SRAM clock pins of slices 5 and 6) |
| insertion delay | 350 ps port_clk, 595 ps core_clk | 140 ps, 171 ps (SS) | core_clk 472.7 ps (SS) |
| hold buffers | < 8% partition, < 10% top of cell area | 4.33% (2,633 buffers) | 3.07% (5,313 buffers) |
| SLVT share | <= 35% of cells | 0.34% | 3.54% |
| starting utilization | 52% | 52.0% | 42.6% (open) |
| channels between partitions | <= 12 um | - | 11.91 um |
| static IR drop | 0.75% partition, 2.25% top | 0.254% (sign-off, workload power 4.82 mW) | 0.93% VDD, 0.83% VSS (sign-off on r23, estimate: typical-only SRAM views) |
| DRC, LVS | no class beyond a stock block's | pass | not clean: 4,072 router violations (open) |
| routing | no overflow, no router violations | 0 violations | global route 13,427 tracks over, 4,072 router violations (open) |
| payload, 512-byte rows | >= 760 Gb/s | 772.8 Gb/s (bench, workload run) | |
| payload, 128-byte rows | >= 697 Gb/s | 712.2 Gb/s (bench, workload run) | |
| retirement | >= 1,176 Gb/s | 1,196.7 Gb/s (bench, workload run) | |
| cells | 50,000 / 36,000 (limits) | 18,069 at synthesis | 51,092 at synthesis (size check passes) |

## Building

The project needs the sign-off command `signoff`, the tools listed in
[tools/README.rst](tools/README.rst) as installed on the machine, and
OpenROAD-flow-scripts in `$FLOW_HOME`. Output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (20 min 21 s in a clean checkout at commit 02cf66d, from `.ci/run` with an empty HOME): bench, coverage and mutants of the top on the RTL, the partition through placement with its floorplan check and equivalence, early sign-off of both levels, reference-model tests, the checks' self-tests |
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

On the top's routed layout of r23 the hold-buffer (3.07%) and SLVT (3.54%)
checks pass, and the utilization (42.6% against 52%) and clock-tree (core_clk
skew 179.9 ps against 100 ps) checks fail. Not run on the top: flat timing,
which needs a closed route, its scan shift and its four-state reset check on
the final netlist, netlist simulation and DRC in the sign-off command.
