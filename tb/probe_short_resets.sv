// ============================================================================
// probe_short_resets.sv   Grant timing check of the short core resets
// ============================================================================

`timescale 1ns/1ps

// Kept out of the bench's file list, because it reaches inside the design. Compiled with the
// bench, it checks that every pulse of the short_resets run falls in the cycle in which
// beat_grant of its plane is high, or in the next cycle, in which the partition drives the beat
// with its write and commit, and counts the edges at which the merge sees its reset.
module probe_short_resets;

  int      merge_edges;
  int      pulses;
  int      plane;
  bit      counting;
  realtime fall_ns;

  always @(negedge tb.core_rst_n) begin
    plane = tb.short_target;
    if (plane >= 0) begin
      pulses++;
      fall_ns = $realtime;
      if (tb.short_after_grant) begin
        if (tb.dut.beat_write[plane] !== 1'b1 || tb.dut.beat_commit[plane] !== 1'b1) begin
          $error("short reset %0d at %0.3f ns: plane %0d drives beat_write %b and beat_commit %b, expected both high",
                 pulses, $realtime, plane, tb.dut.beat_write[plane], tb.dut.beat_commit[plane]);
        end
      end else if (tb.dut.beat_grant !== 8'(1 << plane)) begin
        $error("short reset %0d at %0.3f ns: beat_grant is %b, expected plane %0d alone", pulses, $realtime,
               tb.dut.beat_grant, plane);
      end
      merge_edges = 0;
      counting    = 1;
    end
  end

  always @(posedge tb.core_clk) begin
    if (counting) begin
      if (tb.dut.merge_rst_n === 1'b0) begin
        merge_edges++;
      end else begin
        counting = 0;
        $display("PROBE short reset %0d at %0.3f ns: plane %0d %s, merge reset low at %0d edges",
                 pulses, fall_ns, plane, tb.short_after_grant ? "drives its beat" : "granted", merge_edges);
        if (merge_edges != tb.short_reset_edges) begin
          $error("short reset %0d: merge reset low at %0d edges, expected %0d", pulses, merge_edges,
                 tb.short_reset_edges);
        end
      end
    end
  end

  final begin
    $display("PROBE %0d short resets checked", pulses);
  end

endmodule

bind tb probe_short_resets u_probe_short_resets();
