// Address range match

module ran_range_match (
  input  logic [36:0] range_value,
  input  logic [17:0] segment,
  output logic        hit
);

  logic        enable;
  logic [17:0] limit;
  logic [17:0] base;

  assign enable = range_value[36];
  assign limit = range_value[35:18];
  assign base = range_value[17:0];
  assign hit = enable & (segment >= base) & (segment <= limit);

endmodule
