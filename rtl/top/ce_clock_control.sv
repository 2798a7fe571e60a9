// Clock and reset control: reset synchronizers, shift clock generation, the
// test clock controller and the clock selectors of the columns and the top.
//
// With scan_mode low every column and the top get core_clk straight through
// their selectors, and the AHB slave gets fabric_clk through an open gate. In
// scan mode a Johnson counter on fabric_clk, started at a sampled rising edge
// of test_clk, makes four 100 MHz phases 2.5 ns apart, and column k shifts on
// phase k, the top on phase 0. The test clock controller runs the phases only
// while the internal scan enable is high, changes that enable only with every
// clock stopped, and in between gives one launch and one capture pulse of
// core_clk to all columns and the top together, then one pulse pair of
// fabric_clk to the AHB slave.
module ce_clock_control (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       ahb_hresetn,
  input  logic       scan_mode,
  input  logic       scan_en,

  output logic       core_rst_n,
  output logic       fabric_rst_n,
  output logic [3:0] column_clk,
  output logic       top_core_clk,
  output logic       top_fabric_clk,
  output logic       scan_enable
);

  // counter states; shift_clk k rises as the counter leaves state k
  localparam logic [1:0] Phase0 = 2'b00;
  localparam logic [1:0] Phase1 = 2'b01;
  localparam logic [1:0] Phase2 = 2'b11;
  localparam logic [1:0] Phase3 = 2'b10;

  typedef enum logic [2:0] {
    TestIdle,
    TestEnable,
    TestShift,
    TestStop,
    TestDisable,
    TestCaptureCore,
    TestCaptureFabric
  } test_state_t;

  logic        test_clk_sync;
  logic        test_clk_previous_q;
  logic        counter_running_q;
  logic [1:0]  phase_q;
  logic [3:0]  shift_clk;

  logic        scan_en_sync;
  logic        capture_done_sync;
  test_state_t test_state_q;
  logic [2:0]  wait_q;
  logic        run_q;
  logic [3:0]  shift_enable_q;
  logic        scan_enable_q;
  logic        capture_request_q;
  logic        fabric_capture_q;
  logic        fabric_enable;

  logic        capture_request_sync;
  logic        capture_pulse_q;
  logic        capture_second_q;
  logic        capture_done_q;

  logic [3:0]  shift_gated;
  logic [3:0]  capture_gated;
  logic        capture_gated_top;

  // reset synchronizers
  ce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  ce_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (ahb_hresetn),
    .sync_rst_n (fabric_rst_n)
  );

  // shift clock counter
  ce_sync u_test_clock_sync (
    .clk (fabric_clk),
    .d   (test_clk),
    .q   (test_clk_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!scan_mode) begin
      test_clk_previous_q <= 1'b0;
      counter_running_q   <= 1'b0;
      phase_q             <= Phase0;
    end else begin
      test_clk_previous_q <= test_clk_sync;
      if (test_clk_sync && !test_clk_previous_q) begin
        counter_running_q <= 1'b1;
      end
      if (counter_running_q) begin
        phase_q <= {phase_q[0], ~phase_q[1]};
      end
    end
  end

  // Named cells at the counter outputs, where the generated clocks
  // shift_clk0 to shift_clk3 are defined.
  ce_clock_buffer u_shift_clock0 (
    .clk     (phase_q[0]),
    .clk_out (shift_clk[0])
  );

  ce_clock_buffer u_shift_clock1 (
    .clk     (phase_q[1]),
    .clk_out (shift_clk[1])
  );

  ce_clock_inverter u_shift_clock2 (
    .clk     (phase_q[0]),
    .clk_out (shift_clk[2])
  );

  ce_clock_inverter u_shift_clock3 (
    .clk     (phase_q[1]),
    .clk_out (shift_clk[3])
  );

  // test clock controller, fabric_clk side
  ce_sync #(
    .WIDTH(2)
  ) u_test_control_sync (
    .clk (fabric_clk),
    .d   ({scan_en, capture_done_q}),
    .q   ({scan_en_sync, capture_done_sync})
  );

  always_ff @(posedge fabric_clk) begin
    if (!scan_mode) begin
      test_state_q      <= TestIdle;
      wait_q            <= 3'd0;
      run_q             <= 1'b0;
      scan_enable_q     <= 1'b0;
      capture_request_q <= 1'b0;
      fabric_capture_q  <= 1'b0;
    end else begin
      wait_q <= wait_q + 3'd1;
      case (test_state_q)
        TestIdle: begin
          if (scan_en_sync && counter_running_q && !capture_done_sync) begin
            scan_enable_q <= 1'b1;
            wait_q        <= 3'd0;
            test_state_q  <= TestEnable;
          end
        end

        TestEnable: begin
          if (wait_q == 3'd7 && phase_q == Phase1) begin
            run_q        <= 1'b1;
            test_state_q <= TestShift;
          end else if (wait_q == 3'd7) begin
            wait_q <= wait_q;
          end
        end

        TestShift: begin
          if (!scan_en_sync && phase_q == Phase1) begin
            run_q        <= 1'b0;
            wait_q       <= 3'd0;
            test_state_q <= TestStop;
          end
        end

        TestStop: begin
          if (wait_q == 3'd7) begin
            scan_enable_q <= 1'b0;
            test_state_q  <= TestDisable;
          end
        end

        TestDisable: begin
          if (wait_q == 3'd7) begin
            capture_request_q <= 1'b1;
            test_state_q      <= TestCaptureCore;
          end
        end

        TestCaptureCore: begin
          if (capture_done_sync) begin
            capture_request_q <= 1'b0;
            wait_q            <= 3'd0;
            test_state_q      <= TestCaptureFabric;
          end
        end

        TestCaptureFabric: begin
          if (wait_q == 3'd0) begin
            fabric_capture_q <= 1'b1;
          end
          if (wait_q == 3'd2) begin
            fabric_capture_q <= 1'b0;
          end
          if (wait_q == 3'd7) begin
            test_state_q <= TestIdle;
          end
        end
      endcase
    end
  end

  // Each phase's enable changes only as that phase falls, and run changes
  // only as the counter leaves Phase1, so all four columns see the same run
  // value through one shift cycle and stop after the same number of pulses.
  always_ff @(posedge fabric_clk) begin
    if (!scan_mode) begin
      shift_enable_q <= 4'b0000;
    end else begin
      if (phase_q == Phase2) begin
        shift_enable_q[0] <= run_q;
      end
      if (phase_q == Phase3) begin
        shift_enable_q[1] <= run_q;
      end
      if (phase_q == Phase0) begin
        shift_enable_q[2] <= run_q;
      end
      if (phase_q == Phase1) begin
        shift_enable_q[3] <= run_q;
      end
    end
  end

  // Gated by scan_mode so that the enable is low whenever scan_mode is low,
  // from any start state: the register alone is cleared only on a fabric_clk
  // edge, and until then could hold the scan path selected in functional use.
  assign scan_enable = scan_mode & scan_enable_q;

  // The AHB slave shifts on one fabric_clk pulse per shift cycle, the edge on
  // which shift_clk0 rises, so it stays in step with the top's core_clk flops.
  assign fabric_enable = ~scan_mode | (shift_enable_q[0] & (phase_q == Phase0)) | fabric_capture_q;

  // test clock controller, core_clk side
  ce_sync u_capture_request_sync (
    .clk (core_clk),
    .d   (capture_request_q),
    .q   (capture_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!scan_mode) begin
      capture_pulse_q  <= 1'b0;
      capture_second_q <= 1'b0;
      capture_done_q   <= 1'b0;
    end else if (capture_pulse_q) begin
      capture_second_q <= ~capture_second_q;
      if (capture_second_q) begin
        capture_pulse_q <= 1'b0;
        capture_done_q  <= 1'b1;
      end
    end else if (capture_request_sync && !capture_done_q) begin
      capture_pulse_q <= 1'b1;
    end else if (!capture_request_sync) begin
      capture_done_q <= 1'b0;
    end
  end

  // clock gates
  ce_clock_gate u_shift_gate0 (
    .clk         (shift_clk[0]),
    .enable      (shift_enable_q[0]),
    .test_enable (1'b0),
    .gated_clk   (shift_gated[0])
  );

  ce_clock_gate u_shift_gate1 (
    .clk         (shift_clk[1]),
    .enable      (shift_enable_q[1]),
    .test_enable (1'b0),
    .gated_clk   (shift_gated[1])
  );

  ce_clock_gate u_shift_gate2 (
    .clk         (shift_clk[2]),
    .enable      (shift_enable_q[2]),
    .test_enable (1'b0),
    .gated_clk   (shift_gated[2])
  );

  ce_clock_gate u_shift_gate3 (
    .clk         (shift_clk[3]),
    .enable      (shift_enable_q[3]),
    .test_enable (1'b0),
    .gated_clk   (shift_gated[3])
  );

  ce_clock_gate u_capture_gate0 (
    .clk         (core_clk),
    .enable      (capture_pulse_q),
    .test_enable (1'b0),
    .gated_clk   (capture_gated[0])
  );

  ce_clock_gate u_capture_gate1 (
    .clk         (core_clk),
    .enable      (capture_pulse_q),
    .test_enable (1'b0),
    .gated_clk   (capture_gated[1])
  );

  ce_clock_gate u_capture_gate2 (
    .clk         (core_clk),
    .enable      (capture_pulse_q),
    .test_enable (1'b0),
    .gated_clk   (capture_gated[2])
  );

  ce_clock_gate u_capture_gate3 (
    .clk         (core_clk),
    .enable      (capture_pulse_q),
    .test_enable (1'b0),
    .gated_clk   (capture_gated[3])
  );

  ce_clock_gate u_capture_gate_top (
    .clk         (core_clk),
    .enable      (capture_pulse_q),
    .test_enable (1'b0),
    .gated_clk   (capture_gated_top)
  );

  ce_clock_gate u_fabric_gate (
    .clk         (fabric_clk),
    .enable      (fabric_enable),
    .test_enable (1'b0),
    .gated_clk   (top_fabric_clk)
  );

  // clock selectors
  ce_clock_mux u_column_mux0 (
    .clk_function (core_clk),
    .clk_shift    (shift_gated[0]),
    .clk_capture  (capture_gated[0]),
    .select       (scan_mode),
    .clk_out      (column_clk[0])
  );

  ce_clock_mux u_column_mux1 (
    .clk_function (core_clk),
    .clk_shift    (shift_gated[1]),
    .clk_capture  (capture_gated[1]),
    .select       (scan_mode),
    .clk_out      (column_clk[1])
  );

  ce_clock_mux u_column_mux2 (
    .clk_function (core_clk),
    .clk_shift    (shift_gated[2]),
    .clk_capture  (capture_gated[2]),
    .select       (scan_mode),
    .clk_out      (column_clk[2])
  );

  ce_clock_mux u_column_mux3 (
    .clk_function (core_clk),
    .clk_shift    (shift_gated[3]),
    .clk_capture  (capture_gated[3]),
    .select       (scan_mode),
    .clk_out      (column_clk[3])
  );

  ce_clock_mux u_top_mux (
    .clk_function (core_clk),
    .clk_shift    (shift_gated[0]),
    .clk_capture  (capture_gated_top),
    .select       (scan_mode),
    .clk_out      (top_core_clk)
  );

endmodule
