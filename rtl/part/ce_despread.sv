// Despreader and averager: descrambles each beat, applies the eight Walsh
// covers and keeps the 64 complex sums of the current subband.
//
// A beat is worked over 8 cycles, one pilot a cycle: the sums sit in a ring
// of eight rows (one per pilot) that turns by one row a cycle, so the adders
// only ever see the head row. At the end of a subband the ring turns once
// more, one row per 16 cycles, while the head row is scaled by
// K = round(2**19 / N_RE), one real or imaginary part a cycle, and written to
// the pilot RAMs. New beats wait meanwhile.
//
// The library's flops have an inverted output only. The beat data and the RAM
// word cross to the neighbouring units inverted (suffix _n), and the ring
// alternates polarity from row to row, which saves an inverter behind each of
// those flops.
module ce_despread
  import ce_part_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  // beats from the pilot input, with the scrambling signs of each antenna
  input  logic               beat_valid,
  output logic               beat_take,
  input  logic [255:0]       beat_data_n,
  input  logic               beat_first,
  input  logic [2:0]         beat_cover,
  input  logic               beat_subband_first,
  input  logic               beat_subband_last,
  input  logic [4:0]         beat_subband,
  input  logic [7:0]         beat_sign,
  input  logic [7:0]         beat_cross,
  input  logic [2:0]         beat_nre,

  // pilot RAM writes, granted at once
  output logic [1:0]         ram_ce,
  output logic [7:0]         ram_addr,
  output logic [127:0]       ram_wdata_n,

  output logic [5:0]         subbands_ready,
  output logic               err_sat
);

  typedef enum logic [1:0] {
    WAIT_BEAT,
    ACCUMULATE,
    SCALE,
    FINISH
  } state_t;

  state_t state;
  logic   scale_busy;

  assign beat_take = beat_valid && (state == WAIT_BEAT);

  // descrambled samples, v = x * conj(c)
  // With c = cr + j*ci, v = cr * (x * conj(1 + j*ci/cr)), so a sample holds
  // xr + xi*ci/cr and xi - xr*ci/cr, and the sign of cr joins the Walsh sign
  // at the adders. The samples are cleared after a subband's last beat, so
  // that the adders pass the sums through while the ring turns for scaling.
  logic signed [17:0] sample_re [8];
  logic signed [17:0] sample_im [8];
  logic [2:0]         cover_position;
  logic               subband_last;
  logic [4:0]         subband;
  logic [2:0]         pilot;
  logic               sample_clear;

  assign sample_clear = (state == ACCUMULATE) && (pilot == 3'd7) && subband_last;

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      logic signed [17:0] x_re;
      logic signed [17:0] x_im;
      x_re = 18'(signed'(~beat_data_n[32 * antenna +: 16]));
      x_im = 18'(signed'(~beat_data_n[32 * antenna + 16 +: 16]));
      if (beat_take) begin
        sample_re[antenna] <= beat_cross[antenna] ? x_re - x_im : x_re + x_im;
        sample_im[antenna] <= beat_cross[antenna] ? x_im + x_re : x_im - x_re;
      end else if (sample_clear) begin
        sample_re[antenna] <= 18'sd0;
        sample_im[antenna] <= 18'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      cover_position <= beat_cover;
      subband_last   <= beat_subband_last;
      subband        <= beat_subband;
    end
  end

  // signs and subband clear, registered copies for each antenna and part
  // A sign is set a cycle ahead from the next pilot's Walsh sign and the
  // beat's sign of cr. It stays clear outside the beat's eight cycles.
  logic [7:0] beat_negative;
  logic [7:0] negate_re;
  logic [7:0] negate_im;
  logic [7:0] restart_re;
  logic [7:0] restart_im;
  logic       next_walsh;
  logic       walsh_on;

  assign next_walsh = ^((pilot + 3'd1) & cover_position);
  assign walsh_on   = (state == ACCUMULATE) && (pilot != 3'd7);

  for (genvar column = 0; column < 8; column++) begin : g_column
    (* keep *) always_ff @(posedge clk) begin
      if (beat_take) begin
        beat_negative[column] <= beat_sign[column];
        negate_re[column]     <= beat_sign[column];
        negate_im[column]     <= beat_sign[column];
        restart_re[column]    <= beat_subband_first;
        restart_im[column]    <= beat_subband_first;
      end else begin
        negate_re[column] <= walsh_on && (next_walsh ^ beat_negative[column]);
        negate_im[column] <= walsh_on && (next_walsh ^ beat_negative[column]);
      end
    end
  end

  // ring of sums, row 0 at the head
  // Even rows hold their sums inverted, so a plain shift between rows of
  // opposite polarity needs no inverter, and the head row feeds the adders and
  // the scaling straight from the flops' outputs.
  logic [23:0] ring_re [8][8];
  logic [23:0] ring_im [8][8];
  logic [2:0]  antenna;
  logic        rotate;

  assign rotate = (state == ACCUMULATE) || ((state == SCALE) && (antenna == 3'd7) && scale_im);

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int row = 0; row < 7; row++) begin
        for (int column = 0; column < 8; column++) begin
          ring_re[row][column] <= ~ring_re[row + 1][column];
          ring_im[row][column] <= ~ring_im[row + 1][column];
        end
      end
      for (int column = 0; column < 8; column++) begin
        logic [23:0] base_re;
        logic [23:0] base_im;
        logic [23:0] term_re;
        logic [23:0] term_im;
        base_re = restart_re[column] ? 24'd0 : ~ring_re[0][column];
        base_im = restart_im[column] ? 24'd0 : ~ring_im[0][column];
        term_re = 24'(sample_re[column]) ^ {24{negate_re[column]}};
        term_im = 24'(sample_im[column]) ^ {24{negate_im[column]}};
        ring_re[7][column] <= base_re + term_re + 24'(negate_re[column]);
        ring_im[7][column] <= base_im + term_im + 24'(negate_im[column]);
      end
    end
  end

  // sequence
  logic [7:0] antenna_select;
  logic       scale_im;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state          <= WAIT_BEAT;
      pilot          <= 3'd0;
      antenna        <= 3'd0;
      antenna_select <= 8'd1;
      scale_im       <= 1'b0;
    end else begin
      case (state)
        WAIT_BEAT: begin
          if (beat_take) begin
            state <= ACCUMULATE;
            pilot <= 3'd0;
          end
        end
        ACCUMULATE: begin
          pilot <= pilot + 3'd1;
          if (pilot == 3'd7) begin
            state          <= subband_last ? SCALE : WAIT_BEAT;
            antenna        <= 3'd0;
            antenna_select <= 8'd1;
            scale_im       <= 1'b0;
          end
        end
        SCALE: begin
          scale_im <= !scale_im;
          if (scale_im) begin
            antenna        <= antenna + 3'd1;
            antenna_select <= {antenna_select[6:0], antenna_select[7]};
            if (antenna == 3'd7) begin
              pilot <= pilot + 3'd1;
              if (pilot == 3'd7) begin
                state <= FINISH;
              end
            end
          end
        end
        FINISH: begin
          if (!scale_busy) begin
            state <= WAIT_BEAT;
          end
        end
        default: state <= WAIT_BEAT;
      endcase
    end
  end

  // scaling, y = sat16(rnd(acc * K, 20))
  // K is one of eight constants, so the product is built from shifts and
  // adds over two stages: 21845 = 5 * 17 * 257, 13107 = 3 * 17 * 257,
  // 10923 = (21845 + 1) / 2 and 9362 = 2 * (9 * 65 + 4096). The other four
  // are powers of two.
  logic [3:0] stage_valid;
  logic [2:0] stage_pilot [4];
  logic [2:0] stage_antenna [4];
  logic [3:0] stage_im;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], state == SCALE};
    end
  end

  always_ff @(posedge clk) begin
    stage_pilot[0]   <= pilot;
    stage_antenna[0] <= antenna;
    stage_im         <= {stage_im[2:0], scale_im};
    for (int stage = 1; stage < 4; stage++) begin
      stage_pilot[stage]   <= stage_pilot[stage - 1];
      stage_antenna[stage] <= stage_antenna[stage - 1];
    end
  end

  // factor settings, one-hot and decoded once a beat, with a copy for each
  // stage
  logic       by_3;
  logic       by_5;
  logic       by_9;
  logic       by_17;
  logic       by_65;
  logic       add_4096;
  logic       add_256;
  logic       plus_one;
  logic [3:0] power;
  logic       halve;
  logic       twice;
  logic       once;

  (* keep *) always_ff @(posedge clk) begin
    if (beat_take) begin
      by_3     <= (beat_nre == 3'd4);
      by_5     <= (beat_nre != 3'd4) && (beat_nre != 3'd6);
      by_9     <= (beat_nre == 3'd6);
      by_17    <= (beat_nre != 3'd6);
      by_65    <= (beat_nre == 3'd6);
      add_4096 <= (beat_nre == 3'd6);
      add_256  <= (beat_nre != 3'd6);
      plus_one <= (beat_nre == 3'd5);
      power    <= {beat_nre == 3'd7, beat_nre == 3'd3, beat_nre == 3'd1, beat_nre == 3'd0};
      halve    <= (beat_nre == 3'd5);
      twice    <= (beat_nre == 3'd6);
      once     <= (beat_nre == 3'd2) || (beat_nre == 3'd4);
    end
  end

  // head value, picked by a one-hot antenna select
  logic signed [23:0] head;

  always_ff @(posedge clk) begin
    logic [23:0] pick;
    pick = 24'd0;
    for (int column = 0; column < 8; column++) begin
      pick = pick | (~(scale_im ? ring_im[0][column] : ring_re[0][column]) & {24{antenna_select[column]}});
    end
    if (state == SCALE) begin
      head <= signed'(pick);
    end
  end

  // first stage: x * 5 * 17, x * 3 * 17 or x * 9 * 65
  logic signed [23:0] first;
  logic signed [34:0] partial;

  always_ff @(posedge clk) begin
    logic signed [27:0] times_a;
    times_a = 28'(head) + ((28'(head) <<< 1) & {28{by_3}} | (28'(head) <<< 2) & {28{by_5}} |
                           (28'(head) <<< 3) & {28{by_9}});
    if (stage_valid[0]) begin
      first   <= head;
      partial <= 35'(times_a) + ((35'(times_a) <<< 4) & {35{by_17}} | (35'(times_a) <<< 6) & {35{by_65}});
    end
  end

  // second stage: the product
  logic signed [41:0] product;

  always_ff @(posedge clk) begin
    logic signed [41:0] sum;
    logic signed [41:0] half;
    sum = 42'(partial) + ((42'(first) <<< 12) & {42{add_4096}} | (42'(partial) <<< 8) & {42{add_256}}) +
          (42'(first) & {42{plus_one}});
    half = sum >>> 1;
    if (stage_valid[1]) begin
      product <= (42'(first) <<< 16) & {42{power[0]}} | (42'(first) <<< 15) & {42{power[1]}} |
                 (42'(first) <<< 14) & {42{power[2]}} | (42'(first) <<< 13) & {42{power[3]}} |
                 half & {42{halve}} | (sum <<< 1) & {42{twice}} | sum & {42{once}};
    end
  end

  // rounding and saturation
  logic signed [39:0] scaled;
  logic [15:0]        y;
  logic               over;

  assign scaled = 40'((product + 42'sd524288) >>> 20);
  assign y      = sat16(scaled);
  assign over   = over16(scaled);

  // words for the RAMs
  // The real part waits a cycle for its imaginary part.
  logic [15:0]  y_re;
  logic [127:0] word;

  // One constant slice per antenna: a variable-offset part-select write is
  // read differently by Yosys's Verilog output and by Verilator.
  always_ff @(posedge clk) begin
    if (stage_valid[2] && !stage_im[2]) begin
      y_re <= y;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (stage_valid[2] && stage_im[2] && stage_antenna[2][1:0] == 2'(lane)) begin
        word[32 * lane +: 32] <= {y, y_re};
      end
    end
  end

  logic       write_pending;
  logic       write_ram;
  logic [7:0] write_address;

  assign write_pending = stage_valid[3] && stage_im[3] && (stage_antenna[3][1:0] == 2'd3);
  assign scale_busy    = |stage_valid;

  always_ff @(posedge clk) begin
    write_ram     <= stage_antenna[2][2];
    write_address <= {stage_pilot[2], subband};
  end

  assign ram_ce[0]    = write_pending && !write_ram;
  assign ram_ce[1]    = write_pending && write_ram;
  assign ram_addr     = write_address;
  assign ram_wdata_n  = ~word;

  // subbands written in this slot
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      subbands_ready <= 6'd0;
    end else if (beat_take && beat_first) begin
      subbands_ready <= 6'd0;
    end else if (write_pending && write_ram && write_address[7:5] == 3'd7) begin
      subbands_ready <= subbands_ready + 6'd1;
    end
  end

  assign err_sat = stage_valid[2] && over;

endmodule
