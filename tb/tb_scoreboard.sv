// ============================================================================
// tb_scoreboard.sv   Host beat prediction and comparison
// ============================================================================

`timescale 1ns/1ps

module tb_scoreboard (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          host_valid,
  input  logic          host_ready,
  input  logic [1023:0] host_data,
  input  logic          host_last,
  input  logic [9:0]    host_bytes,
  input  logic          host_end,
  input  logic          host_error,
  input  logic [7:0]    host_tag
);

  import gre_tb_pkg::*;

  int          beat;
  bit          row_error;
  logic [63:0] row_address;
  int unsigned row_index;

  // ------------------------------------------------------------------
  // Expected outcome of a row under one translation
  // ------------------------------------------------------------------
  function automatic void expect_row(command_c command, regime_c regime, int unsigned index,
                                     output bit allow_good, output bit allow_error,
                                     output logic [63:0] address, output string cause);
    net_entry_c entry;
    allow_good  = 0;
    allow_error = 0;
    address     = '0;
    if (regime.reject) begin
      allow_error = 1;
      cause       = "key rejected";
      return;
    end
    if (!row_legal(command.row_bytes)) begin
      allow_error = 1;
      cause       = "illegal row size";
      return;
    end
    if ((64'(index) + 1) * 64'(command.row_bytes) > 64'(regime.pages) * 4096) begin
      allow_error = 1;
      cause       = "index out of bounds";
      return;
    end
    address = {12'h000, regime.base} + 64'(index) * 64'(command.row_bytes);
    if (!net_log.exists(address)) begin
      allow_error = command.port_reset_seen;
      cause       = "no read seen on any plane";
      return;
    end
    entry = net_log[address];
    case (entry.status)
      NET_GOOD: begin
        allow_good  = 1;
        allow_error = entry.ambiguous;
        cause       = $sformatf("good response on plane %0d", entry.plane);
      end
      NET_REQUESTED: begin
        // Without its response a read can fail only by timeout, which comes no earlier than L
        allow_error = entry.ambiguous || $realtime >= entry.requested_ns + entry.lifetime_ns - 100.0;
        cause       = $sformatf("response on plane %0d not yet delivered, read %0.1f ns ago",
                                entry.plane, $realtime - entry.requested_ns);
      end
      NET_BAD: begin
        allow_error = 1;
        cause       = $sformatf("damaged response on plane %0d", entry.plane);
      end
      NET_NO_RESPONSE: begin
        allow_error = 1;
        cause       = $sformatf("timeout on plane %0d", entry.plane);
      end
      default: begin
        allow_error = 1;
        cause       = $sformatf("read lost in a reset of plane %0d", entry.plane);
      end
    endcase
  endfunction

  // First mismatching 32-bit word of a good beat, or -1
  function automatic int data_mismatch(logic [63:0] address, int row_bytes, int beat_number,
                                       logic [1023:0] data, output logic [31:0] expected);
    for (int k = 0; k < 32; k++) begin
      int offset;
      offset   = 128 * beat_number + 4 * k;
      expected = (offset < row_bytes) ? mem32(address + 64'(offset)) : 32'h0;
      if (data[32 * k +: 32] !== expected) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic string describe(command_c command, int row, int beat_number);
    return $sformatf("command %0d (tag %0d, key %08h, %0d bytes) row %0d index %0d beat %0d",
                     command.id, command.tag, command.key, command.row_bytes, row, row_index, beat_number);
  endfunction

  // ------------------------------------------------------------------
  // One host beat
  // ------------------------------------------------------------------
  function automatic void take_beat();
    command_c command;
    int       row;
    int       beats;
    bit       last_expected;
    bit       end_expected;

    if (live_commands.size() == 0) begin
      fail("scoreboard", $sformatf("host beat with no command outstanding (tag %0d)", host_tag));
      return;
    end
    command = live_commands[0];
    row     = command.next_row;
    beats   = row_beats(command.row_bytes);

    if (beat == 0) begin
      logic [31:0] expected_word;
      bit          matched;
      row_index = host_word(command.index_addr + 4 * row);
      matched   = 0;
      for (int k = command.regime_index; k < command.regimes.size() && !matched; k++) begin
        bit          allow_good;
        bit          allow_error;
        logic [63:0] address;
        string       cause;
        expect_row(command, command.regimes[k], row_index, allow_good, allow_error, address, cause);
        if (host_error === 1'b1 && allow_error) begin
          matched = 1;
        end else if (host_error === 1'b0 && allow_good
                     && data_mismatch(address, command.row_bytes, 0, host_data, expected_word) < 0) begin
          matched = 1;
        end
        if (matched) begin
          command.regime_index = k;
          row_address          = address;
          if (host_error === 1'b1 && net_log.exists(address) && net_log[address].status == NET_REQUESTED
              && !net_log[address].ambiguous) begin
            timeout_candidates.push_back(address);
          end
        end
      end
      if (!matched) begin
        if (command.regimes.size() == 0) begin
          fail("scoreboard", {describe(command, row, 0), ": retired while its key was neither filled nor rejected"});
        end else begin
          bit          allow_good;
          bit          allow_error;
          logic [63:0] address;
          string       cause;
          int          word;
          expect_row(command, command.regimes[command.regime_index], row_index, allow_good, allow_error,
                     address, cause);
          if (host_error !== 1'b0 && host_error !== 1'b1) begin
            fail("scoreboard", {describe(command, row, 0), ": host_error unknown"});
          end else if (host_error && !allow_error) begin
            fail("scoreboard", $sformatf("%s: error flag where a good row was expected (%s, address %h)",
                                         describe(command, row, 0), cause, address));
          end else if (!host_error && !allow_good) begin
            fail("scoreboard", $sformatf("%s: good row where an error was expected (%s, address %h)",
                                         describe(command, row, 0), cause, address));
          end else begin
            word = data_mismatch(address, command.row_bytes, 0, host_data, expected_word);
            fail("scoreboard", $sformatf("%s: data word %0d is %08h, expected %08h (address %h)",
                                         describe(command, row, 0), word, host_data[32 * word +: 32],
                                         expected_word, address));
          end
          row_address = address;
        end
      end
      row_error = (host_error === 1'b1);
    end else begin
      if (host_error !== row_error) begin
        fail("scoreboard", {describe(command, row, beat), ": error flag differs from the row's first beat"});
      end else if (!row_error) begin
        logic [31:0] expected_word;
        int          word;
        word = data_mismatch(row_address, command.row_bytes, beat, host_data, expected_word);
        if (word >= 0) begin
          fail("scoreboard", $sformatf("%s: data word %0d is %08h, expected %08h (address %h)",
                                       describe(command, row, beat), word, host_data[32 * word +: 32],
                                       expected_word, row_address));
        end
      end
    end

    // Fields of every beat
    last_expected = (beat == beats - 1);
    end_expected  = last_expected && (row == command.rows - 1);
    if (host_last !== last_expected || host_bytes !== 10'(command.row_bytes) || host_end !== end_expected
        || host_tag !== command.tag) begin
      fail("scoreboard", $sformatf("%s: last %b bytes %0d end %b tag %0d, expected last %b bytes %0d end %b tag %0d",
                                   describe(command, row, beat), host_last, host_bytes, host_end, host_tag,
                                   last_expected, command.row_bytes, end_expected, command.tag));
    end

    beats_retired++;
    if (record_beats) begin
      beat_times.push_back($realtime);
    end

    // Row and command complete
    if (last_expected) begin
      if (row_address != '0) begin
        retired_ns[row_address]    = $realtime;
        retired_error[row_address] = row_error;
      end
      rows_retired++;
      slots_retired = slots_retired + row_slots(command.row_bytes);
      if (row_error) begin
        rows_failed++;
      end else begin
        payload_bytes = payload_bytes + command.row_bytes;
        if (!payload_by_size.exists(command.row_bytes)) begin
          payload_by_size[command.row_bytes] = 0.0;
        end
        payload_by_size[command.row_bytes] = payload_by_size[command.row_bytes] + command.row_bytes;
      end
      beat = 0;
      command.next_row++;
      if (command.next_row == command.rows) begin
        void'(live_commands.pop_front());
      end
    end else begin
      beat++;
    end
  endfunction

  // A reset pulse between two clock edges ends the row in progress too
  always @(negedge core_rst_n) begin
    beat = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat = 0;
    end else if (host_valid === 1'b1 && host_ready === 1'b1) begin
      take_beat();
    end
  end

endmodule
