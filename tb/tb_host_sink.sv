// ============================================================================
// tb_host_sink.sv   Host stream sink with back-pressure patterns
// ============================================================================

`timescale 1ns/1ps

module tb_host_sink (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          host_valid,
  output logic          host_ready,
  input  logic [1023:0] host_data,
  input  logic          host_last,
  input  logic [9:0]    host_bytes,
  input  logic          host_end,
  input  logic          host_error,
  input  logic [7:0]    host_tag
);

  import gre_tb_pkg::*;

  int            reset_edges;
  int            burst_left;
  bit            burst_ready;
  bit            held;
  logic [1023:0] held_data;
  logic [21:0]   held_fields;

  initial begin
    host_ready = 0;
  end

  // A core reset withdraws the beat on offer, even one between two clock edges
  always @(negedge core_rst_n) begin
    held = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && host_valid !== 1'b0) begin
        fail("host", "host_valid not low in core reset");
      end
      held = 0;
    end else begin
      reset_edges = 0;
      if ($isunknown(host_valid)) begin
        fail("host", "host_valid unknown out of reset");
      end

      // An offered beat and its fields hold until taken
      if (held) begin
        if (host_valid !== 1'b1) begin
          fail("host", "host_valid withdrawn before the beat was taken");
        end else if (host_data !== held_data
                     || {host_last, host_bytes, host_end, host_error, host_tag} !== held_fields) begin
          fail("host", "host beat changed while host_ready was low");
        end
      end
      held        = host_valid === 1'b1 && host_ready !== 1'b1;
      held_data   = host_data;
      held_fields = {host_last, host_bytes, host_end, host_error, host_tag};
    end

    // Ready pattern for the next cycle
    case (host_mode)
      0: host_ready <= 1;
      1: host_ready <= ($urandom_range(1, 100) <= host_ready_percent);
      2: host_ready <= 0;
      default: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left  = burst_ready ? $urandom_range(1, 400) : $urandom_range(1, 1500);
        end
        burst_left--;
        host_ready <= burst_ready;
      end
    endcase
  end

endmodule
