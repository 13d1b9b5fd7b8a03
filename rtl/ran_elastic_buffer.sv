// Two-entry elastic buffer

module ran_elastic_buffer #(
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             push;
  logic             main_valid;
  logic             main_free;
  logic             main_load;
  logic             main_clk;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic             spare_load;
  logic             spare_clk;
  logic [WIDTH-1:0] spare_data;

  // Take a word only while the spare register is empty, so in_ready comes straight from a flop
  assign in_ready = ~spare_valid;
  assign push = in_valid & in_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Refill the output register from the spare first, then from the input
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (spare_valid | push);
  assign spare_load = push & ~main_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid <= ~main_free | spare_valid | push;
      spare_valid <= ~main_free & (spare_valid | push);
    end
  end

  // Store words behind clock gates
  ran_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load | reset),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  ran_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load | reset),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
