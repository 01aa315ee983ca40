bench r13: quiet periods of plane 0 after port resets
=====================================================

The RTL was not changed (branch ``tb-mutants`` from e841dd5). The partition's
mutant check in sign-off run r15 runs the workload and resets runs of the
top-level bench with each mutant in partition 0, and it left control mutants
96, 105 and 107 of the tag table among its survivors. The first two shorten
the quiet period after a port reset of plane 0, and no case of the resets run
reset plane 0 in a state where that shows. The bench gained two cases in the
resets run, and each fails on one of the two mutants and passes on the RTL.

1 The mutants
-------------

The three mutants are listed in the following table as the sign-off command
names them, with their effect at the ports.

======  ==============================================  ===========================================
Mutant  Change                                          Effect
======  ==============================================  ===========================================
96      ``gre_port_tags.sv:431``: ``plane_running``     The quiet deadline never takes the count at
        stuck at 1 in ``!plane_running``                the stop plus L. After a port reset with no
                                                        read outstanding the plane comes up as soon
                                                        as its handshakes end.
105     ``gre_port_tags.sv:439``: ``ended_step[16]``    Of the reads that a stop ends, only the
        stuck at 1 in ``!ended_step[UNIT_BITS-1]``      first that the sweep meets sets the
                                                        deadline. A later read with a later
                                                        deadline no longer holds the plane down.
107     ``gre_port_tags.sv:369``: ``prescaler[3]``      Every unit tick comes 8 core cycles early
        inverted                                        against the end of the handshakes, and the
                                                        unit stays 1,024 core cycles long.
======  ==============================================  ===========================================

Torpoint-GRE interface, sections 7.3 and 10, keep a plane down after a port
reset until its handshakes have ended and the count has passed the latest of
its deadlines: the count at the stop plus L, and for every read that the stop
ended, the count at its allocation plus its own L plus one unit. The plane
model already holds each plane down for L plus one unit after the release of
its port reset, and for each ended read until its request on ``mac_tx`` less
20 ns plus its own lifetime and one unit. Both bounds lie before the ones that
the interface gives, since the handshakes end after the release and a read
is allocated within its unit. A request frame inside that window fails, and
so does a STATUS read that shows the plane up (bench r11).

2 The cases
-----------

Both cases run on plane 0 alone, right after case B of bench r11, with the
DMA answering in 20 core cycles. After each port reset a command of six
128-byte rows is sent at once, so a read is handed to plane 0 and offered
from within about 50 ns of the release until the plane comes up, while STATUS
is read every 200 ns. An early plane-up therefore sends a request frame and
shows in STATUS. The cases are listed in the following table.

====  ===========================  ================================================================
Case  Name                         Steps
====  ===========================  ================================================================
A1    quiet_after_port_reset,      LIFETIME is written to 1 and every row is retired, so no read of
      no read                      plane 0 is outstanding, and plane 0 is reset for four port
                                   cycles. The plane must stay down for two units.
A2    quiet_after_port_reset,      One read is requested with LIFETIME at 1 and its answer is held.
      one read                     LIFETIME is written to 3 and plane 0 is reset. The read's own
                                   deadline would release the plane about a unit before the count
                                   at the stop plus L, so the plane must stay down for four units.
B     ended_reads_across_units     With LIFETIME at 3, three reads are requested and a fourth two
                                   units later, all with their answers held. LIFETIME is written
                                   to 1 and plane 0 is reset. The plane must stay down until the
                                   fourth read is past its own lifetime and one unit. Its answer
                                   arrives 300 ns before its lifetime ends, and DROP_COUNT must
                                   rise by exactly one across it.
====  ===========================  ================================================================

Tags are taken from the lowest free one, so the three early reads of case B
hold the lower tags, and the sweep that ends the reads after the stop meets
one of them first unless it stands at the fourth read's tag. This is one
place in 48, and it did not happen with seeds 1 to 3.

3 Results on the mutants
------------------------

Each mutant was applied to a scratch worktree of e841dd5 with this bench
copied in, and the resets run was taken in the four-state simulator with the
default seed and seeds 2 and 3. Every run fails. Mutant 96 fails case A1 in
both checks and case A2 in the STATUS check. A2 shows no early request frame
of its own, because the early plane-up of A1 lets A2 start before the window
of A1 has closed, and the plane model reports one early frame for each
window. With the default seed the run reports::

    ERROR 55643.570 ns plane 0: request frame starts while the plane must be down (55594.1 to 57346.8 ns)
    ERROR 55834.060 ns cfg: plane 0 reads up 1512.7 ns before its lifetime has passed
    ERROR 58874.060 ns cfg: plane 0 reads up 645.4 ns before its lifetime has passed

Mutant 105 fails case B, where the plane comes up about 0.8 us early::

    ERROR 66053.810 ns plane 0: request frame starts while the plane must be down (63404.1 to 66857.7 ns)
    ERROR 66254.060 ns cfg: plane 0 reads up 603.6 ns before its lifetime has passed

Seeds 2 and 3 give the same messages within 0.1 us. Mutant 107 passes every
run (section 5).

4 Results on the RTL
--------------------

The results on the branch are listed in the following table. The sign-off
command ran with ``--only lock,design,bench,mutants -j 4``.

=============================================  ===============================================
Run                                            Result
=============================================  ===============================================
four-state, resets, default seed and seeds     pass (93.4 us simulated with the default seed)
2 to 4
four-state, workload and short_resets          pass (30.7 and 82.8 us)
sign-off, lock, design, bench and mutants      pass in 6 min 46 s: bench 6 of 6 items in
                                               104 s (workload 30.7 us, resets 94.6 us
                                               simulated), mutants 2 of 2 items in 405 s
top sign-off, lock, design and bench           pass: bench 15 of 15 items in 91 s, all three
                                               runs pass (30.7, 94.6 and 83.6 us simulated)
=============================================  ===============================================

A scratch copy of the plane model that printed each request of plane 0 gave
the margins with the default seed. In case A the first request frame on
``mac0_tx`` starts 24.8 ns (A1) and 25.3 ns (A2) after the plane model's end
of the window, and in case B 946 ns after it, since the plane comes up only
when the count has passed the read's unit of allocation plus L plus one
unit.

The sign-off command's mutant check, on the same draw as run r15, now catches
both mutants in the resets run, with the messages of section 3 at times
about 1.2 us later (the command's simulator takes another random sequence).
Its verdicts before and after are listed in the following table.

=======================  ==================================  ==================================
Draw                     Run r15                             This branch
=======================  ==================================  ==================================
all modules              28 of 30 caught, survivors 2, 13    28 of 30 caught, survivors 2, 13
control                  15 of 20 caught, survivors 90, 96,  17 of 20 caught, survivors 90,
                         104, 105, 107                       104, 107
=======================  ==================================  ==================================

In both, 110 was proved equivalent and 97 was set aside by the command's
rule, and each was drawn again. The command reported the following lines::

    PASS  bench        6 of 6 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 405 s
            note: survivor 90 (control): rtl/gre_port_tags.sv:557: bit 5 of '(sweep_index == TAG_BITS'(TAGS - 1)) ? '0 : sweep_index + TAG_BITS'(1)' stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_tags.sweep_index (Yosys's $mux, pin B, bit 5 of 6)
            note: survivor 104 (control): rtl/gre_async_fifo.sv:119: '!read_request_sync' stuck at 1, in the logic of u_response_fifo.write_up
            note: survivor 107 (control): rtl/gre_port_tags.sv:369: u_tags.prescaler[3] inverted (Yosys's $dff, pin Q, bit 3 of 10)

The run of mutant 105 in the command's simulator reads::

    ERROR 67223.730 ns plane 0: request frame starts while the plane must be down (64574.1 to 68027.6 ns)
    ERROR 67424.060 ns cfg: plane 0 reads up 603.6 ns before its lifetime has passed

5 Mutant 107
------------

Mutant 107 moves the unit ticks, not the unit. The prescaler restarts at the
end of the handshakes, so the first unit after a stop is 8 core cycles
(6.8 ns) short and every later tick is 8 cycles early. A read still falls due
between L and L plus one unit after its allocation, because its allocation can
fall anywhere in a unit, so a check of the timeout window cannot see the
mutant. The quiet period is 8 core cycles shorter than L plus one unit after
the handshakes, which breaks the rule of Torpoint-GRE specification, section
3.5, but the shortfall is smaller than what the documents leave open between
the release of a port reset and the end of its handshakes (about 14 ns from
the reset in Torpoint-GRE specification, section 3.3, a typical figure and not
a bound) and between the plane-up and its first request frame (not given).
With the same scratch plane model, the first request frame of case A starts
16.4 ns (A1) and 18.2 ns (A2) after the plane model's end of the window on the
mutant, against 24.8 and 25.3 ns on the RTL. A bound tight enough to catch it
would have to be taken from the RTL's own latencies, so no check was added,
and the mutant stays a survivor with this reason.

6 Run time
----------

The runs before and after are listed in the following table. Wall times are
from the sign-off command's simulator, with the command's binary for the new
bench and one built by hand with the same options for the bench of e841dd5.
For the resets run they are the median of three runs, the first two side by
side and the others one at a time, and for the workload run they are single
runs side by side. Other jobs were on the machine (load average 12 to 13).

==============  ==========  ==========  ==========  ==========
Run             Simulated,  Simulated,  Wall,       Wall,
                before      after       before      after
==============  ==========  ==========  ==========  ==========
workload        30.7 us     30.7 us     6.0 s       6.6 s
resets          82.0 us     94.6 us     15.1 s      20.0 s
==============  ==========  ==========  ==========  ==========

The single runs of the resets run spread from 14.6 to 16.5 s before and
from 16.4 to 21.3 s after, so the cost is better taken from the simulated
time at the runs' rate of about 5.5 us a second.

Case A costs 5.96 us of simulated time (A1 2.10 us and A2 3.86 us, mostly
their quiet periods of two and four units), about 1.1 s, and case B costs
6.59 us, about 1.2 s, most of it the seven units from its first reads until
plane 0 is up again. These figures come from the four-state simulator, where
the phase after the cases starts 12.55 us later, against 12.54 us in the
sign-off command's simulator. The resets run now ends at 94.6 us, so its
watchdog moves from 100 us to 120 us.

In the top's sign-off the three runs took 50 s in all (6.1, 18.9 and 24.7 s),
and the command noted that over 40 s the gate-level and mutant checks slow
down. The short_resets run, which did not change, ran there at 3.4 us a
second against 5.5 us in bench r12, so most of the excess is the machine's
load. At the rates of bench r12 the three runs would take about 38.5 s.

7 Left open and not run
-----------------------

- Case B misses mutant 105 if the sweep stands at the fourth read's tag when
  plane 0 stops. The run's timing fixes that place for each seed, and it was
  not met with seeds 1 to 3.
- The plane model bounds the quiet period from the release of the port
  reset, not from the end of the handshakes, so a shortfall of less than
  about 25 ns after a port reset is not seen (mutant 107).
- Mutants 96 and 105 were shown in the four-state simulator on hand-made
  copies of the RTL. The sign-off command's mutant check covers its own
  draw, in which they are two of the twenty control mutants.
- The three runs of the top's bench come to about 38.5 s at the rates of a
  quiet machine, close to the command's aim of 40 s, and they were measured
  only under load (50 s).
- Coverage and gate-level simulation were not run.
