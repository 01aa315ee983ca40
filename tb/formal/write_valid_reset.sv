// ============================================================================
// write_valid_reset.sv   The store's write flag without its reset
// ============================================================================

// Bound into gre_reorder. A shadow of write_valid and write_bank loads in
// every cycle, in reset too, as the registers would without their reset. The
// two terms of readable are formed again from the shadow and must equal the
// design's in every cycle after the first reset edge, since any_valid, which
// shares the reset, is zero in every cycle that a reset edge begins, and at
// the first edge out of reset both load the root's values. readable is the
// only reader of write_valid and write_bank in gre_reorder, so a store whose
// write flag has no reset retires the same beats at the same cycles.
module write_valid_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       merge_write,
  input logic       merge_bank,
  input logic       any_valid,
  input logic       room,
  input logic       store_odd,
  input logic [1:0] readable
);

  logic       started;
  logic       reset_seen;
  logic       shadow_valid;
  logic       shadow_bank;
  logic [1:0] shadow_readable;

  initial begin
    started    = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    shadow_valid <= merge_write;
    shadow_bank  <= merge_bank;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign shadow_readable[0] = any_valid & room & ~store_odd & ~(shadow_valid & ~shadow_bank);
  assign shadow_readable[1] = any_valid & room & store_odd & ~(shadow_valid & shadow_bank);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (reset_seen) begin
      assert (shadow_readable == readable);
    end
  end

endmodule

bind gre_reorder write_valid_reset_check u_write_valid_reset (
  .clk         (clk),
  .rst_n       (rst_n),
  .merge_write (merge_write),
  .merge_bank  (merge_slot[0]),
  .any_valid   (any_valid),
  .room        (room),
  .store_odd   (store_odd),
  .readable    (readable)
);
