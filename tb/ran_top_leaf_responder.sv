// Leaf responder for the top bench

module ran_top_leaf_responder
  import ran_model_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [63:0]         leaf_req_valid,
  input  logic [64*118-1:0]   leaf_req_data,
  output logic [63:0]         leaf_req_credit,
  output logic [63:0]         leaf_rsp_valid,
  output logic [64*76-1:0]    leaf_rsp_data
);

  localparam int LEAVES = 64;

  typedef struct packed {
    longint      due;
    logic [7:0]  tag;
    logic [63:0] data;
  } answer_t;

  // Register stores
  ran_leaf_store stores [LEAVES];

  // Per-leaf state
  answer_t answers [LEAVES][$];
  longint  write_frees [LEAVES][$];
  longint  last_due [LEAVES];
  int      credits_owed [LEAVES];
  int      outstanding [LEAVES];
  int      capacity [LEAVES];
  int      delay [LEAVES];
  int      delay_spread [LEAVES];
  bit      hold [LEAVES];
  bit      credit_hold [LEAVES];

  // Counters for the bench
  int      leaf_count;
  longint  cycle;
  longint  overflows;

  // Start idle with one-cycle answers and no buffers
  initial begin
    leaf_count = LEAVES;
    cycle = 0;
    overflows = 0;
    leaf_req_credit = '0;
    leaf_rsp_valid = '0;
    leaf_rsp_data = '0;
    for (int i = 0; i < leaf_count; i++) begin
      stores[i] = new(i);
      last_due[i] = 0;
      credits_owed[i] = 0;
      outstanding[i] = 0;
      capacity[i] = 0;
      delay[i] = 1;
      delay_spread[i] = 0;
      hold[i] = 0;
      credit_hold[i] = 0;
    end
  end

  // Settings used by the tests
  function automatic void set_delay(int leaf, int cycles, int spread);
    delay[leaf] = cycles < 1 ? 1 : cycles;
    delay_spread[leaf] = spread;
  endfunction

  function automatic void set_delay_all(int cycles, int spread);
    for (int i = 0; i < leaf_count; i++) begin
      set_delay(i, cycles, spread);
    end
  endfunction

  function automatic void set_hold(int leaf, bit value);
    hold[leaf] = value;
  endfunction

  function automatic void set_hold_all(bit value);
    for (int i = 0; i < leaf_count; i++) begin
      hold[i] = value;
    end
  endfunction

  // Keep the credits of taken requests until released
  function automatic void set_credit_hold_all(bit value);
    for (int i = 0; i < leaf_count; i++) begin
      credit_hold[i] = value;
    end
  endfunction

  function automatic int requests_held(int leaf);
    return outstanding[leaf];
  endfunction

  function automatic void set_capacity(int leaf, int buffers);
    capacity[leaf] = buffers;
  endfunction

  function automatic int leaves_holding_reads();
    int total;
    total = 0;
    for (int i = 0; i < leaf_count; i++) begin
      if (answers[i].size() != 0) begin
        total++;
      end
    end
    return total;
  endfunction

  // Take requests, answer reads and return credits
  always @(posedge core_clk) begin
    logic [63:0]  credit_next;
    logic [63:0]  valid_next;
    logic [117:0] request;
    logic [3:0]   opcode;
    logic [41:0]  address;
    answer_t      answer;
    longint       due;

    cycle++;
    credit_next = '0;
    valid_next = '0;

    // Discard requests, answers, credits and register values across a reset
    if (!core_rst_n) begin
      for (int i = 0; i < leaf_count; i++) begin
        stores[i].clear();
        answers[i].delete();
        write_frees[i].delete();
        last_due[i] = 0;
        credits_owed[i] = 0;
        outstanding[i] = 0;
      end
    end else begin

      // Take requests
      if (leaf_req_valid != '0) begin
        for (int i = 0; i < leaf_count; i++) begin
          if (leaf_req_valid[i]) begin
            request = leaf_req_data[i*118 +: 118];
            opcode = request[117:114];
            address = request[105:64];
            outstanding[i]++;
            if (outstanding[i] > capacity[i]) begin
              overflows++;
              $display("ERROR at %0.1f ns: leaf %0d took a request beyond its %0d buffers", $realtime, i, capacity[i]);
            end
            due = cycle + longint'(delay[i]);
            if (delay_spread[i] > 0) begin
              due += longint'($urandom_range(delay_spread[i], 0));
            end
            if (opcode == OPCODE_READ) begin
              if (due <= last_due[i]) begin
                due = last_due[i] + 1;
              end
              last_due[i] = due;
              answer.due = due;
              answer.tag = request[113:106];
              answer.data = stores[i].read(address);
              answers[i].push_back(answer);
            end else begin
              if (opcode == OPCODE_WRITE || opcode == OPCODE_BROADCAST) begin
                stores[i].write(address, request[63:0]);
              end
              write_frees[i].push_back(due);
            end
          end
        end
      end

      // Answer reads in order and free write buffers
      for (int i = 0; i < leaf_count; i++) begin
        if (!hold[i] && answers[i].size() != 0 && answers[i][0].due <= cycle) begin
          answer = answers[i].pop_front();
          valid_next[i] = 1'b1;
          leaf_rsp_data[i*76 +: 76] <= make_tile_response(KIND_READ, STATUS_OKAY, answer.tag, answer.data);
          credits_owed[i]++;
        end
        while (write_frees[i].size() != 0 && write_frees[i][0] <= cycle) begin
          void'(write_frees[i].pop_front());
          credits_owed[i]++;
        end
        if (credits_owed[i] > 0 && !credit_hold[i]) begin
          credits_owed[i]--;
          outstanding[i]--;
          credit_next[i] = 1'b1;
        end
      end
    end

    leaf_req_credit <= credit_next;
    leaf_rsp_valid <= valid_next;
  end

endmodule
