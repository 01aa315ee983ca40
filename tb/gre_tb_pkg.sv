// ============================================================================
// gre_tb_pkg.sv   Shared state and reference functions of the testbench
// ============================================================================

`timescale 1ns/1ps

package gre_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------------
  localparam int PLANES         = 8;
  localparam int TAGS           = gre_pkg::TAGS;
  localparam int LIFETIME_UNIT  = 1024;
  localparam int LIFETIME_RESET = 12;
  localparam int DMA_LIMIT      = 64;

  // Rate goals, 98% of the line-rate figures
  localparam real GOAL_PAYLOAD_GBPS    = 760.0;
  localparam real GOAL_PAYLOAD128_GBPS = 697.0;
  localparam real GOAL_RETIRE_GBPS     = 1176.0;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_LIFETIME       = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_MISS_KEY       = 12'h010;
  localparam logic [11:0] REG_FILL_KEY       = 12'h014;
  localparam logic [11:0] REG_FILL_BASE_LOW  = 12'h018;
  localparam logic [11:0] REG_FILL_BASE_HIGH = 12'h01C;
  localparam logic [11:0] REG_FILL_LENGTH    = 12'h020;
  localparam logic [11:0] REG_KEY_COMMAND    = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h028;
  localparam logic [11:0] REG_TIMEOUT_COUNT  = 12'h02C;
  localparam logic [11:0] REG_ERROR_COUNT    = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h034;

  localparam logic [31:0] ENGINE_ID          = 32'h4752_4501;

  // ------------------------------------------------------------------
  // Response faults and network outcomes
  // ------------------------------------------------------------------
  typedef enum int {
    FAULT_NONE,
    FAULT_RX_ERROR,      // frame cut after beat <argument> with the error flag
    FAULT_SHORT,         // one payload word missing
    FAULT_LONG,          // one payload word too many
    FAULT_GAP,           // valid falls after payload word <argument>
    FAULT_CORRUPT_TAG,   // tag bits name another outstanding tag, then the right frame
    FAULT_BAD_OPCODE,    // opcode wrong with a good check word, then the right frame
    FAULT_BAD_BYTES,     // byte count differs from the request, then the right frame; argument 1: header alone
    FAULT_DUPLICATE,     // the right frame twice
    FAULT_WITHHOLD,      // no response at all
    FAULT_LATE,          // the right frame <argument> ns after the latest timeout
    FAULT_NEAR,          // the right frame <argument> ns after the lifetime, in the timeout window
    FAULT_RACE           // the right frame, or for one tag of each race its header in the timeout's own cycle
  } fault_t;

  typedef enum int {
    NET_REQUESTED,       // response not yet complete
    NET_GOOD,            // matching frame delivered whole
    NET_BAD,             // matching frame delivered damaged
    NET_NO_RESPONSE,     // timeout expected
    NET_LOST             // outstanding at a reset of its plane
  } net_status_t;

  class regime_c;
    bit          reject;
    logic [51:0] base;
    logic [23:0] pages;
  endclass

  class command_c;
    int          id;
    logic [63:0] index_addr;
    int          rows;
    logic [31:0] key;
    int          row_bytes;
    logic [7:0]  tag;
    regime_c     regimes[$];
    int          regime_index;
    bit          port_reset_seen;
    int          next_row;
    bit          accepted;
  endclass

  class net_entry_c;
    int          plane;
    int          tag;
    int          generation;
    realtime     requested_ns;
    realtime     delivered_ns;
    realtime     lifetime_ns;
    net_status_t status;
    bit          ambiguous;
    fault_t      fault;
  endclass

  class fault_c;
    fault_t kind;
    int     argument;
  endclass

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  realtime core_period_ns     = 0.853333;
  int      lifetime_units     = LIFETIME_RESET;
  realtime round_trip_ns      = 300.0;
  realtime jitter_ns          = 30.0;
  int      tx_ready_percent   = 100;
  int      dma_latency_cycles = 400;
  int      dma_ready_percent  = 100;
  int      host_mode          = 0;      // 0 ready, 1 random, 2 held low, 3 long bursts
  int      host_ready_percent = 100;
  bit      cmd_enable_off     = 1;      // CONTROL.enable is known to be 0
  bit      count_checks       = 1;      // registers must match predicted counts

  // ------------------------------------------------------------------
  // Shared state
  // ------------------------------------------------------------------
  int unsigned errors;

  logic [31:0] host_words   [logic [63:0]];
  regime_c     firmware_keys[logic [31:0]];
  regime_c     key_history  [logic [31:0]][$];
  logic [31:0] miss_log     [$];
  command_c    live_commands[$];
  net_entry_c  net_log      [logic [63:0]];
  fault_c      fault_plan   [logic [63:0]];
  int unsigned key_rows     [logic [31:0]];

  // Observed and predicted counts since the last core reset
  int unsigned rows_retired;
  int unsigned rows_failed;
  int unsigned slots_retired;
  int unsigned beats_retired;
  real         payload_bytes;
  real         payload_by_size[int];
  int unsigned expected_timeouts;
  int unsigned expected_drops;
  int          command_count;
  longint unsigned index_heap = 64'h0000_0001_0000_0000;

  // Network activity, and the end of the latest request frame on each plane
  realtime last_request_ns;
  realtime plane_request_ns[PLANES];
  int      responses_pending;

  // Quiet windows: no request frame may start inside them
  realtime quiet_from_ns[PLANES];
  realtime quiet_until_ns[PLANES];
  realtime quiet_end_ns[PLANES];
  int      quiet_holds[PLANES];

  // Largest LIFETIME in force or written while each plane is held in port reset
  int      stopped_lifetime_units[PLANES];

  // Beat times for the retirement figure
  bit      record_beats;
  realtime beat_times[$];
  realtime retired_ns[logic [63:0]];
  bit      retired_error[logic [63:0]];

  // Reads whose header met the timeout window: a timeout and a drop each if the row failed
  logic [63:0] timeout_candidates[$];

  // Requests from the bench to the plane models
  int      core_reset_count;
  bit      hold_after_core_reset;
  int      unknown_frames[PLANES];
  bit      inject_at_release[PLANES];
  bit      tx_pause[PLANES];
  bit      tx_hold_header[PLANES];
  int      resets_mid_frame[PLANES];
  int      byte_decoys[PLANES];
  bit      stale_tags[PLANES];
  bit      hold_ended[PLANES];
  bit      tx_relaxed[PLANES];
  bit      reads_may_vanish;
  realtime frame_end_ns[PLANES];
  longint  rx_words;
  bit      rx_freeze[PLANES];
  bit      rx_active[PLANES];
  int      overflow_frames[PLANES];
  int      tags_busy_most[PLANES];

  // Core edges counted from time zero, and the count at the last rise of core_rst_n
  realtime core_edge_ns;
  realtime core_step_ns;
  int      core_edges;
  int      core_release_edges;

  // Time of the last rise of core_rst_n and of each port_rst_n, and the core edges at the latter
  realtime core_released_ns;
  realtime port_released_ns[PLANES];
  int      port_released_edges[PLANES];

  // Timeout races: the core edge of each plane's first request, each aimed header's tag, lookup
  // and decision edges, and the headers aimed so far
  localparam int RACE_HEADERS = 3;
  int      race_first_edge[PLANES] = '{default: -1};
  int      race_tag[PLANES][RACE_HEADERS];
  int      race_lookup_edge[PLANES][RACE_HEADERS];
  int      race_decide_edge[PLANES][RACE_HEADERS];
  int      race_aimed[PLANES];

  // ------------------------------------------------------------------
  function automatic realtime unit_ns();
    return LIFETIME_UNIT * core_period_ns;
  endfunction

  // Reporting
  // ------------------------------------------------------------------
  function automatic void fail(string where, string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, where, what);
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference functions
  // ------------------------------------------------------------------
  // Remote memory: every 32-bit word is a bijection of its address
  function automatic logic [31:0] mem32(logic [63:0] address);
    logic [31:0] value;
    value = address[33:2] ^ (address[63:34] * 32'h2545_F491);
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic logic [127:0] remote_word(logic [63:0] address);
    return {mem32(address + 12), mem32(address + 8), mem32(address + 4), mem32(address)};
  endfunction

  // Host memory outside any index vector
  function automatic logic [31:0] host_word(logic [63:0] address);
    if (host_words.exists(address)) begin
      return host_words[address];
    end
    return mem32(address ^ 64'h5555_0000_0000_0000);
  endfunction

  function automatic logic [31:0] header_check(logic [127:0] word);
    return 32'hA5C3_5A3C ^ word[31:0] ^ word[63:32] ^ word[95:64];
  endfunction

  function automatic bit row_legal(int bytes);
    return bytes >= 128 && bytes <= 512 && bytes % 64 == 0;
  endfunction

  function automatic int row_beats(int bytes);
    return (bytes + 127) / 128;
  endfunction

  // Reorder slots that a row takes, illegal sizes included
  function automatic int row_slots(int bytes);
    if (bytes == 0) begin
      return 1;
    end
    return (bytes > 512) ? 4 : row_beats(bytes);
  endfunction

  function automatic logic [127:0] response_header(int tag, int generation, int bytes);
    logic [127:0] word;
    word          = '0;
    word[7:0]     = 8'h81;
    word[13:8]    = 6'(tag);
    word[19:16]   = 4'(generation);
    word[41:32]   = 10'(bytes);
    // Ignored bits carry noise, which the check word covers
    word[31:20]   = 12'($urandom);
    word[63:42]   = 22'($urandom);
    word[95:64]   = $urandom;
    word[127:96]  = header_check(word);
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------
  // Distinct indices per key: an odd multiplier permutes 22-bit values
  function automatic int unsigned fresh_index(logic [31:0] key);
    int unsigned count;
    count = key_rows.exists(key) ? key_rows[key] : 0;
    key_rows[key] = count + 1;
    return (count * 32'h0009_E3B5 + 32'h0001_2345) & 32'h003F_FFFF;
  endfunction

  function automatic command_c make_command(logic [31:0] key, int row_bytes, int rows,
                                            int unsigned indices[$] = {});
    command_c command;
    command            = new();
    command.id         = command_count;
    command.key        = key;
    command.row_bytes  = row_bytes;
    command.rows       = rows;
    command.tag        = 8'(command_count * 37 + 5);
    command.index_addr = index_heap;
    command_count++;
    for (int r = 0; r < rows; r++) begin
      int unsigned index;
      index = (r < indices.size()) ? indices[r] : fresh_index(key);
      host_words[command.index_addr + 4 * r] = index;
    end
    index_heap = index_heap + ((4 * rows + 31) / 32) * 32 + 32 * ($urandom_range(0, 3));
    return command;
  endfunction

  function automatic regime_c make_regime(logic [51:0] base, logic [23:0] pages, bit reject = 0);
    regime_c regime;
    regime        = new();
    regime.base   = base;
    regime.pages  = pages;
    regime.reject = reject;
    return regime;
  endfunction

  // A command enters the scoreboard when the engine accepts it
  function automatic void accept_command(command_c command);
    if (firmware_keys.exists(command.key)) begin
      command.regimes.push_back(firmware_keys[command.key]);
    end
    command.port_reset_seen = reads_may_vanish;
    command.accepted       = 1;
    live_commands.push_back(command);
  endfunction

  // A fill took effect: later rows of live commands may use it
  function automatic void note_fill(logic [31:0] key, regime_c regime);
    firmware_keys[key] = regime;
    key_history[key].push_back(regime);
    foreach (live_commands[c]) begin
      if (live_commands[c].key == key) begin
        live_commands[c].regimes.push_back(regime);
      end
    end
  endfunction

  function automatic void note_reject(logic [31:0] key);
    regime_c regime;
    regime = make_regime('0, '0, 1);
    foreach (live_commands[c]) begin
      if (live_commands[c].key == key) begin
        live_commands[c].regimes.push_back(regime);
      end
    end
  endfunction

  function automatic bit address_in_region(logic [31:0] key, logic [63:0] address, int bytes);
    regime_c history[$];
    if (!key_history.exists(key)) begin
      return 0;
    end
    history = key_history[key];
    foreach (history[h]) begin
      regime_c     regime;
      logic [63:0] base;
      logic [63:0] limit;
      regime = history[h];
      base   = {12'h000, regime.base};
      limit  = base + 64'(regime.pages) * 4096;
      if (address >= base && address + bytes <= limit && (address - base) % bytes == 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit dma_address_expected(logic [63:0] address);
    foreach (live_commands[c]) begin
      logic [63:0] first;
      logic [63:0] last;
      first = live_commands[c].index_addr;
      last  = first + 4 * live_commands[c].rows - 1;
      if (address >= first && address <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  function automatic void note_core_reset();
    live_commands.delete();
    rows_retired      = 0;
    rows_failed       = 0;
    slots_retired     = 0;
    expected_timeouts = 0;
    expected_drops    = 0;
    timeout_candidates.delete();
    cmd_enable_off    = 1;
    lifetime_units    = LIFETIME_RESET;
  endfunction

  // Reads outstanding on the plane fail; a frame completed just before may still be in the crossing
  function automatic void note_port_reset(int plane, realtime now_ns);
    foreach (live_commands[c]) begin
      live_commands[c].port_reset_seen = 1;
    end
    foreach (net_log[a]) begin
      net_entry_c entry;
      entry = net_log[a];
      if (entry.plane == plane) begin
        if (entry.status == NET_REQUESTED) begin
          entry.status = NET_LOST;
        end else if (entry.status == NET_GOOD || entry.status == NET_BAD) begin
          if (now_ns - entry.delivered_ns < 250.0) begin
            entry.ambiguous = 1;
          end
        end
      end
    end
  endfunction

  // A reset of the plane or of the core opens a window that closes L after the last release
  function automatic void quiet_begin(int plane, realtime from_ns);
    if (quiet_holds[plane] == 0 && $realtime >= quiet_until_ns[plane]) begin
      quiet_from_ns[plane] = from_ns;
      quiet_end_ns[plane]  = 0.0;
    end
    quiet_holds[plane]++;
    quiet_until_ns[plane] = 1.0e12;
  endfunction

  function automatic void quiet_end(int plane, realtime until_ns);
    if (quiet_holds[plane] > 0) begin
      quiet_holds[plane]--;
    end
    if (until_ns > quiet_end_ns[plane]) begin
      quiet_end_ns[plane] = until_ns;
    end
    if (quiet_holds[plane] == 0) begin
      quiet_until_ns[plane] = quiet_end_ns[plane];
    end
  endfunction

endpackage
