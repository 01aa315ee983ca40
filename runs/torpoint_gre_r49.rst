Layouts of the ended-deadline repair: gre_port r17 and torpoint_gre r49
========================================================================

The tag table took the deadline of each read that a stop ended one unit
late, so a port reset with a read allocated in the unit of the stop kept the
plane down for L plus two units of running (bench r16). Commit e9fd446 takes
the deadline as stored. Only the partition's RTL changed, in one register of
the sweep, and both levels were laid out again: the partition from its
synthesis, the top from its own with the partition's new views. Floorplans,
pin regions and flows are those of layouts r15 and r47, and no ECO script or
patch of the earlier layouts fell out of use.

1 Runs
------

The runs are listed in the following table. Setup and hold are the flow's
slack after the ECO round on the routed level.

=====  ====  =======  ===================  ===========  =======  ==============================
Level  Run   Commit   Overflow at global   Setup/hold   Markers  Outcome
                      route (tracks)       (ps)
=====  ====  =======  ===================  ===========  =======  ==============================
port   r17   e9fd446  -                    +35.6/+8.1   0        SIGNOFF PASS
top    r49   e9fd446  109                  +14.3/+8.1   0        SIGNOFF OPEN (die area)
=====  ====  =======  ===================  ===========  =======  ==============================

The partition reached GDS in 1.5 minutes at six threads and the top in 12
minutes at five, from ``make port-final`` and ``make top-final`` on the build
folder of r15 and r47, which redid every stage from synthesis since the
partition's sources changed.

2 Sign-off
----------

Both levels were judged at commit 4f0976b (the RTL of e9fd446, the bench of
bench r15), the partition with ``-j 6`` and the top with ``-j 8`` after the
partition's run had ended. Their verdicts are given in the following table.

============  ==================================  =========================================
Level         Verdict                             Open or failed
============  ==================================  =========================================
gre_port      SIGNOFF PASS, 28 checks pass        none
torpoint_gre  SIGNOFF OPEN, 29 checks pass        goals: die_area_um2 133,136 against at
                                                  most 119,014 (listed in signoff/pending)
============  ==================================  =========================================

The command reported, for the top::

    PASS  slack        42 of 42 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 2906 s
    PASS  drc          3 of 3 items passed, 3410 s
    OPEN  goals        3 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN torpoint_gre (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The figures of the earlier layouts and of the new ones are listed in the
following table (sign-off, SS unless named).

====================================  =======================  =======================
Figure                                r15 and r47 (v1.2)       r17 and r49
====================================  =======================  =======================
partition setup / hold FF (func, ps)  +51.2 / +7.8             +39.0 / +7.7
partition hold FF (shift, ps)         +4.1                     +5.9
partition power (mW)                  5.00                     4.90
partition IR drop                     0.247%                   0.284%
top setup SS / TT / FF (func, ps)     +11.3 / +108.5 / +158.7  +12.8 / +126.6 / +175.8
top hold SS / TT / FF (ps)            +28.2 / +16.2 / +5.9     +24.5 / +14.1 / +6.7
top power (mW)                        202.6                    201.8
top IR drop                           0.950%                   0.951%
mutants, partition (all / control)    28/30, 17/20             28/30, 17/20
mutants, top (all / control)          28/30, 19/20             28/30, 19/20
coverage, top (lines / branches)      99.4% / 98.3%            99.4% / 98.3%
====================================  =======================  =======================

The survivors of the default draws are those of v1.2 (top 3, 14 and control
92, partition 2, 13 and control 90, 104, 107). The partition's setup slack
fell by 12.2 ps with the new placement. Its worst path runs from the input
``beat_grant`` to a clock gate of the assembler's hold registers, outside the
tag table.

3 Hand-off figures
------------------

After sign-off the same build folder gave the hand-off views, the hold-buffer
reports and the cell count (``make views``, ``make hold-report``, ``make
cell-count``). A timing session of both final netlists with their extracted
parasitics at each corner (``scripts/boundary_timing.tcl``, about 20 minutes
at two threads) gave the clock arrivals and boundary hold slack of
Torpoint-GRE integration notes, sections 2 and 8. ``make views`` wrote the 24
views of both levels in 51 s at four threads. The figures that moved are
listed in the following table.

=====================================  ======================  ======================
Figure                                 r15 and r47             r17 and r49
=====================================  ======================  ======================
hold buffers, partition / top          3.94% / 5.75%           4.60% / 5.23%
cells as placed, 8 partitions and top  264,244                 267,029
core_clk at the partitions' root       211.6 to 251.0 ps       240.1 to 275.4 ps
buffers (SS)
core_clk skew through the hierarchy    74.6 / 58.3 / 51.8 ps   54.4 / 43.2 / 39.6 ps
(SS / TT / FF)
core_clk insertion (SS)                456.7 ps                463.4 ps
tightest boundary hold (FF)            25.1 ps, top inputs     27.4 ps, partition
                                                               outputs
=====================================  ======================  ======================

The partition gained 448 hold buffers, most of them on its scan chains. The
shift-mode paths of the scan ports were not timed apart, as on layout r47.
