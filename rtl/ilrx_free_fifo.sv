module ilrx_free_fifo #(
  parameter int DEPTH = 16,
  parameter int MARGIN = 4
) (
  input  logic       write_clk,
  input  logic       write_rst,
  input  logic       push,
  input  logic [6:0] push_line,
  input  logic [3:0] push_channel,
  output logic       full,
  input  logic       read_clk,
  input  logic       read_rst,
  output logic       valid,
  output logic [6:0] pop_line,
  output logic [3:0] pop_channel,
  input  logic       pop
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [DEPTH-1:0][10:0]     entry;
  logic [POINTER_WIDTH-1:0]   write_binary;
  logic [POINTER_WIDTH-1:0]   write_binary_next;
  logic [POINTER_WIDTH-1:0]   write_gray;
  logic [POINTER_WIDTH-1:0]   read_gray_sync;
  logic [POINTER_WIDTH-1:0]   read_binary_sync;
  logic [POINTER_WIDTH-1:0]   occupancy_next;
  logic [POINTER_WIDTH-1:0]   read_binary;
  logic [POINTER_WIDTH-1:0]   read_binary_next;
  logic [POINTER_WIDTH-1:0]   read_gray;
  logic [POINTER_WIDTH-1:0]   write_gray_sync;

  // write side
  assign write_binary_next = write_binary + POINTER_WIDTH'(push);

  always_comb begin
    read_binary_sync[POINTER_WIDTH-1] = read_gray_sync[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      read_binary_sync[i] = read_binary_sync[i+1] ^ read_gray_sync[i];
    end
  end

  assign occupancy_next = write_binary_next - read_binary_sync;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      full <= occupancy_next >= POINTER_WIDTH'(DEPTH - MARGIN);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry[write_binary[ADDRESS_WIDTH-1:0]] <= {push_channel, push_line};
    end
  end

  ilrx_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // read side
  // the pointers disagree while only one side is reset, so nothing is offered in reset
  assign valid = !read_rst && read_gray != write_gray_sync;
  assign pop_line = entry[read_binary[ADDRESS_WIDTH-1:0]][6:0];
  assign pop_channel = entry[read_binary[ADDRESS_WIDTH-1:0]][10:7];
  assign read_binary_next = read_binary + POINTER_WIDTH'(pop && valid);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  ilrx_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // checks
  logic [POINTER_WIDTH-1:0] occupancy;

  assign occupancy = write_binary - read_binary_sync;

  // the read pointer jumps back when the read side alone is reset, so both resets disable the check
  assert property (@(posedge write_clk) disable iff (write_rst !== 1'b0 || read_rst !== 1'b0)
                   !(push && occupancy >= POINTER_WIDTH'(DEPTH)))
    else $error("free fifo overflow");

  assert property (@(posedge write_clk) disable iff (write_rst !== 1'b0) $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("free fifo write pointer is not a gray step");

  assert property (@(posedge read_clk) disable iff (read_rst !== 1'b0) $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("free fifo read pointer is not a gray step");

endmodule
