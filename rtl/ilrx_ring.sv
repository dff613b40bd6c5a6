module ilrx_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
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

  localparam logic [3:0] NODE = 4'd5;

  logic        in_valid;
  logic [47:0] in_data;
  logic [1:0]  kind;
  logic [3:0]  node;
  logic [9:0]  address;
  logic [31:0] data;
  logic        request_here;
  logic        write_en;
  logic [31:0] read_data;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_data <= 48'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_valid ? ring_in_data : 48'd0;
    end
  end

  // decode
  assign kind = in_data[47:46];
  assign node = in_data[45:42];
  assign address = in_data[41:32];
  assign data = in_data[31:0];
  assign request_here = in_valid && !kind[1] && node == NODE;
  assign write_en = request_here && !kind[0];

  ilrx_registers u_registers (
    .clk            (clk),
    .rst            (rst),
    .write_en       (write_en),
    .address        (address),
    .write_data     (data),
    .read_data      (read_data),
    .cfg_changed    (cfg_changed),
    .cfg_enable     (cfg_enable),
    .cfg_line_cap   (cfg_line_cap),
    .cfg_xoff       (cfg_xoff),
    .cfg_xon        (cfg_xon),
    .cfg_flush      (cfg_flush),
    .cfg_pool_xoff  (cfg_pool_xoff),
    .cfg_pool_xon   (cfg_pool_xon),
    .stat_packets   (stat_packets),
    .stat_truncated (stat_truncated),
    .stat_errors    (stat_errors),
    .stat_align     (stat_align)
  );

  // output register
  // a request to this node leaves as its acknowledge or response, everything else as it came
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end else begin
      ring_out_valid <= in_valid;
      if (request_here) begin
        ring_out_data <= {1'b1, kind[0], node, address, kind[0] ? read_data : data};
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
