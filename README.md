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

![torpoint_gre, layout r49](doc/images/torpoint_gre.png)

The top (576.72 x 230.85 um, layout r49): the eight partitions along the north
edge (blue, their reserved M6 bands pink), the merge band under them, the
reorder store's sixteen SRAMs in facing pairs and the front end's five SRAMs
in the west (green), with the supply mesh and fill left out. The partition is
in [doc/images/gre_port.png](doc/images/gre_port.png).

## Status

Release **v1.3** (tag `v1.3`) shortens the quiet period of a port reset
with reads outstanding to what the lifetime needs. The tag table took the
deadline of each read that a stop ended one unit late, so a port reset with
a read allocated in the unit of the stop kept the plane down for L plus two
units of running. It now takes the deadline as stored (the count at the
read's allocation plus its own L), and a port reset keeps the plane down for
L plus one unit whether or not reads were outstanding (interface section
7.3). The bench's resets run checks this on every plane, planes 0 to 6
with a read allocated in the unit of the stop and plane 7 with none, and the
case fails on the RTL of v1.2 (`runs/bench_r16.rst`). Both levels were laid out again
as partition r17 and top r49 (`runs/torpoint_gre_r49.rst`), and the release
run rebuilt and judged them from a clean checkout (`runs/release_v1_3.rst`).
Release v1.2 had repaired two faults of v1.1 around short core resets and
the quiet period (design review R49 to R52, `runs/bench_r11.rst` to
`runs/bench_r15.rst`).

The figures below come from the release run: `make signoff
SIGNOFF_JOBS=8` at commit f2400d5 on a clean checkout whose build folder
started empty. It rebuilt layouts r17 (partition) and r49 (top) with DEFs
identical to those of their first runs, then ran `signoff` on each level
and the project's own checks.

- The partition `gre_port` is **signed off**: SIGNOFF PASS with 28 checks
  passing, the record check among them, and SIGNOFF PASS with the release
  bars (`runs/release_v1_3_gre_port_signoff.txt`). Every own check passes.
- The top `torpoint_gre` is **not signed off** at the specification's
  outline: SIGNOFF OPEN with 29 checks passing and the die area goal open
  (133,136 um2 against at most 119,014 um2, listed in `signoff/pending`;
  `runs/release_v1_3_torpoint_gre_signoff.txt`). Setup and hold are met in
  both modes at SS, TT and FF, and every electrical, placement, routing,
  DRC, LVS, grid, IR drop, clock, constraint, crossing, equivalence, netlist
  simulation, bench, coverage, mutant, levels and record check passes. Of
  the own checks, all pass but the starting utilization (42.7% against
  52%). The release bars admit no pending row, so the top was not run with
  them.
- The DRC draws `--seed 2` and `--seed 3` pass on layout r49, and the
  top's mutant draws of those seeds on the bench of v1.3 pass their bars
  with the survivors of v1.2 (`runs/torpoint_gre_r49_draws.txt`).

The top's outline at 52% was tried four times within the locked die area
(runs r40, r41, r43 and r48 at 545.18 x 218.16 um, `runs/torpoint_gre_r40.rst`,
`runs/torpoint_gre_r48.rst`).
Each overflowed global routing by 17,000 to 30,000 tracks in the merge band,
whose every cut carries the chain's 1,038 wires. Moving the chain ends into
the slice channels (r41) and merging each slice toward its reorder pair (an
RTL change on a branch, r43, reviewed as design review R48) or the joins
to the band's foot (r48) left the band as full as before. The band needs
about 28 um and 52% admits 23.37 um, so r45, r47 and r49 keep r39's
outline, and the die area and utilization stay listed in `signoff/pending`
(specification section 7.2).

## Targets and results

The following table holds the specification's targets against the figures
of the release run (commit f2400d5, layouts r17 and r49) and the own
checks in it.

| Target | Limit | gre_port | torpoint_gre |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% OCV | >= 0 | +39.0 ps (func), +458.4 ps (shift) | +12.8 ps (func), +151.8 ps (shift) |
| setup WNS at TT / FF (func) | >= 0 | +118.7 / +158.5 ps | +126.6 / +175.8 ps |
| hold WNS, SS / TT / FF (func) | >= 0 | +35.7 / +17.6 / +7.7 ps | +24.5 / +14.1 / +6.7 ps |
| hold WNS, SS / TT / FF (shift) | >= 0 | +34.7 / +17.4 / +5.9 ps | +24.5 / +14.1 / +6.7 ps |
| flat timing across the hierarchy, SS / TT / FF | setup and hold >= 0 | - | setup +12.8 / +125.6 / +175.3 ps, hold +24.5 / +14.1 / +6.7 ps |
| clock skew | 80 ps per partition domain, 100 ps through the hierarchy | 15.0 ps (own check) | core_clk 52.3 ps at the top's sinks (SS), 54.4 ps through the hierarchy (own checks) |
| insertion delay | 350 ps port_clk, 595 ps core_clk | 157.1 ps (port_clk, SS) | core_clk 463.4 ps (SS), port_clk at most 158.9 ps with at most 7.8 ps of skew (SS) |
| hold buffers | < 8% partition, < 10% top of cell area | 4.60% (2,865) | 5.23% (7,673) |
| SLVT share | <= 35% of cells | 0.29% | 6.54% |
| starting utilization | 52% | 52.5% | **42.7% (open)** |
| die area (outline at freeze) | 6,724 / 119,014 um2 | 6,723.5 um2 | **133,136 um2 (open)** |
| channels between partitions | <= 12 um | - | 11.99 um |
| static IR drop | 0.75% partition, 2.25% top | 0.284% (4.90 mW) | 0.951% (201.8 mW with the partitions, an estimate on the SRAMs' typical-only views) |
| DRC, LVS | no class beyond a stock block's | pass | pass, on 279 of 1,392 windows in each of three draws (default, `--seed 2`, `--seed 3`) |
| routing | no overflow, no router violation | 0 violations | 109 tracks over at global route, none on an edge short of tracks; 0 violations |
| scan shift | every chain | 6 chains, 8,762 flops | 57 chains, 88,465 flops, no bit wrong |
| four-state reset | no control output unknown | pass | pass |
| payload, 512-byte rows | >= 760 Gb/s | 775.9 Gb/s | |
| payload, 128-byte rows | >= 697 Gb/s | 711.6 Gb/s | |
| retirement | >= 1,176 Gb/s | 1,196.7 Gb/s | |
| coverage, lines / branches | 90% / 90% | 100% / 99.4% | 99.4% / 98.3% |
| mutants killed, all / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 19 of 20 (default draw); 29 / 20 (`--seed 2`) and 28 / 19 (`--seed 3`), on the bench of v1.3 |
| cells as placed | about 218,000 in all | 24,191 | 73,501; 267,029 in all (+22.5%) |

### Open items

- The top's die area (133,136 um2 against 119,014) and starting utilization
  (42.7% against 52%), above. Both stand in `signoff/pending`.
- Mutants: every draw passes its bars. Survivors that no port of the top
  shows stay in the counts with a written reason, a formal check or an
  equivalence proof, as `runs/bench_r5.rst` to `runs/bench_r16.rst` list.
  In the partition's draw the error pulse's reset value, `lookup_pending`
  stuck at 1, a bit of the sweep index's reset, the response FIFO's write
  side up flag and a prescaler bit survive; the prescaler bit moves each
  unit tick eight cycles earlier, which no documented bound can show
  (`runs/bench_r13.rst`). At the top the merge's east mid clear flag, the arbiter's bank
  pointer (shown failing only by the formal check of the grant bound) and
  the steal pointer's request term survive, with the reasons of bench r5
  and r7.
- The bench's three runs took 29.7 s of simulation in the top's release
  run, within the sign-off command's aim of 40 s, but up to 50 s on a loaded
  machine (`runs/bench_r13.rst`, `runs/bench_r15.rst`). The simulator's cost per time
  step (a third of it in the clock gate cell model) and the quiet periods of
  L plus one unit after the resets set the time (`runs/bench_r9.rst`). The
  sweep of STATUS reads across short core resets runs only by hand
  (`+test=status_resets`, 54 s), and the short_resets run holds four of its
  points (`runs/bench_r12.rst`).
- In the top's `--seed 3` draw the steal pointer's next value, the west mid
  clear flag's reset term and the index ring's `read_pinned` reset survive,
  with reasons B, A and F of bench r5 (`runs/bench_r15.rst`). The first
  changes only the order of stolen grants, which the interface leaves free,
  and the other two change nothing at the ports.
- The check of the port reset's quiet period with LIFETIME at its reset
  value (`runs/bench_r16.rst`) bounds the plane's return with 128 core
  cycles over L plus one unit, about 60 more than the handshakes and the
  STATUS reads take, so a plane up less than about 60 cycles late would
  pass. Plane 7 is reset there with no read outstanding, so partition 7's
  ended deadline at LIFETIME 12 is not checked in that case, and DROP_COUNT
  is not checked across the answers held until the plane is down.
- After a stop that has lowered LIFETIME, an ended read's deadline can be
  passed less than L plus one unit after the read's allocation, though
  never less than L, since a read is allocated within its unit. A response
  still in the response FIFO then meets its tag allocated again with the
  next generation, which it does not match (`doc/model_results.rst`,
  section 5). The message model allocates on unit boundaries and does not
  show this case.
- Weaknesses found at hand-off and not changed: the top's constraints count
  the MAC stream budgets from the port clock's edge, since the MAC registers
  lie inside the partition views, which is about 150 ps looser on inputs than
  the reference that flat timing uses (flat timing meets it); the sign-off's
  power counts each SRAM at its Liberty power and again at the
  specification's figure, so power and IR drop err high; the constraints
  source the sign-off command's SDC helper (`/opt/signoff/sdc.tcl`).
- A core reset clears every deadline of the quiet period, so LIFETIME must
  stay at or below its reset value where a core reset can occur while a
  response to a read allocated with a larger value can still arrive (design
  review R22 and R52, integration notes section 4.4).

## Hand-off

`make views` writes each level's GDS, LEF, Liberty at SS, TT and FF (one
session a corner, no driving cell on the clocks), routed netlists with and
without physical cells, SPEF at each corner and the SDC of both modes from
the final routed databases (51 s for both levels on the build of layouts r17
and r49). The hold-buffer report of each
level (`make hold-report`, on layouts r17 and r49) is in
[runs/hold_buffers_gre_port.txt](runs/hold_buffers_gre_port.txt) and
[runs/hold_buffers_torpoint_gre.txt](runs/hold_buffers_torpoint_gre.txt), and
[doc/integration.rst](doc/integration.rst) holds the integration notes, with
the figures of layouts r49 and r17. Pin positions along the edges, and the
layers of some pins, differ from those of release 1.2, since the pin placer
places them anew within their regions.

## Building

The project needs the sign-off command `signoff`, the tools listed in
[tools/README.rst](tools/README.rst) as installed on the machine, and
OpenROAD-flow-scripts in `$FLOW_HOME`. Output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (23 min 11 s, rc 0, in a clean checkout of commit f2400d5 from `.ci/run` with an empty HOME, `CI_JOBS=4` and a version manager's python3 without pytest first on PATH, which `.ci/run` sets aside for the distribution's, on a machine shared with the release run; later commits change documents and records only): bench, coverage and mutants of the top on the RTL, the partition through placement with its floorplan check and equivalence, early sign-off of both levels, reference-model tests, the checks' self-tests |
| `make port-final`, `make top-final` | a level to its final DEF, GDS and abstract |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks (the release run of v1.3 took 103 min at 8 sign-off jobs, the top's sign-off 49 min of it) |
| `make checks` | the project's own measurements |
| `make views` | the hand-off views |
| `make hold-report`, `make cell-count` | the hold-buffer report and the cells as placed |
| `make route-cuts` | the global-route guides across the row, by region and layer |
| `make pictures` | the layout pictures in `doc/images` |
| `make formal` | the formal checks, outside CI: the merge arbiter's grant bound (and its bank-index mutant failing it) and the store's read terms with its write flag kept without reset (and a control copy failing it) |
| `make model` | the protocol models, outside CI |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds simulation models of the SRAMs and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Murphi protocol models and the Python reference model |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock and repair scripts of each level |
| `tools/` | the tool calls: synthesis script, make includes, ECO hooks, equivalence |
| `scripts/` | the project's own measurements, reports and the picture script |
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
channels, flat timing across the hierarchy, a four-state reset simulation and
a scan shift through every chain. Each of them was seen to fail on a bad input
(`make check-selftest`, inputs in `tests/cases/`).
