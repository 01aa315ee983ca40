Torpoint-GRE specification
==========================

1 Design
--------

Torpoint-GRE is the remote gather read engine of one 800 Gb/s NIC port. A
gather command names an index vector in host memory, a remote key and a row
size. The engine fetches the indices over DMA, translates each index through a
two-way remote-key cache, checks it against the key's region and reads one row
per index from the network, spread over eight network planes of 100 Gb/s each.
Each plane has a port partition, which sends the read requests on the plane's
MAC transmit stream, matches the responses from its receive stream to
outstanding-read tags, moves the payload into the core clock and assembles
1,024-bit beats. The top writes the beats into a 64 KB reorder store and
retires the rows in index order onto a 1,024-bit host stream, one 128-byte
beat per core cycle.

What is seen at the ports and registers is specified in the document
Torpoint-GRE interface, and is not repeated here. This document gives the
structure behind it, the sizes and margins with their derivation, and the
physical plan.

The design is built as two levels, listed in the following table. The level
names are also the names of the sign-off configurations.

============  ======================  ================================================================
Level         Instances               Contents
============  ======================  ================================================================
gre_port      u_port0 to u_port7      one network plane: request builder, receive parser, two
                                      crossing FIFOs, tags and timers, beat assembler
torpoint_gre  (top)                   register block, command queue, index fetch, key cache,
                                      translation, dispatch, merge, reorder store, all 21 SRAMs
============  ======================  ================================================================

The partition is hardened once and placed eight times, with ``u_portN`` serving
plane N.

2 Operation
-----------

2.1 Commands and indices
~~~~~~~~~~~~~~~~~~~~~~~~

The command queue (``gre_cmd``) holds four commands and accepts them while
CONTROL.enable is 1. The command port is registered at the pins, and the queue
is written from that copy in the next cycle, so ``cmd_valid`` reaches a single
flop. ``cmd_ready`` is a register that does not see the cycle's ``cmd_valid``.
It therefore reserves a queue entry for every cycle in which it is high, and the
queue and the port register together never hold more than four commands.

The index fetch unit (``gre_index_fetch``) takes a command from the queue one
cycle after it sees it, reads the command's index vector in 32-byte blocks of
eight indices and keeps up to 64 DMA requests outstanding. The two 256x32
index SRAMs form one ring of 512 entries, interleaved by index bit 0. A block
is requested as soon as eight entries are free, counting the entries of blocks
already requested, so the ring refills continuously and never waits for half
of it to drain.

A DMA return is registered at the pins and moves on into a block buffer, from
which its eight indices are written into the ring. ``dma_rsp_ready`` is a
register too. It stays high for a second cycle only while the block buffer
will be free, so at most two returns are taken back to back, and the second
then waits in the port register while the first is written. Every index SRAM
pin is driven from a register beside its macro, so a read returns its index
two cycles after it is issued. A four-entry output buffer keeps one index a
cycle flowing past that latency.

2.2 Key cache and translation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key cache (``gre_key_cache``) has 256 sets of two ways, indexed by key bits
7:0. Its tag SRAM holds both ways' 24-bit tags in one word, and one descriptor
SRAM per way holds the 40-bit base (address bits 51:12) and the 24-bit length
in pages. Valid and least-recently-used bits are flops, cleared by
``core_rst_n``, so no lookup depends on SRAM contents after power-up or scan.

A command's key is looked up before its first row. A command of an illegal row
size makes no lookup, because translation fails its rows at once, so it never
stalls on a miss and leaves the LRU bits unchanged. Every fill or invalidate
starts a new key-cache epoch, and translation then looks up the active
command's key again before its next row. A running command therefore stops
using a descriptor at the first row after firmware has replaced or removed it.
A miss stalls translation, sets STATUS.miss and holds the key in MISS_KEY
until a fill of that key or a reject (KEY_COMMAND). An accepted lookup, fill or
invalidate first lands in a register beside the SRAMs, which drives their pins
and the set-state multiplexer, and is answered three cycles after it was
accepted.

The translation unit (``gre_translate``) computes the remote address
``base + i x row_bytes``. Legal row sizes are multiples of 64 bytes, so the
product is the index times a 4-bit factor (2 to 8), shifted by six bits. The
unit keeps copies of the command and its descriptor beside the datapath and
has four stages: the index register, two partial sums, their sum with the
row's end, and the address and bounds check, which writes a four-entry row
FIFO. An index is taken only while it has a place in that FIFO, so no stage
ever stalls. A row is out of bounds when ``(i + 1) x row_bytes`` exceeds the
region's length in bytes. A row that fails translation (out of bounds,
rejected key or illegal row size) issues no read.

The dispatcher sits in the centre column, about 200 um from the translator,
so every wire between the two units runs from a register to a register
(design review R46). A row leaves the FIFO into the translator's output
registers and is written from there straight into one of the four entries
of the dispatcher's intake, which the translator names. The translator holds
one credit for each intake entry and sends a row only against a credit. Each
row that the dispatcher takes returns its credit on a release flag, which is
registered at both ends. The dispatcher can take a row six cycles after its
index was taken, and a credit comes back five cycles after its row was sent
at the earliest, so the credits, like the places in the row FIFO, allow four
rows in five cycles.

STATUS.sync lets firmware wait for reads issued with an old descriptor. At each
epoch change the dispatcher takes the number of slots allocated and not yet
retired, and STATUS.sync reads 1 once retirement has released that many. The
translator's notice of the change passes as many registers as a row, so the
count includes every row translated before it.

2.3 Dispatch
~~~~~~~~~~~~

The dispatcher (``gre_dispatch``) allocates each row ``n = ceil(bytes / 128)``
consecutive slots (1 to 4) of the 512-slot reorder ring in index order, and
stalls while fewer than ``n`` slots are free. It sends the read to one plane,
chosen round-robin among the planes that are up, enabled in CONTROL and whose
plane link has room. A row that failed translation takes its slots as well,
and the dispatcher commits it at once, with the error flag and without data. A
row of an illegal size takes ``ceil(bytes / 128)`` slots, four for any size
above 512 bytes and one for a size of zero, so a 144-byte row gives two error
beats and a 600-byte row four.

Each plane N has a plane link (``gre_plane_link``, ``u_linkN``), placed beside
partition N's south edge, between the dispatcher and ``u_portN``. The link
holds two request registers. The arrival register loads the request from the
dispatcher's wires with no logic in front of it, and the output register
drives ``req_``. A request moves on to the output register as soon as that is
free, and waits in the arrival register while the partition holds the output.
The link also keeps a registered copy of LIFETIME for ``req_lifetime``, and
registered copies of ``stat_up``, ``stat_timeout`` and ``stat_drop``. Its room
flag is a register that is high while the arrival register will be empty.
Every wire between a partition and the west region therefore starts and ends
at a flop.

The plane choice reads only registers: the links' room flags, the planes-up
copies and the plane enable mask, all registered again in the dispatcher. The
plane enable mask and LIFETIME are copied once in the dispatcher, in the
centre column, on their way from the register block, so that neither crosses
the die in one cycle (design review R46). A row is taken only when some plane
is open, and its request reaches that plane's arrival register in the next
cycle, so no request waits in the dispatcher. The request fields leave from
one register set per half of the row (``g_half[0]`` for links 0 to 3,
``g_half[1]`` for links 4 to 7), loaded only for a request into its half,
with a one-hot send to the chosen link. A link's room falls in the cycle after
a send reaches it and is seen two cycles late, so a plane is passed over in
the three cycles after a send to it, and it receives at most one request in
four cycles. A plane needs one every 13.5 core cycles at 128-byte rows
(section 6.6), and eight planes still let the dispatcher take a row every
cycle.

A request handed to plane N's link stays there until ``u_portN`` takes it. This
holds also while the plane is down, in port reset or masked in CONTROL, and the
request is taken once the plane is up again. Rows retire in index order, so a
plane that stays down holds retirement behind the one or two rows in its link.
A core reset empties the links.

The latencies between the dispatcher and the partitions are listed in the
following table.

===============================================  ================================
Path                                             Latency
===============================================  ================================
row taken to ``req_valid`` at the partition      3 cycles
link's room to the plane choice                  2 cycles
``stat_up`` to the plane choice                  2 registers
``stat_up`` to STATUS bits 15:8                  3 registers, then the read
``stat_timeout``, ``stat_drop`` to the counters  5 edges
CONTROL plane enable mask to the plane choice    2 registers
LIFETIME to ``req_lifetime``                     2 registers
===============================================  ================================

Command data (tag, row size, end of command) is not kept per slot. A FIFO of
16 commands in flight is pushed at each command's first row and popped when
its last row retires, and dispatch stalls while it is full. Each slot holds
only a valid and an error bit.

2.4 Reads on a plane
~~~~~~~~~~~~~~~~~~~~

The tag unit (``gre_port_tags``) accepts a request on ``req_`` only while the
plane is up, a tag is free and the request FIFO has room. It allocates one of
48 tags (``TAGS``), advances that tag's 4-bit generation, records the first
slot, the slot count, the byte count and the generation, and starts the tag's
timer. The request crosses into ``port_clk`` through a four-entry FIFO, and
``gre_port_tx`` sends it as a two-word frame on ``mac_tx``.

The receive parser (``gre_port_rx``) checks the opcode and the header check
word of each frame's first word and drops a frame that fails either. It pushes
the header, the payload words and the frame's end status (first, last and
error flags) into the 16-word response FIFO. In the core domain the assembler
(``gre_port_asm``) matches tag, generation and byte count, in the order of
Torpoint-GRE interface, section 7.3. A match stops the tag's timer.
From then on the assembler always ends the frame itself: it packs eight words
into each beat, fills the bytes past the row's byte count with zeros, and
sends the row's last beat with the commit. The commit is good when the frame
ends on its last word at the right length without ``mac_rx_error``, and an
error otherwise (error flag, wrong length, or a gap in ``mac_rx_valid``). A
matched frame that ends before any payload is a wrong length.

A tag whose header has not matched within the response lifetime L of its
allocation times out. L is counted from the allocation to the header's arrival
on ``mac_rx``, and so includes the time that the request waits in the request
FIFO and in a paused MAC (``mac_tx_ready`` low). A sweep tests one tag a core
cycle in turn, in three stages (read, deadline test, decision), and takes a
timeout when the tag's deadline has passed and no commit-only beat of an
earlier timeout waits for the hold register. Tags that fall due together
therefore time out one after another (bound in Torpoint-GRE interface,
section 7.3). Its row is committed with the error flag by
a commit-only beat (``beat_write`` low) on the same path as data beats, the tag
is freed at once and ``stat_timeout`` pulses. When a header match and the tag's
timeout fall in one core cycle, the match wins.

2.5 Beat write path
~~~~~~~~~~~~~~~~~~~

A partition holds a complete beat in its hold register and raises ``beat_req``
with ``beat_bank`` (slot bit 0) and ``beat_urgent`` (response FIFO at 8 or more
of its 16 words). The arbiter in ``gre_merge`` chooses at most one beat a core
cycle and keeps its choices in a grant pipeline of four stages. Each
partition's ``beat_grant`` leaves a register of its own, loaded from the
pipeline stage before it, so the flop that drives a partition's pin has no
other load and the choice logic never drives a wire across the band. In the
cycle after ``beat_grant``, the partition loads its output register from the
hold register, and the output register reads zero in every other cycle. A
granted partition is masked until its request shows the next beat, so that its
request, still high in those cycles, is not granted twice.

The merge is built as two chains running toward the centre of the row, west
(partitions 0 to 3) and east (partitions 7 to 4), so that a cut through the row
crosses one beat bus. Each partition's bus joins its chain in an OR of its own
right under the partition (partition 0 in that of partition 1, and 7 in that of
6), and the join outputs are kept as nets through synthesis, because one OR of
three buses would pull two of them to one place. Chain registers sit under the
pair boundaries 1/2 and 5/6 and at each chain's end beside the root, and the
root feeds the two bank write registers of each reorder slice. A chain register takes its beat and, one
cycle later, the zero that its inputs then carry, so it reads zero whenever it
holds no beat. The chain-end registers and the root are therefore a plain OR
with no mask. Each 128-bit group and the field group of a chain register has
its own clock gate, with its own copy of the clear flag beside it. The clear
flag is set in reset, so from the second reset edge on the chain registers
load at every edge. A beat
granted just before a core reset can still enter a chain register at a reset
edge, because the chain loads come from the grant pipeline as it stood before
the reset. Every chain register takes its field group as zero while the reset
is asserted, so such a beat's words can move on but never write or commit a
slot. The mid registers' load flags are set in reset, so that each chain-end
register loads once after reset and flushes the words even after a reset of
two edges. The latency
of each partition is listed in the following table, counted in core edges from
the partition's output register to the SRAM.

=======================  ======================================  ===========
Partitions               Registers after the output register     SRAM edge
=======================  ======================================  ===========
0, 1, 6, 7               pair boundary, chain end, slice         4
2, 3, 4, 5               chain end, slice                        3
=======================  ======================================  ===========

Both latencies are within the five core cycles that the design allows. The
arbiter chooses in cycle c from the ``beat_req`` that it sees in c, and grants
partitions 2 to 5 one cycle later than the outer ones, so that every beat
chosen in c is written in cycle c+6, whatever its partition. The steps of one
grant are listed in the following table, as the cycle in which each register
holds the beat.

===========================================  ==============  ==============
Step                                         Partitions      Partitions
                                             0, 1, 6, 7      2 to 5
===========================================  ==============  ==============
choice, from ``beat_req`` seen in the cycle  c               c
``beat_grant`` high                          c+2             c+3
output register, ``beat_`` bus               c+3             c+4
pair-boundary register                       c+4             (none)
chain-end register, root                     c+5             c+5
bank write register, SRAM write              c+6             c+6
partition masked                             c+1 to c+2      c+1 to c+3
``beat_req`` shows the next beat             c+3             c+4
===========================================  ==============  ==============

The hold register takes the next beat at the edge at which its beat moves to
the output register, and ``beat_req`` shows it from the next cycle, which is
where the mask ends. Each cycle's choice owns the SRAM cycle six cycles later,
so two beats never meet in the merge and no SRAM cycle needs booking. The
arbiter chooses for the bank that is written in c+6. A commit-only beat is
granted like a data beat of its slot's bank and takes one SRAM cycle. The
protocol model books the SRAM cycle of each grant instead (section 11). Its
rule, that no grant is made for a booked cycle, holds in the design because
each choice is the only one for its cycle.

Each reorder bank alternates between write and retirement read. Bank 0 is
written on odd core cycles and read on even ones, and bank 1 the other way
round, counted at the reorder store. A beat is normally granted for a write
cycle of its own bank, round-robin among the partitions whose beats target that
bank. A beat marked urgent may also be granted for a read cycle of its bank,
but only when no write-cycle grant is possible in that cycle. The store
then writes instead of reading, and the retirement read moves to the bank's
next read cycle. Stolen grants
follow a round-robin order of their own, so they never delay a write-cycle
grant.

2.6 Commit and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~

A commit marks the row's slots ``beat_slot - beat_count`` to ``beat_slot``
(modulo 512) valid, with the row's error flag. It rides on the row's last beat,
so the slots of a row become valid together and a frame that fails late is
never retired as good data. The valid bits are set at the edge that writes the
last beat, and retirement can read the slot from the next cycle.

The reorder unit (``gre_reorder``) keeps the head pointer one-hot over the 512
valid bits, so the head slot's valid test is an AND-OR reduction and closes,
with the head advance, in one core cycle. Retirement reads a slot in its bank's
read cycle. Successive slots alternate between the banks, so a stream of valid
slots leaves at one beat per cycle. After a stall the head waits at most one
cycle to come back into phase. A stolen read cycle in the head's bank delays
retirement by two cycles, the lost read and the return into phase. A slot
returns to the dispatcher when its beat has been read.

Each reorder slice holds one 128-bit slice of both banks. Each bank of the
slice has its own write register (valid, address and data) behind its own
clock gate, loaded only for beats of its bank, so every macro pin is driven
from flops beside its macro and no bank select steers the pins of both macros.
A bank write register loads from the root, and its macro takes the
beat at the next edge.

The host stream leaves from an output register with two skid entries behind
it, and retirement reads only while they have room for the read in flight as
well as the beats that they hold. ``host_tag``, ``host_bytes`` and ``host_end``
come from the command FIFO. Every ``host_`` output leaves a register that
drives only its pin. The kit's flops have only an inverted output, so these
registers hold the complement, and the QN pin drives the host pin with no gate
between. ``host_valid`` alone passes one AND with the reset of its pin
synchronizer (section 3.3), so that it falls as soon as ``core_rst_n`` is
asserted. The error count takes its own copy of the fields.

``host_ready`` is not registered, so that a beat waiting behind an accepted
one is on the pins in the next cycle, since the valid/ready rule of the host
stream allows no ready latency. The stream can still pause: after
``host_ready`` has been low, one cycle without a beat can follow once the
output register and its skid entries have emptied. The output register is gated in groups of 32 bits, 32
clock gates for the data and one for the fields, so that each gated clock stays
short at its pins. ``host_ready`` meets one AND-OR in front of each of these
gates, whose other inputs come from registers, and reaches the output control
(output full flag and skid pointers) through a few gates more.

2.7 Failed rows
~~~~~~~~~~~~~~~

Every row is retired, and a failed row carries ``host_error`` on each of its
beats. The causes of a failed row are listed in the following table.

==================================================  ===================  =================================
Cause                                               Committed by         Counted in
==================================================  ===================  =================================
index out of bounds, key rejected, illegal size     dispatcher           ERROR_COUNT
read timed out                                      commit-only beat     TIMEOUT_COUNT, ERROR_COUNT
frame ended with error, wrong length or a gap       assembler            ERROR_COUNT
outstanding read when ``port_rst_n_N`` is asserted  commit-only beat     ERROR_COUNT
==================================================  ===================  =================================

ERROR_COUNT counts a failed row when it retires, which is when the host takes
its last beat. DROP_COUNT counts the response frames
that the matching rules drop, and once for each spell the frame starts that a
plane could not take while its response FIFO was full or while it was stopped
after a core reset or a port reset (Torpoint-GRE interface, section 7.3).

3 Clocks, resets and modes
--------------------------

3.1 Clocks
~~~~~~~~~~

The clocks are listed in the following table, with the setup and hold
uncertainty of each. Every clock is asynchronous to every other in the
functional mode, the port clocks included.

===============  ============  ============  ==========  =================  =================
Clock (SDC)      Source        Frequency     Period      Level              Setup / hold
===============  ============  ============  ==========  =================  =================
core_clk         NIC core PLL  1171.875 MHz  853.333 ps  both               25 / 10 ps
port_clk_0 .. 7  plane's MAC   781.25 MHz    1280 ps     top                40 / 10 ps
port_clk         plane's MAC   781.25 MHz    1280 ps     partition          40 / 10 ps
hclk             fabric        400 MHz       2500 ps     top                75 / 10 ps
scan_clk         tester        100 MHz       10 ns       both, shift only   100 / 10 ps
===============  ============  ============  ==========  =================  =================

The core clock is 1.5 times the plane rate, so that retirement (1,200 Gb/s)
outruns the 800 Gb/s that the eight planes bring in. One core cycle is two
thirds of a port cycle, and a plane delivers one 1,024-bit beat every 12 core
cycles.

3.2 Modes
~~~~~~~~~

The design has two modes, ``func`` and ``shift``. In ``shift`` the tester
drives ``scan_clk`` on every clock port, ``scan_en`` and ``scan_mode`` are 1,
and only shift paths are timed. At the top, the shift constraints declare
that clock once for each clock port, with one waveform and no clock groups:
``scan_clk`` on ``core_clk``, ``scan_clk_hclk`` on ``hclk`` and
``scan_clk_port_N`` on ``port_clk_N``. Each port's budget then counts from
the tree of its own domain, as in ``func``; under one name, the ``hclk``
and MAC ports counted from the mean arrival of the ``core_clk`` tree, which
reaches its registers up to 180 ps later than the ``hclk`` tree at the fast
corner, and 1,057 outputs missed hold in shift (run r23). ``scan_mode`` holds every domain out of reset.
No scan chain crosses a clock domain, so no lockup latch is needed. Clock gates
are the kit's ICG behind ``gre_clock_gate``, with ``scan_en`` on the test
enable. The chains are stitched by location after global placement, each
snaking through a slab of its clock's flops, so a hop is short and no chain
ends on a synchronizer's first stage. At the top they are stitched on the
final global placement: stitched on the first one (without pins), their hops
reached across the die once the cells moved.

3.3 Reset structure
~~~~~~~~~~~~~~~~~~~

Each domain has its own active-low reset: ``core_rst_n``, ``hresetn`` and
``port_rst_n_0`` to ``port_rst_n_7`` (``port_rst_n`` in the partition). The raw
reset reaches only reset synchronizers (``gre_reset_sync``), which assert at
once. Every other register resets synchronously from a synchronized reset,
because the kit's scan flops have no asynchronous reset. A clock gate must pass
the clock while its domain is in reset, so that the registers behind it see the
reset. SRAM contents are not reset, and nothing reads them before writing them.

The core reset is synchronized in each region of the die, so that no
synchronized reset has to cross the die within one cycle. The synchronizers
are listed in the following table.

========================  ==========  =================================================
Synchronizer              Clock       Registers that it resets
========================  ==========  =================================================
u_front_reset             core_clk    register block's core side, command queue, index
                                      fetch, key cache, translation
u_dispatch_reset          core_clk    dispatcher
u_merge_reset             core_clk    merge, plane links
u_reorder_reset           core_clk    reorder store and host stream
u_west_pins_reset         core_clk    ``cmd_ready``, ``dma_req_valid``, ``dma_rsp_ready``
u_host_pins_reset         core_clk    ``host_valid``
u_core_reset_sync         core_clk    core side of each partition
u_port_reset_sync         port_clk    port side of each partition
u_hclk_reset              hclk        register block's AHB-Lite side
========================  ==========  =================================================

The two pin synchronizers sit beside their pins. Each of the four handshake
outputs that they serve leaves a register of its unit and passes one AND with
the synchronized reset, so it falls as soon as ``core_rst_n`` is asserted,
ahead of the first clock edge, and the gate in front of the pin is never driven
from a far synchronizer.

A synchronizer releases at the second rising edge of its clock after the raw
reset rises, or at the third when the rise falls within the setup window of the
first edge. The registers behind it leave reset at the next edge, so a domain
takes transfers from the third edge after its raw reset rises (the fourth in
the setup-window case). The synchronizers of the core domain can resolve that
window differently, so its regions can leave reset one cycle apart. This is
harmless, because no command is accepted before CONTROL.enable is written and
no read is issued before the planes come up.

A beat granted just before a core reset can still be on its partition's bus
at the first reset edge, and a chain register can take it there, because the
chain loads come from the grant pipeline as it stood before the reset. Every
chain register takes the field group as zero while the reset is asserted, so
only the beat's words move on, and the chain-end registers flush them in the
first cycles after reset (section 2.5). Without the write and commit fields
no slot is written or committed, so the beat is lost without effect. The
merge's own checks therefore hold only out of reset.

Each crossing FIFO of a partition (requests to ``port_clk``, responses to
``core_clk``) is reset from either side through a four-phase handshake. The
handshake's request flop is set by the side's reset and cleared only when the
other side has acknowledged, so it runs to its end whatever the length of the
reset. The other side clears its pointer and stops while it sees the request.
The side that started clears its own pointer only after that, so a Gray pointer
never jumps while the other side samples it. Neither side runs until both
handshakes have ended. The port side acknowledges a core reset only after
``gre_port_tx`` has finished the frame it is sending, because a valid/ready
frame may not be withdrawn. Without a held frame, the handshake takes about
six port cycles and seven core cycles (14 ns).

The effect of each reset applied alone is given in Torpoint-GRE interface,
section 10. Words that reach ``mac_rx`` while the port domain is in reset are
dropped, and are not counted, since the counters belong to the core domain.
When the port side sees a core reset while the parser is inside a frame, the
parser drops the rest of that frame up to its last word. When the core side
sees a port reset, it completes every outstanding read of the plane with the
error flag and clears the assembler. A port reset cuts the transmit frame, and
the MAC is reset with it.

3.4 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset is listed in the following table. Each reset
must be held for four cycles of its own clock while that clock runs, and the
other clocks must run until the handshakes have ended.

=================  ==============  ==================  ==============================================
Reset              Clock           Minimum (4 cycles)  Handshakes that it starts
=================  ==============  ==================  ==============================================
core_rst_n         core_clk        3.41 ns             both FIFO handshakes of all eight planes
port_rst_n_N       port_clk_N      5.12 ns             both FIFO handshakes of plane N
hresetn            hclk            10 ns               the register block's handshake to ``core_clk``
=================  ==============  ==================  ==============================================

Any length is safe, and four cycles is the length that the design is tested at.
A pulse that meets the flops' minimum reset pulse width clears the
synchronizer, which then holds the domain in reset for two more edges, so every
synchronous register sees at least one edge with its reset asserted. The
pipelines behind a reset hold no state that needs flushing once reset has
ended, since every register is cleared in reset or, in the merge chains,
takes no write or commit fields in reset and loads once in the first cycle
after it (section 2.5). The LIFETIME copies, which feed the quiet period, are
reset with their source (section 3.5). Each handshake across a clock boundary is
carried by a flag that the reset sets and only the other domain's answer
clears, so a handshake started by a short reset still finishes. The four-cycle
minimum therefore covers the synchronizer's two edges with two to spare, and
adds no condition of its own.

A domain takes transfers from the third edge of its clock after its raw reset
rises, or the fourth in the setup-window case (section 3.3). The first transfer
at each port is given in Torpoint-GRE interface, section 2. A plane comes up
(``stat_up``) only when both of its handshakes have ended and the quiet period
of section 3.5 has passed.

3.5 Response lifetime
~~~~~~~~~~~~~~~~~~~~~

The response lifetime L is the longest time, from a tag's allocation to the
arrival of its response header on ``mac_rx``, that the MAC and the network
together allow. It includes the time that a request waits in the request FIFO
and in a paused MAC. The LIFETIME register holds L in units of 1,024 core
cycles (16 bits). Its reset value of 12 units gives
L = 12 x 1,024 x 853.333 ps = 10.49 us, and the largest value, 65,535 units,
gives 57.3 ms. L is used in three places:

* a tag's timer times out at L after its allocation, unless its header has
  matched first,
* a timed-out tag is freed at once, since its request is already L old,
* after the handshakes of a reset of either domain have ended, the plane keeps
  ``stat_up`` low for a quiet period of at least L plus one unit (1,024 core
  cycles).

The tag table's unit count stands while the plane is stopped, and the plane
comes up when the count has passed the latest of three deadlines: the count
at the stop plus the largest L written while the plane is stopped; the
deadline of a quiet period that had not passed, which after a core reset is L
at its reset value; and the deadline of every read that the sweep ends
while flushing, which is the count at its allocation plus its own L. A port
reset keeps the plane down for L plus one unit of running whether or not
reads were outstanding, and a stop during an earlier quiet period, or a
lower LIFETIME, never shortens the wait for a response that is already under
way. A deadline is dropped once its quiet period has
ended, within a few units of the count passing it, so no comparison spans
more than half of the count's 17-bit range.

The quiet period starts only when the handshakes have ended, which is after
the transmit frame in progress. A request held by a paused MAC therefore
leaves before the quiet period starts, and its response reaches ``mac_rx``
within it. The extra unit covers a response that reaches ``mac_rx`` just inside
L and is still in the response FIFO when a quiet period of exactly L would end.
No response from before a reset can then match a read issued after it, even
though a core reset restarts the tags and generations.

After a core reset the quiet period must cover the lifetime that was in force
before the reset. LIFETIME is reset by ``core_rst_n`` to 12 units, so this holds
only while firmware keeps LIFETIME at or below 12 units. Whether a larger value
survives a core reset is not settled (Torpoint-GRE design review, R22). Until
it is, LIFETIME must not be raised above its reset value where a core reset can
occur while a response to a read allocated with the larger value can still
arrive, whether or not a port reset has already ended the read.

The 4-bit generation is a second guard. It advances at every allocation of a
tag, so a second response to one request is dropped while its tag has been
allocated fewer than 16 more times. At line rate a tag is reused about every
0.5 us, so sixteen reuses fit within the reset value of L, and a later
duplicate would complete the read that then holds the tag and generation. The
network must therefore deliver at most one response per request, or deliver a
duplicate before the tag has been reused sixteen times.

4 Units and pipeline
--------------------

4.1 Units
~~~~~~~~~

The units are listed in the following table. Each is one module in one file.

=================  ==========  =========  ======================================================
Unit               Level       Clock      Function
=================  ==========  =========  ======================================================
gre_cfg            top         hclk       AHB-Lite slave, registers, interrupt, four-phase
                                          handshake of each core-register access
gre_cmd            top         core       command queue
gre_index_fetch    top         core       DMA requests, return FIFO, index ring
gre_key_cache      top         core       lookup, fill, invalidate, LRU, miss
gre_translate      top         core       address multiply, bounds check, row errors
gre_dispatch       top         core       slot allocation, plane choice, command FIFO
gre_plane_link     top         core       one per plane beside its partition: request arrival
                                          and output registers, LIFETIME copy, registered status
gre_merge          top         core       beat arbiter, two OR chains, root
gre_reorder        top         core       reorder SRAMs, valid and error bits, head, host stream
gre_port_tags      partition   core       tag free list, tag table, timers, generations
gre_port_tx        partition   port       request frames on ``mac_tx``
gre_port_rx        partition   port       frame parser, header check
gre_port_asm       partition   core       match, beat assembly, hold and output registers
gre_async_fifo     partition   both       Gray-pointer FIFO with reset handshake
=================  ==========  =========  ======================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``gre_sram_256x32``, ``gre_sram_256x64``, ``gre_sram_256x128``,
``gre_clock_gate``, ``gre_sync`` and ``gre_reset_sync``.

4.2 Pipeline of a row
~~~~~~~~~~~~~~~~~~~~~

The steps of one read are listed in the following table, with the clock of
each.

===  ===============================================  ===============  =========
No.  Step                                             Unit             Clock
===  ===============================================  ===============  =========
1    index read from the ring                         gre_index_fetch  core
2    key lookup (per command and per epoch)           gre_key_cache    core
3    partial sums, product, bounds check, row FIFO    gre_translate    core
4    slot allocation, plane choice, send to the link  gre_dispatch     core
5    request arrival and output, ``req_`` valid       gre_plane_link   core
6    tag allocation, request FIFO write               gre_port_tags    core
7    request frame on ``mac_tx``                      gre_port_tx      port
8    response header check, response FIFO write       gre_port_rx      port
9    match, timer stop, beat assembly                 gre_port_asm     core
10   beat request, choice, grant, output register     gre_merge        core
11   chain and bank write registers, SRAM write       gre_merge        core
12   commit of the row's slots                        gre_reorder      core
13   retirement read, skid entries, ``host_``         gre_reorder      core
===  ===============================================  ===============  =========

The latencies of the top's steps are listed in the following table, in core
cycles. The partition's steps and the crossings are not included.

===================================================  ==========================
Step                                                 Cycles
===================================================  ==========================
command accepted to the queue entry written          1 (port register)
command seen to command taken by the index fetch     1
index SRAM read to index in the output buffer        2
key lookup, fill or invalidate, accepted to answer   3
index taken to row at the dispatcher's intake        6
row sent by the translator to its credit's return    5 at the earliest
row taken to ``req_valid`` at the partition          3
beat choice to SRAM write                            6
beat request to ``beat_grant``, without a wait       2 (partitions 0, 1, 6, 7),
                                                     3 (partitions 2 to 5)
===================================================  ==========================

Every core-side port of the partition is driven from a register or feeds a
register with little logic, so that the partition boundary can take the budget
of section 9. At the top, the plane links and the merge's grant registers do
the same at the other end of these wires.

5 Memories
----------

All SRAMs are the kit's single-port macros behind wrappers. The shipped models
OR a write into the old word, so the wrappers' own models are used in
simulation. The stores are listed in the following table.

===============  ======================  ================  ===========================================
Store            Macros                  Size (um each)    Organisation
===============  ======================  ================  ===========================================
Index ring       2 x fakeram7_256x32     8.36 x 42         512 indices, interleaved by index bit 0
Key cache        3 x fakeram_256x64      16.72 x 42        one tag array (both ways), one descriptor
                                                           array per way
Reorder store    16 x fakeram_256x128    16.72 x 84        512 slots of 128 bytes in two banks
                                                           (bank = slot bit 0), macro k of a bank
                                                           holding bits 128k+127:128k
===============  ======================  ================  ===========================================

Each macro has one port, so its accesses are scheduled. A reorder bank is
written in one cycle and read in the next (section 2.5). Each index SRAM takes
at most one read in two cycles and writes four indices of every block, so at
line rate with 128-byte rows it is busy in two cycles of three. The key cache
reads its tag and descriptor arrays once per lookup and writes them once per
fill, and a fill takes precedence over a lookup of the same cycle.

6 Sizes and margins
-------------------

6.1 Rates
~~~~~~~~~

A plane delivers 128 bits per port cycle (781.25 MHz x 128 = 100 Gb/s), which
is one 1,024-bit beat every 12 core cycles. Eight planes deliver 0.667 beats
per core cycle against one write per cycle. Each response frame carries one
header word, so a 128-byte row takes 9 words, or 13.5 core cycles, and a
512-byte row 33 words, or 49.5 core cycles. The rates at line rate for each
legal row size are listed in the following table, with the rows in flight and
the round trip that they cover (section 6.2).

=========  =====  =====  ===========  ===========  ========  ============  ========  =========  ==========
Row bytes  Slots  Words  Core cycles  Beats per    Per bank  Payload       Rows in   Per plane  Covered
                         per row      core cycle             Gb/s          flight               (ns)
=========  =====  =====  ===========  ===========  ========  ============  ========  =========  ==========
128        1      9      13.5         0.593        0.296     711.1         384       48         553
192        2      13     19.5         0.821        0.410     738.5         256       32         532
256        2      17     25.5         0.627        0.314     752.9         256       32         696
320        3      21     31.5         0.762        0.381     761.9         170       21.25      571
384        3      25     37.5         0.640        0.320     768.0         170       21.25      680
448        4      29     43.5         0.736        0.368     772.4         128       16         594
512        4      33     49.5         0.646        0.323     775.8         128       16         676
=========  =====  =====  ===========  ===========  ========  ============  ========  =========  ==========

The worst write load is 0.821 beats per cycle, at 192-byte rows, because the
second beat of such a row carries only 64 bytes. This is why row sizes are
multiples of 64 bytes. A 144-byte row would take two slots for ten words, so
eight planes would bring 16 beats in 15 core cycles, more than one write per
cycle. Retirement moves one beat per core cycle (1,024 bits x 1171.875 MHz =
1,200 Gb/s). The payload goals of section 10 are 98% of the line-rate figures
for 512-byte and 128-byte rows (775.8 and 711.1 Gb/s) and of the retirement
rate.

6.2 Rows in flight and round trips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows in flight are limited by the tags and by the reorder store. They are the
smaller of 8 x ``TAGS`` (384) and 512 slots over the slots per row (512, 256,
170 and 128). A plane stays at line rate while a row's round trip, from its
allocation to the release of its tag or slots, is shorter than the rows in
flight per plane times the frame time of one row. That time is the last column
of the table in section 6.1. Counting payload words only, as a first estimate
does, gives 491 ns for 128-byte rows (48 x 12 core cycles) and 655 ns for
512-byte rows (16 x 48 core cycles). The header word lengthens each frame,
which raises these to 553 ns and 676 ns, and the smallest figure over all legal
sizes is 532 ns at 192-byte rows.

In the line-rate runs the testbench's network answers each request after
300 ns, spread by up to 30 ns. The round trip adds the frame time (at most
42 ns) and about 30 ns in the crossings, the plane link, the grant and the
merge, so it stays near 400 ns, about 130 ns under the smallest covered round
trip.

With ``TAGS`` at 32, the smallest accepted value, the tags limit 128-byte rows
to 32 per plane and cover 369 ns. At 64 the store limits every size but
128-byte rows, which are then covered for 737 ns.

6.3 Index ring and DMA latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 128-byte rows the engine consumes at most 0.667 indices per core cycle. The
ring holds 512 entries, so it holds 768 core cycles (655 ns) of indices, and
refill requests are issued per block of eight as entries free. Line rate holds
while the entries that are requested but not yet returned, plus one block, fit
in the ring, so the DMA read latency that line rate tolerates is
(512 - 8) / 0.667 = 756 core cycles (645 ns), from a request's acceptance to
its return. At that latency 63 blocks are outstanding, within the limit of 64.
The testbench's DMA answers after 400 core cycles (341 ns), which leaves 356
core cycles of margin. Longer rows consume indices more slowly and tolerate
more.

6.4 Grant bound
~~~~~~~~~~~~~~~

A requesting partition is granted within 16 core cycles. Each bank has a write
cycle every second cycle, and the write cycles of a bank are granted
round-robin among at most eight partitions, so at most seven other beats go
first, and the wait is at most 2 x 8 = 16 cycles. Stolen grants use cycles that
no write-cycle grant wants, and they have their own round-robin order, so they
do not lengthen this bound. ``beat_grant`` follows the choice by two cycles
for partitions 0, 1, 6 and 7 and by three for partitions 2 to 5 (section 2.5),
so a beat waits at most 19 core cycles from ``beat_req`` to its grant.

6.5 Response FIFO
~~~~~~~~~~~~~~~~~

The response FIFO holds 16 words of 131 bits. The receive stream has no ready,
so the FIFO must never overflow. The assembler takes one word per core cycle,
faster than words arrive, and stops only while its beat is complete and the
hold register is still waiting for a grant.

In normal operation a wait of 19 core cycles brings at most 13 words
(19 x 853.333 / 1,280 = 12.7). The assembler, which is empty when the hold
register fills, takes the next header and eight payload words of them. One
worst-case wait therefore leaves at most 4 words in the FIFO, and the pointer
synchronizer hides at most 2 more from the core side. Sustained waits stay
short because each bank's load (0.296 to 0.410 beats per cycle in the table of
section 6.1) is below its write rate of 0.5.

The single-bank case is the exception. When every second row of 128-byte rows
is out of bounds, the failed rows take the odd slots and every read goes to
bank 0, at 0.593 beats per cycle against the bank's 0.5 write cycles. Without
stealing, each response FIFO gains about 0.1 word per core cycle, and overflows
about 150 core cycles after the assembler and hold register have filled. With
stealing, a partition whose FIFO holds 8 words may also use bank 0's read
cycles, which gives the bank up to one write per cycle. About one cycle in
eleven must be stolen (0.093 per cycle). The 8 words above the threshold, less
the 2 that the synchronizer hides, last 9 core cycles. From urgency to the
assembler's next word takes 4 cycles of registers (5 for partitions 2 to 5) and
at most 2 cycles for each partition that is urgent at the same time, so three
partitions can turn urgent together and be served by stolen cycles alone. More
are also served by the write cycles within the bound of section 6.4.

Retirement loses the stolen cycles. In the single-bank case every good row is
followed by a failed one, so retirement needs 1.19 slots per cycle and is the
limit anyway. The dispatcher then stalls on the full ring, the read rate falls
to 0.5 beats per cycle and stealing stops.

6.6 Tags, timers and request FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``TAGS`` is 48 (6-bit tags), within the accepted 32 to 64. Each tag holds its
first slot (9 bits), slot count (2), byte count (10), generation (4), whether
its header has matched, and its timer. The request FIFO holds four requests of
116 bits (address, key, byte count, generation and tag). A request takes two
port cycles on ``mac_tx``, and a plane needs at most one every 13.5 core
cycles, so four entries cover the crossing's latency of about four cycles with
room to spare.

7 Floorplan
-----------

7.1 Outline
~~~~~~~~~~~

The die is a 2.5:1 rectangle. Partitions sit in a row along the north edge,
facing their MACs, and the top's SRAMs and logic lie south of them. The
partition's aspect ratio is the free variable of the outline. It is chosen
from the cell areas of the first synthesis so that both levels start at 52%
utilization at 2.5:1, and the outline is frozen with the RTL. Utilization of
the top counts its standard cells and SRAMs over its own core area, with the
partitions' footprints taken out.

The outline follows from the quantities listed in the following table.

==========  ==============================================  ====================
Symbol      Quantity                                        Value
==========  ==============================================  ====================
A_port      partition standard-cell area                    first synthesis
A_top       top standard-cell area                          first synthesis
A_sram      top SRAM area                                   25,281 um2
u           starting utilization                            0.52
n, b, s     north channel, merge band, south strip          3.24, 28.08, 4.32 um
r           reorder row (fakeram_256x128 height)            84 um
c, e        channel between partitions, side edge           2.16 to 12, 4.32 um
==========  ==============================================  ====================

The SRAM area is 16 x 16.72 x 84 + 3 x 16.72 x 42 + 2 x 8.36 x 42 um2. With
die width W, die height H and partition footprint w by h, the outline must
satisfy the following equations.

.. code-block:: text

   W = 2.5 H
   w h = A_port / u
   W H - 8 w h = (A_top + A_sram) / u
   H >= n + h + b + r + s
   W  = 8 w + 7 c + 2 e,   2.16 um <= c <= 12 um

The first numbers of the plan were a die of about 560 x 224 um and partitions
of about 65 x 120 um, with A_port = 4,056 um2 (65 x 120 um at 52%) and A_top =
4,000 um2. They do not satisfy the third equation, because the channels and the
north channel also belong to the top, which then starts at 46%. Solved with the
same cell areas and the bare column (12 um band, no south strip, no side edges,
2 um channels), the equations give a die of 545 x 218 um and partitions of 66.2
x 117.9 um, and they have a solution only while A_port stays under about 4,100
um2. With the margins of the table above the column is 6.1 um taller and the
row 8.6 um wider, and the top's utilization reaches at most 47% at these cell
areas. Both levels start at 52% only for A_port under about 3,070 um2. These
figures are estimates from the plan's cell areas, and the outline is recomputed
from A_port and A_top of the first synthesis. Where the equations have no
solution at 52%, the partitions keep 52%, the die keeps 2.5:1 and the smallest
channels, and the top starts below 52%.

7.2 Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL (``make synth``, slow corner, LVT and RVT,
TAGS = 48) gives the sizes listed in the following table, against the plan's
estimates.

==============  ===============  ==============  ============================================
Level           Cells            Area            Planned size and reason
==============  ===============  ==============  ============================================
gre_port        18,069           3,402 um2       25,000 planned. At TAGS = 64 the partition
                                                 is 19,691 cells (3,699 um2), still 21% under,
                                                 and 9% more footprint. TAGS stays 48, and the
                                                 corrected planned size is 18,000 cells.
torpoint_gre    41,465 (own)     6,639 um2       18,000 planned. The four 1,024-bit merge
                                                 chain registers, the slice write registers,
                                                 the output and skid registers of the host
                                                 stream and the 1,024 slot bits hold 10,000
                                                 flops by themselves. Corrected planned size:
                                                 42,000 cells, under the 54,000 that the
                                                 locked limit of 36,000 admits at 1.5 times.
==============  ===============  ==============  ============================================

The standard cells as placed on the layouts of the ended-deadline repair
(partition layout r17, top layout r49, `make cell-count`) are listed in the
following table. Fill, tap and decap cells are left out, and the buffers that repair
and the clock tree add are shown apart.

==================  ========  ============  ===================
Cells               gre_port  torpoint_gre  8 x gre_port + top
==================  ========  ============  ===================
logic and flops     18,262    50,912        197,008
hold buffers        2,865     7,673         30,593
repair buffers      2,471     13,742        33,510
clock tree buffers  589       1,140         5,852
tie cells           4         34            66
all                 24,191    73,501        267,029
==================  ========  ============  ===================

The design is 267,029 cells as placed, 22.5% over the 218,000 of the
requirements, because the top holds about 2.8 times the 18,000 cells of its
estimate (the merge chains, slice registers and slot bits above) while each
partition holds 3.2% fewer than its 25,000.

TAGS = 48 is kept although 64 comes nearer the estimate, because the larger
partition leaves the top's own region further from 52% (section 7.1) while the
testbench's network round trip is covered either way. With A_port = 3,402 um2
the partition footprint is 60.6 x 111.0 um at 52%. With a 1.08 um north
channel and an 18.36 um band the die was 546.9 x 219.0 um, the channels
7.65 um, and the top's own region started at (8,009 + 25,281) / 65,144 =
51.1%. That band could not be routed (design review R43): the merge chains
need more horizontal tracks than it has, and the MAC inputs need hold delay
in rows at the north edge. The north channel is therefore 3.24 um with rows
and the band 28.08 um. The column is 3.24 + 110.97 + 28.08 + 84 + 4.56 =
230.85 um, the die 576.72 x 230.85 um (133,136 um2), the channels 11.91 um,
just under the 12 um limit, and the top's region starts at (8,209 + 25,281)
/ 78,477 = 42.7% with the RTL of the register stages of design review R46.
This misses the 52% target, and the miss is listed as open. A die that gave
52% would hold W x H = 8 x 6,724 + (8,209 + 25,281) / 0.52 = 118,195 um2,
543.6 x 217.4 um at the aspect ratio of 2.5, which is lower than the 230.85 um
column that routing needs.

Four outlines within 52% were laid out (runs r40, r41, r43 and r48). At 2.5:1
and 119,014 um2 the die is at most 545.47 x 218.19 um, so with 2.16 um
channels the partition is at most 65.18 um wide and, at 52%, at least 103.1
um tall, and the band at most 23.37 um. All four took the partition to
65.178 x 103.14 um, which signs off as the narrower one does (partition run
r12), and the band to 23.22 um, for a die of 545.184 x 218.16 um (118,937
um2) whose own region would start at 52.1%. Global routing overflowed
17,332 tracks in r40, 81% of it horizontal in the band, where the two
chains, their joins and the band's cells need more of M2, M4 and M6 than
23.22 um holds (105% of the free M4 tracks and 102% of M6 at the fullest
cut). Moving the chain ends from the root into the slice channels (r41,
17,800 tracks) put 90 to 170 more nets onto the reorder row's M6 and left
the band as full. Merging each slice toward its pair, with partitions 2 to
5 joining each slice's west or east chain end by the side of its pair
(r43, an RTL change on a branch), overflowed 29,760 tracks with the band's
cuts as full as in r40. Moving the joins from the band's top to its foot
(r48) overflowed 30,604 tracks, again with the band's cuts full and the
tightest gcell under the partitions' edges. Each cut of the band carries the chain's 1,038
wires whatever the arrangement of its ends, 1,100 to 1,225 nets with the
band's own on 1,343 tracks. With the new partition and the 28.08 um band
(r42) the die is 557.28 x 223.02 um (124,285 um2), global routing overflows
43 tracks, and the region starts at 48.1%. The merge therefore needs a band
of about 28 um, and a narrower beat bus would carry less than the merge's
load of up to 0.82 beats a cycle (section 6.1). Layout r45 of release 1.1
and layouts r47 and r49 keep the outline of r39, and the miss is listed as
open.

7.3 Regions
~~~~~~~~~~~

The regions of the die are listed in the following table, from north to south.

==================  ======================================  ==============================================
Region              Place                                   Contents
==================  ======================================  ==============================================
North channel       3.24 um under the north edge            rows 1.08 um above the partitions: the MAC
                                                            and port clock ports stand above their
                                                            partition pins, with their port buffers
                                                            and hold delays
Partition row       north edge, channels 2.16 to 12 um      ``u_port0`` (west) to ``u_port7`` (east), R0;
                                                            no cells in the channels
Merge band          28.08 um under the row, full width      join ORs in a strip at its top under each
                                                            partition; chain registers, root, arbiter,
                                                            plane links beside each partition's edge
Reorder row         centre, under the band                  eight macro pairs of about 43.4 um, 2 um apart
West region         west of the reorder row                 register block, command queue, index fetch,
                                                            key cache, translation, dispatch, 5 SRAMs
South strip         under the reorder row                   ``host_`` pins under their slice, ``dma_``
                                                            pins in the west half
==================  ======================================  ==============================================

In pair k, slice k of bank 0 is flipped (MY), so that its pins face those of
slice k of bank 1 across a 10 um channel. That channel holds the slice's two
bank write registers, read multiplexer and output registers. The SRAMs obstruct
only M1 to M4, so M5 to M7 run over them. The command and AHB-Lite ports are on
the west edge.

The channels beside and between the partitions carry only wires. The taps
and row ends of their rows are removed, and once global placement has placed
the units in their regions, the channels are closed by hard placement
blockages and the regions are released, so that repair and clock buffers
stand south of the row beside the cells that they serve. The north
channel's rows stay open. Each partition clocks its MAC registers about 75
ps after its ``port_clk`` pin at the fast corner, and the MAC inputs have no
minimum delay outside, so each input needs that much hold delay, which two or
three HB4xp67 cells give right at the pin. Scan chains
are stitched by location on that final global placement (section 3.2).

Each unit's group takes its registers and the logic in front of them, but
the dispatcher's leaves out the logic that only other units' registers feed,
which placement then puts beside its wide inputs. Every cell has one site of padding on each side in global and
detailed placement, at a target density of 0.55: without it, the band's
groups stood at 75 to 90% after the tree, hold and slew repair, where the
router could not finish (design review R43).

The three upper front-end SRAMs stand one row (0.27 um) above the two below
them. The first read pin of an SRAM sits 48 nm above its lower edge, and with
the SRAMs abutted the router could reach it only within spacing of the
lower SRAM's top supply strap.

Global routing weights each net by its slack. The repair after the tree
prices straight wires, and without the weights the wires between the
translator, the configuration block, the dispatcher and the plane links ran
two to four times their span round the band's crowded tracks. What slack
their detours cost is taken up by the ECO round on the routed wires, which
sizes and moves their repeaters and routes late nets again on faster layers.

7.4 Track count at a cut
~~~~~~~~~~~~~~~~~~~~~~~~

The beat buses run east-west along the row. A vertical cut through a partition
crosses one beat bus of 1,038 wires (data, slot, write, commit, count and
error) and the four handshake wires of each partition between the cut and the
root, at most 16. The top owns the horizontal tracks on M4 and M6 that are
listed in the following table, with M2 left to the cells and M8 to the supply.

===========================================  ========  ======
Tracks at a cut through a partition          Height    Tracks
===========================================  ========  ======
reserved M6, the partition's south third     36.99 um  577
merge band, M4 (48 nm pitch)                 28.08 um  585
merge band, M6 (64 nm pitch)                 28.08 um  438
north channel, M4 and M6                     3.24 um   118
total                                                  1,718
===========================================  ========  ======

The cut is therefore filled to 1,054 of 1,718 tracks (61%), before the top's
M6 supply straps take their share. This count leaves out the slice words
from the root and the wires from translation to the dispatcher, which also
run along the band (300 to 700 wires at a cut in run r15), and the cells'
own wiring in the band. The global route is therefore the judge of the
band (runs r12 to r21). The floorplan script counts the free tracks
and the crossing wires at every cut through the row and through the reorder
row, and fails where a cut is filled beyond 90%. Over the reorder row the
request buses (two of 115 wires, one for each half of the row, with LIFETIME
and five wires per plane link) and the write buses from the root to each slice
run on M6 above the SRAMs.

7.5 Pins
~~~~~~~~

The partition's pins are placed by side. The MAC streams, ``port_clk`` and
``port_rst_n`` are on the north edge, the core-side ports and ``core_clk`` on
the south edge, and the scan ports on the west edge. The south edge carries
1,179 signal pins (``req_`` 133, ``beat_`` 1,042, ``stat_`` 4), on M3 and M5.
A 65 um edge has about 1,805 M3 and 1,354 M5 tracks, so every second track of
each layer gives 1,579 places. At the top, ``macN_`` pins are on the north edge
above partition N, ``host_`` pins on the south edge under their slice, ``dma_``
pins on the south edge in the west half, and ``cmd_``, ``cfg_`` and ``scan_``
pins on the west edge.

7.6 Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels have rails on M1 and M2 and straps on M5 and M6. The partition's
supply pins are its M6 straps north of the reserved region. The top adds a mesh on
M7, M8 and M9 over the whole die, joined to the partitions' M6 pins and to the
SRAMs' M4 pins. M8 and M9 carry supply only.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The partition is allowed 0.75% and the top 2.25%. The SRAMs
dissipate 3.5 mW each (256x128) and 2 mW each (the smaller ones), 66 mW in all,
most of it in the reorder row. These powers are typical figures for an
abstract SRAM model, so the drop at the SRAMs is an estimate.

8 Clock trees
-------------

``core_clk`` enters at the centre of the south edge and is built as a trunk to
four branches: the west region, the reorder row, the merge band and the
partition row. Each ``port_clk_N`` enters above its partition and reaches only
it. The SRAMs' clock pins hang on the register tree, not on a separate macro
tree. Each SRAM has a clock buffer of its own beside its clock pin, since the
pin loads 25 fF. The buffer is fed from the ungated net of the tree, within
60 um, whose arrival with the buffer comes nearest the mean arrival of the
top's registers, each net serving one SRAM. The choice is made twice, the
second time with each buffer's own delay as timed after the first. The tree
targets are listed in the following table.

=====================  =================  ===========  =====================
Clock                  Insertion delay    Skew         Port registers
=====================  =================  ===========  =====================
core_clk, hierarchy    595 ps             100 ps       within 42.7 ps (5%)
core_clk, partition    in the 595 ps      80 ps        within 42.7 ps (5%)
port_clk               350 ps             80 ps        within 64 ps (5%)
hclk                   not bounded        not bounded  within 125 ps (5%)
=====================  =================  ===========  =====================

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay is not charged to them. Instead, the registers of a port group
must arrive within 5% of the period of their mean. The top balances each
partition's ``core_clk`` pin against its own registers by the partition's
internal latency from its timing view, so that skew through the hierarchy stays
within 100 ps.

9 Timing constraints
--------------------

The budgets at the ports are listed in the following table, as the share of
the clock period spent outside the level.

====================================  ===========  ==========================================
Ports                                 Clock        Budget outside the level
====================================  ===========  ==========================================
``macN_`` (top)                       port_clk_N   40%
``mac_`` (partition)                  port_clk     45% (the MAC's 40% and the north channel)
``cmd_``, ``dma_``, ``host_`` (top)   core_clk     50%
``cfg_`` (top)                        hclk         55%
``req_``, ``beat_``, ``stat_``        core_clk     60% (top register and the wire across the row)
====================================  ===========  ==========================================

Every path between clock domains passes a two-stage synchronizer or is held
stable by a handshake. Each Gray pointer and handshake flag of a crossing FIFO,
and each storage row that is read across the crossing, is bounded with
``set_max_delay -ignore_clock_latency`` to 853.333 ps, with hold checks removed
on those paths only. This is one core period, the shorter period and the source
period of the core-to-port pointers. A bound of one port period (1.28 ns) lets
the bits of a core-to-port pointer spread by more than one source period, so
the port side can sample a value that the pointer never held. The locked limit
of the partition allows 1.28 ns, and the bound here is tighter. Raw resets are
bounded to one period of their own clock. The register block's crossings
between ``hclk`` and ``core_clk`` are bounded to one period of the destination
clock. Each exception is stated with its reason in the constraints.

10 Targets
----------

The targets are listed in the following table. Timing is judged at SS, 0.63 V,
100 C with 5% OCV, and hold also at TT and FF.

======================================================  ====================================
Target                                                  Value
======================================================  ====================================
core_clk, port_clk, hclk, scan_clk periods              853.333 ps, 1280 ps, 2500 ps, 10 ns
setup uncertainty core_clk, port_clk, hclk              25, 40, 75 ps
hold uncertainty                                        10 ps
I/O budget MAC streams                                  40% of port_clk
I/O budget DMA, host and command streams                50% of core_clk
I/O budget AHB-Lite                                     55% of hclk
Gray pointers (partition)                               853.333 ps, locked limit 1.28 ns
clock skew per partition domain                         80 ps
clock skew of core_clk through the hierarchy            100 ps
insertion delay port_clk, core_clk                      350 ps, 595 ps
port registers against their mean arrival               5% of the period
retirement loop (head valid test and advance)           one core cycle
beat from a partition to the reorder store              5 core cycles
hold buffers, share of standard-cell area               8% partition, 10% top
SLVT cells                                              35% at most
starting utilization                                    52% partition and top
channels between partitions                             12 um at most
static IR drop per rail                                 0.75% partition, 2.25% top
SRAM power                                              3.5 mW (256x128), 2 mW (others)
cells (planned)                                         25,000 partition, 18,000 top; corrected 18,000 and 42,000 (section 7.2)
payload, 512-byte rows (payload_gbps)                   760 Gb/s at least (line rate 775.8)
payload, 128-byte rows (payload128_gbps)                697 Gb/s at least (line rate 711.1)
retirement, full store draining (retire_gbps)           1,176 Gb/s at least (1,200)
======================================================  ====================================

The cell counts are the plan's estimates. The sign-off configurations allow
twice these counts.

11 Protocol models
------------------

The read protocol is checked by two Murphi models before its RTL is written.
The message model holds one plane with two tags, a one-bit generation, both
crossing FIFOs with their reset handshake, the parser, the assembler, and a
network that delays, reorders, drops and repeats messages, with one reset of
each domain at any time. LIFETIME takes two values (1 and 3 units, 3 at
reset) and is written at any time, and each read keeps the lifetime of its
allocation. The pipeline model runs cycle by cycle with two partitions of the
two merge latencies, the arbiter with its mask and booking, the OR merge, the
bank schedule with stealing, the commits, the one-hot head and the skid
buffer, with every input free in every cycle. Their results are listed in
the following table, from ``make model`` on four threads at commit bd8918b.

==================  ===========  =========  ======
Model               States       Time       Result
==================  ===========  =========  ======
gre_messages        1,352,027    34 s       pass
gre_pipeline        953,664      70 s       pass
==================  ===========  =========  ======

The message model leaves out the choice between planes, multi-beat rows, the
byte-count check, a damaged header that matches, overflow of the response
FIFO (excluded by section 6.5), more than one reset of each domain, a
LIFETIME above its reset value, and allocation within a unit. The pipeline
model leaves out the second partition of each latency, the east chain, rows in
flight after the first in one partition, and rows of more than two slots.
The full list is in Torpoint-GRE protocol models, section 5.

The models needed decisions that the plan did not settle, and this
specification adopts them. They are the lifetime counted from the tag's
allocation to the header on ``mac_rx`` (section 3.5), the quiet period of one
unit after the latest of its three deadlines (section 3.5), the parser's drop
to the frame's last word when the port side sees a core reset (section 3.3),
the arbiter's timing, mask and booking of SRAM cycles (section 2.5), the
commit timing and the skid buffer (section 2.6), and the slot count of an
illegal row size (section 2.3). Two points stay open: the lifetime in force
after a core reset when firmware has raised LIFETIME, and the network's
duplicate responses (section 3.5).

Each rule that the models rely on was switched off in turn, and each such
variant gave a counterexample. Each counterexample is a testbench case, listed
in the following table with the run that holds it.

==================================  ======================  ===================
Case                                Model variant           Run
==================================  ======================  ===================
quiet_after_core_reset              quiet_zero              core_resets
quiet_edge_response                 quiet_lifetime          core_resets
core_reset_programmed_lifetime      core_quiet_short        core_resets
port_reset_in_core_quiet            quiet_restarts          resets
lifetime_lowered_port_reset         quiet_ends_early        resets
match_near_timeout                  timer_runs_on           faults
paused_mac_timeout                  lifetime_from_mac       faults
core_reset_mid_frame                parser_no_resync        core_resets
duplicate_response                  duplicate_response      faults
grant_round_trip                    no_grant_mask           workload
mixed_latency_grants                no_arrival_booking      workload
steal_in_head_bank                  read_on_steal           sizes
==================================  ======================  ===================

The trace and expected outcome of each case are given in Torpoint-GRE protocol
models, section 7.
