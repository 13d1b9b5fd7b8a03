// Tile testbench at a chosen response entry count

module ran_tile_entries_tb #(
  parameter int MID_RSP_ENTRIES = 4
);

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         hub_req_valid;
  logic [117:0] hub_req_data;
  logic         hub_req_credit;
  logic         hub_rsp_valid;
  logic [75:0]  hub_rsp_data;
  logic         hub_rsp_credit;
  logic [7:0]   leaf_req_valid;
  logic [943:0] leaf_req_data;
  logic [7:0]   leaf_req_credit;
  logic [7:0]   leaf_rsp_valid;
  logic [607:0] leaf_rsp_data;

  ran_tile #(
    .MID_RSP_ENTRIES(MID_RSP_ENTRIES)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit),
    .hub_rsp_valid  (hub_rsp_valid),
    .hub_rsp_data   (hub_rsp_data),
    .hub_rsp_credit (hub_rsp_credit),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_data  (leaf_req_data),
    .leaf_req_credit(leaf_req_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_data  (leaf_rsp_data)
  );

  ran_tile_tester tester (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit),
    .hub_rsp_valid  (hub_rsp_valid),
    .hub_rsp_data   (hub_rsp_data),
    .hub_rsp_credit (hub_rsp_credit),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_data  (leaf_req_data),
    .leaf_req_credit(leaf_req_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_data  (leaf_rsp_data)
  );

endmodule
