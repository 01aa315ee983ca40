bench r7: the owed drop marker and headers that meet their own timeout
======================================================================

The RTL was not changed (branch fix-short-reset at 2120524). Bench r6 left
two control mutants without a test: the default draw's 91 (partition 5's
parser, ``write_up`` of the response FIFO held at 1 in the term ``owe_drop &&
!owe_end && response_up`` of ``push_owed_drop``) and the third draw's 93
(partition 6's tags, ``sweep_index`` never reset), which bench r5 had set
aside with its reason E. Mutant 93 now has a case that catches it. Mutant 91
changes no output under any input, which a proof confirms, so it gets a
written reason and no case.

1 Mutant 91 of the default draw
-------------------------------

The parser may push an owed drop marker only while the response FIFO takes
a word. Its ``response_ready`` is the FIFO's ``write_ready``, which is
``write_up && !write_full`` (``gre_async_fifo``), and ``push_owed_drop`` ANDs
it right after the mutated term. With ``response_up`` held at 1 in that term,
the product still holds ``write_up`` through ``response_ready``, so the
marker is pushed in exactly the cycles in which the RTL pushes it. The
sign-off command's mutated netlist (``build/so_mut/mutants/mutated.v``) shows
the same. The mutant is an OR of partition 5's ``write_up`` with its select
bit (``_23873_ = _02345_ | _23939_[91]``), and the AND that takes it has
``_02356_ = _02345_ && _02355_`` (``write_up`` and not full) as its next
input.

The case that the mutant names is a frame that starts while the write side
is down, as in the handshake after a core reset. The frame sets
``owe_drop``, which no handshake clears, and the marker leaves once the write
side is up again. The host stream shows nothing, because a core reset ends
every read of the plane, and STATUS shows the plane down until L plus one
unit has passed. DROP_COUNT may count the frame once the marker reaches the
core side. The interface leaves open whether frames lost while a plane is
stopped are counted (bench r5), so no case can judge that count against the
interface, and both designs give the same count in any case.

The proof compares the partition with the mutation (applied in a scratch
copy of ``gre_port_rx.sv``, in every partition) against the RTL, after
flattening and with the reset synchronizers' asynchronous flops made
synchronous. A control copy in which ``response_ready`` is held at 1 instead
must fail. The results are listed in the following table.

==========================================  ==============================  ========
Copy                                        Equivalence points              Time
==========================================  ==============================  ========
mutant 91 (``response_up`` held at 1)       21,175 of 21,175 proved         23 s
control (``response_ready`` held at 1)      21,174 proved, 1 unproven       23 s
                                            (``u_rx.push_owed_drop``)
==========================================  ==============================  ========

Reason H. The owed drop marker's term ``owe_drop && !owe_end &&
response_up`` is ANDed with ``response_ready``, which is ``write_up &&
!write_full``, so a ``write_up`` held at 1 in that term alone leaves the
product unchanged. The mutant is equivalent, and the sign-off run of layout
r39 had proved it so. It survives only when the command's proof does not
finish within its minute.

2 Headers that meet their own timeout
-------------------------------------

The timeout sweep decides one tag a cycle, and ``sweep_index`` names that
tag only for the test that lets a header match win over a timeout in the
same cycle (specification, section 2.4; interface, section 7.3). The test
covers three cycles: a lookup of the tag in the decision cycle, a lookup
pending from the cycle before, and a match on its way to the tag table from
the cycle before that. Without its reset, ``sweep_index`` runs at an offset
from the decision ring, so a header in those three cycles no longer protects
its own tag. The tag then times out while its frame matches, and the row is
committed twice.

The new case, ``timeout_race``, runs in the quiet period of the first short
reset trial, on planes 4 to 7. It writes LIFETIME to one unit and sends 208
rows of 128 bytes, which wait until the planes come up, so every tag of
every plane is allocated in the plane's first unit and turns late at one unit
tick. The sweep then decides each tag once in the 48 cycles after that tick.
On each plane three headers are aimed at the first late decision of their
tag, with the lookup one cycle before it, in its cycle and two cycles before
it, and every other row is answered at once. The match must win, so each of
these rows retires good, or else fails with a timeout while its frame is
dropped and counted. The trial's counter check holds the bench to that.

The case is timed from the design's own behaviour, because the ports show
neither the sweep nor the unit tick. Four constants set the aim, and were
measured with a probe bound into the partitions (``tb/probe_timeout_race.sv``,
kept out of the bench's file list). They are listed in the following table.

==========================================  ==========  =========================================
Constant                                    Value       Measured as
==========================================  ==========  =========================================
first request to the first late decision    2,031       unit tick at 2,027 to 2,030 after the
                                                        first request, late from two edges after
sweep phase                                 44          tag 0 decided 100 edges after the release
header to response FIFO write               3 port      input and word registers
                                            edges
FIFO write to the lookup                    2 core      322 of 322 header lookups from the race
                                            edges       to the end of the run
==========================================  ==========  =========================================

On the RTL the probe found all twelve aimed decisions where the bench put
them, each the tag's first late decision, with the tag outstanding and the
timeout held off by the header. Counted from the unit tick, the earliest
aimed decision came 5 to 8 cycles after the late pass began and the last one
7 to 10 cycles before it ended. The lines of plane 6 follow::

    PROBE plane 6 header 0 tag 21: decided at edge 31257 (first request + 2038), late 1, late a pass before 0, outstanding 1, suppressed 1
    PROBE plane 6 header 1 tag 36: decided at edge 31272 (first request + 2053), late 1, late a pass before 0, outstanding 1, suppressed 1
    PROBE plane 6 header 2 tag 4: decided at edge 31288 (first request + 2069), late 1, late a pass before 0, outstanding 1, suppressed 1

The mutant was reproduced in a scratch copy of ``gre_port_tags.sv``, with
``sweep_index`` left out of the reset in partition 6 alone, and the bench was
built on it. The simulator's assertions were turned off, as the command's
mutant runs have none. The run fails at the trial's counter check, from a
start of zeros and from a start of ones (the mutant runs' start)::

    ERROR 27746.560 ns cfg: TIMEOUT_COUNT reads 3, expected 0
    run short_resets: 794 beats, 6 rows (1 with error), 1 errors at 89056.6 ns
    BENCH FAIL

With the assertions on, the reorder store's own check fails first, at
26,711 ns (``commit of a slot that is already valid``).

3 Results
---------

The runs are listed in the following table.

================================================  ==========================  ==================================
Run                                               Result                      Folder
================================================  ==========================  ==================================
sign-off: lock, design, bench (``-j 3``)          pass, 15 of 15 items        ``build/so_bench``
sign-off: lock, design, bench, coverage,          pass, mutants 27 of 30      ``build/so_mut``
mutants (``-j 3``), default draw                  and 16 of 20 in control
short_resets on the RTL with the probe            pass, 12 of 12 aimed        scratch build
                                                  decisions as planned
short_resets on the copy with mutant 93           fails (TIMEOUT_COUNT)       scratch build
partition with mutant 91 against the RTL          equivalent                  scratch proof
================================================  ==========================  ==================================

The default draw's verdicts are listed in the following table, against the
run of bench r6 (the ``so_bench`` run of the top's build on ab68488).

=====  ==============================================  ===============  ===============
No.    Place and change                                bench r6         this bench
=====  ==============================================  ===============  ===============
3      merge, east mid register word 1, clear flag     survived         survived
       held at 1
11     reorder commit, ``first_mask_next[1]`` stuck    survived         survived
       at 0
14     merge arbiter, choice reads the other bank's    survived         survived
       pointer
91 c   partition 5 parser, owed drop marker's          survived         survived
       ``write_up`` held at 1 (reason H)
92 c   arbiter, steal pointer moves without a steal    survived         survived
       request (reason B)
93 c   reorder slice 0, ``write_valid`` reset lost     set aside        survived
101 c  partition 6 response FIFO, read side            equivalent       survived
       released early
102 c  (set aside by the command's rule)               set aside        set aside
=====  ==============================================  ===============  ===============

Every other mutant was caught in both runs, and no verdict of a simulation
changed. The default draw's mutants 93 and 101 pass every run of both
benches, and their proofs in ``build/so_mut/mutants/proofs`` ended with
empty logs under the proof's 20 s CPU limit on the loaded machine, so they
stand as survivors here where the run of bench r6 had decided them. The same
holds for 91, whose proof had finished only in the sign-off run of layout
r39. Both bars are met (26 and 14).

The bench's runs before and after are listed in the following table. The
sign-off run took 76 s for the three runs against 59 s in bench r6, with the
machine loaded by other jobs (load average 12 on 15 cores). A build with the
probe ran short_resets alone in 15.1 s, against 14.0 s in bench r6, and the
mutant check's own bench run took 61 s for the three.

==============  ==================  ==================  ==================================
Run             Simulated, before   Simulated, after    Wall time in ``build/so_bench``
==============  ==================  ==================  ==================================
workload        30.7 us             30.7 us             14.2 s
resets          67.5 us             67.5 us             25.5 s
short_resets    87.1 us             89.1 us             36.6 s
==============  ==================  ==================  ==================================

The workload's figures are unchanged (775.9, 711.6 and 1,196.7 Gb/s).

4 Left open and not run
-----------------------

The mutant check of the third draw was not run through the command on the new
bench, so the catch of its mutant 93 rests on the scratch copy, which has the
mutant in partition 6 alone as the draw has it. The default draw's survivors
93 and 101 have no test or written reason of this record, and 91 is answered
by reason H alone, since no case can show it.

The aim rests on the four measured constants, so the probe must be run again
after any change to the tag unit, the assembler, the response FIFO or the
dispatcher's start after a quiet period. A first request that comes 8 or
more cycles later after the unit tick than measured moves the last aimed
decision past the late pass, and one that comes 6 or more cycles earlier
moves the first aimed decision ahead of it. The case then passes with fewer
races. The probe fails in that case, the bench does not. The committed probe
was run with the bench's seeds 1 to 3, and found 12 of 12 aimed decisions
with no miss in each.

Gate-level simulation, the four-state simulator and the partition's own
draw (``gre_port.toml``) were not run on the new bench. The runs are over the
command's aim of 40 s, as they were in bench r6, and the case adds 2.0 us to
short_resets.

5 Register reads with the counters apart
----------------------------------------

The third draw's mutant 9 holds ``bundle_index[1]`` at 0 in the comparison
that selects ERROR_COUNT in the core side's read multiplexer of
``gre_cfg``. The comparison then matches index 12 (0x030) and index 14
(0x038), so the only other address that would return ERROR_COUNT is 0x038,
which is unmapped. An access to it ends with ERROR on the AHB side and never
loads the bundle, because the bundle is loaded only by a legal access, whose
index is 13 at most. The bundle has no reset, but the mutant runs start it
at 15 (ones) or 0, where the mutant changes nothing, and a core reply loaded
from a start value is replaced at the first access's request edge before
the AHB side reads it. No sequence at the ports can show the mutant, so it
is equivalent. Earlier sign-off runs of the same draw proved it so. It
survives only where the command's proof does not finish under its CPU
limit on the loaded machine.

The bench had read every register only at its reset value, with the
counters at zero. The new case, ``check_register_reads``, follows the
faults phase of the resets run, when the three counters are nonzero and
differ from each other. It writes the four fill fields with distinct words
(no key command follows), reads every offset once and checks each word
against the register map, with MISS_KEY unchecked since it is defined only
while a miss is pending. It then reads eight unmapped addresses (0x038,
0x03C, and 0x030 with one of address bits 6 to 11 set), each between reads
of TIMEOUT_COUNT and DROP_COUNT, and every one must end with ERROR. The
line that the case prints in the run on the branch follows::

    register reads: 14 offsets and 8 unmapped, ERROR_COUNT 1427, TIMEOUT_COUNT 425, DROP_COUNT 36

The mutant was reproduced in a scratch copy of ``gre_cfg.sv``, with the
ERROR_COUNT item taken out of the case and selected after it by
``{bundle_index[3:2], 1'b0, bundle_index[0]} == REG_ERROR_COUNT``. A
control copy selects it by ``{bundle_index[3], 1'b1, bundle_index[1:0]}``
instead (bit 2 held at 1), so that a read of FILL_LENGTH returns
ERROR_COUNT. Both were built as the command builds the bench and run with a
start of ones, and the mutant's copy also with a start of zeros. The
results are listed in the following table.

==========================================  ============================  ===================
Run                                         Result                        Folder
==========================================  ============================  ===================
sign-off: lock, design, bench (``-j 3``)    pass, 15 of 15 items          ``build/so_bench``
resets on the copy with mutant 9, start     pass, 0 errors (not caught)   scratch build
of ones and of zeros
resets on the control copy, start of ones   fails, 2 errors               scratch build
==========================================  ============================  ===================

The control copy fails twice. The first failure comes from the older read
back at the reset values, because the copy replaces FILL_LENGTH's word
where the sign-off command's netlist may OR the two selected words. The
second comes from the new case, with ERROR_COUNT in place of FILL_LENGTH::

    ERROR 481.560 ns ahb: register 0x020 reads 00000000, expected 00ffffff (mask ffffffff)
    ERROR 37301.560 ns ahb: register 0x020 reads 00000593, expected 00ab0cd1 (mask ffffffff)
    run resets: 10403 beats, 0 rows (0 with error), 2 errors at 69801.6 ns

The case adds 2.3 us to the resets run (69.8 us against 67.5 us). The
three runs took 62 s in the sign-off run (54 s in a run before the case
printed its line), against the command's aim of 40 s, with the machine
loaded by other jobs. The workload's figures are unchanged (775.9, 711.6
and 1,196.7 Gb/s).

Reason I. With the mutation, ERROR_COUNT's word is selected for a bundle
index of 12 or 14, and the bundle is loaded only with a legal index of 13
at most, so no read changes. Mutant 9 is not caught, and no case can catch
it, so it gets this reason and no test. The mutant check of the third draw was
not run again through the command on this bench.
