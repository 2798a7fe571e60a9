// Pivot unit of the inverter: reciprocal of each pivot and the next pivot.
//
// For column j it clamps the pivot dq, normalizes it to a 16-bit mantissa a,
// seeds the reciprocal from a 64-entry table and refines it with one
// Newton-Raphson step. It then forms the first subdiagonal factors
// l[j+1][j] and u[j+1][j] and the next pivot, dq = P - Re(l * u), where P is
// that pivot's sum without column j, supplied by the lanes. Every multiply is
// a stage of products followed by a stage that adds and rounds them, so one
// column takes 12 cycles from pivot register to pivot register. Two 17 x 17
// signed multipliers are shared by the five multiply steps.
module ce_pivot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               start,
  input  logic signed [39:0] start_pivot,

  input  logic               vn_valid,
  input  logic signed [15:0] vn_re,
  input  logic signed [15:0] vn_im,
  input  logic               partial_valid,
  input  logic signed [39:0] partial,

  output logic [2:0]         column,
  output logic               lead_write,
  output logic               recip_write,
  output logic [4:0]         lead,
  output logic [15:0]        mantissa,
  output logic [15:0]        recip,
  output logic               vn_take,
  output logic               l_write,
  output logic [31:0]        l_value,
  output logic               u_write,
  output logic [31:0]        u_value,
  output logic               partial_take,
  output logic               clamp,
  output logic               saturated,
  output logic               busy,
  output logic               next_lead_soon,
  output logic [2:0]         next_lead_column
);

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    SEED,
    NR_PRODUCT,
    NR_ERROR,
    NR_CORRECTION,
    NR_RESULT,
    L_PRODUCT,
    L_RESULT,
    U_PRODUCT,
    U_RESULT,
    D_PRODUCT,
    D_RESULT
  } step_t;

  step_t step;

  logic signed [39:0] pivot_q;
  logic [25:0]        clamped_q;
  logic [4:0]         lead_q;
  logic [15:0]        mantissa_q;
  logic [15:0]        seed_q;
  logic signed [24:0] error_q;
  logic [15:0]        recip_q;
  logic signed [15:0] l_re_q;
  logic signed [15:0] l_im_q;
  logic signed [15:0] u_re_q;
  logic signed [15:0] u_im_q;

  // reciprocal seed table, round(2**31 / (32768 + 512*i + 256))
  function automatic logic [15:0] seed_table(input logic [5:0] index);
    case (index)
      6'd0:  return 16'd65028;
      6'd1:  return 16'd64035;
      6'd2:  return 16'd63072;
      6'd3:  return 16'd62138;
      6'd4:  return 16'd61231;
      6'd5:  return 16'd60350;
      6'd6:  return 16'd59494;
      6'd7:  return 16'd58662;
      6'd8:  return 16'd57852;
      6'd9:  return 16'd57065;
      6'd10: return 16'd56299;
      6'd11: return 16'd55554;
      6'd12: return 16'd54828;
      6'd13: return 16'd54120;
      6'd14: return 16'd53431;
      6'd15: return 16'd52759;
      6'd16: return 16'd52103;
      6'd17: return 16'd51464;
      6'd18: return 16'd50840;
      6'd19: return 16'd50231;
      6'd20: return 16'd49637;
      6'd21: return 16'd49056;
      6'd22: return 16'd48489;
      6'd23: return 16'd47935;
      6'd24: return 16'd47393;
      6'd25: return 16'd46864;
      6'd26: return 16'd46346;
      6'd27: return 16'd45839;
      6'd28: return 16'd45344;
      6'd29: return 16'd44859;
      6'd30: return 16'd44384;
      6'd31: return 16'd43919;
      6'd32: return 16'd43464;
      6'd33: return 16'd43019;
      6'd34: return 16'd42582;
      6'd35: return 16'd42154;
      6'd36: return 16'd41734;
      6'd37: return 16'd41323;
      6'd38: return 16'd40920;
      6'd39: return 16'd40525;
      6'd40: return 16'd40137;
      6'd41: return 16'd39756;
      6'd42: return 16'd39383;
      6'd43: return 16'd39017;
      6'd44: return 16'd38657;
      6'd45: return 16'd38304;
      6'd46: return 16'd37958;
      6'd47: return 16'd37617;
      6'd48: return 16'd37283;
      6'd49: return 16'd36954;
      6'd50: return 16'd36631;
      6'd51: return 16'd36314;
      6'd52: return 16'd36003;
      6'd53: return 16'd35696;
      6'd54: return 16'd35395;
      6'd55: return 16'd35099;
      6'd56: return 16'd34808;
      6'd57: return 16'd34521;
      6'd58: return 16'd34239;
      6'd59: return 16'd33962;
      6'd60: return 16'd33689;
      6'd61: return 16'd33421;
      6'd62: return 16'd33157;
      default: return 16'd32897;
    endcase
  endfunction

  // clamp and leading one
  logic        below_floor;
  logic [25:0] clamped;
  logic [4:0]  lead_next;

  assign below_floor = pivot_q < 40'sd1024;
  assign clamped     = below_floor ? 26'd1024 : pivot_q[25:0];

  always_comb begin
    lead_next = 5'd10;
    for (int bit_index = 11; bit_index < 26; bit_index++) begin
      if (clamped[bit_index]) begin
        lead_next = 5'(bit_index);
      end
    end
  end

  // normalization to 32768 <= a < 65536
  logic [15:0] mantissa_next;

  always_comb begin
    if (lead_q >= 5'd15) begin
      mantissa_next = 16'(clamped_q >> (lead_q - 5'd15));
    end else begin
      mantissa_next = 16'(clamped_q << (5'd15 - lead_q));
    end
  end

  // sequence
  step_t step_next;

  always_comb begin
    step_next = step;
    case (step)
      IDLE:          if (start) step_next = NORMALIZE;
      NORMALIZE:     step_next = SEED;
      SEED:          step_next = NR_PRODUCT;
      NR_PRODUCT:    step_next = NR_ERROR;
      NR_ERROR:      step_next = NR_CORRECTION;
      NR_CORRECTION: step_next = NR_RESULT;
      NR_RESULT:     step_next = (column == 3'd7) ? IDLE : L_PRODUCT;
      L_PRODUCT:     if (vn_valid) step_next = L_RESULT;
      L_RESULT:      step_next = U_PRODUCT;
      U_PRODUCT:     step_next = U_RESULT;
      U_RESULT:      step_next = D_PRODUCT;
      D_PRODUCT:     step_next = D_RESULT;
      D_RESULT:      if (partial_valid) step_next = NORMALIZE;
      default:       step_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      step   <= IDLE;
      column <= 3'd0;
    end else begin
      step <= step_next;
      if (step == IDLE && start) begin
        column <= 3'd0;
      end else if (step == D_RESULT && partial_valid) begin
        column <= column + 3'd1;
      end
    end
  end

  // multiply steps, one flop each, so that the operand select is not decoded
  logic use_nr_product;
  logic use_nr_correction;
  logic use_l;
  logic use_u;
  logic use_d;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      use_nr_product    <= 1'b0;
      use_nr_correction <= 1'b0;
      use_l             <= 1'b0;
      use_u             <= 1'b0;
      use_d             <= 1'b0;
    end else begin
      use_nr_product    <= (step_next == NR_PRODUCT);
      use_nr_correction <= (step_next == NR_CORRECTION);
      use_l             <= (step_next == L_PRODUCT);
      use_u             <= (step_next == U_PRODUCT);
      use_d             <= (step_next == D_PRODUCT);
    end
  end

  // multipliers
  // Two 17 x 17 signed multipliers form a * b + k or -(a * b) + k, and keep
  // the product as a carry-save pair. The step after adds the pair, together
  // with whatever else it sums, in one carry chain. The addends carry the
  // -2**31 of the error, r0 of the correction and the rounding constants of
  // l and u. Rows are 40 bits wide, the width of the pivot, so that the pair
  // adds up modulo 2**40 to the signed product.
  localparam int WIDTH = 40;
  localparam int ROWS  = 19;

  logic signed [16:0]      mul_a [2];
  logic signed [16:0]      mul_b [2];
  logic [1:0]              mul_negate;
  logic signed [WIDTH-1:0] mul_k [2];
  logic signed [WIDTH-1:0] u_round_constant;

  assign u_round_constant = WIDTH'(1) << (6'd34 - {1'b0, lead_q});

  // The correction r0 * (2**31 - e) is formed as 2**16 * y + x from two
  // products that are never negative, so their pairs also add up exactly when
  // widened. Here x = r0 * ~e[15:0] + r0 and y = r0 * (32767 - e[24:16]), and
  // the second factor of y is e[24], six copies of its complement and
  // ~e[24:16], with no adder.
  logic [16:0] correction_low;
  logic [16:0] correction_high;

  assign correction_low  = {1'b0, ~error_q[15:0]};
  assign correction_high = {1'b0, error_q[24], {6{~error_q[24]}}, ~error_q[24:16]};

  always_comb begin
    mul_a[0] = ({17{use_nr_product}} & 17'(mantissa_q)) | ({17{use_nr_correction}} & 17'(seed_q))
             | ({17{use_l}} & 17'(vn_re)) | ({17{use_u || use_d}} & 17'(l_re_q));
    mul_b[0] = ({17{use_nr_product}} & 17'(seed_q)) | ({17{use_nr_correction}} & correction_low)
             | ({17{use_l}} & 17'(recip_q)) | ({17{use_u}} & 17'(mantissa_q)) | ({17{use_d}} & 17'(u_re_q));
    mul_k[0] = ({WIDTH{use_nr_product}} & -(WIDTH'(1) << 31)) | ({WIDTH{use_nr_correction}} & WIDTH'(seed_q))
             | ({WIDTH{use_l}} & WIDTH'(32768)) | ({WIDTH{use_u}} & u_round_constant);
    mul_a[1] = ({17{use_nr_correction}} & 17'(seed_q)) | ({17{use_l}} & 17'(vn_im))
             | ({17{use_u || use_d}} & 17'(l_im_q));
    mul_b[1] = ({17{use_nr_correction}} & correction_high) | ({17{use_l}} & 17'(recip_q))
             | ({17{use_u}} & 17'(mantissa_q)) | ({17{use_d}} & 17'(u_im_q));
    mul_k[1] = ({WIDTH{use_l}} & WIDTH'(32768)) | ({WIDTH{use_u}} & u_round_constant);
    mul_negate = {use_u, use_d};
  end

  // step results
  logic signed [24:0] error_next;
  logic [15:0]        refined;
  logic signed [41:0] l_round_re;
  logic signed [41:0] l_round_im;
  logic [5:0]         u_shift;
  logic signed [41:0] u_round_re;
  logic signed [41:0] u_round_im;
  logic signed [39:0] next_pivot;

  logic signed [WIDTH-1:0] product [2];

  assign product[0] = g_multiplier[0].sum + g_multiplier[0].carry;
  assign product[1] = g_multiplier[1].sum + g_multiplier[1].carry;

  assign error_next = 25'(product[0]);

  // The min(65535, r) of the Newton-Raphson step is left out, because over
  // every mantissa the refined value stays between 32767 and 65532.
  assign refined = 16'(((48'(g_multiplier[1].sum) << 16) + (48'(g_multiplier[1].carry) << 16)
                       + 48'(g_multiplier[0].sum) + 48'(g_multiplier[0].carry)) >> 31);

  assign l_round_re = 42'(product[0] >>> 16);
  assign l_round_im = 42'(product[1] >>> 16);

  assign u_shift    = 6'd35 - {1'b0, lead_q};
  assign u_round_re = 42'(product[0] >>> u_shift);
  assign u_round_im = 42'(product[1] >>> u_shift);

  assign next_pivot = partial + g_multiplier[0].sum + g_multiplier[0].carry
                    + g_multiplier[1].sum + g_multiplier[1].carry;

  function automatic logic signed [15:0] clamp16(input logic signed [41:0] value);
    if (value > 42'sd32767) begin
      return 16'sh7fff;
    end else if (value < -42'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic outside16(input logic signed [41:0] value);
    return (value > 42'sd32767) || (value < -42'sd32768);
  endfunction

  // datapath registers
  logic product_step;

  assign product_step = use_nr_product || use_nr_correction || use_u || use_d || (use_l && vn_valid);

  always_ff @(posedge clk) begin
    if (step == IDLE && start) begin
      pivot_q <= start_pivot;
    end
    if (step == D_RESULT && partial_valid) begin
      pivot_q <= next_pivot;
    end
    if (step == NORMALIZE) begin
      clamped_q <= clamped;
      lead_q    <= lead_next;
    end
    if (step == SEED) begin
      mantissa_q <= mantissa_next;
      seed_q     <= seed_table(mantissa_next[14:9]);
    end
    if (step == NR_ERROR) begin
      error_q <= error_next;
    end
    if (step == NR_RESULT) begin
      recip_q <= refined;
    end
    if (step == L_RESULT) begin
      l_re_q <= clamp16(l_round_re);
      l_im_q <= clamp16(l_round_im);
    end
    if (step == U_RESULT) begin
      u_re_q <= clamp16(u_round_re);
      u_im_q <= clamp16(u_round_im);
    end
  end

  // Row i is b << i where bit i of a is set, and bit 16 of a weighs -2**16.
  // A negative row is the complement of b shifted, and the ones it lacks are
  // gathered in row 17. Row 18 is the addend. The 19 rows are reduced three
  // into two per level, 19-13-9-6-4-3-2, inside the register's enable.
  for (genvar index = 0; index < 2; index++) begin : g_multiplier
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    always_ff @(posedge clk) begin
      logic [WIDTH-1:0] wide;
      logic [WIDTH-1:0] row [ROWS];
      logic [WIDTH-1:0] level1 [13];
      logic [WIDTH-1:0] level2 [9];
      logic [WIDTH-1:0] level3 [6];
      logic [WIDTH-1:0] level4 [4];
      logic [WIDTH-1:0] level5 [3];
      if (product_step) begin
        wide = WIDTH'(mul_b[index]);
        for (int i = 0; i < 17; i++) begin
          if (!mul_a[index][i]) begin
            row[i] = '0;
          end else if ((i == 16) != mul_negate[index]) begin
            row[i] = ~wide << i;
          end else begin
            row[i] = wide << i;
          end
        end
        row[17] = mul_negate[index] ? WIDTH'(mul_a[index][15:0]) : WIDTH'({mul_a[index][16], 16'd0});
        row[18] = mul_k[index];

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

  // strobes, each in the cycle after its value is registered
  logic recip_strobe;
  logic l_strobe;
  logic u_strobe;
  logic saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      recip_strobe <= 1'b0;
      l_strobe     <= 1'b0;
      u_strobe     <= 1'b0;
      saturated_q  <= 1'b0;
    end else begin
      recip_strobe <= (step == NR_RESULT);
      l_strobe     <= (step == L_RESULT);
      u_strobe     <= (step == U_RESULT);
      saturated_q  <= ((step == L_RESULT) && (outside16(l_round_re) || outside16(l_round_im)))
                   || ((step == U_RESULT) && (outside16(u_round_re) || outside16(u_round_im)));
    end
  end

  // outputs
  assign lead         = lead_q;
  assign lead_write   = (step == SEED);
  assign mantissa     = mantissa_q;
  assign recip        = recip_q;
  assign recip_write  = recip_strobe;
  assign vn_take      = (step == L_PRODUCT) && vn_valid;
  assign l_write      = l_strobe;
  assign l_value      = {l_im_q, l_re_q};
  assign u_write      = u_strobe;
  assign u_value      = {u_im_q, u_re_q};
  assign partial_take = (step == D_RESULT) && partial_valid;
  assign clamp        = (step == NORMALIZE) && below_floor;
  assign saturated    = saturated_q;
  assign busy         = (step != IDLE);

  // The next column's pivot is registered this cycle or was last cycle, so
  // its leading one is known within two cycles.
  assign next_lead_soon   = ((step == D_RESULT) && partial_valid) || (step == NORMALIZE);
  assign next_lead_column = (step == D_RESULT) ? column + 3'd1 : column;

endmodule
