// Covariance updater: S_p from the slot's pilots, then a dithered update of
// every covariance that learns or restarts on pilot p.
//
// The lanes form T = sum over subbands of y y^H, one entry each, all reading
// the same pilot word in a cycle; the rounded S entries go into a small
// window. A read-modify-write engine then walks the words of S in order and,
// for each word, every covariance of the pilot in index order. The dither
// must follow covariance-major order, so the engine jumps the LFSR ahead:
// 4 steps a word, 72 steps a learning covariance. One read-modify-write
// takes 5 cycles (address, two of RAM and register while the S and dither
// part is formed, add, shift-saturate-write). Words are never written twice
// in a slot, so no forwarding is needed.
module ce_cov_update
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
  input  logic [2:0]         shift_setting,
  input  logic [15:0]        sig,
  input  logic [19:0][2:0]   cov_pilot,
  input  logic [19:0]        cov_learn,
  input  logic [19:0]        cov_restart,

  // pilot RAM reads, both RAMs, data three cycles after the request
  output logic               pilot_ce,
  output logic [7:0]         pilot_addr,
  input  logic [1:0][127:0]  pilot_rdata,

  // covariance RAMs
  output logic [1:0]         ram_ce,
  output logic [1:0]         ram_we,
  output logic [1:0][7:0]    ram_addr,
  output logic [1:0][63:0]   ram_wdata,
  input  logic [1:0][63:0]   ram_rdata,

  // lanes
  output lane_op_t           lane_op [LANES],
  input  lane_res_t          lane_res [LANES],

  output logic               err_sat
);

  localparam int RAM_LATENCY = 3;
  localparam int GROUPS      = 36 / LANES;

  // With an odd LANES a group ends inside a word, whose write then waits for
  // the next group. The window holds four groups there, so that the reader
  // never waits for that write.
  localparam int WINDOW      = (LANES % 2 == 0) ? 2 * LANES : 4 * LANES;
  localparam int SLOT_BITS   = $clog2(WINDOW);

  // LFSR jumps
  function automatic logic [15:0] lfsr_jump(input logic [15:0] state, input int steps);
    logic [15:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = lfsr_next(result);
    end
    return result;
  endfunction

  // pilots with work
  logic [19:0] update_mask [8];
  logic [7:0]  pilot_has_work;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 20; c++) begin
        update_mask[p][c] = (cov_learn[c] || cov_restart[c]) && (cov_pilot[c] == 3'(p));
      end
      pilot_has_work[p] = |update_mask[p];
    end
  end

  // T reader: one pilot word a cycle, all lanes on it
  logic             reading;
  logic [2:0]       read_pilot;
  logic [5:0]       read_group;
  logic [4:0]       read_subband;
  logic             read_finished;
  logic [WINDOW-1:0] window_taken;
  logic             group_free;
  logic             read_issue;

  always_comb begin
    group_free = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_taken[(int'(read_group) * LANES + lane) % WINDOW]) begin
        group_free = 1'b0;
      end
    end
  end

  assign read_issue = reading && ((read_subband != 5'd0) || group_free);

  // next pilot with work at or after a pilot
  function automatic logic [3:0] next_work(input logic [7:0] has_work, input logic [3:0] from);
    logic [3:0] result;
    result = 4'd8;
    for (int p = 7; p >= 0; p--) begin
      if (has_work[p] && (4'(p) >= from)) begin
        result = 4'(p);
      end
    end
    return result;
  endfunction

  logic [3:0] first_pilot;

  assign first_pilot = next_work(pilot_has_work, 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reading       <= 1'b0;
      read_finished <= 1'b0;
      read_pilot    <= 3'd0;
      read_group    <= 6'd0;
      read_subband  <= 5'd0;
    end else if (start) begin
      reading       <= (first_pilot != 4'd8);
      read_finished <= (first_pilot == 4'd8);
      read_pilot    <= first_pilot[2:0];
      read_group    <= 6'd0;
      read_subband  <= 5'd0;
    end else if (read_issue) begin
      read_subband <= read_subband + 5'd1;
      if (read_subband == 5'd31) begin
        if (read_group != 6'(GROUPS - 1)) begin
          read_group <= read_group + 6'd1;
        end else begin
          logic [3:0] following;
          following  = next_work(pilot_has_work, 4'(read_pilot) + 4'd1);
          read_group <= 6'd0;
          if (following == 4'd8) begin
            reading       <= 1'b0;
            read_finished <= 1'b1;
          end else begin
            read_pilot <= following[2:0];
          end
        end
      end
    end
  end

  assign pilot_ce   = read_issue;
  assign pilot_addr = {read_pilot, read_subband};

  // ops at the data
  logic [RAM_LATENCY-1:0]      pipe_valid;
  logic [RAM_LATENCY-1:0][5:0] pipe_group;
  logic [RAM_LATENCY-1:0][4:0] pipe_subband;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[RAM_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_group   <= {pipe_group[RAM_LATENCY-2:0], read_group};
    pipe_subband <= {pipe_subband[RAM_LATENCY-2:0], read_subband};
  end

  logic [5:0] arrive_group;
  logic [4:0] arrive_subband;

  assign arrive_group   = pipe_group[RAM_LATENCY-1];
  assign arrive_subband = pipe_subband[RAM_LATENCY-1];

  always_comb begin
    logic [5:0]  entry;
    logic [5:0]  row_col;
    logic [31:0] sample_i;
    logic [31:0] sample_j;
    for (int lane = 0; lane < LANES; lane++) begin
      entry    = 6'(int'(arrive_group) * LANES + lane);
      row_col  = entry_row_col(entry);
      sample_i = row_col[5] ? pilot_rdata[1][32 * row_col[4:3] +: 32] : pilot_rdata[0][32 * row_col[4:3] +: 32];
      sample_j = row_col[2] ? pilot_rdata[1][32 * row_col[1:0] +: 32] : pilot_rdata[0][32 * row_col[1:0] +: 32];
      lane_op[lane]       = '0;
      lane_op[lane].valid = pipe_valid[RAM_LATENCY-1];
      lane_op[lane].first = (arrive_subband == 5'd0);
      lane_op[lane].last  = (arrive_subband == 5'd31);
      lane_op[lane].shift = 6'd20;
      lane_op[lane].a_re  = 17'(signed'(sample_i[15:0]));
      lane_op[lane].a_im  = 17'(signed'(sample_i[31:16]));
      lane_op[lane].b_re  = 20'(signed'(sample_j[15:0]));
      lane_op[lane].b_im  = -20'(signed'(sample_j[31:16]));
      lane_op[lane].tag   = {6'd0, entry};
    end
  end

  // S window
  logic [31:0]       window [WINDOW];
  logic [WINDOW-1:0] window_valid;

  logic [WINDOW-1:0] reserve;
  logic [WINDOW-1:0] release_slots;
  logic [WINDOW-1:0] arrive_slots;

  always_comb begin
    reserve = '0;
    if (read_issue && read_subband == 5'd0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reserve[(int'(read_group) * LANES + lane) % WINDOW] = 1'b1;
      end
    end
  end

  // S results: sigma^2 taken off the diagonal, then saturation into the window
  // The active sigma^2 changes only at the start of a slot, so a local copy
  // one cycle behind is exact during the update and keeps the clamp in the
  // sequencer off the subtract.
  logic [15:0]               sig_q;
  logic                      result_valid [LANES];
  logic [SLOT_BITS-1:0]      result_slot [LANES];
  logic                      result_diagonal [LANES];
  logic signed [39:0]        result_re [LANES];
  logic signed [39:0]        result_im [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || flush) begin
        result_valid[lane] <= 1'b0;
      end else begin
        result_valid[lane] <= lane_res[lane].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    sig_q <= sig;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_res[lane].valid) begin
        logic [5:0] row_col;
        row_col = entry_row_col(lane_res[lane].tag[5:0]);
        result_slot[lane]     <= SLOT_BITS'(int'(lane_res[lane].tag[5:0]) % WINDOW);
        result_diagonal[lane] <= (row_col[5:3] == row_col[2:0]);
        result_re[lane]       <= (row_col[5:3] == row_col[2:0]) ? lane_res[lane].re - 40'(sig_q) : lane_res[lane].re;
        result_im[lane]       <= lane_res[lane].im;
      end
    end
  end

  always_comb begin
    arrive_slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane]) begin
        arrive_slots[result_slot[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window_taken <= '0;
      window_valid <= '0;
    end else begin
      window_taken <= (window_taken | reserve) & ~release_slots;
      window_valid <= (window_valid | arrive_slots) & ~release_slots;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane]) begin
        if (result_diagonal[lane]) begin
          window[result_slot[lane]] <= {16'd0, sat16(result_re[lane])};
        end else begin
          window[result_slot[lane]] <= {sat16(result_im[lane]), sat16(result_re[lane])};
        end
      end
    end
  end

  logic s_over;

  always_comb begin
    s_over = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane]) begin
        s_over = s_over || over16(result_re[lane]) || (!result_diagonal[lane] && over16(result_im[lane]));
      end
    end
  end

  // read-modify-write engine
  typedef enum logic [2:0] {
    R_IDLE,
    R_PILOT,
    R_WAIT_S,
    R_READ,
    R_WAIT,
    R_MODIFY,
    R_WRITE
  } rmw_t;

  rmw_t        rmw;
  logic [2:0]  rmw_pilot;
  logic [4:0]  rmw_word;
  logic [4:0]  rmw_cov;
  logic [1:0]  rmw_wait;
  logic [15:0] dither;
  logic [15:0] dither_word;
  logic [15:0] dither_cov;
  logic [15:0] dither_after;
  logic        rmw_finished;

  logic [19:0] pilot_mask;
  logic [4:0]  first_cov;
  logic        more_covs;
  logic [4:0]  next_cov;

  assign pilot_mask = update_mask[rmw_pilot];

  always_comb begin
    first_cov = 5'd0;
    next_cov  = 5'd0;
    more_covs = 1'b0;
    for (int c = 19; c >= 0; c--) begin
      if (pilot_mask[c]) begin
        first_cov = 5'(c);
      end
      if (pilot_mask[c] && 5'(c) > rmw_cov) begin
        next_cov  = 5'(c);
        more_covs = 1'b1;
      end
    end
  end

  logic [SLOT_BITS-1:0] slot_even;
  logic [SLOT_BITS-1:0] slot_odd;
  logic                 word_ready;

  assign slot_even  = SLOT_BITS'((2 * int'(rmw_word)) % WINDOW);
  assign slot_odd   = SLOT_BITS'((2 * int'(rmw_word) + 1) % WINDOW);
  assign word_ready = window_valid[slot_even] && window_valid[slot_odd];

  always_comb begin
    release_slots = '0;
    if (rmw == R_WRITE && !more_covs) begin
      release_slots[slot_even] = 1'b1;
      release_slots[slot_odd]  = 1'b1;
    end
  end

  logic learning;
  logic [3:0] step_size;

  assign learning  = cov_learn[rmw_cov] && !cov_restart[rmw_cov];
  assign step_size = 4'(shift_setting) + 4'd1;

  // modify: one word, four parts
  // We form r + ((s - r + dither) >>> k) as (s + dither + r * 2**k - r) >>> k,
  // so the RAM data meets a single carry chain. The part without r is ready
  // while the read is under way.
  logic [1:0][31:0]        old_entries;
  logic [1:0][31:0]        s_entries;
  logic signed [17:0]      seed_q [4];
  logic signed [26:0]      wide_q [4];
  logic                    restart_q;
  logic [1:0][31:0]        new_entries;
  logic                    rmw_over;

  assign old_entries = ram_rdata[rmw_word[0]];
  assign s_entries   = {window[slot_odd], window[slot_even]};

  always_ff @(posedge clk) begin
    if (rmw == R_WAIT) begin
      restart_q <= !learning;
      for (int part = 0; part < 4; part++) begin
        logic signed [15:0] s_value;
        logic [15:0]        d_state;
        s_value = s_entries[part / 2][16 * (part % 2) +: 16];
        d_state = lfsr_jump(dither_cov, part);
        seed_q[part] <= 18'(s_value) + 18'(d_state & 16'((17'd1 << step_size) - 17'd1)) + 18'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rmw == R_MODIFY) begin
      for (int part = 0; part < 4; part++) begin
        logic signed [15:0] r_value;
        r_value = old_entries[part / 2][16 * (part % 2) +: 16];
        wide_q[part] <= 27'(seed_q[part]) + (27'(r_value) <<< step_size) + 27'(~r_value);
      end
    end
  end

  always_comb begin
    logic signed [15:0] value;
    logic signed [26:0] sum;
    logic [5:0]         row_col;
    rmw_over = 1'b0;
    for (int part = 0; part < 4; part++) begin
      row_col = entry_row_col(6'(2 * int'(rmw_word) + part / 2));
      sum     = wide_q[part] >>> step_size;
      if (restart_q) begin
        value = s_entries[part / 2][16 * (part % 2) +: 16];
      end else if (sum > 27'sd32767) begin
        value    = 16'sh7fff;
        rmw_over = 1'b1;
      end else if (sum < -27'sd32768) begin
        value    = 16'sh8000;
        rmw_over = 1'b1;
      end else begin
        value = sum[15:0];
      end
      if ((part % 2 == 1) && (row_col[5:3] == row_col[2:0])) begin
        value = 16'sd0;
      end
      new_entries[part / 2][16 * (part % 2) +: 16] = value;
    end
  end

  // sequence of the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither <= 16'h1d0f;
    end else if (rmw == R_WRITE && rmw_word == 5'd17 && !more_covs) begin
      dither <= dither_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rmw          <= R_IDLE;
      rmw_pilot    <= 3'd0;
      rmw_word     <= 5'd0;
      rmw_cov      <= 5'd0;
      rmw_wait     <= 2'd0;
      rmw_finished <= 1'b0;
    end else begin
      case (rmw)
        R_IDLE: begin
          if (start) begin
            rmw_finished <= (first_pilot == 4'd8);
            if (first_pilot != 4'd8) begin
              rmw       <= R_PILOT;
              rmw_pilot <= first_pilot[2:0];
            end
          end
        end
        R_PILOT: begin
          rmw         <= R_WAIT_S;
          rmw_word    <= 5'd0;
          rmw_cov     <= first_cov;
          dither_word <= dither;
          dither_cov  <= dither;
          dither_after <= dither;
        end
        R_WAIT_S: begin
          if (word_ready) begin
            rmw <= R_READ;
          end
        end
        R_READ: begin
          rmw      <= R_WAIT;
          rmw_wait <= 2'd0;
        end
        R_WAIT: begin
          rmw_wait <= rmw_wait + 2'd1;
          if (rmw_wait == 2'd1) begin
            rmw <= R_MODIFY;
          end
        end
        R_MODIFY: begin
          rmw <= R_WRITE;
        end
        R_WRITE: begin
          if (learning) begin
            dither_cov <= lfsr_jump(dither_cov, 72);
            if (rmw_word == 5'd0) begin
              dither_after <= lfsr_jump(dither_cov, 72);
            end
          end
          if (more_covs) begin
            rmw     <= R_READ;
            rmw_cov <= next_cov;
          end else if (rmw_word != 5'd17) begin
            rmw         <= R_WAIT_S;
            rmw_word    <= rmw_word + 5'd1;
            rmw_cov     <= first_cov;
            dither_word <= lfsr_jump(dither_word, 4);
            dither_cov  <= lfsr_jump(dither_word, 4);
          end else begin
            logic [3:0] following;
            following = next_work(pilot_has_work, 4'(rmw_pilot) + 4'd1);
            if (following == 4'd8) begin
              rmw          <= R_IDLE;
              rmw_finished <= 1'b1;
            end else begin
              rmw       <= R_PILOT;
              rmw_pilot <= following[2:0];
            end
          end
        end
        default: rmw <= R_IDLE;
      endcase
    end
  end

  // RAM ports
  logic [7:0] rmw_address;

  assign rmw_address = 8'(rmw_cov) * 8'd9 + 8'(rmw_word[4:1]);

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      ram_ce[ram]    = ((rmw == R_READ) || (rmw == R_WRITE)) && (rmw_word[0] == 1'(ram));
      ram_we[ram]    = (rmw == R_WRITE);
      ram_addr[ram]  = rmw_address;
      ram_wdata[ram] = new_entries;
    end
  end

  // done when the reader and the engine have both finished
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && (read_finished || !reading) && rmw_finished && rmw == R_IDLE
                   && pipe_valid == '0) begin
        running <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      err_sat <= 1'b0;
    end else begin
      err_sat <= s_over || ((rmw == R_WRITE) && rmw_over);
    end
  end

endmodule
