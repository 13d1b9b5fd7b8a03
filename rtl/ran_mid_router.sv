// Mid router

module ran_mid_router #(
  parameter int MID_RSP_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         reset_port,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [117:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [75:0]  rsp_data,
  output logic [3:0]   leaf_req_valid,
  output logic [471:0] leaf_req_data,
  input  logic [3:0]   leaf_req_credit,
  input  logic [3:0]   leaf_rsp_valid,
  input  logic [303:0] leaf_rsp_data
);

  localparam int ENTRIES = MID_RSP_ENTRIES;
  localparam int INDEX_BITS = (ENTRIES > 4) ? 3 : ((ENTRIES > 2) ? 2 : 1);
  localparam int COUNT_BITS = (ENTRIES > 7) ? 4 : ((ENTRIES > 3) ? 3 : 2);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(ENTRIES);
  localparam int WORD_BITS = 126;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BROADCAST = 4'd3;
  localparam logic [3:0] OPCODE_CFG_READ = 4'd4;
  localparam logic [3:0] OPCODE_CFG_WRITE = 4'd5;
  localparam logic [1:0] GROUP_RANGE = 2'b01;
  localparam logic [1:0] GROUP_CREDIT = 2'b10;
  localparam logic [1:0] GROUP_DROPS = 2'b11;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_CFG_READ = 2'b10;
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DECODE_ERROR = 2'd1;

  // Enter reset at the first edge that sees the port low, leave it with the rest of the tile
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in | reset_port;
  end

  // Configuration state
  logic [36:0] leaf_range [4];
  logic [3:0]  credit_max [4];
  logic [4:0]  credit_count [4];
  logic [15:0] drop_count;
  logic [3:0]  present;
  logic [3:0]  has_credit;

  for (genvar l = 0; l < 4; l++) begin : g_leaf_state
    assign present[l] = |credit_max[l];
    assign has_credit[l] = ~credit_count[l][4] & (|credit_count[l][3:0]);
  end

  // Decode a request as it enters the input buffer
  logic         push;
  logic [3:0]   push_opcode;
  logic [1:0]   push_group;
  logic [1:0]   push_register_leaf;
  logic [17:0]  push_segment;
  logic         push_read;
  logic         push_write;
  logic         push_broadcast;
  logic         push_cfg_read;
  logic         push_cfg_write;
  logic [3:0]   leaf_match;
  logic         push_hit;
  logic [1:0]   push_leaf;
  logic [63:0]  range_read_value [4];
  logic [63:0]  push_payload;
  logic [WORD_BITS-1:0] push_word;

  assign push = req_valid & req_ready;
  assign push_opcode = req_data[117:114];
  assign push_group = req_data[69:68];
  assign push_register_leaf = req_data[65:64];
  assign push_segment = req_data[105:88];
  assign push_read = push_opcode == OPCODE_READ;
  assign push_write = push_opcode == OPCODE_WRITE;
  assign push_broadcast = push_opcode == OPCODE_BROADCAST;
  assign push_cfg_read = push_opcode == OPCODE_CFG_READ;
  assign push_cfg_write = push_opcode == OPCODE_CFG_WRITE;

  for (genvar l = 0; l < 4; l++) begin : g_match
    ran_range_match u_match (
      .range_value(leaf_range[l]),
      .segment    (push_segment),
      .hit        (leaf_match[l])
    );

    assign range_read_value[l] = {leaf_range[l][36], 13'd0, leaf_range[l][35:18], 14'd0, leaf_range[l][17:0]};
  end

  // Pick the lowest-numbered matching leaf
  assign push_hit = |leaf_match;

  assign push_leaf = leaf_match[0] ? 2'd0 : (leaf_match[1] ? 2'd1 : (leaf_match[2] ? 2'd2 : 2'd3));

  // Capture a range read on entry, since range writes also take effect on entry
  assign push_payload = (push_cfg_read & (push_group == GROUP_RANGE)) ? range_read_value[push_register_leaf] : req_data[63:0];

  assign push_word = {
    push_read,
    push_write,
    push_broadcast,
    push_cfg_read,
    push_cfg_write & (push_group == GROUP_CREDIT),
    push_hit,
    push_leaf,
    req_data[117:64],
    push_payload
  };

  // Write leaf ranges on entry
  for (genvar l = 0; l < 4; l++) begin : g_range
    logic        range_write;
    logic        range_clk;
    logic [36:0] value;

    assign range_write = push & push_cfg_write & (push_group == GROUP_RANGE) & (push_register_leaf == 2'(l));

    ran_clock_gate u_gate (
      .clk        (clk),
      .enable     (range_write | reset),
      .test_enable(scan_en),
      .gated_clk  (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= {req_data[63], req_data[49:32], req_data[17:0]};
      end
    end

    assign leaf_range[l] = value;
  end

  // Input buffer
  logic                 head_valid;
  logic                 dispatch_allowed;
  logic [WORD_BITS-1:0] head_word;

  ran_elastic_buffer #(
    .WIDTH(WORD_BITS)
  ) u_input (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (req_valid),
    .in_ready (req_ready),
    .in_data  (push_word),
    .out_valid(head_valid),
    .out_ready(dispatch_allowed),
    .out_data (head_word)
  );

  // Classify the head request
  logic         head_read;
  logic         head_write;
  logic         head_broadcast;
  logic         head_cfg_read;
  logic         head_credit_write;
  logic         head_hit;
  logic [1:0]   head_leaf;
  logic [117:0] head_request;
  logic [7:0]   head_tag;
  logic [1:0]   head_group;
  logic [1:0]   head_register_leaf;
  logic [63:0]  head_payload;
  logic         head_to_leaf;
  logic         head_local;
  logic         needs_entry;
  logic         broadcast_ready;
  logic         entry_available;
  logic         dispatch;

  assign head_read = head_word[125];
  assign head_write = head_word[124];
  assign head_broadcast = head_word[123];
  assign head_cfg_read = head_word[122];
  assign head_credit_write = head_word[121];
  assign head_hit = head_word[120];
  assign head_leaf = head_word[119:118];
  assign head_request = head_word[117:0];
  assign head_tag = head_word[113:106];
  assign head_group = head_word[69:68];
  assign head_register_leaf = head_word[65:64];
  assign head_payload = head_word[63:0];

  assign head_to_leaf = (head_read | head_write) & head_hit & present[head_leaf];
  assign head_local = head_cfg_read | (head_read & ~head_to_leaf);
  assign needs_entry = head_read | head_cfg_read;
  assign broadcast_ready = &(has_credit | ~present);

  // Dispatch when the leaf has a credit and a read has a response entry
  assign dispatch_allowed = (~head_to_leaf | has_credit[head_leaf]) & (~needs_entry | entry_available) & (~head_broadcast | broadcast_ready);
  assign dispatch = head_valid & dispatch_allowed;

  // Leaf output registers
  logic [3:0] leaf_load;

  for (genvar l = 0; l < 4; l++) begin : g_leaf_output
    logic         leaf_clk;
    logic [117:0] leaf_word;

    assign leaf_load[l] = dispatch & ((head_to_leaf & (head_leaf == 2'(l))) | (head_broadcast & present[l]));

    // Send nothing from the edge that sees the port in reset, before the unit itself is
    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_req_valid[l] <= 1'b0;
      end else begin
        leaf_req_valid[l] <= leaf_load[l] & ~reset_port;
      end
    end

    ran_clock_gate u_gate (
      .clk        (clk),
      .enable     (leaf_load[l] | reset),
      .test_enable(scan_en),
      .gated_clk  (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      leaf_word <= head_request;
    end

    assign leaf_req_data[l*118 +: 118] = leaf_word;
  end

  // Leaf credits, changed by the difference on a credit write
  logic       credit_write;
  logic [3:0] credit_write_value;

  assign credit_write = dispatch & head_credit_write;
  assign credit_write_value = head_payload[3:0];

  for (genvar l = 0; l < 4; l++) begin : g_credit
    logic       write_this;
    logic [4:0] adjust;

    assign write_this = credit_write & (head_register_leaf == 2'(l));

    // Take one credit per request, as minus one in five bits
    assign adjust = write_this ? ({1'b0, credit_write_value} - {1'b0, credit_max[l]}) : {5{leaf_load[l]}};

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_max[l] <= 4'd0;
        credit_count[l] <= 5'd0;
      end else begin
        if (write_this) begin
          credit_max[l] <= credit_write_value;
        end
        credit_count[l] <= credit_count[l] + adjust + {4'd0, leaf_req_credit[l]};
      end
    end
  end

  // Count dropped writes
  logic drop;

  assign drop = dispatch & head_write & ~head_to_leaf;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else if (drop & ~&drop_count) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Form the answer to a read that ends here
  logic [63:0] local_value;
  logic [75:0] local_answer;

  always_comb begin
    case (head_group)
      GROUP_CREDIT: local_value = {60'd0, credit_max[head_register_leaf]};
      GROUP_DROPS: local_value = {48'd0, drop_count};
      default: local_value = head_payload;
    endcase
  end

  assign local_answer = head_cfg_read ? {KIND_CFG_READ, STATUS_OKAY, head_tag, local_value} : {KIND_READ, STATUS_DECODE_ERROR, head_tag, 64'd0};

  // Reserve response entries in dispatch order
  logic                  reserve;
  logic                  reserve_local;
  logic                  reserve_leaf;
  logic                  move;
  logic                  select_ready;
  logic                  ring_full;
  logic [INDEX_BITS-1:0] alloc_pointer;
  logic [ENTRIES-1:0]    head_select;
  logic [ENTRIES-1:0]    head_select_step;
  logic [COUNT_BITS-1:0] occupied;
  logic [ENTRIES-1:0]    filled;
  logic [ENTRIES-1:0]    filled_next;
  logic                  head_filled;
  logic [ENTRIES-1:0]    entry_write;
  logic [75:0]           entry_data [ENTRIES];
  logic [3:0]            head_leaf_select;

  assign reserve = dispatch & needs_entry;
  assign reserve_local = dispatch & head_local;
  assign reserve_leaf = dispatch & head_read & head_to_leaf;
  assign ring_full = occupied == FULL_COUNT;
  assign head_leaf_select = 4'b0001 << head_leaf;

  // Free the head entry in the cycle it moves, so a read can reserve it at once.
  // The filled bit of the next head is kept in a flop to keep the entry multiplexer off the dispatch path.
  assign move = head_filled & select_ready;
  assign entry_available = ~ring_full | move;
  assign head_select_step = {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      head_select <= ENTRIES'(1);
      occupied <= '0;
      filled <= '0;
      head_filled <= 1'b0;
    end else begin
      if (reserve) begin
        alloc_pointer <= (alloc_pointer == LAST_INDEX) ? '0 : alloc_pointer + 1'b1;
      end
      if (move) begin
        head_select <= head_select_step;
      end
      occupied <= occupied + COUNT_BITS'(reserve) - COUNT_BITS'(move);
      filled <= filled_next;
      head_filled <= |(filled_next & (move ? head_select_step : head_select));
    end
  end

  // Track which leaf owes each entry its response
  logic [INDEX_BITS-1:0] fill_entry [4];
  logic [3:0]            leaf_fill;

  for (genvar l = 0; l < 4; l++) begin : g_pending
    logic [INDEX_BITS-1:0] pending_entry [ENTRIES];
    logic [INDEX_BITS-1:0] write_pointer;
    logic [INDEX_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0] count;
    logic                  enqueue;

    assign enqueue = reserve_leaf & (head_leaf == 2'(l));
    assign fill_entry[l] = pending_entry[read_pointer];

    // Ignore a response that no read is waiting for
    assign leaf_fill[l] = leaf_rsp_valid[l] & (count != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (enqueue) begin
          write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
        end
        if (leaf_fill[l]) begin
          read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT_BITS'(enqueue) - COUNT_BITS'(leaf_fill[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue) begin
        pending_entry[write_pointer] <= alloc_pointer;
      end
    end
  end

  // Response entries, written straight from the leaf ports
  logic [75:0] leaf_response [4];

  for (genvar l = 0; l < 4; l++) begin : g_leaf_response
    assign leaf_response[l] = leaf_rsp_data[l*76 +: 76];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        allocated;
    logic        local_write;
    logic        leaf_write;
    logic [3:0]  owner;
    logic [3:0]  owner_live;
    logic        freeing;
    logic        entry_clk;
    logic [75:0] entry_input;
    logic [75:0] word;

    assign allocated = alloc_pointer == INDEX_BITS'(e);
    assign local_write = reserve_local & allocated;

    always_comb begin
      leaf_write = 1'b0;
      for (int l = 0; l < 4; l++) begin
        leaf_write = leaf_write | (leaf_fill[l] & (fill_entry[l] == INDEX_BITS'(e)));
      end
    end

    assign entry_write[e] = local_write | leaf_write;
    assign filled_next[e] = (filled[e] & ~freeing) | entry_write[e];

    // Keep the owning leaf one-hot and clear it when the entry is freed, so the input is a plain AND-OR
    always_ff @(posedge clk) begin
      if (reset) begin
        owner <= 4'd0;
      end else if (reserve_leaf & allocated) begin
        owner <= head_leaf_select;
      end else if (freeing) begin
        owner <= 4'd0;
      end
    end

    // Mask the old owner of an entry that is freed and reserved for a local answer in one cycle
    assign freeing = move & head_select[e];
    assign owner_live = owner & {4{~freeing}};

    always_comb begin
      entry_input = local_answer & {76{local_write}};
      for (int l = 0; l < 4; l++) begin
        entry_input = entry_input | (leaf_response[l] & {76{owner_live[l]}});
      end
    end

    ran_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[e] | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_input;
    end

    assign entry_data[e] = word;
  end

  // Pick the head entry
  logic [75:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_entry = head_entry | (entry_data[e] & {76{head_select[e]}});
    end
  end

  // Select register, fed in order from the head entry
  ran_elastic_buffer #(
    .WIDTH(76)
  ) u_select (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (head_filled),
    .in_ready (select_ready),
    .in_data  (head_entry),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data (rsp_data)
  );

endmodule
