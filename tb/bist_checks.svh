  // BIST_START across a core reset, included by ce_top_tb

  // A whole run and its clear fit in the window, with room to spare, and the
  // clear after a reset or a run ends before its first slice
  localparam int BIST_QUIET_CYCLES = 4000;
  localparam int BEATS_FROM_CYCLES = 400;
  localparam int BEAT_SLICE_CYCLES = 500;

  task automatic tap_write_bist_start(input bit value, output logic [3:0] previous);
    logic [63:0] out;
    tap_instruction(4'b0010);
    u_tap.shift_dr(4, 64'(value), out);
    previous = out[3:0];
  endtask

  task automatic tap_wait_bist_done(input string when, output longint done_cycle);
    logic [33:0] status;
    int polls;
    tap_instruction(4'b0011);
    for (polls = 0; polls < 200; polls++) begin
      tap_bist_status(status);
      if (status[0])
        break;
    end
    if (!status[0])
      fatal($sformatf("BIST_STATUS DONE never rose %s", when));
    if (status !== 34'h1)
      fail($sformatf("BIST_STATUS 0x%09h %s, expected DONE alone", status, when));
    done_cycle = tap_capture_cycle;
  endtask

  // The partitions keep taking filler beats only while BIST leaves them the RAMs
  task automatic check_beats_taken(input longint reference, input string when);
    longint first;
    longint slice;
    wait_core(int'(reference + BIST_QUIET_CYCLES - core_cycle));
    for (int offset = BEATS_FROM_CYCLES; offset < BIST_QUIET_CYCLES; offset += BEAT_SLICE_CYCLES) begin
      slice = reference + offset;
      first = first_accept_after(slice - 1);
      if (first < 0 || first >= slice + BEAT_SLICE_CYCLES) begin
        fail($sformatf("no filler beat taken %0d to %0d cycles after %s, so BIST took the RAMs", offset,
                       offset + BEAT_SLICE_CYCLES - 1, when));
        return;
      end
    end
  endtask

  task automatic run_bist_reset();
    logic [33:0] status;
    logic [3:0]  previous;
    longint      done_cycle;
    longint      release_cycle;

    u_tap.enter_idle();
    u_source.hold_start(filler_beat(1));

    // one run, left with BIST_START set
    tap_write_bist_start(1, previous);
    tap_wait_bist_done("in the first run", done_cycle);
    wait_core(CLEAR_CYCLES);

    pulse_core_reset(CORE_RESET_CYCLES);
    release_cycle = core_cycle;
    note("rst_n released with BIST_START set");

    // The TAP keeps BIST_START, and the controller comes out of reset idle
    tap_write_bist_start(1, previous);
    if (previous !== 4'b0001)
      fail($sformatf("TEST_CTRL read 0b%04b after rst_n, expected BIST_START kept", previous));
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status !== 0)
      fail($sformatf("BIST_STATUS 0x%09h after rst_n, expected 0", status));

    check_beats_taken(release_cycle, "rst_n with BIST_START held");
    tap_bist_status(status);
    if (status !== 0)
      fail($sformatf("BIST_STATUS 0x%09h %0d cycles after rst_n with BIST_START held, expected 0",
                     status, core_cycle - release_cycle));

    // Clearing and setting BIST_START again starts exactly one run
    tap_write_bist_start(0, previous);
    tap_write_bist_start(1, previous);
    tap_wait_bist_done("after BIST_START was set again", done_cycle);
    check_beats_taken(done_cycle, "DONE with BIST_START held");
    tap_write_bist_start(0, previous);
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status !== 0)
      fail($sformatf("BIST_STATUS 0x%09h after BIST_START was cleared, expected 0", status));
    u_source.hold_stop(20000);
  endtask
