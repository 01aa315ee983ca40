Release v1.0: the release run
=============================

The release run rebuilt both levels from a clean checkout of commit f1e3550
on an empty build folder and judged them with ``make signoff
SIGNOFF_JOBS=8 CHECK_THREADS=2``: synthesis, the partition's layout to GDS,
its sign-off run, the top's layout to GDS, its sign-off run and the
project's own checks. It started at 05:45:56 and the sign-off runs ended at
06:17 (partition) and 08:08 (top); the own checks ended at 09:17 (211 min in all, exit 2 for the two utilization misses below). The
partition used six threads and the top five, as their recorded layouts did.

1 Layouts
---------

The partition's final DEF is identical to that of layout r9 and the top's to
that of layout r39. The GDS files are equal record for record once the date
stamps of their library and structure headers are set aside. Every figure
of r9 and r39 therefore holds for the release, and the top's global route
again overflowed 39 tracks (all with free tracks beside), with no router
marker after the ECO round (setup +15.3 ps, hold +27.8 ps in its last round).

2 Sign-off
----------

The verdicts are listed in the following table, with the excerpts in
`release_v1_gre_port_signoff.txt` and `release_v1_torpoint_gre_signoff.txt`.

============  ====================================  ==========================================
Level         Verdict                               Open or failed
============  ====================================  ==========================================
gre_port      SIGNOFF PASS, 28 checks pass          none
torpoint_gre  SIGNOFF OPEN, 29 checks pass          goals: die_area_um2 133,136 against at
                                                    most 119,014 (listed in signoff/pending)
============  ====================================  ==========================================

The top's goal line reads:

::

   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3314e+05 (at most 1.1901e+05) [open: ...]
   SIGNOFF OPEN torpoint_gre (not signed off): 29 passed; open: goals

The slack of both levels is listed in the following table (worst of every
path group, in ps).

================  ========  ========  ========  ========  ========  ========
Level and mode    setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
================  ========  ========  ========  ========  ========  ========
gre_port func     +42.9     +122.1    +159.7    +32.4     +16.9     +7.9
gre_port shift    +479.4    +607.3    +675.6    +28.1     +14.8     +6.0
torpoint_gre      +19.8     +129.6    +179.2    +27.4     +16.3     +7.1
func
torpoint_gre      +250.2    +430.8    +538.2    +27.4     +16.3     +7.1
shift
================  ========  ========  ========  ========  ========  ========

Static IR drop is 0.210% (VDD) and 0.242% (VSS) in the partition at 4.63 mW,
and 0.951% and 0.851% at the top at 197.6 mW, an estimate, since the SRAMs
have typical views only. The bench gives 776.2, 711.6 and 1,196.7 Gb/s.

The DRC deck samples 279 of the top's 1,392 windows. Two more draws
(``--seed 2`` and ``--seed 3``) on the same layout pass too, with no class of
marker beyond those that stock blocks break (`release_v1_drc_seeds.txt`).

3 Own checks
------------

The project's own checks of the release run are listed in the following
table, with the reruns that followed on the same build folder.

================  ==========================================  ==========================================
Check             gre_port                                    torpoint_gre
================  ==========================================  ==========================================
hold buffers      pass, 4.33% (2,633)                         pass, 5.46% (8,315)
SLVT share        pass, 0.34%                                 pass, 4.43%
clock tree        pass: skew 15.9 ps, insertion 157.1 ps,     pass: skew 43.5 ps, insertion 453.7 ps,
                  tree slew 50.6 ps                           tree slew 92.5 ps
utilization       could not run: the placed DEF was missing   fail: 42.7% against 52% +- 2, channels
                  (rerun after commit c3affc3: pass, 52.0%)   11.99 um (listed in signoff/pending)
flat timing       -                                           pass at SS / TT / FF: setup +27.5 /
                                                              +140.2 / +190.9 ps, hold +27.4 / +16.3 /
                                                              +7.1 ps, core_clk skew 52.7 / 48.5 /
                                                              47.8 ps
reset X check     pass                                        pass
scan shift        pass, 6 chains, 8,717 flops                 pass, 57 chains, 88,105 flops
hold report       pass, 4.33% (hold_buffers_gre_port.txt)     pass, 5.46% (hold_buffers_torpoint_gre)
================  ==========================================  ==========================================

``make signoff`` wrote the partition's placed DEF only through ``make
port-def``, which it does not call, so the partition's utilization check had
no input and failed. ``make port-final`` now writes it (commit c3affc3); on
the release build the DEF was written from the unchanged 3_place database
and the check passed. The hold report and the views (``make hold-report``,
``make views``, 2 min 29 s) ran afterwards on the release build, at commit
c3affc3.

4 Release bars
--------------

``signoff run --release`` ran on each level at commit 95684b3, whose bench
adds the tests of `bench_r5.rst`, on the release build. Their results are
listed in the following table.

============  ==================================  ==============================================
Level         Verdict                             Failed
============  ==================================  ==============================================
gre_port      SIGNOFF FAIL, 27 checks pass        record: power_mw 4.8223 against the recorded
                                                  4.6292 (within 0.0926), since the new bench
                                                  runs change the workload's activity
torpoint_gre  not finished: stopped at landing    none of the 22 checks that had ended (lock to
              after 97 min                        mutants); drc, clocks, sdc, constrained,
                                                  exceptions, levels, goals and record had not
                                                  ended
============  ==================================  ==============================================

A sign-off run of the partition with ``--record`` at the same commit then
ended SIGNOFF PASS (27 checks) and wrote the new figures to runs/signoff.csv
(4.82 mW); the partition's run with ``--release`` was not repeated. In the
partition's draw 28 of 30 mutants and 17 of 20 in control are caught, and
coverage is 100% of lines and 99.3% of branches. In the top's run the
default draw caught 27 of 30 and 19 of 20 in control (two more proved
equivalent); CI's run of the same draw on the same commit caught 27 of 30
and 16 of 20, its proofs and the bench's runs having ended otherwise.

5 Not run or not checked
------------------------

- Flat timing in the order of commit c3214ec (parasitics ahead of the
  constraints) was started on the release build and stopped when the
  machine's disk filled; it was not repeated, so the flat figures above
  come from the release run's own order.
- A rebuild of both layouts at commit c3affc3 gave the partition's DEF
  unchanged; the top's rebuild was stopped at global routing for the same
  reason and not repeated. The top's layout scripts are unchanged since
  f1e3550.
- The first runs with ``--release`` failed for lack of disk space (errno 28)
  and were discarded; section 4 gives the runs that replaced them.
- The top's run with ``--release`` was started again at commit a2f1944 on
  the release build. It had passed lock, size, placement, structure,
  design, grid, equiv, bench, coverage, crossings, rtl, lvs, gatesim, power,
  macros, parasitics, electrical, slack, corners and ir (2,511 s) when it
  was stopped, because design review R47 found a fault in the merge's reset
  of the release RTL, so release 1.0 is superseded (`release_v1_1.rst`).
- Each DRC draw covers 279 of the 1,392 windows, so the three draws together
  cover at most 837 of them.
- The project's own checks were not rerun with the bench of the merged
  commit 95684b3, which changes no layout.
