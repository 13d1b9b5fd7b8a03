// Hub

module ran_hub (
  input  logic             core_clk,
  input  logic             host_clk,
  input  logic             core_rst_n,
  input  logic             host_rst_n,
  input  logic             scan_en,
  input  logic [4:0]       scan_in,
  output logic [4:0]       scan_out,

  input  logic             host_req_valid,
  output logic             host_req_ready,
  input  logic [127:0]     host_req_data,
  output logic             host_rsp_valid,
  input  logic             host_rsp_ready,
  output logic [63:0]      host_rsp_data,
  output logic [1:0]       host_rsp_status,

  output logic [7:0]       tile_rst_n,
  output logic [7:0]       hub_req_valid,
  output logic [8*118-1:0] hub_req_data,
  input  logic [7:0]       hub_req_credit,
  input  logic [7:0]       hub_rsp_valid,
  input  logic [8*76-1:0]  hub_rsp_data,
  output logic [7:0]       hub_rsp_credit
);

  // Resets and host crossing
  logic         core_reset;
  logic         host_reset_seen;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         read_taken;
  logic         rsp_push;
  logic [63:0]  rsp_data;
  logic [1:0]   rsp_status;
  logic [3:0]   rsp_free;

  // Configuration
  logic         cfg_write_valid;
  logic [7:0]   cfg_write_offset;
  logic [63:0]  cfg_write_data;
  logic [7:0]   cfg_read_offset;
  logic [63:0]  cfg_read_data;
  logic         cfg_read_error;
  logic [17:0]  decode_segment;
  logic         decode_hit;
  logic [2:0]   decode_tile;
  logic         request_drop;
  logic         stray_drop;

  // Issue
  logic         issue_valid;
  logic         issue_ready;
  logic         issue_broadcast;
  logic         issue_local;
  logic         issue_error;
  logic [2:0]   issue_tile;
  logic [117:0] issue_request;
  logic         issue_idle;
  logic         retire;
  logic [7:0]   unused_next_tag;

  // Records and hub answers
  logic         record_valid;
  logic         record_ready;
  logic [7:0]   record_tag;
  logic [31:0]  record_data;
  logic         local_valid;
  logic         local_ready;
  logic [7:0]   local_tag;
  logic [1:0]   local_status;
  logic [63:0]  local_data;

  // Merged and checked responses
  logic         merged_valid;
  logic         merged_ready;
  logic         merged_local;
  logic [2:0]   merged_tile;
  logic [7:0]   merged_tag;
  logic [1:0]   merged_status;
  logic [63:0]  merged_data;
  logic         checked_valid;
  logic [7:0]   checked_tag;
  logic [1:0]   checked_status;
  logic [63:0]  checked_data;

  // Memory BIST
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic         wcb_bist_select;
  logic         wcb_bist_ce;
  logic         wcb_bist_we;
  logic [6:0]   wcb_bist_addr;
  logic [63:0]  wcb_bist_wdata;
  logic [63:0]  wcb_data0_rdata;
  logic [63:0]  wcb_data1_rdata;
  logic [63:0]  wcb_tag_rdata;
  logic         tag_table_bist_select;
  logic         tag_table_bist_ce;
  logic         tag_table_bist_we;
  logic [7:0]   tag_table_bist_addr;
  logic [31:0]  tag_table_bist_wdata;
  logic [31:0]  tag_table_rdata;
  logic         rob_bist_select;
  logic         rob_bist_ce;
  logic         rob_bist_we;
  logic [7:0]   rob_bist_addr;
  logic [63:0]  rob_bist_wdata;
  logic [63:0]  rob_rdata;

  // Chains are stitched after placement
  logic [4:0]   unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Host interface
  ran_host_if u_host_if (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_en        (scan_en),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_status(host_rsp_status),
    .core_reset     (core_reset),
    .host_reset_seen(host_reset_seen),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .read_taken     (read_taken),
    .rsp_push       (rsp_push),
    .rsp_data       (rsp_data),
    .rsp_status     (rsp_status),
    .rsp_free       (rsp_free)
  );

  // Configuration registers
  ran_cfg u_cfg (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cfg_write_valid (cfg_write_valid),
    .cfg_write_offset(cfg_write_offset),
    .cfg_write_data  (cfg_write_data),
    .cfg_read_offset (cfg_read_offset),
    .cfg_read_data   (cfg_read_data),
    .cfg_read_error  (cfg_read_error),
    .decode_segment  (decode_segment),
    .decode_hit      (decode_hit),
    .decode_tile     (decode_tile),
    .request_drop    (request_drop),
    .stray_drop      (stray_drop),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_start      (bist_start)
  );

  // Write-combine buffer
  ran_wcb u_wcb (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .next_tag        (unused_next_tag),
    .retire          (retire),
    .cfg_write_valid (cfg_write_valid),
    .cfg_write_offset(cfg_write_offset),
    .cfg_write_data  (cfg_write_data),
    .cfg_read_offset (cfg_read_offset),
    .cfg_read_data   (cfg_read_data),
    .cfg_read_error  (cfg_read_error),
    .decode_segment  (decode_segment),
    .decode_hit      (decode_hit),
    .decode_tile     (decode_tile),
    .request_drop    (request_drop),
    .bist_running    (bist_running),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_broadcast (issue_broadcast),
    .issue_local     (issue_local),
    .issue_error     (issue_error),
    .issue_tile      (issue_tile),
    .issue_request   (issue_request),
    .issue_idle      (issue_idle),
    .wcb_bist_select (wcb_bist_select),
    .wcb_bist_ce     (wcb_bist_ce),
    .wcb_bist_we     (wcb_bist_we),
    .wcb_bist_addr   (wcb_bist_addr),
    .wcb_bist_wdata  (wcb_bist_wdata),
    .wcb_data0_rdata (wcb_data0_rdata),
    .wcb_data1_rdata (wcb_data1_rdata),
    .wcb_tag_rdata   (wcb_tag_rdata)
  );

  // Tile issue registers
  ran_issue u_issue (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_broadcast(issue_broadcast),
    .issue_local    (issue_local),
    .issue_error    (issue_error),
    .issue_tile     (issue_tile),
    .issue_request  (issue_request),
    .issue_idle     (issue_idle),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_tag     (record_tag),
    .record_data    (record_data),
    .local_valid    (local_valid),
    .local_ready    (local_ready),
    .local_tag      (local_tag),
    .local_status   (local_status),
    .local_data     (local_data),
    .tile_rst_n     (tile_rst_n),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit)
  );

  // Tile responses and hub answers
  ran_rsp_merge u_rsp_merge (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .hub_req_credit(hub_req_credit),
    .hub_rsp_valid (hub_rsp_valid),
    .hub_rsp_data  (hub_rsp_data),
    .hub_rsp_credit(hub_rsp_credit),
    .local_valid   (local_valid),
    .local_ready   (local_ready),
    .local_tag     (local_tag),
    .local_status  (local_status),
    .local_data    (local_data),
    .out_valid     (merged_valid),
    .out_ready     (merged_ready),
    .out_local     (merged_local),
    .out_tile      (merged_tile),
    .out_tag       (merged_tag),
    .out_status    (merged_status),
    .out_data      (merged_data)
  );

  // Tag check
  ran_tag_table u_tag_check (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_tag  (record_tag),
    .record_data (record_data),
    .in_valid    (merged_valid),
    .in_ready    (merged_ready),
    .in_local    (merged_local),
    .in_tile     (merged_tile),
    .in_tag      (merged_tag),
    .in_status   (merged_status),
    .in_data     (merged_data),
    .out_valid   (checked_valid),
    .out_tag     (checked_tag),
    .out_status  (checked_status),
    .out_data    (checked_data),
    .stray_drop  (stray_drop),
    .bist_select (tag_table_bist_select),
    .bist_ce     (tag_table_bist_ce),
    .bist_we     (tag_table_bist_we),
    .bist_addr   (tag_table_bist_addr),
    .bist_wdata  (tag_table_bist_wdata),
    .rdata       (tag_table_rdata)
  );

  // Reorder buffer
  ran_rob u_reorder (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .in_valid       (checked_valid),
    .in_tag         (checked_tag),
    .in_status      (checked_status),
    .in_data        (checked_data),
    .read_taken     (read_taken),
    .host_reset_seen(host_reset_seen),
    .retire         (retire),
    .push           (rsp_push),
    .push_data      (rsp_data),
    .push_status    (rsp_status),
    .push_free      (rsp_free),
    .bist_select    (rob_bist_select),
    .bist_ce        (rob_bist_ce),
    .bist_we        (rob_bist_we),
    .bist_addr      (rob_bist_addr),
    .bist_wdata     (rob_bist_wdata),
    .rdata          (rob_rdata)
  );

  // Memory BIST
  ran_mbist u_mbist (
    .clk                  (core_clk),
    .reset                (core_reset),
    .bist_start           (bist_start),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .wcb_bist_select      (wcb_bist_select),
    .wcb_bist_ce          (wcb_bist_ce),
    .wcb_bist_we          (wcb_bist_we),
    .wcb_bist_addr        (wcb_bist_addr),
    .wcb_bist_wdata       (wcb_bist_wdata),
    .wcb_data0_rdata      (wcb_data0_rdata),
    .wcb_data1_rdata      (wcb_data1_rdata),
    .wcb_tag_rdata        (wcb_tag_rdata),
    .tag_table_bist_select(tag_table_bist_select),
    .tag_table_bist_ce    (tag_table_bist_ce),
    .tag_table_bist_we    (tag_table_bist_we),
    .tag_table_bist_addr  (tag_table_bist_addr),
    .tag_table_bist_wdata (tag_table_bist_wdata),
    .tag_table_rdata      (tag_table_rdata),
    .rob_bist_select      (rob_bist_select),
    .rob_bist_ce          (rob_bist_ce),
    .rob_bist_we          (rob_bist_we),
    .rob_bist_addr        (rob_bist_addr),
    .rob_bist_wdata       (rob_bist_wdata),
    .rob_rdata            (rob_rdata)
  );

endmodule
