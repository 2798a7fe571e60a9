// Inverter: regularized LDL factors of the eight pilots at the start of a slot.
//
// For each pilot it sums the member covariances read from the covariance RAMs
// (first the diagonal, to find the normalization eQ, then every entry), and
// keeps Qn in a 36-entry register file. The LDL runs column by column: the
// pivot unit makes the reciprocal and the first subdiagonal, and the lanes,
// driven together as one SIMD group over consecutive rows, make the rest of L
// and U and the sums of the next column. L replaces Qn in place, U has its own
// file. Finally the factors are shifted by eL and written to matrix 20 + p.
module ce_inverter
  import ce_part_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               start,
  output logic               done,

  // active settings
  input  logic [15:0]        sig,
  input  logic [19:0][2:0]   cov_pilot,
  input  logic [19:0]        cov_member,

  // covariance RAMs, data three cycles after a read request
  output logic [1:0]         ram_ce,
  output logic [1:0]         ram_we,
  output logic [1:0][7:0]    ram_addr,
  output logic [1:0][63:0]   ram_wdata,
  input  logic [1:0][63:0]   ram_rdata,

  // lanes
  output lane_op_t           lane_op [LANES],
  input  lane_res_t          lane_res [LANES],

  // per-pilot exponents for the filter
  output logic [7:0][2:0]    factor_el,
  output logic [7:0][5:0]    factor_emin,

  output logic               err_pivot,
  output logic               err_sat
);

  // Requests go out through our own register, so read data arrives four
  // cycles after a request is decided.
  localparam int READ_LATENCY = 4;

  // The last term of a column sum may issue once the pivot unit announces the
  // next leading one, which is then readable within LEAD_NOTICE cycles. The
  // result cannot return sooner than through the op register and a lane.
  localparam int LEAD_NOTICE      = 3;
  localparam int LANE_LATENCY_MIN = 5;

  if (LANE_LATENCY_MIN + 1 < LEAD_NOTICE) begin : g_lead_check
    $error("a column sum could return before the leading one it is rounded with");
  end

  typedef enum logic [3:0] {
    IDLE,
    DIAG_SUM,
    DIAG_DRAIN,
    ENTRY_SUM,
    ENTRY_DRAIN,
    LDL,
    WRITE,
    NEXT
  } state_t;

  typedef enum logic [2:0] {
    OP_FIRST_PIVOT,
    OP_FIRST_COLUMN,
    OP_PARTIAL,
    OP_L,
    OP_U,
    OP_COLUMN
  } phase_t;

  typedef enum logic [2:0] {
    KIND_PIVOT,
    KIND_PARTIAL,
    KIND_L,
    KIND_U,
    KIND_VN
  } kind_t;

  // The reset port arrives late in the cycle and fans out to most of the
  // flops here, so it is taken through a flop of our own first. The inverter
  // then leaves reset one cycle after the rest of the partition, long before
  // it can be started.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  state_t state;
  logic [2:0] pilot;

  // member scan
  logic [19:0] member_mask;
  logic        any_member;
  logic [4:0]  first_member;
  logic [4:0]  member;
  logic [4:0]  next_member;
  logic        more_members;

  always_comb begin
    for (int c = 0; c < 20; c++) begin
      member_mask[c] = cov_member[c] && (cov_pilot[c] == pilot);
    end
  end

  assign any_member = |member_mask;

  always_comb begin
    first_member = 5'd0;
    for (int c = 19; c >= 0; c--) begin
      if (member_mask[c]) begin
        first_member = 5'(c);
      end
    end
  end

  always_comb begin
    next_member  = 5'd0;
    more_members = 1'b0;
    for (int c = 19; c >= 0; c--) begin
      if (member_mask[c] && (5'(c) > member)) begin
        next_member  = 5'(c);
        more_members = 1'b1;
      end
    end
  end

  // sum reads
  logic [3:0] sum_step;
  logic       sum_read;
  logic       sum_first;
  logic       sum_last;
  logic [7:0] matrix_base;

  assign matrix_base = 8'(member) * 8'd9;

  logic [READ_LATENCY-1:0]      pipe_valid;
  logic [READ_LATENCY-1:0]      pipe_first;
  logic [READ_LATENCY-1:0]      pipe_last;
  logic [READ_LATENCY-1:0]      pipe_zero;
  logic [READ_LATENCY-1:0][3:0] pipe_step;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], sum_read};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[READ_LATENCY-2:0], sum_first};
    pipe_last  <= {pipe_last[READ_LATENCY-2:0], sum_last};
    pipe_zero  <= {pipe_zero[READ_LATENCY-2:0], !any_member};
    pipe_step  <= {pipe_step[READ_LATENCY-2:0], sum_step};
  end

  // read data register
  logic             data_valid;
  logic             data_first;
  logic             data_last;
  logic [3:0]       data_step;
  logic [1:0][63:0] data;
  logic [3:0]       data_diagonal;
  logic             reads_pending;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= pipe_valid[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] row_col;
    data_first <= pipe_first[READ_LATENCY-1];
    data_last  <= pipe_last[READ_LATENCY-1];
    data_step  <= pipe_step[READ_LATENCY-1];
    for (int ram = 0; ram < 2; ram++) begin
      data[ram] <= pipe_zero[READ_LATENCY-1] ? 64'd0 : ram_rdata[ram];
    end
    for (int part = 0; part < 4; part++) begin
      row_col = entry_row_col(6'(4 * pipe_step[READ_LATENCY-1] + 4'(part)));
      data_diagonal[part] <= (row_col[5:3] == row_col[2:0]);
    end
  end

  assign reads_pending = (pipe_valid != '0) || data_valid;

  // diagonal sums
  // Diagonal i comes from one RAM, one of the four diagonal steps and one
  // half of the word, so every sum has its own adder and no read multiplexer.
  function automatic logic [15:0] diag_word(input int i, input logic [1:0][63:0] word);
    case (i)
      0:       return word[0][15:0];
      1:       return word[0][15:0];
      2:       return word[1][47:32];
      3:       return word[0][47:32];
      4:       return word[1][15:0];
      5:       return word[1][15:0];
      6:       return word[0][47:32];
      default: return word[1][47:32];
    endcase
  endfunction

  function automatic logic [1:0] diag_step(input int i);
    case (i)
      0, 2:    return 2'd0;
      1, 4:    return 2'd1;
      3, 5:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  logic signed [21:0] diag_sum [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (state == IDLE || state == NEXT) begin
        diag_sum[i] <= 22'({1'b0, sig});
      end else if ((state == DIAG_SUM || state == DIAG_DRAIN) && data_valid && data_step[1:0] == diag_step(i)) begin
        diag_sum[i] <= diag_sum[i] + 22'(signed'(diag_word(i, data)));
      end
    end
  end

  // normalization shift: smallest eQ with rnd(M, eQ) <= 32767
  // The maximum runs as a free-running tree of three register stages and the
  // threshold search as a fourth. The sums are final once the diagonal reads
  // drain, and the first entry sum is done no sooner than seven cycles later,
  // so norm_shift_q has settled by its first use.
  logic signed [21:0] peak_pair [4];
  logic signed [21:0] peak_quad [2];
  logic signed [21:0] peak;
  logic [2:0]         norm_shift;
  logic [2:0]         norm_shift_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      peak_pair[k] <= (diag_sum[2 * k + 1] > diag_sum[2 * k]) ? diag_sum[2 * k + 1] : diag_sum[2 * k];
    end
    for (int k = 0; k < 2; k++) begin
      peak_quad[k] <= (peak_pair[2 * k + 1] > peak_pair[2 * k]) ? peak_pair[2 * k + 1] : peak_pair[2 * k];
    end
    peak <= (peak_quad[1] > peak_quad[0]) ? peak_quad[1] : peak_quad[0];
    norm_shift_q <= norm_shift;
  end

  always_comb begin
    norm_shift = 3'd7;
    for (int k = 6; k >= 1; k--) begin
      if (26'(peak) < (26'sd1 <<< (15 + k)) - (26'sd1 <<< (k - 1))) begin
        norm_shift = 3'(k);
      end
    end
    if (peak <= 22'sd32767) begin
      norm_shift = 3'd0;
    end
  end

  // entry sums, four entries a word pair
  logic signed [21:0] entry_re [4];
  logic signed [21:0] entry_im [4];
  logic signed [21:0] add_re [4];
  logic signed [21:0] add_im [4];
  logic signed [21:0] base_re [4];
  logic signed [21:0] base_im [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      add_re[part] = 22'(signed'(data[part / 2][32 * (part % 2) +: 16]));
      add_im[part] = 22'(signed'(data[part / 2][32 * (part % 2) + 16 +: 16]));
      if (data_first) begin
        base_re[part] = data_diagonal[part] ? 22'({1'b0, sig}) : 22'sd0;
        base_im[part] = 22'sd0;
      end else begin
        base_re[part] = entry_re[part];
        base_im[part] = entry_im[part];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ENTRY_SUM || state == ENTRY_DRAIN) && data_valid) begin
      for (int part = 0; part < 4; part++) begin
        entry_re[part] <= base_re[part] + add_re[part];
        entry_im[part] <= base_im[part] + add_im[part];
      end
    end
  end

  logic       entry_done;
  logic [3:0] entry_pair;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      entry_done <= 1'b0;
    end else begin
      entry_done <= (state == ENTRY_SUM || state == ENTRY_DRAIN) && data_valid && data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_last) begin
      entry_pair <= data_step;
    end
  end

  // rounding of the sums into Qn
  function automatic logic signed [15:0] normalize(input logic signed [21:0] value, input logic [2:0] shift,
                                                   output logic saturated);
    logic signed [22:0] rounded;
    rounded = (shift == 3'd0) ? 23'(value) : ((23'(value) + (23'sd1 <<< (shift - 3'd1))) >>> shift);
    saturated = (rounded > 23'sd32767) || (rounded < -23'sd32768);
    if (rounded > 23'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -23'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Qn of the four entries of a word pair, one register stage
  logic        qn_valid;
  logic [3:0]  qn_pair;
  logic [31:0] qn [4];
  logic        qn_saturated;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      qn_valid <= 1'b0;
    end else begin
      qn_valid <= entry_done;
    end
  end

  always_ff @(posedge clk) begin
    logic sat_re;
    logic sat_im;
    logic any_sat;
    any_sat = 1'b0;
    for (int part = 0; part < 4; part++) begin
      qn[part][15:0]  <= normalize(entry_re[part], norm_shift_q, sat_re);
      qn[part][31:16] <= normalize(entry_im[part], norm_shift_q, sat_im);
      any_sat = any_sat || sat_re || sat_im;
    end
    qn_pair      <= entry_pair;
    qn_saturated <= entry_done && any_sat;
  end

  // shifts k = 1 to 5 by which both parts of an entry still fit 16 bits
  function automatic logic [5:1] el_mask(input logic [31:0] value);
    logic signed [31:0] part_re;
    logic signed [31:0] part_im;
    for (int k = 1; k < 6; k++) begin
      part_re = 32'(signed'(value[15:0])) <<< k;
      part_im = 32'(signed'(value[31:16])) <<< k;
      el_mask[k] = (part_re <= 32'sd32767) && (part_re >= -32'sd32768)
                && (part_im <= 32'sd32767) && (part_im >= -32'sd32768);
    end
  endfunction

  // row and column of every stored entry, as constants for the loops over entries
  function automatic logic [35:0][5:0] row_col_table();
    for (int e = 0; e < 36; e++) begin
      row_col_table[e] = entry_row_col(6'(e));
    end
  endfunction

  localparam logic [35:0][5:0] ENTRY_ROW_COL = row_col_table();

  // factor files
  // Both files are kept as nine groups of four entries, the grouping of the
  // RAM word pairs, so that loading Qn and writing back the factors index a
  // group rather than any of 36 entries.
  logic [31:0] lfile [9][4];
  logic [31:0] ufile [9][4];
  logic [35:0] l_ready;
  logic [35:0] u_ready;
  logic [31:0] vn_buffer [8];
  logic [7:0]  vn_ready;
  logic [15:0] column_recip [8];
  logic [15:0] column_mantissa [8];
  logic [4:0]  column_lead [8];
  logic [3:0]  column_shift [8];
  logic [4:0]  lead_min;
  logic [7:0]  recip_ready;
  logic [7:0]  lead_ready;
  logic signed [39:0] partial_q;
  logic        partial_ready;
  logic [5:0]  el_fits;

  // pivot unit
  logic               pivot_start;
  logic signed [39:0] pivot_start_value;
  logic [2:0]         pivot_column;
  logic               pivot_lead_write;
  logic               pivot_recip_write;
  logic [4:0]         pivot_lead;
  logic [15:0]        pivot_mantissa;
  logic [15:0]        pivot_recip;
  logic               pivot_vn_take;
  logic               pivot_l_write;
  logic [31:0]        pivot_l;
  logic               pivot_u_write;
  logic [31:0]        pivot_u;
  logic               pivot_partial_take;
  logic               pivot_clamp;
  logic               pivot_saturated;
  logic               pivot_busy;
  logic               pivot_lead_soon;
  logic [2:0]         pivot_next_row;
  logic [2:0]         pivot_step_column;
  logic [5:0]         pivot_sub_entry;
  logic               pivot_vn_valid;
  logic [31:0]        pivot_vn;

  assign pivot_next_row  = pivot_column + 3'd1;
  assign pivot_sub_entry = entry_index(pivot_column, pivot_next_row);

  ce_pivot u_pivot (
    .clk           (clk),
    .rst_n         (!reset),
    .flush         (flush),
    .start         (pivot_start),
    .start_pivot   (pivot_start_value),
    .vn_valid      (pivot_vn_valid),
    .vn_re         (pivot_vn[15:0]),
    .vn_im         (pivot_vn[31:16]),
    .partial_valid (partial_ready),
    .partial       (partial_q),
    .column        (pivot_column),
    .lead_write    (pivot_lead_write),
    .recip_write   (pivot_recip_write),
    .lead          (pivot_lead),
    .mantissa      (pivot_mantissa),
    .recip         (pivot_recip),
    .vn_take       (pivot_vn_take),
    .l_write       (pivot_l_write),
    .l_value       (pivot_l),
    .u_write       (pivot_u_write),
    .u_value       (pivot_u),
    .partial_take  (pivot_partial_take),
    .clamp         (pivot_clamp),
    .saturated     (pivot_saturated),
    .busy          (pivot_busy),
    .next_lead_soon   (pivot_lead_soon),
    .next_lead_column (pivot_step_column)
  );

  // entry of the L file as seen by one lane
  function automatic logic [31:0] lane_read(input int lane, input logic [5:0] entry);
    logic [31:0] value;
    value = '0;
    for (int e = 0; e < 36; e++) begin
      if (int'(ENTRY_ROW_COL[e][2:0]) % LANES == lane && entry == 6'(e)) begin
        value = value | lfile[e / 4][e % 4];
      end
    end
    return value;
  endfunction

  // LDL op sequence
  // The counters name the next op. It is decoded into the pending register,
  // checked there against the ready flags and read from the files into the op
  // register, which drives the lanes. Within a column the partial sum goes
  // first, then L, the sums of the next column and last U, which those sums
  // do not need, so that their early terms cover the wait for L.
  phase_t     phase;
  logic [2:0] column;
  logic [2:0] group;
  logic [3:0] term;
  logic       ops_done;

  logic [3:0] row_low;
  logic [3:0] phase_groups;
  logic [3:0] phase_terms;
  logic [2:0] phase_column;

  always_comb begin
    case (phase)
      OP_FIRST_PIVOT: begin
        row_low      = 4'd0;
        phase_terms  = 4'd1;
        phase_column = 3'd0;
      end
      OP_FIRST_COLUMN: begin
        row_low      = 4'd1;
        phase_terms  = 4'd1;
        phase_column = 3'd0;
      end
      OP_PARTIAL: begin
        row_low      = 4'(column) + 4'd1;
        phase_terms  = 4'(column) + 4'd1;
        phase_column = column + 3'd1;
      end
      OP_L, OP_U: begin
        row_low      = 4'(column) + 4'd2;
        phase_terms  = 4'd1;
        phase_column = column;
      end
      default: begin
        row_low      = 4'(column) + 4'd2;
        phase_terms  = 4'(column) + 4'd2;
        phase_column = column + 3'd1;
      end
    endcase
  end

  assign phase_groups = (phase == OP_FIRST_PIVOT || phase == OP_PARTIAL) ? 4'd1
                      : 4'((5'd8 - 5'(row_low) + 5'(LANES - 1)) / 5'(LANES));

  // Row i always runs on lane i mod LANES, so every entry of the files is
  // written and read by one lane only.
  logic [3:0] lane_row [LANES];
  logic       lane_active [LANES];
  logic       term_first;
  logic       term_last;
  logic [2:0] mac_column;
  logic [5:0] lane_entry [LANES];

  assign term_first = (term == 4'd0);
  assign term_last  = (term == phase_terms - 4'd1);
  assign mac_column = 3'(term - 4'd1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane]    = row_low + 4'((lane + 8 * LANES - int'(row_low)) % LANES) + 4'(group) * 4'(LANES);
      lane_active[lane] = (lane_row[lane] <= 4'd7)
                       && !((phase == OP_FIRST_PIVOT || phase == OP_PARTIAL) && lane_row[lane] != row_low);
      if (phase == OP_L) begin
        lane_entry[lane] = 6'd0;
      end else if (phase == OP_U) begin
        lane_entry[lane] = entry_index(column, lane_row[lane][2:0]);
      end else if (term_first) begin
        lane_entry[lane] = entry_index(phase_column, lane_row[lane][2:0]);
      end else begin
        lane_entry[lane] = entry_index(mac_column, lane_row[lane][2:0]);
      end
    end
  end

  // pending op
  logic       pending_valid;
  phase_t     pending_phase;
  logic [2:0] pending_column;
  logic [2:0] pending_phase_column;
  logic       pending_first;
  logic       pending_last;
  logic [5:0] pending_ufile_entry;
  logic       pending_active [LANES];
  logic [2:0] pending_row [LANES];
  logic [5:0] pending_entry [LANES];
  logic       take;
  logic       issue;

  assign take = (state == LDL) && !ops_done && (!pending_valid || issue);

  always_ff @(posedge clk) begin
    if (reset || flush || state != LDL) begin
      phase    <= OP_FIRST_PIVOT;
      column   <= 3'd0;
      group    <= 3'd0;
      term     <= 4'd0;
      ops_done <= 1'b0;
    end else if (take) begin
      if (!term_last) begin
        term <= term + 4'd1;
      end else begin
        term <= 4'd0;
        if (4'(group) != phase_groups - 4'd1) begin
          group <= group + 3'd1;
        end else begin
          group <= 3'd0;
          case (phase)
            OP_FIRST_PIVOT:  phase <= OP_FIRST_COLUMN;
            OP_FIRST_COLUMN: phase <= OP_PARTIAL;
            OP_PARTIAL:      phase <= (column == 3'd6) ? OP_PARTIAL : OP_L;
            OP_L:            phase <= OP_COLUMN;
            OP_COLUMN:       phase <= OP_U;
            default: begin
              phase  <= OP_PARTIAL;
              column <= column + 3'd1;
            end
          endcase
          if (phase == OP_PARTIAL && column == 3'd6) begin
            ops_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush || state != LDL) begin
      pending_valid <= 1'b0;
    end else if (take) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_phase        <= phase;
      pending_column       <= column;
      pending_phase_column <= phase_column;
      pending_first        <= term_first;
      pending_last         <= term_last;
      pending_ufile_entry  <= entry_index(mac_column, phase_column);
      for (int lane = 0; lane < LANES; lane++) begin
        pending_active[lane] <= lane_active[lane];
        pending_row[lane]    <= lane_row[lane][2:0];
        pending_entry[lane]  <= lane_entry[lane];
      end
    end
  end

  // leading ones known, or known by the time a result could return
  logic [7:0] lead_known;

  always_comb begin
    lead_known = lead_ready;
    if (pivot_lead_soon) begin
      lead_known[pivot_step_column] = 1'b1;
    end
  end

  // readiness and operands of the pending op
  logic        lane_ok [LANES];
  logic [31:0] read_value [LANES];
  logic [31:0] ufile_value;
  lane_op_t    next_op [LANES];
  kind_t       pending_kind;

  always_comb begin
    case (pending_phase)
      OP_FIRST_PIVOT: pending_kind = KIND_PIVOT;
      OP_PARTIAL:     pending_kind = KIND_PARTIAL;
      OP_L:           pending_kind = KIND_L;
      OP_U:           pending_kind = KIND_U;
      default:        pending_kind = KIND_VN;
    endcase
  end

  assign ufile_value = ufile[pending_ufile_entry[5:2]][pending_ufile_entry[1:0]];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] row;
      row = pending_row[lane];
      read_value[lane] = lane_read(lane, pending_entry[lane]);
      next_op[lane]    = '0;
      case (pending_phase)
        OP_L: begin
          next_op[lane].a_re  = {1'b0, column_recip[pending_column]};
          next_op[lane].b_re  = 20'(signed'(vn_buffer[row][15:0]));
          next_op[lane].b_im  = 20'(signed'(vn_buffer[row][31:16]));
          next_op[lane].shift = 6'd16;
          next_op[lane].tag   = {3'd0, 3'(KIND_L), row, pending_column};
          lane_ok[lane] = recip_ready[pending_column] && vn_ready[row];
        end
        OP_U: begin
          next_op[lane].a_re  = 17'(signed'(read_value[lane][15:0]));
          next_op[lane].a_im  = -17'(signed'(read_value[lane][31:16]));
          next_op[lane].b_re  = {4'd0, column_mantissa[pending_column]};
          next_op[lane].shift = 6'd35 - 6'(column_lead[pending_column]);
          next_op[lane].tag   = {3'd0, 3'(KIND_U), row, pending_column};
          lane_ok[lane] = l_ready[pending_entry[lane]];
        end
        default: begin
          if (pending_first) begin
            next_op[lane].a_re = 17'(signed'(read_value[lane][15:0]));
            next_op[lane].a_im = -17'(signed'(read_value[lane][31:16]));
            next_op[lane].b_re = 20'sd1024;
            lane_ok[lane] = 1'b1;
          end else begin
            next_op[lane].a_re = -17'(signed'(read_value[lane][15:0]));
            next_op[lane].a_im = -17'(signed'(read_value[lane][31:16]));
            next_op[lane].b_re = 20'(signed'(ufile_value[15:0]));
            next_op[lane].b_im = 20'(signed'(ufile_value[31:16]));
            lane_ok[lane] = l_ready[pending_entry[lane]] && u_ready[pending_ufile_entry];
          end
          next_op[lane].tag = {3'd0, 3'(pending_kind), row, pending_phase_column};
          if (pending_kind == KIND_VN && pending_last) begin
            lane_ok[lane] = lane_ok[lane] && lead_known[pending_phase_column];
          end
        end
      endcase
      next_op[lane].first = pending_first;
      next_op[lane].last  = pending_last;
    end
  end

  always_comb begin
    issue = pending_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_active[lane] && !lane_ok[lane]) begin
        issue = 1'b0;
      end
    end
  end

  // op register
  lane_op_t op_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      op_q[lane]       <= next_op[lane];
      op_q[lane].valid <= !reset && !flush && issue && pending_active[lane];
    end
  end

  assign lane_op = op_q;

  // lane results
  logic [2:0]  result_kind [LANES];
  logic [2:0]  result_row [LANES];
  logic [2:0]  result_column [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_kind[lane]   = lane_res[lane].tag[8:6];
      result_row[lane]    = lane_res[lane].tag[5:3];
      result_column[lane] = lane_res[lane].tag[2:0];
    end
  end

  // L and U results, one register stage before the files
  logic        factor_valid [LANES];
  logic        factor_is_l [LANES];
  logic [5:0]  factor_entry [LANES];
  logic [31:0] factor_value [LANES];
  logic        factor_over [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset || flush) begin
        factor_valid[lane] <= 1'b0;
      end else begin
        factor_valid[lane] <= lane_res[lane].valid
                           && (result_kind[lane] == 3'(KIND_L) || result_kind[lane] == 3'(KIND_U));
      end
      factor_is_l[lane]  <= (result_kind[lane] == 3'(KIND_L));
      factor_entry[lane] <= entry_index(result_column[lane], result_row[lane]);
      factor_value[lane] <= {sat16(lane_res[lane].im), sat16(lane_res[lane].re)};
      factor_over[lane]  <= over16(lane_res[lane].re) || over16(lane_res[lane].im);
    end
  end

  // rounding of column sums into vn, two stages
  // vn = sat16((acc >>> s) + bit s-1 of acc) with s = n - 10, which equals
  // sat16(rnd(acc, s)). The first stage clamps acc >>> s to 18 bits, which
  // keeps every value that saturates beyond 16 bits after the increment.
  logic               vn_stage_valid [LANES];
  logic [2:0]         vn_stage_row [LANES];
  logic signed [17:0] vn_stage_re [LANES];
  logic signed [17:0] vn_stage_im [LANES];
  logic               vn_stage_carry_re [LANES];
  logic               vn_stage_carry_im [LANES];

  function automatic logic signed [17:0] clamp18(input logic signed [39:0] value);
    if (value > 40'sd65535) begin
      return 18'sd65535;
    end else if (value < -40'sd65536) begin
      return -18'sd65536;
    end
    return value[17:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] shift;
      shift = column_shift[result_column[lane]];
      if (reset || flush) begin
        vn_stage_valid[lane] <= 1'b0;
      end else begin
        vn_stage_valid[lane] <= lane_res[lane].valid && (result_kind[lane] == 3'(KIND_VN));
      end
      vn_stage_row[lane]      <= result_row[lane];
      vn_stage_re[lane]       <= clamp18(lane_res[lane].re >>> shift);
      vn_stage_im[lane]       <= clamp18(lane_res[lane].im >>> shift);
      vn_stage_carry_re[lane] <= (shift != 4'd0) && lane_res[lane].re[{2'b00, shift - 4'd1}];
      vn_stage_carry_im[lane] <= (shift != 4'd0) && lane_res[lane].im[{2'b00, shift - 4'd1}];
    end
  end

  logic signed [39:0] vn_round_re [LANES];
  logic signed [39:0] vn_round_im [LANES];
  logic [31:0]        vn_value [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vn_round_re[lane] = 40'(vn_stage_re[lane]) + 40'(vn_stage_carry_re[lane]);
      vn_round_im[lane] = 40'(vn_stage_im[lane]) + 40'(vn_stage_carry_im[lane]);
      vn_value[lane]    = {sat16(vn_round_im[lane]), sat16(vn_round_re[lane])};
    end
  end

  // vn for the pivot, registered from the buffer or from the rounding
  // The register holds what vn_buffer and vn_ready hold in the next cycle, so
  // it also drops the flag in the cycle that a lane takes the entry.
  logic [7:0] vn_clear;

  always_comb begin
    vn_clear = '0;
    if (pivot_vn_take) begin
      vn_clear[pivot_next_row] = 1'b1;
    end
    if (issue && pending_phase == OP_L) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_active[lane]) begin
          vn_clear[pending_row[lane]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pivot_vn       <= vn_buffer[pivot_next_row];
    pivot_vn_valid <= vn_ready[pivot_next_row] && !vn_clear[pivot_next_row];
    for (int lane = 0; lane < LANES; lane++) begin
      if (vn_stage_valid[lane] && vn_stage_row[lane] == pivot_next_row) begin
        pivot_vn       <= vn_value[lane];
        pivot_vn_valid <= 1'b1;
      end
    end
  end

  // file updates
  logic pilot_start;

  assign pilot_start = (state == ENTRY_DRAIN) && !reads_pending && !entry_done && !qn_valid;

  // The files are updated through a next state and loaded whole, so that
  // simulation does not queue up to five writes for each of the 72 entries.
  logic [31:0] lfile_next [9][4];
  logic [31:0] ufile_next [9][4];

  always_comb begin
    lfile_next = lfile;
    ufile_next = ufile;
    for (int e = 0; e < 36; e++) begin
      int lane;
      int lower;
      int upper;
      upper = int'(ENTRY_ROW_COL[e][2:0]);
      lower = int'(ENTRY_ROW_COL[e][5:3]);
      lane  = upper % LANES;
      if (qn_valid && qn_pair == 4'(e / 4)) begin
        lfile_next[e / 4][e % 4] = qn[e % 4];
      end
      if (upper == lower + 1 && pivot_l_write && pivot_sub_entry == 6'(e)) begin
        lfile_next[e / 4][e % 4] = pivot_l;
      end
      if (upper != lower && factor_valid[lane] && factor_is_l[lane] && factor_entry[lane] == 6'(e)) begin
        lfile_next[e / 4][e % 4] = factor_value[lane];
      end
      if (upper == lower + 1 && pivot_u_write && pivot_sub_entry == 6'(e)) begin
        ufile_next[e / 4][e % 4] = pivot_u;
      end
      if (upper != lower && factor_valid[lane] && !factor_is_l[lane] && factor_entry[lane] == 6'(e)) begin
        ufile_next[e / 4][e % 4] = factor_value[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    lfile <= lfile_next;
    ufile <= ufile_next;
  end

  logic [5:0] new_fits;

  always_comb begin
    new_fits = '1;
    if (pivot_l_write) begin
      new_fits = new_fits & {el_mask(pivot_l), 1'b1};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (factor_valid[lane] && factor_is_l[lane]) begin
        new_fits = new_fits & {el_mask(factor_value[lane]), 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l_ready       <= '0;
      u_ready       <= '0;
      vn_ready      <= '0;
      recip_ready   <= '0;
      lead_ready    <= '0;
      partial_ready <= 1'b0;
      el_fits       <= '1;
    end else if (flush || pilot_start) begin
      l_ready       <= '0;
      u_ready       <= '0;
      vn_ready      <= '0;
      recip_ready   <= '0;
      lead_ready    <= '0;
      partial_ready <= 1'b0;
      el_fits       <= '1;
    end else begin
      if (pivot_l_write) begin
        l_ready[pivot_sub_entry] <= 1'b1;
      end
      el_fits <= el_fits & new_fits;
      if (pivot_u_write) begin
        u_ready[pivot_sub_entry] <= 1'b1;
      end
      vn_ready <= vn_ready & ~vn_clear;
      if (pivot_partial_take) begin
        partial_ready <= 1'b0;
      end
      if (pivot_lead_write) begin
        lead_ready[pivot_column] <= 1'b1;
      end
      if (pivot_recip_write) begin
        recip_ready[pivot_column] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_res[lane].valid && result_kind[lane] == 3'(KIND_PARTIAL)) begin
          partial_ready <= 1'b1;
        end
        if (factor_valid[lane]) begin
          if (factor_is_l[lane]) begin
            l_ready[factor_entry[lane]] <= 1'b1;
          end else begin
            u_ready[factor_entry[lane]] <= 1'b1;
          end
        end
        if (vn_stage_valid[lane]) begin
          vn_ready[vn_stage_row[lane]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (vn_stage_valid[row % LANES] && vn_stage_row[row % LANES] == 3'(row)) begin
        vn_buffer[row] <= vn_value[row % LANES];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_res[lane].valid && result_kind[lane] == 3'(KIND_PARTIAL)) begin
        partial_q <= lane_res[lane].re;
      end
    end
    if (pivot_lead_write) begin
      column_lead[pivot_column]  <= pivot_lead;
      column_shift[pivot_column] <= 4'(pivot_lead - 5'd10);
      lead_min <= (pivot_column == 3'd0 || pivot_lead < lead_min) ? pivot_lead : lead_min;
    end
    if (pivot_recip_write) begin
      column_recip[pivot_column]    <= pivot_recip;
      column_mantissa[pivot_column] <= pivot_mantissa;
    end
  end

  assign pivot_start       = lane_res[0].valid && (result_kind[0] == 3'(KIND_PIVOT));
  assign pivot_start_value = lane_res[0].re;

  // exponents of the finished factors
  // emin = min over i of de[i] = min over i of n[i], plus 6 + eQ.
  logic [2:0] el;
  logic [7:0] de [8];
  logic [5:0] emin;

  always_comb begin
    logic all_fit;
    el      = 3'd0;
    all_fit = 1'b1;
    for (int k = 1; k < 6; k++) begin
      all_fit = all_fit && el_fits[k];
      if (all_fit) begin
        el = 3'(k);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      de[i] = 8'(column_lead[i]) + 8'd6 + 8'(norm_shift_q);
    end
    emin = 6'(lead_min) + 6'd6 + 6'(norm_shift_q);
  end

  // stored form
  logic [4:0]  write_word;
  logic [31:0] stored [2];

  always_comb begin
    logic [5:0]  entry;
    logic [5:0]  row_col;
    logic [31:0] value;
    for (int half = 0; half < 2; half++) begin
      entry   = {write_word, 1'(half)};
      row_col = entry_row_col(entry);
      value   = lfile[write_word[4:1]][{write_word[0], 1'(half)}];
      if (row_col[5:3] == row_col[2:0]) begin
        stored[half] = {5'd0, el, de[row_col[2:0]], column_recip[row_col[2:0]]};
      end else begin
        stored[half] = {value[31:16] << el, value[15:0] << el};
      end
    end
  end

  // pilot state machine
  logic ldl_finished;

  always_comb begin
    ldl_finished = ops_done && !pending_valid && !pivot_busy && recip_ready[7];
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_q[lane].valid || lane_res[lane].valid || factor_valid[lane] || vn_stage_valid[lane]) begin
        ldl_finished = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state       <= IDLE;
      pilot       <= 3'd0;
      member      <= 5'd0;
      sum_step    <= 4'd0;
      write_word  <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NEXT;
            pilot <= 3'd0;
          end
        end
        NEXT: begin
          state    <= DIAG_SUM;
          member   <= first_member;
          sum_step <= 4'd0;
        end
        DIAG_SUM: begin
          if (sum_step == 4'd3) begin
            sum_step <= 4'd0;
            if (more_members) begin
              member <= next_member;
            end else begin
              state <= DIAG_DRAIN;
            end
          end else begin
            sum_step <= sum_step + 4'd1;
          end
        end
        DIAG_DRAIN: begin
          if (!reads_pending) begin
            state    <= ENTRY_SUM;
            member   <= first_member;
            sum_step <= 4'd0;
          end
        end
        ENTRY_SUM: begin
          if (more_members) begin
            member <= next_member;
          end else begin
            member <= first_member;
            if (sum_step == 4'd8) begin
              state <= ENTRY_DRAIN;
            end else begin
              sum_step <= sum_step + 4'd1;
            end
          end
        end
        ENTRY_DRAIN: begin
          if (pilot_start) begin
            state <= LDL;
          end
        end
        LDL: begin
          if (ldl_finished) begin
            state       <= WRITE;
            write_word  <= 5'd0;
          end
        end
        WRITE: begin
          if (write_word == 5'd17) begin
            if (pilot == 3'd7) begin
              state <= IDLE;
            end else begin
              state <= NEXT;
              pilot <= pilot + 3'd1;
            end
          end else begin
            write_word <= write_word + 5'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign sum_read  = (state == DIAG_SUM) || (state == ENTRY_SUM);
  assign sum_first = (state == DIAG_SUM) ? (member == first_member && sum_step == 4'd0) : (member == first_member);
  assign sum_last  = (state == ENTRY_SUM) && !more_members;

  // RAM requests, registered
  logic [7:0] diag_address [2];

  always_comb begin
    case (sum_step[1:0])
      2'd0: begin
        diag_address[0] = 8'd0;
        diag_address[1] = 8'd3;
      end
      2'd1: begin
        diag_address[0] = 8'd2;
        diag_address[1] = 8'd6;
      end
      2'd2: begin
        diag_address[0] = 8'd5;
        diag_address[1] = 8'd7;
      end
      default: begin
        diag_address[0] = 8'd8;
        diag_address[1] = 8'd8;
      end
    endcase
  end

  logic [7:0] factor_base;

  assign factor_base = (8'd20 + 8'(pilot)) * 8'd9;

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (reset || flush) begin
        ram_ce[ram] <= 1'b0;
      end else begin
        ram_ce[ram] <= sum_read || ((state == WRITE) && (write_word[0] == 1'(ram)));
      end
      ram_we[ram]    <= (state == WRITE);
      ram_wdata[ram] <= {stored[1], stored[0]};
      if (state == WRITE) begin
        ram_addr[ram] <= factor_base + 8'(write_word[4:1]);
      end else if (state == DIAG_SUM) begin
        ram_addr[ram] <= matrix_base + diag_address[ram];
      end else begin
        ram_addr[ram] <= matrix_base + 8'(sum_step);
      end
    end
  end

  // exponents kept for the filter
  always_ff @(posedge clk) begin
    if (reset) begin
      factor_el   <= '0;
      factor_emin <= '0;
    end else if (state == WRITE && write_word == 5'd0) begin
      factor_el[pilot]   <= el;
      factor_emin[pilot] <= emin;
    end
  end

  // flags, registered
  logic sat_event;

  always_comb begin
    sat_event = qn_saturated || pivot_saturated;
    for (int lane = 0; lane < LANES; lane++) begin
      if (factor_valid[lane] && factor_over[lane]) begin
        sat_event = 1'b1;
      end
      if (vn_stage_valid[lane] && (over16(vn_round_re[lane]) || over16(vn_round_im[lane]))) begin
        sat_event = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_sat   <= 1'b0;
      err_pivot <= 1'b0;
    end else begin
      err_sat   <= sat_event;
      err_pivot <= pivot_clamp;
    end
  end

  // The last factor word is in the request register while done is high, and
  // the sequencer still passes it on in that cycle.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      done <= 1'b0;
    end else begin
      done <= (state == WRITE) && (write_word == 5'd17) && (pilot == 3'd7);
    end
  end

endmodule
