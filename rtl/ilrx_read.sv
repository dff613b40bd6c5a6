module ilrx_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         queue_rst,
  input  logic         deq_grant,
  input  logic [3:0]   deq_channel,
  output logic [15:0]  deq_ready,
  output logic         deq_valid,
  output logic [3:0]   deq_line_channel,
  output logic [6:0]   deq_line,
  output logic [511:0] deq_data,
  output logic [1:0]   deq_desc_valid,
  output logic [63:0]  deq_desc0,
  output logic [63:0]  deq_desc1,
  input  logic [127:0] commit_gray_sync,
  input  logic [895:0] table_next,
  input  logic [255:0] table_ends,
  input  logic [127:0] table_cont,
  output logic         read_en,
  output logic [6:0]   read_addr,
  input  logic [511:0] bank_rdata,
  input  logic [127:0] desc_rdata,
  output logic         free_push,
  output logic [6:0]   free_line,
  output logic [3:0]   free_channel,
  input  logic         free_full,
  input  logic         write_reset_seen
);

  localparam int CHANNELS = 16;
  localparam int LINES = 128;

  logic [LINES-1:0][6:0]    next_table;
  logic [LINES-1:0][1:0]    ends_table;

  logic                     stopped;
  logic                     grant_r0;
  logic [3:0]               channel_r0;
  logic                     live_r0;

  logic [CHANNELS-1:0][6:0] head_line;
  logic [CHANNELS-1:0][7:0] read_count;
  logic [CHANNELS-1:0]      available;
  logic [CHANNELS-1:0]      abort_pending;
  logic [CHANNELS-1:0]      abort_next;
  logic [CHANNELS-1:0]      last_cont;
  logic [CHANNELS-1:0]      ready_next;
  logic                     full_seen;
  logic                     full_granted;

  logic                     grant_valid;
  logic                     abort_hit;
  logic                     line_hit;
  logic [6:0]               line;
  logic [6:0]               next_line;
  logic [1:0]               line_ends;
  logic                     line_cont;

  logic                     line_hit_r1;
  logic                     abort_r1;
  logic [3:0]               channel_r1;
  logic [6:0]               line_r1;
  logic [1:0]               ends_r1;
  logic                     cont_r1;

  logic                     line_hit_r2;
  logic                     abort_r2;
  logic [3:0]               channel_r2;
  logic [6:0]               line_r2;
  logic [1:0]               ends_r2;
  logic                     cont_r2;

  logic                     line_hit_r3;
  logic                     abort_r3;
  logic [3:0]               channel_r3;
  logic [6:0]               line_r3;
  logic [1:0]               ends_r3;
  logic                     cont_r3;
  logic [511:0]             bank_r3;
  logic [127:0]             desc_r3;

  assign next_table = table_next;
  assign ends_table = table_ends;

  // the port takes no grant and gives no response while the domain or its queue state is in
  // reset, and the queue state itself is cleared by queue_rst alone
  assign stopped = rst || queue_rst;

  // R0 grant register
  always_ff @(posedge clk) begin
    grant_r0 <= deq_grant;
    channel_r0 <= deq_channel;
    live_r0 <= !stopped;
  end

  // free fifo room
  // deq_ready is formed from free_full two cycles before the grant that it allows reaches R1,
  // and R1 checks that same value, so a grant that deq_ready allowed is never refused
  always_ff @(posedge clk) begin
    full_seen <= free_full;
    full_granted <= full_seen;
  end

  // R1 lookup
  assign grant_valid = grant_r0 && live_r0 && !stopped;
  assign abort_hit = grant_valid && abort_pending[channel_r0];
  assign line_hit = grant_valid && !abort_pending[channel_r0] && available[channel_r0] && !full_granted;
  assign line = head_line[channel_r0];
  assign next_line = next_table[line];
  assign line_ends = ends_table[line];
  assign line_cont = table_cont[line];

  // per channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       hit;
    logic       delivered;
    logic [7:0] read_next;
    logic [7:0] read_after;
    logic       waiting;
    logic       waiting_two;
    logic       pin_hit;
    logic       abort_dropped;

    assign hit = line_hit && channel_r0 == 4'(c);
    assign delivered = line_hit_r3 && channel_r3 == 4'(c);
    assign read_next = hit ? read_count[c] + 8'd1 : read_count[c];

    // the counts are compared in Gray code, which is exact and keeps the decoder off the path
    assign waiting = commit_gray_sync[8*c +: 8] != (read_next ^ (read_next >> 1));
    assign read_after = read_next + 8'd1;
    assign waiting_two = waiting && commit_gray_sync[8*c +: 8] != (read_after ^ (read_after >> 1));

    // the switch grants combinationally from deq_ready, so the ready flop also counts
    // the grant that the same edge samples at the pins
    assign pin_hit = deq_grant && deq_channel == 4'(c);

    always_ff @(posedge clk) begin
      if (queue_rst) begin
        head_line[c] <= 7'(c);
        read_count[c] <= 8'd0;
        available[c] <= 1'b0;
      end else begin
        if (hit) begin
          head_line[c] <= next_line;
        end
        read_count[c] <= read_next;
        available[c] <= waiting;
      end
    end

    // abort state survives the queue reset and is cleared by the switch reset only. an abort
    // taken at R1 is owed again when a reset drops its response in R1 to R3
    assign abort_dropped = stopped && ((abort_r1 && channel_r1 == 4'(c)) || (abort_r2 && channel_r2 == 4'(c))
                                       || (abort_r3 && channel_r3 == 4'(c)));

    always_comb begin
      if (write_reset_seen) begin
        abort_next[c] = abort_pending[c] || last_cont[c] || abort_dropped;
      end else begin
        abort_next[c] = (abort_pending[c] && !(abort_hit && channel_r0 == 4'(c))) || abort_dropped;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        abort_pending[c] <= 1'b0;
        last_cont[c] <= 1'b0;
      end else begin
        abort_pending[c] <= abort_next[c];
        if (write_reset_seen) begin
          last_cont[c] <= 1'b0;
        end else if (delivered && !stopped) begin
          last_cont[c] <= cont_r3;
        end
      end
    end

    always_comb begin
      if (pin_hit) begin
        ready_next[c] = !stopped && !free_full && (abort_next[c] ? waiting : waiting_two);
      end else begin
        ready_next[c] = !stopped && !free_full && (abort_next[c] || waiting);
      end
    end
  end

  always_ff @(posedge clk) begin
    deq_ready <= ready_next;
  end

  // R1 register
  always_ff @(posedge clk) begin
    if (stopped) begin
      line_hit_r1 <= 1'b0;
      abort_r1 <= 1'b0;
    end else begin
      line_hit_r1 <= line_hit;
      abort_r1 <= abort_hit;
    end
  end

  always_ff @(posedge clk) begin
    channel_r1 <= channel_r0;
    if (line_hit) begin
      line_r1 <= line;
      ends_r1 <= line_ends;
      cont_r1 <= line_cont;
    end
  end

  // R2 read address, launched on the falling edge
  always_ff @(negedge clk) begin
    read_en <= line_hit_r1;
    read_addr <= line_r1;
  end

  always_ff @(posedge clk) begin
    if (stopped) begin
      line_hit_r2 <= 1'b0;
      abort_r2 <= 1'b0;
    end else begin
      line_hit_r2 <= line_hit_r1;
      abort_r2 <= abort_r1;
    end
  end

  always_ff @(posedge clk) begin
    channel_r2 <= channel_r1;
    line_r2 <= line_r1;
    ends_r2 <= ends_r1;
    cont_r2 <= cont_r1;
  end

  // the line goes back to the write side once the SRAMs have been read
  assign free_push = line_hit_r2;
  assign free_line = line_r2;
  assign free_channel = channel_r2;

  // R3 capture
  always_ff @(posedge clk) begin
    if (stopped) begin
      line_hit_r3 <= 1'b0;
      abort_r3 <= 1'b0;
    end else begin
      line_hit_r3 <= line_hit_r2;
      abort_r3 <= abort_r2;
    end
  end

  always_ff @(posedge clk) begin
    channel_r3 <= channel_r2;
    line_r3 <= line_r2;
    ends_r3 <= ends_r2;
    cont_r3 <= cont_r2;
    bank_r3 <= bank_rdata;
    desc_r3 <= desc_rdata;
  end

  // R4 descriptor select and output register
  always_ff @(posedge clk) begin
    if (stopped) begin
      deq_valid <= 1'b0;
      deq_line_channel <= 4'd0;
      deq_line <= 7'd0;
      deq_data <= 512'd0;
      deq_desc_valid <= 2'b00;
      deq_desc0 <= 64'd0;
      deq_desc1 <= 64'd0;
    end else if (abort_r3) begin
      deq_valid <= 1'b0;
      deq_line_channel <= channel_r3;
      deq_line <= 7'd0;
      deq_data <= 512'd0;
      deq_desc_valid <= 2'b01;
      deq_desc0 <= {2'd3, channel_r3, 58'd0};
      deq_desc1 <= 64'd0;
    end else if (line_hit_r3) begin
      deq_valid <= 1'b1;
      deq_line_channel <= channel_r3;
      deq_line <= line_r3;
      deq_data <= bank_r3;
      deq_desc_valid <= {ends_r3[1], ends_r3 != 2'd0};
      deq_desc0 <= ends_r3 != 2'd0 ? desc_r3[63:0] : 64'd0;
      deq_desc1 <= ends_r3[1] ? desc_r3[127:64] : 64'd0;
    end else begin
      deq_valid <= 1'b0;
      deq_line_channel <= 4'd0;
      deq_line <= 7'd0;
      deq_data <= 512'd0;
      deq_desc_valid <= 2'b00;
      deq_desc0 <= 64'd0;
      deq_desc1 <= 64'd0;
    end
  end

  // checks
  assert property (@(posedge clk) stopped !== 1'b0 || $past(stopped, 1) !== 1'b0 || $past(stopped, 2) !== 1'b0
                   || $past(stopped, 3) !== 1'b0 || $past(stopped, 4) !== 1'b0 || !$past(line_hit, 4) || deq_valid)
    else $error("line response not four cycles after its lookup");

  assert property (@(posedge clk) stopped !== 1'b0 || $past(stopped, 1) !== 1'b0 || $past(stopped, 2) !== 1'b0
                   || $past(stopped, 3) !== 1'b0 || $past(stopped, 4) !== 1'b0 || !$past(abort_hit, 4)
                   || deq_desc_valid == 2'b01)
    else $error("abort response not four cycles after its lookup");

  assert property (@(posedge clk) stopped !== 1'b0 || $past(stopped, 1) !== 1'b0 || $past(stopped, 2) !== 1'b0
                   || $past(stopped, 3) !== 1'b0 || $past(stopped, 4) !== 1'b0
                   || !$past(grant_valid && !line_hit && !abort_hit, 4) || (!deq_valid && deq_desc_valid == 2'b00))
    else $error("response to a grant with nothing to read");

endmodule
