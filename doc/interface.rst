Torpoint-GRE interface
======================

1 Overview
----------

Torpoint-GRE is the remote gather read engine of one port of an 800 Gb/s NIC.
It takes gather commands, fetches each command's index vector over DMA,
translates every index through a two-way remote-key cache, reads one row per
index from the network on eight planes, and returns the rows in index order on
a 1,024-bit host stream. This document gives everything that is seen at the
ports and registers of the top ``torpoint_gre`` and of the port partition
``gre_port``. Bit 0 is the least significant bit everywhere, and byte ``b`` of
a word occupies bits ``8b+7:8b``.

2 Clocks and resets
-------------------

The clocks are listed in the following table. All of them are asynchronous to
each other in the functional mode.

============  ================  ===========  ==========================================
Clock         Frequency         Period       Used by
============  ================  ===========  ==========================================
core_clk      1171.875 MHz      853.333 ps   commands, DMA, host stream, key cache, tags
port_clk_N    781.25 MHz        1280 ps      MAC streams of plane N (0 to 7)
hclk          400 MHz           2500 ps      AHB-Lite slave
scan_clk      100 MHz           10 ns        scan shift on every clock port
============  ================  ===========  ==========================================

Each clock domain has its own active-low reset, asserted asynchronously and
released synchronously inside the engine: ``core_rst_n``, ``hresetn`` and
``port_rst_n_0`` to ``port_rst_n_7``. Each reset must be held for at least
four cycles of its own clock while that clock runs. A shorter pulse still
resets the domain, and the engine is tested with core reset pulses shorter
than one core cycle, not with short pulses of the other resets. The other clocks
must keep running, since the crossings between domains finish their reset
handshakes on both clocks (section 10).

While a domain is in reset, no port of that domain accepts or offers a
transfer: every ready and valid output of the domain is low (``cfg_hreadyout``
aside, which is high in reset as AHB-Lite requires), and words on a MAC
receive stream are dropped. The AHB-Lite side resets synchronously, so when
``hresetn`` is asserted during a wait state, ``cfg_hreadyout`` is high from
the first ``hclk`` edge after the assertion. ``cmd_ready``, ``dma_req_valid``,
``dma_rsp_ready`` and ``host_valid`` fall as soon as ``core_rst_n`` is
asserted, without waiting for a clock edge, so a core reset withdraws a DMA
request or a host beat that is on offer. The port domain's outputs are
registers that fall at the first ``port_clk_N`` edge after ``port_rst_n_N``
is asserted, so ``macN_tx_valid`` is low at the second edge and at every
later edge until plane N sends again. The word still on offer at the first
edge belongs to a frame that the reset cuts, and the MAC, which is reset
with the plane, drops it. Receive words are dropped from the first edge.

Each reset is released by synchronizers in its own domain. The domain leaves
reset at the third rising edge of its clock after its reset port rises, or at
the fourth when the rise falls within the synchronizers' setup window before
the first edge, and it takes transfers from that edge. The first transfer at
each port is listed in the following table, with edges counted from the rise
of the domain's reset port.

============  ==============  =========================================================
Reset         Ports           First transfer after the reset
============  ==============  =========================================================
hresetn       ``cfg_``        An address phase sampled at the third ``hclk`` edge, or
                              later, is served (the fourth in the setup-window case).
                              One sampled earlier meets a slave still in reset, whose
                              ``cfg_hreadyout`` is high. It ends at the next edge with
                              OKAY, a write changes nothing and a read returns zero.
core_rst_n    ``cfg_``        An access to a core-domain register is served when its
                              address phase is sampled at the third ``hclk`` edge
                              after the second ``core_clk`` edge, or later (after the
                              third ``core_clk`` edge in the setup-window case). One
                              sampled earlier ends with ERROR and changes nothing.
core_rst_n    ``dma_rsp_``    ``dma_rsp_ready`` rises at the third ``core_clk`` edge, so
                              the first return can be taken at the fourth.
core_rst_n    ``cmd_``        ``cmd_ready`` rises only after CONTROL.enable has been
                              written to 1, which needs an AHB access after the reset.
core_rst_n    ``dma_req_``,   Requests and beats are offered only for commands
              ``host_``       accepted after the reset.
port_rst_n_N  ``macN_rx_``    Words sampled from the third ``port_clk_N`` edge on
                              reach the parser. Frames that arrive before plane N is
                              up are dropped, since no read of the plane is
                              outstanding.
port_rst_n_N  ``macN_tx_``    No frame is sent before plane N is up (section 10).
============  ==============  =========================================================

3 Top-level ports
-----------------

3.1 Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test ports are listed in the following table.

=======================  ===  =====  =====================================================
Port                     Dir  Width  Description
=======================  ===  =====  =====================================================
core_clk                 in   1      core clock
core_rst_n               in   1      core domain reset, active low
hclk                     in   1      AHB-Lite clock
hresetn                  in   1      AHB-Lite reset, active low
port_clk_0 .. 7          in   1      plane N transmit and receive clock
port_rst_n_0 .. 7        in   1      plane N reset, active low
scan_en                  in   1      scan shift enable
scan_mode                in   1      scan mode; holds every domain out of reset
scan_in                  in   57     chain inputs
scan_out                 out  57     chain outputs; no function in the functional mode
=======================  ===  =====  =====================================================

Chains 6N to 6N+5 belong to partition N (chains 6N to 6N+3 on ``core_clk``,
6N+4 and 6N+5 on ``port_clk_N``). Chains 48 to 55 hold the top's ``core_clk``
registers and chain 56 its ``hclk`` registers.

3.2 Command stream (cmd\_)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A command is transferred in one cycle in which ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` leaves a register and does not
depend on ``cmd_valid``, so a command is taken in every cycle in which both are
high. The fields are listed in the following table.

=================  ===  =====  ===========================================================
Port               Dir  Width  Description
=================  ===  =====  ===========================================================
cmd_valid          in   1      command offered
cmd_ready          out  1      command accepted in this cycle if valid
cmd_index_addr     in   64     host address of the index vector, 32-byte aligned
cmd_rows           in   24     number of rows (indices), 1 to 16,777,215
cmd_key            in   32     remote key
cmd_row_bytes      in   10     row size in bytes: 128 to 512 in steps of 64
cmd_tag            in   8      command tag, returned on every host beat of the command
=================  ===  =====  ===========================================================

Bits 4:0 of ``cmd_index_addr`` are ignored. Index ``r`` of the command is the
32-bit little-endian word at ``cmd_index_addr + 4r``. A row size outside the
legal set completes every row of the command with the error flag, and no read
is issued for it. A command with ``cmd_rows`` of zero is taken as one with
16,777,216 rows. Commands are executed and retired in the order accepted, and
rows of successive commands take consecutive reorder slots. A command keeps
its entry of the four-entry command queue until its last row has been
translated, so at most four commands wait for their indices. Commands of one
to four rows of 128 bytes therefore run at about four commands per DMA round
trip, 11 to 45 Gb/s at a DMA latency of 400 core cycles (Torpoint-GRE
specification, section 6.3).

3.3 DMA (dma\_)
~~~~~~~~~~~~~~~

The engine reads index vectors through a request channel and a return
channel, both valid/ready. The ports are listed in the following table.

=================  ===  =====  ===========================================================
Port               Dir  Width  Description
=================  ===  =====  ===========================================================
dma_req_valid      out  1      read request offered
dma_req_ready      in   1      request accepted
dma_req_addr       out  64     32-byte aligned host address of one 32-byte block
dma_rsp_valid      in   1      return offered
dma_rsp_ready      out  1      return accepted
dma_rsp_data       in   256    the block; index ``i`` of the block in bits 32i+31:32i
=================  ===  =====  ===========================================================

Every request reads one 32-byte block, and the returns come in request order,
one beat each. The engine keeps at most 64 requests outstanding. ``dma_rsp_ready`` leaves a register and does not
depend on ``dma_rsp_valid``. The engine takes at most two returns in
consecutive cycles and then holds ``dma_rsp_ready`` low while the earlier block
is written into the index ring. The DMA channel is reset by ``core_rst_n``
together with the engine and drops the returns of every request issued before
the reset. The engine never raises ``dma_rsp_ready`` while the core domain is
in reset.

3.4 Host stream (host\_)
~~~~~~~~~~~~~~~~~~~~~~~~

Rows leave in index order, one 128-byte beat for each reorder slot that the
row occupies, at most one beat per core cycle. The ports are listed in the
following table.

=================  ===  =====  ===========================================================
Port               Dir  Width  Description
=================  ===  =====  ===========================================================
host_valid         out  1      beat offered; held with its fields until accepted
host_ready         in   1      beat accepted
host_data          out  1024   bytes 128j to 128j+127 of the row in beat j
host_last          out  1      last beat of the row
host_bytes         out  10     byte count of the row, on every beat
host_end           out  1      last beat of the command's last row
host_error         out  1      the row failed; on every beat of the row
host_tag           out  8      command tag
=================  ===  =====  ===========================================================

``host_valid`` and the fields leave registers, and ``host_ready`` is used in
the cycle in which it is high, with no latency. Rows that are ready leave at
one beat a cycle while ``host_ready`` stays high. After ``host_ready`` has been
low, one cycle without a beat can follow once the output register and its two
skid entries have emptied. A core reset ends the stream
where it stands (section 10). Row bytes beyond the row's byte count in its last
beat read as zero. On a
beat with ``host_error`` high, ``host_data`` is not defined. A row fails when
its index is out of bounds, its key was rejected, its row size is illegal,
its read timed out, or its response frame ended with ``macN_rx_error`` or with
the wrong length.

3.5 Network planes (macN\_)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane N (0 to 7) has a transmit and a receive stream of 128-bit words on
``port_clk_N``. The ports of one plane are listed in the following table.

=================  ===  =====  ===========================================================
Port               Dir  Width  Description
=================  ===  =====  ===========================================================
macN_tx_valid      out  1      word offered
macN_tx_ready      in   1      word accepted
macN_tx_data       out  128    word
macN_tx_last       out  1      last word of the frame
macN_rx_valid      in   1      word present; no ready
macN_rx_data       in   128    word
macN_rx_last       in   1      last word of the frame
macN_rx_error      in   1      frame damaged; valid only with the last word
=================  ===  =====  ===========================================================

Once a transmit word is offered, it and its fields stay until accepted, and a
frame that has started is always finished. The receive stream has no ready,
so the engine accepts one word per ``port_clk_N`` cycle whatever the core side
does. Within a response frame ``macN_rx_valid`` stays high from the header
word to the last word. A gap ends the frame as failed, and the next valid
word starts a new frame, which the rules of section 7.3 then drop and count.
A frame starts with the
first valid word after a last word, after a gap or after the plane's reset.

3.6 Configuration (cfg\_)
~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration port is an AHB-Lite slave on ``hclk``. The ports are listed
in the following table.

=================  ===  =====  ===========================================================
Port               Dir  Width  Description
=================  ===  =====  ===========================================================
cfg_hsel           in   1      slave selected
cfg_haddr          in   12     byte address
cfg_htrans         in   2      transfer type; NONSEQ and SEQ start an access
cfg_hwrite         in   1      write
cfg_hsize          in   3      size; only 32-bit (2) is legal
cfg_hwdata         in   32     write data
cfg_hready         in   1      previous transfer finished on the bus
cfg_hreadyout      out  1      this slave's transfer finished
cfg_hrdata         out  32     read data
cfg_hresp          out  1      ERROR response
cfg_irq            out  1      interrupt, level, active high
=================  ===  =====  ===========================================================

An access to a register of the core domain is carried into ``core_clk`` by a
four-phase handshake and ends with wait states. An access of any size other
than 32 bits, to an address with bits 1:0 not zero, or to an unmapped address,
ends with a two-cycle ERROR response and changes nothing. An access to a
core-domain register while the core domain is in reset, or before it has
left reset, ends with an ERROR response and changes nothing. An access that a
core reset meets during its handshake either takes effect and ends with OKAY,
or ends with ERROR and changes nothing.

4 Registers
-----------

The registers are listed in the following table. RW registers read back what
was written, WO registers read as zero, and reserved bits read as zero and
writes to them are ignored.

=======  ==============  ====  ======  ===========  ==============================================
Offset   Name            Type  Domain  Reset        Fields
=======  ==============  ====  ======  ===========  ==============================================
0x000    ID              RO    hclk    0x47524501   engine identifier
0x004    CONTROL         RW    core    0x0000FF00   [0] enable, [15:8] plane enable mask
0x008    LIFETIME        RW    core    0x0000000C   [15:0] response lifetime L, in 1,024 core cycles
0x00C    STATUS          RO    core    see text     [0] miss, [1] sync, [2] idle, [15:8] planes up
0x010    MISS_KEY        RO    core    0x00000000   key of the pending miss
0x014    FILL_KEY        RW    core    0x00000000   key of a fill or invalidate
0x018    FILL_BASE_LOW   RW    core    0x00000000   [31:12] base address bits 31:12
0x01C    FILL_BASE_HIGH  RW    core    0x00000000   [19:0] base address bits 51:32
0x020    FILL_LENGTH     RW    core    0x00000000   [23:0] region length in 4 KB pages
0x024    KEY_COMMAND     WO    core    0x00000000   [1:0] 1 fill, 2 invalidate, 3 reject the miss
0x028    IRQ_ENABLE      RW    core    0x00000000   [0] miss interrupt enable
0x02C    TIMEOUT_COUNT   RO    core    0x00000000   reads that timed out, saturating
0x030    ERROR_COUNT     RO    core    0x00000000   rows retired with the error flag, saturating
0x034    DROP_COUNT      RO    core    0x00000000   response frames dropped (section 7.3), saturating
=======  ==============  ====  ======  ===========  ==============================================

CONTROL.enable must be 1 for ``cmd_ready`` to rise. Clearing enable stops
only the acceptance of commands, and accepted commands run to their end. A
plane is given new reads
only while its bit of the plane enable mask is 1 and it is up. Clearing a
plane's bit stops new reads on it. Reads already issued finish, and so do the
one or two reads that may already have been handed to the plane, which are
sent as soon as the plane can take them (section 10).

STATUS.miss is 1 while translation is stalled on a key that missed the key
cache, and MISS_KEY then holds that key. MISS_KEY reads zero while no miss is
pending. STATUS.sync is 1 when every row
allocated before the last fill or invalidate has retired (it is 1 after
reset). STATUS.idle is 1 when no command is queued or running and no row is in
flight. A row retires when the host takes its last beat, so STATUS.idle stays
0 while a beat waits on ``host_``. STATUS bits 15:8 show which planes are up.

A write of 1 to KEY_COMMAND fills the key cache with FILL_KEY, the base
address and the length. A write of 2 invalidates FILL_KEY. A write of 3
rejects the pending miss, so every remaining row of that command completes
with the error flag. A write of 0, or of 3 while no miss is pending, does
nothing. ``cfg_irq`` is STATUS.miss AND IRQ_ENABLE[0], and it is low
while ``hresetn`` is asserted. The counters are cleared by ``core_rst_n``
only.

5 Key cache and translation
---------------------------

The key cache has 256 sets of two ways, indexed by key bits 7:0. Each entry
holds key bits 31:8, a base address (a 4 KB aligned 52-bit address) and a
length in 4 KB pages. Valid and least-recently-used bits are cleared by
``core_rst_n``.

A command's key is looked up once, before its first row, and again before the
next row after any fill or invalidate. A command of an illegal row size makes
no lookup, since translation fails its rows at once, so it never stalls on a
miss and leaves the LRU bits unchanged. A hit makes its way the most recently
used. A miss stalls translation until a fill of that key or a reject. A fill
overwrites the way that already holds its key, else an invalid way, else the
least recently used way, and makes the filled way the most recently used. An
invalidate clears the way that holds its key, if any.

Row ``r`` of a command with index ``i`` reads ``row_bytes`` bytes at remote
address ``base + i x row_bytes``. The row is out of bounds, and fails, when
``(i + 1) x row_bytes`` exceeds the length in bytes.

6 Reorder store and ordering
----------------------------

Rows are allocated reorder slots in index order from a ring of 512 slots of
128 bytes. A row of ``b`` bytes takes ``ceil(b / 128)`` consecutive slots
(modulo 512). A row is retired only when all its slots are valid, and a row's
slots become valid together when its read completes (good or failed), or at
once when it fails translation. Retirement follows the ring, one beat per
core cycle at most.

7 Network frames
----------------

7.1 Read request
~~~~~~~~~~~~~~~~

A read request is a frame of two words on ``macN_tx``. Its fields are listed
in the following table.

======  ========  ===========================================================
Word    Bits      Field
======  ========  ===========================================================
0       7:0       opcode, 0x01
0       13:8      tag
0       19:16     generation
0       41:32     byte count of the row
0       95:64     remote key
0       127:96    header check
1       63:0      remote address
======  ========  ===========================================================

All other bits are zero. The header check is ``0xA5C35A3C`` XOR the three
32-bit words in bits 31:0, 63:32 and 95:64 of word 0.

7.2 Read response
~~~~~~~~~~~~~~~~~

A read response is a header word followed by the row's payload, 16 bytes per
word, on ``macN_rx``. Payload byte ``p`` of the row stands in word
``1 + p / 16`` at byte ``p mod 16``. The header fields are listed in the
following table.

======  ========  ===========================================================
Word    Bits      Field
======  ========  ===========================================================
0       7:0       opcode, 0x81
0       13:8      tag
0       19:16     generation
0       41:32     byte count of the row
0       127:96    header check, computed as for the request
======  ========  ===========================================================

The other header bits are ignored by the engine, but they enter the check.

7.3 Matching rules
~~~~~~~~~~~~~~~~~~

The outcome of every response frame is listed in the following table, in the
order in which the rules apply.

==================================================  =========================================
Frame                                               Outcome
==================================================  =========================================
header check or opcode wrong                        dropped and counted, tag unchanged
tag not outstanding, or generation differs          dropped and counted
byte count differs from the request's               dropped and counted, tag unchanged
header matches; frame ends with error               row completes with error, tag freed
header matches; frame ends at the wrong length      row completes with error, tag freed
header matches; frame ends with a gap               row completes with error, tag freed
header matches; right length, no error              row completes good, tag freed
==================================================  =========================================

Once a header has matched, the tag's timer stops and the row completes when
the frame ends. A read whose header has not matched within the lifetime L of
its tag allocation times out: its row completes with the error flag and the
tag is freed. When a header match and the timeout of its tag fall in one core
cycle, the match wins. The generation of a tag advances by one at every
allocation, so a second response to one request is dropped. Because the
generation has four bits, this holds only while the network delivers every
response within L of its request, which is the network's duty. The timer
counts in units of 1,024 core cycles, so a read falls due between L and L plus
one unit after allocation. A read times out on the L in force at its
allocation. The tag table tests one tag a core cycle in turn, and takes no
timeout while the commit-only beat of the one before waits for the plane's
hold register, so reads of one plane that fall due together time out one
after another. The n-th of them times out within n x 70 core cycles after
they fell due, and 19 core cycles later for each data beat of the plane that
the merge takes ahead of its commit-only beat (the grant bound of
Torpoint-GRE specification, section 6.4).

After a reset of either domain a plane stays down until its handshakes have
ended and its quiet period has passed. The plane's unit count stands while the
plane is stopped, so the quiet period counts only units in which the plane
runs. The plane comes up when the count has passed the latest of three
deadlines: the count at the stop plus the largest L written while the plane
is stopped; the deadline of a quiet period that had not passed when the plane
stopped, which after a core reset is L at its reset value; and, for every read
that the stop ended, the count at its allocation plus its own L. A port reset
therefore keeps the plane down for L plus one unit of running whether or not
reads were outstanding. A read that the stop ended holds the plane down at
least L after its allocation, since the count stands while the plane is
stopped, and a response from before a reset never matches a read issued after
it while LIFETIME is kept as Torpoint-GRE integration notes, section 4.4,
require.

Frames that a plane cannot take are dropped whole in the partition before
any rule applies. This happens to a frame whose first word arrives while the
plane's response FIFO has no room for it or still owes the end of an earlier
frame that lost a word, or while the plane is stopped after a core reset or
after a port reset has ended, until its handshakes have completed
(section 10). The partition
keeps one owed drop flag for each plane and sends a single drop marker to the
core side when the FIFO next takes a word between frames, so DROP_COUNT
counts each spell in which one or more frame starts were lost once. The count
is a lower bound on the frames lost in such spells. Words that arrive while
``port_rst_n_N`` holds the port domain in reset are dropped and not counted,
since the counters belong to the core domain.

8 Port partition (gre_port)
---------------------------

The partition is hardened once and placed eight times. Its ports are listed in
the following table. The MAC ports are the plane's, unchanged.

=================  ===  =====  =====  ===================================================
Port               Dir  Width  Clock  Description
=================  ===  =====  =====  ===================================================
core_clk           in   1      -      core clock
core_rst_n         in   1      -      core reset, active low, raw
port_clk           in   1      -      plane clock
port_rst_n         in   1      -      plane reset, active low, raw
mac_tx_*           out  130    port   transmit stream (valid, data, last)
mac_tx_ready       in   1      port   transmit word accepted
mac_rx_*           in   131    port   receive stream (valid, data, last, error)
req_valid          in   1      core   read request offered
req_ready          out  1      core   read request accepted
req_addr           in   64     core   remote address
req_key            in   32     core   remote key
req_bytes          in   10     core   row byte count
req_slot           in   9      core   first reorder slot of the row
req_lifetime       in   16     core   LIFETIME register, its reset value in core reset
beat_req           out  1      core   a beat waits in the hold register
beat_bank          out  1      core   bank of the waiting beat (slot bit 0)
beat_urgent        out  1      core   the response FIFO is at least half full
beat_grant         in   1      core   one-cycle grant
beat_data          out  1024   core   beat data, zero except after a grant
beat_slot          out  9      core   slot of the beat
beat_write         out  1      core   the beat carries data to write
beat_commit        out  1      core   the beat ends its row and commits it
beat_count         out  2      core   slots of the row minus one, with the commit
beat_error         out  1      core   the row failed, with the commit
stat_up            out  1      core   plane up: handshakes done and quiet time over
stat_timeout       out  1      core   pulse for each read that timed out
stat_error         out  1      core   pulse for each row committed with error
stat_drop          out  1      core   pulse for each response frame dropped
scan_en            in   1      -      scan shift enable
scan_mode          in   1      -      scan mode
scan_in            in   6      -      chain inputs
scan_out           out  6      -      chain outputs
=================  ===  =====  =====  ===================================================

A request is transferred when ``req_valid`` and ``req_ready`` are both high.
``req_ready`` is high only while the plane is up, a tag is free and the
request FIFO has room.

A beat is granted in the cycle after ``beat_grant`` is sampled high. The
partition then loads its output register from the hold register, so that
``beat_data``, ``beat_slot``, ``beat_write``, ``beat_commit``, ``beat_count`` and
``beat_error`` are valid for exactly one cycle and are zero in every other
cycle. ``beat_req`` falls, or shows the next beat, from that same cycle. A
commit marks slots ``beat_slot - beat_count`` to ``beat_slot`` (modulo 512)
valid. A commit with ``beat_write`` low writes no data.

Normally a beat is written in its bank's write cycle. Bank 0 is written on
odd core cycles and read on even ones, bank 1 the other way round, counted at
the reorder store. While ``beat_urgent`` is high, the top may grant the beat
for its bank's read cycle, and retirement then skips that cycle.

9 Resources shared by requests
------------------------------

Requests can meet on one address or resource in the cases listed in the
following table, with the outcome of each.

=====================================================  =============================================
Case                                                   Outcome
=====================================================  =============================================
AHB fill and a lookup of the same set, one cycle       the fill is done first; the lookup sees it
fill and invalidate of one key, back to back           in AHB order; each waits for the previous
fill of a key that a running command uses              next row of that command looks up again
invalidate of a key that a running command uses        next row looks up again and misses
two responses with one tag and generation              the first to match wins; the second is dropped
response and timeout of one tag, one cycle             the response wins (section 7.3)
write of a slot and the retirement read of it          impossible: a slot is read only once valid
write and retirement read of one bank, one cycle       only with beat_urgent; the read waits two cycles
two partitions granted for one bank, one cycle         impossible: one grant per bank write cycle
DMA return and core reset                              returns of earlier requests never enter
AHB access to a core register during core reset        ERROR response; nothing is written
core reset during the handshake of an AHB access       OKAY and done, or ERROR and nothing written
read handed to a plane that then goes down             sent once the plane is up; later rows wait
host_ready low while a beat is offered                 the beat and its fields hold
=====================================================  =============================================

10 Resets of one domain
-----------------------

The effect of each reset applied alone is listed in the following table. In
every case the other domains keep running and keep their state, except as
stated.

============================  ===========================================================================
Reset                         Effect
============================  ===========================================================================
core_rst_n                    Commands, index ring, key cache valid and LRU bits, rows in flight, tags,
                              registers and counters are cleared. ``cmd_ready``, ``dma_req_valid``,
                              ``dma_rsp_ready`` and ``host_valid`` fall at once, so a DMA request or host
                              beat on offer is withdrawn, and a row can end on ``host_`` without its last
                              beat. The DMA drops its earlier returns. Each plane finishes the request
                              frame it is sending. Until its port side sees the reset, up to about one
                              ``core_clk`` and two ``port_clk_N`` cycles after the assertion, it can
                              also start the frame of a request already in its request FIFO, and
                              finishes that frame too. It then stops, and drops response words until
                              its handshake completes. Each plane then stays down for the quiet period of
                              section 7.3, at least L plus one unit with L at its reset value. AHB
                              accesses to core registers end with ERROR and change nothing until the
                              core domain is out of reset.
port_rst_n_N                  Plane N stops at once, its transmit frame is cut and its receive words
                              are dropped. Every outstanding read of plane N completes with the error
                              flag, and plane N stays down until its handshake completes and the quiet
                              period of section 7.3 has passed. The one or two reads already handed to
                              plane N and not yet taken by it wait, and are sent when plane N is up
                              again. The other planes go on, but rows retire in index order, so
                              retirement stops at the first waiting row until its read has completed.
hresetn                       The AHB slave and ``cfg_irq`` are reset. An access whose handshake had
                              reached the core domain completes there; the result is not returned. All
                              core registers keep their values.
============================  ===========================================================================

Each crossing FIFO of a plane is reset from either domain's reset through a
synchronized handshake, and neither side runs again until both have seen it.
A reset of the core domain is acknowledged by the port side only after the
transmit frame in progress has ended. After its reset ends, a domain takes
transfers as section 2 states, the core domain with ``cmd_ready`` subject to
CONTROL.enable.
