// Pilot input: AXI4-Stream slave with the slot framing. It counts the beats of
// a slot, marks subband and cover positions and scrambling signs for the
// despreader, discards beats until SOS after a reset or BIST, and checks TLAST
// against the slot length. A beat's data stays in the port register until the
// despreader takes it, and the beat is framed in the cycle after it arrives.
module ce_pilot_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         pil_tvalid,
  output logic         pil_tready,
  input  logic [255:0] pil_tdata,
  input  logic [15:0]  pil_tuser,
  input  logic         pil_tlast,

  // from the sequencer and configuration
  input  logic         accept_slot,
  input  logic         accept_next,
  input  logic         resync,
  input  logic         cfg_req,
  input  logic         cfg_hold,
  input  logic [2:0]   shadow_nre,
  input  logic [2:0]   active_nre,
  input  logic [15:0]  shadow_seed,
  input  logic [15:0]  active_seed,

  // slot start
  output logic         slot_start,
  output logic         slot_take,
  output logic         in_slot,
  output logic         slot_pending,

  // beat for the despreader
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [255:0] beat_data_n,
  output logic         beat_first,
  output logic [2:0]   beat_cover,
  output logic         beat_subband_first,
  output logic         beat_subband_last,
  output logic [4:0]   beat_subband,
  output logic [7:0]   beat_sign,
  output logic [7:0]   beat_cross,
  output logic [2:0]   beat_nre,

  output logic         err_framing
);

  logic        expecting;
  logic        expecting_next;
  logic        discarding;
  logic [10:0] beat_number;
  logic [5:0]  position;
  logic [4:0]  subband;
  logic [2:0]  nre;
  logic [10:0] last_beat;

  // port register
  // port_full covers the data until the despreader takes it, port_valid only
  // until the beat is framed. pil_tready is set for the next cycle from the
  // next state, so no input reaches it in the same cycle. A beat accepted in
  // the cycle a configuration request arrives is held unframed until the
  // access has been acknowledged, which keeps the access ahead of it; while
  // it waits, slot_pending makes the configuration slice refuse FACTOR_START.
  logic [255:0] port_data;
  logic         port_full;
  logic         port_full_next;
  logic         port_valid;
  logic         port_sos;
  logic         port_setting;
  logic         port_last;
  logic         port_accept;
  logic         handshake;
  logic         keep;

  assign port_accept    = pil_tvalid && pil_tready;
  assign handshake      = port_valid && !flush && !beat_valid && !cfg_hold && (expecting || accept_slot);
  assign keep           = expecting || port_sos;
  assign port_full_next = port_accept || (port_full && !beat_take && !(handshake && !keep));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_full  <= 1'b0;
      port_valid <= 1'b0;
      pil_tready <= 1'b0;
    end else begin
      port_full  <= port_full_next;
      port_valid <= port_accept || (port_valid && !handshake);
      pil_tready <= !port_full_next && !cfg_req && (expecting_next || accept_next);
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      port_data    <= pil_tdata;
      port_sos     <= pil_tuser[3];
      port_setting <= pil_tuser[4];
      port_last    <= pil_tlast;
    end
  end

  // The data leaves from the flops' inverted outputs, and the despreader's
  // adders take the inversion.
  assign beat_data_n = ~port_data;

  logic sos;
  logic take;

  assign sos  = port_sos;
  assign take = port_setting;

  // slot framing
  logic       starting;
  logic [2:0] start_nre;

  assign starting   = handshake && !expecting && sos;
  assign start_nre  = take ? shadow_nre : active_nre;
  assign slot_start = starting;
  assign slot_take  = take;
  assign in_slot    = expecting;
  // A slot's SOS beat waits unframed in the port register: taken in the cycle
  // a configuration request arrived, it is framed once the access ends.
  assign slot_pending = port_valid && port_sos && !expecting;
  assign last_beat  = {nre, 8'hff};

  logic [5:0] subband_length;

  assign subband_length = {nre, 3'b111};

  always_comb begin
    expecting_next = expecting;
    if (flush) begin
      expecting_next = 1'b0;
    end else if (starting) begin
      expecting_next = 1'b1;
    end else if (handshake && expecting && beat_number == last_beat) begin
      expecting_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expecting <= 1'b0;
    end else begin
      expecting <= expecting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_number <= 11'd0;
      position    <= 6'd0;
      subband     <= 5'd0;
    end else if (starting) begin
      beat_number <= 11'd1;
      position    <= 6'd1;
      subband     <= 5'd0;
    end else if (handshake && expecting) begin
      beat_number <= beat_number + 11'd1;
      if (position == subband_length) begin
        position <= 6'd0;
        subband  <= subband + 5'd1;
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      nre <= start_nre;
    end
  end

  // discard until SOS after reset or BIST
  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      discarding <= 1'b1;
    end else if (starting) begin
      discarding <= 1'b0;
    end
  end

  // beat framing for the despreader
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_valid <= 1'b0;
    end else if (handshake && keep) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      beat_first <= starting;
      beat_cover <= starting ? 3'd0 : beat_number[2:0];
      beat_nre   <= starting ? start_nre : nre;
      if (starting) begin
        beat_subband       <= 5'd0;
        beat_subband_first <= 1'b1;
        beat_subband_last  <= 1'b0;
      end else begin
        beat_subband       <= subband;
        beat_subband_first <= (position == 6'd0);
        beat_subband_last  <= (position == subband_length);
      end
    end
  end

  // scrambling sequence
  // A beat goes out with the sign of cr (b0) and with whether ci differs from
  // cr (b0 ^ b1), one registered copy per antenna, because each of them
  // steers 36 bits of the despreader.
  logic [15:0] seed;
  logic [15:0] lfsr;
  logic [15:0] lfsr_start;
  logic [15:0] lfsr_middle;
  logic        bit0;
  logic        bit1;

  assign seed        = take ? shadow_seed : active_seed;
  assign lfsr_start  = !starting ? lfsr : ((seed == 16'd0) ? 16'hace1 : seed);
  assign bit0        = lfsr_start[15] ^ lfsr_start[13] ^ lfsr_start[12] ^ lfsr_start[10];
  assign lfsr_middle = {lfsr_start[14:0], bit0};
  assign bit1        = lfsr_middle[15] ^ lfsr_middle[13] ^ lfsr_middle[12] ^ lfsr_middle[10];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lfsr <= 16'hace1;
    end else if (handshake && keep) begin
      lfsr <= {lfsr_middle[14:0], bit1};
    end
  end

  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_sign
    (* keep *) always_ff @(posedge clk) begin
      if (handshake) begin
        beat_sign[antenna]  <= bit0;
        beat_cross[antenna] <= bit0 ^ bit1;
      end
    end
  end

  // framing errors
  logic slot_end;

  assign slot_end = expecting && (beat_number == last_beat);

  always_comb begin
    err_framing = 1'b0;
    if (handshake) begin
      if (expecting) begin
        err_framing = sos || (port_last != slot_end);
      end else if (sos) begin
        err_framing = port_last;
      end else begin
        err_framing = !discarding;
      end
    end
  end

endmodule
