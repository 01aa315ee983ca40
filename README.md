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
routing and its ECO round in run r26 (the flow of commit 4d0f93c), with two
router markers left: the eight partitions along the north edge, the merge
band under them, the reorder store's sixteen SRAMs in facing pairs and the
front end with its five SRAMs in the west, under the M7 to M9 supply mesh.
The partition's own layout is in [doc/images/gre_port.png](doc/images/gre_port.png).

## Status

The design is **not signed off**, and the RTL is **not frozen**.

The partition `gre_port` is routed to GDS and **signed off**: its sign-off run
r10 (commit 181ffce, layout of run r9, `runs/gre_port_r8.rst`) ends SIGNOFF
PASS, with timing in both modes at SS, TT and FF, clocks, electrical rules,
placement, routing, the power grid and static IR drop, DRC (no class beyond a
stock block's), LVS, equivalence, the RTL match, crossings, the bench,
netlist simulation from random starts, coverage (99.1% of lines, 98.0% of
branches) and mutants (26 of 30, 16 of 20 in control logic) passing.

The top `torpoint_gre` is routed to GDS (run r26, `runs/torpoint_gre_r24.rst`)
and **not signed off**. With one site of padding on each side of every cell,
its global route overflows 265 tracks (10,217 in r23) and detailed routing
with its ECO round ends with two markers (4,072 in r23): metal spacing on M4
beside the clock pins of two front-end SRAMs. The sign-off command ran on
that layout in full (commit 63d5c2a, `runs/torpoint_gre_r26_signoff.txt`) and
ends SIGNOFF FAIL with 24 checks passing, among them LVS, equivalence, the RTL
match, crossings, netlist simulation, the bench, coverage, mutants, power,
static IR drop, clocks and the constraint checks. Open there:

- setup -203.5 ps at SS on 475 endpoints (met at TT and FF): single-cycle
  paths across the die, from the translator to the dispatcher, the
  dispatcher to plane links 2 and 3, the configuration to the dispatcher and
  link 7, and the west chain's mid to end registers. They need a register
  stage in the RTL (design review R46), so the RTL is not frozen;
- 740 pins over the slew limit at SS on the nets of those paths, and seven
  `cfg_haddr` inputs whose port buffers the repair removed;
- shift hold at a few chain inputs (-99.9 ps), which the flow's repair did
  not see with scan_en held at 0;
- the two routing markers.

DRC failed only on a stale pending row (the deck found nothing in the
windows it ran on), and levels only because the partition's passing run was
not under the top's build folder (it passes with it there). A run r31 that
kept the port buffers and left scan_en free in the repair after the tree
routed far worse and was taken back. Each open item stands in
`signoff/pending` with its figure. The top's flow at the head of the
repository equals r26's but for comments.

The bench has two runs, `workload` and `resets`; both pass, and the
workload gives all three throughput figures above their goals. In the
sign-off run on r26 (RTL of commit 854e393), coverage is 98.9% of lines and
97.2% of branches, and 26 of 30 mutants (19 of 20 in control logic) are
killed. The survivors are a mid register's clear flag held at 1, the
partition's response-ready term held at 1, the arbiter's bank index
inverted, a tag deadline bit held at 1 and the steal pointer's request term
held at 1. CI's own run draws other mutants and also leaves a commit mask
bit held at 0, a slice reset held inactive, a response FIFO's read request
held at 0 and a readable bit held at 1 alive (26 of 30, 16 of 20). They
still need better tests. A second draw of mutants (`--seed 2`), run as a
review on the RTL of branch `r46-pipeline`, catches only 22 of 30 (73%, against
the 85% bar) and 17 of 20 in control logic. Nine of its eleven survivors
lie in units that branch leaves as they are here (key cache set state and
update, the port's owed-drop and tag match terms, the request FIFO's
handshake, the bridge's write-data load, the merge's mid-full reset, the
reorder store's readable bit), so the bench has the same gaps on this RTL.

The register stages that design review R46 asks for are on branch
`r46-pipeline`, not merged and not laid out: the plane mask and LIFETIME
copied in the dispatcher, an arrival register at each plane link's request
input, and the translator-to-dispatcher transfer by credit with registers at
both ends (a row reaches the intake two cycles later, a plane takes at most
one request in four cycles). The bench passes there (payload 773.3,
payload128 713.0, retirement 1,199.1 Gb/s), with coverage 98.9% and 97.2%,
mutants 26 of 30 and 19 of 20 in the default draw, and the four-state reset
check. The merge chains' mid-to-end step is left as it is.

## Targets and results

The following table holds the specification's targets against the figures
measured so far. Partition figures come from its sign-off run r10 (layout of
run r9, commit 181ffce, `runs/gre_port_r8.rst`). Top figures come from the
sign-off run on r26's layout (commit 63d5c2a) and the project's own checks on
that layout. Bench figures come from the same sign-off run.

| Target | Limit | gre_port | torpoint_gre |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.9 ps (func), +479.4 ps (shift) | -203.5 ps (func, open; met at TT and FF) |
| hold WNS, SS / TT / FF | >= 0 | +32.4 / +16.9 / +7.9 ps (func), +6.0 ps (shift, FF) | func met at every corner; shift -99.9 ps at SS, -86.1 ps at FF at chain inputs (open) |
| clock skew | 80 ps per partition domain, 100 ps through the hierarchy | 42.5 ps (sign-off) | core_clk 214.1 ps at SS, 145.0 ps at FF (open, SRAM clock pins) |
| insertion delay | 350 ps port_clk, 595 ps core_clk | 140 ps, 171 ps (SS) | core_clk 489.2 ps (SS) |
| hold buffers | < 8% partition, < 10% top of cell area | 4.33% (2,633 buffers) | 3.73% (6,698 buffers) |
| SLVT share | <= 35% of cells | 0.34% | 4.21% |
| starting utilization | 52% | 52.0% | 42.6% (open) |
| channels between partitions | <= 12 um | - | 11.99 um |
| static IR drop | 0.75% partition, 2.25% top | 0.254% (sign-off, workload power 4.82 mW) | 0.93% VDD, 0.83% VSS (sign-off, 165.1 mW; estimate: typical-only SRAM views) |
| DRC, LVS | no class beyond a stock block's | pass | deck clean in the windows it ran on; LVS pass |
| routing | no overflow, no router violations | 0 violations | global route 265 tracks over, 2 router markers (open) |
| scan shift | every chain | 6 chains pass | 57 chains, 87,704 flops, no bit wrong |
| payload, 512-byte rows | >= 760 Gb/s | 772.8 Gb/s (bench, workload run) | |
| payload, 128-byte rows | >= 697 Gb/s | 712.2 Gb/s (bench, workload run) | |
| retirement | >= 1,176 Gb/s | 1,196.7 Gb/s (bench, workload run) | |
| cells | 50,000 / 36,000 (limits) | 18,069 at synthesis | 51,063 at synthesis (size check passes) |

## Building

The project needs the sign-off command `signoff`, the tools listed in
[tools/README.rst](tools/README.rst) as installed on the machine, and
OpenROAD-flow-scripts in `$FLOW_HOME`. Output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (18 min 6 s, rc 0, in a clean checkout at commit 42847ea, from `.ci/run` with an empty HOME): bench, coverage and mutants of the top on the RTL, the partition through placement with its floorplan check and equivalence, early sign-off of both levels, reference-model tests, the checks' self-tests |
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

On the top's layout of r26 the hold-buffer (3.73%) and SLVT (4.21%) checks,
the scan shift through all 57 chains and the four-state reset check pass;
utilization (42.6% against 52%) and the clock tree (core_clk skew 214.1 ps
against 100 ps) fail. Flat timing across the hierarchy fails at SS (setup
-203.5 ps) and on core_clk skew (214.1 ps at SS, 145.0 ps at FF) and passes
setup and hold at TT and FF (hold +4.8 ps at FF); the partitions' port_clk
trees show 8 to 10 ps of skew and at most 158.5 ps of latency.
