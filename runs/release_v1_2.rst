Release v1.2: the release run
=============================

Release 1.2 repairs the two core reset faults of release 1.1 (design review
R49 to R52) and adds the bench cases of bench r11 to r15. The release run
rebuilt both levels from a clean checkout on an empty build folder and
judged them with ``make signoff SIGNOFF_JOBS=8``: synthesis, the partition's
layout to GDS, its sign-off run, the top's layout to GDS, its sign-off run
and the project's own checks. The partition used six threads and the top
five, as their recorded layouts did.

The checkout was made at commit dd93a96, where ``make port-final`` and
``make top-final`` built both layouts on the empty folder (15:20 to 15:34).
A first ``make signoff`` at commit 0721481 was stopped during the top's
sign-off run, when bench r15 was merged. The checkout was then brought to
commit 8fe13a2, whose layout inputs are those of dd93a96, and ``make
signoff SIGNOFF_JOBS=8`` ran again from 16:38:35. It merged the partition's
GDS again, ran the partition's sign-off (16:39 to 16:55), rebuilt the top
from synthesis (16:55 to 17:05), since the partition's GDS is one of its
inputs, ran the top's sign-off (17:05 to 17:57) and the own checks
(17:57 to 18:23), 104 min in all. It exited with 2, for the top's
utilization alone. Tag v1.2 differs from 8fe13a2 in documents and records only.

1 Layouts
---------

Both final DEFs are identical to those of layouts r15 and r47
(`torpoint_gre_r46.rst`), and so are the partition's three Liberty views.
The top's global route overflowed 169 tracks, with no gcell edge short of
free tracks, and its ECO round ended with setup at +13.2 ps and hold at
+27.7 ps and no router marker, as in r47.

2 Sign-off
----------

The verdicts are listed in the following table, with the excerpts in
`release_v1_2_gre_port_signoff.txt` and `release_v1_2_torpoint_gre_signoff.txt`.

============  ====================================  ==========================================
Level         Verdict                               Open or failed
============  ====================================  ==========================================
gre_port      SIGNOFF PASS, 28 checks pass          none
torpoint_gre  SIGNOFF OPEN, 29 checks pass          goals: die_area_um2 133,136 against at
                                                    most 119,014 (listed in signoff/pending)
============  ====================================  ==========================================

The record check passed at both levels (18 of 18 figures within 2% of
runs/signoff.csv, which holds the figures of the sign-off runs of r15 and
r47 at commit 0d7ba23). The slack of both levels is listed in the following
table (worst of every path group, in ps).

================  ========  ========  ========  ========  ========  ========
Level and mode    setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
================  ========  ========  ========  ========  ========  ========
gre_port func     +51.2     +125.7    +159.9    +32.0     +17.0     +7.8
gre_port shift    +453.9    +589.2    +662.7    +30.3     +15.9     +4.1
torpoint_gre      +11.3     +108.5    +158.7    +28.2     +16.2     +5.9
func
torpoint_gre      +196.8    +423.4    +542.1    +28.2     +16.2     +5.9
shift
================  ========  ========  ========  ========  ========  ========

Static IR drop is 0.241% (VDD) and 0.247% (VSS) in the partition at 5.00
mW, and 0.950% and 0.850% at 202.6 mW at the top, an estimate, since the
SRAMs have typical views only. The bench gives 775.9, 711.6 and 1,196.7
Gb/s on both levels; its three runs took 32.0 s at the top and the
partition's two 17.2 s. In the partition's draw 28 of 30 mutants and 17 of
20 in control are caught, and coverage is 100% of lines and 99.4% of
branches. In the top's draw 28 of 30 (one more proved equivalent) and 19 of
20 in control (three proved equivalent, one set aside by the command's
rule) are caught, and coverage is 99.4% of lines and 98.3% of branches. The
survivors are those of bench r14 and r15, with their reasons. DRC ran on 36
of the partition's 84 windows and 279 of the top's 1,392, with no class of
marker beyond those that stock blocks break (22,012 and 345,096 markers in
the stock rules).

3 Release bars
--------------

``signoff run --release`` on the partition, on the release build at commit
8fe13a2 (32 min at ``-j 4``, alongside the top's run), ended SIGNOFF PASS
with 28 checks, the record check among them.

The top was not run with the release bars. They admit no pending row, so
the die area alone fails them, as it did in the release run of v1.1
(`release_v1_1.rst`, section 3).

4 Own checks
------------

The project's own checks of the release run are listed in the following
table, with the same figures as on layouts r15 and r47 before.

================  ==========================================  ==========================================
Check             gre_port                                    torpoint_gre
================  ==========================================  ==========================================
hold buffers      pass, 3.94% (2,417)                         pass, 5.75% (8,721)
SLVT share        pass, 0.31%                                 pass, 4.88%
clock tree        pass: skew 16.8 ps, insertion 156.3 ps,     pass: skew 74.6 ps, insertion 456.7 ps,
                  tree slew 55.7 ps                           tree slew 111.5 ps
utilization       pass, 52.6%                                 fail: 42.7% against 52% +- 2, channels
                                                              11.99 um (listed in signoff/pending)
flat timing       -                                           pass at SS / TT / FF: setup +10.8 /
                                                              +108.6 / +158.1 ps, hold +28.2 / +16.2 /
                                                              +5.9 ps, core_clk skew 74.6 / 58.3 /
                                                              51.8 ps
four-state reset  pass                                        pass
scan shift        pass, 6 chains, 8,762 flops                 pass, 57 chains, 88,465 flops
================  ==========================================  ==========================================

5 Not run
---------

- The DRC and mutant draws of ``--seed 2`` and ``--seed 3`` were not
  repeated on the release build. They ran on layout r47, whose DEF the
  release build repeats, and ``--seed 3`` also on the bench of v1.2
  (`torpoint_gre_r47_draws.txt`, `bench_r15.rst`).
- The hand-off views (``make views``) and the hold-buffer report were not
  written again; the layouts are those of r15 and r47, whose views and
  report they are.
