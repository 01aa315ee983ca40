// ============================================================================
// gre_dispatch.sv   Slot allocation and plane dispatch of rows
// ============================================================================

module gre_dispatch
  import gre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Translated rows, written into the intake entry that row_intake names
  input  logic                        row_valid,
  input  logic [ROW_INTAKE_DEPTH-1:0] row_intake,
  output logic                        row_release,
  input  logic [ADDR_BITS-1:0]        row_addr,
  input  logic [KEY_BITS-1:0]         row_key,
  input  logic [BYTES_BITS-1:0]       row_bytes,
  input  logic [SLOT_COUNT_BITS-1:0]  row_slot_count,
  input  logic                        row_error,
  input  logic                        row_first,
  input  logic                        row_last,
  input  logic [CMD_TAG_BITS-1:0]     row_tag,
  input  logic                        key_update,

  // Configuration and status
  input  logic [PLANES-1:0]           plane_mask,
  input  logic [LIFETIME_BITS-1:0]    lifetime,
  output logic                        sync_done,
  output logic [PLANES-1:0]           planes_up,
  output logic [3:0]                  timeout_events,
  output logic [3:0]                  drop_events,
  output logic                        dispatch_idle,

  // Plane links; request fields per half of the row, west then east
  output logic [PLANES-1:0]           send_valid,
  input  logic [PLANES-1:0]           send_room,
  output logic [1:0][ADDR_BITS-1:0]   send_addr,
  output logic [1:0][KEY_BITS-1:0]    send_key,
  output logic [1:0][BYTES_BITS-1:0]  send_bytes,
  output logic [1:0][SLOT_BITS-1:0]   send_slot,
  output logic [LIFETIME_BITS-1:0]    send_lifetime,
  input  logic [PLANES-1:0]           plane_up,
  input  logic [PLANES-1:0]           plane_timeout,
  input  logic [PLANES-1:0]           plane_drop,

  // Reorder store
  output logic                        fail_commit,
  output logic [SLOT_BITS-1:0]        fail_slot,
  output logic [SLOT_COUNT_BITS-1:0]  fail_count,
  input  logic                        retire,
  output logic [CMD_TAG_BITS-1:0]     retire_tag,
  output logic [BYTES_BITS-1:0]       retire_bytes,
  output logic                        retire_last,
  output logic                        retire_end
);

  localparam int COMMANDS        = 16;
  localparam int COMMAND_BITS    = 4;
  localparam int FREE_BITS       = SLOT_BITS + 1;
  localparam int PLANES_PER_HALF = PLANES / 2;
  localparam int INTAKE_BITS     = $clog2(ROW_INTAKE_DEPTH);

  // Lowest set bit at or above the pointer, else the lowest set bit
  function automatic logic [PLANES-1:0] round_robin(input logic [PLANES-1:0] request,
                                                    input logic [2:0]        pointer);
    logic [PLANES-1:0] upper;
    logic [PLANES-1:0] choice;
    upper  = request & ~((8'd1 << pointer) - 8'd1);
    choice = (upper != '0) ? upper : request;
    round_robin = choice & (~choice + 8'd1);
  endfunction

  function automatic logic [2:0] plane_index(input logic [PLANES-1:0] onehot);
    plane_index = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (onehot[p]) begin
        plane_index = 3'(p);
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Row intake
  // ------------------------------------------------------------------------
  // The translator writes each row into the entry that it names and sends
  // a row only against a free entry, so the intake never refuses one. The
  // row's valid flag, slot count and the key update notice are registered
  // on arrival, beside the entries, and the entry written at the last edge
  // can be taken at once.
  typedef struct packed {
    logic [ADDR_BITS-1:0]       addr;
    logic [KEY_BITS-1:0]        key;
    logic [BYTES_BITS-1:0]      bytes;
    logic [SLOT_COUNT_BITS-1:0] count;
    logic                       error;
    logic                       first;
    logic                       last;
    logic [CMD_TAG_BITS-1:0]    tag;
  } intake_t;

  intake_t                    intake_entry [ROW_INTAKE_DEPTH];
  logic [INTAKE_BITS-1:0]     intake_read_ptr;
  logic [INTAKE_BITS:0]       intake_used;
  logic                       arrival_valid;
  logic [SLOT_COUNT_BITS-1:0] arrival_count;
  logic                       key_update_seen;
  logic                       intake_pop;
  intake_t                    head;
  logic                       head_valid;

  assign head       = intake_entry[intake_read_ptr];
  assign head_valid = (intake_used != '0) | arrival_valid;

  for (genvar e = 0; e < ROW_INTAKE_DEPTH; e++) begin : g_intake
    logic    entry_clk;
    intake_t entry;

    assign intake_entry[e] = entry;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_intake[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.addr  <= row_addr;
      entry.key   <= row_key;
      entry.bytes <= row_bytes;
      entry.count <= row_slot_count;
      entry.error <= row_error;
      entry.first <= row_first;
      entry.last  <= row_last;
      entry.tag   <= row_tag;
    end
  end

  always_ff @(posedge clk) begin
    arrival_count <= row_slot_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid   <= 1'b0;
      key_update_seen <= 1'b0;
      intake_read_ptr <= '0;
      intake_used     <= '0;
      row_release     <= 1'b0;
    end else begin
      arrival_valid   <= row_valid;
      key_update_seen <= key_update;
      if (intake_pop) begin
        intake_read_ptr <= intake_read_ptr + INTAKE_BITS'(1);
      end
      intake_used     <= intake_used + (INTAKE_BITS+1)'(arrival_valid) - (INTAKE_BITS+1)'(intake_pop);
      row_release     <= intake_pop;
    end
  end

  // ------------------------------------------------------------------------
  // Slot allocation
  // ------------------------------------------------------------------------
  logic [SLOT_BITS-1:0]       tail;
  logic [FREE_BITS-1:0]       free_slots;
  logic                       space_ok;
  logic                       command_ok;
  logic                       request_free;
  logic                       take;
  logic                       take_good;
  logic [SLOT_BITS-1:0]       head_end_slot;
  logic [FREE_BITS-1:0]       take_slots;
  logic                       command_full;

  assign space_ok      = (free_slots > FREE_BITS'(head.count));
  assign command_ok    = ~head.first | ~command_full;
  assign take          = head_valid & space_ok & command_ok & (head.error | request_free);
  assign take_good     = take & ~head.error;
  assign intake_pop    = take;
  assign head_end_slot = tail + SLOT_BITS'(head.count);
  assign take_slots    = take ? FREE_BITS'(head.count) + FREE_BITS'(1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail       <= '0;
      free_slots <= FREE_BITS'(SLOTS);
    end else begin
      if (take) begin
        tail <= head_end_slot + SLOT_BITS'(1);
      end
      free_slots <= free_slots - take_slots + FREE_BITS'(retire);
    end
  end

  // Failed rows commit straight into the valid and error bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_commit <= 1'b0;
      fail_slot   <= '0;
      fail_count  <= '0;
    end else begin
      fail_commit <= take & head.error;
      fail_slot   <= head_end_slot;
      fail_count  <= head.count;
    end
  end

  // ------------------------------------------------------------------------
  // Request registers and plane choice
  // ------------------------------------------------------------------------
  // A row is taken only when a plane can take its request, and the request
  // reaches that plane's link in the next cycle, so nothing waits here. The
  // choice reads registered state only. A link's room falls in the cycle
  // after a send reaches it and is seen two cycles late, so a plane is
  // passed over for the three cycles after a send to it: two by the sent
  // flags here, the third by its room.
  logic [PLANES-1:0] plane_eligible;
  logic [PLANES-1:0] plane_enabled;
  logic [PLANES-1:0] plane_open;
  logic [PLANES-1:0] plane_choice;
  logic [PLANES-1:0] sent_now;
  logic [PLANES-1:0] sent_before;
  logic [2:0]        plane_pointer;

  assign plane_open   = plane_eligible & ~sent_now & ~sent_before;
  assign request_free = |plane_open;
  assign plane_choice = round_robin(plane_open, plane_pointer);

  // One field register set per half of the row. Each loads only for a
  // request sent into its half, so the two sets hold different requests
  // and stay apart, each placed toward its four links.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                  half_load;
    logic                  half_clk;
    logic [ADDR_BITS-1:0]  addr;
    logic [KEY_BITS-1:0]   key;
    logic [BYTES_BITS-1:0] bytes;
    logic [SLOT_BITS-1:0]  slot;

    assign half_load = take_good & (|plane_choice[h*PLANES_PER_HALF +: PLANES_PER_HALF]);

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_load),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      addr  <= head.addr;
      key   <= head.key;
      bytes <= head.bytes;
      slot  <= tail;
    end

    assign send_addr[h]  = addr;
    assign send_key[h]   = key;
    assign send_bytes[h] = bytes;
    assign send_slot[h]  = slot;
  end

  // sent_now repeats send_valid beside the choice, because each bit of
  // send_valid is placed toward its own link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid     <= '0;
      sent_now       <= '0;
      sent_before    <= '0;
      plane_eligible <= '0;
      plane_pointer  <= '0;
    end else begin
      send_valid     <= take_good ? plane_choice : '0;
      sent_now       <= take_good ? plane_choice : '0;
      sent_before    <= sent_now;
      plane_eligible <= plane_up & plane_enabled & send_room;
      if (take_good) begin
        plane_pointer <= plane_index(plane_choice) + 3'd1;
      end
    end
  end

  // Planes up for STATUS, registered again beside the configuration. The
  // copies on the way are reset, so that STATUS never shows a plane up from
  // before a short reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_up <= '0;
    end else begin
      planes_up <= plane_up;
    end
  end

  // The plane mask and LIFETIME are copied here, in the centre column, on
  // their way from the register block at the west edge, so that neither
  // crosses the die in one cycle. Both change only by a register write, so
  // copies a cycle late are exact. The LIFETIME copy is reset, because the
  // partitions take the quiet period after a core reset from the copies
  // behind it, which would hold the old value for three edges after a
  // short reset.
  always_ff @(posedge clk) begin
    plane_enabled <= plane_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_lifetime <= LIFETIME_RESET;
    end else begin
      send_lifetime <= lifetime;
    end
  end

  // ------------------------------------------------------------------------
  // Command FIFO
  // ------------------------------------------------------------------------
  // Pushed on a command's first row and popped when its last slot retires.
  // The end slot is filled in when the command's last row is taken.
  typedef struct packed {
    logic [CMD_TAG_BITS-1:0]    tag;
    logic [BYTES_BITS-1:0]      bytes;
    logic [SLOT_COUNT_BITS-1:0] count;
    logic                       end_known;
    logic [SLOT_BITS-1:0]       end_slot;
  } command_t;

  command_t                command_entry [COMMANDS];
  logic [COMMAND_BITS-1:0] command_write_ptr;
  logic [COMMAND_BITS-1:0] command_read_ptr;
  logic [COMMAND_BITS:0]   command_used;
  logic                    command_push;
  logic                    command_pop;
  logic                    command_close;
  logic [COMMAND_BITS-1:0] command_last_ptr;
  logic [COMMAND_BITS:0]   command_used_next;

  assign command_full      = command_used[COMMAND_BITS];
  assign command_push      = take & head.first;
  assign command_close     = take & head.last & ~head.first;
  assign command_last_ptr  = command_write_ptr - COMMAND_BITS'(1);
  assign command_pop       = retire & retire_end;
  assign command_used_next = command_used + (COMMAND_BITS+1)'(command_push) - (COMMAND_BITS+1)'(command_pop);

  for (genvar c = 0; c < COMMANDS; c++) begin : g_command
    logic     push_here;
    logic     close_here;
    logic     entry_clk;
    command_t entry;

    assign push_here        = command_push & (command_write_ptr == COMMAND_BITS'(c));
    assign close_here       = command_close & (command_last_ptr == COMMAND_BITS'(c));
    assign command_entry[c] = entry;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here | close_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        entry.tag   <= head.tag;
        entry.bytes <= head.bytes;
        entry.count <= head.count;
      end
      entry.end_known <= head.last;
      entry.end_slot  <= head_end_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write_ptr <= '0;
      command_read_ptr  <= '0;
      command_used      <= '0;
    end else begin
      if (command_push) begin
        command_write_ptr <= command_write_ptr + COMMAND_BITS'(1);
      end
      if (command_pop) begin
        command_read_ptr <= command_read_ptr + COMMAND_BITS'(1);
      end
      command_used <= command_used_next;
    end
  end

  // ------------------------------------------------------------------------
  // Fields of the slot at the retirement head
  // ------------------------------------------------------------------------
  // Recomputed every cycle, because a command's end slot can be filled in
  // while its rows already wait at the head. A slot's fields are ready two
  // cycles after it is allocated, before it can become valid.
  logic [SLOT_BITS-1:0]       retire_slot;
  logic [SLOT_COUNT_BITS-1:0] retire_beat;
  logic [SLOT_BITS-1:0]       slot_next;
  logic [SLOT_COUNT_BITS-1:0] beat_next;
  logic [COMMAND_BITS-1:0]    read_next;
  command_t                   command_next;
  logic                       last_next;

  assign slot_next    = retire_slot + SLOT_BITS'(retire);
  assign read_next    = command_read_ptr + COMMAND_BITS'(command_pop);
  assign command_next = command_entry[read_next];
  assign last_next    = (beat_next == command_next.count);

  always_comb begin
    beat_next = retire_beat;
    if (retire) begin
      beat_next = retire_last ? '0 : retire_beat + SLOT_COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot  <= '0;
      retire_beat  <= '0;
      retire_tag   <= '0;
      retire_bytes <= '0;
      retire_last  <= 1'b0;
      retire_end   <= 1'b0;
    end else begin
      retire_slot  <= slot_next;
      retire_beat  <= beat_next;
      retire_tag   <= command_next.tag;
      retire_bytes <= command_next.bytes;
      retire_last  <= last_next;
      retire_end   <= last_next & command_next.end_known & (command_next.end_slot == slot_next);
    end
  end

  // ------------------------------------------------------------------------
  // Key update tracking
  // ------------------------------------------------------------------------
  // Counts every slot taken in from the front end and not yet retired, so
  // rows waiting here at a fill are waited for as well.
  logic [FREE_BITS-1:0] pending_slots;
  logic [FREE_BITS-1:0] pending_next;
  logic [FREE_BITS-1:0] sync_remaining;
  logic [FREE_BITS-1:0] sync_next;

  assign pending_next = pending_slots
                      + (arrival_valid ? FREE_BITS'(arrival_count) + FREE_BITS'(1) : '0)
                      - FREE_BITS'(retire);

  always_comb begin
    sync_next = sync_remaining;
    if (key_update_seen) begin
      sync_next = pending_next;
    end else if (retire && sync_remaining != '0) begin
      sync_next = sync_remaining - FREE_BITS'(1);
    end
  end

  // The idle flag is formed from the next counts, so that the register
  // changes in the same cycle as the counts themselves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slots  <= '0;
      sync_remaining <= '0;
      sync_done      <= 1'b1;
      dispatch_idle  <= 1'b1;
    end else begin
      pending_slots  <= pending_next;
      sync_remaining <= sync_next;
      sync_done      <= (sync_next == '0);
      dispatch_idle  <= (pending_next == '0) & (command_used_next == '0);
    end
  end

  // ------------------------------------------------------------------------
  // Event counts
  // ------------------------------------------------------------------------
  logic [PLANES-1:0] timeout_seen;
  logic [PLANES-1:0] drop_seen;

  function automatic logic [3:0] popcount(input logic [PLANES-1:0] bits);
    popcount = '0;
    for (int p = 0; p < PLANES; p++) begin
      popcount = popcount + 4'(bits[p]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_seen   <= '0;
      drop_seen      <= '0;
      timeout_events <= '0;
      drop_events    <= '0;
    end else begin
      timeout_seen   <= plane_timeout;
      drop_seen      <= plane_drop;
      timeout_events <= popcount(timeout_seen);
      drop_events    <= popcount(drop_seen);
    end
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
                   (intake_used + (INTAKE_BITS+1)'(arrival_valid)) <= (INTAKE_BITS+1)'(ROW_INTAKE_DEPTH))
    else $error("row written into a full intake");
`endif

endmodule
