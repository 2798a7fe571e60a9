// AXI4-Stream sink of estimate beats with random backpressure and a
// per-group scoreboard
module estimate_sink
  import bench_pkg::*;
#(
  parameter int DEPTH = 32768
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         checking,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tuser,
  input  logic         tlast
);

  // Bit 288 stays set on entries that the vector file did not fill
  logic [288:0] expected [DEPTH];
  int  order [DEPTH];
  int  group_base [8];
  int  group_count [8];
  int  received [8];
  int  total_expected;
  int  total_received;
  int  ignored;
  bit  scoring;
  int  ready_percent;
  int  mismatches_shown;

  // Round-robin share: how far one group may run ahead of another that still
  // has beats to come, and the largest lead seen
  int  lead_limit;
  int  lead_seen;

  // Figure support: beats of one SLOT value
  int     watch_slot;
  int     watch_expected;
  int     watch_received;
  longint watch_last_cycle;

  logic         sampled_valid;
  logic         sampled_ready;
  logic [255:0] sampled_data;
  logic [31:0]  sampled_user;
  logic         sampled_last;
  logic         sampled_checking;
  logic         stalled;
  logic [288:0] stalled_beat;

  initial begin
    for (int g = 0; g < 8; g++) begin
      group_base[g] = 0;
      group_count[g] = 0;
      received[g] = 0;
    end
    total_expected = 0;
    total_received = 0;
    ignored = 0;
    scoring = 0;
    ready_percent = 100;
    mismatches_shown = 0;
    lead_limit = 0;
    lead_seen = 0;
    watch_slot = -1;
    watch_expected = 0;
    watch_received = 0;
    watch_last_cycle = -1;
    sampled_valid = 0;
    sampled_ready = 0;
    sampled_data = 0;
    sampled_user = 0;
    sampled_last = 0;
    sampled_checking = 0;
    stalled = 0;
    stalled_beat = 0;
    tready = 0;
  end

  task automatic load(input string path, input int count);
    int cursor;
    for (int i = 0; i < DEPTH; i++)
      expected[i] = {1'b1, 288'd0};
    for (int g = 0; g < 8; g++) begin
      group_count[g] = 0;
      received[g] = 0;
    end
    total_expected = count;
    total_received = 0;
    ignored = 0;
    if (count > DEPTH) begin
      fail($sformatf("%s holds %0d beats, more than the bench's %0d", path, count, DEPTH));
      return;
    end
    if (count > 0)
      $readmemh(path, expected, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      if (expected[i][288]) begin
        fail($sformatf("%s has fewer than %0d lines", path, count));
        return;
      end
      group_count[expected[i][284:282]]++;
    end

    // Index the beats of each group in file order
    cursor = 0;
    for (int g = 0; g < 8; g++) begin
      group_base[g] = cursor;
      cursor += group_count[g];
      group_count[g] = 0;
    end
    for (int i = 0; i < count; i++) begin
      int g;
      g = int'(expected[i][284:282]);
      order[group_base[g] + group_count[g]] = i;
      group_count[g]++;
    end
  endtask

  // Restarts scoring from the first expected beat of every group
  task automatic restart();
    for (int g = 0; g < 8; g++)
      received[g] = 0;
    total_received = 0;
    watch_received = 0;
    watch_last_cycle = -1;
  endtask

  task automatic watch(input int slot);
    watch_slot = slot;
    watch_expected = 0;
    watch_received = 0;
    watch_last_cycle = -1;
    for (int i = 0; i < total_expected; i++)
      if (int'(expected[i][281:274]) == (slot & 255))
        watch_expected++;
  endtask

  function automatic bit complete();
    return total_received == total_expected;
  endfunction

  function automatic string describe(logic [31:0] user);
    return $sformatf("group %0d slot %0d subband %0d pilot %0d user %0d cov %0d sat %0d",
                     user[28:26], user[25:18], user[4:0], user[7:5], user[11:8], user[16:12], user[17]);
  endfunction

  task automatic score(logic [255:0] data, logic [31:0] user, logic last);
    int g;
    int index;
    logic [287:0] want;
    logic want_last;
    string text;

    g = int'(user[28:26]);
    if (received[g] >= group_count[g]) begin
      fail($sformatf("unexpected estimate beat after the %0d expected of group %0d (%s)",
                     group_count[g], g, describe(user)));
      return;
    end
    index = order[group_base[g] + received[g]];
    want = expected[index][287:0];
    want_last = received[g] + 1 == group_count[g] ||
                expected[order[group_base[g] + received[g] + 1]][281:274] != want[281:274];

    if ({user, data} !== want || last !== want_last) begin
      if (mismatches_shown < 4) begin
        text = $sformatf("estimate beat %0d of group %0d (line %0d of est.hex) differs\n  expected %s last %0d\n  received %s last %0d",
                         received[g], g, index, describe(want[287:256]), want_last, describe(user), last);
        for (int a = 0; a < 8; a++)
          if (data[32*a +: 32] !== want[32*a +: 32])
            text = {text, $sformatf("\n  antenna %0d: expected re %0d im %0d, received re %0d im %0d", a,
                                    $signed(want[32*a +: 16]), $signed(want[32*a+16 +: 16]),
                                    $signed(data[32*a +: 16]), $signed(data[32*a+16 +: 16]))};
        mismatches_shown++;
      end else begin
        text = $sformatf("estimate beat %0d of group %0d differs", received[g], g);
      end
      fail(text);
    end
    received[g]++;
    total_received++;
    check_lead(g, user);
    if (watch_slot >= 0 && int'(user[25:18]) == (watch_slot & 255)) begin
      watch_received++;
      if (watch_received == watch_expected)
        watch_last_cycle = cycle;
    end
  endtask

  task automatic check_lead(int g, logic [31:0] user);
    int lowest;
    lowest = received[g];
    for (int h = 0; h < 8; h++)
      if (received[h] < group_count[h] && received[h] < lowest)
        lowest = received[h];
    if (received[g] - lowest > lead_seen)
      lead_seen = received[g] - lowest;
    if (lead_limit > 0 && received[g] - lowest == lead_limit + 1)
      fail($sformatf("group %0d is %0d estimate beats ahead of a group that still has beats to come (%s)",
                     g, received[g] - lowest, describe(user)));
  endtask

  always @(posedge clk) begin
    sampled_valid <= tvalid;
    sampled_ready <= tready;
    sampled_data <= tdata;
    sampled_user <= tuser;
    sampled_last <= tlast;
    sampled_checking <= checking;
  end

  always @(negedge clk) begin
    // Stability while valid and not ready
    if (sampled_checking && stalled) begin
      if (!sampled_valid)
        fail($sformatf("est_tvalid fell before est_tready (%s)", describe(stalled_beat[288:257])));
      else if ({sampled_user, sampled_data, sampled_last} !== stalled_beat)
        fail($sformatf("estimate beat changed while est_tready was low (%s)", describe(stalled_beat[288:257])));
    end
    stalled = sampled_checking && sampled_valid && !sampled_ready;
    stalled_beat = {sampled_user, sampled_data, sampled_last};

    if (sampled_checking && sampled_valid && sampled_ready) begin
      if (scoring)
        score(sampled_data, sampled_user, sampled_last);
      else
        ignored++;
    end

    tready <= $urandom_range(99) < ready_percent;
  end

  task automatic report();
    for (int g = 0; g < 8; g++)
      if (received[g] != group_count[g])
        fail($sformatf("group %0d delivered %0d of %0d expected estimate beats", g, received[g], group_count[g]));
  endtask

endmodule
