// ============================================================================
// tb_plane.sv   Network plane with remote memory and fault injection
// ============================================================================

`timescale 1ns/1ps

module tb_plane #(
  parameter int PLANE = 0
) (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         mac_tx_valid,
  output logic         mac_tx_ready,
  input  logic [127:0] mac_tx_data,
  input  logic         mac_tx_last,
  output logic         mac_rx_valid,
  output logic [127:0] mac_rx_data,
  output logic         mac_rx_last,
  output logic         mac_rx_error
);

  import gre_tb_pkg::*;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         last;
    logic         error;
    logic         finish;
  } rx_word_t;

  class response_c;
    realtime     ready_ns;
    realtime     lifetime_ns;
    int          tag;
    int          generation;
    int          bytes;
    logic [63:0] address;
    fault_t      fault;
    int          argument;
    net_entry_c  entry;
    bit          decoy;
    bit          ended;
  endclass

  response_c    pending[$];
  response_c    sending;
  rx_word_t     frame[$];

  // Tags as the network sees them
  bit           tag_busy[64];
  bit           tag_known[64];
  int           tag_generation[64];
  realtime      tag_requested_ns[64];
  realtime      tag_lifetime_ns[64];
  int           tag_bytes[64];
  net_entry_c   tag_entry[64];

  // Transmit side
  logic [127:0] request_header;
  bit           request_open;
  bit           offer_held;
  logic [128:0] offer_word;
  int           reset_edges;
  int           core_resets_seen;
  realtime      early_window_ns = -1.0;

  initial begin
    mac_tx_ready = 0;
    mac_rx_valid = 0;
    mac_rx_data  = '0;
    mac_rx_last  = 0;
    mac_rx_error = 0;
  end

  function automatic realtime lifetime_ns();
    return lifetime_units * LIFETIME_UNIT * core_period_ns;
  endfunction

  function automatic void forget_tags();
    for (int t = 0; t < 64; t++) begin
      tag_busy[t]  = 0;
      tag_known[t] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Response scheduling
  // ------------------------------------------------------------------
  function automatic response_c schedule(net_entry_c entry, logic [63:0] address, int bytes, realtime ready_ns,
                                         fault_t fault, int argument, bit decoy);
    response_c response;
    response             = new();
    response.ready_ns    = ready_ns;
    response.lifetime_ns = lifetime_ns();
    response.tag         = entry.tag;
    response.generation  = entry.generation;
    response.bytes       = bytes;
    response.address     = address;
    response.fault       = fault;
    response.argument    = argument;
    response.entry       = entry;
    response.decoy       = decoy;
    pending.push_back(response);
    responses_pending++;
    return response;
  endfunction

  function automatic void take_request(logic [127:0] header, logic [127:0] word);
    int          tag;
    int          generation;
    int          bytes;
    logic [31:0] key;
    logic [63:0] address;
    net_entry_c  entry;
    fault_t      fault;
    int          argument;
    realtime     now;
    realtime     ready;
    int          spread;
    int          busy;
    response_c   unused;

    now        = $realtime;
    tag        = header[13:8];
    generation = header[19:16];
    bytes      = header[41:32];
    key        = header[95:64];
    address    = word[63:0];
    last_request_ns         = now;
    plane_request_ns[PLANE] = now;

    // Frame layout
    if (header[7:0] != 8'h01 || header[15:14] != 0 || header[31:20] != 0 || header[63:42] != 0
        || word[127:64] != 0) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("request frame with wrong opcode or nonzero bits: %h %h",
                                                     header, word));
    end
    if (header[127:96] != header_check(header)) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("request header check %h, expected %h", header[127:96],
                                                     header_check(header)));
    end
    if (tag >= TAGS) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("request tag %0d beyond %0d tags", tag, TAGS));
    end
    if (!row_legal(bytes)) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("read issued for an illegal row size of %0d bytes", bytes));
    end
    if (!address_in_region(key, address, bytes)) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("read of %0d bytes at %h outside every region of key %08h",
                                                     bytes, address, key));
    end
    if (net_log.exists(address)) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("row at %h read a second time (tag %0d)", address, tag));
    end

    // Tag reuse and generation; a paused transmit stream lets timed-out tags leave behind their successors
    if (tag_busy[tag] && !tx_relaxed[PLANE]) begin
      if (now < tag_requested_ns[tag] + tag_lifetime_ns[tag] - 300.0) begin
        fail($sformatf("plane %0d", PLANE), $sformatf("tag %0d reissued while its read of %0.1f ns is outstanding (%0d frames queued)",
                                                       tag, tag_requested_ns[tag], pending.size()));
      end
    end
    if (tag_known[tag] && !tx_relaxed[PLANE] && generation != (tag_generation[tag] + 1) % 16) begin
      fail($sformatf("plane %0d", PLANE), $sformatf("tag %0d generation %0d follows %0d", tag, generation,
                                                     tag_generation[tag]));
    end

    entry              = new();
    entry.plane        = PLANE;
    entry.tag          = tag;
    entry.generation   = generation;
    entry.requested_ns = now;
    entry.status       = NET_REQUESTED;
    entry.fault        = FAULT_NONE;
    entry.lifetime_ns  = lifetime_ns();
    net_log[address]   = entry;

    tag_busy[tag]         = 1;
    tag_known[tag]        = 1;
    busy                  = tag_busy.sum() with (int'(item));
    if (busy > tags_busy_most[PLANE]) begin
      tags_busy_most[PLANE] = busy;
    end
    tag_generation[tag]   = generation;
    tag_requested_ns[tag] = now;
    tag_lifetime_ns[tag]  = lifetime_ns();
    tag_bytes[tag]        = bytes;
    tag_entry[tag]        = entry;

    fault    = FAULT_NONE;
    argument = 0;
    if (fault_plan.exists(address)) begin
      fault    = fault_plan[address].kind;
      argument = fault_plan[address].argument;
    end else if (byte_decoys[PLANE] > 0) begin
      fault    = FAULT_BAD_BYTES;
      argument = 1;
      byte_decoys[PLANE]--;
    end
    entry.fault = fault;
    spread      = $urandom_range(0, 2000);
    ready       = now + round_trip_ns + jitter_ns * (spread - 1000) / 1000.0;

    case (fault)
      FAULT_WITHHOLD: begin
        entry.status = NET_NO_RESPONSE;
        expected_timeouts++;
      end
      FAULT_LATE: begin
        entry.status = NET_NO_RESPONSE;
        expected_timeouts++;
        expected_drops++;
        unused = schedule(entry, address, bytes, now + lifetime_ns() + unit_ns() + argument, FAULT_NONE, 0, 1);
      end
      FAULT_RACE: begin
        if (race_first_edge[PLANE] < 0) begin
          race_first_edge[PLANE] = core_edges;
          aim_races(now);
        end
        if (!take_race(entry, address, bytes)) begin
          unused = schedule(entry, address, bytes, ready, FAULT_NONE, 0, 0);
        end
      end
      FAULT_NEAR: begin
        entry.ambiguous = 1;
        timeout_candidates.push_back(address);
        unused = schedule(entry, address, bytes, now + lifetime_ns() + argument, FAULT_NONE, 0, 0);
      end
      FAULT_CORRUPT_TAG, FAULT_BAD_OPCODE, FAULT_BAD_BYTES: begin
        expected_drops++;
        unused = schedule(entry, address, bytes, ready, fault, argument, 1);
        unused = schedule(entry, address, bytes, ready + 120.0 + $urandom_range(0, 100), FAULT_NONE, 0, 0);
      end
      FAULT_DUPLICATE: begin
        expected_drops++;
        unused = schedule(entry, address, bytes, ready, FAULT_NONE, 0, 0);
        unused = schedule(entry, address, bytes, ready + 50.0 + $urandom_range(0, 250), FAULT_NONE, 0, 1);
      end
      FAULT_GAP: begin
        expected_drops++;
        unused = schedule(entry, address, bytes, ready, fault, argument, 0);
      end
      default: begin
        unused = schedule(entry, address, bytes, ready, fault, argument, 0);
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Timeout races
  // ------------------------------------------------------------------
  // The rows of a race are allocated in the plane's first lifetime unit after it comes up, with L
  // at one unit, so every tag turns late at one unit tick and the sweep then decides each tag's
  // timeout once in the next 48 cycles. Three of those tags get their header timed so that its
  // lookup, its pending lookup or its match on the way to the tag table falls in the cycle of that
  // decision, where the match must win. The other rows are answered at once. The sweep's phase
  // counts from the release of the core reset, and the constants below were measured on the RTL
  // with tb/probe_timeout_race.sv.
  localparam int RACE_WINDOW_EDGES         = 2031;          // first request to the first late decision
  localparam int RACE_SWEEP_PHASE          = 44;            // tag decided after core edge k of the release: k + 44
  localparam int RACE_PORT_EDGES           = 3;             // header driven to its response FIFO write
  localparam int RACE_LOOKUP_EDGES         = 2;             // first core edge after that write to the lookup
  localparam int RACE_OFFSET[RACE_HEADERS] = '{6, 22, 38};  // decisions aimed at, from the first late one

  realtime race_header_ns[RACE_HEADERS];
  bit      race_taken[RACE_HEADERS];
  realtime port_step_ns = 1.28;

  // Index of the first core edge after a time
  function automatic int core_edge_after(realtime at_ns);
    return core_edges + $rtoi($floor((at_ns - core_edge_ns) / core_step_ns)) + 1;
  endfunction

  // Each aimed header's port edge, decision cycle and tag, for lookups 1, 0 and 2 cycles ahead of
  // the decision
  function automatic void aim_races(realtime now_ns);
    int lead[RACE_HEADERS] = '{1, 0, 2};
    int window;
    window = race_first_edge[PLANE] + RACE_WINDOW_EDGES;
    for (int j = 0; j < RACE_HEADERS; j++) begin
      realtime edge_ns;
      int      lookup;
      edge_ns = now_ns;
      do begin
        edge_ns = edge_ns + port_step_ns;
        lookup  = core_edge_after(edge_ns + RACE_PORT_EDGES * port_step_ns) + RACE_LOOKUP_EDGES;
      end while (lookup + lead[j] < window + RACE_OFFSET[j]);
      race_header_ns[j]          = edge_ns;
      race_lookup_edge[PLANE][j] = lookup;
      race_decide_edge[PLANE][j] = lookup + lead[j];
      race_tag[PLANE][j]         = (race_decide_edge[PLANE][j] - core_release_edges + RACE_SWEEP_PHASE) % TAGS;
      race_taken[j]              = 0;
    end
  endfunction

  function automatic bit take_race(net_entry_c entry, logic [63:0] address, int bytes);
    response_c unused;
    for (int j = 0; j < RACE_HEADERS; j++) begin
      if (!race_taken[j] && entry.tag == race_tag[PLANE][j]) begin
        race_taken[j]   = 1;
        entry.ambiguous = 1;
        race_aimed[PLANE]++;
        timeout_candidates.push_back(address);
        unused = schedule(entry, address, bytes, race_header_ns[j] - 0.2, FAULT_NONE, 0, 0);
        return 1;
      end
    end
    return 0;
  endfunction

  // A frame that names no outstanding tag
  function automatic void inject_unknown();
    net_entry_c entry;
    response_c  unused;
    entry            = new();
    entry.plane      = PLANE;
    entry.status     = NET_REQUESTED;
    if (TAGS < 64) begin
      entry.tag        = $urandom_range(TAGS, 63);
      entry.generation = $urandom_range(0, 15);
    end else begin
      entry.tag        = $urandom_range(0, 63);
      entry.generation = tag_generation[entry.tag];
    end
    expected_drops++;
    unused = schedule(entry, 64'h0000_0F00_0000_0000 + 64'($urandom) * 128, 128, $realtime, FAULT_NONE, 0, 1);
  endfunction

  // Two frames back to back with tags that no read holds, sent ahead of every other response while
  // the plane's core side stands still. On even planes the first frame has exactly the 16 words of
  // the response FIFO, so the second starts on a full FIFO with no word of the first lost. On odd
  // planes the first frame has 33 words and loses its last ones before the second starts.
  function automatic void build_overflow_frames();
    for (int i = 0; i < 2; i++) begin
      response_c response;
      response            = new();
      response.tag        = $urandom_range(TAGS, 63);
      response.generation = $urandom_range(0, 15);
      response.bytes      = i == 1 ? 128 : PLANE % 2 == 0 ? 240 : 512;
      response.address    = 64'h0000_0F00_0000_0000 + 64'($urandom) * 512;
      response.fault      = FAULT_NONE;
      response.decoy      = 1;
      build_frame(response);
      expected_drops++;
    end
    sending = null;
  endfunction

  // ------------------------------------------------------------------
  // Frame building
  // ------------------------------------------------------------------
  // Another outstanding read, of the same byte count where there is one
  function automatic int other_busy_tag(int tag, int bytes);
    int fallback;
    fallback = tag ^ 1;
    for (int t = 0; t < 64; t++) begin
      int candidate;
      candidate = (tag + 1 + t) % 64;
      if (tag_busy[candidate] && candidate != tag) begin
        if (tag_bytes[candidate] == bytes) begin
          return candidate;
        end
        fallback = candidate;
      end
    end
    return fallback;
  endfunction

  function automatic void push_word(logic valid, logic [127:0] data, logic last, logic error, logic finish);
    rx_word_t word;
    word.valid  = valid;
    word.data   = data;
    word.last   = last;
    word.error  = error;
    word.finish = finish;
    frame.push_back(word);
  endfunction

  function automatic void build_frame(response_c response);
    logic [127:0] header;
    int           words;
    int           payload;
    int           bytes_field;

    bytes_field = response.bytes;
    header      = response_header(response.tag, response.generation, response.bytes);
    if (response.decoy) begin
      case (response.fault)
        FAULT_CORRUPT_TAG: begin
          // Tag and generation name the other read, so only the check word can refuse the frame
          int other;
          other          = other_busy_tag(response.tag, response.bytes);
          header[13:8]   = 6'(other);
          header[19:16]  = 4'(tag_generation[other]);
        end
        FAULT_BAD_OPCODE: begin
          header[7:0]    = 8'h82;
          header[127:96] = header_check(header);
        end
        FAULT_BAD_BYTES: begin
          bytes_field    = (response.bytes == 512) ? 448 : response.bytes + 64;
          header[41:32]  = 10'(bytes_field);
          header[127:96] = header_check(header);
        end
        default: ;
      endcase
    end

    words = bytes_field / 16;
    case (response.decoy ? FAULT_NONE : response.fault)
      FAULT_RX_ERROR: payload = (8 * (response.argument + 1) < words) ? 8 * (response.argument + 1) : words;
      FAULT_SHORT:    payload = words - 1;
      FAULT_LONG:     payload = words + 1;
      default:        payload = words;
    endcase

    // A byte-count decoy with argument 1 is its header alone
    if (response.decoy && response.fault == FAULT_BAD_BYTES && response.argument == 1) begin
      push_word(1, header, 1, 0, 1);
      return;
    end

    push_word(1, header, 0, 0, 0);
    for (int k = 1; k <= payload; k++) begin
      bit last;
      last = (k == payload);
      if (!response.decoy && response.fault == FAULT_GAP && k == response.argument + 1) begin
        // The engine sees the frame end at the gap
        push_word(0, '0, 0, 0, 1);
        for (int g = $urandom_range(1, 3); g > 1; g--) begin
          push_word(0, '0, 0, 0, 0);
        end
      end
      push_word(1, remote_word(response.address + 64'(16 * (k - 1))), last,
                last && !response.decoy && response.fault == FAULT_RX_ERROR,
                last && !(!response.decoy && response.fault == FAULT_GAP));
    end
  endfunction

  // The frame is over as far as the engine can tell
  function automatic void finish_frame(response_c response);
    net_entry_c entry;
    frame_end_ns[PLANE] = $realtime;
    if (response == null || response.decoy) begin
      return;
    end
    entry = response.entry;
    if (tag_busy[response.tag] && tag_entry[response.tag] == entry) begin
      tag_busy[response.tag] = 0;
    end
    if (entry.status == NET_REQUESTED) begin
      case (response.fault)
        FAULT_RX_ERROR, FAULT_SHORT, FAULT_LONG, FAULT_GAP: entry.status = NET_BAD;
        default:                                            entry.status = NET_GOOD;
      endcase
      entry.delivered_ns = $realtime;
    end
  endfunction

  function automatic response_c next_response();
    int      best;
    realtime now;
    now  = $realtime;
    best = -1;
    foreach (pending[i]) begin
      if (pending[i].ended && tag_busy[pending[i].tag] && tag_generation[pending[i].tag] == pending[i].generation
          && tag_entry[pending[i].tag] != pending[i].entry) begin
        pending[i].ready_ns = now;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].ready_ns <= now && (best < 0 || pending[i].ready_ns < pending[best].ready_ns)) begin
        best = i;
      end
    end
    if (best < 0) begin
      return null;
    end
    // A late frame must not meet a new read of its tag and generation
    if (pending[best].decoy && pending[best].entry != null
        && tag_busy[pending[best].tag] && tag_generation[pending[best].tag] == pending[best].generation
        && tag_entry[pending[best].tag] != pending[best].entry) begin
      pending[best].ready_ns = now + 100.0;
      return null;
    end
    next_response = pending[best];
    pending.delete(best);
    responses_pending--;

    // A frame that the link delivers late meets the timeout window, or comes after it
    if (!next_response.decoy && next_response.entry.status == NET_REQUESTED
        && next_response.fault != FAULT_NEAR) begin
      realtime late;
      late = now - (next_response.entry.requested_ns + next_response.lifetime_ns);
      if (late > unit_ns() + 150.0) begin
        next_response.entry.status = NET_NO_RESPONSE;
        next_response.decoy        = 1;
        expected_timeouts++;
        expected_drops++;
      end else if (late > -150.0 && !next_response.entry.ambiguous) begin
        next_response.entry.ambiguous = 1;
        timeout_candidates.push_back(next_response.address);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset events
  // ------------------------------------------------------------------
  // The plane's reset also clears the network's queue, but for two responses that arrive after it.
  // When asked, the network keeps every response of the reads that the reset ended instead, and
  // sends each as soon as a new read holds its tag and generation, or else 300 ns before its
  // lifetime ends.
  // The simulator may take a reset that the bench asserted between clock edges only at the next
  // edge, where the design can act on it at that edge or the next, so that edge is not counted.
  realtime reset_edge_ns;
  realtime reset_fall_ns;
  realtime ended_until_ns;

  // A request leaves on mac_tx a few cycles after its tag is allocated
  localparam realtime ALLOCATION_TO_REQUEST_NS = 20.0;

  always @(negedge port_rst_n) begin
    int kept;
    reset_fall_ns = $realtime;
    if (reset_edges > 0 && reset_edge_ns == $realtime) begin
      reset_edges = 0;
    end

    // Each read that the reset ends keeps the plane down for its own lifetime from its allocation
    foreach (net_log[a]) begin
      if (net_log[a].plane == PLANE && net_log[a].status == NET_REQUESTED) begin
        realtime until_ns;
        until_ns = net_log[a].requested_ns - ALLOCATION_TO_REQUEST_NS + net_log[a].lifetime_ns;
        if (until_ns > ended_until_ns) begin
          ended_until_ns = until_ns;
        end
      end
    end

    note_port_reset(PLANE, $realtime);
    forget_tags();
    quiet_begin(PLANE, $realtime);
    stopped_lifetime_units[PLANE] = lifetime_units;
    kept = 0;
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (!pending[i].decoy && pending[i].entry.status == NET_LOST) begin
        if (hold_ended[PLANE]) begin
          pending[i].ended    = 1;
          pending[i].ready_ns = pending[i].entry.requested_ns + pending[i].lifetime_ns - 300.0;
        end else if (kept < 2) begin
          kept++;
        end else begin
          pending.delete(i);
          responses_pending--;
        end
      end
    end
  end

  // A LIFETIME written during the reset holds the plane down even when it is lowered again before
  // the release
  always @(posedge port_rst_n) begin
    realtime until_ns;
    int      units;
    port_released_ns[PLANE]    = $realtime;
    port_released_edges[PLANE] = core_edges;
    units    = (stopped_lifetime_units[PLANE] > lifetime_units) ? stopped_lifetime_units[PLANE] : lifetime_units;
    until_ns = $realtime + units * unit_ns() + unit_ns();
    quiet_end(PLANE, (ended_until_ns > until_ns) ? ended_until_ns : until_ns);
    if (inject_at_release[PLANE]) begin
      inject_unknown();
    end
  end

  // ------------------------------------------------------------------
  // Per port cycle
  // ------------------------------------------------------------------
  realtime port_edge_ns;
  always @(posedge port_clk) begin
    realtime now;
    now = $realtime;
    if (port_edge_ns > 0.0) begin
      port_step_ns = now - port_edge_ns;
    end
    port_edge_ns = now;

    // Core reset seen: tags are cleared, and responses in flight may be held back within their lifetime
    if (core_resets_seen != core_reset_count) begin
      core_resets_seen = core_reset_count;
      forget_tags();
      if (hold_after_core_reset) begin
        foreach (pending[i]) begin
          realtime latest;
          latest = pending[i].entry.requested_ns + pending[i].lifetime_ns - 300.0;
          if (latest > now) begin
            pending[i].ready_ns = now + (latest - now) * $urandom_range(0, 1000) / 1000.0;
          end
        end
      end
    end
    // A request frame held across a core reset leaves after it, with a tag of the old numbering
    if (stale_tags[PLANE]) begin
      stale_tags[PLANE] = 0;
      forget_tags();
    end
    while (unknown_frames[PLANE] > 0) begin
      unknown_frames[PLANE]--;
      inject_unknown();
    end

    // Transmit stream
    if (!port_rst_n) begin
      if (reset_fall_ns != now) begin
        reset_edges++;
        reset_edge_ns = now;
      end
      if (reset_edges == 1 && mac_tx_valid === 1'b1 && mac_tx_last === 1'b0) begin
        resets_mid_frame[PLANE]++;
      end
      if (reset_edges > 1 && mac_tx_valid !== 1'b0) begin
        fail($sformatf("plane %0d", PLANE), $sformatf("mac_tx_valid %b at port clock edge %0d after port_rst_n fell at %0.3f ns, expected low from the second edge",
                                                       mac_tx_valid, reset_edges, reset_fall_ns));
      end
      request_open = 0;
      offer_held   = 0;
    end else begin
      reset_edges = 0;
      if ($isunknown(mac_tx_valid)) begin
        fail($sformatf("plane %0d", PLANE), "mac_tx_valid unknown out of reset");
      end
      if (offer_held && (mac_tx_valid !== 1'b1 || {mac_tx_last, mac_tx_data} !== offer_word)) begin
        fail($sformatf("plane %0d", PLANE), "transmit word withdrawn or changed before it was accepted");
      end
      // One report for each quiet window, so that the rest of the run still shows
      if (mac_tx_valid === 1'b1 && !request_open && !offer_held
          && now >= quiet_from_ns[PLANE] && now < quiet_until_ns[PLANE] && early_window_ns != quiet_from_ns[PLANE]) begin
        early_window_ns = quiet_from_ns[PLANE];
        fail($sformatf("plane %0d", PLANE), $sformatf("request frame starts while the plane must be down (%0.1f to %0.1f ns)",
                                                       quiet_from_ns[PLANE], quiet_until_ns[PLANE]));
      end
      offer_held = mac_tx_valid === 1'b1 && !mac_tx_ready;
      offer_word = {mac_tx_last, mac_tx_data};
      if (mac_tx_valid === 1'b1 && mac_tx_ready) begin
        if (!request_open) begin
          if (mac_tx_last !== 1'b0) begin
            fail($sformatf("plane %0d", PLANE), "request frame of one word");
          end else begin
            request_header = mac_tx_data;
            request_open   = 1;
          end
        end else begin
          if (mac_tx_last !== 1'b1) begin
            fail($sformatf("plane %0d", PLANE), "request frame longer than two words");
          end else begin
            take_request(request_header, mac_tx_data);
          end
          request_open = 0;
        end
      end
    end
    // Holding a header: a second word on offer is taken, a header never
    if (tx_hold_header[PLANE]) begin
      void'($urandom_range(1, 100));
      mac_tx_ready <= mac_tx_valid === 1'b1 && (mac_tx_last === 1'b1) != (mac_tx_ready === 1'b1);
    end else begin
      mac_tx_ready <= !tx_pause[PLANE] && ($urandom_range(1, 100) <= tx_ready_percent);
    end

    // Receive stream: back-to-back frames, regardless of reset. A frozen stream starts no frame.
    if (frame.size() == 0 && overflow_frames[PLANE] > 0) begin
      overflow_frames[PLANE]--;
      build_overflow_frames();
    end else if (frame.size() == 0 && !rx_freeze[PLANE]) begin
      sending = next_response();
      if (sending != null) begin
        build_frame(sending);
      end
    end
    rx_active[PLANE] = frame.size() > 0;
    if (frame.size() > 0) begin
      rx_word_t word;
      word = frame.pop_front();
      if (word.valid) begin
        rx_words++;
      end
      mac_rx_valid <= word.valid;
      mac_rx_data  <= word.data;
      mac_rx_last  <= word.last;
      mac_rx_error <= word.error;
      if (word.finish) begin
        finish_frame(sending);
      end
    end else begin
      mac_rx_valid <= 0;
      mac_rx_data  <= '0;
      mac_rx_last  <= 0;
      mac_rx_error <= 0;
    end
  end

endmodule
