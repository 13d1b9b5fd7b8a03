// Read tag table

module ran_tag_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [7:0]  record_tag,
  input  logic [31:0] record_data,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_local,
  input  logic [2:0]  in_tile,
  input  logic [7:0]  in_tag,
  input  logic [1:0]  in_status,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [1:0]  out_status,
  output logic [63:0] out_data,
  output logic        stray_drop,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata
);

  logic         lookup_wanted;
  logic         record_turn;
  logic         record_write;
  logic         lookup;
  logic         advance;
  logic         check_valid;
  logic         check_local;
  logic [2:0]   check_tile;
  logic [7:0]   check_tag;
  logic [1:0]   check_status;
  logic [63:0]  check_data;
  logic         check_clk;
  logic         record_tile_match;
  logic         pass;
  logic         result_clk;
  logic [255:0] outstanding;
  logic [255:0] outstanding_set;
  logic [255:0] outstanding_clear;

  // Share the single port. A lookup goes first, and a record that waited behind it gets the next
  // cycle. Both readies then come from flops, so neither side's valid reaches the other's ready.
  assign lookup_wanted = in_valid & !in_local;
  assign record_ready = !lookup_wanted | record_turn;
  assign record_write = record_valid & record_ready;
  assign lookup = lookup_wanted & !record_turn;
  assign in_ready = in_local | !record_turn;
  assign advance = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_turn <= 1'b0;
    end else begin
      record_turn <= lookup & record_valid;
    end
  end

  ran_sram_256x32 u_tag_table (
    .clk        (clk),
    .ce         (record_write | lookup),
    .we         (record_write),
    .addr       (record_write ? record_tag : in_tag),
    .wdata      (record_data),
    .rdata      (rdata),
    .bist_select(bist_select),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Hold the response while its record is read
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= advance;
    end
  end

  ran_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_local <= in_local;
    check_tile <= in_tile;
    check_tag <= in_tag;
    check_status <= in_status;
    check_data <= in_data;
  end

  // Check the tag and tile against the record
  assign record_tile_match = rdata[27:25] == check_tile;
  assign pass = check_valid & (check_local | (outstanding[check_tag] & record_tile_match));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      stray_drop <= 1'b0;
    end else begin
      out_valid <= pass;
      stray_drop <= check_valid & !pass;
    end
  end

  ran_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (check_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_tag <= check_tag;
    out_status <= check_status;
    out_data <= check_data;
  end

  // Set a tag at its record, clear it at its checked response
  always_comb begin
    outstanding_set = '0;
    outstanding_clear = '0;
    outstanding_set[record_tag] = record_write;
    outstanding_clear[check_tag] = pass & !check_local;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~outstanding_clear) | outstanding_set;
    end
  end

endmodule
