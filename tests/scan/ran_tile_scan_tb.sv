// Tile scan shift testbench

`timescale 1ns / 1ps

module ran_tile_scan_tb;

  localparam int CHAINS = 8;
  localparam int LIMIT = 2048;
  localparam int SHIFT_PERIOD = 10;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic hub_req_credit;
  logic hub_rsp_valid;
  logic [75:0] hub_rsp_data;
  logic [7:0] leaf_req_valid;
  logic [943:0] leaf_req_data;

  ran_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hub_req_valid(1'b0),
    .hub_req_data('0),
    .hub_req_credit(hub_req_credit),
    .hub_rsp_valid(hub_rsp_valid),
    .hub_rsp_data(hub_rsp_data),
    .hub_rsp_credit(1'b0),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_data(leaf_req_data),
    .leaf_req_credit('0),
    .leaf_rsp_valid('0),
    .leaf_rsp_data('0)
  );

`include "scan_shift.svh"

endmodule
