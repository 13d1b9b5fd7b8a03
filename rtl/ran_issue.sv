// Hub request issue

module ran_issue (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             issue_valid,
  output logic             issue_ready,
  input  logic             issue_broadcast,
  input  logic             issue_local,
  input  logic             issue_error,
  input  logic [2:0]       issue_tile,
  input  logic [117:0]     issue_request,
  output logic             issue_idle,
  output logic             record_valid,
  input  logic             record_ready,
  output logic [7:0]       record_tag,
  output logic [31:0]      record_data,
  output logic             local_valid,
  input  logic             local_ready,
  output logic [7:0]       local_tag,
  output logic [1:0]       local_status,
  output logic [63:0]      local_data,
  output logic [7:0]       tile_rst_n,
  output logic [7:0]       hub_req_valid,
  output logic [8*118-1:0] hub_req_data,
  input  logic [7:0]       hub_req_credit
);

  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] CFG_READ = 4'd4;

  logic [3:0] opcode;
  logic       is_read;
  logic       to_tile;
  logic [7:0] has_credit;
  logic [7:0] load;

  assign opcode = issue_request[117:114];
  assign is_read = opcode == READ || opcode == CFG_READ;
  assign to_tile = !issue_broadcast && !issue_local;

  // Send the record of a tile read in the cycle it enters its output register
  assign record_valid = issue_valid && to_tile && is_read && has_credit[issue_tile];
  assign record_tag = issue_request[113:106];
  assign record_data = {opcode, issue_tile, issue_request[88:64]};

  // Answer locally
  assign local_valid = issue_valid && issue_local;
  assign local_tag = issue_request[113:106];
  assign local_status = {1'b0, issue_error};
  assign local_data = issue_request[63:0];

  // Accept the head request
  always_comb begin
    if (issue_local) begin
      issue_ready = local_ready;
    end else if (issue_broadcast) begin
      issue_ready = &has_credit;
    end else begin
      issue_ready = has_credit[issue_tile] && (!is_read || record_ready);
    end
  end

  // Output register and request credits per tile
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [3:0]   credit;
    logic [117:0] request;
    logic         request_clock;

    assign has_credit[t] = credit != 4'd0;
    assign load[t] = issue_valid && issue_ready && (issue_broadcast || (to_tile && issue_tile == 3'(t)));

    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= 4'd0;
      end else begin
        credit <= credit + 4'(hub_req_credit[t]) - 4'(load[t]);
      end
    end

    ran_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (load[t]),
      .test_enable(scan_en),
      .gated_clk  (request_clock)
    );

    always_ff @(posedge request_clock) begin
      request <= issue_request;
    end

    assign hub_req_data[t*118 +: 118] = request;
  end

  // Mark each request valid for its one transfer cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      hub_req_valid <= '0;
    end else begin
      hub_req_valid <= load;
    end
  end

  assign issue_idle = hub_req_valid == 8'd0;

  // Drive tile resets from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_rst_n <= '0;
    end else begin
      tile_rst_n <= '1;
    end
  end

endmodule
