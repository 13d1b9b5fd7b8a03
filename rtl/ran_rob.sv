// Reorder buffer

module ran_rob (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [1:0]  in_status,
  input  logic [63:0] in_data,

  input  logic        read_taken,
  input  logic        host_reset_seen,
  output logic        retire,

  output logic        push,
  output logic [63:0] push_data,
  output logic [1:0]  push_status,
  input  logic [3:0]  push_free,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic [7:0]   head;
  logic [255:0] head_select;
  logic         head_clk;
  logic [1:0]   head_status;
  logic [255:0] stored;
  logic [255:0] stored_set;
  logic [255:0] stored_clear;
  logic [1:0]   stored_status [256];
  logic         head_stored;
  logic         in_is_head;
  logic         discarding;
  logic         drop_in;
  logic         drop_stored;
  logic         direct;
  logic         store;
  logic         drain;
  logic         drain_pending;
  logic [1:0]   drain_status;
  logic         advance;
  logic [8:0]   open_tags;
  logic [8:0]   open_tags_next;
  logic [8:0]   discard_count;

  // Read the head entry's flags through a one-hot copy of the head, which keeps the 256-way select
  // off the binary head's fanout
  always_comb begin
    head_stored = 1'b0;
    head_status = '0;
    for (int i = 0; i < 256; i++) begin
      head_stored = head_stored | (head_select[i] & stored[i]);
      head_status = head_status | ({2{head_select[i]}} & stored_status[i]);
    end
  end

  // Decide what the head and the arriving response do
  assign in_is_head = in_valid & (in_tag == head);
  assign discarding = discard_count != '0;
  assign drop_in = discarding & in_is_head;
  assign drop_stored = discarding & !in_is_head & head_stored;
  assign direct = !discarding & in_is_head & !drain_pending & (push_free != '0);
  assign store = in_valid & !direct & !drop_in;
  assign drain = !discarding & !store & head_stored & (push_free > 4'(drain_pending));
  assign advance = direct | drain | drop_in | drop_stored;

  // Park early responses, read the head back in tag order
  ran_sram_256x64 u_rob (
    .clk        (clk),
    .ce         (store | drain),
    .we         (store),
    .addr       (store ? in_tag : head),
    .wdata      (in_data),
    .rdata      (rdata),
    .bist_select(bist_select),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  always_comb begin
    stored_set = '0;
    stored_set[in_tag] = store;
  end

  assign stored_clear = head_select & {256{drain | drop_stored}};

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else begin
      stored <= (stored & ~stored_clear) | stored_set;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stored_status[in_tag] <= in_status;
    end
  end

  // Advance the head
  ran_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head <= '0;
      head_select <= 256'd1;
    end else begin
      head <= head + 8'd1;
      head_select <= {head_select[254:0], head_select[255]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      retire <= advance;
      drain_pending <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      drain_status <= head_status;
    end
  end

  // Send the head to the host response FIFO
  assign push = direct | drain_pending;
  assign push_data = drain_pending ? rdata : in_data;
  assign push_status = drain_pending ? drain_status : in_status;

  // Count reads taken from the request FIFO and not yet retired. A read gets its tag only when it
  // leaves the lookup pipeline, so counting at the FIFO also covers reads still waiting for a tag.
  assign open_tags_next = open_tags + 9'(read_taken) - 9'(advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_tags <= '0;
    end else begin
      open_tags <= open_tags_next;
    end
  end

  // Discard every open tag when the host side was reset alone
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_count <= '0;
    end else if (host_reset_seen) begin
      discard_count <= open_tags_next;
    end else if (drop_in | drop_stored) begin
      discard_count <= discard_count - 9'd1;
    end
  end

endmodule
