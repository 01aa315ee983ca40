// ============================================================================
// gre_merge_arbiter.sv   Beat grants by SRAM write cycle
// ============================================================================

module gre_merge_arbiter
  import gre_pkg::PLANES;
#(
  // Cycles from beat_grant high to the beat on the partition's bus
  parameter int GRANT_LATENCY [PLANES] = '{default: 1}
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              store_odd,

  // Partitions
  input  logic [PLANES-1:0] beat_req,
  input  logic [PLANES-1:0] beat_bank,
  input  logic [PLANES-1:0] beat_urgent,
  output logic [PLANES-1:0] beat_grant,

  // Partitions whose granted beat is on their bus in this cycle
  output logic [PLANES-1:0] beat_due
);

  // ------------------------------------------------------------------
  // Latencies
  // ------------------------------------------------------------------
  // Cycles from a beat on a partition's bus to its SRAM write cycle: the
  // outer pairs pass the pair-boundary register as well.
  function automatic int chain_cycles(input int plane);
    chain_cycles = (plane < 2 || plane >= PLANES - 2) ? 3 : 2;
  endfunction

  // Each partition's grant leaves a register of its own, loaded from the
  // grant pipeline, so the arbiter's choice logic never drives the wire
  // to a partition and the pin has no other load.
  localparam int GRANT_STAGE = 1;

  function automatic int longest_latency();
    longest_latency = 0;
    for (int p = 0; p < PLANES; p++) begin
      if (GRANT_STAGE + GRANT_LATENCY[p] + chain_cycles(p) > longest_latency) begin
        longest_latency = GRANT_STAGE + GRANT_LATENCY[p] + chain_cycles(p);
      end
    end
  endfunction

  // A beat chosen in cycle c is written in cycle c + 1 + LATENCY whatever
  // its partition. Partitions nearer the root get their grant later by
  // the difference, so that every cycle has at most one beat to write.
  localparam int LATENCY = longest_latency();

  // Pipeline stages between the choice and a partition's grant register
  function automatic int grant_delay(input int plane);
    grant_delay = LATENCY - GRANT_LATENCY[plane] - chain_cycles(plane);
  endfunction

  // Bank written in the target cycle: bank 0 in odd cycles
  localparam logic TARGET_FLIP = 1'(LATENCY + 1);

  logic target_bank;

  assign target_bank = ~(store_odd ^ TARGET_FLIP);

  // ------------------------------------------------------------------
  // Choice
  // ------------------------------------------------------------------
  // Lowest set bit at or above the pointer, else the lowest set bit
  function automatic logic [PLANES-1:0] round_robin(input logic [PLANES-1:0] request,
                                                    input logic [2:0]        pointer);
    logic [PLANES-1:0] upper;
    logic [PLANES-1:0] choice;
    upper  = request & ~((8'd1 << pointer) - 8'd1);
    choice = (upper != '0) ? upper : request;
    round_robin = choice & (~choice + 8'd1);
  endfunction

  function automatic logic [2:0] next_pointer(input logic [PLANES-1:0] onehot);
    next_pointer = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (onehot[p]) begin
        next_pointer = 3'(p + 1);
      end
    end
  endfunction

  logic [PLANES-1:0] choice;
  logic [PLANES-1:0] chosen [1:LATENCY-1];
  logic [PLANES-1:0] masked;
  logic [PLANES-1:0] open_request;
  logic [PLANES-1:0] write_request;
  logic [PLANES-1:0] steal_request;
  logic [PLANES-1:0] write_choice;
  logic [PLANES-1:0] steal_choice;
  logic [2:0]        bank_pointer [2];
  logic [2:0]        steal_pointer;
  logic              write_cycle_wanted;

  // Granted and not yet showing its next beat
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      masked[p] = 1'b0;
      for (int k = 1; k <= grant_delay(p) + GRANT_LATENCY[p]; k++) begin
        masked[p] = masked[p] | chosen[k][p];
      end
    end
  end

  assign open_request       = beat_req & ~masked;
  assign write_request      = open_request & ~(beat_bank ^ {PLANES{target_bank}});
  assign steal_request      = open_request & beat_urgent & (beat_bank ^ {PLANES{target_bank}});
  assign write_cycle_wanted = (write_request != '0);
  assign write_choice       = round_robin(write_request, bank_pointer[target_bank]);
  assign steal_choice       = round_robin(steal_request, steal_pointer);

  // A write-cycle grant goes first, and a steal takes only a cycle that
  // no beat of the written bank wants. Each bank keeps its own pointer, so
  // a waiting beat has at most seven others ahead of it in its bank's
  // write cycles, and stolen grants never move those pointers.
  assign choice = write_cycle_wanted ? write_choice : steal_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer[0] <= '0;
      bank_pointer[1] <= '0;
      steal_pointer   <= '0;
    end else if (write_cycle_wanted) begin
      bank_pointer[target_bank] <= next_pointer(write_choice);
    end else if (steal_request != '0) begin
      steal_pointer <= next_pointer(steal_choice);
    end
  end

  // ------------------------------------------------------------------
  // Grant pipeline
  // ------------------------------------------------------------------
  // chosen[k] holds the choice made k cycles ago
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < LATENCY; k++) begin
        chosen[k] <= '0;
      end
    end else begin
      chosen[1] <= choice;
      for (int k = 2; k < LATENCY; k++) begin
        chosen[k] <= chosen[k-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Grant registers
  // ------------------------------------------------------------------
  // The beat leaves its partition chain_cycles() before its write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_grant <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        beat_grant[p] <= chosen[grant_delay(p)][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      beat_due[p] = chosen[1 + LATENCY - chain_cycles(p)][p];
    end
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(choice))
    else $error("more than one beat chosen in a cycle");

  assert property (@(posedge clk) disable iff (!rst_n) (choice & ~open_request) == '0)
    else $error("beat chosen without an open request");

  // Choice taken for a read cycle, as seen when its beat reaches the root
  logic               steal;
  logic [LATENCY-1:0] steal_history;
  logic               steal_at_root;

  assign steal         = (choice != '0) & ~write_cycle_wanted;
  assign steal_at_root = steal_history[LATENCY-1];

  always_ff @(posedge clk) begin
    steal_history <= {steal_history[LATENCY-2:0], steal};
  end
`endif

endmodule
