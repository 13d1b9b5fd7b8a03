// fakeram7_128x64 simulation model

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Start from zero so that no read returns an unknown value
  initial begin
    for (int i = 0; i < 128; i++) begin
      memory[i] = '0;
    end
    rd_out = '0;
  end

  // Write or read one word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
