`timescale 1ns/1fs

module ilrx_tb_ring
  import ilrx_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  longint count = 0;
  bit checking = 0;
  bit ring_reset = 0;
  longint ring_reset_count = 0;
  bit reset_high = 0;
  longint release_count = -8;
  bit release_high = 0;
  bit [47:0] send_queue [$];

  // expected frames, in order, each due two cycles after it was sent
  bit [47:0] expect_frame [$];
  longint expect_due [$];
  bit expect_counter [$];

  // register file as the ring side holds it, and the last values read
  bit [31:0] register [1024];
  bit [31:0] read_value [1024];
  longint frames_checked = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    clear_registers();
  end

  function automatic void clear_registers();
    for (int a = 0; a < 1024; a++) begin
      register[a] = register_reset(a);
      read_value[a] = 0;
    end
  endfunction

  function automatic bit writable(int address);
    return address < 'h010 || address == REG_FLUSH || address == REG_POOL;
  endfunction

  // the frame that leaves the node for a frame that enters it
  function automatic bit [47:0] answer(bit [47:0] f, output bit counter);
    int kind;
    int node;
    int address;
    bit [31:0] data;
    kind = int'(f[47:46]);
    node = int'(f[45:42]);
    address = int'(f[41:32]);
    data = f[31:0];
    counter = 0;
    if (node != NODE || kind > 1)
      return f;
    if (kind == 0) begin
      if (writable(address))
        register[address] = data & register_mask(address);
      return frame(2, NODE, address, data);
    end
    counter = is_counter(address);
    return frame(3, NODE, address, counter ? 32'h0 : register[address] & register_mask(address));
  endfunction

  function automatic void note_reset();
    ring_reset = 1;
    ring_reset_count = count;
    reset_high = ring_clk;
    send_queue.delete();
    expect_frame.delete();
    expect_due.delete();
    expect_counter.delete();
    clear_registers();
  endfunction

  function automatic void note_release();
    ring_reset = 0;
    release_count = count;
    release_high = ring_clk;
  endfunction

  always @(negedge ring_clk) begin
    bit [47:0] f;
    bit [47:0] want;
    bit counter;
    longint arrival;
    count = count + 1;

    // frames leaving the node
    if (checking) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown after reset");

      // the output register is cleared at the first edge after ring_rst_n falls
      if (ring_reset && count - ring_reset_count >= (reset_high ? 2 : 1) && ring_out_valid === 1'b1)
        fail($sformatf("ring frame %h forwarded during a ring reset", ring_out_data));
      while (expect_due.size() != 0 && expect_due[0] < count) begin
        fail($sformatf("ring frame %h did not leave the node", expect_frame[0]));
        void'(expect_frame.pop_front());
        void'(expect_due.pop_front());
        void'(expect_counter.pop_front());
      end
      if (ring_out_valid === 1'b1) begin
        if (expect_due.size() == 0 || expect_due[0] != count) begin
          if (!ring_reset)
            fail($sformatf("ring frame %h left the node unasked", ring_out_data));
        end else begin
          want = expect_frame[0];
          if (expect_counter[0] ? ring_out_data[47:32] != want[47:32] || ring_out_data[31:16] != 0 : ring_out_data != want)
            fail($sformatf("ring frame %h, expected %h", ring_out_data, want));
          if (expect_counter[0] || want[47:46] == 2'd3)
            read_value[int'(want[41:32])] = ring_out_data[31:0];
          frames_checked++;
          void'(expect_frame.pop_front());
          void'(expect_due.pop_front());
          void'(expect_counter.pop_front());
        end
      end
    end

    // Frame entering the node at the next rising edge. The input register drops it at the first
    // two edges that sample ring_rst_n high, which are counted from the release.
    if (send_queue.size() != 0 && !ring_reset) begin
      f = send_queue.pop_front();
      ring_in_valid <= 1;
      ring_in_data <= f;
      arrival = count - release_count + (release_high ? 0 : 1);
      if (arrival > 2) begin
        expect_frame.push_back(answer(f, counter));
        expect_due.push_back(count + 2);
        expect_counter.push_back(counter);
      end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 48'(random64(2));
    end
  end

  task automatic write(int address, bit [31:0] data);
    send_queue.push_back(frame(0, NODE, address, data));
  endtask

  task automatic read(int address);
    send_queue.push_back(frame(1, NODE, address, 32'h0));
  endtask

  task automatic send(bit [47:0] f);
    send_queue.push_back(f);
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while ((send_queue.size() != 0 || expect_frame.size() != 0) && guard < 2000) begin
      @(negedge ring_clk);
      guard++;
    end
    if (guard >= 2000)
      fail("ring frames never settled");
    @(negedge ring_clk);
  endtask

endmodule
