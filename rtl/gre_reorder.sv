// ============================================================================
// gre_reorder.sv   Reorder store, slot valid bits and retirement
// ============================================================================

module gre_reorder
  import gre_pkg::SLOTS, gre_pkg::SLOT_BITS, gre_pkg::SLOT_COUNT_BITS, gre_pkg::BEAT_BITS,
         gre_pkg::WORD_BITS, gre_pkg::WORDS_PER_BEAT, gre_pkg::BYTES_BITS, gre_pkg::CMD_TAG_BITS;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Cycle parity at the store: bank 0 is written in odd cycles
  output logic                       store_odd,

  // Root of the merge
  input  logic [BEAT_BITS-1:0]       merge_data,
  input  logic [SLOT_BITS-1:0]       merge_slot,
  input  logic                       merge_write,
  input  logic                       merge_commit,
  input  logic [SLOT_COUNT_BITS-1:0] merge_count,
  input  logic                       merge_error,

  // Dispatcher
  input  logic                       fail_commit,
  input  logic [SLOT_BITS-1:0]       fail_slot,
  input  logic [SLOT_COUNT_BITS-1:0] fail_count,
  output logic                       retire,
  input  logic [CMD_TAG_BITS-1:0]    retire_tag,
  input  logic [BYTES_BITS-1:0]      retire_bytes,
  input  logic                       retire_last,
  input  logic                       retire_end,

  // Host stream
  output logic                       host_valid,
  input  logic                       host_ready,
  output logic [BEAT_BITS-1:0]       host_data,
  output logic                       host_last,
  output logic [BYTES_BITS-1:0]      host_bytes,
  output logic                       host_end,
  output logic                       host_error,
  output logic [CMD_TAG_BITS-1:0]    host_tag,

  // Status
  output logic                       error_events,
  output logic                       reorder_idle
);

  // Error bits are gated in groups of 32 slots
  localparam int GROUP_SLOTS = 32;
  localparam int GROUPS      = SLOTS / GROUP_SLOTS;

  // ------------------------------------------------------------------
  // Cycle parity
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_odd <= 1'b0;
    end else begin
      store_odd <= ~store_odd;
    end
  end

  // ------------------------------------------------------------------
  // Beat write and commits
  // ------------------------------------------------------------------
  // The commit registers load in the same edge as the slice write
  // registers, so a row's slots become valid at the edge that writes its
  // last beat. Failed rows from the dispatcher take the same path. The
  // commit's error flag is held once for each group of error bits, to
  // keep its fan-out low.
  logic                       write_valid;
  logic                       write_bank;
  logic [SLOTS-1:0]           merge_set;
  logic [SLOTS-1:0]           fail_set;
  logic [GROUPS-1:0]          merge_set_error;
  logic [GROUPS-1:0]          merge_touched;
  logic [GROUPS-1:0]          fail_touched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_bank      <= 1'b0;
      merge_set_error <= '0;
    end else begin
      write_valid     <= merge_write;
      write_bank      <= merge_slot[0];
      merge_set_error <= {GROUPS{merge_error}};
    end
  end

  gre_reorder_commit #(
    .TOUCH_SLOTS (GROUP_SLOTS)
  ) u_merge_commit (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_valid (merge_commit),
    .commit_last  (merge_slot),
    .commit_count (merge_count),
    .slot_set     (merge_set),
    .touched      (merge_touched)
  );

  gre_reorder_commit #(
    .TOUCH_SLOTS (GROUP_SLOTS)
  ) u_fail_commit (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_valid (fail_commit),
    .commit_last  (fail_slot),
    .commit_count (fail_count),
    .slot_set     (fail_set),
    .touched      (fail_touched)
  );

  // ------------------------------------------------------------------
  // Slot valid and error bits
  // ------------------------------------------------------------------
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] leaving;
  logic             go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~leaving) | merge_set | fail_set;
    end
  end

  // Error bits change only at commits, so each group of 32 is gated
  for (genvar g = 0; g < GROUPS; g++) begin : g_error
    localparam int LOW = g * GROUP_SLOTS;

    logic [GROUP_SLOTS-1:0] merge_here;
    logic [GROUP_SLOTS-1:0] fail_here;
    logic [GROUP_SLOTS-1:0] bits;
    logic                   group_clk;

    assign merge_here                     = merge_set[LOW +: GROUP_SLOTS];
    assign fail_here                      = fail_set[LOW +: GROUP_SLOTS];
    assign slot_error[LOW +: GROUP_SLOTS] = bits;

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_touched[g] | fail_touched[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        if (merge_here[i]) begin
          bits[i] <= merge_set_error[g];
        end else if (fail_here[i]) begin
          bits[i] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Retirement loop
  // ------------------------------------------------------------------
  // The head is kept one-hot, so its valid test is an AND-OR reduction,
  // and in binary for the SRAM address, where go enters each bit after its
  // carry has been formed from the register. A slot leaves when it holds
  // the head, is valid and its bank can be read, so the one-hot head and
  // the valid bits move on that per-slot term alone, and the full
  // reduction reaches only go and the binary registers.
  //
  // The head slot's bank is read speculatively in its read cycle, and go
  // decides whether the data is kept. any_valid lags the valid bits towards
  // one only, and stops the reads while no slot is valid.
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] head_carry;
  logic [1:0]           readable;
  logic [1:0]           head_valid;
  logic                 head_error;
  logic                 any_valid;
  logic                 room;
  logic                 read_enable;
  logic                 output_full;
  logic [1:0]           skid_used;
  logic                 retire_error;

  // Room for one more read beside the beats held and the one arriving. A
  // skid entry is taken only while the output register is full, so the
  // test needs the skid count and the arriving beat alone.
  assign room        = ~skid_used[1] & ~(skid_used[0] & retire);

  // Bank b is read in cycles of parity b, unless a stolen write takes it
  assign readable[0] = any_valid & room & ~store_odd & ~(write_valid & ~write_bank);
  assign readable[1] = any_valid & room & store_odd & ~(write_valid & write_bank);

  // Head valid by bank, so that go does not wait for the binary head
  always_comb begin
    head_valid = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_valid[i % 2] = head_valid[i % 2] | (head[i] & slot_valid[i]);
    end
  end

  assign head_error  = |(head & slot_error);
  assign read_enable = readable[head_slot[0]];
  assign go          = |(head_valid & readable);
  assign leaving     = head & slot_valid & {(SLOTS / 2){readable}};

  always_comb begin
    logic ones;
    ones = 1'b1;
    for (int k = 0; k < SLOT_BITS; k++) begin
      head_carry[k] = ones;
      ones          = ones & head_slot[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= SLOTS'(1);
      head_slot      <= '0;
      any_valid      <= 1'b0;
      retire         <= 1'b0;
      retire_error   <= 1'b0;
    end else begin
      head           <= (head & ~leaving) | {leaving[SLOTS-2:0], leaving[SLOTS-1]};
      head_slot      <= head_slot ^ (head_carry & {SLOT_BITS{go}});
      any_valid      <= (|slot_valid) | (|merge_touched) | (|fail_touched);
      retire         <= go;
      retire_error   <= head_error;
    end
  end

  // ------------------------------------------------------------------
  // Output register and skid control
  // ------------------------------------------------------------------
  // A beat read in one cycle arrives at the end of the next (retire), so
  // the output register and two skid entries keep one beat a cycle with a
  // room test on registered counts. A beat goes straight to the output
  // register when that frees up and no older beat waits, and is kept by a
  // skid entry otherwise. The free skid entry takes every arriving beat,
  // so that host_ready reaches only the pointers and the output register.
  typedef struct packed {
    logic                    error;
    logic                    last;
    logic                    row_end;
    logic [BYTES_BITS-1:0]   bytes;
    logic [CMD_TAG_BITS-1:0] tag;
  } fields_t;

  fields_t    arriving;
  fields_t    skid_fields [2];
  fields_t    host_fields_n;
  logic       host_valid_n;
  logic       pop;
  logic       output_free;
  logic       output_load;
  logic       output_load_now;
  logic       output_load_ready;
  logic       output_from_skid;
  logic       output_full_next;
  logic       output_error_last;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_write;
  logic       skid_write_ptr;
  logic       skid_read_ptr;
  logic [1:0] skid_used_next;
  logic       skid_read_next;
  logic       fields_load_now;
  logic       fields_clk;

  // The slices take their own copies of the skid selects, because each
  // select steers all 1,024 bits of the output register.
  logic [WORDS_PER_BEAT-1:0] slice_from_skid;
  logic [WORDS_PER_BEAT-1:0] slice_skid_read;

  assign arriving         = '{error: retire_error, last: retire_last, row_end: retire_end,
                              bytes: retire_bytes, tag: retire_tag};
  assign pop              = output_full & host_ready;
  assign output_free      = ~output_full | pop;
  assign output_from_skid = (skid_used != 2'd0);
  assign skid_pop         = output_free & output_from_skid;
  assign skid_push        = retire & ~(output_free & ~output_from_skid);
  assign skid_write       = {retire & skid_write_ptr, retire & ~skid_write_ptr};
  assign skid_used_next   = skid_used + 2'(skid_push) - 2'(skid_pop);
  assign skid_read_next   = skid_read_ptr ^ skid_pop;
  assign output_full_next = output_load | (output_full & ~pop);

  // host_ready is not registered at its pin, because the beat after an
  // accepted one must be on the pins in the next cycle. It meets one
  // AND-OR in front of each output clock gate, whose other inputs come
  // from registers. An empty output register never has a skid entry
  // behind it, so it loads only an arriving beat.
  assign output_load_now   = ~output_full & retire;
  assign output_load_ready = output_full & (output_from_skid | retire);
  assign output_load       = output_load_now | (host_ready & output_load_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_full     <= 1'b0;
      host_valid_n    <= 1'b1;
      skid_used       <= '0;
      skid_write_ptr  <= 1'b0;
      skid_read_ptr   <= 1'b0;
      slice_from_skid <= '0;
      slice_skid_read <= '0;
      skid_fields[0]  <= '0;
      skid_fields[1]  <= '0;
    end else begin
      output_full     <= output_full_next;
      host_valid_n    <= ~output_full_next;
      skid_used       <= skid_used_next;
      skid_read_ptr   <= skid_read_next;
      slice_from_skid <= {WORDS_PER_BEAT{skid_used_next != 2'd0}};
      slice_skid_read <= {WORDS_PER_BEAT{skid_read_next}};
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (retire) begin
        skid_fields[skid_write_ptr] <= arriving;
      end
    end
  end

  // ------------------------------------------------------------------
  // Host fields
  // ------------------------------------------------------------------
  // The field registers drive only their pins, and the error count takes
  // its own copy. They load in reset too, so the fields are known after
  // it. Like host_valid_n, they hold the complement, so that the kit's
  // inverted flop output drives each pin with no gate after it.
  assign fields_load_now = output_load_now | ~rst_n;

  gre_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_load_now | (host_ready & output_load_ready)),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      host_fields_n     <= '1;
      output_error_last <= 1'b0;
    end else if (output_from_skid) begin
      host_fields_n     <= ~skid_fields[skid_read_ptr];
      output_error_last <= skid_fields[skid_read_ptr].last & skid_fields[skid_read_ptr].error;
    end else begin
      host_fields_n     <= ~arriving;
      output_error_last <= arriving.last & arriving.error;
    end
  end

  assign host_valid = ~host_valid_n;
  assign host_last  = ~host_fields_n.last;
  assign host_bytes = ~host_fields_n.bytes;
  assign host_end   = ~host_fields_n.row_end;
  assign host_error = ~host_fields_n.error;
  assign host_tag   = ~host_fields_n.tag;

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------
  for (genvar k = 0; k < WORDS_PER_BEAT; k++) begin : g_slice
    gre_reorder_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write_load       (merge_write),
      .write_bank_in    (merge_slot[0]),
      .write_address_in (merge_slot[SLOT_BITS-1:1]),
      .write_data_in    (merge_data[k*WORD_BITS +: WORD_BITS]),
      .read_enable      (read_enable),
      .read_bank        (head_slot[0]),
      .read_address     (head_slot[SLOT_BITS-1:1]),
      .host_ready       (host_ready),
      .output_load_now  (output_load_now),
      .output_load_ready(output_load_ready),
      .output_from_skid (slice_from_skid[k]),
      .skid_write       (skid_write),
      .skid_read        (slice_skid_read[k]),
      .host_word        (host_data[k*WORD_BITS +: WORD_BITS])
    );
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= 1'b0;
    end else begin
      error_events <= pop & output_error_last;
    end
  end

  assign reorder_idle = ~output_full & (skid_used == 2'd0) & ~retire;

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(head))
    else $error("retirement head not one-hot");

  assert property (@(posedge clk) disable iff (!rst_n) go == (leaving != '0))
    else $error("head moved without go, or go without the head moving");

  assert property (@(posedge clk) disable iff (!rst_n) ((merge_set | fail_set) & slot_valid) == '0)
    else $error("commit of a slot that is already valid");

  assert property (@(posedge clk) disable iff (!rst_n) (merge_set & fail_set) == '0)
    else $error("one slot committed by the merge and the dispatcher");

  assert property (@(posedge clk) disable iff (!rst_n) !(skid_push && skid_used == 2'd2 && !skid_pop))
    else $error("skid buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) (skid_used != 2'd0) |-> output_full)
    else $error("skid entry held while the output register is empty");

  assert property (@(posedge clk) disable iff (!rst_n)
                   host_valid && !host_ready |=> host_valid && $stable(host_data) && $stable(host_fields_n))
    else $error("host beat changed before it was accepted");
`endif

endmodule
