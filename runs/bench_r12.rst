bench r12: STATUS reads across a short core reset
==================================================

The RTL was not changed (branch ``tb-status`` from 21340d5, with the RTL of
c93e0a9). The plane-up state reaches STATUS[15:8] through three register
copies, in the plane link, the dispatcher and the register block. On the RTL
of 0d3f704 none of them was reset. After a core reset pulse shorter than a
core cycle, which gives the core domain exactly two reset edges, they still
held the planes as up for about two core cycles after the register block had
left reset. A STATUS read whose handshake met such a pulse then ended with
OKAY and bits 15:8 set while every plane was down. Torpoint-GRE interface,
sections 3.6 and 10, allows ERROR, or OKAY with a true value, and no plane is
up after a core reset until its handshakes and quiet period have passed.
Commit c93e0a9 resets each copy. The bench gained a check, which fails on the
RTL of 0d3f704 and passes on that of c93e0a9.

1 The check
-----------

The core side of the register block takes a read's value at the third core
edge after the request rises, and the request rises at the second hclk edge
after the address phase. A pulse that starts less than 6.7 ns after the
address phase therefore comes before the read has its value. Each such read
must end with ERROR, or with OKAY and STATUS equal to 0x00000006 (no plane up,
sync and idle set, no miss). A later pulse can meet a read that already holds
the planes as they were, so it is not checked. Every plane is up before each
pulse.

Each pulse costs a quiet period of L plus one unit at the reset value of
LIFETIME (11.4 us), because every plane goes down. The short_resets run
already has four pulses of two edges with every plane up, so each of them now
also meets a STATUS read. The read is started one hclk cycle ahead, and one
low phase of hclk is stretched so that its address phase is sampled at the
offset listed in the following table before the trial's pulse.

=====  =====  ======================  ===========
Trial  Plane  Pulse                   Read offset
=====  =====  ======================  ===========
1      0      grant cycle, 0.20 ns    3.50 ns
2      6      grant cycle, 0.30 ns    4.00 ns
3      1      after grant, 0.15 ns    4.50 ns
4      7      after grant, 0.50 ns    4.75 ns
=====  =====  ======================  ===========

The whole window is swept in a run of its own, ``+test=status_resets``, with
pulses of 0.25 ns from 0 to 6.25 ns after the address phase in steps of
0.25 ns (26 pulses). A pulse that would cover a core edge is moved to 0.04 ns
after that edge, so its offset can be up to 0.33 ns later. This run is not in
the sign-off list (section 4).

2 Results on the RTL of 0d3f704
--------------------------------

The RTL of 0d3f704 was checked out in a scratch worktree with this bench
copied in. In the four-state simulator every read of the short_resets run
fails, with the default seed and seeds 2 and 3::

    ERROR 13050.045 ns status: STATUS read with a core reset pulse 3.50 ns after its address phase ended OKAY with 0000ff06, expected ERROR or 00000006 with no plane up
    ERROR 28472.985 ns status: STATUS read with a core reset pulse 4.00 ns after its address phase ended OKAY with 0000ff06, expected ERROR or 00000006 with no plane up
    ERROR 41950.563 ns status: STATUS read with a core reset pulse 4.50 ns after its address phase ended OKAY with 0000ff06, expected ERROR or 00000006 with no plane up
    ERROR 56478.211 ns status: STATUS read with a core reset pulse 4.75 ns after its address phase ended OKAY with 0000ff06, expected ERROR or 00000006 with no plane up

The run also fails the first case of bench r11, as it did before on that RTL. The
sweep fails at 7 of its 26 pulses. The outcomes are listed in the following
table.

================================  ========================================
Pulse after the address phase     Result
================================  ========================================
0.00 to 3.00 ns                   OKAY 0x00000006
3.45, 3.82, 4.25, 4.31, 4.68,     OKAY 0x0000FF06 (fail)
4.75, 5.00 ns
3.50 ns                           OKAY 0x00000006
5.47 to 6.33 ns                   ERROR
================================  ========================================

Whether a pulse near the edge of the failing span fails depends on its phase
to the core clock, as at 3.50 ns, which fails in the short_resets run and
passes in the sweep.

3 Results on the RTL of c93e0a9
--------------------------------

The results on the branch are listed in the following table.

=============================================  ===============================================
Run                                            Result
=============================================  ===============================================
sign-off, ``--only lock,design,bench -j 4``    bench 15 of 15 items passed in 70 s, all three
                                               runs pass (30.7, 82.0 and 83.6 us simulated)
four-state, workload and resets                pass
four-state, short_resets, default seed and     pass, every read OKAY 0x00000006
seeds 2 and 3
four-state, status_resets                      pass: OKAY 0x00000006 up to 5.00 ns, ERROR
                                               from 5.47 ns, and it passes in the sign-off
                                               command's simulator (54.4 s)
=============================================  ===============================================

The sign-off command reported the following lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 70 s

4 Run time
----------

The runs before and after are listed in the following table. Wall times are
the median of three runs in the sign-off command's simulator, each binary
built by hand or by the command and run one at a time, with other jobs on the
machine (load average 8 to 11).

==============  ==========  ==========  ==========  ==========
Run             Simulated,  Simulated,  Wall,       Wall,
                before      after       before      after
==============  ==========  ==========  ==========  ==========
short_resets    83.4 us     83.6 us     15.4 s      15.2 s
status_resets   none        313.1 us    none        54.4 s
==============  ==========  ==========  ==========  ==========

The reads in the short_resets run add no quiet period, and the run's
simulated time moves by 0.15 us, since the stretched hclk phases shift later
steps. The difference in wall time is within the spread of the single runs
(14.8 to 18.6 s). The sweep needs one quiet period for each pulse, which is
why it stands apart. Added to the sign-off list it would take the runs from
about 34 s to about 88 s together, over the command's aim of 40 s.

5 Left open and not run
-----------------------

- The sign-off runs cover four offsets, inside the span that failed on the
  RTL of 0d3f704. The full window is checked only when ``status_resets`` is
  run by hand.
- The window's end rests on the register block's handshake as the RTL has
  it, and it must be measured again if the handshake changes.
- The sweep was run with the default seed only. Its failing offsets on the
  RTL of 0d3f704 were not run in the sign-off command's simulator.
- Pulses of three edges and pulses later than 6.25 ns after the address
  phase are not checked.
- Coverage, mutants and gate-level simulation were not run.
