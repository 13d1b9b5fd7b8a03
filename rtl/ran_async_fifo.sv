// Asynchronous FIFO

module ran_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_free,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_pointer_gray;
  logic [3:0]       write_gray_at_read;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_pointer_gray;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       read_gray_at_write;
  logic [3:0]       read_pointer_at_write;
  logic [3:0]       used;
  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = write_valid & (write_pointer[2:0] == 3'(i));

    ran_clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[i] = entry_data;
  end

  // Free entries seen from the write side
  ran_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset   (1'b0),
    .async_in(read_pointer_gray),
    .sync_out(read_gray_at_write)
  );

  assign read_pointer_at_write[3] = read_gray_at_write[3];
  assign read_pointer_at_write[2] = ^read_gray_at_write[3:2];
  assign read_pointer_at_write[1] = ^read_gray_at_write[3:1];
  assign read_pointer_at_write[0] = ^read_gray_at_write[3:0];
  assign used = write_pointer - read_pointer_at_write;
  assign write_free = 4'(DEPTH) - used;

  // Read pointer
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_select <= 8'd1;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // Head entry seen from the read side
  ran_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .reset   (1'b0),
    .async_in(write_pointer_gray),
    .sync_out(write_gray_at_read)
  );

  assign read_valid = read_pointer_gray != write_gray_at_read;

  // Select the head entry with a one-hot copy of the read pointer, which keeps the select fanout low
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | ({WIDTH{read_select[i]}} & storage[i]);
    end
  end

endmodule
