// Tile reset check in four states

`timescale 1ns/1ps

module ran_tile_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CHECK = 3;
  localparam int REQUEST_CREDITS = 8;
  localparam int RESPONSE_CREDITS = 4;
  localparam int REPORT_LIMIT = 12;

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         hub_req_valid;
  logic [117:0] hub_req_data;
  logic         hub_req_credit;
  logic         hub_rsp_valid;
  logic [75:0]  hub_rsp_data;
  logic         hub_rsp_credit;
  logic [7:0]   leaf_req_valid;
  logic [943:0] leaf_req_data;
  logic [7:0]   leaf_req_credit;
  logic [7:0]   leaf_rsp_valid;
  logic [607:0] leaf_rsp_data;

  ran_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hub_req_valid  (hub_req_valid),
    .hub_req_data   (hub_req_data),
    .hub_req_credit (hub_req_credit),
    .hub_rsp_valid  (hub_rsp_valid),
    .hub_rsp_data   (hub_rsp_data),
    .hub_rsp_credit (hub_rsp_credit),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_data  (leaf_req_data),
    .leaf_req_credit(leaf_req_credit),
    .leaf_rsp_valid (leaf_rsp_valid),
    .leaf_rsp_data  (leaf_rsp_data)
  );

  // Options
  int    window;
  string data_mode;

  initial begin
    if (!$value$plusargs("window=%d", window)) begin
      window = 300;
    end
    if (!$value$plusargs("data=%s", data_mode)) begin
      data_mode = "known";
    end
  end

  // Run the core clock at 1.0 GHz
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Hold the inputs idle and the reset low from power-up
  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hub_req_valid = 1'b0;
    leaf_req_credit = '0;
    leaf_rsp_valid = '0;
    if (data_mode == "unknown") begin
      hub_req_data = 'x;
      leaf_rsp_data = 'x;
    end else begin
      hub_req_data = '0;
      leaf_rsp_data = '0;
    end
    $display("INFO data inputs %s, core_rst_n low for %0d cycles, control outputs checked from cycle %0d to %0d after release",
             data_mode, RESET_CYCLES, FIRST_CHECK, window);

    // Release after the 16th edge, so edge 17 is the first to sample core_rst_n high
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  // Return the hub's response credits after the first request credit, as the hub does
  logic hub_started;
  int   hub_owed;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hub_started <= 1'b0;
      hub_owed <= 0;
      hub_rsp_credit <= 1'b0;
    end else begin
      if (hub_req_credit === 1'b1 && !hub_started) begin
        hub_started <= 1'b1;
        hub_owed <= RESPONSE_CREDITS;
      end else if (hub_owed != 0) begin
        hub_owed <= hub_owed - 1;
      end
      hub_rsp_credit <= hub_owed != 0;
    end
  end

  // Check one control output bit by bit; $isunknown on wide vectors is not trusted in this simulator
  string unknown_name [$];
  int    unknown_samples [$];
  int    unknown_first [$];
  int    unknown_last [$];

  task automatic check_control(input string name, input logic [63:0] value, input int width, input int cycle);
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
            $display("ERROR cycle %0d after release (edge %0d): %s is %b", cycle, edge_count, key, value[i]);
          end
          unknown_name.push_back(key);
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
  function automatic int count_unknown(input logic [1023:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Count unknown control bits
  function automatic int control_unknown();
    return count_unknown(1024'(hub_req_credit), 1) + count_unknown(1024'(hub_rsp_valid), 1) +
           count_unknown(1024'(leaf_req_valid), 8) + count_unknown(1024'(scan_out), 8);
  endfunction

  // Sample the outputs in the middle of each cycle
  int last_unknown_edge = 0;
  int request_credits = 0;
  int first_credit_cycle = 0;
  int response_credits = 0;

  always @(negedge core_clk) begin
    int cycle;

    cycle = edge_count - RESET_CYCLES;
    if (control_unknown() != 0) begin
      last_unknown_edge = edge_count;
    end

    if (cycle >= FIRST_CHECK && cycle <= window) begin
      check_control("hub_req_credit", 64'(hub_req_credit), 1, cycle);
      check_control("hub_rsp_valid", 64'(hub_rsp_valid), 1, cycle);
      check_control("leaf_req_valid", 64'(leaf_req_valid), 8, cycle);
      check_control("scan_out", 64'(scan_out), 8, cycle);
    end

    if (cycle >= 1 && hub_req_credit === 1'b1) begin
      request_credits++;
      if (first_credit_cycle == 0) begin
        first_credit_cycle = cycle;
      end
    end
    if (hub_rsp_credit === 1'b1) begin
      response_credits++;
    end

    if (cycle == window) begin
      finish_run();
    end
  end

  // Report and end
  task automatic finish_run();
    int leaf_data_unknown;
    int response_data_unknown;
    bit passed;

    response_data_unknown = count_unknown(1024'(hub_rsp_data), 76);
    leaf_data_unknown = 0;
    for (int l = 0; l < 8; l++) begin
      leaf_data_unknown += count_unknown(1024'(leaf_req_data[l*118 +: 118]), 118);
    end

    if (last_unknown_edge == edge_count) begin
      $display("INFO control outputs still unknown at edge %0d, release at edge %0d", edge_count, RESET_CYCLES + 1);
    end else begin
      $display("INFO control outputs known at every sample from edge %0d, release at edge %0d", last_unknown_edge + 1,
               RESET_CYCLES + 1);
    end
    $display("INFO first request credit at cycle %0d after release, %0d request credits, %0d response credits returned",
             first_credit_cycle, request_credits, response_credits);
    $display("INFO data outputs may stay unknown: hub_rsp_data %0d of 76 bits, leaf_req_data %0d of 944 bits",
             response_data_unknown, leaf_data_unknown);

    passed = 1'b1;
    foreach (unknown_name[j]) begin
      if (j < REPORT_LIMIT) begin
        $display("ERROR %s unknown in %0d samples, cycles %0d to %0d after release", unknown_name[j],
                 unknown_samples[j], unknown_first[j], unknown_last[j]);
      end
      passed = 1'b0;
    end
    if (unknown_name.size() > REPORT_LIMIT) begin
      $display("ERROR and %0d more unknown control bits", unknown_name.size() - REPORT_LIMIT);
    end
    if (request_credits != REQUEST_CREDITS) begin
      $display("ERROR the window saw %0d request credits instead of %0d", request_credits, REQUEST_CREDITS);
      passed = 1'b0;
    end
    if (passed) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
