// Estimate collector: a merge stage per column, west to east, then the
// output register at the east port. Each stage takes its column's reset copy,
// and the output register has its own copy at the port.
module ce_estimate_collector (
  input  logic                 clk,
  input  logic [3:0]           rst_n,
  input  logic                 output_rst_n,

  // partitions
  input  logic [7:0]           part_tvalid,
  output logic [7:0]           part_tready,
  input  logic [7:0][255:0]    part_tdata,
  input  logic [7:0][31:0]     part_tuser,
  input  logic [7:0]           part_tlast,

  // east port
  output logic                 est_tvalid,
  input  logic                 est_tready,
  output logic [255:0]         est_tdata,
  output logic [31:0]          est_tuser,
  output logic                 est_tlast
);

  logic [3:0]          stage_valid;
  logic [3:0]          stage_ready;
  logic [3:0][285:0]   stage_data;
  logic                output_grant_q;
  logic                output_valid_q;
  logic [285:0]        output_data_q;

  // merge stages
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         up_valid;
    logic [285:0] up_data;
    logic         up_ready;

    if (column == 0) begin : g_first
      assign up_valid = 1'b0;
      assign up_data  = '0;
    end else begin : g_next
      assign up_valid = stage_valid[column - 1];
      assign up_data  = stage_data[column - 1];
      assign stage_ready[column - 1] = up_ready;
    end

    ce_merge_stage #(
      .COLUMN(column)
    ) u_merge (
      .clk         (clk),
      .rst_n       (rst_n[column]),
      .up_valid    (up_valid),
      .up_ready    (up_ready),
      .up_data     (up_data),
      .part_tvalid ({part_tvalid[column + 4], part_tvalid[column]}),
      .part_tready ({part_tready[column + 4], part_tready[column]}),
      .part_tdata  ({part_tdata[column + 4], part_tdata[column]}),
      .part_tuser  ({part_tuser[column + 4], part_tuser[column]}),
      .part_tlast  ({part_tlast[column + 4], part_tlast[column]}),
      .out_valid   (stage_valid[column]),
      .out_ready   (stage_ready[column]),
      .out_data    (stage_data[column])
    );
  end

  // output register
  // The grant to the last stage is registered like the stages' own grants,
  // so est_tready only reaches this register's valid and grant flops.
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      output_grant_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      output_grant_q <= stage_valid[3] & (~output_valid_q | est_tready) & ~output_grant_q;
      if (output_grant_q) begin
        output_valid_q <= 1'b1;
      end else if (est_tready) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_grant_q) begin
      output_data_q <= stage_data[3];
    end
  end

  assign stage_ready[3] = output_grant_q;

  // The register clears one cycle after its reset copy falls, so the copy also
  // gates the valid and est_tvalid drops at the first edge of a reset.
  assign est_tvalid = output_valid_q & output_rst_n;
  assign est_tlast  = output_data_q[285];
  assign est_tuser  = {3'b000, output_data_q[284:256]};
  assign est_tdata  = output_data_q[255:0];

endmodule
