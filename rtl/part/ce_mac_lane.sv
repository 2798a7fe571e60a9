// Complex multiply-accumulate lane shared by the updater, inverter and filter.
//
// A request multiplies a 17-bit complex A by a 20-bit complex B. The first
// request of a sum starts from the rounding constant 2**(shift-1), later ones
// add to the accumulator, and the last one hands the sum, shifted right by
// shift, to the result register. A request that is both first and last leaves
// the accumulator alone, so single products can be slipped between the terms
// of a running sum. After the operand registers, the first stage reduces the
// radix-4 Booth rows of each part to carry-save form, the second adds the two
// rows, the third accumulates and the fourth shifts into the result register,
// so a result comes five cycles after its last request.
module ce_mac_lane
  import ce_part_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  lane_op_t  op,
  output lane_res_t res
);

  localparam int ROWS = 19;

  // The operand flops load every cycle, because an enable would hang op.valid
  // on every one of them behind the request multiplexer.
  lane_op_t op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q.valid <= 1'b0;
    end else begin
      op_q.valid <= op.valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q.first     <= op.first;
    op_q.last      <= op.last;
    op_q.shift     <= op.shift;
    op_q.a_re      <= op.a_re;
    op_q.a_im      <= op.a_im;
    op_q.negate_re <= op.negate_re;
    op_q.negate_im <= op.negate_im;
    op_q.b_re      <= op.b_re;
    op_q.b_im      <= op.b_im;
    op_q.tag       <= op.tag;
  end

  // Radix-4 Booth rows of x * y (or -x * y), x as multiplier. A negative
  // digit is written as the complement of its multiple, the missing ones
  // being returned in the correction bits.
  function automatic logic [8:0][39:0] booth_rows(input logic signed [16:0] x,
                                                  input logic signed [19:0] y,
                                                  input logic negate,
                                                  output logic [8:0] negative);
    logic [39:0] wide;
    logic [18:0] bits;
    logic        one;
    logic        two;
    logic [39:0] multiple;
    wide = 40'(y);
    bits = {x[16], x, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      one = bits[2 * digit + 1] ^ bits[2 * digit];
      two = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
          | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2] ^ negate;
      multiple = one ? wide : two ? (wide << 1) : 40'd0;
      booth_rows[digit] = (negative[digit] ? ~multiple : multiple) << (2 * digit);
    end
  endfunction

  function automatic logic [39:0] corrections(input logic [8:0] first, input logic [8:0] second);
    corrections = '0;
    for (int digit = 0; digit < 9; digit++) begin
      corrections[2 * digit]     = first[digit] ^ second[digit];
      corrections[2 * digit + 1] = first[digit] & second[digit];
    end
  endfunction

  // carry-save reduction, three rows into two per level
  function automatic logic [1:0][39:0] reduce(input logic [ROWS-1:0][39:0] rows);
    logic [ROWS-1:0][39:0] level;
    logic [ROWS-1:0][39:0] next;
    int count;
    int next_count;
    level = rows;
    count = ROWS;
    for (int step = 0; step < 12; step++) begin
      if (count > 2) begin
        next       = '0;
        next_count = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[next_count]     = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
            next[next_count + 1] = ((level[3 * group] & level[3 * group + 1])
                                  | (level[3 * group] & level[3 * group + 2])
                                  | (level[3 * group + 1] & level[3 * group + 2])) << 1;
            next_count += 2;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (3 * (count / 3) + rest < count) begin
            next[next_count] = level[3 * (count / 3) + rest];
            next_count += 1;
          end
        end
        level = next;
        count = next_count;
      end
    end
    reduce = {level[1], level[0]};
  endfunction

  // stage 1: partial products in carry-save form
  logic [ROWS-1:0][39:0] rows_re;
  logic [ROWS-1:0][39:0] rows_im;

  always_comb begin
    logic [8:0] negative_rr;
    logic [8:0] negative_ii;
    logic [8:0] negative_ri;
    logic [8:0] negative_ir;
    rows_re[8:0]   = booth_rows(op_q.a_re, op_q.b_re, op_q.negate_re, negative_rr);
    rows_re[17:9]  = booth_rows(op_q.a_im, op_q.b_im, !op_q.negate_im, negative_ii);
    rows_re[18]    = corrections(negative_rr, negative_ii);
    rows_im[8:0]   = booth_rows(op_q.a_re, op_q.b_im, op_q.negate_re, negative_ri);
    rows_im[17:9]  = booth_rows(op_q.a_im, op_q.b_re, op_q.negate_im, negative_ir);
    rows_im[18]    = corrections(negative_ri, negative_ir);
  end

  logic              s1_valid;
  logic              s1_first;
  logic              s1_last;
  logic [5:0]        s1_shift;
  logic [11:0]       s1_tag;
  logic [1:0][39:0]  s1_re;
  logic [1:0][39:0]  s1_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_q.valid) begin
      s1_first <= op_q.first;
      s1_last  <= op_q.last;
      s1_shift <= op_q.shift;
      s1_tag   <= op_q.tag;
      s1_re    <= reduce(rows_re);
      s1_im    <= reduce(rows_im);
    end
  end

  // stage 2: complex product and rounding constant
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [5:0]         s2_shift;
  logic [11:0]        s2_tag;
  logic signed [39:0] s2_round;
  logic signed [39:0] product_re;
  logic signed [39:0] product_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first   <= s1_first;
      s2_last    <= s1_last;
      s2_shift   <= s1_shift;
      s2_tag     <= s1_tag;
      s2_round   <= (s1_shift == 6'd0) ? 40'sd0 : (40'sd1 <<< (s1_shift - 6'd1));
      product_re <= s1_re[0] + s1_re[1];
      product_im <= s1_im[0] + s1_im[1];
    end
  end

  // stage 3: accumulate
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  assign base_re = s2_first ? s2_round : acc_re;
  assign base_im = s2_first ? s2_round : acc_im;
  assign sum_re  = base_re + product_re;
  assign sum_im  = base_im + product_im;

  always_ff @(posedge clk) begin
    if (s2_valid && !(s2_first && s2_last)) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

  logic               s3_valid;
  logic [5:0]         s3_shift;
  logic [11:0]        s3_tag;
  logic signed [39:0] total_re;
  logic signed [39:0] total_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_last) begin
      s3_shift <= s2_shift;
      s3_tag   <= s2_tag;
      total_re <= sum_re;
      total_im <= sum_im;
    end
  end

  // stage 4: shifted result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res.valid <= 1'b0;
    end else begin
      res.valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      res.tag <= s3_tag;
      res.re  <= total_re >>> s3_shift;
      res.im  <= total_im >>> s3_shift;
    end
  end

endmodule
