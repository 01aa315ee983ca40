// ============================================================================
// gre_merge.sv   Beat arbiter and the two OR chains
// ============================================================================

module gre_merge
  import gre_pkg::PLANES, gre_pkg::BEAT_BITS, gre_pkg::SLOT_BITS, gre_pkg::SLOT_COUNT_BITS;
#(
  // Cycles from beat_grant high to the beat on each partition's bus
  parameter int GRANT_LATENCY [PLANES] = '{default: 1}
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     store_odd,

  // Partitions
  input  logic [PLANES-1:0]                        beat_req,
  input  logic [PLANES-1:0]                        beat_bank,
  input  logic [PLANES-1:0]                        beat_urgent,
  output logic [PLANES-1:0]                        beat_grant,
  input  logic [PLANES-1:0][BEAT_BITS-1:0]         beat_data,
  input  logic [PLANES-1:0][SLOT_BITS-1:0]         beat_slot,
  input  logic [PLANES-1:0]                        beat_write,
  input  logic [PLANES-1:0]                        beat_commit,
  input  logic [PLANES-1:0][SLOT_COUNT_BITS-1:0]   beat_count,
  input  logic [PLANES-1:0]                        beat_error,

  // Root, towards the slice write registers
  output logic [BEAT_BITS-1:0]                     merge_data,
  output logic [SLOT_BITS-1:0]                     merge_slot,
  output logic                                     merge_write,
  output logic                                     merge_commit,
  output logic [SLOT_COUNT_BITS-1:0]               merge_count,
  output logic                                     merge_error
);

  // Beat as carried by the chains: data in the low bits
  localparam int FIELD_BITS = SLOT_BITS + SLOT_COUNT_BITS + 3;
  localparam int BUS_BITS   = BEAT_BITS + FIELD_BITS;

  typedef logic [BUS_BITS-1:0] bus_t;

  bus_t [PLANES-1:0] bus;
  bus_t              west_mid;
  bus_t              west_end;
  bus_t              east_mid;
  bus_t              east_end;
  bus_t              root;

  for (genvar p = 0; p < PLANES; p++) begin : g_bus
    assign bus[p] = {beat_slot[p], beat_count[p], beat_write[p], beat_commit[p], beat_error[p],
                     beat_data[p]};
  end

  // ------------------------------------------------------------------
  // Arbiter
  // ------------------------------------------------------------------
  logic [PLANES-1:0] beat_due;

  gre_merge_arbiter #(
    .GRANT_LATENCY (GRANT_LATENCY)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .store_odd   (store_odd),
    .beat_req    (beat_req),
    .beat_bank   (beat_bank),
    .beat_urgent (beat_urgent),
    .beat_grant  (beat_grant),
    .beat_due    (beat_due)
  );

  // ------------------------------------------------------------------
  // Chain loads
  // ------------------------------------------------------------------
  // A chain register reads zero whenever it holds no beat, so a mid
  // register's flag is needed only for the load of the end register.
  logic west_mid_enter;
  logic west_end_enter;
  logic east_mid_enter;
  logic east_end_enter;
  logic west_mid_full;
  logic east_mid_full;

  assign west_mid_enter = beat_due[0] | beat_due[1];
  assign west_end_enter = west_mid_full | beat_due[2] | beat_due[3];
  assign east_mid_enter = beat_due[7] | beat_due[6];
  assign east_end_enter = east_mid_full | beat_due[5] | beat_due[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_mid_full <= 1'b0;
      east_mid_full <= 1'b0;
    end else begin
      west_mid_full <= west_mid_enter;
      east_mid_full <= east_mid_enter;
    end
  end

  // ------------------------------------------------------------------
  // West chain: 0 and 1, then 2 and 3
  // ------------------------------------------------------------------
  gre_merge_stage #(
    .INPUTS (2),
    .WIDTH  (BUS_BITS)
  ) u_west_mid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (west_mid_enter),
    .beat_in  ({bus[1], bus[0]}),
    .beat_out (west_mid)
  );

  gre_merge_stage #(
    .INPUTS (3),
    .WIDTH  (BUS_BITS)
  ) u_west_end (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (west_end_enter),
    .beat_in  ({bus[3], bus[2], west_mid}),
    .beat_out (west_end)
  );

  // ------------------------------------------------------------------
  // East chain: 7 and 6, then 5 and 4
  // ------------------------------------------------------------------
  gre_merge_stage #(
    .INPUTS (2),
    .WIDTH  (BUS_BITS)
  ) u_east_mid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (east_mid_enter),
    .beat_in  ({bus[6], bus[7]}),
    .beat_out (east_mid)
  );

  gre_merge_stage #(
    .INPUTS (3),
    .WIDTH  (BUS_BITS)
  ) u_east_end (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (east_end_enter),
    .beat_in  ({bus[4], bus[5], east_mid}),
    .beat_out (east_end)
  );

  // ------------------------------------------------------------------
  // Root
  // ------------------------------------------------------------------
  assign root = west_end | east_end;

  assign {merge_slot, merge_count, merge_write, merge_commit, merge_error, merge_data} = root;

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  logic [PLANES-1:0] bus_busy;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      bus_busy[p] = |bus[p];
    end
  end

  // A partition drives its bus only in the cycle that its grant schedules
  assert property (@(posedge clk) disable iff (!rst_n) bus_busy == beat_due)
    else $error("beat buses busy %b, granted beats due %b", bus_busy, beat_due);

  assert property (@(posedge clk) disable iff (!rst_n) !((|west_end) && (|east_end)))
    else $error("root inputs not one-hot");

  // The root writes in the next cycle, and bank 0 is written in odd cycles
  assert property (@(posedge clk) disable iff (!rst_n)
                   merge_write |-> (merge_slot[0] == store_odd) || u_arbiter.steal_at_root)
    else $error("slot %0d written outside its bank's write cycle without urgency", merge_slot);
`endif

endmodule
