Release v1.3: the release run
=============================

Release 1.3 takes the deadline of each read that a port reset ends as
stored, so that the stop keeps the plane down for L plus one unit of
running whether or not reads were outstanding (`bench_r16.rst`,
`torpoint_gre_r49.rst`). The release run rebuilt both levels from a clean
checkout on an empty build folder and judged them with ``make signoff
SIGNOFF_JOBS=8``: synthesis, the partition's layout to GDS, its sign-off
run, the top's layout to GDS, its sign-off run and the project's own
checks. The partition used six threads and the top five, as their recorded
layouts did.

The checkout was made at commit f2400d5, which holds the RTL of e9fd446,
the bench of bench r16 and the records of layouts r17 and r49. ``make
signoff SIGNOFF_JOBS=8`` ran from 21:47:46: synthesis and the partition's
layout (21:47 to 21:50), the partition's sign-off (21:50 to 22:07), the
top's synthesis and layout (22:07 to 22:16), the top's sign-off (22:16 to
23:05) and the own checks (23:05 to 23:31), 103 min in all. It exited
with 2, for the top's utilization alone. Tag v1.3 differs from f2400d5 in
documents and records only.

1 Layouts
---------

Both final DEFs are identical to those of layouts r17 and r49. The top's
global route overflowed 109 tracks on 94 gcell edges, each with free
tracks, and its ECO round ended with setup at +14.4 ps and hold at +8.1 ps
and no router marker, as in r49.

2 Sign-off
----------

The verdicts are listed in the following table, with the excerpts in
`release_v1_3_gre_port_signoff.txt` and `release_v1_3_torpoint_gre_signoff.txt`.

============  ====================================  ==========================================
Level         Verdict                               Open or failed
============  ====================================  ==========================================
gre_port      SIGNOFF PASS, 28 checks pass          none
torpoint_gre  SIGNOFF OPEN, 29 checks pass          goals: die_area_um2 133,136 against at
                                                    most 119,014 (listed in signoff/pending)
============  ====================================  ==========================================

The record check passed at both levels (18 of 18 figures within 2% of
runs/signoff.csv, which holds the figures of the sign-off runs of r15 and
r47 at commit 0d7ba23, since no run with ``--record`` was made on r17 and
r49). The slack of both levels is listed in the following table (worst of
every path group, in ps).

================  ========  ========  ========  ========  ========  ========
Level and mode    setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
================  ========  ========  ========  ========  ========  ========
gre_port func     +39.0     +118.7    +158.5    +35.7     +17.6     +7.7
gre_port shift    +458.4    +593.3    +666.0    +34.7     +17.4     +5.9
torpoint_gre      +12.8     +126.6    +175.8    +24.5     +14.1     +6.7
func
torpoint_gre      +151.8    +361.4    +470.9    +24.5     +14.1     +6.7
shift
================  ========  ========  ========  ========  ========  ========

Static IR drop is 0.284% (VDD) and 0.281% (VSS) in the partition at 4.90
mW, and 0.951% and 0.851% at 201.8 mW at the top, an estimate, since the
SRAMs have typical views only. The bench gives 775.9, 711.6 and 1,196.7
Gb/s on both levels; its three runs took 29.7 s at the top and the
partition's two 17.6 s. In the partition's draw 28 of 30 mutants and 17 of
20 in control are caught, and coverage is 100% of lines and 99.4% of
branches. In the top's draw 28 of 30 and 19 of 20 in control are caught,
and coverage is 99.4% of lines and 98.3% of branches. The survivors are
those of bench r16 (top 3, 14 and control 92, partition 2, 13 and control
90, 104 and 107), each with its reason. DRC ran on 36 of the partition's 84
windows and 279 of the top's 1,392, with no class of marker beyond those
that stock blocks break (21,613 and 350,030 markers in the stock rules).

3 Release bars
--------------

``signoff run --release`` on the partition, on the release build at commit
f2400d5 (28 min at ``-j 4``, 22:11 to 22:39, alongside the top's run),
ended SIGNOFF PASS with 28 checks, the record check among them.

The top was not run with the release bars. They admit no pending row, so
the die area alone fails them, as it did in the release runs of v1.1 and
v1.2.

4 Draws of other seeds
----------------------

On the build of layouts r17 and r49 at commit f2400d5 (the same DEFs and
GDS), the top's mutant check ran with ``--seed 2`` and ``--seed 3``
(``--only lock,design,bench,mutants -j 4``) and its DRC with ``--seed 2``
and ``--seed 3`` (``--only drc -j 6``). The results are listed in the
following table, and the command's lines in `torpoint_gre_r49_draws.txt`.

==============  =================================  ==============================================
Check and seed  Result                             Survivors or markers
==============  =================================  ==============================================
mutants, 2      pass, 29 of 30 and 20 of 20        15 (a dispatcher intake clock gate fed the
                (12 min 20 s)                      inverted clock, reason C of bench r5), as on
                                                   the bench of v1.2
mutants, 3      pass, 28 of 30 and 19 of 20        12, 20 and control 100, with the reasons of
                (18 min 38 s)                      bench r15, as on the bench of v1.2
DRC, 2          pass (35 min)                      on 279 of 1,392 windows, 356,157 markers in
                                                   the stock rules
DRC, 3          pass (35 min)                      on 279 of 1,392 windows, 356,626 markers in
                                                   the stock rules
==============  =================================  ==============================================

5 Own checks
------------

The project's own checks of the release run are listed in the following
table.

================  ==========================================  ==========================================
Check             gre_port                                    torpoint_gre
================  ==========================================  ==========================================
hold buffers      pass, 4.60% (2,865)                         pass, 5.23% (7,673)
SLVT share        pass, 0.29%                                 pass, 6.54%
clock tree        pass: skew 15.0 ps, insertion 157.1 ps,     pass: skew 52.3 ps, insertion 463.4 ps,
                  tree slew 64.0 ps                           tree slew 123.4 ps
utilization       pass, 52.5%                                 fail: 42.7% against 52% +- 2, channels
                                                              11.99 um (listed in signoff/pending)
flat timing       -                                           pass at SS / TT / FF: setup +12.8 /
                                                              +125.6 / +175.3 ps, hold +24.5 / +14.1 /
                                                              +6.7 ps, core_clk skew 54.4 / 43.2 /
                                                              39.6 ps
four-state reset  pass                                        pass
scan shift        pass, 6 chains, 8,762 flops                 pass, 57 chains, 88,465 flops
================  ==========================================  ==========================================

6 Not run
---------

- The hand-off views (``make views``), the hold-buffer reports and the
  cell count were written on the build of layouts r17 and r49 at commit
  f2400d5, whose DEFs the release build repeats, and not again on the
  release build.
- No sign-off run with ``--record`` was made, so runs/signoff.csv keeps the
  figures of r15 and r47, within 2% of which the release run's figures lie.
