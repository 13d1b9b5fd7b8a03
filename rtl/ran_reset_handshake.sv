// Crossing reset handshake

module ran_reset_handshake (
  input  logic       clk,
  input  logic       own_reset,
  input  logic       peer_reset,
  input  logic [1:0] peer_state_async,
  output logic [1:0] state,
  output logic       running,
  output logic       run_next,
  output logic       clearing,
  output logic       peer_flush,
  output logic       peer_flush_start
);

  // States in Gray order around the cycle RUN, STOP, CLEAR, READY. The peer samples them through a
  // synchronizer, so each step changes one bit. Only a reset in READY jumps two steps, and the code
  // the peer may see in between (RUN or CLEAR) leads it to nothing that a reset one cycle later
  // would not also have caused.
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  logic [1:0] peer_state;
  logic [1:0] state_next;
  logic       peer_stopped;
  logic       peer_cleared;
  logic       peer_released;
  logic       own_seen;
  logic       flush_start;

  ran_sync #(
    .WIDTH(2)
  ) u_peer_state_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(peer_state_async),
    .sync_out(peer_state)
  );

  // Decode the peer state
  assign peer_stopped = peer_state[0];
  assign peer_cleared = peer_state[1];
  assign peer_released = !peer_state[0] & !peer_reset;

  // Step through the cycle
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (peer_reset | peer_stopped) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (peer_stopped) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (peer_cleared) begin
          state_next = READY;
        end
      end
      READY: begin
        if (peer_state == STOP) begin
          state_next = STOP;
        end else if (peer_released) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (own_reset) begin
      state <= STOP;
    end else begin
      state <= state_next;
    end
  end

  // Remember whether this side was reset since it last ran
  always_ff @(posedge clk) begin
    if (own_reset) begin
      own_seen <= 1'b1;
    end else if (state_next == RUN) begin
      own_seen <= 1'b0;
    end
  end

  // Mark a flush that the peer alone started
  assign flush_start = (state == STOP) & (state_next == CLEAR) & !own_seen;

  always_ff @(posedge clk) begin
    if (own_reset) begin
      peer_flush_start <= 1'b0;
    end else begin
      peer_flush_start <= flush_start;
    end
  end

  assign running = state == RUN;
  assign run_next = !own_reset & (state_next == RUN);
  assign clearing = state == CLEAR;
  assign peer_flush = (state != RUN) & !own_seen;

endmodule
