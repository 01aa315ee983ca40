// ============================================================================
// gre_key_cache.sv   Two-way remote-key cache
// ============================================================================

module gre_key_cache
  import gre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Fill and invalidate from the registers
  input  logic                       fill_valid,
  input  logic [1:0]                 fill_op,
  input  logic [KEY_BITS-1:0]        fill_key,
  input  logic [KEY_BASE_BITS-1:0]   fill_base,
  input  logic [KEY_LENGTH_BITS-1:0] fill_length,

  // Lookup from translation; the result holds until the next lookup
  input  logic                       lookup_valid,
  output logic                       lookup_ready,
  input  logic [KEY_BITS-1:0]        lookup_key,
  output logic                       lookup_done,
  output logic                       lookup_hit,
  output logic [KEY_BASE_BITS-1:0]   lookup_base,
  output logic [KEY_LENGTH_BITS-1:0] lookup_length,

  // Pulse: a fill or invalidate was written
  output logic                       update_done
);

  localparam int         SET_BITS      = $clog2(KEY_SETS);
  localparam int         WORD_BITS64   = 64;
  localparam logic [1:0] OP_FILL       = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  // Tag word: way 0 key bits 31:8 in bits 23:0, way 1 in bits 55:32
  localparam int         WAY1_TAG_LOW  = 32;

  logic                       fill_request;
  logic                       fill_waiting;
  logic [1:0]                 fill_waiting_op;
  logic                       can_start;
  logic                       start_fill;
  logic                       start_lookup;
  logic [1:0]                 start_op;
  logic [KEY_BITS-1:0]        start_key;

  // Operation in progress
  logic [KEY_BITS-1:0]        op_key;
  logic                       issue_valid;
  logic                       issue_lookup;
  logic                       issue_fill;
  logic                       read_valid;
  logic                       read_lookup;
  logic                       read_fill;
  logic                       write_valid;
  logic                       write_lookup;
  logic                       write_fill;
  logic                       write_hit;
  logic                       write_way;
  logic [KEY_TAG_BITS-1:0]    write_other_tag;

  // SRAM ports
  logic                       tag_enable;
  logic                       tag_write;
  logic [SET_BITS-1:0]        tag_address;
  logic [WORD_BITS64-1:0]     tag_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_BITS64-1:0]     tag_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                 descriptor_enable;
  logic [1:0]                 descriptor_write;
  logic [WORD_BITS64-1:0]     descriptor_write_data;
  logic [WORD_BITS64-1:0]     descriptor_read_data [2];

  // Valid and replacement state of each set, and of the set in use
  typedef struct packed {
    logic way0_valid;
    logic way1_valid;
    logic replace_way1;
  } set_state_t;

  set_state_t                 set_state [KEY_SETS];
  set_state_t                 op_state;
  set_state_t                 next_state;
  logic                       set_update;
  logic [KEY_TAG_BITS-1:0]    way0_tag;
  logic [KEY_TAG_BITS-1:0]    way1_tag;
  logic                       way0_match;
  logic                       way1_match;
  logic                       fill_way;

  // Lookup result
  logic                       result_load;
  logic                       result_clk;

  // ------------------------------------------------------------------
  // Operation start
  // ------------------------------------------------------------------
  // Fills and invalidates go first, so a lookup never starts in the cycle
  // that a fill arrives and always sees its result.
  assign fill_request = fill_valid & ((fill_op == OP_FILL) | (fill_op == OP_INVALIDATE));
  assign can_start    = ~issue_valid & ~read_valid & ~write_valid;
  assign start_fill   = can_start & (fill_waiting | fill_request);
  assign start_lookup = can_start & ~fill_waiting & ~fill_request & lookup_valid;
  assign lookup_ready = can_start & ~fill_waiting & ~fill_request;
  assign start_op     = fill_waiting ? fill_waiting_op : fill_op;
  assign start_key    = start_fill ? fill_key : lookup_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting    <= 1'b0;
      fill_waiting_op <= 2'd0;
    end else if (start_fill) begin
      fill_waiting    <= 1'b0;
    end else if (fill_request) begin
      fill_waiting    <= 1'b1;
      fill_waiting_op <= fill_op;
    end
  end

  // ------------------------------------------------------------------
  // Pipeline: accept, read, compare, write or answer
  // ------------------------------------------------------------------
  // An accepted operation first lands in op_key, so the SRAM pins and the
  // set-state multiplexer are driven from a register beside them and not
  // from the units that supply the key.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_lookup <= 1'b0;
      issue_fill   <= 1'b0;
      read_valid   <= 1'b0;
      read_lookup  <= 1'b0;
      read_fill    <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      issue_valid  <= start_fill | start_lookup;
      issue_lookup <= start_lookup;
      issue_fill   <= start_fill & (start_op == OP_FILL);
      read_valid   <= issue_valid;
      read_lookup  <= issue_lookup;
      read_fill    <= issue_fill;
      write_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fill | start_lookup) begin
      op_key <= start_key;
    end
    if (issue_valid) begin
      op_state <= set_state[op_key[SET_BITS-1:0]];
    end
    if (read_valid) begin
      write_lookup    <= read_lookup;
      write_fill      <= read_fill;
      write_hit       <= way0_match | way1_match;
      write_way       <= read_fill ? fill_way : way1_match;
      write_other_tag <= fill_way ? way0_tag : way1_tag;
    end
  end

  // ------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------
  assign way0_tag   = tag_read_data[KEY_TAG_BITS-1:0];
  assign way1_tag   = tag_read_data[WAY1_TAG_LOW+KEY_TAG_BITS-1:WAY1_TAG_LOW];
  assign way0_match = op_state.way0_valid & (way0_tag == op_key[KEY_BITS-1:SET_BITS]);
  assign way1_match = op_state.way1_valid & (way1_tag == op_key[KEY_BITS-1:SET_BITS]);

  // Way of the key, else an invalid way, else the least recently used
  always_comb begin
    if (way0_match) begin
      fill_way = 1'b0;
    end else if (way1_match) begin
      fill_way = 1'b1;
    end else if (!op_state.way0_valid) begin
      fill_way = 1'b0;
    end else if (!op_state.way1_valid) begin
      fill_way = 1'b1;
    end else begin
      fill_way = op_state.replace_way1;
    end
  end

  // ------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------
  assign tag_write   = write_valid & write_fill;
  assign tag_enable  = issue_valid | tag_write;
  assign tag_address = op_key[SET_BITS-1:0];

  always_comb begin
    tag_write_data = '0;
    if (write_way) begin
      tag_write_data[KEY_TAG_BITS-1:0]                           = write_other_tag;
      tag_write_data[WAY1_TAG_LOW+KEY_TAG_BITS-1:WAY1_TAG_LOW]   = op_key[KEY_BITS-1:SET_BITS];
    end else begin
      tag_write_data[KEY_TAG_BITS-1:0]                           = op_key[KEY_BITS-1:SET_BITS];
      tag_write_data[WAY1_TAG_LOW+KEY_TAG_BITS-1:WAY1_TAG_LOW]   = write_other_tag;
    end
  end

  gre_sram_256x64 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // The FILL_ registers hold still for the whole fill, because the next
  // register access arrives more than ten core cycles later.
  assign descriptor_write_data = {fill_length, fill_base};

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign descriptor_write[w]  = tag_write & (write_way == 1'(w));
    assign descriptor_enable[w] = issue_lookup | descriptor_write[w];

    gre_sram_256x64 u_descriptor (
      .clk        (clk),
      .enable     (descriptor_enable[w]),
      .write      (descriptor_write[w]),
      .address    (tag_address),
      .write_data (descriptor_write_data),
      .read_data  (descriptor_read_data[w])
    );
  end

  // ------------------------------------------------------------------
  // Valid and replacement bits
  // ------------------------------------------------------------------
  // A fill validates its way, an invalidate that hit clears it, and a fill
  // or a lookup hit makes the other way the one to replace.
  assign set_update = write_valid & (write_fill | write_hit);

  always_comb begin
    next_state = op_state;
    if (!rst_n) begin
      next_state = '0;
    end else begin
      if (!write_lookup && !write_way) begin
        next_state.way0_valid = write_fill;
      end
      if (!write_lookup && write_way) begin
        next_state.way1_valid = write_fill;
      end
      if (write_fill || write_lookup) begin
        next_state.replace_way1 = ~write_way;
      end
    end
  end

  // Each set's three bits sit behind their own clock gate and share one
  // next value, since at most one set changes in a cycle.
  for (genvar set = 0; set < KEY_SETS; set++) begin : g_set
    logic       set_clk;
    set_state_t state_q;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((set_update && (op_key[SET_BITS-1:0] == SET_BITS'(set))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      state_q <= next_state;
    end

    assign set_state[set] = state_q;
  end

  // ------------------------------------------------------------------
  // Lookup result
  // ------------------------------------------------------------------
  assign result_load = (read_valid & read_lookup) | ~rst_n;

  gre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= way0_match | way1_match;
    end
  end

  always_ff @(posedge result_clk) begin
    {lookup_length, lookup_base} <= way1_match ? descriptor_read_data[1] : descriptor_read_data[0];
  end

  assign lookup_done = write_valid & write_lookup;
  assign update_done = write_valid & ~write_lookup;

endmodule
