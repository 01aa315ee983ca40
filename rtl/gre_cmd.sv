// ============================================================================
// gre_cmd.sv   Command intake queue
// ============================================================================

module gre_cmd
  import gre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    control_enable,

  // Command stream
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_BITS-1:0]    cmd_index_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROWS_BITS-1:0]    cmd_rows,
  input  logic [KEY_BITS-1:0]     cmd_key,
  input  logic [BYTES_BITS-1:0]   cmd_row_bytes,
  input  logic [CMD_TAG_BITS-1:0] cmd_tag,

  // Oldest command not yet taken by the index fetch
  output logic                    fetch_valid,
  input  logic                    fetch_ready,
  output logic [ADDR_BITS-1:0]    fetch_index_addr,
  output logic [ROWS_BITS-1:0]    fetch_rows,

  // Oldest command not yet translated; popped after its last row
  output logic                    exec_valid,
  input  logic                    exec_ready,
  output logic [KEY_BITS-1:0]     exec_key,
  output logic [BYTES_BITS-1:0]   exec_row_bytes,
  output logic [CMD_TAG_BITS-1:0] exec_tag,

  output logic                    cmd_idle
);

  localparam int POINTER_BITS = $clog2(CMD_QUEUE_DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;
  localparam int BLOCK_BITS   = ADDR_BITS - 5;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic [POINTER_BITS-1:0] exec_pointer;
  logic [COUNT_BITS-1:0]   queued_count;
  logic [COUNT_BITS-1:0]   unfetched_count;
  logic                    ready_q;
  logic [COUNT_BITS-1:0]   queued_next;
  logic [COUNT_BITS-1:0]   held_next;
  logic                    push;
  logic                    port_clk;
  logic                    fetch_pop;
  logic                    exec_pop;
  logic                    head_load;
  logic                    head_clk;

  typedef struct packed {
    logic [BLOCK_BITS-1:0]   index_block;
    logic [ROWS_BITS-1:0]    rows;
    logic [KEY_BITS-1:0]     key;
    logic [BYTES_BITS-1:0]   row_bytes;
    logic [CMD_TAG_BITS-1:0] tag;
  } entry_t;

  entry_t                  entries [CMD_QUEUE_DEPTH];
  entry_t                  port_entry;

  // ------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------
  // The command port is registered at the pins and the queue is written
  // from that copy a cycle later. The fields load in every cycle that
  // cmd_ready is high, so cmd_valid reaches only the push flop. The top
  // holds cmd_ready low in reset, from a synchronizer beside the pins.
  assign cmd_ready  = ready_q;
  assign fetch_pop  = fetch_valid & fetch_ready;
  assign exec_pop   = exec_valid & exec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= cmd_valid & ready_q;
    end
  end

  gre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry.index_block <= cmd_index_addr[ADDR_BITS-1:5];
    port_entry.rows        <= cmd_rows;
    port_entry.key         <= cmd_key;
    port_entry.row_bytes   <= cmd_row_bytes;
    port_entry.tag         <= cmd_tag;
  end

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------
  // Entries load once per command, so each sits behind its own clock gate
  for (genvar e = 0; e < CMD_QUEUE_DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= port_entry;
    end

    assign entries[e] = entry_q;
  end

  // ------------------------------------------------------------------
  // Pointers and counts
  // ------------------------------------------------------------------
  always_comb begin
    queued_next = queued_count;
    if (push && !exec_pop) begin
      queued_next = queued_count + 1'b1;
    end else if (!push && exec_pop) begin
      queued_next = queued_count - 1'b1;
    end
  end

  // cmd_ready leaves from a flop and does not see this cycle's cmd_valid,
  // so it counts a command for every cycle in which it is high. The queue
  // and the port register together never hold more than the queue depth.
  // CONTROL.enable takes effect a cycle later.
  assign held_next = queued_next + COUNT_BITS'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= control_enable & (held_next < COUNT_BITS'(CMD_QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      fetch_pointer   <= '0;
      exec_pointer    <= '0;
      queued_count    <= '0;
      unfetched_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch_pop) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      if (exec_pop) begin
        exec_pointer <= exec_pointer + 1'b1;
      end
      queued_count <= queued_next;
      if (push && !fetch_pop) begin
        unfetched_count <= unfetched_count + 1'b1;
      end else if (!push && fetch_pop) begin
        unfetched_count <= unfetched_count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Heads
  // ------------------------------------------------------------------
  assign fetch_valid      = (unfetched_count != '0);
  assign fetch_index_addr = {entries[fetch_pointer].index_block, 5'd0};
  assign fetch_rows       = entries[fetch_pointer].rows;

  // The translation head is a register copy, reloaded while it is not
  // valid, so its fields leave from flops. A popped head is invalid for two
  // cycles while the next entry is copied.
  assign head_load = ~exec_valid;

  gre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    exec_key       <= entries[exec_pointer].key;
    exec_row_bytes <= entries[exec_pointer].row_bytes;
    exec_tag       <= entries[exec_pointer].tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= (queued_count != '0) & ~exec_pop;
    end
  end

  assign cmd_idle         = (queued_count == '0) & ~push;

endmodule
