// ============================================================================
// gre_index_fetch.sv   Index DMA prefetch and index ring
// ============================================================================

module gre_index_fetch
  import gre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command from the queue
  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_BITS-1:0]  fetch_index_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROWS_BITS-1:0]  fetch_rows,

  // DMA
  output logic                  dma_req_valid,
  input  logic                  dma_req_ready,
  output logic [ADDR_BITS-1:0]  dma_req_addr,
  input  logic                  dma_rsp_valid,
  output logic                  dma_rsp_ready,
  input  logic [DMA_BITS-1:0]   dma_rsp_data,

  // Index stream, in command order
  output logic                  index_valid,
  input  logic                  index_ready,
  output logic [INDEX_BITS-1:0] index_value,
  output logic                  index_last
);

  localparam int BLOCK_ADDR_BITS   = ADDR_BITS - 5;
  localparam int RING_BLOCKS       = INDEX_RING_ENTRIES / INDICES_PER_DMA;
  localparam int RING_BITS         = $clog2(INDEX_RING_ENTRIES);
  localparam int SLOT_BITS_RING    = $clog2(RING_BLOCKS);
  localparam int ENTRY_BITS        = $clog2(INDICES_PER_DMA);
  localparam int BLOCK_COUNT_BITS  = ROWS_BITS - ENTRY_BITS;
  localparam int RING_COUNT_BITS   = SLOT_BITS_RING + 1;
  localparam int SRAM_STEPS        = INDICES_PER_DMA / 2;
  localparam int STEP_BITS         = $clog2(SRAM_STEPS) + 1;
  localparam int MARKER_BITS       = $clog2(CMD_QUEUE_DEPTH);
  localparam int BUFFER_DEPTH      = 4;
  localparam int BUFFER_BITS       = $clog2(BUFFER_DEPTH) + 1;

  // ------------------------------------------------------------------
  // Request issue
  // ------------------------------------------------------------------
  logic                        issue_active;
  logic                        issue_load;
  logic [BLOCK_ADDR_BITS-1:0]  issue_block;
  logic [BLOCK_COUNT_BITS-1:0] issue_blocks_left;
  logic [ENTRY_BITS-1:0]       issue_last_entry;
  logic [SLOT_BITS_RING-1:0]   issue_slot;
  logic                        issue_final;
  logic                        request_take;
  logic                        request_accepted;
  logic                        request_offer;
  logic [ROWS_BITS-1:0]        fetch_last_row;
  logic [RING_COUNT_BITS-1:0]  reserved_blocks;
  logic                        ring_full;

  // Command ends: ring block and entry of each command's last index
  logic [SLOT_BITS_RING-1:0]   marker_block [CMD_QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]       marker_entry [CMD_QUEUE_DEPTH];
  logic [MARKER_BITS-1:0]      marker_write_pointer;
  logic [MARKER_BITS-1:0]      marker_read_pointer;
  logic [MARKER_BITS:0]        marker_count;
  logic                        marker_full;
  logic                        marker_push;
  logic                        marker_pop;

  assign fetch_ready    = issue_load;
  assign fetch_last_row = fetch_rows - 1'b1;
  assign ring_full      = (reserved_blocks == RING_COUNT_BITS'(RING_BLOCKS));
  assign marker_full    = (marker_count == (MARKER_BITS+1)'(CMD_QUEUE_DEPTH));
  assign dma_req_addr   = {issue_block, 5'd0};
  assign request_take   = dma_req_valid & dma_req_ready;
  assign marker_push    = request_accepted & issue_final;

  // dma_req_ready arrives late in the cycle, so it only sets one flop, and
  // the request state moves on in the next cycle. The offer is registered
  // too and stays low for two cycles after each accepted request, so it is
  // always computed from settled state; a request every third cycle is
  // far above the rate that the ring can take. The top holds the port's
  // valid and ready low in reset, from a synchronizer beside the pins.
  assign dma_req_valid  = request_offer;

  // A command is taken one cycle after it is seen, so that its load into
  // the issue registers is selected by a flop. The queue holds fetch_valid
  // until the command is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_load <= 1'b0;
    end else begin
      issue_load <= fetch_valid & ~issue_active & ~issue_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active     <= 1'b0;
      issue_slot       <= '0;
      request_accepted <= 1'b0;
      request_offer    <= 1'b0;
    end else begin
      request_accepted <= request_take;
      request_offer    <= issue_active & ~ring_full & ~(issue_final & marker_full) &
                          ~request_take & ~request_accepted;
      if (issue_load) begin
        issue_active <= 1'b1;
      end else if (marker_push) begin
        issue_active <= 1'b0;
      end
      if (request_accepted) begin
        issue_slot <= issue_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_block       <= fetch_index_addr[ADDR_BITS-1:5];
      issue_blocks_left <= fetch_last_row[ROWS_BITS-1:ENTRY_BITS];
      issue_last_entry  <= fetch_last_row[ENTRY_BITS-1:0];
      issue_final       <= (fetch_last_row[ROWS_BITS-1:ENTRY_BITS] == '0);
    end else if (request_accepted) begin
      issue_block       <= issue_block + 1'b1;
      issue_blocks_left <= issue_blocks_left - 1'b1;
      issue_final       <= (issue_blocks_left == BLOCK_COUNT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (marker_push) begin
      marker_block[marker_write_pointer] <= issue_slot;
      marker_entry[marker_write_pointer] <= issue_last_entry;
    end
  end

  // ------------------------------------------------------------------
  // Return port and block buffer
  // ------------------------------------------------------------------
  // A return is registered at the pins and moved into the block buffer,
  // from which its eight indices go into the ring. dma_rsp_ready leaves
  // from a flop that does not see this cycle's dma_rsp_valid, so it counts
  // a return for every cycle in which it is high. It rises only while the
  // port register is free and a return that it takes can move on at once,
  // so one block waits in the port register while the previous one is
  // written.
  logic [DMA_BITS-1:0]         port_data;
  logic                        port_clk;
  logic                        port_take;
  logic                        port_hold;
  logic                        port_full;
  logic                        port_move;
  logic                        port_hold_next;
  logic                        rsp_ready_q;
  logic [DMA_BITS-1:0]         return_data;
  logic                        return_full;
  logic                        return_full_next;
  logic                        return_pop;
  logic                        return_clk;

  assign dma_rsp_ready    = rsp_ready_q;
  assign port_full        = port_take | port_hold;
  assign port_move        = port_full & (~return_full | return_pop);
  assign port_hold_next   = port_full & ~port_move;
  assign return_full_next = port_move | (return_full & ~return_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_take   <= 1'b0;
      port_hold   <= 1'b0;
      return_full <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      port_take   <= dma_rsp_valid & rsp_ready_q;
      port_hold   <= port_hold_next;
      return_full <= return_full_next;
      rsp_ready_q <= ~port_hold_next & (~rsp_ready_q | ~return_full_next);
    end
  end

  gre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rsp_ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= dma_rsp_data;
  end

  gre_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (port_move),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= port_data;
  end

  // ------------------------------------------------------------------
  // Ring ports
  // ------------------------------------------------------------------
  // Ring entry p sits in SRAM p[0] at address p[8:1], so a block of eight
  // indices is four words in each SRAM. Reads alternate between the two
  // SRAMs and writes take the SRAM that is not being read. Every SRAM pin
  // is driven from a register beside its macro, so a read returns its word
  // two cycles after it is issued, and a write lands a cycle after it is
  // counted, which keeps reads and writes in the order in which they were
  // issued.
  logic [RING_BITS-1:0]        read_pointer;
  logic [RING_COUNT_BITS-1:0]  filled_blocks;
  logic                        read_issue;
  logic                        read_end;
  logic                        read_block_done;
  logic [SLOT_BITS_RING-1:0]   write_slot;
  logic [STEP_BITS-1:0]        write_step      [2];
  logic [STEP_BITS-1:0]        write_step_next [2];
  logic [1:0]                  sram_read;
  logic [1:0]                  sram_write;
  logic [INDEX_BITS-1:0]       sram_read_data  [2];
  logic                        block_written;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic [7:0]            address;
    logic [INDEX_BITS-1:0] write_data;
    logic [ENTRY_BITS-1:0] entry;
    logic                  pin_enable;
    logic                  pin_write;
    logic [7:0]            pin_address;
    logic [INDEX_BITS-1:0] pin_write_data;

    assign sram_read[s]       = read_issue & (read_pointer[0] == 1'(s));
    assign sram_write[s]      = ~sram_read[s] & return_full & (write_step[s] != STEP_BITS'(SRAM_STEPS));
    assign write_step_next[s] = write_step[s] + STEP_BITS'(sram_write[s]);
    assign entry              = {write_step[s][1:0], 1'(s)};
    assign write_data         = return_data[INDEX_BITS*entry +: INDEX_BITS];
    assign address            = sram_read[s] ? read_pointer[RING_BITS-1:1] : {write_slot, write_step[s][1:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_enable <= 1'b0;
        pin_write  <= 1'b0;
      end else begin
        pin_enable <= sram_read[s] | sram_write[s];
        pin_write  <= sram_write[s];
      end
    end

    always_ff @(posedge clk) begin
      pin_address    <= address;
      pin_write_data <= write_data;
    end

    gre_sram_256x32 u_ring (
      .clk        (clk),
      .enable     (pin_enable),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_write_data),
      .read_data  (sram_read_data[s])
    );
  end

  // ------------------------------------------------------------------
  // Block write progress
  // ------------------------------------------------------------------
  assign block_written = (write_step_next[0] == STEP_BITS'(SRAM_STEPS)) &
                         (write_step_next[1] == STEP_BITS'(SRAM_STEPS));
  assign return_pop    = block_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step[0] <= '0;
      write_step[1] <= '0;
      write_slot    <= '0;
    end else if (block_written) begin
      write_step[0] <= '0;
      write_step[1] <= '0;
      write_slot    <= write_slot + 1'b1;
    end else begin
      write_step[0] <= write_step_next[0];
      write_step[1] <= write_step_next[1];
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  // A command's last block is cut at its last index: the read pointer then
  // skips to the next block and the rest of the block is never read.
  logic [BUFFER_BITS-1:0]      buffer_count;
  logic                        read_pinned;
  logic                        read_inflight;
  logic [BUFFER_BITS-1:0]      reads_held;
  logic                        pinned_sram;
  logic                        pinned_last;
  logic                        inflight_sram;
  logic                        inflight_last;
  logic [INDEX_BITS-1:0]       buffer_value [BUFFER_DEPTH];
  logic                        buffer_last  [BUFFER_DEPTH];
  logic                        buffer_pop;

  assign reads_held      = BUFFER_BITS'(read_pinned) + BUFFER_BITS'(read_inflight) + buffer_count;
  assign read_issue      = (filled_blocks != '0) & (reads_held != BUFFER_BITS'(BUFFER_DEPTH));
  assign read_end        = (marker_count != '0) &
                           (read_pointer[RING_BITS-1:ENTRY_BITS] == marker_block[marker_read_pointer]) &
                           (read_pointer[ENTRY_BITS-1:0] == marker_entry[marker_read_pointer]);
  assign read_block_done = read_issue & (read_end | (read_pointer[ENTRY_BITS-1:0] == '1));
  assign marker_pop      = read_issue & read_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      read_pinned   <= 1'b0;
      read_inflight <= 1'b0;
    end else begin
      if (read_block_done) begin
        read_pointer <= {read_pointer[RING_BITS-1:ENTRY_BITS] + 1'b1, ENTRY_BITS'(0)};
      end else if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pinned   <= read_issue;
      read_inflight <= read_pinned;
    end
  end

  always_ff @(posedge clk) begin
    pinned_sram   <= read_pointer[0];
    pinned_last   <= read_end;
    inflight_sram <= pinned_sram;
    inflight_last <= pinned_last;
  end

  // ------------------------------------------------------------------
  // Ring occupancy
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_blocks      <= '0;
      filled_blocks        <= '0;
      marker_write_pointer <= '0;
      marker_read_pointer  <= '0;
      marker_count         <= '0;
    end else begin
      reserved_blocks <= reserved_blocks + RING_COUNT_BITS'(request_accepted) - RING_COUNT_BITS'(read_block_done);
      filled_blocks   <= filled_blocks + RING_COUNT_BITS'(block_written) - RING_COUNT_BITS'(read_block_done);
      if (marker_push) begin
        marker_write_pointer <= marker_write_pointer + 1'b1;
      end
      if (marker_pop) begin
        marker_read_pointer <= marker_read_pointer + 1'b1;
      end
      marker_count <= marker_count + (MARKER_BITS+1)'(marker_push) - (MARKER_BITS+1)'(marker_pop);
    end
  end

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  // Four entries let reads be issued from registered counts alone and
  // still deliver one index per cycle past the SRAM's two-cycle latency.
  // The entries shift toward entry 0, so the index leaves from a flop.
  logic [BUFFER_BITS-1:0]      buffer_fill;
  logic [INDEX_BITS-1:0]       read_value;

  assign index_valid = (buffer_count != '0);
  assign index_value = buffer_value[0];
  assign index_last  = buffer_last[0];
  assign buffer_pop  = index_valid & index_ready;
  assign buffer_fill = buffer_count - BUFFER_BITS'(buffer_pop);
  assign read_value  = inflight_sram ? sram_read_data[1] : sram_read_data[0];

  for (genvar i = 0; i < BUFFER_DEPTH - 1; i++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (read_inflight && (buffer_fill == BUFFER_BITS'(i))) begin
        buffer_value[i] <= read_value;
        buffer_last[i]  <= inflight_last;
      end else if (buffer_pop) begin
        buffer_value[i] <= buffer_value[i + 1];
        buffer_last[i]  <= buffer_last[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight && (buffer_fill == BUFFER_BITS'(BUFFER_DEPTH - 1))) begin
      buffer_value[BUFFER_DEPTH-1] <= read_value;
      buffer_last[BUFFER_DEPTH-1]  <= inflight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + BUFFER_BITS'(read_inflight) - BUFFER_BITS'(buffer_pop);
    end
  end

endmodule
