// ============================================================================
// gre_cfg.sv   AHB-Lite registers, core handshake, interrupt
// ============================================================================

module gre_cfg
  import gre_pkg::*;
(
  // AHB-Lite side
  input  logic                       hclk,
  input  logic                       hrst_n,
  input  logic                       cfg_hsel,
  input  logic [11:0]                cfg_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                 cfg_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       cfg_hwrite,
  input  logic [2:0]                 cfg_hsize,
  input  logic [31:0]                cfg_hwdata,
  input  logic                       cfg_hready,
  output logic                       cfg_hreadyout,
  output logic [31:0]                cfg_hrdata,
  output logic                       cfg_hresp,
  output logic                       cfg_irq,
  input  logic                       core_in_reset,

  // Core side
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  output logic                       control_enable,
  output logic [PLANES-1:0]          plane_mask,
  output logic [LIFETIME_BITS-1:0]   lifetime,
  output logic                       fill_valid,
  output logic [1:0]                 fill_op,
  output logic [KEY_BITS-1:0]        fill_key,
  output logic [KEY_BASE_BITS-1:0]   fill_base,
  output logic [KEY_LENGTH_BITS-1:0] fill_length,
  output logic                       reject_valid,
  input  logic                       miss_pending,
  input  logic [KEY_BITS-1:0]        miss_key,
  input  logic                       sync_done,
  input  logic                       engine_idle,
  input  logic [PLANES-1:0]          planes_up,
  input  logic [3:0]                 timeout_events,
  input  logic                       error_events,
  input  logic [3:0]                 drop_events
);

  localparam int         INDEX_BITS_REG        = 4;
  localparam int         COUNTER_BITS          = 32;

  // Register index (byte offset / 4)
  localparam logic [3:0] REG_ID                = 4'd0;
  localparam logic [3:0] REG_CONTROL           = 4'd1;
  localparam logic [3:0] REG_LIFETIME          = 4'd2;
  localparam logic [3:0] REG_STATUS            = 4'd3;
  localparam logic [3:0] REG_MISS_KEY          = 4'd4;
  localparam logic [3:0] REG_FILL_KEY          = 4'd5;
  localparam logic [3:0] REG_FILL_BASE_LOW     = 4'd6;
  localparam logic [3:0] REG_FILL_BASE_HIGH    = 4'd7;
  localparam logic [3:0] REG_FILL_LENGTH       = 4'd8;
  localparam logic [3:0] REG_KEY_COMMAND       = 4'd9;
  localparam logic [3:0] REG_IRQ_ENABLE        = 4'd10;
  localparam logic [3:0] REG_TIMEOUT_COUNT     = 4'd11;
  localparam logic [3:0] REG_ERROR_COUNT       = 4'd12;
  localparam logic [3:0] REG_DROP_COUNT        = 4'd13;

  localparam logic [1:0] KEY_FILL              = 2'd1;
  localparam logic [1:0] KEY_INVALIDATE        = 2'd2;
  localparam logic [1:0] KEY_REJECT            = 2'd3;

  localparam logic [7:0]  PLANE_MASK_RESET     = 8'hFF;

  // The core side's reply: read word, and above it the refusal flag
  localparam int          REPLY_REFUSED        = 32;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_CHECK,
    BUS_CORE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  // ==================================================================
  // AHB-Lite side
  // ==================================================================
  bus_state_t                bus_state;
  logic                      bus_access;
  logic                      bus_legal;
  logic                      bus_core;
  logic                      bus_address_phase;
  logic                      core_reset_seen;
  logic                      acknowledge_seen;
  logic                      request;
  logic                      irq_seen;
  logic                      irq_hold;
  logic                      wdata_clk;
  logic                      wdata_load;

  // Handshake bundle; held still while the core side may sample it
  logic [INDEX_BITS_REG-1:0] bundle_index;
  logic                      bundle_write;
  logic [31:0]               bundle_wdata;

  // Core side reply, held from the acknowledge until the next access
  logic [REPLY_REFUSED:0]    core_read_data;
  logic                      acknowledge;
  logic                      irq_core;

  gre_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  gre_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Address phase decode
  assign bus_access = cfg_hsel & cfg_hready & cfg_htrans[1];
  assign bus_legal  = (cfg_hsize == 3'd2) &
                      (cfg_haddr[1:0] == 2'd0) &
                      (cfg_haddr[11:6] == 6'd0) &
                      (cfg_haddr[5:2] <= REG_DROP_COUNT);
  assign bus_core   = (cfg_haddr[5:2] != REG_ID);

  // Bus state. The core reset flag is sampled once more before the request
  // is raised, so that an access whose address phase falls in a core reset
  // ends with ERROR. A raised request is never withdrawn, and the core
  // side's reply alone decides between OKAY and ERROR.
  assign bus_address_phase = (bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_SECOND);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bus_state     <= BUS_IDLE;
      cfg_hreadyout <= 1'b1;
      cfg_hresp     <= 1'b0;
      cfg_hrdata    <= '0;
      request       <= 1'b0;
    end else begin
      case (bus_state)
        BUS_CHECK: begin
          if (core_reset_seen) begin
            bus_state <= BUS_ERROR_FIRST;
            cfg_hresp <= 1'b1;
          end else begin
            bus_state <= BUS_CORE;
          end
        end
        BUS_CORE: begin
          if (!request) begin
            if (core_reset_seen) begin
              bus_state <= BUS_ERROR_FIRST;
              cfg_hresp <= 1'b1;
            end else if (!acknowledge_seen) begin
              request   <= 1'b1;
            end
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (core_read_data[REPLY_REFUSED]) begin
              bus_state <= BUS_ERROR_FIRST;
              cfg_hresp <= 1'b1;
            end else begin
              bus_state     <= BUS_IDLE;
              cfg_hreadyout <= 1'b1;
              cfg_hrdata    <= bundle_write ? 32'd0 : core_read_data[31:0];
            end
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state     <= BUS_ERROR_SECOND;
          cfg_hreadyout <= 1'b1;
        end
        default: begin
          bus_state     <= BUS_IDLE;
          cfg_hreadyout <= 1'b1;
          cfg_hresp     <= 1'b0;
          if (bus_access) begin
            if (!bus_legal || (bus_core && core_reset_seen)) begin
              bus_state     <= BUS_ERROR_FIRST;
              cfg_hreadyout <= 1'b0;
              cfg_hresp     <= 1'b1;
            end else if (bus_core) begin
              bus_state     <= BUS_CHECK;
              cfg_hreadyout <= 1'b0;
            end else begin
              cfg_hrdata    <= cfg_hwrite ? 32'd0 : ENGINE_ID;
            end
          end
        end
      endcase
    end
  end

  // The bundle has no reset: clearing it during a reset of this side could
  // change it under a request that the core side has already seen.
  always_ff @(posedge hclk) begin
    if (bus_access && bus_legal && bus_core && bus_address_phase) begin
      bundle_index <= cfg_haddr[5:2];
      bundle_write <= cfg_hwrite;
    end
  end

  assign wdata_load = (bus_state == BUS_CORE) & ~request & ~core_reset_seen & ~acknowledge_seen & bundle_write;

  gre_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bundle_wdata <= cfg_hwdata;
  end

  // Interrupt, low while this side is in reset
  gre_sync #(.WIDTH(1)) u_irq_sync (
    .clk      (hclk),
    .async_in (irq_core),
    .sync_out (irq_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq_hold <= 1'b0;
    end else begin
      irq_hold <= irq_seen;
    end
  end

  assign cfg_irq = irq_hold & hrst_n;

  // ==================================================================
  // Core side
  // ==================================================================
  logic                      request_seen;
  logic                      request_edge;
  logic                      start;
  logic                      access_clk;
  logic                      access_load;
  logic                      irq_enable;
  logic                      write_start;
  logic                      counter_load;
  logic                      counter_clk;
  logic [COUNTER_BITS-1:0]   timeout_count;
  logic [COUNTER_BITS-1:0]   error_count;
  logic [COUNTER_BITS-1:0]   drop_count;
  logic [COUNTER_BITS:0]     timeout_sum;
  logic [COUNTER_BITS:0]     error_sum;
  logic [COUNTER_BITS:0]     drop_sum;
  logic [31:0]               read_mux;
  logic [PLANES-1:0]         planes_up_q;
  logic                      engine_idle_q;
  logic                      sync_done_q;
  logic                      miss_pending_q;
  logic [KEY_BITS-1:0]       miss_key_q;
  logic [3:0]                timeout_events_q;
  logic                      error_events_q;
  logic [3:0]                drop_events_q;

  gre_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Four-phase handshake. The acknowledge follows the request and has no
  // reset, so that a core reset never cuts a handshake in progress. A
  // request that arrives while this side is in reset is acknowledged as
  // refused and changes nothing.
  assign request_edge = request_seen & ~acknowledge;
  assign start        = request_edge & rst_n;
  assign write_start  = start & bundle_write;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // Register writes and read capture; loads only on an access
  assign access_load = request_edge | ~rst_n;

  gre_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      plane_mask     <= PLANE_MASK_RESET;
      lifetime       <= LIFETIME_RESET;
      fill_key       <= '0;
      fill_base      <= '0;
      fill_length    <= '0;
      fill_op        <= '0;
      irq_enable     <= 1'b0;
    end else if (write_start) begin
      case (bundle_index)
        REG_CONTROL: begin
          control_enable <= bundle_wdata[0];
          plane_mask     <= bundle_wdata[15:8];
        end
        REG_LIFETIME: begin
          lifetime <= bundle_wdata[15:0];
        end
        REG_FILL_KEY: begin
          fill_key <= bundle_wdata;
        end
        REG_FILL_BASE_LOW: begin
          fill_base[19:0] <= bundle_wdata[31:12];
        end
        REG_FILL_BASE_HIGH: begin
          fill_base[39:20] <= bundle_wdata[19:0];
        end
        REG_FILL_LENGTH: begin
          fill_length <= bundle_wdata[23:0];
        end
        REG_KEY_COMMAND: begin
          fill_op <= bundle_wdata[1:0];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= bundle_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (bundle_index)
      REG_CONTROL:        read_mux = {16'd0, plane_mask, 7'd0, control_enable};
      REG_LIFETIME:       read_mux = {16'd0, lifetime};
      REG_STATUS:         read_mux = {16'd0, planes_up_q, 5'd0, engine_idle_q, sync_done_q, miss_pending_q};
      REG_MISS_KEY:       read_mux = miss_key_q;
      REG_FILL_KEY:       read_mux = fill_key;
      REG_FILL_BASE_LOW:  read_mux = {fill_base[19:0], 12'd0};
      REG_FILL_BASE_HIGH: read_mux = {12'd0, fill_base[39:20]};
      REG_FILL_LENGTH:    read_mux = {8'd0, fill_length};
      REG_IRQ_ENABLE:     read_mux = {31'd0, irq_enable};
      REG_TIMEOUT_COUNT:  read_mux = timeout_count;
      REG_ERROR_COUNT:    read_mux = error_count;
      REG_DROP_COUNT:     read_mux = drop_count;
      default:            read_mux = 32'd0;
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (request_edge) begin
      core_read_data <= {~rst_n, read_mux};
    end
  end

  // Status inputs come from units across the west region, so the read
  // multiplexer takes registered copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_up_q <= '0;
    end else begin
      planes_up_q <= planes_up;
    end
  end

  always_ff @(posedge clk) begin
    engine_idle_q  <= engine_idle;
    sync_done_q    <= sync_done;
    miss_pending_q <= miss_pending;
    miss_key_q     <= miss_key;
  end

  // Key cache commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid   <= 1'b0;
      reject_valid <= 1'b0;
    end else begin
      fill_valid   <= write_start & (bundle_index == REG_KEY_COMMAND) &
                      ((bundle_wdata[1:0] == KEY_FILL) | (bundle_wdata[1:0] == KEY_INVALIDATE));
      reject_valid <= write_start & (bundle_index == REG_KEY_COMMAND) & (bundle_wdata[1:0] == KEY_REJECT);
    end
  end

  // Interrupt source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= miss_pending & irq_enable;
    end
  end

  // ------------------------------------------------------------------
  // Event counters, saturating
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_events_q <= '0;
      error_events_q   <= 1'b0;
      drop_events_q    <= '0;
    end else begin
      timeout_events_q <= timeout_events;
      error_events_q   <= error_events;
      drop_events_q    <= drop_events;
    end
  end

  assign counter_load = (timeout_events_q != '0) | error_events_q | (drop_events_q != '0) | ~rst_n;
  assign timeout_sum  = {1'b0, timeout_count} + (COUNTER_BITS+1)'(timeout_events_q);
  assign error_sum    = {1'b0, error_count} + (COUNTER_BITS+1)'(error_events_q);
  assign drop_sum     = {1'b0, drop_count} + (COUNTER_BITS+1)'(drop_events_q);

  gre_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_load),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
      error_count   <= '0;
      drop_count    <= '0;
    end else begin
      timeout_count <= timeout_sum[COUNTER_BITS] ? '1 : timeout_sum[COUNTER_BITS-1:0];
      error_count   <= error_sum[COUNTER_BITS]   ? '1 : error_sum[COUNTER_BITS-1:0];
      drop_count    <= drop_sum[COUNTER_BITS]    ? '1 : drop_sum[COUNTER_BITS-1:0];
    end
  end

endmodule
