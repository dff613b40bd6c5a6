module ilrx_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_en,
  input  logic [9:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  output logic         cfg_changed,
  output logic [15:0]  cfg_enable,
  output logic [111:0] cfg_line_cap,
  output logic [111:0] cfg_xoff,
  output logic [111:0] cfg_xon,
  output logic [9:0]   cfg_flush,
  output logic [6:0]   cfg_pool_xoff,
  output logic [6:0]   cfg_pool_xon,
  input  logic [255:0] stat_packets,
  input  logic [255:0] stat_truncated,
  input  logic [255:0] stat_errors,
  input  logic [15:0]  stat_align
);

  logic [15:0]      enable;
  logic [15:0][6:0] xon;
  logic [15:0][6:0] xoff;
  logic [15:0][6:0] line_cap;
  logic [9:0]       flush;
  logic [6:0]       pool_xon;
  logic [6:0]       pool_xoff;

  logic             channel_select;
  logic             flush_select;
  logic             pool_select;
  logic [3:0]       index;

  assign index = address[3:0];
  assign channel_select = address[9:4] == 6'h00;
  assign flush_select = address == 10'h010;
  assign pool_select = address == 10'h011;

  // configuration registers
  for (genvar c = 0; c < 16; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (rst) begin
        enable[c] <= 1'b1;
        xon[c] <= 7'd28;
        xoff[c] <= 7'd36;
        line_cap[c] <= 7'd48;
      end else if (write_en && channel_select && index == 4'(c)) begin
        enable[c] <= write_data[31];
        xon[c] <= write_data[22:16];
        xoff[c] <= write_data[14:8];
        line_cap[c] <= write_data[6:0];
      end
    end

    // a line cap below 3 leaves no line for a crossing after the first, so it is sent as 3
    assign cfg_line_cap[7*c +: 7] = line_cap[c] < 7'd3 ? 7'd3 : line_cap[c];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 10'd256;
      pool_xon <= 7'd48;
      pool_xoff <= 7'd24;
    end else begin
      if (write_en && flush_select) begin
        flush <= write_data[9:0];
      end
      if (write_en && pool_select) begin
        pool_xon <= write_data[14:8];
        pool_xoff <= write_data[6:0];
      end
    end
  end

  assign cfg_changed = write_en && (channel_select || flush_select || pool_select);
  assign cfg_enable = enable;
  assign cfg_xon = xon;
  assign cfg_xoff = xoff;
  assign cfg_flush = flush;
  // the free list holds at most 96 lines while every channel holds two, so a higher pool_xon would never clear
  assign cfg_pool_xon = pool_xon > 7'd96 ? 7'd96 : pool_xon;
  assign cfg_pool_xoff = pool_xoff;

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (address[9:4])
      6'h00: read_data = {enable[index], 8'd0, xon[index], 1'b0, xoff[index], 1'b0, line_cap[index]};
      6'h01: begin
        if (flush_select) begin
          read_data = {22'd0, flush};
        end else if (pool_select) begin
          read_data = {17'd0, pool_xon, 1'b0, pool_xoff};
        end
      end
      6'h02: read_data = {16'd0, stat_packets[16*index +: 16]};
      6'h03: read_data = {16'd0, stat_truncated[16*index +: 16]};
      6'h04: read_data = {16'd0, stat_errors[16*index +: 16]};
      6'h05: begin
        if (index == 4'd0) begin
          read_data = {16'd0, stat_align};
        end
      end
      default: read_data = 32'd0;
    endcase
  end

endmodule
