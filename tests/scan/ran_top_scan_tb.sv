// Top scan shift testbench

`timescale 1ns / 1ps

module ran_top_scan_tb;

  localparam int CHAINS = 13;
  localparam int LIMIT = 8192;
  localparam int SHIFT_PERIOD = 10;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic host_req_ready;
  logic host_rsp_valid;
  logic [63:0] host_rsp_data;
  logic [1:0] host_rsp_status;
  logic [63:0] leaf_req_valid;
  logic [64*118-1:0] leaf_req_data;

  // Run the host clock in phase with the core clock, as both shift at the same period
  ran_top dut (
    .core_clk(core_clk),
    .host_clk(core_clk),
    .core_rst_n(1'b1),
    .host_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_req_valid(1'b0),
    .host_req_ready(host_req_ready),
    .host_req_data('0),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(1'b0),
    .host_rsp_data(host_rsp_data),
    .host_rsp_status(host_rsp_status),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_data(leaf_req_data),
    .leaf_req_credit('0),
    .leaf_rsp_valid('0),
    .leaf_rsp_data('0)
  );

`include "scan_shift.svh"

endmodule
