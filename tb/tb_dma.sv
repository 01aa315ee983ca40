// ============================================================================
// tb_dma.sv   DMA read channel with fixed latency and in-order returns
// ============================================================================

`timescale 1ns/1ps

module tb_dma (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic [63:0]  dma_req_addr,
  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [255:0] dma_rsp_data
);

  import gre_tb_pkg::*;

  int          due[$];
  logic [63:0] addresses[$];
  int          reset_edges;
  int          cycle;

  initial begin
    dma_req_ready = 0;
    dma_rsp_valid = 0;
    dma_rsp_data  = '0;
  end

  function automatic logic [255:0] block(logic [63:0] address);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = host_word(address + 4 * i);
    end
    return data;
  endfunction

  // A reset pulse between two clock edges drops the returns in flight too
  always @(negedge core_rst_n) begin
    due.delete();
    addresses.delete();
  end

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      // The channel shares the core reset and drops every return in flight.
      // It keeps offering one to prove that the engine takes nothing.
      reset_edges++;
      if (dma_rsp_valid && dma_rsp_ready === 1'b1) begin
        fail("dma", "a return was accepted in core reset");
      end
      if (reset_edges > 1 && (dma_rsp_ready !== 1'b0 || dma_req_valid !== 1'b0)) begin
        fail("dma", "dma_rsp_ready or dma_req_valid not low in core reset");
      end
      due.delete();
      addresses.delete();
      dma_rsp_valid <= 1;
      dma_rsp_data  <= {8{32'hBAD0_0BAD}};
      dma_req_ready <= ($urandom_range(0, 1) == 1);
    end else begin
      reset_edges = 0;

      // Return taken
      if (dma_rsp_valid && dma_rsp_ready === 1'b1 && due.size() > 0) begin
        void'(due.pop_front());
        void'(addresses.pop_front());
      end else if (dma_rsp_valid && dma_rsp_ready === 1'b1) begin
        fail("dma", "dma_rsp_ready taken for a return that was never offered");
      end
      if ($isunknown(dma_req_valid) || $isunknown(dma_rsp_ready)) begin
        fail("dma", "dma_req_valid or dma_rsp_ready unknown out of reset");
      end

      // Request taken
      if (dma_req_valid === 1'b1 && dma_req_ready) begin
        if (dma_req_addr[4:0] != 5'd0) begin
          fail("dma", $sformatf("request address %h is not 32-byte aligned", dma_req_addr));
        end
        if (!dma_address_expected(dma_req_addr)) begin
          fail("dma", $sformatf("request address %h lies in no accepted index vector", dma_req_addr));
        end
        if (due.size() >= DMA_LIMIT) begin
          fail("dma", $sformatf("more than %0d requests outstanding", DMA_LIMIT));
        end
        due.push_back(cycle + dma_latency_cycles);
        addresses.push_back({dma_req_addr[63:5], 5'd0});
      end

      // Offers for the next cycle
      dma_req_ready <= ($urandom_range(1, 100) <= dma_ready_percent);
      if (due.size() > 0 && due[0] <= cycle) begin
        dma_rsp_valid <= 1;
        dma_rsp_data  <= block(addresses[0]);
      end else begin
        dma_rsp_valid <= 0;
        dma_rsp_data  <= {8{32'hBAD0_0BAD}};
      end
    end
  end

endmodule
