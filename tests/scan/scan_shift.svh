// Scan shift checks

  int flops;
  int passed = 0;
  int failed = 0;
  int length [CHAINS];
  logic [CHAINS-1:0] steady;
  logic [CHAINS-1:0] sent [LIMIT];

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  task automatic record(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // Sample the chain outputs, then drive the next scan inputs away from the rising edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] observed);
    @(negedge core_clk);
    observed = scan_out;
    scan_in = value;
  endtask

  // Shift one pattern through every chain and compare each output with the input that chain length earlier
  task automatic check_pattern(input string name);
    logic [CHAINS-1:0] observed;
    int errors [CHAINS];
    int first [CHAINS];
    foreach (errors[c]) begin
      errors[c] = 0;
      first[c] = -1;
    end
    for (int j = 0; j < LIMIT + 1; j++) begin
      shift(j < LIMIT ? sent[j] : '0, observed);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && j >= length[c] && observed[c] !== (sent[j-length[c]][c] ^ length[c][0])) begin
          if (errors[c] == 0) begin
            first[c] = j;
          end
          errors[c]++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0) begin
        record(1'b0, $sformatf("chain %0d %s: no chain length to check against", c, name));
      end else begin
        string where;
        where = errors[c] == 0 ? "" : $sformatf(", first at shift %0d", first[c]);
        record(errors[c] == 0, $sformatf("chain %0d %s: %0d bits out, %0d wrong%s",
          c, name, LIMIT + 1 - length[c], errors[c], where));
      end
    end
  endtask

  initial begin
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] pulse_seen;
    logic [CHAINS-1:0] extra_pulse;
    logic [31:0] lfsr;
    int total;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL no +flops=N given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $display("INFO shift period %0d ns, scan_en 1, %0d scan flops in the netlist", SHIFT_PERIOD, flops);

    // Flush every chain with zeros
    for (int j = 0; j < LIMIT; j++) begin
      shift('0, observed);
    end
    @(negedge core_clk);
    steady = scan_out;
    $display("INFO flushed with %0d zeros, scan_out %b", LIMIT, steady);

    // Find each chain length with a walking one
    pulse_seen = '0;
    extra_pulse = '0;
    foreach (length[c]) begin
      length[c] = 0;
    end
    for (int j = 0; j < LIMIT; j++) begin
      shift(j == 0 ? '1 : '0, observed);
      for (int c = 0; c < CHAINS; c++) begin
        if (observed[c] !== steady[c]) begin
          if (pulse_seen[c]) begin
            extra_pulse[c] = 1'b1;
          end else begin
            pulse_seen[c] = 1'b1;
            length[c] = j;
          end
        end
      end
    end
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total += length[c];
      if (!pulse_seen[c]) begin
        record(1'b0, $sformatf("chain %0d walking one: nothing emerged within %0d shifts", c, LIMIT));
      end else begin
        string parity;
        string pulses;
        parity = length[c][0] ? "inverting" : "non-inverting";
        pulses = extra_pulse[c] ? ", more than one pulse" : "";
        record(!extra_pulse[c] && length[c] > 0 && steady[c] === length[c][0],
          $sformatf("chain %0d walking one: length %0d, %s, flushed output %b, expected %b%s", c, length[c],
            parity, steady[c], length[c][0], pulses));
      end
    end

    // Account for every scan flop exactly once
    record(total == flops, $sformatf("chain lengths add up to %0d of %0d scan flops", total, flops));

    // Shift alternating bits, in opposite phase on neighboring chains
    for (int j = 0; j < LIMIT; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[j][c] = (j + c) % 2;
      end
    end
    check_pattern("alternating bits");

    // Shift a pseudo-random sequence, different on each chain
    lfsr = 32'hACE1_2468;
    for (int j = 0; j < LIMIT; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[j][c] = lfsr[0];
      end
    end
    check_pattern("pseudo-random bits");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end
