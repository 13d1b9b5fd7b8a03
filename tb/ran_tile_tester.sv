// Tile test program

module ran_tile_tester
  import ran_model_pkg::*;
(
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         scan_en,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out,
  output logic         hub_req_valid,
  output logic [117:0] hub_req_data,
  input  logic         hub_req_credit,
  input  logic         hub_rsp_valid,
  input  logic [75:0]  hub_rsp_data,
  output logic         hub_rsp_credit,
  input  logic [7:0]   leaf_req_valid,
  input  logic [943:0] leaf_req_data,
  output logic [7:0]   leaf_req_credit,
  output logic [7:0]   leaf_rsp_valid,
  output logic [607:0] leaf_rsp_data
);

  // The first hub request credit comes 3 cycles after the first edge that samples core_rst_n high
  localparam int FIRST_CREDIT_DELAY = 3;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_ERRORS = 20;

  typedef struct {
    tile_response_t response;
    source_t        source;
  } expected_t;

  // Clock and cycle count
  real     period_ns;
  longint  cycle;
  event    stepped;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL");
      $error("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // Reference model and generators
  ran_tile_model model;
  ran_random     generator;
  ran_random     drain_generator;
  longint        seed;
  string         test;
  bit            verbose;
  int            errors;
  bit            active;

  // Scoreboard
  delivery_t     expected_leaf[8][$];
  expected_t     expected_rsp[int];
  int            mid_order[2][$];
  bit            tag_busy[256];
  int            next_tag;
  longint        broadcast_cycle[int];
  longint        broadcast_leaf_cycle[int];
  int            occupancy[8];
  longint        leaf_rsp_cycle[int];
  int            leaf_rsp_leaf[int];
  int            deliveries[8];

  // Hub side
  tile_request_t pending[$];
  int            request_credits;
  int            response_credits;
  int            response_grant;
  int            credit_pulses_due;
  int            hub_fifo;
  int            drain_percent;
  bit            send_pause;
  longint        sent_total;
  longint        responses_total;
  int            status_count[4];
  int            source_count[3];

  // Reset sequencing
  int            reset_remaining;
  int            reset_low_cycles;
  int            noise_extension;
  int            extension_left;
  bit            initial_credits_done;
  int            initial_credit_count;
  longint        release_cycle;
  longint        first_credit_cycle;
  longint        first_send_cycle;
  int            credit_delay;

  // Data hold between transfers
  bit            hub_rsp_seen;
  logic [75:0]   hub_rsp_last;
  bit   [7:0]    leaf_seen;
  logic [117:0]  leaf_last[8];

  // Latency by leaf
  int            latency_min[8];
  int            latency_max[8];

  // Workload window
  bit            virus_armed;
  bit            virus_open;
  bit            virus_reads_busy;
  longint        virus_start_cycle;
  longint        virus_end_cycle;
  real           virus_start_ns;
  real           virus_end_ns;
  int            virus_broadcast_gaps;
  int            virus_rsp_tags[$];

  // Leaf controls
  logic [7:0]    leaf_hold;
  int            leaf_delay[8];
  int            leaf_stall[8];

  // Leaf models, the reset-time input noise that overrides them, and stray responses
  logic [7:0]    model_credit;
  logic [7:0]    model_rsp_valid;
  logic [607:0]  model_rsp_data;
  logic          noise;
  logic [7:0]    noise_credit;
  logic [7:0]    noise_rsp_valid;
  logic [607:0]  noise_rsp_data;
  logic [7:0]    stray_valid;
  logic [607:0]  stray_data;
  int            stray_percent;
  int            stray_total;
  int            reads_at_leaf[8];
  ran_random     stray_generator;

  assign leaf_req_credit = noise ? noise_credit : model_credit;
  assign leaf_rsp_valid = noise ? noise_rsp_valid : (model_rsp_valid | stray_valid);

  for (genvar l = 0; l < 8; l++) begin : g_leaf_response
    assign leaf_rsp_data[l*76 +: 76] = noise ? noise_rsp_data[l*76 +: 76] :
                                       (stray_valid[l] ? stray_data[l*76 +: 76] : model_rsp_data[l*76 +: 76]);
  end

  for (genvar l = 0; l < 8; l++) begin : g_leaf
    ran_leaf_model #(
      .LEAF(l)
    ) u_leaf (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .req_valid    (leaf_req_valid[l]),
      .req_data     (leaf_req_data[l*118 +: 118]),
      .req_credit   (model_credit[l]),
      .rsp_valid    (model_rsp_valid[l]),
      .rsp_data     (model_rsp_data[l*76 +: 76]),
      .hold         (leaf_hold[l]),
      .delay        (leaf_delay[l]),
      .stall_percent(leaf_stall[l]),
      .seed         (seed)
    );
  end

  // Report a failure; the verdict and $error come at the end, since $error stops some simulators
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  // Print the verdict and stop
  function automatic void finish_bench();
    $display("responses: %0d okay, %0d decode errors; %0d from the root, %0d from mid router A, %0d from B",
             status_count[STATUS_OKAY], status_count[STATUS_DECODE_ERROR], source_count[SOURCE_ROOT],
             source_count[SOURCE_MID_A], source_count[SOURCE_MID_B]);
    $display("leaf requests: %0d %0d %0d %0d %0d %0d %0d %0d; drops: root %0d, mid A %0d, mid B %0d",
             deliveries[0], deliveries[1], deliveries[2], deliveries[3], deliveries[4], deliveries[5],
             deliveries[6], deliveries[7], model.config_registers.root_drops, model.config_registers.mid_drops[0],
             model.config_registers.mid_drops[1]);
    $display("test %s: %0d requests sent, %0d responses checked in %0d cycles, %0d errors", test, sent_total,
             responses_total, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test, errors);
    end
    $finish;
  endfunction

  // Address helpers
  function automatic logic [17:0] leaf_base(int leaf);
    return 18'((leaf < 4 ? 'h000 : 'h100) + (leaf % 4) * 'h20);
  endfunction

  function automatic logic [41:0] leaf_address(int leaf, int offset, int sub = 0);
    return tile_address(leaf_base(leaf) + 18'(sub), 24'(offset));
  endfunction

  function automatic bit needs_tag(logic [3:0] opcode);
    return opcode == OPCODE_READ || opcode == OPCODE_CFG_READ;
  endfunction

  // Queue requests for the hub port
  function automatic void push(logic [3:0] opcode, logic [41:0] address, logic [63:0] data, logic [7:0] tag = '0);
    pending.push_back(make_tile_request(opcode, tag, address, data));
  endfunction

  function automatic void read(int leaf, int offset, int sub = 0);
    push(OPCODE_READ, leaf_address(leaf, offset, sub), '0);
  endfunction

  function automatic void write(int leaf, int offset, logic [63:0] data, int sub = 0);
    push(OPCODE_WRITE, leaf_address(leaf, offset, sub), data);
  endfunction

  function automatic void broadcast(int offset, logic [63:0] data);
    push(OPCODE_BROADCAST, tile_address(18'h2_0000, 24'(offset)), data);
  endfunction

  function automatic void cfg_write(int register, logic [63:0] data);
    push(OPCODE_CFG_WRITE, tile_register_address(register), data);
  endfunction

  function automatic void cfg_read(int register);
    push(OPCODE_CFG_READ, tile_register_address(register), '0);
  endfunction

  function automatic void cfg_read_all_listed();
    for (int offset = 0; offset < 256; offset++)
      if (ran_tile_config::listed(offset)) cfg_read(offset);
  endfunction

  // Standard map: mid A takes segments 0x000-0x0FF, mid B 0x100-0x1FF, 32 segments per leaf
  function automatic void configure_standard(int credit);
    cfg_write(TILE_MID_RANGE_A, range_word('h000, 'h0FF));
    cfg_write(TILE_MID_RANGE_B, range_word('h100, 'h1FF));
    for (int l = 0; l < 8; l++) cfg_write(TILE_LEAF_RANGE + l, range_word(leaf_base(l), leaf_base(l) + 'h1F));
    for (int l = 0; l < 8; l++) cfg_write(TILE_LEAF_CREDIT + l, 64'(credit));
  endfunction

  // Forget everything in flight, as the tile's reset does
  function automatic void clear_state();
    model.reset();
    foreach (expected_leaf[l]) expected_leaf[l].delete();
    expected_rsp.delete();
    foreach (mid_order[m]) mid_order[m].delete();
    foreach (tag_busy[t]) tag_busy[t] = 1'b0;
    broadcast_cycle.delete();
    broadcast_leaf_cycle.delete();
    leaf_rsp_cycle.delete();
    leaf_rsp_leaf.delete();
    foreach (occupancy[l]) occupancy[l] = 0;
    foreach (reads_at_leaf[l]) reads_at_leaf[l] = 0;
    pending.delete();
    request_credits = 0;
    response_credits = 0;
    credit_pulses_due = 0;
    hub_fifo = 0;
    hub_rsp_seen = 1'b0;
    leaf_seen = '0;
    initial_credits_done = 1'b0;
    initial_credit_count = 0;
  endfunction

  // Take a free tag, or -1
  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int tag = (next_tag + i) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  // Apply a sent request to the model and expect its effects
  function automatic void expect_outcome(tile_request_t request);
    ran_tile_outcome outcome;
    expected_t expected;
    outcome = model.process(request);
    if (verbose && outcome.answered)
      $display("  expect %s from %s", tile_response_text(outcome.response), outcome.source.name());
    if (verbose)
      foreach (outcome.deliveries[i]) $display("  expect leaf %0d to take it", outcome.deliveries[i].leaf);
    foreach (outcome.deliveries[i]) expected_leaf[outcome.deliveries[i].leaf].push_back(outcome.deliveries[i]);
    if (outcome.answered) begin
      if (expected_rsp.exists(int'(request.tag))) fail($sformatf("testbench reused tag %02h", request.tag));
      expected.response = outcome.response;
      expected.source = outcome.source;
      expected_rsp[int'(request.tag)] = expected;
      if (outcome.source == SOURCE_MID_A) mid_order[0].push_back(int'(request.tag));
      if (outcome.source == SOURCE_MID_B) mid_order[1].push_back(int'(request.tag));
    end else if (needs_tag(request.opcode)) begin
      tag_busy[request.tag] = 1'b0;
    end
  endfunction

  // Reset window: noise on every input, port valids low from the first edge that samples core_rst_n low
  task automatic step_reset();
    if (verbose && reset_low_cycles == 0) $display("cycle %0d: core_rst_n low", cycle);
    if (reset_low_cycles == 0) clear_state();
    reset_low_cycles++;
    if (hub_req_credit !== 1'b0 || hub_rsp_valid !== 1'b0 || leaf_req_valid !== 8'h00)
      fail($sformatf("output active in reset cycle %0d: hub_req_credit %b hub_rsp_valid %b leaf_req_valid %b",
                     reset_low_cycles, hub_req_credit, hub_rsp_valid, leaf_req_valid));
  endtask

  // Hub request credits
  task automatic monitor_request_credits();
    if ($isunknown(hub_req_credit)) fail("hub_req_credit is unknown");
    if (hub_req_credit !== 1'b1) begin
      if (!initial_credits_done && initial_credit_count > 0) begin
        fail($sformatf("initial hub credits not in consecutive cycles: %0d, then a gap", initial_credit_count));
        initial_credits_done = 1'b1;
      end
      return;
    end
    request_credits++;
    if (verbose) $display("cycle %0d: hub request credit, %0d held", cycle, request_credits);
    if (request_credits > HUB_REQUEST_CREDITS)
      fail($sformatf("tile returned more than %0d hub request credits", HUB_REQUEST_CREDITS));
    if (!initial_credits_done) begin
      if (initial_credit_count == 0) begin
        first_credit_cycle = cycle;
        credit_delay = int'(cycle - release_cycle);
        credit_pulses_due += response_grant;
        if (credit_delay != FIRST_CREDIT_DELAY)
          fail($sformatf("first hub request credit %0d cycles after release, specified %0d", credit_delay,
                         FIRST_CREDIT_DELAY));
      end
      initial_credit_count++;
      if (initial_credit_count == HUB_REQUEST_CREDITS) initial_credits_done = 1'b1;
    end
  endtask

  // Responses at the hub port
  task automatic monitor_responses();
    tile_response_t response;
    expected_t expected;
    int tag;
    int mid;
    int latency;
    if ($isunknown(hub_rsp_valid)) fail("hub_rsp_valid is unknown");
    if (hub_rsp_valid !== 1'b1) begin
      if (hub_rsp_seen && hub_rsp_data !== hub_rsp_last)
        fail($sformatf("hub_rsp_data changed from %h to %h while hub_rsp_valid is low", hub_rsp_last, hub_rsp_data));
      return;
    end
    response = hub_rsp_data;
    if (verbose) $display("cycle %0d: hub takes %s", cycle, tile_response_text(response));
    hub_rsp_last = hub_rsp_data;
    hub_rsp_seen = 1'b1;
    responses_total++;
    hub_fifo++;
    if (response_credits <= 0) fail("response sent without a hub response credit");
    else response_credits--;

    tag = int'(response.tag);
    if (!expected_rsp.exists(tag)) begin
      fail($sformatf("unexpected response %s", tile_response_text(response)));
      return;
    end
    expected = expected_rsp[tag];
    status_count[expected.response.status]++;
    source_count[expected.source]++;
    if (response !== expected.response)
      fail($sformatf("response %s, expected %s", tile_response_text(response), tile_response_text(expected.response)));
    if (expected.source != SOURCE_ROOT) begin
      mid = expected.source == SOURCE_MID_B ? 1 : 0;
      if (mid_order[mid].size() == 0 || mid_order[mid][0] != tag)
        fail($sformatf("mid router %s returned tag %02h before tag %02h", mid ? "B" : "A", tag,
                       mid_order[mid].size() ? mid_order[mid][0] : 0));
      foreach (mid_order[mid][i])
        if (mid_order[mid][i] == tag) begin
          mid_order[mid].delete(i);
          break;
        end
    end
    if (leaf_rsp_cycle.exists(tag)) begin
      latency = int'(cycle - leaf_rsp_cycle[tag]);
      if (latency < latency_min[leaf_rsp_leaf[tag]]) latency_min[leaf_rsp_leaf[tag]] = latency;
      if (latency > latency_max[leaf_rsp_leaf[tag]]) latency_max[leaf_rsp_leaf[tag]] = latency;
      leaf_rsp_cycle.delete(tag);
      leaf_rsp_leaf.delete(tag);
    end
    if (virus_reads_busy) begin
      foreach (virus_rsp_tags[i])
        if (virus_rsp_tags[i] == tag) begin
          virus_rsp_tags.delete(i);
          break;
        end
      if (virus_rsp_tags.size() == 0) begin
        virus_reads_busy = 1'b0;
        virus_end_cycle = cycle;
        virus_end_ns = $realtime + period_ns / 2.0;
      end
    end
    expected_rsp.delete(tag);
    tag_busy[tag] = 1'b0;
  endtask

  // Requests at the leaf ports and the leaves' answers
  task automatic monitor_leaves();
    tile_request_t request;
    delivery_t delivery;
    int key;
    int copies;
    copies = 0;
    if ($isunknown(leaf_req_valid)) fail($sformatf("leaf_req_valid is unknown: %b", leaf_req_valid));
    for (int l = 0; l < 8; l++) begin
      if (!noise && leaf_req_credit[l]) occupancy[l]--;
      if (leaf_req_valid[l] !== 1'b1) begin
        if (leaf_seen[l] && leaf_req_data[l*118 +: 118] !== leaf_last[l])
          fail($sformatf("leaf_req_data[%0d] changed while its valid is low", l));
      end else begin
        request = leaf_req_data[l*118 +: 118];
        if (verbose) $display("cycle %0d: leaf %0d takes %s", cycle, l, tile_request_text(request));
        leaf_last[l] = request;
        leaf_seen[l] = 1'b1;
        deliveries[l]++;
        if (request.opcode == OPCODE_READ) reads_at_leaf[l]++;
        if (expected_leaf[l].size() == 0) begin
          fail($sformatf("unexpected request at leaf %0d: %s", l, tile_request_text(request)));
        end else begin
          delivery = expected_leaf[l].pop_front();
          if (request !== delivery.request)
            fail($sformatf("leaf %0d got %s, expected %s", l, tile_request_text(request),
                           tile_request_text(delivery.request)));
          occupancy[l]++;
          if (occupancy[l] > delivery.credit_max)
            fail($sformatf("leaf %0d holds %0d requests, more than its credit maximum %0d", l, occupancy[l],
                           delivery.credit_max));
          if (delivery.broadcast >= 0) begin
            copies++;
            key = delivery.broadcast * 2 + l / 4;
            broadcast_leaf_cycle[delivery.broadcast * 8 + l] = cycle;
            if (!broadcast_cycle.exists(key)) broadcast_cycle[key] = cycle;
            else if (broadcast_cycle[key] != cycle)
              fail($sformatf("broadcast %0d reached leaf %0d %0d cycles after another leaf of its mid router",
                             delivery.broadcast, l, cycle - broadcast_cycle[key]));
            if (virus_armed) begin
              virus_armed = 1'b0;
              leaf_hold <= '0;
            end
          end
        end
      end

      // Stray responses are left out here
      // The tile took this response at the rising edge that opened this cycle, so it was valid at the leaf port in
      // the cycle before. A response at the hub port is seen in the cycle in which it is valid.
      if (!noise && model_rsp_valid[l]) begin
        reads_at_leaf[l]--;
        leaf_rsp_cycle[int'(model_rsp_data[l*76 + 64 +: 8])] = cycle - 1;
        leaf_rsp_leaf[int'(model_rsp_data[l*76 + 64 +: 8])] = l;
        if (virus_reads_busy && !virus_open) begin
          virus_open = 1'b1;
          virus_start_cycle = cycle;
          virus_start_ns = $realtime - period_ns / 2.0;
        end
      end
    end
    if (virus_open && virus_reads_busy && copies != 8) virus_broadcast_gaps++;
  endtask

  // Return hub response credits as the hub's response FIFO drains
  task automatic return_response_credits();
    if (hub_fifo > 0 && (drain_percent >= 100 || drain_generator.chance(drain_percent))) begin
      hub_fifo--;
      credit_pulses_due++;
    end
    if (credit_pulses_due > 0) begin
      hub_rsp_credit <= 1'b1;
      credit_pulses_due--;
      response_credits++;
      if (response_credits > HUB_RESPONSE_CREDITS_MAX) fail("testbench gave more than 15 response credits");
    end else begin
      hub_rsp_credit <= 1'b0;
    end
  endtask

  // Send the next request when a credit and a tag allow
  task automatic drive_request();
    tile_request_t request;
    int tag;
    hub_req_valid <= 1'b0;
    if (pending.size() == 0 || request_credits == 0 || send_pause) return;
    request = pending[0];
    if (needs_tag(request.opcode)) begin
      tag = allocate_tag();
      if (tag < 0) return;
      request.tag = 8'(tag);
    end
    void'(pending.pop_front());
    hub_req_valid <= 1'b1;
    hub_req_data <= request;
    request_credits--;
    sent_total++;
    if (sent_total == 1 || first_send_cycle < release_cycle) first_send_cycle = cycle;
    if (verbose) $display("cycle %0d: hub sends %s", cycle, tile_request_text(request));
    expect_outcome(request);
  endtask

  // Drive noise on every input, with every valid and credit high at the last edge the tile must ignore
  task automatic drive_noise(bit last);
    noise <= 1'b1;
    stray_valid <= '0;
    noise_credit <= last ? 8'hFF : 8'(generator.next());
    noise_rsp_valid <= last ? 8'hFF : 8'(generator.next());
    noise_rsp_data <= {generator.next(), generator.next(), generator.next(), generator.next(), generator.next(),
                         generator.next(), generator.next(), generator.next(), generator.next(), generator.next()};
    hub_req_valid <= last ? 1'b1 : 1'(generator.next() % 2);
    hub_req_data <= {generator.next(), generator.next()};
    hub_rsp_credit <= last ? 1'b1 : 1'(generator.next() % 2);
  endtask

  // Answer from a leaf that has no read waiting, which the tile must ignore
  task automatic drive_stray();
    tile_response_t response;
    stray_valid <= '0;
    if (stray_percent == 0) return;
    for (int l = 0; l < 8; l++)
      if (reads_at_leaf[l] == 0 && stray_generator.chance(stray_percent)) begin
        response = make_tile_response(KIND_READ, STATUS_OKAY, 8'(next_tag - stray_generator.range(1, 4)),
                                      stray_generator.next());
        stray_valid[l] <= 1'b1;
        stray_data[l*76 +: 76] <= response;
        stray_total++;
        if (verbose) $display("cycle %0d: leaf %0d sends stray %s", cycle, l, tile_response_text(response));
      end
  endtask

  // One cycle of the testbench, at the falling edge
  always @(negedge core_clk) begin
    if (active) begin
      if (!core_rst_n) begin
        step_reset();
      end else begin
        if (reset_low_cycles > 0) begin
          reset_low_cycles = 0;
          release_cycle = cycle;
          if (verbose) $display("cycle %0d: core_rst_n high", cycle);
        end
        monitor_request_credits();
        monitor_responses();
        monitor_leaves();
      end

      // Noise goes on the inputs for exactly the edges that sample core_rst_n low, and for
      // noise_extension more edges after release
      if (!core_rst_n && reset_remaining == 0) extension_left = noise_extension;
      if (reset_remaining > 0) begin
        reset_remaining--;
        core_rst_n <= 1'b0;
        drive_noise(reset_remaining == 0 && noise_extension == 0);
      end else if (extension_left > 0) begin
        extension_left--;
        core_rst_n <= 1'b1;
        drive_noise(extension_left == 0);
      end else begin
        core_rst_n <= 1'b1;
        noise <= 1'b0;
        return_response_credits();
        drive_request();
        drive_stray();
      end
    end
    ->stepped;
  end

  // Wait for the next testbench cycle
  task automatic next_cycle();
    @(stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  // True when nothing is in flight and every credit is back
  function automatic bit idle();
    if (pending.size() != 0 || expected_rsp.size() != 0 || hub_fifo != 0 || credit_pulses_due != 0) return 1'b0;
    if (request_credits != HUB_REQUEST_CREDITS || response_credits != response_grant) return 1'b0;
    foreach (expected_leaf[l]) if (expected_leaf[l].size() != 0 || occupancy[l] != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int timeout = 20000);
    int waited;
    waited = 0;
    while (!idle()) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d responses due, %0d hub and %0d response credits",
                       timeout, pending.size(), expected_rsp.size(), request_credits, response_credits));
        foreach (expected_leaf[l])
          if (expected_leaf[l].size() != 0 || occupancy[l] != 0)
            $display("  leaf %0d: %0d requests due, %0d held", l, expected_leaf[l].size(), occupancy[l]);
        foreach (expected_rsp[tag])
          $display("  tag %02h due: %s", tag, tile_response_text(expected_rsp[tag].response));
        return;
      end
    end
    wait_cycles(3);
    if (!idle()) fail("credits or responses appeared while idle");
  endtask

  // Wait until a condition made of the scoreboard holds
  task automatic wait_deliveries(int leaf, int count, int timeout = 2000);
    int waited;
    waited = 0;
    while (deliveries[leaf] < count) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("leaf %0d got %0d requests, expected %0d", leaf, deliveries[leaf], count));
        return;
      end
    end
  endtask

  // Reset the tile, then let the caller queue requests before the first credit
  task automatic start_reset(int low_cycles);
    reset_remaining = low_cycles;
    while (reset_low_cycles == 0) next_cycle();
  endtask

  // Wait for release and for the eight initial credits
  task automatic finish_reset();
    int waited;
    waited = 0;
    while (!(core_rst_n && reset_low_cycles == 0 && initial_credits_done)) begin
      next_cycle();
      waited++;
      if (waited > 1000) begin
        fail($sformatf("tile gave %0d of 8 hub request credits within 1000 cycles of reset", initial_credit_count));
        return;
      end
    end
  endtask

  task automatic reset_tile(int low_cycles = 16);
    start_reset(low_cycles);
    finish_reset();
  endtask

  // Give every leaf one credit and hold it: each gets exactly one of two writes
  task automatic check_single_credit();
    configure_standard(1);
    wait_idle();
    leaf_hold <= '1;
    foreach (deliveries[l]) deliveries[l] = 0;
    for (int i = 0; i < 2; i++)
      for (int l = 0; l < 8; l++) write(l, 8 + i, 64'h100 * l + i);
    wait_cycles(40);
    foreach (deliveries[l])
      if (deliveries[l] != 1) fail($sformatf("leaf %0d with one credit got %0d requests while held", l, deliveries[l]));
    leaf_hold <= '0;
    wait_idle();
  endtask

  // Leaf register traffic for the reset and random runs
  function automatic void random_traffic(int count, int read_percent, int broadcast_percent);
    int leaf;
    for (int i = 0; i < count; i++) begin
      leaf = generator.range(0, 7);
      if (generator.chance(broadcast_percent))
        broadcast(generator.range(0, 7), generator.next());
      else if (generator.chance(read_percent))
        read(leaf, generator.range(0, 7), generator.range(0, 31));
      else
        write(leaf, generator.range(0, 7), generator.next(), generator.range(0, 31));
    end
  endfunction

  // Every register, reset values and reserved bits
  task automatic test_config();
    logic [63:0] value;
    reset_tile();

    // Read every offset at reset
    for (int offset = 0; offset < 256; offset++) cfg_read(offset);
    wait_idle();

    // Write ones everywhere, including read-only and unlisted offsets
    for (int offset = 0; offset < 256; offset++) cfg_write(offset, '1);
    for (int offset = 0; offset < 256; offset++) cfg_read(offset);
    wait_idle();

    // Write each register with its own pattern and read all back
    for (int round = 0; round < 4; round++) begin
      for (int offset = 0; offset < 256; offset++)
        if (ran_tile_config::listed(offset)) begin
          value = generator.next();
          if (round == 0) value = 64'(offset) * 64'h0101_0101_0101_0101 | 64'h8000_0001_0000_0001;
          cfg_write(offset, value);
        end
      cfg_read_all_listed();
      wait_idle();
    end

    // Clear, then read back
    for (int offset = 0; offset < 256; offset++)
      if (ran_tile_config::listed(offset)) cfg_write(offset, '0);
    for (int offset = 0; offset < 256; offset++) cfg_read(offset);
    wait_idle();
  endtask

  // Responses per 1,000 cycles with every read to one mid router
  task automatic measure_throughput(int mid, output int rate);
    longint start_responses;
    for (int i = 0; i < 1600; i++) read(mid * 4 + i % 4, (i / 4) % 8, (i / 32) % 32);
    while (responses_total < 200) next_cycle();
    start_responses = responses_total;
    wait_cycles(1000);
    rate = int'(responses_total - start_responses);
    if (pending.size() == 0) fail("read queue ran dry during the throughput window");
    $display("mid router %s: %0d responses in 1000 cycles", mid ? "B" : "A", rate);
    wait_idle();
  endtask

  task automatic test_throughput();
    int rate[2];
    response_grant = 15;
    reset_tile();
    configure_standard(15);
    wait_idle();
    for (int mid = 0; mid < 2; mid++) begin
      responses_total = 0;
      measure_throughput(mid, rate[mid]);
    end
    $display("FIGURE rsp_per_kcycle %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // Leaf port to hub port, one read at a time
  task automatic test_latency();
    int worst;
    int expected;
    reset_tile();
    configure_standard(4);
    wait_idle();
    foreach (latency_min[l]) begin
      latency_min[l] = 1000;
      latency_max[l] = 0;
    end
    for (int delay = 0; delay < 4; delay++) begin
      foreach (leaf_delay[l]) leaf_delay[l] = delay;
      for (int l = 0; l < 8; l++)
        for (int i = 0; i < 2; i++) begin
          read(l, i);
          wait_idle();
        end
    end
    worst = 0;
    for (int l = 0; l < 8; l++) begin
      expected = l < 4 ? 4 : 5;
      $display("leaf %0d: latency %0d to %0d cycles, specified %0d", l, latency_min[l], latency_max[l], expected);
      if (latency_max[l] > expected)
        fail($sformatf("leaf %0d latency %0d cycles, more than the specified %0d", l, latency_max[l], expected));
      if (latency_min[l] < expected && latency_min[l] <= latency_max[l])
        fail($sformatf("leaf %0d latency %0d cycles, less than the specified %0d", l, latency_min[l], expected));
      if (latency_min[l] > latency_max[l]) fail($sformatf("no latency measured at leaf %0d", l));
      if (latency_max[l] > worst) worst = latency_max[l];
    end
    $display("FIGURE rsp_latency_cycles %0d", worst);
  endtask

  // Power virus: held reads in every response entry, released into back-to-back broadcasts
  task automatic test_workload();
    int order[8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    response_grant = 15;
    reset_tile();
    configure_standard(15);
    for (int l = 0; l < 8; l++) write(l, 'h40, ((l % 4 + l / 4) % 2) ? PATTERN_TENS : PATTERN_FIVES);
    wait_idle();

    // Fill every response entry
    leaf_hold <= '1;
    foreach (order[i]) read(order[i], 'h40);
    foreach (order[i]) wait_deliveries(order[i], 2);
    wait_cycles(4);
    foreach (expected_rsp[tag]) virus_rsp_tags.push_back(tag);
    if (virus_rsp_tags.size() != 8) fail($sformatf("%0d virus reads outstanding, expected 8", virus_rsp_tags.size()));

    // Release the leaves at the first broadcast copy
    virus_reads_busy = 1'b1;
    virus_armed = 1'b1;
    for (int i = 0; i < 96; i++) broadcast('h41, i % 2 ? PATTERN_TENS : PATTERN_FIVES);
    wait_idle();
    if (virus_reads_busy || !virus_open) fail("virus reads did not overlap the broadcasts");
    if (virus_broadcast_gaps > 0)
      fail($sformatf("%0d cycles of the virus window without a broadcast copy at every leaf", virus_broadcast_gaps));
    $display("virus window: cycles %0d to %0d", virus_start_cycle, virus_end_cycle);
    $display("FIGURE virus_start_ns %0d", $rtoi(virus_start_ns));
    $display("FIGURE virus_end_ns %0d", $rtoi(virus_end_ns + 0.999));

    // Read the last broadcast back
    for (int l = 0; l < 8; l++) read(l, 'h41);
    wait_idle();
  endtask

  // Reset at start, in mid-traffic and first access after each
  task automatic test_reset();
    int low_cycles[4] = '{12, 5, 2, 1};
    int short_reset;
    if ($value$plusargs("short_reset=%d", short_reset)) begin
      low_cycles[2] = short_reset;
      low_cycles[3] = short_reset;
    end

    // Access in the first cycle after the first credit
    start_reset(16);
    read(0, 0);
    cfg_read(TILE_MID_RANGE_A);
    finish_reset();
    if (first_send_cycle != first_credit_cycle)
      fail($sformatf("first request sent %0d cycles after the first credit", first_send_cycle - first_credit_cycle));
    $display("first hub request credit %0d cycles after release", credit_delay);
    wait_idle();

    // Noise on the inputs up to the last edge before all of the tile is out of reset
    noise_extension = FIRST_CREDIT_DELAY;

    for (int round = 0; round < 4; round++) begin
      $display("reset %0d cycles long in mid-traffic", low_cycles[round]);
      configure_standard(round % 3 + 1);
      for (int l = 0; l < 8; l++) begin
        leaf_delay[l] = generator.range(0, 3);
        leaf_stall[l] = 20;
      end
      random_traffic(400, 50, 5);
      wait_cycles(100);

      // Hold a read in leaf 2 and leave writes waiting for leaf 1's credit
      leaf_hold[2] <= 1'b1;
      leaf_hold[1] <= 1'b1;
      for (int i = 0; i < 4; i++) write(1, i, 64'h1000 + i);
      wait_cycles(60);
      if (expected_rsp.size() == 0) fail("no reads in flight at the reset");

      // Reset in mid-traffic, then access at once
      start_reset(low_cycles[round]);
      leaf_hold <= '0;
      read(2, 0);
      cfg_read(TILE_LEAF_CREDIT + 2);
      write(2, 1, 64'h1);
      finish_reset();
      if (first_send_cycle != first_credit_cycle)
        fail($sformatf("first request sent %0d cycles after the first credit", first_send_cycle - first_credit_cycle));
      wait_idle();

      // Registers back at reset values, leaves cleared
      cfg_read_all_listed();
      configure_standard(1);
      for (int l = 0; l < 8; l++) read(l, generator.range(0, 7), generator.range(0, 31));
      wait_idle();

      check_single_credit();
      foreach (leaf_stall[l]) leaf_stall[l] = 0;
    end

    // Reset for the minimum 16 cycles at each point of a read's way down and back, with credits in flight
    foreach (leaf_delay[l]) leaf_delay[l] = 1;
    for (int phase = 0; phase < 14; phase++) begin
      configure_standard(1);
      wait_idle();
      write(1, 0, 64'h1111);
      write(5, 0, 64'h5555);
      read(0, 0);
      read(4, 0);
      while (pending.size() != 0) next_cycle();
      wait_cycles(phase);
      $display("reset 16 cycles long %0d cycles after the last read, %0d reads in flight", phase, expected_rsp.size());
      start_reset(16);
      finish_reset();
      check_single_credit();
      read(0, 0);
      read(4, 0);
      read(1, 0);
      read(5, 0);
      random_traffic(40, 50, 5);
      wait_idle();
    end

    // Reset for one and two cycles while writes stream into the mid routers
    foreach (leaf_delay[l]) leaf_delay[l] = 0;
    for (int round = 0; round < 12; round++) begin
      int first_leaf;
      int leaf_count;
      first_leaf = round % 3 == 2 ? 4 : 0;
      leaf_count = round % 3 == 0 ? 8 : 4;
      configure_standard(15);
      wait_idle();
      for (int i = 0; i < 64; i++) write(first_leaf + i % leaf_count, i % 8, 64'(i));
      wait_cycles(20 + (round / 3) % 2);
      if (pending.size() == 0) fail("request stream ended before the reset");
      $display("reset %0d cycles long while writes stream to leaves %0d to %0d", 1 + round / 6, first_leaf,
               first_leaf + leaf_count - 1);
      start_reset(1 + round / 6);
      finish_reset();
      wait_idle();
    end
    check_single_credit();
  endtask

  // Leaf credit rewrites and hub credits
  task automatic test_credits();
    // Hub request credits stay at 8 without traffic
    send_pause = 1'b1;
    reset_tile();
    wait_cycles(50);
    if (request_credits != HUB_REQUEST_CREDITS) fail($sformatf("%0d hub request credits after reset", request_credits));
    send_pause = 1'b0;
    configure_standard(2);
    wait_idle();

    // Rewrite with requests at the leaf: the counter keeps them
    leaf_hold[6] <= 1'b1;
    deliveries[6] = 0;
    read(6, 0);
    read(6, 1);
    wait_deliveries(6, 2);
    cfg_write(TILE_LEAF_CREDIT + 6, 2);
    read(6, 2);
    write(6, 3, 64'h63);
    read(5, 0);
    wait_cycles(40);
    if (deliveries[6] != 2) fail($sformatf("leaf 6 got %0d requests after a rewrite to 2, expected 2", deliveries[6]));
    leaf_hold[6] <= 1'b0;
    wait_idle();

    // Lower the maximum below the requests held: the counter goes negative and the write behind waits.
    // Each round puts one leaf of each mid router at the head of its input buffer.
    for (int k = 0; k < 4; k++) begin
      int pair[2];
      pair = '{4 + k, k};
      foreach (pair[i]) cfg_write(TILE_LEAF_CREDIT + pair[i], 4);
      wait_idle();
      foreach (pair[i]) begin
        leaf_hold[pair[i]] <= 1'b1;
        deliveries[pair[i]] = 0;
      end
      foreach (pair[i])
        for (int j = 0; j < 4; j++) write(pair[i], j, 64'h100 * pair[i] + j);
      foreach (pair[i]) wait_deliveries(pair[i], 4);
      foreach (pair[i]) begin
        cfg_write(TILE_LEAF_CREDIT + pair[i], k % 2 ? 3 : 1);
        cfg_read(TILE_LEAF_CREDIT + pair[i]);
      end
      foreach (pair[i]) write(pair[i], 4, 64'h100 * pair[i] + 4);
      foreach (pair[i]) read(pair[i], 4);
      wait_cycles(40);
      foreach (pair[i])
        if (deliveries[pair[i]] != 4)
          fail($sformatf("leaf %0d got %0d requests with a negative counter", pair[i], deliveries[pair[i]]));
      leaf_hold <= '0;
      wait_idle();
    end

    // Set the maximum to zero while a write waits for the leaf's only credit: the write goes once a credit returns
    for (int k = 0; k < 2; k++) begin
      int leaf;
      int other;
      leaf = k ? 6 : 0;
      other = k ? 1 : 5;
      cfg_write(TILE_LEAF_CREDIT + leaf, 1);
      wait_idle();
      leaf_hold[leaf] <= 1'b1;
      deliveries[leaf] = 0;
      read(leaf, 1);
      wait_deliveries(leaf, 1);
      write(leaf, 0, 64'h1111 * (leaf + 1));
      cfg_write(TILE_LEAF_CREDIT + leaf, 0);
      read(other, 0);
      wait_cycles(50);
      if (deliveries[leaf] != 1)
        fail($sformatf("leaf %0d got %0d requests before its credit returned", leaf, deliveries[leaf]));
      if (expected_rsp.size() != 1)
        fail($sformatf("%0d reads outstanding behind a waiting write, expected 1", expected_rsp.size()));
      leaf_hold[leaf] <= 1'b0;
      wait_deliveries(leaf, 2, 100);

      // Absent now, with the write's credit still to come
      cfg_read(TILE_LEAF_CREDIT + leaf);
      read(leaf, 0);
      write(leaf, 2, 64'h22);
      cfg_read(k ? TILE_MID_B_DROPS : TILE_MID_A_DROPS);
      broadcast(9, 64'h9B9B);
      wait_idle();

      // Present again: the written value is there and one credit is free
      cfg_write(TILE_LEAF_CREDIT + leaf, 1);
      leaf_hold[leaf] <= 1'b1;
      deliveries[leaf] = 0;
      read(leaf, 0);
      read(leaf, 1);
      wait_cycles(30);
      if (deliveries[leaf] != 1) fail($sformatf("leaf %0d got %0d requests with one credit", leaf, deliveries[leaf]));
      leaf_hold[leaf] <= 1'b0;
      wait_idle();
    end

    // Raise the maximum while held: new credits at once
    cfg_write(TILE_LEAF_CREDIT + 3, 1);
    wait_idle();
    leaf_hold[3] <= 1'b1;
    deliveries[3] = 0;
    write(3, 0, 64'h300);
    wait_deliveries(3, 1);
    cfg_write(TILE_LEAF_CREDIT + 3, 3);
    write(3, 1, 64'h301);
    write(3, 2, 64'h302);
    write(3, 3, 64'h303);
    wait_deliveries(3, 3, 100);
    wait_cycles(20);
    if (deliveries[3] != 3) fail($sformatf("leaf 3 got %0d requests with a maximum of 3", deliveries[3]));
    leaf_hold[3] <= 1'b0;
    wait_idle();

    // Maximum to zero with requests held: absent at once, counter recovers later
    cfg_write(TILE_LEAF_CREDIT + 5, 2);
    wait_idle();
    leaf_hold[5] <= 1'b1;
    deliveries[5] = 0;
    write(5, 0, 64'h500);
    read(5, 1);
    wait_deliveries(5, 2);
    cfg_write(TILE_LEAF_CREDIT + 5, 0);
    write(5, 2, 64'h502);
    read(5, 2);
    broadcast(7, 64'h777);
    cfg_read(TILE_MID_B_DROPS);
    wait_cycles(30);
    if (!broadcast_leaf_cycle.exists((model.broadcasts - 1) * 8 + 4))
      fail("broadcast behind a write to an absent leaf waited for that leaf");
    leaf_hold[5] <= 1'b0;
    wait_idle();
    cfg_write(TILE_LEAF_CREDIT + 5, 2);
    for (int i = 0; i < 6; i++) read(5, i);
    wait_idle();

    // One response credit, slow hub
    response_grant = 1;
    drain_percent = 20;
    reset_tile();
    configure_standard(3);
    random_traffic(200, 80, 5);
    wait_idle();

    // Fifteen response credits, random hub
    response_grant = 15;
    drain_percent = 50;
    reset_tile();
    configure_standard(15);
    random_traffic(400, 80, 5);
    wait_idle();
  endtask

  // Broadcast to present leaves only, and with a leaf out of credit
  task automatic test_broadcast();
    int present[4] = '{0, 2, 5, 7};
    longint copy_cycle;

    // No leaf present after reset: every copy dropped, nothing counted
    reset_tile();
    broadcast(0, 64'h0B0B);
    configure_standard(0);
    broadcast(1, 64'h1B1B);
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();

    // Some leaves present
    foreach (present[i]) cfg_write(TILE_LEAF_CREDIT + present[i], 2);
    broadcast(2, 64'h2B2B);
    for (int l = 0; l < 8; l++) read(l, 2);
    wait_idle();

    // All present, back to back, with reads between
    configure_standard(4);
    for (int i = 0; i < 24; i++) broadcast(3, i % 2 ? PATTERN_TENS : PATTERN_FIVES);
    for (int l = 0; l < 8; l++) read(l, 3);
    for (int i = 0; i < 16; i++) begin
      broadcast(4 + i % 2, 64'h4000 + i);
      read(i % 8, 4 + i % 2);
    end
    wait_idle();

    // Leaf 2 out of credit: mid router A waits, mid router B goes
    cfg_write(TILE_LEAF_CREDIT + 2, 1);
    wait_idle();
    leaf_hold[2] <= 1'b1;
    write(2, 6, 64'h26);
    wait_deliveries(2, 1);
    broadcast(6, 64'h6B6B);
    wait_cycles(30);
    if (!broadcast_leaf_cycle.exists((model.broadcasts - 1) * 8 + 4))
      $display("note: mid router B waits with mid router A for leaf 2's credit");
    if (broadcast_leaf_cycle.exists((model.broadcasts - 1) * 8 + 0)) fail("broadcast reached mid router A without leaf 2's credit");
    leaf_hold[2] <= 1'b0;
    wait_idle();

    // Unicast after broadcast wins, broadcast after unicast wins
    write(4, 7, 64'h47);
    broadcast(7, 64'h7B7B);
    write(1, 7, 64'h17);
    for (int l = 0; l < 8; l++) read(l, 7);
    wait_idle();
  endtask

  // Decode misses, overlaps, drops and unknown opcodes
  task automatic test_errors();
    reset_tile();

    // Nothing configured: misses at the root
    read(0, 0);
    write(0, 0, 64'h1);
    write(5, 0, 64'h2);
    read(7, 0);
    cfg_read(TILE_ROOT_DROPS);
    wait_idle();

    // Ranges but no credits: absent leaves
    configure_standard(0);
    for (int l = 0; l < 8; l++) begin
      read(l, 1);
      write(l, 1, 64'h10 + l);
    end
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();

    // Misses in each mid router
    configure_standard(2);
    cfg_write(TILE_LEAF_RANGE + 1, range_word(leaf_base(1), leaf_base(1) + 'h1F, 1'b0));
    cfg_write(TILE_LEAF_RANGE + 6, range_word(leaf_base(6) + 'h10, leaf_base(6) + 'h0F));
    for (int sub = 0; sub < 32; sub += 15) begin
      read(1, 2, sub);
      write(1, 2, 64'h12, sub);
      read(6, 2, sub);
      write(6, 2, 64'h62, sub);
      read(0, 2, sub);
      read(7, 2, sub);
    end
    read(0, 2, 'h180);
    write(0, 2, 64'h3, 'h180);
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();

    // Misses and configuration reads waiting for a response entry
    for (int mid = 0; mid < 2; mid++) begin
      cfg_write(TILE_LEAF_CREDIT + (mid ? 5 : 0), 15);
      wait_idle();
      leaf_hold[mid ? 5 : 0] <= 1'b1;
      for (int i = 0; i < 8; i++) read(mid ? 5 : 0, i);
      cfg_read(TILE_LEAF_RANGE + (mid ? 5 : 0));
      read(mid ? 4 : 2, 3);
      read(mid ? 6 : 1, 3);
      read(mid ? 1 : 6, 3);
      read(mid ? 4 : 2, 4);
      cfg_read(TILE_LEAF_CREDIT + (mid ? 5 : 0));
      broadcast(3, 64'h3B3B);
      read(mid ? 4 : 2, 5);
      wait_cycles(30);
      leaf_hold <= '0;
      wait_idle();
      cfg_write(TILE_LEAF_CREDIT + (mid ? 5 : 0), 2);
    end

    // Send leaf responses with no read of that leaf waiting, also while other leaves hold reads
    configure_standard(2);
    stray_percent = 100;
    wait_cycles(20);
    for (int l = 0; l < 8; l++) read(l, 8);
    wait_idle();
    leaf_hold[1] <= 1'b1;
    leaf_hold[6] <= 1'b1;
    for (int i = 0; i < 2; i++) begin
      read(1, 9 + i);
      read(6, 9 + i);
    end
    wait_cycles(40);
    leaf_hold <= '0;
    wait_idle();
    stray_percent = 20;
    random_traffic(300, 60, 5);
    wait_idle();
    stray_percent = 0;
    $display("%0d stray leaf responses sent", stray_total);
    if (stray_total == 0) fail("no stray leaf responses were sent");

    // Misses mixed with broadcasts, drops and unknown opcodes
    for (int mid = 0; mid < 2; mid++) begin
      read(mid ? 6 : 1, 5);
      broadcast(5, 64'h5B5B);
      write(mid ? 6 : 1, 5, 64'h55);
      push(4'd9, leaf_address(0, 5), 64'h9, 8'h99);
      read(mid ? 6 : 1, 6);
      read(mid ? 6 : 1, 7);
      read(mid ? 5 : 0, 5);
      read(mid ? 1 : 6, 5);
      read(mid ? 0 : 5, 6);
    end
    wait_idle();

    // Overlapping ranges: the lowest number wins, limits inclusive
    cfg_write(TILE_MID_RANGE_A, range_word('h000, 'h17F));
    cfg_write(TILE_MID_RANGE_B, range_word('h100, 'h1FF));
    cfg_write(TILE_LEAF_RANGE + 0, range_word('h000, 'h02F));
    cfg_write(TILE_LEAF_RANGE + 1, range_word('h020, 'h05F));
    cfg_write(TILE_LEAF_RANGE + 2, range_word('h000, 'h0FF));
    cfg_write(TILE_LEAF_RANGE + 3, range_word('h140, 'h17F));
    cfg_write(TILE_LEAF_RANGE + 5, range_word('h100, 'h1FF));
    cfg_write(TILE_LEAF_RANGE + 4, range_word('h180, 'h1BF));
    for (int segment = 0; segment < 'h200; segment += 'h10) begin
      push(OPCODE_READ, tile_address(18'(segment), 24'h5), '0);
      push(OPCODE_WRITE, tile_address(18'(segment + 'hF), 24'h6), 64'(segment));
      push(OPCODE_READ, tile_address(18'(segment + 'hF), 24'h6), '0);
    end
    push(OPCODE_READ, tile_address(18'h02F, 24'h7), '0);
    push(OPCODE_READ, tile_address(18'h030, 24'h7), '0);
    push(OPCODE_READ, tile_address(18'h17F, 24'h7), '0);
    push(OPCODE_READ, tile_address(18'h180, 24'h7), '0);
    push(OPCODE_READ, tile_address(18'h3FFFF, 24'h7), '0);
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();

    // Unknown opcodes: dropped and counted at the root
    configure_standard(2);
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > 5) begin
        push(4'(opcode), leaf_address(opcode % 8, 0), 64'(opcode), 8'(opcode * 17));
        read(opcode % 8, 0);
      end
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();

    // Drop counters saturate
    cfg_write(TILE_LEAF_RANGE + 1, range_word(leaf_base(1), leaf_base(1) + 'h1E));
    for (int i = 0; i < 'h10002; i++) begin
      push(OPCODE_WRITE, tile_address(18'h3_0000, 24'(i)), 64'(i));
      write(1, i % 8, 64'(i), 'h1F);
    end
    write(6, 0, '0, 'h1F);
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle(300000);

    // Unlisted configuration offsets
    for (int offset = 0; offset < 256; offset++)
      if (!ran_tile_config::listed(offset)) begin
        cfg_write(offset, '1);
        cfg_read(offset);
      end
    for (int offset = TILE_ROOT_DROPS; offset <= TILE_MID_B_DROPS; offset++) cfg_read(offset);
    wait_idle();
  endtask

  // Random traffic, configuration, leaf delays and credits against the model
  task automatic test_random();
    int opcode_pick;
    int leaf;
    int register;
    logic [63:0] value;
    response_grant = generator.range(1, 15);
    drain_percent = generator.range(30, 100);
    $display("seed %0d: %0d response credits, hub drains %0d%%", seed, response_grant, drain_percent);
    reset_tile();
    stray_percent = stray_generator.range(1, 5);
    for (int l = 0; l < 8; l++) begin
      leaf_delay[l] = generator.range(0, 4);
      leaf_stall[l] = generator.range(0, 40);
    end
    configure_standard(generator.range(1, 15));
    for (int l = 0; l < 8; l++)
      if (generator.chance(15)) cfg_write(TILE_LEAF_CREDIT + l, 64'(generator.range(0, 15)));
    wait_idle();

    for (int burst = 0; burst < 30; burst++) begin
      for (int i = 0; i < 400; i++) begin
        opcode_pick = generator.range(0, 99);
        leaf = generator.range(0, 7);
        if (opcode_pick < 40) read(leaf, generator.range(0, 15), generator.range(0, 31));
        else if (opcode_pick < 72) write(leaf, generator.range(0, 15), generator.next(), generator.range(0, 31));
        else if (opcode_pick < 78) broadcast(generator.range(0, 15), generator.next());
        else if (opcode_pick < 86) begin
          register = generator.range(0, 63);
          if (ran_tile_config::listed(register) || generator.chance(20)) cfg_read(register);
        end else if (opcode_pick < 94) begin
          if (generator.chance(60))
            cfg_write(TILE_LEAF_CREDIT + leaf, 64'(generator.chance(5) ? 0 : generator.range(1, 15)));
          else
            cfg_write(TILE_LEAF_RANGE + leaf, range_word(leaf_base(leaf) + 18'(generator.chance(70) ? 0 : generator.range(1, 8)),
                                                         leaf_base(leaf) + 18'(generator.range(24, 40)), generator.chance(95)));
        end else if (opcode_pick < 96) begin
          value = range_word(generator.chance(80) ? 18'h000 : 18'h080, generator.chance(80) ? 18'h0FF : 18'h13F);
          cfg_write(TILE_MID_RANGE_A, value);
        end else if (opcode_pick < 98) begin
          push(OPCODE_READ, tile_address(18'(generator.range(0, 'h3FF)), 24'(generator.range(0, 7))), '0);
        end else begin
          push(4'(generator.chance(50) ? 0 : generator.range(6, 15)), leaf_address(leaf, 0), generator.next(),
               8'(generator.next()));
        end
      end
      for (int wait_count = generator.range(0, 300); wait_count > 0; wait_count--) begin
        next_cycle();
        if (generator.chance(3)) leaf_hold[generator.range(0, 7)] <= 1'b1;
        if (generator.chance(10)) leaf_hold <= '0;
      end
      leaf_hold <= '0;
      if (burst % 8 == 7) begin
        cfg_read_all_listed();
        wait_idle(100000);
      end
    end
    leaf_hold <= '0;
    wait_idle(100000);
    configure_standard(4);
    for (int l = 0; l < 8; l++)
      for (int offset = 0; offset < 16; offset++) read(l, offset, generator.range(0, 31));
    cfg_read_all_listed();
    wait_idle();
  endtask

  // Program
  initial begin
    errors = 0;
    active = 1'b0;
    seed = 1;
    test = "random";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    generator = new(seed);
    drain_generator = new(seed + 1000);
    model = new(0);

    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hub_req_valid = 1'b0;
    hub_req_data = '0;
    hub_rsp_credit = 1'b0;
    noise = 1'b1;
    noise_credit = '0;
    noise_rsp_valid = '0;
    noise_rsp_data = '0;
    stray_valid = '0;
    stray_data = '0;
    stray_percent = 0;
    stray_total = 0;
    stray_generator = new(seed + 2000);
    leaf_hold = '0;
    foreach (leaf_delay[l]) leaf_delay[l] = 1;
    foreach (leaf_stall[l]) leaf_stall[l] = 0;
    foreach (deliveries[l]) deliveries[l] = 0;
    foreach (status_count[i]) status_count[i] = 0;
    foreach (source_count[i]) source_count[i] = 0;
    foreach (latency_min[l]) latency_min[l] = 1000;
    foreach (latency_max[l]) latency_max[l] = 0;
    next_tag = 0;
    request_credits = 0;
    response_credits = 0;
    response_grant = 4;
    credit_pulses_due = 0;
    hub_fifo = 0;
    drain_percent = 100;
    send_pause = 1'b0;
    sent_total = 0;
    responses_total = 0;
    reset_remaining = 0;
    reset_low_cycles = 0;
    noise_extension = 0;
    extension_left = 0;
    initial_credits_done = 1'b0;
    initial_credit_count = 0;
    release_cycle = 0;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    credit_delay = 0;
    virus_armed = 1'b0;
    virus_open = 1'b0;
    virus_reads_busy = 1'b0;
    virus_broadcast_gaps = 0;
    clear_state();

    $display("test %s, seed %0d, clock %0.3f ns", test, seed, period_ns);
    repeat (2) @(negedge core_clk);
    active = 1'b1;
    case (test)
      "config": test_config();
      "throughput": test_throughput();
      "latency": test_latency();
      "workload": test_workload();
      "reset": test_reset();
      "credits": test_credits();
      "broadcast": test_broadcast();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    finish_bench();
  end

endmodule
