module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  logic [63:0] read_data;
  time         write_time;
  logic [6:0]  write_address;
  time         read_time;
  logic [6:0]  read_address;
  time         clash_time;

  initial begin
    write_time = '1;
    read_time = '1;
    clash_time = '0;
  end

  // a read and a write of one address in one time step leave the read data unknown, in
  // whichever order the two edges are taken
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address == waddr_in) begin
        clash_time = $time;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $time;
      read_address = raddr_in;
      if (write_time == $time && write_address == raddr_in) begin
        read_data <= 'x;
      end else begin
        read_data <= memory[raddr_in];
      end
    end
  end

  assign rdata_out = clash_time == read_time ? 'x : read_data;

endmodule
