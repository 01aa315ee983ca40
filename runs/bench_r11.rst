bench r11: stray commits after a short core reset, and quiet periods after a port reset
=======================================================================================

The RTL was not changed (main at 0d3f704). The runs below use the bench of
ac9b5d0, and the wall times and the coverage and mutant check that of 8e8daf5,
which differs from it only in a comment and a name. Two faults of the RTL each
retire a row with ``host_error`` low and data that is not its own. The bench
gained a case for each, which fails on the RTL of main. The mended RTL of
branch ``rtl-reset-faults`` at 96e12f4 (RTL of 62d64ea) passes every run in
the sign-off command's simulator and fails one check of the second case in the
four-state simulator. The branch's later RTL of c93e0a9 (branch at 2b1fd26)
passes every run in both simulators (section 4).

1 A beat from before a short core reset commits a slot
-------------------------------------------------------

A partition of plane 0, 1, 6 or 7 loads a granted beat into its output
register at the edge that ends the grant cycle (e0). When a core reset pulse
shorter than a core cycle falls in the next cycle, the core domain sees two
reset edges, e1 and e2. At e1 the pair-boundary register loads the beat with
its write and commit fields, because its load comes from the grant pipeline as
it stood before the reset. At e2 the chain-end register loads it in reset,
because its clear flag stands from e1. The root carries the beat in the cycle
before e3, and the reorder store, out of reset at e3, writes the slot and sets
its valid bit. After the quiet period the row that takes that slot retires as
soon as the head reaches it, before its own read is answered and with the
data of the beat from before the pulse. Torpoint-GRE specification, section
3.4, calls a reset of any length safe, and section 3.3 says that such a beat
is lost without effect.

Trials 3 and 4 of the short_resets run (planes 1 and 7, one for each chain)
now pulse in the cycle after the grant cycle, at their former offsets and
widths. Trials 1 and 2 (planes 0 and 6) keep the grant cycle, whose beat
leaves its data words alone in the chain (bench r6), and trial 5 keeps its
pulse of one core period. The pulses are listed in the following table, with
the offset counted from the start of the cycle named.

=====  =====  ==========================  ===========  ==========  ===========
Trial  Plane  Cycle                       Offset (ns)  Width (ns)  Reset edges
=====  =====  ==========================  ===========  ==========  ===========
1      0      grant                       0.10         0.20        2
2      6      grant                       0.30         0.30        2
3      1      after the grant             0.55         0.15        2
4      7      after the grant             0.20         0.50        2
5      1      grant                       0.40         0.854       3
=====  =====  ==========================  ===========  ==========  ===========

The scoreboard now counts the slots of the rows retired since the last core
reset. The reorder ring starts at the same slot after every core reset, so the
target row's slot is the one at its count when the pulse comes. After the
quiet period of trials 3 and 4 a command takes every slot up to that one:
out-of-bounds rows fill the slots ahead, and the five rows from two slots
before the target's to two after it are read on one plane of the other chain
(plane 4 after trial 3, plane 3 after trial 4). Their frames are held and sent
one at a time, each 60 ns after the row ahead has retired. A row that has
retired before its frame is sent fails as follows, and the scoreboard fails it
too, since a row whose read is unanswered can only time out::

    ERROR 54601.991 ns short resets: row in slot 388 after the pulse on plane 1 retired before its read on plane 4 was answered, expected it to wait for its own response

The rows of bench r6 that pass the other chain follow, as before. The grant
probe (``tb/probe_short_resets.sv``) checks that the partition drives
``beat_write`` and ``beat_commit`` when a pulse of trial 3 or 4 falls.

2 A port reset that ends the wait for answers too soon
-------------------------------------------------------

The tag table of each partition took the quiet period after a stop only from
the deadline formed while the plane was stopped. A port reset inside the
quiet period of a core reset therefore replaced the unfinished quiet period
with L plus one unit at the L then written (case A), and the deadlines of
reads still outstanding at a port reset were ignored, so lowering LIFETIME
before the reset shortened the wait for their answers (case B). In both cases
an answer from before the reset can meet a new read of the same tag and
generation.

The plane model now sets the end of the quiet period after a port reset to the
later of L plus one unit after the release and, for every read outstanding at
the reset, its request on ``mac_tx`` less 20 ns plus its own lifetime and one
unit. As before, the end after a core reset is L plus one unit at the reset
value after the release, and the later end stands. The existing checks then
apply: no request frame may start before that end (plane model), and STATUS
may not show the plane up before it (read every 200 ns while the bench waits
for the plane). An early request frame is now reported once for each quiet
period. It was reported at every frame, which stopped the run at 200 errors
before the other cases could show. When a case asks for it, the network keeps
the answers of every read that a port reset ended, and sends each as soon as
a new read holds its tag and generation, else 300 ns before the end of its
lifetime.

Both cases are in the resets run. They are listed in the following table.

====  =============================  ============================================================
Case  Place                          Steps
====  =============================  ============================================================
A     quiet period of the core       The core resets of that phase come with reads outstanding
      resets in mid-traffic          on every plane, whose answers arrive within their lifetime.
                                     After the ten resets at the crossing cycles, LIFETIME is
                                     written to 6 and CONTROL.enable to 1, and 1 ns later plane 3
                                     is reset for four port cycles. A command of 40 rows of 128
                                     bytes then waits for the first plane to come up.
B     before the port reset phase,   Plane 5 alone is enabled, with LIFETIME at 12, and takes
      with the feeder stopped        eight reads of 128-byte rows whose answers the network holds.
                                     LIFETIME is written to 1 and plane 5 is reset for four port
                                     cycles. Commands of one 128-byte row follow every 60 to 100
                                     core cycles, answered 150 ns after each request, until
                                     200 ns past the end of the plane's quiet period.
====  =============================  ============================================================

The resets run's watchdog moves from 80 us to 100 us, because case B adds about
14 us.

3 Results on the RTL of main
-----------------------------

Each new check fails on main. The first lines of each are listed below, from
the sign-off command's bench check in the command's simulator (``--only
lock,design,bench``). The run of trial 3 fails as shown in section 1. The
row's own commit then most likely marks the retired slot valid again, since
the head later meets a beat with no row, and trial 4 cannot be aimed::

    ERROR 54541.991 ns scoreboard: command 391 (tag 136, key 0a11c001, 128 bytes) row 388 index 539857 beat 0: good row where an error was expected (response on plane 4 not yet delivered, read 188.7 ns ago, address 000ffff3441e6880)
    ERROR 56210.707 ns scoreboard: host beat with no command outstanding (tag 139)
    ERROR 57718.650 ns short resets: grant cycle of plane 7 ended at 57375.563 ns, before the pulse could start

The four-state simulator (default seed) runs both trials to their check::

    ERROR 54315.047 ns short resets: row in slot 304 after the pulse on plane 1 retired before its read on plane 4 was answered, expected it to wait for its own response
    ERROR 68540.979 ns short resets: row in slot 138 after the pulse on plane 7 retired before its read on plane 3 was answered, expected it to wait for its own response

With seed 2 it also shows the merge's own check at the stray write
(``gre_merge.sv:224: slot 0 written outside its bank's write cycle without
urgency``). In the resets run, case B fails first, about two units after the
port reset of 41874.1 ns, and then with answers from before the reset matched
by new reads::

    ERROR 43649.970 ns plane 5: request frame starts while the plane must be down (41874.1 to 53195.0 ns)
    ERROR 43861.560 ns cfg: plane 5 reads up 9333.4 ns before its lifetime has passed
    ERROR 47919.221 ns scoreboard: command 547 (tag 20, key 0a11c001, 128 bytes) row 0 index 3382158 beat 0: good row where an error was expected (response on plane 5 not yet delivered, read 129.7 ns ago, address 000ffff359cdc700)

Case A fails where plane 3 comes up about 4.5 us before the quiet period of
the core resets has passed::

    ERROR 70378.930 ns plane 3: request frame starts while the plane must be down (62954.1 to 74903.3 ns)
    ERROR 70386.560 ns cfg: plane 3 reads up 4516.8 ns before its lifetime has passed

In the four-state simulator the first case fails in the same way with the
default seed and seed 2, and both parts of the second case with the default
seed and seeds 2 to 4.

4 Results on the mended RTL
----------------------------

The mended RTL was checked out with its documents in a scratch worktree of
``rtl-reset-faults`` at 96e12f4, with this bench copied in. Its results are
listed in the following table.

=============================================  ===============================================
Run                                            Result
=============================================  ===============================================
sign-off, ``--only lock,design,bench -j 4``    bench 15 of 15 items passed, all three runs pass
                                               (30.7, 80.3 and 83.4 us simulated), lock N/A in
                                               the scratch copy
sign-off, the same with coverage and mutants   pass in 18 min 23 s: runs 42 s in all, lines
                                               99.43%, branches 98.25%, 28 of 30 mutants and
                                               19 of 20 in control caught, survivors 3, 14 and
                                               92 as in bench r10
four-state, workload                           pass
four-state, short_resets with the grant        pass with seeds 1, 2 and 4. With seed 3 the
probe, seeds 1 to 4                            probe finds pulse 3 outside its cycle (section
                                               6), and the bench passes.
four-state, resets, seeds 2 to 4               pass
four-state, resets, default seed               2 errors, both of case B (below)
=============================================  ===============================================

The two errors are the following. The plane comes up 801 ns before the bench's
end of its quiet period::

    ERROR 52081.330 ns plane 5: request frame starts while the plane must be down (41561.6 to 52882.7 ns)
    ERROR 52274.060 ns cfg: plane 5 reads up 608.6 ns before its lifetime has passed

A scratch probe on the tag table of plane 5 (not kept) gave the cause. The
eight reads were allocated at 41513.4 to 41537.3 ns, late in unit 44 of the
unit count (prescaler 976 to 1004), and the count moved to unit 45 at
41553.5 ns. The plane stopped at 41565.5 ns, and the count stood at 45 until
the restart at 41574.9 ns, with the prescaler cleared. The reads' deadline was
unit 56, and the count passed it at 52068.0 ns. The first new read was
allocated at 52077.3 ns, 12.06 units after the last of the old ones. The mended
RTL thus keeps the plane down until each ended read would have timed out,
which is between L and L plus one unit after its allocation, and adds no unit.
When a unit tick falls between a read's allocation and the stop, the plane
comes up less than L plus one unit after that read. Torpoint-GRE integration
notes, section 4.4, as that branch has it, state that the plane stays down
until every read that the stop ended is past its L plus one unit, and that is
the rule of this case, so the check is kept and the RTL falls short of it.
Torpoint-GRE interface, section 7.3, on that branch ends the quiet period one
unit after the deadline of every read that the stop ended. The RTL meets that
sentence if the deadline is the unit number (allocation unit plus L), but not
if it is the time at which the read falls due, so either the RTL or the two
documents must change.

No answer from before the reset matched a new read in that run. After a port
reset the tags keep their generations, so the first new read of each tag
differs from the ended one in generation. The shortfall is against the stated
rule, and no wrong row was seen.

The branch then moved on, and commit c93e0a9 holds the plane down one unit past
the deadline of each read that a stop ends. Its results, with the same bench
copied into a scratch worktree at 2b1fd26, are listed in the following table.

=============================================  ===============================================
Run                                            Result
=============================================  ===============================================
sign-off, ``--only lock,design,bench -j 4``    bench 15 of 15 items passed, all three runs pass
                                               (30.7, 82.0 and 83.4 us simulated)
four-state, workload                           pass
four-state, short_resets with the grant        pass with the default seed and seed 2, every
probe                                          pulse in its cycle
four-state, resets, default seed and seeds     pass
2 to 4
=============================================  ===============================================

With the default seed, the case that failed before now comes out as follows:
the eight reads are allocated at 41513.4 to 41537.3 ns as before, and the
first new read at 52951.8 ns, 13.06 units after the last of them.

5 Run time
----------

The runs before and after are listed in the following table. Wall times are
the median of three runs of each binary built by the sign-off command, run
one at a time, with other jobs on the machine (load average 5 to 14). The
after column comes from the mended RTL at 96e12f4, because the bench fails on
main.

==============  ==========  ==========  ==========  ==========
Run             Simulated,  Simulated,  Wall,       Wall,
                before      after       before      after
==============  ==========  ==========  ==========  ==========
workload        30.7 us     30.7 us     6.0 s       6.1 s
resets          66.5 us     80.3 us     13.4 s      13.9 s
short_resets    81.7 us     83.4 us     13.6 s      13.8 s
all three       178.9 us    194.4 us    33.0 s      33.9 s
==============  ==========  ==========  ==========  ==========

The single runs spread by up to 3.5 s, more than the change, so the cost of
each case is taken from its simulated time at the runs' rate of 5 to 6.5 us a
second. The first case adds 1.7 us to the short_resets run (about 0.3 s). In
the resets run, case A adds nothing measurable (its phase takes 15.1 us before
and after), and case B adds 14.0 us (about 2.4 s), most of it the 13 units for
which plane 5 stays down. On the RTL of c93e0a9 plane 5 stays down one unit
longer, and the resets run takes 82.0 us (case B 15.7 us, about 2.7 s). At the
0.3 s per microsecond of bench r9 the two cases would cost about 0.5 s and
4.7 s. In the sign-off command's bench check,
which runs the three together, the runs took 5.5, 10.3 and 14.0 s before and
6.3, 14.1 and 14.8 s after.

6 Left open and not run
-----------------------

- The pulse of trial 3 misses its cycle by one in the four-state simulator
  with seed 3, in the bench before this record as well (the grant probe
  reports ``beat_grant is 00000000``). With that seed the first case is shown
  on plane 7 alone.
- On main, the sign-off command's run shows the first case on plane 1 only,
  since trial 4 cannot be aimed after trial 3 fails. Plane 7 was shown
  failing in the four-state simulator.
- The bench assumes that the reorder ring starts at the same slot after every
  core reset. The interface does not state it.
- The end of the quiet period after a port reset counts from each read's
  request on ``mac_tx``, less 20 ns. A read that waits longer in a paused MAC
  would make that end too late. No port reset of the bench meets such a read.
- Whether the RTL of 96e12f4 passes case B depends on where the reads fall in
  the unit count, so its shortfall is shown in one of the six runs of the
  resets run above. The coverage and mutant check was run on that RTL, not on
  the RTL of c93e0a9.
- Gate-level simulation was not run. ``signoff/pending`` and the README's
  figure for the bench's run time were not changed.
