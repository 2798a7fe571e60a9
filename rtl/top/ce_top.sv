// Astorga-CE top: eight partitions, pilot spine, estimate collector and test logic.
module ce_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         test_clk,
  input  logic         rst_n,

  // pilot input, AXI4-Stream slave
  input  logic         pil_tvalid,
  output logic         pil_tready,
  input  logic [255:0] pil_tdata,
  input  logic [15:0]  pil_tuser,
  input  logic         pil_tlast,

  // estimate output, AXI4-Stream master
  output logic         est_tvalid,
  input  logic         est_tready,
  output logic [255:0] est_tdata,
  output logic [31:0]  est_tuser,
  output logic         est_tlast,

  // AHB-Lite slave
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic         ahb_hwrite,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // IEEE 1149.1 TAP, clocked by test_clk
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n
);

  // clocks and resets
  logic [3:0]            column_clk;
  logic                  top_core_clk;
  logic                  top_fabric_clk;
  logic                  core_rst_n;
  logic                  south_rst_n;
  logic [3:0]            column_core_rst_n;
  logic                  east_rst_n;
  logic                  fabric_rst_n;
  logic                  scan_enable;

  // configuration bridge
  logic                  bridge_request;
  logic                  bridge_write;
  logic [15:0]           bridge_addr;
  logic [31:0]           bridge_wdata;
  logic                  bridge_acknowledge;
  logic                  bridge_busy;
  logic                  bridge_ready;
  logic [31:0]           bridge_rdata;
  logic                  bridge_error;
  logic                  slot_done;

  // register file to the columns
  logic [7:0]            access_start;
  logic                  access_write;
  logic [11:0]           access_addr;
  logic [31:0]           access_wdata;
  logic [7:0]            access_done;
  logic [3:0][31:0]      access_rdata;
  logic                  nv_valid;
  logic [15:0]           nv_value;
  logic [7:0]            part_busy;
  logic [7:0]            part_done;
  logic [7:0]            part_error;

  // spine and commit
  logic                  sos_pass;
  logic [2:0]            sos_group;
  logic                  take;
  logic [7:0]            part_pil_tvalid;
  logic [7:0]            part_pil_tready;
  logic [3:0][255:0]     column_pil_tdata;
  logic [3:0][15:0]      column_pil_tuser;
  logic [3:0]            column_pil_tlast;
  logic [7:0]            spine_take_accepted;
  logic [7:0]            take_accepted;

  // collector
  logic [7:0]            part_est_tvalid;
  logic [7:0]            part_est_tready;
  logic [7:0][255:0]     part_est_tdata;
  logic [7:0][31:0]      part_est_tuser;
  logic [7:0]            part_est_tlast;

  // BIST
  logic                  bist_start;
  logic                  bist_done;
  logic [31:0]           bist_fail;
  logic                  mbist_en;
  logic                  mbist_ce;
  logic                  mbist_we;
  logic [7:0]            mbist_addr;
  logic                  mbist_data;
  logic                  mbist_check;
  logic                  mbist_clear;
  logic [31:0]           mbist_fail;

  // column ports to the partitions
  logic [3:0]            column_part_rst_n;
  logic [3:0][1:0]       column_cfg_req;
  logic [3:0]            column_cfg_we;
  logic [3:0][11:0]      column_cfg_addr;
  logic [3:0][31:0]      column_cfg_wdata;
  logic [3:0][1:0][31:0] column_cfg_rdata;
  logic [3:0][1:0]       column_cfg_ack;
  logic [3:0][1:0]       column_busy;
  logic [3:0][1:0]       column_done;
  logic [3:0][1:0]       column_error;
  logic [3:0]            column_nv_valid;
  logic [3:0][15:0]      column_nv_value;
  logic [3:0]            column_mbist_en;
  logic [3:0]            column_mbist_ce;
  logic [3:0]            column_mbist_we;
  logic [3:0][7:0]       column_mbist_addr;
  logic [3:0]            column_mbist_data;
  logic [3:0]            column_mbist_check;
  logic [3:0]            column_mbist_clear;
  logic [3:0][1:0][3:0]  column_mbist_fail;

  // The chains, their lockup latches and the scan_out retiming flops are added
  // when the netlist is stitched, which rewires scan_in and scan_out.
  assign scan_out = 16'h0000;

  ce_clock_control u_clock_control (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .column_clk     (column_clk),
    .top_core_clk   (top_core_clk),
    .top_fabric_clk (top_fabric_clk),
    .scan_enable    (scan_enable)
  );

  // core reset distribution
  // The synchronizer stands at the southwest corner. Its output goes to a
  // relay flop for the south strip and one for each column, and each relay
  // feeds copies that stand beside the logic they reset: the register file
  // (south), the column port and collector stage (column), the column's
  // pilot spine stage (spine) and, behind column 3's relay, the estimate
  // output register (east). Every route from the synchronizer therefore has
  // two flops, each with a short wire or few loads. Every copy is its own
  // kept flop; synthesis would otherwise merge them into one, and the reset
  // would again cross the die in a single cycle.
  logic                  south_relay_rst_n;
  logic [3:0]            column_relay_rst_n;
  logic [3:0]            spine_rst_n;

  (* keep *)
  always_ff @(posedge top_core_clk) begin
    south_relay_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge top_core_clk) begin
    south_rst_n <= south_relay_rst_n;
  end

  for (genvar column = 0; column < 4; column++) begin : g_column_reset
    (* keep *)
    always_ff @(posedge top_core_clk) begin
      column_relay_rst_n[column] <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge top_core_clk) begin
      column_core_rst_n[column] <= column_relay_rst_n[column];
    end

    (* keep *)
    always_ff @(posedge top_core_clk) begin
      spine_rst_n[column] <= column_relay_rst_n[column];
    end
  end

  (* keep *)
  always_ff @(posedge top_core_clk) begin
    east_rst_n <= column_relay_rst_n[3];
  end

  ce_ahb_slave u_ahb_slave (
    .clk              (top_fabric_clk),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[17:0]),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_irq          (ahb_irq),
    .request          (bridge_request),
    .command_write    (bridge_write),
    .command_addr     (bridge_addr),
    .command_wdata    (bridge_wdata),
    .core_acknowledge (bridge_acknowledge),
    .core_busy        (bridge_busy),
    .core_ready       (bridge_ready),
    .core_rdata       (bridge_rdata),
    .core_error       (bridge_error),
    .core_slot_done   (slot_done)
  );

  ce_register_file u_register_file (
    .clk            (top_core_clk),
    .rst_n          (south_rst_n),
    .column_rst_n   (column_core_rst_n),
    .request        (bridge_request),
    .command_write  (bridge_write),
    .command_addr   (bridge_addr),
    .command_wdata  (bridge_wdata),
    .acknowledge    (bridge_acknowledge),
    .busy           (bridge_busy),
    .ready          (bridge_ready),
    .response_rdata (bridge_rdata),
    .response_error (bridge_error),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .column_rdata   (access_rdata),
    .nv_valid       (nv_valid),
    .nv_value       (nv_value),
    .part_busy      (part_busy),
    .part_done      (part_done),
    .part_error     (part_error),
    .sos_pass       (sos_pass),
    .sos_group      (sos_group),
    .take           (take),
    .take_accepted  (take_accepted),
    .slot_done      (slot_done)
  );

  ce_pilot_spine u_pilot_spine (
    .clk           (top_core_clk),
    .rst_n         (spine_rst_n),
    .pil_tvalid    (pil_tvalid),
    .pil_tready    (pil_tready),
    .pil_tdata     (pil_tdata),
    .pil_tuser     (pil_tuser),
    .pil_tlast     (pil_tlast),
    .sos_pass      (sos_pass),
    .sos_group     (sos_group),
    .take          (take),
    .part_tvalid   (part_pil_tvalid),
    .part_tready   (part_pil_tready),
    .column_tdata  (column_pil_tdata),
    .column_tuser  (column_pil_tuser),
    .column_tlast  (column_pil_tlast),
    .take_accepted (spine_take_accepted)
  );

  ce_estimate_collector u_estimate_collector (
    .clk          (top_core_clk),
    .rst_n        (column_core_rst_n),
    .output_rst_n (east_rst_n),
    .part_tvalid  (part_est_tvalid),
    .part_tready  (part_est_tready),
    .part_tdata   (part_est_tdata),
    .part_tuser   (part_est_tuser),
    .part_tlast   (part_est_tlast),
    .est_tvalid   (est_tvalid),
    .est_tready   (est_tready),
    .est_tdata    (est_tdata),
    .est_tuser    (est_tuser),
    .est_tlast    (est_tlast)
  );

  ce_tap u_tap (
    .tck        (test_clk),
    .trst_n     (tap_trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  ce_bist_control u_bist_control (
    .clk         (top_core_clk),
    .rst_n       (south_rst_n),
    .start       (bist_start),
    .mbist_en    (mbist_en),
    .mbist_ce    (mbist_ce),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_check (mbist_check),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // column ports, column k serving partitions k and k + 4
  for (genvar column = 0; column < 4; column++) begin : g_column
    ce_column_port u_column_port (
      .clk              (top_core_clk),
      .rst_n            (column_core_rst_n[column]),
      .access_start     ({access_start[column + 4], access_start[column]}),
      .access_write     (access_write),
      .access_addr      (access_addr),
      .access_wdata     (access_wdata),
      .access_done      ({access_done[column + 4], access_done[column]}),
      .access_rdata     (access_rdata[column]),
      .nv_valid         (nv_valid),
      .nv_value         (nv_value),
      .mbist_en         (mbist_en),
      .mbist_ce         (mbist_ce),
      .mbist_we         (mbist_we),
      .mbist_addr       (mbist_addr),
      .mbist_data       (mbist_data),
      .mbist_check      (mbist_check),
      .mbist_clear      (mbist_clear),
      .mbist_fail       ({mbist_fail[4 * column + 19 -: 4], mbist_fail[4 * column + 3 -: 4]}),
      .status_busy      ({part_busy[column + 4], part_busy[column]}),
      .status_done      ({part_done[column + 4], part_done[column]}),
      .status_error     ({part_error[column + 4], part_error[column]}),
      .part_rst_n       (column_part_rst_n[column]),
      .cfg_req          (column_cfg_req[column]),
      .cfg_we           (column_cfg_we[column]),
      .cfg_addr         (column_cfg_addr[column]),
      .cfg_wdata        (column_cfg_wdata[column]),
      .cfg_rdata        (column_cfg_rdata[column]),
      .cfg_ack          (column_cfg_ack[column]),
      .part_nv_valid    (column_nv_valid[column]),
      .part_nv_value    (column_nv_value[column]),
      .part_mbist_en    (column_mbist_en[column]),
      .part_mbist_ce    (column_mbist_ce[column]),
      .part_mbist_we    (column_mbist_we[column]),
      .part_mbist_addr  (column_mbist_addr[column]),
      .part_mbist_data  (column_mbist_data[column]),
      .part_mbist_check (column_mbist_check[column]),
      .part_mbist_clear (column_mbist_clear[column]),
      .part_mbist_fail  (column_mbist_fail[column]),
      .part_busy        (column_busy[column]),
      .part_done        (column_done[column]),
      .part_error       (column_error[column]),
      .take_accepted    ({spine_take_accepted[column + 4], spine_take_accepted[column]}),
      .status_take      ({take_accepted[column + 4], take_accepted[column]})
    );
  end

  // partitions
  ce_part u_part0 (
    .clk         (column_clk[0]),
    .rst_n       (column_part_rst_n[0]),
    .pil_tvalid  (part_pil_tvalid[0]),
    .pil_tready  (part_pil_tready[0]),
    .pil_tdata   (column_pil_tdata[0]),
    .pil_tuser   (column_pil_tuser[0]),
    .pil_tlast   (column_pil_tlast[0]),
    .est_tvalid  (part_est_tvalid[0]),
    .est_tready  (part_est_tready[0]),
    .est_tdata   (part_est_tdata[0]),
    .est_tuser   (part_est_tuser[0]),
    .est_tlast   (part_est_tlast[0]),
    .cfg_req     (column_cfg_req[0][0]),
    .cfg_we      (column_cfg_we[0]),
    .cfg_addr    (column_cfg_addr[0]),
    .cfg_wdata   (column_cfg_wdata[0]),
    .cfg_rdata   (column_cfg_rdata[0][0]),
    .cfg_ack     (column_cfg_ack[0][0]),
    .stat_busy   (column_busy[0][0]),
    .stat_done   (column_done[0][0]),
    .stat_error  (column_error[0][0]),
    .nv_valid    (column_nv_valid[0]),
    .nv_value    (column_nv_value[0]),
    .mbist_en    (column_mbist_en[0]),
    .mbist_ce    (column_mbist_ce[0]),
    .mbist_we    (column_mbist_we[0]),
    .mbist_addr  (column_mbist_addr[0]),
    .mbist_data  (column_mbist_data[0]),
    .mbist_check (column_mbist_check[0]),
    .mbist_clear (column_mbist_clear[0]),
    .mbist_fail  (column_mbist_fail[0][0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part1 (
    .clk         (column_clk[1]),
    .rst_n       (column_part_rst_n[1]),
    .pil_tvalid  (part_pil_tvalid[1]),
    .pil_tready  (part_pil_tready[1]),
    .pil_tdata   (column_pil_tdata[1]),
    .pil_tuser   (column_pil_tuser[1]),
    .pil_tlast   (column_pil_tlast[1]),
    .est_tvalid  (part_est_tvalid[1]),
    .est_tready  (part_est_tready[1]),
    .est_tdata   (part_est_tdata[1]),
    .est_tuser   (part_est_tuser[1]),
    .est_tlast   (part_est_tlast[1]),
    .cfg_req     (column_cfg_req[1][0]),
    .cfg_we      (column_cfg_we[1]),
    .cfg_addr    (column_cfg_addr[1]),
    .cfg_wdata   (column_cfg_wdata[1]),
    .cfg_rdata   (column_cfg_rdata[1][0]),
    .cfg_ack     (column_cfg_ack[1][0]),
    .stat_busy   (column_busy[1][0]),
    .stat_done   (column_done[1][0]),
    .stat_error  (column_error[1][0]),
    .nv_valid    (column_nv_valid[1]),
    .nv_value    (column_nv_value[1]),
    .mbist_en    (column_mbist_en[1]),
    .mbist_ce    (column_mbist_ce[1]),
    .mbist_we    (column_mbist_we[1]),
    .mbist_addr  (column_mbist_addr[1]),
    .mbist_data  (column_mbist_data[1]),
    .mbist_check (column_mbist_check[1]),
    .mbist_clear (column_mbist_clear[1]),
    .mbist_fail  (column_mbist_fail[1][0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part2 (
    .clk         (column_clk[2]),
    .rst_n       (column_part_rst_n[2]),
    .pil_tvalid  (part_pil_tvalid[2]),
    .pil_tready  (part_pil_tready[2]),
    .pil_tdata   (column_pil_tdata[2]),
    .pil_tuser   (column_pil_tuser[2]),
    .pil_tlast   (column_pil_tlast[2]),
    .est_tvalid  (part_est_tvalid[2]),
    .est_tready  (part_est_tready[2]),
    .est_tdata   (part_est_tdata[2]),
    .est_tuser   (part_est_tuser[2]),
    .est_tlast   (part_est_tlast[2]),
    .cfg_req     (column_cfg_req[2][0]),
    .cfg_we      (column_cfg_we[2]),
    .cfg_addr    (column_cfg_addr[2]),
    .cfg_wdata   (column_cfg_wdata[2]),
    .cfg_rdata   (column_cfg_rdata[2][0]),
    .cfg_ack     (column_cfg_ack[2][0]),
    .stat_busy   (column_busy[2][0]),
    .stat_done   (column_done[2][0]),
    .stat_error  (column_error[2][0]),
    .nv_valid    (column_nv_valid[2]),
    .nv_value    (column_nv_value[2]),
    .mbist_en    (column_mbist_en[2]),
    .mbist_ce    (column_mbist_ce[2]),
    .mbist_we    (column_mbist_we[2]),
    .mbist_addr  (column_mbist_addr[2]),
    .mbist_data  (column_mbist_data[2]),
    .mbist_check (column_mbist_check[2]),
    .mbist_clear (column_mbist_clear[2]),
    .mbist_fail  (column_mbist_fail[2][0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part3 (
    .clk         (column_clk[3]),
    .rst_n       (column_part_rst_n[3]),
    .pil_tvalid  (part_pil_tvalid[3]),
    .pil_tready  (part_pil_tready[3]),
    .pil_tdata   (column_pil_tdata[3]),
    .pil_tuser   (column_pil_tuser[3]),
    .pil_tlast   (column_pil_tlast[3]),
    .est_tvalid  (part_est_tvalid[3]),
    .est_tready  (part_est_tready[3]),
    .est_tdata   (part_est_tdata[3]),
    .est_tuser   (part_est_tuser[3]),
    .est_tlast   (part_est_tlast[3]),
    .cfg_req     (column_cfg_req[3][0]),
    .cfg_we      (column_cfg_we[3]),
    .cfg_addr    (column_cfg_addr[3]),
    .cfg_wdata   (column_cfg_wdata[3]),
    .cfg_rdata   (column_cfg_rdata[3][0]),
    .cfg_ack     (column_cfg_ack[3][0]),
    .stat_busy   (column_busy[3][0]),
    .stat_done   (column_done[3][0]),
    .stat_error  (column_error[3][0]),
    .nv_valid    (column_nv_valid[3]),
    .nv_value    (column_nv_value[3]),
    .mbist_en    (column_mbist_en[3]),
    .mbist_ce    (column_mbist_ce[3]),
    .mbist_we    (column_mbist_we[3]),
    .mbist_addr  (column_mbist_addr[3]),
    .mbist_data  (column_mbist_data[3]),
    .mbist_check (column_mbist_check[3]),
    .mbist_clear (column_mbist_clear[3]),
    .mbist_fail  (column_mbist_fail[3][0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part4 (
    .clk         (column_clk[0]),
    .rst_n       (column_part_rst_n[0]),
    .pil_tvalid  (part_pil_tvalid[4]),
    .pil_tready  (part_pil_tready[4]),
    .pil_tdata   (column_pil_tdata[0]),
    .pil_tuser   (column_pil_tuser[0]),
    .pil_tlast   (column_pil_tlast[0]),
    .est_tvalid  (part_est_tvalid[4]),
    .est_tready  (part_est_tready[4]),
    .est_tdata   (part_est_tdata[4]),
    .est_tuser   (part_est_tuser[4]),
    .est_tlast   (part_est_tlast[4]),
    .cfg_req     (column_cfg_req[0][1]),
    .cfg_we      (column_cfg_we[0]),
    .cfg_addr    (column_cfg_addr[0]),
    .cfg_wdata   (column_cfg_wdata[0]),
    .cfg_rdata   (column_cfg_rdata[0][1]),
    .cfg_ack     (column_cfg_ack[0][1]),
    .stat_busy   (column_busy[0][1]),
    .stat_done   (column_done[0][1]),
    .stat_error  (column_error[0][1]),
    .nv_valid    (column_nv_valid[0]),
    .nv_value    (column_nv_value[0]),
    .mbist_en    (column_mbist_en[0]),
    .mbist_ce    (column_mbist_ce[0]),
    .mbist_we    (column_mbist_we[0]),
    .mbist_addr  (column_mbist_addr[0]),
    .mbist_data  (column_mbist_data[0]),
    .mbist_check (column_mbist_check[0]),
    .mbist_clear (column_mbist_clear[0]),
    .mbist_fail  (column_mbist_fail[0][1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part5 (
    .clk         (column_clk[1]),
    .rst_n       (column_part_rst_n[1]),
    .pil_tvalid  (part_pil_tvalid[5]),
    .pil_tready  (part_pil_tready[5]),
    .pil_tdata   (column_pil_tdata[1]),
    .pil_tuser   (column_pil_tuser[1]),
    .pil_tlast   (column_pil_tlast[1]),
    .est_tvalid  (part_est_tvalid[5]),
    .est_tready  (part_est_tready[5]),
    .est_tdata   (part_est_tdata[5]),
    .est_tuser   (part_est_tuser[5]),
    .est_tlast   (part_est_tlast[5]),
    .cfg_req     (column_cfg_req[1][1]),
    .cfg_we      (column_cfg_we[1]),
    .cfg_addr    (column_cfg_addr[1]),
    .cfg_wdata   (column_cfg_wdata[1]),
    .cfg_rdata   (column_cfg_rdata[1][1]),
    .cfg_ack     (column_cfg_ack[1][1]),
    .stat_busy   (column_busy[1][1]),
    .stat_done   (column_done[1][1]),
    .stat_error  (column_error[1][1]),
    .nv_valid    (column_nv_valid[1]),
    .nv_value    (column_nv_value[1]),
    .mbist_en    (column_mbist_en[1]),
    .mbist_ce    (column_mbist_ce[1]),
    .mbist_we    (column_mbist_we[1]),
    .mbist_addr  (column_mbist_addr[1]),
    .mbist_data  (column_mbist_data[1]),
    .mbist_check (column_mbist_check[1]),
    .mbist_clear (column_mbist_clear[1]),
    .mbist_fail  (column_mbist_fail[1][1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part6 (
    .clk         (column_clk[2]),
    .rst_n       (column_part_rst_n[2]),
    .pil_tvalid  (part_pil_tvalid[6]),
    .pil_tready  (part_pil_tready[6]),
    .pil_tdata   (column_pil_tdata[2]),
    .pil_tuser   (column_pil_tuser[2]),
    .pil_tlast   (column_pil_tlast[2]),
    .est_tvalid  (part_est_tvalid[6]),
    .est_tready  (part_est_tready[6]),
    .est_tdata   (part_est_tdata[6]),
    .est_tuser   (part_est_tuser[6]),
    .est_tlast   (part_est_tlast[6]),
    .cfg_req     (column_cfg_req[2][1]),
    .cfg_we      (column_cfg_we[2]),
    .cfg_addr    (column_cfg_addr[2]),
    .cfg_wdata   (column_cfg_wdata[2]),
    .cfg_rdata   (column_cfg_rdata[2][1]),
    .cfg_ack     (column_cfg_ack[2][1]),
    .stat_busy   (column_busy[2][1]),
    .stat_done   (column_done[2][1]),
    .stat_error  (column_error[2][1]),
    .nv_valid    (column_nv_valid[2]),
    .nv_value    (column_nv_value[2]),
    .mbist_en    (column_mbist_en[2]),
    .mbist_ce    (column_mbist_ce[2]),
    .mbist_we    (column_mbist_we[2]),
    .mbist_addr  (column_mbist_addr[2]),
    .mbist_data  (column_mbist_data[2]),
    .mbist_check (column_mbist_check[2]),
    .mbist_clear (column_mbist_clear[2]),
    .mbist_fail  (column_mbist_fail[2][1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

  ce_part u_part7 (
    .clk         (column_clk[3]),
    .rst_n       (column_part_rst_n[3]),
    .pil_tvalid  (part_pil_tvalid[7]),
    .pil_tready  (part_pil_tready[7]),
    .pil_tdata   (column_pil_tdata[3]),
    .pil_tuser   (column_pil_tuser[3]),
    .pil_tlast   (column_pil_tlast[3]),
    .est_tvalid  (part_est_tvalid[7]),
    .est_tready  (part_est_tready[7]),
    .est_tdata   (part_est_tdata[7]),
    .est_tuser   (part_est_tuser[7]),
    .est_tlast   (part_est_tlast[7]),
    .cfg_req     (column_cfg_req[3][1]),
    .cfg_we      (column_cfg_we[3]),
    .cfg_addr    (column_cfg_addr[3]),
    .cfg_wdata   (column_cfg_wdata[3]),
    .cfg_rdata   (column_cfg_rdata[3][1]),
    .cfg_ack     (column_cfg_ack[3][1]),
    .stat_busy   (column_busy[3][1]),
    .stat_done   (column_done[3][1]),
    .stat_error  (column_error[3][1]),
    .nv_valid    (column_nv_valid[3]),
    .nv_value    (column_nv_value[3]),
    .mbist_en    (column_mbist_en[3]),
    .mbist_ce    (column_mbist_ce[3]),
    .mbist_we    (column_mbist_we[3]),
    .mbist_addr  (column_mbist_addr[3]),
    .mbist_data  (column_mbist_data[3]),
    .mbist_check (column_mbist_check[3]),
    .mbist_clear (column_mbist_clear[3]),
    .mbist_fail  (column_mbist_fail[3][1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_enable),
    .scan_in     (8'h00),
    .scan_out    ()
  );

endmodule
