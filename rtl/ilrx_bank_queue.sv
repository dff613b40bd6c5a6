module ilrx_bank_queue #(
  parameter int CAPACITY = 4,
  parameter int LEAD = 4
) (
  input  logic        clk,
  input  logic        clear,
  input  logic [5:0]  stamp,

  input  logic [2:0]  claim,
  input  logic [2:0]  push,
  input  logic [63:0] push_data [3],
  input  logic [6:0]  push_line [3],

  output logic [2:0]  occupancy,

  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata
);

  localparam int INDEX = (CAPACITY > 4) ? 3 : 2;

  logic [63:0]      entry_data [CAPACITY];
  logic [6:0]       entry_line [CAPACITY];
  logic [5:0]       entry_stamp [CAPACITY];
  logic [CAPACITY-1:0] entry_valid;
  logic [INDEX-1:0] head_q;
  logic [INDEX-1:0] tail_q;
  logic [2:0]       count_q;

  function automatic logic [INDEX-1:0] wrap(input int value);
    return INDEX'(value % CAPACITY);
  endfunction

  // each slot that covers the bank holds an entry in slot order; a refused word leaves its entry empty
  logic [1:0] rank [3];
  logic [2:0] room;
  logic [2:0] taken;
  logic       pop;

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(claim[0]);
    rank[2] = 2'(claim[0]) + 2'(claim[1]);
    room = 3'(CAPACITY) - count_q + 3'(count_q != 3'd0);
    taken = 3'(claim[0]) + 3'(claim[1]) + 3'(claim[2]);
    if (taken > room) begin
      taken = room;
    end
  end

  assign pop = count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      entry_valid <= '0;
    end else begin
      head_q <= pop ? wrap(int'(head_q) + 1) : head_q;
      tail_q <= wrap(int'(tail_q) + int'(taken));
      count_q <= count_q - 3'(pop) + taken;
      for (int e = 0; e < CAPACITY; e++) begin
        for (int k = 0; k < 3; k++) begin
          if (claim[k] && 3'(rank[k]) < room && wrap(int'(tail_q) + int'(rank[k])) == INDEX'(e)) begin
            entry_valid[e] <= push[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAPACITY; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (claim[k] && 3'(rank[k]) < room && wrap(int'(tail_q) + int'(rank[k])) == INDEX'(e)) begin
          entry_data[e] <= push_data[k];
          entry_line[e] <= push_line[k];
          entry_stamp[e] <= stamp;
        end
      end
    end
  end

  assign occupancy = count_q;

  // the head is launched on the falling edge and written at the next rising edge
  always_ff @(negedge clk) begin
    if (clear) begin
      wen <= 1'b0;
    end else begin
      wen <= pop & entry_valid[head_q];
    end
    waddr <= entry_line[head_q];
    wdata <= entry_data[head_q];
  end

  // a refused word never enters a full queue, and the oldest word is written within 8 cycles
  always_ff @(posedge clk) begin
    if (!clear) begin
      for (int k = 0; k < 3; k++) begin
        assert (!push[k] || 3'(rank[k]) < room)
          else $error("bank queue overflow");
      end
      // stamps count cycles of the input register, LEAD cycles before the queue
      assert (!(pop && entry_valid[head_q]) || int'(6'(stamp - entry_stamp[head_q])) + LEAD <= 8)
        else $error("write latency above 8 cycles");
    end
  end

endmodule
