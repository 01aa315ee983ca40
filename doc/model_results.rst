Torpoint-GRE protocol models
============================

1 Models
--------

Two Murphi models check the read protocol of Torpoint-GRE at the smallest size
at which requests collide. They are checked with rumur, whose C output is
compiled with ``gcc -O2 -mcx16`` and run on four threads. ``make model`` builds
and runs both. ``make model-variants`` switches off, one at a time, each rule
that the models rely on, and passes only if every such variant fails with the
expected counterexample, so the rules are shown to be needed and the checks
to be live. The models run outside CI.

The message model (``model/gre_messages.m``) holds one plane, its tags and
generations, the two crossing FIFOs with their reset handshake, the receive
parser and the assembler, and a network that delays, reorders and drops
requests and responses. Rows of a command are dispatched to the plane in
index order and retired in index order. Firmware writes the LIFETIME register
at any time, and a core reset restores its reset value. Each read keeps the
lifetime in force at its allocation, and a time unit counts down the time left
to every read's deadline, in its tag, in the request FIFO, in the MAC and in
the network. A read times out on its own lifetime, and the network delivers
nothing for it after that. The quiet period counts only units in which the
core side of the plane runs. When the plane stops, the quiet period is raised
to one unit after the latest of three deadlines: the lifetime from the stop
(the largest value written while the plane is stopped), the end of a quiet
period that has not passed, and the deadline of every read that the stop
ends. A core reset sets it to the reset value plus one unit.

The pipeline model (``model/gre_pipeline.m``) is cycle by cycle. It holds two
partitions with the two merge latencies of the west chain, each with a hold
register, an output register and a row in flight, the arbiter with its
round-trip mask and its booking of SRAM write cycles, the OR merge through the
pair-boundary, chain-end and slice write registers, the bank schedule with
urgent stealing, the commit into the slot valid bits, the one-hot head and
retirement through a two-entry skid buffer. Every input (dispatch, beat
production, urgency, ``host_ready``) is chosen freely in every cycle.

2 Sizes
-------

The sizes of each model are listed in the following table.

==========================  =================================  =====================================
Item                        Message model                      Pipeline model
==========================  =================================  =====================================
Planes or partitions        1 plane                            2 partitions (merge latency 4 and 3)
Tags                        2, generation of 1 bit             one row in flight per partition
Rows                        3 a command, one slot each         1 or 2 slots, without limit
Reorder slots               2                                  4
Lifetime L                  1 or 3 time units, reset value 3   not modelled
Quiet period                latest deadline + 1, at most 4     not modelled
Request FIFO                2 requests                         not modelled
Response FIFO               2 words                            urgency is a free input
Network                     3 messages at once                 not modelled
Resets                      one of each domain, any time       not modelled
Host stream                 always ready                       ``host_ready`` free, skid of 2
==========================  =================================  =====================================

3 Properties
------------

The message model checks the following properties in every reachable state.
A message that the receiving state does not expect stops the check as an
error (a payload word or frame end with no header, a header inside a frame,
a second header for a matched tag).

* A row committed good holds the data of its own read, never that of another
  row or of a read from before a reset.
* A slot is committed at most once in each allocation, and only while pending.
* Rows retire in index order.
* Every outstanding tag owns a pending slot, each pending slot has one tag, and
  a matched tag is the one that the assembler is filling.
* From every state the command can still retire all its rows (liveness, which
  the network's drops and the timeouts must make possible).

The pipeline model checks these properties in every cycle.

* The merge inputs are one-hot at every merge register.
* The beat that reaches the slice write register is the beat that was
  granted for that cycle, and no granted beat is lost.
* A bank is written and read in one cycle never, and it is written in its read
  cycle only by an urgent beat.
* A beat is written only into a pending slot of its own partition's row.
* A commit comes after all the data of its row and sets only pending slots.
* The head is one-hot, and valid bits lie only on allocated slots.
* A waiting beat is eventually granted and a valid head slot eventually
  retires (liveness). A row whose beats are all granted then commits, since a
  granted beat reaches the store in a fixed number of cycles.

Deadlock is also checked in the sense of a state with no enabled rule.

4 Results
---------

The results of ``make model`` on four threads at commit bd8918b are listed
in the following table. Both models pass, and the whole run took 111 s.

==========================  ===========  ==============  =========  ========
Model                       States       Rules fired     Time       Result
==========================  ===========  ==============  =========  ========
``gre_messages``            1,352,027    9,167,201       34 s       pass
``gre_pipeline``            953,664      4,216,960       70 s       pass
==========================  ===========  ==============  =========  ========

The message model grew from 342,399 states (13 s) when LIFETIME became a
register. Each model spends a quarter to a third of its time exploring its
states and the rest proving the liveness properties. The times are those of a
machine shared with other jobs. With eight reorder slots the pipeline model
was still growing past 5.2 million states after 280 s, so it is checked with
four. Four slots still cover both banks, the wrap of the ring, two rows of two
slots in flight and a failed row between them.

The liveness properties were seen to fail once, by hand, with an arbiter that
never grants partition 1 (409,260 states, 145 s). They are not among the
variants below because of that run time.

The variants of ``make model-variants`` are listed in the following table.
Each is the model with one constant changed. At commit bd8918b every variant
gave its counterexample, and the run took 116 s. The slowest variant was
duplicate_response (7.6 million states, 54 s). The threads race for the first
counterexample, so these counts differ from run to run, and two earlier runs
of the same rules took 46 s and 110 s for duplicate_response. Section 7 gives
each trace as a testbench case.

======================  ==========================  ====================================  ==========================================
Variant                 Change                      Failure found                         Case
======================  ==========================  ====================================  ==========================================
quiet_zero              no quiet period             committed data from another read      ``quiet_after_core_reset``
quiet_lifetime          quiet period of L           committed data from another read      ``quiet_edge_response``
core_quiet_short        quiet after a core reset    committed data from another read      ``core_reset_programmed_lifetime``
                        shorter than L
quiet_restarts          a stop replaces an          committed data from another read      ``port_reset_in_core_quiet``
                        unfinished quiet period
                        with the present L
quiet_ends_early        a stop ignores the          committed data from another read      ``lifetime_lowered_port_reset``
                        deadlines of the reads
                        that it ends
timer_runs_on           timer runs after a match    frame goes on for a released tag      ``match_near_timeout``
lifetime_from_mac       network lifetime counted    committed data from another read      ``paused_mac_timeout``
                        from mac_tx, not from
                        allocation
parser_no_resync        parser not resynchronized   payload or frame end without header   ``core_reset_mid_frame``
                        by a core reset
duplicate_response      network answers a request   committed data from another read      ``duplicate_response``
                        twice
no_grant_mask           no round-trip mask          granted partition has a waiting beat  ``grant_round_trip``
no_arrival_booking      no booking of SRAM cycles   merge inputs not one-hot              ``mixed_latency_grants``
read_on_steal           read not skipped on steal   bank read and written in one cycle    ``steal_in_head_bank``
======================  ==========================  ====================================  ==========================================

The quiet period of a stop ends one unit after the latest of three deadlines
(Torpoint-GRE specification, section 3.5). quiet_restarts and
quiet_ends_early show that the end of an unfinished quiet period and the
deadlines of the ended reads are both needed. The first deadline, the lifetime
from the stop, is not needed in the model. With that term removed, and
writes while the plane is stopped ignored, the message model still passes
(1,478,502 states in 36 s, run by hand on the model of commit 706dd1d), and
so does the model with two resets of each domain (5,033,620 states, 135 s).
Every read from before a stop is covered by a core reset's quiet period or by
its own deadline.

5 What the models leave out
---------------------------

The message model has one plane, so the dispatcher's choice between planes
and a plane going down while others run are not covered. A row is one slot
and a frame is three words (header, one payload word, last word), so beat
packing and multi-beat commits are left to the pipeline model. The header
check is taken as perfect: a payload word read as a header always fails it,
and a damaged header never matches. The byte-count check of the matching rules
is not modelled, since its outcome is the same as a failed header check. The
path from ``mac_rx`` to the assembler is taken to take less than one time unit
(a frame and the response FIFO drain before a second tick), and the response
FIFO never overflows, since the rates of the specification keep it from doing
so. Only one reset of each domain happens in a run. With two port resets the
duplicate_response variant took 213 s, and its time varies fivefold from run
to run, so it could pass the five-minute limit. Run by hand at commit 706dd1d,
the model with two resets of each domain passes with 4,639,657 states in
123 s, and with two port resets alone with 2,751,247 states in 73 s. The
AHB-Lite domain, the key cache, the index fetch and the counters are not
modelled.

LIFETIME takes only two values and never one above its reset value, which the
integration notes forbid where a core reset can occur while a response to a
read allocated with a larger value can still arrive. A read is allocated on a
unit boundary. In the engine a read is allocated within a unit, so after a
stop that has lowered LIFETIME an ended read's deadline can be passed less
than L plus one unit after its allocation, though never less than L. A
response that is still in the response FIFO then finds its tag allocated
again with the next generation, which it does not match.

The pipeline model has two partitions, one of each merge latency. The second
partition with the same latency as partition 0, the east chain and the root
merge are left out, since the round robin grants one beat a cycle and the
booking is by SRAM cycle whatever the partition. The store has four slots and
rows of one or two slots, and each partition has one row in flight, so the
overlap of one row's commit with the next row's beats in the same partition is
not covered. Data is represented by the slot and the partition, the response
FIFO by the free urgency input, and the host stream fields by a count in the
skid buffer. Timeouts and failed frames appear only as commit-only beats and
direct commits.

6 Decisions taken for the models
--------------------------------

The models needed the following decisions, which neither the plan nor the
specification settles. Each is a proposal for the specification.

1. The lifetime L is counted from the tag's allocation to the response's
   header on ``mac_rx``, and includes the time the request waits in the
   request FIFO and in a paused MAC (``mac_tx_ready`` low). Counted from the
   request's departure on ``mac_tx``, a paused MAC lets the tag time out and
   be reused before the response can arrive, and only the generation guards
   the new read (case ``paused_mac_timeout``).
2. The quiet period after a reset handshake is L plus one unit of 1,024 core
   cycles. A response that reaches ``mac_rx`` just inside L is still in the
   response FIFO when a quiet period of exactly L ends, and the first read
   after ``stat_up`` rises can reuse its tag and generation after a core reset
   (case ``quiet_edge_response``).
3. After a core reset the quiet period must use the lifetime in force before
   the reset. The interface gives the LIFETIME reset value for it, which is
   shorter whenever firmware has raised L (case
   ``core_reset_programmed_lifetime``). Keeping the LIFETIME value through a
   core reset, or resetting it only with ``hresetn``, removes the hazard.
4. When the port side of a plane sees a core reset while the parser is inside
   a frame, the parser drops to that frame's last word. The frame-start rule of
   the interface (section 3.5) names only the plane's own reset.
5. A port reset cuts the transmit frame with the MAC. The cut request may or
   may not have reached the network, and both are checked.
6. The core side, when it sees a port reset, completes every outstanding read
   of the plane with the error flag and clears the assembler in the same step.
7. A matched frame that ends before any payload completes its row with the
   error flag (wrong length).
8. A timeout is taken at once when the timer reaches L. A header match in the
   same cycle wins (the interface, section 7.3), and the model explores both
   orders when the two fall in one time unit.
9. The arbiter chooses in cycle c from ``beat_req`` seen in c, and
   ``beat_grant`` is a register, high in c+1. The output register loads at the
   end of c+1, so a beat reaches the SRAM in cycle c+5 (partitions 0, 1, 6, 7)
   or c+4 (partitions 2 to 5). The round-trip mask covers cycle c+1 only, since
   ``beat_req`` shows the next beat from c+2.
10. The hold register can take the next beat at the edge at which its beat
    moves to the output register.
11. The arbiter books the SRAM cycle of each grant in a five-entry shift
    register and grants no beat whose cycle is booked. Write-cycle grants come
    first, and a stolen grant is made only when no write-cycle grant is
    possible, from a round-robin pointer of its own.
12. A commit-only beat is granted like a data beat of its slot's bank, so it
    occupies one SRAM cycle of the merge.
13. The valid bits of a row are set at the edge that writes its last beat, and
    retirement can read the slot from the next cycle.
14. Retirement reads only while the skid buffer has room for the read in
    flight as well as the beats it holds.

7 Cases for the testbench
-------------------------

Each counterexample of section 4 is a testbench case. The case names, the
trace in words and the expected outcome follow. Tag and generation numbers
assume that the free list hands out the lowest free tag and that the first
allocation of a tag after reset uses generation 1.

7.1 quiet_after_core_reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Plane 0 is up. Row A is dispatched on plane 0 with tag 1, generation 1.
2. ``core_rst_n`` is asserted while A's request waits on ``mac0_tx`` with
   ``mac0_tx_ready`` low. The MAC then takes the frame.
3. The handshake completes. The network answers A within L of its
   allocation, after the handshake.
4. A new command's first row B gets tag 1, generation 1 again, since the
   core reset restarted the tags and generations.

Expected: ``stat_up`` of plane 0 stays low for the quiet period, B is not
dispatched before it ends, A's response is dropped and counted, and B
completes from its own response. Without the quiet period B retires with A's
data.

7.2 quiet_edge_response
~~~~~~~~~~~~~~~~~~~~~~~

1. LIFETIME is 1 unit. Row A is dispatched on plane 0 with tag 0.
2. ``core_rst_n`` is asserted while A's request is still in the request FIFO
   or on ``mac0_tx``. The port side sends the frame and then acknowledges.
3. The network returns A's response so that its header reaches ``mac0_rx`` in
   the last port cycles before L has passed since the handshake completed.
4. The first row after ``stat_up`` rises gets tag 0 and the same generation.

Expected: A's response is dropped and counted, and the new row completes from
its own response. The case is run with the header placed in each of the last
sixteen port cycles before the end of L, since that is where the response
FIFO latency matters.

7.3 core_reset_programmed_lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. LIFETIME is written to 40 units, above its reset value of 12.
2. Row A is dispatched on plane 0 and ``core_rst_n`` is asserted at once.
3. The network answers A 30 units after its allocation, which is within the
   programmed L but after a quiet period of 12 units.
4. A new command's first row gets A's tag and generation on plane 0.

Expected: no row retires with A's data. With the quiet period taken from the
LIFETIME reset value, the new row retires good with A's data.

7.4 match_near_timeout
~~~~~~~~~~~~~~~~~~~~~~

1. Row A is dispatched on plane 0 with LIFETIME at 1 unit.
2. A's response header reaches the assembler in the last core cycles before
   A's timer reaches L, and the frame's payload and last word follow after L.
   The case also puts the match in the very cycle of the timeout.

Expected: the header match stops the timer, no timeout is counted, A
completes once from its frame, and the tag is freed once. If the timer ran on
after the match, the timeout would commit A with the error flag and free the
tag while the assembler is still writing A's beats.

7.5 paused_mac_timeout
~~~~~~~~~~~~~~~~~~~~~~

1. LIFETIME is 1 unit. Row A is dispatched on plane 0 with tag 0, and
   ``mac0_tx_ready`` is held low for longer than L.
2. A times out with the error flag, tag 0 is freed and row B gets tag 0 with
   the next generation, behind A in the request FIFO.
3. ``mac0_tx_ready`` rises and A's request leaves.
4. The network answers A late, within L of its departure but after B has
   timed out and row C has taken tag 0.

Expected: A and B retire with the error flag, and C retires with its own data
or with the error flag, never with A's data. In the model, with a one-bit
generation, C has A's generation and retires good with A's data once the
lifetime is counted from the departure. The engine's 4-bit generation needs
sixteen allocations of the tag in that window, so the case is run with a
pause of several L and the plane otherwise loaded, and the specification
states which lifetime firmware must program (section 6, item 1).

7.6 core_reset_mid_frame
~~~~~~~~~~~~~~~~~~~~~~~~

1. Row A is outstanding on plane 0.
2. A's response frame starts on ``mac0_rx``, and its header enters the
   response FIFO.
3. ``core_rst_n`` is asserted before the payload words. The handshake
   completes while the frame is still arriving.

Expected: the rest of the frame is dropped up to its last word, nothing
reaches the assembler without a header, and the next frame is parsed
normally.

7.7 duplicate_response
~~~~~~~~~~~~~~~~~~~~~~

1. Row A is dispatched on plane 0 with tag 0. The network answers it twice.
2. The first response completes A. Tag 0 is reused by rows B and C, B timing
   out, so that C has A's generation in the model's one-bit generation.
3. The second response of A arrives within L of A's allocation.

Expected: the second response is dropped. The engine needs sixteen
allocations of tag 0 for C to share A's generation, and at line rate a tag is
reused about every 0.5 us, so sixteen reuses fit inside the 10.49 us of the
LIFETIME reset value. The case is run with the duplicate delayed by the
sixteen reuses, and the specification must either bound when a network may
duplicate a response or state that such a duplicate can complete another row.

7.8 grant_round_trip
~~~~~~~~~~~~~~~~~~~~

1. Partition 0 raises ``beat_req`` for the first beat of a two-slot row.
2. The arbiter grants it in cycle c. ``beat_req`` is still high in c+1,
   since the partition sees ``beat_grant`` only then.
3. Without the mask the arbiter grants the same request again in c+1, when
   the hold register has just emptied (or holds the next beat).

Expected: every beat is written once, into its own slot, and no all-zero beat
is written. The case is run with every partition requesting in every cycle.

7.9 mixed_latency_grants
~~~~~~~~~~~~~~~~~~~~~~~~

1. Partition 0 (latency 4) holds a beat for slot 0 and partition 2 (latency 3)
   a beat for slot 2, both in bank 0.
2. Partition 0 is granted in cycle c for the write cycle c+5, and partition 2
   in cycle c+1, whose write cycle is also c+5.
3. Both beats meet at the chain-end register in cycle c+3.

Expected: the arbiter never grants the second beat, since its SRAM cycle is
booked, and both beats are written intact. The case is run with one
partition of each latency requesting the same bank in every cycle.

7.10 steal_in_head_bank
~~~~~~~~~~~~~~~~~~~~~~~

1. The head slot 0 (bank 0) becomes valid by its row's commit.
2. Partition 0 holds an urgent beat for slot 2, also bank 0, and it is granted
   for bank 0's read cycle, which is the cycle in which the head would be read.

Expected: the store writes slot 2 in that cycle, the retirement read of slot 0
moves to bank 0's next read cycle (two cycles later), and the host stream
carries slot 0 intact. The case is run with ``beat_urgent`` held high on every
partition while the head row's commit lands.

7.11 port_reset_in_core_quiet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. LIFETIME is at its reset value of 12 units. Row A is dispatched on plane
   0 with tag 0, generation 1.
2. ``core_rst_n`` is asserted while A's request waits on ``mac0_tx``. The
   MAC then takes the frame. Firmware writes LIFETIME to 1 unit after the
   core reset.
3. The handshake completes, and ``port_rst_n_0`` is asserted at once, with
   no read outstanding.
4. The network answers A within 12 units of its allocation, but after 2
   units of the port reset's quiet period have passed.
5. The first row after ``stat_up`` rises gets tag 0, generation 1.

Expected: plane 0 stays down until the core reset's quiet period of 13 units
has passed, A's response is dropped and counted, and the new row completes
from its own response. If the port reset restarts the quiet period at the
present L plus one unit, the new row retires good with A's data.

7.12 lifetime_lowered_port_reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. LIFETIME is at its reset value of 12 units. Row A is dispatched on plane
   0 with tag 0 and generation g, and its request leaves on ``mac0_tx``.
2. Firmware writes LIFETIME to 1 unit. ``port_rst_n_0`` is then asserted,
   and A completes with the error flag.
3. After 2 units of quiet period, rows of one read each are dispatched on
   plane 0, each ending by its own response or a timeout, until tag 0 holds
   generation g again (16 allocations, two in the model).
4. The network answers A within 12 units of its allocation.

Expected: plane 0 stays down until A is past its own lifetime of 12 units and
one unit more, so A's response is dropped before tag 0 comes round. If the
stop ignores the deadlines of the reads that it ends, the row that holds tag
0 and generation g retires good with A's data.

8 Reference model
-----------------

``model/gre_reference.py`` gives the expected host stream of a list of
commands from the interface alone. Its inputs are the commands, the index
vectors in host memory, the key-cache fills before the first command, the
firmware's answer to each miss (a fill, or else a reject), fills and
invalidates before given rows, the LIFETIME register and the network's
behaviour for each row (delay from tag allocation to the header match, a
damaged header or byte count, the frame's ending, duplicate responses, a port
reset). It gives one entry per host beat in index order, with the source
address of the beat's data, ``host_last``, ``host_bytes``, ``host_end``,
``host_error``, ``host_tag`` and the cause of a failed row, and the expected
TIMEOUT_COUNT, ERROR_COUNT and DROP_COUNT. The key cache is modelled way by
way, so a fill that evicts a running command's key is seen as a miss.
``python3 model/gre_reference.py CASE.json`` prints the stream of a case file,
and ``make -C model reference`` runs its tests with pytest.

The interface leaves one point open that the reference had to settle. A
command with an illegal row size gives each row the slot count of the
two-bit slot field, ``((bytes - 1) >> 7) mod 4`` plus one, so a 144-byte row
gives two error beats and a 600-byte row one. The interface should state the
number of beats of such a row.
