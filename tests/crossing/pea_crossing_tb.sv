`timescale 1ns/1ps

module pea_crossing_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SETTLE = 0.01;
  localparam real RUN_LIMIT = 20000.0;
  localparam real SWEEP_RUN_LIMIT = 80000.0;

  // the dut sees hresetn this much later than its held gate's enable does
  localparam real HRESETN_SKEW = 0.030;

  // hresetn falls this long before an hclk edge and rises this long after one
  localparam real RESET_LEAD = 0.010;
  localparam real RESET_TRAIL = 0.020;
  localparam int CORE_RESET_CYCLES = 8;

  localparam logic [11:0] REG_START_PC = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;

  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [1:0] SLAVE_IDLE = 2'd0;
  localparam logic [1:0] SLAVE_ERROR = 2'd1;
  localparam logic [1:0] SLAVE_WAIT = 2'd2;
  localparam logic [1:0] SLAVE_BUSY = 2'd3;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int ACKNOWLEDGE_EDGE = 0;
  localparam int ADDRESS_EDGE = 1;
  localparam int FIRST_DATA_EDGE = 2;
  localparam int SECOND_DATA_EDGE = 3;
  localparam int ACKNOWLEDGE_ENTRY_EDGE = 4;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic host_reset_n;
  wire hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire [15:0] scan_out;

  assign #(HRESETN_SKEW) hresetn = host_reset_n;
  assign ahb_hready = ahb_hreadyout;

  pea dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .pix_valid    (1'b0),
    .pix_data     (128'd0),
    .pix_last     (1'b0),
    .pix_ready    (pix_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (1'b1),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // run state
  string test_name;
  int errors;
  bit monitoring;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("CROSSING PASS %s", test_name);
      $finish;
    end else begin
      $display("CROSSING FAIL %s: %0d failures", test_name, errors);
      $fatal(1, "crossing test failed");
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("CROSSING FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s (%0.3f ns)", test_name, message, $realtime);
  endfunction

  initial begin
    string name;
    real limit;
    limit = RUN_LIMIT;
    if ($value$plusargs("test=%s", name) && (name == "single" || name == "double"))
      limit = SWEEP_RUN_LIMIT;
    #(limit);
    fatal($sformatf("watchdog: run exceeds %0.0f ns", limit));
  end

  // clocks
  initial begin
    int edges;
    core_clk = 1'b0;
    edges = 0;
    forever begin
      edges++;
      #(edges * CORE_PERIOD / 2.0 - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // held response, checked after every core_clk edge
  logic response_seen;
  logic ack_before;
  logic error_before;
  logic [31:0] rdata_before;

  always @(posedge core_clk) begin
    real edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (monitoring && response_seen) begin
      if (dut.u_control.ack_toggle === ack_before
          && (dut.u_control.resp_error !== error_before || dut.u_control.resp_rdata !== rdata_before))
        fail($sformatf({"held response changed without an acknowledge toggle at the core_clk edge at %0.3f ns ",
                        "(ack_toggle %b, resp_error %b to %b, resp_rdata %h to %h, core_rst_n %b, rst_n %b)"},
                       edge_time, ack_before, error_before, dut.u_control.resp_error, rdata_before,
                       dut.u_control.resp_rdata, core_rst_n, dut.rst_n));
    end
    ack_before = dut.u_control.ack_toggle;
    error_before = dut.u_control.resp_error;
    rdata_before = dut.u_control.resp_rdata;
    response_seen = monitoring;
  end

  // request toggle against the held-field clock, checked after every hclk edge
  bit held_loaded;
  int launches;
  logic request_seen;
  logic toggle_before;

  always @(posedge dut.u_ahb.held_clk) begin
    held_loaded = 1'b1;
    if (monitoring && dut.u_ahb.ready === 1'b1)
      launches++;
  end

  always @(posedge hclk) begin
    real edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (monitoring && request_seen && dut.u_ahb.req_toggle !== toggle_before && !held_loaded)
      fail($sformatf({"req_toggle changed at the hclk edge at %0.3f ns without a held load ",
                      "(req_toggle %b to %b, req_addr %h, req_write %b, req_wdata %h)"},
                     edge_time, toggle_before, dut.u_ahb.req_toggle, {dut.u_ahb.req_addr, 2'b00},
                     dut.u_ahb.req_write, dut.u_ahb.req_wdata));
    toggle_before = dut.u_ahb.req_toggle;
    held_loaded = 1'b0;
    request_seen = monitoring;
  end

  // captures and START_PC writes in the core
  int captures;
  int start_pc_writes;

  // a capture beyond the held loads is reported once and not counted, so later captures pair up again
  always @(posedge dut.u_control.capture_clk) begin
    if (monitoring && captures >= launches)
      fail($sformatf("core captured a request with no new held load (captures %0d, held loads %0d, addr %h, write %b)",
                     captures, launches, {dut.u_control.req_addr, 2'b00}, dut.u_control.req_write));
    else if (monitoring)
      captures++;
  end

  always @(posedge core_clk) begin
    if (dut.u_control.write_start_pc === 1'b1 && dut.rst_n === 1'b1)
      start_pc_writes++;
  end

  // AHB master, driving on falling hclk edges
  task automatic ahb_idle_bus;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] address);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
    waits = 0;
    while (!(ahb_hready && hresetn)) begin
      @(negedge hclk);
      waits++;
      if (waits > 100)
        fatal("AHB address phase never accepted");
    end
  endtask

  task automatic ahb_data(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int response);
    int waits;
    ahb_idle_bus();
    ahb_hwdata = write ? wdata : 32'd0;
    waits = 0;
    rdata = 32'd0;
    forever begin
      if (!host_reset_n) begin
        response = ABANDONED;
        return;
      end
      if (ahb_hreadyout)
        break;
      @(negedge hclk);
      waits++;
      if (waits > 200)
        fatal($sformatf("AHB access to %h never completes", address));
    end
    rdata = ahb_hrdata;
    response = ahb_hresp ? ERROR : OKAY;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response);
    ahb_address(write, address);
    @(negedge hclk);
    ahb_data(write, address, wdata, rdata, response);
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, input string what);
    int response;
    ahb_access(write, address, wdata, rdata, response);
    if (response != OKAY)
      fail($sformatf("%s: response %0d, expected OKAY", what, response));
  endtask

  task automatic wait_core_ready;
    int waits;
    waits = 0;
    while (dut.u_ahb.ready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 100)
        fatal("core ready never seen on the hclk side");
    end
    repeat (2) @(negedge hclk);
  endtask

  // resets
  task automatic power_on;
    core_rst_n = 1'b0;
    host_reset_n = 1'b0;
    ahb_idle_bus();
    ahb_hwdata = 32'd0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    host_reset_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
    monitoring = 1'b1;
  endtask

  // core reset a few core cycles after the acknowledge of a STATUS read, while it crosses to hclk
  task automatic response_test;
    int points;
    int crossing;
    for (int delay = 0; delay < 5; delay++) begin
      for (int phase = 0; phase < 5; phase++) begin
        real fraction;
        fraction = phase == 0 ? 0.05 : phase == 4 ? 0.97 : 0.25 * phase;
        fork
          begin
            logic [31:0] rdata;
            int response;
            ahb_access(1'b0, REG_STATUS, 32'd0, rdata, response);
          end
          begin
            logic ack_start;
            real ack_time;
            int waits;
            ack_start = dut.u_control.ack_toggle;
            waits = 0;
            do begin
              @(posedge core_clk);
              ack_time = $realtime;
              #(SETTLE);
              waits++;
              if (waits > 200)
                fatal("STATUS read never acknowledged");
            end while (dut.u_control.ack_toggle === ack_start);
            if (dut.u_control.resp_error !== 1'b0)
              fail("STATUS read acknowledged with ERROR before the core reset");
            #(ack_time + (delay + fraction) * CORE_PERIOD - $realtime);
            if (dut.u_ahb.state == SLAVE_BUSY && dut.u_ahb.ack_level !== dut.u_control.ack_toggle)
              crossing++;
            core_rst_n = 1'b0;
            repeat (16) @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        join
        points++;
        wait_core_ready();
      end
    end
    note($sformatf("%0d core resets, %0d of them while the acknowledge was in the hclk synchronizer",
                   points, crossing));
    if (crossing == 0)
      fail("no core reset came while the acknowledge was in the hclk synchronizer");
  endtask

  // RTL has no wire delays, so the skew is modelled with a second copy of the design that gets hresetn as
  // the AMBA system drives it, while the dut gets the late copy. The dut's held gate is forced to take its
  // enable from the early copy's held gate, so that gate alone sees hresetn early, whatever logic the
  // enable is built from.
  wire held_enable_early;
  wire early_hreadyout;
  wire early_hresp;
  wire [31:0] early_hrdata;
  wire early_irq;
  wire early_pix_ready;
  wire early_res_valid;
  wire [63:0] early_res_data;
  wire early_res_last;
  wire [15:0] early_scan_out;

  // the single and double tests use a lighter copy of the slave, so this instance's clocks stop in them
  logic early_clocks;
  wire early_core_clk;
  wire early_hclk;

  assign early_core_clk = core_clk && early_clocks;
  assign early_hclk = hclk && early_clocks;

  pea early (
    .core_clk     (early_core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (early_hclk),
    .hresetn      (host_reset_n),
    .pix_valid    (1'b0),
    .pix_data     (128'd0),
    .pix_last     (1'b0),
    .pix_ready    (early_pix_ready),
    .res_valid    (early_res_valid),
    .res_data     (early_res_data),
    .res_last     (early_res_last),
    .res_ready    (1'b1),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(early_hreadyout),
    .ahb_hresp    (early_hresp),
    .ahb_hrdata   (early_hrdata),
    .irq          (early_irq),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (early_scan_out)
  );

  assign held_enable_early = early.u_ahb.u_held_gate.enable;

  // host reset a few ps before the edge that ends the first or the second data-phase cycle of a STATUS read
  task automatic replay_test;
    int offsets [5] = '{2, 5, 10, 20, 28};
    logic [31:0] rdata;
    int resets;

    force dut.u_ahb.u_held_gate.enable = held_enable_early;

    for (int cycle = 1; cycle <= 2; cycle++) begin
      foreach (offsets[i]) begin
        logic [31:0] value;
        int writes_before;
        real address_edge;
        int response_code;
        value = 32'h40 + 8 * cycle + i;
        writes_before = start_pc_writes;
        expect_okay(1'b1, REG_START_PC, value, rdata, "START_PC write");

        ahb_address(1'b0, REG_STATUS);
        @(posedge hclk);
        address_edge = $realtime;
        @(negedge hclk);
        ahb_idle_bus();
        #(address_edge + cycle * HCLK_PERIOD - offsets[i] / 1000.0 - $realtime);
        if (ahb_hreadyout !== 1'b0 || dut.u_ahb.ready !== 1'b1 || hresetn !== 1'b1)
          fatal($sformatf("STATUS read not in data-phase cycle %0d, core ready, %0d ps before its end", cycle,
                          offsets[i]));
        host_reset_n = 1'b0;
        resets++;
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        host_reset_n = 1'b1;

        ahb_access(1'b0, REG_START_PC, 32'd0, rdata, response_code);
        if (response_code != OKAY || rdata !== value)
          fail($sformatf("START_PC after the host reset: response %0d, %h, expected OKAY, %h", response_code,
                         rdata, value));
        if (start_pc_writes - writes_before != 1)
          fail($sformatf("START_PC written %0d times in the core for one host write (host reset %0d ps before the end of data-phase cycle %0d)",
                         start_pc_writes - writes_before, offsets[i], cycle));
      end
    end
    note($sformatf("%0d host resets, %0d held loads, %0d captures in the core", resets, launches, captures));
  endtask

  // host register writes performed by the core, address above data
  typedef logic [43:0] register_write;

  register_write core_writes [$];

  always @(posedge core_clk) begin
    if (monitoring && dut.rst_n === 1'b1 && dut.u_control.host_write === 1'b1)
      core_writes.push_back({dut.u_control.access_addr, 2'b00, dut.u_control.access_wdata});
  end

  function automatic string write_name(input register_write write);
    string name;
    if (write[43:32] == REG_START_PC)
      name = "START_PC";
    else if (write[43:32] == REG_IRQ_ENABLE)
      name = "IRQ_ENABLE";
    else
      name = $sformatf("%h", write[43:32]);
    return $sformatf("%s=0x%0h", name, write[31:0]);
  endfunction

  // early flip-flops of the slave
  // The dut takes hresetn after the edge and the early copy before it. A flip-flop that sees the reset
  // early is given the early copy's value after that edge and samples on its own from the next one.
  logic [1:0] deposit_state;
  logic deposit_first;
  logic deposit_host_run;
  bit deposit_shown [2][4];
  int deposit_changes [2];

  function automatic void check_lockstep();
    if (dut.u_ahb.state !== early.u_ahb.state || dut.u_ahb.first !== early.u_ahb.first
        || dut.u_ahb.host_run !== early.u_ahb.host_run || dut.u_ahb.ready !== early.u_ahb.ready
        || ahb_hreadyout !== early_hreadyout)
      fatal($sformatf("early copy out of step before the host reset (state %b %b, first %b %b, host_run %b %b)",
                      dut.u_ahb.state, early.u_ahb.state, dut.u_ahb.first, early.u_ahb.first,
                      dut.u_ahb.host_run, early.u_ahb.host_run));
  endfunction

  function automatic string edge_name(input int point);
    case (point)
      ACKNOWLEDGE_EDGE: return "acknowledge";
      ADDRESS_EDGE: return "address";
      FIRST_DATA_EDGE: return "first data-phase";
      SECOND_DATA_EDGE: return "second data-phase";
      default: return "acknowledge-entry";
    endcase
  endfunction

  function automatic void show_deposit(input int point, input int flop, input string name, input logic late,
                                       input logic early_value, input logic taken);
    if (late !== early_value)
      deposit_changes[point]++;
    if (late !== early_value && !deposit_shown[point][flop]) begin
      deposit_shown[point][flop] = 1'b1;
      note($sformatf("%s edge: %s %b seeing the reset late, %b early, %b after the deposit", edge_name(point), name,
                     late, early_value, taken));
    end
  endfunction

  task automatic deposit_early(input int point, input logic [2:0] early_set, input bit host_run_early);
    logic [1:0] state_late;
    logic first_late;
    logic host_run_late;
    state_late = dut.u_ahb.state;
    first_late = dut.u_ahb.first;
    host_run_late = dut.u_ahb.host_run;

    if (early_set[2])
      dut.u_ahb.state[1] = early.u_ahb.state[1];
    if (early_set[1])
      dut.u_ahb.state[0] = early.u_ahb.state[0];
    if (early_set[0])
      dut.u_ahb.first = early.u_ahb.first;
    if (host_run_early)
      dut.u_ahb.host_run = early.u_ahb.host_run;

    deposit_state[1] = early_set[2] ? early.u_ahb.state[1] : state_late[1];
    deposit_state[0] = early_set[1] ? early.u_ahb.state[0] : state_late[0];
    deposit_first = early_set[0] ? early.u_ahb.first : first_late;
    deposit_host_run = host_run_early ? early.u_ahb.host_run : host_run_late;
    if (early_set[2])
      show_deposit(point, 0, "state[1]", state_late[1], early.u_ahb.state[1], dut.u_ahb.state[1]);
    if (early_set[1])
      show_deposit(point, 1, "state[0]", state_late[0], early.u_ahb.state[0], dut.u_ahb.state[0]);
    if (early_set[0])
      show_deposit(point, 2, "first", first_late, early.u_ahb.first, dut.u_ahb.first);
    if (host_run_early)
      show_deposit(point, 3, "host_run", host_run_late, early.u_ahb.host_run, dut.u_ahb.host_run);
    check_deposit("after the deposit");
  endtask

  function automatic void check_deposit(input string when);
    if (dut.u_ahb.state !== deposit_state || dut.u_ahb.first !== deposit_first
        || dut.u_ahb.host_run !== deposit_host_run)
      fatal($sformatf("%s: state %b, first %b, host_run %b, expected %b, %b, %b", when, dut.u_ahb.state,
                      dut.u_ahb.first, dut.u_ahb.host_run, deposit_state, deposit_first, deposit_host_run));
  endfunction

  // reset a few ps before the edge, which the dut sees after it
  task automatic skew_reset(input real reset_edge, input int point, input logic [2:0] early_set,
                            input bit host_run_early);
    check_lockstep();
    host_reset_n = 1'b0;
    @(posedge hclk);
    if ($realtime - reset_edge > 0.0005 || reset_edge - $realtime > 0.0005 || hresetn !== 1'b1)
      fatal($sformatf("host reset not between the early copy and the dut at the edge at %0.3f ns", reset_edge));
    #(SETTLE);
    deposit_early(point, early_set, host_run_early);
    @(negedge hclk);
    check_deposit("before the next edge");
  endtask

  // Every write whose request was toggled before the reset is performed exactly once. The write whose
  // address phase the reset meets is performed once with its own data or not at all. Undefined data is
  // allowed only for a reset asserted in the data phase, which no run does, so START_PC must read back
  // as the host's last write or, at the address edge, the one before it.
  task automatic skew_run(input int point, input int offset, input logic [2:0] early_set, input bit host_run_early);
    register_write expected [3];
    logic [31:0] rdata;
    int response;
    int captures_before;
    int waits;
    real reset_edge;
    string names [4] = '{"state[1]", "state[0]", "first", "host_run"};
    string early_names;
    string late_names;
    string run;
    string problems;

    early_names = "";
    late_names = "";
    for (int i = 0; i < 4; i++) begin
      if (i < 3 ? early_set[2 - i] : host_run_early)
        early_names = {early_names, " ", names[i]};
      else
        late_names = {late_names, " ", names[i]};
    end
    run = $sformatf("%s edge, reset %0d ps before it,", edge_name(point), offset);
    if (early_names != "")
      run = {run, early_names, " early"};
    if (early_names != "" && late_names != "")
      run = {run, ","};
    if (late_names != "")
      run = {run, late_names, " late"};
    expected[0] = {REG_START_PC, 32'h33};
    expected[1] = {REG_IRQ_ENABLE, 32'h05};
    expected[2] = {REG_START_PC, point == ACKNOWLEDGE_EDGE ? 32'h55 : 32'h77};
    core_writes.delete();
    captures_before = captures;

    expect_okay(1'b1, REG_START_PC, expected[0][31:0], rdata, "START_PC write");
    expect_okay(1'b1, REG_IRQ_ENABLE, expected[1][31:0], rdata, "IRQ_ENABLE write");

    // reset at the edge that ends the address phase of the last write
    if (point == ADDRESS_EDGE) begin
      ahb_address(1'b1, REG_START_PC);
      reset_edge = $realtime + HCLK_PERIOD / 2.0;
      #(reset_edge - offset / 1000.0 - $realtime);
      if (dut.u_ahb.state !== SLAVE_IDLE || ahb_hready !== 1'b1 || dut.u_ahb.ready !== 1'b1 || hresetn !== 1'b1)
        fatal($sformatf("%s: slave not taking the address phase", run));
      skew_reset(reset_edge, point, early_set, host_run_early);
      ahb_data(1'b1, REG_START_PC, expected[2][31:0], rdata, response);
    end

    // reset at the edge where the acknowledge of the last write leaves the synchronizer
    if (point == ACKNOWLEDGE_EDGE) begin
      fork
        ahb_access(1'b1, REG_START_PC, expected[2][31:0], rdata, response);
        begin
          waits = 0;
          do begin
            @(posedge hclk);
            reset_edge = $realtime + HCLK_PERIOD;
            #(SETTLE);
            waits++;
            if (waits > 100)
              fatal($sformatf("%s: acknowledge of the last write never seen", run));
          end while (dut.u_ahb.state !== SLAVE_BUSY || dut.u_ahb.u_ack_sync.meta === dut.u_ahb.ack_level);
          #(reset_edge - offset / 1000.0 - $realtime);
          if (dut.u_ahb.state !== SLAVE_BUSY || dut.u_ahb.u_ack_sync.meta === dut.u_ahb.ack_level
              || hresetn !== 1'b1)
            fatal($sformatf("%s: acknowledge not about to leave the synchronizer", run));
          skew_reset(reset_edge, point, early_set, host_run_early);
        end
      join
    end

    if (response != ABANDONED)
      fatal($sformatf("%s: last write ended with response %0d before the host reset", run, response));
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    host_reset_n = 1'b1;

    // both copies idle, then START_PC read back
    waits = 0;
    while (dut.u_ahb.req_toggle !== dut.u_ahb.ack_level || dut.u_control.ack_toggle !== dut.u_ahb.ack_level
           || early.u_ahb.req_toggle !== early.u_ahb.ack_level
           || early.u_control.ack_toggle !== early.u_ahb.ack_level) begin
      @(negedge hclk);
      waits++;
      if (waits > 100)
        fatal($sformatf("%s: crossing never idle after the host reset", run));
    end
    ahb_access(1'b0, REG_START_PC, 32'd0, rdata, response);

    problems = "";
    for (int i = 0; i < core_writes.size(); i++) begin
      register_write write;
      register_write other;
      bit repeated;
      bit foreign;
      write = core_writes[i];
      if (i < 3 && write == expected[i])
        continue;
      repeated = 1'b0;
      foreign = 1'b0;
      for (int j = 0; j < i; j++)
        repeated |= core_writes[j] == write;
      for (int j = 0; j < 3; j++) begin
        other = expected[j];
        foreign |= write[31:0] == other[31:0];
      end
      if (repeated)
        problems = {problems, "; ", write_name(write), " performed twice"};
      else if (foreign)
        problems = {problems, "; ", write_name(write), " carries another write's data"};
      else
        problems = {problems, "; ", write_name(write), " not written by the host"};
    end
    if (core_writes.size() < (point == ACKNOWLEDGE_EDGE ? 3 : 2))
      problems = {problems, $sformatf("; %0d of the toggled writes performed", core_writes.size())};
    if (captures - captures_before != core_writes.size() + 1)
      problems = {problems, $sformatf("; %0d captures in the core for %0d writes and one read", captures - captures_before,
                                      core_writes.size())};
    if (response != OKAY || (rdata !== expected[2][31:0] && (point == ACKNOWLEDGE_EDGE || rdata !== expected[0][31:0])))
      problems = {problems, $sformatf("; START_PC reads 0x%0h with response %0d, expected 0x%0h%s", rdata, response,
                                      expected[2][31:0], point == ACKNOWLEDGE_EDGE ? "" : " or 0x33")};
    if (problems != "") begin
      string performed;
      performed = "";
      foreach (core_writes[i])
        performed = {performed, i == 0 ? "" : ", ", write_name(core_writes[i])};
      fail($sformatf("%s%s (core writes %s)", run, problems, performed));
    end
  endtask

  // host reset near an hclk edge reaching the slave's flip-flops at that edge or the next
  task automatic skew_test;
    int offsets [3] = '{2, 12, 25};
    int runs;

    foreach (offsets[i]) begin
      for (int host_run_early = 0; host_run_early < 2; host_run_early++) begin
        for (int early_set = 0; early_set < 8; early_set++) begin
          for (int point = ACKNOWLEDGE_EDGE; point <= ADDRESS_EDGE; point++) begin
            skew_run(point, offsets[i], early_set, host_run_early);
            runs++;
          end
        end
      end
    end
    note($sformatf("%0d host resets, %0d and %0d early flip-flops that differed at the acknowledge and address edges",
                   runs, deposit_changes[ACKNOWLEDGE_EDGE], deposit_changes[ADDRESS_EDGE]));
    if (deposit_changes[ACKNOWLEDGE_EDGE] == 0 || deposit_changes[ADDRESS_EDGE] == 0)
      fail("no early flip-flop differed from its late value");
  endtask

  // Second slave for the single and double tests. It sees the undelayed reset and the dut's core, so it matches the
  // dut's slave up to the reset edge. It has no core of its own and its launches after a reset need not
  // match the dut's, so it is given the dut's slave flip-flops before each run.
  pea_ahb early_slave (
    .hclk      (hclk),
    .hresetn   (host_reset_n),
    .scan_en   (1'b0),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .req_addr  (),
    .req_write (),
    .req_wdata (),
    .req_toggle(),
    .ack_toggle(dut.ack_toggle),
    .resp_error(dut.resp_error),
    .resp_rdata(dut.resp_rdata),
    .core_ready(dut.core_ready),
    .irq_level (dut.irq_level)
  );

  task automatic copy_slave;
    early_slave.host_run = dut.u_ahb.host_run;
    early_slave.state = dut.u_ahb.state;
    early_slave.first = dut.u_ahb.first;
    early_slave.hreadyout = dut.u_ahb.hreadyout;
    early_slave.hresp = dut.u_ahb.hresp;
    early_slave.hrdata = dut.u_ahb.hrdata;
    early_slave.irq = dut.u_ahb.irq;
    early_slave.phase_addr = dut.u_ahb.phase_addr;
    early_slave.phase_write = dut.u_ahb.phase_write;
    early_slave.write_data = dut.u_ahb.write_data;
    early_slave.req_toggle = dut.u_ahb.req_toggle;
    early_slave.req_addr = dut.u_ahb.req_addr;
    early_slave.req_write = dut.u_ahb.req_write;
    early_slave.req_wdata = dut.u_ahb.req_wdata;
    early_slave.u_ack_sync.meta = dut.u_ahb.u_ack_sync.meta;
    early_slave.u_ack_sync.q = dut.u_ahb.u_ack_sync.q;
    early_slave.u_ready_sync.meta = dut.u_ahb.u_ready_sync.meta;
    early_slave.u_ready_sync.q = dut.u_ahb.u_ready_sync.q;
    early_slave.u_irq_sync.meta = dut.u_ahb.u_irq_sync.meta;
    early_slave.u_irq_sync.q = dut.u_ahb.u_irq_sync.q;
  endtask

  // slave flip-flops that may see the reset one edge early, host_run in bit 0
  function automatic logic [5:0] dut_flops();
    return {dut.u_ahb.first, dut.u_ahb.state, dut.u_ahb.hresp, dut.u_ahb.hreadyout, dut.u_ahb.host_run};
  endfunction

  function automatic logic [5:0] copy_flops();
    return {early_slave.first, early_slave.state, early_slave.hresp, early_slave.hreadyout, early_slave.host_run};
  endfunction

  function automatic string flop_name(input int flop);
    case (flop)
      0: return "host_run";
      1: return "hreadyout";
      2: return "hresp";
      3: return "state[0]";
      4: return "state[1]";
      default: return "first";
    endcase
  endfunction

  function automatic string flop_names(input logic [5:0] set);
    string names;
    names = "";
    for (int i = 0; i < 6; i++) begin
      if (set[i] && names == "")
        names = flop_name(i);
      else if (set[i])
        names = {names, " ", flop_name(i)};
    end
    if (names == "")
      names = "none";
    return names;
  endfunction

  function automatic void check_copy(input string run);
    if ({copy_flops(), early_slave.req_toggle, early_slave.ack_level, early_slave.ready}
        !== {dut_flops(), dut.u_ahb.req_toggle, dut.u_ahb.ack_level, dut.u_ahb.ready})
      fatal($sformatf("%s: copy of the slave out of step before the host reset (flops %b and %b)", run, copy_flops(),
                      dut_flops()));
  endfunction

  int flop_changes [6];

  task automatic take_early(input logic [5:0] early_set);
    logic [5:0] late;
    logic [5:0] early_values;
    logic [5:0] taken;
    late = dut_flops();
    early_values = copy_flops();
    taken = (early_set & early_values) | (~early_set & late);
    {dut.u_ahb.first, dut.u_ahb.state, dut.u_ahb.hresp, dut.u_ahb.hreadyout, dut.u_ahb.host_run} = taken;
    for (int i = 0; i < 6; i++) begin
      if (early_set[i] && late[i] !== early_values[i])
        flop_changes[i]++;
    end
    if (dut_flops() !== taken)
      fatal($sformatf("slave flops %b after the deposit, expected %b", dut_flops(), taken));
  endtask

  function automatic string access_name(input logic write, input logic [11:0] address);
    string name;
    case (address)
      REG_START_PC: name = "START_PC";
      REG_STATUS: name = "STATUS";
      REG_IRQ_ENABLE: name = "IRQ_ENABLE";
      default: name = $sformatf("%h", address);
    endcase
    if (write)
      return {name, " write"};
    return {name, " read"};
  endfunction

  function automatic string response_name(input int response);
    if (response == OKAY)
      return "OKAY";
    if (response == ERROR)
      return "ERROR";
    return "none";
  endfunction

  // bus rules of the single and double tests, checked after every hclk edge and collected for each run
  bit bus_watch;
  string run_problems;
  bit transfer_open;
  logic transfer_write;
  logic [11:0] transfer_address;
  int transfer_waits;
  bit rdata_watch;
  logic [31:0] rdata_kept;

  function automatic void problem(input string message);
    run_problems = {run_problems, "; ", message};
  endfunction

  always @(posedge hclk) begin
    real edge_time;
    logic master_reset;
    logic slave_reset;
    logic take;
    logic write;
    logic [11:0] address;
    logic ready_before;
    logic resp_before;
    edge_time = $realtime;
    master_reset = !host_reset_n;
    slave_reset = !hresetn;
    take = ahb_hsel && ahb_htrans[1] && ahb_hready;
    write = ahb_hwrite;
    address = ahb_haddr;
    ready_before = ahb_hready;
    resp_before = ahb_hresp;
    #(SETTLE);
    if (bus_watch) begin

      // the master's transfer, abandoned when the master sees the reset
      if (transfer_open && master_reset) begin
        transfer_open = 1'b0;
      end else if (transfer_open && ready_before) begin
        if (transfer_waits == 0)
          problem($sformatf("%s ended %s with no wait state at %0.3f ns", access_name(transfer_write, transfer_address),
                            response_name(resp_before ? ERROR : OKAY), edge_time));
        if (!transfer_write)
          rdata_watch = 1'b0;
        transfer_open = 1'b0;
      end else if (transfer_open) begin
        transfer_waits++;
      end

      // address phase, taken by the slave whenever the bus takes it
      if (take && !master_reset) begin
        if (dut.u_ahb.first !== 1'b1 && !(dut.u_ahb.state === SLAVE_ERROR && ahb_hreadyout === 1'b0))
          problem($sformatf("bus took the address phase of %s at %0.3f ns, the slave did not (state %b, first %b, ahb_hreadyout %b)",
                            access_name(write, address), edge_time, dut.u_ahb.state, dut.u_ahb.first, ahb_hreadyout));
        transfer_open = 1'b1;
        transfer_write = write;
        transfer_address = address;
        transfer_waits = 0;
      end

      // error response
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(resp_before === 1'b1 && ready_before === 1'b0))
        problem($sformatf("ERROR response from %0.3f ns without its first cycle (ahb_hresp high with ahb_hreadyout high)",
                          edge_time));

      // read data after a host reset
      if (slave_reset && ahb_hrdata !== 32'd0)
        problem($sformatf("ahb_hrdata reads 0x%0h after the edge at %0.3f ns with hresetn low", ahb_hrdata, edge_time));
      if (slave_reset)
        rdata_kept = 32'd0;
      if (rdata_watch && !(transfer_open && !transfer_write) && ahb_hrdata !== 32'd0 && ahb_hrdata !== rdata_kept) begin
        problem($sformatf("ahb_hrdata loads 0x%0h at %0.3f ns, after a host reset and before any read", ahb_hrdata,
                          edge_time));
        rdata_kept = ahb_hrdata;
      end
    end
  end

  // master, from a negedge to the negedge after the data phase
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int response, output int waits);
    int cycles;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
    cycles = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 100)
        fatal($sformatf("address phase of %s never taken", access_name(write, address)));
    end
    @(negedge hclk);
    ahb_idle_bus();
    if (write)
      ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 200)
        fatal($sformatf("%s never completes", access_name(write, address)));
    end
    rdata = ahb_hrdata;
    response = ahb_hresp ? ERROR : OKAY;
    @(negedge hclk);
  endtask

  // The master abandons its transfer at the reset, drives IDLE while hresetn is low and starts a write in
  // the first cycle after release. Its HWDATA has no reset, so the abandoned write's data stays on the bus
  // until the next write's data phase.
  task automatic reset_run(input logic write, input int point, input int edges, input logic [5:0] early_set,
                           input bit core_reset, input int index, output bit missed);
    register_write expected [2];
    int performed [2];
    int minimum [2];
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] allowed;
    int response;
    int readback_response;
    int waits;
    int count;
    real edge_time;
    bit at_reset;
    string run;

    run = $sformatf("%s, %s edge, %0d-edge reset", access_name(write, write ? REG_START_PC : REG_STATUS),
                    edge_name(point), edges);
    if (core_reset)
      run = {run, " and a core reset"};
    run = {run, ", early ", flop_names(early_set)};
    expected[0] = {REG_START_PC, index[15:0], 16'h0077};
    expected[1] = {REG_IRQ_ENABLE, index[15:0], 16'h001a};
    minimum[0] = write && (point == ACKNOWLEDGE_EDGE || point == ACKNOWLEDGE_ENTRY_EDGE);
    minimum[1] = !core_reset;
    missed = 1'b0;

    // both slaves idle
    waits = 0;
    while (dut.u_ahb.state !== SLAVE_IDLE || ahb_hreadyout !== 1'b1 || dut.u_ahb.req_toggle !== dut.u_ahb.ack_level
           || dut.u_control.ack_toggle !== dut.u_ahb.ack_level || transfer_open) begin
      @(negedge hclk);
      waits++;
      if (waits > 100)
        fatal($sformatf("%s: slave never idle before the run", run));
    end
    copy_slave();
    core_writes.delete();
    run_problems = "";

    // access until the reset point
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = write ? REG_START_PC : REG_STATUS;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
    edge_time = $realtime + HCLK_PERIOD / 2.0;
    count = 0;
    forever begin
      #(edge_time - RESET_LEAD - $realtime);
      if (point == ACKNOWLEDGE_ENTRY_EDGE)
        at_reset = dut.u_ahb.state === SLAVE_BUSY && dut.u_control.ack_toggle !== dut.u_ahb.u_ack_sync.meta;
      else if (point == ACKNOWLEDGE_EDGE)
        at_reset = dut.u_ahb.state === SLAVE_BUSY && dut.u_ahb.u_ack_sync.meta !== dut.u_ahb.ack_level;
      else
        at_reset = count == point - ADDRESS_EDGE;
      if (at_reset)
        break;
      @(negedge hclk);

      // The acknowledge can toggle within the lead before an edge, so the entry edge is missed. The run is
      // repeated a cycle later, which moves the core clock's phase by a quarter of its period.
      if (count > 0 && !transfer_open) begin
        missed = 1'b1;
        if (run_problems != "")
          fail({run, run_problems});
        @(negedge hclk);
        return;
      end
      if (count == 0) begin
        ahb_idle_bus();
        if (write)
          ahb_hwdata = expected[0][31:0];
      end
      count++;
      edge_time += HCLK_PERIOD;
      if (count > 100)
        fatal($sformatf("%s: reset point never reached", run));
    end

    // host reset
    check_copy(run);
    host_reset_n = 1'b0;
    @(posedge hclk);
    if ($realtime - edge_time > 0.0005 || edge_time - $realtime > 0.0005 || hresetn !== 1'b1)
      fatal($sformatf("%s: host reset not between the copy and the dut at the edge at %0.3f ns", run, edge_time));
    #(SETTLE / 2.0);
    take_early(early_set);

    // a one-edge reset that misses host_run and ahb_hreadyout lets the slave finish the access in progress
    rdata_kept = ahb_hrdata;
    rdata_watch = edges > 1 || early_set[0] || early_set[1];
    if (edges == 1) begin
      #(RESET_TRAIL - SETTLE / 2.0);
      host_reset_n = 1'b1;
    end
    @(negedge hclk);
    ahb_idle_bus();
    if (write && point == ADDRESS_EDGE)
      ahb_hwdata = expected[0][31:0];
    if (edges > 1) begin
      @(posedge hclk);
      #(RESET_TRAIL);
      host_reset_n = 1'b1;
      @(negedge hclk);
    end
    if (core_reset) begin
      core_rst_n = 1'b0;
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join_none
    end

    // first write after release and its read-back
    bus_transfer(1'b1, REG_IRQ_ENABLE, expected[1][31:0], rdata, response, waits);
    if (core_reset) begin
      wait (core_rst_n === 1'b1);
      wait_core_ready();
    end
    bus_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, readback, readback_response, waits);
    rdata_watch = 1'b0;

    // writes the core performed, a toggled request once and an untoggled one at most once
    performed = '{0, 0};
    foreach (core_writes[i]) begin
      register_write performed_write;
      string source;
      performed_write = core_writes[i];
      if (write && performed_write == expected[0]) begin
        performed[0]++;
      end else if (performed_write == expected[1]) begin
        performed[1]++;
      end else begin
        source = "not a write of this run";
        for (int j = write ? 0 : 1; j < 2; j++) begin
          if (performed_write[31:0] == expected[j][31:0])
            source = {"the data of ", write_name(expected[j])};
        end
        problem($sformatf("core writes %s, %s", write_name(performed_write), source));
      end
    end
    for (int j = write ? 0 : 1; j < 2; j++) begin
      if (performed[j] > 1 || performed[j] < minimum[j])
        problem($sformatf("%s performed %0d times", write_name(expected[j]), performed[j]));
    end

    // responses and read-back
    allowed = response == OKAY ? 32'(expected[1][4:0]) : 32'd0;
    if (!core_reset && response != OKAY)
      problem($sformatf("IRQ_ENABLE write after release ends %s", response_name(response)));
    if (readback_response != OKAY || readback !== allowed)
      problem($sformatf("IRQ_ENABLE reads back 0x%0h %s, expected 0x%0h OKAY", readback,
                        response_name(readback_response), allowed));

    if (run_problems != "") begin
      string writes;
      writes = "none";
      foreach (core_writes[i]) begin
        if (i == 0)
          writes = write_name(core_writes[i]);
        else
          writes = {writes, ", ", write_name(core_writes[i])};
      end
      fail($sformatf("%s%s (core writes %s)", run, run_problems, writes));
    end
  endtask

  // host reset held at one or two hclk edges near each point of a write and a read
  task automatic edge_reset_test(input int edges);
    int points [5] = '{ADDRESS_EDGE, FIRST_DATA_EDGE, SECOND_DATA_EDGE, ACKNOWLEDGE_ENTRY_EDGE, ACKNOWLEDGE_EDGE};
    int runs;
    int repeats;
    bit missed;
    string changes;

    bus_watch = 1'b1;
    for (int early_set = 0; early_set < 64; early_set++) begin
      for (int write = 1; write >= 0; write--) begin
        foreach (points[i]) begin
          do begin
            reset_run(write, points[i], edges, early_set, 1'b0, runs + repeats, missed);
            repeats += missed;
          end while (missed);
          runs++;
        end
      end

      // a core reset right after release
      if (edges == 1) begin
        reset_run(1'b1, ADDRESS_EDGE, edges, early_set, 1'b1, runs + repeats, missed);
        runs++;
      end
    end
    bus_watch = 1'b0;

    changes = $sformatf("%s %0d", flop_name(0), flop_changes[0]);
    for (int i = 1; i < 6; i++)
      changes = {changes, $sformatf(", %s %0d", flop_name(i), flop_changes[i])};
    note($sformatf("%0d host resets, %0d runs repeated for an acknowledge that entered within the lead, early flip-flops that differed: %s",
                   runs, repeats, changes));
    if (flop_changes[0] == 0 || flop_changes[1] == 0)
      fail("no early host_run or hreadyout differed from its late value");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    early_clocks = test_name != "single" && test_name != "double";
    power_on();
    if (test_name == "response")
      response_test();
    else if (test_name == "replay")
      replay_test();
    else if (test_name == "skew")
      skew_test();
    else if (test_name == "single")
      edge_reset_test(1);
    else if (test_name == "double")
      edge_reset_test(2);
    else
      fatal($sformatf("unknown test '%s'", test_name));
    repeat (4) @(negedge hclk);
    finish_run();
  end

endmodule
