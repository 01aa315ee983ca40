// ============================================================================
// gre_pkg.sv   Sizes, field layouts and constants
// ============================================================================

package gre_pkg;

  // ------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------
  // Outstanding-read tags per partition (32 to 64 accepted)
  localparam int TAGS            = 48;
  localparam int TAG_BITS        = 6;
  localparam int GEN_BITS        = 4;

  localparam int PLANES          = 8;
  localparam int SLOTS           = 512;
  localparam int SLOT_BITS       = 9;
  localparam int SLOT_COUNT_BITS = 2;

  localparam int WORD_BITS       = 128;
  localparam int BEAT_BITS       = 1024;
  localparam int WORDS_PER_BEAT  = 8;
  localparam int DMA_BITS        = 256;
  localparam int INDEX_BITS      = 32;
  localparam int INDICES_PER_DMA = 8;

  localparam int ADDR_BITS       = 64;
  localparam int KEY_BITS        = 32;
  localparam int BYTES_BITS      = 10;
  localparam int ROWS_BITS       = 24;
  localparam int CMD_TAG_BITS    = 8;
  localparam int LIFETIME_BITS   = 16;

  localparam int RX_FIFO_WORDS   = 16;
  localparam int REQ_FIFO_WORDS  = 4;

  // ------------------------------------------------------------------
  // Scan chains
  // ------------------------------------------------------------------
  // Partition: chains 0 to 3 on core_clk, 4 and 5 on port_clk
  localparam int PORT_CORE_CHAINS = 4;
  localparam int PORT_PORT_CHAINS = 2;
  localparam int PORT_CHAINS      = PORT_CORE_CHAINS + PORT_PORT_CHAINS;

  // Top: six per partition, then eight top core_clk chains, then one hclk chain
  localparam int TOP_CORE_CHAINS  = 8;
  localparam int TOP_HCLK_CHAINS  = 1;
  localparam int TOP_CHAINS       = PLANES * PORT_CHAINS + TOP_CORE_CHAINS + TOP_HCLK_CHAINS;

  // ------------------------------------------------------------------
  // Network frames
  // ------------------------------------------------------------------
  localparam logic [7:0]  OPCODE_READ_REQUEST  = 8'h01;
  localparam logic [7:0]  OPCODE_READ_RESPONSE = 8'h81;
  localparam logic [31:0] HEADER_CHECK_SEED    = 32'hA5C3_5A3C;

  // Header check word: seed XOR the three lower 32-bit words of the header
  function automatic logic [31:0] header_check(input logic [95:0] header);
    header_check = HEADER_CHECK_SEED ^ header[31:0] ^ header[63:32] ^ header[95:64];
  endfunction

  // Reorder slots taken by a row of the given byte count
  function automatic logic [SLOT_COUNT_BITS-1:0] row_slots_minus_one(input logic [BYTES_BITS-1:0] bytes);
    row_slots_minus_one = SLOT_COUNT_BITS'((bytes - 10'd1) >> 7);
  endfunction

  // 128 to 512 bytes in 64-byte steps
  function automatic logic row_bytes_legal(input logic [BYTES_BITS-1:0] bytes);
    row_bytes_legal = (bytes >= 10'd128) && (bytes <= 10'd512) && (bytes[5:0] == 6'd0);
  endfunction

  // ------------------------------------------------------------------
  // Partition crossing FIFO entries
  // ------------------------------------------------------------------
  // Request: address, key, byte count, generation, tag (tag in bits 5:0)
  localparam int REQUEST_BITS       = ADDR_BITS + KEY_BITS + BYTES_BITS + GEN_BITS + TAG_BITS;

  // Response: received word, then the first, last and error flags
  localparam int RESPONSE_BITS      = WORD_BITS + 3;
  localparam int RESPONSE_FIRST     = WORD_BITS;
  localparam int RESPONSE_LAST      = WORD_BITS + 1;
  localparam int RESPONSE_ERROR     = WORD_BITS + 2;

  // Response FIFO level that raises beat_urgent
  localparam int URGENT_WORDS       = 8;

  // LIFETIME counts units of 2**LIFETIME_UNIT_BITS core cycles
  localparam int LIFETIME_UNIT_BITS = 10;
  localparam logic [LIFETIME_BITS-1:0] LIFETIME_RESET = 16'h000C;

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------
  localparam logic [31:0] ENGINE_ID          = 32'h4752_4501;
  localparam int          CMD_QUEUE_DEPTH    = 4;
  localparam int          DMA_OUTSTANDING    = 64;
  localparam int          INDEX_RING_ENTRIES = 512;
  localparam int          KEY_SETS           = 256;
  localparam int          KEY_TAG_BITS       = 24;
  localparam int          KEY_BASE_BITS      = 40;
  localparam int          KEY_LENGTH_BITS    = 24;

  // Dispatcher intake entries, one translator credit each
  localparam int          ROW_INTAKE_DEPTH   = 4;

endpackage
