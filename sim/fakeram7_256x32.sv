// fakeram7_256x32 simulation model

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // Start from zero so that no read returns an unknown value
  initial begin
    for (int i = 0; i < 256; i++) begin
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
