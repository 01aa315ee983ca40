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

![torpoint_gre, release layout](doc/images/torpoint_gre.png)

The top (576.72 x 230.85 um, layout r45): the eight partitions along the north
edge (blue, their reserved M6 bands pink), the merge band under them, the
reorder store's sixteen SRAMs in facing pairs and the front end's five SRAMs
in the west (green), with the supply mesh and fill left out. The partition is
in [doc/images/gre_port.png](doc/images/gre_port.png).

## Status

Release **v1.1** is the commit tagged `v1.1`. It repairs a fault of release
v1.0 in the merge: after a core reset of two clock edges (a raw pulse
shorter than one core cycle), the words of a beat granted just before the
reset stayed in a chain-end register and were ORed into every later beat of
the other chain (design review R47). The mid registers' load flags are now
set in reset, so each chain-end register loads once after reset. The bench's
new `short_resets` run fails on v1.0's RTL and passes on v1.1's
(`runs/bench_r6.rst`).

The figures below come from the release run of v1.1: `make signoff
SIGNOFF_JOBS=8` from a clean checkout of commit ea83cf0 on an empty build
folder (`runs/release_v1_1.rst`). It rebuilt the partition's layout r9 and
the top's layout r45 with identical DEF (`runs/torpoint_gre_r44.rst`). Later
commits change the bench, documents and records.

- The partition `gre_port` is **signed off**: SIGNOFF PASS (28 checks) in the
  release run, SIGNOFF PASS with the release bars (`signoff run --release`,
  28 checks including the record), and every own check passes.
- The top `torpoint_gre` is **not signed off** at the specification's
  outline. The release run ended SIGNOFF FAIL with 28 checks passing, the
  die area goal open (133,136 um2 against at most 119,014 um2, listed in
  `signoff/pending`) and the record check failed: layout r45's setup slack
  (+56.6 ps) lies further than 2% of the period from the +19.8 ps recorded
  for r39. A run of the slack check with `--record` on the release build
  (15 min) then wrote r45's slack to `runs/signoff.csv`; the whole run was
  not repeated with it. Setup and hold are met in both modes at SS, TT and
  FF, and every electrical, placement, routing, DRC, LVS, grid, IR drop,
  clock, constraint, crossing, equivalence, netlist simulation, bench,
  coverage and mutant check passes. Of the own checks, all pass but the
  starting utilization (42.7% against 52%).
- The RTL was changed after its freeze at 0d4e221 for the fault above (commit
  4a90d8a) and in simulation checks only (ab68488, ea83cf0); it is frozen
  again at ea83cf0.
- The top's run with the release bars (`signoff run --release`, from tag
  v1.1 on the release build, 94 min) ended SIGNOFF FAIL with 29 checks
  passing and goals failed on the die area alone, which the release bars
  do not let a pending row carry. Its record check passed with every
  figure (`runs/release_v1_1_torpoint_gre_release.txt`).

Main after v1.1 (commit d48d113: the formal check of bench r8, the faster
bench of bench r9 and the port reset case of bench r10, documents and
records) was signed off again on the release layouts
(`runs/main_after_v1_1.rst`). `gre_port` ends SIGNOFF PASS (28 checks) and
`torpoint_gre` SIGNOFF OPEN with 29 checks passing, the record among them,
and goals open on the die area alone. Mutants: 28 of 30 and 17 of 20 in the
partition, 28 of 30 and 18 of 20 at the top, where control mutant 112 is now
caught. Coverage and every timing figure are those of the release run.

The top's outline at 52% was tried three times within the locked die area
(runs r40, r41 and r43 at 545.18 x 218.16 um, `runs/torpoint_gre_r40.rst`).
Each overflowed global routing by 17,000 to 30,000 tracks in the merge band,
whose every cut carries the chain's 1,038 wires. Moving the chain ends into
the slice channels (r41) and merging each slice toward its reorder pair (an
RTL change on a branch, r43, reviewed as design review R48) left the band as
full as before. The band needs about 28 um and 52% admits 23.37 um, so r45
keeps r39's outline, and the die area and utilization stay listed in
`signoff/pending` (specification section 7.2).

## Targets and results

The following table holds the specification's targets against the figures
of the release run of v1.1 (commit ea83cf0) and the own checks on its
layouts.

| Target | Limit | gre_port | torpoint_gre |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% OCV | >= 0 | +42.9 ps (func), +479.4 ps (shift) | +56.6 ps (func), +116.4 ps (shift) |
| setup WNS at TT / FF (func) | >= 0 | +122.1 / +159.7 ps | +152.0 / +197.3 ps |
| hold WNS, SS / TT / FF (func) | >= 0 | +32.4 / +16.9 / +7.9 ps | +28.7 / +16.2 / +5.9 ps |
| hold WNS, SS / TT / FF (shift) | >= 0 | +28.1 / +14.8 / +6.0 ps | +28.7 / +16.2 / +5.9 ps |
| flat timing across the hierarchy, SS / TT / FF | setup and hold >= 0 | - | setup +53.8 / +147.2 / +193.0 ps, hold +28.7 / +16.2 / +5.9 ps |
| clock skew | 80 ps per partition domain, 100 ps through the hierarchy | 15.9 ps (own check) | core_clk 47.9 ps at the top's sinks and through the hierarchy (SS, own checks) |
| insertion delay | 350 ps port_clk, 595 ps core_clk | 157.1 ps (port_clk, SS) | core_clk 445.6 ps (SS), port_clk at most 158.6 ps with at most 9.9 ps of skew (SS) |
| hold buffers | < 8% partition, < 10% top of cell area | 4.33% (2,633) | 5.15% (7,613) |
| SLVT share | <= 35% of cells | 0.34% | 3.81% |
| starting utilization | 52% | 52.0% | **42.7% (open)** |
| die area (outline at freeze) | 6,724 / 119,014 um2 | 6,723.5 um2 | **133,136 um2 (open)** |
| channels between partitions | <= 12 um | - | 11.99 um |
| static IR drop | 0.75% partition, 2.25% top | 0.254% (4.82 mW) | 0.950% (200.9 mW, an estimate on the SRAMs' typical-only views) |
| DRC, LVS | no class beyond a stock block's | pass | pass, on 279 of 1,392 windows in each of three draws (default, `--seed 2`, `--seed 3`) |
| routing | no overflow, no router violation | 0 violations | 10 tracks over at global route, all with free tracks beside; 0 violations |
| scan shift | every chain | 6 chains pass | 57 chains, 88,105 flops, no bit wrong |
| four-state reset | no control output unknown | pass | pass |
| payload, 512-byte rows | >= 760 Gb/s | 775.9 Gb/s | |
| payload, 128-byte rows | >= 697 Gb/s | 711.6 Gb/s | |
| retirement | >= 1,176 Gb/s | 1,196.7 Gb/s | |
| coverage, lines / branches | 90% / 90% | 100% / 99.3% | 99.4% / 98.2% |
| mutants killed, all / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 (default draw); 29 / 20 (`--seed 2`) and 27 / 18 (`--seed 3`) on the bench of commit 018d30f |
| cells as placed | about 218,000 in all | 23,616 | 71,830; 260,758 in all (+19.6%) |

### Open items

- The top's die area (133,136 um2 against 119,014) and starting utilization
  (42.7% against 52%), above. Both stand in `signoff/pending`.
- Mutants: every draw passes its bars. Survivors that no port of the top
  shows stay in the counts with a written reason, a formal check or an
  equivalence proof (the merge's chain clear flags, the arbiter's bank and
  steal pointers, one intake entry's clock, core reset terms of the
  partition, an owed drop marker's term), as `runs/bench_r5.rst` to
  `runs/bench_r10.rst` list. The default draw's control mutant 93 (the
  store's `write_valid` without its reset) is equivalent: a formal check
  (`make formal`) proves that the only terms that read it are the same with
  and without its reset (reason J, `runs/bench_r8.rst`); the sign-off's
  own mutant check still lists it where its proof does not end. The top's
  run with the release bars drew control mutant 112 (the second stage of
  partition 7's port reset synchronizer without its reset), which survived
  it; the resets run now resets every plane while a request header is on
  offer, and the bench catches it (`runs/bench_r10.rst`).
- The bench's three runs take about 50 s (61 s before bench r9) against
  the sign-off command's aim of 40 s, which slows its netlist simulation and
  mutant checks. The simulator's cost per time step (a third of it in the
  clock gate cell model, evaluated at every step) and the nine quiet periods
  of L plus one unit after core resets set the time, and the bench cannot
  cut either without losing a check (`runs/bench_r9.rst`).
- Weaknesses found at hand-off and not changed: the top's constraints count
  the MAC stream budgets from the port clock's edge, since the MAC registers
  lie inside the partition views, which is about 150 ps looser on inputs than
  the reference that flat timing uses (flat timing meets it); the sign-off's
  power counts each SRAM at its Liberty power and again at the
  specification's figure, so power and IR drop err high; the constraints
  source the sign-off command's SDC helper (`/opt/signoff/sdc.tcl`).

## Hand-off

`make views` writes each level's GDS, LEF, Liberty at SS, TT and FF (one
session a corner, no driving cell on the clocks), routed netlists with and
without physical cells, SPEF at each corner and the SDC of both modes from
the final routed databases (1 min 23 s for the top on the release build of
v1.1). The hold-buffer report of each level (`make hold-report`, on the
release build of v1.1) is in
[runs/hold_buffers_gre_port.txt](runs/hold_buffers_gre_port.txt) and
[runs/hold_buffers_torpoint_gre.txt](runs/hold_buffers_torpoint_gre.txt), and
[doc/integration.rst](doc/integration.rst) holds the integration notes, with
the top's figures from layout r45.

## Building

The project needs the sign-off command `signoff`, the tools listed in
[tools/README.rst](tools/README.rst) as installed on the machine, and
OpenROAD-flow-scripts in `$FLOW_HOME`. Output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command (23 min 5 s, rc 0, in a clean checkout of commit b4a9a0c from `.ci/run` with an empty HOME and a bare PATH; later commits change documents and records only): bench, coverage and mutants of the top on the RTL, the partition through placement with its floorplan check and equivalence, early sign-off of both levels, reference-model tests, the checks' self-tests |
| `make port-final`, `make top-final` | a level to its final DEF, GDS and abstract |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks (the release run of v1.1 took 186 min at 8 sign-off jobs, 141 min to the end of the top's sign-off) |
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
