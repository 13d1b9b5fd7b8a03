// Lowest request and its payload

module ran_find_first #(
  parameter int INDEX_WIDTH = 7,
  parameter int PAYLOAD_WIDTH = 2
) (
  input  logic [(1 << INDEX_WIDTH)-1:0]               request,
  input  logic [(1 << INDEX_WIDTH)*PAYLOAD_WIDTH-1:0] payload,
  output logic                                        found,
  output logic [INDEX_WIDTH-1:0]                      index,
  output logic [PAYLOAD_WIDTH-1:0]                    found_payload
);

  localparam int WIDTH = 1 << INDEX_WIDTH;

  logic                     node_found [INDEX_WIDTH+1][WIDTH];
  logic [INDEX_WIDTH-1:0]   node_index [INDEX_WIDTH+1][WIDTH];
  logic [PAYLOAD_WIDTH-1:0] node_payload [INDEX_WIDTH+1][WIDTH];

  // Merge pairs level by level, the lower half winning
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      node_found[0][i] = request[i];
      node_index[0][i] = '0;
      node_payload[0][i] = payload[i*PAYLOAD_WIDTH +: PAYLOAD_WIDTH];
    end
    for (int level = 1; level <= INDEX_WIDTH; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        node_found[level][i] = 1'b0;
        node_index[level][i] = '0;
        node_payload[level][i] = '0;
        if (i < (WIDTH >> level)) begin
          node_found[level][i] = node_found[level-1][2*i] || node_found[level-1][2*i+1];
          if (node_found[level-1][2*i]) begin
            node_index[level][i] = node_index[level-1][2*i];
            node_payload[level][i] = node_payload[level-1][2*i];
          end else begin
            node_index[level][i] = node_index[level-1][2*i+1];
            node_index[level][i][level-1] = 1'b1;
            node_payload[level][i] = node_payload[level-1][2*i+1];
          end
        end
      end
    end
  end

  assign found = node_found[INDEX_WIDTH][0];
  assign index = node_index[INDEX_WIDTH][0];
  assign found_payload = node_payload[INDEX_WIDTH][0];

endmodule
