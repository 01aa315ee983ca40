bench r8: the store's write flag without its reset, and the drop count
======================================================================

Neither the RTL nor the bench was changed (RTL frozen at ea83cf0). This
record answers the last survivor of the default draw that had no test or
written reason, the control mutant 93, and settles the rule for DROP_COUNT
that bench r5 had left to the interface.

1 Mutant 93 of the default draw (reason J)
------------------------------------------

The sign-off command names the mutant as ``u_reorder.g_slice[0].u_slice.rst_n``
stuck at 1 in ``if (!rst_n) begin``, in the logic of ``u_reorder.write_valid``
(``rtl/gre_reorder.sv``, line 81). With it, ``write_valid`` loads
``merge_write`` at every edge, in reset too. The release run of v1.1 and the
sign-off runs before it left the mutant as a survivor (control, default
draw), since every bench run passes on it and the command's own proof did
not end within its CPU limit.

Reason J. ``write_valid`` and ``write_bank`` are read only by the two terms
of ``readable`` (lines 195 and 196), and each term is ANDed with
``any_valid``. ``any_valid`` is reset by the same ``rst_n`` (line 224), so it
is zero in the cycle that follows every reset edge. At the first edge out of
reset both the RTL and the mutant load ``merge_write``, so from then on they
hold the same value. In every cycle in which the two registers can differ,
``any_valid`` is zero, both terms of ``readable`` are zero in both designs,
and the store reads, retires and writes the same beats in the same cycles.
The mutant is equivalent, whatever the length of the reset.

The formal check ``tb/formal/write_valid_reset.sby`` (``make formal``) proves
this on ``gre_reorder``. A module bound into it keeps a shadow of
``write_valid`` and ``write_bank`` that loads at every edge without reset,
forms both terms of ``readable`` from the shadow, and asserts them equal to the
design's in every cycle after the first reset edge. The slices and the
clock gate cells are cut (their outputs free in every cycle), which can only
add behaviours, so a proof holds for the real store too. A control copy, in
which ``any_valid`` loads its next value in reset instead of zero, must
fail. The results on commit ea83cf0's RTL are listed in the following table
(``make formal`` on an idle machine, SymbiYosys with smtbmc and Yices).

======================================  =======================================  ======
Task                                    Result                                   Time
======================================  =======================================  ======
``write_valid_reset`` on the RTL        PASS, basecase and induction (depth 4)   6 s
``write_valid_reset`` on the control    FAIL as expected, counterexample in the  5 s
                                        basecase at step 1
``grant_bound`` on the RTL (unchanged)  PASS                                     6 s
``grant_bound`` on its mutant           FAIL as expected                         14 s
======================================  =======================================  ======

The statement that ``readable`` is the only reader rests on the source:
``write_valid`` and ``write_bank`` appear in ``rtl/gre_reorder.sv`` only in
their declarations, their reset and load lines and the two terms of
``readable``. The formal check does not prove the whole store equal to the
mutated one; it proves the one signal through which the mutation can act.

2 DROP_COUNT and frames that a plane cannot take
------------------------------------------------

Bench r5 found that the interface left open whether frames that arrive while
a plane is stopped after a core reset are counted. The parser
(``gre_port_rx``) drops a frame whose first word finds no room in the
response FIFO, a FIFO that still owes the end of an earlier frame, or a
write side that is not up, and sets its one owed drop flag; the flag sends a
single drop marker when the FIFO next takes a word between frames, and the
core side counts the marker in DROP_COUNT. The interface (section 7.3) and
the specification (section 2.7) now state this behaviour: each spell in
which one or more frame starts were lost counts once, so the count is a
lower bound on the frames lost, and words that arrive while the port domain
is in reset are not counted. The bench's case (bench r5, section 1) keeps to
one lost start a plane and expects it counted, which the rule gives.

3 Not run
---------

- The mutant check of the sign-off command was not run again; it will still
  list mutant 93 as a survivor where its own proof does not end.
- The bench's three runs still take about 60 s against the command's aim of
  40 s.
