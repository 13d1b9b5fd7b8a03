// Tile response merge

module ran_rsp_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [7:0]   hub_req_credit,
  input  logic [7:0]   hub_rsp_valid,
  input  logic [607:0] hub_rsp_data,
  output logic [7:0]   hub_rsp_credit,

  input  logic         local_valid,
  output logic         local_ready,
  input  logic [7:0]   local_tag,
  input  logic [1:0]   local_status,
  input  logic [63:0]  local_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_local,
  output logic [2:0]   out_tile,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_status,
  output logic [63:0]  out_data
);

  localparam int TILES = 8;
  localparam int ENTRIES = 4;
  localparam int FIELDS = 74;

  logic [FIELDS-1:0] head [TILES];
  logic [TILES-1:0]  waiting;
  logic [TILES:0]    requests;
  logic [TILES:0]    above_last;
  logic [TILES:0]    requests_above;
  logic [TILES:0]    grant;
  logic [TILES:0]    last_grant;
  logic              output_free;
  logic              load;
  logic [FIELDS-1:0] selected;
  logic [2:0]        selected_tile;
  logic              output_clk;
  logic [15:0]       unused_kind;
  logic              local_held;
  logic              local_take;
  logic              local_clk;
  logic [FIELDS-1:0] local_value;
  logic [FIELDS-1:0] local_offer;

  // Response FIFO and credits of each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [2:0]        write_pointer;
    logic [2:0]        write_pointer_next;
    logic [2:0]        read_pointer;
    logic [2:0]        read_pointer_next;
    logic [FIELDS-1:0] entry_data [ENTRIES];
    logic              pop;
    logic              started;
    logic              first_credit;
    logic [2:0]        owed;
    logic              credit_due;

    // Write entries straight from the tile port
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic              entry_enable;
      logic              entry_clk;
      logic [FIELDS-1:0] entry_value;

      assign entry_enable = hub_rsp_valid[t] & (write_pointer[1:0] == 2'(e));

      ran_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_enable),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= hub_rsp_data[t*76 +: FIELDS];
      end

      // Offer the entry when it is the head of a granted tile
      assign entry_data[e] = {FIELDS{grant[t] & (read_pointer[1:0] == 2'(e))}} & entry_value;
    end

    assign unused_kind[2*t +: 2] = hub_rsp_data[t*76+74 +: 2];

    // Advance the pointers and keep the waiting flag in a flop
    assign pop = grant[t] & load;
    assign write_pointer_next = write_pointer + 3'(hub_rsp_valid[t]);
    assign read_pointer_next = read_pointer + 3'(pop);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        waiting[t] <= 1'b0;
      end else begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        waiting[t] <= write_pointer_next != read_pointer_next;
      end
    end

    assign head[t] = entry_data[0] | entry_data[1] | entry_data[2] | entry_data[3];

    // Owe the tile 4 credits once it is out of reset, then one per freed entry
    assign first_credit = hub_req_credit[t] & !started;
    assign credit_due = owed != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        started <= 1'b0;
      end else if (first_credit) begin
        started <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        owed <= '0;
      end else begin
        owed <= owed + (first_credit ? 3'd4 : 3'd0) + 3'(pop) - 3'(credit_due);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        hub_rsp_credit[t] <= 1'b0;
      end else begin
        hub_rsp_credit[t] <= credit_due;
      end
    end
  end

  // Hold one hub answer, so that local_ready comes from a flop
  assign local_ready = !local_held;
  assign local_take = local_valid & !local_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_held <= 1'b0;
    end else if (local_take) begin
      local_held <= 1'b1;
    end else if (grant[TILES] & load) begin
      local_held <= 1'b0;
    end
  end

  ran_clock_gate u_local_gate (
    .clk        (clk),
    .enable     (local_take),
    .test_enable(scan_en),
    .gated_clk  (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_value <= {local_status, local_tag, local_data};
  end

  // Pick the next requester after the last grant
  assign requests = {local_held, waiting};
  assign above_last = ~((last_grant << 1) - 9'd1);
  assign requests_above = requests & above_last;

  always_comb begin
    if (requests_above != '0) begin
      grant = requests_above & (~requests_above + 9'd1);
    end else begin
      grant = requests & (~requests + 9'd1);
    end
  end

  assign output_free = !out_valid | out_ready;
  assign load = output_free & (requests != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 9'd1;
    end else if (load) begin
      last_grant <= grant;
    end
  end

  // Merge the granted response
  assign local_offer = {FIELDS{grant[TILES]}} & local_value;
  assign selected = local_offer | head[0] | head[1] | head[2] | head[3] | head[4] | head[5] | head[6] | head[7];
  assign selected_tile[0] = |(grant[7:0] & 8'b1010_1010);
  assign selected_tile[1] = |(grant[7:0] & 8'b1100_1100);
  assign selected_tile[2] = |(grant[7:0] & 8'b1111_0000);

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= load;
    end
  end

  ran_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_local <= grant[TILES];
    out_tile <= selected_tile;
    out_status <= selected[73:72];
    out_tag <= selected[71:64];
    out_data <= selected[63:0];
  end

endmodule
