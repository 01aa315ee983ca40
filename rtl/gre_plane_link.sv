// ============================================================================
// gre_plane_link.sv   Core-side registers of one plane beside its partition
// ============================================================================

module gre_plane_link
  import gre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Requests from the dispatcher
  input  logic                     send_valid,
  output logic                     send_room,
  input  logic [ADDR_BITS-1:0]     send_addr,
  input  logic [KEY_BITS-1:0]      send_key,
  input  logic [BYTES_BITS-1:0]    send_bytes,
  input  logic [SLOT_BITS-1:0]     send_slot,
  input  logic [LIFETIME_BITS-1:0] lifetime,

  // Partition request interface
  output logic                     req_valid,
  input  logic                     req_ready,
  output logic [ADDR_BITS-1:0]     req_addr,
  output logic [KEY_BITS-1:0]      req_key,
  output logic [BYTES_BITS-1:0]    req_bytes,
  output logic [SLOT_BITS-1:0]     req_slot,
  output logic [LIFETIME_BITS-1:0] req_lifetime,

  // Partition status, registered
  input  logic                     stat_up,
  input  logic                     stat_timeout,
  input  logic                     stat_drop,
  output logic                     plane_up,
  output logic                     plane_timeout,
  output logic                     plane_drop
);

  typedef struct packed {
    logic [ADDR_BITS-1:0]  addr;
    logic [KEY_BITS-1:0]   key;
    logic [BYTES_BITS-1:0] bytes;
    logic [SLOT_BITS-1:0]  slot;
  } request_t;

  // ------------------------------------------------------------------
  // Request arrival and output registers
  // ------------------------------------------------------------------
  // A request lands in the arrival register, which loads on send_valid
  // alone, so the request wires from the centre column end at flops with no
  // logic in front of them. It moves on to the output register as soon as
  // that is free, and waits in the arrival register while the output is
  // held. Room is high while the arrival register will be empty. The
  // dispatcher sees it two cycles late and sends to a plane at most once in
  // four cycles, so a request never arrives at a full arrival register.
  request_t send_request;
  request_t arrival_request;
  request_t output_request;
  logic     arrival_valid;
  logic     output_valid;
  logic     take;
  logic     advance;
  logic     arrival_valid_next;
  logic     arrival_clk;
  logic     output_clk;

  assign send_request = {send_addr, send_key, send_bytes, send_slot};

  assign take               = output_valid & req_ready;
  assign advance            = arrival_valid & (~output_valid | take);
  assign arrival_valid_next = send_valid | (arrival_valid & ~advance);

  gre_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  gre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_request <= send_request;
  end

  always_ff @(posedge output_clk) begin
    output_request <= arrival_request;
  end

  // Room is low in reset and for the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      output_valid  <= 1'b0;
      send_room     <= 1'b0;
    end else begin
      arrival_valid <= arrival_valid_next;
      output_valid  <= advance | (output_valid & ~take);
      send_room     <= ~arrival_valid_next;
    end
  end

  assign req_valid = output_valid;
  assign req_addr  = output_request.addr;
  assign req_key   = output_request.key;
  assign req_bytes = output_request.bytes;
  assign req_slot  = output_request.slot;

  // ------------------------------------------------------------------
  // Static and status copies
  // ------------------------------------------------------------------
  // LIFETIME changes only by a register write, so a copy a cycle late is
  // exact. It is reset with the dispatcher's copy in front of it, and the
  // plane-up copy with the copies behind it, which STATUS reads. The event
  // copies need no reset, because they follow outputs that the partition
  // resets within a cycle and meet reset registers in the dispatcher.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_lifetime <= LIFETIME_RESET;
      plane_up     <= 1'b0;
    end else begin
      req_lifetime <= lifetime;
      plane_up     <= stat_up;
    end
  end

  always_ff @(posedge clk) begin
    plane_timeout <= stat_timeout;
    plane_drop    <= stat_drop;
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) send_valid |-> !arrival_valid)
    else $error("request sent to a full plane link");
`endif

endmodule
