// Filter: z = Q^-1 y for every pilot of a subband, then h = R_c z per served user.
//
// The slot's 256 jobs (subband, then pilot) are taken in rounds of LANES
// consecutive jobs, one per lane, so a round may reach into the next subband.
// In a round every lane first solves z for its own job, then all lanes share
// the estimates of the round's jobs, whose rows are dealt to the lanes in turn
// across the beats, so that no lane idles while the others finish a beat.
// Beats are opened one at a time in the two assembly buffers of the estimate
// output, which holds the lanes back when the output stalls. A round starts
// once the y of its last job is written.
module ce_filter
  import ce_part_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,

  input  logic                 start,
  input  logic [5:0]           subbands_ready,
  output logic                 done,

  // active settings and factor exponents
  input  logic [19:0][2:0]     cov_pilot,
  input  logic [19:0]          cov_serve,
  input  logic [19:0][3:0]     cov_user,
  input  logic [7:0][2:0]      factor_el,
  input  logic [7:0][5:0]      factor_emin,

  // covariance RAM reads, data three cycles after the request
  output logic [1:0]           ram_ce,
  output logic [1:0][7:0]      ram_addr,
  input  logic [1:0][63:0]     ram_rdata,

  // pilot RAM reads, refused while the despreader writes
  output logic                 pilot_ce,
  output logic [7:0]           pilot_addr,
  input  logic                 pilot_blocked,
  input  logic [1:0][127:0]    pilot_rdata,

  // lanes
  output lane_op_t             lane_op [LANES],
  input  lane_res_t            lane_res [LANES],

  // beats to the estimate output
  input  logic [1:0]           buffer_free,
  output logic                 beat_open,
  output logic                 beat_slot,
  output logic [4:0]           beat_subband,
  output logic [2:0]           beat_pilot_out,
  output logic [4:0]           beat_cov_out,
  output logic [3:0]           beat_user,
  output logic                 beat_last,
  output logic [LANES-1:0]     row_write,
  output logic [LANES-1:0]     row_buffer,
  output logic [LANES-1:0][2:0]  row_index,
  output logic [LANES-1:0][31:0] row_value,
  output logic [LANES-1:0]     row_saturated,

  output logic                 err_sat
);

  localparam bit BEAT_MATRIX = (LANES > 2);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_Y,
    SOLVE,
    ESTIMATE,
    DRAIN
  } state_t;

  state_t     state;
  logic [7:0] job_base;
  logic [8:0] round_end;
  logic [7:0] last_job;
  logic [8:0] next_end;
  logic       round_final;

  // last job of this round and of the next, clipped to the slot
  assign round_end   = 9'(job_base) + 9'(LANES - 1);
  assign last_job    = round_end[8] ? 8'd255 : round_end[7:0];
  assign next_end    = 9'(job_base) + 9'(2 * LANES - 1);
  assign round_final = (round_end >= 9'd255);

  // engines
  logic                    z_start;
  logic                    h_start;
  logic [LANES-1:0]        z_busy;
  logic [LANES-1:0]        generating;
  logic [LANES-1:0]        h_busy;
  logic [LANES-1:0]        outstanding;
  logic [LANES-1:0]        ram_request;
  logic [LANES-1:0][3:0]   ram_backlog;
  logic [LANES-1:0]        ram_select;
  logic [LANES-1:0][7:0]   ram_address;
  logic [LANES-1:0]        ram_grant;
  logic [LANES-1:0]        pilot_request;
  logic [LANES-1:0][7:0]   pilot_address;
  logic [LANES-1:0]        pilot_grant;
  logic [LANES-1:0][7:0][39:0] z_value;
  logic [LANES-1:0][7:0][1:0]  z_stage;
  logic [LANES-1:0]        z_saturated;
  logic [LANES-1:0]        engine_sat;

  logic [1:0]              slot_open;
  logic [1:0][5:0]         slot_number;
  logic [1:0][1:0]         slot_owner;
  logic [1:0][4:0]         slot_cov;
  logic [1:0][5:0]         slot_emin;
  logic [1:0][17:0][63:0]  beat_matrix;
  logic [1:0][8:0]         beat_matrix_valid;
  logic                    beats_final;
  logic [5:0]              beats_total;

  // A pilot that serves no user needs no z, and so raises no flag.
  logic [7:0] pilot_served;

  always_comb begin
    pilot_served = '0;
    for (int c = 0; c < 20; c++) begin
      if (cov_serve[c]) begin
        pilot_served[cov_pilot[c]] = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_engine
    logic [8:0] own_job;

    assign own_job = 9'(job_base) + 9'(lane);

    ce_filter_engine #(
      .LANES       (LANES),
      .LANE        (lane),
      .BEAT_MATRIX (BEAT_MATRIX)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .z_start        (z_start && !own_job[8] && pilot_served[own_job[2:0]]),
      .z_pilot        (own_job[2:0]),
      .subband        (own_job[7:3]),
      .z_el           (factor_el[own_job[2:0]]),
      .z_emin         (factor_emin[own_job[2:0]]),
      .z_busy         (z_busy[lane]),
      .generating     (generating[lane]),
      .h_start        (h_start),
      .beat_open      (slot_open),
      .beat_number    (slot_number),
      .beat_owner     (slot_owner),
      .beat_cov       (slot_cov),
      .beat_emin      (slot_emin),
      .beat_matrix    (beat_matrix),
      .beat_matrix_valid (beat_matrix_valid),
      .beats_final    (beats_final),
      .beats_total    (beats_total),
      .h_busy         (h_busy[lane]),
      .ram_request    (ram_request[lane]),
      .ram_backlog    (ram_backlog[lane]),
      .ram_select     (ram_select[lane]),
      .ram_address    (ram_address[lane]),
      .ram_grant      (ram_grant[lane]),
      .ram_rdata      (ram_rdata),
      .pilot_request  (pilot_request[lane]),
      .pilot_address  (pilot_address[lane]),
      .pilot_grant    (pilot_grant[lane]),
      .pilot_rdata    (pilot_rdata),
      .lane_op        (lane_op[lane]),
      .lane_res       (lane_res[lane]),
      .outstanding    (outstanding[lane]),
      .z_value        (z_value[lane]),
      .z_stage        (z_stage[lane]),
      .z_saturated    (z_saturated[lane]),
      .peer_value     (z_value),
      .peer_stage     (z_stage),
      .peer_saturated (z_saturated),
      .row_write      (row_write[lane]),
      .row_buffer     (row_buffer[lane]),
      .row_index      (row_index[lane]),
      .row_value      (row_value[lane]),
      .row_saturated  (row_saturated[lane]),
      .err_sat        (engine_sat[lane])
    );
  end

  // Covariance RAM arbiters. Per RAM the requesting lane with the emptier
  // queue wins, ties rotating. The queue levels are registers, so the order
  // is settled beside the requests, and a grant is one AND-OR behind them.
  // The fetcher of the beat matrices, if any, takes both RAMs.
  logic [1:0]                  priority_lane;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic                        fetching;
  logic [7:0]                  fetch_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= 2'd0;
    end else if (priority_lane == 2'(LANES - 1)) begin
      priority_lane <= 2'd0;
    end else begin
      priority_lane <= priority_lane + 2'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        logic nearer;
        nearer = (lane + LANES - int'(priority_lane)) % LANES < (other + LANES - int'(priority_lane)) % LANES;
        ahead[lane][other] = (ram_backlog[lane] < ram_backlog[other])
                          || ((ram_backlog[lane] == ram_backlog[other]) && nearer);
      end
    end
  end

  always_comb begin
    ram_grant = '0;
    ram_ce    = fetching ? 2'b11 : 2'b00;
    ram_addr  = fetching ? {fetch_address, fetch_address} : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic wins;
      wins = ram_request[lane] && !fetching;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && ram_request[other] && (ram_select[other] == ram_select[lane]) && !ahead[lane][other]) begin
          wins = 1'b0;
        end
      end
      ram_grant[lane] = wins;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ram_grant[lane]) begin
        ram_ce[ram_select[lane]]   = 1'b1;
        ram_addr[ram_select[lane]] = ram_address[lane];
      end
    end
  end

  always_comb begin
    pilot_grant = '0;
    pilot_ce    = 1'b0;
    pilot_addr  = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      int lane;
      lane = (int'(priority_lane) + offset) % LANES;
      if (pilot_request[lane] && !pilot_ce && !pilot_blocked) begin
        pilot_grant[lane] = 1'b1;
        pilot_ce          = 1'b1;
        pilot_addr        = pilot_address[lane];
      end
    end
  end

  // beat walker over the round's jobs and their served covariances
  logic [7:0]  walk_job;
  logic [2:0]  walk_pilot;
  logic [4:0]  walk_cov;
  logic        walking;
  logic [19:0] served_mask;
  logic        any_served;
  logic [4:0]  first_served;
  logic [2:0]  last_pilot;
  logic [4:0]  last_cov;

  assign walk_pilot = walk_job[2:0];

  always_comb begin
    for (int c = 0; c < 20; c++) begin
      served_mask[c] = cov_serve[c] && (cov_pilot[c] == walk_pilot);
    end
  end

  assign any_served = |served_mask;

  always_comb begin
    first_served = 5'd0;
    for (int c = 19; c >= 0; c--) begin
      if (served_mask[c]) begin
        first_served = 5'(c);
      end
    end
  end

  // the slot's last beat: highest served pilot, then its highest covariance
  always_comb begin
    last_pilot = 3'd0;
    last_cov   = 5'd0;
    for (int c = 0; c < 20; c++) begin
      if (cov_serve[c] && cov_pilot[c] >= last_pilot) begin
        last_pilot = cov_pilot[c];
        last_cov   = 5'(c);
      end
    end
  end

  // current covariance of the walk: the first served one until a beat goes out
  logic       cov_started;
  logic [4:0] current_cov;
  logic       more_after;
  logic [4:0] next_after;

  assign current_cov = cov_started ? walk_cov : first_served;

  always_comb begin
    next_after = 5'd0;
    more_after = 1'b0;
    for (int c = 19; c >= 0; c--) begin
      if (served_mask[c] && (5'(c) > current_cov)) begin
        next_after = 5'(c);
        more_after = 1'b1;
      end
    end
  end

  logic walk_slot;
  logic walk_beat;
  logic walk_step;

  assign walk_slot = beats_total[0];
  assign walk_beat = walking && any_served && buffer_free[walk_slot] && !fetching;
  assign walk_step = walking && (!any_served || walk_beat);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || state != ESTIMATE) begin
      walking     <= (state == SOLVE);
      walk_job    <= job_base;
      walk_cov    <= 5'd0;
      cov_started <= 1'b0;
      beats_final <= 1'b0;
      slot_open   <= '0;
    end else if (walk_step) begin
      if (walk_beat) begin
        slot_open[walk_slot]   <= 1'b1;
        slot_number[walk_slot] <= beats_total;
        slot_owner[walk_slot]  <= 2'(walk_job - job_base);
        slot_cov[walk_slot]    <= current_cov;
        slot_emin[walk_slot]   <= factor_emin[walk_pilot];
      end
      if (any_served && more_after) begin
        walk_cov    <= next_after;
        cov_started <= 1'b1;
      end else if (walk_job == last_job) begin
        walking     <= 1'b0;
        beats_final <= 1'b1;
      end else begin
        walk_job    <= walk_job + 8'd1;
        cov_started <= 1'b0;
      end
    end
  end

  // Beat matrices, built for three lanes. Each opened beat's covariance is
  // read once, the same address in both RAMs for nine cycles, into the
  // beat's slot, and the lanes take operand A of its rows from there. Read by
  // the lanes themselves, a beat's 64 MACs need about 46 words, which the two
  // RAMs give two lanes but not three.
  if (BEAT_MATRIX) begin : g_beat_matrix
    logic [3:0]      fetch_count;
    logic            fetch_slot;
    logic [2:0]      fetch_pipe_valid;
    logic [2:0]      fetch_pipe_slot;
    logic [2:0][3:0] fetch_pipe_pair;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        fetching <= 1'b0;
      end else if (beat_open) begin
        fetching      <= 1'b1;
        fetch_slot    <= beat_slot;
        fetch_count   <= 4'd0;
        fetch_address <= {current_cov, 3'd0} + {3'd0, current_cov};
      end else if (fetching) begin
        fetching      <= (fetch_count != 4'd8);
        fetch_count   <= fetch_count + 4'd1;
        fetch_address <= fetch_address + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        fetch_pipe_valid <= '0;
      end else begin
        fetch_pipe_valid <= {fetch_pipe_valid[1:0], fetching};
      end
    end

    always_ff @(posedge clk) begin
      fetch_pipe_slot <= {fetch_pipe_slot[1:0], fetch_slot};
      fetch_pipe_pair <= {fetch_pipe_pair[1:0], fetch_count};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        beat_matrix_valid <= '0;
      end else begin
        if (beat_open) begin
          beat_matrix_valid[beat_slot] <= '0;
        end
        if (fetch_pipe_valid[2]) begin
          beat_matrix_valid[fetch_pipe_slot[2]][fetch_pipe_pair[2]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int word = 0; word < 18; word++) begin
          if (fetch_pipe_valid[2] && fetch_pipe_slot[2] == 1'(slot) && fetch_pipe_pair[2] == 4'(word / 2)) begin
            beat_matrix[slot][word] <= ram_rdata[word % 2];
          end
        end
      end
    end
  end else begin : g_no_beat_matrix
    assign fetching          = 1'b0;
    assign fetch_address     = '0;
    assign beat_matrix       = '0;
    assign beat_matrix_valid = '0;
  end

  // The beat count picks the buffer with its low bit, and it runs on across
  // rounds and slots because the estimate output alternates buffers on every
  // beat. A round with an odd number of beats must not reset it.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beats_total <= 6'd0;
    end else if (beat_open) begin
      beats_total <= beats_total + 6'd1;
    end
  end

  assign beat_open      = walk_beat && (state == ESTIMATE);
  assign beat_slot      = walk_slot;
  assign beat_subband   = walk_job[7:3];
  assign beat_pilot_out = walk_pilot;
  assign beat_cov_out   = current_cov;
  assign beat_user      = cov_user[current_cov];
  assign beat_last      = (walk_job[7:3] == 5'd31) && (walk_pilot == last_pilot) && (current_cov == last_cov);

  // round sequence
  logic engines_idle;
  logic next_ready;

  assign engines_idle = !(|z_busy) && !(|h_busy);
  assign next_ready   = subbands_ready > (next_end[8] ? 6'd31 : 6'(next_end[7:3]));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state    <= IDLE;
      job_base <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state    <= WAIT_Y;
            job_base <= 8'd0;
          end
        end
        WAIT_Y: begin
          if (subbands_ready > 6'(last_job[7:3])) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (!z_start && !(|generating)) begin
            state <= ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (!h_start && !walking && engines_idle) begin
            if (round_final) begin
              state <= DRAIN;
            end else begin
              state    <= next_ready ? SOLVE : WAIT_Y;
              job_base <= job_base + 8'(LANES);
            end
          end
        end
        DRAIN: begin
          if (!(|outstanding)) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // one-cycle starts on entering a phase
  state_t state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state;
    end
  end

  assign z_start = (state == SOLVE) && (state_q != SOLVE);
  assign h_start = (state == ESTIMATE) && (state_q != ESTIMATE);

  assign err_sat = |engine_sat;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done <= 1'b0;
    end else begin
      done <= (state == DRAIN) && !(|outstanding);
    end
  end

endmodule
