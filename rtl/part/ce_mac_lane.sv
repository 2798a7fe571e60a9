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
  logic               valid_q;
  logic               first_q;
  logic               last_q;
  logic [5:0]         shift_q;
  logic signed [16:0] a_re_q;
  logic signed [16:0] a_im_q;
  logic               negate_re_q;
  logic               negate_im_q;
  logic signed [19:0] b_re_q;
  logic signed [19:0] b_im_q;
  logic [11:0]        tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= op.valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q     <= op.first;
    last_q      <= op.last;
    shift_q     <= op.shift;
    a_re_q      <= op.a_re;
    a_im_q      <= op.a_im;
    negate_re_q <= op.negate_re;
    negate_im_q <= op.negate_im;
    b_re_q      <= op.b_re;
    b_im_q      <= op.b_im;
    tag_q       <= op.tag;
  end

  // stage 1: partial products in carry-save form
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [5:0]  s1_shift;
  logic [11:0] s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      s1_first <= first_q;
      s1_last  <= last_q;
      s1_shift <= shift_q;
      s1_tag   <= tag_q;
    end
  end

  // Part 0 sums a_re * b_re and -a_im * b_im, part 1 a_re * b_im and
  // a_im * b_re. Each part has nine radix-4 Booth rows per product and one
  // row of corrections, reduced three rows into two per level, 19-13-9-6-4-3-2.
  // The rows are formed inside the stage register's enable, so that the
  // simulation of an idle lane skips them.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [16:0] x [2];
    logic signed [19:0] y [2];
    logic               negate [2];
    logic [39:0]        sum;
    logic [39:0]        carry;

    assign x[0]      = a_re_q;
    assign x[1]      = a_im_q;
    assign y[0]      = (part == 0) ? b_re_q : b_im_q;
    assign y[1]      = (part == 0) ? b_im_q : b_re_q;
    assign negate[0] = negate_re_q;
    assign negate[1] = (part == 0) ? !negate_im_q : negate_im_q;

    always_ff @(posedge clk) begin
      logic [18:0] bits;
      logic        one;
      logic        two;
      logic [39:0] wide;
      logic [39:0] multiple;
      logic [8:0]  negative [2];
      logic [39:0] row [ROWS];
      logic [39:0] level1 [13];
      logic [39:0] level2 [9];
      logic [39:0] level3 [6];
      logic [39:0] level4 [4];
      logic [39:0] level5 [3];
      if (valid_q) begin
        // Booth rows
        // A negative digit is written as the complement of its multiple, the
        // missing ones being returned in the correction row.
        for (int product = 0; product < 2; product++) begin
          bits = {x[product][16], x[product], 1'b0};
          wide = 40'(y[product]);
          for (int digit = 0; digit < 9; digit++) begin
            one = bits[2 * digit + 1] ^ bits[2 * digit];
            two = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
            negative[product][digit] = bits[2 * digit + 2] ^ negate[product];
            multiple = one ? wide : two ? (wide << 1) : 40'd0;
            row[9 * product + digit] = (negative[product][digit] ? ~multiple : multiple) << (2 * digit);
          end
        end
        row[18] = '0;
        for (int digit = 0; digit < 9; digit++) begin
          row[18][2 * digit]     = negative[0][digit] ^ negative[1][digit];
          row[18][2 * digit + 1] = negative[0][digit] & negative[1][digit];
        end

        // carry-save reduction
        for (int group = 0; group < 6; group++) begin
          level1[2 * group]     = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
          level1[2 * group + 1] = ((row[3 * group] & row[3 * group + 1]) | (row[3 * group] & row[3 * group + 2])
                                 | (row[3 * group + 1] & row[3 * group + 2])) << 1;
        end
        level1[12] = row[18];

        for (int group = 0; group < 4; group++) begin
          level2[2 * group]     = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
          level2[2 * group + 1] = ((level1[3 * group] & level1[3 * group + 1]) | (level1[3 * group] & level1[3 * group + 2])
                                 | (level1[3 * group + 1] & level1[3 * group + 2])) << 1;
        end
        level2[8] = level1[12];

        for (int group = 0; group < 3; group++) begin
          level3[2 * group]     = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
          level3[2 * group + 1] = ((level2[3 * group] & level2[3 * group + 1]) | (level2[3 * group] & level2[3 * group + 2])
                                 | (level2[3 * group + 1] & level2[3 * group + 2])) << 1;
        end

        for (int group = 0; group < 2; group++) begin
          level4[2 * group]     = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
          level4[2 * group + 1] = ((level3[3 * group] & level3[3 * group + 1]) | (level3[3 * group] & level3[3 * group + 2])
                                 | (level3[3 * group + 1] & level3[3 * group + 2])) << 1;
        end

        level5[0] = level4[0] ^ level4[1] ^ level4[2];
        level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
        level5[2] = level4[3];

        sum   <= level5[0] ^ level5[1] ^ level5[2];
        carry <= ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
      end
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
      product_re <= g_part[0].sum + g_part[0].carry;
      product_im <= g_part[1].sum + g_part[1].carry;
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
