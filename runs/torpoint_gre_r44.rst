torpoint_gre r44 and r45: the merge repaired for short core resets
===================================================================

Design review R47 found that a core reset of two edges leaves the words of a
beat granted just before it in a chain-end register, which the root then ORs
into every beat of the other chain. The bench's ``short_resets`` run shows it
on the RTL of release 1.0 (`bench_r6.rst`). Commit 4a90d8a sets the mid
registers' load flags in reset, so that each chain-end register loads once
after reset. The top was laid out again on r39's floorplan and flow, with
the partition's layout r9 and its sign-off from the release run unchanged.

1 r44
-----

The top reached GDS in 20 minutes at five threads. Global routing
overflowed 10 tracks (39 in r39), and the ECO round ended with setup at
+49.4 ps, hold at +28.0 ps after its input round, and no router marker. Its
sign-off run (commit ae19bf4) passed lock, placement, size, structure,
design, grid, equiv, bench, crossings, coverage, parasitics, slack, corners,
rtl and lvs, and failed electrical::

    fail slew/func/SS: 6 pins over; worst load_slew25752/A 0.374 ns (at most 0.32), rebuffer14486/A 0.3722 ns (at most 0.32)
    fail slew/shift/SS: 6 pins over; worst load_slew25752/A 0.374 ns (at most 0.32), rebuffer14486/A 0.3722 ns (at most 0.32)

The six pins are the loads of one INVx2 (``rebuffer14483``) in the buffer
tree of ``scan_mode``. Both modes hold ``scan_mode`` by case analysis, so
its nets carry no slew in the flow's timing, and the ECO round's scan round
freed only ``scan_en``. The run was stopped there.

2 r45
-----

The scan round of the ECO now frees ``scan_mode`` with ``scan_en`` (commit
6497a15), and the merge's simulation checks start one edge after reset
(commit ab68488), which leaves the netlist as it was: synthesis, placement,
the tree and global routing gave the same figures as r44 (overflow 10, setup
+18.5 ps after the tree). The scan round found 173 pins at or over their
limits on the extracted wires (165 in r44) and repaired them all. The
figures are listed in the following table.

=====================================  ==========  ==========  ==========
Figure                                 r39         r44         r45
=====================================  ==========  ==========  ==========
global-route overflow (tracks)         39          10          10
setup after the ECO round (ps)         +15.3       +49.4       +49.4
hold after the input round (ps)        +27.8       +28.0       +28.0
router markers                         0           0           0
standard cells as placed               73,058      71,827      71,830
sign-off electrical (SS)               pass        6 pins      pass
sign-off setup / hold (ps)             +19.8/+7.1  not judged  +56.6/+5.9
=====================================  ==========  ==========  ==========

The sign-off figures of r45 come from a run of the electrical and slack
checks alone (``--only electrical,slack``, 14 min at ``-j 8``); its full
sign-off is the release run of version 1.1.
