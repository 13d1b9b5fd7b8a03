// Top-level testbench

module ran_top_tb;

  import ran_model_pkg::*;

  localparam int ROUTE_LEAF = 0;
  localparam int ROUTE_HUB_MISS = 1;
  localparam int ROUTE_ROOT_MISS = 2;
  localparam int ROUTE_MID_MISS = 3;

  localparam int HUB_UNIT = 0;
  localparam int UNITS = 25;

  // Host cycles that a reset needs to reach the port registers
  localparam int RESET_REACH_EDGES = 6;

  // Core cycles between leaving the request FIFO and the host port taking the request, at most
  localparam int FIFO_CROSSING_CYCLES = 10;

  // Clocks and resets
  real  core_period_ns;
  real  host_period_ns;
  logic core_clk;
  logic host_clk;
  logic core_rst_n;
  logic host_rst_n;

  // Host port
  logic         host_req_valid;
  logic         host_req_ready;
  logic [127:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [63:0]  host_rsp_data;
  logic [1:0]   host_rsp_status;

  // Leaf ports
  logic [63:0]       leaf_req_valid;
  logic [64*118-1:0] leaf_req_data;
  logic [63:0]       leaf_req_credit;
  logic [63:0]       leaf_rsp_valid;
  logic [64*76-1:0]  leaf_rsp_data;

  // Test ports
  logic        scan_en;
  logic [12:0] scan_in;
  logic [12:0] scan_out;

  ran_top dut (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_status (host_rsp_status),
    .leaf_req_valid  (leaf_req_valid),
    .leaf_req_data   (leaf_req_data),
    .leaf_req_credit (leaf_req_credit),
    .leaf_rsp_valid  (leaf_rsp_valid),
    .leaf_rsp_data   (leaf_rsp_data)
  );

  ran_top_host_driver u_host (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_ready (host_rsp_ready)
  );

  ran_top_leaf_responder u_leaves (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .leaf_req_valid  (leaf_req_valid),
    .leaf_req_data   (leaf_req_data),
    .leaf_req_credit (leaf_req_credit),
    .leaf_rsp_valid  (leaf_rsp_valid),
    .leaf_rsp_data   (leaf_rsp_data)
  );

  // Scoreboard records
  class pending_write;
    logic [63:0] value = '0;
    bit          unicast = 0;
    bit          sealed = 0;
    bit          skippable = 0;
    bit          optional = 0;
    realtime     accept_ns = 0;
  endclass

  class register_state;
    logic [63:0]  current [$];
    pending_write pending [$];
    int           reads_required = 0;
    int           reads_optional = 0;
    int           arrivals = 0;
    realtime      last_arrival_ns = 0;
    realtime      last_accept_ns = 0;
  endclass

  class expectation;
    logic [1:0]  status = '0;
    logic [63:0] values [$];
    bit          counter = 0;
    int          counter_low = 0;
    int          counter_high = 0;
    bit          bist_poll = 0;
    bit          bist_after_wait = 0;
    bit          reset_allowed = 0;
    int          reset_epoch = 0;
    bit          model_checked = 0;
    logic [1:0]  model_status = '0;
    logic [63:0] model_data = '0;
    string       what = "";
  endclass

  typedef struct packed {
    int kind;
    int tile;
    int mid;
    int leaf;
  } route_t;

  // Keep the sizes in variables so that Verilator does not unroll the loops over them
  int            tile_count;
  int            tile_leaf_count;
  int            leaf_count;

  // Bench state
  string         test_name;
  string         case_name;
  longint        watchdog_ns;
  logic [47:0]   trace_key;
  bit            tracing;
  int            error_count;
  int            error_limit;

  // Reference model, fed in host order while it can follow the network
  ran_network_model   network;
  ran_network_outcome model_outcome;
  bit                 model_in_step;

  // Configuration as the host has written it, in host order
  logic [63:0]   tile_range [8];
  logic [63:0]   mid_range [8][2];
  logic [63:0]   leaf_range [8][8];
  logic [3:0]    leaf_credit [8][8];
  int            drops_low [UNITS];
  int            drops_high [UNITS];
  int            hub_unsealed_drops;
  bit            bist_started;
  bit            bist_request_waiting;
  bit            bist_done_seen;
  int            bist_running_seen;

  // Write-combine entries that may still be held
  bit            held_valid [128];
  logic [58:0]   held_group [128];
  bit            held_routed [128];
  logic [47:0]   held_key [128];
  int            held_unit [128];
  logic [1:0]    held_mask [128];

  // Leaf registers and outstanding host responses
  register_state registers [logic [47:0]];
  expectation    expected [$];
  int            next_tag;
  bit            tags_known;
  bit            tag_valid [256];
  logic [47:0]   tag_key [256];
  int            reset_epoch;
  int            reset_error_epoch;

  // Reset state seen by the monitors
  bit            judging;
  bit            core_in_reset;
  bit            host_in_reset;
  int            core_reset_host_edges;
  int            host_reset_host_edges;
  int            discard_countdown;
  bit            leaves_quiet;
  realtime       host_reset_window_ns;

  // Port history for the hold checks
  logic [117:0]  leaf_last [64];
  bit            leaf_seen [64];
  logic [65:0]   response_last;
  bit            response_seen;
  bit            response_offered;
  logic [65:0]   response_offer;

  // Segment offsets on both sides of the range edges
  int            hub_probes [4] = '{1, 2, 12, 13};
  int            mid_probes [8] = '{7, 8, 250, 251, 259, 260, 500, 501};
  int            leaf_probes [4] = '{9, 10, 50, 51};

  // Counts for the tests
  longint        requests_taken;
  longint        reads_taken;
  longint        responses_taken;
  longint        reset_errors_taken;
  longint        leaf_writes_seen;
  longint        leaf_broadcasts_seen;
  longint        leaf_reads_seen;
  realtime       last_leaf_broadcast_ns;
  realtime       last_leaf_response_ns;
  realtime       first_accept_after_reset_ns;

  // Arrival times at the leaf ports and host responses during the power virus
  bit            virus_recording;
  realtime       virus_broadcast_ns [LEAVES][$];
  realtime       virus_response_ns [LEAVES][$];
  realtime       virus_host_ns [$];
  bit            ready_seen_after_reset;
  realtime       ready_rise_ns;

  // Report a mismatch and stop at the limit
  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0.1f ns [%s]: %s", $realtime, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%s", message);
      $finish;
    end
  endfunction

  // Keys, addresses and packets
  function automatic logic [47:0] leaf_key(int leaf, logic [41:0] address);
    return {6'(leaf), address};
  endfunction

  function automatic logic [17:0] hub_segment(int tile);
    return 18'(32'h100 + 16 * tile);
  endfunction

  function automatic logic [59:0] leaf_address(int tile, int leaf, logic [23:0] register);
    return {hub_segment(tile), 18'(64 * leaf), register};
  endfunction

  // Fill the address bits that configuration packets ignore
  function automatic logic [59:0] with_upper(logic [59:0] address);
    return {16'($urandom), $urandom, address[11:0]};
  endfunction

  // Decode an address by the configuration in host order
  function automatic route_t decode(logic [59:0] address);
    route_t route;
    route.kind = ROUTE_HUB_MISS;
    route.tile = -1;
    route.mid = -1;
    route.leaf = -1;
    for (int t = 0; t < tile_count; t++) begin
      if (route.tile < 0 && range_match(tile_range[t], address[59:42])) begin
        route.tile = t;
      end
    end
    if (route.tile < 0) begin
      return route;
    end
    route.kind = ROUTE_ROOT_MISS;
    if (range_match(mid_range[route.tile][0], address[41:24])) begin
      route.mid = 0;
    end else if (range_match(mid_range[route.tile][1], address[41:24])) begin
      route.mid = 1;
    end else begin
      return route;
    end
    route.kind = ROUTE_MID_MISS;
    for (int l = 4 * route.mid; l < 4 * route.mid + 4; l++) begin
      if (route.leaf < 0 && range_match(leaf_range[route.tile][l], address[41:24])) begin
        route.leaf = l;
      end
    end
    if (route.leaf >= 0 && leaf_credit[route.tile][route.leaf] != 0) begin
      route.kind = ROUTE_LEAF;
    end
    return route;
  endfunction

  function automatic int drop_unit(route_t route);
    if (route.kind == ROUTE_ROOT_MISS) begin
      return 1 + 3 * route.tile;
    end
    if (route.kind == ROUTE_MID_MISS) begin
      return 2 + 3 * route.tile + route.mid;
    end
    return HUB_UNIT;
  endfunction

  // Leaf register records
  function automatic register_state get_register(logic [47:0] key);
    register_state state;
    if (!registers.exists(key)) begin
      state = new;
      state.current.push_back(ran_leaf_store::reset_value(int'(key[47:42]), key[41:0]));
      state.reads_required = 0;
      state.reads_optional = 0;
      state.arrivals = 0;
      state.last_arrival_ns = 0;
      state.last_accept_ns = 0;
      registers[key] = state;
    end
    return registers[key];
  endfunction

  // Values that a read taken now may return
  function automatic void allowed_values(logic [47:0] key, expectation entry);
    register_state state;
    state = get_register(key);
    for (int i = state.pending.size() - 1; i >= 0; i--) begin
      entry.values.push_back(state.pending[i].value);
      if (!state.pending[i].optional) begin
        return;
      end
    end
    foreach (state.current[i]) begin
      entry.values.push_back(state.current[i]);
    end
  endfunction

  function automatic void add_pending(logic [47:0] key, logic [63:0] value, bit unicast, bit optional);
    register_state state;
    pending_write write;
    state = get_register(key);

    // A held write that a later one overwrites may never be issued
    if (unicast && state.pending.size() != 0) begin
      if (state.pending[state.pending.size() - 1].unicast && !state.pending[state.pending.size() - 1].sealed) begin
        state.pending[state.pending.size() - 1].skippable = 1;
      end
    end

    write = new;
    write.value = value;
    write.unicast = unicast;
    write.sealed = 0;
    write.skippable = 0;
    write.optional = optional;
    write.accept_ns = $realtime;
    state.pending.push_back(write);
    if (tracing && key == trace_key) begin
      $display("TRACE %0.1f ns: %0s of %h expected%0s", $realtime, unicast ? "write" : "broadcast", value, optional ? ", optional" : "");
    end
    state.last_accept_ns = $realtime;
  endfunction

  // Mark held writes as evicted, so that they must reach their leaf
  function automatic void seal_register(logic [47:0] key);
    register_state state;
    if (registers.exists(key)) begin
      state = registers[key];
      foreach (state.pending[i]) begin
        state.pending[i].sealed = 1;
      end
      if (tracing && key == trace_key) begin
        $display("TRACE %0.1f ns: held writes evicted", $realtime);
      end
    end
  endfunction

  function automatic void seal_entry(int index);
    if (held_valid[index]) begin
      if (held_routed[index]) begin
        seal_register(held_key[index]);
        seal_register(held_key[index] | 48'h1);
      end else begin
        drops_low[held_unit[index]] += int'(held_mask[index][0]) + int'(held_mask[index][1]);
      end
      held_valid[index] = 0;
    end
  endfunction

  function automatic void seal_all();
    for (int i = 0; i < 128; i++) begin
      seal_entry(i);
    end
    drops_low[HUB_UNIT] += hub_unsealed_drops;
    hub_unsealed_drops = 0;
  endfunction

  function automatic void count_drop(int unit);
    drops_high[unit]++;
  endfunction

  // Take the reference model's answer for a read
  function automatic void attach_model(expectation entry);
    if (model_outcome != null && model_outcome.answered) begin
      entry.model_checked = 1;
      entry.model_status = model_outcome.response.status;
      entry.model_data = model_outcome.response.data;
      if (model_outcome.tag != 8'(next_tag)) begin
        report_error($sformatf("%s: the reference model gave tag %0d, the bench %0d", entry.what, model_outcome.tag, next_tag));
      end
    end
  endfunction

  // Predict a request taken by the host port
  function automatic void accept_read(logic [59:0] address);
    route_t        route;
    expectation    entry;
    logic [47:0]   key;
    register_state state;
    int            index;

    route = decode(address);
    index = int'(address[7:1]);
    if (held_valid[index] && held_group[index] == address[59:1]) begin
      seal_entry(index);
    end
    if (bist_started) begin
      bist_request_waiting = 1;
    end

    entry = new;
    entry.what = $sformatf("READ %h", address);
    entry.reset_allowed = core_in_reset;
    entry.reset_epoch = reset_epoch;
    if (route.kind == ROUTE_LEAF) begin
      key = leaf_key(8 * route.tile + route.leaf, address[41:0]);
      if (tracing && key == trace_key) begin
        $display("TRACE %0.1f ns: read, tag %0d", $realtime, next_tag);
      end
      entry.status = STATUS_OKAY;
      allowed_values(key, entry);
      state = get_register(key);
      if (host_in_reset || core_in_reset) begin
        if (host_in_reset) begin
          state.reads_optional++;
        end
      end else begin
        state.reads_required++;
        if (tags_known) begin
          tag_valid[next_tag] = 1;
          tag_key[next_tag] = key;
        end
      end
    end else begin
      entry.status = STATUS_DECODE_ERROR;
      entry.values.push_back(64'h0);
    end
    attach_model(entry);
    if (!core_in_reset) begin
      next_tag = (next_tag + 1) % 256;
    end
    if (!host_in_reset) begin
      expected.push_back(entry);
    end
  endfunction

  function automatic void accept_write(logic [59:0] address, logic [63:0] data);
    route_t      route;
    logic [47:0] key;
    int          index;
    int          unit;

    if (core_in_reset) begin
      return;
    end
    route = decode(address);
    if (route.kind == ROUTE_HUB_MISS) begin
      count_drop(HUB_UNIT);
      hub_unsealed_drops++;
      return;
    end

    index = int'(address[7:1]);
    if (held_valid[index] && held_group[index] != address[59:1]) begin
      seal_entry(index);
    end
    if (!held_valid[index]) begin
      held_valid[index] = 1;
      held_group[index] = address[59:1];
      held_mask[index] = 2'b00;
      held_routed[index] = route.kind == ROUTE_LEAF;
      held_unit[index] = drop_unit(route);
      held_key[index] = leaf_key(8 * route.tile + route.leaf, {address[41:1], 1'b0});
    end

    if (route.kind == ROUTE_LEAF) begin
      key = leaf_key(8 * route.tile + route.leaf, address[41:0]);
      add_pending(key, data, 1, host_in_reset);
    end else begin
      unit = drop_unit(route);
      if (!held_mask[index][address[0]]) begin
        held_mask[index][address[0]] = 1'b1;
      end
      count_drop(unit);
    end
  endfunction

  function automatic void accept_broadcast(logic [59:0] address, logic [63:0] data);
    logic [47:0] key;
    if (core_in_reset) begin
      return;
    end
    seal_all();
    for (int t = 0; t < tile_count; t++) begin
      for (int l = 0; l < tile_leaf_count; l++) begin
        if (leaf_credit[t][l] != 0) begin
          key = leaf_key(8 * t + l, address[41:0]);
          add_pending(key, data, 0, host_in_reset);
        end
      end
    end
  endfunction

  function automatic void predict_counter(expectation entry, int unit);
    entry.status = STATUS_OKAY;
    entry.counter = 1;
    entry.counter_low = drops_low[unit] > 65535 ? 65535 : drops_low[unit];
    entry.counter_high = drops_high[unit] > 65535 ? 65535 : drops_high[unit];
  endfunction

  function automatic void accept_cfg_read(logic [59:0] address);
    expectation entry;
    int         number;
    int         tile;

    entry = new;
    entry.what = $sformatf("CFG_READ %h", address[11:0]);
    entry.reset_allowed = core_in_reset;
    entry.reset_epoch = reset_epoch;
    entry.status = STATUS_OKAY;
    number = int'(address[7:0]);
    tile = int'(address[10:8]);
    if (!address[11]) begin
      if (number < 8) begin
        entry.values.push_back(tile_range[number]);
      end else if (number == 'h10) begin
        entry.values.push_back(64'h0);
      end else if (number == 'h11) begin
        if (bist_started) begin
          entry.bist_poll = 1;
          entry.bist_after_wait = bist_request_waiting;
        end else begin
          entry.values.push_back(64'h0);
        end
      end else if (number == 'h12) begin
        predict_counter(entry, HUB_UNIT);
      end else begin
        entry.status = STATUS_DECODE_ERROR;
        entry.values.push_back(64'h0);
      end
    end else begin
      if (number < 2) begin
        entry.values.push_back(mid_range[tile][number]);
      end else if (number >= 'h10 && number < 'h18) begin
        entry.values.push_back(leaf_range[tile][number - 'h10]);
      end else if (number >= 'h20 && number < 'h28) begin
        entry.values.push_back(64'(leaf_credit[tile][number - 'h20]));
      end else if (number >= 'h30 && number < 'h33) begin
        predict_counter(entry, 1 + 3 * tile + number - 'h30);
      end else begin
        entry.status = STATUS_DECODE_ERROR;
        entry.values.push_back(64'h0);
      end
    end
    attach_model(entry);
    if (!core_in_reset) begin
      next_tag = (next_tag + 1) % 256;
    end
    if (!host_in_reset) begin
      expected.push_back(entry);
    end
  endfunction

  function automatic void accept_cfg_write(logic [59:0] address, logic [63:0] data);
    int number;
    int tile;

    if (core_in_reset) begin
      return;
    end
    seal_all();
    number = int'(address[7:0]);
    tile = int'(address[10:8]);
    if (!address[11]) begin
      if (number < 8) begin
        tile_range[number] = data & RANGE_MASK;
      end else if (number == 'h10 && data[0]) begin
        bist_started = 1;
        bist_request_waiting = 0;
        bist_done_seen = 0;
        bist_running_seen = 0;
      end
    end else begin
      if (number < 2) begin
        mid_range[tile][number] = data & RANGE_MASK;
      end else if (number >= 'h10 && number < 'h18) begin
        leaf_range[tile][number - 'h10] = data & RANGE_MASK;
      end else if (number >= 'h20 && number < 'h28) begin
        leaf_credit[tile][number - 'h20] = data[3:0];
        if (data[3:0] != 0) begin
          leaves_quiet = 0;
        end
      end
    end
  endfunction

  function automatic void on_accept(logic [127:0] request);
    logic [3:0]  opcode;
    logic [59:0] address;
    logic [63:0] data;

    opcode = request[127:124];
    address = request[123:64];
    data = request[63:0];
    requests_taken++;
    model_outcome = null;
    if (model_in_step && !core_in_reset && !host_in_reset) begin
      model_outcome = network.process(make_host_request(opcode, address, data));
    end
    case (opcode)
      OPCODE_READ: begin
        reads_taken++;
        accept_read(address);
      end
      OPCODE_WRITE: accept_write(address, data);
      OPCODE_BROADCAST: accept_broadcast(address, data);
      OPCODE_CFG_READ: begin
        reads_taken++;
        accept_cfg_read(address);
      end
      OPCODE_CFG_WRITE: accept_cfg_write(address, data);
      default: begin
        if (!core_in_reset) begin
          count_drop(HUB_UNIT);
          drops_low[HUB_UNIT]++;
        end
      end
    endcase
  endfunction

  // Check a response taken at the host port
  function automatic void on_response(logic [1:0] status, logic [63:0] data);
    expectation entry;
    bit         matched;

    responses_taken++;
    if (expected.size() == 0) begin
      report_error($sformatf("response with status %0d and data %h that no read asked for", status, data));
      return;
    end
    entry = expected.pop_front();

    if (entry.reset_allowed && status == STATUS_RESET_ERROR) begin
      reset_errors_taken++;
      reset_error_epoch = entry.reset_epoch;
      if (data != 64'h0) begin
        report_error($sformatf("%s: STATUS_RESET_ERROR with data %h, not zero", entry.what, data));
      end
      return;
    end
    if (entry.reset_allowed && entry.reset_epoch == reset_error_epoch) begin
      report_error($sformatf("%s: status %0d after STATUS_RESET_ERROR answers began; expected STATUS_RESET_ERROR", entry.what, status));
      return;
    end

    if (entry.bist_poll) begin
      if (status != STATUS_OKAY || (data != BIST_RUNNING && data != BIST_DONE)) begin
        report_error($sformatf("BIST_STATUS read %h with status %0d; expected running (1) or done and passed (2)", data, status));
      end else if (data == BIST_RUNNING && bist_done_seen) begin
        report_error("BIST_STATUS shows running again after done");
      end else if (data == BIST_RUNNING && entry.bist_after_wait) begin
        report_error("BIST_STATUS shows running to a read that was behind a READ, which must wait for the end of BIST");
      end else if (data == BIST_RUNNING) begin
        bist_running_seen++;
      end else begin
        bist_done_seen = 1;
      end
      return;
    end

    if (status != entry.status) begin
      report_error($sformatf("%s: status %0d, expected %0d (data %h)", entry.what, status, entry.status, data));
      return;
    end
    if (entry.counter) begin
      if (data[63:16] != 0 || int'(data[15:0]) < entry.counter_low || int'(data[15:0]) > entry.counter_high) begin
        report_error($sformatf("%s: counter %0d, expected %0d to %0d", entry.what, data, entry.counter_low, entry.counter_high));
      end
      if (entry.counter_low != entry.counter_high) begin
        return;
      end
    end else begin
      matched = 0;
      foreach (entry.values[i]) begin
        if (entry.values[i] == data) begin
          matched = 1;
        end
      end
      if (!matched) begin
        report_error($sformatf("%s: data %h, expected %h%s", entry.what, data, entry.values[0],
                               entry.values.size() > 1 ? " or an older value" : ""));
        return;
      end
      if (entry.values.size() > 1) begin
        return;
      end
    end

    // Compare with the reference model where the outcome is exact
    if (entry.model_checked && (status != entry.model_status || data != entry.model_data)) begin
      report_error($sformatf("%s: status %0d data %h, the reference model gives status %0d data %h", entry.what, status,
                             data, entry.model_status, entry.model_data));
    end
  endfunction

  // Check a request seen at a leaf port
  function automatic void write_arrived(int leaf, logic [41:0] address, logic [63:0] value, logic [3:0] opcode);
    logic [47:0]   key;
    register_state state;
    int            found;

    key = leaf_key(leaf, address);
    if (tracing && key == trace_key) begin
      $display("TRACE %0.1f ns: leaf got %h", $realtime, value);
    end
    if (!registers.exists(key) || registers[key].pending.size() == 0) begin
      report_error($sformatf("leaf %0d got %s of %h to %h that was not expected there", leaf,
                             opcode == OPCODE_BROADCAST ? "a broadcast" : "a write", value, address));
      return;
    end
    state = registers[key];
    found = -1;
    foreach (state.pending[i]) begin
      if (found < 0 && state.pending[i].value == value) begin
        found = i;
      end
    end
    if (found < 0) begin
      report_error($sformatf("leaf %0d register %h got %h; expected %h next", leaf, address, value, state.pending[0].value));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (!state.pending[i].optional && !state.pending[i].skippable) begin
        report_error($sformatf("leaf %0d register %h got %h before %h, which must arrive first", leaf, address, value,
                               state.pending[i].value));
      end
    end
    for (int i = 0; i <= found; i++) begin
      void'(state.pending.pop_front());
    end
    state.current.delete();
    state.current.push_back(value);
    state.arrivals++;
    state.last_arrival_ns = $realtime;
  endfunction

  function automatic void read_arrived(int leaf, logic [117:0] request);
    logic [47:0]   key;
    logic [7:0]    tag;
    register_state state;

    key = leaf_key(leaf, request[105:64]);
    tag = request[113:106];
    if (request[63:0] != 64'h0) begin
      report_error($sformatf("leaf %0d got a READ with data %h, not zero", leaf, request[63:0]));
    end
    if (tags_known) begin
      if (!tag_valid[tag] || tag_key[tag] != key) begin
        report_error($sformatf("leaf %0d got a READ of %h with tag %0d, which the host gave to another read", leaf,
                               request[105:64], tag));
      end
      tag_valid[tag] = 0;
    end

    // Test for the record on its own, since Verilator stopped on a null handle in the combined condition
    if (!registers.exists(key)) begin
      report_error($sformatf("leaf %0d got a READ of %h that was not sent there", leaf, request[105:64]));
      return;
    end
    state = registers[key];
    if (state.reads_required > 0) begin
      state.reads_required--;
    end else if (state.reads_optional > 0) begin
      state.reads_optional--;
    end else begin
      report_error($sformatf("leaf %0d got a READ of %h that was not sent there", leaf, request[105:64]));
    end
  endfunction

  function automatic void on_leaf_request(int leaf, logic [117:0] request);
    logic [3:0] opcode;
    opcode = request[117:114];
    if (opcode == OPCODE_READ) begin
      leaf_reads_seen++;
      read_arrived(leaf, request);
    end else if (opcode == OPCODE_WRITE || opcode == OPCODE_BROADCAST) begin
      if (opcode == OPCODE_BROADCAST) begin
        leaf_broadcasts_seen++;
        last_leaf_broadcast_ns = $realtime;
        if (virus_recording) begin
          virus_broadcast_ns[leaf].push_back($realtime);
        end
      end else begin
        leaf_writes_seen++;
      end
      if (request[113:106] != 8'h0) begin
        report_error($sformatf("leaf %0d got a write with tag %0d, not zero", leaf, request[113:106]));
      end
      write_arrived(leaf, request[105:64], request[63:0], opcode);
    end else begin
      report_error($sformatf("leaf %0d got opcode %0d", leaf, opcode));
    end
  endfunction

  // Clear the model for a core reset alone
  function automatic void core_reset_begin();
    reset_epoch++;
    foreach (expected[i]) begin
      expected[i].reset_allowed = 1;
      expected[i].reset_epoch = reset_epoch;
    end
    registers.delete();
    clear_configuration();
    network.reset();
    model_in_step = 1;
    core_in_reset = 1;
  endfunction

  function automatic void clear_configuration();
    for (int t = 0; t < tile_count; t++) begin
      tile_range[t] = 0;
      mid_range[t][0] = 0;
      mid_range[t][1] = 0;
      for (int l = 0; l < tile_leaf_count; l++) begin
        leaf_range[t][l] = 0;
        leaf_credit[t][l] = 0;
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      drops_low[u] = 0;
      drops_high[u] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      held_valid[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      tag_valid[i] = 0;
    end
    hub_unsealed_drops = 0;
    bist_started = 0;
    bist_request_waiting = 0;
    bist_done_seen = 0;
    bist_running_seen = 0;
    next_tag = 0;
    tags_known = 1;
  endfunction

  // Forget responses and make recent writes optional for a host reset alone
  function automatic void host_reset_begin();
    register_state state;
    tags_known = 0;
    for (int i = 0; i < 256; i++) begin
      tag_valid[i] = 0;
    end
    foreach (registers[key]) begin
      state = registers[key];
      state.reads_optional += state.reads_required;
      state.reads_required = 0;
      foreach (state.pending[i]) begin
        if (state.pending[i].accept_ns > $realtime - host_reset_window_ns) begin
          state.pending[i].optional = 1;
        end
      end
    end
    discard_countdown = 1;
    model_in_step = 0;
    host_in_reset = 1;
  endfunction

  // Check one host clock edge
  function automatic void watch_host_port();
    logic [65:0] response;

    response = {host_rsp_status, host_rsp_data};

    // Check that the ports stay closed in reset
    if (core_reset_host_edges > RESET_REACH_EDGES || host_reset_host_edges > RESET_REACH_EDGES) begin
      if (host_req_ready) begin
        report_error("host_req_ready is high while a domain is in reset");
      end
      if (host_rsp_valid) begin
        report_error("host_rsp_valid is high while a domain is in reset");
      end
    end

    // Take requests and responses
    if (host_req_valid && host_req_ready) begin
      if (!ready_seen_after_reset) begin
        first_accept_after_reset_ns = $realtime;
      end
      on_accept(host_req_data);
    end
    if (host_req_ready && !ready_seen_after_reset) begin
      ready_seen_after_reset = 1;
      ready_rise_ns = $realtime;
    end
    if (host_rsp_valid && host_rsp_ready) begin
      on_response(host_rsp_status, host_rsp_data);
      if (virus_recording) begin
        virus_host_ns.push_back($realtime);
      end
    end

    // Check that response data holds between transfers
    if (!core_rst_n || !host_rst_n) begin
      response_seen = 0;
      response_offered = 0;
    end else if (host_rsp_valid) begin
      if (response_offered && response != response_offer) begin
        report_error($sformatf("host response changed from %h to %h while offered", response_offer, response));
      end
      if (host_rsp_ready) begin
        response_last = response;
        response_seen = 1;
        response_offered = 0;
      end else begin
        response_offer = response;
        response_offered = 1;
      end
    end else begin
      if (response_offered) begin
        report_error("host_rsp_valid fell before the response was taken");
        response_offered = 0;
      end
      if (response_seen && response != response_last) begin
        report_error($sformatf("host response data changed from %h to %h while valid is low", response_last, response));
        response_last = response;
      end
    end

    // Drop the old responses at the first edge of a host reset
    if (discard_countdown > 0) begin
      discard_countdown--;
      if (discard_countdown == 0) begin
        expected.delete();
      end
    end
  endfunction

  // Check that the host port takes and hands over nothing at an edge in host reset
  function automatic void check_port_closed();
    if (host_req_ready !== 1'b0) begin
      report_error($sformatf("host_req_ready is %b at host edge %0d of the host reset, expected 0", host_req_ready,
                             host_reset_host_edges));
    end
    if (host_rsp_valid !== 1'b0) begin
      report_error($sformatf("host_rsp_valid is %b at host edge %0d of the host reset, expected 0", host_rsp_valid,
                             host_reset_host_edges));
    end
  endfunction

  // Host port monitor
  always @(posedge host_clk) begin
    core_reset_host_edges = core_rst_n ? 0 : core_reset_host_edges + 1;
    host_reset_host_edges = host_rst_n ? 0 : host_reset_host_edges + 1;

    // Check every edge in host reset, from power-up on
    if (!host_rst_n) begin
      check_port_closed();
    end

    // Judge the ports only once the first reset has acted in both domains
    if (core_reset_host_edges > RESET_REACH_EDGES && host_reset_host_edges > RESET_REACH_EDGES) begin
      judging = 1;
    end
    if (judging) begin
      watch_host_port();
    end
  end

  // Leaf port monitor
  always @(posedge core_clk) begin
    logic [117:0] request;

    if (!core_rst_n) begin
      for (int i = 0; i < leaf_count; i++) begin
        leaf_seen[i] = 0;
      end
    end else begin
      if (leaves_quiet && leaf_req_valid != '0) begin
        report_error("a leaf got a request after a core reset, before any leaf had a credit maximum again");
        leaves_quiet = 0;
      end
      for (int i = 0; i < leaf_count; i++) begin
        request = leaf_req_data[i*118 +: 118];
        if (leaf_req_valid[i]) begin
          on_leaf_request(i, request);
          leaf_last[i] = request;
          leaf_seen[i] = 1;
        end else if (leaf_seen[i] && request != leaf_last[i]) begin
          report_error($sformatf("leaf %0d request data changed while valid is low", i));
          leaf_last[i] = request;
        end
      end
      if (u_leaves.overflows != 0) begin
        report_error("a leaf took more requests than its credit maximum allows");
        u_leaves.overflows = 0;
      end
      if (leaf_rsp_valid != '0) begin
        last_leaf_response_ns = $realtime;
      end
      if (virus_recording) begin
        for (int i = 0; i < leaf_count; i++) begin
          if (leaf_rsp_valid[i]) begin
            virus_response_ns[i].push_back($realtime);
          end
        end
      end
    end
  end

  // Sending requests
  function automatic void send(logic [3:0] opcode, logic [59:0] address, logic [63:0] data);
    u_host.send({opcode, address, data});
  endfunction

  function automatic void read(logic [59:0] address);
    send(OPCODE_READ, address, 64'h0);
  endfunction

  function automatic void write(logic [59:0] address, logic [63:0] data);
    send(OPCODE_WRITE, address, data);
  endfunction

  function automatic void broadcast(logic [59:0] address, logic [63:0] data);
    send(OPCODE_BROADCAST, address, data);
  endfunction

  function automatic void cfg_read(logic [59:0] address);
    send(OPCODE_CFG_READ, address, 64'h0);
  endfunction

  function automatic void cfg_write(logic [59:0] address, logic [63:0] data);
    send(OPCODE_CFG_WRITE, address, data);
  endfunction

  // Waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sent(string what);
    int limit;
    limit = 10000;
    while ((u_host.waiting() != 0) && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      report_error($sformatf("%s: the host port did not take %0d requests", what, u_host.waiting()));
    end
  endtask

  function automatic bit writes_settled(ref string detail);
    foreach (registers[key]) begin
      if (registers[key].reads_required != 0) begin
        detail = $sformatf("a read of leaf %0d register %h has not reached it", key[47:42], key[41:0]);
        return 0;
      end
      if (registers[key].pending.size() != 0 && !registers[key].pending[registers[key].pending.size() - 1].optional) begin
        detail = $sformatf("the write of %h to leaf %0d register %h has not reached it",
                           registers[key].pending[registers[key].pending.size() - 1].value, key[47:42], key[41:0]);
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(string what);
    int    limit;
    string detail;
    wait_sent(what);
    limit = 10000;
    detail = "";
    while (limit > 0 && (expected.size() != 0 || !writes_settled(detail))) begin
      wait_core(16);
      limit -= 16;
    end
    if (limit <= 0) begin
      if (expected.size() != 0) begin
        report_error($sformatf("%s: %0d responses missing, first %s", what, expected.size(), expected[0].what));
      end else begin
        report_error($sformatf("%s: %s", what, detail));
      end
    end
  endtask

  task automatic wait_ready(string what);
    int limit;
    limit = 4000;
    while (!host_req_ready && limit > 0) begin
      @(posedge host_clk);
      limit--;
    end
    if (limit == 0) begin
      report_error($sformatf("%s: host_req_ready stays low", what));
    end

    // Let the monitors take this edge first
    #(0.05);
  endtask

  // Resets
  task automatic reset_both();
    $display("[%s] reset both domains", test_name);
    core_rst_n = 0;
    host_rst_n = 0;
    core_reset_begin();
    host_reset_begin();
    u_leaves.set_hold_all(0);
    wait_core(20);
    host_rst_n = 1;
    host_in_reset = 0;
    #(0.37);
    core_rst_n = 1;
    core_in_reset = 0;
    leaves_quiet = 1;
    tags_known = 1;
    model_in_step = 1;
    ready_seen_after_reset = 0;
    wait_ready("reset");
  endtask

  task automatic core_reset_pulse(int cycles);
    $display("[%s] core reset alone at %0.1f ns for %0d cycles", test_name, $realtime, cycles);
    core_rst_n = 0;
    core_reset_begin();
    wait_core(cycles);
    cfg_read(hub_config_address('h12));
    core_rst_n = 1;
    core_in_reset = 0;
    ready_seen_after_reset = 0;
    leaves_quiet = 1;
  endtask

  task automatic host_reset_pulse(int cycles);
    $display("[%s] host reset alone at %0.1f ns for %0d host cycles", test_name, $realtime, cycles);
    host_rst_n = 0;
    host_reset_begin();
    repeat (cycles) @(posedge host_clk);
    #(0.11);
    host_rst_n = 1;
    host_in_reset = 0;
    ready_seen_after_reset = 0;
  endtask

  // Configuration
  task automatic configure(int credit);
    $display("[%s] configure every tile with credit %0d", test_name, credit);
    for (int t = 0; t < tile_count; t++) begin
      cfg_write(hub_config_address(t), range_word(hub_segment(t), hub_segment(t) + 15));
    end
    for (int t = 0; t < tile_count; t++) begin
      cfg_write(tile_config_address(t, 'h00), range_word(0, 255));
      cfg_write(tile_config_address(t, 'h01), range_word(256, 511));
      for (int l = 0; l < tile_leaf_count; l++) begin
        cfg_write(tile_config_address(t, 'h10 + l), range_word(64 * l, 64 * l + 63));
        u_leaves.set_capacity(8 * t + l, credit);
        cfg_write(tile_config_address(t, 'h20 + l), 64'(credit));
      end
    end
    drain("configure");
  endtask

  // Check the outcome of a combined sequence
  function automatic void expect_arrivals(logic [59:0] address, int count);
    route_t      route;
    logic [47:0] key;
    route = decode(address);
    key = leaf_key(8 * route.tile + route.leaf, address[41:0]);
    if (route.kind != ROUTE_LEAF || !registers.exists(key)) begin
      report_error($sformatf("no record of writes to %h", address));
    end else if (registers[key].arrivals != count) begin
      report_error($sformatf("%h reached its leaf %0d times, expected %0d", address, registers[key].arrivals, count));
    end
  endfunction

  function automatic realtime arrival_ns(logic [59:0] address);
    route_t      route;
    logic [47:0] key;
    route = decode(address);
    key = leaf_key(8 * route.tile + route.leaf, address[41:0]);
    return registers.exists(key) ? registers[key].last_arrival_ns : 0;
  endfunction

  function automatic void clear_arrivals();
    foreach (registers[key]) begin
      registers[key].arrivals = 0;
    end
  endfunction

  // Hold entries, then stall the lookup behind a broadcast with evictions
  function automatic void stall_lookup(int round);
    for (int i = 0; i < 6; i++) begin
      write(leaf_address(i, i, 24'(24'h300000 + 'h100 * round + 2 * (100 + i))), 64'(64'hface_0000 + 16 * round + i));
    end
    broadcast(leaf_address(0, 0, 24'(24'h3f0000 + 2 * (120 + round % 4))), 64'(64'hb0b0_0000 + round));
  endfunction

  task automatic test_combine();
    logic [59:0] a;
    logic [59:0] b;
    logic [59:0] c;
    logic [59:0] victim;
    logic [59:0] poll;
    realtime     start_ns;
    realtime     cycles;
    int          round;

    reset_both();
    configure(4);
    round = 0;
    for (int stalled = 0; stalled < 2; stalled++) begin
      for (int distance = 1; distance <= 2; distance++) begin
        $display("[%s] hazards at distance %0d%s", test_name, distance, stalled ? " behind a stalled lookup" : "");

        // Write both registers of one group, then read them
        a = leaf_address(1, 2, 24'(24'h010000 + 'h100 * round + 2 * 10));
        clear_arrivals();
        if (stalled) begin
          stall_lookup(round);
        end
        write(a, 64'(64'h1111_0000 + round));
        if (distance == 2) begin
          read(leaf_address(5, 6, 24'(24'h020000 + 2 * 40 + round)));
        end
        write(a | 60'h1, 64'(64'h2222_0000 + round));
        read(a);
        read(a | 60'h1);
        drain("both registers of a group");
        expect_arrivals(a, 1);
        expect_arrivals(a | 60'h1, 1);
        if (arrival_ns(a) >= arrival_ns(a | 60'h1)) begin
          report_error("the odd register of a group reached the leaf before the even one");
        end

        // Write, then read the same register
        a = leaf_address(2, 5, 24'(24'h011000 + 'h100 * round + 2 * 20));
        if (stalled) begin
          stall_lookup(round + 1);
        end
        write(a, 64'(64'h3333_0000 + round));
        if (distance == 2) begin
          write(leaf_address(3, 1, 24'(24'h021000 + 2 * 41)), 64'(64'h3434_0000 + round));
        end
        read(a);
        drain("write then read");

        // Write, then broadcast to the same register
        a = leaf_address(4, 3, 24'(24'h012000 + 'h100 * round + 2 * 30));
        if (stalled) begin
          stall_lookup(round + 2);
        end
        write(a, 64'(64'h4444_0000 + round));
        if (distance == 2) begin
          read(leaf_address(6, 7, 24'(24'h022000 + 2 * 42)));
        end
        broadcast(a, 64'(64'h5555_0000 + round));
        read(a);
        read(leaf_address(7, 0, a[23:0]));
        drain("write then broadcast");

        // Conflicting write, then read the victim
        victim = leaf_address(0, 4, 24'(24'h013000 + 'h100 * round + 2 * 50));
        b = leaf_address(3, 6, 24'(24'h014000 + 'h100 * round + 2 * 50));
        clear_arrivals();
        if (stalled) begin
          stall_lookup(round + 3);
        end
        write(victim, 64'(64'h6666_0000 + round));
        write(b, 64'(64'h7777_0000 + round));
        if (distance == 2) begin
          read(leaf_address(2, 2, 24'(24'h023000 + 2 * 43)));
        end
        read(victim);
        drain("conflicting write then read of the victim");
        if (arrival_ns(b) <= arrival_ns(victim)) begin
          report_error("a write at a held index reached its leaf before the entry that it evicted");
        end

        // Write the odd register first, then the even one
        a = leaf_address(5, 1, 24'(24'h015000 + 'h100 * round + 2 * 60));
        clear_arrivals();
        if (stalled) begin
          stall_lookup(round + 4);
        end
        write(a | 60'h1, 64'(64'h8888_0000 + round));
        if (distance == 2) begin
          read(leaf_address(1, 3, 24'(24'h024000 + 2 * 44)));
        end
        write(a, 64'(64'h9999_0000 + round));
        drain("odd register first");
        expect_arrivals(a, 1);
        expect_arrivals(a | 60'h1, 1);
        if (arrival_ns(a) >= arrival_ns(a | 60'h1)) begin
          report_error("an entry issued its odd register before its even one");
        end
        round += 8;
      end
    end

    // Combine three writes to one register
    $display("[%s] three writes to one register", test_name);
    a = leaf_address(6, 4, 24'h016000 + 2 * 70);
    clear_arrivals();
    write(a, 64'ha1);
    write(a, 64'ha2);
    write(a, 64'ha3);
    drain("three writes");
    expect_arrivals(a, 1);
    read(a);

    // Held unicast writes in several leaves, then a broadcast
    $display("[%s] broadcast after held unicast writes in several leaves", test_name);
    for (int t = 0; t < tile_count; t++) begin
      write(leaf_address(t, (3 * t) % 8, 24'h017000 + 2 * 80), 64'(64'hc000 + t));
    end
    broadcast(leaf_address(0, 0, 24'h017000 + 2 * 80), 64'hcafe_f00d);
    for (int t = 0; t < tile_count; t++) begin
      read(leaf_address(t, (3 * t) % 8, 24'h017000 + 2 * 80));
    end

    // Broadcast, then a unicast write to one register
    $display("[%s] unicast write after a broadcast", test_name);
    c = leaf_address(2, 6, 24'h018000 + 2 * 90);
    broadcast(c, 64'hbbbb);
    write(c, 64'hcccc);
    read(c);
    read(leaf_address(3, 6, c[23:0]));
    drain("broadcasts");

    // Read after held writes to other groups
    $display("[%s] read passing held writes to other groups", test_name);
    a = leaf_address(1, 1, 24'h019000 + 2 * 11);
    b = leaf_address(1, 1, 24'h019000 + 2 * 12);
    write(a, 64'hd1);
    write(b, 64'hd2);
    read(leaf_address(1, 1, 24'h019000 + 2 * 13));
    read(a);
    read(b);
    drain("read after held writes");

    // Idle eviction of one posted write while polling another group
    $display("[%s] idle eviction while polling", test_name);
    cfg_write(hub_config_address('hff), 64'h0);
    drain("empty the buffer");
    wait_core(100);
    a = leaf_address(4, 5, 24'h01a000 + 2 * 15);
    poll = leaf_address(6, 2, 24'h01a000 + 2 * 16);
    write(a, 64'hfeed_beef);
    wait_sent("idle eviction");
    start_ns = get_register(leaf_key(8 * 4 + 5, a[41:0])).last_accept_ns;
    for (int i = 0; i < 50 && arrival_ns(a) < start_ns; i++) begin
      read(poll);
      repeat (4) @(posedge host_clk);
    end
    drain("idle eviction");
    cycles = (arrival_ns(a) - start_ns) / core_period_ns;
    $display("[%s] posted write reached its leaf %0.1f core cycles after the host port took it", test_name, cycles);
    if (cycles < 32 || cycles > 128 + FIFO_CROSSING_CYCLES) begin
      report_error($sformatf("idle eviction after %0.1f cycles, expected 32 to 128 after the request FIFO", cycles));
    end
  endtask

  task automatic test_order();
    logic [59:0] address;
    int          tile;
    int          leaf;
    longint      outstanding;

    reset_both();
    configure(4);
    for (int i = 0; i < leaf_count; i++) begin
      u_leaves.set_delay(i, 1 + ((5 * (i / 8) + 3 * (i % 8)) % 13) * 3, 0);
    end
    u_host.ready_percent = 70;

    // Reads to every tile with fixed leaf delays
    $display("[%s] reads across tiles with different leaf delays", test_name);
    for (int i = 0; i < 240; i++) begin
      tile = $urandom_range(7, 0);
      leaf = $urandom_range(7, 0);
      address = leaf_address(tile, leaf, 24'($urandom_range(255, 0) * 2));
      case ($urandom_range(9, 0))
        0: write(address, {$urandom, $urandom});
        1: cfg_read(hub_config_address($urandom_range(7, 0)));
        2: read({18'h3ffff, 42'(i)});
        default: read(address);
      endcase
    end
    drain("fixed delays");

    // Reads with random leaf delays
    $display("[%s] reads with random leaf delays", test_name);
    u_leaves.set_delay_all(1, 40);
    for (int i = 0; i < 200; i++) begin
      read(leaf_address($urandom_range(7, 0), $urandom_range(7, 0), 24'($urandom_range(63, 0) * 2)));
    end
    drain("random delays");

    // Hold responses at the host port so that they back up into the tiles
    $display("[%s] responses held at the host port", test_name);
    u_leaves.set_delay_all(1, 3);
    u_host.ready_percent = 0;
    for (int i = 0; i < 160; i++) begin
      read(leaf_address(i % 8, (i / 8) % 8, 24'(24'h300 + 2 * (i / 64))));
    end
    wait_sent("responses held");
    wait_core(400);
    u_host.ready_percent = 5;
    wait_core(400);
    u_host.ready_percent = 100;
    drain("responses held");

    // An error answer ahead of a slow read
    $display("[%s] error answer ahead of a slow read", test_name);
    u_leaves.set_delay_all(1, 0);
    u_leaves.set_delay(0, 80, 0);
    read(leaf_address(0, 0, 24'h100));
    read({hub_segment(5), 18'h3f000, 24'h100});
    read({18'h3ffff, 42'h5});
    cfg_read(tile_config_address(3, 'h21));
    read(leaf_address(1, 2, 24'h100));
    drain("error answer ahead of a slow read");
    u_leaves.set_delay(0, 1, 0);

    // Fill every tag while the leaves hold their answers
    $display("[%s] 256 reads outstanding", test_name);
    u_host.ready_percent = 100;
    u_leaves.set_hold_all(1);
    for (int i = 0; i < 16; i++) begin
      read(leaf_address(i % 8, (i * 3) % 8, 24'h200 + 24'(2 * i)));
    end
    for (int i = 0; i < 270; i++) begin
      read({18'h3ffff, 42'(i)});
    end
    wait_core(1500);
    outstanding = reads_taken - responses_taken;
    $display("[%s] %0d reads taken and not answered while the leaves hold", test_name, outstanding);
    if (outstanding > 256 + 8 + 2) begin
      report_error($sformatf("%0d reads outstanding, more than 256 tags and the request FIFO", outstanding));
    end
    if (outstanding < 256) begin
      report_error($sformatf("only %0d reads taken while 16 were held; the tags should allow 256", outstanding));
    end
    u_leaves.set_hold_all(0);
    drain("256 reads outstanding");

    burst_responses("answers held in every leaf");
  endtask

  // Configure ranges with gaps and read and write on both sides of every edge
  task automatic test_range_edges();
    logic [17:0] segment;
    logic [59:0] a;

    for (int t = 0; t < tile_count; t++) begin
      cfg_write(hub_config_address(t), range_word(hub_segment(t) + 2, hub_segment(t) + 12));
      cfg_write(tile_config_address(t, 'h00), range_word(8, 250));
      cfg_write(tile_config_address(t, 'h01), range_word(260, 500));
      for (int l = 0; l < tile_leaf_count; l++) begin
        cfg_write(tile_config_address(t, 'h10 + l), range_word(64 * l + 10, 64 * l + 50));
      end
    end

    for (int t = 0; t < tile_count; t++) begin
      // Hub edges
      foreach (hub_probes[p]) begin
        a = {hub_segment(t) + 18'(hub_probes[p]), 18'(64 * (t % 8) + 20), 24'h5400};
        read(a);
      end

      // Root edges
      foreach (mid_probes[p]) begin
        a = {hub_segment(t) + 18'd2, 18'(mid_probes[p]), 24'(24'h5410 + 2 * p)};
        read(a);
        write(a | 60'h1, 64'(64'hed6e_0000 + 16 * t + p));
      end

      // Leaf edges
      for (int l = 0; l < tile_leaf_count; l++) begin
        foreach (leaf_probes[p]) begin
          segment = 18'(64 * l + leaf_probes[p]);
          a = {hub_segment(t) + 18'd7, segment, 24'(24'h5440 + 2 * p)};
          read(a);
          if ((p + l + t) % 3 == 0) begin
            write(a | 60'h1, 64'(64'hed6e_1000 + 64 * t + 8 * l + p));
          end
        end
      end
    end

    // Evict, then read every drop counter
    cfg_write(hub_config_address('hff), 64'h0);
    for (int t = 0; t < tile_count; t++) begin
      cfg_read(tile_config_address(t, 'h30));
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
    end
    cfg_read(hub_config_address('h12));
    drain("range edges");
  endtask

  task automatic test_config();
    logic [63:0] value;
    logic [59:0] a;
    logic [59:0] b;

    reset_both();
    for (int i = 0; i < leaf_count; i++) begin
      u_leaves.set_capacity(i, 15);
    end

    // Read every register after reset
    $display("[%s] registers after reset", test_name);
    for (int r = 0; r < tile_count; r++) begin
      cfg_read(hub_config_address(r));
    end
    cfg_read(hub_config_address('h10));
    cfg_read(hub_config_address('h11));
    cfg_read(hub_config_address('h12));
    for (int t = 0; t < tile_count; t++) begin
      cfg_read(tile_config_address(t, 'h00));
      cfg_read(tile_config_address(t, 'h01));
      for (int l = 0; l < tile_leaf_count; l++) begin
        cfg_read(tile_config_address(t, 'h10 + l));
        cfg_read(tile_config_address(t, 'h20 + l));
      end
      cfg_read(tile_config_address(t, 'h30));
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
    end
    drain("registers after reset");

    // Write and read back every writable register
    $display("[%s] every writable register", test_name);
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < tile_count; r++) begin
        value = pass == 0 ? {$urandom, $urandom} : ~RANGE_MASK;
        cfg_write(with_upper(hub_config_address(r)), value);
        cfg_read(with_upper(hub_config_address(r)));
      end
      for (int t = 0; t < tile_count; t++) begin
        for (int r = 0; r < 'h28; r++) begin
          if (r < 2 || (r >= 'h10 && r < 'h18) || r >= 'h20) begin
            value = pass == 0 ? {$urandom, $urandom} : 64'hffff_ffff_ffff_ffff;
            cfg_write(tile_config_address(t, r), value);
            cfg_read(with_upper(tile_config_address(t, r)));
          end
        end
      end
      drain("writable registers");
    end

    // Read-only and unlisted offsets
    $display("[%s] read-only and unlisted offsets", test_name);
    for (int r = 8; r < 256; r += 7) begin
      if (r != 'h10) begin
        cfg_write(hub_config_address(r), 64'hffff_ffff_ffff_fffe);
      end
      cfg_read(hub_config_address(r));
    end
    cfg_write(hub_config_address('h10), 64'h2);
    cfg_write(hub_config_address('h11), 64'hff);
    cfg_write(hub_config_address('h12), 64'hff);
    cfg_read(hub_config_address('h10));
    cfg_read(hub_config_address('h11));
    cfg_read(hub_config_address('h12));
    for (int t = 0; t < tile_count; t++) begin
      for (int r = 2; r < 256; r += 5 + t) begin
        cfg_write(tile_config_address(t, r), 64'h0000_0000_ffff_0003);
        cfg_read(tile_config_address(t, r));
      end
      cfg_write(tile_config_address(t, 'h30), 64'h77);
      cfg_write(tile_config_address(t, 'h31), 64'h77);
      cfg_write(tile_config_address(t, 'h32), 64'h77);
      cfg_read(tile_config_address(t, 'h30));
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
      cfg_read(tile_config_address(t, 'h18));
      cfg_read(tile_config_address(t, 'h28));
      cfg_read(tile_config_address(t, 'h33));
    end
    drain("read-only and unlisted offsets");

    // Overlapping ranges at each level
    $display("[%s] overlapping ranges", test_name);
    configure(4);
    cfg_write(hub_config_address(6), range_word(hub_segment(6), hub_segment(7) + 15));
    cfg_write(tile_config_address(1, 'h00), range_word(0, 511));
    cfg_write(tile_config_address(2, 'h10), range_word(64, 127));
    cfg_write(tile_config_address(2, 'h12), range_word(0, 191));
    for (int l = 0; l < tile_leaf_count; l++) begin
      write(leaf_address(7, l, 24'h400), 64'(64'h0ff0 + l));
      write(leaf_address(1, l, 24'h410), 64'(64'h1ff0 + l));
      write(leaf_address(2, l, 24'h420), 64'(64'h2ff0 + l));
    end
    cfg_write(hub_config_address('hff), 64'h0);
    for (int l = 0; l < tile_leaf_count; l++) begin
      read(leaf_address(7, l, 24'h400));
      read(leaf_address(1, l, 24'h410));
      read(leaf_address(2, l, 24'h420));
      read(leaf_address(6, l, 24'h400));
    end
    cfg_read(tile_config_address(1, 'h31));
    cfg_read(tile_config_address(1, 'h32));
    drain("overlapping ranges");
    configure(4);

    // Probe both edges of every range at every level
    $display("[%s] range edges in every tile", test_name);
    test_range_edges();
    configure(4);

    // Give each leaf its own credit maximum, then send bursts to slow leaves
    for (int pass = 0; pass < 2; pass++) begin
      $display("[%s] a credit maximum of its own at every leaf, pass %0d", test_name, pass);
      for (int t = 0; t < tile_count; t++) begin
        for (int l = 0; l < tile_leaf_count; l++) begin
          u_leaves.set_capacity(8 * t + l, pass == 0 ? 1 + (t + l) % 4 : 4 - (t + l) % 4);
          cfg_write(tile_config_address(t, 'h20 + l), pass == 0 ? 64'(1 + (t + l) % 4) : 64'(4 - (t + l) % 4));
        end
      end
      drain("credit maximums");
      u_leaves.set_delay_all(30, 0);
      for (int l = 0; l < tile_leaf_count; l++) begin
        for (int k = 0; k < 5; k++) begin
          for (int t = 0; t < tile_count; t++) begin
            write(leaf_address(t, l, 24'(24'h5000 + 'h100 * pass + 'h10 * k + 2 * t)), 64'(64'hc4ed_0000 + 'h100 * pass + 'h40 * k + 8 * t + l));
          end
        end
      end
      for (int k = 0; k < 6; k++) begin
        broadcast(leaf_address(0, 0, 24'(24'h5200 + 'h100 * pass + 2 * k)), 64'(64'hbc00 + 16 * pass + k));
      end
      for (int i = 0; i < leaf_count; i++) begin
        read(leaf_address(i / 8, i % 8, 24'(24'h5000 + 'h100 * pass + 2 * (i / 8))));
        read(leaf_address(i / 8, i % 8, 24'(24'h5200 + 'h100 * pass + 2 * (i % 6))));
      end
      drain("credit maximums");
      u_leaves.set_delay_all(1, 0);
      configure(4);
    end

    // A write to a read-only hub register must not wait for outstanding reads
    $display("[%s] configuration write while a read is held", test_name);
    u_leaves.set_hold(8 * 3 + 2, 1);
    read(leaf_address(3, 2, 24'h5800));
    wait_sent("held read");
    wait_core(20);
    cfg_write(hub_config_address('h12), 64'h1);
    cfg_write(hub_config_address('h11), 64'h1);
    read(leaf_address(5, 6, 24'h5802));
    wait_sent("read behind the configuration write");
    wait_core(150);
    if (get_register(leaf_key(8 * 5 + 6, {18'(64 * 6), 24'h5802})).reads_required != 0) begin
      report_error("a read waited behind a configuration write for an unrelated outstanding read");
    end
    u_leaves.set_hold(8 * 3 + 2, 0);
    drain("configuration write while a read is held");

    // Map changes against traffic
    $display("[%s] configuration writes against traffic", test_name);
    u_leaves.set_delay_all(1, 12);
    for (int i = 0; i < 120; i++) begin
      a = leaf_address($urandom_range(3, 0), $urandom_range(7, 0), 24'($urandom_range(31, 0) * 2));
      case ($urandom_range(11, 0))
        0: cfg_write(tile_config_address(1, 'h10 + $urandom_range(3, 0)), range_word(64 * $urandom_range(3, 0), 64 * $urandom_range(3, 0) + 63));
        1: cfg_write(tile_config_address(2, 'h20 + $urandom_range(7, 0)), 64'($urandom_range(4, 0)));
        2: cfg_write(hub_config_address(3), $urandom_range(1, 0) ? range_word(hub_segment(3), hub_segment(3) + 15) : 64'h0);
        3: cfg_read(tile_config_address($urandom_range(3, 0), 'h10 + $urandom_range(7, 0)));
        4, 5, 6: write(a, {$urandom, $urandom});
        default: read(a);
      endcase
    end
    drain("configuration against traffic");
    configure(4);

    // Change the tile map after a held write
    $display("[%s] tile map change after a held write", test_name);
    u_leaves.set_delay_all(1, 0);
    a = leaf_address(2, 1, 24'h500);
    write(a, 64'h0123_4567);
    cfg_write(hub_config_address(2), range_word(hub_segment(4), hub_segment(4) + 15));
    cfg_write(hub_config_address(4), range_word(hub_segment(2), hub_segment(2) + 15));
    read(a);
    write(a | 60'h1, 64'h89ab_cdef);
    cfg_write(hub_config_address(2), range_word(hub_segment(2), hub_segment(2) + 15));
    cfg_write(hub_config_address(4), range_word(hub_segment(4), hub_segment(4) + 15));
    read(a);
    read(a | 60'h1);
    drain("tile map change after a held write");

    // Change a leaf map after a held write
    $display("[%s] leaf map change after a held write", test_name);
    b = leaf_address(5, 2, 24'h600);
    write(b, 64'h0bad_cafe);
    cfg_write(tile_config_address(5, 'h12), range_word(64 * 3, 64 * 3 + 63));
    cfg_write(tile_config_address(5, 'h13), range_word(64 * 2, 64 * 2 + 63));
    read(b);
    write(b, 64'h0dec_0de0);
    cfg_write(tile_config_address(5, 'h12), range_word(64 * 2, 64 * 2 + 63));
    cfg_write(tile_config_address(5, 'h13), range_word(64 * 3, 64 * 3 + 63));
    read(b);
    drain("leaf map change after a held write");

    // Lower and raise a credit maximum with requests at the leaf
    $display("[%s] credit rewrite with requests at the leaf", test_name);
    u_leaves.set_hold(8 * 6 + 3, 1);
    for (int i = 0; i < 4; i++) begin
      read(leaf_address(6, 3, 24'(24'h700 + 2 * i)));
    end
    wait_sent("credit rewrite");
    wait_core(200);
    cfg_write(tile_config_address(6, 'h23), 64'h2);
    for (int i = 0; i < 4; i++) begin
      read(leaf_address(6, 3, 24'(24'h710 + 2 * i)));
    end
    wait_sent("credit rewrite");
    wait_core(200);
    u_leaves.set_capacity(8 * 6 + 3, 2);
    u_leaves.set_hold(8 * 6 + 3, 0);
    drain("credit rewrite");
    cfg_write(tile_config_address(6, 'h23), 64'h4);
    u_leaves.set_capacity(8 * 6 + 3, 4);
    drain("credit restore");

    check_leaf_credits();
  endtask

  task automatic test_broadcast();
    logic [59:0] a;
    int          present;

    reset_both();

    // Broadcast before any leaf has credit
    $display("[%s] broadcast before any leaf has credit", test_name);
    for (int t = 0; t < tile_count; t++) begin
      cfg_write(hub_config_address(t), range_word(hub_segment(t), hub_segment(t) + 15));
    end
    broadcast(leaf_address(0, 0, 24'h800), 64'hdead_0001);
    configure(4);
    for (int i = 0; i < leaf_count; i++) begin
      read(leaf_address(i / 8, i % 8, 24'h800));
    end
    drain("broadcast without credit");

    // Broadcast to all 64 leaves
    $display("[%s] broadcast to all 64 leaves", test_name);
    leaf_broadcasts_seen = 0;
    for (int n = 0; n < 8; n++) begin
      broadcast(leaf_address(n, 0, 24'(24'h810 + 2 * n)), n % 2 ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555);
    end
    drain("broadcast to all leaves");
    if (leaf_broadcasts_seen != 8 * 64) begin
      report_error($sformatf("%0d broadcast copies reached the leaves, expected %0d", leaf_broadcasts_seen, 8 * 64));
    end
    for (int i = 0; i < leaf_count; i++) begin
      read(leaf_address(i / 8, i % 8, 24'(24'h810 + 2 * (i % 8))));
    end
    drain("reads after broadcast");

    // Make some leaves absent
    $display("[%s] broadcast with absent leaves", test_name);
    present = 64;
    for (int t = 0; t < tile_count; t++) begin
      cfg_write(tile_config_address(t, 'h20 + t), 64'h0);
      present--;
    end
    for (int l = 4; l < tile_leaf_count; l++) begin
      if (l != 5) begin
        cfg_write(tile_config_address(5, 'h20 + l), 64'h0);
        present--;
      end
    end
    drain("absent leaves");
    leaf_broadcasts_seen = 0;
    for (int n = 0; n < 12; n++) begin
      broadcast(leaf_address(0, 0, 24'(24'h900 + 2 * (n % 3))), {32'(n), 32'hb00c_0000});
    end
    for (int i = 0; i < leaf_count; i++) begin
      read(leaf_address(i / 8, i % 8, 24'h900));
      write(leaf_address(i / 8, i % 8, 24'h920), 64'(i));
    end
    drain("broadcast with absent leaves");
    if (leaf_broadcasts_seen != 12 * present) begin
      report_error($sformatf("%0d broadcast copies reached the leaves, expected %0d", leaf_broadcasts_seen, 12 * present));
    end
    for (int t = 0; t < tile_count; t++) begin
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
    end
    drain("drop counters");

    // Broadcasts mixed with unicast traffic
    $display("[%s] broadcasts among unicast traffic", test_name);
    u_leaves.set_delay_all(1, 6);
    for (int i = 0; i < 150; i++) begin
      a = leaf_address($urandom_range(7, 0), $urandom_range(7, 0), 24'(24'ha00 + 2 * $urandom_range(7, 0)));
      case ($urandom_range(5, 0))
        0: broadcast(a, {$urandom, $urandom});
        1, 2: write(a, {$urandom, $urandom});
        default: read(a);
      endcase
    end
    drain("broadcasts among unicast traffic");
  endtask

  task automatic test_core_reset();
    logic [59:0] a;

    reset_both();
    configure(4);

    for (int round = 0; round < 2; round++) begin
      // Traffic with reads held in some leaves
      $display("[%s] traffic before core reset %0d", test_name, round);
      u_leaves.set_delay_all(2, 20);
      for (int i = 0; i < leaf_count; i += 5) begin
        u_leaves.set_hold(i, 1);
      end
      for (int i = 0; i < 150; i++) begin
        a = leaf_address($urandom_range(7, 0), $urandom_range(7, 0), 24'(24'hb00 + 2 * $urandom_range(15, 0)));
        if ($urandom_range(2, 0) == 0) begin
          write(a, {$urandom, $urandom});
        end else begin
          read(a);
        end
      end
      wait_core(round == 0 ? 120 : 57);
      #(0.13 + 0.29 * round);
      reset_errors_taken = 0;
      core_reset_pulse(30 + 7 * round);
      u_leaves.set_hold_all(0);

      // Access in the first cycle after ready rises
      wait_ready("core reset");
      if (first_accept_after_reset_ns != ready_rise_ns) begin
        report_error("the request offered when ready rose was not taken at that edge");
      end
      drain("answers after core reset");
      $display("[%s] %0d reads answered STATUS_RESET_ERROR after core reset %0d", test_name, reset_errors_taken, round);
      if (reset_errors_taken == 0) begin
        report_error("no read was answered with STATUS_RESET_ERROR");
      end

      // Configure again and check the leaves
      cfg_read(hub_config_address(0));
      cfg_read(tile_config_address(3, 'h25));
      cfg_read(tile_config_address(3, 'h30));
      configure(4);
      u_leaves.set_delay_all(1, 0);
      for (int i = 0; i < leaf_count; i++) begin
        read(leaf_address(i / 8, i % 8, 24'(24'hb00 + 2 * (i % 16))));
      end
      drain("reads after core reset");
    end

    // Held writes across a core reset, then writes to the same indices
    $display("[%s] held writes across a core reset", test_name);
    for (int i = 0; i < tile_count; i++) begin
      write(leaf_address(i, 7 - i, 24'(24'hc00 + 2 * i)), 64'(64'h5ea1_0000 + i));
    end
    wait_sent("held writes");
    wait_core(8);
    core_reset_pulse(25);
    wait_ready("core reset with held writes");
    configure(4);
    cfg_read(hub_config_address('h12));
    for (int t = 0; t < tile_count; t++) begin
      cfg_read(tile_config_address(t, 'h30));
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
    end
    for (int i = 0; i < tile_count; i++) begin
      write(leaf_address((i + 3) % 8, i, 24'(24'h1c00 + 2 * i)), 64'(64'h0e11_0000 + i));
    end
    cfg_write(hub_config_address('hff), 64'h0);
    for (int i = 0; i < tile_count; i++) begin
      read(leaf_address(i, 7 - i, 24'(24'hc00 + 2 * i)));
      read(leaf_address((i + 3) % 8, i, 24'(24'h1c00 + 2 * i)));
    end
    drain("writes after core reset");

    // Reset the core again while the host side is still in its handshake
    for (int gap = 1; gap <= 12; gap++) begin
      $display("[%s] second core reset %0d cycles after the first ends", test_name, gap);
      cfg_write(hub_config_address(0), range_word(hub_segment(0), hub_segment(0) + 15));
      cfg_write(tile_config_address(0, 'h00), range_word(0, 255));
      cfg_write(tile_config_address(0, 'h10), range_word(0, 63));
      u_leaves.set_capacity(0, 2);
      cfg_write(tile_config_address(0, 'h20), 64'h2);
      u_leaves.set_hold(0, 1);
      read(leaf_address(0, 0, 24'h3000));
      read(leaf_address(0, 0, 24'h3002));
      wait_sent("reads before a second core reset");
      wait_core(30);
      #(0.11 * (gap % 4));
      reset_errors_taken = 0;
      core_reset_pulse(16 + gap % 3);
      wait_core(gap);
      core_reset_pulse(16);
      u_leaves.set_hold_all(0);

      // Access in the first cycle after ready rises
      wait_ready("second core reset");
      if (first_accept_after_reset_ns != ready_rise_ns) begin
        report_error("the request offered when ready rose after a second core reset was not taken at that edge");
      end
      drain("answers after a second core reset");
      if (reset_errors_taken < 2) begin
        report_error($sformatf("%0d of 2 held reads were answered with STATUS_RESET_ERROR after a second core reset", reset_errors_taken));
      end

      // Check that the second reset cleared the map
      cfg_read(hub_config_address(0));
      cfg_read(tile_config_address(0, 'h20));
      read(leaf_address(0, 0, 24'h3000));
      drain("requests after a second core reset");
    end
  endtask

  task automatic test_host_reset();
    logic [59:0] a;
    realtime     phase;

    reset_both();
    configure(4);
    host_reset_window_ns = 100;

    for (int round = 0; round < 4; round++) begin
      $display("[%s] host reset %0d", test_name, round);
      u_leaves.set_delay_all(1, 10);

      // Reads held in the leaves and writes held in the buffer
      for (int i = 0; i < tile_count; i++) begin
        u_leaves.set_hold(8 * i + round, 1);
        read(leaf_address(i, round, 24'(24'hd00 + 2 * i)));
      end
      for (int i = 0; i < 12; i++) begin
        write(leaf_address(i % 8, (i + round) % 8, 24'(24'hd40 + 'h100 * round + 2 * i)), 64'(64'h0a11_0000 + 16 * round + i));
      end
      wait_sent("writes before host reset");
      wait_core(40);

      // Keep requests crossing in some rounds and responses crossing in others
      if (round == 1 || round == 3) begin
        for (int i = 0; i < 40; i++) begin
          a = leaf_address($urandom_range(7, 0), (round + 1 + $urandom_range(6, 0)) % 8, 24'(24'he00 + 2 * $urandom_range(31, 0)));
          if (i % 3 == 0) begin
            write(a, {$urandom, $urandom});
          end else begin
            read(a);
          end
        end
        repeat (12 + 5 * round) @(posedge host_clk);
      end
      if (round == 2 || round == 3) begin
        u_leaves.set_hold_all(0);
        wait_core(3 + round);
      end
      @(posedge core_clk);
      phase = 0.1 + 0.23 * round;
      #(phase);
      host_reset_pulse(8 + round);
      u_leaves.set_hold_all(0);

      // Access in the first cycle after ready rises
      cfg_read(hub_config_address(0));
      wait_ready("host reset");
      if (first_accept_after_reset_ns != ready_rise_ns) begin
        report_error("the request offered when ready rose was not taken at that edge");
      end
      wait_core(300);

      // Reads after the reset, including the registers written before it
      for (int i = 0; i < 12; i++) begin
        read(leaf_address(i % 8, (i + round) % 8, 24'(24'hd40 + 'h100 * round + 2 * i)));
      end
      for (int i = 0; i < 16; i++) begin
        read(leaf_address($urandom_range(7, 0), $urandom_range(7, 0), 24'(24'he00 + 2 * $urandom_range(31, 0))));
      end
      drain("reads after host reset");
    end
  endtask

  task automatic test_bist();
    logic [59:0] a;
    int          limit;
    bit          read_sent;

    reset_both();
    configure(4);

    // Held writes and outstanding reads
    $display("[%s] BIST start with held writes and reads outstanding", test_name);
    for (int i = 0; i < tile_count; i++) begin
      u_leaves.set_hold(9 * i, 1);
      read(leaf_address(i, (9 * i) % 8, 24'(24'hf00 + 2 * i)));
    end
    for (int i = 0; i < 10; i++) begin
      write(leaf_address(i % 8, (i + 2) % 8, 24'(24'hf40 + 2 * i)), 64'(64'hb157_0000 + i));
    end
    cfg_write(hub_config_address('h10), 64'h1);
    for (int i = 0; i < 4; i++) begin
      cfg_read(hub_config_address('h11));
    end
    wait_sent("BIST start");
    wait_core(100);
    u_leaves.set_hold_all(0);

    // Poll the status while BIST runs, then queue a READ that must wait for its end
    $display("[%s] poll BIST_STATUS", test_name);
    read_sent = 0;
    limit = 400;
    while (!bist_done_seen && limit > 0) begin
      cfg_read(hub_config_address('h11));
      cfg_read(hub_config_address('h12));
      cfg_read(hub_config_address(3));
      if (bist_running_seen >= 20 && !read_sent) begin
        read(leaf_address(2, 2, 24'hf80));
        read_sent = 1;
      end
      repeat (20) @(posedge host_clk);
      limit--;
    end
    cfg_read(hub_config_address('h11));
    drain("BIST");
    $display("[%s] BIST_STATUS read as running %0d times, then done and passed", test_name, bist_running_seen);
    if (!bist_done_seen) begin
      report_error("BIST never reported done");
    end
    if (bist_running_seen == 0) begin
      report_error("no status read saw BIST running");
    end
    if (!bist_request_waiting) begin
      report_error("no READ was sent while BIST ran");
    end

    // Stop a second BIST with a core reset
    $display("[%s] core reset during BIST", test_name);
    cfg_write(hub_config_address('h10), 64'h1);
    wait_sent("second BIST start");
    limit = 100;
    while (bist_running_seen < 3 && limit > 0) begin
      cfg_read(hub_config_address('h11));
      repeat (20) @(posedge host_clk);
      limit--;
    end
    core_reset_pulse(20);
    wait_ready("core reset during BIST");
    cfg_read(hub_config_address('h11));
    drain("core reset during BIST");
    configure(4);

    // Traffic after BIST
    $display("[%s] traffic after BIST", test_name);
    for (int i = 0; i < 10; i++) begin
      read(leaf_address(i % 8, (i + 2) % 8, 24'(24'hf40 + 2 * i)));
      write(leaf_address(i % 8, (i + 2) % 8, 24'(24'hf40 + 2 * i)), 64'(64'hafe7_0000 + i));
    end
    for (int i = 0; i < 100; i++) begin
      a = leaf_address($urandom_range(7, 0), $urandom_range(7, 0), 24'(24'hf40 + 2 * $urandom_range(15, 0)));
      if ($urandom_range(1, 0) == 0) begin
        write(a, {$urandom, $urandom});
      end else begin
        read(a);
      end
    end
    drain("traffic after BIST");
  endtask

  // Arrivals within a window, both ends included
  function automatic int count_within(realtime times[$], realtime from_ns, realtime to_ns);
    int count = 0;
    foreach (times[i]) begin
      if (times[i] >= from_ns && times[i] <= to_ns) begin
        count++;
      end
    end
    return count;
  endfunction

  // Power virus: broadcasts back to back while the leaves return the reads parked in every response entry.
  // The host port carries both, so no read can follow the broadcasts at full rate. The reads are therefore sent
  // first and held at the leaves, two per leaf, which fills a mid router's 8 response entries. A third read would
  // wait in the mid router's input buffer and stop the broadcasts behind it.
  task automatic test_workload();
    realtime window_start_ns;
    realtime window_end_ns;
    realtime last_broadcast_ns;
    realtime last_host_ns;
    longint  broadcasts_before;
    int      reads_per_leaf;
    int      broadcasts;
    int      window_cycles;
    int      tile_broadcasts;
    int      tile_responses;
    int      leaf_responses;
    int      fewest;
    int      most;
    bit      released;

    reads_per_leaf = 2;
    broadcasts = 320;
    void'($value$plusargs("virus_reads=%d", reads_per_leaf));
    void'($value$plusargs("virus_broadcasts=%d", broadcasts));

    reset_both();
    configure(8);

    // Give every leaf two registers of alternating data
    broadcast(leaf_address(0, 0, 24'h1000), 64'h5555_5555_5555_5555);
    broadcast(leaf_address(0, 0, 24'h1002), 64'haaaa_aaaa_aaaa_aaaa);
    drain("virus data");

    // Park reads at every leaf, mid routers A and B in turn
    $display("[%s] park %0d reads at each of the %0d leaves", test_name, reads_per_leaf, leaf_count);
    u_leaves.set_hold_all(1);
    for (int r = 0; r < reads_per_leaf; r++) begin
      for (int p = 0; p < tile_leaf_count; p++) begin
        for (int t = 0; t < tile_count; t++) begin
          read(leaf_address(t, p % 2 ? 4 + p / 2 : p / 2, r % 2 ? 24'h1002 : 24'h1000));
        end
      end
    end
    wait_sent("park");
    wait_core(200);
    for (int i = 0; i < leaf_count; i++) begin
      if (u_leaves.requests_held(i) != reads_per_leaf) begin
        report_error($sformatf("leaf %0d holds %0d reads before the broadcasts, expected %0d", i,
                               u_leaves.requests_held(i), reads_per_leaf));
      end
    end

    // Broadcast back to back and release the leaves once the copies arrive
    $display("[%s] %0d broadcasts, the leaves released after the first four", test_name, broadcasts);
    broadcasts_before = leaf_broadcasts_seen;
    virus_recording = 1;
    for (int n = 0; n < broadcasts; n++) begin
      broadcast(leaf_address(0, 0, 24'h1010), n % 2 ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555);
    end
    released = 0;
    for (int i = 0; i < 20000 && !released; i++) begin
      @(posedge core_clk);
      if (leaf_broadcasts_seen >= broadcasts_before + 4 * leaf_count) begin
        u_leaves.set_hold_all(0);
        released = 1;
      end
    end
    if (!released) begin
      report_error("the broadcasts did not reach the leaves while they held reads");
    end
    wait_sent("virus");
    drain("virus");
    virus_recording = 0;
    $display("[%s] %0d broadcast copies reached the leaves", test_name, leaf_broadcasts_seen - broadcasts_before);
    if (leaf_broadcasts_seen - broadcasts_before != broadcasts * leaf_count) begin
      report_error($sformatf("%0d broadcast copies, expected %0d", leaf_broadcasts_seen - broadcasts_before,
                             broadcasts * leaf_count));
    end

    // Open the window at the edge that drove the first leaf answer, one core cycle before the monitor saw it
    // It closes when the host port has taken the last parked response, or at the last broadcast copy if that is
    // earlier, so that it spans the whole return of the parked reads under full-rate broadcasts.
    window_start_ns = 0;
    last_broadcast_ns = 0;
    for (int i = 0; i < leaf_count; i++) begin
      foreach (virus_response_ns[i][k]) begin
        if (window_start_ns == 0 || virus_response_ns[i][k] < window_start_ns) begin
          window_start_ns = virus_response_ns[i][k];
        end
      end
      foreach (virus_broadcast_ns[i][k]) begin
        if (virus_broadcast_ns[i][k] > last_broadcast_ns) begin
          last_broadcast_ns = virus_broadcast_ns[i][k];
        end
      end
    end
    last_host_ns = virus_host_ns.size() != 0 ? virus_host_ns[virus_host_ns.size() - 1] : 0;
    window_end_ns = last_host_ns < last_broadcast_ns ? last_host_ns : last_broadcast_ns;
    if (window_start_ns == 0) begin
      report_error("no leaf answered a read while the broadcasts ran, so the virus window is empty");
      return;
    end
    if (window_end_ns <= window_start_ns) begin
      report_error($sformatf("empty virus window from %0.1f to %0.1f ns", window_start_ns, window_end_ns));
      return;
    end
    window_start_ns = $floor(window_start_ns - core_period_ns);
    window_end_ns = $ceil(window_end_ns);
    window_cycles = int'((window_end_ns - window_start_ns) / core_period_ns);
    $display("FIGURE virus_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE virus_end_ns %0d", longint'(window_end_ns));
    $display("FIGURE virus_cycles %0d", window_cycles);

    // Report each tile's rates
    // A broadcast reaches a tile once and leaves it on all of its leaf ports, so its copies count an eighth each.
    fewest = -1;
    most = 0;
    for (int t = 0; t < tile_count; t++) begin
      tile_broadcasts = 0;
      tile_responses = 0;
      for (int l = 0; l < tile_leaf_count; l++) begin
        tile_broadcasts += count_within(virus_broadcast_ns[8 * t + l], window_start_ns, window_end_ns);
        leaf_responses = count_within(virus_response_ns[8 * t + l], window_start_ns, window_end_ns);
        tile_responses += leaf_responses;
        if (leaf_responses == 0) begin
          report_error($sformatf("leaf %0d returned no read in the virus window", 8 * t + l));
        end
        fewest = fewest < 0 || leaf_responses < fewest ? leaf_responses : fewest;
        most = leaf_responses > most ? leaf_responses : most;
      end
      if (tile_broadcasts == 0 || tile_responses == 0) begin
        report_error($sformatf("tile %0d took %0d broadcast copies and returned %0d reads in the virus window", t,
                               tile_broadcasts, tile_responses));
      end
      $display("FIGURE virus_tile%0d_broadcasts_per_cycle %0.3f", t, real'(tile_broadcasts) / tile_leaf_count / window_cycles);
      $display("FIGURE virus_tile%0d_responses_per_cycle %0.3f", t, real'(tile_responses) / window_cycles);
    end
    $display("FIGURE virus_leaf_responses_per_cycle_min %0.4f", real'(fewest) / window_cycles);
    $display("FIGURE virus_leaf_responses_per_cycle_max %0.4f", real'(most) / window_cycles);
    $display("FIGURE virus_host_responses_per_cycle %0.3f",
             real'(count_within(virus_host_ns, window_start_ns, window_end_ns)) / window_cycles);
  endtask

  task automatic test_errors();
    logic [59:0] a;

    reset_both();

    // Write to a leaf with no credit directly after reset
    $display("[%s] write to a leaf with zero credit maximum", test_name);
    cfg_write(hub_config_address(0), range_word(hub_segment(0), hub_segment(0) + 15));
    cfg_write(tile_config_address(0, 'h00), range_word(0, 255));
    cfg_write(tile_config_address(0, 'h10), range_word(0, 63));
    write(leaf_address(0, 0, 24'h2000), 64'h0dead);
    write(leaf_address(0, 0, 24'h2002), 64'h0beef);
    read(leaf_address(0, 0, 24'h2000));
    cfg_write(tile_config_address(0, 'h11), range_word(64, 127));
    u_leaves.set_capacity(1, 2);
    cfg_write(tile_config_address(0, 'h21), 64'h2);
    write(leaf_address(0, 1, 24'h2000), 64'h0cafe);
    read(leaf_address(0, 1, 24'h2000));
    cfg_read(tile_config_address(0, 'h31));
    drain("zero credit");
    configure(4);

    // Decode misses at the hub, the root and a mid router
    $display("[%s] decode misses at every level", test_name);
    cfg_write(tile_config_address(4, 'h13), range_word(192, 223));
    cfg_write(tile_config_address(6, 'h01), 64'h0);
    for (int i = 0; i < 4; i++) begin
      read({18'h3ff00, 42'(24'h2100 + 2 * i)});
      write({18'h3ff01, 42'(24'h2100 + 2 * i)}, 64'(i));
      read({hub_segment(6), 18'h100, 24'(24'h2100 + 2 * i)});
      write({hub_segment(6), 18'h140, 24'(24'h2100 + 2 * i)}, 64'(i));
      read({hub_segment(4), 18'h0f0, 24'(24'h2100 + 2 * i)});
      write({hub_segment(4), 18'h0e0, 24'(24'h2100 + 2 * i)}, 64'(i));
      read({hub_segment(4), 18'h7000, 24'(24'h2100 + 2 * i)});
      write({hub_segment(4), 18'h7000, 24'(24'h2110 + 2 * i)}, 64'(i));
    end
    cfg_write(hub_config_address('hff), 64'h0);
    cfg_read(hub_config_address('h12));
    cfg_read(tile_config_address(6, 'h30));
    cfg_read(tile_config_address(4, 'h30));
    cfg_read(tile_config_address(4, 'h31));
    cfg_read(tile_config_address(4, 'h32));
    read(leaf_address(4, 2, 24'h2100));
    drain("decode misses");

    // Drops in every tile and unit, with a different count for each
    $display("[%s] drop counters of every tile", test_name);
    for (int t = 0; t < tile_count; t++) begin
      cfg_write(tile_config_address(t, 'h13), range_word(192, 223));
      cfg_write(tile_config_address(t, 'h17), range_word(448, 479));
    end
    for (int t = 0; t < tile_count; t++) begin
      for (int i = 0; i <= t % 3; i++) begin
        write({hub_segment(t), 18'h7000, 24'(24'h2300 + 2 * i)}, 64'(i));
      end
      for (int i = 0; i <= (t + 1) % 3; i++) begin
        write({hub_segment(t), 18'h0f0, 24'(24'h2310 + 2 * i)}, 64'(i));
      end
      for (int i = 0; i <= (t + 2) % 3; i++) begin
        write({hub_segment(t), 18'h1f0, 24'(24'h2320 + 2 * i)}, 64'(i));
      end
    end
    cfg_write(hub_config_address('hff), 64'h0);
    for (int t = 0; t < tile_count; t++) begin
      cfg_read(tile_config_address(t, 'h30));
      cfg_read(tile_config_address(t, 'h31));
      cfg_read(tile_config_address(t, 'h32));
    end
    drain("drop counters of every tile");

    // Unknown opcodes
    $display("[%s] unknown opcodes", test_name);
    send(4'd0, leaf_address(1, 1, 24'h2200), 64'h1);
    send(4'd6, leaf_address(1, 1, 24'h2200), 64'h2);
    send(4'd9, hub_config_address(0), 64'h3);
    send(4'd15, leaf_address(1, 1, 24'h2200), 64'h4);
    read(leaf_address(1, 1, 24'h2200));
    cfg_read(hub_config_address('h12));
    cfg_read(tile_config_address(1, 'h30));
    drain("unknown opcodes");

    // Count beyond ten bits
    $display("[%s] more than a thousand drops", test_name);
    for (int i = 0; i < 1100; i++) begin
      send(4'(6 + i % 10), {18'h3ff20, 42'(i)}, 64'(i));
    end
    cfg_read(hub_config_address('h12));
    drain("a thousand drops");

    // Saturate the hub's drop counter, and check that it stays there
    $display("[%s] drops beyond the counter's range", test_name);
    for (int batch = 0; batch < 16; batch++) begin
      for (int i = 0; i < 4096; i++) begin
        send(4'(6 + i % 10), {18'h3ff21, 42'(i)}, 64'(i));
      end
      wait_sent("drops to saturation");
      if (batch == 14) begin
        cfg_read(hub_config_address('h12));
      end
    end
    cfg_read(hub_config_address('h12));
    for (int i = 0; i < 8; i++) begin
      send(4'd7, {18'h3ff22, 42'(i)}, 64'(i));
    end
    cfg_read(hub_config_address('h12));
    drain("saturated drops");

    // Unlisted configuration offsets
    cfg_read(hub_config_address('h13));
    cfg_read(tile_config_address(2, 'h02));
    cfg_read(tile_config_address(2, 'h40));
    drain("unlisted offsets");
  endtask

  task automatic test_random();
    logic [59:0] a;
    int          tile;
    int          leaf;

    reset_both();
    configure(4);
    u_leaves.set_delay_all(1, 24);
    u_host.ready_percent = 80;
    u_host.gap_percent = 20;
    for (int i = 0; i < leaf_count; i++) begin
      u_leaves.set_capacity(i, 8);
    end

    $display("[%s] random traffic", test_name);
    for (int i = 0; i < 1500; i++) begin
      tile = $urandom_range(7, 0);
      leaf = $urandom_range(7, 0);
      a = {hub_segment(tile), 18'(64 * leaf + $urandom_range(1, 0)), 4'(tile), 20'(4 * $urandom_range(7, 0) + $urandom_range(1, 0))};
      case ($urandom_range(39, 0))
        0: broadcast(a, {$urandom, $urandom});
        1: cfg_write(tile_config_address(tile, 'h20 + leaf), 64'($urandom_range(8, 0)));
        2: cfg_write(tile_config_address(tile, 'h10 + leaf), range_word(64 * (leaf ^ $urandom_range(1, 0)), 64 * (leaf ^ $urandom_range(1, 0)) + 63));
        3: cfg_write(hub_config_address(tile), $urandom_range(3, 0) ? range_word(hub_segment(tile), hub_segment(tile) + 15) : 64'h0);
        4: cfg_read($urandom_range(1, 0) ? hub_config_address($urandom_range(18, 0)) : tile_config_address(tile, $urandom_range(50, 0)));
        5: send(4'($urandom_range(15, 6)), a, {$urandom, $urandom});
        6: read({18'h3fff0, 42'(i)});
        7: write({18'h3fff0, 42'(i)}, 64'(i));
        8: begin
          u_leaves.set_hold(8 * tile + leaf, 1);
        end
        9: begin
          u_leaves.set_hold_all(0);
        end
        10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23: write(a, {$urandom, $urandom});
        default: read(a);
      endcase
      if (u_host.waiting() > 16) begin
        wait_core(8);
      end
    end
    u_leaves.set_hold_all(0);
    drain("random traffic");
  endtask

  // Protocol model cases

  // Lead times from the host port to the write-combine buffer input with an idle pipeline, and from core_rst_n
  // to the hub's core reset
  localparam real LOOKUP_LEAD_NS = 3.0;
  localparam int  RESET_LEAD_CYCLES = 2;

  // Reads that a tile takes for one leaf with a credit maximum of 1 while that leaf holds them: one per hub
  // request credit, one each in the root head and decode registers, two in the mid router input buffer and
  // one at the leaf
  localparam int  TILE_READS_HELD = HUB_REQUEST_CREDITS + 5;

  typedef struct {
    int          cycle;
    string       opcode;
    logic [59:0] address;
    logic [63:0] data;
  } case_line_t;

  // Read a number, hexadecimal after 0x and decimal otherwise
  function automatic logic [63:0] parse_number(string text, ref bit ok);
    logic [63:0] value;
    bit          hex;
    int          first;
    byte         c;

    value = '0;
    hex = text.len() > 2 && text.substr(0, 1) == "0x";
    first = hex ? 2 : 0;
    ok = text.len() > first;
    for (int i = first; i < text.len(); i++) begin
      c = text.getc(i);
      if (c >= "0" && c <= "9") begin
        value = hex ? {value[59:0], 4'(c - "0")} : value * 10 + 64'(c - "0");
      end else if (hex && c >= "a" && c <= "f") begin
        value = {value[59:0], 4'(c - "a" + 10)};
      end else if (hex && c >= "A" && c <= "F") begin
        value = {value[59:0], 4'(c - "A" + 10)};
      end else begin
        ok = 0;
      end
    end
    return value;
  endfunction

  // Read a case file: cycle, opcode, address and data on each line, comments after #
  function automatic void load_case(string name, ref case_line_t lines [$]);
    int          file;
    int          fields;
    int          number;
    string       path;
    string       text;
    string       opcode;
    string       address_text;
    string       data_text;
    bit          address_ok;
    bit          data_ok;
    case_line_t  line;

    lines.delete();
    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot read %s", path));
      return;
    end
    number = 0;
    while ($fgets(text, file) != 0) begin
      number++;
      if (text.getc(0) == "#") begin
        continue;
      end
      fields = $sscanf(text, "%d %s %s %s", line.cycle, opcode, address_text, data_text);
      if (fields <= 0) begin
        continue;
      end
      line.opcode = opcode;
      line.address = 60'(parse_number(address_text, address_ok));
      line.data = parse_number(data_text, data_ok);
      if (fields != 4 || !address_ok || !data_ok) begin
        report_error($sformatf("%s line %0d is not understood: %s", path, number, text));
      end
      lines.push_back(line);
    end
    $fclose(file);
    if (lines.size() == 0) begin
      report_error($sformatf("%s holds no requests", path));
    end
  endfunction

  // Find a line by its opcode, counting from a given line
  function automatic int find_line(case_line_t lines [$], string opcode, int occurrence, int first = 0);
    int seen;
    seen = 0;
    foreach (lines[i]) begin
      if (i >= first && lines[i].opcode == opcode) begin
        if (seen == occurrence) begin
          return i;
        end
        seen++;
      end
    end
    report_error($sformatf("case %s has no %s number %0d", case_name, opcode, occurrence + 1));
    return 0;
  endfunction

  function automatic logic [3:0] case_opcode(string name);
    case (name)
      "READ": return OPCODE_READ;
      "WRITE": return OPCODE_WRITE;
      "BROADCAST": return OPCODE_BROADCAST;
      "CFG_READ": return OPCODE_CFG_READ;
      "CFG_WRITE": return OPCODE_CFG_WRITE;
      default: report_error($sformatf("case %s has an unknown opcode %s", case_name, name));
    endcase
    return 4'd0;
  endfunction

  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Hold core_rst_n low for a whole number of core cycles, starting between two edges
  task automatic core_reset_for(int cycles);
    $display("[%s] core reset alone at %0.1f ns for %0d core cycles", test_name, $realtime, cycles);
    core_rst_n = 0;
    core_reset_begin();
    #(cycles * core_period_ns);
    core_rst_n = 1;
    core_in_reset = 0;
    ready_seen_after_reset = 0;
    leaves_quiet = 1;
  endtask

  // Reset, then give every leaf the single buffer that the cases configure
  task automatic start_case(string name, string variant);
    case_name = name;
    reset_both();
    $display("[%s] case %s: %s", test_name, name, variant);
    u_leaves.set_delay_all(1, 0);
    u_leaves.set_hold_all(0);
    u_leaves.set_credit_hold_all(0);
    for (int i = 0; i < leaf_count; i++) begin
      u_leaves.set_capacity(i, 1);
    end
  endtask

  // Offer each request so that it reaches the write-combine buffer near its cycle, counted from a core edge
  // whose phase against host_clk is chosen. A host reset starts a given time after the previous request is taken.
  // Leaves that hold answers or credits let them go at the release cycle.
  task automatic play_case(case_line_t lines [$], int phase, realtime host_reset_delay_ns, int release_cycle);
    realtime start_ns;
    realtime at_ns;
    bit      released;

    // Start at a core edge with a fixed place in the five-cycle pattern of the two clocks
    @(posedge core_clk);
    while (longint'($realtime / core_period_ns) % 5 != phase % 5) begin
      @(posedge core_clk);
    end
    start_ns = $realtime;
    released = release_cycle < 0;
    foreach (lines[i]) begin
      if (!released && lines[i].cycle > release_cycle) begin
        wait_until(start_ns + release_cycle * core_period_ns);
        u_leaves.set_hold_all(0);
        u_leaves.set_credit_hold_all(0);
        released = 1;
      end
      at_ns = start_ns + lines[i].cycle * core_period_ns;
      if (lines[i].opcode == "CORE_RESET") begin
        wait_until(at_ns - (RESET_LEAD_CYCLES - 0.3) * core_period_ns);
        core_reset_for(int'(lines[i].data));
      end else if (lines[i].opcode == "HOST_RESET") begin
        while (u_host.waiting() != 0) begin
          @(posedge host_clk);
          #(0.01);
        end
        wait_until(u_host.taken_ns + host_reset_delay_ns);
        host_reset_pulse(int'(lines[i].data));
      end else begin
        u_host.send_at({case_opcode(lines[i].opcode), lines[i].address, lines[i].data}, at_ns - LOOKUP_LEAD_NS);
      end
    end
    if (!released) begin
      wait_until(start_ns + release_cycle * core_period_ns);
      u_leaves.set_hold_all(0);
      u_leaves.set_credit_hold_all(0);
    end
  endtask

  // Check that a leaf takes exactly its credit maximum of held reads
  task automatic check_leaf_credit(int leaf, int maximum, logic [59:0] address);
    int held;
    u_leaves.set_hold(leaf, 1);
    for (int i = 0; i <= maximum; i++) begin
      read(address + 60'(2 * i));
    end
    wait_sent("leaf credit");
    wait_core(100);
    held = u_leaves.requests_held(leaf);
    if (held != maximum) begin
      report_error($sformatf("leaf %0d took %0d reads that it holds, its credit maximum is %0d", leaf, held, maximum));
    end
    u_leaves.set_hold(leaf, 0);
    drain("leaf credit");
  endtask

  // Hold reads at one leaf position of every tile at a time, so that each leaf takes exactly its credit maximum
  task automatic check_leaf_credits();
    int held;

    $display("[%s] reads held at one leaf of every tile at a time", test_name);
    configure(2);
    for (int l = 0; l < tile_leaf_count; l++) begin
      for (int t = 0; t < tile_count; t++) begin
        u_leaves.set_hold(8 * t + l, 1);
        for (int i = 0; i < 3; i++) begin
          read(leaf_address(t, l, 24'(24'h5a00 + 2 * i)));
        end
      end
      wait_sent("held reads");
      wait_core(100);
      for (int t = 0; t < tile_count; t++) begin
        held = u_leaves.requests_held(8 * t + l);
        if (held != 2) begin
          report_error($sformatf("leaf %0d took %0d reads that it holds, its credit maximum is 2", 8 * t + l, held));
        end
      end
      u_leaves.set_hold_all(0);
      drain("held reads");
    end
    configure(4);
  endtask

  // Check that each tile takes exactly as many reads for one held leaf as its buffers and request credits allow.
  // A posted write to the next tile reaches its leaf only if the last read found room, since requests leave the
  // hub in order.
  task automatic check_request_credits(int first_tile, int last_tile);
    logic [59:0] probe;
    int          next;

    $display("[%s] request credits of tiles %0d to %0d", test_name, first_tile, last_tile);
    configure(1);
    for (int t = first_tile; t <= last_tile; t++) begin
      next = (t + 1) % tile_count;
      u_leaves.set_hold(8 * t, 1);
      for (int extra = 0; extra < 2; extra++) begin
        for (int i = 0; i < (extra == 0 ? TILE_READS_HELD : 1); i++) begin
          read(leaf_address(t, 0, 24'(24'h7000 + 2 * (i + extra * TILE_READS_HELD))));
        end
        probe = leaf_address(next, 1, 24'(24'h7100 + 4 * t + 2 * extra));
        write(probe, 64'(64'hc4ed_1700 + 16 * t + extra));
        wait_core(300);
        if (extra == 0 && get_register(leaf_key(8 * next + 1, probe[41:0])).arrivals == 0) begin
          report_error($sformatf("tile %0d took fewer than %0d reads for a held leaf with one credit", t, TILE_READS_HELD));
        end
        if (extra == 1 && get_register(leaf_key(8 * next + 1, probe[41:0])).arrivals != 0) begin
          report_error($sformatf("tile %0d took more than %0d reads for a held leaf with one credit", t, TILE_READS_HELD));
        end
      end
      u_leaves.set_hold(8 * t, 0);
      drain("request credits");
    end
  endtask

  // Hold reads in every leaf, then let all leaves answer in one cycle, so that responses back up in every mid
  // router's select register and in the hub's response FIFOs. Reads of the root registers queue behind them and
  // then wait in the root's decode register while its answer register competes with the mid routers.
  task automatic burst_responses(string what);
    int root_registers [6] = '{'h30, 'h00, 'h01, 'h00, 'h02, 'h00};

    $display("[%s] every leaf answers at once: %s", test_name, what);
    configure(4);
    u_leaves.set_delay_all(1, 0);
    u_leaves.set_hold_all(1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < leaf_count; i++) begin
        read(leaf_address(i % 8, i / 8, 24'(24'h6000 + 2 * round)));
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      foreach (root_registers[r]) begin
        cfg_read(tile_config_address(t, root_registers[r]));
      end
    end
    wait_core(600);
    u_leaves.set_hold_all(0);
    drain(what);
  endtask

  // Case model_write_then_read_same_register
  task automatic case_write_then_read();
    case_line_t lines [$];
    case_line_t variant [$];
    int         write_line;
    int         read_line;

    load_case("model_write_then_read_same_register", lines);
    write_line = find_line(lines, "WRITE", 0);
    read_line = find_line(lines, "READ", 0);
    for (int idle = 0; idle <= 2; idle++) begin
      for (int phase = 0; phase < 5; phase++) begin
        start_case("model_write_then_read_same_register", $sformatf("READ %0d idle cycles after the WRITE, phase %0d", idle, phase));
        variant = lines;
        variant[read_line].cycle = lines[write_line].cycle + 1 + idle;
        play_case(variant, phase, 0, -1);
        drain(case_name);
        expect_arrivals(lines[write_line].address, 1);
      end
    end
  endtask

  // Case model_read_after_evicting_read
  task automatic case_read_after_evicting_read();
    case_line_t lines [$];
    case_line_t variant [$];
    int         write_line;
    int         first_read;
    int         second_read;
    longint     reads_before;

    load_case("model_read_after_evicting_read", lines);
    write_line = find_line(lines, "WRITE", 0);
    first_read = find_line(lines, "READ", 0);
    second_read = find_line(lines, "READ", 1);
    for (int idle = 0; idle <= 4; idle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        start_case("model_read_after_evicting_read", $sformatf("second READ %0d idle cycles after the first, phase %0d", idle, phase));
        variant = lines;
        variant[second_read].cycle = lines[first_read].cycle + 1 + idle;
        reads_before = leaf_reads_seen;
        play_case(variant, phase, 0, -1);
        drain(case_name);
        expect_arrivals(lines[write_line].address, 1);
        if (leaf_reads_seen - reads_before != 2) begin
          report_error($sformatf("%0d reads reached the leaves, expected 2", leaf_reads_seen - reads_before));
        end
      end
    end
  endtask

  // Case model_idle_eviction_in_flight
  task automatic case_idle_eviction_in_flight();
    case_line_t    lines [$];
    case_line_t    variant [$];
    int            odd_write;
    int            even_write;
    int            arrivals;
    realtime       delay;
    route_t        route;
    register_state state;

    load_case("model_idle_eviction_in_flight", lines);
    odd_write = find_line(lines, "WRITE", 2);
    even_write = find_line(lines, "WRITE", 3);

    // Move the second pair of writes over every cycle at which the entry can become old enough
    for (int age = 32; age <= 64; age++) begin
      start_case("model_idle_eviction_in_flight", $sformatf("second pair of writes %0d cycles after the first write to the group", age));
      variant = lines;
      variant[odd_write].cycle = lines[find_line(lines, "WRITE", 1)].cycle + age;
      variant[even_write].cycle = variant[odd_write].cycle + 1;
      play_case(variant, 0, 0, -1);
      drain(case_name);

      // Every write arrives once, but the first write of a register may be combined with the second
      foreach (lines[i]) begin
        if (lines[i].opcode == "WRITE") begin
          route = decode(lines[i].address);
          state = get_register(leaf_key(8 * route.tile + route.leaf, lines[i].address[41:0]));
          arrivals = state.arrivals;
          if (arrivals < 1 || arrivals > 2 || (arrivals == 2 && lines[i].address != lines[even_write].address)) begin
            report_error($sformatf("register %h got %0d writes", lines[i].address, arrivals));
          end
          delay = (state.last_arrival_ns - state.last_accept_ns) / core_period_ns;
          if (delay > 128 + FIFO_CROSSING_CYCLES) begin
            report_error($sformatf("register %h got its write %0.1f cycles after the host port took it", lines[i].address, delay));
          end
        end
      end
    end
  endtask

  // Case model_credit_write_with_waiting_request
  task automatic case_credit_write_with_waiting_request();
    case_line_t lines [$];
    case_line_t variant [$];
    int         write_line;
    int         credit_line;
    int         read_line;

    load_case("model_credit_write_with_waiting_request", lines);
    read_line = find_line(lines, "READ", 0);
    write_line = find_line(lines, "WRITE", 0);
    credit_line = find_line(lines, "CFG_WRITE", 0, write_line);
    for (int idle = 0; idle <= 2; idle++) begin
      for (int phase = 0; phase < 2; phase++) begin
        start_case("model_credit_write_with_waiting_request", $sformatf("LEAF_CREDIT_0 = 0 %0d idle cycles after the WRITE, phase %0d", idle, phase));

        // Answer the READ and free the WRITE's buffer late, so that the WRITE waits for its credit
        u_leaves.set_delay(0, 50, 0);
        variant = lines;
        variant[credit_line].cycle = lines[write_line].cycle + 1 + idle;
        play_case(variant, phase, 0, -1);
        drain(case_name);
        if (get_register(leaf_key(0, lines[write_line].address[41:0])).arrivals != 1) begin
          report_error("the WRITE that waited for its credit did not reach leaf 0 once");
        end

        // Give the leaf one credit again, after which it takes exactly one held read
        u_leaves.set_delay(0, 1, 0);
        cfg_write(lines[credit_line].address, 64'h1);
        read(lines[read_line].address);
        drain(case_name);
        check_leaf_credit(0, 1, lines[read_line].address + 60'h10);
      end
    end
  endtask

  // Case model_host_reset_with_queued_read
  task automatic case_host_reset_with_queued_read();
    case_line_t lines [$];
    case_line_t variant [$];
    case_line_t filler;
    int         read_line;
    longint     responses_before;
    realtime    delay;

    load_case("model_host_reset_with_queued_read", lines);
    read_line = find_line(lines, "CFG_READ", 0);

    // Queue writes of a read-only hub register ahead of the CFG_READ, which the core side takes only one every
    // few cycles, so that the CFG_READ is still in the request FIFO when the core side sees the reset
    filler = lines[read_line];
    filler.opcode = "CFG_WRITE";
    filler.address = hub_config_address(HUB_DROPS);
    for (int queued = 0; queued <= 6; queued += 3) begin
      for (int step = 0; step < 4; step++) begin
        for (int phase = 0; phase < 2; phase++) begin
          delay = 0.1 + 0.75 * step;
          start_case("model_host_reset_with_queued_read", $sformatf("%0d requests ahead of the CFG_READ, host_rst_n falls %0.2f ns after it is taken, phase %0d",
                                                                   queued, delay, phase));
          variant = lines;
          for (int i = 0; i < queued; i++) begin
            variant.insert(read_line, filler);
          end
          responses_before = responses_taken;
          play_case(variant, phase, delay, -1);
          drain(case_name);
          if (responses_taken - responses_before != 1) begin
            report_error($sformatf("%0d responses after the host reset, expected only the READ's", responses_taken - responses_before));
          end
        end
      end
    end
  endtask

  // Case model_hub_credit_after_reset
  task automatic case_hub_credit_after_reset();
    case_line_t lines [$];

    load_case("model_hub_credit_after_reset", lines);
    start_case("model_hub_credit_after_reset", "leaves hold every request until cycle 500");
    u_leaves.set_hold_all(1);
    u_leaves.set_credit_hold_all(1);
    play_case(lines, 0, 0, 500);
    drain(case_name);
    check_request_credits(0, tile_count - 1);
  endtask

  // Case model_core_reset_with_credit_in_flight
  task automatic case_core_reset_with_credit_in_flight();
    case_line_t lines [$];
    case_line_t variant [$];
    int         reset_line;

    load_case("model_core_reset_with_credit_in_flight", lines);
    reset_line = find_line(lines, "CORE_RESET", 0);

    // Reset from the cycle in which the READ leaves the buffer until its response reaches the hub. The READ is
    // still outstanding at the host port then, so it must be answered with STATUS_RESET_ERROR.
    for (int at = lines[reset_line].cycle; at <= lines[reset_line].cycle + 16; at++) begin
      start_case("model_core_reset_with_credit_in_flight", $sformatf("core reset at cycle %0d", at));
      variant = lines;
      variant[reset_line].cycle = at;
      reset_errors_taken = 0;
      play_case(variant, 0, 0, -1);
      drain(case_name);
      if (reset_errors_taken != 1) begin
        report_error($sformatf("%0d reads answered with STATUS_RESET_ERROR, expected the READ before the reset", reset_errors_taken));
      end
      check_request_credits(0, 0);
      burst_responses(case_name);
    end
  endtask

  // Case model_leaf_reset_ends_early
  task automatic case_leaf_reset_ends_early();
    case_line_t lines [$];
    case_line_t variant [$];
    int         reset_line;
    int         read_line;

    load_case("model_leaf_reset_ends_early", lines);
    reset_line = find_line(lines, "CORE_RESET", 0);
    read_line = find_line(lines, "READ", 0);

    // Reset while the READ is in the tile and while leaf 0 holds it
    for (int at = lines[read_line].cycle + 3; at <= lines[read_line].cycle + 15; at++) begin
      start_case("model_leaf_reset_ends_early", $sformatf("core reset at cycle %0d", at));
      u_leaves.set_hold(0, 1);
      variant = lines;
      variant[reset_line].cycle = at;
      reset_errors_taken = 0;
      play_case(variant, 0, 0, 300);
      drain(case_name);
      if (reset_errors_taken != 1) begin
        report_error($sformatf("%0d reads answered with STATUS_RESET_ERROR, expected the held READ", reset_errors_taken));
      end
      check_leaf_credit(0, 1, lines[find_line(lines, "READ", 1)].address + 60'h20);
      check_leaf_credit(4, 1, lines[find_line(lines, "READ", 2)].address + 60'h20);
    end
    burst_responses(case_name);
  endtask

  // Wait for an edge after which a response is offered, the port is ready and the host offers nothing
  task automatic wait_response_offered(string what);
    int limit;
    limit = 2000;
    do begin
      @(posedge host_clk);
      #(0.05);
      limit--;
    end while (limit > 0 && !(host_rsp_valid && !host_rsp_ready && host_req_ready && !host_req_valid && u_host.waiting() == 0));
    if (limit == 0) begin
      report_error($sformatf("%s: no response offered with host_req_ready high", what));
    end
  endtask

  // Both resets together as at power-up, while a response is offered and the port is ready
  task automatic case_reset_with_response_offered();
    int      host_cycles;
    int      core_cycles;
    longint  requests_before;
    longint  responses_before;
    realtime start_ns;

    case_name = "reset_with_response_offered";
    reset_both();
    for (int round = 0; round < 4; round++) begin
      host_cycles = round == 0 ? 4 : round == 1 ? 11 : $urandom_range(11, 4);
      core_cycles = round == 0 ? 16 : round == 1 ? 25 : $urandom_range(25, 16);
      $display("[%s] case %s: host_rst_n low for %0d host cycles, core_rst_n for %0d core cycles", test_name,
               case_name, host_cycles, core_cycles);

      // Hold a response at the port
      u_host.ready_percent = 0;
      for (int i = 1; i <= 3; i++) begin
        cfg_read(hub_config_address(i));
      end
      wait_response_offered(case_name);

      // Offer the CFG_WRITE and raise host_rsp_ready at edge n, then reset both domains
      // The resets fall 1 ps after edge n, as from the host's own flops, so that edge n + 1 is the first in reset.
      u_host.offer_in_reset = 1;
      u_host.ready_percent = 100;
      cfg_write(hub_config_address(0), 64'h8000_010f_0000_0100);
      cfg_read(hub_config_address(0));
      @(posedge host_clk);
      #(0.001);
      if (!(host_req_valid && host_req_ready && host_rsp_valid && host_rsp_ready)) begin
        report_error($sformatf("%s: the port was not ready with a response offered when the resets fell", case_name));
      end
      requests_before = requests_taken;
      responses_before = responses_taken;
      start_ns = $realtime;
      core_rst_n = 0;
      host_rst_n = 0;
      core_reset_begin();
      host_reset_begin();

      // Release the host side first, then the core side
      repeat (host_cycles) @(posedge host_clk);
      #(0.11);
      host_rst_n = 1;
      host_in_reset = 0;
      wait_until(start_ns + core_cycles * core_period_ns);
      core_rst_n = 1;
      core_in_reset = 0;
      leaves_quiet = 1;
      tags_known = 1;
      model_in_step = 1;
      if (requests_taken != requests_before) begin
        report_error($sformatf("%s: %0d requests taken in reset", case_name, requests_taken - requests_before));
      end
      if (responses_taken != responses_before) begin
        report_error($sformatf("%s: %0d responses handed over in reset", case_name, responses_taken - responses_before));
      end

      // Check that the CFG_WRITE is taken once, at the first edge with ready high
      requests_before = requests_taken;
      responses_before = responses_taken;
      ready_seen_after_reset = 0;
      wait_ready(case_name);
      $display("[%s] host_req_ready rose %0.1f ns after core_rst_n", test_name,
               ready_rise_ns - start_ns - core_cycles * core_period_ns);
      if (first_accept_after_reset_ns != ready_rise_ns || requests_taken != requests_before + 1) begin
        report_error($sformatf("%s: the CFG_WRITE offered through the reset was not taken alone when ready rose", case_name));
      end
      u_host.offer_in_reset = 0;
      drain(case_name);
      if (requests_taken != requests_before + 2 || responses_taken != responses_before + 1) begin
        report_error($sformatf("%s: %0d requests and %0d responses after the reset, expected 2 and 1", case_name,
                               requests_taken - requests_before, responses_taken - responses_before));
      end
      if (response_last != {STATUS_OKAY, 64'h8000_010f_0000_0100}) begin
        report_error($sformatf("%s: CFG_READ of TILE_RANGE_0 gave status %0d data %h, expected 0 and 8000010f00000100",
                               case_name, response_last[65:64], response_last[63:0]));
      end
      $display("[%s] TILE_RANGE_0 reads %h", test_name, response_last[63:0]);
    end
  endtask

  // Host reset alone while a response is offered and the host offers a READ
  task automatic case_host_reset_with_read_offered();
    logic [59:0] address;
    logic [63:0] value;
    int          host_cycles;
    int          leaf;
    longint      requests_before;
    longint      responses_before;
    realtime     delay;

    case_name = "host_reset_with_read_offered";
    reset_both();
    configure(4);
    u_leaves.set_delay_all(1, 0);
    for (int round = 0; round < 6; round++) begin
      host_cycles = round == 0 ? 4 : round == 1 ? 11 : $urandom_range(11, 4);

      // Assert host_rst_n 1 ps after edge n, as the host's own flop would
      // The last rounds assert it 50 ps before edge n + 1 instead. A request written into the FIFO at that edge
      // then reaches the core side in the cycle in which the core side sees the reset, and can still be taken.
      delay = round < 4 ? 0.001 : host_period_ns - 0.05;
      $display("[%s] case %s: host_rst_n falls %0.3f ns after edge n and stays low for %0d host cycles", test_name,
               case_name, delay, host_cycles);

      // Hold the answers of three READs at the port
      u_host.ready_percent = 0;
      for (int i = 0; i < 3; i++) begin
        read(leaf_address((round + i) % 8, (3 * round + i) % 8, 24'(24'h0a7000 + 'h100 * round + 2 * i)));
      end
      wait_response_offered(case_name);
      wait_core(40);
      wait_response_offered(case_name);

      // Offer a fourth READ and raise host_rsp_ready at edge n, then assert host_rst_n
      leaf = 8 * ((round + 5) % 8) + (3 * round + 5) % 8;
      address = leaf_address(leaf / 8, leaf % 8, 24'(24'h0a7000 + 'h100 * round + 2 * 5));
      value = ran_leaf_store::reset_value(leaf, address[41:0]);
      u_host.offer_in_reset = 1;
      u_host.ready_percent = 100;
      read(address);
      @(posedge host_clk);
      #(delay);
      if (!(host_req_valid && host_req_ready && host_rsp_valid && host_rsp_ready)) begin
        report_error($sformatf("%s: the port was not ready with a response offered when host_rst_n fell", case_name));
      end
      requests_before = requests_taken;
      responses_before = responses_taken;
      host_reset_pulse(host_cycles);
      if (requests_taken != requests_before) begin
        report_error($sformatf("%s: the READ offered through the host reset was taken in reset", case_name));
      end
      if (responses_taken != responses_before) begin
        report_error($sformatf("%s: %0d responses of reads from before the host reset handed over in reset", case_name,
                               responses_taken - responses_before));
      end

      // Check that the READ is taken at the first edge with ready high and is answered alone
      requests_before = requests_taken;
      responses_before = responses_taken;
      wait_ready(case_name);
      if (first_accept_after_reset_ns != ready_rise_ns || requests_taken != requests_before + 1) begin
        report_error($sformatf("%s: the READ offered through the host reset was not taken when ready rose", case_name));
      end
      u_host.offer_in_reset = 0;
      drain(case_name);
      if (responses_taken != responses_before + 1 || response_last != {STATUS_OKAY, value}) begin
        report_error($sformatf("%s: %0d responses after the host reset, the last with status %0d data %h; expected the READ's alone with data %h",
                               case_name, responses_taken - responses_before, response_last[65:64], response_last[63:0], value));
      end
      $display("[%s] READ taken at %0.1f ns and answered with %h", test_name, ready_rise_ns, response_last[63:0]);
    end
  endtask

  task automatic test_cases();
    case_write_then_read();
    case_read_after_evicting_read();
    case_idle_eviction_in_flight();
    case_credit_write_with_waiting_request();
  endtask

  task automatic test_reset_cases();
    case_reset_with_response_offered();
    case_host_reset_with_read_offered();
    case_host_reset_with_queued_read();
    case_hub_credit_after_reset();
    case_core_reset_with_credit_in_flight();
    case_leaf_reset_ends_early();
  endtask

  // Clocks
  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    host_period_ns = 1.25 * core_period_ns;
    core_clk = 0;
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 0;
    #(0.3 * core_period_ns);
    forever #(host_period_ns / 2) host_clk = ~host_clk;
  end

  // Watchdog
  initial begin
    #(0.01);
    #(watchdog_ns * 1.0);
    report_error($sformatf("watchdog: no verdict after %0d ns", watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $error("watchdog");
    $finish;
  end

  // Test sequence
  initial begin
    int seed;

    tile_count = TILES;
    tile_leaf_count = LEAVES_PER_TILE;
    leaf_count = LEAVES;
    core_rst_n = 0;
    host_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    error_count = 0;
    error_limit = 1;
    reset_epoch = 0;
    reset_error_epoch = -1;
    judging = 0;
    core_in_reset = 1;
    host_in_reset = 1;
    core_reset_host_edges = 0;
    host_reset_host_edges = 0;
    discard_countdown = 0;
    host_reset_window_ns = 60;
    response_seen = 0;
    response_offered = 0;
    requests_taken = 0;
    reads_taken = 0;
    responses_taken = 0;
    reset_errors_taken = 0;
    leaf_writes_seen = 0;
    leaf_broadcasts_seen = 0;
    leaf_reads_seen = 0;
    last_leaf_broadcast_ns = 0;
    last_leaf_response_ns = 0;
    virus_recording = 0;
    first_accept_after_reset_ns = 0;
    ready_rise_ns = 0;
    ready_seen_after_reset = 0;
    for (int i = 0; i < leaf_count; i++) begin
      leaf_seen[i] = 0;
    end
    leaves_quiet = 0;
    case_name = "";
    network = new();
    model_outcome = null;
    model_in_step = 1;
    clear_configuration();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    tracing = $value$plusargs("trace_key=%h", trace_key);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_ns = test_name == "cases" || test_name == "reset_cases" ? 400000 : test_name == "errors" ? 150000 : 60000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    $display("[%s] start, core_clk %0.3f ns, host_clk %0.3f ns, seed %0d", test_name, core_period_ns, host_period_ns, seed);

    case (test_name)
      "combine": test_combine();
      "order": test_order();
      "config": test_config();
      "broadcast": test_broadcast();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "bist": test_bist();
      "workload": test_workload();
      "errors": test_errors();
      "random": test_random();
      "cases": test_cases();
      "reset_cases": test_reset_cases();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    drain("end of test");
    $display("[%s] %0d requests, %0d responses, %0d leaf reads, %0d leaf writes, %0d broadcast copies, %0d ns",
             test_name, requests_taken, responses_taken, leaf_reads_seen, leaf_writes_seen, leaf_broadcasts_seen,
             longint'($realtime));
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
