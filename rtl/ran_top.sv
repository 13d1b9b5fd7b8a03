// Register access network top

module ran_top (
  input  logic              core_clk,
  input  logic              host_clk,
  input  logic              core_rst_n,
  input  logic              host_rst_n,
  input  logic              scan_en,
  input  logic [12:0]       scan_in,
  output logic [12:0]       scan_out,

  input  logic              host_req_valid,
  output logic              host_req_ready,
  input  logic [127:0]      host_req_data,
  output logic              host_rsp_valid,
  input  logic              host_rsp_ready,
  output logic [63:0]       host_rsp_data,
  output logic [1:0]        host_rsp_status,

  output logic [63:0]       leaf_req_valid,
  output logic [64*118-1:0] leaf_req_data,
  input  logic [63:0]       leaf_req_credit,
  input  logic [63:0]       leaf_rsp_valid,
  input  logic [64*76-1:0]  leaf_rsp_data
);

  logic [7:0]       tile_rst_n;
  logic [7:0]       hub_req_valid;
  logic [8*118-1:0] hub_req_data;
  logic [7:0]       hub_req_credit;
  logic [7:0]       hub_rsp_valid;
  logic [8*76-1:0]  hub_rsp_data;
  logic [7:0]       hub_rsp_credit;
  logic [7:0]       tile0_scan_out;
  logic [7:0]       tile1_scan_out;
  logic [7:0]       tile2_scan_out;
  logic [7:0]       tile3_scan_out;
  logic [7:0]       tile4_scan_out;
  logic [7:0]       tile5_scan_out;
  logic [7:0]       tile6_scan_out;

  // Hub, scan chains 8 to 12
  ran_hub u_hub (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12:8]),
    .scan_out       (scan_out[12:8]),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_status(host_rsp_status),
    .tile_rst_n     (tile_rst_n),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit),
    .hub_rsp_valid  (hub_rsp_valid),
    .hub_rsp_data   (hub_rsp_data),
    .hub_rsp_credit (hub_rsp_credit)
  );

  // Tile 0, first on scan chains 0 to 7
  ran_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (tile0_scan_out),
    .hub_req_valid  (hub_req_valid[0]),
    .hub_req_data   (hub_req_data[0*118 +: 118]),
    .hub_req_credit (hub_req_credit[0]),
    .hub_rsp_valid  (hub_rsp_valid[0]),
    .hub_rsp_data   (hub_rsp_data[0*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[0]),
    .leaf_req_valid (leaf_req_valid[0*8 +: 8]),
    .leaf_req_data  (leaf_req_data[0*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[0*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[0*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[0*8*76 +: 8*76])
  );

  // Tile 1
  ran_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (tile0_scan_out),
    .scan_out       (tile1_scan_out),
    .hub_req_valid  (hub_req_valid[1]),
    .hub_req_data   (hub_req_data[1*118 +: 118]),
    .hub_req_credit (hub_req_credit[1]),
    .hub_rsp_valid  (hub_rsp_valid[1]),
    .hub_rsp_data   (hub_rsp_data[1*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[1]),
    .leaf_req_valid (leaf_req_valid[1*8 +: 8]),
    .leaf_req_data  (leaf_req_data[1*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[1*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[1*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[1*8*76 +: 8*76])
  );

  // Tile 2
  ran_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (tile1_scan_out),
    .scan_out       (tile2_scan_out),
    .hub_req_valid  (hub_req_valid[2]),
    .hub_req_data   (hub_req_data[2*118 +: 118]),
    .hub_req_credit (hub_req_credit[2]),
    .hub_rsp_valid  (hub_rsp_valid[2]),
    .hub_rsp_data   (hub_rsp_data[2*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[2]),
    .leaf_req_valid (leaf_req_valid[2*8 +: 8]),
    .leaf_req_data  (leaf_req_data[2*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[2*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[2*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[2*8*76 +: 8*76])
  );

  // Tile 3
  ran_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (tile2_scan_out),
    .scan_out       (tile3_scan_out),
    .hub_req_valid  (hub_req_valid[3]),
    .hub_req_data   (hub_req_data[3*118 +: 118]),
    .hub_req_credit (hub_req_credit[3]),
    .hub_rsp_valid  (hub_rsp_valid[3]),
    .hub_rsp_data   (hub_rsp_data[3*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[3]),
    .leaf_req_valid (leaf_req_valid[3*8 +: 8]),
    .leaf_req_data  (leaf_req_data[3*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[3*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[3*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[3*8*76 +: 8*76])
  );

  // Tile 4
  ran_tile u_tile4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (tile3_scan_out),
    .scan_out       (tile4_scan_out),
    .hub_req_valid  (hub_req_valid[4]),
    .hub_req_data   (hub_req_data[4*118 +: 118]),
    .hub_req_credit (hub_req_credit[4]),
    .hub_rsp_valid  (hub_rsp_valid[4]),
    .hub_rsp_data   (hub_rsp_data[4*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[4]),
    .leaf_req_valid (leaf_req_valid[4*8 +: 8]),
    .leaf_req_data  (leaf_req_data[4*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[4*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[4*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[4*8*76 +: 8*76])
  );

  // Tile 5
  ran_tile u_tile5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (tile4_scan_out),
    .scan_out       (tile5_scan_out),
    .hub_req_valid  (hub_req_valid[5]),
    .hub_req_data   (hub_req_data[5*118 +: 118]),
    .hub_req_credit (hub_req_credit[5]),
    .hub_rsp_valid  (hub_rsp_valid[5]),
    .hub_rsp_data   (hub_rsp_data[5*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[5]),
    .leaf_req_valid (leaf_req_valid[5*8 +: 8]),
    .leaf_req_data  (leaf_req_data[5*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[5*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[5*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[5*8*76 +: 8*76])
  );

  // Tile 6
  ran_tile u_tile6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (tile5_scan_out),
    .scan_out       (tile6_scan_out),
    .hub_req_valid  (hub_req_valid[6]),
    .hub_req_data   (hub_req_data[6*118 +: 118]),
    .hub_req_credit (hub_req_credit[6]),
    .hub_rsp_valid  (hub_rsp_valid[6]),
    .hub_rsp_data   (hub_rsp_data[6*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[6]),
    .leaf_req_valid (leaf_req_valid[6*8 +: 8]),
    .leaf_req_data  (leaf_req_data[6*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[6*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[6*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[6*8*76 +: 8*76])
  );

  // Tile 7, last on scan chains 0 to 7
  ran_tile u_tile7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (tile6_scan_out),
    .scan_out       (scan_out[7:0]),
    .hub_req_valid  (hub_req_valid[7]),
    .hub_req_data   (hub_req_data[7*118 +: 118]),
    .hub_req_credit (hub_req_credit[7]),
    .hub_rsp_valid  (hub_rsp_valid[7]),
    .hub_rsp_data   (hub_rsp_data[7*76 +: 76]),
    .hub_rsp_credit (hub_rsp_credit[7]),
    .leaf_req_valid (leaf_req_valid[7*8 +: 8]),
    .leaf_req_data  (leaf_req_data[7*8*118 +: 8*118]),
    .leaf_req_credit(leaf_req_credit[7*8 +: 8]),
    .leaf_rsp_valid (leaf_rsp_valid[7*8 +: 8]),
    .leaf_rsp_data  (leaf_rsp_data[7*8*76 +: 8*76])
  );

endmodule
