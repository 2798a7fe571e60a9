// Memory BIST controller: March C- on all 32 SRAMs in parallel.
//
// A rising BIST_START from the TAP takes the RAMs (mbist_en), clears the fail
// flags and runs the six elements, up w0, up r0 w1, up r1 w0, down r0 w1,
// down r1 w0 and up r0, one operation a cycle. Each collar compares its own
// read data, so after the last read we only wait for the slowest compare to
// come back, capture the 32 fail flags and release the RAMs. DONE rises two
// cycles after the flags, and it stays until BIST_START is cleared.
module ce_bist_control (
  input  logic        clk,
  input  logic        rst_n,

  // from the TAP, test_clk domain
  input  logic        start,

  // collars, through the column ports
  output logic        mbist_en,
  output logic        mbist_ce,
  output logic        mbist_we,
  output logic [7:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_check,
  output logic        mbist_clear,
  input  logic [31:0] mbist_fail,

  // to the TAP, synchronized there
  output logic        done,
  output logic [31:0] fail
);

  // Covers the column register, a partition register, the collar's input,
  // macro, read and fail registers and the column register on the way back,
  // with room for more partition registers.
  localparam int DrainCycles = 16;

  // The TAP synchronizes DONE and each flag on its own, and the crossing
  // bounds each bit to one core_clk period. Raising DONE two cycles after the
  // flags leaves a period for the skew between these flops and the capture
  // flop's window, so a capture that sees DONE sees the final flags.
  localparam int SettleCycles = 2;

  typedef enum logic [2:0] {
    StateIdle,
    StateClear,
    StateMarch,
    StateDrain,
    StateSettle,
    StateDone
  } state_t;

  logic        start_sync;
  logic        start_previous_q;
  state_t      state_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        write_q;
  logic [4:0]  drain_q;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        last_address;
  logic [2:0]  element_next;

  ce_sync u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  // March C- elements
  assign descending   = element_q == 3'd3 || element_q == 3'd4;
  assign read_value   = element_q == 3'd2 || element_q == 3'd4;
  assign write_value  = element_q == 3'd1 || element_q == 3'd3;
  assign last_address = descending ? address_q == 8'h00 : address_q == 8'hFF;
  assign element_next = element_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // A BIST_START still set from before the reset is not a new request
      start_previous_q <= 1'b1;
      state_q          <= StateIdle;
      element_q        <= 3'd0;
      address_q        <= 8'h00;
      write_q          <= 1'b0;
      drain_q          <= 5'd0;
      done             <= 1'b0;
      fail             <= 32'h0;
    end else begin
      start_previous_q <= start_sync;
      case (state_q)
        StateIdle: begin
          if (start_sync && !start_previous_q) begin
            fail    <= 32'h0;
            state_q <= StateClear;
          end
        end

        StateClear: begin
          element_q <= 3'd0;
          address_q <= 8'h00;
          write_q   <= 1'b1;
          state_q   <= StateMarch;
        end

        StateMarch: begin
          if (!write_q && element_q != 3'd5) begin
            write_q <= 1'b1;
          end else if (!last_address) begin
            address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            write_q   <= element_q == 3'd0;
          end else if (element_q != 3'd5) begin
            element_q <= element_next;
            address_q <= element_next == 3'd3 || element_next == 3'd4 ? 8'hFF : 8'h00;
            write_q   <= 1'b0;
          end else begin
            drain_q <= 5'd0;
            state_q <= StateDrain;
          end
        end

        StateDrain: begin
          drain_q <= drain_q + 5'd1;
          if (drain_q == 5'(DrainCycles - 1)) begin
            fail    <= mbist_fail;
            drain_q <= 5'd0;
            state_q <= StateSettle;
          end
        end

        StateSettle: begin
          drain_q <= drain_q + 5'd1;
          if (drain_q == 5'(SettleCycles - 1)) begin
            done    <= start_sync;
            state_q <= StateDone;
          end
        end

        StateDone: begin
          if (!start_sync) begin
            done    <= 1'b0;
            state_q <= StateIdle;
          end
        end
      endcase
    end
  end

  // collar control, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en    <= 1'b0;
      mbist_ce    <= 1'b0;
      mbist_we    <= 1'b0;
      mbist_check <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_en    <= state_q == StateClear || state_q == StateMarch || state_q == StateDrain;
      mbist_clear <= state_q == StateClear;
      mbist_ce    <= state_q == StateMarch;
      mbist_we    <= state_q == StateMarch && write_q;
      mbist_check <= state_q == StateMarch && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    mbist_addr <= address_q;
    mbist_data <= write_q ? write_value : read_value;
  end

endmodule
