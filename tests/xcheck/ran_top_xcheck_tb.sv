// Top reset check in four states

`timescale 1ns/1ps

module ran_top_xcheck_tb;

  localparam int FIRST_CHECK = 3;
  localparam int TILES = 8;
  localparam int REQUEST_CREDITS = 8;
  localparam int RESPONSE_CREDITS = 4;
  localparam int REPORT_LIMIT = 12;

  logic              core_clk;
  logic              host_clk;
  logic              core_rst_n;
  logic              host_rst_n;
  logic              scan_en;
  logic [12:0]       scan_in;
  logic [12:0]       scan_out;
  logic              host_req_valid;
  logic              host_req_ready;
  logic [127:0]      host_req_data;
  logic              host_rsp_valid;
  logic              host_rsp_ready;
  logic [63:0]       host_rsp_data;
  logic [1:0]        host_rsp_status;
  logic [63:0]       leaf_req_valid;
  logic [64*118-1:0] leaf_req_data;
  logic [63:0]       leaf_req_credit;
  logic [63:0]       leaf_rsp_valid;
  logic [64*76-1:0]  leaf_rsp_data;

  ran_top dut (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_status(host_rsp_status),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_data  (leaf_req_data),
    .leaf_req_credit(leaf_req_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_data  (leaf_rsp_data)
  );

  // Options
  int    window;
  int    core_hold;
  int    host_hold;
  string data_mode;

  initial begin
    if (!$value$plusargs("window=%d", window)) begin
      window = 300;
    end
    if (!$value$plusargs("core_hold=%d", core_hold)) begin
      core_hold = 16;
    end
    if (!$value$plusargs("host_hold=%d", host_hold)) begin
      host_hold = 4;
    end
    if (!$value$plusargs("data=%s", data_mode)) begin
      data_mode = "known";
    end
  end

  // Run the core clock at 1.0 GHz and the host clock at 800 MHz, offset so that their edges never meet
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    #0.3;
    forever begin
      #0.625 host_clk = ~host_clk;
    end
  end

  int core_edges = 0;
  int host_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge host_clk) begin
    host_edges <= host_edges + 1;
  end

  // Hold the inputs idle and both resets low from power-up
  initial begin
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_req_valid = 1'b0;
    host_rsp_ready = 1'b1;
    leaf_req_credit = '0;
    leaf_rsp_valid = '0;
    if (data_mode == "unknown") begin
      host_req_data = 'x;
      leaf_rsp_data = 'x;
    end else begin
      host_req_data = '0;
      leaf_rsp_data = '0;
    end
    #0.01;
    $display("INFO data inputs %s, core_rst_n low for %0d core cycles, host_rst_n low for %0d host cycles",
             data_mode, core_hold, host_hold);
    $display("INFO control outputs checked from cycle %0d after each release until core cycle %0d after release",
             FIRST_CHECK, window);
    $display("INFO control outputs host_req_ready and host_rsp_valid checked for 0 at every host edge with host_rst_n low");
  end

  // Release each reset after its own count of edges
  initial begin
    repeat (core_hold) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    repeat (host_hold) @(posedge host_clk);
    host_rst_n <= 1'b1;
  end

  // Check one control signal bit by bit; $isunknown on wide vectors is not trusted in this simulator
  string unknown_name [$];
  string unknown_clock [$];
  int    unknown_samples [$];
  int    unknown_first [$];
  int    unknown_last [$];

  task automatic check_control(input string name, input logic [63:0] value, input int width, input string clock,
                               input int cycle);
    string key;
    int    index;

    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        key = $sformatf("%s[%0d]", name, i);
        index = -1;
        foreach (unknown_name[j]) begin
          if (unknown_name[j] == key) begin
            index = j;
          end
        end
        if (index < 0) begin
          if (unknown_name.size() < REPORT_LIMIT) begin
            $display("ERROR %s cycle %0d after release (%0.2f ns): %s is %b", clock, cycle, $realtime, key, value[i]);
          end
          unknown_name.push_back(key);
          unknown_clock.push_back(clock);
          unknown_samples.push_back(1);
          unknown_first.push_back(cycle);
          unknown_last.push_back(cycle);
        end else begin
          unknown_samples[index]++;
          unknown_last[index] = cycle;
        end
      end
    end
  endtask

  // Count unknown bits of a data output
  function automatic int count_unknown(input logic [64*118-1:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Count unknown control bits in each domain
  function automatic int core_unknown();
    return count_unknown(leaf_req_valid, 64) + count_unknown(scan_out, 13) + count_unknown(dut.tile_rst_n, 8) +
           count_unknown(dut.hub_req_valid, 8) + count_unknown(dut.hub_req_credit, 8) +
           count_unknown(dut.hub_rsp_valid, 8) + count_unknown(dut.hub_rsp_credit, 8);
  endfunction

  function automatic int host_unknown();
    return count_unknown(host_req_ready, 1) + count_unknown(host_rsp_valid, 1);
  endfunction

  // Check the core domain, the ports and the nets between the hub and the tiles
  int request_credits [TILES];
  int response_credits [TILES];
  int first_credit_cycle = 0;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      request_credits[t] = 0;
      response_credits[t] = 0;
    end
  end

  int core_last_unknown = 0;

  always @(negedge core_clk) begin
    int cycle;

    cycle = core_edges - core_hold;
    if (core_unknown() != 0) begin
      core_last_unknown = core_edges;
    end
    if (cycle >= FIRST_CHECK && cycle <= window) begin
      check_control("leaf_req_valid", leaf_req_valid, 64, "core", cycle);
      check_control("scan_out", 64'(scan_out), 13, "core", cycle);
      check_control("tile_rst_n", 64'(dut.tile_rst_n), 8, "core", cycle);
      check_control("hub_req_valid", 64'(dut.hub_req_valid), 8, "core", cycle);
      check_control("hub_req_credit", 64'(dut.hub_req_credit), 8, "core", cycle);
      check_control("hub_rsp_valid", 64'(dut.hub_rsp_valid), 8, "core", cycle);
      check_control("hub_rsp_credit", 64'(dut.hub_rsp_credit), 8, "core", cycle);
    end

    if (cycle >= 1) begin
      for (int t = 0; t < TILES; t++) begin
        if (dut.hub_req_credit[t] === 1'b1) begin
          request_credits[t]++;
          if (first_credit_cycle == 0) begin
            first_credit_cycle = cycle;
          end
        end
        if (dut.hub_rsp_credit[t] === 1'b1) begin
          response_credits[t]++;
        end
      end
    end

    if (cycle == window) begin
      finish_run();
    end
  end

  // Check the host port at every host edge with host_rst_n low
  // These are sampled at the rising edge, unlike the other checks, so that each edge is judged by the values it takes.
  int reset_edges = 0;
  int closed_edges = 0;
  int closed_failures [2] = '{0, 0};
  int closed_first [2] = '{0, 0};
  int closed_last [2] = '{0, 0};
  string closed_name [2] = '{"host_req_ready", "host_rsp_valid"};

  task automatic check_closed(input int index, input logic value, input int edge_number);
    if (value !== 1'b0) begin
      if (closed_failures[index] == 0) begin
        closed_first[index] = edge_number;
      end
      if (closed_failures[index] < REPORT_LIMIT) begin
        $display("ERROR host edge %0d (%0.2f ns), host_rst_n low: %s is %b, expected 0", edge_number, $realtime,
                 closed_name[index], value);
      end
      closed_failures[index]++;
      closed_last[index] = edge_number;
    end
  endtask

  always @(posedge host_clk) begin
    if (host_rst_n !== 1'b1) begin
      reset_edges++;
      check_closed(0, host_req_ready, host_edges + 1);
      check_closed(1, host_rsp_valid, host_edges + 1);
      if (host_req_ready === 1'b0 && host_rsp_valid === 1'b0) begin
        closed_edges++;
      end
    end
  end

  // Check the host domain
  int ready_cycle = 0;

  int host_last_unknown = 0;

  always @(negedge host_clk) begin
    int cycle;

    cycle = host_edges - host_hold;
    if (host_unknown() != 0) begin
      host_last_unknown = host_edges;
    end
    if (cycle >= FIRST_CHECK) begin
      check_control("host_req_ready", 64'(host_req_ready), 1, "host", cycle);
      check_control("host_rsp_valid", 64'(host_rsp_valid), 1, "host", cycle);
    end
    if (cycle >= 1 && ready_cycle == 0 && host_req_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  end

  // Report and end
  task automatic finish_run();
    int  leaf_data_unknown;
    int  response_data_unknown;
    int  status_unknown;
    bit  passed;

    leaf_data_unknown = count_unknown(leaf_req_data, 64 * 118);
    response_data_unknown = count_unknown((64 * 118)'(host_rsp_data), 64);
    status_unknown = count_unknown((64 * 118)'(host_rsp_status), 2);

    if (core_last_unknown == core_edges) begin
      $display("INFO core control outputs still unknown at core edge %0d, release at edge %0d", core_edges,
               core_hold + 1);
    end else begin
      $display("INFO core control outputs known at every sample from core edge %0d, release at edge %0d",
               core_last_unknown + 1, core_hold + 1);
    end
    if (host_last_unknown == host_edges) begin
      $display("INFO host control outputs still unknown at host edge %0d, release at edge %0d", host_edges,
               host_hold + 1);
    end else begin
      $display("INFO host control outputs known at every sample from host edge %0d, release at edge %0d",
               host_last_unknown + 1, host_hold + 1);
    end
    $display("INFO first request credit at core cycle %0d after release, host_req_ready high from host cycle %0d",
             first_credit_cycle, ready_cycle);
    $display("INFO host control outputs exactly 0 at %0d of %0d host edges with host_rst_n low", closed_edges,
             reset_edges);
    for (int t = 0; t < TILES; t++) begin
      $display("INFO tile %0d: %0d request credits, %0d response credits", t, request_credits[t], response_credits[t]);
    end
    $display("INFO data outputs may stay unknown: leaf_req_data %0d of %0d bits, host_rsp_data %0d of 64, host_rsp_status %0d of 2",
             leaf_data_unknown, 64 * 118, response_data_unknown, status_unknown);

    passed = 1'b1;
    foreach (unknown_name[j]) begin
      if (j < REPORT_LIMIT) begin
        $display("ERROR %s unknown in %0d samples, %s cycles %0d to %0d after release", unknown_name[j],
                 unknown_samples[j], unknown_clock[j], unknown_first[j], unknown_last[j]);
      end
      passed = 1'b0;
    end
    if (unknown_name.size() > REPORT_LIMIT) begin
      $display("ERROR and %0d more unknown control bits", unknown_name.size() - REPORT_LIMIT);
    end
    for (int t = 0; t < TILES; t++) begin
      if (request_credits[t] != REQUEST_CREDITS || response_credits[t] != RESPONSE_CREDITS) begin
        $display("ERROR tile %0d: the window saw %0d request and %0d response credits instead of %0d and %0d", t,
                 request_credits[t], response_credits[t], REQUEST_CREDITS, RESPONSE_CREDITS);
        passed = 1'b0;
      end
    end
    if (ready_cycle == 0) begin
      $display("ERROR host_req_ready never rose within the window");
      passed = 1'b0;
    end
    if (reset_edges == 0) begin
      $display("ERROR no host edge sampled host_rst_n low");
      passed = 1'b0;
    end
    foreach (closed_failures[i]) begin
      if (closed_failures[i] != 0) begin
        $display("ERROR %s not 0 at %0d host edges with host_rst_n low, edges %0d to %0d", closed_name[i],
                 closed_failures[i], closed_first[i], closed_last[i]);
        passed = 1'b0;
      end
    end
    if (passed) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
