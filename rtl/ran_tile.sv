// Tile

module ran_tile #(
  parameter int MID_RSP_ENTRIES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         hub_req_valid,
  input  logic [117:0] hub_req_data,
  output logic         hub_req_credit,
  output logic         hub_rsp_valid,
  output logic [75:0]  hub_rsp_data,
  input  logic         hub_rsp_credit,
  output logic [7:0]   leaf_req_valid,
  output logic [943:0] leaf_req_data,
  input  logic [7:0]   leaf_req_credit,
  input  logic [7:0]   leaf_rsp_valid,
  input  logic [607:0] leaf_rsp_data
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Assert reset in every unit at the first edge that sees core_rst_n low, and hold it until all units
  // leave reset at one edge, 3 edges after core_rst_n rises. Mid router B takes its own second stage,
  // placed on the way to it.
  logic reset_port;
  logic reset_capture;
  logic reset_west;
  logic reset_east;
  logic reset_hold_west;
  logic reset_hold_east;
  logic reset_transport;

  assign reset_port = ~core_rst_n;

  always_ff @(posedge core_clk) begin
    reset_capture <= reset_port;
    reset_west <= reset_capture;
    reset_east <= reset_capture;
  end

  assign reset_hold_west = reset_capture | reset_west;
  assign reset_hold_east = reset_capture | reset_east;

  always_ff @(posedge core_clk) begin
    reset_transport <= reset_hold_east | reset_port;
  end

  // Root router
  logic         mid_a_req_valid;
  logic         mid_a_req_ready;
  logic [117:0] mid_a_req_data;
  logic         mid_a_rsp_valid;
  logic         mid_a_rsp_ready;
  logic [75:0]  mid_a_rsp_data;
  logic         root_b_req_valid;
  logic         root_b_req_ready;
  logic [117:0] root_b_req_data;
  logic         root_b_rsp_valid;
  logic         root_b_rsp_ready;
  logic [75:0]  root_b_rsp_data;

  ran_root_router u_root (
    .clk            (core_clk),
    .reset_in       (reset_hold_west),
    .reset_port     (reset_port),
    .scan_en        (scan_en),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit),
    .hub_rsp_valid  (hub_rsp_valid),
    .hub_rsp_data   (hub_rsp_data),
    .hub_rsp_credit (hub_rsp_credit),
    .mid_a_req_valid(mid_a_req_valid),
    .mid_a_req_ready(mid_a_req_ready),
    .mid_a_req_data (mid_a_req_data),
    .mid_a_rsp_valid(mid_a_rsp_valid),
    .mid_a_rsp_ready(mid_a_rsp_ready),
    .mid_a_rsp_data (mid_a_rsp_data),
    .mid_b_req_valid(root_b_req_valid),
    .mid_b_req_ready(root_b_req_ready),
    .mid_b_req_data (root_b_req_data),
    .mid_b_rsp_valid(root_b_rsp_valid),
    .mid_b_rsp_ready(root_b_rsp_ready),
    .mid_b_rsp_data (root_b_rsp_data)
  );

  // Mid router A, leaves 0 to 3
  ran_mid_router #(
    .MID_RSP_ENTRIES(MID_RSP_ENTRIES)
  ) u_mid_a (
    .clk            (core_clk),
    .reset_in       (reset_hold_west),
    .reset_port     (reset_port),
    .scan_en        (scan_en),
    .req_valid      (mid_a_req_valid),
    .req_ready      (mid_a_req_ready),
    .req_data       (mid_a_req_data),
    .rsp_valid      (mid_a_rsp_valid),
    .rsp_ready      (mid_a_rsp_ready),
    .rsp_data       (mid_a_rsp_data),
    .leaf_req_valid (leaf_req_valid[3:0]),
    .leaf_req_data  (leaf_req_data[471:0]),
    .leaf_req_credit(leaf_req_credit[3:0]),
    .leaf_rsp_valid (leaf_rsp_valid[3:0]),
    .leaf_rsp_data  (leaf_rsp_data[303:0])
  );

  // Transport stages between the root and mid router B
  logic         mid_b_req_valid;
  logic         mid_b_req_ready;
  logic [117:0] mid_b_req_data;
  logic         mid_b_rsp_valid;
  logic         mid_b_rsp_ready;
  logic [75:0]  mid_b_rsp_data;

  ran_elastic_buffer #(
    .WIDTH(118)
  ) u_request_transport (
    .clk      (core_clk),
    .reset    (reset_transport),
    .scan_en  (scan_en),
    .in_valid (root_b_req_valid),
    .in_ready (root_b_req_ready),
    .in_data  (root_b_req_data),
    .out_valid(mid_b_req_valid),
    .out_ready(mid_b_req_ready),
    .out_data (mid_b_req_data)
  );

  ran_elastic_buffer #(
    .WIDTH(76)
  ) u_response_transport (
    .clk      (core_clk),
    .reset    (reset_transport),
    .scan_en  (scan_en),
    .in_valid (mid_b_rsp_valid),
    .in_ready (mid_b_rsp_ready),
    .in_data  (mid_b_rsp_data),
    .out_valid(root_b_rsp_valid),
    .out_ready(root_b_rsp_ready),
    .out_data (root_b_rsp_data)
  );

  // Mid router B, leaves 4 to 7
  ran_mid_router #(
    .MID_RSP_ENTRIES(MID_RSP_ENTRIES)
  ) u_mid_b (
    .clk            (core_clk),
    .reset_in       (reset_hold_east),
    .reset_port     (reset_port),
    .scan_en        (scan_en),
    .req_valid      (mid_b_req_valid),
    .req_ready      (mid_b_req_ready),
    .req_data       (mid_b_req_data),
    .rsp_valid      (mid_b_rsp_valid),
    .rsp_ready      (mid_b_rsp_ready),
    .rsp_data       (mid_b_rsp_data),
    .leaf_req_valid (leaf_req_valid[7:4]),
    .leaf_req_data  (leaf_req_data[943:472]),
    .leaf_req_credit(leaf_req_credit[7:4]),
    .leaf_rsp_valid (leaf_rsp_valid[7:4]),
    .leaf_rsp_data  (leaf_rsp_data[607:304])
  );

endmodule
