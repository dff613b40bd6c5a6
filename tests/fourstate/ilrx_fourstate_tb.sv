`timescale 1ns/1fs

module ilrx_fourstate_tb;

  localparam real RESET_NS = 20.3;
  localparam real CHECK_NS = 4000.0;

  logic core_clk = 0;
  logic sw_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic sw_rst_n = 0;
  logic ring_rst_n = 0;

  wire [15:0] scan_out;
  wire [15:0] xoff;
  wire [15:0] deq_ready;
  wire deq_valid;
  wire [3:0] deq_line_channel;
  wire [6:0] deq_line;
  wire [511:0] deq_data;
  wire [1:0] deq_desc_valid;
  wire [63:0] deq_desc0;
  wire [63:0] deq_desc1;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  bit checking = 0;
  int failures = 0;
  int checked_cycles = 0;
  bit left_hold = 0;
  realtime hold_end = 0;
  bit reported [string];

  ilrx dut (
    .core_clk         (core_clk),
    .sw_clk           (sw_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .sw_rst_n         (sw_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .pcs_valid        (1'b0),
    .pcs_data         (512'd0),
    .pcs_ctrl         (8'd0),
    .pcs_crc_err      (8'd0),
    .pcs_aligned      (1'b1),
    .xoff             (xoff),
    .deq_grant        (1'b0),
    .deq_channel      (4'd0),
    .deq_ready        (deq_ready),
    .deq_valid        (deq_valid),
    .deq_line_channel (deq_line_channel),
    .deq_line         (deq_line),
    .deq_data         (deq_data),
    .deq_desc_valid   (deq_desc_valid),
    .deq_desc0        (deq_desc0),
    .deq_desc1        (deq_desc1),
    .ring_in_valid    (1'b0),
    .ring_in_data     (48'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // clocks
  always #0.41665 core_clk = ~core_clk;
  always #0.4 sw_clk = ~sw_clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  function automatic void judge(string name, logic [511:0] value, int width);
    logic [511:0] mask;
    mask = (512'd1 << width) - 512'd1;
    if ($isunknown(value & mask)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $error("FOURSTATE unknown %s = %0h at %t", name, value & mask, $realtime);
      end
    end
  endfunction

  // outputs sampled on the falling edge of their clock
  always @(negedge core_clk) begin
    if (checking) begin
      judge("xoff", 512'(xoff), 16);
      if (xoff !== 16'hffff && !left_hold) begin
        left_hold = 1;
        hold_end = $realtime;
      end
      checked_cycles++;
    end
  end

  always @(negedge sw_clk) begin
    if (checking) begin
      judge("deq_ready", 512'(deq_ready), 16);
      judge("deq_valid", 512'(deq_valid), 1);
      judge("deq_desc_valid", 512'(deq_desc_valid), 2);
      judge("deq_line_channel", 512'(deq_line_channel), 4);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      judge("ring_out_valid", 512'(ring_out_valid), 1);
    end
  end

  always @(negedge scan_clk) begin
    if (checking) begin
      judge("scan_out", 512'(scan_out), 16);
    end
  end

  // reset, then checks from the release on
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // the design's assertions are off during reset, as their guard is itself unknown until the reset reaches it
    $assertoff(0, dut);
    #RESET_NS;
    core_rst_n = 1;
    sw_rst_n = 1;
    ring_rst_n = 1;
    $asserton(0, dut);
    checking = 1;

    #CHECK_NS;
    checking = 0;

    // the window must reach past the reset handshake and the configuration transfer, after which xoff leaves all ones
    if (!left_hold) begin
      failures++;
      $error("FOURSTATE xoff stayed all ones up to %t, so the reset handshake or the configuration transfer did not end", $realtime);
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS: control outputs known in %0d core_clk cycles from %0.1f ns to %0.1f ns, xoff left all ones at %t",
               checked_cycles, RESET_NS, RESET_NS + CHECK_NS, hold_end);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples or failed conditions", failures);
    end
    $finish;
  end

endmodule
