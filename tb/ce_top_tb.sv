// Self-checking testbench of ce_top against the model's vectors in tests/cases
module ce_top_tb;
  import bench_pkg::*;

  localparam int MAX_WRITES = 16384;
  localparam int MAX_READS  = 4096;
  localparam int MAX_SLOTS  = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 2.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real TEST_PERIOD = 10.0;
  localparam int SLOT_CYCLE_LIMIT = 40000;

  // Clocks
  logic core_clk;
  logic fabric_clk;
  logic test_clk;
  real  core_period;
  bit   test_clk_running;

  // Resets
  logic rst_n;
  logic ahb_hresetn;
  logic tap_trst_n;

  // Design ports
  logic         pil_tvalid;
  logic         pil_tready;
  logic [255:0] pil_tdata;
  logic [15:0]  pil_tuser;
  logic         pil_tlast;
  logic         est_tvalid;
  logic         est_tready;
  logic [255:0] est_tdata;
  logic [31:0]  est_tuser;
  logic         est_tlast;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic         ahb_hwrite;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  ce_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .pil_tvalid    (pil_tvalid),
    .pil_tready    (pil_tready),
    .pil_tdata     (pil_tdata),
    .pil_tuser     (pil_tuser),
    .pil_tlast     (pil_tlast),
    .est_tvalid    (est_tvalid),
    .est_tready    (est_tready),
    .est_tdata     (est_tdata),
    .est_tuser     (est_tuser),
    .est_tlast     (est_tlast),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n)
  );

  // Cycle counts and reset state, one set per clock domain
  longint core_cycle;
  int     core_reset_edges;
  int     fabric_reset_edges;
  longint core_release_cycle;
  bit     core_reset_acted;
  bit     fabric_reset_acted;
  logic   core_checking;
  logic   fabric_checking;

  pilot_source u_source (
    .clk    (core_clk),
    .cycle  (core_cycle),
    .tvalid (pil_tvalid),
    .tready (pil_tready),
    .tdata  (pil_tdata),
    .tuser  (pil_tuser),
    .tlast  (pil_tlast)
  );

  estimate_sink u_sink (
    .clk      (core_clk),
    .cycle    (core_cycle),
    .checking (core_checking),
    .tvalid   (est_tvalid),
    .tready   (est_tready),
    .tdata    (est_tdata),
    .tuser    (est_tuser),
    .tlast    (est_tlast)
  );

  ahb_master u_ahb (
    .clk       (fabric_clk),
    .hresetn   (ahb_hresetn),
    .checking  (fabric_checking),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .hwrite    (ahb_hwrite),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tap_driver u_tap (
    .tck (test_clk),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // Clock generators, each from a random phase
  initial begin
    core_clk = 0;
    fabric_clk = 0;
    test_clk = 0;
    test_clk_running = 1;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.01725;
    #(core_period * $urandom_range(999) / 1000.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The testmode run locks fabric_clk to test_clk as the interface requires in
  // scan mode, with each rising edge 1.75 ns after one of test_clk, and keeps
  // the lock for the whole run. The other runs start it at a random phase.
  localparam real FABRIC_LAG = 1.75;

  initial begin
    if ($test$plusargs("test=testmode")) begin
      @(posedge test_clk);
      #(FABRIC_LAG - FABRIC_PERIOD / 2.0);
    end else begin
      #(FABRIC_PERIOD * $urandom_range(999) / 1000.0);
    end
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(TEST_PERIOD * $urandom_range(999) / 1000.0);
    forever begin
      #(TEST_PERIOD / 2.0);
      if (test_clk_running || test_clk)
        test_clk = ~test_clk;
    end
  end

  initial begin
    core_cycle = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    core_release_cycle = 0;
    core_reset_acted = 0;
    fabric_reset_acted = 0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge rst_n)
    core_release_cycle = core_cycle;

  // The port rules of functional mode do not hold in a scan session
  bit scan_session;
  initial scan_session = 0;

  assign core_checking = core_reset_acted && rst_n && !scan_session;
  assign fabric_checking = fabric_reset_acted && ahb_hresetn && !scan_session;

  // No pilot taken and no estimate offered in reset, and no estimate while the
  // covariances clear. The spine may take a few beats into its own stages
  // during the clear, up to SPINE_BEATS, and holds them for the partitions.
  // The reset reaches the spine's input and the estimate output through a
  // relay and a copy, which gate pil_tready and est_tvalid after the second
  // edge, so both are judged from the third edge after assertion.
  localparam int SPINE_BEATS = 8;
  int clear_beats;
  initial clear_beats = 0;

  // rst_n as it stood 1 ps before: an edge in the same time step as rst_n's
  // fall may or may not see it, and is not counted.
  logic rst_n_before;
  initial rst_n_before = 1'b0;
  always @(rst_n)
    rst_n_before <= #0.001 rst_n;

  always @(posedge core_clk) begin
    if (!rst_n_before) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 1)
        core_reset_acted <= 1;
      clear_beats <= 0;
    end else begin
      core_reset_edges <= 0;
    end

    if (core_reset_acted && !scan_session) begin
      if (!rst_n && !rst_n_before && core_reset_edges >= 2) begin
        if (pil_tvalid && pil_tready)
          fail("pilot beat taken while rst_n is asserted");
        if (est_tvalid)
          fail("est_tvalid high while rst_n is asserted");
      end
      if (rst_n && core_cycle - core_release_cycle < CLEAR_CYCLES) begin
        if (pil_tvalid && pil_tready) begin
          clear_beats <= clear_beats + 1;
          if (clear_beats >= SPINE_BEATS)
            fail($sformatf("pilot beat %0d taken %0d cycles after rst_n was released, during the covariance clear",
                           clear_beats + 1, core_cycle - core_release_cycle + 1));
        end
        if (est_tvalid)
          fail($sformatf("est_tvalid high %0d cycles after rst_n was released, during the covariance clear",
                         core_cycle - core_release_cycle + 1));
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
      if (fabric_reset_edges >= 1)
        fabric_reset_acted <= 1;
    end else begin
      fabric_reset_edges <= 0;
    end

    if (fabric_reset_acted && !ahb_hresetn && fabric_reset_edges >= 1 && !scan_session) begin
      if (!ahb_hreadyout)
        fail("ahb_hreadyout low while ahb_hresetn is asserted");
      if (ahb_irq)
        fail("ahb_irq high while ahb_hresetn is asserted");
    end
  end

  // Run settings
  string test_name;
  string case_name;
  string cases_root;
  int    seed;

  // Case vectors
  logic [31:0] meta [8];
  logic [96:0] write_list [MAX_WRITES];
  logic [64:0] read_list [MAX_READS];
  int slots;
  int write_count;
  int pilot_count;
  int estimate_count;
  int read_count;
  int first_nre;
  int figure_slot;
  int slot_first [MAX_SLOTS + 1];
  int write_cursor;

  // What the last STATUS polls showed, until pilots, a commit or a
  // factorization can change it
  bit          commit_clear_known;
  logic [7:0]  idle_known;

  // Register values the bench has written, for the commit probes
  logic [15:0] written_sigma2;
  logic [15:0] written_seed;

  // Slot completion
  bit     irq_service_on;
  bit     irq_polling;
  bit     irq_enable_check;
  int     slots_done;
  longint done_cycle [MAX_SLOTS];

  realtime watchdog_ns;

  initial begin
    irq_service_on = 0;
    irq_polling = 0;
    irq_enable_check = 0;
    slots_done = 0;
    watchdog_ns = 200000.0;
    written_sigma2 = 0;
    written_seed = 0;
    write_cursor = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
  end

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fatal($sformatf("watchdog: run still going at %0.0f ns", $realtime));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Register port access

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response (reset)";
    endcase
  endfunction

  // Register accesses from every thread go through one server process,
  // which keeps the code that each call site expands to small
  localparam int BUS_WRITE = 0;
  localparam int BUS_READ  = 1;
  localparam int BUS_CHECK = 2;

  bit          bus_request;
  int          bus_ticket_next;
  int          bus_ticket_done;
  int          bus_kind;
  logic [31:0] bus_address;
  logic [31:0] bus_data;
  logic [31:0] bus_mask;
  int          bus_expect;
  logic [2:0]  bus_size;
  string       bus_what;
  logic [31:0] bus_result;
  event        bus_posted;
  event        bus_done;

  initial begin
    bus_request = 0;
    bus_ticket_next = 0;
    bus_ticket_done = 0;
    forever begin
      int resp;
      logic [31:0] value;
      while (!bus_request)
        @(bus_posted);
      u_ahb.lock();
      if (bus_kind == BUS_WRITE)
        u_ahb.write(bus_address, bus_data, resp, bus_size);
      else
        u_ahb.read(bus_address, value, resp, bus_size);
      u_ahb.unlock();
      if (resp != bus_expect)
        fail($sformatf("%s 0x%08h%s: %s response, expected %s", bus_kind == BUS_WRITE ? "write to" : "read of",
                       bus_address, bus_what == "" ? "" : {" (", bus_what, ")"}, resp_name(resp), resp_name(bus_expect)));
      else if (bus_kind == BUS_CHECK && (value & bus_mask) !== (bus_data & bus_mask))
        fail($sformatf("read of 0x%08h%s gave 0x%08h, expected 0x%08h (mask 0x%08h)", bus_address,
                       bus_what == "" ? "" : {" (", bus_what, ")"}, value, bus_data, bus_mask));
      bus_result = value;
      bus_ticket_done = bus_ticket_next;
      bus_request = 0;
      -> bus_done;
    end
  end

  task automatic bus_call(input int kind, input logic [31:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input int expect_resp, input logic [2:0] size,
                          input string what, output logic [31:0] result);
    int ticket;
    while (bus_request)
      @(bus_done);
    bus_ticket_next = bus_ticket_next + 1;
    ticket = bus_ticket_next;
    bus_kind = kind;
    bus_address = address;
    bus_data = data;
    bus_mask = mask;
    bus_expect = expect_resp;
    bus_size = size;
    bus_what = what;
    bus_request = 1;
    -> bus_posted;
    while (bus_ticket_done < ticket)
      @(bus_done);
    result = bus_result;
  endtask

  task automatic bus_write(input logic [31:0] address, input logic [31:0] data,
                           input int expect_resp = RESP_OKAY, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bus_call(BUS_WRITE, address, data, 0, expect_resp, size, "", unused);
  endtask

  task automatic bus_read(input logic [31:0] address, output logic [31:0] data,
                          input int expect_resp = RESP_OKAY, input logic [2:0] size = 3'd2);
    bus_call(BUS_READ, address, 0, 0, expect_resp, size, "", data);
  endtask

  task automatic bus_check(input logic [31:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] unused;
    bus_call(BUS_CHECK, address, expected, mask, RESP_OKAY, 3'd2, what, unused);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic pulse_core_reset(input int cycles);
    rst_n = 0;
    #(core_period * cycles);
    rst_n = 1;
  endtask

  task automatic pulse_tap_reset();
    tap_trst_n = 0;
    #(TAP_RESET_NS);
    tap_trst_n = 1;
  endtask

  // All three together at power-on, a little longer than the minimum
  task automatic power_on_reset();
    rst_n = 0;
    ahb_hresetn = 0;
    tap_trst_n = 0;
    fork
      begin
        #(core_period * (CORE_RESET_CYCLES + 4 + $urandom_range(8)));
        rst_n = 1;
      end
      begin
        #(FABRIC_PERIOD * (FABRIC_RESET_CYCLES + 2 + $urandom_range(4)));
        ahb_hresetn = 1;
      end
      begin
        #(10.0 + $urandom_range(20));
        tap_trst_n = 1;
      end
    join
  endtask

  //--------------------------------------------------------------------------
  // Case vectors

  function automatic string case_file(string name);
    return {cases_root, "/", case_name, "/", name};
  endfunction

  task automatic load_case();
    bit started [8];
    int count;
    logic [272:0] beat;
    logic [32:0] meta_fill [8];

    for (int i = 0; i < 8; i++)
      meta_fill[i] = {1'b1, 32'd0};
    $readmemh(case_file("meta.hex"), meta_fill, 0, 6);
    for (int i = 0; i < 7; i++) begin
      if (meta_fill[i][32])
        fail($sformatf("%s has fewer than 7 lines", case_file("meta.hex")));
      meta[i] = meta_fill[i][31:0];
    end
    slots = int'(meta[0]);
    write_count = int'(meta[1]);
    pilot_count = int'(meta[2]);
    estimate_count = int'(meta[3]);
    read_count = int'(meta[4]);
    first_nre = int'(meta[5]);
    figure_slot = meta[6] == 32'hFFFF_FFFF ? -1 : int'(meta[6]);
    note($sformatf("case %s: %0d slots, %0d writes, %0d pilot beats, %0d estimate beats, %0d reads, first N_RE %0d",
                   case_name, slots, write_count, pilot_count, estimate_count, read_count, first_nre));

    if (slots > MAX_SLOTS || write_count > MAX_WRITES || read_count > MAX_READS)
      fail($sformatf("case %s is larger than the bench's arrays", case_name));

    for (int i = 0; i < MAX_WRITES; i++)
      write_list[i] = {1'b1, 96'd0};
    if (write_count > 0)
      $readmemh(case_file("ahb.hex"), write_list, 0, write_count - 1);
    for (int i = 0; i < write_count; i++)
      if (write_list[i][96]) begin
        fail($sformatf("%s has fewer than %0d lines", case_file("ahb.hex"), write_count));
        break;
      end

    for (int i = 0; i < MAX_READS; i++)
      read_list[i] = {1'b1, 64'd0};
    if (read_count > 0)
      $readmemh(case_file("rd.hex"), read_list, 0, read_count - 1);
    for (int i = 0; i < read_count; i++)
      if (read_list[i][64]) begin
        fail($sformatf("%s has fewer than %0d lines", case_file("rd.hex"), read_count));
        break;
      end

    u_source.load(case_file("pil.hex"), pilot_count);
    u_sink.load(case_file("est.hex"), estimate_count);

    // Slot boundaries: a slot ends where a group sees its second SOS beat
    for (int g = 0; g < 8; g++)
      started[g] = 0;
    count = 0;
    slot_first[0] = pilot_count;
    for (int i = 0; i < pilot_count; i++) begin
      int g;
      beat = u_source.beat_at(i);
      g = int'(beat[258:256]);
      if (beat[259] && slot_first[0] == pilot_count)
        slot_first[0] = i;
      if (beat[259]) begin
        if (started[g]) begin
          count++;
          if (count >= MAX_SLOTS)
            break;
          slot_first[count] = i;
          for (int k = 0; k < 8; k++)
            started[k] = 0;
        end
        started[g] = 1;
      end
    end
    if (slot_first[0] < pilot_count)
      count++;
    if (count != slots)
      fail($sformatf("pil.hex of case %s holds %0d slots, meta.hex says %0d", case_name, count, slots));
    for (int s = count; s <= MAX_SLOTS; s++)
      slot_first[s] = pilot_count;

    write_cursor = 0;
    idle_known = 0;
    commit_clear_known = 0;
    watchdog_ns = $realtime + 100000.0 + 150000.0 * slots + 300.0 * (write_count + read_count);
  endtask

  //--------------------------------------------------------------------------
  // Slot settings and commit

  task automatic wait_commit_clear();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      bus_read(ADDR_STATUS, status);
      if (status[1:0] == 0) begin
        commit_clear_known = 1;
        return;
      end
      #200;
    end
    fatal("STATUS kept COMMIT_PENDING or TAKE_IN_FLIGHT set before a shadow write");
  endtask

  // A covariance access is only taken while the partition is idle, so a load
  // between slots waits for the previous slot's update to end
  task automatic wait_idle(input logic [7:0] partitions);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      bus_read(ADDR_STATUS, status);
      idle_known = ~status[15:8];
      if ((status[15:8] & partitions) == 0)
        return;
      #500;
    end
    fatal($sformatf("partitions 0x%02h still BUSY before a covariance load", partitions));
  endtask

  // A shadow write while the commit is pending must end in ERROR and be dropped
  task automatic probe_commit();
    logic [31:0] status;
    bus_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h after COMMIT, before any pilot, lacks COMMIT_PENDING", status));
    bus_write(ADDR_SIGMA2, {16'd0, written_sigma2 ^ 16'hA5A5}, RESP_ERROR);
    bus_check(ADDR_SIGMA2, {16'd0, written_sigma2}, 32'h0000_FFFF, "SIGMA2 after a rejected write");
    bus_write(broadcast_address(CFG_SHD_SEED), {16'd0, written_seed ^ 16'h3C3C}, RESP_ERROR);
    bus_check(broadcast_address(CFG_SHD_SEED), {16'd0, written_seed}, 32'h0000_FFFF,
              "SHD_SEED after a rejected broadcast write");
  endtask

  function automatic bit is_matrix_load(int index, int last_slot, output int group);
    logic [31:0] cfg_address;
    area_t area;
    group = 0;
    if (index >= write_count || int'(write_list[index][95:64]) > last_slot)
      return 0;
    area = area_of(write_list[index][63:32], group, cfg_address);
    return area == AREA_WINDOW && cfg_address >= CFG_MATRIX;
  endfunction

  // Covariance loads to idle partitions go out back to back, the rest one at a time
  task automatic issue_matrix_loads(input int last_slot);
    int count;
    int group;
    count = 0;
    while (count < 16 && is_matrix_load(write_cursor + count, last_slot, group) && idle_known[group])
      count++;
    u_ahb.lock();
    for (int i = 0; i < count; i++)
      u_ahb.set_request(i, 1, write_list[write_cursor + i][63:32], write_list[write_cursor + i][31:0]);
    u_ahb.run(count);
    u_ahb.unlock();
    for (int i = 0; i < count; i++)
      if (u_ahb.result_resp[i] != RESP_OKAY)
        fail($sformatf("covariance load 0x%08h to 0x%08h: %s response", write_list[write_cursor + i][31:0],
                       write_list[write_cursor + i][63:32], resp_name(u_ahb.result_resp[i])));
    write_cursor += count;
  endtask

  // Issues the listed writes up to and including those for slot `last_slot`
  task automatic issue_writes(input int last_slot, input bit probe);
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] cfg_address;
    int group;
    int expect_resp;
    area_t area;

    while (write_cursor < write_count && int'(write_list[write_cursor][95:64]) <= last_slot) begin
      address = write_list[write_cursor][63:32];
      data = write_list[write_cursor][31:0];
      area = area_of(address, group, cfg_address);

      if (area == AREA_WINDOW && cfg_address >= CFG_MATRIX) begin
        if (!idle_known[group])
          wait_idle(8'(1 << group));
        issue_matrix_loads(last_slot);
        continue;
      end

      expect_resp = RESP_OKAY;
      if (((area == AREA_TOP && address[17:0] == ADDR_SIGMA2[17:0]) || area == AREA_BROADCAST) &&
          !commit_clear_known)
        wait_commit_clear();
      if (area == AREA_WINDOW && is_shadow_setting(cfg_address))
        expect_resp = RESP_ERROR;

      bus_write(address, data, expect_resp);

      if (area == AREA_TOP && address[17:0] == ADDR_SIGMA2[17:0])
        written_sigma2 = data[15:0];
      if (area == AREA_BROADCAST && cfg_address == CFG_SHD_SEED)
        written_seed = data[15:0];
      if (area == AREA_TOP && address[17:0] == ADDR_COMMIT[17:0] && data[0]) begin
        commit_clear_known = 0;
        if (probe)
          probe_commit();
      end
      if ((area == AREA_TOP && address[17:0] == ADDR_FACTOR[17:0]) ||
          ((area == AREA_WINDOW || area == AREA_BROADCAST) && cfg_address == CFG_CTRL))
        idle_known = 0;
      write_cursor++;
    end
  endtask

  task automatic check_reads();
    logic [31:0] address;
    logic [31:0] data;
    int failed;
    failed = 0;
    for (int i = 0; i < read_count; i++) begin
      address = read_list[i][63:32];
      bus_read(address, data);
      if (data !== read_list[i][31:0]) begin
        fail($sformatf("read %0d of rd.hex: 0x%08h gave 0x%08h, the model expects 0x%08h",
                       i, address, data, read_list[i][31:0]));
        failed++;
      end
    end
    note($sformatf("%0d register reads checked, %0d differ", read_count, failed));
  endtask

  //--------------------------------------------------------------------------
  // Slot completion: the interrupt, or polling IRQ when the interrupt is off

  initial begin
    logic [31:0] value;
    int waited;
    forever begin
      @(posedge ahb_irq or posedge irq_service_on);
      // In a scan session ahb_irq carries chain data, not SLOT_DONE
      if (!(irq_service_on && !irq_polling && !scan_session && ahb_irq === 1'b1))
        continue;
      if (slots_done < MAX_SLOTS)
        done_cycle[slots_done] = core_cycle;
      bus_read(ADDR_IRQ, value);
      if (!value[0])
        fail($sformatf("ahb_irq high but IRQ reads 0x%08h", value));
      bus_write(ADDR_IRQ, 32'h1);
      slots_done++;
      waited = 0;
      while (ahb_irq && waited < 200) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (ahb_irq)
        fail("ahb_irq still high 200 fabric cycles after SLOT_DONE was cleared");
    end
  end

  task automatic poll_slot_done();
    logic [31:0] value;
    bus_read(ADDR_IRQ, value);
    if (!value[0])
      return;
    if (slots_done < MAX_SLOTS)
      done_cycle[slots_done] = core_cycle;
    if (irq_enable_check) begin
      int waited;
      if (ahb_irq)
        fail("ahb_irq high with IRQ_EN clear");
      bus_write(ADDR_CTRL, 32'h1);
      waited = 0;
      while (!ahb_irq && waited < 50) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (!ahb_irq)
        fail("ahb_irq stayed low after IRQ_EN was set with SLOT_DONE pending");
      bus_write(ADDR_IRQ, 32'h1);
      waited = 0;
      while (ahb_irq && waited < 50) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (ahb_irq)
        fail("ahb_irq stayed high after SLOT_DONE was cleared");
      bus_write(ADDR_CTRL, 32'h0);
    end else begin
      bus_write(ADDR_IRQ, 32'h1);
    end
    bus_check(ADDR_IRQ, 32'h0, 32'h1, "IRQ after clearing SLOT_DONE");
    slots_done++;
  endtask

  // What the design shows when a wait times out
  task automatic report_state();
    logic [31:0] value;
    note($sformatf("estimate beats received per group: %0d %0d %0d %0d %0d %0d %0d %0d",
                   u_sink.received[0], u_sink.received[1], u_sink.received[2], u_sink.received[3],
                   u_sink.received[4], u_sink.received[5], u_sink.received[6], u_sink.received[7]));
    bus_read(ADDR_STATUS, value);
    note($sformatf("STATUS 0x%08h", value));
    for (int g = 0; g < 8; g++) begin
      bus_read(window_address(g, CFG_STATUS), value);
      note($sformatf("partition %0d STATUS 0x%08h", g, value));
    end
  endtask

  task automatic wait_slots_done(input int expected);
    longint start;
    start = core_cycle;
    while (slots_done < expected) begin
      if (irq_polling) begin
        poll_slot_done();
        if (slots_done < expected)
          #500;
      end else begin
        #200;
      end
      if (core_cycle - start > 100000) begin
        report_state();
        fatal($sformatf("%0d of %0d slots signalled SLOT_DONE within 100000 cycles", slots_done, expected));
        return;
      end
    end
  endtask

  task automatic wait_estimates();
    longint last_progress;
    int seen;
    last_progress = core_cycle;
    seen = u_sink.total_received;
    while (!u_sink.complete()) begin
      #500;
      if (u_sink.total_received != seen) begin
        seen = u_sink.total_received;
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > 60000) begin
        report_state();
        fatal($sformatf("estimate stream stopped at %0d of %0d beats", seen, u_sink.total_expected));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // One case from the model: settings, pilots, completion, estimates, reads

  bit probe_commits;
  bit group_zero_last;
  bit reset_mid_slot;
  bit figure_run;
  bit limit_run;
  bit background_running;
  int background_threads;

  task automatic send_beats(input int first, input int count);
    u_source.send(first, count);
    if (u_source.stalled) begin
      report_state();
      fatal($sformatf("pil_tready held low for %0d cycles at beat %0d of pil.hex", u_source.stall_cycles,
                      u_source.next_beat));
    end
  endtask

  task automatic send_slot(input int s);
    idle_known = 0;
    commit_clear_known = 0;
    if (group_zero_last)
      send_slot_group_zero_last(s);
    else
      send_beats(slot_first[s], slot_first[s + 1] - slot_first[s]);
  endtask

  // Group 0's beats go last, once partitions 1 to 7 have finished the slot,
  // so SLOT_DONE and SLOT_COUNT must still wait for partition 0
  task automatic send_slot_group_zero_last(input int s);
    logic [273:0] others [$];
    logic [273:0] zeros [$];
    logic [31:0]  status;
    int polls;

    for (int i = slot_first[s]; i < slot_first[s + 1]; i++)
      if (u_source.beat[i][258:256] == 3'd0)
        zeros.push_back(u_source.beat[i]);
      else
        others.push_back(u_source.beat[i]);
    foreach (others[i])
      u_source.beat[slot_first[s] + i] = others[i];
    foreach (zeros[i])
      u_source.beat[slot_first[s] + others.size() + i] = zeros[i];

    send_beats(slot_first[s], others.size());
    for (polls = 0; polls < 400; polls++) begin
      bus_read(ADDR_STATUS, status);
      if (status[15:9] == 0)
        break;
      #300;
    end
    if (status[15:9] != 0)
      fail($sformatf("STATUS 0x%08h: partitions 1 to 7 still busy long after their beats", status));
    bus_check(ADDR_IRQ, 32'h0, 32'h1, "IRQ before partition 0 has had its slot");
    bus_check(ADDR_SLOT_COUNT, 32'(s), 32'h0000_FFFF, "SLOT_COUNT before partition 0 has had its slot");
    bus_check(window_address(0, CFG_STATUS), {8'(s), 16'd0}, 32'h00FF_0005, "partition 0 STATUS before its slot");
    bus_check(window_address(7, CFG_STATUS), {8'(s + 1), 16'd0}, 32'h00FF_0005, "partition 7 STATUS after its slot");
    send_beats(slot_first[s] + others.size(), zeros.size());
  endtask

  // Beats ahead of the first SOS beat are the tail of a slot that the design
  // must discard. In the resync run the partitions are first put in the middle
  // of a slot of their own, and rst_n hits while the source keeps presenting the tail.
  task automatic send_lead_in();
    int lead_in;
    lead_in = slot_first[0];
    idle_known = 0;
    commit_clear_known = 0;
    if (reset_mid_slot) begin
      for (int g = 0; g < 8; g++)
        u_source.beat[pilot_count + g] = {1'b0, filler_beat(g) | (273'd1 << 259)};
      send_beats(pilot_count, 8);
      u_source.start(0, lead_in);
      while (u_source.next_beat < lead_in / 2)
        @(negedge core_clk);
      #(core_period * $urandom_range(7) / 8.0);
      u_sink.scoring = 0;
      note($sformatf("rst_n asserted after %0d of the %0d tail beats", u_source.next_beat, lead_in));
      pulse_core_reset(CORE_RESET_CYCLES);
      u_sink.restart();
      u_sink.scoring = 1;
      send_beats(u_source.next_beat, lead_in - u_source.next_beat);
    end else if (lead_in > 0) begin
      send_beats(0, lead_in);
    end
    if (lead_in > 0)
      note($sformatf("%0d beats ahead of the first SOS beat sent", lead_in));
  endtask

  task automatic run_case();
    longint first_cycle;
    longint slot_cycles;
    first_cycle = 0;

    load_case();
    u_sink.restart();
    u_sink.scoring = !reset_mid_slot;
    slots_done = 0;
    if (figure_slot >= 0)
      u_sink.watch(figure_slot);

    send_lead_in();
    for (int s = 0; s < slots; s++) begin
      // The measured slot starts on an idle design, so the figure is one
      // slot's own length and holds no backlog of the slot before it.
      if (s == figure_slot)
        wait_slots_done(s);
      issue_writes(s, probe_commits);
      if (s == figure_slot)
        u_source.first_accept_cycle = -1;
      send_slot(s);
      if (s == figure_slot)
        first_cycle = u_source.first_accept_cycle;
      note($sformatf("slot %0d: %0d pilot beats sent", s, slot_first[s + 1] - slot_first[s]));
    end

    wait_slots_done(slots);
    wait_estimates();
    issue_writes(32'h7FFF_FFFF, probe_commits);
    check_reads();
    wait_core(500);
    u_sink.report();
    if (u_sink.ignored > 0)
      note($sformatf("%0d estimate beats of the interrupted slot were not scored", u_sink.ignored));
    note($sformatf("%0d estimate beats checked, one group at most %0d ahead of another", u_sink.total_received,
                   u_sink.lead_seen));

    if (figure_slot >= 0 && figure_slot < slots && slots_done > figure_slot) begin
      longint end_cycle;
      end_cycle = done_cycle[figure_slot];
      if (u_sink.watch_last_cycle > end_cycle)
        end_cycle = u_sink.watch_last_cycle;
      slot_cycles = end_cycle - first_cycle;
      note($sformatf("slot %0d: first pilot beat at cycle %0d, last estimate at %0d, SLOT_DONE seen at %0d",
                     figure_slot, first_cycle, u_sink.watch_last_cycle, done_cycle[figure_slot]));
      if (figure_run)
        $display("FIGURE slot_cycles %0d", slot_cycles);
      else
        note($sformatf("slot_cycles %0d", slot_cycles));
      if (limit_run && slot_cycles > SLOT_CYCLE_LIMIT)
        fail($sformatf("slot %0d took %0d cycles, more than %0d", figure_slot, slot_cycles, SLOT_CYCLE_LIMIT));
    end else if (figure_run || limit_run) begin
      fail("no throughput figure: the case names no measured slot or it never finished");
    end
  endtask

  // Random backpressure and pilot gaps, redrawn every few thousand cycles,
  // with one long spell of a slow sink early in the estimates. In that spell
  // every partition waits for the collector, and round-robin must keep them
  // in step (the sink's lead check).
  localparam int SLOW_SINK_PERCENT = 5;
  localparam int SLOW_SINK_CYCLES  = 4000;

  bit slow_sink;
  initial slow_sink = 0;

  task automatic vary_backpressure(input int low, input int high);
    fork
      forever begin
        u_sink.ready_percent = slow_sink ? SLOW_SINK_PERCENT : $urandom_range(high, low);
        u_source.gap_percent = $urandom_range(40);
        #(core_period * (500 + $urandom_range(3000)));
      end
      begin
        wait (u_sink.total_received >= 32);
        slow_sink = 1;
        u_sink.ready_percent = SLOW_SINK_PERCENT;
        wait_core(SLOW_SINK_CYCLES);
        slow_sink = 0;
        u_sink.ready_percent = high;
      end
    join_none
  endtask

  //--------------------------------------------------------------------------
  // Factor read-back: one member alone on its pilot, whose factorization
  // saturates u products, taken active by one slot of partition 0 that serves
  // no one. The expected words come from tests/cases/factor_sat.

  localparam int FACTOR_WORDS = 75;

  task automatic factor_saturation();
    logic [32:0] fill [FACTOR_WORDS];
    logic [31:0] word [FACTOR_WORDS];
    logic [31:0] status;
    string       path;
    int          pilot;
    int          cov;
    int          first;
    int          polls;

    path = {cases_root, "/factor_sat/factor.hex"};
    for (int i = 0; i < FACTOR_WORDS; i++)
      fill[i] = {1'b1, 32'd0};
    $readmemh(path, fill);
    for (int i = 0; i < FACTOR_WORDS; i++) begin
      if (fill[i][32]) begin
        fatal($sformatf("%s has fewer than %0d lines", path, FACTOR_WORDS));
        return;
      end
      word[i] = fill[i][31:0];
    end
    pilot = int'(word[1][10:8]);
    cov = int'(word[1][4:0]);

    wait_idle(8'h01);
    wait_commit_clear();
    bus_write(ADDR_ERR_CLEAR, 32'h1);
    for (int e = 0; e < 36; e++)
      bus_write(window_address(0, matrix_address(cov, e)), word[3 + e]);
    bus_write(broadcast_address(CFG_SHD_SLOT), 32'h0);
    for (int c = 0; c < 20; c++)
      bus_write(broadcast_address(CFG_SHD_COV + c), c == cov ? 32'(8 | pilot) : 32'h0);
    bus_write(ADDR_SIGMA2, word[0]);
    bus_write(ADDR_COMMIT, 32'h1);

    // 32 subbands of 8 REs for group 0 alone
    first = pilot_count;
    for (int n = 0; n < 256; n++)
      u_source.beat[first + n] = {1'b0, 1'(n == 255), 12'd0, 1'(n == 0), 3'd0, {8{$urandom}}};
    send_beats(first, 256);

    for (polls = 0; polls < 100; polls++) begin
      bus_read(window_address(0, CFG_STATUS), status);
      if (!status[0])
        break;
      #500;
    end
    if (status[0]) begin
      fail("partition 0 still BUSY long after the factor read-back slot");
      return;
    end
    if ((status & 32'h0000_01F0) !== (word[2] & 32'h0000_01F0))
      fail($sformatf("partition 0 STATUS 0x%08h after the factor read-back slot, expected error flags 0x%03h",
                     status, word[2] & 32'h0000_01F0));
    for (int e = 0; e < 36; e++)
      bus_check(window_address(0, matrix_address(20 + pilot, e)), word[39 + e], 32'hFFFF_FFFF,
                $sformatf("entry %0d of the factors of pilot %0d", e, pilot));
  endtask

  //--------------------------------------------------------------------------
  // Register run: checks of the bench's own before and after the case

  function automatic bit is_diagonal(int entry);
    return entry == 0 || entry == 8 || entry == 15 || entry == 21 || entry == 26 ||
           entry == 30 || entry == 33 || entry == 35;
  endfunction

  function automatic logic [31:0] pattern(int group, int matrix, int entry);
    logic [31:0] value;
    value = {8'(group * 16 + matrix), 8'(entry * 5 + 3), 8'(matrix ^ entry), 8'(~group)};
    if (is_diagonal(entry))
      value[31:16] = 0;
    return value;
  endfunction

  task automatic check_matrix(input int group, input int matrix, input bit filled);
    for (int e = 0; e < 36; e++)
      bus_check(window_address(group, matrix_address(matrix, e)),
                filled ? pattern(group, matrix, e) : 32'h0, 32'hFFFF_FFFF,
                $sformatf("partition %0d matrix %0d entry %0d", group, matrix, e));
  endtask

  task automatic fill_matrix(input int group, input int matrix, input bit filled);
    for (int e = 0; e < 36; e++)
      bus_write(window_address(group, matrix_address(matrix, e)), filled ? pattern(group, matrix, e) : 32'h0);
  endtask

  task automatic regs_before_case();
    logic [31:0] data;
    logic [31:0] unmapped [6];

    // Identification and decoding
    bus_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    bus_check(32'h0004_0000, ID_VALUE, 32'hFFFF_FFFF, "ID above the decoded bits");
    unmapped = '{32'h0000_0024, 32'h0000_0FFC, 32'h0000_2000, 32'h0000_7FFC, 32'h0002_8000, 32'h0003_FFFC};
    foreach (unmapped[i]) begin
      bus_write(unmapped[i], 32'hFFFF_FFFF);
      bus_check(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
    end

    // Top registers at reset
    bus_check(ADDR_CTRL, 32'h0, 32'h0000_0001, "CTRL");
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_FF03, "STATUS");
    bus_check(ADDR_IRQ, 32'h0, 32'h0000_0001, "IRQ");
    bus_check(ADDR_SIGMA2, 32'h0, 32'h0000_FFFF, "SIGMA2");
    bus_check(ADDR_SLOT_COUNT, 32'h0, 32'h0000_FFFF, "SLOT_COUNT");
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d STATUS", g));

    // Read and write across the bridge
    bus_write(ADDR_CTRL, 32'h1);
    bus_check(ADDR_CTRL, 32'h1, 32'h0000_0001, "CTRL.IRQ_EN");
    bus_write(ADDR_CTRL, 32'h0);
    bus_check(ADDR_CTRL, 32'h0, 32'h0000_0001, "CTRL.IRQ_EN");
    bus_write(ADDR_SIGMA2, 32'h0000_1234);
    bus_check(ADDR_SIGMA2, 32'h0000_1234, 32'h0000_FFFF, "SIGMA2");

    // Transfers other than words end in ERROR and change nothing
    bus_read(ADDR_SIGMA2, data, RESP_ERROR, 3'd0);
    bus_write(ADDR_SIGMA2, 32'h0000_5555, RESP_ERROR, 3'd1);
    bus_write(ADDR_SIGMA2, 32'h0000_5555, RESP_ERROR, 3'd3);
    bus_check(ADDR_SIGMA2, 32'h0000_1234, 32'h0000_FFFF, "SIGMA2 after rejected transfers");

    // Shadow settings through the broadcast window, read in every partition
    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF);
    bus_write(broadcast_address(CFG_SHD_SLOT), 32'h0000_0035);
    bus_write(broadcast_address(CFG_SHD_COV + 19), 32'h0000_07FF);
    for (int g = 0; g < 8; g++) begin
      bus_check(window_address(g, CFG_SHD_SEED), 32'h0000_BEEF, 32'h0000_FFFF, $sformatf("partition %0d SHD_SEED", g));
      bus_check(window_address(g, CFG_SHD_SLOT), 32'h0000_0035, 32'h0000_0077, $sformatf("partition %0d SHD_SLOT", g));
      bus_check(window_address(g, CFG_SHD_COV + 19), 32'h0000_07FF, 32'h0000_07FF,
                $sformatf("partition %0d SHD_COV[19]", g));
    end
    bus_check(broadcast_address(CFG_SHD_SEED), 32'h0000_BEEF, 32'h0000_FFFF, "broadcast SHD_SEED");
    bus_check(window_address(2, 'h005), 32'h0, 32'hFFFF_FFFF, "ACT_SLOT before any commit");

    // Shadow writes through a partition window are refused
    bus_write(window_address(5, CFG_SHD_SEED), 32'h0000_1111, RESP_ERROR);
    bus_write(window_address(2, CFG_SHD_COV + 3), 32'h0000_0155, RESP_ERROR);
    bus_check(window_address(5, CFG_SHD_SEED), 32'h0000_BEEF, 32'h0000_FFFF, "SHD_SEED after a refused window write");
    bus_check(window_address(2, CFG_SHD_COV + 3), 32'h0, 32'h0000_07FF, "SHD_COV[3] after a refused window write");

    // Unlisted partition addresses
    bus_write(window_address(1, 'h010), 32'hFFFF_FFFF);
    bus_check(window_address(1, 'h010), 32'h0, 32'hFFFF_FFFF, "unlisted partition address");

    // Covariance and factor entries through the windows
    fill_matrix(3, 4, 1);
    fill_matrix(6, 27, 1);
    check_matrix(3, 4, 1);
    check_matrix(6, 27, 1);
    check_matrix(4, 4, 0);
    check_matrix(3, 5, 0);
    bus_write(window_address(3, matrix_address(4, 40)), 32'h1234_5678);
    bus_check(window_address(3, matrix_address(4, 40)), 32'h0, 32'hFFFF_FFFF, "entry 40 of a matrix");
    bus_write(window_address(3, matrix_address(28, 0)), 32'h1234_5678);
    bus_check(window_address(3, matrix_address(28, 0)), 32'h0, 32'hFFFF_FFFF, "matrix 28");
    check_matrix(3, 4, 1);

    // Back-to-back transfers, each address phase in the previous data phase
    u_ahb.lock();
    u_ahb.set_request(0, 1, ADDR_SIGMA2, 32'h0000_55AA);
    u_ahb.set_request(1, 0, ADDR_SIGMA2, 0);
    u_ahb.set_request(2, 1, ADDR_SIGMA2, 32'h0000_0F0F);
    u_ahb.set_request(3, 0, ADDR_SIGMA2, 0);
    u_ahb.set_request(4, 0, ADDR_ID, 0);
    u_ahb.set_request(5, 1, ADDR_SIGMA2, 32'h0000_7777, 3'd0);
    u_ahb.set_request(6, 0, ADDR_SIGMA2, 0);
    u_ahb.set_request(7, 0, window_address(3, matrix_address(4, 0)), 0, 3'd2, TRANS_NONSEQ, 3'd3);
    u_ahb.set_request(8, 0, window_address(3, matrix_address(4, 1)), 0, 3'd2, TRANS_SEQ, 3'd3);
    u_ahb.set_request(9, 0, window_address(3, matrix_address(4, 2)), 0, 3'd2, TRANS_SEQ, 3'd3);
    u_ahb.set_request(10, 0, window_address(3, matrix_address(4, 3)), 0, 3'd2, TRANS_SEQ, 3'd3);
    u_ahb.run(11);
    u_ahb.unlock();
    begin
      int want_resp [11];
      logic [31:0] want_data [11];
      bit compare [11];
      want_resp = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY,
                    RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY};
      want_data = '{0, 32'h55AA, 0, 32'h0F0F, ID_VALUE, 0, 32'h0F0F, 0, 0, 0, 0};
      for (int e = 0; e < 4; e++)
        want_data[7 + e] = pattern(3, 4, e);
      compare = '{0, 1, 0, 1, 1, 0, 1, 1, 1, 1, 1};
      for (int i = 0; i < 11; i++) begin
        if (u_ahb.result_resp[i] != want_resp[i])
          fail($sformatf("pipelined transfer %0d: %s response, expected %s", i,
                         resp_name(u_ahb.result_resp[i]), resp_name(want_resp[i])));
        else if (compare[i] && u_ahb.result_data[i] !== want_data[i])
          fail($sformatf("pipelined read %0d gave 0x%08h, expected 0x%08h", i, u_ahb.result_data[i], want_data[i]));
      end
    end

    // Another slave's wait states hold our address phase with HREADY low, and
    // its write data is on the bus meanwhile, so a phase taken early writes that
    u_ahb.lock();
    u_ahb.set_request(0, 1, ADDR_CTRL, 32'h1);
    u_ahb.set_request(1, 1, 32'h0000_0040, 32'hFFFF_FFFF, 3'd2, TRANS_NONSEQ, 3'd0, 3);
    u_ahb.set_request(2, 1, ADDR_CTRL, 32'h0);
    u_ahb.set_request(3, 1, 32'h0000_0040, 32'h0000_0BAD, 3'd2, TRANS_NONSEQ, 3'd0, 2);
    u_ahb.set_request(4, 1, ADDR_SIGMA2, 32'h0000_2468);
    u_ahb.set_request(5, 0, 32'h0000_0044, 0, 3'd2, TRANS_NONSEQ, 3'd0, 4);
    u_ahb.set_request(6, 0, ADDR_SIGMA2, 0);
    u_ahb.set_request(7, 0, 32'h0000_0048, 0, 3'd2, TRANS_NONSEQ, 3'd0, 1);
    u_ahb.set_request(8, 0, ADDR_CTRL, 0);
    u_ahb.run(9);
    u_ahb.unlock();
    for (int i = 0; i < 9; i++)
      if (u_ahb.result_resp[i] != RESP_OKAY)
        fail($sformatf("transfer %0d among another slave's wait states: %s response", i, resp_name(u_ahb.result_resp[i])));
    if (u_ahb.result_data[6] !== 32'h0000_2468)
      fail($sformatf("SIGMA2 written during another slave's wait states reads 0x%08h, expected 0x00002468",
                     u_ahb.result_data[6]));
    if (u_ahb.result_data[8][0] !== 1'b0)
      fail($sformatf("CTRL written during another slave's wait states reads 0x%08h, expected IRQ_EN clear",
                     u_ahb.result_data[8]));

    // Back to the reset state for the case
    fill_matrix(3, 4, 0);
    fill_matrix(6, 27, 0);
    bus_write(broadcast_address(CFG_SHD_SEED), 32'h0);
    bus_write(broadcast_address(CFG_SHD_SLOT), 32'h0);
    bus_write(broadcast_address(CFG_SHD_COV + 19), 32'h0);
    bus_write(ADDR_SIGMA2, 32'h0);
    check_matrix(3, 4, 0);
    bus_check(window_address(7, CFG_SHD_SEED), 32'h0, 32'hFFFF_FFFF, "SHD_SEED restored");
    bus_check(ADDR_SIGMA2, 32'h0, 32'hFFFF_FFFF, "SIGMA2 restored");
  endtask

  // Covariance access and FACTOR_START while a factorization keeps the partition busy
  task automatic regs_after_case();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] address;
    int polls;

    address = window_address(3, matrix_address(0, 1));
    bus_write(address, 32'h0002_0001);
    bus_check(address, 32'h0002_0001, 32'hFFFF_FFFF, "covariance entry while idle");
    bus_write(window_address(4, matrix_address(0, 1)), 32'h0004_0004);
    bus_write(window_address(0, matrix_address(0, 1)), 32'h0000_0010);
    bus_write(ADDR_ERR_CLEAR, 32'h1);
    bus_write(ADDR_FACTOR, 32'h1);
    bus_read(address, value);
    bus_write(address, 32'h0BAD_0BAD);
    bus_check(window_address(0, CFG_SHD_SEED), {16'd0, written_seed}, 32'hFFFF_FFFF, "partition 0 SHD_SEED");
    bus_check(window_address(4, matrix_address(0, 1)), 32'h0, 32'hFFFF_FFFF, "partition 4 covariance read while busy");
    bus_read(window_address(3, CFG_STATUS), status);
    if (!status[0]) begin
      fail($sformatf("partition 3 STATUS 0x%08h: no longer BUSY a few transfers after FACTOR_START, so the busy accesses went unchecked", status));
    end else begin
      if (value !== 32'h0)
        fail($sformatf("covariance read while busy gave 0x%08h, expected 0", value));
      if (!status[8])
        fail($sformatf("partition 3 STATUS 0x%08h lacks ERR_ACCESS after accesses while busy", status));
    end

    for (polls = 0; polls < 200; polls++) begin
      #300;
      bus_read(window_address(3, CFG_STATUS), status);
      if (!status[0])
        break;
    end
    if (status[0])
      fail("partition 3 still BUSY long after FACTOR_START");
    bus_check(address, 32'h0002_0001, 32'hFFFF_FFFF, "covariance entry after a write while busy");
    bus_check(ADDR_STATUS, 32'h0008_0000, 32'h0008_0000, "STATUS ERROR of partition 3");

    // Only partitions 3 and 4 saw an access while busy, and a broadcast read
    // returns partition 0. Partitions 0 and 4 share a column port, so their
    // registers and entries are read alternately, each read with its own
    // latency, and each must return its own partition's value.
    bus_check(window_address(3, CFG_STATUS), 32'h0000_0100, 32'h0000_0100, "partition 3 ERR_ACCESS");
    bus_check(window_address(0, CFG_STATUS), 32'h0, 32'h0000_0100, "partition 0 ERR_ACCESS");
    bus_check(window_address(4, CFG_STATUS), 32'h0000_0100, 32'h0000_0100, "partition 4 ERR_ACCESS");
    bus_check(window_address(0, matrix_address(0, 1)), 32'h0000_0010, 32'hFFFF_FFFF, "partition 0 entry 1 of matrix 0");
    bus_check(window_address(4, matrix_address(0, 1)), 32'h0004_0004, 32'hFFFF_FFFF, "partition 4 entry 1 of matrix 0");
    bus_check(window_address(0, CFG_STATUS), 32'h0, 32'h0000_0100, "partition 0 ERR_ACCESS");
    bus_check(broadcast_address(CFG_STATUS), 32'h0, 32'h0000_0100, "broadcast read of STATUS");

    bus_write(ADDR_ERR_CLEAR, 32'h1);
    bus_check(window_address(3, CFG_STATUS), 32'h0, 32'h0000_01F0, "partition 3 error flags after ERR_CLEAR");
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_0000, "STATUS ERROR after ERR_CLEAR");

    // FACTOR_START while every partition is busy flags them all
    bus_write(ADDR_FACTOR, 32'h1);
    bus_write(ADDR_FACTOR, 32'h1);
    for (polls = 0; polls < 200; polls++) begin
      #300;
      bus_read(ADDR_STATUS, status);
      if (status[15:8] == 0)
        break;
    end
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0000_0100, 32'h0000_0100,
                $sformatf("partition %0d ERR_ACCESS after FACTOR_START while busy", g));
    bus_write(ADDR_ERR_CLEAR, 32'h1);
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_FF03, "STATUS after ERR_CLEAR");
  endtask

  //--------------------------------------------------------------------------
  // TAP sequences

  task automatic tap_check_idcode(input string when);
    logic [63:0] out;
    u_tap.shift_dr(32, 64'($urandom), out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", when, out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured 0b%04b, expected 0b0001", captured));
  endtask

  task automatic tap_bist_status(output logic [33:0] status);
    logic [63:0] out;
    u_tap.shift_dr(34, 64'd0, out);
    status = out[33:0];
  endtask

  task automatic tap_bypass_check(input logic [3:0] code);
    logic [63:0] out;
    logic [15:0] value;
    tap_instruction(code);
    value = 16'($urandom);
    u_tap.shift_dr(17, {47'd0, 1'b0, value}, out);
    if (out[16:0] !== {value, 1'b0})
      fail($sformatf("BYPASS under code 0b%04b shifted 0x%05h out of 0x%04h", code, out[16:0], value));
  endtask

  // A non-SOS beat that a partition in its discard state takes and drops
  function automatic logic [272:0] filler_beat(int group);
    return {1'b0, 12'd0, 1'b0, 3'(group), {8{$urandom}}};
  endfunction

  // Acceptance times of filler beats, and of TAP captures, for the BIST window
  longint hold_accept_log [$];
  longint hold_accepted_seen;
  longint tap_capture_cycle;

  initial begin
    hold_accepted_seen = 0;
    tap_capture_cycle = 0;
  end

  always @(negedge core_clk) begin
    if (u_source.hold_accepted != hold_accepted_seen) begin
      hold_accepted_seen = u_source.hold_accepted;
      if (hold_accept_log.size() < 100000)
        hold_accept_log.push_back(core_cycle);
    end
  end

  always @(posedge test_clk)
    if (u_tap.capturing)
      tap_capture_cycle <= core_cycle;

  // Update-DR edge of the last data register scan, with its distance from the
  // core_clk edge before it
  longint  tap_update_cycle;
  realtime tap_update_phase;
  realtime core_rise_time;

  initial begin
    tap_update_cycle = 0;
    tap_update_phase = 0.0;
    core_rise_time = 0.0;
  end

  always @(posedge core_clk)
    core_rise_time = $realtime;

  always @(posedge test_clk)
    if (u_tap.updating) begin
      tap_update_cycle <= core_cycle;
      tap_update_phase = $realtime - core_rise_time;
    end

  //--------------------------------------------------------------------------
  // BIST run

  // BIST_START update to the first filler beat after the clear, column 0
  localparam int BIST_READY_CYCLES = 2844;

  function automatic longint first_accept_after(longint cycle);
    foreach (hold_accept_log[i])
      if (hold_accept_log[i] > cycle)
        return hold_accept_log[i];
    return -1;
  endfunction

  // An Update-DR edge in the same time step as a core_clk edge races with the
  // start synchronizer's first flop. The count is then undecided, so the run
  // fails and the TAP clock's phase must be moved.
  task automatic check_bist_ready(input int group, input longint start, input realtime phase);
    longint first;
    int expected;
    expected = BIST_READY_CYCLES + group % 4;
    first = first_accept_after(start + BIST_READY_CYCLES / 2);
    if (phase < 0.0005 || phase > core_period - 0.0005)
      fail("BIST_START updated on a core_clk edge, so the cycles to the end of the clear cannot be judged");
    else if (first < 0)
      fail($sformatf("no filler beat of group %0d taken after BIST", group));
    else if (first - start != expected)
      fail($sformatf("first filler beat of group %0d after BIST taken %0d cycles after BIST_START, expected %0d",
                     group, first - start, expected));
  endtask

  task automatic run_bist();
    logic [33:0] status;
    logic [31:0] value;
    longint start_cycle;
    longint last_running_cycle;
    longint accepted_before;
    longint update_cycle;
    realtime update_phase;
    int polls;

    u_tap.enter_idle();
    tap_instruction(4'b0001);
    tap_check_idcode("after tap_trst_n");
    tap_bypass_check(4'b1111);
    tap_bypass_check(4'b0101);
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status !== 0)
      fail($sformatf("BIST_STATUS 0x%09h before any run, expected 0", status));

    // Partitions in their discard state keep taking filler beats until BIST starts
    u_source.hold_start(filler_beat(2));
    wait_core(CLEAR_CYCLES + 100);
    accepted_before = u_source.hold_accepted;
    wait_core(200);
    if (u_source.hold_accepted == accepted_before)
      fail("idle partitions took no filler beats before BIST");

    tap_instruction(4'b0010);
    begin
      logic [63:0] out;
      u_tap.shift_dr(4, 64'h1, out);
    end
    start_cycle = core_cycle;
    update_cycle = tap_update_cycle;
    update_phase = tap_update_phase;
    note("BIST_START set");

    // Register access while BIST owns the RAMs
    background_threads = 1;
    fork
      begin
        wait_core(200);
        bus_check(window_address(3, CFG_STATUS), 32'h1, 32'h1, "partition 3 BUSY during BIST");
        bus_check(ADDR_STATUS, 32'h0000_FF00, 32'h0000_FF00, "STATUS BUSY during BIST");
        bus_check(window_address(3, matrix_address(2, 7)), 32'h0, 32'hFFFF_FFFF, "covariance read during BIST");
        bus_check(window_address(4, matrix_address(2, 7)), 32'h0, 32'hFFFF_FFFF, "covariance read during BIST");

        // Partitions 0 and 4 share a column port. Read in turn through the
        // rest of BIST and the clear that follows it, where an access waits
        // for the clear to end, each must show its own ERR_ACCESS.
        for (int polls = 0; polls < 400; polls++) begin
          logic [31:0] lower;
          logic [31:0] upper;
          bus_read(window_address(0, CFG_STATUS), lower);
          bus_read(window_address(4, CFG_STATUS), upper);
          if (lower[8] || !upper[8]) begin
            fail($sformatf("STATUS of partitions 0 and 4 read 0x%08h and 0x%08h during BIST, expected ERR_ACCESS in 4 alone",
                           lower, upper));
            break;
          end
          if (!lower[0] && !upper[0])
            break;
        end
        background_threads = 0;
      end
    join_none

    tap_instruction(4'b0011);
    last_running_cycle = start_cycle;
    for (polls = 0; polls < 200; polls++) begin
      tap_bist_status(status);
      if (status[0])
        break;
      last_running_cycle = tap_capture_cycle;
    end
    if (!status[0])
      fatal("BIST_STATUS DONE never rose");
    note($sformatf("BIST done after %0d polls, BIST_STATUS 0x%09h", polls + 1, status));
    if (status[1] || status[33:2] != 0)
      fail($sformatf("BIST_STATUS 0x%09h shows failing RAMs", status));
    if (polls == 0)
      fail("BIST was done at the first poll, so BIST ownership went unchecked");

    foreach (hold_accept_log[i])
      if (hold_accept_log[i] > start_cycle + 64 && hold_accept_log[i] <= last_running_cycle)
        fail($sformatf("filler pilot beat taken at cycle %0d while BIST was running", hold_accept_log[i]));

    tap_instruction(4'b0010);
    begin
      logic [63:0] out;
      u_tap.shift_dr(4, 64'h0, out);
    end
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status[0])
      fail($sformatf("BIST_STATUS 0x%09h: DONE still set after BIST_START was cleared", status));

    // The partitions clear their covariances and then take beats again
    u_source.hold_stop(20000);
    check_bist_ready(2, update_cycle, update_phase);
    wait (background_threads == 0);
    bus_write(ADDR_ERR_CLEAR, 32'h1);
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0, 32'hFFFF_FFFF, $sformatf("partition %0d STATUS after BIST", g));
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_FF03, "STATUS after BIST");

    // A second run with the TAP as the only traffic, timed on partition 4
    u_source.hold_start(filler_beat(4));
    wait_core(100);
    tap_instruction(4'b0010);
    begin
      logic [63:0] out;
      u_tap.shift_dr(4, 64'h1, out);
    end
    update_cycle = tap_update_cycle;
    update_phase = tap_update_phase;
    wait_core(BIST_READY_CYCLES + 8);
    tap_instruction(4'b0011);
    tap_bist_status(status);
    if (status !== 34'h1)
      fail($sformatf("BIST_STATUS 0x%09h after the second run, expected DONE alone", status));
    tap_instruction(4'b0010);
    begin
      logic [63:0] out;
      u_tap.shift_dr(4, 64'h0, out);
    end
    u_source.hold_stop(20000);
    check_bist_ready(4, update_cycle, update_phase);
  endtask

  //--------------------------------------------------------------------------
  // Reset run

  // Address phase of the next transfer, seen on the bus
  task automatic wait_address_phase();
    do
      @(posedge fabric_clk);
    while (!(ahb_hsel && ahb_htrans == TRANS_NONSEQ));
  endtask

  task automatic resets_first_accesses(input string when);
    logic [31:0] value;
    int resp;
    u_ahb.lock();
    u_ahb.read(ADDR_ID, value, resp);
    u_ahb.unlock();
    if (resp != RESP_OKAY || value !== ID_VALUE)
      fail($sformatf("first read %s: %s 0x%08h, expected OKAY 0x%08h", when, resp_name(resp), value, ID_VALUE));
    if (!rst_n || core_cycle < core_release_cycle + CLEAR_CYCLES)
      fail($sformatf("first read %s finished %0d cycles after rst_n was released, before the covariance clear could end",
                     when, core_cycle - core_release_cycle));
  endtask

  // All three resets together at their minimum lengths, from traffic or a random start
  task automatic resets_together(input string when);
    realtime start;
    @(posedge fabric_clk);
    #0.3;
    start = $realtime;
    rst_n = 0;
    ahb_hresetn = 0;
    tap_trst_n = 0;
    fork
      begin
        #(TAP_RESET_NS);
        tap_trst_n = 1;
        u_tap.enter_idle();
        tap_check_idcode({"in the first TCK cycles after tap_trst_n ", when});
      end
      begin
        #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
        ahb_hresetn = 1;
        resets_first_accesses({"after all resets ", when});
        bus_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL after ahb_hresetn");
      end
      begin
        #(core_period * CORE_RESET_CYCLES);
        rst_n = 1;
      end
    join
  endtask

  task automatic resets_core_during_transfers();
    int cycles;
    logic [31:0] value;
    int resp;
    logic [15:0] written;
    int hit_resp;
    int outcome [3];
    outcome = '{0, 0, 0};

    bus_write(ADDR_SIGMA2, 32'h0000_1001);
    u_ahb.lock();
    u_ahb.read(ADDR_SIGMA2, value, resp);
    u_ahb.unlock();
    cycles = int'(u_ahb.result_cycles[0] * FABRIC_PERIOD / core_period) + 6;
    note($sformatf("a SIGMA2 read takes %0d fabric cycles; rst_n is applied in each of %0d core cycles",
                   u_ahb.result_cycles[0], cycles));

    for (int k = 0; k < cycles; k++) begin
      bit write;
      write = k % 2;
      written = 16'(16'h1001 + k * 16'h0101);
      bus_write(ADDR_SIGMA2, {16'd0, written});
      u_ahb.lock();
      fork
        begin
          if (write)
            u_ahb.write(ADDR_SIGMA2, {16'd0, ~written}, hit_resp);
          else
            u_ahb.read(ADDR_SIGMA2, value, hit_resp);
        end
        begin
          wait_address_phase();
          wait_core(k);
          #(core_period * 0.3);
          pulse_core_reset(CORE_RESET_CYCLES + $urandom_range(3));
        end
      join
      u_ahb.unlock();

      if (hit_resp == RESP_ERROR)
        outcome[1]++;
      else if (hit_resp == RESP_OKAY)
        outcome[0]++;
      else
        fail($sformatf("transfer hit by rst_n after %0d cycles got no response", k));
      if (!write && hit_resp == RESP_OKAY && value !== {16'd0, written} && value !== 32'h0)
        fail($sformatf("read hit by rst_n after %0d cycles gave 0x%08h", k, value));

      // First access after release waits for the clear; the core registers are reset
      u_ahb.lock();
      u_ahb.read(ADDR_SIGMA2, value, resp);
      u_ahb.unlock();
      if (resp != RESP_OKAY)
        fail($sformatf("first read after rst_n: %s response", resp_name(resp)));
      else if (value !== 32'h0 && !(write && hit_resp == RESP_OKAY && value === {16'd0, ~written}))
        fail($sformatf("SIGMA2 read 0x%08h after rst_n, expected 0", value));
      if (core_cycle < core_release_cycle + CLEAR_CYCLES)
        fail("first read after rst_n finished before the covariance clear could end");
    end
    note($sformatf("transfers hit by rst_n: %0d OKAY, %0d ERROR", outcome[0], outcome[1]));
  endtask

  task automatic resets_fabric_during_transfers();
    int cycles;
    logic [31:0] value;
    int resp;
    logic [15:0] old_value;
    logic [15:0] written;
    int landed;

    bus_write(ADDR_SIGMA2, 32'h0000_2002);
    old_value = 16'h2002;
    u_ahb.lock();
    u_ahb.write(ADDR_SIGMA2, 32'h0000_2002, resp);
    u_ahb.unlock();
    cycles = u_ahb.result_cycles[0] + 3;
    landed = 0;

    for (int k = 0; k < cycles; k++) begin
      written = 16'(16'h3003 + k * 16'h0111);
      bus_write(ADDR_CTRL, 32'h1);
      u_ahb.lock();
      fork
        u_ahb.write(ADDR_SIGMA2, {16'd0, written}, resp);
        begin
          wait_address_phase();
          wait_fabric(k);
          #0.3;
          ahb_hresetn = 0;
          #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
          ahb_hresetn = 1;
        end
      join
      // The first transfer after release waits for the bridge to settle
      u_ahb.read(ADDR_SIGMA2, value, resp);
      u_ahb.unlock();
      if (resp != RESP_OKAY)
        fail($sformatf("first read after ahb_hresetn in cycle %0d: %s response", k, resp_name(resp)));
      else if (value[15:0] === written)
        landed++;
      else if (value[15:0] !== old_value)
        fail($sformatf("SIGMA2 read 0x%08h after ahb_hresetn in cycle %0d of a write, expected 0x%04h or 0x%04h",
                       value, k, old_value, written));
      old_value = value[15:0];
      bus_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL.IRQ_EN after ahb_hresetn");
    end
    note($sformatf("SIGMA2 writes hit by ahb_hresetn in %0d cycles: %0d completed in the core", cycles, landed));
    bus_write(ADDR_SIGMA2, 32'h0);
  endtask

  // A read taken in the first cycle after ahb_hresetn rises leaves the bridge
  // after the slave's reset synchronizer (two fabric cycles) and its settle
  // count (three). We assert rst_n so that the core's ready flag falls about
  // two fabric cycles after the address phase, before the bridge can see it
  // idle, and the read must then wait for the clear and end OKAY.
  task automatic resets_fabric_settle();
    logic [31:0] value;
    int resp;

    for (int trial = 0; trial < 3; trial++) begin
      while (!rst_n || core_cycle < core_release_cycle + CLEAR_CYCLES + 20)
        @(posedge core_clk);
      @(posedge fabric_clk);
      #0.3;
      ahb_hresetn = 0;
      #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
      ahb_hresetn = 1;
      u_ahb.lock();
      fork
        u_ahb.read(ADDR_ID, value, resp);
        begin
          wait_address_phase();
          #(2 * FABRIC_PERIOD - 1.5 * core_period);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      u_ahb.unlock();
      if (resp != RESP_OKAY || value !== ID_VALUE)
        fail($sformatf("ID read from the first cycle after ahb_hresetn, with rst_n asserted before the bridge settled: %s 0x%08h, expected OKAY 0x%08h",
                       resp_name(resp), value, ID_VALUE));
      else if (core_cycle < core_release_cycle + CLEAR_CYCLES)
        fail("ID read from the first cycle after ahb_hresetn ended before the covariance clear after rst_n");
    end
  endtask

  // SOS beats wait in the spine while every partition factors, one for each
  // column with the farthest first, and rst_n must drop them: after the
  // clear no partition may have started a slot
  task automatic resets_spine_flush();
    logic [31:0] status;
    int sent;

    for (int k = 0; k < 4; k++)
      u_source.beat[k] = {1'b0, filler_beat(3 - k) | (273'd1 << 259)};
    bus_write(ADDR_FACTOR, 32'h1);
    u_source.start(0, 4);
    wait_core(60);
    sent = u_source.next_beat;
    if (sent < 4)
      note($sformatf("%0d of 4 SOS beats taken into the spine while the partitions factor", sent));
    @(negedge core_clk);
    rst_n = 0;
    u_source.abort();
    wait_core(CORE_RESET_CYCLES);
    rst_n = 1;
    wait_core(CLEAR_CYCLES + 200);
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0, 32'h0000_0005,
                $sformatf("partition %0d STATUS after rst_n with SOS beats in the spine", g));
    bus_check(ADDR_STATUS, 32'h0, 32'h0000_FF00, "STATUS BUSY after rst_n with SOS beats in the spine");
  endtask

  task automatic resets_tap();
    logic unused;

    // In the middle of a data register scan
    u_tap.reset_by_tms();
    tap_instruction(4'b1111);
    u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
    u_tap.step(0, 0, unused);
    repeat (10)
      u_tap.step(0, 1'($urandom), unused);
    #(1.0 + $urandom_range(30) / 10.0);
    pulse_tap_reset();
    u_tap.enter_idle();
    tap_check_idcode("after tap_trst_n in Shift-DR");

    // With test_clk stopped
    tap_instruction(4'b1111);
    @(negedge test_clk);
    test_clk_running = 0;
    #23;
    pulse_tap_reset();
    #17;
    test_clk_running = 1;
    u_tap.enter_idle();
    tap_check_idcode("after tap_trst_n with test_clk stopped");

    // The test-control bits return to functional mode with BIST idle
    begin
      logic [33:0] status;
      logic [63:0] out;
      int polls;
      tap_instruction(4'b0010);
      u_tap.shift_dr(4, 64'h1, out);
      tap_instruction(4'b0011);
      for (polls = 0; polls < 200; polls++) begin
        tap_bist_status(status);
        if (status[0])
          break;
      end
      if (!status[0] || status[1])
        fail($sformatf("BIST_STATUS 0x%09h after a BIST run in the reset test", status));
      pulse_tap_reset();
      u_tap.enter_idle();
      tap_instruction(4'b0011);
      tap_bist_status(status);
      if (status[0])
        fail($sformatf("BIST_STATUS 0x%09h: DONE still set after tap_trst_n cleared BIST_START", status));
    end
  endtask

  // ahb_hresetn and tap_trst_n alone while a slot runs
  task automatic background_resets();
    background_running = 1;
    background_threads = 2;
    fork
      begin
        while (background_running) begin
          logic [31:0] value;
          int resp;
          u_ahb.lock();
          fork
            u_ahb.read(ADDR_ID, value, resp);
            begin
              wait_address_phase();
              wait_fabric($urandom_range(8));
              #0.3;
              ahb_hresetn = 0;
              #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
              ahb_hresetn = 1;
            end
          join
          u_ahb.read(ADDR_ID, value, resp);
          u_ahb.unlock();
          if (resp != RESP_OKAY || value !== ID_VALUE)
            fail($sformatf("read after ahb_hresetn in traffic: %s 0x%08h", resp_name(resp), value));
          #(500 + $urandom_range(1500));
        end
        background_threads--;
      end
      begin
        while (background_running) begin
          logic unused;
          tap_instruction(4'b1111);
          u_tap.step(1, 0, unused);
          u_tap.step(0, 0, unused);
          u_tap.step(0, 0, unused);
          repeat ($urandom_range(20))
            u_tap.step(0, 1'($urandom), unused);
          pulse_tap_reset();
          u_tap.enter_idle();
          tap_check_idcode("after tap_trst_n in traffic");
          #(200 + $urandom_range(1000));
        end
        background_threads--;
      end
    join_none
  endtask

  task automatic run_resets();
    longint accepted_before;

    // Random start: inputs wander with every reset released, then all three at their minimum
    rst_n = 1;
    ahb_hresetn = 1;
    tap_trst_n = 1;
    u_source.hold_start(filler_beat(5));
    begin
      logic unused;
      repeat (40)
        u_tap.step(1'($urandom), 1'($urandom), unused);
      u_tap.step(1, 0, unused);
    end
    irq_polling = 1;
    resets_together("from a random start");
    accepted_before = u_source.hold_accepted;
    wait_core(400);
    if (u_source.hold_accepted == accepted_before)
      fail("no filler beat taken 400 cycles after the covariance clear");
    irq_service_on = 1;

    resets_core_during_transfers();
    resets_fabric_during_transfers();
    resets_fabric_settle();
    fork
      resets_tap();
      begin
        repeat (20) begin
          bus_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while the TAP is reset");
          #300;
        end
      end
    join
    u_source.hold_stop();
    resets_spine_flush();

    // rst_n with ahb_hresetn and tap_trst_n in the middle of a slot
    load_case();
    u_sink.restart();
    u_sink.scoring = 0;
    issue_writes(0, 0);
    u_source.start(slot_first[0], slot_first[1] - slot_first[0]);
    while (u_source.next_beat < (slot_first[0] + slot_first[1]) / 2)
      @(negedge core_clk);
    resets_together("in the middle of a slot");
    send_beats(u_source.next_beat, slot_first[1] - u_source.next_beat);
    note($sformatf("%0d estimate beats of the interrupted slot were not scored", u_sink.ignored));

    // The same case again from the start, with the fabric and TAP resets in its traffic
    load_case();
    u_sink.restart();
    u_sink.scoring = 1;
    irq_polling = 1;
    slots_done = 0;
    written_sigma2 = 0;
    written_seed = 0;
    for (int s = 0; s < slots; s++) begin
      issue_writes(s, 0);
      background_resets();
      send_slot(s);
      background_running = 0;
      wait (background_threads == 0);
    end
    wait_slots_done(slots);
    wait_estimates();
    issue_writes(32'h7FFF_FFFF, 0);
    check_reads();
    wait_core(500);
    u_sink.report();
    note($sformatf("%0d estimate beats checked", u_sink.total_received));
  endtask

  `include "test_mode.svh"

  //--------------------------------------------------------------------------
  // Scan run

  // What the ports show of the design's flops
  function automatic logic [325:0] port_state();
    return {pil_tready, est_tvalid, est_tlast, est_tuser, est_tdata, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq};
  endfunction

  // Every move of an output counts, so a glitch between two samples fails too
  task automatic check_frozen(input logic [325:0] frozen, input int cycles, input string when);
    clear_moves(MOVE_FROZEN);
    repeat (cycles)
      @(negedge core_clk);
    move_window = MOVE_NONE;
    if (frozen_moves != 0 || port_state() !== frozen)
      fail($sformatf("outputs moved in %0d time steps %s, with scan_en low and no capture", frozen_moves, when));
  endtask

  // We see scan mode only through the ports. With scan_en low no clock may
  // reach the core or the AHB slave, and a shift followed by scan_en low ends
  // in one capture, which applies the resets asserted in between. The shift
  // itself is not judged, because the RTL has no chains and shifts its
  // functional logic, while a netlist with chains scrambles every scanned flop.
  // A second, short session begins after a reset with the spine empty, where
  // pil_tready is high at every lane count, and asserts both resets there.
  task automatic run_scan();
    logic [325:0] frozen;
    logic [31:0]  value;
    int           resp;

    load_case();
    u_sink.restart();
    u_sink.scoring = 0;
    u_sink.ready_percent = 0;
    issue_writes(0, 0);
    u_source.start(slot_first[0], slot_first[1] - slot_first[0]);
    for (int i = 0; i < 60000 && est_tvalid !== 1'b1; i++)
      @(negedge core_clk);
    if (est_tvalid !== 1'b1)
      fatal("no estimate beat offered before the scan session");

    // A bridge transfer is in flight as scan mode begins
    fork
      begin
        u_ahb.lock();
        u_ahb.read(window_address(2, CFG_STATUS), value, resp);
        u_ahb.unlock();
      end
    join_none
    do
      @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b0);
    @(negedge core_clk);
    scan_session = 1;
    scan_mode = 1;
    u_source.abort();
    wait_core(4);
    frozen = port_state();
    if (est_tvalid !== 1'b1 || ahb_hreadyout !== 1'b0)
      fail("scan mode began without an estimate beat waiting and a bridge transfer in flight");

    // pil_tready is held at whatever it was as scan mode began, not expected
    // low. At two lanes the spine is full by the first estimate beat, while
    // at three the partitions are still taking pilots then.
    if (pil_tready !== 1'b0 && pil_tready !== 1'b1)
      fail($sformatf("pil_tready %b as scan mode began", pil_tready));
    note($sformatf("scan mode began with pil_tready %b", pil_tready));
    check_frozen(frozen, 500, "in scan mode");

    // Resets act only through a clock edge of the design, so nothing moves
    rst_n = 0;
    ahb_hresetn = 0;
    check_frozen(frozen, 100, "with rst_n and ahb_hresetn asserted in scan mode");
    rst_n = 1;
    ahb_hresetn = 1;
    check_frozen(frozen, 100, "after rst_n and ahb_hresetn were released in scan mode");

    // Shift, then the capture. The resets go low 30 ns after scan_en, once
    // the controller has stopped the shift clocks and before the capture,
    // which waits for its stop and disable steps (16 fabric cycles) first.
    // Were they low for the last shift pulse, the RTL would reset there and
    // the check below would no longer need the capture.
    //
    // A netlist's chains leave arbitrary bits in the port registers, and a
    // capture that finds est_tvalid and pil_tready already low moves no port.
    // Such a shift ends in an unchecked capture with the resets released, and
    // the next shift runs one cycle longer.
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(negedge test_clk);
      scan_en = 1;
      repeat (30 + attempt)
        @(negedge test_clk);
      scan_en = 0;
      #30;
      if (est_tvalid === 1'b1 || pil_tready === 1'b1)
        break;
      note($sformatf("shift of %0d cycles left est_tvalid and pil_tready low", 30 + attempt));
      #1000;
    end
    rst_n = 0;
    ahb_hresetn = 0;
    scan_capture(1);
    if (est_tvalid !== 1'b0 || pil_tready !== 1'b0)
      fail($sformatf("after the capture with rst_n asserted: est_tvalid %b pil_tready %b, expected 0 and 0",
                     est_tvalid, pil_tready));
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("after the capture with ahb_hresetn asserted: ahb_hreadyout %b ahb_hresp %b ahb_irq %b, expected 1, 0 and 0",
                     ahb_hreadyout, ahb_hresp, ahb_irq));
    frozen = port_state();
    check_frozen(frozen, 200, "after the capture");

    // The capture's two pulses are shorter than the reset's minimum length,
    // and the partitions pass rst_n through two registers before their units,
    // so a scan session ends with a reset of the specified length.
    rst_n = 1;
    ahb_hresetn = 1;
    check_frozen(frozen, 50, "after the resets were released in scan mode");
    rst_n = 0;
    ahb_hresetn = 0;
    scan_mode = 0;
    #100;
    scan_session = 0;
    power_on_reset();
    wait_core(CLEAR_CYCLES + 100);
    if (est_tvalid !== 1'b0)
      fail("est_tvalid high after a scan session and a reset");
    for (int g = 0; g < 8; g++)
      bus_check(window_address(g, CFG_STATUS), 32'h0, 32'hFFFF_FFFF,
                $sformatf("partition %0d STATUS after a scan session and a reset", g));
    bus_check(ADDR_STATUS, 32'h0, 32'h00FF_FF03, "STATUS after a scan session and a reset");

    // Second session, with pil_tready high
    if (pil_tready !== 1'b1)
      fail("pil_tready low after the reset, so a reset that pulls it low in scan mode would go unseen");
    tap_trst_n = 0;
    @(posedge test_clk);
    #0.5;
    @(negedge core_clk);
    scan_session = 1;
    scan_mode = 1;
    wait_core(4);
    frozen = port_state();
    note($sformatf("second scan session began with pil_tready %b", pil_tready));
    if (pil_tready !== 1'b1)
      fail("pil_tready fell as the second scan session began");
    check_frozen(frozen, 50, "in the second scan session");
    rst_n = 0;
    ahb_hresetn = 0;
    check_frozen(frozen, 100, "with rst_n and ahb_hresetn asserted in the second scan session");
    if (pil_tready !== 1'b1)
      fail("pil_tready fell with rst_n asserted in scan mode and no clock edge");

    // The resets stay asserted as scan mode ends, and the reset below completes them
    @(posedge test_clk);
    #0.5;
    @(negedge core_clk);
    scan_mode = 0;
    #100;
    scan_session = 0;

    // Back to functional mode for the case
    u_sink.ready_percent = 85;
    u_source.gap_percent = 10;
    power_on_reset();
  endtask

  // A pause in scan mode with scan_en low stops every clock of the design and
  // must leave its state as it was, so the case goes on as if nothing happened.
  // Each pause begins and ends on a falling edge of core_clk, where a column
  // selector that switches cleanly passes no edge. The pauses are short and
  // close together while pilots stream in, so that some fall on a handshake
  // between a column port and its partitions: a stray edge there takes a beat
  // twice or loses one.
  localparam int SCAN_PAUSES = 48;

  task automatic scan_pause(input int cycles);
    logic [325:0] frozen;
    logic         ready;
    u_ahb.lock();
    @(negedge core_clk);
    scan_session = 1;
    u_source.paused = 1;
    scan_mode = 1;
    frozen = port_state();
    ready = pil_tready;
    check_frozen(frozen, cycles, "in a scan-mode pause");
    if (pil_tready !== ready)
      fail("pil_tready changed in a scan-mode pause");
    scan_mode = 0;
    u_source.paused = 0;
    scan_session = 0;
    u_ahb.unlock();
  endtask

  task automatic scan_pauses();
    fork
      begin
        int count;
        longint first;
        first = u_source.accepted;
        wait (u_source.accepted >= first + 16);
        count = 0;
        while (count < SCAN_PAUSES && u_source.next_beat < u_source.end_beat) begin
          scan_pause(4 + $urandom_range(20));
          count++;
          #(core_period * (40 + $urandom_range(120)));
        end
        note($sformatf("%0d scan-mode pauses while pilots streamed in", count));
        if (count < SCAN_PAUSES / 2)
          fail($sformatf("only %0d scan-mode pauses fell in the pilot stream", count));
      end
    join_none
  endtask

  // every output change, for comparing two builds of the design
  bit port_trace;
  initial port_trace = $test$plusargs("port_trace");

  always @(est_tvalid or est_tlast or est_tuser or est_tdata or pil_tready or ahb_hreadyout or ahb_hresp or
           ahb_hrdata or ahb_irq or scan_out or tap_tdo)
    if (port_trace)
      $display("PORT %0.3f %b%b %b %b %h %h %b %b %b %h %b %h %b", $realtime, scan_mode, scan_en, est_tvalid,
               est_tlast, est_tuser, est_tdata, pil_tready, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq,
               scan_out, tap_tdo);

  `include "bist_checks.svh"
  `include "commit_checks.svh"

  //--------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    rst_n = 0;
    ahb_hresetn = 0;
    tap_trst_n = 0;
    errors = 0;
    probe_commits = 0;
    group_zero_last = 0;
    reset_mid_slot = 0;
    figure_run = 0;
    limit_run = 0;
    background_running = 0;
    background_threads = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("run %s on case %s", test_name, case_name));

    // Lets every block's own initial values settle first
    #0.001;

    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;

    // Every partition gets the same beats at the same time, so round-robin
    // keeps them in step; regs, resync and resets start them apart
    if (test_name != "regs" && test_name != "resync" && test_name != "resets")
      u_sink.lead_limit = 8;

    if (test_name == "resets" || test_name == "bist" || test_name == "scan" || test_name == "testmode")
      if (!$value$plusargs("case=%s", case_name))
        case_name = "clamp";

    if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "commit") begin
      run_commit();
    end else begin
      power_on_reset();
      irq_service_on = 1;
      case (test_name)
        "workload", "workload64": begin
          figure_run = test_name == "workload";
          limit_run = test_name == "workload64";
        end
        "random": begin
          probe_commits = 1;
          vary_backpressure(30, 100);
        end
        "scan": begin
          run_scan();
          scan_pauses();
        end
        "testmode":
          run_test_mode();
        "regs": begin
          group_zero_last = 1;
          irq_polling = 1;
          irq_enable_check = 1;
          u_sink.ready_percent = 70;
        end
        "resync": begin
          reset_mid_slot = 1;
          u_sink.ready_percent = 90;
        end
        "bist", "learn", "clamp", "highsnr": begin
          u_source.gap_percent = 10;
          u_sink.ready_percent = 85;
        end
        default:
          fail($sformatf("unknown test %s", test_name));
      endcase

      if (test_name == "regs")
        regs_before_case();
      if (test_name == "bist") begin
        watchdog_ns = $realtime + 200000.0;
        run_bist();
      end
      if (!irq_polling)
        bus_write(ADDR_CTRL, 32'h1);
      run_case();
      if (test_name == "regs")
        regs_after_case();
      if (test_name == "clamp")
        factor_saturation();
      if (test_name == "bist")
        run_bist_reset();
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
