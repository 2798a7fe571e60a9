// Column registers between the central units and partitions COLUMN and
// COLUMN + 4: configuration requests, noise variance, BIST control, status,
// the TAKE handshakes from the spine stage and the partitions' reset.
//
// A configuration access starts with a one-cycle pulse per partition while the
// central bridge holds the command. The pulse and then the command are
// registered here, cfg_req is raised for the started partitions and falls in
// the cycle after each one's acknowledge, and a one-cycle done goes back with
// the read data. Only one read result is kept: the lower partition's when both
// were started (a broadcast), else the one that was. The column's logic runs on
// its own copy of the core reset, and the partitions' reset is registered once
// more here.
module ce_column_port (
  input  logic              clk,
  input  logic              rst_n,

  // central side
  input  logic [1:0]        access_start,
  input  logic              access_write,
  input  logic [11:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic [1:0]        access_done,
  output logic [31:0]       access_rdata,

  input  logic              nv_valid,
  input  logic [15:0]       nv_value,

  input  logic              mbist_en,
  input  logic              mbist_ce,
  input  logic              mbist_we,
  input  logic [7:0]        mbist_addr,
  input  logic              mbist_data,
  input  logic              mbist_check,
  input  logic              mbist_clear,
  output logic [1:0][3:0]   mbist_fail,

  output logic [1:0]        status_busy,
  output logic [1:0]        status_done,
  output logic [1:0]        status_error,
  output logic [1:0]        status_take,

  // partition side
  output logic              part_rst_n,

  output logic [1:0]        cfg_req,
  output logic              cfg_we,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [1:0][31:0]  cfg_rdata,
  input  logic [1:0]        cfg_ack,

  output logic              part_nv_valid,
  output logic [15:0]       part_nv_value,

  output logic              part_mbist_en,
  output logic              part_mbist_ce,
  output logic              part_mbist_we,
  output logic [7:0]        part_mbist_addr,
  output logic              part_mbist_data,
  output logic              part_mbist_check,
  output logic              part_mbist_clear,
  input  logic [1:0][3:0]   part_mbist_fail,

  input  logic [1:0]        part_busy,
  input  logic [1:0]        part_done,
  input  logic [1:0]        part_error,

  // spine stage of the column
  input  logic [1:0]        take_accepted
);

  logic        lower_selected_q;
  logic [1:0]  start_q;
  logic [1:0]  request_q;
  logic [1:0]  acknowledged;
  logic        take_upper;

  // partition reset, one cycle behind the column
  // The registers that every column loads from the same central signal are
  // kept, because synthesis would otherwise merge them across the four
  // columns and drive all eight partitions from one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // configuration requests
  // The start pulse comes from the central decode across the die, so it is
  // registered once before use. The register file holds the command until done.
  assign acknowledged = request_q & cfg_ack;
  assign take_upper   = acknowledged[1] & ~lower_selected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_selected_q <= 1'b0;
      start_q     <= 2'b00;
      request_q   <= 2'b00;
      access_done <= 2'b00;
    end else begin
      if (|start_q) begin
        lower_selected_q <= start_q[0];
      end
      start_q     <= access_start;
      request_q   <= (request_q & ~cfg_ack) | start_q;
      access_done <= acknowledged;
    end
  end

  always_ff @(posedge clk) begin
    if (|start_q) begin
      cfg_we    <= access_write;
      cfg_addr  <= access_addr;
      cfg_wdata <= access_wdata;
    end
    if (acknowledged[0]) begin
      access_rdata <= cfg_rdata[0];
    end else if (take_upper) begin
      access_rdata <= cfg_rdata[1];
    end
  end

  assign cfg_req = request_q;

  // noise variance
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_nv_valid <= 1'b0;
    end else begin
      part_nv_valid <= nv_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    part_nv_value <= nv_value;
  end

  // BIST control and fail flags
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_mbist_en    <= 1'b0;
      part_mbist_ce    <= 1'b0;
      part_mbist_we    <= 1'b0;
      part_mbist_check <= 1'b0;
      part_mbist_clear <= 1'b0;
      mbist_fail       <= '0;
    end else begin
      part_mbist_en    <= mbist_en;
      part_mbist_ce    <= mbist_ce;
      part_mbist_we    <= mbist_we;
      part_mbist_check <= mbist_check;
      part_mbist_clear <= mbist_clear;
      mbist_fail       <= part_mbist_fail;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    part_mbist_addr <= mbist_addr;
    part_mbist_data <= mbist_data;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy  <= 2'b00;
      status_done  <= 2'b00;
      status_error <= 2'b00;
      status_take  <= 2'b00;
    end else begin
      status_busy  <= part_busy;
      status_done  <= part_done;
      status_error <= part_error;
      status_take  <= take_accepted;
    end
  end

endmodule
