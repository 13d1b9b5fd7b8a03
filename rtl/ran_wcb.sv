// Write-combine buffer

module ran_wcb (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic [7:0]   next_tag,
  input  logic         retire,
  output logic         cfg_write_valid,
  output logic [7:0]   cfg_write_offset,
  output logic [63:0]  cfg_write_data,
  output logic [7:0]   cfg_read_offset,
  input  logic [63:0]  cfg_read_data,
  input  logic         cfg_read_error,
  output logic [17:0]  decode_segment,
  input  logic         decode_hit,
  input  logic [2:0]   decode_tile,
  output logic         request_drop,
  input  logic         bist_running,
  output logic         issue_valid,
  input  logic         issue_ready,
  output logic         issue_broadcast,
  output logic         issue_local,
  output logic         issue_error,
  output logic [2:0]   issue_tile,
  output logic [117:0] issue_request,
  input  logic         issue_idle,
  input  logic         wcb_bist_select,
  input  logic         wcb_bist_ce,
  input  logic         wcb_bist_we,
  input  logic [6:0]   wcb_bist_addr,
  input  logic [63:0]  wcb_bist_wdata,
  output logic [63:0]  wcb_data0_rdata,
  output logic [63:0]  wcb_data1_rdata,
  output logic [63:0]  wcb_tag_rdata
);

  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] WRITE = 4'd2;
  localparam logic [3:0] BROADCAST = 4'd3;
  localparam logic [3:0] CFG_READ = 4'd4;
  localparam logic [3:0] CFG_WRITE = 4'd5;

  // Decode stage
  logic         d_valid;
  logic         d_load;
  logic         d_clock;
  logic [3:0]   d_opcode;
  logic [59:0]  d_address;
  logic [63:0]  d_data;
  logic         d_tile_hit;
  logic [2:0]   d_tile;
  logic [7:0]   d_tag;
  logic         d_read;
  logic         d_write;
  logic         d_broadcast;
  logic         d_cfg_read;
  logic         d_cfg_write;
  logic         d_config;
  logic         d_hub;
  logic         d_drop;
  logic         d_lookup;
  logic         d_tagged;
  logic         d_local;
  logic         d_error;
  logic         d_hub_read;
  logic         d_hub_write;
  logic         d_range_write;
  logic         d_bist_start;
  logic         d_carries_data;
  logic         d_advance;
  logic         d_drop_go;
  logic         d_leave;

  // Request stage
  logic         r_valid;
  logic         r_compare;
  logic         r_hit;
  logic         r_held;
  logic         r_clock;
  logic [3:0]   r_opcode;
  logic         r_lookup;
  logic         r_flush;
  logic         r_local;
  logic         r_error;
  logic         r_broadcast;
  logic         r_hub_write;
  logic         r_range_write;
  logic         r_bist_start;
  logic [2:0]   r_tile;
  logic [59:0]  r_address;
  logic [7:0]   r_tag;
  logic [63:0]  r_data;
  logic [6:0]   r_index;
  logic         r_write;
  logic         r_act;
  logic         r_evict;
  logic         r_store;
  logic         r_allocate;
  logic         r_flush_start;
  logic         r_send;
  logic         r_apply;
  logic         r_leave;

  // Eviction engine
  logic [1:0]   e_pending;
  logic         e_load;
  logic         e_odd;
  logic [6:0]   e_index;
  logic         e_reading;
  logic         e_active;
  logic         e_read;
  logic         e_word;
  logic         e_last;
  logic         idle_start;
  logic         engine_start;

  // Entry state
  logic [127:0] valid_even;
  logic [127:0] valid_odd;
  logic [127:0] age_low;
  logic [127:0] age_high;
  logic [127:0] valid_any;
  logic [127:0] idle_vector;
  logic [127:0] search_vector;
  logic [255:0] search_payload;
  logic         search_found;
  logic [6:0]   search_index;
  logic [1:0]   search_valid;
  logic         idle_request;
  logic         idle_turn;
  logic [7:0]   entry_count;
  logic [4:0]   tick_count;
  logic         tick;
  logic [6:0]   entry_index;
  logic [127:0] entry_select;
  logic         entry_even;
  logic         entry_odd;
  logic         tag_match;

  // Output register
  logic         out_free;
  logic         out_load;
  logic         out_clock;
  logic [3:0]   out_opcode;
  logic [7:0]   out_tag;
  logic [41:0]  out_address;
  logic [63:0]  out_data;

  // Tags
  logic [8:0]   outstanding;
  logic         request_tagged;
  logic         tag_assign;

  // SRAM ports
  logic         tag_write;
  logic         tag_read;
  logic         tag_ce;
  logic [6:0]   tag_addr;
  logic         data0_write;
  logic         data1_write;
  logic         data0_ce;
  logic         data1_ce;
  logic [6:0]   data_addr;

  // Take a request and decode its tile
  assign decode_segment = req_data[123:106];
  assign d_load = req_valid && req_ready;

  ran_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (d_load),
    .test_enable(scan_en),
    .gated_clk  (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_opcode <= req_data[127:124];
    d_address <= req_data[123:64];
    d_data <= req_data[63:0];
    d_tile_hit <= decode_hit;
    d_tile <= decode_tile;
    d_tag <= next_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (d_load) begin
      d_valid <= 1'b1;
    end else if (d_leave) begin
      d_valid <= 1'b0;
    end
  end

  // Classify the request
  assign d_read = d_opcode == READ;
  assign d_write = d_opcode == WRITE;
  assign d_broadcast = d_opcode == BROADCAST;
  assign d_cfg_read = d_opcode == CFG_READ;
  assign d_cfg_write = d_opcode == CFG_WRITE;
  assign d_config = d_cfg_read || d_cfg_write;
  assign d_hub = !d_address[11];
  assign d_drop = !(d_read || d_write || d_broadcast || d_config) || (d_write && !d_tile_hit);
  assign d_lookup = (d_read || d_write) && d_tile_hit;
  assign d_tagged = d_read || d_cfg_read;
  assign d_hub_read = d_cfg_read && d_hub;
  assign d_hub_write = d_cfg_write && d_hub;
  assign d_local = (d_read && !d_tile_hit) || d_hub_read;
  assign d_error = (d_read && !d_tile_hit) || (d_hub_read && cfg_read_error);
  assign d_range_write = d_hub_write && d_address[7:3] == 5'd0;
  assign d_bist_start = d_hub_write && d_address[7:0] == 8'h10 && d_data[0];
  assign d_carries_data = d_write || d_broadcast || d_cfg_write;
  assign cfg_read_offset = d_address[7:0];

  // Move to the request stage in order, one lookup at a time
  assign d_advance = d_valid && !d_drop && (!bist_running || d_hub_read) && (!r_valid || (r_leave && !r_hub_write)) &&
                     !e_reading && !(idle_request && !idle_turn) && !(d_lookup && tag_write);
  assign d_drop_go = d_valid && d_drop && !bist_running;
  assign d_leave = d_advance || d_drop_go;
  assign request_drop = d_drop_go;

  // Hold new requests while a range change is pending, so that they decode by the new map
  assign req_ready = !reset && !outstanding[8] && !(d_valid && d_range_write) && !(r_valid && r_range_write) && (!d_valid || d_leave);

  // Assign tags as requests are taken, so that next_tag marks every read taken before a host reset
  assign request_tagged = req_data[127:124] == READ || req_data[127:124] == CFG_READ;
  assign tag_assign = d_load && request_tagged;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= 8'd0;
      outstanding <= 9'd0;
    end else begin
      next_tag <= next_tag + 8'(tag_assign);
      outstanding <= outstanding + 9'(tag_assign) - 9'(retire);
    end
  end

  // Load the request stage
  ran_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (d_advance),
    .test_enable(scan_en),
    .gated_clk  (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_opcode <= d_opcode;
    r_lookup <= d_lookup;
    r_flush <= d_broadcast || d_cfg_write;
    r_local <= d_local;
    r_error <= d_error;
    r_broadcast <= d_broadcast;
    r_hub_write <= d_hub_write;
    r_range_write <= d_range_write;
    r_bist_start <= d_bist_start;
    r_tag <= d_tagged ? d_tag : 8'd0;
    if (d_config) begin
      r_tile <= d_address[10:8];
      r_address <= {52'd0, d_address[7:0]};
    end else begin
      r_tile <= d_tile;
      r_address <= d_address;
    end
    if (d_carries_data) begin
      r_data <= d_data;
    end else begin
      r_data <= d_hub_read ? cfg_read_data : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_compare <= 1'b0;
      r_hit <= 1'b0;
      r_held <= 1'b0;
    end else if (d_advance) begin
      r_valid <= 1'b1;
      r_compare <= d_lookup;
      r_hit <= 1'b0;
      r_held <= 1'b0;
    end else if (r_leave) begin
      r_valid <= 1'b0;
    end else if (r_compare) begin
      r_compare <= 1'b0;
      r_held <= entry_even || entry_odd;
      r_hit <= (entry_even || entry_odd) && tag_match;
    end else if (r_evict) begin
      r_hit <= 1'b0;
      r_held <= 1'b0;
    end
  end

  // Compare the group with the tag read in the previous cycle
  assign tag_match = wcb_tag_rdata[51:0] == r_address[59:8];

  // Act on the lookup result
  assign r_index = r_address[7:1];
  assign r_write = r_opcode == WRITE;
  assign r_act = r_valid && !r_compare && !e_active;
  assign r_evict = r_act && r_lookup && (r_write ? r_held && !r_hit : r_hit);
  assign r_store = r_act && r_lookup && r_write && (!r_held || r_hit);
  assign r_allocate = r_store && !r_held;
  assign r_flush_start = r_act && r_flush && entry_count != 8'd0;
  assign r_send = r_act && !r_hub_write && (!r_flush || entry_count == 8'd0) && !(r_lookup && (r_write || r_hit)) && out_free;
  assign r_apply = r_act && r_hub_write && entry_count == 8'd0 && (!(r_range_write || r_bist_start) || (!issue_valid && issue_idle)) &&
                   (!r_bist_start || outstanding == 9'(d_valid && d_tagged));
  assign r_leave = r_store || r_send || r_apply;

  assign cfg_write_valid = r_apply;
  assign cfg_write_offset = r_address[7:0];
  assign cfg_write_data = r_data;

  // Pick the entry to evict for a flush or for idleness
  assign valid_any = valid_even | valid_odd;
  assign idle_vector = valid_any & age_high;
  assign search_vector = r_valid ? valid_any : idle_vector;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      search_payload[2*i] = valid_even[i];
      search_payload[2*i+1] = valid_odd[i];
    end
  end

  ran_find_first #(
    .INDEX_WIDTH  (7),
    .PAYLOAD_WIDTH(2)
  ) u_find_first (
    .request      (search_vector),
    .payload      (search_payload),
    .found        (search_found),
    .index        (search_index),
    .found_payload(search_valid)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_request <= 1'b0;
      idle_turn <= 1'b0;
    end else begin
      idle_request <= |idle_vector;
      if (idle_start) begin
        idle_turn <= 1'b1;
      end else if (d_advance) begin
        idle_turn <= 1'b0;
      end
    end
  end

  // Start an eviction, taking turns with waiting requests so that neither starves
  assign idle_start = !r_valid && !e_active && idle_request && search_found && !bist_running && !(idle_turn && d_valid);
  assign engine_start = r_evict || r_flush_start || idle_start;

  // Evict one entry, even register first
  // An SRAM word is read only into an empty output register, so that the SRAM enables depend on flops alone.
  assign e_reading = e_pending != 2'b00;
  assign e_active = e_reading || e_load;
  assign e_word = !e_pending[0];
  assign e_read = e_reading && !e_load && !issue_valid;
  assign e_last = e_read && !(e_pending[0] && e_pending[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      e_pending <= 2'b00;
      e_load <= 1'b0;
    end else begin
      e_load <= e_read;
      if (engine_start) begin
        e_pending <= r_evict ? {entry_odd, entry_even} : search_valid;
      end else if (e_read) begin
        e_pending[e_word] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      e_index <= r_evict ? r_index : search_index;
    end
    if (e_read) begin
      e_odd <= e_word;
    end
  end

  // Valid and age bits per entry
  assign entry_index = e_reading ? e_index : r_index;
  assign entry_even = valid_even[entry_index];
  assign entry_odd = valid_odd[entry_index];
  assign tick = tick_count == 5'd31;

  always_comb begin
    entry_select = '0;
    entry_select[entry_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 5'd0;
    end else begin
      tick_count <= tick_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_even <= '0;
      valid_odd <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (entry_select[i] && r_store) begin
          valid_even[i] <= valid_even[i] || !r_address[0];
          valid_odd[i] <= valid_odd[i] || r_address[0];
        end else if (entry_select[i] && e_read) begin
          valid_even[i] <= valid_even[i] && e_word;
          valid_odd[i] <= valid_odd[i] && !e_word;
        end
      end
    end
  end

  // Age every entry by one step each 32 cycles, up to the idle state
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (entry_select[i] && r_store) begin
        age_low[i] <= 1'b0;
        age_high[i] <= 1'b0;
      end else if (tick) begin
        age_low[i] <= !age_low[i] && !age_high[i];
        age_high[i] <= age_low[i] || age_high[i];
      end
    end
  end

  // Count valid entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= 8'd0;
    end else if (r_allocate) begin
      entry_count <= entry_count + 8'd1;
    end else if (e_last) begin
      entry_count <= entry_count - 8'd1;
    end
  end

  // Tag SRAM, read at lookup and eviction and written two cycles after the lookup
  assign tag_write = r_allocate;
  assign tag_read = (d_valid && d_lookup && !tag_write && !e_reading) || e_read;
  assign tag_ce = tag_write || tag_read;

  always_comb begin
    if (tag_write) begin
      tag_addr = r_index;
    end else if (e_reading) begin
      tag_addr = e_index;
    end else begin
      tag_addr = d_address[7:1];
    end
  end

  ran_sram_128x64 u_wcb_tag (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (tag_write),
    .addr       (tag_addr),
    .wdata      ({9'd0, r_tile, r_address[59:8]}),
    .rdata      (wcb_tag_rdata),
    .bist_select(wcb_bist_select),
    .bist_ce    (wcb_bist_ce),
    .bist_we    (wcb_bist_we),
    .bist_addr  (wcb_bist_addr),
    .bist_wdata (wcb_bist_wdata)
  );

  // Data SRAMs, even register in data0 and odd register in data1
  assign data0_write = r_store && !r_address[0];
  assign data1_write = r_store && r_address[0];
  assign data0_ce = data0_write || (e_read && !e_word);
  assign data1_ce = data1_write || (e_read && e_word);
  assign data_addr = e_reading ? e_index : r_index;

  ran_sram_128x64 u_wcb_data0 (
    .clk        (clk),
    .ce         (data0_ce),
    .we         (data0_write),
    .addr       (data_addr),
    .wdata      (r_data),
    .rdata      (wcb_data0_rdata),
    .bist_select(wcb_bist_select),
    .bist_ce    (wcb_bist_ce),
    .bist_we    (wcb_bist_we),
    .bist_addr  (wcb_bist_addr),
    .bist_wdata (wcb_bist_wdata)
  );

  ran_sram_128x64 u_wcb_data1 (
    .clk        (clk),
    .ce         (data1_ce),
    .we         (data1_write),
    .addr       (data_addr),
    .wdata      (r_data),
    .rdata      (wcb_data1_rdata),
    .bist_select(wcb_bist_select),
    .bist_ce    (wcb_bist_ce),
    .bist_we    (wcb_bist_we),
    .bist_addr  (wcb_bist_addr),
    .bist_wdata (wcb_bist_wdata)
  );

  // Output register toward issue, loaded by the request stage or by an eviction
  assign out_free = !issue_valid || issue_ready;
  assign out_load = r_send || e_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (out_load) begin
      issue_valid <= 1'b1;
    end else if (issue_ready) begin
      issue_valid <= 1'b0;
    end
  end

  ran_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (e_load) begin
      issue_broadcast <= 1'b0;
      issue_local <= 1'b0;
      issue_error <= 1'b0;
      issue_tile <= wcb_tag_rdata[54:52];
      out_opcode <= WRITE;
      out_tag <= 8'd0;
      out_address <= {wcb_tag_rdata[33:0], e_index, e_odd};
      out_data <= e_odd ? wcb_data1_rdata : wcb_data0_rdata;
    end else begin
      issue_broadcast <= r_broadcast;
      issue_local <= r_local;
      issue_error <= r_error;
      issue_tile <= r_tile;
      out_opcode <= r_opcode;
      out_tag <= r_tag;
      out_address <= r_address[41:0];
      out_data <= r_data;
    end
  end

  assign issue_request = {out_opcode, out_tag, out_address, out_data};

endmodule
