bench r6: core reset pulses shorter than a core cycle
=====================================================

The RTL was not changed (main at a2f1944). The specification (section 3.4)
calls a core reset of any length safe, because a pulse that clears the
synchronizers holds every register in reset for two more edges. A pulse that
falls between two core edges gives exactly those two edges. For a beat granted
in the cycle of the pulse to plane 0, 1, 6 or 7, whose beats pass the
pair-boundary register, the beat leaves its partition at the first reset edge,
reaches the pair-boundary register at the second and the chain-end register at
the third. At that edge the chain-end register still loads, because its clear
flag stands from reset, but the pair-boundary register's full flag is still 0,
so the clear flag falls and the beat's data stays there. The root then ORs it
into every beat of the other chain. The bench gained a run, ``short_resets``,
which confirms this on the RTL.

1 The short_resets run
----------------------

The run powers up with every reset at its minimum length and makes five
trials, each as follows.

1. Rows of 128, 256 and 512 bytes run on all planes for 300 ns and drain.
2. The target plane alone is enabled and gets three 128-byte rows: a reference
   row, an out-of-bounds row that takes a slot and issues no read, and the
   target row. The reference and target beats therefore go to one bank. Both
   response frames wait on the plane.
3. The reference frame is released at a port edge in the middle of a core
   cycle, and the target frame at a port edge of the same phase, an even number
   of core cycles later (section 2).
4. ``core_rst_n`` is pulsed inside the target beat's grant cycle.
5. After the quiet period of L plus one unit, the planes of the other chain
   alone get four 256-byte rows. The second row's frame ends early with
   ``mac_rx_error`` and must retire with the error flag, and the scoreboard
   checks the data and error flag of every beat.
6. Two rows through the pulse's own chain clear whatever stayed behind.

The pulses are listed in the following table. The offset counts from the
edge at which ``beat_grant`` rises.

=====  =====  ===========  ==========  ===========  ============
Trial  Plane  Offset (ns)  Width (ns)  Reset edges  Rows after
=====  =====  ===========  ==========  ===========  ============
1      0      0.10         0.20        2            planes 4 to 7
2      6      0.30         0.30        2            planes 0 to 3
3      1      0.55         0.15        2            planes 4 to 7
4      7      0.20         0.50        2            planes 0 to 3
5      1      0.40         0.854       3            planes 4 to 7
=====  =====  ===========  ==========  ===========  ============

The bench's DMA, host sink and scoreboard models now also act on a falling
``core_rst_n`` between clock edges, which they had seen only at an edge. The
simulator's file list ``tb/bench.f`` lacked ``rtl/gre_plane_link.sv`` and now
names it.

2 Timing of the pulses
----------------------

``beat_grant`` lies inside the top, and the sign-off command refuses a bench
that reaches into the design, so the pulses are timed from the ports. The host
takes a lone beat of plane 0, 1, 6 or 7, written into an empty store, at the
seventh core edge after the edge that ends its grant cycle. The specification
fixes four of those edges (grant to SRAM write), and the other three were
measured with a probe on ``beat_grant`` (30 rows on planes 0, 1, 2, 6 and 7).
The delay from a frame's last word to the grant varied from 10 to 12 core
cycles with the phase of the clocks, so the target frame starts at the
reference's phase, and its grant cycle is the reference's, moved by the
cycles between the two frames. Planes 2 to 5 are granted one cycle later, and
the constant does not hold for them.

``tb/probe_short_resets.sv`` is kept out of the bench's file list because it
reaches into the design. Compiled with ``tb/bench.f`` and run with
``+test=short_resets``, it fails unless every pulse falls in the cycle in which
``beat_grant`` of its plane is high, and unless the merge's reset is low for
the edges that the trial intends. It passed for every pulse in the runs
below, with seeds 1 to 4 and in both simulators.

3 Results on the RTL
--------------------

The fault is confirmed. The results per trial are listed in the following
table, from the run of the mutant check with no mutant on (folder
``build/so_ci/mutants/bench0``), which omits the design's assertions and so
runs to the end.

=====  =====  ===========  ==========================  ==================
Trial  Plane  Reset edges  Good rows after (beats)     Error row
=====  =====  ===========  ==========================  ==================
1      0      2            3 of 3 wrong (6 of 6)       error flag, right
2      6      2            3 of 3 wrong (6 of 6)       error flag, right
3      1      2            3 of 3 wrong (6 of 6)       error flag, right
4      7      2            3 of 3 wrong (6 of 6)       error flag, right
5      1      3            none wrong                  error flag, right
=====  =====  ===========  ==========================  ==================

The first lines of trials 1 and 4 follow. Every wrong word holds the expected
bits and more, as an OR with the stray beat gives.

::

    ERROR 25757.067 ns scoreboard: command 7 (tag 8, key 0a11c001, 256 bytes) row 0 index 2129655 beat 0: data word 0 is fee7777f, expected 7ac55729 (address 000ffff3607ef700)
    ERROR 25757.921 ns scoreboard: command 7 (tag 8, key 0a11c001, 256 bytes) row 0 index 2129655 beat 1: data word 0 is affe775f, expected 09de3403 (address 000ffff3607ef700)
    ERROR 70992.593 ns scoreboard: command 34 (tag 239, key 0a11c001, 256 bytes) row 0 index 1276377 beat 0: data word 0 is ffe59f5c, expected 7424155c (address 000ffff35379d900)
    run short_resets: 504 beats, 6 rows (1 with error), 24 errors at 86991.6 ns

In the sign-off bench the run stops earlier, at the merge's own assertion at
the third reset edge of the first pulse::

    [13557000] %Error: gre_merge_stage.sv:85: Assertion failed in tb.dut.u_merge.u_west_end: beat entered a merge register without its load enable

The stray beat carries data alone, since the partition clears the beat's
flags at the first reset edge, so the error flags stay right. The pulse of one
core period (trial 5) is flushed as expected.

The run was checked against a scratch copy of ``gre_merge.sv`` (not committed
and not proposed as the repair) in which both pair-boundary full flags are set
in reset. It passes, with no error in any trial, so the case does not fail a
merge that leaves nothing behind. In the four-state simulator the merge's
assertions at ``gre_merge.sv`` line 196 and ``gre_merge_stage.sv`` line 85
still fail once at each pulse of two edges on that copy, at the edge that
releases the reset, when the partition's bus still holds the beat. A repair
must satisfy them as well, since a failed assertion fails a run.

That copy is the second draw's mutant 22 of bench r5 (``east_mid_full`` set in
reset) applied to both chains. Reason A of that record took the mutant to
change no output, because no grant reaches a bus within three cycles of the
arbiter leaving reset. The beat granted before a reset of two edges reaches
the bus at the first reset edge, so the reason does not hold for such a reset.

Scratch runs (not kept) placed a pulse of two edges one cycle before the grant
cycle and one cycle after it, and in the grant cycles of planes 2 and 5. None
of these left anything behind. Pulses starting 0.02 ns and 0.70 ns into the
grant cycle of planes 6 and 0 did, as in the table.

A register write 10 ns after a pulse ended with ERROR, because the register
block sees the core reset through its own hclk synchronizer. The interface
(section 2) allows ERROR while the core domain is in reset, but gives no bound
on how long after the reset it may still come. The run waits 100 ns before its
first access.

4 Runs
------

``+test=short_resets`` is added to the runs in ``designs/torpoint_gre.json``,
and ``signoff/pending`` lists the failing run, and coverage and mutants, which
cannot run while any run fails. The three rows go when the merge is repaired.
The runs of the sign-off command are listed in the following table.

=======================================  ==========  ==============================================
Checks (``--only``, with ``-j 3``)       Time        Result
=======================================  ==========  ==============================================
lock, design, bench                      2 min 6 s   bench open (``build/so_bench2``)
lock, design, bench, coverage, mutants   6 min 49 s  bench, coverage and mutants open (``build/so_ci``)
=======================================  ==========  ==============================================

The bench's runs are listed in the following table. The times come from
``build/so_bench2`` and, for the passing run of ``short_resets``, from a
build on the scratch copy of the merge.

==============  =========  =========  ==================================
Run             Simulated  Wall time  Result
==============  =========  =========  ==================================
workload        30.7 us    8.9 s      pass, figures as in bench r5
resets          67.5 us    18.7 s     pass
short_resets    87.1 us    14.0 s     fails on the RTL, at 13.6 us in
                                      the sign-off bench
==============  =========  =========  ==================================

The workload's figures are unchanged (775.9, 711.6 and 1,196.7 Gb/s), and
the resets run retires the same 9,781 beats as before.

5 Left open and not run
-----------------------

Once the merge is repaired, the three runs will take about 42 s together,
over the command's aim of 40 s, and the mutant check and gate-level
simulation repeat them. The pulse timing rests on the measured seven edges,
so the probe must be run again after any change to the merge, the reorder
store or the partition's assembler. Gate-level simulation was not run, and it
will fail the new run until the repair. The partition's configuration
(``designs/gre_port.json``) keeps its two runs. The pulses of the bench cover
one phase per trial. Phases across the cycle, the cycles next to the grant
cycle and planes 2 to 5 were run only in the scratch runs above.

6 On the repaired merge
-----------------------

The merge of commit 4a90d8a sets both pair-boundary full flags in reset, so
each chain-end register loads once after reset (design review R47), and
commit ab68488 starts the merge's checks one edge after the release, where
the four-state simulator had fired them on the beat that the partition's bus
still held. The runs on commit ab68488 with this bench are listed in the
following table.

=============================================  =========  ==========================================
Run                                            Time       Result
=============================================  =========  ==========================================
``short_resets``, four-state simulator,        87.1 us    pass: 0 errors after each of the five
seed 1                                         simulated  pulses, no assertion failed
sign-off: lock, design, bench, coverage,       19 min     pass (``so_bench`` of the top's build):
mutants (``-j 5``)                             28 s       bench 15 of 15 items, runs 59 s in all
=============================================  =========  ==========================================

The workload's figures are unchanged (775.9, 711.6 and 1,196.7 Gb/s). The
default draw catches 27 of 30 mutants and 18 of 20 in control, with 93 and
102 set aside by the command's rule. Survivors 3, 11 and 14 are those of bench
r5. In control, 92 (the steal pointer's request term) is as before, and 91
(``write_up`` held at 1 in partition 5's ``push_owed_drop``) survives here,
where the runs of bench r5 left it undecided; it has no test or written
reason yet. The second draw's mutant 22 of bench r5 is the repair itself on
one chain, and its reason A is withdrawn.

The runs took 59 s in all against the command's aim of 40 s, which slows
gate-level simulation and the mutant check.
