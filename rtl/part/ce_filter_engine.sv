// Filter engine of one lane: substitutions for one pilot, then rows of h.
//
// In the substitution phase the engine solves z = Q^-1 y for its own pilot:
// forward substitution row by row, pivot scaling, and back substitution from
// the last row up, each row a run of MACs into the lane accumulator. In the
// estimate phase the rows of the filter's beats are dealt to the lanes in
// turn, row 8b + i of the beat count b going to lane (8b + i) mod LANES, and
// each row reads z from the lane that solved the beat's job. A generator
// walks the program and reads operand A three cycles ahead into a small
// queue, from the covariance RAMs, reusing a word it has just read, or in
// the estimates from the filter's copy of the beat's matrix where there is
// one. The head of the queue issues to the lane once its operand B has
// reached the needed stage in the z file (y, w, t, z).
module ce_filter_engine
  import ce_part_pkg::*;
#(
  parameter int LANES       = 2,
  parameter int LANE        = 0,
  parameter bit BEAT_MATRIX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,

  // substitution phase
  input  logic                 z_start,
  input  logic [2:0]           z_pilot,
  input  logic [4:0]           subband,
  input  logic [2:0]           z_el,
  input  logic [5:0]           z_emin,
  output logic                 z_busy,
  output logic                 generating,

  // estimate phase
  input  logic                 h_start,
  input  logic [1:0]           beat_open,
  input  logic [1:0][5:0]      beat_number,
  input  logic [1:0][1:0]      beat_owner,
  input  logic [1:0][4:0]      beat_cov,
  input  logic [1:0][5:0]      beat_emin,
  input  logic [1:0][17:0][63:0] beat_matrix,
  input  logic [1:0][8:0]      beat_matrix_valid,
  input  logic                 beats_final,
  input  logic [5:0]           beats_total,
  output logic                 h_busy,

  // covariance RAM reads
  output logic                 ram_request,
  output logic [3:0]           ram_backlog,
  output logic                 ram_select,
  output logic [7:0]           ram_address,
  input  logic                 ram_grant,
  input  logic [1:0][63:0]     ram_rdata,

  // pilot RAM reads
  output logic                 pilot_request,
  output logic [7:0]           pilot_address,
  input  logic                 pilot_grant,
  input  logic [1:0][127:0]    pilot_rdata,

  // lane
  output lane_op_t             lane_op,
  input  lane_res_t            lane_res,
  output logic                 outstanding,

  // z files of every lane
  output logic [7:0][39:0]     z_value,
  output logic [7:0][1:0]      z_stage,
  output logic                 z_saturated,
  input  logic [LANES-1:0][7:0][39:0] peer_value,
  input  logic [LANES-1:0][7:0][1:0]  peer_stage,
  input  logic [LANES-1:0]     peer_saturated,

  // rows of h
  output logic                 row_write,
  output logic                 row_buffer,
  output logic [2:0]           row_index,
  output logic [31:0]          row_value,
  output logic                 row_saturated,

  output logic                 err_sat
);

  localparam int RAM_LATENCY = 3;
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 2 * RAM_LATENCY + 1);
  localparam int OWNER_BITS  = (LANES > 2) ? 2 : 1;

  localparam logic [1:0] STAGE_W = 2'd1;
  localparam logic [1:0] STAGE_T = 2'd2;
  localparam logic [1:0] STAGE_Z = 2'd3;

  localparam logic [1:0] A_RAM   = 2'd0;
  localparam logic [1:0] A_Y     = 2'd1;
  localparam logic [1:0] A_POWER = 2'd2;
  localparam logic [1:0] A_DINV  = 2'd3;

  typedef struct packed {
    logic                  load_y;
    logic                  first;
    logic                  last;
    logic [5:0]            shift;
    logic [1:0]            a_source;
    logic                  a_negate;
    logic                  a_conjugate;
    logic                  reuse;
    logic                  half;
    logic                  from_beat;
    logic                  beat_slot;
    logic [4:0]            beat_word;
    logic                  b_power;
    logic [2:0]            b_index;
    logic [OWNER_BITS-1:0] b_owner;
    logic [1:0]            b_need;
    logic [11:0]           tag;
  } slot_t;

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic [5:0]            shift;
    logic                  a_from_y;
    logic signed [16:0]    a_re;
    logic signed [16:0]    a_im;
    logic                  negate_re;
    logic                  negate_im;
    logic                  b_power;
    logic [2:0]            b_index;
    logic [OWNER_BITS-1:0] b_owner;
    logic [1:0]            b_need;
    logic [11:0]           tag;
  } queued_t;

  typedef enum logic [3:0] {
    G_IDLE,
    G_LOAD_Y,
    G_F_LOAD,
    G_F_MAC,
    G_SCALE,
    G_B_LOAD,
    G_B_MAC,
    G_H_WAIT,
    G_H_MAC
  } gen_t;

  // program position
  gen_t       gen;
  logic [2:0] row;
  logic [2:0] term;
  logic [2:0] pilot_q;
  logic [4:0] subband_q;
  logic [2:0] el_q;
  logic [5:0] emin_q;

  // beat count, kept in step with the filter's beats_total, and 8 * beat
  // mod LANES, which sets this lane's first row of the beat
  logic [5:0] beat;
  logic       beat_slot;
  logic       beat_ready;
  logic [1:0] deal;
  logic [2:0] first_row;

  assign beat_slot  = beat[0];
  assign beat_ready = beat_open[beat_slot] && (beat_number[beat_slot] == beat);
  assign first_row  = 3'((LANE + LANES - int'(deal)) % LANES);

  // description of one program step
  typedef struct packed {
    slot_t      step;
    logic       valid;
    logic       ram;
    logic       pilot;
    logic       select;
    logic [7:0] address;
    logic [9:0] word;
  } described_t;

  function automatic described_t describe(input gen_t at, input logic [2:0] at_row, input logic [2:0] at_term);
    described_t result;
    logic [4:0] matrix;
    logic [5:0] entry;
    logic [2:0] column;
    result              = '0;
    result.valid        = 1'b1;
    result.step.b_owner = OWNER_BITS'(LANE);
    matrix              = 5'(20 + pilot_q);
    entry               = 6'd0;
    // estimate rows run from the diagonal along the stored row, then wrap
    column = at_row + at_term + 3'(2 * LANE);
    case (at)
      G_LOAD_Y: begin
        result.step.load_y = 1'b1;
        result.pilot       = 1'b1;
      end
      G_F_LOAD: begin
        result.step.first    = 1'b1;
        result.step.shift    = 6'd10 + 6'(el_q);
        result.step.a_source = A_Y;
        result.step.b_power  = 1'b1;
        result.step.b_index  = at_row;
      end
      G_F_MAC: begin
        result.step.last     = (at_term == at_row - 3'd1);
        result.step.shift    = 6'd10 + 6'(el_q);
        result.step.a_negate = 1'b1;
        result.step.b_index  = at_term;
        result.step.b_need   = STAGE_W;
        result.step.tag      = {1'b0, 6'd0, STAGE_W, at_row};
        result.ram           = 1'b1;
        entry                = entry_index(at_term, at_row);
      end
      G_SCALE: begin
        result.step.first    = 1'b1;
        result.step.last     = 1'b1;
        result.step.a_source = A_DINV;
        result.step.b_index  = at_row;
        result.step.b_need   = STAGE_W;
        result.step.tag      = {1'b0, 6'd0, (at_row == 3'd7) ? STAGE_Z : STAGE_T, at_row};
        result.ram           = 1'b1;
        entry                = entry_index(at_row, at_row);
      end
      G_B_LOAD: begin
        result.step.first    = 1'b1;
        result.step.shift    = 6'd10 + 6'(el_q);
        result.step.a_source = A_POWER;
        result.step.b_index  = at_row;
        result.step.b_need   = STAGE_T;
      end
      G_B_MAC: begin
        result.step.last        = (at_term == at_row + 3'd1);
        result.step.shift       = 6'd10 + 6'(el_q);
        result.step.a_negate    = 1'b1;
        result.step.a_conjugate = 1'b1;
        result.step.b_index     = at_term;
        result.step.b_need      = STAGE_Z;
        result.step.tag         = {1'b0, 6'd0, STAGE_Z, at_row};
        result.ram              = 1'b1;
        entry                   = entry_index(at_row, at_term);
      end
      G_H_MAC: begin
        result.step.first     = (at_term == 3'd0);
        result.step.last      = (at_term == 3'd7);
        result.step.shift     = beat_emin[beat_slot] - 6'd14;
        result.step.b_index   = column;
        result.step.b_need    = STAGE_Z;
        result.step.b_owner   = OWNER_BITS'(beat_owner[beat_slot]);
        result.step.tag       = {1'b1, 5'd0, beat_slot, 2'b00, at_row};
        result.step.from_beat = BEAT_MATRIX;
        result.step.beat_slot = beat_slot;
        result.ram            = !BEAT_MATRIX;
        matrix                = beat_cov[beat_slot];
        if (column >= at_row) begin
          entry = entry_index(at_row, column);
        end else begin
          entry = entry_index(column, at_row);
          result.step.a_conjugate = 1'b1;
        end
      end
      default: begin
        result.valid = 1'b0;
      end
    endcase
    result.step.half      = entry[0];
    result.step.beat_word = entry[5:1];
    result.select         = entry[1];
    result.address        = 8'(matrix) * 8'd9 + 8'(entry[5:2]);
    result.word           = {matrix, entry[5:1]};
    return result;
  endfunction

  // the current step and, along a stored row, the next one when it uses the
  // same word, so that the queue can run ahead of RAM conflicts
  described_t current;
  described_t following;
  logic [2:0] following_term;
  logic       row_continues;

  assign following_term = (gen == G_B_MAC) ? term - 3'd1 : term + 3'd1;
  assign current        = describe(gen, row, term);
  assign following      = describe(gen, row, following_term);
  assign row_continues  = ((gen == G_B_MAC) || (gen == G_H_MAC)) && !current.step.last;

  slot_t      step;
  logic       step_ram;
  logic       step_valid;
  logic       step_pilot;
  logic       step_select;
  logic [7:0] step_address;
  logic [9:0] step_word;

  assign step         = current.step;
  assign step_ram     = current.ram;
  assign step_valid   = current.valid;
  assign step_pilot   = current.pilot;
  assign step_select  = current.select;
  assign step_address = current.address;
  assign step_word    = current.word;

  // Reuse of the last word read. Words are compared by matrix and entry
  // rather than by RAM address, which is the same test without the multiply
  // on the path to the arbiter.
  logic       last_read_valid;
  logic [9:0] last_word;
  logic       step_reuse;

  assign step_reuse = last_read_valid && (last_word == step_word);

  // Queue credit. The backlog counts the steps fetched and not yet issued,
  // those in the fetch pipe included, and is kept as a register so that the
  // credit does not wait for an adder.
  logic [RAM_LATENCY-1:0] pipe_valid;
  logic [RAM_LATENCY-1:0] pipe_pair;
  logic [COUNT_BITS-1:0]  backlog;
  logic [COUNT_BITS-1:0]  backlog_hold;
  logic [COUNT_BITS-1:0]  backlog_fetch;
  logic                   credit;
  logic                   credit_pair;

  assign credit      = backlog < COUNT_BITS'(QUEUE_DEPTH);
  assign credit_pair = backlog < COUNT_BITS'(QUEUE_DEPTH - 1);

  assign ram_request   = step_valid && step_ram && !step_reuse && credit;
  assign ram_select    = step_select;
  assign ram_backlog   = (backlog > COUNT_BITS'(15)) ? 4'd15 : 4'(backlog);
  assign ram_address   = step_address;
  assign pilot_request = step_valid && step_pilot && credit;
  assign pilot_address = {pilot_q, subband_q};

  // The grant arrives late through the arbiter, so everything that follows
  // an advance is worked out without it and only selected by it.
  logic advance;
  logic pair_ready;
  logic pair;
  logic beat_word_ready;

  assign beat_word_ready = beat_matrix_valid[step.beat_slot][step.beat_word[4:1]];
  assign advance    = step_valid && credit
                   && (step_pilot ? pilot_grant : (!step_ram || step_reuse || ram_grant))
                   && (!step.from_beat || beat_word_ready)
                   && !(gen == G_H_WAIT);
  assign pair_ready = row_continues && credit_pair && (following.word == step_word);
  assign pair       = advance && pair_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || gen == G_LOAD_Y) begin
      last_read_valid <= 1'b0;
    end else if (advance && step_ram && !step_reuse) begin
      last_read_valid <= 1'b1;
      last_word       <= step_word;
    end
  end

  // program sequence; after a pair the second step decides what comes next
  logic [2:0] done_term;

  assign done_term = pair_ready ? following_term : term;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gen  <= G_IDLE;
      row  <= 3'd0;
      term <= 3'd0;
      beat <= 6'd0;
      deal <= 2'd0;
    end else begin
      case (gen)
        G_IDLE: begin
          if (z_start) begin
            gen <= G_LOAD_Y;
          end else if (h_start) begin
            gen <= G_H_WAIT;
          end
        end
        G_LOAD_Y: begin
          if (advance) begin
            gen <= G_F_LOAD;
            row <= 3'd1;
          end
        end
        G_F_LOAD: begin
          if (advance) begin
            gen  <= G_F_MAC;
            term <= 3'd0;
          end
        end
        G_F_MAC: begin
          if (advance) begin
            if (term != row - 3'd1) begin
              term <= term + 3'd1;
            end else if (row != 3'd7) begin
              gen <= G_F_LOAD;
              row <= row + 3'd1;
            end else begin
              gen <= G_SCALE;
              row <= 3'd0;
            end
          end
        end
        G_SCALE: begin
          if (advance) begin
            if (row != 3'd7) begin
              row <= row + 3'd1;
            end else begin
              gen <= G_B_LOAD;
              row <= 3'd6;
            end
          end
        end
        G_B_LOAD: begin
          if (advance) begin
            gen  <= G_B_MAC;
            term <= 3'd7;
          end
        end
        G_B_MAC: begin
          if (advance) begin
            if (done_term != row + 3'd1) begin
              term <= done_term - 3'd1;
            end else if (row != 3'd0) begin
              gen <= G_B_LOAD;
              row <= row - 3'd1;
            end else begin
              gen <= G_IDLE;
            end
          end
        end
        G_H_WAIT: begin
          if (beats_final && beat == beats_total) begin
            gen <= G_IDLE;
          end else if (beat_ready) begin
            gen  <= G_H_MAC;
            row  <= first_row;
            term <= 3'd0;
          end
        end
        G_H_MAC: begin
          if (advance) begin
            if (done_term != 3'd7) begin
              term <= done_term + 3'd1;
            end else if (4'(row) + 4'(LANES) <= 4'd7) begin
              row  <= row + 3'(LANES);
              term <= 3'd0;
            end else begin
              gen  <= G_H_WAIT;
              beat <= beat + 6'd1;
              deal <= 2'((int'(deal) + 8) % LANES);
            end
          end
        end
        default: gen <= G_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gen == G_IDLE && z_start) begin
      pilot_q   <= z_pilot;
      subband_q <= subband;
      el_q      <= z_el;
      emin_q    <= z_emin;
    end
  end

  // fetch pipe, three cycles to the RAM data
  slot_t [RAM_LATENCY-1:0] pipe;
  slot_t [RAM_LATENCY-1:0] pipe_second;
  logic  [RAM_LATENCY-1:0] pipe_select;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pipe_valid <= '0;
      pipe_pair  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RAM_LATENCY-2:0], advance};
      pipe_pair  <= {pipe_pair[RAM_LATENCY-2:0], pair};
    end
  end

  always_ff @(posedge clk) begin
    pipe[0]        <= step;
    pipe[0].reuse  <= step_reuse;
    pipe_second[0] <= following.step;
    pipe_select    <= {pipe_select[RAM_LATENCY-2:0], step_select};
    for (int stage = 1; stage < RAM_LATENCY; stage++) begin
      pipe[stage]        <= pipe[stage - 1];
      pipe_second[stage] <= pipe_second[stage - 1];
    end
  end

  slot_t arrive;
  slot_t arrive_second;
  logic  arrive_valid;
  logic  arrive_pair;
  logic  arrive_select;

  assign arrive        = pipe[RAM_LATENCY-1];
  assign arrive_second = pipe_second[RAM_LATENCY-1];
  assign arrive_valid  = pipe_valid[RAM_LATENCY-1];
  assign arrive_pair   = pipe_pair[RAM_LATENCY-1];
  assign arrive_select = pipe_select[RAM_LATENCY-1];

  // word capture for reuse
  logic [63:0] captured;
  logic [63:0] arrive_word;
  logic        arrive_read;

  // The beat matrix is read as an AND-OR of its words under a decoded
  // select, which maps to far fewer cells than an indexed multiplexer.
  logic [1:0][17:0] beat_pick;
  logic [63:0]      beat_value;

  always_comb begin
    beat_pick  = '0;
    beat_value = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < 18; word++) begin
        beat_pick[slot][word] = (arrive.beat_slot == 1'(slot)) && (arrive.beat_word == 5'(word));
        beat_value            = beat_value | (beat_matrix[slot][word] & {64{beat_pick[slot][word]}});
      end
    end
  end

  always_comb begin
    if (arrive.from_beat) begin
      arrive_word = beat_value;
    end else if (arrive.reuse) begin
      arrive_word = captured;
    end else begin
      arrive_word = ram_rdata[arrive_select];
    end
  end

  assign arrive_read = arrive_valid && !arrive.load_y && !arrive.from_beat
                    && (arrive.a_source == A_RAM || arrive.a_source == A_DINV) && !arrive.reuse;

  always_ff @(posedge clk) begin
    if (arrive_read) begin
      captured <= ram_rdata[arrive_select];
    end
  end

  // operand A at the queue input
  function automatic queued_t resolve(input slot_t from, input logic [63:0] word);
    queued_t            result;
    logic [31:0]        entry;
    logic signed [16:0] entry_re;
    logic signed [16:0] entry_im;
    entry    = from.half ? word[63:32] : word[31:0];
    entry_re = 17'(signed'(entry[15:0]));
    entry_im = 17'(signed'(entry[31:16]));
    result.first     = from.first;
    result.last      = from.last;
    result.shift     = from.shift;
    result.a_from_y  = (from.a_source == A_Y);
    result.b_power   = from.b_power;
    result.b_index   = from.b_index;
    result.b_owner   = from.b_owner;
    result.b_need    = from.b_need;
    result.tag       = from.tag;
    result.a_re      = entry_re;
    result.a_im      = entry_im;
    result.negate_re = 1'b0;
    result.negate_im = 1'b0;
    case (from.a_source)
      A_RAM: begin
        result.negate_re = from.a_negate;
        result.negate_im = (from.a_negate != from.a_conjugate);
      end
      A_POWER: begin
        result.a_re = 17'sd1 <<< (6'd10 + 6'(el_q));
        result.a_im = 17'sd0;
      end
      A_DINV: begin
        result.a_re  = {1'b0, entry[15:0]};
        result.a_im  = 17'sd0;
        result.shift = 6'd16 + entry[21:16] - emin_q;
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  queued_t incoming;
  queued_t incoming_second;

  assign incoming        = resolve(arrive, arrive_word);
  assign incoming_second = resolve(arrive_second, arrive_word);

  // queue
  queued_t               queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_write_next;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  push;
  logic                  pop;

  function automatic logic [QUEUE_BITS-1:0] wrap(input logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign push             = arrive_valid && !arrive.load_y;
  assign queue_write_next = wrap(queue_write);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= arrive_pair ? wrap(queue_write_next) : queue_write_next;
      end
      if (pop) begin
        queue_read <= wrap(queue_read);
      end
      queue_count <= queue_count + COUNT_BITS'(push) + COUNT_BITS'(push && arrive_pair) - COUNT_BITS'(pop);
    end
  end

  assign backlog_hold  = backlog - COUNT_BITS'(pop) - COUNT_BITS'(arrive_valid && arrive.load_y);
  assign backlog_fetch = backlog_hold + COUNT_BITS'(1) + COUNT_BITS'(pair_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      backlog <= '0;
    end else begin
      backlog <= advance ? backlog_fetch : backlog_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= incoming;
    end
    if (push && arrive_pair) begin
      queue[queue_write_next] <= incoming_second;
    end
  end

  // z file
  logic [7:0][39:0] zfile;
  logic [7:0][1:0]  stage;
  logic             zsat;

  assign z_value     = zfile;
  assign z_stage     = stage;
  assign z_saturated = zsat;

  // issue
  queued_t            head;
  logic               head_valid;
  logic [39:0]        b_word;
  logic [1:0]         b_stage;
  logic               b_ready;

  assign head       = queue[queue_read];
  assign head_valid = (queue_count != '0);
  logic               bypass;

  // A result of this lane that is being written now is forwarded, which
  // saves a cycle on every step of the substitution chains.
  assign bypass     = lane_res.valid && !lane_res.tag[11] && (head.b_owner == OWNER_BITS'(LANE))
                   && (lane_res.tag[2:0] == head.b_index) && (lane_res.tag[4:3] >= head.b_need);
  assign b_word     = bypass ? {sat20(lane_res.im), sat20(lane_res.re)} : peer_value[head.b_owner][head.b_index];
  assign b_stage    = peer_stage[head.b_owner][head.b_index];
  assign b_ready    = head.b_power || bypass || (b_stage >= head.b_need);
  assign pop        = head_valid && b_ready;

  always_comb begin
    lane_op       = '0;
    lane_op.valid = pop;
    lane_op.first = head.first;
    lane_op.last  = head.last;
    lane_op.shift = head.shift;
    lane_op.tag   = head.tag;
    if (head.tag[11]) begin
      lane_op.tag[3] = peer_saturated[head.b_owner];
    end
    if (head.a_from_y) begin
      lane_op.a_re = 17'(signed'(zfile[head.b_index][15:0]));
      lane_op.a_im = 17'(signed'(zfile[head.b_index][35:20]));
    end else begin
      lane_op.a_re      = head.a_re;
      lane_op.a_im      = head.a_im;
      lane_op.negate_re = head.negate_re;
      lane_op.negate_im = head.negate_im;
    end
    if (head.b_power) begin
      lane_op.b_re = 20'sd1 <<< (6'd12 + 6'(el_q));
      lane_op.b_im = 20'sd0;
    end else begin
      lane_op.b_re = b_word[19:0];
      lane_op.b_im = b_word[39:20];
    end
  end

  // results and y loads
  logic [127:0] y_low;
  logic [127:0] y_high;
  logic         result_z;
  logic         result_over;

  assign y_low       = pilot_rdata[0];
  assign y_high      = pilot_rdata[1];
  assign result_z    = lane_res.valid && !lane_res.tag[11];
  assign result_over = over20(lane_res.re) || over20(lane_res.im);

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive.load_y) begin
      for (int antenna = 0; antenna < 8; antenna++) begin
        logic [31:0] sample;
        sample = (antenna < 4) ? y_low[32 * antenna +: 32] : y_high[32 * (antenna - 4) +: 32];
        if (antenna == 0) begin
          zfile[antenna] <= {20'(signed'(sample[31:16])) <<< 2, 20'(signed'(sample[15:0])) <<< 2};
        end else begin
          zfile[antenna] <= {20'(signed'(sample[31:16])), 20'(signed'(sample[15:0]))};
        end
      end
    end else if (result_z) begin
      zfile[lane_res.tag[2:0]] <= {sat20(lane_res.im), sat20(lane_res.re)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage <= '0;
      zsat  <= 1'b0;
    end else if (arrive_valid && arrive.load_y) begin
      stage    <= '0;
      stage[0] <= STAGE_W;
      zsat     <= 1'b0;
    end else if (result_z) begin
      stage[lane_res.tag[2:0]] <= lane_res.tag[4:3];
      if (result_over) begin
        zsat <= 1'b1;
      end
    end
  end

  // rows of h, formatted and registered on their way to the estimate output
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      row_write <= 1'b0;
      err_sat   <= 1'b0;
    end else begin
      row_write <= lane_res.valid && lane_res.tag[11];
      err_sat   <= lane_res.valid && (lane_res.tag[11] ? (over16(lane_res.re) || over16(lane_res.im))
                                                        : result_over);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_res.valid && lane_res.tag[11]) begin
      row_buffer    <= lane_res.tag[5];
      row_index     <= lane_res.tag[2:0];
      row_value     <= {sat16(lane_res.im), sat16(lane_res.re)};
      row_saturated <= lane_res.tag[3] || over16(lane_res.re) || over16(lane_res.im);
    end
  end

  // results still to come
  logic [2:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + 3'(pop && head.last) - 3'(lane_res.valid);
    end
  end

  assign outstanding = (pending != 3'd0);
  assign z_busy      = (gen != G_IDLE && gen != G_H_WAIT && gen != G_H_MAC) || (pipe_valid != '0)
                    || head_valid;
  assign generating  = (gen != G_IDLE) && (gen != G_H_WAIT) && (gen != G_H_MAC);
  assign h_busy      = (gen == G_H_WAIT) || (gen == G_H_MAC) || (pipe_valid != '0) || head_valid;

endmodule
