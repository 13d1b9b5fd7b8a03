// Root router

module ran_root_router (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         reset_port,
  input  logic         scan_en,
  input  logic         hub_req_valid,
  input  logic [117:0] hub_req_data,
  output logic         hub_req_credit,
  output logic         hub_rsp_valid,
  output logic [75:0]  hub_rsp_data,
  input  logic         hub_rsp_credit,
  output logic         mid_a_req_valid,
  input  logic         mid_a_req_ready,
  output logic [117:0] mid_a_req_data,
  input  logic         mid_a_rsp_valid,
  output logic         mid_a_rsp_ready,
  input  logic [75:0]  mid_a_rsp_data,
  output logic         mid_b_req_valid,
  input  logic         mid_b_req_ready,
  output logic [117:0] mid_b_req_data,
  input  logic         mid_b_rsp_valid,
  output logic         mid_b_rsp_ready,
  input  logic [75:0]  mid_b_rsp_data
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BROADCAST = 4'd3;
  localparam logic [3:0] OPCODE_CFG_READ = 4'd4;
  localparam logic [3:0] OPCODE_CFG_WRITE = 4'd5;
  localparam logic [7:0] REGISTER_MID_RANGE_A = 8'h00;
  localparam logic [7:0] REGISTER_MID_RANGE_B = 8'h01;
  localparam logic [7:0] REGISTER_ROOT_DROPS = 8'h30;
  localparam logic [7:0] REGISTER_MID_A_DROPS = 8'h31;
  localparam logic [7:0] REGISTER_MID_B_DROPS = 8'h32;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_CFG_READ = 2'b10;
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DECODE_ERROR = 2'd1;
  localparam logic [1:0] SOURCE_MID_A = 2'd0;
  localparam logic [1:0] SOURCE_MID_B = 2'd1;
  localparam logic [1:0] SOURCE_ANSWER = 2'd2;

  // Enter reset at the first edge that sees the port low, leave it with the rest of the tile
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in | reset_port;
  end

  // Input FIFO, written straight from the hub port, with one-hot pointers
  logic         fifo_write;
  logic         fifo_pop;
  logic         fifo_empty;
  logic [7:0]   write_select;
  logic [7:0]   read_select;
  logic [3:0]   fifo_count;
  logic [117:0] fifo_data [8];
  logic [117:0] fifo_head;

  assign fifo_write = hub_req_valid & ~reset;
  assign fifo_empty = fifo_count == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 8'd1;
      read_select <= 8'd1;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_write) begin
        write_select <= {write_select[6:0], write_select[7]};
      end
      if (fifo_pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      fifo_count <= fifo_count + 4'(fifo_write) - 4'(fifo_pop);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    logic         fifo_clk;
    logic [117:0] word;

    ran_clock_gate u_gate (
      .clk        (clk),
      .enable     ((fifo_write & write_select[i]) | reset),
      .test_enable(scan_en),
      .gated_clk  (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      word <= hub_req_data;
    end

    assign fifo_data[i] = word;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < 8; i++) begin
      fifo_head = fifo_head | (fifo_data[i] & {118{read_select[i]}});
    end
  end

  // Head register, which keeps the FIFO read multiplexer out of the decode path
  logic         head_valid;
  logic         head_advance;
  logic         head_clk;
  logic         decode_leave;
  logic [117:0] head;

  assign head_advance = head_valid & decode_leave;
  assign fifo_pop = ~fifo_empty & (~head_valid | head_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_advance) | fifo_pop;
    end
  end

  ran_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (fifo_pop | reset),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_head;
  end

  // Return a request credit per freed entry, after 8 initial credits.
  // Port valids are also held low from the edge that sees the port in reset, before the unit itself is.
  logic [3:0] credit_pending;
  logic       credit_send;

  assign credit_send = (credit_pending != 4'd0) | fifo_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pending <= 4'd8;
      hub_req_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + 4'(fifo_pop) - 4'(credit_send);
      hub_req_credit <= credit_send & ~reset_port;
    end
  end

  // Root registers
  logic [36:0] mid_range_a;
  logic [36:0] mid_range_b;
  logic [15:0] drop_count;
  logic [63:0] mid_range_a_value;
  logic [63:0] mid_range_b_value;

  assign mid_range_a_value = {mid_range_a[36], 13'd0, mid_range_a[35:18], 14'd0, mid_range_a[17:0]};
  assign mid_range_b_value = {mid_range_b[36], 13'd0, mid_range_b[35:18], 14'd0, mid_range_b[17:0]};

  // Decode the head request
  logic [3:0]  head_opcode;
  logic [7:0]  head_register;
  logic        head_read;
  logic        head_write;
  logic        head_broadcast;
  logic        head_cfg_read;
  logic        head_cfg_write;
  logic        head_cfg;
  logic        head_unknown;
  logic        hit_a;
  logic        hit_b;
  logic        register_leaf;
  logic        cfg_to_a;
  logic        cfg_to_b;
  logic        route_a;
  logic        route_b;

  assign head_opcode = head[117:114];
  assign head_register = head[71:64];
  assign head_read = head_opcode == OPCODE_READ;
  assign head_write = head_opcode == OPCODE_WRITE;
  assign head_broadcast = head_opcode == OPCODE_BROADCAST;
  assign head_cfg_read = head_opcode == OPCODE_CFG_READ;
  assign head_cfg_write = head_opcode == OPCODE_CFG_WRITE;
  assign head_cfg = head_cfg_read | head_cfg_write;
  assign head_unknown = ~(head_read | head_write | head_broadcast | head_cfg);

  ran_range_match u_match_a (
    .range_value(mid_range_a),
    .segment    (head[105:88]),
    .hit        (hit_a)
  );

  ran_range_match u_match_b (
    .range_value(mid_range_b),
    .segment    (head[105:88]),
    .hit        (hit_b)
  );

  // Send LEAF_RANGE_l and LEAF_CREDIT_l to the mid router of leaf l
  assign register_leaf = (head_register[7:6] == 2'b00) & (head_register[5] ^ head_register[4]) & ~head_register[3];
  assign cfg_to_a = (head_cfg & register_leaf & ~head_register[2]) | (head_cfg_read & (head_register == REGISTER_MID_A_DROPS));
  assign cfg_to_b = (head_cfg & register_leaf & head_register[2]) | (head_cfg_read & (head_register == REGISTER_MID_B_DROPS));

  // Route by mid range, the lower range first
  assign route_a = (head_read | head_write) & hit_a;
  assign route_b = (head_read | head_write) & ~hit_a & hit_b;

  // Decode register
  logic         decode_send_a;
  logic         decode_send_b;
  logic         decode_answer;
  logic         decode_drop;
  logic         decode_answer_cfg;
  logic         decode_answer_error;
  logic         decode_select_range_a;
  logic         decode_select_range_b;
  logic         decode_select_drops;
  logic         decode_clk;
  logic [117:0] decode_request;
  logic         answer_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_send_a <= 1'b0;
      decode_send_b <= 1'b0;
      decode_answer <= 1'b0;
      decode_drop <= 1'b0;
      decode_answer_cfg <= 1'b0;
      decode_answer_error <= 1'b0;
      decode_select_range_a <= 1'b0;
      decode_select_range_b <= 1'b0;
      decode_select_drops <= 1'b0;
    end else begin
      if (decode_leave) begin
        decode_send_a <= head_valid & (route_a | head_broadcast | cfg_to_a);
        decode_send_b <= head_valid & (route_b | head_broadcast | cfg_to_b);
        decode_answer <= head_valid & ((head_read & ~hit_a & ~hit_b) | (head_cfg_read & ~cfg_to_a & ~cfg_to_b));
        decode_drop <= head_valid & ((head_write & ~hit_a & ~hit_b) | head_unknown);
      end
      if (head_advance) begin
        decode_answer_cfg <= head_cfg_read;
        decode_answer_error <= head_read | ((head_register != REGISTER_MID_RANGE_A) & (head_register != REGISTER_MID_RANGE_B) & (head_register != REGISTER_ROOT_DROPS));
        decode_select_range_a <= head_cfg_read & (head_register == REGISTER_MID_RANGE_A);
        decode_select_range_b <= head_cfg_read & (head_register == REGISTER_MID_RANGE_B);
        decode_select_drops <= head_cfg_read & (head_register == REGISTER_ROOT_DROPS);
      end
    end
  end

  ran_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (head_advance | reset),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_request <= head;
  end

  // Leave the decode register once every target can take the request
  assign decode_leave = (~decode_send_a | mid_a_req_ready) & (~decode_send_b | mid_b_req_ready) & (~decode_answer | answer_free);

  assign mid_a_req_valid = decode_send_a & decode_leave;
  assign mid_b_req_valid = decode_send_b & decode_leave;
  assign mid_a_req_data = decode_request;
  assign mid_b_req_data = decode_request;

  // Write mid ranges as the request enters the decode register, so the next one sees them
  logic range_a_write;
  logic range_b_write;
  logic range_a_clk;
  logic range_b_clk;

  assign range_a_write = head_advance & head_cfg_write & (head_register == REGISTER_MID_RANGE_A);
  assign range_b_write = head_advance & head_cfg_write & (head_register == REGISTER_MID_RANGE_B);

  ran_clock_gate u_range_a_gate (
    .clk        (clk),
    .enable     (range_a_write | reset),
    .test_enable(scan_en),
    .gated_clk  (range_a_clk)
  );

  ran_clock_gate u_range_b_gate (
    .clk        (clk),
    .enable     (range_b_write | reset),
    .test_enable(scan_en),
    .gated_clk  (range_b_clk)
  );

  always_ff @(posedge range_a_clk) begin
    if (reset) begin
      mid_range_a <= '0;
    end else begin
      mid_range_a <= {head[63], head[49:32], head[17:0]};
    end
  end

  always_ff @(posedge range_b_clk) begin
    if (reset) begin
      mid_range_b <= '0;
    end else begin
      mid_range_b <= {head[63], head[49:32], head[17:0]};
    end
  end

  // Count dropped writes
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else if (decode_drop & ~&drop_count) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Local answer register
  logic        answer_valid;
  logic        answer_load;
  logic        answer_clk;
  logic [63:0] answer_value;
  logic [75:0] answer_data;
  logic        grant_answer;

  assign answer_load = decode_answer & decode_leave;
  assign answer_free = ~answer_valid | grant_answer;

  always_comb begin
    if (decode_select_range_a) begin
      answer_value = mid_range_a_value;
    end else if (decode_select_range_b) begin
      answer_value = mid_range_b_value;
    end else if (decode_select_drops) begin
      answer_value = {48'd0, drop_count};
    end else begin
      answer_value = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= (answer_valid & ~grant_answer) | answer_load;
    end
  end

  ran_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (answer_load | reset),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= {
      decode_answer_cfg ? KIND_CFG_READ : KIND_READ,
      decode_answer_error ? STATUS_DECODE_ERROR : STATUS_OKAY,
      decode_request[113:106],
      answer_value
    };
  end

  // Merge registers for the mid routers
  logic        merge_a_valid;
  logic        merge_b_valid;
  logic        merge_a_load;
  logic        merge_b_load;
  logic        merge_a_clk;
  logic        merge_b_clk;
  logic [75:0] merge_a_data;
  logic [75:0] merge_b_data;
  logic        grant_a;
  logic        grant_b;

  assign mid_a_rsp_ready = ~merge_a_valid | grant_a;
  assign mid_b_rsp_ready = ~merge_b_valid | grant_b;
  assign merge_a_load = mid_a_rsp_valid & mid_a_rsp_ready;
  assign merge_b_load = mid_b_rsp_valid & mid_b_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_a_valid <= 1'b0;
      merge_b_valid <= 1'b0;
    end else begin
      merge_a_valid <= (merge_a_valid & ~grant_a) | merge_a_load;
      merge_b_valid <= (merge_b_valid & ~grant_b) | merge_b_load;
    end
  end

  ran_clock_gate u_merge_a_gate (
    .clk        (clk),
    .enable     (merge_a_load | reset),
    .test_enable(scan_en),
    .gated_clk  (merge_a_clk)
  );

  ran_clock_gate u_merge_b_gate (
    .clk        (clk),
    .enable     (merge_b_load | reset),
    .test_enable(scan_en),
    .gated_clk  (merge_b_clk)
  );

  always_ff @(posedge merge_a_clk) begin
    merge_a_data <= mid_a_rsp_data;
  end

  always_ff @(posedge merge_b_clk) begin
    merge_b_data <= mid_b_rsp_data;
  end

  // Pick a source round robin while a response credit is held
  logic [3:0] response_credits;
  logic       output_load;
  logic [1:0] last_source;
  logic       output_clk;
  logic [75:0] output_word;

  assign output_load = (response_credits != 4'd0) & (merge_a_valid | merge_b_valid | answer_valid);

  always_comb begin
    grant_a = 1'b0;
    grant_b = 1'b0;
    grant_answer = 1'b0;
    case (last_source)
      SOURCE_MID_A: begin
        if (merge_b_valid) begin
          grant_b = output_load;
        end else if (answer_valid) begin
          grant_answer = output_load;
        end else begin
          grant_a = output_load;
        end
      end
      SOURCE_MID_B: begin
        if (answer_valid) begin
          grant_answer = output_load;
        end else if (merge_a_valid) begin
          grant_a = output_load;
        end else begin
          grant_b = output_load;
        end
      end
      default: begin
        if (merge_a_valid) begin
          grant_a = output_load;
        end else if (merge_b_valid) begin
          grant_b = output_load;
        end else begin
          grant_answer = output_load;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_source <= SOURCE_ANSWER;
      response_credits <= 4'd0;
      hub_rsp_valid <= 1'b0;
    end else begin
      if (grant_a) begin
        last_source <= SOURCE_MID_A;
      end else if (grant_b) begin
        last_source <= SOURCE_MID_B;
      end else if (grant_answer) begin
        last_source <= SOURCE_ANSWER;
      end
      response_credits <= response_credits + 4'(hub_rsp_credit) - 4'(output_load);
      hub_rsp_valid <= output_load & ~reset_port;
    end
  end

  // Hub port output register
  ran_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load | reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (grant_a) begin
      output_word <= merge_a_data;
    end else if (grant_b) begin
      output_word <= merge_b_data;
    end else begin
      output_word <= answer_data;
    end
  end

  assign hub_rsp_data = output_word;

endmodule
