// Channel estimator partition for one group of eight antennas.
module ce_part #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // pilot beats from the spine
  input  logic         pil_tvalid,
  output logic         pil_tready,
  input  logic [255:0] pil_tdata,
  input  logic [15:0]  pil_tuser,
  input  logic         pil_tlast,

  // estimate beats to the collector
  output logic         est_tvalid,
  input  logic         est_tready,
  output logic [255:0] est_tdata,
  output logic [31:0]  est_tuser,
  output logic         est_tlast,

  // configuration bus
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,

  // status
  output logic         stat_busy,
  output logic         stat_done,
  output logic         stat_error,

  // noise variance broadcast
  input  logic         nv_valid,
  input  logic [15:0]  nv_value,

  // memory BIST collar control
  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_clear,
  output logic [3:0]   mbist_fail,

  // scan, stitched after synthesis
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import ce_part_pkg::*;

  // reset tree
  // The port reset is registered once and then copied once per unit, so no
  // net carries the reset of the whole partition. keep stops synthesis from
  // merging the copies, which share one input.
  logic reset_root_n;
  logic ram_rst_n;
  logic edge_rst_n;
  logic pilot_in_rst_n;
  logic despread_rst_n;
  logic inverter_rst_n;
  logic filter_rst_n;
  logic est_out_rst_n;
  logic cov_update_rst_n;
  logic config_rst_n;
  logic sequencer_rst_n;

  always_ff @(posedge clk) begin
    reset_root_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    ram_rst_n        <= reset_root_n;
    edge_rst_n       <= reset_root_n;
    pilot_in_rst_n   <= reset_root_n;
    despread_rst_n   <= reset_root_n;
    inverter_rst_n   <= reset_root_n;
    filter_rst_n     <= reset_root_n;
    est_out_rst_n    <= reset_root_n;
    cov_update_rst_n <= reset_root_n;
    config_rst_n     <= reset_root_n;
    sequencer_rst_n  <= reset_root_n;
  end

  // configuration bus, registered at the edge
  // The bus is a request and acknowledge handshake, so the extra cycle is
  // seen only as a later cfg_ack.
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    cfg_we_q    <= cfg_we;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // SRAM ports
  logic [1:0]        cov_ce;
  logic [1:0]        cov_we;
  logic [1:0][7:0]   cov_addr;
  logic [1:0][63:0]  cov_wdata;
  logic [1:0][63:0]  cov_rdata;
  logic [1:0]        pilot_ce;
  logic [1:0]        pilot_we;
  logic [1:0][7:0]   pilot_addr;
  logic [1:0][127:0] pilot_wdata;
  logic [1:0][127:0] pilot_rdata;

  ce_sram_pilot u_pilot_ram0 (
    .clk         (clk),
    .rst_n       (ram_rst_n),
    .ce          (pilot_ce[0]),
    .we          (pilot_we[0]),
    .addr        (pilot_addr[0]),
    .wdata       (pilot_wdata[0]),
    .rdata       (pilot_rdata[0]),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[0])
  );

  ce_sram_pilot u_pilot_ram1 (
    .clk         (clk),
    .rst_n       (ram_rst_n),
    .ce          (pilot_ce[1]),
    .we          (pilot_we[1]),
    .addr        (pilot_addr[1]),
    .wdata       (pilot_wdata[1]),
    .rdata       (pilot_rdata[1]),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[1])
  );

  ce_sram_cov u_cov_ram0 (
    .clk         (clk),
    .rst_n       (ram_rst_n),
    .ce          (cov_ce[0]),
    .we          (cov_we[0]),
    .addr        (cov_addr[0]),
    .wdata       (cov_wdata[0]),
    .rdata       (cov_rdata[0]),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[2])
  );

  ce_sram_cov u_cov_ram1 (
    .clk         (clk),
    .rst_n       (ram_rst_n),
    .ce          (cov_ce[1]),
    .we          (cov_we[1]),
    .addr        (cov_addr[1]),
    .wdata       (cov_wdata[1]),
    .rdata       (cov_rdata[1]),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[3])
  );

  // settings and state
  logic              flush;
  logic              resync;
  logic              accept_slot;
  logic              accept_next;
  logic              busy;
  logic              clearing;
  logic              in_slot;
  logic              slot_pending;
  logic              slot_start;
  logic              slot_take;
  logic              slot_done;
  logic [7:0]        slot_count;
  logic [7:0]        slot_number;
  logic              factor_command;
  logic [15:0]       sig;
  logic [2:0]        shadow_nre;
  logic [15:0]       shadow_seed;
  logic [2:0]        active_nre;
  logic [2:0]        active_shift;
  logic [15:0]       active_seed;
  logic              sigma_low;
  logic [19:0][2:0]  cov_pilot;
  logic [19:0]       cov_member;
  logic [19:0]       cov_serve;
  logic [19:0][3:0]  cov_user;
  logic [19:0]       cov_learn;
  logic [19:0]       cov_restart;

  // errors
  logic err_pivot;
  logic err_sat_inverter;
  logic err_sat_filter;
  logic err_sat_update;
  logic err_sat_despread;
  logic err_framing;
  logic err_sigma;

  // pilot input
  logic         beat_valid;
  logic         beat_take;
  logic [255:0] beat_data_n;
  logic         beat_first;
  logic [2:0]   beat_cover;
  logic         beat_subband_first;
  logic         beat_subband_last;
  logic [4:0]   beat_subband;
  logic [7:0]   beat_sign;
  logic [7:0]   beat_cross;
  logic [2:0]   beat_nre;

  ce_pilot_in u_pilot_in (
    .clk                (clk),
    .rst_n              (pilot_in_rst_n),
    .flush              (flush),
    .pil_tvalid         (pil_tvalid),
    .pil_tready         (pil_tready),
    .pil_tdata          (pil_tdata),
    .pil_tuser          (pil_tuser),
    .pil_tlast          (pil_tlast),
    .accept_slot        (accept_slot),
    .accept_next        (accept_next),
    .resync             (resync),
    .cfg_req            (cfg_req),
    .cfg_hold           (cfg_req_q),
    .shadow_nre         (shadow_nre),
    .active_nre         (active_nre),
    .shadow_seed        (shadow_seed),
    .active_seed        (active_seed),
    .slot_start         (slot_start),
    .slot_take          (slot_take),
    .in_slot            (in_slot),
    .slot_pending       (slot_pending),
    .beat_valid         (beat_valid),
    .beat_take          (beat_take),
    .beat_data_n        (beat_data_n),
    .beat_first         (beat_first),
    .beat_cover         (beat_cover),
    .beat_subband_first (beat_subband_first),
    .beat_subband_last  (beat_subband_last),
    .beat_subband       (beat_subband),
    .beat_sign          (beat_sign),
    .beat_cross         (beat_cross),
    .beat_nre           (beat_nre),
    .err_framing        (err_framing)
  );

  // despreader
  logic [1:0]        dsp_ce;
  logic [7:0]        dsp_addr;
  logic [127:0]      dsp_wdata_n;
  logic [5:0]        subbands_ready;

  ce_despread u_despread (
    .clk                (clk),
    .rst_n              (despread_rst_n),
    .flush              (flush),
    .beat_valid         (beat_valid),
    .beat_take          (beat_take),
    .beat_data_n        (beat_data_n),
    .beat_first         (beat_first),
    .beat_cover         (beat_cover),
    .beat_subband_first (beat_subband_first),
    .beat_subband_last  (beat_subband_last),
    .beat_subband       (beat_subband),
    .beat_sign          (beat_sign),
    .beat_cross         (beat_cross),
    .beat_nre           (beat_nre),
    .ram_ce             (dsp_ce),
    .ram_addr           (dsp_addr),
    .ram_wdata_n        (dsp_wdata_n),
    .subbands_ready     (subbands_ready),
    .err_sat            (err_sat_despread)
  );

  // lanes
  lane_op_t  inv_op [LANES];
  lane_op_t  flt_op [LANES];
  lane_op_t  upd_op [LANES];
  lane_op_t  lane_op [LANES];
  lane_res_t lane_res [LANES];
  lane_res_t inv_res [LANES];
  lane_res_t flt_res [LANES];
  lane_res_t upd_res [LANES];
  logic      factor_phase;
  logic      filter_phase;
  logic      update_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_rst_n;

    (* keep *) always_ff @(posedge clk) begin
      lane_rst_n <= reset_root_n;
    end

    ce_mac_lane u_lane (
      .clk   (clk),
      .rst_n (lane_rst_n),
      .op    (lane_op[lane]),
      .res   (lane_res[lane])
    );

    // each unit sees results only in its own phase
    always_comb begin
      inv_res[lane]       = lane_res[lane];
      flt_res[lane]       = lane_res[lane];
      upd_res[lane]       = lane_res[lane];
      inv_res[lane].valid = lane_res[lane].valid && factor_phase;
      flt_res[lane].valid = lane_res[lane].valid && filter_phase;
      upd_res[lane].valid = lane_res[lane].valid && update_phase;
    end
  end

  // inverter
  logic              inverter_start;
  logic              inverter_done;
  logic [1:0]        inv_ce;
  logic [1:0]        inv_we;
  logic [1:0][7:0]   inv_addr;
  logic [1:0][63:0]  inv_wdata;
  logic [7:0][2:0]   factor_el;
  logic [7:0][5:0]   factor_emin;

  ce_inverter #(
    .LANES (LANES)
  ) u_inverter (
    .clk         (clk),
    .rst_n       (inverter_rst_n),
    .flush       (flush),
    .start       (inverter_start),
    .done        (inverter_done),
    .sig         (sig),
    .cov_pilot   (cov_pilot),
    .cov_member  (cov_member),
    .ram_ce      (inv_ce),
    .ram_we      (inv_we),
    .ram_addr    (inv_addr),
    .ram_wdata   (inv_wdata),
    .ram_rdata   (cov_rdata),
    .lane_op     (inv_op),
    .lane_res    (inv_res),
    .factor_el   (factor_el),
    .factor_emin (factor_emin),
    .err_pivot   (err_pivot),
    .err_sat     (err_sat_inverter)
  );

  // filter and estimate output
  logic                    filter_start;
  logic                    filter_done;
  logic [1:0]              flt_ce;
  logic [1:0][7:0]         flt_addr;
  logic                    flt_pilot_ce;
  logic [7:0]              flt_pilot_addr;
  logic                    pilot_blocked;
  logic [1:0]              buffer_free;
  logic                    beat_open;
  logic                    beat_slot;
  logic [4:0]              beat_subband_out;
  logic [2:0]              beat_pilot;
  logic [4:0]              beat_cov;
  logic [3:0]              beat_user;
  logic                    beat_last;
  logic [LANES-1:0]        row_write;
  logic [LANES-1:0]        row_buffer;
  logic [LANES-1:0][2:0]   row_index;
  logic [LANES-1:0][31:0]  row_value;
  logic [LANES-1:0]        row_saturated;

  ce_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk            (clk),
    .rst_n          (filter_rst_n),
    .flush          (flush),
    .start          (filter_start),
    .subbands_ready (subbands_ready),
    .done           (filter_done),
    .cov_pilot      (cov_pilot),
    .cov_serve      (cov_serve),
    .cov_user       (cov_user),
    .factor_el      (factor_el),
    .factor_emin    (factor_emin),
    .ram_ce         (flt_ce),
    .ram_addr       (flt_addr),
    .ram_rdata      (cov_rdata),
    .pilot_ce       (flt_pilot_ce),
    .pilot_addr     (flt_pilot_addr),
    .pilot_blocked  (pilot_blocked),
    .pilot_rdata    (pilot_rdata),
    .lane_op        (flt_op),
    .lane_res       (flt_res),
    .buffer_free    (buffer_free),
    .beat_open      (beat_open),
    .beat_slot      (beat_slot),
    .beat_subband   (beat_subband_out),
    .beat_pilot_out (beat_pilot),
    .beat_cov_out   (beat_cov),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .row_write      (row_write),
    .row_buffer     (row_buffer),
    .row_index      (row_index),
    .row_value      (row_value),
    .row_saturated  (row_saturated),
    .err_sat        (err_sat_filter)
  );

  ce_est_out #(
    .LANES (LANES)
  ) u_est_out (
    .clk           (clk),
    .rst_n         (est_out_rst_n),
    .flush         (flush),
    .slot_count    (slot_number),
    .buffer_free   (buffer_free),
    .beat_open     (beat_open),
    .beat_slot     (beat_slot),
    .beat_subband  (beat_subband_out),
    .beat_pilot    (beat_pilot),
    .beat_cov      (beat_cov),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .row_write     (row_write),
    .row_buffer    (row_buffer),
    .row_index     (row_index),
    .row_value     (row_value),
    .row_saturated (row_saturated),
    .est_tvalid    (est_tvalid),
    .est_tready    (est_tready),
    .est_tdata     (est_tdata),
    .est_tuser     (est_tuser),
    .est_tlast     (est_tlast)
  );

  // covariance updater
  logic              update_start;
  logic              update_done;
  logic              upd_pilot_ce;
  logic [7:0]        upd_pilot_addr;
  logic [1:0]        upd_ce;
  logic [1:0]        upd_we;
  logic [1:0][7:0]   upd_addr;
  logic [1:0][63:0]  upd_wdata;

  ce_cov_update #(
    .LANES (LANES)
  ) u_cov_update (
    .clk           (clk),
    .rst_n         (cov_update_rst_n),
    .flush         (flush),
    .start         (update_start),
    .done          (update_done),
    .shift_setting (active_shift),
    .sig           (sig),
    .cov_pilot     (cov_pilot),
    .cov_learn     (cov_learn),
    .cov_restart   (cov_restart),
    .pilot_ce      (upd_pilot_ce),
    .pilot_addr    (upd_pilot_addr),
    .pilot_rdata   (pilot_rdata),
    .ram_ce        (upd_ce),
    .ram_we        (upd_we),
    .ram_addr      (upd_addr),
    .ram_wdata     (upd_wdata),
    .ram_rdata     (cov_rdata),
    .lane_op       (upd_op),
    .lane_res      (upd_res),
    .err_sat       (err_sat_update)
  );

  // configuration
  logic        cfg_ram_ce;
  logic        cfg_ram_we;
  logic        cfg_ram_select;
  logic [7:0]  cfg_ram_addr;
  logic [63:0] cfg_ram_wdata;

  ce_config u_config (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .cfg_req       (cfg_req_q),
    .cfg_we        (cfg_we_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .nv_valid      (nv_valid),
    .nv_value      (nv_value),
    .busy          (busy),
    .clearing      (clearing),
    .in_slot       (in_slot),
    .slot_pending  (slot_pending),
    .slot_done     (slot_done),
    .slot_start    (slot_start),
    .slot_take     (slot_take),
    .set_pivot     (err_pivot),
    .set_sat       ({err_sat_inverter, err_sat_filter, err_sat_update, err_sat_despread}),
    .set_framing   (err_framing),
    .set_sigma     (err_sigma),
    .error         (stat_error),
    .factor_start  (factor_command),
    .shadow_nre    (shadow_nre),
    .shadow_seed   (shadow_seed),
    .active_nre    (active_nre),
    .active_shift  (active_shift),
    .active_seed   (active_seed),
    .active_sig    (sig),
    .sigma_low     (sigma_low),
    .cov_pilot     (cov_pilot),
    .cov_member    (cov_member),
    .cov_serve     (cov_serve),
    .cov_user      (cov_user),
    .cov_learn     (cov_learn),
    .cov_restart   (cov_restart),
    .slot_count    (slot_count),
    .ram_ce        (cfg_ram_ce),
    .ram_we        (cfg_ram_we),
    .ram_select    (cfg_ram_select),
    .ram_addr      (cfg_ram_addr),
    .ram_wdata     (cfg_ram_wdata),
    .ram_rdata     (cov_rdata)
  );

  // sequencer
  ce_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (sequencer_rst_n),
    .mbist_en       (mbist_en),
    .slot_start     (slot_start),
    .factor_command (factor_command),
    .inverter_done  (inverter_done),
    .filter_done    (filter_done),
    .update_done    (update_done),
    .sigma_low      (sigma_low),
    .slot_count     (slot_count),
    .flush          (flush),
    .resync         (resync),
    .accept_slot    (accept_slot),
    .accept_next    (accept_next),
    .inverter_start (inverter_start),
    .filter_start   (filter_start),
    .update_start   (update_start),
    .err_sigma      (err_sigma),
    .busy           (busy),
    .clearing       (clearing),
    .slot_done      (slot_done),
    .slot_number    (slot_number),
    .factor_phase   (factor_phase),
    .filter_phase   (filter_phase),
    .update_phase   (update_phase),
    .inv_ce         (inv_ce),
    .inv_we         (inv_we),
    .inv_addr       (inv_addr),
    .inv_wdata      (inv_wdata),
    .flt_ce         (flt_ce),
    .flt_addr       (flt_addr),
    .upd_ce         (upd_ce),
    .upd_we         (upd_we),
    .upd_addr       (upd_addr),
    .upd_wdata      (upd_wdata),
    .cfg_ce         (cfg_ram_ce),
    .cfg_we         (cfg_ram_we),
    .cfg_select     (cfg_ram_select),
    .cfg_addr       (cfg_ram_addr),
    .cfg_wdata      (cfg_ram_wdata),
    .dsp_ce         (dsp_ce),
    .dsp_addr       (dsp_addr),
    .dsp_wdata_n    (dsp_wdata_n),
    .flt_pilot_ce   (flt_pilot_ce),
    .flt_pilot_addr (flt_pilot_addr),
    .upd_pilot_ce   (upd_pilot_ce),
    .upd_pilot_addr (upd_pilot_addr),
    .pilot_blocked  (pilot_blocked),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .pilot_ce       (pilot_ce),
    .pilot_we       (pilot_we),
    .pilot_addr     (pilot_addr),
    .pilot_wdata    (pilot_wdata),
    .inv_op         (inv_op),
    .flt_op         (flt_op),
    .upd_op         (upd_op),
    .lane_op        (lane_op)
  );

  // status
  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      stat_busy <= 1'b1;
      stat_done <= 1'b0;
    end else begin
      stat_busy <= busy;
      stat_done <= slot_done;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
