`timescale 1ns/1ps

module ilrx_scan_tb;

  `include "scan_chains.svh"

  localparam int PORTS = 16;
  localparam real PERIOD = 10.0;
  localparam real DRIVE = 1.0;
  localparam real SAMPLE = 9.0;

  logic scan_clk = 0;
  logic [PORTS-1:0] scan_in = '0;

  wire [PORTS-1:0] scan_out;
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

  logic [PORTS-1:0] sent [SCAN_CYCLES];
  logic [31:0] random = 32'h2545f491;
  int checked [SCAN_CHAINS];
  int wrong [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int first_bad [SCAN_CHAINS];
  int failed = 0;

  // shift mode: functional clocks idle, resets released
  ilrx dut (
    .core_clk         (1'b0),
    .sw_clk           (1'b0),
    .ring_clk         (1'b0),
    .scan_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .sw_rst_n         (1'b1),
    .ring_rst_n       (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pcs_valid        (1'b0),
    .pcs_data         (512'd0),
    .pcs_ctrl         (8'd0),
    .pcs_crc_err      (8'd0),
    .pcs_aligned      (1'b0),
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

  function automatic logic [PORTS-1:0] next_pattern();
    random ^= random << 13;
    random ^= random >> 17;
    random ^= random << 5;
    return random[PORTS-1:0];
  endfunction

  function automatic void judge(int cycle);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic expected;
      if (cycle < SCAN_LAG[chain]) continue;
      expected = sent[cycle - SCAN_LAG[chain]][chain] ^ SCAN_PARITY[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) unknown[chain]++;
      else if (scan_out[chain] !== expected) wrong[chain]++;
      else continue;
      if (first_bad[chain] < 0) first_bad[chain] = cycle;
    end
  endfunction

  initial begin
    if (SCAN_CHAINS != PORTS) begin
      $error("SCAN SHIFT FAIL: %0d chains traced, the design has %0d scan ports", SCAN_CHAINS, PORTS);
      $finish;
    end
    foreach (first_bad[chain]) first_bad[chain] = -1;

    #(PERIOD);
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      scan_clk = 1;
      #(DRIVE);
      scan_in = next_pattern();
      sent[cycle] = scan_in;
      #(PERIOD / 2 - DRIVE);
      scan_clk = 0;
      #(SAMPLE - PERIOD / 2);
      judge(cycle);
      #(PERIOD - SAMPLE);
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (wrong[chain] == 0 && unknown[chain] == 0 && checked[chain] >= 64) begin
        $display("chain %2d  length %5d  parity %0d  lag %5d  bits %4d  PASS",
                 chain, SCAN_LENGTH[chain], SCAN_PARITY[chain], SCAN_LAG[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %5d  parity %0d  lag %5d  bits %4d  FAIL: %0d wrong, %0d unknown, first at cycle %0d",
                 chain, SCAN_LENGTH[chain], SCAN_PARITY[chain], SCAN_LAG[chain], checked[chain],
                 wrong[chain], unknown[chain], first_bad[chain]);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shifted %0d cycles of scan_clk", SCAN_CHAINS, SCAN_CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
