// Pilot spine: west input slice, then one register slice per column.
//
// A beat enters through the input slice and moves east one column per stage
// until it reaches the stage of its group's column (column k holds partitions
// k and k+4). There it is offered to that partition alone and waits for its
// tready, which stalls the beats behind it, so each group keeps its order and
// the top's pil_tready falls once the slices have filled. On the way from the
// input slice into stage 0 the register file decides the TAKE bit of every
// SOS beat, and the upper TUSER bits are cleared. Each stage reports the SOS
// beats with TAKE that its two partitions take, so that the register file can
// hold the settings until the last of them has arrived. Every column has its own
// copy of the reset, and the input slice uses column 0's.
module ce_pilot_spine (
  input  logic                  clk,
  input  logic [3:0]            rst_n,

  // west port
  input  logic                  pil_tvalid,
  output logic                  pil_tready,
  input  logic [255:0]          pil_tdata,
  input  logic [15:0]           pil_tuser,
  input  logic                  pil_tlast,

  // SOS beats entering stage 0, and the TAKE bit for them
  output logic                  sos_pass,
  output logic [2:0]            sos_group,
  input  logic                  take,

  // partitions: tvalid and tready per partition, data per column
  output logic [7:0]            part_tvalid,
  input  logic [7:0]            part_tready,
  output logic [3:0][255:0]     column_tdata,
  output logic [3:0][15:0]      column_tuser,
  output logic [3:0]            column_tlast,

  // SOS beats with TAKE taken by each partition, one cycle late
  output logic [7:0]            take_accepted
);

  // beat in the input slice: tlast, SOS, GROUP, data
  localparam int InWidth   = 1 + 1 + 3 + 256;
  // beat in the column stages: tlast, TAKE, SOS, GROUP, data
  localparam int BeatWidth = 1 + 1 + 1 + 3 + 256;

  logic                 entry_valid;
  logic                 entry_ready;
  logic [InWidth-1:0]   entry_data;
  logic                 entry_sos;
  logic [2:0]           entry_group;

  logic [3:0]                 stage_in_valid;
  logic [3:0]                 stage_in_ready;
  logic [3:0][BeatWidth-1:0]  stage_in_data;
  logic [3:0]                 stage_out_valid;
  logic [3:0]                 stage_out_ready;
  logic [3:0][BeatWidth-1:0]  stage_out_data;
  logic                       accepting_q;
  logic                       input_ready;

  // The slice's own ready is high in reset, so the port is held off until the
  // cycle after reset ends.
  always_ff @(posedge clk) begin
    accepting_q <= rst_n[0];
  end

  assign pil_tready = input_ready & accepting_q & rst_n[0];

  // input slice
  ce_stream_stage #(
    .WIDTH(InWidth)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n[0]),
    .in_valid  (pil_tvalid & accepting_q),
    .in_ready  (input_ready),
    .in_data   ({pil_tlast, pil_tuser[3:0], pil_tdata}),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_data)
  );

  // TAKE insertion
  assign entry_sos   = entry_data[259];
  assign entry_group = entry_data[258:256];
  assign entry_ready = stage_in_ready[0];
  assign sos_pass    = entry_valid & entry_ready & entry_sos;
  assign sos_group   = entry_group;

  assign stage_in_valid[0] = entry_valid;
  assign stage_in_data[0]  = {entry_data[260], take & entry_sos, entry_data[259:0]};

  // column stages
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [2:0] group;
    logic       here;
    logic       part_ready;
    logic       beat_take;

    ce_stream_stage #(
      .WIDTH(BeatWidth)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n[column]),
      .in_valid  (stage_in_valid[column]),
      .in_ready  (stage_in_ready[column]),
      .in_data   (stage_in_data[column]),
      .out_valid (stage_out_valid[column]),
      .out_ready (stage_out_ready[column]),
      .out_data  (stage_out_data[column])
    );

    assign group     = stage_out_data[column][258:256];
    assign here      = group[1:0] == 2'(column);
    assign beat_take = stage_out_data[column][260];

    // A beat offered here is for partition COLUMN or COLUMN + 4, so only
    // their two ready signals are selected.
    assign part_ready = group[2] ? part_tready[column + 4] : part_tready[column];

    assign part_tvalid[column]     = stage_out_valid[column] & here & ~group[2];
    assign part_tvalid[column + 4] = stage_out_valid[column] & here & group[2];

    assign column_tdata[column] = stage_out_data[column][255:0];
    assign column_tuser[column] = {11'b0, stage_out_data[column][260:256]};
    assign column_tlast[column] = stage_out_data[column][261];

    // TAKE handshakes, registered at the stage
    always_ff @(posedge clk) begin
      if (!rst_n[column]) begin
        take_accepted[column]     <= 1'b0;
        take_accepted[column + 4] <= 1'b0;
      end else begin
        take_accepted[column]     <= part_tvalid[column] & part_tready[column] & beat_take;
        take_accepted[column + 4] <= part_tvalid[column + 4] & part_tready[column + 4] & beat_take;
      end
    end

    if (column < 3) begin : g_forward
      assign stage_in_valid[column + 1] = stage_out_valid[column] & ~here;
      assign stage_in_data[column + 1]  = stage_out_data[column];
      assign stage_out_ready[column]    = here ? part_ready : stage_in_ready[column + 1];
    end else begin : g_last
      assign stage_out_ready[column]    = part_ready;
    end
  end

endmodule
