Torpoint-GRE design review
==========================

1 Review table
--------------

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Findings R1 to R12 come from the first review and
R13 to R18 from the second, whose fixes changed the plan (row sizes, bank
stealing, reset handshake, key-cache epoch, timers and Gray bounds). R19 and
R20 were found while the sizes and margins of the specification were derived,
and R21 to R26 by the protocol models. R27 to R42 come from the top's first
placement, which missed ``core_clk`` by about 1 ns at the slow corner on paths
across the die, and from the testbench runs on the RTL. Their fixes changed
the top's RTL, and the slacks quoted are those after the top's clock tree.
R47 and R48 come from a review of a change to the merge proposed after
release 1.0, made from the requirements, the specification and the RTL
before the change was written. R49 and R50 are faults of release 1.1 found
after it, and R51 and R52 come from a review of their repair, made from the
requirements, the specification and the repaired RTL. The findings are listed in the following
table, with the fix, or the reason for none, and the test or run that
covers each.

The top-level testbench has three runs, ``workload``, ``resets`` and
``short_resets``. The other
names used below are phases of these runs: ``rows128`` and ``drain`` belong to
``workload``, and ``sizes``, ``keys``, ``faults``, ``backpressure`` and
``core_resets`` to ``resets``. A case named in a run is one of the testbench
cases of Torpoint-GRE protocol models, section 7. The top placement run r5 is
the placement of the top from the RTL with these fixes. The protocol models are
``model/gre_messages.m`` and ``model/gre_pipeline.m``, run by ``make model``,
and each model variant, run by ``make model-variants``, is a model with one of
its rules switched off that must give its counterexample. The floorplan check
is the script in CI that holds the placed design to the floorplan and scan
targets, and sign-off checks are those of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a quad stage and a root, a cut through partition 2 carries about
       2,970 wires (partition 3's bus, the quad output and the request buses)
       against about 1,630 horizontal tracks.
     - serious
     - The merge is two OR chains toward the centre, so a cut through the row
       carries one beat bus (1,054 wires against about 1,273 tracks on M4 and
       M6). The chains use the reserved third of the partitions' M6, and the
       request buses run over the reorder row.
     - track count of the top floorplan (90% limit at every cut), the top's
       global-route overflow map, placed timing of the merge path
   * - R2
     - A 512-byte frame whose ``mac_rx_error`` comes with its last word has
       had beat 0 written and retired before the error arrives. A damaged
       header can also match another tag.
     - serious
     - The header carries its own check word, tested on the first word. A
       row's slots become valid only by the commit on its last beat, which
       carries the frame's status.
     - ``faults`` (receive error on the last word of each beat of 1-, 2- and
       4-beat rows, corrupted tag naming another outstanding read)
   * - R3
     - With response FIFO pointers at 13 and 13, ``port_rst_n_3`` alone moves
       the write pointer to 0, three Gray bits at once, and the core side reads
       19 stale words. A core reset alone replays stale requests.
     - serious
     - Each crossing FIFO is reset from either side by a four-phase handshake
       whose request flop the reset sets, and neither side runs until both
       have seen it. The receive parser restarts at the next frame start.
     - ``resets`` and ``core_resets`` (each reset alone in mid-traffic, in
       each cycle of a crossing, at four cycles), ``gre_messages.m``
   * - R4
     - Tag 5 of plane 3 is outstanding at generation 0 when ``core_rst_n`` is
       asserted alone. The plane reissues tag 5 at generation 0, and the old
       response, late by more than the timeout, retires as the new row.
     - serious
     - The response lifetime L is a register. A tag times out at L after its
       allocation, and after any reset the plane stays down for a quiet period
       of L. Generations are a second guard.
     - ``gre_messages.m`` and its variant ``quiet_zero``, ``faults``
       (responses later than the timeout), ``core_resets`` (responses in
       flight across a core reset, case ``quiet_after_core_reset``)
   * - R5
     - Ten of 32 returns of a block have arrived when ``core_rst_n`` is
       asserted. After release, the eleventh return is taken as the next
       command's first eight indices, and every row reads the wrong offset.
     - serious
     - The DMA channel shares ``core_rst_n`` and drops the returns of requests
       issued before it, as the interface and the integration notes require.
       ``dma_rsp_ready`` stays low in reset.
     - ``core_resets`` (core reset with DMA returns in flight, no return
       accepted during reset)
   * - R6
     - A fill of key K commits to way 0, a core reset drops the acknowledge
       and the fill is repeated into way 1, so a later lookup hits both ways.
       The tag SRAM is also unknown after power-up.
     - serious
     - A fill overwrites the way that already holds its key. Valid and LRU
       bits are flops cleared by ``core_rst_n``. An AHB access to a core
       register during a core reset ends with ERROR.
     - ``keys`` (refill of a present key), ``core_resets`` (reset in each
       cycle of a register write, access during reset), the four-state reset
       simulation
   * - R7
     - With a strict double buffer, line rate at 128-byte rows holds only for
       a DMA latency under 128 core cycles (109 ns). At 500 ns the engine
       delivers 365 Gb/s.
     - serious
     - The index SRAMs form one 512-entry ring, refilled per 32-byte block
       with requests issued ahead. Line rate tolerates 756 core cycles
       (645 ns), and the testbench's DMA answers after 400.
     - ``rows128`` (``payload128_gbps`` of 697 Gb/s at least)
   * - R8
     - Partition 2 waits with beat A for slot 17 while partition 0 is granted
       beat B for slot 40. The merge register captures A OR B for slot 57. A
       request still high in the grant round trip is granted twice.
     - serious
     - A hold register keeps the waiting beat, and the output register is
       loaded only on the grant and reads zero otherwise. A granted partition
       is masked for the round trip.
     - ``gre_pipeline.m`` and its variant ``no_grant_mask``, ``workload``
       (all planes at line rate, case ``grant_round_trip``)
   * - R9
     - At 560 x 224 um with partitions of 64 x 110 um, the top starts at 40
       to 43%, while the partition's own storage fills 56% of its footprint.
     - serious
     - The partition's aspect ratio is the free variable. The outline follows
       from the cell areas of the first synthesis so that both levels start at
       52% at 2.5:1, and the merge band stays thin.
     - floorplan check (utilization of each level, channels), outline limits
       at RTL freeze
   * - R10
     - With 512-byte rows the store holds 128 rows, 16 a plane, so 32 of the
       48 tags stay idle and 8 x ``TAGS`` overstates the rows in flight.
     - minor
     - Rows in flight are the smaller of 8 x ``TAGS`` and 512 over the slots
       per row. The covered round trips are 553 ns for 128-byte rows and
       676 ns for 512-byte rows, 532 ns at worst (192-byte rows).
     - ``workload``, ``rows128``
   * - R11
     - The plan allowed only whole 128-byte beats, so a 320-byte row had no
       encoding.
     - minor
     - Rows take whole slots, and the last beat's byte count travels on
       ``host_bytes``. The step was later set to 64 bytes (R13).
     - ``sizes`` (every legal size from 128 to 512 bytes)
   * - R12
     - A ``host_`` output registered at 495 ps of insertion delay misses a
       50% output budget counted from the ideal clock.
     - none
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion is not charged to them. Port registers must arrive within
       5% of the period of their mean.
     - sign-off port budgets and port-register skew
   * - R13
     - Rows of 144 bytes take two slots for ten words, so eight planes bring
       16 beats in 15 core cycles against one write per cycle, and the write
       path overflows.
     - serious
     - Row sizes are 128 to 512 bytes in 64-byte steps. The worst case is
       192 bytes at 0.821 beats per cycle. Any other size completes every row
       of the command with the error flag and issues no read.
     - ``sizes`` (144, 200 and 500 bytes as illegal sizes),
       ``backpressure`` (every legal size on all planes), ``gre_pipeline.m``
   * - R14
     - With 128-byte rows and every second index out of bounds, the failed
       rows take the odd slots and all reads go to bank 0, writable in half
       the cycles. The response FIFOs overflow within a few hundred cycles.
     - serious
     - Bank stealing. A partition whose response FIFO holds 8 of its 16 words
       raises ``beat_urgent`` and may be granted for its bank's read cycle, and
       retirement skips that read.
     - ``gre_pipeline.m`` and its variant ``read_on_steal``, ``sizes``
       (out-of-bounds rows among good ones, the single-bank case at line rate,
       case ``steal_in_head_bank``), ``backpressure``
   * - R15
     - A request held by a paused MAC outlives the quiet period after a core
       reset, leaves with tag 0 and generation 0, and its old response
       matches the new use of the tag.
     - serious
     - The port side acknowledges a core reset only after the frame on
       ``mac_tx`` has ended, and the quiet period of L starts when the
       handshake completes.
     - ``gre_messages.m``, ``core_resets`` (core reset while ``mac_tx_ready``
       holds a request frame, case ``quiet_after_core_reset``)
   * - R16
     - A running command keeps using a key that firmware has invalidated or
       replaced.
     - serious
     - Every fill or invalidate makes translation look up the active
       command's key again before its next row. STATUS.sync reads 1 once every
       row allocated before the change has retired.
     - ``keys`` (fill and invalidate of a running command's key, STATUS.sync)
   * - R17
     - A tag times out while its response is arriving. The tag is reallocated,
       and the old frame then commits the new row's slot.
     - serious
     - Frames are contiguous, and a gap ends them as failed. A tag's timer
       stops when its header matches, and the assembler always ends a matched
       frame with its commit. A match and a timeout in one cycle go to the
       match.
     - ``gre_messages.m`` and its variant ``timer_runs_on``, ``faults`` (gaps,
       late and withheld responses, case ``match_near_timeout``)
   * - R18
     - Bounded to 1.28 ns, the bits of a core-to-port Gray pointer can skew
       by more than one source period (853.333 ps), and the port side reads
       a value that the pointer never held.
     - serious
     - Every Gray pointer, handshake flag and read storage row of the
       partition's crossings is bounded to 853.333 ps, with clock latency
       ignored. The locked limit stays at 1.28 ns.
     - sign-off timing and clock-domain-crossing checks of ``gre_port``
   * - R19
     - Solved with the plan's cell areas (4,056 um2 per partition, 4,000 um2
       of top cells) and the floorplan's margins (13.5 um band, 4.32 um north
       channel, south strip and side edges), the outline equations give the
       top at most 47% at 2.5:1.
     - serious
     - None yet. Both levels reach 52% only while the partition's cell area
       stays under about 3,070 um2 (4,100 um2 with the bare column). The
       outline is recomputed from the first synthesis, and any shortfall of
       the top stands against its utilization target.
     - floorplan check (utilization of each level)
   * - R20
     - With one round-robin pointer for all grants, a stolen grant to
       partition 6 moves the pointer past partition 5, which was next for a
       write cycle of the same bank. Partition 5 can be passed over again and
       wait beyond the 16-cycle grant bound.
     - minor
     - Stolen grants follow a round-robin order of their own and are made
       only when no write-cycle grant is possible.
     - ``gre_pipeline.m`` (waiting beat eventually granted),
       ``backpressure``
   * - R21
     - With a quiet period of exactly L, a response that reached ``mac_rx``
       just inside L is still in the response FIFO when the plane comes up
       after a core reset, and matches the first new read of its tag and
       generation.
     - serious
     - The quiet period is L plus one unit of 1,024 core cycles.
     - ``gre_messages.m`` and its variant ``quiet_lifetime``, ``core_resets``
       (case ``quiet_edge_response``)
   * - R22
     - Firmware has raised LIFETIME to 40 units. A core reset restores 12
       units, so the quiet period ends while a response from before the reset
       can still arrive, and it completes a new read with its data.
     - serious
     - None yet. LIFETIME must stay at or below its reset value where a core
       reset can occur while a response to a read allocated with a larger
       value can still arrive, even after a port reset has ended the read.
       Keeping LIFETIME through a
       core reset, or resetting it only with ``hresetn``, would remove the
       hazard, and needs a change of the interface.
     - ``gre_messages.m`` variant ``core_quiet_short``, ``core_resets`` (case
       ``core_reset_programmed_lifetime``)
   * - R23
     - Counted from the request's departure on ``mac_tx``, the lifetime lets
       a tag whose request waits in a paused MAC time out and be reused, and
       the late response then meets only the generation as a guard.
     - serious
     - L is counted from the tag's allocation to the header on ``mac_rx``, so
       it covers the request FIFO and any MAC pause, and firmware programs it
       so.
     - ``gre_messages.m`` variant ``lifetime_from_mac``, ``faults`` (case
       ``paused_mac_timeout``)
   * - R24
     - A core reset while a response frame is arriving leaves the parser
       inside the frame, and its payload words reach the assembler without a
       header after the handshake.
     - serious
     - When the port side sees a core reset inside a frame, the parser drops
       the rest of the frame up to its last word.
     - ``gre_messages.m`` variant ``parser_no_resync``, ``core_resets`` (case
       ``core_reset_mid_frame``)
   * - R25
     - The network answers a request twice. Before the duplicate arrives the
       tag is reused until its generation comes round again, and the
       duplicate completes the later read. Sixteen reuses take about 9 us at
       line rate, within the 10.49 us of the LIFETIME reset value.
     - serious
     - None in the design. The network must deliver at most one response per
       request, or a duplicate before its tag has been reused sixteen times,
       as the integration notes require.
     - ``gre_messages.m`` variant ``duplicate_response``, ``faults`` (case
       ``duplicate_response``)
   * - R26
     - Partition 0 (latency 4) is granted in cycle c and partition 2
       (latency 3) in c+1, both for the write cycle c+5. Their beats meet at
       the chain-end register and are ORed together.
     - serious
     - The arbiter books the SRAM cycle of each grant in a five-entry shift
       register and grants no beat whose cycle is booked.
     - ``gre_pipeline.m`` variant ``no_arrival_booking``, ``workload`` (case
       ``mixed_latency_grants``)
   * - R27
     - The dispatcher's one register set drives the request bus (address, key,
       byte count, slot) into all eight partitions across the die, and every
       plane's ``req_ready`` reaches its plane choice. The paths from
       ``u_dispatch`` to ``u_port0`` to ``u_port7`` miss by 843 to 1,180 ps.
     - serious
     - A plane link beside each partition holds a two-entry skid buffer with a
       registered room flag and drives ``req_`` from registers. The dispatcher sends
       from one register set per half of the row with a one-hot send, and its plane
       choice reads only registered room, plane-up and mask bits. A row reaches
       ``req_valid`` in two cycles, a plane takes at most one request in three
       cycles, and a request handed to a link waits there while its plane is down.
     - ``workload`` (all three throughput figures), ``resets`` (port resets in
       mid-traffic), top placement run r5
   * - R28
     - The static LIFETIME register in ``u_cfg`` drives ``req_lifetime`` of every
       partition across the die, -394 to -541 ps at ``u_port4`` to ``u_port7``.
     - serious
     - Each plane link keeps a registered copy. It follows a write one cycle late,
       which is exact because LIFETIME changes only by a register write.
     - ``resets`` (reads at a written LIFETIME, quiet periods after the core
       resets), top placement run r5
   * - R29
     - ``stat_up``, ``stat_timeout`` and ``stat_drop`` of each partition run
       across the die into the register block and the plane choice, up to
       -1,800 ps before repair.
     - serious
     - The plane links register them beside the partitions. ``stat_up`` reaches
       the plane choice through two registers and STATUS through three, and the
       events reach their counters in five edges.
     - ``workload`` and ``resets`` (counter checks, planes up after each reset), top
       placement run r5
   * - R30
     - The chain-end full flags mask the 1,024-bit root in all eight slices, about
       1,100 loads each (``west_end_full``, -1,027 ps), and the mid flags mask the
       end registers' inputs, 568 loads (-551 ps).
     - serious
     - A chain register takes its beat and, one cycle later, the zero behind it,
       so it reads zero when empty, and the end registers and the root are a plain
       OR. Each 128-bit group and the field group keeps its own clear flag beside
       its clock gate. The merge's checks hold out of reset only, since a beat
       granted in the cycle of a core reset still leaves its partition at the first
       reset edge.
     - ``workload`` (merge checks of one-hot inputs at line rate), ``core_resets``
       (core reset in mid-traffic), top placement run r5
   * - R31
     - ``beat_grant`` of each partition is driven from the arbiter's grant
       pipeline across the band (``chosen[1][6]`` to ``u_port6``, -445 ps).
     - serious
     - Each partition's ``beat_grant`` leaves a register of its own, loaded from the
       pipeline stage before it. A choice reaches the SRAM write in six cycles and
       a beat request its grant one cycle later than before, the mask covers the
       longer round trip, and a beat still reaches the SRAM on the 4th edge from
       partition 0 and the 3rd from partition 3.
     - ``workload`` (cases ``grant_round_trip`` and ``mixed_latency_grants``, the
       single-bank case), top placement run r5
   * - R32
     - One write register per slice drives the pins of both macros of its pair
       through the bank select (``write_bank`` to the macro pins, -873 ps over 2,130
       endpoints).
     - serious
     - Each bank of a pair has its own write register (valid, address and data)
       behind its own clock gate, loaded only for beats of its bank. The write into
       the SRAM keeps its one cycle.
     - ``workload``, ``resets`` (datapath phases), top placement run r5
   * - R33
     - ``host_ready`` runs from its pin into the output clock gates of all eight
       slices (-861 ps).
     - serious
     - ``host_ready`` cannot be registered, because the host stream's valid/ready
       rule allows no ready latency. It meets one AND-OR in front of each output
       clock gate, whose other inputs come from registers, and the output register
       is gated in groups of 32 bits. The integration notes state that the 50% input
       budget is what the design needs.
     - ``backpressure``, ``drain`` (``retire_gbps``), top placement run r5
   * - R34
     - ``host_data`` leaves the slices' output registers through an inverter,
       since the kit's flops have only an inverted output (-385 ps), and
       ``host_valid`` is an AND of the output flag with the reset.
     - serious
     - Every ``host_`` output leaves a register that drives only its pin and holds
       the complement, so that its QN pin drives the pin. ``host_valid`` has its own
       flop and one AND with the reset of a synchronizer beside the host pins, and
       the error count takes its own copy of the fields.
     - ``workload``, ``core_resets`` (``host_valid`` low from the reset's
       assertion), top placement run r5
   * - R35
     - ``cmd_valid`` runs from its pin into the enables of the command queue's
       clock gates (-538 ps).
     - serious
     - The command port is registered at the pins and the queue is written from
       that copy. ``cmd_ready`` is a register that reserves an entry for each cycle
       in which it is high, and commands reach the index fetch and translation one
       cycle later.
     - ``workload``, ``resets`` (commands after each reset), top placement run r5
   * - R36
     - ``dma_rsp_data`` runs from its pin into the return buffer (-470 ps), and
       ``dma_rsp_ready`` is formed from that buffer's state.
     - serious
     - Returns are registered at the pins and ``dma_rsp_ready`` leaves a flop. At
       most two returns are taken back to back, and the second waits in the port
       register while the first block is written.
     - ``rows128`` (``payload128_gbps`` at the stated DMA latency), ``core_resets``
       (DMA returns in flight), top placement run r5
   * - R37
     - The index SRAMs' address and write data are selected at the macro pins by
       the write step (``write_step`` to the data pins, -637 ps), and the index
       fetch loads its issue registers under ``fetch_valid`` from the command queue
       (-151 ps by the synthesis estimate).
     - serious
     - Every index SRAM pin is driven from a register beside its macro, so a read
       returns in two cycles, and the output buffer holds four entries to keep one
       index a cycle. The index fetch takes a command one cycle after it sees it.
     - ``rows128``, ``sizes``, top placement run r5
   * - R38
     - The command queue's key drives the key cache's SRAM address and set-state
       multiplexer (``exec_key`` to ``op_state``, -584 ps).
     - serious
     - An accepted operation lands in a register beside the SRAMs first, so a
       lookup, fill or invalidate is answered in three cycles.
     - ``keys``, top placement run r5
   * - R39
     - The row size from the command queue feeds a one-stage multiply
       (``exec_row_bytes`` to ``product``, -652 ps), and ``row_ready`` reaches the
       translation state (-424 ps).
     - serious
     - The command and its descriptor are copied beside the datapath, the multiply
       is cut into partial sums and their sum, and a four-entry row FIFO with places
       held for every index taken keeps every stage from stalling. A row is offered
       four cycles after its index, and a command ends one cycle after its last
       row.
     - ``sizes`` (every legal row size), ``keys``, ``workload``, top placement run
       r5
   * - R40
     - The dispatcher's idle flag is formed from ``pending_slots`` in the read path
       of the register block (-381 ps).
     - serious
     - The idle flag is a register formed from the next counts, and the register
       block reads registered copies of its status inputs, so STATUS and MISS_KEY
       are one core cycle older.
     - ``resets`` (register checks, STATUS.idle), ``keys`` (MISS_KEY), top placement
       run r5
   * - R41
     - A core reset 1 ns into an AHB write of LIFETIME ends the write with ERROR,
       yet LIFETIME then reads the written value, because the AHB side withdrew its
       request after the core side had taken it.
     - serious
     - A raised request is never withdrawn. The core side answers every request as
       done or refused, and refuses one that arrives while it is in reset, which
       then writes nothing. The AHB side samples the core reset flag once more
       before the request rises, which adds one ``hclk`` wait state to every access
       of a core register.
     - ``resets`` (core reset in each cycle of a register write, accesses during a
       core reset)
   * - R42
     - An AHB write at the first ``hclk`` edge after ``hresetn`` rises meets the
       slave still in reset, whose HREADYOUT is high, and is lost without an error.
       The interface gave no edge count for the release.
     - minor
     - None in the design. The interface states the first transfer of every
       domain: an address phase sampled at the third ``hclk`` edge after
       ``hresetn`` rises, or later, is served.
     - ``resets`` (accesses after each ``hclk`` reset)
   * - R43
     - The top's global route overflows with every arrangement of the merge band
       tried: by 0.89 to 1.20 million tracks, over half of the die above what
       detailed routing can fill, the band's centre at about 29 times its capacity.
       A detailed route taken through the overflow stopped at 1.7 million
       violations.
     - critical
     - Reduced, open. The causes found in runs r12 to r21 and their fixes: ORs of
       three beat buses placed between partitions (one kept OR per partition,
       in a strip under it); the MAC inputs' hold delay taken from buffers in
       the band (R44); mid registers' inverters placed at the centre (kept with
       their registers, one band group a cell); the partition's reserved M6
       spread over its height out of the router's reach (its south third
       instead); too few tracks in the band (28.08 um). The overflow fell to
       17,818 tracks and the detailed route to 9,404 violations, where the join
       strip meets the plane links and the chain ends. The band's groups there
       need more room. After the tree, hold and slew repair, the band's groups
       stood at 75 to 90% cell density in its upper two thirds while its lower
       third held 0 to 25%; with one site of padding on each side of every
       cell, the overflow fell to 265 tracks and the detailed route to two
       markers (r26). Those two lay at the read pin rd_out[0] of the upper
       front-end SRAMs, which stood on the lower ones without a gap; with a
       row between them and the global route weighted by slack, the overflow
       is 39 tracks and the detailed route ends with no marker (r37).
     - top runs r12 to r37 (global and detailed route), sign-off's routing
       and DRC checks
   * - R44
     - A partition clocks its MAC registers about 75 ps after its ``port_clk``
       pin at the fast corner, which its timing view charges to the hold time of
       every MAC input. The top's MAC inputs have no minimum delay outside, so
       each needs that much hold delay between the die pin and the partition
       pin. The north channel had no rows, and the repair put up to eight
       buffers on each input in the band, 110 um away (15,182 buffers on r11).
     - serious
     - The north channel is 3.24 um with rows 1.08 um above the partitions,
       each MAC and port clock port stands exactly above its partition pin, and
       the port buffers and two or three HB4xp67 hold cells of each input stand
       there.
     - top runs r14 to r23 (hold after the tree at the fast corner)
   * - R45
     - With the partition's reserved M6 in its south third only, its cells
       there reach the M6 supply straps over 37 um of M5, and the partition's
       static drop rose to 0.90% against its 0.75% share.
     - serious
     - One supply pair in a 1.6 um gap in the middle of the reserved region,
       which reaches 1.6 um further north so that the top keeps its tracks.
     - ``ir`` of the partition's sign-off
   * - R46
     - Routed, the top misses setup by up to 218 ps at SS on 581 endpoints, all
       single-cycle paths across the die: the translator's row pointer and
       command key to the dispatcher's intake (about 200 um), the dispatcher's
       request fields to plane links 2 and 3, the configuration's plane mask
       and lifetime to the dispatcher and link 7, and the west chain's mid to
       end registers. The repair after the tree prices wires at M4 and saw
       them as met (-16.8 ps); neither the ECO round on the routed wires nor a
       repair on the global routes closed them.
     - critical
     - Three register stages are in the RTL. The plane mask and LIFETIME are copied once in the dispatcher's
       centre column. Each plane link takes its request into an arrival
       register that loads on ``send_valid`` alone, so a plane takes at most
       one request in four cycles and a row reaches ``req_valid`` in three.
       The translator writes each row from its output registers into one of
       four intake entries of the dispatcher against a credit, and the valid
       flag, slot count, key update notice and credit return are registered
       at both ends, so a row reaches the intake six cycles after its index.
       The chains' mid-to-end step is unchanged. A register there would put
       partitions 0, 1, 6 and 7 five edges from the SRAM and move every grant
       offset and SRAM booking of the arbiter, which the pipeline model
       checks, for 10 endpoints whose path on r26 ends in a weak buffer with
       0.40 ns of slew. That path is left to the layout's repair. Routed with
       the stages, the wires still missed by 319 ps (r32): they ran two to
       four times their span round the band through chains of BUFx2
       repeaters. The global route now weights nets by slack, and the ECO
       round on the routed wires, allowed to take any gain, sizes and moves
       the repeaters and routes late nets again on faster layers; setup is
       met at every corner in both modes (r37).
     - ``workload`` and ``resets`` on the new RTL (payload 773.3, payload128
       713.0 and retirement 1,199.1 Gb/s), coverage and mutants of the top's
       sign-off, the four-state reset simulation, sign-off's slack check on
       r37 (top runs r32 to r37)
   * - R47
     - A core reset pulse shorter than one cycle holds the merge in reset for
       two edges only. A beat granted in the cycle before the first leaves
       its partition at that edge with its fields cleared but its words, the
       mid register takes the words at the second, and the end register
       takes them at the first edge after reset, when its clear flag is still
       set from reset but the mid register's flag is not. The end register
       then keeps the words until the chain's next beat, and the root ORs
       them into every beat of the other chain, which are written and
       retired with damaged data. Section 3.4 calls any reset length safe.
     - serious
     - The mid registers' flags are set in reset, so that each end register
       loads once after reset and flushes what the mid register took. With
       three or more reset edges the words were already flushed in reset.
     - ``short_resets`` (every good row through the other chain retires
       wrong after each two-edge pulse on the RTL of release 1.0, none on the
       repaired merge), the merge's assertion that no beat enters a register
       without its load enable, top run r45
   * - R48
     - The top misses 52% starting utilization because the band needs about
       28 um for the merge chains. A proposal split the chain ends by slice,
       partitions 2 to 5 joining each slice's west or east end by the side of
       its pair, so that each slice's word runs toward its pair and no words
       run back from the root. Each cut of the band still carries one word of
       every slice, about 1,064 wires against the chain's 1,054, and run r41
       had already taken the root's words out of the band without effect.
       The longest single-cycle paths would grow from about 134 um to 310 um,
       in part within the partitions' 60% output budget.
     - design
     - None in the release. The change was laid out on a branch at the 52%
       outline (r43) and overflowed global routing by 29,760 tracks, with the
       band's cuts as full as in r40, so it was not adopted and the outline
       miss stays listed (section 7.2 of the specification).
     - top run r43 (global route and the guides at every cut)
   * - R49
     - A core reset pulse shorter than one cycle, just after a beat of
       partition 0, 1, 6 or 7 that writes and commits has been granted. The
       pair-boundary register takes the beat at the first reset edge, since
       its load comes from the grant pipeline as it stood before the reset,
       and the chain-end register at the second. The root carries it in the
       first cycle after reset, the store commits its slots, and a later row
       in those slots retires before its own read with the old data.
     - serious
     - Every chain register takes its field group as zero while the reset
       is asserted, so a beat from before the reset can leave only its
       words, which the chain-end registers flush after reset (R47) and
       which write and commit nothing.
     - ``short_resets`` (the pulses on planes 1 and 7 one cycle after the
       grant cycle fail on the RTL of release 1.1), partition run r15, top
       run r47
   * - R50
     - LIFETIME 12, reads outstanding. (a) A core reset, LIFETIME written to
       6, and a port reset within the quiet period: the stop replaced the
       quiet period's end with the count plus 6, and an answer from before
       the core reset matched a new read with its tag and generation. (b)
       LIFETIME written to 1, then a port reset: the quiet period took only
       the new L, and an ended read's answer, still within its own lifetime,
       matched a new read.
     - serious
     - At a stop the plane takes the latest of the count plus the largest L
       written while stopped, the end of an unfinished quiet period (after
       a core reset, L at its reset value) and the deadline of each read
       that the stop ends (the count at its allocation plus its own L), and
       comes up once the count has passed it. The LIFETIME copies and the
       deadline stages are reset, so a short reset leaves no old L behind.
     - ``resets`` (plane 3's port reset after the core resets with LIFETIME
       6, plane 5's port reset after LIFETIME 1, both failing on the RTL of
       release 1.1), ``resets`` and ``short_resets`` on every plane
       (LIFETIME raised while stopped, and reads of 32,766 units ended by
       port resets), ``resets`` on every plane with LIFETIME 12 (planes 0 to
       6 reset with a read allocated in the unit of the stop and plane 7
       with none, each up within L plus one unit and 128 core cycles of its
       release, failing on planes 0 to 6 on the RTL of release 1.2),
       ``gre_messages.m`` variants ``quiet_restarts`` and
       ``quiet_ends_early``
   * - R51
     - A core reset pulse shorter than one cycle during a STATUS read. The
       plane-up status passed three copies without reset (plane link,
       dispatcher, register block), so for two cycles after the reset
       STATUS showed planes up that were down, and the read could end OKAY
       with bits 15:8 set.
     - minor
     - The three copies are reset.
     - ``short_resets`` (four STATUS reads, each across one of the run's
       two-edge pulses, fail on the RTL of release 1.1), the bench's
       ``status_resets`` run (a sweep of 26 pulses, run by hand)
   * - R52
     - LIFETIME raised to 1,000 with reads outstanding on a plane, a port
       reset that ends them, LIFETIME written back to 12 and a core reset.
       The core reset clears the ended reads' deadlines, the plane comes up
       after 13 units, and an answer of an ended read, still within its
       lifetime, can match a new read.
     - documents
     - The rule of R22 now covers responses that can still arrive for reads
       allocated with a larger L, whether or not a port reset has ended
       them (Torpoint-GRE integration notes, section 4.4). A core reset
       clears every deadline by design.
     - none in the bench, since the integration notes forbid the sequence
