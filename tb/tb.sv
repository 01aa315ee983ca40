// ============================================================================
// tb.sv   Self-checking top-level testbench of torpoint_gre
// ============================================================================

`timescale 1ns/1ps

module tb;

  import gre_tb_pkg::*;

  // ------------------------------------------------------------------
  // Clocks, resets and design ports
  // ------------------------------------------------------------------
  logic          core_clk   = 0;
  logic          hclk       = 0;
  logic          core_rst_n = 1;
  logic          hresetn    = 1;
  logic          port_clk   [PLANES];
  logic          port_rst_n [PLANES] = '{default: 1'b1};
  logic          scan_en    = 0;
  logic          scan_mode  = 0;
  logic [56:0]   scan_in    = '0;
  logic [56:0]   scan_out;

  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_index_addr;
  logic [23:0]   cmd_rows;
  logic [31:0]   cmd_key;
  logic [9:0]    cmd_row_bytes;
  logic [7:0]    cmd_tag;

  logic          dma_req_valid;
  logic          dma_req_ready;
  logic [63:0]   dma_req_addr;
  logic          dma_rsp_valid;
  logic          dma_rsp_ready;
  logic [255:0]  dma_rsp_data;

  logic          host_valid;
  logic          host_ready;
  logic [1023:0] host_data;
  logic          host_last;
  logic [9:0]    host_bytes;
  logic          host_end;
  logic          host_error;
  logic [7:0]    host_tag;

  logic          mac_tx_valid [PLANES];
  logic          mac_tx_ready [PLANES];
  logic [127:0]  mac_tx_data  [PLANES];
  logic          mac_tx_last  [PLANES];
  logic          mac_rx_valid [PLANES];
  logic [127:0]  mac_rx_data  [PLANES];
  logic          mac_rx_last  [PLANES];
  logic          mac_rx_error [PLANES];

  logic          cfg_hsel;
  logic [11:0]   cfg_haddr;
  logic [1:0]    cfg_htrans;
  logic          cfg_hwrite;
  logic [2:0]    cfg_hsize;
  logic [31:0]   cfg_hwdata;
  logic          cfg_hready;
  logic          cfg_hreadyout;
  logic [31:0]   cfg_hrdata;
  logic          cfg_hresp;
  logic          cfg_irq;

  // Port clocks share one phase and one process, so the simulator evaluates their edges together.
  // The core clock's half period rounds to 427 ps, so its phase to every port clock still drifts
  // through all values.
  realtime       core_half_ns;
  realtime       hclk_half_ns = 1.25;
  realtime       port_half_ns = 0.640;
  realtime       port_edge_ns [PLANES];

  string         test_name;
  int unsigned   seed;

  initial begin
    realtime period;
    core_period_ns = 0.853333;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    core_half_ns = core_period_ns / 2.0;
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
    end
  end

  // A read timed against a core reset pulse may stretch one low phase of hclk
  realtime       hclk_stretch_ns;

  initial begin
    #(0.31);
    forever begin
      #(hclk_half_ns) hclk = ~hclk;
      if (!hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    port_clk = '{default: 1'b0};
    #(0.05);
    forever begin
      #(port_half_ns);
      for (int n = 0; n < PLANES; n++) begin
        port_clk[n] = ~port_clk[n];
      end
      if (port_clk[0]) begin
        port_edge_ns = '{default: $realtime};
      end
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  torpoint_gre dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .port_clk_0     (port_clk[0]),
    .port_clk_1     (port_clk[1]),
    .port_clk_2     (port_clk[2]),
    .port_clk_3     (port_clk[3]),
    .port_clk_4     (port_clk[4]),
    .port_clk_5     (port_clk[5]),
    .port_clk_6     (port_clk[6]),
    .port_clk_7     (port_clk[7]),
    .port_rst_n_0   (port_rst_n[0]),
    .port_rst_n_1   (port_rst_n[1]),
    .port_rst_n_2   (port_rst_n[2]),
    .port_rst_n_3   (port_rst_n[3]),
    .port_rst_n_4   (port_rst_n[4]),
    .port_rst_n_5   (port_rst_n[5]),
    .port_rst_n_6   (port_rst_n[6]),
    .port_rst_n_7   (port_rst_n[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_index_addr (cmd_index_addr),
    .cmd_rows       (cmd_rows),
    .cmd_key        (cmd_key),
    .cmd_row_bytes  (cmd_row_bytes),
    .cmd_tag        (cmd_tag),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_addr   (dma_req_addr),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_data   (dma_rsp_data),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_data      (host_data),
    .host_last      (host_last),
    .host_bytes     (host_bytes),
    .host_end       (host_end),
    .host_error     (host_error),
    .host_tag       (host_tag),
    .mac0_tx_valid  (mac_tx_valid[0]),
    .mac0_tx_ready  (mac_tx_ready[0]),
    .mac0_tx_data   (mac_tx_data[0]),
    .mac0_tx_last   (mac_tx_last[0]),
    .mac0_rx_valid  (mac_rx_valid[0]),
    .mac0_rx_data   (mac_rx_data[0]),
    .mac0_rx_last   (mac_rx_last[0]),
    .mac0_rx_error  (mac_rx_error[0]),
    .mac1_tx_valid  (mac_tx_valid[1]),
    .mac1_tx_ready  (mac_tx_ready[1]),
    .mac1_tx_data   (mac_tx_data[1]),
    .mac1_tx_last   (mac_tx_last[1]),
    .mac1_rx_valid  (mac_rx_valid[1]),
    .mac1_rx_data   (mac_rx_data[1]),
    .mac1_rx_last   (mac_rx_last[1]),
    .mac1_rx_error  (mac_rx_error[1]),
    .mac2_tx_valid  (mac_tx_valid[2]),
    .mac2_tx_ready  (mac_tx_ready[2]),
    .mac2_tx_data   (mac_tx_data[2]),
    .mac2_tx_last   (mac_tx_last[2]),
    .mac2_rx_valid  (mac_rx_valid[2]),
    .mac2_rx_data   (mac_rx_data[2]),
    .mac2_rx_last   (mac_rx_last[2]),
    .mac2_rx_error  (mac_rx_error[2]),
    .mac3_tx_valid  (mac_tx_valid[3]),
    .mac3_tx_ready  (mac_tx_ready[3]),
    .mac3_tx_data   (mac_tx_data[3]),
    .mac3_tx_last   (mac_tx_last[3]),
    .mac3_rx_valid  (mac_rx_valid[3]),
    .mac3_rx_data   (mac_rx_data[3]),
    .mac3_rx_last   (mac_rx_last[3]),
    .mac3_rx_error  (mac_rx_error[3]),
    .mac4_tx_valid  (mac_tx_valid[4]),
    .mac4_tx_ready  (mac_tx_ready[4]),
    .mac4_tx_data   (mac_tx_data[4]),
    .mac4_tx_last   (mac_tx_last[4]),
    .mac4_rx_valid  (mac_rx_valid[4]),
    .mac4_rx_data   (mac_rx_data[4]),
    .mac4_rx_last   (mac_rx_last[4]),
    .mac4_rx_error  (mac_rx_error[4]),
    .mac5_tx_valid  (mac_tx_valid[5]),
    .mac5_tx_ready  (mac_tx_ready[5]),
    .mac5_tx_data   (mac_tx_data[5]),
    .mac5_tx_last   (mac_tx_last[5]),
    .mac5_rx_valid  (mac_rx_valid[5]),
    .mac5_rx_data   (mac_rx_data[5]),
    .mac5_rx_last   (mac_rx_last[5]),
    .mac5_rx_error  (mac_rx_error[5]),
    .mac6_tx_valid  (mac_tx_valid[6]),
    .mac6_tx_ready  (mac_tx_ready[6]),
    .mac6_tx_data   (mac_tx_data[6]),
    .mac6_tx_last   (mac_tx_last[6]),
    .mac6_rx_valid  (mac_rx_valid[6]),
    .mac6_rx_data   (mac_rx_data[6]),
    .mac6_rx_last   (mac_rx_last[6]),
    .mac6_rx_error  (mac_rx_error[6]),
    .mac7_tx_valid  (mac_tx_valid[7]),
    .mac7_tx_ready  (mac_tx_ready[7]),
    .mac7_tx_data   (mac_tx_data[7]),
    .mac7_tx_last   (mac_tx_last[7]),
    .mac7_rx_valid  (mac_rx_valid[7]),
    .mac7_rx_data   (mac_rx_data[7]),
    .mac7_rx_last   (mac_rx_last[7]),
    .mac7_rx_error  (mac_rx_error[7]),
    .cfg_hsel       (cfg_hsel),
    .cfg_haddr      (cfg_haddr),
    .cfg_htrans     (cfg_htrans),
    .cfg_hwrite     (cfg_hwrite),
    .cfg_hsize      (cfg_hsize),
    .cfg_hwdata     (cfg_hwdata),
    .cfg_hready     (cfg_hready),
    .cfg_hreadyout  (cfg_hreadyout),
    .cfg_hrdata     (cfg_hrdata),
    .cfg_hresp      (cfg_hresp),
    .cfg_irq        (cfg_irq)
  );

  assign cfg_hready = cfg_hreadyout;

  // ------------------------------------------------------------------
  // Models
  // ------------------------------------------------------------------
  for (genvar n = 0; n < PLANES; n++) begin : gen_plane
    tb_plane #(
      .PLANE (n)
    ) u_plane (
      .port_clk     (port_clk[n]),
      .port_rst_n   (port_rst_n[n]),
      .mac_tx_valid (mac_tx_valid[n]),
      .mac_tx_ready (mac_tx_ready[n]),
      .mac_tx_data  (mac_tx_data[n]),
      .mac_tx_last  (mac_tx_last[n]),
      .mac_rx_valid (mac_rx_valid[n]),
      .mac_rx_data  (mac_rx_data[n]),
      .mac_rx_last  (mac_rx_last[n]),
      .mac_rx_error (mac_rx_error[n])
    );
  end

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (cfg_hsel),
    .haddr     (cfg_haddr),
    .htrans    (cfg_htrans),
    .hwrite    (cfg_hwrite),
    .hsize     (cfg_hsize),
    .hwdata    (cfg_hwdata),
    .hready    (cfg_hready),
    .hreadyout (cfg_hreadyout),
    .hrdata    (cfg_hrdata),
    .hresp     (cfg_hresp)
  );

  tb_cmd_source u_cmd (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_index_addr (cmd_index_addr),
    .cmd_rows       (cmd_rows),
    .cmd_key        (cmd_key),
    .cmd_row_bytes  (cmd_row_bytes),
    .cmd_tag        (cmd_tag)
  );

  tb_dma u_dma (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_addr  (dma_req_addr),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data)
  );

  tb_host_sink u_host (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_last  (host_last),
    .host_bytes (host_bytes),
    .host_end   (host_end),
    .host_error (host_error),
    .host_tag   (host_tag)
  );

  tb_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_last  (host_last),
    .host_bytes (host_bytes),
    .host_end   (host_end),
    .host_error (host_error),
    .host_tag   (host_tag)
  );

  // ------------------------------------------------------------------
  // Output checks outside the models
  // ------------------------------------------------------------------
  int hclk_reset_edges;
  int hclk_running;
  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_reset_edges++;
      hclk_running = 0;
      if (hclk_reset_edges > 1 && cfg_irq !== 1'b0) begin
        fail("cfg", "cfg_irq not low in hclk reset");
      end
    end else begin
      hclk_reset_edges = 0;
      hclk_running++;
      if (hclk_running > 8 && $isunknown(cfg_irq)) begin
        fail("cfg", "cfg_irq unknown");
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic void core_reset_assert();
    core_rst_n = 0;
    note_core_reset();
    core_reset_count++;
    for (int p = 0; p < PLANES; p++) begin
      quiet_begin(p, $realtime + 25.0);
    end
  endfunction

  // Core edges, for cases timed in core cycles from a reset
  always @(posedge core_clk) begin
    core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    core_edges++;
  end

  function automatic void core_reset_release();
    core_rst_n         = 1;
    core_release_edges = core_edges;
    core_released_ns   = $realtime;
    for (int p = 0; p < PLANES; p++) begin
      quiet_end(p, $realtime + (LIFETIME_RESET + 1) * unit_ns());
    end
  endfunction

  task automatic core_reset(int cycles);
    core_reset_assert();
    #(cycles * core_period_ns);
    core_reset_release();
  endtask

  // A reset that falls on a clock edge may act at that edge or the next, while the transmit check
  // allows one edge, so the fall is kept 20 ps clear of the plane's rising edges
  task automatic clear_of_port_edge(int plane);
    realtime since;
    since = $realtime - port_edge_ns[plane];
    if (since < 0.02 || since > 2.0 * port_half_ns - 0.02) begin
      #(0.04);
    end
  endtask

  task automatic port_reset(int plane, int cycles);
    clear_of_port_edge(plane);
    port_rst_n[plane] = 0;
    #(cycles * 2.0 * port_half_ns);
    port_rst_n[plane] = 1;
  endtask

  // The slave leaves reset at the third hclk edge after hresetn rises, so the next access is
  // started to have its address phase sampled at that edge, the first that is served
  task automatic hclk_reset(int cycles);
    hresetn = 0;
    #(cycles * 2.0 * hclk_half_ns);
    hresetn = 1;
    repeat (2) @(posedge hclk);
  endtask

  // Every plane, and hclk if asked, asserted at once and released after its own cycles
  task automatic port_resets_together(int cycles, bit with_hclk);
    realtime started;
    clear_of_port_edge(0);
    started = $realtime;
    for (int p = 0; p < PLANES; p++) begin
      port_rst_n[p] = 0;
    end
    if (with_hclk) begin
      hresetn = 0;
    end
    for (int p = 0; p < PLANES; p++) begin
      realtime release_ns;
      release_ns = started + cycles * 2.0 * port_half_ns;
      if (release_ns > $realtime) begin
        #(release_ns - $realtime);
      end
      port_rst_n[p] = 1;
    end
    if (with_hclk) begin
      if (started + cycles * 2.0 * hclk_half_ns > $realtime) begin
        #(started + cycles * 2.0 * hclk_half_ns - $realtime);
      end
      hresetn = 1;
      repeat (2) @(posedge hclk);
    end
  endtask

  // Every domain in reset from 10 ps, each released after its own count of cycles. The raw resets
  // start high and fall ahead of the first clock edge, because a synchronizer clears only on that
  // falling edge and would otherwise keep its start state up to a clock edge.
  task automatic power_up(int cycles);
    for (int p = 0; p < PLANES; p++) begin
      quiet_begin(p, 0.0);
    end
    #(0.01);
    core_rst_n = 0;
    hresetn    = 0;
    for (int p = 0; p < PLANES; p++) begin
      port_rst_n[p] = 0;
    end
    fork
      begin
        #(cycles * core_period_ns + 0.01 * $urandom_range(0, 40));
        core_reset_release();
      end
      begin
        #(cycles * 2.0 * hclk_half_ns + 0.01 * $urandom_range(0, 100));
        hresetn = 1;
      end
      begin
        for (int p = 0; p < PLANES; p++) begin
          realtime release_ns;
          release_ns = cycles * 2.0 * port_half_ns + 0.2 + 0.1 * p;
          if (release_ns > $realtime) begin
            #(release_ns - $realtime);
          end
          port_rst_n[p] = 1;
        end
      end
    join
    repeat (40) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Register sequences
  // ------------------------------------------------------------------
  bit sequence_busy;
  int sequence_waiting;
  bit firmware_on = 1;

  task automatic sequence_lock();
    sequence_waiting++;
    while (sequence_busy) begin
      @(posedge hclk);
    end
    sequence_waiting--;
    sequence_busy = 1;
  endtask

  task automatic sequence_unlock();
    sequence_busy = 0;
  endtask

  // A long series of sequences lets a waiting one go first
  task automatic sequence_yield();
    sequence_unlock();
    wait (sequence_waiting == 0);
  endtask

  task automatic write_fill(logic [31:0] key, regime_c regime, output int response);
    logic [31:0] unused;
    u_ahb.access(1, REG_FILL_KEY, key, 3'd2, unused, response);
    if (response == 0) u_ahb.access(1, REG_FILL_BASE_LOW, {regime.base[31:12], 12'h000}, 3'd2, unused, response);
    if (response == 0) u_ahb.access(1, REG_FILL_BASE_HIGH, {12'h000, regime.base[51:32]}, 3'd2, unused, response);
    if (response == 0) u_ahb.access(1, REG_FILL_LENGTH, {8'h00, regime.pages}, 3'd2, unused, response);
    if (response == 0) u_ahb.access(1, REG_KEY_COMMAND, 32'd1, 3'd2, unused, response);
  endtask

  task automatic fill_key(logic [31:0] key, regime_c regime);
    int response;
    sequence_lock();
    write_fill(key, regime, response);
    if (response == 0) begin
      note_fill(key, regime);
    end else begin
      fail("cfg", $sformatf("fill of key %08h refused", key));
    end
    sequence_unlock();
  endtask

  task automatic invalidate_key(logic [31:0] key);
    sequence_lock();
    u_ahb.write(REG_FILL_KEY, key);
    u_ahb.write(REG_KEY_COMMAND, 32'd2);
    sequence_unlock();
  endtask

  task automatic enable_engine(logic [7:0] mask = 8'hFF);
    sequence_lock();
    cmd_enable_off = 0;
    u_ahb.write(REG_CONTROL, {16'h0000, mask, 8'h01});
    sequence_unlock();
  endtask

  task automatic configure(logic [7:0] mask = 8'hFF);
    enable_engine(mask);
    sequence_lock();
    u_ahb.write(REG_IRQ_ENABLE, 32'd1);
    sequence_unlock();
  endtask

  task automatic set_lifetime(int units);
    sequence_lock();
    u_ahb.write(REG_LIFETIME, units);
    lifetime_units = units;
    for (int p = 0; p < PLANES; p++) begin
      if (port_rst_n[p] === 1'b0 && units > stopped_lifetime_units[p]) begin
        stopped_lifetime_units[p] = units;
      end
    end
    sequence_unlock();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    sequence_lock();
    u_ahb.read(address, data);
    sequence_unlock();
  endtask

  // ------------------------------------------------------------------
  // Firmware: answers each key miss with a fill from its table, or a reject
  // ------------------------------------------------------------------
  task automatic handle_miss();
    logic [31:0] status;
    logic [31:0] key;
    int          response;
    sequence_lock();
    u_ahb.access(0, REG_STATUS, '0, 3'd2, status, response);
    if (response == 0 && status[0]) begin
      u_ahb.access(0, REG_MISS_KEY, '0, 3'd2, key, response);
      if (response == 0) begin
        miss_log.push_back(key);
        if (miss_log.size() > 200) begin
          fail("firmware", "more than 200 key misses");
        end
        if (firmware_keys.exists(key) && !firmware_keys[key].reject) begin
          regime_c regime;
          regime = firmware_keys[key];
          write_fill(key, regime, response);
          if (response == 0) begin
            note_fill(key, regime);
          end
        end else begin
          logic [31:0] unused;
          u_ahb.access(1, REG_KEY_COMMAND, 32'd3, 3'd2, unused, response);
          if (response == 0) begin
            note_reject(key);
          end
        end
      end
    end
    sequence_unlock();
    repeat (24) @(posedge hclk);
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (firmware_on && hresetn === 1'b1 && cfg_irq === 1'b1) begin
        handle_miss();
      end
    end
  end

  // ------------------------------------------------------------------
  // Command feeder
  // ------------------------------------------------------------------
  bit          feeder_on;
  logic [31:0] feeder_key;
  int          feeder_sizes[$];
  int          feeder_rows_min = 16;
  int          feeder_rows_max = 64;
  int          feeder_backlog  = 2;

  always @(posedge core_clk) begin
    if (feeder_on && u_cmd.backlog() < feeder_backlog) begin
      u_cmd.send(make_command(feeder_key, feeder_sizes[$urandom_range(0, feeder_sizes.size() - 1)],
                              $urandom_range(feeder_rows_min, feeder_rows_max)));
    end
  end

  task automatic start_feeder(logic [31:0] key, int sizes[$], int rows_min, int rows_max);
    feeder_key      = key;
    feeder_sizes    = sizes;
    feeder_rows_min = rows_min;
    feeder_rows_max = rows_max;
    feeder_on       = 1;
  endtask

  // ------------------------------------------------------------------
  // Waits and end checks
  // ------------------------------------------------------------------
  // Core edge at the end of the first STATUS read that shows each plane up, or -1
  int up_read_edges[PLANES];

  // An early plane-up is reported once a call, since reads can follow one another
  task automatic wait_planes_up(logic [7:0] mask, realtime limit_ns, realtime poll_ns = 200.0);
    logic [31:0] status;
    realtime     started;
    bit          early [PLANES];
    started       = $realtime;
    up_read_edges = '{default: -1};
    forever begin
      read_register(REG_STATUS, status);
      for (int p = 0; p < PLANES; p++) begin
        if (status[8 + p] === 1'b1 && $realtime < quiet_until_ns[p] - 1.0 && !early[p]) begin
          early[p] = 1;
          fail("cfg", $sformatf("plane %0d reads up %0.1f ns before its lifetime has passed",
                                p, quiet_until_ns[p] - $realtime));
        end
        if (status[8 + p] === 1'b1 && up_read_edges[p] < 0) begin
          up_read_edges[p] = core_edges;
        end
      end
      if ((status[15:8] & mask) == mask) begin
        break;
      end
      if ($realtime - started > limit_ns) begin
        fail("cfg", $sformatf("planes %02h not up after %0.0f ns (STATUS %08h)", mask, limit_ns, status));
        break;
      end
      #(poll_ns);
    end
  endtask

  task automatic wait_drained(realtime limit_ns);
    realtime     started;
    logic [31:0] status;
    started = $realtime;
    while ((live_commands.size() > 0 || u_cmd.backlog() > 0) && $realtime - started < limit_ns) begin
      #(50.0);
    end
    if (live_commands.size() > 0) begin
      fail("scoreboard", $sformatf("command %0d row %0d of %0d not retired after %0.0f ns (%0d commands left)",
                                   live_commands[0].id, live_commands[0].next_row, live_commands[0].rows,
                                   limit_ns, live_commands.size()));
      return;
    end
    if (u_cmd.backlog() > 0) begin
      fail("cmd", $sformatf("%0d commands never accepted", u_cmd.backlog()));
      return;
    end
    for (int i = 0; i < 20; i++) begin
      read_register(REG_STATUS, status);
      if (status[2] === 1'b1) begin
        return;
      end
      #(20.0);
    end
    fail("cfg", $sformatf("STATUS.idle stays 0 with every row retired (STATUS %08h)", status));
  endtask

  task automatic wait_network_quiet(realtime quiet_ns, realtime limit_ns);
    realtime started;
    started = $realtime;
    while (($realtime - last_request_ns < quiet_ns || responses_pending > 0) && $realtime - started < limit_ns) begin
      #(20.0);
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    foreach (timeout_candidates[i]) begin
      if (retired_error.exists(timeout_candidates[i]) && retired_error[timeout_candidates[i]]) begin
        expected_timeouts++;
        expected_drops++;
      end
    end
    timeout_candidates.delete();
    read_register(REG_ERROR_COUNT, value);
    if (value !== rows_failed) begin
      fail("cfg", $sformatf("ERROR_COUNT reads %0d, %0d rows retired with the error flag", value, rows_failed));
    end
    if (count_checks) begin
      read_register(REG_TIMEOUT_COUNT, value);
      if (value !== expected_timeouts) begin
        fail("cfg", $sformatf("TIMEOUT_COUNT reads %0d, expected %0d", value, expected_timeouts));
      end
      read_register(REG_DROP_COUNT, value);
      if (value !== expected_drops) begin
        fail("cfg", $sformatf("DROP_COUNT reads %0d, expected %0d", value, expected_drops));
      end
    end
  endtask

  task automatic wait_frame_end(int plane, realtime limit_ns);
    realtime previous;
    realtime started;
    previous = frame_end_ns[plane];
    started  = $realtime;
    while (frame_end_ns[plane] == previous && $realtime - started < limit_ns) begin
      @(posedge port_clk[plane]);
    end
  endtask

  function automatic void plan_fault(command_c command, int row, fault_t kind, int argument = 0);
    fault_c      fault;
    regime_c     regime;
    logic [63:0] address;
    regime           = firmware_keys[command.key];
    address          = {12'h000, regime.base} + 64'(host_words[command.index_addr + 4 * row]) * command.row_bytes;
    fault            = new();
    fault.kind       = kind;
    fault.argument   = argument;
    fault_plan[address] = fault;
  endfunction

  // ------------------------------------------------------------------
  // Keys of the runs
  // ------------------------------------------------------------------
  localparam logic [31:0] KEY_MAIN = 32'h0A11_C001;

  // Keys of sets 200, 201 and 221 (key bits 7:0), and of a set that only the invalidates use
  localparam logic [31:0] KEY_SET200 = 32'h0200_00C8;
  localparam logic [31:0] KEY_SET201 = 32'h0201_00C9;
  localparam logic [31:0] KEY_SET221 = 32'h0221_00DD;
  localparam logic [31:0] KEY_SPARE  = 32'h0000_5A5A;
  localparam logic [31:0] KEY_ABSENT = 32'h0000_0E0E;

  // The main region sits high in the 52-bit space, so the remote addresses of most traffic carry
  // ones in bits 51:36, while the other regions keep those bits at zero
  function automatic regime_c main_regime();
    return make_regime(52'hF_FFF3_4000_0000, 24'h10_0000);
  endfunction

  task automatic start_with_main_key(int reset_cycles = 16);
    power_up(reset_cycles);
    configure();
    fill_key(KEY_MAIN, main_regime());
  endtask

  // ==================================================================
  // Phases: each starts with the planes up and the main key filled
  // ==================================================================

  // ------------------------------------------------------------------
  // Payload over a steady window, all planes at line rate
  // ------------------------------------------------------------------
  // The figure is the slope of a straight line fitted to the retired payload over the window,
  // because rows leave in bursts behind a late row and two samples alone would catch a burst.
  task automatic phase_payload(int row_bytes, int rows, realtime ramp_ns, realtime window_ns, string figure,
                               real goal_gbps);
    real     sum_t;
    real     sum_b;
    real     sum_tt;
    real     sum_tb;
    real     bytes;
    real     t;
    int      samples;
    longint  first_words;
    realtime first_ns;
    real     gbps;
    start_feeder(KEY_MAIN, '{row_bytes}, rows, rows);

    // Rows of an earlier size must have left before the window opens
    while (live_commands.size() == 0 || live_commands[0].row_bytes != row_bytes) begin
      #(20.0);
    end
    #(ramp_ns);
    first_words = rx_words;
    first_ns    = $realtime;
    sum_t       = 0.0;
    sum_b       = 0.0;
    sum_tt      = 0.0;
    sum_tb      = 0.0;
    samples     = 0;
    while ($realtime - first_ns < window_ns) begin
      t      = $realtime - first_ns;
      bytes  = payload_by_size.exists(row_bytes) ? payload_by_size[row_bytes] : 0.0;
      sum_t  = sum_t + t;
      sum_b  = sum_b + bytes;
      sum_tt = sum_tt + t * t;
      sum_tb = sum_tb + t * bytes;
      samples++;
      #(10.0);
    end
    gbps = 8.0 * (samples * sum_tb - sum_t * sum_b) / (samples * sum_tt - sum_t * sum_t);
    $display("%0d-byte rows: receive links busy %0.1f%% of the window", row_bytes,
             100.0 * (rx_words - first_words) * 2.0 * port_half_ns / (PLANES * ($realtime - first_ns)));
    $display("FIGURE %s %0.1f", figure, gbps);
    if (gbps < goal_gbps) begin
      fail("payload", $sformatf("%s is %0.1f Gb/s, under its goal of %0.1f", figure, gbps, goal_gbps));
    end
  endtask

  // ------------------------------------------------------------------
  // The heaviest write load: 192-byte rows at line rate
  // ------------------------------------------------------------------
  // A 192-byte row fills one beat and half of the next, so the planes bring 0.82 beats a cycle,
  // 0.41 to each bank, and beats wait longest for their grants while the next one assembles
  // (specification, section 6.1).
  task automatic phase_rows192();
    start_feeder(KEY_MAIN, '{192}, 64, 64);
    #(1500.0);
  endtask

  // ------------------------------------------------------------------
  // A full store leaves at one beat a cycle
  // ------------------------------------------------------------------
  task automatic drain_once(int row_bytes, output real gbps);
    realtime span;
    start_feeder(KEY_MAIN, '{row_bytes}, 64, 64);
    host_mode = 2;
    #(400.0);
    wait_network_quiet(300.0, 20000.0);
    #(100.0);

    beat_times.delete();
    record_beats = 1;
    host_mode    = 0;
    while (beat_times.size() < 512 && live_commands.size() > 0) begin
      #(20.0);
    end
    record_beats = 0;
    if (beat_times.size() < 512) begin
      fail("drain", $sformatf("only %0d beats left a full store", beat_times.size()));
      gbps = 0.0;
      return;
    end
    span = beat_times[511] - beat_times[0] + core_period_ns;
    gbps = 512 * 1024.0 / span;
    $display("drain of %0d-byte rows: 512 beats in %0.1f ns, %0.1f Gb/s", row_bytes, span, gbps);
  endtask

  task automatic phase_drain();
    real wide;
    real narrow;
    drain_once(512, wide);
    drain_once(128, narrow);
    feeder_on = 0;
    $display("FIGURE retire_gbps %0.1f", wide < narrow ? wide : narrow);
    if (wide < GOAL_RETIRE_GBPS || narrow < GOAL_RETIRE_GBPS) begin
      fail("drain", $sformatf("retirement at %0.1f Gb/s, under its goal of %0.1f", wide < narrow ? wide : narrow,
                              GOAL_RETIRE_GBPS));
    end
    wait_drained(20000.0);
  endtask

  // ------------------------------------------------------------------
  // Every second row out of bounds, so every good read of 128-byte rows goes to one bank
  // ------------------------------------------------------------------
  task automatic phase_single_bank();
    localparam logic [31:0] KEY_BANK = 32'h0B0B_0B01;
    int unsigned next_in;
    int          failed_before;
    int          retired_before;
    failed_before  = rows_failed;
    retired_before = rows_retired;
    next_in        = 0;
    fill_key(KEY_BANK, make_regime(52'h0_0B00_0000_0000, 24'h00_4000));

    // The requests wait on paused transmit streams until the store is full, so that every plane's
    // responses arrive together at 0.59 beats a cycle, over the bank's 0.5, and beats turn urgent
    for (int p = 0; p < PLANES; p++) begin
      tx_pause[p] = 1;
    end
    for (int c = 0; c < 4; c++) begin
      int unsigned indices[$];
      for (int r = 0; r < 256; r++) begin
        if (r % 2 == 0) begin
          indices.push_back(next_in);
          next_in++;
        end else begin
          indices.push_back(32'h0008_0000 + r);
        end
      end
      u_cmd.send(make_command(KEY_BANK, 128, indices.size(), indices));
    end
    #(800.0);
    for (int p = 0; p < PLANES; p++) begin
      tx_pause[p] = 0;
    end
    wait_drained(20000.0);
    if (rows_failed - failed_before != (rows_retired - retired_before) / 2) begin
      fail("single bank", $sformatf("%0d of %0d rows failed, half were expected to",
                                    rows_failed - failed_before, rows_retired - retired_before));
    end
  endtask

  // ------------------------------------------------------------------
  // Every legal size, illegal sizes and bounds failures
  // ------------------------------------------------------------------
  task automatic phase_sizes();
    int sizes[$] = '{128, 192, 320, 448, 512, 256, 384, 144, 64, 200, 500};
    int next_in[$];

    dma_latency_cycles = 100;
    round_trip_ns      = 150.0;
    // One small region per size: 16 pages, so row i fails once (i + 1) x size passes 64 KB
    foreach (sizes[s]) begin
      fill_key(32'h5100_0000 + sizes[s], make_regime(52'h0_0200_0000_0000 + 52'(sizes[s]) * 52'h100_0000, 24'd16));
      next_in.push_back(0);
    end

    for (int round = 0; round < 2; round++) begin
      foreach (sizes[s]) begin
        int unsigned indices[$];
        int          limit;
        limit = 65536 / sizes[s];
        u_cmd.send(make_command(KEY_MAIN, sizes[s], (round == 0 && s < 3) ? 1 : $urandom_range(4, 20)));

        // Last row in bounds, first row out, and a mix
        if (round == 0) begin
          indices.push_back(limit - 1);
          indices.push_back(limit);
        end
        for (int r = indices.size(); r < 16; r++) begin
          if ($urandom_range(0, 9) < 7) begin
            indices.push_back(next_in[s]);
            next_in[s]++;
          end else begin
            indices.push_back(limit + $urandom_range(0, 5000));
          end
        end
        u_cmd.send(make_command(32'h5100_0000 + sizes[s], sizes[s], indices.size(), indices));
      end
    end
    wait_drained(30000.0);
    check_counters();
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
  endtask

  // ------------------------------------------------------------------
  // More commands than the engine keeps in flight, each with its own tag and row size
  // ------------------------------------------------------------------
  // A held host stream lets short commands fill every entry of the engine's sixteen commands in
  // flight. Each burst then retires while the next commands wait for room, and the two bursts
  // together move the oldest command through every entry.
  task automatic phase_commands();
    int sizes[$] = '{128, 192, 256, 320, 384, 448, 512};

    dma_latency_cycles = 20;
    round_trip_ns      = 150.0;
    for (int burst = 0; burst < 2; burst++) begin
      host_mode = 2;
      for (int c = 0; c < 24; c++) begin
        u_cmd.send(make_command(KEY_MAIN, sizes[(c + 3 * burst) % sizes.size()], $urandom_range(1, 3)));
      end
      #(600.0);
      host_mode = 0;
      wait_drained(20000.0);
    end
    check_counters();
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
  endtask

  // ------------------------------------------------------------------
  // Registers at their reset values, read back, ERROR responses
  // ------------------------------------------------------------------
  task automatic check_registers();
    logic [31:0] data;
    int          response;

    // Reset values, with the planes still down
    u_ahb.read_expect(REG_ID, ENGINE_ID);
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF00);
    u_ahb.read_expect(REG_LIFETIME, 32'h0000_000C);
    u_ahb.read_expect(REG_STATUS, 32'h0000_0006);
    u_ahb.read_expect(REG_MISS_KEY, 32'h0);
    u_ahb.read_expect(REG_FILL_KEY, 32'h0);
    u_ahb.read_expect(REG_FILL_BASE_LOW, 32'h0);
    u_ahb.read_expect(REG_FILL_BASE_HIGH, 32'h0);
    u_ahb.read_expect(REG_FILL_LENGTH, 32'h0);
    u_ahb.read_expect(REG_KEY_COMMAND, 32'h0);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    u_ahb.read_expect(REG_TIMEOUT_COUNT, 32'h0);
    u_ahb.read_expect(REG_ERROR_COUNT, 32'h0);
    u_ahb.read_expect(REG_DROP_COUNT, 32'h0);

    // Read back, reserved bits zero
    u_ahb.write(REG_FILL_KEY, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_FILL_KEY, 32'hFFFF_FFFF);
    u_ahb.write(REG_FILL_BASE_LOW, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_FILL_BASE_LOW, 32'hFFFF_F000);
    u_ahb.write(REG_FILL_BASE_HIGH, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_FILL_BASE_HIGH, 32'h000F_FFFF);
    u_ahb.write(REG_FILL_LENGTH, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_FILL_LENGTH, 32'h00FF_FFFF);
    u_ahb.write(REG_CONTROL, 32'hFFFF_FFFE);
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF00);
    u_ahb.write(REG_LIFETIME, 32'hFFFF_0005);
    u_ahb.read_expect(REG_LIFETIME, 32'h0000_0005);
    u_ahb.write(REG_LIFETIME, 32'h0000_000C);
    u_ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    u_ahb.write(REG_FILL_KEY, 32'h1234_5678);
    u_ahb.read_expect(REG_FILL_KEY, 32'h1234_5678);

    // ERROR for a wrong size, a misaligned or an unmapped address, and nothing changes
    u_ahb.access(0, REG_ID, '0, 3'd0, data, response);
    if (response != 1) fail("cfg", "byte read of ID not answered with ERROR");
    u_ahb.access(0, REG_ID, '0, 3'd1, data, response);
    if (response != 1) fail("cfg", "halfword read of ID not answered with ERROR");
    u_ahb.access(1, REG_FILL_KEY, 32'hAAAA_AAAA, 3'd0, data, response);
    if (response != 1) fail("cfg", "byte write of FILL_KEY not answered with ERROR");
    u_ahb.access(1, REG_FILL_KEY + 12'd2, 32'hBBBB_BBBB, 3'd2, data, response);
    if (response != 1) fail("cfg", "misaligned write not answered with ERROR");
    u_ahb.access(1, 12'h038, 32'hCCCC_CCCC, 3'd2, data, response);
    if (response != 1) fail("cfg", "write to 0x038 not answered with ERROR");
    u_ahb.access(0, 12'hFFC, '0, 3'd2, data, response);
    if (response != 1) fail("cfg", "read of 0xFFC not answered with ERROR");
    u_ahb.read_expect(REG_FILL_KEY, 32'h1234_5678);
    u_ahb.read_expect(REG_LIFETIME, 32'h0000_000C);
  endtask

  // ------------------------------------------------------------------
  // Key cache: miss, reject, refill of a present key, replacement, changes while running
  // ------------------------------------------------------------------
  task automatic expect_misses(logic [31:0] expected[$], string step);
    string seen;
    seen = "";
    foreach (miss_log[i]) begin
      seen = {seen, $sformatf(" %08h", miss_log[i])};
    end
    if (miss_log != expected) begin
      fail("keys", $sformatf("%s: key misses were%s", step, seen == "" ? " none" : seen));
    end
    miss_log.delete();
  endtask

  task automatic wait_rows(command_c command, int rows);
    while (!command.accepted || (command.next_row < rows && live_commands.size() > 0)) begin
      #(20.0);
    end
  endtask

  task automatic check_switched(command_c command, string step);
    if (command.regime_index != command.regimes.size() - 1) begin
      fail("keys", $sformatf("%s: later rows kept the earlier translation (%0d of %0d)", step,
                             command.regime_index + 1, command.regimes.size()));
    end
  endtask

  task automatic phase_keys();
    localparam logic [31:0] K1 = 32'h0000_1111;
    localparam logic [31:0] K2 = 32'h0000_2222;
    localparam logic [31:0] K3 = 32'h0003_0033;
    localparam logic [31:0] K4 = 32'h0004_0033;
    localparam logic [31:0] K5 = 32'h0005_0033;
    localparam logic [31:0] K6 = 32'h0000_6666;
    localparam logic [31:0] K7 = 32'h0000_7777;
    localparam logic [31:0] K8 = 32'h0000_8888;
    localparam logic [31:0] K9 = 32'h0000_9999;
    command_c    command;
    logic [31:0] status;
    logic [31:0] key;
    logic [31:0] none[$];
    logic [31:0] set_keys[$] = '{KEY_SET201, KEY_SET221, KEY_SET200};
    realtime     invalidate_ns;

    // Steps run one after another, so the DMA and the network answer quickly here
    dma_latency_cycles = 20;
    round_trip_ns      = 60.0;

    // Miss with the interrupt held, then fill
    miss_log.delete();
    firmware_on = 0;
    firmware_keys[K1] = make_regime(52'h0_0011_0000_0000, 24'h10_0000);
    u_cmd.send(make_command(K1, 256, 24));
    status = 0;
    for (int i = 0; i < 100 && !status[0]; i++) begin
      #(50.0);
      read_register(REG_STATUS, status);
    end
    read_register(REG_MISS_KEY, key);
    if (!status[0] || key !== K1 || cfg_irq !== 1'b1) begin
      fail("keys", $sformatf("miss of key %08h: STATUS %08h MISS_KEY %08h cfg_irq %b", K1, status, key, cfg_irq));
    end
    sequence_lock();
    u_ahb.write(REG_IRQ_ENABLE, 32'd0);
    repeat (12) @(posedge hclk);
    if (cfg_irq !== 1'b0) fail("keys", "cfg_irq high with IRQ_ENABLE 0");
    u_ahb.write(REG_IRQ_ENABLE, 32'd1);
    repeat (12) @(posedge hclk);
    if (cfg_irq !== 1'b1) fail("keys", "cfg_irq low with a miss pending and IRQ_ENABLE 1");
    sequence_unlock();
    firmware_on = 1;
    wait_drained(30000.0);
    expect_misses('{K1}, "miss then fill");

    // Reject: every row fails, the next command runs
    firmware_keys[K2] = make_regime('0, '0, 1);
    u_cmd.send(make_command(K2, 192, 12));
    u_cmd.send(make_command(K1, 128, 12));
    wait_drained(30000.0);
    expect_misses('{K2}, "reject");

    // Refill of a present key overwrites its way, whichever way a lookup prefers
    fill_key(K3, make_regime(52'h0_0033_0000_0000, 24'h10_0000));
    fill_key(K3, make_regime(52'h0_0034_0000_0000, 24'h10_0000));
    u_cmd.send(make_command(K3, 512, 6));
    wait_drained(30000.0);
    fill_key(K3, make_regime(52'h0_0035_0000_0000, 24'h10_0000));
    u_cmd.send(make_command(K3, 512, 6));
    wait_drained(30000.0);

    // A second key of the set takes the other way, and both hit
    fill_key(K4, make_regime(52'h0_0044_0000_0000, 24'h10_0000));
    u_cmd.send(make_command(K4, 256, 6));
    wait_drained(30000.0);
    u_cmd.send(make_command(K3, 256, 6));
    wait_drained(30000.0);
    expect_misses(none, "refill of a present key");

    // The least recently used way is replaced
    fill_key(K5, make_regime(52'h0_0055_0000_0000, 24'h10_0000));
    u_cmd.send(make_command(K3, 128, 4));
    wait_drained(30000.0);
    u_cmd.send(make_command(K5, 128, 4));
    wait_drained(30000.0);
    expect_misses(none, "fill into the least recently used way");
    u_cmd.send(make_command(K4, 128, 4));
    wait_drained(30000.0);
    u_cmd.send(make_command(K5, 128, 4));
    wait_drained(30000.0);
    u_cmd.send(make_command(K3, 128, 4));
    wait_drained(30000.0);
    expect_misses('{K4, K3}, "replacement order");

    // Invalidate while running: later rows miss and take the new descriptor
    fill_key(K6, make_regime(52'h0_0066_0000_0000, 24'h10_0000));
    command = make_command(K6, 128, 600);
    u_cmd.send(command);
    wait_rows(command, 60);
    firmware_keys[K6] = make_regime(52'h0_0067_0000_0000, 24'h10_0000);
    invalidate_ns = $realtime;
    invalidate_key(K6);

    // STATUS.sync: every row read before the invalidate began has retired once it reads 1
    status = 0;
    for (int i = 0; i < 400 && !status[1]; i++) begin
      read_register(REG_STATUS, status);
    end
    if (!status[1]) begin
      fail("keys", "STATUS.sync never returns to 1 after an invalidate");
    end else begin
      foreach (net_log[a]) begin
        if (net_log[a].requested_ns < invalidate_ns && (!retired_ns.exists(a) || retired_ns[a] > $realtime)) begin
          fail("keys", $sformatf("STATUS.sync reads 1 before the row at %h, read before the invalidate, retired", a));
          break;
        end
      end
    end
    wait_drained(30000.0);
    check_switched(command, "invalidate while running");
    expect_misses('{K6}, "invalidate while running");

    // Fill of a running key: later rows take the new descriptor without a miss
    fill_key(K7, make_regime(52'h0_0077_0000_0000, 24'h10_0000));
    command = make_command(K7, 128, 600);
    u_cmd.send(command);
    wait_rows(command, 60);
    fill_key(K7, make_regime(52'h0_0078_0000_0000, 24'h10_0000));
    wait_drained(30000.0);
    check_switched(command, "fill of a running key");
    expect_misses(none, "fill of a running key");

    // Invalidate while running, then reject: the remaining rows fail
    fill_key(K8, make_regime(52'h0_0088_0000_0000, 24'h10_0000));
    command = make_command(K8, 128, 600);
    u_cmd.send(command);
    wait_rows(command, 60);
    firmware_keys[K8] = make_regime('0, '0, 1);
    invalidate_key(K8);
    wait_drained(30000.0);
    check_switched(command, "invalidate then reject");
    expect_misses('{K8}, "invalidate then reject");

    // Fill and invalidate back to back take effect in order
    fill_key(K9, make_regime(52'h0_0099_0000_0000, 24'h10_0000));
    invalidate_key(K9);
    u_cmd.send(make_command(K9, 320, 6));
    wait_drained(30000.0);
    expect_misses('{K9}, "fill and invalidate back to back");

    // A fill racing the lookup of its own key: either order is correct
    for (int k = 0; k < 4; k++) begin
      logic [31:0] race_key;
      race_key = 32'h00A0_00A0 + (k << 16);
      firmware_keys[race_key] = make_regime(52'h0_00A0_0000_0000 + (52'(k) << 36), 24'h10_0000);
      u_cmd.send(make_command(race_key, 128, 4));
      #(1.7 * k);
      fill_key(race_key, firmware_keys[race_key]);
      wait_drained(30000.0);
    end
    miss_log.delete();

    // Each set keeps its valid and replacement bits across the fills, invalidates and lookups of
    // other sets. Every lookup here follows an invalidate in another set, whose cleared way would
    // show in a set that took another set's update.
    fill_key(KEY_SET200, make_regime(52'h0_00C8_0000_0000, 24'h10_0000));
    fill_key(KEY_SET201, make_regime(52'h0_00C9_0000_0000, 24'h10_0000));
    fill_key(KEY_SET221, make_regime(52'h0_00DD_0000_0000, 24'h10_0000));
    foreach (set_keys[k]) begin
      fill_key(KEY_SPARE, make_regime(52'h0_005A_0000_0000, 24'h10_0000));
      invalidate_key(KEY_SPARE);
      u_cmd.send(make_command(set_keys[k], 128 + 64 * k, 4));
      wait_drained(30000.0);
    end
    expect_misses(none, "sets kept across other sets' fills, invalidates and lookups");
    check_counters();
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
  endtask

  // ------------------------------------------------------------------
  // Both ways of every set: fill, hit, replacement and invalidate of way 1
  // ------------------------------------------------------------------
  // Each set in turn takes key A into way 0 and key B into way 1, which then hit, B before A so
  // that way 1 becomes the one to replace. Key C then replaces B in way 1 and is invalidated, after
  // which A must still hit and C must miss. The keys name an empty region, so every row fails its
  // bounds check and retires without a read. The sets are worked in a pipeline, so the fills of
  // the next set overlap the lookups of this one, and every lookup follows updates of other sets,
  // which a set that took another set's state would show. Firmware is off: the expected miss of
  // each C is rejected here, in the next burst of writes. Other register reads may fall between
  // the bursts, so the planes' STATUS can be watched meanwhile.
  task automatic wait_retired(command_c command, int limit_cycles);
    for (int i = 0; i < limit_cycles && command != null && (!command.accepted || command.next_row < command.rows); i++) begin
      @(posedge core_clk);
    end
  endtask

  function automatic logic [31:0] way_key(int set, int which);
    return {8'hA5 + 8'(which), 8'(which + 1), 8'(set) ^ 8'h5A, 8'(set)};
  endfunction

  task automatic phase_key_ways(int unsigned sets[$]);
    regime_c     empty;
    command_c    hit_way1[$];
    command_c    hit_way0[$];
    command_c    missing[$];
    logic [31:0] missing_key[$];
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    int          rejects_due;
    bit          firmware_was;

    firmware_was       = firmware_on;
    firmware_on        = 0;
    dma_latency_cycles = 2;
    empty              = make_regime('0, '0);
    sequence_lock();
    u_ahb.write_run('{REG_FILL_BASE_LOW, REG_FILL_BASE_HIGH, REG_FILL_LENGTH}, '{32'h0, 32'h0, 32'h0});
    sequence_unlock();

    for (int k = 0; k <= sets.size(); k++) begin
      // Reject of the miss seen after the last burst, then A and B of this set
      addresses.delete();
      values.delete();
      if (rejects_due > 0) begin
        addresses.push_back(REG_KEY_COMMAND);
        values.push_back(32'd3);
      end
      if (k < sets.size()) begin
        addresses = {addresses, REG_FILL_KEY, REG_KEY_COMMAND, REG_FILL_KEY, REG_KEY_COMMAND};
        values    = {values, way_key(sets[k], 0), 32'd1, way_key(sets[k], 1), 32'd1};
      end
      if (addresses.size() > 0) begin
        sequence_lock();
        u_ahb.write_run(addresses, values);
        sequence_yield();
      end
      if (rejects_due > 0) begin
        rejects_due--;
        note_reject(missing_key[0]);
        void'(missing.pop_front());
        void'(missing_key.pop_front());
      end
      if (k < sets.size()) begin
        note_fill(way_key(sets[k], 0), empty);
        note_fill(way_key(sets[k], 1), empty);
        hit_way1.push_back(make_command(way_key(sets[k], 1), 128, 1));
        hit_way0.push_back(make_command(way_key(sets[k], 0), 128, 1));
        u_cmd.send(hit_way1[$]);
        u_cmd.send(hit_way0[$]);
      end

      // C replaces B in way 1 of the previous set and is invalidated at once
      if (k > 0) begin
        command_c lookup_c;
        wait_retired(hit_way1[0], 2000);
        wait_retired(hit_way0[0], 2000);
        void'(hit_way1.pop_front());
        void'(hit_way0.pop_front());
        sequence_lock();
        u_ahb.write_run('{REG_FILL_KEY, REG_KEY_COMMAND, REG_KEY_COMMAND}, '{way_key(sets[k - 1], 2), 32'd1, 32'd2});
        sequence_yield();
        note_fill(way_key(sets[k - 1], 2), empty);
        lookup_c = make_command(way_key(sets[k - 1], 2), 128, 1);
        u_cmd.send(make_command(way_key(sets[k - 1], 0), 128, 1));
        u_cmd.send(lookup_c);
        missing.push_back(lookup_c);
        missing_key.push_back(way_key(sets[k - 1], 2));
      end

      // A lookup that should have missed and retired instead hit
      while (missing.size() > rejects_due && missing[rejects_due].accepted
             && missing[rejects_due].next_row == missing[rejects_due].rows) begin
        fail("keys", $sformatf("key %08h hits in set %0d after its invalidate", missing_key[rejects_due],
                               missing_key[rejects_due][7:0]));
        missing.delete(rejects_due);
        missing_key.delete(rejects_due);
      end
      if (cfg_irq === 1'b1) begin
        if (missing.size() > rejects_due) begin
          rejects_due++;
        end else begin
          fail("keys", "key miss where every lookup should hit");
          sequence_lock();
          u_ahb.write(REG_KEY_COMMAND, 32'd3);
          sequence_unlock();
        end
      end
    end

    // The last misses
    for (int i = 0; i < 4000 && missing.size() > 0; i++) begin
      if (rejects_due > 0 || cfg_irq === 1'b1) begin
        sequence_lock();
        u_ahb.write(REG_KEY_COMMAND, 32'd3);
        sequence_unlock();
        note_reject(missing_key[0]);
        void'(missing.pop_front());
        void'(missing_key.pop_front());
        if (rejects_due > 0) rejects_due--;
        repeat (6) @(posedge hclk);
      end else if (missing[0].accepted && missing[0].next_row == missing[0].rows) begin
        fail("keys", $sformatf("key %08h hits in set %0d after its invalidate", missing_key[0], missing_key[0][7:0]));
        void'(missing.pop_front());
        void'(missing_key.pop_front());
      end else begin
        @(posedge hclk);
      end
    end
    if (missing.size() > 0) begin
      fail("keys", $sformatf("%0d expected key misses never seen", missing.size()));
    end
    wait_drained(20000.0);
    firmware_on        = firmware_was;
    dma_latency_cycles = 400;
  endtask

  // ------------------------------------------------------------------
  // Every tag of every plane times out
  // ------------------------------------------------------------------
  // Run right after the planes come up from a core reset, when the unit count stands at L plus one
  // of the reset value, so that with L at one unit every deadline falls in units 14 and 15. No
  // response comes back, and each row must retire with its error within L plus one unit of its
  // request, plus the time to retire the rows ahead of it (interface, section 7.3).
  task automatic phase_tag_timeouts();
    command_c command;
    realtime  limit_ns;
    int       late;

    set_lifetime(1);
    dma_latency_cycles = 20;
    for (int p = 0; p < PLANES; p++) begin
      tags_busy_most[p] = 0;
    end
    command = make_command(KEY_MAIN, 128, PLANES * TAGS + 16);
    for (int r = 0; r < command.rows; r++) begin
      plan_fault(command, r, FAULT_WITHHOLD);
    end
    u_cmd.send(command);
    wait_drained(20000.0);

    for (int p = 0; p < PLANES; p++) begin
      if (tags_busy_most[p] != TAGS) begin
        fail("timeouts", $sformatf("plane %0d had at most %0d of its %0d tags outstanding", p, tags_busy_most[p], TAGS));
      end
    end
    limit_ns = 2 * unit_ns() + 600.0;
    late     = 0;
    for (int r = 0; r < command.rows; r++) begin
      logic [63:0] address;
      address = {12'h000, main_regime().base} + 64'(host_words[command.index_addr + 4 * r]) * 128;
      if (!net_log.exists(address) || !retired_ns.exists(address)) begin
        fail("timeouts", $sformatf("row %0d at %h never read or never retired", r, address));
      end else if (retired_ns[address] - net_log[address].requested_ns > limit_ns) begin
        late++;
        if (late <= 8) begin
          fail("timeouts", $sformatf("row %0d (plane %0d, tag %0d) retired %0.1f ns after its request, over %0.1f",
                                     r, net_log[address].plane, net_log[address].tag,
                                     retired_ns[address] - net_log[address].requested_ns, limit_ns));
        end
      end
    end

    // A timed-out row marks its own slots alone: with the host stream held, every third row gets no
    // response and the two before it complete good, and none may retire with the error flag
    host_mode = 2;
    command   = make_command(KEY_MAIN, 128, 6 * PLANES);
    for (int r = 2; r < command.rows; r += 3) begin
      plan_fault(command, r, FAULT_WITHHOLD);
    end
    u_cmd.send(command);
    wait_rows(command, 0);
    #(2 * unit_ns() + 200.0);
    host_mode = 0;
    wait_drained(20000.0);
    for (int p = 0; p < PLANES; p++) begin
      bit covered;
      covered = 0;
      for (int r = 2; r < command.rows; r += 3) begin
        logic [63:0] address;
        address = {12'h000, main_regime().base} + 64'(host_words[command.index_addr + 4 * r]) * 128;
        covered = covered || (net_log.exists(address) && net_log[address].plane == p);
      end
      if (!covered) begin
        fail("timeouts", $sformatf("no read without a response went to plane %0d", p));
      end
    end
    check_counters();
    set_lifetime(LIFETIME_RESET);
    dma_latency_cycles = 400;
  endtask

  // ------------------------------------------------------------------
  // Response frames that meet a full response FIFO
  // ------------------------------------------------------------------
  // Every plane holds a request frame on its paused MAC across a core reset, so the core side of
  // the plane does not run while its receive side does. Two stray frames then meet the 16-word
  // response FIFO: the second starts on a FIFO that the first has filled, on even planes with the
  // first whole and on odd planes with the first cut short. Once the held frames leave, DROP_COUNT
  // must count both frames of every plane (interface, sections 4 and 7.3). No other frame starts
  // meanwhile.
  task automatic phase_overflow_drops();
    command_c    command;
    logic [31:0] value;

    for (int p = 0; p < PLANES; p++) begin
      tx_pause[p] = 1;
    end
    command = make_command(KEY_MAIN, 128, 2 * PLANES);
    for (int r = 0; r < command.rows; r++) begin
      plan_fault(command, r, FAULT_WITHHOLD);
    end
    u_cmd.send(command);
    repeat (2) @(posedge port_clk[0]);
    for (int i = 0; i < 400 && (mac_tx_valid.sum() with (int'(item === 1'b1))) != PLANES; i++) begin
      #(5.0);
    end
    if ((mac_tx_valid.sum() with (int'(item === 1'b1))) != PLANES) begin
      fail("overflow", "not every plane holds a request frame for the core reset");
    end

    for (int p = 0; p < PLANES; p++) begin
      rx_freeze[p] = 1;
    end
    for (int i = 0; i < 200 && (rx_active.sum() with (int'(item))) > 0; i++) begin
      @(posedge port_clk[0]);
    end
    repeat (4) @(posedge port_clk[0]);
    core_reset(4);
    #(100.0);
    for (int p = 0; p < PLANES; p++) begin
      overflow_frames[p] = 1;
    end
    repeat (4) @(posedge port_clk[0]);
    for (int i = 0; i < 200 && (rx_active.sum() with (int'(item))) > 0; i++) begin
      @(posedge port_clk[0]);
    end
    #(20.0);
    for (int p = 0; p < PLANES; p++) begin
      release_held_frame(p);
    end
    #(300.0);
    read_register(REG_DROP_COUNT, value);
    if (value !== 2 * PLANES) begin
      fail("overflow", $sformatf("DROP_COUNT reads %0d after two frames on each plane met a full response FIFO, expected %0d",
                                 value, 2 * PLANES));
    end
    for (int p = 0; p < PLANES; p++) begin
      rx_freeze[p] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Damaged, stray, repeated, missing and late responses
  // ------------------------------------------------------------------
  task automatic phase_faults();
    command_c one;
    command_c two;
    command_c four;
    int       planned_errors;
    int       failed_before;

    set_lifetime(1);
    jitter_ns     = 40.0;
    failed_before = rows_failed;

    one  = make_command(KEY_MAIN, 128, 48);
    two  = make_command(KEY_MAIN, 256, 48);
    four = make_command(KEY_MAIN, 512, 48);

    // Receive error on the last word of each beat of 1-, 2- and 4-beat rows
    plan_fault(one, 5, FAULT_RX_ERROR, 0);
    plan_fault(one, 30, FAULT_RX_ERROR, 0);
    plan_fault(two, 4, FAULT_RX_ERROR, 0);
    plan_fault(two, 25, FAULT_RX_ERROR, 0);
    plan_fault(two, 9, FAULT_RX_ERROR, 1);
    plan_fault(two, 33, FAULT_RX_ERROR, 1);
    for (int k = 0; k < 4; k++) begin
      plan_fault(four, 3 + 5 * k, FAULT_RX_ERROR, k);
      plan_fault(four, 23 + 5 * k, FAULT_RX_ERROR, k);
    end

    // Wrong length and gaps
    plan_fault(one, 12, FAULT_SHORT);
    plan_fault(four, 43, FAULT_SHORT);
    plan_fault(two, 14, FAULT_LONG);
    plan_fault(four, 46, FAULT_LONG);
    plan_fault(one, 20, FAULT_GAP, 3);
    plan_fault(four, 6, FAULT_GAP, 13);

    // Dropped frames ahead of the right one, and repeats after it
    plan_fault(two, 17, FAULT_CORRUPT_TAG);
    plan_fault(two, 40, FAULT_CORRUPT_TAG);
    plan_fault(four, 11, FAULT_CORRUPT_TAG);
    plan_fault(four, 16, FAULT_BAD_OPCODE);
    plan_fault(four, 21, FAULT_BAD_BYTES);
    plan_fault(one, 40, FAULT_DUPLICATE);
    plan_fault(four, 26, FAULT_DUPLICATE);
    plan_fault(four, 31, FAULT_DUPLICATE);

    // Timeouts, with and without a response after the timeout
    plan_fault(two, 21, FAULT_WITHHOLD);
    plan_fault(four, 36, FAULT_WITHHOLD);
    plan_fault(four, 41, FAULT_WITHHOLD);
    plan_fault(two, 28, FAULT_LATE, 300);
    plan_fault(one, 44, FAULT_LATE, 600);
    plan_fault(four, 1, FAULT_LATE, 900);
    planned_errors = 14 + 6 + 6;

    // Headers across the timeout window, which ends between L and L plus one unit
    for (int k = 0; k < 6; k++) begin
      plan_fault(one, 3 + 7 * k, FAULT_NEAR, -150 + 200 * k);
    end

    // Every plane also gets header frames whose byte count is one step off, ahead of the right frame
    for (int p = 0; p < PLANES; p++) begin
      byte_decoys[p] = 2;
    end

    u_cmd.send(one);
    u_cmd.send(two);
    u_cmd.send(four);
    #(300.0);
    for (int p = 0; p < PLANES; p += 2) begin
      unknown_frames[p]++;
      #(150.0);
    end
    wait_drained(20000.0);
    wait_network_quiet(300.0, 20000.0);
    foreach (timeout_candidates[i]) begin
      if (retired_error.exists(timeout_candidates[i]) && retired_error[timeout_candidates[i]]) begin
        planned_errors++;
      end
    end
    if (rows_failed - failed_before != planned_errors) begin
      fail("faults", $sformatf("%0d rows failed, %0d were expected to", rows_failed - failed_before, planned_errors));
      foreach (fault_plan[a]) begin
        $display("  fault %s at %h: %s", fault_plan[a].kind.name(), a,
                 !retired_error.exists(a) ? "not retired" : retired_error[a] ? "failed" : "good");
      end
    end
    check_counters();
    set_lifetime(LIFETIME_RESET);
  endtask

  // ------------------------------------------------------------------
  // Every register read once with the counters apart
  // ------------------------------------------------------------------
  // Follows the faults phase, which leaves the three counters nonzero and different from each other
  // and from every other register, so a read that reaches the wrong register shows. Unmapped
  // addresses one address bit away from ERROR_COUNT, and 0x03C, must end with ERROR, and each is
  // followed by a counter read, which must not return a stale word.
  task automatic check_register_reads();
    localparam logic [31:0] FILL_KEY_VALUE  = 32'hC3A5_5A3C;
    localparam logic [31:0] BASE_LOW_VALUE  = 32'h7654_3ABC;
    localparam logic [31:0] BASE_HIGH_VALUE = 32'h0009_8E71;
    localparam logic [31:0] LENGTH_VALUE    = 32'h00AB_0CD1;
    logic [31:0] data;
    logic [11:0] unmapped[$] = '{12'h038, 12'h03C, 12'h070, 12'h0B0, 12'h130, 12'h230, 12'h430, 12'h830};

    if (rows_failed == 0 || rows_failed == expected_timeouts || rows_failed == expected_drops ||
        expected_timeouts == expected_drops) begin
      fail("registers", $sformatf("counters not apart (ERROR_COUNT %0d, TIMEOUT_COUNT %0d, DROP_COUNT %0d)",
                                  rows_failed, expected_timeouts, expected_drops));
    end

    // Fill fields without a key command, so the key cache is untouched
    sequence_lock();
    u_ahb.write(REG_FILL_KEY, FILL_KEY_VALUE);
    u_ahb.write(REG_FILL_BASE_LOW, BASE_LOW_VALUE);
    u_ahb.write(REG_FILL_BASE_HIGH, BASE_HIGH_VALUE);
    u_ahb.write(REG_FILL_LENGTH, LENGTH_VALUE);

    // Every offset in turn; MISS_KEY is defined only while a miss is pending
    u_ahb.read_expect(REG_ID, ENGINE_ID);
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF01);
    u_ahb.read_expect(REG_LIFETIME, 32'(lifetime_units));
    u_ahb.read_expect(REG_STATUS, 32'h0000_FF06);
    u_ahb.read_expect(REG_MISS_KEY, 32'h0, 32'h0);
    u_ahb.read_expect(REG_FILL_KEY, FILL_KEY_VALUE);
    u_ahb.read_expect(REG_FILL_BASE_LOW, BASE_LOW_VALUE & 32'hFFFF_F000);
    u_ahb.read_expect(REG_FILL_BASE_HIGH, BASE_HIGH_VALUE & 32'h000F_FFFF);
    u_ahb.read_expect(REG_FILL_LENGTH, LENGTH_VALUE & 32'h00FF_FFFF);
    u_ahb.read_expect(REG_KEY_COMMAND, 32'h0);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h1);
    u_ahb.read_expect(REG_TIMEOUT_COUNT, expected_timeouts);
    u_ahb.read_expect(REG_ERROR_COUNT, rows_failed);
    u_ahb.read_expect(REG_DROP_COUNT, expected_drops);

    // Unmapped neighbours of ERROR_COUNT, each between two reads of other counters
    foreach (unmapped[i]) begin
      u_ahb.read_expect(REG_TIMEOUT_COUNT, expected_timeouts);
      u_ahb.read(unmapped[i], data, 1);
      u_ahb.read_expect(REG_DROP_COUNT, expected_drops);
    end
    u_ahb.read_expect(REG_ERROR_COUNT, rows_failed);
    sequence_unlock();
    $display("register reads: 14 offsets and %0d unmapped, ERROR_COUNT %0d, TIMEOUT_COUNT %0d, DROP_COUNT %0d",
             unmapped.size(), rows_failed, expected_timeouts, expected_drops);
  endtask

  // ------------------------------------------------------------------
  // Long and random host stalls, stalls on every other stream
  // ------------------------------------------------------------------
  task automatic phase_backpressure();
    tx_ready_percent  = 80;
    dma_ready_percent = 70;
    start_feeder(KEY_MAIN, '{128, 192, 256, 320, 384, 448, 512}, 10, 60);
    host_mode = 3;
    #(1000.0);
    host_mode          = 1;
    host_ready_percent = 30;
    #(500.0);
    host_mode = 2;
    #(800.0);
    host_mode          = 1;
    host_ready_percent = 90;
    #(300.0);
    feeder_on         = 0;
    host_mode         = 0;
    tx_ready_percent  = 100;
    dma_ready_percent = 100;
    wait_drained(20000.0);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Each port reset and the hclk reset, alone, at minimum length and together
  // ------------------------------------------------------------------
  task automatic phase_port_resets();
    start_feeder(KEY_MAIN, '{128, 192, 256}, 20, 60);
    #(500.0);

    // Each port reset alone in mid-traffic, with a frame arriving in the first cycle after it;
    // every other one at the minimum length. The MAC holds a request header on offer when the
    // reset comes, so the reset cuts a frame with its second word still to come, and a domain
    // that leaves its reset one edge late offers that word at the second edge. The later planes
    // may wait until the earlier ones are up again, since rows parked on a plane that is down
    // stop retirement and, once the store is full, dispatch.
    for (int p = 0; p < PLANES; p++) begin
      int held;
      inject_at_release[p] = 1;
      tx_hold_header[p]    = 1;
      held                 = resets_mid_frame[p];
      for (int i = 0; i < 3000 && !(mac_tx_valid[p] === 1'b1 && mac_tx_last[p] === 1'b0 && mac_tx_ready[p] === 1'b0); i++) begin
        @(negedge port_clk[p]);
      end
      if (!(mac_tx_valid[p] === 1'b1 && mac_tx_last[p] === 1'b0 && mac_tx_ready[p] === 1'b0)) begin
        fail("resets", $sformatf("no request header waits on plane %0d for its reset", p));
      end
      #(0.01 * $urandom_range(0, 128));
      port_reset(p, (p % 2 == 0) ? 4 : $urandom_range(5, 24));
      tx_hold_header[p] = 0;
      if (resets_mid_frame[p] == held) begin
        fail("resets", $sformatf("port reset of plane %0d did not meet a request frame with a word to come", p));
      end
      #(80.0);
    end

    // The hclk reset alone in mid-traffic. A read sampled at the second edge after the release
    // meets the slave still in reset and returns zero with OKAY, and one at the third is served.
    sequence_lock();
    hresetn = 0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    begin
      logic [31:0] data;
      int          response;
      u_ahb.access(0, REG_CONTROL, '0, 3'd2, data, response);
      if (response != 0 || data !== 32'h0) begin
        fail("resets", $sformatf("read of CONTROL at the second hclk edge after reset: response %0d, %08h, expected OKAY and zero",
                                 response, data));
      end
    end
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF01);
    sequence_unlock();

    // At each core cycle of a response frame's crossing into the core clock. A stray frame is
    // sent for each, because the plane may still be down after its reset above.
    for (int k = 0; k < 10; k++) begin
      int plane;
      plane = (k + 3) % PLANES;
      unknown_frames[plane]++;
      wait_frame_end(plane, 500.0);
      #(k * core_period_ns + 0.07 * k);
      port_reset(plane, 4);
      #(80.0);
    end
  endtask

  // LIFETIME lowered while reads of the old lifetime are outstanding, then a port reset. The plane
  // must stay down until each of those reads is past its own lifetime, because the network may
  // still answer them until then. Meanwhile rows of one read each arrive for the plane alone, so
  // that after it comes up its lowest tags are reused and their generations come round, and the
  // network answers an ended read as soon as a new read holds its tag and generation.
  task automatic lifetime_lowered_port_reset(int plane);
    command_c command;

    enable_engine(8'(1 << plane));
    dma_latency_cycles = 20;
    round_trip_ns      = 6000.0;
    command            = make_command(KEY_MAIN, 128, 8);
    u_cmd.send(command);
    for (int i = 0; i < 200 && responses_pending < 8; i++) begin
      #(10.0);
    end
    if (responses_pending != 8) begin
      fail("resets", $sformatf("%0d reads outstanding on plane %0d before LIFETIME is lowered, expected 8",
                               responses_pending, plane));
    end

    hold_ended[plane] = 1;
    set_lifetime(1);
    port_reset(plane, 4);
    round_trip_ns = 150.0;
    fork
      wait_planes_up(8'(1 << plane), 20000.0);
      while ($realtime < quiet_until_ns[plane] + 200.0) begin
        u_cmd.send(make_command(KEY_MAIN, 128, 1));
        repeat ($urandom_range(60, 100)) @(posedge core_clk);
      end
    join
    wait_drained(20000.0);
    hold_ended[plane]  = 0;
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
    enable_engine();
  endtask

  // Reads of one plane that the network has not yet answered, and the time of the latest request
  function automatic int reads_outstanding(int plane, output realtime latest_ns);
    int count;
    latest_ns = 0.0;
    foreach (net_log[a]) begin
      if (net_log[a].plane == plane && net_log[a].status == NET_REQUESTED) begin
        count++;
        if (net_log[a].requested_ns > latest_ns) begin
          latest_ns = net_log[a].requested_ns;
        end
      end
    end
    return count;
  endfunction

  task automatic wait_reads_outstanding(int plane, int count, string step, output realtime latest_ns);
    int found;
    for (int i = 0; i < 300; i++) begin
      found = reads_outstanding(plane, latest_ns);
      if (found >= count) begin
        break;
      end
      #(10.0);
    end
    if (found != count) begin
      fail("resets", $sformatf("%0d reads outstanding on plane %0d %s, expected %0d", found, plane, step, count));
    end
  endtask

  // A port reset of a plane with no read outstanding, with LIFETIME at one unit, and again with one
  // read of that lifetime just requested and LIFETIME raised to three units before the reset. The
  // plane must stay down for L plus one unit after the release, and in the second case the read's
  // own deadline ends a unit sooner, so only the count at the stop holds the plane. Rows for the
  // plane alone are handed to it from the release on, so an early plane-up sends a request at once.
  task automatic quiet_after_port_reset(int plane);
    realtime requested_ns;

    enable_engine(8'(1 << plane));
    dma_latency_cycles = 20;
    round_trip_ns      = 150.0;
    set_lifetime(1);

    // No read outstanding
    wait_drained(20000.0);
    wait_reads_outstanding(plane, 0, "before the idle port reset", requested_ns);
    port_reset(plane, 4);
    u_cmd.send(make_command(KEY_MAIN, 128, 6));
    wait_planes_up(8'(1 << plane), 20000.0);
    wait_drained(20000.0);

    // One read outstanding
    hold_ended[plane] = 1;
    round_trip_ns     = 6000.0;
    u_cmd.send(make_command(KEY_MAIN, 128, 1));
    wait_reads_outstanding(plane, 1, "before LIFETIME is raised", requested_ns);
    set_lifetime(3);
    port_reset(plane, 4);
    round_trip_ns = 150.0;
    u_cmd.send(make_command(KEY_MAIN, 128, 6));
    wait_planes_up(8'(1 << plane), 20000.0);
    wait_drained(20000.0);
    hold_ended[plane] = 0;
  endtask

  // Three reads on each plane of the mask, then one more two units later, all of three units'
  // lifetime with their answers held, then LIFETIME at one unit and a port reset of those planes
  // together. Each plane must stay down until its last read is past its own lifetime.
  // The three take the lower tags, so the sweep that ends them after the stop nearly always meets
  // one of them first. The last reads' answers arrive 300 ns inside their lifetime with the planes
  // still down, and each must be dropped and counted.
  task automatic ended_reads_across_units(logic [7:0] mask);
    int          planes;
    realtime     first_ns;
    realtime     last_ns [PLANES];
    realtime     requested_ns;
    realtime     earliest_ns;
    realtime     latest_ns;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    planes = $countones(mask);
    enable_engine(mask);
    dma_latency_cycles = 20;
    set_lifetime(3);
    round_trip_ns = 6000.0;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        hold_ended[p] = 1;
      end
    end

    // Reads in two units
    u_cmd.send(make_command(KEY_MAIN, 128, 3 * planes));
    first_ns = 0.0;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        wait_reads_outstanding(p, 3, "in the first unit", requested_ns);
        if (requested_ns > first_ns) begin
          first_ns = requested_ns;
        end
      end
    end
    #(first_ns + 2.0 * unit_ns() - $realtime);
    u_cmd.send(make_command(KEY_MAIN, 128, planes));
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        wait_reads_outstanding(p, 4, "two units later", last_ns[p]);
      end
    end

    // Port resets together
    set_lifetime(1);
    fork
      begin
        for (int p = 0; p < PLANES; p++) begin
          if (mask[p]) begin
            fork
              automatic int plane = p;
              port_reset(plane, 4);
            join_none
          end
        end
        wait fork;
      end
    join
    round_trip_ns = 150.0;
    u_cmd.send(make_command(KEY_MAIN, 128, 6 * planes));

    // Late answers
    earliest_ns = 0.0;
    latest_ns   = 0.0;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        realtime answer_ns;
        answer_ns = last_ns[p] + 3.0 * unit_ns() - 300.0;
        if (earliest_ns == 0.0 || answer_ns < earliest_ns) begin
          earliest_ns = answer_ns;
        end
        if (answer_ns > latest_ns) begin
          latest_ns = answer_ns;
        end
      end
    end
    fork
      wait_planes_up(mask, 20000.0);
      begin
        #(earliest_ns - 200.0 - $realtime);
        read_register(REG_DROP_COUNT, drops_before);
        #(latest_ns + 200.0 - $realtime);
        read_register(REG_DROP_COUNT, drops_after);
        if (drops_after !== drops_before + 32'(planes)) begin
          fail("resets", $sformatf("DROP_COUNT goes from %0d to %0d across the answers of ended reads on planes %02h, expected %0d drops",
                                   drops_before, drops_after, mask, planes));
        end
      end
    join
    wait_drained(20000.0);
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        hold_ended[p] = 0;
      end
    end
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
    enable_engine();
  endtask

  // LIFETIME raised from one unit to two and lowered again while the planes of the mask are held in
  // port reset with no read outstanding. Each plane must stay down for the raised L plus one unit
  // after the release, although L is back at one unit by then. Rows for the planes are offered from
  // the release on, so a plane that comes up early sends a request.
  task automatic lifetime_raised_while_stopped(logic [7:0] mask);
    realtime requested_ns;
    int      planes;

    planes = $countones(mask);
    enable_engine(mask);
    dma_latency_cycles = 20;
    round_trip_ns      = 150.0;
    set_lifetime(1);
    wait_drained(20000.0);
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        wait_reads_outstanding(p, 0, "before LIFETIME is raised in reset", requested_ns);
      end
    end

    // Raised and lowered in reset
    clear_of_port_edge(0);
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        port_rst_n[p] = 0;
      end
    end
    set_lifetime(2);
    set_lifetime(1);
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        port_rst_n[p] = 1;
      end
    end

    u_cmd.send(make_command(KEY_MAIN, 128, 6 * planes));
    wait_planes_up(mask, 20000.0);
    wait_drained(20000.0);
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
    enable_engine();
  endtask

  // Port resets with LIFETIME at its reset value, on the planes of reads_mask while reads are
  // outstanding, the latest allocated in the unit of the stop, and on the planes of idle_mask with
  // none. Each plane must read up in STATUS no sooner than L plus one unit after its release, and
  // no later than that and UP_MARGIN_CYCLES. A plane's unit count runs from the end of the
  // handshakes of its last port reset, so its unit boundaries are taken from that release, and it
  // is reset 20 to 300 ns after a request frame that ends 120 to 420 ns after a boundary. The
  // answers of the ended reads come 300 ns inside their lifetime, while the planes are still down.
  localparam realtime RELEASE_HANDSHAKE_NS = 14.0;

  // The handshakes of the release, the plane-up status path and two back-to-back STATUS reads take
  // about 75 core cycles, the handshakes by a typical figure, so the margin is kept well above that.
  localparam int      UP_MARGIN_CYCLES     = 128;

  task automatic reset_in_unit(int plane, bit with_reads, realtime boundary_ns);
    realtime opens_ns;
    realtime closes_ns;
    realtime latest_ns;
    int      outstanding;

    opens_ns  = boundary_ns + 120.0;
    closes_ns = boundary_ns + 420.0;
    if (with_reads) begin
      // Core edges are polled, because an event on port_clk[plane] in calls that run side by side
      // waited on one plane for all of them in the sign-off command's simulator
      while (plane_request_ns[plane] < opens_ns && $realtime < closes_ns) begin
        @(posedge core_clk);
      end
      if (plane_request_ns[plane] < opens_ns || plane_request_ns[plane] > closes_ns) begin
        fail("quiet_at_reset_lifetime", $sformatf("no request frame on plane %0d ends 120 to 420 ns after the unit boundary at %0.1f ns",
                                                  plane, boundary_ns));
      end
      outstanding = reads_outstanding(plane, latest_ns);
      if (outstanding < 2) begin
        fail("quiet_at_reset_lifetime", $sformatf("%0d reads outstanding on plane %0d at its port reset, expected 2 or more",
                                                  outstanding, plane));
      end
      #(0.01 * $urandom_range(2000, 30000));
    end else begin
      #(opens_ns + 0.01 * $urandom_range(0, 30000) - $realtime);
    end
    port_reset(plane, 4);
  endtask

  task automatic quiet_at_reset_lifetime(logic [7:0] reads_mask, logic [7:0] idle_mask);
    logic [7:0] mask;
    realtime    boundary_ns [PLANES];
    realtime    unit;
    realtime    first_ns;
    realtime    earliest_ns;
    realtime    requested_ns;
    int         restore_units;
    int         bound;
    bit         streaming;

    mask          = reads_mask | idle_mask;
    restore_units = lifetime_units;
    enable_engine(reads_mask);
    dma_latency_cycles = 20;
    round_trip_ns      = 2000.0;
    set_lifetime(LIFETIME_RESET);

    // Unit boundaries half a unit or more ahead, from the core clock as it runs
    unit = LIFETIME_UNIT * core_step_ns;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        if (port_released_ns[p] <= core_released_ns) begin
          fail("quiet_at_reset_lifetime", $sformatf("plane %0d has had no port reset since the last core reset, so its unit boundaries are unknown",
                                                    p));
        end
        if (idle_mask[p]) begin
          wait_reads_outstanding(p, 0, "before its idle port reset", requested_ns);
        end else begin
          hold_ended[p] = 1;
        end
        first_ns       = port_released_ns[p] + RELEASE_HANDSHAKE_NS;
        boundary_ns[p] = first_ns + $ceil(($realtime + 0.5 * unit - first_ns) / unit) * unit;
      end
    end

    // Rows for every plane with reads in each command, and a reset of each plane in its unit
    streaming = 1;
    fork
      while (streaming) begin
        if (u_cmd.backlog() == 0) begin
          u_cmd.send(make_command(KEY_MAIN, 128, $countones(reads_mask)));
        end
        #(150.0);
      end
      begin
        for (int p = 0; p < PLANES; p++) begin
          if (mask[p]) begin
            fork
              automatic int plane = p;
              reset_in_unit(plane, reads_mask[plane], boundary_ns[plane]);
            join_none
          end
        end
        wait fork;
        streaming = 0;
      end
    join
    round_trip_ns = 150.0;

    // Back-to-back STATUS reads from L after the first release
    earliest_ns = $realtime;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p] && port_released_ns[p] < earliest_ns) begin
        earliest_ns = port_released_ns[p];
      end
    end
    #(earliest_ns + LIFETIME_RESET * unit - $realtime);
    wait_planes_up(mask, 3.0 * unit, 0.0);
    bound = (LIFETIME_RESET + 1) * LIFETIME_UNIT + UP_MARGIN_CYCLES;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p] && up_read_edges[p] >= 0) begin
        int    cycles;
        string kind;
        cycles = up_read_edges[p] - port_released_edges[p];
        kind   = reads_mask[p] ? "with reads outstanding" : "with no read outstanding";
        $display("quiet_at_reset_lifetime: plane %0d up %0d core cycles after its release, %s", p, cycles, kind);
        if (cycles > bound) begin
          fail("quiet_at_reset_lifetime", $sformatf("plane %0d reads up %0d core cycles after the release of its port reset %s, over %0d",
                                                    p, cycles, kind, bound));
        end
      end
    end

    enable_engine();
    wait_drained(20000.0);
    for (int p = 0; p < PLANES; p++) begin
      if (reads_mask[p]) begin
        hold_ended[p] = 0;
      end
    end
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
    set_lifetime(restore_units);
  endtask

  // Reads allocated with L in the middle of LIFETIME's range, then ended by port resets of the
  // planes of the mask with LIFETIME lowered to one unit. Each plane must stay down until its reads
  // are past that L, about 28.6 ms, so the case ends a run and watches STATUS for three units only,
  // well past the quiet period of the lowered L. The reads are allocated early in the unit count,
  // so their deadlines fall just past a count of 32,768 units.
  localparam int LONG_LIFETIME = 32766;

  task automatic ended_reads_long_lifetime(logic [7:0] mask);
    logic [31:0] status;
    realtime     requested_ns;
    realtime     released_ns;
    realtime     watch_until;
    int          planes;
    bit          all_taken;
    bit          reported [PLANES];

    planes = $countones(mask);
    wait_planes_up(mask, 20000.0);
    enable_engine(mask);
    dma_latency_cycles = 20;
    round_trip_ns      = 6000.0;
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p]) begin
        hold_ended[p] = 1;
      end
    end

    // At least one read on each plane
    set_lifetime(LONG_LIFETIME);
    u_cmd.send(make_command(KEY_MAIN, 128, 2 * planes));
    for (int i = 0; i < 300; i++) begin
      all_taken = 1;
      for (int p = 0; p < PLANES; p++) begin
        if (mask[p] && reads_outstanding(p, requested_ns) == 0) begin
          all_taken = 0;
        end
      end
      if (all_taken) begin
        break;
      end
      #(10.0);
    end
    if (!all_taken) begin
      fail("resets", $sformatf("not every plane of %02h has a read of %0d units outstanding", mask, LONG_LIFETIME));
    end

    // Port resets together
    set_lifetime(1);
    fork
      begin
        for (int p = 0; p < PLANES; p++) begin
          if (mask[p]) begin
            fork
              automatic int plane = p;
              port_reset(plane, 4);
            join_none
          end
        end
        wait fork;
      end
    join
    released_ns   = $realtime;
    round_trip_ns = 150.0;
    u_cmd.send(make_command(KEY_MAIN, 128, 2 * planes));

    // No plane up
    watch_until = released_ns + 3.0 * unit_ns();
    while ($realtime < watch_until) begin
      read_register(REG_STATUS, status);
      for (int p = 0; p < PLANES; p++) begin
        if (mask[p] && status[8 + p] === 1'b1 && !reported[p]) begin
          reported[p] = 1;
          fail("resets", $sformatf("plane %0d reads up %0.1f ns after its port reset ended reads of %0d units",
                                   p, $realtime - released_ns, LONG_LIFETIME));
        end
      end
      #(200.0);
    end
  endtask

  // hclk reset at each cycle of a register write, then a read in the first cycle after it
  task automatic hclk_write_resets();
    logic [31:0] previous;
    logic [31:0] data;
    int          response;
    sequence_lock();
    u_ahb.write(REG_FILL_BASE_LOW, 32'h4000_0000);
    u_ahb.read(REG_FILL_BASE_LOW, previous);
    for (int k = 0; k < 10; k++) begin
      logic [31:0] value;
      value = (k + 1) << 12;
      fork
        u_ahb.access(1, REG_FILL_BASE_LOW, value, 3'd2, data, response);
        begin
          #(k * 2.0 * hclk_half_ns + 0.3 + 0.11 * k);
          hclk_reset(4);
        end
      join
      u_ahb.access(0, REG_FILL_BASE_LOW, '0, 3'd2, data, response);
      if (response != 0 || (data !== previous && data !== value)) begin
        fail("resets", $sformatf("FILL_BASE_LOW after an hclk reset in write cycle %0d: response %0d, %08h (before %08h, written %08h)",
                                 k, response, data, previous, value));
      end
      previous = data;
    end
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF01);
    sequence_unlock();
  endtask

  // hclk reset in the cycle after the core request of a write rises, at every phase of the core
  // clock against that edge. The master then drives other write data, which the core side must
  // not take, since the data phase ended with the reset.
  task automatic hclk_resets_after_request();
    logic [31:0] previous;
    logic [31:0] data;
    int          response;
    realtime     period;
    sequence_lock();
    u_ahb.scramble_on_reset = 1;
    u_ahb.read(REG_FILL_BASE_LOW, previous);
    period = core_step_ns;
    for (int k = 0; k < 16; k++) begin
      logic [31:0] value;
      realtime     target;
      realtime     phase;
      value  = 32'h0030_0000 + (k << 12);
      target = period * (k + 0.5) / 16.0;

      // The request rises three hclk edges after this one: the address is driven at the next
      // falling edge and sampled at the edge after it, then the slave checks and requests
      for (int i = 0; i < 40; i++) begin
        @(posedge hclk);
        phase = $realtime + 3.0 * 2.0 * hclk_half_ns - core_edge_ns;
        phase = period - (phase - period * $floor(phase / period));
        if (phase >= target - period / 32.0 && phase < target + period / 32.0) begin
          break;
        end
      end
      fork
        u_ahb.access(1, REG_FILL_BASE_LOW, value, 3'd2, data, response);
        begin
          #(3.0 * 2.0 * hclk_half_ns + 0.3);
          hclk_reset(4);
        end
      join
      u_ahb.access(0, REG_FILL_BASE_LOW, '0, 3'd2, data, response);
      if (response != 0 || (data !== previous && data !== value)) begin
        fail("resets", $sformatf("FILL_BASE_LOW after an hclk reset just after the request, core phase %0.3f ns: response %0d, %08h (before %08h, written %08h)",
                                 phase, response, data, previous, value));
      end
      previous = data;
    end
    u_ahb.scramble_on_reset = 0;
    sequence_unlock();
  endtask

  // The interrupt of a pending key miss falls in an hclk reset and returns after it
  task automatic irq_across_hclk_reset();
    for (int i = 0; i < 200 && cfg_irq !== 1'b1; i++) begin
      #(20.0);
    end
    if (cfg_irq !== 1'b1) fail("resets", "no interrupt for a key miss");
    hclk_reset(6);
    repeat (40) @(posedge hclk);
    if (cfg_irq !== 1'b1) fail("resets", "cfg_irq does not return after an hclk reset with a miss pending");
  endtask

  // Every port reset and the hclk reset together at the minimum length
  task automatic phase_resets_together();
    port_resets_together(4, 1);
    wait_planes_up(8'hFF, 8000.0);
    #(100.0);
  endtask

  // A paused MAC holds requests past their timeout (model case paused_mac_timeout)
  task automatic phase_paused_mac();
    set_lifetime(1);
    start_feeder(KEY_MAIN, '{128, 256}, 20, 40);
    #(300.0);
    reads_may_vanish = 1;
    foreach (live_commands[c]) begin
      live_commands[c].port_reset_seen = 1;
    end
    tx_relaxed[0] = 1;
    tx_pause[0]   = 1;
    #(2 * unit_ns() + 300.0);
    tx_pause[0] = 0;
    #(500.0);
    feeder_on = 0;
    wait_drained(20000.0);
    tx_relaxed[0]    = 0;
    reads_may_vanish = 0;
    set_lifetime(1);
  endtask

  // ------------------------------------------------------------------
  // Core reset: AHB accesses across it, at each cycle of a write's handshake
  // ------------------------------------------------------------------
  task automatic core_reset_accesses();
    logic [31:0] data;
    int          response;

    // AHB access in core reset ends with ERROR; hclk registers still answer
    fork
      core_reset(200);
      begin
        #(30 * core_period_ns);
        sequence_lock();
        u_ahb.write(REG_CONTROL, 32'h0000_FF01, 1);
        u_ahb.read(REG_LIFETIME, data, 1);
        u_ahb.read_expect(REG_ID, ENGINE_ID);
        sequence_unlock();
      end
    join

    // Access in the first cycle after the core reset ends: ERROR, or the reset value
    u_ahb.access(0, REG_LIFETIME, '0, 3'd2, data, response);
    if (response == 0 && data !== 32'h0000_000C) begin
      fail("resets", $sformatf("LIFETIME reads %08h just after a core reset", data));
    end
    repeat (20) @(posedge hclk);
    u_ahb.read_expect(REG_CONTROL, 32'h0000_FF00);

    // Core reset at each core cycle of a register write's handshake: ERROR means nothing written
    for (int k = 0; k < 10; k++) begin
      int write_response;
      fork
        u_ahb.access(1, REG_LIFETIME, 32'h20 + k, 3'd2, data, write_response);
        begin
          #(k * core_period_ns + 0.09 * k + 1.0);
          core_reset(4);
        end
      join
      repeat (30) @(posedge hclk);
      u_ahb.access(0, REG_LIFETIME, '0, 3'd2, data, response);
      if (response != 0 || (data !== 32'h0000_000C && data !== 32'h20 + k)
          || (data === 32'h20 + k && write_response != 0)) begin
        fail("resets", $sformatf("LIFETIME after a core reset in write cycle %0d: write %s, read %s %08h",
                                 k, write_response == 0 ? "OKAY" : "ERROR", response == 0 ? "OKAY" : "ERROR", data));
      end
      u_ahb.write(REG_LIFETIME, 32'h0000_000C);
    end
    configure();
  endtask

  // ------------------------------------------------------------------
  // Core reset alone in mid-traffic, then at each cycle of a response's crossing
  // ------------------------------------------------------------------
  task automatic release_held_frame(int plane);
    tx_pause[plane] = 0;
    for (int i = 0; i < 100 && mac_tx_valid[plane] === 1'b1; i++) begin
      @(posedge port_clk[plane]);
    end
    if (mac_tx_valid[plane] === 1'b1) begin
      fail("resets", $sformatf("held request frame on plane %0d not taken after its release", plane));
    end
    quiet_end(plane, $realtime + (LIFETIME_RESET + 1) * unit_ns());
    stale_tags[plane] = 1;
  endtask

  task automatic phase_core_resets();
    start_feeder(KEY_MAIN, '{128, 512}, 20, 60);
    #(500.0);

    // Planes 0 and 7 hold a request on a paused MAC across the reset (model case
    // quiet_after_core_reset), so their request FIFOs finish the reset handshake after the core
    // domain has left reset. Responses in flight come back within their lifetime, with DMA returns
    // in flight too.
    firmware_on           = 0;
    count_checks          = 0;
    hold_after_core_reset = 1;
    tx_pause[0]           = 1;
    tx_pause[PLANES - 1]  = 1;

    // The ready of the cycle in flight may still take a word, so the held frame is looked for once
    // the pause has reached the pins
    repeat (2) @(posedge port_clk[0]);
    for (int i = 0; i < 100 && (mac_tx_valid[0] !== 1'b1 || mac_tx_valid[PLANES - 1] !== 1'b1); i++) begin
      #(5.0);
    end
    if (mac_tx_valid[0] !== 1'b1 || mac_tx_valid[PLANES - 1] !== 1'b1) begin
      fail("resets", "no request frame waits on plane 0 or 7 for the core reset");
    end
    core_reset($urandom_range(4, 40));

    // The commands that the feeder still had queued are dropped, so nothing but the cases below
    // uses the engine until the planes are up
    feeder_on = 0;
    u_cmd.flush();

    // The held frames stay on offer through the core resets below, and each of these planes may
    // come up only L plus one unit after its frame has left
    quiet_begin(0, $realtime);
    quiet_begin(PLANES - 1, $realtime);

    // Further core resets at each cycle of a response frame's crossing (model case core_reset_mid_frame).
    // The planes are down, so a stray frame is sent for each, to avoid waiting for a held response.
    for (int k = 0; k < 10; k++) begin
      int plane;
      plane = k % PLANES;
      unknown_frames[plane]++;
      wait_frame_end(plane, 500.0);
      #(k * core_period_ns * 0.5 + 0.05 * k);
      core_reset(4);
      #(40.0);
    end

    #(600.0);
    release_held_frame(0);
    release_held_frame(PLANES - 1);

    // Firmware lowers LIFETIME and enables the engine, and plane 3 is reset just after. The reads
    // from before the core resets may still be answered until the quiet period of the core reset
    // has passed, so the port reset must not end it sooner. The network answers those reads as
    // soon as a new read holds their tag and generation.
    hold_ended[3] = 1;
    set_lifetime(6);
    enable_engine();
    #(1.0);
    port_reset(3, 4);

    // The planes stay down for L plus one unit at its reset value, and the hclk cases run meanwhile,
    // while STATUS is watched for a plane that comes up early. The interrupt case waits on the miss
    // of a key that firmware does not know, which is rejected here.
    configure();
    hclk_write_resets();
    hclk_resets_after_request();
    u_cmd.send(make_command(KEY_ABSENT, 128, 1));
    irq_across_hclk_reset();
    sequence_lock();
    u_ahb.write(REG_KEY_COMMAND, 32'd3);
    note_reject(KEY_ABSENT);
    sequence_unlock();

    // Rows that wait for the first plane to come up
    fill_key(KEY_MAIN, main_regime());
    u_cmd.send(make_command(KEY_MAIN, 128, 40));
    wait_planes_up(8'hFF, 20000.0);
    firmware_on = 1;
    hold_after_core_reset = 0;
    hold_ended[3]         = 0;

    // The core resets cleared the valid bits, so a key filled before them misses
    miss_log.delete();
    start_feeder(KEY_MAIN, '{128, 512}, 20, 60);
    u_cmd.send(make_command(KEY_SET200, 128, 4));
    #(400.0);
    feeder_on = 0;
    wait_drained(20000.0);
    if (!(KEY_SET200 inside {miss_log})) begin
      fail("resets", $sformatf("key %08h, filled before the core resets, hits after them", KEY_SET200));
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset pulses shorter than a core cycle
  // ------------------------------------------------------------------
  // A pulse between two core edges holds the synchronized core resets low for two edges only. Each
  // pulse below falls in the cycle in which beat_grant is high for plane 0, 1, 6 or 7, whose beats
  // pass the pair-boundary register, so the granted beat leaves its partition at the first reset
  // edge, or in the cycle after it, while the beat with its write and commit is on the partition's
  // bus. The specification (section 3.4) calls a reset of any length safe, so every row that then
  // passes the other chain alone must retire with its own data and error flag, and nothing from
  // before the pulse may commit a slot.
  //
  // beat_grant lies inside the top, so each pulse is timed from a reference row of the same plane,
  // whose frame starts at the same phase of the core clock, an even number of cycles earlier. The
  // host takes such a lone beat at the seventh core edge after the edge that ends its grant cycle.
  // The specification fixes four of these edges (grant to SRAM write), and the other three were
  // measured on the RTL. tb/probe_short_resets.sv checks every pulse against beat_grant.
  localparam int GRANT_TO_HOST_EDGES = 7;

  int short_target = -1;
  int short_reset_edges;
  bit short_after_grant;

  // Fraction of a core cycle from the last core edge before a time to that time
  function automatic real core_phase(realtime at_ns);
    real cycles;
    cycles = (at_ns - core_edge_ns) / core_step_ns;
    return cycles - $floor(cycles);
  endfunction

  // The plane's next frame starts at that port edge, and no frame after it
  task automatic release_one_frame(int plane, realtime edge_ns);
    #(edge_ns - 0.2 - $realtime);
    rx_freeze[plane] = 0;
    #(0.4);
    rx_freeze[plane] = 1;
    if (mac_rx_valid[plane] !== 1'b1) begin
      fail("short resets", $sformatf("no frame started on plane %0d at %0.3f ns", plane, edge_ns));
    end
  endtask

  // The ring starts at the same slot after every core reset, so the target's slot is the one at
  // its offset after the pulse. Out-of-bounds rows take the slots ahead of it, and the rows from
  // two slots before it to two after it are read on one plane, whose frames are sent one at a
  // time once the row ahead has retired. A slot that a beat from before the pulse has committed
  // then retires before its own read is answered.
  task automatic rows_past_target(int plane, logic [7:0] other, int target_offset);
    localparam int unsigned OUT_OF_BOUNDS = 32'hFF00_0000;
    localparam int          AROUND        = 2;
    int unsigned indices[$];
    logic [63:0] addresses[$];
    command_c    command;
    int          reader;
    int          first;
    realtime     jitter_before;
    realtime     edge_ns;

    reader = (plane < PLANES / 2) ? PLANES / 2 : PLANES / 2 - 1;
    first  = (target_offset > AROUND) ? target_offset - AROUND : 0;
    for (int r = slots_retired; r < first; r++) begin
      indices.push_back(OUT_OF_BOUNDS);
    end
    for (int r = first; r <= target_offset + AROUND; r++) begin
      indices.push_back(fresh_index(KEY_MAIN));
      addresses.push_back({12'h000, main_regime().base} + 64'(indices[$]) * 128);
    end

    enable_engine(8'(1 << reader));
    rx_freeze[reader] = 1;
    jitter_before     = jitter_ns;
    jitter_ns         = 0.0;
    command           = make_command(KEY_MAIN, 128, indices.size(), indices);
    u_cmd.send(command);
    for (int i = 0; i < 400 && responses_pending < addresses.size(); i++) begin
      #(10.0);
    end
    if (responses_pending != addresses.size()) begin
      fail("short resets", $sformatf("%0d responses wait on plane %0d, expected %0d", responses_pending, reader,
                                     addresses.size()));
    end

    foreach (addresses[k]) begin
      #(60.0);
      if (retired_ns.exists(addresses[k])) begin
        fail("short resets", $sformatf("row in slot %0d after the pulse on plane %0d retired before its read on plane %0d was answered, expected it to wait for its own response",
                                       first + k, plane, reader));
      end
      edge_ns = port_edge_ns[reader] + 4.0 * port_half_ns;
      release_one_frame(reader, edge_ns);
      for (int i = 0; i < 1000 && !retired_ns.exists(addresses[k]); i++) begin
        @(posedge core_clk);
      end
      if (!retired_ns.exists(addresses[k])) begin
        fail("short resets", $sformatf("row in slot %0d after the pulse on plane %0d not retired within 1000 cycles of its response",
                                       first + k, plane));
      end
    end
    rx_freeze[reader] = 0;
    jitter_ns         = jitter_before;
    wait_drained(20000.0);
    enable_engine(other);
    $display("short reset: plane %0d, slots %0d to %0d after it read one at a time on plane %0d", plane, first,
             target_offset + AROUND, reader);
  endtask

  task automatic short_reset_trial(int plane, realtime offset_ns, realtime width_ns, bit with_race = 0,
                                  bit after_grant = 0, realtime status_offset_ns = 0.0);
    localparam int unsigned OUT_OF_BOUNDS = 32'hFF00_0000;
    logic [7:0]  chain;
    logic [7:0]  other;
    command_c    command;
    logic [63:0] reference;
    realtime     period;
    realtime     port_period;
    realtime     first_edge;
    realtime     second_edge;
    realtime     grant_end;
    realtime     pulse_at;
    realtime     jitter_before;
    real         apart;
    int          cycles;
    int          errors_before;
    int          target_offset;

    chain       = (plane < PLANES / 2) ? 8'h0F : 8'hF0;
    other       = ~chain;
    period      = core_step_ns;
    port_period = 2.0 * port_half_ns;

    // The DMA and the network answer quickly in the steps without an aim. The pulse and the
    // timeout races are aimed with constants measured at the usual latencies, and a pulse aimed at
    // the short ones missed its grant cycle in two of four seeds.
    dma_latency_cycles = 20;
    round_trip_ns      = 60.0;

    // Traffic on every plane from a random state of tags and slots
    configure();
    start_feeder(KEY_MAIN, '{128, 256, 512}, 4, 12);
    #(300.0);
    feeder_on = 0;
    wait_drained(20000.0);

    // Reference and target rows on the plane alone, in slots of one bank: the row between them
    // is out of bounds, so it takes a slot and issues no read. Both frames wait on the plane.
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
    enable_engine(8'(1 << plane));
    rx_freeze[plane] = 1;
    jitter_before    = jitter_ns;
    jitter_ns        = 0.0;
    command          = make_command(KEY_MAIN, 128, 3, '{fresh_index(KEY_MAIN), OUT_OF_BOUNDS,
                                                        fresh_index(KEY_MAIN)});
    reference        = {12'h000, main_regime().base} + 64'(host_words[command.index_addr]) * 128;
    u_cmd.send(command);
    for (int i = 0; i < 200 && responses_pending < 2; i++) begin
      #(10.0);
    end
    if (responses_pending != 2) begin
      fail("short resets", $sformatf("%0d responses wait on plane %0d, expected 2", responses_pending, plane));
    end
    #(round_trip_ns + 20.0);

    // Reference frame from a port edge in the middle of a core cycle
    first_edge = port_edge_ns[plane] + 2.0 * port_period;
    while (core_phase(first_edge) < 0.3 || core_phase(first_edge) > 0.7) begin
      first_edge = first_edge + port_period;
    end
    release_one_frame(plane, first_edge);

    // Target frame at the same phase, after the reference beat has left the plane
    second_edge = first_edge + port_period * $ceil(30.0 / port_period);
    forever begin
      apart  = (second_edge - first_edge) / period;
      cycles = $rtoi(apart + 0.5);
      if (cycles % 2 == 0 && apart - cycles < 0.05 && cycles - apart < 0.05) begin
        break;
      end
      second_edge = second_edge + port_period;
    end
    while (!retired_ns.exists(reference) && $realtime < second_edge - 1.0) begin
      @(posedge core_clk);
    end
    if (!retired_ns.exists(reference)) begin
      fail("short resets", $sformatf("reference row of plane %0d not retired within %0.1f ns", plane,
                                     $realtime - first_edge));
      return;
    end
    release_one_frame(plane, second_edge);

    // Pulse inside the target's grant cycle, which ends at grant_end, or inside the next cycle
    grant_end         = retired_ns[reference] - GRANT_TO_HOST_EDGES * period + cycles * period;
    pulse_at          = grant_end - period + offset_ns + (after_grant ? period : 0.0);
    short_target      = plane;
    short_after_grant = after_grant;
    short_reset_edges = (offset_ns + width_ns < period) ? 2 : 3;
    target_offset     = slots_retired % 512;
    if (pulse_at <= $realtime) begin
      fail("short resets", $sformatf("grant cycle of plane %0d ended at %0.3f ns, before the pulse could start",
                                     plane, grant_end));
      return;
    end
    if (status_offset_ns > 0.0) begin
      fork
        status_before_pulse(pulse_at, status_offset_ns);
      join_none
    end
    #(pulse_at - $realtime);
    core_reset_assert();
    #(width_ns);
    core_reset_release();
    $display("short reset: plane %0d, %0.3f ns pulse from %0.3f ns into the %s ending at %0.3f ns, %0d reset edges",
             plane, width_ns, offset_ns, after_grant ? "cycle after the grant cycle" : "grant cycle",
             grant_end + (after_grant ? period : 0.0), short_reset_edges);
    u_cmd.flush();
    rx_freeze[plane]   = 0;
    jitter_ns          = jitter_before;
    dma_latency_cycles = 20;
    round_trip_ns      = 60.0;

    // The register block sees the core reset through an hclk synchronizer, so an access just after
    // the pulse may still end with ERROR
    #(100.0);

    // After the quiet period, rows whose beats pass the other chain alone. The second row's frame
    // ends early with mac_rx_error, so it must retire with the error flag.
    errors_before = errors;
    configure(other);
    if (with_race) begin
      dma_latency_cycles = 400;
      round_trip_ns      = 300.0;
      timeout_race(other);
      dma_latency_cycles = 20;
      round_trip_ns      = 60.0;
    end else begin
      wait_planes_up(other, 20000.0);
    end
    if (after_grant) begin
      rows_past_target(plane, other, target_offset);
    end
    command = make_command(KEY_MAIN, 256, 4);
    plan_fault(command, 1, FAULT_RX_ERROR, 0);
    u_cmd.send(command);
    wait_drained(20000.0);
    check_counters();
    $display("short reset: plane %0d, rows through planes %02h after it: %0d errors", plane, other,
             errors - errors_before);

    // Rows through the pulse's own chain, which take the place of anything that stayed behind
    enable_engine(chain);
    u_cmd.send(make_command(KEY_MAIN, 128, 2));
    wait_drained(20000.0);
    short_target       = -1;
    dma_latency_cycles = 400;
    round_trip_ns      = 300.0;
  endtask

  // ------------------------------------------------------------------
  // STATUS reads across a short core reset
  // ------------------------------------------------------------------
  // The request of a core-side read rises at the second hclk edge after its address phase, and the
  // core side takes the register at the third core edge after that, so a pulse that starts less
  // than 6.7 ns after the address phase comes before the read has its value. Such a read must end
  // with ERROR, or with the state after reset (interface, sections 4 and 10): no plane up, sync and
  // idle set. A later pulse may meet a read that already holds the planes as they were. The sweep
  // ends at 6.25 ns, because a pulse kept clear of a core edge can move up to 0.33 ns later.
  localparam realtime     STATUS_WINDOW_NS   = 6.25;
  localparam realtime     STATUS_STEP_NS     = 0.25;
  localparam realtime     STATUS_PULSE_NS    = 0.25;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0006;

  // A pulse that would cover a core edge moves to just after it, so that the core domain sees
  // exactly two reset edges
  function automatic realtime clear_of_core_edge(realtime at_ns, realtime width_ns);
    realtime next_edge;
    next_edge = core_edge_ns + 2.0 * core_half_ns;
    while (next_edge < at_ns - 0.04) begin
      next_edge = next_edge + 2.0 * core_half_ns;
    end
    if (at_ns + width_ns > next_edge - 0.04) begin
      return next_edge + 0.04;
    end
    return at_ns;
  endfunction

  function automatic void check_status_after_pulse(realtime offset_ns, int response, logic [31:0] data);
    if (response == 0 && data !== STATUS_AFTER_RESET) begin
      fail("status", $sformatf("STATUS read with a core reset pulse %0.2f ns after its address phase ended OKAY with %08h, expected ERROR or %08h with no plane up",
                               offset_ns, data, STATUS_AFTER_RESET));
    end
    $display("status: pulse %0.2f ns after the address phase, %s %08h", offset_ns,
             response == 0 ? "OKAY" : "ERROR", data);
  endfunction

  task automatic status_across_pulse(realtime offset_ns);
    logic [31:0] data;
    int          response;
    realtime     address_ns;
    realtime     pulse_at;

    sequence_lock();
    fork
      u_ahb.access(0, REG_STATUS, '0, 3'd2, data, response);
      begin
        @(posedge hclk iff (cfg_hsel === 1'b1 && cfg_htrans === 2'b10));
        address_ns = $realtime;
        pulse_at   = clear_of_core_edge(address_ns + offset_ns, STATUS_PULSE_NS);
        #(pulse_at - $realtime);
        core_reset_assert();
        #(STATUS_PULSE_NS);
        core_reset_release();
      end
    join
    sequence_unlock();
    u_cmd.flush();
    check_status_after_pulse(pulse_at - address_ns, response, data);
  endtask

  // A STATUS read whose address phase is sampled offset_ns before a pulse that the caller places.
  // The read is started one hclk edge ahead, with the low phase before its address phase
  // stretched so that the sampling edge falls at that time.
  task automatic status_before_pulse(realtime pulse_at, realtime offset_ns);
    logic [31:0] data;
    int          response;
    realtime     address_ns;

    sequence_lock();
    while (pulse_at - offset_ns - $realtime >= 5.0) begin
      @(posedge hclk);
    end
    if (pulse_at - offset_ns - $realtime < 2.5) begin
      fail("status", $sformatf("STATUS read for the pulse at %0.3f ns started too late", pulse_at));
      sequence_unlock();
      return;
    end
    hclk_stretch_ns = pulse_at - offset_ns - $realtime - 2.5;
    fork
      u_ahb.access(0, REG_STATUS, '0, 3'd2, data, response);
      begin
        @(posedge hclk iff (cfg_hsel === 1'b1 && cfg_htrans === 2'b10));
        address_ns = $realtime;
      end
    join
    sequence_unlock();
    check_status_after_pulse(pulse_at - address_ns, response, data);
  endtask

  // Every plane comes up between the pulses
  task automatic phase_status_resets();
    for (realtime offset = 0.0; offset <= STATUS_WINDOW_NS + 0.01; offset += STATUS_STEP_NS) begin
      wait_planes_up(8'hFF, 20000.0);
      status_across_pulse(offset);
    end
    wait_planes_up(8'hFF, 20000.0);
  endtask

  // ------------------------------------------------------------------
  // Headers that meet their own timeout
  // ------------------------------------------------------------------
  // Run in a quiet period after a core reset, so that the rows wait for the planes and are all
  // allocated in the first lifetime unit, with L at one unit. On each plane three headers reach the
  // lookup in the cycle in which the sweep decides their tag's timeout, or one or two cycles before
  // it. The match must win (interface, section 7.3), so each row retires good, or else fails with a
  // timeout while its frame is dropped and counted, which check_counters holds to.
  task automatic timeout_race(logic [7:0] mask);
    command_c command;
    int       planes;

    planes = $countones(mask);
    set_lifetime(1);
    for (int p = 0; p < PLANES; p++) begin
      race_first_edge[p] = -1;
      race_aimed[p]      = 0;
    end
    command = make_command(KEY_MAIN, 128, planes * TAGS + 16);
    for (int r = 0; r < command.rows; r++) begin
      plan_fault(command, r, FAULT_RACE);
    end
    u_cmd.send(command);
    wait_planes_up(mask, 20000.0);
    wait_drained(20000.0);
    for (int p = 0; p < PLANES; p++) begin
      if (mask[p] && race_aimed[p] != RACE_HEADERS) begin
        fail("race", $sformatf("%0d of %0d headers aimed at a timeout on plane %0d", race_aimed[p], RACE_HEADERS, p));
      end
    end
    set_lifetime(LIFETIME_RESET);
  endtask

  // The first trial's quiet period also holds the timeout races on planes 4 to 7. The pulses on
  // planes 1 and 7 fall in the cycle after the grant cycle, one for each chain. Each pulse of two
  // edges also meets a STATUS read, 3.5 to 4.75 ns after its address phase, where a read once
  // returned the planes as they were before the pulse. The run status_resets sweeps the whole
  // window, which costs a quiet period for each pulse.
  task automatic phase_short_resets();
    short_reset_trial(0, 0.10, 0.20, 1, 0, 3.50);
    short_reset_trial(6, 0.30, 0.30, 0, 0, 4.00);
    short_reset_trial(1, 0.55, 0.15, 0, 1, 4.50);
    short_reset_trial(7, 0.20, 0.50, 0, 1, 4.75);

    // A pulse of one core period covers one edge, so every synchronized reset is low for three
    short_reset_trial(1, 0.40, core_step_ns);
  endtask

  // ==================================================================
  // Phase processes: each phase runs in a process of its own when asked
  // ==================================================================
  int phase_go;

  localparam int PHASE_PAYLOAD512 = 1;
  localparam int PHASE_PAYLOAD128 = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_SIZES = 4;
  localparam int PHASE_KEYS = 5;
  localparam int PHASE_FAULTS = 6;
  localparam int PHASE_BACKPRESSURE = 7;
  localparam int PHASE_PORT_RESETS = 8;
  localparam int PHASE_RESETS_TOGETHER = 9;
  localparam int PHASE_PAUSED_MAC = 10;
  localparam int PHASE_CORE_RESET_ACCESSES = 11;
  localparam int PHASE_CORE_RESETS = 12;
  localparam int PHASE_REGISTERS = 13;
  localparam int PHASE_SINGLE_BANK = 14;
  localparam int PHASE_COMMANDS = 15;
  localparam int PHASE_KEY_WAYS = 16;
  localparam int PHASE_TAG_TIMEOUTS = 17;
  localparam int PHASE_OVERFLOW_DROPS = 18;
  localparam int PHASE_ROWS192 = 19;
  localparam int PHASE_SHORT_RESETS = 20;
  localparam int PHASE_STATUS_RESETS = 21;

  int unsigned key_way_sets[$];

  task automatic run_phase(int phase);
    $display("phase %0d at %0.1f ns", phase, $realtime);
    phase_go = phase;
    wait (phase_go == 0);
  endtask

  initial begin
    forever begin
      wait (phase_go == PHASE_PAYLOAD512);
      phase_payload(512, 64, 400.0, 3000.0, "payload_gbps", GOAL_PAYLOAD_GBPS);
      phase_go = 0;
    end
  end

  // In the ramp of the 128-byte rows, every tag of every plane first meets a header whose byte count
  // is one step off, which must be dropped. The decoys hold back the first rows of each plane, so the
  // ramp is 1.8 us long, to let those rows leave before the window opens.
  initial begin
    forever begin
      wait (phase_go == PHASE_PAYLOAD128);
      for (int p = 0; p < PLANES; p++) begin
        byte_decoys[p] = TAGS;
      end
      phase_payload(128, 256, 1800.0, 2000.0, "payload128_gbps", GOAL_PAYLOAD128_GBPS);
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_DRAIN);
      phase_drain();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_SIZES);
      phase_sizes();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_KEYS);
      phase_keys();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_FAULTS);
      phase_faults();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_BACKPRESSURE);
      phase_backpressure();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_PORT_RESETS);
      phase_port_resets();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_RESETS_TOGETHER);
      phase_resets_together();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_PAUSED_MAC);
      phase_paused_mac();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_CORE_RESET_ACCESSES);
      core_reset_accesses();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_CORE_RESETS);
      phase_core_resets();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_REGISTERS);
      check_registers();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_SINGLE_BANK);
      phase_single_bank();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_COMMANDS);
      phase_commands();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_KEY_WAYS);
      phase_key_ways(key_way_sets);
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_TAG_TIMEOUTS);
      phase_tag_timeouts();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_ROWS192);
      phase_rows192();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_OVERFLOW_DROPS);
      phase_overflow_drops();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_SHORT_RESETS);
      phase_short_resets();
      phase_go = 0;
    end
  end

  initial begin
    forever begin
      wait (phase_go == PHASE_STATUS_RESETS);
      phase_status_resets();
      phase_go = 0;
    end
  end

  // ==================================================================
  // Runs
  // ==================================================================

  // Sets of the key cache for each quiet window: the workload's power-up, the first quiet period of
  // the resets run and the power-up of the short_resets run. The sets that later phases of the
  // resets run use go to the workload.
  function automatic void choose_key_ways(int window);
    int unsigned used[$] = '{8'h00, 8'h01, 8'h11, 8'h22, 8'h33, 8'h40, 8'h5A, 8'h66, 8'h77, 8'h80, 8'h88,
                             8'h90, 8'h99, 8'hA0, 8'hC0, 8'hC8, 8'hC9, 8'hDD, 8'hF4};
    int unsigned others[$];
    for (int set = 0; set < 256; set++) begin
      if (!(set inside {used})) begin
        others.push_back(set);
      end
    end
    case (window)
      0:       key_way_sets = {used, others[0:76]};
      1:       key_way_sets = others[77:156];
      default: key_way_sets = others[157:236];
    endcase
  endfunction

  // workload: the three figures, behind a power-up that holds every reset for its minimum length.
  // A third of the key cache's sets run through both ways while the planes wait out their quiet
  // period.
  task automatic run_workload();
    power_up(4);
    configure();
    choose_key_ways(0);
    run_phase(PHASE_KEY_WAYS);
    fill_key(KEY_MAIN, main_regime());
    start_feeder(KEY_MAIN, '{128}, 256, 256);
    wait_planes_up(8'hFF, 20000.0);
    run_phase(PHASE_ROWS192);
    run_phase(PHASE_PAYLOAD128);
    run_phase(PHASE_PAYLOAD512);
    run_phase(PHASE_DRAIN);
    run_phase(PHASE_SINGLE_BANK);
    check_counters();
  endtask

  // resets: every domain's reset at the minimum length behind one power-up at that length, with
  // the datapath cases in the traffic between them. The cases without traffic, among them a third
  // of the key cache's sets, use the planes' quiet periods after the core resets, which are L plus
  // one unit at its reset value (11.4 us). The timeouts of every tag follow the first of them at
  // once, while the unit count still stands at 13.
  task automatic run_resets();
    firmware_on = 0;
    firmware_keys[KEY_MAIN] = main_regime();
    u_cmd.send(make_command(KEY_MAIN, 256, 20));
    power_up(4);
    run_phase(PHASE_REGISTERS);
    repeat (50) @(posedge core_clk);
    enable_engine();
    run_phase(PHASE_CORE_RESET_ACCESSES);
    firmware_on = 1;
    choose_key_ways(1);
    fork
      run_phase(PHASE_KEY_WAYS);
      wait_planes_up(8'hFF, 20000.0);
    join
    run_phase(PHASE_TAG_TIMEOUTS);

    // Datapath
    run_phase(PHASE_SIZES);
    run_phase(PHASE_COMMANDS);
    run_phase(PHASE_KEYS);
    run_phase(PHASE_FAULTS);
    check_register_reads();
    run_phase(PHASE_BACKPRESSURE);

    // Port and hclk resets, then the core resets with the hclk cases in their quiet period, and a
    // last core reset that meets full response FIFOs. LIFETIME falls to one unit with reads of
    // plane 5 outstanding, plane 0 has its quiet periods after port resets checked alone, planes
    // 0 and 6 end reads across units together, and every plane is held in reset while LIFETIME is
    // raised and lowered again. Every plane is then reset with LIFETIME at its reset value, planes
    // 0 to 6 with a read allocated in the unit of the stop and plane 7 with none.
    count_checks     = 0;
    lifetime_lowered_port_reset(5);
    quiet_after_port_reset(0);
    ended_reads_across_units(8'h41);
    lifetime_raised_while_stopped(8'hFF);
    quiet_at_reset_lifetime(8'h7F, 8'h80);
    tx_ready_percent = 90;
    jitter_ns        = 60.0;
    run_phase(PHASE_PORT_RESETS);
    run_phase(PHASE_RESETS_TOGETHER);
    run_phase(PHASE_PAUSED_MAC);
    tx_ready_percent = 100;
    run_phase(PHASE_CORE_RESETS);
    check_counters();
    run_phase(PHASE_OVERFLOW_DROPS);
  endtask

  // short_resets: core reset pulses shorter than a core cycle, each in the cycle of a grant to plane
  // 0, 1, 6 or 7 or in the cycle after it, and one of a core period. Each is followed by the quiet
  // period of L plus one unit.
  // The last third of the key cache's sets runs in the quiet period of the power-up. The run ends
  // with reads of a long lifetime ended by port resets, which keep every plane down past its end.
  task automatic run_short_resets();
    start_with_main_key(4);
    choose_key_ways(2);
    fork
      run_phase(PHASE_KEY_WAYS);
      wait_planes_up(8'hFF, 20000.0);
    join
    run_phase(PHASE_SHORT_RESETS);
    check_counters();
    ended_reads_long_lifetime(8'hFF);
  endtask

  // Single phases, for work on one area
  task automatic run_single(string name);
    int phase;
    case (name)
      "rows128":      phase = PHASE_PAYLOAD128;
      "drain":        phase = PHASE_DRAIN;
      "sizes":        phase = PHASE_SIZES;
      "keys":         phase = PHASE_KEYS;
      "faults":       phase = PHASE_FAULTS;
      "backpressure": phase = PHASE_BACKPRESSURE;
      "single_bank":  phase = PHASE_SINGLE_BANK;
      "commands":     phase = PHASE_COMMANDS;
      "key_ways": begin
        phase = PHASE_KEY_WAYS;
        for (int set = 0; set < 256; set++) begin
          key_way_sets.push_back(set);
        end
      end
      "timeouts":     phase = PHASE_TAG_TIMEOUTS;
      "rows192":      phase = PHASE_ROWS192;
      "overflow":     phase = PHASE_OVERFLOW_DROPS;
      "status_resets": phase = PHASE_STATUS_RESETS;
      default: begin
        fail("tb", $sformatf("unknown run %s", name));
        return;
      end
    endcase
    start_with_main_key();
    wait_planes_up(8'hFF, 20000.0);
    run_phase(phase);
    feeder_on = 0;
    wait_drained(20000.0);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run selection, watchdog and verdict
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, core_clk %0.6f ns", test_name, core_period_ns);
    case (test_name)
      "workload":     run_workload();
      "resets":       run_resets();
      "short_resets": run_short_resets();
      default:        run_single(test_name);
    endcase
    finish_bench();
  end

  function automatic void finish_bench();
    $display("run %s: %0d beats, %0d rows (%0d with error), %0d errors at %0.1f ns",
             test_name, beats_retired, rows_retired, rows_failed, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endfunction

  // The runs with resets wait out several quiet periods of 11.4 us
  initial begin
    realtime limit_ns;
    #(1.0);
    case (test_name)
      "short_resets": limit_ns = 110000.0;
      "resets":       limit_ns = 140000.0;
      "status_resets": limit_ns = 400000.0;
      default:        limit_ns = 80000.0;
    endcase
    #(limit_ns - 1.0);
    fail("watchdog", $sformatf("run not finished after %0.0f us", limit_ns / 1000.0));
    finish_bench();
  end

  always @(posedge core_clk) begin
    if (errors > 200) begin
      $display("stopped after 200 errors");
      finish_bench();
    end
  end

endmodule
