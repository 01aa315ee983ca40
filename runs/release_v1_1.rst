Release v1.1: the release run
=============================

Release 1.1 repairs the merge's reset (design review R47) and its layout
scripts' scan round (run r44). The release run rebuilt both levels from a
clean checkout of commit ea83cf0 on an empty build folder and judged them
with ``make signoff SIGNOFF_JOBS=8``: synthesis, the partition's layout to
GDS, its sign-off run, the top's layout to GDS, its sign-off run and the
project's own checks. It started at 15:34:34; the partition's sign-off
ended at about 16:07 and the top's at about 17:55 (about 90 min at ``-j 8``, the deck the last check at 5,311 s). The partition used six
threads and the top five, as their recorded layouts did.

A first release run at commit f9e90f0 was stopped after 17 minutes, when
the partition's netlist simulation failed at time 0 on every run: the
merge's checks were disabled by a flag without a reset value, which the
netlist simulation starts at 1. Commit ea83cf0 keeps the reset in their
disable (simulation only), and a run of that check alone on the first run's
partition passed (4 of 4 items, 652 s) before the second release run began.

1 Layouts
---------

The partition's final DEF is identical to that of layout r9 (and of release
1.0), and the top's to that of run r45 (`torpoint_gre_r44.rst`). The top's
global route overflowed 10 tracks, with no gcell edge short of free tracks,
and its ECO round ended with setup at +49.4 ps, hold at +28.0 ps and no
router marker.

2 Sign-off
----------

The verdicts are listed in the following table, with the excerpts in
`release_v1_1_gre_port_signoff.txt` and `release_v1_1_torpoint_gre_signoff.txt`.

============  ====================================  ==========================================
Level         Verdict                               Open or failed
============  ====================================  ==========================================
gre_port      SIGNOFF PASS, 28 checks pass          none
torpoint_gre  SIGNOFF FAIL, 28 checks pass          goals: die_area_um2 133,136 against at
                                                    most 119,014 (listed in signoff/pending);
                                                    record: setup_slack_ns 0.056606 against
                                                    the 0.019776 recorded for r39 (within
                                                    0.0171)
============  ====================================  ==========================================

The slack of both levels is listed in the following table (worst of every
path group, in ps).

================  ========  ========  ========  ========  ========  ========
Level and mode    setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
================  ========  ========  ========  ========  ========  ========
gre_port func     +42.9     +122.1    +159.7    +32.4     +16.9     +7.9
gre_port shift    +479.4    +607.3    +675.6    +28.1     +14.8     +6.0
torpoint_gre      +56.6     +152.0    +197.3    +28.7     +16.2     +5.9
func
torpoint_gre      +116.4    +367.8    +494.1    +28.7     +16.2     +5.9
shift
================  ========  ========  ========  ========  ========  ========

Static IR drop is 0.223% (VDD) and 0.254% (VSS) in the partition at 4.82 mW,
and 0.950% and 0.850% at 200.9 mW at the top, an estimate, since the SRAMs have typical views
only. The bench gives 775.9, 711.6 and 1,196.7 Gb/s on both levels. In the
partition's draw 28 of 30 mutants and 17 of 20 in control are caught, and
coverage is 100% of lines and 99.3% of branches. In the top's draw 28 of 30 (one more proved
equivalent) and 17 of 20 in control (two set aside by the command's rule)
are caught, and coverage is 99.4% of lines and 98.2% of branches. DRC ran
on 279 of the top's 1,392 windows, with no class of marker beyond those that
stock blocks break.

The record check compares the run's main figures with runs/signoff.csv,
which held the figures of r39. Only the setup slack lay outside its bound
(+56.6 ps against +19.8 ps, within 17.1 ps); power (200.9 against 197.6
mW), cell area and wire length lay within theirs. A run of the slack check
alone with ``--record`` on the release build (commit ea83cf0, 15 min at
``-j 6``) then wrote r45's setup and hold slack (+56.6 and +5.9 ps) and the
period to runs/signoff.csv. The whole run was not repeated with the new
record.

3 Release bars
--------------

``signoff run --release`` on the partition, on the release build at commit
ea83cf0 (47 min at ``-j 3``), ended SIGNOFF PASS with 28 checks, the record
check among them: the partition's figures lie within 2% of those
recorded in runs/signoff.csv.

``signoff run --release`` on the top ran from a checkout of tag v1.1 (commit
26bae06) on the same release build (94 min at ``-j 8``,
`release_v1_1_torpoint_gre_release.txt`). The two commits differ in the
bench (bench r7), documents and records, so the bench, coverage, netlist
simulation and mutant checks ran on the bench of v1.1 and every other check
on the release layouts. It ended SIGNOFF FAIL with 29 checks passing and one
failed, goals, on the die area alone (133,136 um2 against at most 119,014
um2), which the release bars do not let a pending row carry. The record
check passed with 18 of 18 figures, against the slack that the run of
section 2 had recorded. The following table lists the checks whose
figures differ from the run of section 2.

===========  ===========================================  ===========================================
Check        Release run (section 2)                      With the release bars
===========  ===========================================  ===========================================
goals        pass (die area listed in signoff/pending)    fail on the die area, 3 of 4 items
record       fail on setup slack, 17 of 18                pass, 18 of 18
bench        3 runs in about 60 s                         3 runs in 57 s
mutants      28 of 30 (1 equivalent), 17 of 20 (two set   28 of 30 (1 equivalent), 18 of 20 (3
             aside)                                       equivalent, 1 set aside)
DRC          279 of 1,392 windows, no class beyond a      279 of 1,392 windows, 336,637 markers in 16
             stock block's                                rules that stock blocks break, none other
===========  ===========================================  ===========================================

The draw differs from that of section 2 because the bench of bench r7 is
part of it. Its survivors are 3 and 14 (the east mid register's clear flag,
reason A, and the arbiter's bank pointer, answered by the formal check of
bench r5) and, in control, 92 (the steal pointer, reason B) and 112
(partition 7's port reset synchronizer, whose second stage is never reset).
Mutant 112 is new in this draw. The bench of v1.1 has no case for it, and the
bench of bench r10, after the release, catches it.

4 Own checks
------------

The project's own checks on the release build are listed in the following
table. They were run from a checkout of the same commit while the top's
sign-off run went on, as soon as its parasitics were written
(``make checks CHECK_THREADS=2`` with its own work folder, 53 min). The
release run's own ``make checks`` then ended at 18:40:53 with the same
figures (186 min for the whole run, exit 2 for the top's sign-off and
utilization).

================  ==========================================  ==========================================
Check             gre_port                                    torpoint_gre
================  ==========================================  ==========================================
hold buffers      pass, 4.33% (2,633)                         pass, 5.15% (7,613)
SLVT share        pass, 0.34%                                 pass, 3.81%
clock tree        pass: skew 15.9 ps, insertion 157.1 ps,     pass: skew 47.9 ps, insertion 445.6 ps,
                  tree slew 50.6 ps                           tree slew 88.9 ps
utilization       pass, 52.0%                                 fail: 42.7% against 52% +- 2, channels
                                                              11.99 um (listed in signoff/pending)
flat timing       -                                           pass at SS / TT / FF: setup +53.8 /
                                                              +147.2 / +193.0 ps, hold +28.7 / +16.2 /
                                                              +5.9 ps, core_clk skew 47.9 / 43.1 /
                                                              42.4 ps
reset X check     pass                                        pass
scan shift        pass, 6 chains, 8,717 flops                 pass, 57 chains, 88,105 flops
hold report       pass, 4.33% (hold_buffers_gre_port.txt)     pass, 5.15% (hold_buffers_torpoint_gre)
================  ==========================================  ==========================================

5 Mutant draws
--------------

The top's second and third draws ran on commit 018d30f, whose bench adds the
timeout race case of bench r7 (``--only lock,design,bench,coverage,mutants``
with ``--seed 2`` and ``--seed 3``, ``-j 4``). They are listed in the
following table.

=====  ===========  ============  =========================================================
Draw   All          Control       Survivors
=====  ===========  ============  =========================================================
2      29 of 30     20 of 20      15 (an intake entry's clock gate fed the inverted clock,
                                  reason C of bench r5)
3      27 of 30     18 of 20      9 (the ERROR_COUNT decode's index bit), 12 (steal pointer,
                                  reason B), 20 (west mid clear flag's reset term, reason A);
                                  control 90 (reason D) and 100 (reason F); 93 of the earlier
                                  third draw is caught by the timeout race case
=====  ===========  ============  =========================================================

6 Not run or not checked
------------------------

- Control mutant 112 of the top's run with the release bars (section 3)
  survives the bench of v1.1. The bench of bench r10, after the release,
  catches it (`main_after_v1_1.rst`).
- DRC covers 279 of the top's 1,392 windows in each draw. The draws of
  ``--seed 2`` and ``--seed 3`` on layout r45 pass too (341,055 and 341,478
  markers, all in the 16 rules that stock blocks break,
  `release_v1_1_drc_seeds.txt`). The three draws of 279 windows may
  overlap, and windows that no draw took stay unchecked.
- The bench after the release commit (the timeout race case and the
  register reads of bench r7) ran through the bench, coverage and mutant
  checks and CI (commit 90ba97a), not through a whole sign-off run or the
  netlist simulation.
- The second and third draws ran on the RTL only; the partition's own draw
  ran in the release run's default draw alone.
- The figures of the integration notes come from run r45 and its sign-off
  of the electrical and slack checks on the identical layout
  (`doc/integration.rst`), not from the release build.
