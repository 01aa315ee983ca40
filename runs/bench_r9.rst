bench r9: wall time of the top's bench runs
============================================

Neither the RTL nor the mutant draw was changed (main at f683f58). The three
runs of the top's bench took 61 s together in the sign-off command's bench
check, against its aim of 40 s, and the netlist simulation and the mutant
check repeat them many times. This record finds where the time goes, cuts
what the bench itself wasted, and states what keeps the runs above the aim.

1 Where the time goes
---------------------

The simulator's rate hardly depends on what the design does. Every run,
quiet periods included, advanced 3.0 to 3.3 us of simulated time a second on
the loaded machine (load average 15 to 17 on 15 cores), so the wall time
follows the simulated time at about 0.3 s per microsecond.

A scratch build of the bench with the simulator's function profile (not
kept) ran the workload and put 37% of its time in the two lines of the
clock gate cell model that the command compiles in. The design holds 1,207
clock gates (98 in each partition, 64 in the reorder slices, 36 in the merge
chains and 323 in the rest of the top), and each is evaluated twice in every
time step, 2,405 evaluations a step, whichever clock has an edge there. The
simulator schedules this logic on the resumption of any timed process,
because the clocks are driven by such processes. The bench's own models took
about 4% (the plane model 2.3%) and the simulator's process and trigger
handling about 6%, so the bench's overhead was never the larger part.

The time steps come from the clock edges: 2.34 a nanosecond from core_clk,
1.56 from the eight port clocks, which share one phase, and 0.80 from hclk.
Their phases are kept apart on purpose, so that the core clock drifts
through every phase of each port clock, and the count of steps cannot fall
without losing that sweep.

The simulated time is set mostly by quiet periods. After every core reset
each plane keeps ``stat_up`` low for L plus one unit at the reset value of
LIFETIME, 13 x 1,024 core cycles or 11.36 us, and no case that needs a read
can run meanwhile. A core reset also resets LIFETIME, so the bench cannot
shorten these periods. The runs hold nine of them, listed in the following
table with the rest of each run (times after this record's changes).

==============  =====================================================  ==========
Run             Part                                                   Simulated
==============  =====================================================  ==========
workload        power-up quiet period, first third of the key sweep    12.7 us
workload        rows of 192, 128 and 512 bytes, drain, single bank     18.0 us
resets          power-up, core resets at AHB accesses, quiet period    13.6 us
resets          tag timeouts, datapath, port and hclk resets           38.3 us
resets          core resets in mid-traffic and their quiet period      14.9 us
resets          full response FIFOs                                    0.9 us
short_resets    power-up quiet period, last third of the key sweep     11.5 us
short_resets    five trials, each a quiet period and 2.7 us of steps   70.2 us
==============  =====================================================  ==========

2 Changes to the bench
----------------------

The following changes keep every case, comparison, counter check and
assertion, and the workload's traffic and figures (775.9, 711.6 and
1,196.7 Gb/s) are unchanged.

- One process drives the eight port clocks and records their edge time,
  where eight processes and eight edge blocks did before. The edges and
  their order are unchanged. Side by side with the bench before it, the
  workload took 1% to 4% less wall time.
- The last third of the key cache sweep (80 sets) moves from the quiet
  period of the resets run's core resets, which it overran by about 2 us,
  to the short_resets run's power-up, whose quiet period held no case. The
  STATUS watch runs through both quiet periods as before.
- In each short reset trial the traffic before the pulse and the rows after
  the quiet period use a DMA latency of 20 cycles and a round trip of 60 ns,
  as the key cache phase does. The reference and target rows and the
  timeout races keep 400 cycles and 300 ns, because their aim rests on
  constants measured there. A first version that used the short latencies
  for the reference rows too put the pulse of trial 3 outside its grant
  cycle with seeds 2 and 3, which the grant probe reported::

      %Error: probe_short_resets.sv:24: Assertion failed in tb.u_probe_short_resets: short reset 3 at 40262.807 ns: beat_grant is 00000000, expected plane 1 alone

With the change as committed, the grant and race probes of bench r6 and r7,
compiled with the bench, passed with seeds 1 to 4 and with the command's
default seed. All five pulses fell in their grant cycles with the intended
reset edges (2, 2, 2, 2 and 3), and all twelve aimed race decisions fell on
their edges, with no miss.

3 Results
---------

The runs before and after are listed in the following table, from the
command's bench check in ``build/so_bench0`` (before) and ``build/so_bench``
(after), with the machine loaded by other jobs in both.

==============  ==========  ==========  ==========  ==========
Run             Simulated,  Simulated,  Wall,       Wall,
                before      after       before      after
==============  ==========  ==========  ==========  ==========
workload        30.7 us     30.7 us     10.3 s      8.9 s
resets          69.8 us     67.7 us     23.4 s      19.0 s
short_resets    89.1 us     81.7 us     27.5 s      22.2 s
all three       189.6 us    180.2 us    61 s        50 s
==============  ==========  ==========  ==========  ==========

The load differed between the two checks, so part of the gain in wall time
is the machine's. Run side by side at the same load (average 8 to 9), the
binaries of the two checks took 8.9, 20.3 and 24.9 s before and 8.6, 18.5
and 21.8 s after, 54.1 s against 48.9 s (10% less).

The command's checks on the branch are listed in the following table.

=============================================  ===================================  ====================
Check (``-j 3``)                               Result                               Folder
=============================================  ===================================  ====================
lock, design, bench, coverage                  pass, runs 50 s in all, lines        ``build/so_bench``
                                               99.42%, branches 98.19%
lock, design, bench, coverage, mutants         pass, 28 of 30 and 18 of 20 in       ``build/so_mut``
                                               control, runs 48 s, mutant check
                                               30 min 23 s
the same with ``--seed 3``                     pass, 28 of 30 and 18 of 20 in       ``build/so_mut3``
                                               control, runs 51 s, mutant check
                                               29 min 42 s
=============================================  ===================================  ====================

Coverage keeps the release run's figures (99.4% of lines and 98.2% of
branches), and both mutant bars (26 and 14) are met. The default draw's verdicts that are not a catch are listed in
the following table, against the release run of v1.1, which caught 28 of 30
and 17 of 20 in control.

=====  ================================================  ======================================
No.    Place and change                                  Verdict and answer
=====  ================================================  ======================================
3      merge, east mid register word 1, clear flag       survived, reason A of bench r5
       held at 1
14     merge arbiter, choice reads the other bank's      survived, formal check of bench r5
       pointer
11     reorder commit, ``first_mask_next[1]`` stuck      proved equivalent
       at 0
91 c   partition 5 parser, ``write_up`` held at 1 in     proved equivalent (reason H)
       ``push_owed_drop``
92 c   arbiter, steal pointer moves without a steal      survived, reason B of bench r5
       request
93 c   reorder slice 0, ``write_valid`` reset lost       proved equivalent (reason J)
101 c  partition 6 response FIFO, read side released     proved equivalent
       early
102 c  store's ``readable`` term stuck at 1               set aside by the command's rule
112 c  partition 7 port reset synchronizer, second       survived, no answer yet
       stage never reset
=====  ================================================  ======================================

Mutant 112 enters the count because the proofs of 91, 93 and 101 finished in
this run and their places were drawn again. A scratch build of the bench of
f683f58 on the same mutated netlist passes all three runs with it from a
start of ones, so the mutant is not a catch that this record lost. The
default draw's mutants that bench r5 names as caught by a case are caught:
12 (full response FIFOs) and 30 (every tag times out) in the resets run, and
control 100 (192-byte rows) in the workload run. Of all catches, 25 of the 28
and 12 of the 18 in control came first in the workload run and the others in
the resets run.

The third draw (``--seed 3``) holds most of the catches that bench r5 to r7
made with a new case. Its mutants 3 (full response FIFOs), 30 (every tag
times out) and control 97 (owed end) are caught in the resets run, and
control 93 (``sweep_index`` never reset) is caught by the timeout race in the
short_resets run. Its survivors are those of the release run, 12 (reason B),
20 (reason A) and control 90 (reason D) and 100 (reason F), and its mutant 9
was proved equivalent (reason I of bench r7).

All three runs also pass in the four-state simulator (short_resets with
seed 1, the other two with the default seed). Its own random stream gives
the workload figures 713.5, 775.4 and 1,196.7 Gb/s there, the same with the
bench before and after this record.

4 What keeps the runs above 40 s
--------------------------------

The nine quiet periods (102 us) and the workload's fixed traffic (18 us)
alone come to about 120 us, or 34 s at the rate measured here, before any of
the resets run's 38 us of datapath cases and the trials' 13 us of steps. The
aim therefore cannot be met by the bench alone while every case stays. The
ways on from here, each of which needs a decision outside this record, are
listed in the following table with their estimated gain.

========================================================  ===========  =============================================
Change                                                    Gain         Cost
========================================================  ===========  =============================================
short reset trials moved into the resets run, ahead of    11 us, 3 s   the bench entry's run list in the design
the full response FIFO case                                            configuration changes, and the sweep's last
                                                                       third moves to a trial's quiet period
short latencies in the resets run's datapath cases        5 to 10 us   each case that rests on a lifetime or round
                                                                       trip (faults, paused MAC, port resets) must
                                                                       be checked again, with the mutant draws
fewer short reset trials                                  14 us, 4 s   a plane or phase of the pulse sweep is lost
                                                          each
core_clk locked to the port clocks (3 to 2) outside the   about 16%    the phase drift between the core and port
workload run                                              of steps     clocks is lost
========================================================  ===========  =============================================

The first two together would bring the three runs to about 45 s on the
loaded machine. The clock gate model belongs to the sign-off command, so the
cost of its evaluation in every time step is outside the project's reach.

5 Not run
---------

- Gate-level simulation of the new bench, the partition's own draw
  (``gre_port.toml``) and the second draw (``--seed 2``), whose mutant 4 was
  shown by the STATUS watch in the resets run's second quiet period. That
  watch now runs there without the sweep's bursts.
- A timing on an idle machine. Every wall time here was taken with other
  jobs running.
- The commits were built and run together. The change to the port clocks
  was also built alone as a scratch copy, the other two were not.
- Mutant 112 was checked on the bench before this record from a start of
  ones only.
