bench r14: reads ended across units on planes 0 and 6
=====================================================

The RTL was not changed (branch ``tb-seed2`` from e91b508). The top's
sign-off mutant check with ``--seed 2`` left control mutant 100 alive. It
inverts the condition that loads the ended deadline of the tag table in
partition 6, and the checks of ended reads ran only on planes 0 and 5, so
nothing in the bench could see it. Case B of bench r13 now runs on planes 0
and 6 together, and the resets run catches the mutant at no cost in
simulated time.

1 The mutant
------------

The mutant is listed in the following table as the sign-off command names
it, with its effect at the ports.

======  ==============================================  ===========================================
Mutant  Change                                          Effect
======  ==============================================  ===========================================
100     ``gre_port_tags.sv:439``: ``!ended_pending ||   The ended deadline of plane 6 is loaded
        !ended_step[UNIT_BITS-1]`` inverted             only while one is pending and only with a
                                                        deadline no later than the one it holds,
                                                        and never by the first read that a stop
                                                        ends. Plane 6 then comes up on a stale
                                                        deadline instead of the latest one.
======  ==============================================  ===========================================

2 The change
------------

``ended_reads_across_units`` takes a mask of planes in place of one plane,
and the resets run calls it with planes 0 and 6. Both planes are enabled
alone, so the dispatcher's round-robin hands each of them three reads in the
first unit and one more two units later. Both ports are then reset at once
with LIFETIME at one unit. The plane model holds each plane down for its own
window, and a request frame inside it or a STATUS read that shows the plane
up fails as before. DROP_COUNT is read 200 ns before the earliest of the two
late answers and 200 ns after the latest, and it must rise by exactly one
for each plane. Every other case is unchanged.

3 Results on the mutant
-----------------------

The sign-off command's mutant check, with ``--seed 2`` and the same draw,
now catches mutant 100 in the resets run, where plane 6 comes up about
1.5 us early::

    ERROR 66120.370 ns plane 6: request frame starts while the plane must be down (64344.1 to 67798.5 ns)
    ERROR 66324.060 ns cfg: plane 6 reads up 1474.4 ns before its lifetime has passed

Six more STATUS reads report plane 6 up early, down to 166.9 ns before its
window ends. The verdicts before and after are listed in the following table.

=======================  ==================================  ==================================
Draw                     Before                              This branch
=======================  ==================================  ==================================
all modules              29 of 30 caught, survivor 15        29 of 30 caught, survivor 15
control                  19 of 20 caught, survivor 100       20 of 20 caught
=======================  ==================================  ==================================

The command reported the following lines::

    PASS  bench        15 of 15 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 745 s
            note: survivor 15 (all): rtl/gre_clock_gate.sv:12: u_reorder.g_slice[0].u_slice.g_bank[0].u_sram.clk inverted at pin CLK of u_dispatch.g_intake[2].u_gate.u_icg

In the four-state simulator the mutant was applied to a scratch worktree
with the condition inverted in the module, so every partition carries it.
The resets run fails before the new case, at the case of bench r11 on
plane 5, which never comes up again::

    ERROR 61651.560 ns cfg: planes 20 not up after 20000 ns (STATUS 0000df02)

The ended deadline has no reset, so in the four-state simulator it stays X
until the first load, which the mutant never makes, and the plane is held
down for good. A second scratch copy inverted the condition in partition 6
alone (a test of the instance path, for simulation only). With the new bench
plane 6 stays down after the new case::

    ERROR 83496.560 ns cfg: planes 41 not up after 20000 ns (STATUS 0000bf06)

The bench of e91b508 also fails on that copy, since X holds plane 6 down
after any later port reset that ends reads. Only the two-state simulator of
the sign-off command, where the register starts at a value, lets the mutant
survive there.

4 Results on the RTL
--------------------

The results on the branch are listed in the following table. The sign-off
command ran with ``--only lock,design,bench,mutants --seed 2 -j 4``.

=========================================  ===================================================
Run                                        Result
=========================================  ===================================================
four-state, resets, default seed           pass, 93.35 us simulated
four-state, workload and short_resets      pass, 30.74 and 82.78 us
sign-off, lock, design, bench, mutants     pass: bench 15 of 15 items in 202 s (workload
                                           30.7 us, resets 94.4 us, short_resets 83.6 us
                                           simulated), mutants 2 of 2 items in 745 s
=========================================  ===================================================

The DROP_COUNT check sees exactly two drops across the late answers of
planes 0 and 6.

5 Run time
----------

The resets run before and after is listed in the following table, with
the start of the port resets phase, which follows the cases of bench r13.

==================================  ==============  ==============
Four-state, default seed            e91b508         This branch
==================================  ==============  ==============
port resets phase starts            68,086.6 ns     68,096.6 ns
run ends                            93,399.1 ns     93,349.1 ns
==================================  ==============  ==============

The cases end 10 ns later, and the run ends 50 ns sooner. In the
sign-off command's simulator the resets run ends at 94.4 us against 94.6 us
in bench r13. The change therefore costs no simulated time. The wall times
of the sign-off bench (14.6 s for resets) were taken under a load average of
about 10 and are not compared.

6 Left open and not run
-----------------------

- As on plane 0 (bench r13), case B misses the mutant of the ended deadline
  if the sweep stands at the fourth read's tag of plane 6 when the plane
  stops. It was not met with the default seed.
- Planes 1 to 4 and 7 still have no case of reads ended across units. The
  partition's draw runs each mutant in partition 0 only, and the top's
  draws reach the other partitions only by chance.
- Coverage and gate-level simulation were not run.
