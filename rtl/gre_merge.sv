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
  // register's flag is needed only for the load of the end register. A beat
  // granted just before a core reset can enter a chain register at a reset
  // edge, and its words can pass on from there. Every chain register takes
  // zero fields in reset, so those words never write or commit a slot. The
  // flags are set in reset, so that each end register loads once after
  // reset and flushes the words even when the reset lasted only two edges.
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
      west_mid_full <= 1'b1;
      east_mid_full <= 1'b1;
    end else begin
      west_mid_full <= west_mid_enter;
      east_mid_full <= east_mid_enter;
    end
  end

  // ------------------------------------------------------------------
  // Chain joins
  // ------------------------------------------------------------------
  // Each partition's bus joins its chain in an OR of its own under the
  // partition, so that a cut through the band crosses one chain. The join
  // outputs are kept as nets, because an OR of three buses would pull two
  // of them to one place.
  (* keep *) bus_t west_join1;
  (* keep *) bus_t west_join2;
  (* keep *) bus_t west_join3;
  (* keep *) bus_t east_join6;
  (* keep *) bus_t east_join5;
  (* keep *) bus_t east_join4;

  assign west_join1 = bus[0] | bus[1];
  assign west_join2 = west_mid | bus[2];
  assign west_join3 = west_join2 | bus[3];
  assign east_join6 = bus[7] | bus[6];
  assign east_join5 = east_mid | bus[5];
  assign east_join4 = east_join5 | bus[4];

  // ------------------------------------------------------------------
  // West chain: 0 and 1, then 2 and 3
  // ------------------------------------------------------------------
  gre_merge_stage #(
    .INPUTS    (1),
    .WIDTH     (BUS_BITS),
    .FIELD_LOW (BEAT_BITS)
  ) u_west_mid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (west_mid_enter),
    .beat_in  (west_join1),
    .beat_out (west_mid)
  );

  gre_merge_stage #(
    .INPUTS    (1),
    .WIDTH     (BUS_BITS),
    .FIELD_LOW (BEAT_BITS)
  ) u_west_end (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (west_end_enter),
    .beat_in  (west_join3),
    .beat_out (west_end)
  );

  // ------------------------------------------------------------------
  // East chain: 7 and 6, then 5 and 4
  // ------------------------------------------------------------------
  gre_merge_stage #(
    .INPUTS    (1),
    .WIDTH     (BUS_BITS),
    .FIELD_LOW (BEAT_BITS)
  ) u_east_mid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (east_mid_enter),
    .beat_in  (east_join6),
    .beat_out (east_mid)
  );

  gre_merge_stage #(
    .INPUTS    (1),
    .WIDTH     (BUS_BITS),
    .FIELD_LOW (BEAT_BITS)
  ) u_east_end (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (east_end_enter),
    .beat_in  (east_join4),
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
  logic              checks_on;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      bus_busy[p] = |bus[p];
    end
  end

  // Out of reset from the edge after the release, as in gre_merge_stage
  always_ff @(posedge clk) begin
    checks_on <= rst_n;
  end

  // A partition drives its bus only in the cycle that its grant schedules
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) bus_busy == beat_due)
    else $error("beat buses busy %b, granted beats due %b", bus_busy, beat_due);

  // Every OR of the chains sees at most one beat
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({bus_busy[0], bus_busy[1]}))
    else $error("west head join: partitions 0 and 1 both drive");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({|west_mid, bus_busy[2], bus_busy[3]}))
    else $error("west joins: mid register %b, partitions 2 and 3 %b", |west_mid, bus_busy[3:2]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({bus_busy[7], bus_busy[6]}))
    else $error("east head join: partitions 7 and 6 both drive");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({|east_mid, bus_busy[5], bus_busy[4]}))
    else $error("east joins: mid register %b, partitions 5 and 4 %b", |east_mid, bus_busy[5:4]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((|west_end) && (|east_end)))
    else $error("root inputs not one-hot");

  // The root writes in the next cycle, and bank 0 is written in odd cycles
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   merge_write |-> (merge_slot[0] == store_odd) || u_arbiter.steal_at_root)
    else $error("slot %0d written outside its bank's write cycle without urgency", merge_slot);
`endif

endmodule
