// Memory BIST

module ran_mbist (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_start,
  output logic        bist_running,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic        wcb_bist_select,
  output logic        wcb_bist_ce,
  output logic        wcb_bist_we,
  output logic [6:0]  wcb_bist_addr,
  output logic [63:0] wcb_bist_wdata,
  input  logic [63:0] wcb_data0_rdata,
  input  logic [63:0] wcb_data1_rdata,
  input  logic [63:0] wcb_tag_rdata,
  output logic        tag_table_bist_select,
  output logic        tag_table_bist_ce,
  output logic        tag_table_bist_we,
  output logic [7:0]  tag_table_bist_addr,
  output logic [31:0] tag_table_bist_wdata,
  input  logic [31:0] tag_table_rdata,
  output logic        rob_bist_select,
  output logic        rob_bist_ce,
  output logic        rob_bist_we,
  output logic [7:0]  rob_bist_addr,
  output logic [63:0] rob_bist_wdata,
  input  logic [63:0] rob_rdata
);

  logic       finishing;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic       active;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_operation;
  logic       write_value;
  logic       read_expect;
  logic       last_address;
  logic       last_operation;
  logic       check_valid;
  logic       check_narrow;
  logic       check_expect;
  logic [4:0] mismatch;

  // Decode the March C- element
  assign active = bist_running && !finishing;
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_operation = has_read && !second_operation;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign read_expect = element == 3'd2 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_operation = element == 3'd5 && last_address;

  // Step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_running <= 1'b0;
      finishing <= 1'b0;
      bist_done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
    end else if (bist_start && !bist_running) begin
      bist_running <= 1'b1;
      bist_done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
    end else if (finishing) begin
      finishing <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b1;
    end else if (bist_running) begin
      if (has_read && has_write && !second_operation) begin
        second_operation <= 1'b1;
      end else if (last_operation) begin
        finishing <= 1'b1;
      end else if (last_address) begin
        second_operation <= 1'b0;
        element <= element + 3'd1;
        if (element == 3'd3) begin
          address <= 8'd255;
        end else if (element != 3'd2) begin
          address <= 8'd0;
        end
      end else begin
        second_operation <= 1'b0;
        if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // Drive the five SRAMs in parallel
  assign wcb_bist_select = bist_running;
  assign wcb_bist_ce = active && !address[7];
  assign wcb_bist_we = !read_operation;
  assign wcb_bist_addr = address[6:0];
  assign wcb_bist_wdata = {64{write_value}};

  assign tag_table_bist_select = bist_running;
  assign tag_table_bist_ce = active;
  assign tag_table_bist_we = !read_operation;
  assign tag_table_bist_addr = address;
  assign tag_table_bist_wdata = {32{write_value}};

  assign rob_bist_select = bist_running;
  assign rob_bist_ce = active;
  assign rob_bist_we = !read_operation;
  assign rob_bist_addr = address;
  assign rob_bist_wdata = {64{write_value}};

  // Check read data one cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_narrow <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check_valid <= active && read_operation;
      check_narrow <= !address[7];
      check_expect <= read_expect;
    end
  end

  assign mismatch[0] = check_narrow && wcb_data0_rdata != {64{check_expect}};
  assign mismatch[1] = check_narrow && wcb_data1_rdata != {64{check_expect}};
  assign mismatch[2] = check_narrow && wcb_tag_rdata != {64{check_expect}};
  assign mismatch[3] = tag_table_rdata != {32{check_expect}};
  assign mismatch[4] = rob_rdata != {64{check_expect}};

  // Record failing SRAMs
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_fail <= '0;
    end else if (bist_start && !bist_running) begin
      bist_fail <= '0;
    end else if (check_valid) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
