module ilrx_desc_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        clear,
  input  logic [5:0]  stamp,

  input  logic [4:0]  push,
  input  logic [63:0] push_data [5],
  input  logic [6:0]  push_line [5],

  output logic        head_valid,
  output logic [5:0]  head_stamp,

  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata
);

  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int INDEX = index_bits(DEPTH);

  logic [63:0]      entry_data [DEPTH];
  logic [6:0]       entry_line [DEPTH];
  logic [5:0]       entry_stamp [DEPTH];
  logic [INDEX-1:0] head_q;
  logic [DEPTH-1:0] tail_onehot_q;
  logic [4:0]       count_q;
  logic [5:0]       head_stamp_q;

  // descriptors enter behind the tail in link order; the tail is kept one-hot
  logic [2:0]       rank [5];
  logic [2:0]       pushes;
  logic             pop;
  logic [DEPTH-1:0] target [5];

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input logic [2:0] steps);
    return (value << steps) | (value >> (DEPTH - int'(steps)));
  endfunction

  always_comb begin
    rank[0] = 3'd0;
    for (int d = 1; d < 5; d++) begin
      rank[d] = rank[d-1] + 3'(push[d-1]);
    end
    pushes = rank[4] + 3'(push[4]);
    for (int d = 0; d < 5; d++) begin
      target[d] = rotate(tail_onehot_q, rank[d]);
    end
  end

  assign pop = count_q != 5'd0;

  // the head steps through all DEPTH entries, which need not be a power of two
  logic [INDEX-1:0] head_next;

  assign head_next = (head_q == INDEX'(DEPTH - 1)) ? '0 : head_q + INDEX'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      head_q <= '0;
      tail_onehot_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_next;
      end
      tail_onehot_q <= rotate(tail_onehot_q, pushes);
      count_q <= count_q - 5'(pop) + 5'(pushes);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int d = 0; d < 5; d++) begin
        if (push[d] && target[d][e]) begin
          entry_data[e] <= push_data[d];
          entry_line[e] <= push_line[d];
          entry_stamp[e] <= stamp;
        end
      end
    end
  end

  // the stamp of the next head is registered for the commit check, one cycle behind the queue
  logic head_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid_q <= 1'b0;
      head_stamp_q <= '0;
    end else begin
      head_valid_q <= (count_q - 5'(pop) + 5'(pushes)) != 5'd0;
      if (count_q - 5'(pop) == 5'd0) begin
        head_stamp_q <= stamp;
      end else begin
        head_stamp_q <= entry_stamp[pop ? head_next : head_q];
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_stamp = head_stamp_q;

  // the head is launched on the falling edge and written at the next rising edge
  always_ff @(negedge clk) begin
    if (clear) begin
      wen <= 1'b0;
    end else begin
      wen <= pop;
    end
    waddr <= entry_line[head_q];
    wdata <= entry_data[head_q];
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (int'(count_q) - int'(pop) + int'(pushes) <= DEPTH)
        else $error("descriptor queue overflow");
    end
  end

endmodule
