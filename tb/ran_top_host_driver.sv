// Host driver for the top bench

module ran_top_host_driver (
  input  logic         host_clk,
  input  logic         host_rst_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [127:0] host_req_data,
  output logic         host_rsp_ready
);

  logic [127:0] queue [$];
  realtime      not_before [$];
  int           gap_percent;
  int           ready_percent;
  bit           offer_in_reset;
  longint       taken;
  realtime      taken_ns;

  initial begin
    gap_percent = 0;
    ready_percent = 100;
    offer_in_reset = 0;
    taken = 0;
    taken_ns = 0;
    host_req_valid = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
  end

  function automatic void send(logic [127:0] request);
    queue.push_back(request);
    not_before.push_back(0);
  endfunction

  // Offer a request at the first host edge at or after a given time
  function automatic void send_at(logic [127:0] request, realtime time_ns);
    queue.push_back(request);
    not_before.push_back(time_ns);
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  // Offer requests in order and keep each one offered until it is taken
  always @(posedge host_clk) begin
    logic offered;

    offered = host_req_valid;
    if (offered && host_req_ready) begin
      void'(queue.pop_front());
      void'(not_before.pop_front());
      taken++;
      taken_ns = $realtime;
      offered = 1'b0;
    end

    // Withdraw the request in host reset unless the test keeps it offered
    if (!host_rst_n && !offer_in_reset) begin
      offered = 1'b0;
    end else if (!offered && queue.size() != 0 && not_before[0] <= $realtime) begin
      offered = gap_percent == 0 || $urandom_range(99, 0) >= gap_percent;
    end
    host_req_valid <= offered;
    if (offered) begin
      host_req_data <= queue[0];
    end

    host_rsp_ready <= ready_percent >= 100 || $urandom_range(99, 0) < ready_percent;
  end

endmodule
