bench r10: a port reset that meets a request header on offer
=============================================================

Neither the RTL nor the mutant draw was changed (main at 4c19b9f). The
default draw of the top's sign-off left control mutant 112 as a survivor
with no test and no written reason. This record adds a case to the resets
run that exposes it on every plane and states the check that catches it.

1 Mutant 112
------------

The sign-off command names the mutant as
``rtl/gre_reset_sync.sv:15: u_port7.u_port_reset_sync.stage2 is never
reset``. In its netlist the asynchronous reset of that register is ORed with
the mutant's select bit, so ``stage2`` becomes a plain register that loads
``stage1`` at every ``port_clk_7`` edge. When ``port_rst_n_7`` is asserted,
``stage1`` clears at once but the synchronized reset of partition 7 falls
only after the first ``port_clk_7`` edge. The port domain's registers take
their reset at the next edge, so the domain runs one more cycle inside its
reset.

The interface (section 2) states that the port domain's outputs fall at the
first ``port_clk_N`` edge after ``port_rst_n_N`` is asserted, so
``macN_tx_valid`` is low at the second edge and at every later edge until
plane N sends again. With the mutant, ``mac7_tx_valid`` can still be high at
the second edge, either because a held word stays on offer or because the
next word of a frame is offered.

The plane model already failed a transmit valid that was not low from the
second edge of a port reset, but the resets run did not make the mutant
visible every time. Its port reset case paused the MAC and reset the plane
as soon as a valid was seen, while the ready of the cycle in flight could
still take that word. The reset could then meet an idle transmit stream, in
which the extra cycle shows nothing. This is the likely reason, since the
command's run leaves no trace of the reset. The command's own build of the
bench at 4c19b9f passed all three runs on the mutant, while a scratch build
of the same bench on the command's mutated netlist, with the project's cell
models, failed on plane 7 (``mac_tx_valid not low in port reset`` at
43123.890 ns). The old case therefore caught the mutant or missed it
according to the state of the stream at the reset.

2 The check and its case
------------------------

The plane model counts the ``port_clk_N`` edges after each assertion of
``port_rst_n_N``. An edge that falls in the time step of the assertion is
not counted, and the bench keeps its own assertions 20 ps clear of the
plane's rising edges. From the second counted edge until the release,
``macN_tx_valid`` must be low, and a miss is reported as follows::

    ERROR 43445.170 ns plane 7: mac_tx_valid 1 at port clock edge 2 after port_rst_n fell at 43442.790 ns, expected low from the second edge

After the release the existing checks hold the plane to no new request
frame until it is up again.

In the resets run every plane's port reset alone now comes while the plane
holds a request header on offer. The plane model is told to hold a header,
so its ready takes a second word that is on offer and never a header. The
bench then waits at the falling edges of ``port_clk_N`` for a header on offer
(``macN_tx_valid`` high, ``macN_tx_last`` low and ``macN_tx_ready`` low) and
asserts the reset at a random point in the next 1.28 ns. The plane model
counts a reset whose first edge sees a header on offer, and the run fails
when the reset of a plane meets none. In the RTL the header is dropped at the
first edge. A domain that leaves its reset one edge late keeps it on offer
at the second edge.

The case keeps the reset lengths of before (4 cycles on even planes, 5 to
24 on odd ones), the frame sent in the first cycle after each release and
the crossing-cycle resets that follow. A held last word with the MAC paused
is no longer among the port reset cases.

3 Results
---------

The scratch builds use a copy of ``rtl/gre_reset_sync.sv`` outside the
repository in which ``stage2`` loads ``stage1`` at every edge, in the ports
chosen at run time, and run the resets run with the command's seed and its
start of ones unless stated. Their results are listed in the following
table.

==============================  ==========================================================
Build and run                   Result
==============================  ==========================================================
RTL, no port mutated            BENCH PASS
port 7 mutated                  BENCH FAIL, plane 7 at 1.970 ns (power-up, from ones) and
                                at 43445.170 ns (held header)
port 7 mutated, start of zeros  BENCH FAIL, plane 7 at 43445.170 ns (held header) alone
every port mutated              BENCH FAIL, each of planes 0 to 7 in its held header case
                                (42291.890 to 43445.170 ns), 18 errors in all
==============================  ==========================================================

The sign-off command's checks on the branch are listed in the following
table, with those of bench r9 for comparison.

=========================================  ===============================  ===============================
Check (``-j 3``)                           Bench r9                         This record
=========================================  ===============================  ===============================
bench, top (``build/so_bench``)            pass, runs 50 s                  pass, runs 50 s (9.0, 18.3 and
                                                                            22.5 s)
coverage, top                              99.42% lines, 98.19% branches    99.42% lines, 98.19% branches
mutants, default draw (``build/so_mut``)   28 of 30, 18 of 20 in control,   28 of 30, 19 of 20 in control,
                                           112 survived                     112 caught in the resets run
bench and coverage, partition              not run (release v1.1: 100%      pass, runs 27 s (8.6 and 18.4 s),
(``build/so_port``, ``-j 1``)              lines, 99.3% branches)           100% lines, 99.35% branches
=========================================  ===============================  ===============================

The command's mutant check took 28 min and caught mutant 112 with the new
check's message::

    ERROR 43328.690 ns plane 7: mac_tx_valid 1 at port clock edge 2 after port_rst_n fell at 43326.920 ns, expected low from the second edge

The other verdicts of the draw are those of bench r9. Mutants 3 and 14 and
control mutant 92 survive for the reasons given there, 11, 91, 93 and 101
are proved equivalent and 102 is set aside by the command's rule.

The resets run now ends at 66.5 us of simulated time against 67.7 us. The
workload figures (775.9, 711.6 and 1,196.7 Gb/s) are unchanged.

All three runs also pass on the RTL in the four-state simulator with seed 1,
and the resets run there ends at 66.0 us with no error.

4 Not run
---------

- The second and third draws (``--seed 2`` and ``--seed 3``) and gate-level
  simulation were not run with the new case.
- The scratch copy of the synchronizer mutated no port in the four-state
  simulator (it reported none), so the mutant was shown failing in the
  command's simulator alone.
- The command's mutated netlist was built here only with the bench before
  this record. The new case was shown on the mutant through the scratch copy
  of the synchronizer and through the command's own mutant check.
