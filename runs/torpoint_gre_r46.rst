Layouts of the core reset repairs: gre_port r13 to r15, torpoint_gre r46 and r47
================================================================================

Two faults of release 1.1 each retired a row with ``host_error`` low and data
that was not its own (design review R49 and R50, `bench_r11.rst`). A core
reset pulse shorter than one core cycle let a beat granted just before it
commit its slots in the first cycle after reset, and the quiet period of a
plane could end while answers from before its stop could still arrive. A
review of the repair found the plane-up copies behind STATUS stale for two
cycles after such a pulse (R51, `bench_r12.rst`) and an ended read's deadline
one unit short. Both levels were laid out again from an empty build folder:
the partition's RTL changed in its tag table, the top's in the merge chains,
the LIFETIME and plane-up copies and the register block. Floorplans, pin
regions and flows are those of layout r9 and r45.

1 Runs
------

The runs are listed in the following table. Setup and hold are the flow's
slack after the ECO round on the routed level.

=====  ====  =======  ===================  ===========  =======  ====================================
Level  Run   Commit   Overflow at global   Setup/hold   Markers  Outcome
                      route (tracks)       (ps)
=====  ====  =======  ===================  ===========  =======  ====================================
port   r13   62d64ea  -                    +35.6/+8.1   0        sign-off fails electrical
top    r46   62d64ea  141                  +39.5/+28.0  0        not signed off, superseded
port   r14   edda0c8  -                    +35.6/+8.1   0        superseded before sign-off
port   r15   c93e0a9  -                    +46.5/+8.1   0        SIGNOFF PASS
top    r47   c93e0a9  169                  +13.2/+27.7  0        SIGNOFF OPEN (die area)
=====  ====  =======  ===================  ===========  =======  ====================================

The partition reached GDS in two minutes at six threads and the top in 13 to
17 minutes at five. A run of the top at edda0c8 was stopped in placement when
the RTL changed again.

2 r13: scan_en over its slew limit
----------------------------------

The sign-off run of r13 (commit 62d64ea) failed electrical::

    fail slew/func/SS: 96 pins over; worst u_tags.g_entry[14].slot[1]$_DFF_P_/SE 0.387 ns (at most 0.32), u_tags.g_entry[28].deadline[3]$_DFF_P_/SE 0.387 ns (at most 0.32)

Both modes hold ``scan_en`` by case analysis, so its net carries no slew in
the flow's timing, and the partition's ECO round never repaired it. Layouts
r9 to r12 had met the limit on the same flow with other placements. The top
had the same fault on r37 and r44 and a round of its own with ``scan_en`` and
``scan_mode`` free. That round now stands in a script of its own, which the
top and the partition both run after their ECO round (tools commit 6cd73b2).
On r14 it found 96 pins at or over their limits and repaired them all, and
on r15 119, with setup unchanged.

3 Sign-off
----------

The partition's first sign-off of r15 (commit 37802db, bench r11 and r12)
passed, with 15 of 20 control mutants caught. Two of the survivors lay in
the new quiet period logic, and the checks of bench r13 catch them. The
final runs, at commit 0d7ba23 with ``--record``, give the verdicts in the
following table (`gre_port_r15_signoff.txt`, `torpoint_gre_r47_signoff.txt`).

============  ==================================  =========================================
Level         Verdict                             Open or failed
============  ==================================  =========================================
gre_port      SIGNOFF PASS, 27 checks pass        none
torpoint_gre  SIGNOFF OPEN, 28 checks pass        goals: die_area_um2 133,136 against at
                                                  most 119,014 (listed in signoff/pending)
============  ==================================  =========================================

The top's first sign-off of r47 (commit 37802db) was started together with
the partition's and failed levels::

    fail gre_port: no run of its own has judged this GDS; see 'signoff help levels'

The partition's run had emptied its folder when the top's run began. Once
its report stood, a run of the levels check alone passed (14 s), and the
final run of the top was started after the partition's had ended, as
``make signoff`` orders them. The other checks of the first run passed with
the figures of the final run, but power (162.6 mW, without the partitions'
own power).

The figures of the release layouts and of the new ones are listed in the
following table (sign-off, SS unless named).

====================================  =======================  =======================
Figure                                r9 and r45 (v1.1)        r15 and r47
====================================  =======================  =======================
partition setup / hold FF (func, ps)  +42.9 / +7.9             +51.2 / +7.8
partition hold FF (shift, ps)         +6.0                     +4.1
partition power (mW)                  4.82                     5.00
partition IR drop VSS                 0.254%                   0.247%
top setup SS / TT / FF (func, ps)     +56.6 / +152.0 / +197.3  +11.3 / +108.5 / +158.7
top hold SS / TT / FF (ps)            +28.7 / +16.2 / +5.9     +28.2 / +16.2 / +5.9
top power (mW)                        200.9                    202.6
top IR drop VDD                       0.950%                   0.950%
top cells as placed                   71,830                   74,116
core_clk skew through the hierarchy   47.9 ps                  74.6 ps
hold buffers, partition / top         4.33% / 5.15%            3.94% / 5.75%
mutants, partition (all / control)    28/30, 17/20             28/30, 17/20
mutants, top (all / control)          28/30, 17/20             28/30, 19/20
coverage, top (lines / branches)      99.4% / 98.2%            99.44% / 98.26%
bench, three runs (sign-off)          about 60 s               34.3 s
====================================  =======================  =======================

The top's worst setup path is still ``host_ready`` into the output register's
clock gates, now at +11.3 ps. The ECO round reached +13.2 ps in its third
round and stopped, since setup was met at its margin of zero. The skew of
``core_clk`` through the hierarchy rose to 74.6 ps (limit 100 ps): the top's
tree reaches the partitions' root buffers 211.6 to 251.0 ps after the port,
so their registers arrive up to about 45 ps after the top's own mean of
389.2 ps. Flat timing across the hierarchy meets setup and hold at every
corner (setup +10.8, +108.6 and +158.1 ps, hold +28.2, +16.2 and +5.9 ps).

4 Own checks
------------

Every own check passes on both layouts but the top's utilization (42.7%,
listed): hold buffers 3.94% and 5.75%, SLVT 0.31% and 4.88%, clock trees
(partition skew 16.8 ps, top insertion 456.7 ps at SS), utilization 52.6% in
the partition, scan shift through 6 and 57 chains, four-state reset, and
flat timing as above. They ran on the same layouts, with the netlists and
parasitics of the first sign-off runs, which the final runs rebuilt
unchanged.

5 Not run
---------

The DRC draws ``--seed 2`` and ``--seed 3`` and the mutant draws of those
seeds were not repeated on these layouts before this record. No release run
from a clean checkout was made.
