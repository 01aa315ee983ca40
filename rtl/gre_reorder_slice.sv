// ============================================================================
// gre_reorder_slice.sv   One 128-bit slice of both reorder banks
// ============================================================================

module gre_reorder_slice
  import gre_pkg::WORD_BITS;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Beat from the root, written in the next cycle
  input  logic                 write_load,
  input  logic                 write_bank_in,
  input  logic [7:0]           write_address_in,
  input  logic [WORD_BITS-1:0] write_data_in,

  // Retirement read in this cycle, never in the bank being written
  input  logic                 read_enable,
  input  logic                 read_bank,
  input  logic [7:0]           read_address,

  // Output register and two skid entries behind it
  input  logic                 host_ready,
  input  logic                 output_load_now,
  input  logic                 output_load_ready,
  input  logic                 output_from_skid,
  input  logic [1:0]           skid_write,
  input  logic                 skid_read,
  output logic [WORD_BITS-1:0] host_word
);

  // ------------------------------------------------------------------
  // Macro pair: bank 0 and bank 1
  // ------------------------------------------------------------------
  // Each bank has its own write register, loaded only for beats of its
  // bank, so that every macro pin is driven from flops beside the macro
  // and the bank select never steers both macros. The bank select of the
  // read data is held in four copies, each for 32 bits, so that it
  // reaches its multiplexers well before the data.
  localparam int SELECTS    = 4;
  localparam int PER_SELECT = WORD_BITS / SELECTS;

  logic [WORD_BITS-1:0] read_data [2];
  logic [SELECTS-1:0]   read_bank_q;
  logic [WORD_BITS-1:0] read_word;
  logic [1:0]           bank_written;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 write_enter;
    logic                 write_clk;
    logic                 write_valid;
    logic [7:0]           write_address;
    logic [WORD_BITS-1:0] write_data;
    logic                 bank_read;
    logic [7:0]           bank_address;

    // Write register of this bank
    assign write_enter = write_load & (write_bank_in == 1'(b));

    gre_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enter),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= write_address_in;
      write_data    <= write_data_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= write_enter;
      end
    end

    // Macro
    assign bank_read       = read_enable & (read_bank == 1'(b));
    assign bank_address    = write_valid ? write_address : read_address;
    assign bank_written[b] = write_valid;

    gre_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (write_valid | bank_read),
      .write      (write_valid),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    read_bank_q <= {SELECTS{read_bank}};
  end

  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      read_word[i] = read_bank_q[i / PER_SELECT] ? read_data[1][i] : read_data[0][i];
    end
  end

  // ------------------------------------------------------------------
  // Skid entries and output register
  // ------------------------------------------------------------------
  // host_data leaves straight from the output register. A read that finds
  // the output register taken waits in a skid entry.
  localparam int OUTPUT_GATES = 4;
  localparam int PER_GATE     = WORD_BITS / OUTPUT_GATES;

  logic [WORD_BITS-1:0] skid [2];
  logic                 output_load;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    assign skid[e] = word;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= read_word;
    end
  end

  // host_ready meets only this gate on its way to the clock gates
  assign output_load = output_load_now | (host_ready & output_load_ready);

  // The output register is gated in groups of 32 bits, so that each
  // gated clock stays short at its pins. The kit's flops have only an
  // inverted output, so the register holds the complement and its QN
  // pin drives the host pin with no inverter after it.
  for (genvar g = 0; g < OUTPUT_GATES; g++) begin : g_output
    localparam int LOW = g * PER_GATE;

    logic                word_clk;
    logic [PER_GATE-1:0] word_n;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_n <= ~(output_from_skid ? skid[skid_read][LOW +: PER_GATE] : read_word[LOW +: PER_GATE]);
    end

    assign host_word[LOW +: PER_GATE] = ~word_n;
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && bank_written[read_bank]))
    else $error("bank %0d read and written in one cycle", read_bank);
`endif

endmodule
