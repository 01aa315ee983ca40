// ============================================================================
// gre_translate.sv   Key lookup, bounds check, remote address
// ============================================================================

module gre_translate
  import gre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Command at the head of the queue
  input  logic                        exec_valid,
  output logic                        exec_ready,
  input  logic [KEY_BITS-1:0]         exec_key,
  input  logic [BYTES_BITS-1:0]       exec_row_bytes,
  input  logic [CMD_TAG_BITS-1:0]     exec_tag,

  // Index stream
  input  logic                        index_valid,
  output logic                        index_ready,
  input  logic [INDEX_BITS-1:0]       index_value,
  input  logic                        index_last,

  // Key cache
  output logic                        lookup_valid,
  input  logic                        lookup_ready,
  output logic [KEY_BITS-1:0]         lookup_key,
  input  logic                        lookup_done,
  input  logic                        lookup_hit,
  input  logic [KEY_BASE_BITS-1:0]    lookup_base,
  input  logic [KEY_LENGTH_BITS-1:0]  lookup_length,
  input  logic                        update_done,

  // Registers
  input  logic                        reject_valid,
  output logic                        miss_pending,
  output logic [KEY_BITS-1:0]         miss_key,

  // Rows into the dispatcher's intake, one credit per intake entry
  output logic                        row_valid,
  output logic [ROW_INTAKE_DEPTH-1:0] row_intake,
  input  logic                        row_release,
  output logic [ADDR_BITS-1:0]        row_addr,
  output logic [KEY_BITS-1:0]         row_key,
  output logic [BYTES_BITS-1:0]       row_bytes,
  output logic [SLOT_COUNT_BITS-1:0]  row_slot_count,
  output logic                        row_error,
  output logic                        row_first,
  output logic                        row_last,
  output logic [CMD_TAG_BITS-1:0]     row_tag,
  output logic                        key_update,

  output logic                        translate_idle
);

  localparam int PRODUCT_BITS  = INDEX_BITS + 3;
  localparam int OFFSET_LOW    = 6;
  localparam int ROW_DEPTH     = 4;
  localparam int HELD_BITS     = $clog2(ROW_DEPTH) + 1;
  localparam int POINTER_BITS  = $clog2(ROW_DEPTH);
  localparam int CREDIT_BITS   = $clog2(ROW_INTAKE_DEPTH) + 1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_LOOKUP,
    STATE_WAIT,
    STATE_MISS,
    STATE_READY,
    STATE_FAIL
  } state_t;

  state_t                  state;
  logic                    missed;
  logic                    first_pending;
  logic                    last_taken;
  logic                    drain_pending;
  logic                    pipeline_empty;
  logic                    rows_allowed;
  logic                    command_done;
  logic                    index_take;
  logic [HELD_BITS-1:0]    rows_held;

  // Command and descriptor, copied beside the datapath
  logic [KEY_BITS-1:0]        command_key;
  logic [BYTES_BITS-1:0]      command_bytes;
  logic [CMD_TAG_BITS-1:0]    command_tag;
  logic [3:0]                 row_multiple;
  logic [KEY_BASE_BITS-1:0]   descriptor_base;
  logic [KEY_LENGTH_BITS-1:0] descriptor_length;

  // Row flags through the pipeline
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic fail;
  } flags_t;

  // Index stage
  flags_t                  index_flags;
  logic [INDEX_BITS-1:0]   index_q;

  // Partial product stage
  flags_t                  partial_flags;
  logic [PRODUCT_BITS-1:0] partial_low;
  logic [PRODUCT_BITS-1:0] partial_high;

  // Product stage
  flags_t                  product_flags;
  logic [PRODUCT_BITS-1:0] product;
  logic [PRODUCT_BITS:0]   row_end;

  // Address and bounds
  logic                    out_of_bounds;
  logic [KEY_BASE_BITS:0]  page_address;

  // Row FIFO
  typedef struct packed {
    logic [KEY_BASE_BITS:0]  page_address;
    logic [OFFSET_LOW-1:0]   row_offset;
    logic                    error;
    logic                    first;
    logic                    last;
  } row_entry_t;

  row_entry_t              row_entry [ROW_DEPTH];
  row_entry_t              row_head;
  logic [POINTER_BITS-1:0] row_write_pointer;
  logic [POINTER_BITS-1:0] row_read_pointer;
  logic [HELD_BITS-1:0]    row_count;
  logic                    row_write;
  logic                    row_send;

  // Dispatcher intake credits
  logic [CREDIT_BITS-1:0]      intake_credits;
  logic [ROW_INTAKE_DEPTH-1:0] intake_next;
  logic                        release_seen;

  // Slots of a row minus one. A size past 512 bytes takes four slots and a
  // size of zero takes one, so that every failed row still retires a beat.
  function automatic logic [SLOT_COUNT_BITS-1:0] slot_count(input logic [BYTES_BITS-1:0] bytes);
    if (bytes == '0) begin
      slot_count = 2'd0;
    end else if (bytes > 10'd512) begin
      slot_count = 2'd3;
    end else begin
      slot_count = 2'((bytes - 10'd1) >> 7);
    end
  endfunction

  // ------------------------------------------------------------------
  // Command state
  // ------------------------------------------------------------------
  // The command ends in the cycle after its last row is sent
  assign exec_ready   = command_done;
  assign lookup_valid = (state == STATE_LOOKUP) & pipeline_empty;
  assign lookup_key   = command_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
    end else begin
      command_done <= row_send & row_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      command_key   <= exec_key;
      command_bytes <= exec_row_bytes;
      command_tag   <= exec_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= STATE_IDLE;
      missed <= 1'b0;
    end else if (command_done) begin
      state  <= STATE_IDLE;
      missed <= 1'b0;
    end else if (reject_valid && missed) begin
      state  <= STATE_FAIL;
      missed <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (exec_valid) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          state <= row_bytes_legal(command_bytes) ? STATE_LOOKUP : STATE_FAIL;
        end
        STATE_LOOKUP: begin
          if (lookup_valid && lookup_ready) begin
            state <= STATE_WAIT;
          end
        end
        // The cache runs one operation at a time, so no fill or invalidate
        // can complete while a lookup is outstanding.
        STATE_WAIT: begin
          if (lookup_done) begin
            state  <= lookup_hit ? STATE_READY : STATE_MISS;
            missed <= ~lookup_hit;
          end
        end
        STATE_MISS: begin
          if (update_done) begin
            state <= STATE_LOOKUP;
          end
        end
        STATE_READY: begin
          if (update_done) begin
            state <= STATE_LOOKUP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The cache's result holds until the next lookup, which waits for an
  // empty pipeline
  always_ff @(posedge clk) begin
    if ((state == STATE_WAIT) && lookup_done) begin
      descriptor_base   <= lookup_base;
      descriptor_length <= lookup_length;
    end
  end

  assign miss_pending = missed;
  assign miss_key     = missed ? command_key : '0;

  // ------------------------------------------------------------------
  // Key update notice
  // ------------------------------------------------------------------
  // Rows translated before a fill or invalidate may reach dispatch after
  // its pulse. A second pulse once they have left lets STATUS.sync wait
  // for them too.
  assign pipeline_empty = (rows_held == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else if (update_done && !pipeline_empty) begin
      drain_pending <= 1'b1;
    end else if (pipeline_empty) begin
      drain_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Index intake
  // ------------------------------------------------------------------
  // Every row taken holds a place in the row FIFO until dispatch takes it,
  // so the stages never stall and index_ready comes from a registered
  // count alone.
  assign rows_allowed = (state == STATE_READY) | (state == STATE_FAIL);
  assign index_ready  = rows_allowed & ~last_taken & (rows_held != HELD_BITS'(ROW_DEPTH));
  assign index_take   = index_valid & index_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= '0;
    end else begin
      rows_held <= rows_held + HELD_BITS'(index_take) - HELD_BITS'(row_send);
    end
  end

  // The next command's indices wait until this command's last row has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      last_taken    <= 1'b0;
    end else if (command_done) begin
      first_pending <= 1'b1;
      last_taken    <= 1'b0;
    end else if (index_take) begin
      first_pending <= 1'b0;
      last_taken    <= index_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_flags.valid <= 1'b0;
    end else begin
      index_flags.valid <= index_take;
    end
  end

  always_ff @(posedge clk) begin
    if (index_take) begin
      index_q           <= index_value;
      index_flags.first <= first_pending;
      index_flags.last  <= index_last;
      index_flags.fail  <= (state == STATE_FAIL);
    end
  end

  // ------------------------------------------------------------------
  // Multiply
  // ------------------------------------------------------------------
  // Legal row sizes are multiples of 64 bytes, so the offset is the index
  // times bytes/64, shifted by six. Legal multiples are 2 to 8, and 8 has no
  // other bit set, so the product is two partial sums in one stage and
  // their sum in the next. Illegal sizes fail every row, whatever this
  // gives.
  assign row_multiple = command_bytes[BYTES_BITS-1:OFFSET_LOW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_flags.valid <= 1'b0;
      product_flags.valid <= 1'b0;
    end else begin
      partial_flags.valid <= index_flags.valid;
      product_flags.valid <= partial_flags.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (index_flags.valid) begin
      partial_flags.first <= index_flags.first;
      partial_flags.last  <= index_flags.last;
      partial_flags.fail  <= index_flags.fail;
      partial_low         <= (row_multiple[0] ? PRODUCT_BITS'(index_q)         : '0) +
                             (row_multiple[1] ? PRODUCT_BITS'({index_q, 1'b0}) : '0);
      partial_high        <= row_multiple[3] ? PRODUCT_BITS'({index_q, 3'd0}) :
                             row_multiple[2] ? PRODUCT_BITS'({index_q, 2'd0}) : '0;
    end
  end

  // A row fails when (index + 1) x bytes exceeds the length, that is when
  // (index + 1) x bytes/64 exceeds the length in 64-byte units
  always_ff @(posedge clk) begin
    if (partial_flags.valid) begin
      product_flags.first <= partial_flags.first;
      product_flags.last  <= partial_flags.last;
      product_flags.fail  <= partial_flags.fail;
      product             <= partial_low + partial_high;
      row_end             <= (PRODUCT_BITS+1)'(partial_low) + (PRODUCT_BITS+1)'(partial_high) +
                             (PRODUCT_BITS+1)'(row_multiple);
    end
  end

  // ------------------------------------------------------------------
  // Address and bounds
  // ------------------------------------------------------------------
  assign out_of_bounds = row_end > (PRODUCT_BITS+1)'({descriptor_length, 6'd0});
  assign page_address  = (KEY_BASE_BITS+1)'(descriptor_base) + (KEY_BASE_BITS+1)'(product[PRODUCT_BITS-1:OFFSET_LOW]);
  assign row_write     = product_flags.valid;

  always_ff @(posedge clk) begin
    if (row_write) begin
      row_entry[row_write_pointer].page_address <= page_address;
      row_entry[row_write_pointer].row_offset   <= product[OFFSET_LOW-1:0];
      row_entry[row_write_pointer].error        <= product_flags.fail | out_of_bounds;
      row_entry[row_write_pointer].first        <= product_flags.first;
      row_entry[row_write_pointer].last         <= product_flags.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pointer <= '0;
      row_read_pointer  <= '0;
      row_count         <= '0;
    end else begin
      if (row_write) begin
        row_write_pointer <= row_write_pointer + 1'b1;
      end
      if (row_send) begin
        row_read_pointer <= row_read_pointer + 1'b1;
      end
      row_count <= row_count + HELD_BITS'(row_write) - HELD_BITS'(row_send);
    end
  end

  // ------------------------------------------------------------------
  // Rows to the dispatcher
  // ------------------------------------------------------------------
  // Every wire to the dispatcher in the centre column runs from a register
  // to a register. A row is sent only against a credit, one for each intake
  // entry, and is written straight into the entry that row_intake names.
  // Each row that the dispatcher takes returns its credit on row_release,
  // registered again here. The key update notice passes as many registers
  // as a row, so it stays behind every row sent before it.
  assign row_head = row_entry[row_read_pointer];
  assign row_send = (row_count != '0) & (intake_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_credits <= CREDIT_BITS'(ROW_INTAKE_DEPTH);
      intake_next    <= ROW_INTAKE_DEPTH'(1);
      release_seen   <= 1'b0;
      row_valid      <= 1'b0;
      row_intake     <= '0;
      key_update     <= 1'b0;
    end else begin
      intake_credits <= intake_credits - CREDIT_BITS'(row_send) + CREDIT_BITS'(release_seen);
      if (row_send) begin
        intake_next <= {intake_next[ROW_INTAKE_DEPTH-2:0], intake_next[ROW_INTAKE_DEPTH-1]};
      end
      release_seen   <= row_release;
      row_valid      <= row_send;
      row_intake     <= row_send ? intake_next : '0;
      key_update     <= update_done | (drain_pending & pipeline_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (row_send) begin
      row_addr       <= ADDR_BITS'({row_head.page_address, row_head.row_offset, 6'd0});
      row_error      <= row_head.error;
      row_first      <= row_head.first;
      row_last       <= row_head.last;
      row_key        <= command_key;
      row_bytes      <= command_bytes;
      row_slot_count <= slot_count(command_bytes);
      row_tag        <= command_tag;
    end
  end

  // With every credit back, no row is still on its way to the dispatcher
  assign translate_idle = (state == STATE_IDLE) & pipeline_empty &
                          (intake_credits == CREDIT_BITS'(ROW_INTAKE_DEPTH));

endmodule
