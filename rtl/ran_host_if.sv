// Host interface

module ran_host_if (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         scan_en,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [127:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_data,
  output logic [1:0]   host_rsp_status,

  output logic         core_reset,
  output logic         host_reset_seen,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  output logic         read_taken,

  input  logic         rsp_push,
  input  logic [63:0]  rsp_data,
  input  logic [1:0]   rsp_status,
  output logic [3:0]   rsp_free
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_CFG_READ = 4'd4;
  localparam logic [1:0] STATUS_RESET_ERROR = 2'd2;

  logic        core_reset_n;
  logic        host_reset_n;
  logic        host_reset;
  logic        core_reset_at_host_n;
  logic        host_reset_at_core_n;
  logic [1:0]  core_state;
  logic        core_running;
  logic        core_clearing;
  logic        unused_core_run_next;
  logic        unused_core_flush;
  logic [1:0]  host_state;
  logic        host_running;
  logic        host_run_next;
  logic        host_clearing;
  logic        core_reset_seen;
  logic        unused_host_flush_start;
  logic        request_waiting;
  logic [3:0]  request_free;
  logic [3:0]  response_free;
  logic        response_waiting;
  logic        response_pop;
  logic [65:0] response_head;
  logic        accept;
  logic        accept_read;
  logic [3:0]  accept_opcode;
  logic [3:0]  taken_opcode;
  logic        output_free;
  logic        load_error;
  logic        load;
  logic        request_ready;
  logic        response_valid;
  logic        output_clk;
  logic [8:0]  pending;
  logic [8:0]  pending_next;
  logic [8:0]  errors;

  // Synchronize each reset in its own domain
  ran_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(core_rst_n),
    .sync_out(core_reset_n)
  );

  ran_sync u_host_reset_sync (
    .clk     (host_clk),
    .reset   (1'b0),
    .async_in(host_rst_n),
    .sync_out(host_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign host_reset = !host_reset_n;

  // Synchronize each reset into the other domain
  ran_sync u_core_reset_at_host (
    .clk     (host_clk),
    .reset   (1'b0),
    .async_in(core_rst_n),
    .sync_out(core_reset_at_host_n)
  );

  ran_sync u_host_reset_at_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(host_rst_n),
    .sync_out(host_reset_at_core_n)
  );

  // Handshake both sides through reset
  ran_reset_handshake u_core_handshake (
    .clk             (core_clk),
    .own_reset       (core_reset),
    .peer_reset      (!host_reset_at_core_n),
    .peer_state_async(host_state),
    .state           (core_state),
    .running         (core_running),
    .run_next        (unused_core_run_next),
    .clearing        (core_clearing),
    .peer_flush      (unused_core_flush),
    .peer_flush_start(host_reset_seen)
  );

  ran_reset_handshake u_host_handshake (
    .clk             (host_clk),
    .own_reset       (host_reset),
    .peer_reset      (!core_reset_at_host_n),
    .peer_state_async(core_state),
    .state           (host_state),
    .running         (host_running),
    .run_next        (host_run_next),
    .clearing        (host_clearing),
    .peer_flush      (core_reset_seen),
    .peer_flush_start(unused_host_flush_start)
  );

  // Request FIFO, written straight from the host port
  assign accept = host_req_valid & host_req_ready;
  assign accept_opcode = host_req_data[127:124];
  assign accept_read = accept & ((accept_opcode == OPCODE_READ) | (accept_opcode == OPCODE_CFG_READ));

  ran_async_fifo #(
    .WIDTH(128)
  ) u_request_fifo (
    .scan_en    (scan_en),
    .write_clk  (host_clk),
    .write_clear(host_clearing),
    .write_valid(accept),
    .write_data (host_req_data),
    .write_free (request_free),
    .read_clk   (core_clk),
    .read_clear (core_clearing),
    .read_pop   (req_valid & req_ready),
    .read_valid (request_waiting),
    .read_data  (req_data)
  );

  assign req_valid = core_running & request_waiting;

  // Mark every READ and CFG_READ taken by the core side
  assign taken_opcode = req_data[127:124];
  assign read_taken = req_valid & req_ready & ((taken_opcode == OPCODE_READ) | (taken_opcode == OPCODE_CFG_READ));

  // Offer the port only with a free entry after this cycle's write
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= host_run_next & (request_free > 4'(accept));
    end
  end

  // Withdraw ready and valid while host_rst_n is low
  // The synchronized reset clears both registers only from the third host edge, and they power up at random. The
  // raw reset therefore gates them at the port, and every handshake inside is taken from the gated value.
  assign host_req_ready = request_ready & host_rst_n;

  // Response FIFO
  ran_async_fifo #(
    .WIDTH(66)
  ) u_response_fifo (
    .scan_en    (scan_en),
    .write_clk  (core_clk),
    .write_clear(core_clearing),
    .write_valid(rsp_push & core_running),
    .write_data ({rsp_status, rsp_data}),
    .write_free (response_free),
    .read_clk   (host_clk),
    .read_clear (host_clearing),
    .read_pop   (response_pop),
    .read_valid (response_waiting),
    .read_data  (response_head)
  );

  assign rsp_free = core_running ? response_free : 4'd0;

  // Choose the next host response, owed RESET_ERROR answers first
  assign output_free = !host_rsp_valid | host_rsp_ready;
  assign load_error = host_running & output_free & (errors != '0);
  assign response_pop = host_running & output_free & (errors == '0) & response_waiting;
  assign load = load_error | response_pop;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      response_valid <= 1'b0;
    end else if (load) begin
      response_valid <= 1'b1;
    end else if (host_rsp_ready) begin
      response_valid <= 1'b0;
    end
  end

  assign host_rsp_valid = response_valid & host_rst_n;

  ran_clock_gate u_output_gate (
    .clk        (host_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_error) begin
      host_rsp_data <= '0;
      host_rsp_status <= STATUS_RESET_ERROR;
    end else begin
      host_rsp_data <= response_head[63:0];
      host_rsp_status <= response_head[65:64];
    end
  end

  // Count reads not yet loaded into the response register
  assign pending_next = pending + 9'(accept_read) - 9'(load);

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Owe RESET_ERROR for every pending read while a core reset is handled
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      errors <= '0;
    end else if (core_reset_seen) begin
      errors <= pending_next;
    end else if (load_error) begin
      errors <= errors - 9'd1;
    end
  end

endmodule
