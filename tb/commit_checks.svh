  // Commit run: noise floor after reset, and the shadow lock until every partition has taken TAKE

  localparam int CFG_ACT_SLOT   = 'h005;
  localparam int CFG_ACT_SEED   = 'h006;
  localparam int CFG_ACT_SIGMA2 = 'h007;
  localparam int CFG_ACT_COV    = 'h040;

  // Factors of Q = 4I as the model stores them: exponent 5, DE 18, DINV 0xFFFC
  localparam logic [31:0] FLOOR_PIVOT = 32'h0512_FFFC;

  localparam int SLOT_BEATS = 256;
  localparam int SEPARATING_BEATS = 16;

  // settings of the two committed slots
  localparam logic [15:0] FIRST_SEED    = 16'h1357;
  localparam logic [15:0] FIRST_SIGMA2  = 16'h0100;
  localparam logic [15:0] SECOND_SEED   = 16'h2468;
  localparam logic [15:0] SECOND_SIGMA2 = 16'h0180;
  localparam logic [6:0]  SECOND_SLOT   = 7'h10;

  function automatic logic [273:0] commit_beat(int group, int n);
    return {1'b0, 1'(n == SLOT_BEATS - 1), 12'd0, 1'(n == 0), 3'(group), {8{$urandom}}};
  endfunction

  function automatic logic [31:0] learning_cov(int c);
    return 32'((c % 8) | (1 << 9) | (1 << 10));
  endfunction

  task automatic wait_partitions_idle(input string when);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      bus_read(ADDR_STATUS, status);
      if (status[15:8] == 0)
        return;
      #300;
    end
    fail($sformatf("STATUS 0x%08h: partitions still BUSY %s", status, when));
  endtask

  task automatic wait_second_slot(input int group);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      bus_read(window_address(group, CFG_STATUS), status);
      if (status[23:16] == 1 && status[0])
        return;
      #300;
    end
    fail($sformatf("partition %0d STATUS 0x%08h: no second slot started", group, status));
  endtask

  // Waits until the source has handed over `beat` and the two beats behind it.
  // The input slice holds two, so `beat` has then entered the spine's first stage.
  task automatic wait_spine_entry(input int beat, input string what);
    longint start;
    start = core_cycle;
    while (u_source.next_beat < beat + 3) begin
      @(negedge core_clk);
      if (core_cycle - start > 40000) begin
        report_state();
        fatal($sformatf("%s never entered the spine", what));
        return;
      end
    end
    note($sformatf("%s entered the spine by cycle %0d", what, core_cycle));
  endtask

  //--------------------------------------------------------------------------
  // Noise floor after reset

  task automatic check_reset_sigma();
    logic [31:0] expected;

    bus_write(ADDR_FACTOR, 32'h1);
    wait_partitions_idle("after FACTOR_START from reset");

    for (int g = 0; g < 8; g++) begin
      bus_check(window_address(g, CFG_STATUS), 32'h0000_0080, 32'hFFFF_FFFF,
                $sformatf("partition %0d STATUS after FACTOR_START from reset, ERR_SIGMA alone", g));
      bus_check(window_address(g, matrix_address(20, 0)), FLOOR_PIVOT, 32'hFFFF_FFFF,
                $sformatf("partition %0d matrix 20 entry 0 after FACTOR_START from reset", g));
    end
    for (int e = 1; e < 36; e++) begin
      expected = is_diagonal(e) ? FLOOR_PIVOT : 32'h0;
      bus_check(window_address(0, matrix_address(20, e)), expected, 32'hFFFF_FFFF,
                $sformatf("partition 0 matrix 20 entry %0d after FACTOR_START from reset", e));
    end
    bus_check(window_address(7, matrix_address(27, 35)), FLOOR_PIVOT, 32'hFFFF_FFFF,
              "partition 7 matrix 27 entry 35 after FACTOR_START from reset");

    bus_write(ADDR_ERR_CLEAR, 32'h1);
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_FF03, "STATUS after ERR_CLEAR");
  endtask

  //--------------------------------------------------------------------------
  // Shadow lock while a partition still holds off its SOS beat with TAKE

  task automatic check_take_lock();
    int cursor;
    int second;
    int last_sos;
    int next_sos;
    int order [7];
    logic [31:0] status;

    // First slot: every SOS beat, then the other beats of groups 0 to 6
    cursor = 0;
    for (int g = 0; g < 8; g++)
      u_source.beat[cursor++] = commit_beat(g, 0);
    for (int n = 1; n < SLOT_BEATS; n++)
      for (int g = 0; g < 7; g++)
        u_source.beat[cursor++] = commit_beat(g, n);
    second = cursor;

    // Second slot, sent once partitions 0 to 6 have taken the first. Group 7's
    // first-slot beats share the stream with group 0's second-slot beats, so
    // partition 7 is still updating when its second SOS beat, the last of
    // eight, and later group 0's third SOS beat enter the spine. Two subbands
    // of group 0 keep these two apart. The other groups' beats wait behind
    // group 0's third SOS beat until partition 0 is idle.
    order = '{0, 1, 2, 4, 5, 6, 3};
    foreach (order[i])
      u_source.beat[cursor++] = commit_beat(order[i], 0);
    for (int n = 1; n < SLOT_BEATS; n++) begin
      if (n < SLOT_BEATS - SEPARATING_BEATS)
        u_source.beat[cursor++] = commit_beat(0, n);
      u_source.beat[cursor++] = commit_beat(7, n);
    end
    last_sos = cursor;
    u_source.beat[cursor++] = commit_beat(7, 0);
    for (int n = SLOT_BEATS - SEPARATING_BEATS; n < SLOT_BEATS; n++)
      u_source.beat[cursor++] = commit_beat(0, n);
    next_sos = cursor;
    u_source.beat[cursor++] = commit_beat(0, 0);
    for (int n = 1; n < SLOT_BEATS; n++)
      for (int g = 1; g < 8; g++)
        u_source.beat[cursor++] = commit_beat(g, n);

    // first settings, every covariance restarting so that every update is long
    bus_write(broadcast_address(CFG_SHD_SLOT), 32'h0);
    bus_write(broadcast_address(CFG_SHD_SEED), {16'd0, FIRST_SEED});
    for (int c = 0; c < 20; c++)
      bus_write(broadcast_address(CFG_SHD_COV + c), learning_cov(c));
    bus_write(ADDR_SIGMA2, {16'd0, FIRST_SIGMA2});
    bus_write(ADDR_COMMIT, 32'h1);
    send_beats(0, second);

    // second settings while the first slot runs
    wait_commit_clear();
    bus_write(broadcast_address(CFG_SHD_SLOT), {25'd0, SECOND_SLOT});
    bus_write(broadcast_address(CFG_SHD_SEED), {16'd0, SECOND_SEED});
    bus_write(ADDR_SIGMA2, {16'd0, SECOND_SIGMA2});
    bus_write(ADDR_COMMIT, 32'h1);
    bus_check(ADDR_STATUS, 32'h0000_8001, 32'h0000_8003, "STATUS after the second COMMIT, partition 7 busy");
    u_source.start(second, cursor - second);

    // all eight SOS beats in the spine, partition 7 still busy
    wait_spine_entry(last_sos, "group 7's SOS beat of the second slot");
    bus_check(ADDR_STATUS, 32'h0000_8002, 32'h0000_8003,
              "STATUS with partition 7's SOS beat in the spine, TAKE_IN_FLIGHT and BUSY 7 set");
    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF, RESP_ERROR);

    // group 0's third slot started at the entry, partition 7 still waiting
    wait_spine_entry(next_sos, "group 0's SOS beat of the third slot");
    bus_check(ADDR_STATUS, 32'h0000_8002, 32'h0000_8003,
              "STATUS after the next slot's first SOS beat, TAKE_IN_FLIGHT and BUSY 7 set");
    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF, RESP_ERROR);
    bus_write(broadcast_address(CFG_SHD_COV + 4), 32'h0000_0000, RESP_ERROR);
    bus_write(ADDR_SIGMA2, 32'h0000_0BAD, RESP_ERROR);

    // Partition 7 must still be in its first slot, or the writes above did
    // not meet the case they are meant for.
    bus_read(window_address(7, CFG_STATUS), status);
    if (status[23:16] != 0 || !status[0])
      fail($sformatf("partition 7 STATUS 0x%08h: it finished its first slot before the writes, so the lock went untested",
                     status));

    // Partition 7 takes its SOS beat, and then the lock opens.
    wait_second_slot(7);
    for (int g = 7; g >= 0; g--)
      bus_check(window_address(g, CFG_ACT_SEED), {16'd0, SECOND_SEED}, 32'hFFFF_FFFF,
                $sformatf("partition %0d ACT_SEED of the second slot", g));
    wait_commit_clear();
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_SHD_SEED), {16'd0, SECOND_SEED}, 32'hFFFF_FFFF,
                $sformatf("partition %0d SHD_SEED after the refused writes", g));
    for (int g = 0; g < 8; g += 7) begin
      bus_check(window_address(g, CFG_ACT_SIGMA2), {16'd0, SECOND_SIGMA2}, 32'hFFFF_FFFF,
                $sformatf("partition %0d ACT_SIGMA2 of the second slot", g));
      bus_check(window_address(g, CFG_ACT_SLOT), {25'd0, SECOND_SLOT}, 32'hFFFF_FFFF,
                $sformatf("partition %0d ACT_SLOT of the second slot", g));
      bus_check(window_address(g, CFG_ACT_COV + 4), learning_cov(4), 32'hFFFF_FFFF,
                $sformatf("partition %0d ACT_COV[4] of the second slot", g));
    end
    bus_check(ADDR_SIGMA2, {16'd0, SECOND_SIGMA2}, 32'hFFFF_FFFF, "SIGMA2 after the refused write");

    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF);
    bus_check(window_address(7, CFG_ACT_SEED), {16'd0, SECOND_SEED}, 32'hFFFF_FFFF,
              "partition 7 ACT_SEED after a shadow write that followed its TAKE");
  endtask

  //--------------------------------------------------------------------------
  // Shadow lock when FACTOR_START meets a partition's SOS beat with TAKE

  // FACTOR crosses from fabric_clk into core_clk, so the cycle in which it
  // reaches a partition follows the phase of its address phase to core_clk.
  // Each sweep holds that phase to a sixteenth of a core_clk period and
  // moves group 4's SOS beat one core_clk cycle at a time across FACTOR's
  // arrival at partition 4: with the beat first, the slot starts and
  // FACTOR_START is refused (ERR_ACCESS); with FACTOR first, the partition
  // factors and the beat waits. A sweep that shows both has put the beat at
  // the partition's port in the very cycle FACTOR reached it, which no port
  // of ce_top shows directly.
  localparam int FACTOR_SWEEP_FIRST = 3;
  localparam int FACTOR_SWEEP_LAST = 8;
  localparam real FACTOR_PHASES [2] = '{0.20, 0.70};

  // Returns at a fabric_clk edge that lies `phase` to `phase` + 1/16 of a
  // core_clk period after the last core_clk edge (core_rise_time, kept for
  // the TAP's Update-DR phase).
  task automatic align_fabric_to_core(input real phase);
    real offset;
    for (int n = 0; n < 1000; n++) begin
      @(posedge fabric_clk);
      #0.001;
      offset = ($realtime - 0.001 - core_rise_time) / core_period;
      if (offset >= phase && offset < phase + 1.0 / 16)
        return;
    end
    fail($sformatf("no fabric_clk edge at %.2f of a core_clk period in 1000 edges", phase));
  endtask

  // One trial: from reset, commit FIRST_SEED, start the slot in every
  // partition but `group`, then write FACTOR and send group's SOS beat with
  // TAKE `delay` core_clk cycles after FACTOR's address phase. Once the lock
  // reads open, a shadow write must not reach the slot's active set.
  // `refused` returns the partition's ERR_ACCESS: FACTOR_START came after
  // the beat, or with it.
  task automatic factor_meets_take(input int group, input real phase, input int delay, output bit refused);
    logic [31:0] status;
    int cursor;

    // The previous test leaves beats streaming: take back the presented one
    // while the resets are asserted.
    fork
      power_on_reset();
      begin
        wait_core(2);
        u_source.abort();
      end
    join
    wait_core(CLEAR_CYCLES + 8);

    cursor = 0;
    for (int g = 0; g < 8; g++)
      if (g != group)
        u_source.beat[cursor++] = commit_beat(g, 0);
    u_source.beat[cursor++] = commit_beat(group, 0);

    bus_write(broadcast_address(CFG_SHD_SEED), {16'd0, FIRST_SEED});
    bus_write(ADDR_SIGMA2, {16'd0, FIRST_SIGMA2});
    bus_write(ADDR_COMMIT, 32'h1);
    send_beats(0, 7);
    for (int g = 0; g < 8; g++)
      if (g != group)
        wait_partition_slot(g);

    align_fabric_to_core(phase);
    fork
      bus_write(ADDR_FACTOR, 32'h1);
      begin
        wait_address_phase();
        @(posedge core_clk);
        repeat (delay) @(posedge core_clk);
        u_source.start(7, 1);
      end
    join
    wait_commit_clear();
    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF);

    wait_partition_slot(group);
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_ACT_SEED), {16'd0, FIRST_SEED}, 32'hFFFF_FFFF,
                $sformatf("partition %0d ACT_SEED, FACTOR at phase %.2f with group %0d's SOS beat %0d cycles after its address phase",
                          g, phase, group, delay));
    bus_check(window_address(group, CFG_SHD_SEED), 32'h0000_BEEF, 32'hFFFF_FFFF,
              $sformatf("partition %0d SHD_SEED after the write that followed the lock", group));
    bus_read(window_address(group, CFG_STATUS), status);
    refused = status[8];
  endtask

  // Waits until a partition has taken a slot's settings (STATUS ACTIVE_VALID)
  task automatic wait_partition_slot(input int group);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      bus_read(window_address(group, CFG_STATUS), status);
      if (status[3])
        return;
      #100;
    end
    fail($sformatf("partition %0d STATUS 0x%08h: no slot started", group, status));
  endtask

  task automatic check_factor_take();
    bit refused;
    int refused_count;
    int taken_count;
    int group;
    group = 4;
    foreach (FACTOR_PHASES[p]) begin
      refused_count = 0;
      taken_count = 0;
      for (int delay = FACTOR_SWEEP_FIRST; delay <= FACTOR_SWEEP_LAST; delay++) begin
        factor_meets_take(group, FACTOR_PHASES[p], delay, refused);
        if (refused)
          refused_count++;
        else
          taken_count++;
      end
      note($sformatf("FACTOR at phase %.2f: partition %0d refused it in %0d trials and factored in %0d",
                     FACTOR_PHASES[p], group, refused_count, taken_count));
      if (refused_count == 0 || taken_count == 0)
        fail($sformatf("the sweep at phase %.2f did not cross FACTOR's arrival at partition %0d, so the case went untested",
                       FACTOR_PHASES[p], group));
    end
  endtask

  task automatic run_commit();
    power_on_reset();
    watchdog_ns = $realtime + 150000.0;
    check_reset_sigma();
    check_take_lock();
    watchdog_ns = $realtime + 150000.0;
    check_factor_take();
  endtask
