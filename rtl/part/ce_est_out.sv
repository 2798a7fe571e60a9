// Estimate output: two assembly buffers and the AXI4-Stream output register.
//
// The filter opens a beat in a free buffer with its TUSER fields, the lanes
// write its eight rows as they finish, and a complete buffer moves to the
// output register in the order the beats were opened. A beat on the port is
// held until est_tready, also through a BIST flush.
module ce_est_out #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  input  logic [7:0]             slot_count,

  // from the filter
  output logic [1:0]             buffer_free,
  input  logic                   beat_open,
  input  logic                   beat_slot,
  input  logic [4:0]             beat_subband,
  input  logic [2:0]             beat_pilot,
  input  logic [4:0]             beat_cov,
  input  logic [3:0]             beat_user,
  input  logic                   beat_last,
  input  logic [LANES-1:0]       row_write,
  input  logic [LANES-1:0]       row_buffer,
  input  logic [LANES-1:0][2:0]  row_index,
  input  logic [LANES-1:0][31:0] row_value,
  input  logic [LANES-1:0]       row_saturated,

  // stream
  output logic                   est_tvalid,
  input  logic                   est_tready,
  output logic [255:0]           est_tdata,
  output logic [31:0]            est_tuser,
  output logic                   est_tlast
);

  // assembly buffers
  logic [1:0]           filling;
  logic [1:0][7:0]      rows_done;
  logic [1:0][255:0]    data;
  logic [1:0][24:0]     fields;
  logic [1:0]           saturated;
  logic [1:0]           last;
  logic                 next_out;
  logic                 complete;
  logic                 take;

  assign complete = filling[next_out] && (rows_done[next_out] == 8'hff);
  assign take     = complete && (!est_tvalid || est_tready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      filling  <= '0;
      next_out <= 1'b0;
    end else begin
      if (take) begin
        filling[next_out] <= 1'b0;
        next_out          <= !next_out;
      end
      if (beat_open) begin
        filling[beat_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (beat_open && beat_slot == 1'(slot)) begin
        rows_done[slot] <= '0;
        saturated[slot] <= 1'b0;
        last[slot]      <= beat_last;
        fields[slot]    <= {slot_count, beat_cov, beat_user, beat_pilot, beat_subband};
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (row_write[lane] && row_buffer[lane] == 1'(slot)) begin
            rows_done[slot][row_index[lane]] <= 1'b1;
            if (row_saturated[lane]) begin
              saturated[slot] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Row i of beat b comes from lane (8b + i) mod LANES. When LANES divides
  // 8 that is always lane i mod LANES, and each row takes one lane's value.
  if (8 % LANES == 0) begin : g_fixed_rows
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int row = 0; row < 8; row++) begin
          if (row_write[row % LANES] && row_buffer[row % LANES] == 1'(slot) && row_index[row % LANES] == 3'(row)) begin
            data[slot][32 * row +: 32] <= row_value[row % LANES];
          end
        end
      end
    end
  end else begin : g_dealt_rows
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int row = 0; row < 8; row++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (row_write[lane] && row_buffer[lane] == 1'(slot) && row_index[lane] == 3'(row)) begin
              data[slot][32 * row +: 32] <= row_value[lane];
            end
          end
        end
      end
    end
  end

  assign buffer_free = ~filling;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_tvalid <= 1'b0;
    end else if (take) begin
      est_tvalid <= 1'b1;
    end else if (est_tready) begin
      est_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      est_tdata <= data[next_out];
      est_tuser <= {6'd0, fields[next_out][24:17], saturated[next_out], fields[next_out][16:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_tlast <= 1'b0;
    end else if (take) begin
      est_tlast <= last[next_out];
    end
  end

endmodule
