// Shared types and helpers of the partition.
package ce_part_pkg;

  // One MAC request to a lane. The negate flags negate the real or imaginary
  // part of A inside the multiplier, exactly and at no cost in delay.
  typedef struct packed {
    logic               valid;
    logic               first;
    logic               last;
    logic [5:0]         shift;
    logic signed [16:0] a_re;
    logic signed [16:0] a_im;
    logic               negate_re;
    logic               negate_im;
    logic signed [19:0] b_re;
    logic signed [19:0] b_im;
    logic [11:0]        tag;
  } lane_op_t;

  // a finished sum, already shifted right by the request's shift
  typedef struct packed {
    logic               valid;
    logic [11:0]        tag;
    logic signed [39:0] re;
    logic signed [39:0] im;
  } lane_res_t;

  localparam lane_op_t LANE_IDLE = '0;

  // saturation to 16 and 20 bits
  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7fff;
    end else if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic over16(input logic signed [39:0] value);
    return (value > 40'sd32767) || (value < -40'sd32768);
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [39:0] value);
    if (value > 40'sd524287) begin
      return 20'sh7ffff;
    end else if (value < -40'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic over20(input logic signed [39:0] value);
    return (value > 40'sd524287) || (value < -40'sd524288);
  endfunction

  // entry index of (i, j), i <= j, in the stored upper triangle
  function automatic logic [5:0] entry_index(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] row_start;
    case (i)
      3'd0: row_start = 6'd0;
      3'd1: row_start = 6'd8;
      3'd2: row_start = 6'd15;
      3'd3: row_start = 6'd21;
      3'd4: row_start = 6'd26;
      3'd5: row_start = 6'd30;
      3'd6: row_start = 6'd33;
      default: row_start = 6'd35;
    endcase
    return row_start + {3'd0, j} - {3'd0, i};
  endfunction

  // row and column of a stored entry
  function automatic logic [5:0] entry_row_col(input logic [5:0] entry);
    logic [2:0] row;
    row = 3'd0;
    if (entry >= 6'd8)  row = 3'd1;
    if (entry >= 6'd15) row = 3'd2;
    if (entry >= 6'd21) row = 3'd3;
    if (entry >= 6'd26) row = 3'd4;
    if (entry >= 6'd30) row = 3'd5;
    if (entry >= 6'd33) row = 3'd6;
    if (entry >= 6'd35) row = 3'd7;
    return {row, 3'(entry - entry_index(row, row) + {3'd0, row})};
  endfunction

  // one step of the 16-bit Fibonacci LFSR (taps 16, 14, 13, 11)
  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

endpackage
