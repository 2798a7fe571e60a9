// AHB-Lite master with pipelined sequences and response checks
module ahb_master
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        hresetn,
  input  logic        checking,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic        hwrite,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int MAX_SEQUENCE = 16;
  localparam int TIMEOUT_CYCLES = 4000;

  typedef struct {
    logic        write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    int          other_waits;
  } request_t;

  request_t    request [MAX_SEQUENCE];
  logic [31:0] result_data [MAX_SEQUENCE];
  int          result_resp [MAX_SEQUENCE];
  int          result_cycles [MAX_SEQUENCE];

  // A second slave on the bus: a request with other_waits >= 0 goes to it
  // instead, and it holds HREADY low for that many cycles of its data phase.
  bit other_phase;
  int other_waits_left;

  bit locked;
  bit in_data_phase;
  bit pending;
  int pending_count;
  event request_posted;
  event request_done;
  longint cycle;

  // Values at each rising edge, read by the tasks at the following falling edge
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;
  logic        sampled_resetn;

  initial begin
    other_phase = 0;
    other_waits_left = 0;
    locked = 0;
    in_data_phase = 0;
    pending = 0;
    pending_count = 0;
    cycle = 0;
    hsel = 0;
    haddr = 0;
    hwrite = 0;
    htrans = TRANS_IDLE;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
    sampled_ready = 1;
    sampled_resp = 0;
    sampled_rdata = 0;
    sampled_resetn = 0;
  end

  assign hready = other_phase ? other_waits_left == 0 : hreadyout;

  always @(posedge clk)
    if (other_phase && other_waits_left > 0)
      other_waits_left <= other_waits_left - 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sampled_ready <= hready;
    sampled_resp <= hresp;
    sampled_rdata <= hrdata;
    sampled_resetn <= hresetn;
  end

  // Idle bus rules. The slave may hold ahb_hreadyout low for a few cycles
  // after ahb_hresetn is released, while its own reset synchronizer lets go.
  int since_release;
  initial since_release = 0;

  always @(posedge clk) begin
    since_release <= hresetn ? since_release + 1 : 0;
    if (checking && hresetn && (!in_data_phase || other_phase) && since_release >= 4) begin
      if (!hreadyout)
        fail("ahb_hreadyout low with no transfer in its data phase");
      if (hresp)
        fail("ahb_hresp high with no transfer in its data phase");
    end
  end

  task automatic lock();
    while (locked)
      @(negedge clk);
    locked = 1;
  endtask

  task automatic unlock();
    locked = 0;
  endtask

  task automatic drive_idle();
    hsel <= 0;
    htrans <= TRANS_IDLE;
    haddr <= $urandom;
    hwrite <= 1'($urandom);
    hsize <= 3'd2;
    hburst <= 3'd0;
  endtask

  task automatic drive_address(request_t item);
    hsel <= item.other_waits < 0;
    haddr <= item.address;
    hwrite <= item.write;
    htrans <= item.trans;
    hsize <= item.size;
    hburst <= item.burst;
  endtask

  // Runs request[0 .. count-1] back to back, each address phase in the data
  // phase of the one before. A reset of the port aborts what is left.
  task automatic engine(input int count);
    int next;
    int address_item;
    int data_item;
    int waited;
    bit first_error_cycle;
    longint start_cycle [MAX_SEQUENCE];

    for (int i = 0; i < count; i++) begin
      result_resp[i] = RESP_ABORTED;
      result_data[i] = 0;
      result_cycles[i] = 0;
    end

    @(negedge clk);
    while (!hresetn)
      @(negedge clk);

    drive_address(request[0]);
    start_cycle[0] = cycle;
    address_item = 0;
    next = 1;
    data_item = -1;
    first_error_cycle = 0;
    waited = 0;

    while (address_item >= 0 || data_item >= 0) begin
      @(negedge clk);
      if (!hresetn || !sampled_resetn) begin
        drive_idle();
        in_data_phase = 0;
        other_phase = 0;
        return;
      end

      if (data_item >= 0) begin
        if (sampled_resp && !sampled_ready) begin
          if (first_error_cycle)
            fail($sformatf("ERROR response to 0x%08h longer than two cycles", request[data_item].address));
          first_error_cycle = 1;
        end else if (sampled_resp) begin
          if (!first_error_cycle)
            fail($sformatf("one-cycle ERROR response to 0x%08h", request[data_item].address));
          result_resp[data_item] = RESP_ERROR;
        end else if (sampled_ready) begin
          if (first_error_cycle)
            fail($sformatf("ERROR response to 0x%08h ended with OKAY", request[data_item].address));
          result_resp[data_item] = RESP_OKAY;
          result_data[data_item] = sampled_rdata;
        end
      end

      if (sampled_ready) begin
        if (data_item >= 0)
          result_cycles[data_item] = int'(cycle - start_cycle[data_item]);
        data_item = address_item;
        first_error_cycle = 0;
        in_data_phase = data_item >= 0;
        other_phase = data_item >= 0 && request[data_item].other_waits >= 0;
        other_waits_left = other_phase ? request[data_item].other_waits : 0;
        if (data_item >= 0 && request[data_item].write)
          hwdata <= request[data_item].wdata;
        else
          hwdata <= $urandom;
        if (next < count) begin
          drive_address(request[next]);
          start_cycle[next] = cycle;
          address_item = next;
          next++;
        end else begin
          drive_idle();
          address_item = -1;
        end
        waited = 0;
      end else if (++waited > TIMEOUT_CYCLES) begin
        fatal($sformatf("AHB transfer to 0x%08h hung with ahb_hreadyout low",
                       request[data_item >= 0 ? data_item : 0].address));
        drive_idle();
        in_data_phase = 0;
        other_phase = 0;
        return;
      end
    end
    in_data_phase = 0;
    other_phase = 0;
  endtask

  // One process owns the engine, so callers stay small
  initial begin
    forever begin
      while (!pending)
        @(request_posted);
      engine(pending_count);
      pending = 0;
      -> request_done;
    end
  end

  task automatic run(input int count);
    pending_count = count;
    pending = 1;
    -> request_posted;
    while (pending)
      @(request_done);
  endtask

  task automatic set_request(int index, logic write, logic [31:0] address, logic [31:0] wdata,
                             logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                             logic [2:0] burst = 3'd0, int other_waits = -1);
    request[index].write = write;
    request[index].address = address;
    request[index].wdata = wdata;
    request[index].size = size;
    request[index].trans = trans;
    request[index].burst = burst;
    request[index].other_waits = other_waits;
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data, output int resp,
                       input logic [2:0] size = 3'd2);
    set_request(0, 1, address, data, size);
    run(1);
    resp = result_resp[0];
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data, output int resp,
                      input logic [2:0] size = 3'd2);
    set_request(0, 0, address, 0, size);
    run(1);
    data = result_data[0];
    resp = result_resp[0];
  endtask

endmodule
