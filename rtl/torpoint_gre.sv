// ============================================================================
// torpoint_gre.sv   Remote gather read engine, top level
// ============================================================================

module torpoint_gre
  import gre_pkg::*;
(
  // Clocks and resets
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            port_clk_0,
  input  logic            port_clk_1,
  input  logic            port_clk_2,
  input  logic            port_clk_3,
  input  logic            port_clk_4,
  input  logic            port_clk_5,
  input  logic            port_clk_6,
  input  logic            port_clk_7,
  input  logic            port_rst_n_0,
  input  logic            port_rst_n_1,
  input  logic            port_rst_n_2,
  input  logic            port_rst_n_3,
  input  logic            port_rst_n_4,
  input  logic            port_rst_n_5,
  input  logic            port_rst_n_6,
  input  logic            port_rst_n_7,

  // Command stream
  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [63:0]     cmd_index_addr,
  input  logic [23:0]     cmd_rows,
  input  logic [31:0]     cmd_key,
  input  logic [9:0]      cmd_row_bytes,
  input  logic [7:0]      cmd_tag,

  // AHB-Lite configuration
  input  logic            cfg_hsel,
  input  logic [11:0]     cfg_haddr,
  input  logic [1:0]      cfg_htrans,
  input  logic            cfg_hwrite,
  input  logic [2:0]      cfg_hsize,
  input  logic [31:0]     cfg_hwdata,
  input  logic            cfg_hready,
  output logic            cfg_hreadyout,
  output logic [31:0]     cfg_hrdata,
  output logic            cfg_hresp,
  output logic            cfg_irq,

  // DMA
  output logic            dma_req_valid,
  input  logic            dma_req_ready,
  output logic [63:0]     dma_req_addr,
  input  logic            dma_rsp_valid,
  output logic            dma_rsp_ready,
  input  logic [255:0]    dma_rsp_data,

  // Host stream
  output logic            host_valid,
  input  logic            host_ready,
  output logic [1023:0]   host_data,
  output logic            host_last,
  output logic [9:0]      host_bytes,
  output logic            host_end,
  output logic            host_error,
  output logic [7:0]      host_tag,

  // Plane 0
  output logic            mac0_tx_valid,
  input  logic            mac0_tx_ready,
  output logic [127:0]    mac0_tx_data,
  output logic            mac0_tx_last,
  input  logic            mac0_rx_valid,
  input  logic [127:0]    mac0_rx_data,
  input  logic            mac0_rx_last,
  input  logic            mac0_rx_error,

  // Plane 1
  output logic            mac1_tx_valid,
  input  logic            mac1_tx_ready,
  output logic [127:0]    mac1_tx_data,
  output logic            mac1_tx_last,
  input  logic            mac1_rx_valid,
  input  logic [127:0]    mac1_rx_data,
  input  logic            mac1_rx_last,
  input  logic            mac1_rx_error,

  // Plane 2
  output logic            mac2_tx_valid,
  input  logic            mac2_tx_ready,
  output logic [127:0]    mac2_tx_data,
  output logic            mac2_tx_last,
  input  logic            mac2_rx_valid,
  input  logic [127:0]    mac2_rx_data,
  input  logic            mac2_rx_last,
  input  logic            mac2_rx_error,

  // Plane 3
  output logic            mac3_tx_valid,
  input  logic            mac3_tx_ready,
  output logic [127:0]    mac3_tx_data,
  output logic            mac3_tx_last,
  input  logic            mac3_rx_valid,
  input  logic [127:0]    mac3_rx_data,
  input  logic            mac3_rx_last,
  input  logic            mac3_rx_error,

  // Plane 4
  output logic            mac4_tx_valid,
  input  logic            mac4_tx_ready,
  output logic [127:0]    mac4_tx_data,
  output logic            mac4_tx_last,
  input  logic            mac4_rx_valid,
  input  logic [127:0]    mac4_rx_data,
  input  logic            mac4_rx_last,
  input  logic            mac4_rx_error,

  // Plane 5
  output logic            mac5_tx_valid,
  input  logic            mac5_tx_ready,
  output logic [127:0]    mac5_tx_data,
  output logic            mac5_tx_last,
  input  logic            mac5_rx_valid,
  input  logic [127:0]    mac5_rx_data,
  input  logic            mac5_rx_last,
  input  logic            mac5_rx_error,

  // Plane 6
  output logic            mac6_tx_valid,
  input  logic            mac6_tx_ready,
  output logic [127:0]    mac6_tx_data,
  output logic            mac6_tx_last,
  input  logic            mac6_rx_valid,
  input  logic [127:0]    mac6_rx_data,
  input  logic            mac6_rx_last,
  input  logic            mac6_rx_error,

  // Plane 7
  output logic            mac7_tx_valid,
  input  logic            mac7_tx_ready,
  output logic [127:0]    mac7_tx_data,
  output logic            mac7_tx_last,
  input  logic            mac7_rx_valid,
  input  logic [127:0]    mac7_rx_data,
  input  logic            mac7_rx_last,
  input  logic            mac7_rx_error,

  // Scan
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic [56:0]     scan_in,
  output logic [56:0]     scan_out
);

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------
  // The core reset is synchronized in each region of the die, so that no
  // synchronized reset has to cross the die within one cycle. Regions may
  // leave reset a cycle apart, which is harmless because no transfer starts
  // before CONTROL.enable is written.
  logic front_rst_n;
  logic dispatch_rst_n;
  logic merge_rst_n;
  logic reorder_rst_n;
  logic hclk_rst_sync_n;

  gre_reset_sync u_front_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (front_rst_n)
  );

  gre_reset_sync u_dispatch_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (dispatch_rst_n)
  );

  gre_reset_sync u_merge_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (merge_rst_n)
  );

  gre_reset_sync u_reorder_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reorder_rst_n)
  );

  // The handshake outputs of the command, DMA and host ports fall as soon as
  // the core reset is asserted, ahead of the first clock edge. Each group of
  // pins has a synchronizer of its own beside it, so that the gate in front
  // of the pin is not driven from a region's far synchronizer.
  logic west_pins_rst_n;
  logic host_pins_rst_n;

  gre_reset_sync u_west_pins_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (west_pins_rst_n)
  );

  gre_reset_sync u_host_pins_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (host_pins_rst_n)
  );

  gre_reset_sync u_hclk_reset (
    .clk       (hclk),
    .raw_rst_n (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (hclk_rst_sync_n)
  );

  // ------------------------------------------------------------------
  // Port handshakes held low in reset
  // ------------------------------------------------------------------
  logic cmd_ready_unit;
  logic dma_req_valid_unit;
  logic dma_rsp_ready_unit;
  logic host_valid_unit;

  assign cmd_ready     = west_pins_rst_n & cmd_ready_unit;
  assign dma_req_valid = west_pins_rst_n & dma_req_valid_unit;
  assign dma_rsp_ready = west_pins_rst_n & dma_rsp_ready_unit;
  assign host_valid    = host_pins_rst_n & host_valid_unit;

  // ------------------------------------------------------------------
  // Internal buses
  // ------------------------------------------------------------------
  logic                       control_enable;
  logic [PLANES-1:0]          plane_mask;
  logic [LIFETIME_BITS-1:0]   lifetime;
  logic                       fill_valid;
  logic [1:0]                 fill_op;
  logic [KEY_BITS-1:0]        fill_key;
  logic [KEY_BASE_BITS-1:0]   fill_base;
  logic [KEY_LENGTH_BITS-1:0] fill_length;
  logic                       reject_valid;
  logic                       miss_pending;
  logic [KEY_BITS-1:0]        miss_key;
  logic                       sync_done;
  logic                       engine_idle;
  logic [3:0]                 timeout_events;
  logic                       error_events;
  logic [3:0]                 drop_events;

  logic                       fetch_valid;
  logic                       fetch_ready;
  logic [ADDR_BITS-1:0]       fetch_index_addr;
  logic [ROWS_BITS-1:0]       fetch_rows;
  logic                       exec_valid;
  logic                       exec_ready;
  logic [KEY_BITS-1:0]        exec_key;
  logic [BYTES_BITS-1:0]      exec_row_bytes;
  logic [CMD_TAG_BITS-1:0]    exec_tag;
  logic                       cmd_idle;

  logic                       index_valid;
  logic                       index_ready;
  logic [INDEX_BITS-1:0]      index_value;
  logic                       index_last;

  logic                       lookup_valid;
  logic                       lookup_ready;
  logic [KEY_BITS-1:0]        lookup_key;
  logic                       lookup_done;
  logic                       lookup_hit;
  logic [KEY_BASE_BITS-1:0]   lookup_base;
  logic [KEY_LENGTH_BITS-1:0] lookup_length;
  logic                       update_done;

  logic                       translate_idle;
  logic                       dispatch_idle;
  logic                       reorder_idle;

  logic                       fail_commit;
  logic [SLOT_BITS-1:0]       fail_slot;
  logic [SLOT_COUNT_BITS-1:0] fail_count;
  logic                       retire;
  logic [CMD_TAG_BITS-1:0]    retire_tag;
  logic [BYTES_BITS-1:0]      retire_bytes;
  logic                       retire_last;
  logic                       retire_end;
  logic                       store_odd;

  logic [BEAT_BITS-1:0]       merge_data;
  logic [SLOT_BITS-1:0]       merge_slot;
  logic                       merge_write;
  logic                       merge_commit;
  logic [SLOT_COUNT_BITS-1:0] merge_count;
  logic                       merge_error;

  // Translator to the dispatcher's intake
  logic                                   row_valid;
  logic [ROW_INTAKE_DEPTH-1:0]            row_intake;
  logic                                   row_release;
  logic [ADDR_BITS-1:0]                   row_addr;
  logic [KEY_BITS-1:0]                    row_key;
  logic [BYTES_BITS-1:0]                  row_bytes;
  logic [SLOT_COUNT_BITS-1:0]             row_slot_count;
  logic                                   row_error;
  logic                                   row_first;
  logic                                   row_last;
  logic [CMD_TAG_BITS-1:0]                row_tag;
  logic                                   key_update;

  // Dispatcher to the plane links; request fields per half of the row
  logic [PLANES-1:0]                      send_valid;
  logic [PLANES-1:0]                      send_room;
  logic [1:0][ADDR_BITS-1:0]              send_addr;
  logic [1:0][KEY_BITS-1:0]               send_key;
  logic [1:0][BYTES_BITS-1:0]             send_bytes;
  logic [1:0][SLOT_BITS-1:0]              send_slot;
  logic [LIFETIME_BITS-1:0]               send_lifetime;
  logic [PLANES-1:0]                      plane_up;
  logic [PLANES-1:0]                      plane_timeout;
  logic [PLANES-1:0]                      plane_drop;
  logic [PLANES-1:0]                      planes_up;

  // Partition side, one entry per plane
  logic [PLANES-1:0]                      req_valid;
  logic [PLANES-1:0]                      req_ready;
  logic [PLANES-1:0][ADDR_BITS-1:0]       req_addr;
  logic [PLANES-1:0][KEY_BITS-1:0]        req_key;
  logic [PLANES-1:0][BYTES_BITS-1:0]      req_bytes;
  logic [PLANES-1:0][SLOT_BITS-1:0]       req_slot;
  logic [PLANES-1:0][LIFETIME_BITS-1:0]   req_lifetime;
  logic [PLANES-1:0]                      beat_req;
  logic [PLANES-1:0]                      beat_bank;
  logic [PLANES-1:0]                      beat_urgent;
  logic [PLANES-1:0]                      beat_grant;
  logic [PLANES-1:0][BEAT_BITS-1:0]       beat_data;
  logic [PLANES-1:0][SLOT_BITS-1:0]       beat_slot;
  logic [PLANES-1:0]                      beat_write;
  logic [PLANES-1:0]                      beat_commit;
  logic [PLANES-1:0][SLOT_COUNT_BITS-1:0] beat_count;
  logic [PLANES-1:0]                      beat_error;
  logic [PLANES-1:0]                      stat_up;
  logic [PLANES-1:0]                      stat_timeout;
  // ERROR_COUNT counts rows retired with the error flag at the reorder
  // store, so the partitions' own error pulses have no load here.
  // verilator lint_off UNUSEDSIGNAL
  logic [PLANES-1:0]                      stat_error;
  // verilator lint_on UNUSEDSIGNAL
  logic [PLANES-1:0]                      stat_drop;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  gre_cfg u_cfg (
    .hclk           (hclk),
    .hrst_n         (hclk_rst_sync_n),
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
    .cfg_irq        (cfg_irq),
    .core_in_reset  (!front_rst_n),
    .clk            (core_clk),
    .rst_n          (front_rst_n),
    .scan_en        (scan_en),
    .control_enable (control_enable),
    .plane_mask     (plane_mask),
    .lifetime       (lifetime),
    .fill_valid     (fill_valid),
    .fill_op        (fill_op),
    .fill_key       (fill_key),
    .fill_base      (fill_base),
    .fill_length    (fill_length),
    .reject_valid   (reject_valid),
    .miss_pending   (miss_pending),
    .miss_key       (miss_key),
    .sync_done      (sync_done),
    .engine_idle    (engine_idle),
    .planes_up      (planes_up),
    .timeout_events (timeout_events),
    .error_events   (error_events),
    .drop_events    (drop_events)
  );

  assign engine_idle = cmd_idle & translate_idle & dispatch_idle & reorder_idle;

  // ------------------------------------------------------------------
  // Command intake and index fetch
  // ------------------------------------------------------------------
  gre_cmd u_cmd (
    .clk              (core_clk),
    .rst_n            (front_rst_n),
    .scan_en          (scan_en),
    .control_enable   (control_enable),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_unit),
    .cmd_index_addr   (cmd_index_addr),
    .cmd_rows         (cmd_rows),
    .cmd_key          (cmd_key),
    .cmd_row_bytes    (cmd_row_bytes),
    .cmd_tag          (cmd_tag),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_index_addr (fetch_index_addr),
    .fetch_rows       (fetch_rows),
    .exec_valid       (exec_valid),
    .exec_ready       (exec_ready),
    .exec_key         (exec_key),
    .exec_row_bytes   (exec_row_bytes),
    .exec_tag         (exec_tag),
    .cmd_idle         (cmd_idle)
  );

  gre_index_fetch u_index_fetch (
    .clk              (core_clk),
    .rst_n            (front_rst_n),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_index_addr (fetch_index_addr),
    .fetch_rows       (fetch_rows),
    .dma_req_valid    (dma_req_valid_unit),
    .dma_req_ready    (dma_req_ready),
    .dma_req_addr     (dma_req_addr),
    .dma_rsp_valid    (dma_rsp_valid),
    .dma_rsp_ready    (dma_rsp_ready_unit),
    .dma_rsp_data     (dma_rsp_data),
    .index_valid      (index_valid),
    .index_ready      (index_ready),
    .index_value      (index_value),
    .index_last       (index_last)
  );

  // ------------------------------------------------------------------
  // Key cache and translation
  // ------------------------------------------------------------------
  gre_key_cache u_key_cache (
    .clk           (core_clk),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_op       (fill_op),
    .fill_key      (fill_key),
    .fill_base     (fill_base),
    .fill_length   (fill_length),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_key    (lookup_key),
    .lookup_done   (lookup_done),
    .lookup_hit    (lookup_hit),
    .lookup_base   (lookup_base),
    .lookup_length (lookup_length),
    .update_done   (update_done)
  );

  gre_translate u_translate (
    .clk            (core_clk),
    .rst_n          (front_rst_n),
    .exec_valid     (exec_valid),
    .exec_ready     (exec_ready),
    .exec_key       (exec_key),
    .exec_row_bytes (exec_row_bytes),
    .exec_tag       (exec_tag),
    .index_valid    (index_valid),
    .index_ready    (index_ready),
    .index_value    (index_value),
    .index_last     (index_last),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_key     (lookup_key),
    .lookup_done    (lookup_done),
    .lookup_hit     (lookup_hit),
    .lookup_base    (lookup_base),
    .lookup_length  (lookup_length),
    .update_done    (update_done),
    .reject_valid   (reject_valid),
    .miss_pending   (miss_pending),
    .miss_key       (miss_key),
    .row_valid      (row_valid),
    .row_intake     (row_intake),
    .row_release    (row_release),
    .row_addr       (row_addr),
    .row_key        (row_key),
    .row_bytes      (row_bytes),
    .row_slot_count (row_slot_count),
    .row_error      (row_error),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_tag        (row_tag),
    .key_update     (key_update),
    .translate_idle (translate_idle)
  );

  // ------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------
  gre_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (dispatch_rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_intake     (row_intake),
    .row_release    (row_release),
    .row_addr       (row_addr),
    .row_key        (row_key),
    .row_bytes      (row_bytes),
    .row_slot_count (row_slot_count),
    .row_error      (row_error),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_tag        (row_tag),
    .key_update     (key_update),
    .plane_mask     (plane_mask),
    .lifetime       (lifetime),
    .sync_done      (sync_done),
    .planes_up      (planes_up),
    .timeout_events (timeout_events),
    .drop_events    (drop_events),
    .dispatch_idle  (dispatch_idle),
    .send_valid     (send_valid),
    .send_room      (send_room),
    .send_addr      (send_addr),
    .send_key       (send_key),
    .send_bytes     (send_bytes),
    .send_slot      (send_slot),
    .send_lifetime  (send_lifetime),
    .plane_up       (plane_up),
    .plane_timeout  (plane_timeout),
    .plane_drop     (plane_drop),
    .fail_commit    (fail_commit),
    .fail_slot      (fail_slot),
    .fail_count     (fail_count),
    .retire         (retire),
    .retire_tag     (retire_tag),
    .retire_bytes   (retire_bytes),
    .retire_last    (retire_last),
    .retire_end     (retire_end)
  );

  // ------------------------------------------------------------------
  // Beat merge and reorder store
  // ------------------------------------------------------------------
  gre_merge u_merge (
    .clk          (core_clk),
    .rst_n        (merge_rst_n),
    .scan_en      (scan_en),
    .store_odd    (store_odd),
    .beat_req     (beat_req),
    .beat_bank    (beat_bank),
    .beat_urgent  (beat_urgent),
    .beat_grant   (beat_grant),
    .beat_data    (beat_data),
    .beat_slot    (beat_slot),
    .beat_write   (beat_write),
    .beat_commit  (beat_commit),
    .beat_count   (beat_count),
    .beat_error   (beat_error),
    .merge_data   (merge_data),
    .merge_slot   (merge_slot),
    .merge_write  (merge_write),
    .merge_commit (merge_commit),
    .merge_count  (merge_count),
    .merge_error  (merge_error)
  );

  gre_reorder u_reorder (
    .clk          (core_clk),
    .rst_n        (reorder_rst_n),
    .scan_en      (scan_en),
    .store_odd    (store_odd),
    .merge_data   (merge_data),
    .merge_slot   (merge_slot),
    .merge_write  (merge_write),
    .merge_commit (merge_commit),
    .merge_count  (merge_count),
    .merge_error  (merge_error),
    .fail_commit  (fail_commit),
    .fail_slot    (fail_slot),
    .fail_count   (fail_count),
    .retire       (retire),
    .retire_tag   (retire_tag),
    .retire_bytes (retire_bytes),
    .retire_last  (retire_last),
    .retire_end   (retire_end),
    .host_valid   (host_valid_unit),
    .host_ready   (host_ready),
    .host_data    (host_data),
    .host_last    (host_last),
    .host_bytes   (host_bytes),
    .host_end     (host_end),
    .host_error   (host_error),
    .host_tag     (host_tag),
    .error_events (error_events),
    .reorder_idle (reorder_idle)
  );

  // ------------------------------------------------------------------
  // Plane links, each placed beside its partition's south edge
  // ------------------------------------------------------------------

  gre_plane_link u_link0 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[0]),
    .send_room     (send_room[0]),
    .send_addr     (send_addr[0]),
    .send_key      (send_key[0]),
    .send_bytes    (send_bytes[0]),
    .send_slot     (send_slot[0]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[0]),
    .req_ready     (req_ready[0]),
    .req_addr      (req_addr[0]),
    .req_key       (req_key[0]),
    .req_bytes     (req_bytes[0]),
    .req_slot      (req_slot[0]),
    .req_lifetime  (req_lifetime[0]),
    .stat_up       (stat_up[0]),
    .stat_timeout  (stat_timeout[0]),
    .stat_drop     (stat_drop[0]),
    .plane_up      (plane_up[0]),
    .plane_timeout (plane_timeout[0]),
    .plane_drop    (plane_drop[0])
  );

  gre_plane_link u_link1 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[1]),
    .send_room     (send_room[1]),
    .send_addr     (send_addr[0]),
    .send_key      (send_key[0]),
    .send_bytes    (send_bytes[0]),
    .send_slot     (send_slot[0]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[1]),
    .req_ready     (req_ready[1]),
    .req_addr      (req_addr[1]),
    .req_key       (req_key[1]),
    .req_bytes     (req_bytes[1]),
    .req_slot      (req_slot[1]),
    .req_lifetime  (req_lifetime[1]),
    .stat_up       (stat_up[1]),
    .stat_timeout  (stat_timeout[1]),
    .stat_drop     (stat_drop[1]),
    .plane_up      (plane_up[1]),
    .plane_timeout (plane_timeout[1]),
    .plane_drop    (plane_drop[1])
  );

  gre_plane_link u_link2 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[2]),
    .send_room     (send_room[2]),
    .send_addr     (send_addr[0]),
    .send_key      (send_key[0]),
    .send_bytes    (send_bytes[0]),
    .send_slot     (send_slot[0]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[2]),
    .req_ready     (req_ready[2]),
    .req_addr      (req_addr[2]),
    .req_key       (req_key[2]),
    .req_bytes     (req_bytes[2]),
    .req_slot      (req_slot[2]),
    .req_lifetime  (req_lifetime[2]),
    .stat_up       (stat_up[2]),
    .stat_timeout  (stat_timeout[2]),
    .stat_drop     (stat_drop[2]),
    .plane_up      (plane_up[2]),
    .plane_timeout (plane_timeout[2]),
    .plane_drop    (plane_drop[2])
  );

  gre_plane_link u_link3 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[3]),
    .send_room     (send_room[3]),
    .send_addr     (send_addr[0]),
    .send_key      (send_key[0]),
    .send_bytes    (send_bytes[0]),
    .send_slot     (send_slot[0]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[3]),
    .req_ready     (req_ready[3]),
    .req_addr      (req_addr[3]),
    .req_key       (req_key[3]),
    .req_bytes     (req_bytes[3]),
    .req_slot      (req_slot[3]),
    .req_lifetime  (req_lifetime[3]),
    .stat_up       (stat_up[3]),
    .stat_timeout  (stat_timeout[3]),
    .stat_drop     (stat_drop[3]),
    .plane_up      (plane_up[3]),
    .plane_timeout (plane_timeout[3]),
    .plane_drop    (plane_drop[3])
  );

  gre_plane_link u_link4 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[4]),
    .send_room     (send_room[4]),
    .send_addr     (send_addr[1]),
    .send_key      (send_key[1]),
    .send_bytes    (send_bytes[1]),
    .send_slot     (send_slot[1]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[4]),
    .req_ready     (req_ready[4]),
    .req_addr      (req_addr[4]),
    .req_key       (req_key[4]),
    .req_bytes     (req_bytes[4]),
    .req_slot      (req_slot[4]),
    .req_lifetime  (req_lifetime[4]),
    .stat_up       (stat_up[4]),
    .stat_timeout  (stat_timeout[4]),
    .stat_drop     (stat_drop[4]),
    .plane_up      (plane_up[4]),
    .plane_timeout (plane_timeout[4]),
    .plane_drop    (plane_drop[4])
  );

  gre_plane_link u_link5 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[5]),
    .send_room     (send_room[5]),
    .send_addr     (send_addr[1]),
    .send_key      (send_key[1]),
    .send_bytes    (send_bytes[1]),
    .send_slot     (send_slot[1]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[5]),
    .req_ready     (req_ready[5]),
    .req_addr      (req_addr[5]),
    .req_key       (req_key[5]),
    .req_bytes     (req_bytes[5]),
    .req_slot      (req_slot[5]),
    .req_lifetime  (req_lifetime[5]),
    .stat_up       (stat_up[5]),
    .stat_timeout  (stat_timeout[5]),
    .stat_drop     (stat_drop[5]),
    .plane_up      (plane_up[5]),
    .plane_timeout (plane_timeout[5]),
    .plane_drop    (plane_drop[5])
  );

  gre_plane_link u_link6 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[6]),
    .send_room     (send_room[6]),
    .send_addr     (send_addr[1]),
    .send_key      (send_key[1]),
    .send_bytes    (send_bytes[1]),
    .send_slot     (send_slot[1]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[6]),
    .req_ready     (req_ready[6]),
    .req_addr      (req_addr[6]),
    .req_key       (req_key[6]),
    .req_bytes     (req_bytes[6]),
    .req_slot      (req_slot[6]),
    .req_lifetime  (req_lifetime[6]),
    .stat_up       (stat_up[6]),
    .stat_timeout  (stat_timeout[6]),
    .stat_drop     (stat_drop[6]),
    .plane_up      (plane_up[6]),
    .plane_timeout (plane_timeout[6]),
    .plane_drop    (plane_drop[6])
  );

  gre_plane_link u_link7 (
    .clk           (core_clk),
    .rst_n         (merge_rst_n),
    .scan_en       (scan_en),
    .send_valid    (send_valid[7]),
    .send_room     (send_room[7]),
    .send_addr     (send_addr[1]),
    .send_key      (send_key[1]),
    .send_bytes    (send_bytes[1]),
    .send_slot     (send_slot[1]),
    .lifetime      (send_lifetime),
    .req_valid     (req_valid[7]),
    .req_ready     (req_ready[7]),
    .req_addr      (req_addr[7]),
    .req_key       (req_key[7]),
    .req_bytes     (req_bytes[7]),
    .req_slot      (req_slot[7]),
    .req_lifetime  (req_lifetime[7]),
    .stat_up       (stat_up[7]),
    .stat_timeout  (stat_timeout[7]),
    .stat_drop     (stat_drop[7]),
    .plane_up      (plane_up[7]),
    .plane_timeout (plane_timeout[7]),
    .plane_drop    (plane_drop[7])
  );

  // ------------------------------------------------------------------
  // Port partitions, west (0) to east (7)
  // ------------------------------------------------------------------

  gre_port u_port0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_0),
    .port_rst_n   (port_rst_n_0),
    .mac_tx_valid (mac0_tx_valid),
    .mac_tx_ready (mac0_tx_ready),
    .mac_tx_data  (mac0_tx_data),
    .mac_tx_last  (mac0_tx_last),
    .mac_rx_valid (mac0_rx_valid),
    .mac_rx_data  (mac0_rx_data),
    .mac_rx_last  (mac0_rx_last),
    .mac_rx_error (mac0_rx_error),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[0]),
    .req_addr     (req_addr[0]),
    .req_key      (req_key[0]),
    .req_bytes    (req_bytes[0]),
    .req_slot     (req_slot[0]),
    .req_lifetime (req_lifetime[0]),
    .beat_req     (beat_req[0]),
    .beat_bank    (beat_bank[0]),
    .beat_urgent  (beat_urgent[0]),
    .beat_grant   (beat_grant[0]),
    .beat_data    (beat_data[0]),
    .beat_slot    (beat_slot[0]),
    .beat_write   (beat_write[0]),
    .beat_commit  (beat_commit[0]),
    .beat_count   (beat_count[0]),
    .beat_error   (beat_error[0]),
    .stat_up      (stat_up[0]),
    .stat_timeout (stat_timeout[0]),
    .stat_error   (stat_error[0]),
    .stat_drop    (stat_drop[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  gre_port u_port1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_1),
    .port_rst_n   (port_rst_n_1),
    .mac_tx_valid (mac1_tx_valid),
    .mac_tx_ready (mac1_tx_ready),
    .mac_tx_data  (mac1_tx_data),
    .mac_tx_last  (mac1_tx_last),
    .mac_rx_valid (mac1_rx_valid),
    .mac_rx_data  (mac1_rx_data),
    .mac_rx_last  (mac1_rx_last),
    .mac_rx_error (mac1_rx_error),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[1]),
    .req_addr     (req_addr[1]),
    .req_key      (req_key[1]),
    .req_bytes    (req_bytes[1]),
    .req_slot     (req_slot[1]),
    .req_lifetime (req_lifetime[1]),
    .beat_req     (beat_req[1]),
    .beat_bank    (beat_bank[1]),
    .beat_urgent  (beat_urgent[1]),
    .beat_grant   (beat_grant[1]),
    .beat_data    (beat_data[1]),
    .beat_slot    (beat_slot[1]),
    .beat_write   (beat_write[1]),
    .beat_commit  (beat_commit[1]),
    .beat_count   (beat_count[1]),
    .beat_error   (beat_error[1]),
    .stat_up      (stat_up[1]),
    .stat_timeout (stat_timeout[1]),
    .stat_error   (stat_error[1]),
    .stat_drop    (stat_drop[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  gre_port u_port2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_2),
    .port_rst_n   (port_rst_n_2),
    .mac_tx_valid (mac2_tx_valid),
    .mac_tx_ready (mac2_tx_ready),
    .mac_tx_data  (mac2_tx_data),
    .mac_tx_last  (mac2_tx_last),
    .mac_rx_valid (mac2_rx_valid),
    .mac_rx_data  (mac2_rx_data),
    .mac_rx_last  (mac2_rx_last),
    .mac_rx_error (mac2_rx_error),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[2]),
    .req_addr     (req_addr[2]),
    .req_key      (req_key[2]),
    .req_bytes    (req_bytes[2]),
    .req_slot     (req_slot[2]),
    .req_lifetime (req_lifetime[2]),
    .beat_req     (beat_req[2]),
    .beat_bank    (beat_bank[2]),
    .beat_urgent  (beat_urgent[2]),
    .beat_grant   (beat_grant[2]),
    .beat_data    (beat_data[2]),
    .beat_slot    (beat_slot[2]),
    .beat_write   (beat_write[2]),
    .beat_commit  (beat_commit[2]),
    .beat_count   (beat_count[2]),
    .beat_error   (beat_error[2]),
    .stat_up      (stat_up[2]),
    .stat_timeout (stat_timeout[2]),
    .stat_error   (stat_error[2]),
    .stat_drop    (stat_drop[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  gre_port u_port3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_3),
    .port_rst_n   (port_rst_n_3),
    .mac_tx_valid (mac3_tx_valid),
    .mac_tx_ready (mac3_tx_ready),
    .mac_tx_data  (mac3_tx_data),
    .mac_tx_last  (mac3_tx_last),
    .mac_rx_valid (mac3_rx_valid),
    .mac_rx_data  (mac3_rx_data),
    .mac_rx_last  (mac3_rx_last),
    .mac_rx_error (mac3_rx_error),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[3]),
    .req_addr     (req_addr[3]),
    .req_key      (req_key[3]),
    .req_bytes    (req_bytes[3]),
    .req_slot     (req_slot[3]),
    .req_lifetime (req_lifetime[3]),
    .beat_req     (beat_req[3]),
    .beat_bank    (beat_bank[3]),
    .beat_urgent  (beat_urgent[3]),
    .beat_grant   (beat_grant[3]),
    .beat_data    (beat_data[3]),
    .beat_slot    (beat_slot[3]),
    .beat_write   (beat_write[3]),
    .beat_commit  (beat_commit[3]),
    .beat_count   (beat_count[3]),
    .beat_error   (beat_error[3]),
    .stat_up      (stat_up[3]),
    .stat_timeout (stat_timeout[3]),
    .stat_error   (stat_error[3]),
    .stat_drop    (stat_drop[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  gre_port u_port4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_4),
    .port_rst_n   (port_rst_n_4),
    .mac_tx_valid (mac4_tx_valid),
    .mac_tx_ready (mac4_tx_ready),
    .mac_tx_data  (mac4_tx_data),
    .mac_tx_last  (mac4_tx_last),
    .mac_rx_valid (mac4_rx_valid),
    .mac_rx_data  (mac4_rx_data),
    .mac_rx_last  (mac4_rx_last),
    .mac_rx_error (mac4_rx_error),
    .req_valid    (req_valid[4]),
    .req_ready    (req_ready[4]),
    .req_addr     (req_addr[4]),
    .req_key      (req_key[4]),
    .req_bytes    (req_bytes[4]),
    .req_slot     (req_slot[4]),
    .req_lifetime (req_lifetime[4]),
    .beat_req     (beat_req[4]),
    .beat_bank    (beat_bank[4]),
    .beat_urgent  (beat_urgent[4]),
    .beat_grant   (beat_grant[4]),
    .beat_data    (beat_data[4]),
    .beat_slot    (beat_slot[4]),
    .beat_write   (beat_write[4]),
    .beat_commit  (beat_commit[4]),
    .beat_count   (beat_count[4]),
    .beat_error   (beat_error[4]),
    .stat_up      (stat_up[4]),
    .stat_timeout (stat_timeout[4]),
    .stat_error   (stat_error[4]),
    .stat_drop    (stat_drop[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[29:24]),
    .scan_out     (scan_out[29:24])
  );

  gre_port u_port5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_5),
    .port_rst_n   (port_rst_n_5),
    .mac_tx_valid (mac5_tx_valid),
    .mac_tx_ready (mac5_tx_ready),
    .mac_tx_data  (mac5_tx_data),
    .mac_tx_last  (mac5_tx_last),
    .mac_rx_valid (mac5_rx_valid),
    .mac_rx_data  (mac5_rx_data),
    .mac_rx_last  (mac5_rx_last),
    .mac_rx_error (mac5_rx_error),
    .req_valid    (req_valid[5]),
    .req_ready    (req_ready[5]),
    .req_addr     (req_addr[5]),
    .req_key      (req_key[5]),
    .req_bytes    (req_bytes[5]),
    .req_slot     (req_slot[5]),
    .req_lifetime (req_lifetime[5]),
    .beat_req     (beat_req[5]),
    .beat_bank    (beat_bank[5]),
    .beat_urgent  (beat_urgent[5]),
    .beat_grant   (beat_grant[5]),
    .beat_data    (beat_data[5]),
    .beat_slot    (beat_slot[5]),
    .beat_write   (beat_write[5]),
    .beat_commit  (beat_commit[5]),
    .beat_count   (beat_count[5]),
    .beat_error   (beat_error[5]),
    .stat_up      (stat_up[5]),
    .stat_timeout (stat_timeout[5]),
    .stat_error   (stat_error[5]),
    .stat_drop    (stat_drop[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[35:30]),
    .scan_out     (scan_out[35:30])
  );

  gre_port u_port6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_6),
    .port_rst_n   (port_rst_n_6),
    .mac_tx_valid (mac6_tx_valid),
    .mac_tx_ready (mac6_tx_ready),
    .mac_tx_data  (mac6_tx_data),
    .mac_tx_last  (mac6_tx_last),
    .mac_rx_valid (mac6_rx_valid),
    .mac_rx_data  (mac6_rx_data),
    .mac_rx_last  (mac6_rx_last),
    .mac_rx_error (mac6_rx_error),
    .req_valid    (req_valid[6]),
    .req_ready    (req_ready[6]),
    .req_addr     (req_addr[6]),
    .req_key      (req_key[6]),
    .req_bytes    (req_bytes[6]),
    .req_slot     (req_slot[6]),
    .req_lifetime (req_lifetime[6]),
    .beat_req     (beat_req[6]),
    .beat_bank    (beat_bank[6]),
    .beat_urgent  (beat_urgent[6]),
    .beat_grant   (beat_grant[6]),
    .beat_data    (beat_data[6]),
    .beat_slot    (beat_slot[6]),
    .beat_write   (beat_write[6]),
    .beat_commit  (beat_commit[6]),
    .beat_count   (beat_count[6]),
    .beat_error   (beat_error[6]),
    .stat_up      (stat_up[6]),
    .stat_timeout (stat_timeout[6]),
    .stat_error   (stat_error[6]),
    .stat_drop    (stat_drop[6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[41:36]),
    .scan_out     (scan_out[41:36])
  );

  gre_port u_port7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk_7),
    .port_rst_n   (port_rst_n_7),
    .mac_tx_valid (mac7_tx_valid),
    .mac_tx_ready (mac7_tx_ready),
    .mac_tx_data  (mac7_tx_data),
    .mac_tx_last  (mac7_tx_last),
    .mac_rx_valid (mac7_rx_valid),
    .mac_rx_data  (mac7_rx_data),
    .mac_rx_last  (mac7_rx_last),
    .mac_rx_error (mac7_rx_error),
    .req_valid    (req_valid[7]),
    .req_ready    (req_ready[7]),
    .req_addr     (req_addr[7]),
    .req_key      (req_key[7]),
    .req_bytes    (req_bytes[7]),
    .req_slot     (req_slot[7]),
    .req_lifetime (req_lifetime[7]),
    .beat_req     (beat_req[7]),
    .beat_bank    (beat_bank[7]),
    .beat_urgent  (beat_urgent[7]),
    .beat_grant   (beat_grant[7]),
    .beat_data    (beat_data[7]),
    .beat_slot    (beat_slot[7]),
    .beat_write   (beat_write[7]),
    .beat_commit  (beat_commit[7]),
    .beat_count   (beat_count[7]),
    .beat_error   (beat_error[7]),
    .stat_up      (stat_up[7]),
    .stat_timeout (stat_timeout[7]),
    .stat_error   (stat_error[7]),
    .stat_drop    (stat_drop[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[47:42]),
    .scan_out     (scan_out[47:42])
  );

  // Top chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:PLANES*PORT_CHAINS] = '0;

endmodule
