// ============================================================================
// gre_port_tags.sv   Tag free list, tag table, timers and plane state
// ============================================================================

module gre_port_tags
  import gre_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       plane_running,

  // Read requests from the dispatcher
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ADDR_BITS-1:0]       req_addr,
  input  logic [KEY_BITS-1:0]        req_key,
  input  logic [BYTES_BITS-1:0]      req_bytes,
  input  logic [SLOT_BITS-1:0]       req_slot,
  input  logic [LIFETIME_BITS-1:0]   req_lifetime,

  // Request FIFO, write side
  output logic                       request_valid,
  input  logic                       request_ready,
  output logic [REQUEST_BITS-1:0]    request_data,

  // Header lookup, answered in the next cycle
  input  logic                       lookup_valid,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  input  logic [GEN_BITS-1:0]        lookup_generation,
  input  logic [BYTES_BITS-1:0]      lookup_bytes,
  output logic                       found_match,
  output logic [BYTES_BITS-7:0]      found_size,
  output logic [SLOT_BITS-1:0]       found_slot,
  output logic [SLOT_COUNT_BITS-1:0] found_count,
  input  logic                       match,
  input  logic                       release_valid,
  input  logic [TAG_BITS-1:0]        release_tag,

  // Commit-only beats of reads that timed out or were cut by a port reset
  output logic                       commit_valid,
  input  logic                       commit_ready,
  output logic [SLOT_BITS-1:0]       commit_slot,
  output logic [SLOT_COUNT_BITS-1:0] commit_count,

  output logic                       stat_up,
  output logic                       stat_timeout
);

  // Row size in 64-byte units, and lifetime units with a sign bit for the
  // deadline test
  localparam int SIZE_BITS   = BYTES_BITS - 6;
  localparam int UNIT_BITS   = LIFETIME_BITS + 1;
  localparam int PICK_GROUPS = (TAGS + 7) / 8;
  localparam int UNIT_LOW    = 9;

  function automatic logic [TAGS-1:0] tag_onehot(input logic [TAG_BITS-1:0] tag);
    tag_onehot = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      if (tag == TAG_BITS'(entry)) begin
        tag_onehot[entry] = 1'b1;
      end
    end
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_number(input logic [TAGS-1:0] onehot);
    tag_number = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      if (onehot[entry]) begin
        tag_number = tag_number | TAG_BITS'(entry);
      end
    end
  endfunction

  function automatic logic [SLOT_COUNT_BITS-1:0] size_slots_minus_one(input logic [SIZE_BITS-1:0] size);
    size_slots_minus_one = SLOT_COUNT_BITS'((size - SIZE_BITS'(1)) >> 1);
  endfunction

  // Tag table
  logic [TAGS-1:0]            free;
  logic [TAGS-1:0]            matched;
  logic [TAGS-1:0]            outstanding;
  logic [TAGS-1:0]            allocate_onehot;
  logic [TAGS-1:0]            expire_onehot;
  logic [TAGS-1:0]            release_onehot;
  logic [TAGS-1:0]            match_onehot;
  logic                       match_held;
  logic [TAG_BITS-1:0]        match_tag_held;
  logic                       release_held;
  logic [TAG_BITS-1:0]        release_tag_held;
  logic [SLOT_BITS-1:0]       entry_slot [TAGS];
  logic [SIZE_BITS-1:0]       entry_size [TAGS];
  logic [GEN_BITS-1:0]        entry_generation [TAGS];
  logic [UNIT_BITS-1:0]       entry_deadline [TAGS];

  // Free-list pick and allocation
  logic [TAGS-1:0]            lowest_free;
  logic [PICK_GROUPS-1:0]     group_free;
  logic [PICK_GROUPS-1:0]     group_first;
  logic [TAGS-1:0]            candidate_onehot;
  logic                       candidate_found;
  logic [GEN_BITS-1:0]        candidate_generation;
  logic                       next_valid;
  logic                       next_valid_next;
  logic [TAG_BITS-1:0]        next_tag;
  logic [GEN_BITS-1:0]        next_generation;
  logic                       accept;
  logic                       allocate;
  logic                       allocate_pick;
  logic                       intake_clk;
  logic [ADDR_BITS-1:0]       intake_addr;
  logic [KEY_BITS-1:0]        intake_key;
  logic [BYTES_BITS-1:0]      intake_bytes;
  logic [SLOT_BITS-1:0]       intake_slot;
  logic [LIFETIME_BITS-1:0]   lifetime;
  logic                       quiet_over;
  logic                       quiet_met;

  // Time base and plane state
  logic [LIFETIME_UNIT_BITS-1:0] prescaler;
  logic                       unit_tick;
  logic [UNIT_BITS-1:0]       now;
  logic                       time_settled;
  logic [UNIT_LOW:0]          step_low;
  logic [UNIT_BITS-UNIT_LOW-1:0] step_high;
  logic [UNIT_BITS-1:0]       now_step;
  logic [UNIT_BITS-1:0]       deadline_next;
  logic [UNIT_LOW:0]          deadline_low;
  logic [UNIT_BITS-UNIT_LOW-1:0] deadline_high;
  logic [UNIT_BITS-1:0]       quiet_deadline;
  logic [UNIT_BITS-1:0]       quiet_step;
  logic [UNIT_LOW:0]          quiet_low;
  logic [UNIT_BITS-UNIT_LOW-1:0] quiet_high;
  logic [UNIT_BITS-UNIT_LOW-1:0] quiet_age;
  logic [UNIT_BITS-1:0]       ended_deadline;
  logic [UNIT_BITS-1:0]       ended_step;
  logic                       ended_pending;
  logic [UNIT_LOW:0]          ended_low;
  logic [UNIT_BITS-UNIT_LOW-1:0] ended_high;
  logic [UNIT_BITS-UNIT_LOW-1:0] ended_age;
  logic [1:0]                 quiet_wait;
  logic                       flushing;
  logic                       stat_up_next;

  // Lookup
  logic [TAGS-1:0]            lookup_onehot;
  logic                       lookup_pending;
  logic [TAG_BITS-1:0]        lookup_tag_held;
  logic [TAGS-1:0]            entry_hit;
  logic                       lookup_match;
  logic [SIZE_BITS-1:0]       lookup_size;
  logic [SLOT_BITS-1:0]       lookup_slot;
  logic [SLOT_COUNT_BITS-1:0] lookup_count;

  // Sweep
  logic [TAGS-1:0]            sweep_onehot;
  logic [TAGS-1:0]            decide_ring;
  logic [TAG_BITS-1:0]        sweep_index;
  logic [UNIT_BITS-1:0]       read_deadline;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [SIZE_BITS-1:0]       read_size;
  logic                       read_outstanding;
  logic [TAG_BITS-1:0]        check_index;
  logic [UNIT_BITS-1:0]       check_deadline;
  logic [SLOT_BITS-1:0]       check_slot;
  logic [SIZE_BITS-1:0]       check_size;
  logic                       check_outstanding;
  logic [UNIT_BITS-1:0]       check_age;
  logic [TAG_BITS-1:0]        decide_index;
  logic [UNIT_BITS-1:0]       decide_deadline;
  logic                       decide_late;
  logic [SLOT_BITS-1:0]       decide_last_slot;
  logic [SLOT_COUNT_BITS-1:0] decide_count;
  logic                       decide_outstanding;
  logic                       decide_still_outstanding;
  logic                       expire_allowed;
  logic                       decide_suppressed;
  logic                       expire;

  // ==========================================================================
  // Tag table
  // ==========================================================================

  assign outstanding     = ~free & ~matched;
  assign allocate_onehot = candidate_onehot & {TAGS{allocate}};
  assign expire_onehot   = decide_ring & outstanding & {TAGS{expire_allowed}};
  assign release_onehot  = tag_onehot(release_tag_held) & {TAGS{release_held}};
  assign match_onehot    = tag_onehot(match_tag_held) & {TAGS{match_held}};

  // Matches and releases reach the table one cycle after the assembler
  // decides them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      match_held   <= 1'b0;
      release_held <= 1'b0;
    end else begin
      match_held   <= match;
      release_held <= release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    match_tag_held   <= lookup_tag_held;
    release_tag_held <= release_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free    <= '1;
      matched <= '0;
    end else begin
      free    <= (free & ~allocate_onehot) | expire_onehot | release_onehot;
      matched <= (matched | match_onehot) & ~release_onehot;
    end
  end

  // Entries load only at allocation; the generation also clears in reset,
  // so the gate opens in reset.
  for (genvar entry = 0; entry < TAGS; entry++) begin : g_entry
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [SIZE_BITS-1:0] size;
    logic [GEN_BITS-1:0]  generation;
    logic [UNIT_BITS-1:0] deadline;

    gre_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (allocate_onehot[entry] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_rst_n) begin
        generation <= '0;
      end else begin
        generation <= next_generation;
      end
    end

    always_ff @(posedge entry_clk) begin
      slot     <= intake_slot;
      size     <= intake_bytes[BYTES_BITS-1:6];
      deadline <= deadline_next;
    end

    assign entry_slot[entry]       = slot;
    assign entry_size[entry]       = size;
    assign entry_generation[entry] = generation;
    assign entry_deadline[entry]   = deadline;
  end

  // ==========================================================================
  // Request intake
  // ==========================================================================

  // The request is registered as it is accepted and allocated in the next
  // cycle, so that no port drives more than a register's enable.
  assign accept = req_valid && req_ready;

  gre_clock_gate u_intake_gate (
    .clk         (core_clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_addr  <= req_addr;
    intake_key   <= req_key;
    intake_bytes <= req_bytes;
    intake_slot  <= req_slot;
  end

  // The pick keeps a copy of the allocation flag, away from the table's
  // load
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      allocate      <= 1'b0;
      allocate_pick <= 1'b0;
    end else begin
      allocate      <= accept;
      allocate_pick <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lifetime <= LIFETIME_RESET;
    end else begin
      lifetime <= req_lifetime;
    end
  end

  // ==========================================================================
  // Free-list pick
  // ==========================================================================

  // Lowest free tag, found in groups of eight: the first group with a free
  // tag, and the first free tag within each group
  always_comb begin
    for (int group = 0; group < PICK_GROUPS; group++) begin
      group_free[group] = |free[group*8 +: 8];
    end
    for (int group = 0; group < PICK_GROUPS; group++) begin
      group_first[group] = group_free[group] && !(|(group_free & ((PICK_GROUPS'(1) << group) - PICK_GROUPS'(1))));
    end
    for (int entry = 0; entry < TAGS; entry++) begin
      lowest_free[entry] = free[entry] && group_first[entry / 8]
                        && !(|(free[(entry / 8) * 8 +: 8] & ((8'd1 << (entry % 8)) - 8'd1)));
    end
  end

  always_comb begin
    candidate_generation = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      candidate_generation = candidate_generation | (entry_generation[entry] & {GEN_BITS{candidate_onehot[entry]}});
    end
  end

  // A candidate is picked while none waits, then its tag and next
  // generation are formed in a second cycle. No pick is made in the cycle
  // of an allocation, whose tag the free vector still shows.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_found <= 1'b0;
    end else if (!candidate_found && !next_valid && !allocate_pick) begin
      candidate_found <= |free;
    end else if (candidate_found && !next_valid) begin
      candidate_found <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!candidate_found && !next_valid && !allocate_pick) begin
      candidate_onehot <= lowest_free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (candidate_found && !next_valid) begin
      next_tag        <= tag_number(candidate_onehot);
      next_generation <= candidate_generation + GEN_BITS'(1);
    end
  end

  assign next_valid_next = (next_valid && !accept) || (candidate_found && !next_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      req_ready  <= stat_up_next && next_valid_next && request_ready && time_settled;
    end
  end

  // The request enters the FIFO in the cycle of its allocation
  assign request_valid = allocate;
  assign request_data  = {intake_addr, intake_key, intake_bytes, next_generation, next_tag};

  // ==========================================================================
  // Time base and plane state
  // ==========================================================================

  // The prescaler restarts when the handshakes end, so the quiet period is
  // exactly L plus one unit.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !plane_running) begin
      prescaler <= '0;
      unit_tick <= 1'b0;
    end else begin
      prescaler <= prescaler + LIFETIME_UNIT_BITS'(1);
      unit_tick <= prescaler == ~LIFETIME_UNIT_BITS'(1);
    end
  end

  // The unit count, the deadline of a request allocated now and the quiet
  // test change only at a unit tick, so each is formed over two cycles in
  // halves. Requests are accepted only while the prescaler is four cycles
  // or more away from a tick, when these values have settled.
  assign time_settled = (prescaler[LIFETIME_UNIT_BITS-1:2] != '1) && (prescaler[LIFETIME_UNIT_BITS-1:2] != '0);

  // Unit count
  always_ff @(posedge core_clk) begin
    step_low  <= {1'b0, now[UNIT_LOW-1:0]} + (UNIT_LOW + 1)'(1);
    step_high <= now[UNIT_BITS-1:UNIT_LOW];
    now_step  <= {step_high + (UNIT_BITS - UNIT_LOW)'(step_low[UNIT_LOW]), step_low[UNIT_LOW-1:0]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      now <= '0;
    end else if (unit_tick) begin
      now <= now_step;
    end
  end

  // Deadline of a request allocated now: its unit plus L. A tag times out
  // once the unit count has passed it, in the first unit after L whole
  // units. The stages are reset with the unit count, so that the quiet
  // period never takes a value from before a core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deadline_low  <= {1'b0, LIFETIME_RESET[UNIT_LOW-1:0]};
      deadline_high <= (UNIT_BITS - UNIT_LOW)'(LIFETIME_RESET[LIFETIME_BITS-1:UNIT_LOW]);
      deadline_next <= UNIT_BITS'(LIFETIME_RESET);
    end else begin
      deadline_low  <= {1'b0, now[UNIT_LOW-1:0]} + {1'b0, lifetime[UNIT_LOW-1:0]};
      deadline_high <= now[UNIT_BITS-1:UNIT_LOW] + (UNIT_BITS - UNIT_LOW)'(lifetime[LIFETIME_BITS-1:UNIT_LOW]);
      deadline_next <= {deadline_high + (UNIT_BITS - UNIT_LOW)'(deadline_low[UNIT_LOW]), deadline_low[UNIT_LOW-1:0]};
    end
  end

  // Quiet period. The unit count stands while the plane is stopped, and the
  // plane stays down until the count has passed two deadlines. The first
  // is the latest deadline of a request allocated while the plane is
  // stopped, of a quiet period not yet over, and after a core reset of L at
  // its reset value. The second is the latest deadline of the reads that
  // the sweep ends while flushing, each the unit of its allocation plus its
  // own L. A read is allocated within its unit, so the count passes its
  // deadline no sooner than L after the allocation. Each step below is a
  // new deadline minus the one held minus one, not negative when the new
  // one is later. A deadline is dropped once its quiet period is over, so
  // that no comparison spans more than half the count's range.
  assign quiet_step = deadline_next + ~quiet_deadline;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_deadline <= UNIT_BITS'(LIFETIME_RESET);
    end else if (!plane_running && (quiet_met || !quiet_step[UNIT_BITS-1])) begin
      quiet_deadline <= deadline_next;
    end
  end

  assign ended_step = decide_deadline + ~ended_deadline;

  always_ff @(posedge core_clk) begin
    if (expire && flushing && (!ended_pending || !ended_step[UNIT_BITS-1])) begin
      ended_deadline <= decide_deadline;
    end
  end

  // Ages: the count minus the deadline minus one, not negative once passed
  always_ff @(posedge core_clk) begin
    quiet_low  <= {1'b0, now[UNIT_LOW-1:0]} + {1'b0, ~quiet_deadline[UNIT_LOW-1:0]};
    quiet_high <= now[UNIT_BITS-1:UNIT_LOW] + ~quiet_deadline[UNIT_BITS-1:UNIT_LOW];
    quiet_age  <= quiet_high + (UNIT_BITS - UNIT_LOW)'(quiet_low[UNIT_LOW]);
    ended_low  <= {1'b0, now[UNIT_LOW-1:0]} + {1'b0, ~ended_deadline[UNIT_LOW-1:0]};
    ended_high <= now[UNIT_BITS-1:UNIT_LOW] + ~ended_deadline[UNIT_BITS-1:UNIT_LOW];
    ended_age  <= ended_high + (UNIT_BITS - UNIT_LOW)'(ended_low[UNIT_LOW]);
  end

  // The tests wait for the two stages of the ages after the handshakes end
  // and after the last read is ended
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !plane_running || flushing) begin
      quiet_wait <= '1;
    end else if (quiet_wait != '0) begin
      quiet_wait <= quiet_wait - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !plane_running) begin
      quiet_met <= 1'b0;
    end else if (quiet_wait == '0 && !quiet_age[UNIT_BITS-UNIT_LOW-1]) begin
      quiet_met <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ended_pending <= 1'b0;
    end else if (expire && flushing) begin
      ended_pending <= 1'b1;
    end else if (quiet_wait == '0 && !ended_age[UNIT_BITS-UNIT_LOW-1]) begin
      ended_pending <= 1'b0;
    end
  end

  assign quiet_over = quiet_met && !ended_pending;

  // Reads outstanding when the plane stopped are ended by the sweep
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !plane_running) begin
      flushing <= 1'b1;
    end else if (&free) begin
      flushing <= 1'b0;
    end
  end

  assign stat_up_next = plane_running && quiet_over && !flushing;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_up <= 1'b0;
    end else begin
      stat_up <= stat_up_next;
    end
  end

  // ==========================================================================
  // Header lookup
  // ==========================================================================

  // Every entry compares its generation and size with the header, and the
  // tag selects one result. No read issued before the plane stopped may
  // match after it runs again.
  assign lookup_onehot = tag_onehot(lookup_tag);

  always_comb begin
    for (int entry = 0; entry < TAGS; entry++) begin
      entry_hit[entry] = outstanding[entry]
                      && (entry_generation[entry] == lookup_generation)
                      && (entry_size[entry] == lookup_bytes[BYTES_BITS-1:6]);
    end
  end

  always_comb begin
    lookup_match = |(lookup_onehot & entry_hit) && (lookup_bytes[5:0] == 6'd0) && !flushing;
    lookup_size  = '0;
    lookup_slot  = '0;
    lookup_count = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      lookup_size  = lookup_size | (entry_size[entry] & {SIZE_BITS{lookup_onehot[entry]}});
      lookup_slot  = lookup_slot | (entry_slot[entry] & {SLOT_BITS{lookup_onehot[entry]}});
      lookup_count = lookup_count | (size_slots_minus_one(entry_size[entry]) & {SLOT_COUNT_BITS{lookup_onehot[entry]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_tag_held   <= lookup_tag;
    found_match       <= lookup_match;
    found_size        <= lookup_size;
    found_slot        <= lookup_slot;
    found_count       <= lookup_count;
  end

  // ==========================================================================
  // Timeout sweep
  // ==========================================================================

  // One tag enters the sweep each cycle: read in the first stage, its
  // deadline tested in the second, the timeout decided in the third.
  // The decision stage has its own ring, two places behind the read
  // stage's, so that neither drives both stages.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_onehot <= TAGS'(1);
      decide_ring  <= TAGS'(1) << (TAGS - 2);
      sweep_index  <= '0;
    end else begin
      sweep_onehot <= {sweep_onehot[TAGS-2:0], sweep_onehot[TAGS-1]};
      decide_ring  <= {decide_ring[TAGS-2:0], decide_ring[TAGS-1]};
      sweep_index  <= (sweep_index == TAG_BITS'(TAGS - 1)) ? '0 : sweep_index + TAG_BITS'(1);
    end
  end

  // Read
  always_comb begin
    read_outstanding = |(sweep_onehot & outstanding);
    read_deadline    = '0;
    read_slot        = '0;
    read_size        = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      read_deadline = read_deadline | (entry_deadline[entry] & {UNIT_BITS{sweep_onehot[entry]}});
      read_slot     = read_slot | (entry_slot[entry] & {SLOT_BITS{sweep_onehot[entry]}});
      read_size     = read_size | (entry_size[entry] & {SIZE_BITS{sweep_onehot[entry]}});
    end
  end

  always_ff @(posedge core_clk) begin
    check_index       <= sweep_index;
    check_deadline    <= read_deadline;
    check_slot        <= read_slot;
    check_size        <= read_size;
    check_outstanding <= read_outstanding;
  end

  // Deadline test: now minus deadline minus one, not negative once late
  assign check_age = now + ~check_deadline;

  always_ff @(posedge core_clk) begin
    decide_index       <= check_index;
    decide_deadline    <= check_deadline;
    decide_late        <= !check_age[UNIT_BITS-1];
    decide_last_slot   <= check_slot + SLOT_BITS'(size_slots_minus_one(check_size));
    decide_count       <= size_slots_minus_one(check_size);
    decide_outstanding <= check_outstanding;
  end

  // Decision. A tag whose header is being looked up, or whose match has
  // yet to reach the table, is left for the next pass, so that a match wins
  // over a timeout in the same cycle. A freed tag cannot be allocated again
  // within the three stages, because the pick and the intake take four
  // cycles after the free vector changes.
  assign decide_still_outstanding = |(decide_ring & outstanding);
  assign decide_suppressed        = (lookup_valid && (lookup_tag == decide_index))
                                 || (lookup_pending && (lookup_tag_held == decide_index))
                                 || (match_held && (match_tag_held == decide_index));
  assign expire_allowed           = decide_outstanding && (decide_late || flushing) && !decide_suppressed && !commit_valid;
  assign expire                   = expire_allowed && decide_still_outstanding;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_valid <= 1'b0;
    end else if (expire) begin
      commit_valid <= 1'b1;
    end else if (commit_ready) begin
      commit_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (expire) begin
      commit_slot  <= decide_last_slot;
      commit_count <= decide_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_timeout <= 1'b0;
    end else begin
      stat_timeout <= expire && !flushing;
    end
  end

endmodule
