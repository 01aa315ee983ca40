bench r16: port resets with LIFETIME at its reset value
========================================================

The tag table of e9fd446 takes the deadline of each read that a stop ends as
stored, the unit of its allocation plus its own L, where it took it one unit
later before. With LIFETIME at its reset value and a read allocated in the
unit of the stop, a port reset kept the plane down for L plus two units of
running after the handshakes, and it now keeps it down for L plus one unit,
as without reads. No case of the bench bounded the time at which a plane
comes up, only the time before which it must stay down, so the bench passed
on the RTL of release 1.2. The branch ``bench-ended-deadline`` from e9fd446
mends one bound of the plane model that relied on the later deadline and
adds a case to the resets run that fails on the RTL of release 1.2 and
passes on e9fd446.

1 The plane model's bound for ended reads
------------------------------------------

Since bench r13 the plane model kept a plane down after a port reset until
every read that the reset ended was past its own L plus one unit, counted
from its request on ``mac_tx`` less 20 ns. On e9fd446 the count passes an
ended read's deadline no sooner than L after the read's allocation, because
the read is allocated within its unit and the count stands while the plane
is stopped. When a unit tick falls between the last allocation and the stop,
the plane can come up as much as one unit before the old bound. The four-state
simulator met this at seed 1 in the resets run, where LIFETIME is lowered to
one unit with eight reads of plane 5 outstanding::

    ERROR 52081.330 ns plane 5: request frame starts while the plane must be down (41561.6 to 52882.7 ns)
    ERROR 52274.060 ns cfg: plane 5 reads up 608.6 ns before its lifetime has passed

The sign-off command's simulator and seeds 2 to 4 did not place a tick there,
so the bench of e9fd446 passes in sign-off. The model now holds the plane
down for the read's own L from its allocation. The late answers of
``ended_reads_across_units`` still arrive 300 ns inside their lifetime with
the planes down, since the count passes the last read's deadline only after
that L.

The other timing assumptions of the bench were checked. The quiet windows
after port resets end L plus one unit after the release, those after core
resets L at its reset value plus one unit after the release, and the limits
of the waits for planes up (8,000 and 20,000 ns) lie far above L plus two
units at the values they are used with. No check relied on L plus two units.
In case C of bench r15 the stop plus two units is L plus one unit, with L at
one unit.

2 The case
----------

The case ``quiet_at_reset_lifetime`` runs in the resets run right after case
C of bench r15, which releases all eight planes together. Its steps are
listed in the following table.

====  ========================================================================
Step  Action
====  ========================================================================
1     LIFETIME is written to 12, its reset value, and only planes 0 to 6 are
      enabled. The network answers each read about 2 us after its request, and
      holds the answers of reads that a reset ends until 300 ns before their
      lifetime ends.
2     Each plane's unit boundaries are taken from the release of its last port
      reset plus 14 ns of handshakes, since the unit count of a running plane
      starts at the end of its handshakes. The case fails if a core reset came
      after that release.
3     Commands of seven 128-byte rows follow one another every 150 ns, so each
      of planes 0 to 6 takes a read about every 150 ns.
4     From the first unit boundary at least half a unit ahead, each of planes
      0 to 6 is reset for four port cycles 20 to 300 ns after the first
      request frame that ends 120 to 420 ns after the boundary, with two or
      more reads outstanding. Plane 7, with no read outstanding, is reset at a
      random time in the same unit.
5     From 12 units after the first release, STATUS is read back to back until
      every plane is up. No plane may read up before L plus one unit after its
      release, and each must read up within 13,440 core cycles of it.
====  ========================================================================

The stop of each plane falls at most 725 ns after its boundary and its read
is allocated at least 100 ns after it, so the read is allocated in the unit
of the stop with about 100 ns to spare at either end. A scratch copy that
printed the unit ticks of partition 0 showed the estimated boundary 8.7 ns
after the real one. The bound of 13,440 core cycles is L plus one unit and
a margin of 128 cycles, derived as in the following table.

==========================================================  ==============
Part                                                        Core cycles
==========================================================  ==============
release to the port domain out of reset, at most four port  6
edges (Torpoint-GRE interface, section 2)
reset handshakes of the crossing FIFOs, about six port      17
cycles and seven core cycles (Torpoint-GRE specification,
section 3.3)
quiet period, L plus one unit from the end of the           13,312
handshakes (Torpoint-GRE specification, section 3.5)
``stat_up`` and its copies in the plane link, dispatcher    4
and register block (Torpoint-GRE design review, R51)
two back-to-back STATUS reads of 17.5 ns each, as the       41
testbench's master takes them
sum                                                         13,380
==========================================================  ==============

The margin of 128 leaves 60 cycles for the typical figure of the handshakes
and for the stages of the quiet test, and stays well below the 1,024 cycles
that the late deadline adds. The measured up times lie 25 to 47 cycles past
L plus one unit.

The first version of the case waited for each plane's request frame on an
event of ``port_clk[plane]``, in seven processes that ran side by side. In
the sign-off command's simulator all seven then waited on plane 7, the
resets run failed with fourteen lines such as the following, and the
planes' up times were measured from earlier releases::

    ERROR 71383.730 ns quiet_at_reset_lifetime: no request frame on plane 7 ends 120 to 420 ns after the unit boundary at 70963.5 ns
    ERROR 80579.060 ns cfg: planes ff not up after 2623 ns (STATUS 00007f06)

The wait now polls core edges, which that simulator keeps apart. With the
STATUS reads back to back, ``wait_planes_up`` now reports an early plane-up
once a call for each plane, where it had reported every read until the
window ended.

3 Results before and after
--------------------------

The RTL of release 1.2 was taken from e9fd446^ into a scratch copy of the
branch, with the new bench. The up times of the case are listed in the
following table, as core cycles from the release of each plane's port reset
to the end of the first STATUS read that shows it up.

=========================================  ==================  ==================
Run                                        Release 1.2         e9fd446
=========================================  ==================  ==================
four-state, resets, seeds 1 to 4,          14,362 to 14,384,   13,337 to 13,359,
planes 0 to 6                              fail                pass
four-state, resets, seeds 1 to 4, plane 7  13,341 to 13,353    13,342 to 13,354
sign-off simulator, resets, planes 0 to 6  14,361 to 14,382,   13,339 to 13,354,
                                           fail                pass
sign-off simulator, resets, plane 7        13,355              13,347
=========================================  ==================  ==================

On the RTL of release 1.2 the resets run fails on the new case alone, with
one line for each of planes 0 to 6 in every run. In the sign-off command's
simulator the lines read::

    ERROR 85344.060 ns quiet_at_reset_lifetime: plane 0 reads up 14361 core cycles after the release of its port reset with reads outstanding, over 13440
    ERROR 85344.060 ns quiet_at_reset_lifetime: plane 3 reads up 14382 core cycles after the release of its port reset with reads outstanding, over 13440

and the bench check reads::

    FAIL  bench        14 of 15 items passed, 184 s
            fail run/test=resets: BENCH FAIL, after: register reads: 14 offsets and 8 unmapped, ERROR_COUNT 1427, TIMEOUT_COUNT 425, DROP_COUNT 36

The workload and short_resets runs pass there. A second scratch copy of
e9fd446, with the stop's quiet deadline one unit short, shows that the case
also sees a plane that comes up early. Plane 7 reads up 827.4 ns before L
plus one unit and is reported, while planes 0 to 6 stay down for L plus one
unit on the deadlines of their ended reads.

4 Sign-off runs
---------------

The sign-off command ran with ``--only lock,design,bench,coverage,mutants
-j 4`` and the default draw at both levels on cd765ba, after which the
branch changed only comments and documents. The partition's bench has the
workload and resets runs, so it runs the case on every partition.
The command reported the following lines, the top first::

    PASS  bench        15 of 15 items passed, 467 s
    PASS  coverage     3 of 3 items passed, 478 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 1368 s
            note: survivor 3 (all): rtl/gre_merge_stage.sv:63: u_merge.u_east_mid.g_word[1].clear stuck at 1
            note: survivor 14 (all): rtl/gre_merge_arbiter.sv:113: u_merge.u_arbiter.target_bank inverted in 'bank_pointer[target_bank]', in the logic of u_merge.u_arbiter.write_choice
            note: survivor 92 (control): rtl/gre_merge_arbiter.sv:129: 'steal_request != '0' stuck at 1, in the logic of u_merge.u_arbiter.steal_pointer

    PASS  bench        6 of 6 items passed, 579 s
    PASS  coverage     3 of 3 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 921 s
            note: survivor 2 (all): rtl/gre_port_asm.sv:439: the value after 'if (!core_rst_n) begin' stuck at 0, in the logic of u_asm.stat_error
            note: survivor 13 (all): rtl/gre_port_tags.sv:533: u_tags.lookup_pending stuck at 1
            note: survivor 90 (control): rtl/gre_port_tags.sv:558: bit 5 of '(sweep_index == TAG_BITS'(TAGS - 1)) ? '0 : sweep_index + TAG_BITS'(1)' stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_tags.sweep_index (Yosys's $mux, pin B, bit 5 of 6)
            note: survivor 104 (control): rtl/gre_async_fifo.sv:119: '!read_request_sync' stuck at 1, in the logic of u_response_fifo.write_up
            note: survivor 107 (control): rtl/gre_port_tags.sv:369: u_tags.prescaler[3] inverted (Yosys's $dff, pin Q, bit 3 of 10)

Each run ended with SIGNOFF PARTIAL, as ``--only`` gives. The figures are
listed in the following table with those of bench r15.

================================  ===================  ===================
Figure                            Bench r15            This branch
================================  ===================  ===================
top, mutants all / control        28 of 30 / 19 of 20  28 of 30 / 19 of 20
top, lines / branches             99.4% / 98.3%        99.4% / 98.3%
partition, mutants all / control  28 of 30 / 17 of 20  28 of 30 / 17 of 20
partition, lines / branches       100% / 99.4%         100% / 99.4%
================================  ===================  ===================

The counts and survivors are those of bench r15 at both levels, so no
survivor is new, and each keeps its reason of bench r5, r7 or r13. The
comment that e9fd446 changed moved partition survivor 90 from line 557 to
558. In the top's draw one mutant of all and three in control were proved
equivalent and one in control was set aside, and in the partition's one in
control was proved and one set aside, each drawn again. The new case ran in
12 mutant runs at the top and 13 at the partition and failed in none of them.

5 Run time
----------

The simulated times of the top's runs are listed in the following table,
from the sign-off command's simulator (``+verilator+seed+1``).

==============  ==========  ===========
Run             e9fd446     This branch
==============  ==========  ===========
workload        30.74 us    30.74 us
resets          96.35 us    107.40 us
short_resets    86.55 us    86.55 us
all three       213.64 us   224.69 us
==============  ==========  ===========

The case spans 12.46 us, most of it the quiet period of L plus one unit
(11.4 us) that the planes wait out together. The port resets phase after it
ran 1.47 us shorter than before, so the resets run grew by 11.05 us, 5.2% of
the three runs. The resets run had already run 1.25 us shorter on e9fd446
than with the bench of bench r15 on the RTL of release 1.2 (97.60 us),
because a plane whose stop ends a read of that unit now comes up a unit
sooner. Its watchdog moves from 120 us to 140 us.

The bench check gave the runs' wall time (``rtl_simulation_s``) as 32.0 s
for the top's three runs and 28.6 s for the partition's two, both at a load
average of about 12, against 36.7 s at the top for e9fd446 at a load of
about 8. At the simulator's rate of about 7 us a second on a quieter
machine, the added time costs about 1.6 s.

6 Left open and not run
-----------------------

- Plane 7 takes no read in the case, so the deadline of a read allocated in
  the unit of the stop with LIFETIME at 12 is not checked on partition 7. A
  second window with the roles turned round would cost another 11.4 us.
- The unit boundaries come from the release of each plane's last port reset
  and the typical handshake time, so the case depends on following a case
  that releases the planes it uses. It fails with its own message when a core
  reset came in between.
- The bound counts from the release, and the margin of 128 core cycles rests
  on the typical handshake figure, so a plane that came up less than about
  60 cycles late would pass.
- The RTL of release 1.2 was run only in scratch copies, in the four-state
  simulator with seeds 1 to 4 and in the top's sign-off bench check, not in
  the partition's sign-off.
- The answers of the ended reads arrive while the planes are down, and
  DROP_COUNT is not checked across them, because the resets run turns its
  counter checks off before its port reset cases.
- Gate-level simulation was not run on the new bench.
