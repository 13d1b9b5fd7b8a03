// Testbench leaf

module ran_leaf_model
  import ran_model_pkg::*;
#(
  parameter int LEAF = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [117:0] req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [75:0]  rsp_data,
  input  logic         hold,
  input  int           delay,
  input  int           stall_percent,
  input  longint       seed
);

  typedef struct {
    tile_request_t request;
    longint        ready;
  } entry_t;

  ran_leaf_store store;
  ran_random     stalls;
  entry_t        buffers[$];
  longint        cycle;

  initial begin
    store = new(LEAF);
    stalls = new(LEAF);
    cycle = 0;
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
  end

  // Take, then answer in order
  // Everything moves on the falling edge, so the tile samples a stable value at the next rising edge.
  // A request taken at rising edge n is answered at rising edge n + delay.
  always @(negedge clk) begin
    entry_t entry;
    if (!rst_n) begin
      buffers.delete();
      store.clear();
      stalls = new(seed * 64 + LEAF);
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (req_valid) begin
        entry.request = req_data;
        entry.ready = cycle + 1 + delay;
        buffers.push_back(entry);
      end

      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      if (buffers.size() > 0 && !hold && buffers[0].ready <= cycle &&
          !(stall_percent > 0 && stalls.chance(stall_percent))) begin
        entry = buffers.pop_front();
        req_credit <= 1'b1;
        case (entry.request.opcode)
          OPCODE_READ: begin
            rsp_valid <= 1'b1;
            rsp_data <= make_tile_response(KIND_READ, STATUS_OKAY, entry.request.tag,
                                           store.read(entry.request.address));
          end
          OPCODE_CFG_READ: begin
            rsp_valid <= 1'b1;
            rsp_data <= make_tile_response(KIND_CFG_READ, STATUS_OKAY, entry.request.tag,
                                           store.read(entry.request.address));
          end
          OPCODE_WRITE, OPCODE_BROADCAST: store.write(entry.request.address, entry.request.data);
          default: ;
        endcase
      end
    end
    cycle++;
  end

endmodule
