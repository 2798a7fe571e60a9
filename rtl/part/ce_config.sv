// Configuration slice: partition registers, shadow and active settings,
// sticky error flags and covariance entry access over the configuration bus.
module ce_config (
  input  logic              clk,
  input  logic              rst_n,

  // configuration bus, registered at the partition's edge
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_ack,

  // noise variance broadcast
  input  logic              nv_valid,
  input  logic [15:0]       nv_value,

  // partition state
  input  logic              busy,
  input  logic              clearing,
  input  logic              in_slot,
  input  logic              slot_pending,
  input  logic              slot_done,
  input  logic              slot_start,
  input  logic              slot_take,

  // error events
  input  logic              set_pivot,
  input  logic [3:0]        set_sat,
  input  logic              set_framing,
  input  logic              set_sigma,
  output logic              error,

  // commands
  output logic              factor_start,

  // settings
  output logic [2:0]        shadow_nre,
  output logic [15:0]       shadow_seed,
  output logic [2:0]        active_nre,
  output logic [2:0]        active_shift,
  output logic [15:0]       active_seed,
  output logic [15:0]       active_sig,
  output logic              sigma_low,
  output logic [19:0][2:0]  cov_pilot,
  output logic [19:0]       cov_member,
  output logic [19:0]       cov_serve,
  output logic [19:0][3:0]  cov_user,
  output logic [19:0]       cov_learn,
  output logic [19:0]       cov_restart,
  output logic [7:0]        slot_count,

  // covariance RAMs while idle, data three cycles after a read
  output logic              ram_ce,
  output logic              ram_we,
  output logic              ram_select,
  output logic [7:0]        ram_addr,
  output logic [63:0]       ram_wdata,
  input  logic [1:0][63:0]  ram_rdata
);

  localparam int RAM_LATENCY = 3;

  // registers
  logic [2:0]        shd_nre;
  logic [2:0]        shd_shift;
  logic [15:0]       shd_seed;
  logic [15:0]       shd_sigma2;
  logic [10:0]       shd_cov [20];
  logic [2:0]        act_nre;
  logic [2:0]        act_shift;
  logic [15:0]       act_seed;
  logic [15:0]       act_sigma2;
  logic [15:0]       act_sig;
  logic              act_low;
  logic [10:0]       act_cov [20];
  logic              active_valid;
  logic              err_pivot;
  logic              err_sat;
  logic              err_framing;
  logic              err_sigma;
  logic              err_access;

  // access sequence
  typedef enum logic [2:0] {
    IDLE,
    READ_WAIT,
    MERGE,
    WRITE,
    ACK,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;

  logic        is_matrix;
  logic [4:0]  matrix;
  logic [5:0]  entry;
  logic        matrix_valid;

  assign is_matrix    = cfg_addr[11];
  assign matrix       = cfg_addr[10:6];
  assign entry        = cfg_addr[5:0];
  assign matrix_valid = is_matrix && (matrix < 5'd28) && (entry < 6'd36);

  logic start_access;
  logic register_access;
  logic refused;

  assign start_access    = (state == IDLE) && cfg_req && !clearing;
  assign register_access = start_access && !matrix_valid;
  assign refused         = start_access && matrix_valid && busy;

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_access) begin
          state_next = (matrix_valid && !busy) ? READ_WAIT : ACK;
        end
      end
      READ_WAIT: if (wait_count == 2'(RAM_LATENCY - 1)) state_next = MERGE;
      MERGE:     state_next = cfg_we ? WRITE : ACK;
      WRITE:     state_next = ACK;
      ACK:       state_next = RELEASE;
      RELEASE:   if (!cfg_req) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      cfg_ack    <= 1'b0;
    end else begin
      state      <= state_next;
      wait_count <= (state == READ_WAIT) ? wait_count + 2'd1 : 2'd0;
      cfg_ack    <= (state_next == ACK);
    end
  end

  // entry word
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      word <= ram_rdata[entry[1]];
      if (cfg_we) begin
        if (entry[0]) begin
          word[63:32] <= cfg_wdata;
        end else begin
          word[31:0] <= cfg_wdata;
        end
      end
    end
  end

  assign ram_ce     = (state == IDLE && start_access && matrix_valid && !busy) || (state == WRITE);
  assign ram_we     = (state == WRITE);
  assign ram_select = entry[1];
  assign ram_addr   = 8'(matrix) * 8'd9 + 8'(entry[5:2]);
  assign ram_wdata  = word;

  // register reads
  logic [31:0] register_value;
  logic [31:0] status;

  assign status = {8'd0, slot_count, 7'd0, err_access, err_sigma, err_framing, err_sat, err_pivot,
                   active_valid, in_slot, clearing, busy};

  always_comb begin
    register_value = 32'd0;
    case (cfg_addr)
      12'h001: register_value = status;
      12'h002: register_value = {25'd0, shd_shift, 1'b0, shd_nre};
      12'h003: register_value = {16'd0, shd_seed};
      12'h004: register_value = {16'd0, shd_sigma2};
      12'h005: register_value = {25'd0, act_shift, 1'b0, act_nre};
      12'h006: register_value = {16'd0, act_seed};
      12'h007: register_value = {16'd0, act_sigma2};
      default: begin
        if (cfg_addr[11:5] == 7'h01 && cfg_addr[4:0] < 5'd20) begin
          register_value = {21'd0, shd_cov[cfg_addr[4:0]]};
        end else if (cfg_addr[11:5] == 7'h02 && cfg_addr[4:0] < 5'd20) begin
          register_value = {21'd0, act_cov[cfg_addr[4:0]]};
        end
      end
    endcase
  end

  // Read data goes straight to the port from this register and is zero
  // outside the acknowledge cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (register_access && !cfg_we) begin
      cfg_rdata <= register_value;
    end else if (state == MERGE && !cfg_we) begin
      cfg_rdata <= entry[0] ? ram_rdata[entry[1]][63:32] : ram_rdata[entry[1]][31:0];
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  // register writes
  logic write_register;

  assign write_register = register_access && cfg_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shd_nre    <= 3'd0;
      shd_shift  <= 3'd0;
      shd_seed   <= 16'd0;
      shd_sigma2 <= 16'd0;
      for (int c = 0; c < 20; c++) begin
        shd_cov[c] <= 11'd0;
      end
    end else begin
      if (write_register && cfg_addr == 12'h002) begin
        shd_nre   <= cfg_wdata[2:0];
        shd_shift <= cfg_wdata[6:4];
      end
      if (write_register && cfg_addr == 12'h003) begin
        shd_seed <= cfg_wdata[15:0];
      end
      for (int c = 0; c < 20; c++) begin
        if (write_register && cfg_addr == 12'h020 + 12'(c)) begin
          shd_cov[c] <= cfg_wdata[10:0];
        end
      end
      if (nv_valid) begin
        shd_sigma2 <= nv_value;
      end
    end
  end

  // active set, taken at a slot's SOS beat with TAKE
  logic take_now;

  assign take_now = slot_start && slot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_nre      <= 3'd0;
      act_shift    <= 3'd0;
      act_seed     <= 16'd0;
      act_sigma2   <= 16'd0;
      act_sig      <= 16'd4;
      act_low      <= 1'b1;
      active_valid <= 1'b0;
      for (int c = 0; c < 20; c++) begin
        act_cov[c] <= 11'd0;
      end
    end else if (take_now) begin
      act_nre      <= shd_nre;
      act_shift    <= shd_shift;
      act_seed     <= shd_seed;
      act_sigma2   <= shd_sigma2;
      act_sig      <= (shd_sigma2 < 16'd4) ? 16'd4 : shd_sigma2;
      act_low      <= (shd_sigma2 < 16'd4);
      active_valid <= 1'b1;
      for (int c = 0; c < 20; c++) begin
        act_cov[c] <= shd_cov[c];
      end
    end
  end

  assign shadow_nre    = shd_nre;
  assign shadow_seed   = shd_seed;
  assign active_nre    = act_nre;
  assign active_shift  = act_shift;
  assign active_seed   = act_seed;
  assign active_sig    = act_sig;
  assign sigma_low     = act_low;

  always_comb begin
    for (int c = 0; c < 20; c++) begin
      cov_pilot[c]   = act_cov[c][2:0];
      cov_member[c]  = act_cov[c][3];
      cov_serve[c]   = act_cov[c][4];
      cov_user[c]    = act_cov[c][8:5];
      cov_learn[c]   = act_cov[c][9];
      cov_restart[c] = act_cov[c][10];
    end
  end

  // commands
  logic control_write;

  // A partition whose port has taken a slot's SOS beat counts as busy for
  // FACTOR_START: the slot, and its copy of the shadow settings, goes first.
  logic command_busy;

  assign command_busy  = busy || slot_pending;
  assign control_write = write_register && (cfg_addr == 12'h000);
  assign factor_start  = control_write && cfg_wdata[0] && !command_busy;

  // sticky flags; a new event wins over a clear in the same cycle
  // The units' events are registered first and so land a cycle later.
  logic error_clear;
  logic set_access;
  logic pivot_q;
  logic [3:0] sat_q;
  logic framing_q;
  logic sigma_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_q   <= 1'b0;
      sat_q     <= 4'd0;
      framing_q <= 1'b0;
      sigma_q   <= 1'b0;
    end else begin
      pivot_q   <= set_pivot;
      sat_q     <= set_sat;
      framing_q <= set_framing;
      sigma_q   <= set_sigma;
    end
  end

  assign error_clear = control_write && cfg_wdata[1];
  assign set_access  = refused || (control_write && cfg_wdata[0] && command_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pivot   <= 1'b0;
      err_sat     <= 1'b0;
      err_framing <= 1'b0;
      err_sigma   <= 1'b0;
      err_access  <= 1'b0;
    end else begin
      err_pivot   <= pivot_q   || (err_pivot   && !error_clear);
      err_sat     <= (|sat_q)  || (err_sat     && !error_clear);
      err_framing <= framing_q || (err_framing && !error_clear);
      err_sigma   <= sigma_q   || (err_sigma   && !error_clear);
      err_access  <= set_access  || (err_access  && !error_clear);
    end
  end

  assign error = err_pivot || err_sat || err_framing || err_sigma || err_access;

  // finished slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 8'd0;
    end else if (slot_done) begin
      slot_count <= slot_count + 8'd1;
    end
  end

endmodule
