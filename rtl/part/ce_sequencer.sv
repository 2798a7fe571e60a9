// Sequencer: slot state machine, covariance clear, BIST hand-over, and the
// multiplexers that give the SRAMs and the lanes to the unit of each phase.
//
// A slot runs factor, filter and update in turn while the despreader works
// through the beats alongside. Every SRAM request is registered here before
// it reaches the wrapper, which is why the units see read data three cycles
// after their request. The despreader's pilot RAM writes always win; the
// filter is told to retry.
module ce_sequencer
  import ce_part_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,

  // events
  input  logic                 slot_start,
  input  logic                 factor_command,
  input  logic                 inverter_done,
  input  logic                 filter_done,
  input  logic                 update_done,
  input  logic                 sigma_low,
  input  logic [7:0]           slot_count,

  // control
  output logic                 flush,
  output logic                 resync,
  output logic                 accept_slot,
  output logic                 accept_next,
  output logic                 inverter_start,
  output logic                 filter_start,
  output logic                 update_start,
  output logic                 err_sigma,
  output logic                 busy,
  output logic                 clearing,
  output logic                 slot_done,
  output logic [7:0]           slot_number,
  output logic                 factor_phase,
  output logic                 filter_phase,
  output logic                 update_phase,

  // covariance RAM requests of the units
  input  logic [1:0]           inv_ce,
  input  logic [1:0]           inv_we,
  input  logic [1:0][7:0]      inv_addr,
  input  logic [1:0][63:0]     inv_wdata,
  input  logic [1:0]           flt_ce,
  input  logic [1:0][7:0]      flt_addr,
  input  logic [1:0]           upd_ce,
  input  logic [1:0]           upd_we,
  input  logic [1:0][7:0]      upd_addr,
  input  logic [1:0][63:0]     upd_wdata,
  input  logic                 cfg_ce,
  input  logic                 cfg_we,
  input  logic                 cfg_select,
  input  logic [7:0]           cfg_addr,
  input  logic [63:0]          cfg_wdata,

  // pilot RAM requests
  input  logic [1:0]           dsp_ce,
  input  logic [7:0]           dsp_addr,
  input  logic [127:0]         dsp_wdata_n,
  input  logic                 flt_pilot_ce,
  input  logic [7:0]           flt_pilot_addr,
  input  logic                 upd_pilot_ce,
  input  logic [7:0]           upd_pilot_addr,
  output logic                 pilot_blocked,

  // registered requests to the wrappers
  output logic [1:0]           cov_ce,
  output logic [1:0]           cov_we,
  output logic [1:0][7:0]      cov_addr,
  output logic [1:0][63:0]     cov_wdata,
  output logic [1:0]           pilot_ce,
  output logic [1:0]           pilot_we,
  output logic [1:0][7:0]      pilot_addr,
  output logic [1:0][127:0]    pilot_wdata,

  // lanes
  input  lane_op_t             inv_op [LANES],
  input  lane_op_t             flt_op [LANES],
  input  lane_op_t             upd_op [LANES],
  output lane_op_t             lane_op [LANES]
);

  typedef enum logic [2:0] {
    CLEAR,
    BIST,
    IDLE,
    SLOT_FACTOR,
    SLOT_FILTER,
    SLOT_UPDATE,
    COMMAND_FACTOR
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] clear_address;
  logic       bist_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_q <= 1'b0;
    end else begin
      bist_q <= mbist_en;
    end
  end

  always_comb begin
    state_next = state;
    if (mbist_en || bist_q) begin
      state_next = BIST;
    end else begin
      case (state)
        BIST:  state_next = CLEAR;
        CLEAR: if (clear_address == 8'hff) state_next = IDLE;
        IDLE: begin
          if (slot_start) begin
            state_next = SLOT_FACTOR;
          end else if (factor_command) begin
            state_next = COMMAND_FACTOR;
          end
        end
        SLOT_FACTOR:    if (inverter_done) state_next = SLOT_FILTER;
        SLOT_FILTER:    if (filter_done) state_next = SLOT_UPDATE;
        SLOT_UPDATE:    if (update_done) state_next = IDLE;
        COMMAND_FACTOR: if (inverter_done) state_next = IDLE;
        default:        state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR;
      clear_address <= 8'd0;
    end else begin
      state <= state_next;
      if (mbist_en || bist_q) begin
        clear_address <= 8'd0;
      end else if (state == CLEAR) begin
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  // unit starts, one cycle after entering a phase
  state_t state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
    end else begin
      state_q <= state;
    end
  end

  logic entered;

  assign entered        = (state != state_q);
  assign inverter_start = entered && (state == SLOT_FACTOR || state == COMMAND_FACTOR);
  assign filter_start   = entered && (state == SLOT_FILTER);
  assign update_start   = entered && (state == SLOT_UPDATE);
  assign flush          = (state == BIST);
  assign resync         = (state == CLEAR) && (clear_address == 8'hff);
  assign accept_slot    = (state == IDLE);
  assign accept_next    = (state_next == IDLE);
  assign busy           = (state != IDLE);
  assign clearing       = (state == CLEAR);
  assign slot_done      = (state == SLOT_UPDATE) && update_done;

  assign factor_phase = (state == SLOT_FACTOR) || (state == COMMAND_FACTOR);
  assign filter_phase = (state == SLOT_FILTER);
  assign update_phase = (state == SLOT_UPDATE);

  assign err_sigma = inverter_start && sigma_low;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_number <= slot_count;
    end
  end

  // covariance RAM requests
  // The owner of the RAMs comes from one-hot selects registered from the next
  // state, so each request bit passes a single AND-OR on its way in. They are
  // kept apart from the lanes' copies, which share their inputs.
  logic              select_clear;
  logic              select_factor;
  logic              select_filter;
  logic              select_update;
  logic              select_config;
  logic [1:0]        next_cov_ce;
  logic [1:0]        next_cov_we;
  logic [1:0][7:0]   next_cov_addr;
  logic [1:0][63:0]  next_cov_wdata;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_clear  <= 1'b1;
      select_factor <= 1'b0;
      select_filter <= 1'b0;
      select_update <= 1'b0;
      select_config <= 1'b0;
    end else begin
      select_clear  <= (state_next == CLEAR);
      select_factor <= (state_next == SLOT_FACTOR) || (state_next == COMMAND_FACTOR);
      select_filter <= (state_next == SLOT_FILTER);
      select_update <= (state_next == SLOT_UPDATE);
      select_config <= (state_next == IDLE);
    end
  end

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      logic config_here;
      config_here = select_config && cfg_ce && (cfg_select == 1'(ram));
      next_cov_ce[ram]    = select_clear || (select_factor && inv_ce[ram]) || (select_filter && flt_ce[ram]) ||
                            (select_update && upd_ce[ram]) || config_here;
      next_cov_we[ram]    = select_clear || (select_factor && inv_we[ram]) || (select_update && upd_we[ram]) ||
                            (select_config && cfg_we);
      next_cov_addr[ram]  = (clear_address & {8{select_clear}}) | (inv_addr[ram] & {8{select_factor}}) |
                            (flt_addr[ram] & {8{select_filter}}) | (upd_addr[ram] & {8{select_update}}) |
                            (cfg_addr & {8{select_config}});
      next_cov_wdata[ram] = (inv_wdata[ram] & {64{select_factor}}) | (upd_wdata[ram] & {64{select_update}}) |
                            (cfg_wdata & {64{select_config}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_ce <= '0;
    end else begin
      cov_ce <= next_cov_ce;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (next_cov_ce[ram]) begin
        cov_we[ram]    <= next_cov_we[ram];
        cov_addr[ram]  <= next_cov_addr[ram];
        cov_wdata[ram] <= next_cov_wdata[ram];
      end
    end
  end

  // pilot RAM requests
  logic [1:0] next_pilot_ce;
  logic [1:0] next_pilot_we;
  logic [7:0] next_pilot_addr;

  assign pilot_blocked = |dsp_ce;

  always_comb begin
    next_pilot_ce   = '0;
    next_pilot_we   = '0;
    next_pilot_addr = dsp_addr;
    if (|dsp_ce) begin
      next_pilot_ce = dsp_ce;
      next_pilot_we = dsp_ce;
    end else if (select_filter && flt_pilot_ce) begin
      next_pilot_ce   = 2'b11;
      next_pilot_addr = flt_pilot_addr;
    end else if (select_update && upd_pilot_ce) begin
      next_pilot_ce   = 2'b11;
      next_pilot_addr = upd_pilot_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pilot_ce <= '0;
    end else begin
      pilot_ce <= next_pilot_ce;
    end
  end

  // Only the despreader writes, one RAM at a time, so both RAMs share one
  // data register. The word arrives inverted and leaves from the flops'
  // inverted outputs.
  logic [127:0] pilot_wdata_n;

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (next_pilot_ce[ram]) begin
        pilot_we[ram]   <= next_pilot_we[ram];
        pilot_addr[ram] <= next_pilot_addr;
      end
    end
    if (|dsp_ce) begin
      pilot_wdata_n <= dsp_wdata_n;
    end
  end

  assign pilot_wdata = {~pilot_wdata_n, ~pilot_wdata_n};

  // lanes
  // The operand multiplexer is steered by one-hot selects registered from the
  // next state. Each lane has its own copy, kept apart in synthesis.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic use_inverter;
    logic use_filter;
    logic use_updater;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        use_inverter <= 1'b0;
        use_filter   <= 1'b0;
        use_updater  <= 1'b0;
      end else begin
        use_inverter <= (state_next == SLOT_FACTOR) || (state_next == COMMAND_FACTOR);
        use_filter   <= (state_next == SLOT_FILTER);
        use_updater  <= (state_next == SLOT_UPDATE);
      end
    end

    assign lane_op[lane] = (inv_op[lane] & {$bits(lane_op_t){use_inverter}}) |
                           (flt_op[lane] & {$bits(lane_op_t){use_filter}}) |
                           (upd_op[lane] & {$bits(lane_op_t){use_updater}});
  end

endmodule
