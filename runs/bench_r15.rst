bench r15: survivors of the top's third mutant draw
====================================================

The RTL was not changed (branch ``bench-survivors`` from dd93a96). The top's
sign-off mutant check with ``--seed 3`` on the bench of bench r14 left five
survivors, 12, 20 and 27 of the draw over all modules and 100 and 101 in
control logic. Two of them, 27 and 101, lie in the tag tables of partitions 3
and 2, which the quiet period checks of bench r13 and r14 did not reach, and
each breaks a documented rule of the quiet period. The bench gained a case
for each, and the draw now catches both. The other three change nothing that
the documents fix at the ports and stay survivors with their reasons.

1 The mutants
-------------

The five survivors are listed in the following table as the sign-off command
names them, with their effect at the ports.

======  ==============================================  ===========================================
Mutant  Change                                          Effect
======  ==============================================  ===========================================
12      ``gre_merge_arbiter.sv:82``: bit 2 of the       After a stolen grant to partition 3 the
        constant in ``next_pointer = 3'(p + 1)``        steal pointer goes to 0 instead of 4, so
        inverted, in the steal pointer                  urgent partitions 0 to 2 take the next
                                                        stolen cycles ahead of 4 to 7. Only the
                                                        order of stolen grants changes.
20      ``gre_merge_stage.sv:64``: ``~rst_n`` stuck     Word 4 (beat bytes 64 to 79) of the west
        at 1 in ``load | ~rst_n``, in the clear flag    mid chain register loads in every cycle
        of ``u_west_mid.g_word[4]``                     instead of in the cycles of a beat and the
                                                        one after. Nothing changes at the ports.
27      ``gre_port_tags.sv:445``:                       A read ended by a stop whose deadline lies
        ``u_port3.u_tags.ended_high[6]`` stuck at 1     a little under 32,768 units ahead of the
                                                        unit count no longer holds plane 3 down.
100     ``gre_index_fetch.sv:321``: the reset term      ``read_pinned`` is not cleared at the
        stuck at 1 in the logic of ``read_pinned``      first reset edge. Nothing changes at the
                                                        ports.
101     ``gre_port_tags.sv:431``:                       While plane 2 is stopped, its quiet
        ``!quiet_step[UNIT_BITS-1]`` inverted           deadline takes a new deadline only when it
                                                        is not later than the one it holds. A
                                                        LIFETIME raised during the stop is lost.
======  ==============================================  ===========================================

Mutant 27 breaks the third deadline of Torpoint-GRE interface, section 7.3,
and the rule of Torpoint-GRE integration notes, section 4.4, that a plane
that stops stays down until every read that the stop ended is past its own L
plus one unit. The tag table forms the age of the ended deadline, the count
minus the deadline, in a low part of 9 bits and a high part of 8, and tests
its sign. Bit 6 of the high part held at 1 turns the sign only where the
deadline's high part is 64 above the count's and the deadline is less than
32,768 units ahead. With the count below 512 units, that is a deadline from
32,768 units to the count plus 32,767. LIFETIME takes any value up to 65,535
units, but every earlier case of the bench used a few units, so no ended
deadline came near that range.

Mutant 101 breaks the first deadline of Torpoint-GRE interface, section 7.3
(the count at the stop plus the largest L written while the plane is
stopped) and the rule of Torpoint-GRE integration notes, section 4.4, that a
value written while a plane is stopped holds that plane down for its own L
plus one unit even if it is lowered again before the plane comes up. No case
of the bench wrote LIFETIME while a plane was stopped. The change also takes
an earlier deadline where the original keeps a later one. In the core
resets phase plane 3 alone is reset within the quiet period of a core reset,
with LIFETIME lowered to six units, and the copy of partition 3 then gives up
the core reset's deadline. In the four-state simulator, with the change in
every partition, the old bench therefore fails on plane 3. The sign-off draw
puts the change in partition 2 only, where nothing showed it.

2 Survivors without a check
---------------------------

Mutant 20 is reason A of bench r5. The west mid register's input is the OR
of the buses of partitions 0 and 1, and a partition drives its bus only in
the cycle after its ``beat_grant`` and zero in every other cycle
(Torpoint-GRE interface, section 8). The arbiter raises that partition's
``beat_due``, and with it the register's load, in exactly that cycle. In every
other cycle out of reset the input is zero, which the original already holds
since the cycle after its last beat, so the extra loads take the value that
the register holds. In reset both load in every cycle from the second reset
edge on, and the synchronized reset lasts at least two edges (Torpoint-GRE
specification, section 3.4), so both hold the same words when reset ends,
and a word that differs in reset travels with zero write and commit fields,
which the slices' write registers never take. The merge's own assertions
(``bus_busy == beat_due`` and the load check) hold in every run of the
bench. The mutant changes nothing at the ports in any reachable state. The
command's proof cannot show this, because it cuts the partitions out and
then lets their buses carry words in any cycle.

Mutant 100 is reason F of bench r5. ``read_pinned`` follows ``read_issue`` in
every cycle, and ``read_issue`` is zero from the first reset edge on, because
that edge clears the filled-block count. Every register of the core domain
sees at least two reset edges, since the synchronizer releases its output
only at the second edge after the raw reset rises, so ``read_pinned`` is zero
again after the second edge. The index ring's SRAM enables and the other
registers that ``read_pinned`` feeds are cleared at the same edges, so no
read and no buffer load can start from the difference. Both designs are in
the same state when reset ends.

Mutant 12 is reason B of bench r5 and is not equivalent. It changes which of
several urgent partitions takes a stolen read cycle, and therefore the cycle
in which some beats are written and some rows leave on ``host_``. The
interface leaves that order free (Torpoint-GRE interface, section 8: the top
may grant an urgent beat for its bank's read cycle). The write-cycle grants,
which bound every wait by themselves (Torpoint-GRE specification, section
6.4), are unchanged, and the bound on the response FIFO of section 6.5
counts two cycles for each partition urgent at the same time, in any order.
In the single-bank phase of the workload run, where every plane turns
urgent, every row retires with its own data and flag on the mutant. A check
would need the exact retirement cycles, which only the RTL's own latencies
give, so none was added.

3 The cases
-----------

The plane model now holds a plane down after a port reset for the largest
LIFETIME in force at the assertion or written while the reset is asserted,
plus one unit, where it took the LIFETIME at the release before. No earlier
case writes LIFETIME during a port reset, so their windows are unchanged.
The two cases are listed in the following table.

====  ====================================  =============  =========================================================
Case  Name                                  Run            Steps
====  ====================================  =============  =========================================================
C     ``lifetime_raised_while_stopped``     resets, after  With LIFETIME at one unit and no read outstanding, every
                                            case B         plane is held in port reset while LIFETIME is written to
                                                           two units and back to one. Rows of 128 bytes for all
                                                           planes are offered from the release on, and STATUS is
                                                           read every 200 ns. Each plane must stay down for three
                                                           units after the release.
D     ``ended_reads_long_lifetime``         short_resets,  With LIFETIME at 32,766 units, each plane takes at least
                                            at its end     one read, whose answer is held. LIFETIME is lowered to one
                                                           unit and every plane is reset for four port cycles. Rows
                                                           are offered, and no STATUS read in the three units after
                                                           the release may show a plane up.
====  ====================================  =============  =========================================================

In case D the planes must stay down for about 28.6 ms, so it comes last in
the short_resets run, which ends with every plane up and no core reset after
it. The reads are allocated with the count at 13 units or more, since the
planes have just waited out the quiet period of that run's last core reset,
so their deadlines lie from 32,780 units on and less than 32,768 units ahead
of the count, which is the range of mutant 27. Both cases run on all eight
planes at once, so they cover the tag table of every partition at no extra
cost. Case C also runs in the partition's sign-off, whose bench has the
workload and resets runs, and case D does not.

4 Results on the mutants
------------------------

The sign-off command's mutant check with ``--seed 3``, on the same draw as
before, catches mutant 101 in the resets run. Plane 2 comes up one unit
early and sends a request::

    ERROR 71123.890 ns plane 2: request frame starts while the plane must be down (69319.1 to 71975.5 ns)
    ERROR 71329.060 ns cfg: plane 2 reads up 646.4 ns before its lifetime has passed

It catches mutant 27 in the short_resets run, where plane 3 comes up with the
quiet period of the lowered L::

    ERROR 85324.210 ns plane 3: request frame starts while the plane must be down (83550.0 to 28715737.4 ns)
    ERROR 85529.963 ns resets: plane 3 reads up 1974.9 ns after its port reset ended reads of 32766 units

Before the sign-off run, both mutants were taken from the command's mutated
netlist of the earlier run and simulated with the new bench (Verilator, the
command's options), with the same lines. In the four-state simulator, on
scratch copies of the RTL with each change in every partition, the new bench
fails case C on all eight planes and case D on all eight planes. The bench of
dd93a96 passes the short_resets run on the copy with mutant 27.

5 Results on the RTL
--------------------

The results on the branch are listed in the following table.

===============================================  ==================================================
Run                                              Result
===============================================  ==================================================
four-state, resets, default seed and seeds 2     pass, 96.36 us simulated (96.24 us with seed 4)
to 4
four-state, short_resets, the same seeds         pass, 85.74 us
four-state, workload                             pass, 30.74 us, 775.4, 713.5 and 1,196.7 Gb/s
top, ``--seed 3``, lock, design, bench,          pass: bench 15 of 15 items, mutants 28 of 30 and
mutants                                          19 of 20
top, default draw, lock, design, bench,          pass: coverage 99.4% of lines and 98.3% of
coverage, mutants                                branches, mutants 28 of 30 and 19 of 20
partition, default draw, lock, design, bench,    pass: coverage 100% and 99.4%, mutants 28 of 30
coverage, mutants                                and 17 of 20
===============================================  ==================================================

A scratch copy of the plane model that printed each request after a window
gave the margins of case C with the default seed. The first request frame
of each plane starts 24.0 to 31.7 ns after the plane model's end of the
window, as in case A of bench r13 (24.8 ns), since the plane comes up when
its handshakes have ended and the count has passed the stop plus two units.

The command reported the following lines, with ``--seed 3`` at the top, the
default draw at the top and the default draw of the partition::

    PASS  bench        15 of 15 items passed, 231 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1161 s
            note: survivor 12 (all): rtl/gre_merge_arbiter.sv:82: bit 2 of a constant inverted in 'next_pointer = 3'(p + 1);', in the logic of u_merge.u_arbiter.steal_pointer (Yosys's $mux, pin B, bit 2 of 3)
            note: survivor 20 (all): rtl/gre_merge_stage.sv:64: '~rst_n' stuck at 1 in 'load | ~rst_n', in the logic of u_merge.u_west_mid.g_word[4].clear
            note: survivor 100 (control): rtl/gre_index_fetch.sv:321: u_cfg.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_index_fetch.read_pinned

    PASS  bench        15 of 15 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 1228 s

    PASS  bench        6 of 6 items passed, 495 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 767 s

Each run ended with SIGNOFF PARTIAL, as ``--only`` gives. The survivors of
the two default draws are those of bench r14, with their reasons in bench r5,
r7 and r13.

The verdicts of the mutant checks before and after are listed in the
following table.

=============================  ===================================  ===================================
Draw                           Before (bench r14)                   This branch
=============================  ===================================  ===================================
top, ``--seed 3``, all         27 of 30, survivors 12, 20, 27       28 of 30, survivors 12, 20
top, ``--seed 3``, control     18 of 20, survivors 100, 101         19 of 20, survivor 100
top, default, all              28 of 30, survivors 3, 14            28 of 30, survivors 3, 14
top, default, control          19 of 20, survivor 92                19 of 20, survivor 92
partition, default, all        28 of 30, survivors 2, 13            28 of 30, survivors 2, 13
partition, default, control    17 of 20, survivors 90, 104, 107     17 of 20, survivors 90, 104, 107
=============================  ===================================  ===================================

6 Run time
----------

The simulated times of the runs are listed in the following table, from the
sign-off command's simulator (Verilator, ``+verilator+seed+1``).

==============  ==========  ==========
Run             dd93a96     This branch
==============  ==========  ==========
workload        30.74 us    30.74 us
resets          94.39 us    97.60 us
short_resets    83.58 us    86.55 us
all three       208.71 us   214.89 us
==============  ==========  ==========

Case C costs 3.1 us, mostly its quiet period of three units, and case D
3.0 us, its watch of three units. Together they add 3.0% of simulated time.
The bench check's lines were as follows (the seconds include the build, and
the figure is the three runs' wall time, ``rtl_simulation_s``).

==================================  ==================  ==================  ===========
Sign-off run                        Bench line          Three runs          Load
==================================  ==================  ==================  ===========
dd93a96, lock, design, bench        15 of 15, 192 s     28.7 s              7 to 9
branch, ``--seed 3``                15 of 15, 231 s     40.3 s              about 11
branch, default draw                15 of 15, 373 s     30.9 s              5 to 11
==================================  ==================  ==================  ===========

The run of ``--seed 3`` shared the machine with another full sign-off run,
and the command noted that its runs took 40 s in all. At the
simulator's rate of about 7 us a second on a quieter machine, the added 6.2
us cost about 0.9 s, so the 34.3 s of the top's last full sign-off would
become about 35.2 s.

7 Left open and not run
-----------------------

- Mutant 12 stays a survivor. It is not equivalent, and no documented rule
  at the ports tells it from the RTL (section 2).
- Mutants 20 and 100 stay survivors with written reasons, not proofs. A
  proof of 20 needs the partitions' bus rule as an assumption, which the
  command's proof does not take.
- Case D runs in the top's short_resets run only, so the partition's draws
  do not see it. A case in the resets run would need a core reset after it,
  and with it a quiet period of 11.4 us.
- Case D misses mutant 27 if a multiple of 512 units of the count falls
  within two units after the reads' allocation, that is about 447 us after
  the last core reset. The runs end long before.
- Gate-level simulation was not run on the new bench.
