// ============================================================================
// probe_timeout_race.sv   Sweep timing check of the timeout races
// ============================================================================

`timescale 1ns/1ps

// Kept out of the bench's file list, because it reaches inside the design. Bound into every
// partition and compiled with the bench, it checks that each header that the short_resets run
// aims at a timeout reaches the lookup on the edge that the bench predicts, and that the sweep
// decides the tag's timeout on the predicted edge, in the first pass in which the tag is late. It
// also prints the delay from every response FIFO write to its lookup.
module probe_timeout_race
  import gre_tb_pkg::*;
(
  input logic            core_clk,
  input logic            port_clk,
  input logic            push_header,
  input logic [TAGS-1:0] decide_ring,
  input logic            decide_late,
  input logic            decide_outstanding,
  input logic            decide_suppressed,
  input logic            lookup_valid,
  input logic [5:0]      lookup_tag,
  input logic            unit_tick
);

  int      plane;
  int      late_before[RACE_HEADERS];
  int      checked;
  int      misses;
  realtime write_ns[$];

  initial begin
    string path;
    path  = $sformatf("%m");
    plane = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_port") begin
        plane = path[i + 6] - "0";
      end
    end
  end

  // Response FIFO writes of headers
  always @(posedge port_clk) begin
    if (push_header === 1'b1) begin
      write_ns.push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    #(0.01);

    // Sweep phase after the release of the core reset
    if (plane >= 0 && core_edges == core_release_edges + 100) begin
      for (int t = 0; t < TAGS; t++) begin
        if (decide_ring[t]) begin
          $display("PROBE plane %0d decides tag %0d at release edge 100", plane, t);
        end
      end
    end

    // Write to lookup, in core edges after the first edge that follows the write
    if (lookup_valid === 1'b1 && write_ns.size() > 0) begin
      realtime written;
      int      after;
      written = write_ns.pop_front();
      after   = core_edges - ($rtoi($floor((written - core_edge_ns) / core_step_ns)) + core_edges + 1);
      if (plane >= 0 && race_first_edge[plane] >= 0) begin
        $display("PROBE plane %0d lookup of tag %0d at edge %0d, %0d edges after the first edge after its write",
                 plane, lookup_tag, core_edges, after);
      end
    end

    if (plane >= 0 && race_first_edge[plane] >= 0) begin
      if (unit_tick) begin
        $display("PROBE plane %0d unit tick at edge %0d, %0d after the first request", plane, core_edges,
                 core_edges - race_first_edge[plane]);
      end
      for (int j = 0; j < RACE_HEADERS; j++) begin
        int tag;
        tag = race_tag[plane][j];
        if (lookup_valid && lookup_tag == tag && core_edges <= race_decide_edge[plane][j]) begin
          $display("PROBE plane %0d header %0d tag %0d: lookup at edge %0d, predicted %0d", plane, j, tag,
                   core_edges, race_lookup_edge[plane][j]);
          if (core_edges != race_lookup_edge[plane][j]) begin
            misses++;
          end
        end
        if (decide_ring[tag]) begin
          if (core_edges == race_decide_edge[plane][j] - TAGS) begin
            late_before[j] = decide_late;
          end
          if (core_edges == race_decide_edge[plane][j]) begin
            checked++;
            $display("PROBE plane %0d header %0d tag %0d: decided at edge %0d (first request + %0d), late %b, late a pass before %0d, outstanding %b, suppressed %b",
                     plane, j, tag, core_edges, core_edges - race_first_edge[plane], decide_late, late_before[j],
                     decide_outstanding, decide_suppressed);
            if (!decide_late || late_before[j] != 0 || !decide_outstanding || !decide_suppressed) begin
              misses++;
            end
          end
        end else if (core_edges == race_decide_edge[plane][j]) begin
          $display("PROBE plane %0d header %0d: tag %0d is not the one decided at edge %0d", plane, j, tag, core_edges);
          misses++;
        end
      end
    end
  end

  // Misses are reported at the end, so that one run gives every figure
  final begin
    if (plane >= 0 && race_first_edge[plane] >= 0) begin
      $display("PROBE plane %0d: %0d race decisions checked, %0d misses", plane, checked, misses);
      if (misses > 0 || checked != RACE_HEADERS) begin
        $error("race plane %0d: %0d misses in %0d decisions", plane, misses, checked);
      end
    end
  end

endmodule

bind gre_port probe_timeout_race u_probe_timeout_race (
  .core_clk           (core_clk),
  .port_clk           (port_clk),
  .push_header        (u_rx.push_header),
  .decide_ring        (u_tags.decide_ring),
  .decide_late        (u_tags.decide_late),
  .decide_outstanding (u_tags.decide_outstanding),
  .decide_suppressed  (u_tags.decide_suppressed),
  .lookup_valid       (u_tags.lookup_valid),
  .lookup_tag         (u_tags.lookup_tag),
  .unit_tick          (u_tags.unit_tick)
);
