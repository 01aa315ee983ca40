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
  // Request skid buffer
  // ------------------------------------------------------------------
  // The output register feeds the partition. The skid entry takes a
  // request that arrives while the output register is held, so that the
  // room flag can be a register: the dispatcher sends only on room seen
  // two cycles earlier and never twice to one plane within three cycles,
  // which one free entry always covers.
  request_t send_request;
  request_t output_request;
  request_t skid_request;
  logic     output_valid;
  logic     skid_valid;
  logic     take;
  logic     send_direct;
  logic     output_load;
  logic     skid_load;
  logic     output_valid_next;
  logic     skid_valid_next;
  logic     output_clk;
  logic     skid_clk;

  assign send_request = {send_addr, send_key, send_bytes, send_slot};

  assign take        = output_valid & req_ready;
  assign send_direct = (~output_valid | take) & ~skid_valid;
  assign output_load = (send_valid & send_direct) | (take & skid_valid);
  assign skid_load   = send_valid & ~send_direct;

  assign output_valid_next = skid_valid | send_valid | (output_valid & ~take);
  assign skid_valid_next   = (skid_valid & (~take | send_valid)) | (output_valid & ~take & send_valid);

  gre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  gre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    output_request <= skid_valid ? skid_request : send_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= send_request;
  end

  // Room is low in reset and for the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      send_room    <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid   <= skid_valid_next;
      send_room    <= ~skid_valid_next;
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
  // exact. The copies need no reset, because they follow outputs that the
  // partition resets within a cycle.
  always_ff @(posedge clk) begin
    req_lifetime  <= lifetime;
    plane_up      <= stat_up;
    plane_timeout <= stat_timeout;
    plane_drop    <= stat_drop;
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) send_valid |-> !(skid_valid && !take))
    else $error("request sent to a full plane link");
`endif

endmodule
