// ============================================================================
// gre_merge_stage.sv   One register of a beat OR chain
// ============================================================================

module gre_merge_stage
  import gre_pkg::WORD_BITS;
#(
  parameter int INPUTS    = 2,
  parameter int WIDTH     = WORD_BITS,
  // Bits from FIELD_LOW up carry a beat's write and commit fields
  parameter int FIELD_LOW = WIDTH
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic [INPUTS-1:0][WIDTH-1:0] beat_in,
  output logic [WIDTH-1:0]             beat_out
);

  // 128-bit word groups, and a short last group for the fields
  localparam int GROUPS = (WIDTH + WORD_BITS - 1) / WORD_BITS;

  logic [WIDTH-1:0] merged;
  logic [WIDTH-1:0] taken;

  // Every input but one is zero in any cycle, so the merge is a plain OR
  always_comb begin
    merged = '0;
    for (int i = 0; i < INPUTS; i++) begin
      merged = merged | beat_in[i];
    end
  end

  // A beat granted just before a core reset is still on its bus at the
  // first reset edge. The fields load as zero in reset, so such a beat can
  // leave its words in the chain but never writes or commits a slot.
  always_comb begin
    taken = merged;
    for (int bit_index = FIELD_LOW; bit_index < WIDTH; bit_index++) begin
      taken[bit_index] = merged[bit_index] & rst_n;
    end
  end

  // ------------------------------------------------------------------
  // Register, one clock gate per group
  // ------------------------------------------------------------------
  // The register takes a beat as it enters and, in the next cycle, the
  // zero that its inputs then carry, so it reads zero whenever it holds
  // no beat and the next OR needs no mask. During reset it loads in every
  // cycle, which clears it. Each group keeps its own copy of the clear
  // flag beside its gate.
  for (genvar g = 0; g < GROUPS; g++) begin : g_word
    localparam int LOW  = g * WORD_BITS;
    localparam int HIGH = (g == GROUPS - 1) ? WIDTH - 1 : LOW + WORD_BITS - 1;

    logic            clear;
    logic            word_clk;
    logic [HIGH:LOW] word;

    assign beat_out[HIGH:LOW] = word;

    always_ff @(posedge clk) begin
      clear <= load | ~rst_n;
    end

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | clear),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= taken[HIGH:LOW];
    end
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  logic [INPUTS-1:0] input_busy;
  logic              checks_on;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      input_busy[i] = |beat_in[i];
    end
  end

  // A disable reads the reset's present value, which rises at the release
  // edge while the sampled values still come from reset, so the checks start
  // one edge later. The flag has no reset value, so the reset itself still
  // disables them before the first edge.
  always_ff @(posedge clk) begin
    checks_on <= rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(input_busy))
    else $error("merge inputs not one-hot: %b", input_busy);

  // A beat granted in the cycle before a core reset still leaves its
  // partition at the first reset edge, after the grant pipeline has been
  // cleared, so the check holds only out of reset.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (|input_busy) |-> load)
    else $error("beat entered a merge register without its load enable");
`endif

endmodule
