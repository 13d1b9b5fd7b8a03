// Hub configuration registers

module ran_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_write_valid,
  input  logic [7:0]  cfg_write_offset,
  input  logic [63:0] cfg_write_data,
  input  logic [7:0]  cfg_read_offset,
  output logic [63:0] cfg_read_data,
  output logic        cfg_read_error,
  input  logic [17:0] decode_segment,
  output logic        decode_hit,
  output logic [2:0]  decode_tile,
  input  logic        request_drop,
  input  logic        stray_drop,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [4:0]  bist_fail,
  output logic        bist_start
);

  localparam logic [7:0] BIST_CONTROL = 8'h10;
  localparam logic [7:0] BIST_STATUS = 8'h11;
  localparam logic [7:0] HUB_DROPS = 8'h12;

  logic        range_enable [8];
  logic [17:0] range_base [8];
  logic [17:0] range_limit [8];
  logic [7:0]  range_match;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic        unused_write_bits;

  // Ignore the reserved bits of a range write
  assign unused_write_bits = ^{cfg_write_data[62:50], cfg_write_data[31:18]};

  // Tile ranges
  for (genvar t = 0; t < 8; t++) begin : g_range
    logic        range_write;
    logic        range_clock;
    logic        enable;
    logic [17:0] base;
    logic [17:0] limit;

    assign range_write = cfg_write_valid && cfg_write_offset == 8'(t);

    ran_clock_gate u_range_gate (
      .clk        (clk),
      .enable     (range_write || reset),
      .test_enable(scan_en),
      .gated_clk  (range_clock)
    );

    always_ff @(posedge range_clock) begin
      if (reset) begin
        enable <= 1'b0;
        base <= '0;
        limit <= '0;
      end else begin
        enable <= cfg_write_data[63];
        base <= cfg_write_data[17:0];
        limit <= cfg_write_data[49:32];
      end
    end

    assign range_enable[t] = enable;
    assign range_base[t] = base;
    assign range_limit[t] = limit;

    assign range_match[t] = range_enable[t] && decode_segment >= range_base[t] && decode_segment <= range_limit[t];
  end

  // Pick the lowest matching tile
  always_comb begin
    decode_tile = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (range_match[t]) begin
        decode_tile = 3'(t);
      end
    end
  end

  assign decode_hit = |range_match;

  // Start BIST
  assign bist_start = cfg_write_valid && cfg_write_offset == BIST_CONTROL && cfg_write_data[0];

  // Count drops, saturating
  assign drop_sum = {1'b0, drop_count} + 17'(request_drop) + 17'(stray_drop);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // Read registers
  always_comb begin
    cfg_read_data = '0;
    cfg_read_error = 1'b0;
    if (cfg_read_offset[7:3] == 5'd0) begin
      cfg_read_data[63] = range_enable[cfg_read_offset[2:0]];
      cfg_read_data[49:32] = range_limit[cfg_read_offset[2:0]];
      cfg_read_data[17:0] = range_base[cfg_read_offset[2:0]];
    end else if (cfg_read_offset == BIST_STATUS) begin
      cfg_read_data[12:8] = bist_fail;
      cfg_read_data[2] = |bist_fail;
      cfg_read_data[1] = bist_done;
      cfg_read_data[0] = bist_running;
    end else if (cfg_read_offset == HUB_DROPS) begin
      cfg_read_data[15:0] = drop_count;
    end else if (cfg_read_offset != BIST_CONTROL) begin
      cfg_read_error = 1'b1;
    end
  end

endmodule
