`timescale 1ns/1ps

module pea_tb;

  localparam int ROW_BEATS = 160;

  localparam real HCLK_PERIOD = 2.5;
  localparam real SAMPLE_MARGIN = 0.05;

  localparam int LOAD_LIMIT = 1280;
  localparam int SEARCH_LIMIT = 5400;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_START_PC = 12'h004;
  localparam logic [11:0] REG_BANK_REQ = 12'h008;
  localparam logic [11:0] REG_BANK_STATUS = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_COMMAND = 12'h01C;
  localparam logic [11:0] REG_PROGRAM = 12'h400;

  localparam logic [31:0] CTRL_ARM = 32'h4;
  localparam logic [31:0] CTRL_REFILL = 32'h8;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_HALT = 32'h2;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;
  localparam logic [31:0] STATUS_RESET = 32'h40;
  localparam logic [31:0] CTRL_MASK = 32'hC;

  localparam logic [31:0] IRQ_SIGNAL = 32'h1;
  localparam logic [31:0] IRQ_HALTED = 32'h2;
  localparam logic [31:0] IRQ_FRAME = 32'h4;
  localparam logic [31:0] IRQ_FULL = 32'h8;
  localparam logic [31:0] IRQ_LOADED = 32'h10;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic pix_valid;
  logic [127:0] pix_data;
  logic pix_last;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  logic res_ready;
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
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

  pea dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(res_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state; the row count follows the design's PE_ROWS, which an 8-row build states with +rows=8
  int rows;
  int features;
  int load_beats;
  logic [31:0] all_banks;
  string test_name;
  int errors;
  int core_cycle;
  int cycle_limit;
  real core_period;
  real core_half;

  // $fatal stops at once, where $finish would let the failing process run on
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
  endfunction

  // clocks
  initial begin
    int edges;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_half = core_period / 2.0;
    core_clk = 1'b0;
    edges = 0;
    forever begin
      edges++;
      #(edges * core_half - $realtime) core_clk = ~core_clk;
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

  // case files
  logic [31:0] case_program [0:255];
  logic [128:0] case_pixels [0:8191];
  logic [63:0] case_records [0:255];
  logic [31:0] case_meta [0:15];

  // a missing or short file only warns, so every array is filled first with values that no case holds
  task automatic read_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 256; i++) begin
      case_program[i] = '1;
      case_records[i] = '1;
    end
    for (int i = 0; i < 8192; i++)
      case_pixels[i] = '0;
    for (int i = 0; i < 16; i++)
      case_meta[i] = '1;
    $readmemh({directory, "meta.hex"}, case_meta);
    $readmemh({directory, "program.hex"}, case_program);
    $readmemh({directory, "records.hex"}, case_records);
    for (int i = 0; i < 16; i++)
      if (case_meta[i] == '1)
        fatal({"missing or short meta.hex in ", directory});
    for (int i = 0; i < 256; i++)
      if (case_program[i] == '1)
        fatal({"missing or short program.hex in ", directory});
    if (case_meta[0] > 8192 || case_meta[1] > 256 || case_meta[1] == 0)
      fatal({"case meta out of range in ", directory});
    if (case_meta[1] != features)
      fatal($sformatf("case %s holds %0d records a pass, not %0d for %0d rows", name, case_meta[1], features, rows));
    if (case_meta[0] != 0)
      $readmemh({directory, "pixels.hex"}, case_pixels);
    for (int i = 0; i < case_meta[1]; i++)
      if (case_records[i][63:57] != 7'd0)
        fatal($sformatf("case %s: record %0d missing or malformed", name, i));
    for (int i = 0; i < case_meta[0]; i++)
      if (case_pixels[i][128] != ((i % ROW_BEATS) == ROW_BEATS - 1))
        fatal($sformatf("case %s: beat %0d breaks the row framing", name, i));
    note($sformatf("case %s: %0d beats, %0d records, start %0d", name, case_meta[0], case_meta[1], case_meta[2]));
  endtask

  function automatic logic [31:0] pixel_digest(input int count);
    logic [31:0] digest;
    digest = 32'd0;
    for (int i = 0; i < count; i++)
      digest = {digest[30:0], digest[31]} ^ case_pixels[i][31:0] ^ case_pixels[i][63:32] ^
               case_pixels[i][95:64] ^ case_pixels[i][127:96] ^ 32'(case_pixels[i][128]);
    return digest;
  endfunction

  // pixel source
  localparam int PIX_DEPTH = 4096;
  logic [128:0] pix_queue [0:PIX_DEPTH-1];
  int pix_head;
  int pix_tail;
  int pix_count;
  int pix_allowed;
  int pix_first_cycle;
  int pix_last_cycle;
  logic pix_fire;
  logic fire_log [0:131071];

  task automatic pix_push(input logic [128:0] beat);
    while (pix_tail - pix_head >= PIX_DEPTH)
      @(negedge core_clk);
    pix_queue[pix_tail % PIX_DEPTH] = beat;
    pix_tail++;
  endtask

  task automatic pix_push_case(input int first, input int count);
    for (int i = first; i < first + count; i++)
      pix_push(case_pixels[i]);
  endtask

  always @(negedge core_clk) begin
    if (pix_head < pix_tail) begin
      pix_valid = 1'b1;
      {pix_last, pix_data} = pix_queue[pix_head % PIX_DEPTH];
    end else begin
      pix_valid = 1'b0;
      pix_last = 1'($urandom);
      pix_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // result sink
  localparam int EXPECT_DEPTH = 2048;
  logic [64:0] expect_queue [0:EXPECT_DEPTH-1];
  int expect_head;
  int expect_tail;
  int res_count;
  int res_mode;
  int res_ready_percent;

  // pass numbers count from the last core reset; the case records carry pass 0
  int pass_number;

  task automatic expect_case;
    logic [63:0] record;
    for (int i = 0; i < case_meta[1]; i++) begin
      record = case_records[i];
      record[55:54] = 2'(pass_number);
      expect_queue[expect_tail % EXPECT_DEPTH] = {(i % features) == features - 1, record};
      expect_tail++;
    end
    pass_number++;
  endtask

  always @(negedge core_clk) begin
    case (res_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_RANDOM: res_ready = $urandom_range(99) < res_ready_percent;
      default: res_ready = 1'b0;
    endcase
  end

  // core-side monitor, sampled just before each core_clk rising edge
  logic prev_pix_valid;
  logic [128:0] prev_pix_payload;
  logic prev_res_valid;
  logic prev_res_fire;
  logic [64:0] prev_res_payload;
  logic prev_core_rst_n;
  logic prev_irq;
  int reset_samples;
  int irq_rise_cycle;
  real irq_rise_time;

  always begin
    @(negedge core_clk);
    #(core_half - SAMPLE_MARGIN);
    core_cycle++;
    if (core_cycle >= cycle_limit)
      fatal($sformatf("watchdog: run exceeds %0d core cycles", cycle_limit));

    if (!core_rst_n && reset_samples >= 0) begin
      if (pix_ready)
        fail("pix_ready high while core_rst_n is low");
      if (res_valid)
        fail("res_valid high while core_rst_n is low");
    end

    // pixel stream
    pix_fire = pix_valid && pix_ready;
    fire_log[core_cycle % 131072] = pix_fire;
    if (prev_pix_valid && core_rst_n && prev_core_rst_n)
      if (!pix_valid || {pix_last, pix_data} != prev_pix_payload)
        fail("pixel source changed a beat before its transfer");
    if (pix_fire) begin
      pix_head++;
      pix_count++;
      if (pix_first_cycle < 0)
        pix_first_cycle = core_cycle;
      pix_last_cycle = core_cycle;
      if (pix_count > pix_allowed)
        fail($sformatf("beat %0d taken beyond the granted rows", pix_count));
    end
    prev_pix_valid = pix_valid && !pix_fire;
    prev_pix_payload = {pix_last, pix_data};

    // result stream
    if (prev_res_valid && !prev_res_fire && core_rst_n) begin
      if (!res_valid)
        fail("res_valid fell before its transfer");
      else if ({res_last, res_data} != prev_res_payload)
        fail("record changed while res_ready was low");
    end
    prev_res_fire = res_valid && res_ready;
    if (prev_res_fire) begin
      if (expect_head == expect_tail) begin
        fail($sformatf("unexpected record %h last %b", res_data, res_last));
      end else begin
        if ({res_last, res_data} != expect_queue[expect_head % EXPECT_DEPTH])
          fail($sformatf("record %0d: got %h last %b, expected %h last %b", res_count,
                         res_data, res_last, expect_queue[expect_head % EXPECT_DEPTH][63:0],
                         expect_queue[expect_head % EXPECT_DEPTH][64]));
        expect_head++;
      end
      res_count++;
    end
    prev_res_valid = res_valid;
    prev_res_payload = {res_last, res_data};

    // interrupt
    if (irq && !prev_irq) begin
      irq_rise_cycle = core_cycle;
      irq_rise_time = $realtime;
    end
    prev_irq = irq;

    if (!core_rst_n)
      reset_samples++;
    prev_core_rst_n = core_rst_n;
  end

  // hclk-side protocol monitor
  logic data_phase;
  logic error_first;
  int host_reset_edges;
  logic hrdata_sampled;
  logic [31:0] prev_hrdata;
  logic prev_hresetn;
  int hrdata_loads;
  int hrdata_clears;

  always begin
    @(negedge hclk);
    #(HCLK_PERIOD / 2.0 - SAMPLE_MARGIN);

    // read data moves only with a response or in host reset
    if (hrdata_sampled && ahb_hrdata !== prev_hrdata) begin
      if (!prev_hresetn) begin
        if (ahb_hrdata !== 32'd0)
          fail($sformatf("ahb_hrdata took %h at an edge in host reset", ahb_hrdata));
        hrdata_clears++;
      end else if (data_phase && (ahb_hreadyout || ahb_hresp)) begin
        hrdata_loads++;
      end else begin
        fail($sformatf("ahb_hrdata changed from %h to %h before the response", prev_hrdata, ahb_hrdata));
      end
    end
    hrdata_sampled = 1'b1;
    prev_hrdata = ahb_hrdata;
    prev_hresetn = hresetn;

    if (!hresetn) begin
      if (host_reset_edges > 0) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail("AHB slave not idle with OKAY during host reset");
        if (ahb_hrdata != 32'd0)
          fail("ahb_hrdata not zero during host reset");
        if (irq)
          fail("irq high during host reset");
      end
      host_reset_edges++;
      data_phase = 1'b0;
      error_first = 1'b0;
    end else begin
      host_reset_edges = 0;
      if (!data_phase && (!ahb_hreadyout || ahb_hresp))
        fail("wait state or ERROR outside a data phase");
      if (ahb_hresp && ahb_hreadyout && !error_first)
        fail("ERROR response without its first cycle");
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      error_first = data_phase && ahb_hresp && !ahb_hreadyout;
      if (!(data_phase && !ahb_hreadyout))
        data_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
    end
  end

  // AHB master
  int ahb_toggles;
  int ahb_reads;

  task automatic ahb_idle_bus;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endtask

  // a transfer starts at the next hclk falling edge, or at once when now is set
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input bit now,
                              output logic [31:0] rdata, output int response);
    int waits;
    if (!now)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = $urandom;
    waits = 0;
    while (!(ahb_hready && hresetn)) begin
      @(negedge hclk);
      waits++;
      if (waits > 100)
        fatal("AHB address phase never accepted");
    end
    @(negedge hclk);
    ahb_idle_bus();
    ahb_hwdata = write ? wdata : $urandom;
    waits = 0;
    rdata = 32'd0;
    forever begin
      if (!hresetn) begin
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
    if (response == OKAY)
      ahb_toggles++;
    if (response == OKAY && !write)
      ahb_reads++;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    int response;
    ahb_transfer(1'b1, address, SIZE_WORD, value, 1'b0, rdata, response);
    if (response != OKAY)
      fail($sformatf("write of %h to %h not OKAY", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    ahb_transfer(1'b0, address, SIZE_WORD, 32'd0, 1'b0, value, response);
    if (response != OKAY)
      fail($sformatf("read of %h not OKAY", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    int response;
    ahb_transfer(write, address, size, wdata, 1'b0, rdata, response);
    if (response != ERROR)
      fail({what, ": response not ERROR"});
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int tries, input string what);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, value);
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("%s: register %h still %h after %0d reads", what, address, value, tries));
  endtask

  task automatic wait_core_ready;
    logic [31:0] value;
    int response;
    for (int i = 0; i < 60; i++) begin
      ahb_transfer(1'b0, REG_STATUS, SIZE_WORD, 32'd0, 1'b0, value, response);
      if (response == OKAY)
        return;
    end
    fatal("core never answers after reset");
  endtask

  task automatic set_toggle_parity(input int parity);
    logic [31:0] value;
    if (ahb_toggles % 2 != parity)
      reg_read(REG_STATUS, value);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(REG_CTRL, 32'd0, '1, what);
    reg_expect(REG_START_PC, 32'd0, '1, what);
    reg_expect(REG_BANK_REQ, 32'd0, '1, what);
    reg_expect(REG_BANK_STATUS, 32'd0, '1, what);
    reg_expect(REG_STATUS, STATUS_RESET, '1, what);
    reg_expect(REG_IRQ_STATUS, 32'd0, '1, what);
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, what);
    reg_expect(REG_COMMAND, 32'd0, '1, what);
  endtask

  // each read must return its own register, never the previous answer
  task automatic check_read_back(input string what);
    reg_write(REG_START_PC, 32'h5A);
    reg_write(REG_IRQ_ENABLE, 32'h15);
    reg_expect(REG_START_PC, 32'h5A, '1, what);
    reg_expect(REG_IRQ_ENABLE, 32'h15, '1, what);
    reg_expect(REG_START_PC, 32'h5A, '1, what);
    reg_expect(REG_BANK_REQ, 32'd0, '1, what);
    reg_write(REG_START_PC, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'd0);
  endtask

  // waits
  task automatic wait_beats(input int count, input int timeout);
    int start;
    start = core_cycle;
    while (pix_count < count) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        fatal($sformatf("only %0d of %0d beats taken", pix_count, count));
    end
  endtask

  task automatic wait_records(input int count, input int timeout);
    int start;
    start = core_cycle;
    while (res_count < count) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        fatal($sformatf("only %0d of %0d records drained", res_count, count));
    end
  endtask

  // follows the monitor's sampled level, so irq_rise_cycle is current on return
  task automatic wait_irq(input logic level, input int timeout, input string what);
    int start;
    start = core_cycle;
    while (prev_irq !== level) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        fatal($sformatf("%s: irq not %b after %0d cycles", what, level, timeout));
    end
  endtask

  task automatic wait_halted(input int tries, input string what);
    poll(REG_STATUS, STATUS_RUNNING, 32'd0, tries, what);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic expect_no_beats(input int cycles, input string what);
    int taken;
    taken = pix_count;
    idle_cycles(cycles);
    if (pix_count != taken)
      fail($sformatf("%s: %0d beats taken", what, pix_count - taken));
  endtask

  // program store
  task automatic write_program;
    int last;
    last = 0;
    for (int i = 0; i < 256; i++)
      if (case_program[i] != 32'd0)
        last = i;
    for (int i = 0; i <= last + 1 && i < 256; i++)
      reg_write(REG_PROGRAM + 12'(4 * i), case_program[i]);
  endtask

  function automatic logic [31:0] sequencer_word(input int op, input logic [26:0] fields);
    return {1'b1, 4'(op), fields};
  endfunction

  function automatic logic [31:0] array_word(input int op, input int a, input int b, input int bank,
                                             input int ar, input int offset, input int word, input int modifier);
    return {1'b0, 4'(op), 5'(a), 5'(b), 2'(bank), 2'(ar), 4'(offset), 4'(word), 5'(modifier)};
  endfunction

  // endless loop that reads every bank in every cycle, A0 stepping by one
  task automatic write_read_loop(input int base);
    reg_write(REG_PROGRAM + 12'(4 * base), sequencer_word(3, {2'd0, 2'd0, 15'd0, 8'd1}));
    reg_write(REG_PROGRAM + 12'(4 * (base + 1)), sequencer_word(1, {12'd0, 7'd0, 8'(base + 3)}));
    reg_write(REG_PROGRAM + 12'(4 * (base + 2)), sequencer_word(0, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * (base + 3)), array_word(1, 24, 26, 1, 0, 0, 12, 0));
    reg_write(REG_PROGRAM + 12'(4 * (base + 4)), sequencer_word(5, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * (base + 5)), sequencer_word(0, 27'd0));
  endtask

  // resets
  task automatic assert_core_reset;
    @(negedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    reset_samples = 0;
    expect_head = expect_tail;
    pass_number = 0;
  endtask

  int inflight_response;

  // returns in the given data-phase cycle of the access, while it waits
  task automatic start_inflight(input logic write, input logic [11:0] address, input logic [31:0] value,
                                input int cycle);
    int seen;
    inflight_response = -1;
    fork
      begin
        logic [31:0] rdata;
        int response;
        ahb_transfer(write, address, SIZE_WORD, value, 1'b0, rdata, response);
        inflight_response = response;
      end
    join_none

    seen = 0;
    while (seen < cycle) begin
      @(negedge hclk);
      if (inflight_response >= 0 || (data_phase && ahb_hreadyout))
        fatal("bench: the access finished before it could be caught in flight");
      if (data_phase)
        seen++;
    end
  endtask

  task automatic wait_inflight(input string what);
    for (int i = 0; i < 40 && inflight_response < 0; i++)
      @(negedge hclk);
    if (inflight_response < 0)
      fatal({what, ": access in flight never ends"});
  endtask

  // core reset with an access in flight; the access must end with ERROR
  task automatic core_reset_begin(input logic write, input logic [11:0] address, input logic [31:0] value,
                                  input int parity, input string what);
    logic [31:0] rdata;
    int response;
    set_toggle_parity(parity);
    start_inflight(write, address, value, 1);
    assert_core_reset();
    note($sformatf("%s: core reset with an access in flight, toggle parity %0d, beat %0d, record %0d",
                   what, parity, pix_count, res_count));
    wait_inflight(what);
    if (inflight_response != ERROR)
      fail({what, ": access in flight at core reset not ERROR"});
    ahb_toggles++;
    ahb_transfer(1'b0, REG_BANK_REQ, SIZE_WORD, 32'd0, 1'b0, rdata, response);
    if (response != ERROR)
      fail({what, ": access during core reset not ERROR"});
  endtask

  // release at an hclk falling edge and put an access on the bus in that very cycle
  task automatic core_reset_end(input string what);
    logic [31:0] rdata;
    int response;
    idle_cycles(8);
    @(negedge hclk);
    core_rst_n = 1'b1;
    ahb_transfer(1'b0, REG_STATUS, SIZE_WORD, 32'd0, 1'b1, rdata, response);
    if (response != ERROR)
      fail({what, ": access in the first hclk cycle after core reset not ERROR"});
    wait_core_ready();
    check_reset_values(what);
    check_read_back(what);
  endtask

  // host reset with a write in flight; the first access after it reads the written value
  task automatic host_reset(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                            input int parity, input string what);
    logic [31:0] rdata;
    int response;
    set_toggle_parity(parity);
    start_inflight(1'b1, address, first, 2);
    #(0.1 + 0.05 * $urandom_range(16));
    hresetn = 1'b0;
    note($sformatf("%s: host reset with a write in flight, toggle parity %0d, beat %0d, record %0d",
                   what, parity, pix_count, res_count));
    wait_inflight(what);
    if (inflight_response != ABANDONED)
      fail({what, ": bench lost the write in flight"});
    ahb_toggles++;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    if (!ahb_hready)
      fail({what, ": ahb_hready low in the first cycle after host reset"});
    ahb_transfer(1'b0, address, SIZE_WORD, 32'd0, 1'b1, rdata, response);
    if (response != OKAY)
      fail({what, ": access in the first hclk cycle after host reset not OKAY"});
    else if (rdata != first)
      fail($sformatf("%s: write in flight at host reset reads back %h, expected %h", what, rdata, first));
    reg_write(address, second);
    reg_expect(address, second, '1, {what, ": register after host reset"});
  endtask

  task automatic reset_both;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    reset_samples = -2;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // case load with run after load; records follow in the result stream
  task automatic start_case_load;
    expect_case();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_BANK_REQ, case_meta[3]);
    reg_write(REG_CTRL, case_meta[4]);
  endtask

  task automatic check_pass_done(input int next_pass, input string what);
    logic [31:0] value;
    wait_halted(400, what);
    reg_read(REG_STATUS, value);
    if (value[6:4] != 3'd4 || value[12:10] != 3'd0 || value[9:8] != 2'(next_pass) || value[3:2] != 2'd0 || value[0])
      fail($sformatf("%s: STATUS %h after the pass drained", what, value));
  endtask

  // runs
  task automatic run_workload;
    int base;
    int load_cycles;
    int search_cycles;
    logic [31:0] value;
    cycle_limit = 40000;
    read_case(rows == 6 ? "workload" : $sformatf("workload%0d", rows));
    write_program();
    res_mode = READY_HIGH;
    reg_write(REG_IRQ_ENABLE, IRQ_SIGNAL);
    start_case_load();
    base = pix_count;
    pix_first_cycle = -1;
    pix_push_case(0, case_meta[0]);
    wait_beats(base + case_meta[0], 4 * load_beats);
    load_cycles = pix_last_cycle - pix_first_cycle + 1;
    wait_irq(1'b1, 2 * SEARCH_LIMIT, "search");

    // the irq rise lags the SIGNAL by the interrupt synchronizer, so this overstates the search by a few cycles
    search_cycles = irq_rise_cycle - pix_last_cycle;
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    note($sformatf("model: load %0d, search %0d", case_meta[6], case_meta[5]));
    if (load_cycles > LOAD_LIMIT)
      fail($sformatf("load takes %0d cycles, limit %0d", load_cycles, LOAD_LIMIT));
    if (case_meta[6] != 0 && load_cycles != case_meta[6])
      fail($sformatf("load takes %0d cycles, model %0d", load_cycles, case_meta[6]));
    if (search_cycles > SEARCH_LIMIT)
      fail($sformatf("search takes %0d cycles, limit %0d", search_cycles, SEARCH_LIMIT));
    if (case_meta[5] == 0)
      fail("case gives no model search figure");
    else if (search_cycles < case_meta[5] || search_cycles > case_meta[5] + 16)
      fail($sformatf("search takes %0d cycles to the irq, model %0d to the last BEST", search_cycles, case_meta[5]));

    reg_read(REG_IRQ_STATUS, value);
    if ((value & (IRQ_SIGNAL | IRQ_LOADED)) != (IRQ_SIGNAL | IRQ_LOADED))
      fail($sformatf("IRQ_STATUS %h after the search, SIGNAL and LOADED expected", value));
    reg_write(REG_IRQ_STATUS, IRQ_SIGNAL | IRQ_LOADED);
    wait_irq(1'b0, 100, "SIGNAL cleared");
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    wait_irq(1'b1, 4 * SEARCH_LIMIT, "HALT");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "workload");
    reg_expect(REG_CTRL, 32'd0, '1, "ARM cleared by run after load");
    reg_expect(REG_BANK_REQ, 32'd0, '1, "banks handed back by run after load");
    reg_expect(REG_BANK_STATUS, 32'd0, all_banks, "banks handed back by run after load");
  endtask

  task automatic run_ops;
    int base;
    cycle_limit = 60000;
    read_case("ops");
    write_program();
    res_mode = READY_HIGH;
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    start_case_load();
    base = pix_count;
    pix_push_case(0, case_meta[0]);
    wait_beats(base + case_meta[0], 4 * load_beats);
    wait_irq(1'b1, 40000, "HALT");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "ops");

    // address-register steps and operand selects, on a load of their own
    read_case("registers");
    write_program();
    reg_write(REG_IRQ_STATUS, IRQ_HALTED);
    wait_irq(1'b0, 100, "HALTED cleared");
    start_case_load();
    base = pix_count;
    pix_push_case(0, case_meta[0]);
    wait_beats(base + case_meta[0], 4 * load_beats);
    wait_irq(1'b1, 20000, "HALT of the register program");
    wait_records(2 * features, 2000);
    check_pass_done(2, "registers");
  endtask

  task automatic run_virus;
    int refill;
    int first_rise;
    int second_rise;
    real first_time;
    real second_time;
    int window_start;
    int window_end;
    int missing;
    cycle_limit = 60000;
    read_case("virus");
    refill = case_meta[0] - load_beats;
    if (refill < ROW_BEATS || refill % ROW_BEATS != 0 || case_meta[8] == 0 || case_meta[10] == 0 ||
        case_meta[11] == 0)
      fatal("virus case has no refill rows, loop figures or refill bank");
    write_program();
    res_mode = READY_HIGH;

    // prologue after the full load
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_BANK_REQ, case_meta[3]);
    reg_write(REG_CTRL, case_meta[4]);
    pix_push_case(0, load_beats);
    wait_beats(load_beats, 4 * load_beats);
    poll(REG_IRQ_STATUS, IRQ_HALTED, IRQ_HALTED, 400, "prologue halts");
    reg_write(REG_IRQ_STATUS, '1);

    // last bank refilled from a continuous stream
    reg_write(REG_BANK_REQ, case_meta[11]);
    reg_write(REG_CTRL, CTRL_REFILL);
    fork
      forever
        for (int i = load_beats; i < case_meta[0]; i++)
          pix_push(case_pixels[i]);
    join_none
    wait_beats(load_beats + 2 * ROW_BEATS, 8 * ROW_BEATS);

    // the loop program, between two SIGNAL interrupts
    expect_case();
    reg_write(REG_START_PC, case_meta[9]);
    reg_write(REG_IRQ_ENABLE, IRQ_SIGNAL);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_irq(1'b1, 2000, "first SIGNAL");
    first_rise = irq_rise_cycle;
    first_time = irq_rise_time;
    reg_write(REG_IRQ_STATUS, IRQ_SIGNAL);
    wait_irq(1'b0, 200, "first SIGNAL cleared");
    wait_irq(1'b1, case_meta[10] + 2000, "second SIGNAL");
    second_rise = irq_rise_cycle;
    second_time = irq_rise_time;

    // both rises lag their SIGNAL by the synchronizer, so the window ends well before the second
    window_start = first_rise + 4;
    window_end = second_rise - 20;
    $display("FIGURE virus_start_ns %0d", $rtoi(first_time + 4 * core_period) + 1);
    $display("FIGURE virus_end_ns %0d", $rtoi(second_time - 20 * core_period));
    note($sformatf("virus window %0d cycles, model loop %0d cycles", window_end - window_start + 1, case_meta[10]));
    if (second_rise - first_rise < case_meta[10] - 12 || second_rise - first_rise > case_meta[10] + 12)
      fail($sformatf("SIGNALs %0d cycles apart, model %0d", second_rise - first_rise, case_meta[10]));
    if (window_end - window_start < 100)
      fail("virus window too short");
    missing = 0;
    for (int c = window_start; c <= window_end; c++)
      if (!fire_log[c % 131072])
        missing++;
    if (missing != 0)
      fail($sformatf("loader skipped %0d of %0d cycles in the virus window", missing, window_end - window_start + 1));
    reg_write(REG_IRQ_STATUS, IRQ_SIGNAL);
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    wait_irq(1'b1, 4000, "HALT");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "virus");
  endtask

  task automatic run_backpressure;
    logic [31:0] value;
    cycle_limit = 20000;
    read_case("passes");
    write_program();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_IRQ_ENABLE, IRQ_FULL);
    res_mode = READY_LOW;
    for (int pass = 0; pass < 5; pass++)
      expect_case();

    // four passes fill the store
    for (int pass = 0; pass < 4; pass++) begin
      reg_write(REG_COMMAND, COMMAND_START);
      wait_halted(100, "pass with res_ready low");
      reg_read(REG_STATUS, value);
      if (value[6:4] != 3'(3 - pass) || value[12:10] != 3'(pass + 1) || value[9:8] != 2'((pass + 1) % 4) ||
          value[3] != (pass == 3))
        fail($sformatf("STATUS %h after pass %0d with res_ready low", value, pass));
    end
    wait_irq(1'b1, 50, "FULL");
    reg_expect(REG_IRQ_STATUS, IRQ_FULL | IRQ_HALTED, IRQ_FULL | IRQ_HALTED, "store full");
    reg_write(REG_IRQ_STATUS, IRQ_HALTED);
    if (res_count != 0)
      fail("records taken while res_ready was low");
    if (!res_valid)
      fail("res_valid low with four passes waiting");

    // the fifth COLLECT waits for a slot
    reg_write(REG_COMMAND, COMMAND_START);
    idle_cycles(300);
    reg_read(REG_STATUS, value);
    if (value[0] != 1'b1 || value[3] != 1'b1 || value[6:4] != 3'd0)
      fail($sformatf("STATUS %h while the fifth COLLECT should wait", value));
    reg_expect(REG_IRQ_STATUS, 32'd0, IRQ_HALTED, "fifth pass waits");

    // release, first steadily, then at random
    res_mode = READY_HIGH;
    wait_records(100, 400);
    res_ready_percent = 40;
    res_mode = READY_RANDOM;
    wait_records(5 * features, 4000);
    check_pass_done(1, "backpressure");
    reg_write(REG_IRQ_STATUS, IRQ_FULL);
    wait_irq(1'b0, 100, "FULL cleared");

    // one more pass under random backpressure from the start
    expect_case();
    reg_write(REG_COMMAND, COMMAND_START);
    wait_records(6 * features, 4000);
    check_pass_done(2, "backpressure");
  endtask

  task automatic run_core_reset;
    int base;
    logic [31:0] value;
    logic [31:0] written;
    int response;
    cycle_limit = 60000;
    read_case("banks");
    write_program();
    res_mode = READY_HIGH;
    start_case_load();
    set_toggle_parity(0);

    // beat 80 of the second row, with a write in flight
    base = pix_count;
    pix_push_case(0, case_meta[0]);
    wait_beats(base + ROW_BEATS + 75, 2 * load_beats);
    core_reset_begin(1'b1, REG_START_PC, 32'hA5, 0, "reset in a row load");
    pix_head = pix_tail;
    pix_push_case(0, case_meta[0]);
    core_reset_end("reset in a row load");
    expect_no_beats(40, "no bank granted after core reset");

    // the loader restarts at the first beat of a new load
    res_ready_percent = 50;
    res_mode = READY_RANDOM;
    base = pix_count;
    start_case_load();
    wait_beats(base + case_meta[0], 2 * load_beats);
    wait_records(20, 3 * SEARCH_LIMIT);

    // during the drain, with a read in flight
    core_reset_begin(1'b0, REG_STATUS, 32'd0, 1, "reset in a drain");
    core_reset_end("reset in a drain");
    base = res_count;
    idle_cycles(200);
    if (res_count != base)
      fail("records of a cut pass drained after core reset");

    // reset while the program stores its running sums; the windows must survive it
    res_mode = READY_HIGH;
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_COMMAND, COMMAND_START);
    idle_cycles(400);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "program runs before the reset");
    assert_core_reset();
    idle_cycles(20);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_reset_values("reset in a program");
    expect_case();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_records(base + features, 2 * SEARCH_LIMIT);
    check_pass_done(1, "program after a reset in a program");

    // idle, with a program-store write in flight; no word may change
    core_reset_begin(1'b1, REG_PROGRAM + 12'h3FC, 32'd0, 0, "reset in a program write");
    core_reset_end("reset in a program write");
    for (int i = 0; i < 256; i++)
      if (case_program[i] != 32'd0)
        reg_expect(REG_PROGRAM + 12'(4 * i), case_program[i], '1, "program kept through core reset");

    // a new pass numbers from zero
    read_case("passes");
    write_program();
    expect_case();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_records(base + 2 * features, 2000);
    check_pass_done(1, "pass after core reset");

    // short pulses may not reach the hclk side; a write either holds or was undone by the reset
    for (int pulse = 1; pulse <= 3; pulse++)
      for (int cycle = 1; cycle <= 3; cycle++) begin
        written = 32'h10 | 32'(3 * pulse + cycle);
        set_toggle_parity((pulse + cycle) % 2);
        start_inflight(1'b1, REG_IRQ_ENABLE, written, cycle);
        assert_core_reset();
        repeat (pulse) @(negedge core_clk);
        core_rst_n = 1'b1;
        wait_inflight("short core reset");
        ahb_toggles++;
        wait_core_ready();
        reg_read(REG_IRQ_ENABLE, value);
        if (value != 32'd0 && value != written)
          fail($sformatf("IRQ_ENABLE %h after a short reset during its write of %h", value, written));
        reg_expect(REG_BANK_REQ, 32'd0, '1, "short core reset");
        reg_expect(REG_STATUS, STATUS_RESET, '1, "short core reset");
        check_read_back("short core reset");
      end

    // the slave still sees the core ready when it takes the access, and not ready in its data phase
    @(negedge hclk);
    #0.1;
    core_rst_n = 1'b0;
    reset_samples = 0;
    expect_head = expect_tail;
    pass_number = 0;
    ahb_transfer(1'b0, REG_STATUS, SIZE_WORD, 32'd0, 1'b0, value, response);
    if (response != ERROR)
      fail("access taken just after core reset not ERROR");
    core_reset_end("reset before an access");
  endtask

  task automatic run_host_reset;
    int base;
    int load_cycles;
    logic [31:0] rdata;
    int response;
    cycle_limit = 40000;
    read_case("banks");
    write_program();
    res_ready_percent = 25;
    res_mode = READY_RANDOM;
    start_case_load();
    base = pix_count;
    pix_first_cycle = -1;
    pix_push_case(0, case_meta[0]);

    // two host resets in the load, one at each toggle parity
    wait_beats(base + 200, load_beats);
    host_reset(REG_IRQ_ENABLE, 32'h0A, 32'h05, 0, "host reset in a load");
    reg_expect(REG_CTRL, CTRL_ARM, '1, "ARM kept through host reset");
    reg_expect(REG_BANK_REQ, case_meta[3], '1, "BANK_REQ kept through host reset");
    reg_expect(REG_START_PC, case_meta[2], '1, "START_PC kept through host reset");
    wait_beats(base + 700, load_beats);
    host_reset(REG_IRQ_ENABLE, 32'h11, 32'h00, 1, "host reset in a load");
    reg_expect(REG_CTRL, CTRL_ARM, '1, "ARM kept through host reset");
    reg_expect(REG_BANK_REQ, case_meta[3], '1, "BANK_REQ kept through host reset");
    wait_beats(base + case_meta[0], load_beats);
    load_cycles = pix_last_cycle - pix_first_cycle + 1;
    if (load_cycles != case_meta[0])
      fail($sformatf("load across host resets takes %0d cycles for %0d beats", load_cycles, case_meta[0]));

    // a host reset in the drain, with an interrupt pending
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    wait_irq(1'b1, 2 * SEARCH_LIMIT, "HALT");
    if (res_count >= case_meta[1] - 8)
      fail("bench: drain ended before the host reset");
    host_reset(REG_IRQ_ENABLE, IRQ_HALTED | IRQ_SIGNAL, IRQ_HALTED, 1, "host reset in a drain");
    wait_irq(1'b1, 30, "interrupt after host reset");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "host reset");

    // one-cycle host reset; the write in its first cycle waits for the crossing's acknowledge
    set_toggle_parity(0);
    start_inflight(1'b1, REG_START_PC, 32'h3C, 2);
    #(0.1 + 0.05 * $urandom_range(16));
    hresetn = 1'b0;
    @(negedge hclk);
    #0.01;
    if (inflight_response != ABANDONED)
      fail("one-cycle host reset: bench lost the write in flight");
    ahb_toggles++;
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_IRQ_ENABLE, SIZE_WORD, 32'h0C, 1'b1, rdata, response);
    if (response != OKAY)
      fail("write in the first hclk cycle after a one-cycle host reset not OKAY");
    reg_expect(REG_START_PC, 32'h3C, '1, "write in flight at a one-cycle host reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0C, '1, "write after a one-cycle host reset");
  endtask

  // checks after a framing error; at most one beat, the first of the next row, follows it
  task automatic check_frame_error(input int taken, input int bank, input string what);
    wait_irq(1'b1, 100, what);
    reg_expect(REG_STATUS, STATUS_FRAME_ERROR, STATUS_FRAME_ERROR, what);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, IRQ_FRAME, what);
    reg_expect(REG_CTRL, 32'd0, CTRL_ARM, {what, ": ARM cancelled"});
    reg_expect(REG_BANK_STATUS, 32'd1 << bank, 32'h101 << bank, {what, ": bank held, not loaded"});
    if (pix_count > taken + 1)
      fail($sformatf("%s: %0d beats taken after the drop", what, pix_count - taken));
    expect_no_beats(60, {what, ": error pending"});
  endtask

  task automatic clear_frame_error;
    reg_write(REG_IRQ_STATUS, IRQ_FRAME);
    wait_irq(1'b0, 100, "FRAME cleared");
    reg_write(REG_CTRL, CTRL_ARM);
  endtask

  task automatic run_framing;
    int base;
    logic [128:0] beat;
    cycle_limit = 40000;
    read_case("banks");
    write_program();
    res_mode = READY_HIGH;
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME);
    reg_write(REG_BANK_REQ, case_meta[3]);
    reg_write(REG_CTRL, CTRL_ARM);

    // core reset after 60 beats; the rest of the row then ends early and the good row follows at once
    pix_push_case(0, ROW_BEATS);
    pix_push_case(0, ROW_BEATS);
    wait_beats(60, load_beats);
    assert_core_reset();
    idle_cycles(20);
    @(negedge hclk);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_reset_values("core reset in a row");
    expect_no_beats(40, "no bank granted after core reset");
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME);
    reg_write(REG_BANK_REQ, case_meta[3]);
    reg_write(REG_CTRL, CTRL_ARM);
    wait_beats(ROW_BEATS, load_beats);
    check_frame_error(ROW_BEATS, 0, "early pix_last after core reset");
    clear_frame_error();
    wait_beats(2 * ROW_BEATS, load_beats);
    poll(REG_BANK_STATUS, 32'h100, 32'h100, 20, "bank 0 loaded after the framing error");

    // pix_last on beat 159, with nothing behind it
    base = pix_count;
    for (int i = 0; i < ROW_BEATS - 1; i++) begin
      beat = case_pixels[ROW_BEATS + i];
      beat[128] = (i == ROW_BEATS - 2);
      pix_push(beat);
    end
    wait_beats(base + ROW_BEATS - 1, load_beats);
    check_frame_error(base + ROW_BEATS - 1, 1, "pix_last on beat 159");

    // the transpose buffer is empty, so a release takes effect and the bank can be granted again
    reg_write(REG_BANK_REQ, all_banks & ~32'h2);
    poll(REG_BANK_STATUS, 32'h2, 32'h0, 20, "release after a framing error");
    reg_write(REG_BANK_REQ, all_banks);
    poll(REG_BANK_STATUS, 32'h2, 32'h2, 20, "grant after a framing error");

    // the good row after an early pix_last is not dropped
    pix_push_case(ROW_BEATS, ROW_BEATS);
    expect_no_beats(60, "framing error pending");
    clear_frame_error();
    wait_beats(base + 2 * ROW_BEATS - 1, load_beats);
    poll(REG_BANK_STATUS, 32'h200, 32'h200, 20, "bank 1 loaded after the early pix_last");

    // no pix_last on beat 160, pix_last on beat 161, the good row behind it
    base = pix_count;
    for (int i = 0; i < ROW_BEATS; i++) begin
      beat = case_pixels[2 * ROW_BEATS + i];
      beat[128] = 1'b0;
      pix_push(beat);
    end
    pix_push({1'b1, case_pixels[2 * ROW_BEATS][127:0]});
    pix_push_case(2 * ROW_BEATS, ROW_BEATS);
    wait_beats(base + ROW_BEATS + 1, load_beats);
    check_frame_error(base + ROW_BEATS + 1, 2, "pix_last on beat 161");
    clear_frame_error();
    wait_beats(base + 2 * ROW_BEATS + 1, load_beats);
    poll(REG_BANK_STATUS, 32'h400, 32'h400, 20, "bank 2 loaded after the late pix_last");

    // a long drop, cleared while it runs; the rows behind it load with no further write
    base = pix_count;
    for (int i = 0; i < ROW_BEATS + 60; i++) begin
      beat = case_pixels[3 * ROW_BEATS + i % ROW_BEATS];
      beat[128] = 1'b0;
      pix_push(beat);
    end
    pix_push({1'b1, case_pixels[3 * ROW_BEATS][127:0]});
    expect_case();
    pix_push_case(3 * ROW_BEATS, load_beats - 3 * ROW_BEATS);
    wait_beats(base + ROW_BEATS, load_beats);
    wait_irq(1'b1, 100, "pix_last missing on beat 160");
    if (pix_count >= base + ROW_BEATS + 30)
      fail("bench: drop ended before the clear");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME);
    reg_write(REG_CTRL, CTRL_ARM);
    if (pix_count >= base + ROW_BEATS + 61)
      fail("bench: clear written after the drop ended");
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    wait_beats(base + ROW_BEATS + 61 + load_beats - 3 * ROW_BEATS, 2 * load_beats);
    wait_irq(1'b1, 2 * SEARCH_LIMIT, "HALT");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "framing");
  endtask

  task automatic run_handover;
    int base;
    int loop_base;
    logic [31:0] digest;
    cycle_limit = 60000;
    read_case("banks");
    loop_base = 240;
    for (int i = loop_base; i < loop_base + 6; i++)
      if (case_program[i] != 32'd0)
        fatal("bench: case program reaches the read loop's words");
    write_program();
    write_read_loop(loop_base);
    res_mode = READY_HIGH;

    // grants to the loader while every bank is read in every cycle
    reg_write(REG_START_PC, loop_base);
    reg_write(REG_COMMAND, COMMAND_START);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "read loop runs");
    base = pix_count;
    pix_allowed = base;
    pix_push_case(0, load_beats);
    pix_push_case(0, ROW_BEATS);
    for (int k = 0; k < rows; k++) begin
      repeat ($urandom_range(60)) @(negedge hclk);
      pix_allowed = base + ROW_BEATS * (k + 1);
      reg_write(REG_BANK_REQ, (32'd1 << (k + 1)) - 32'd1);
      poll(REG_BANK_STATUS, 32'd1 << k, 32'd1 << k, 10, "grant during array reads");
    end
    wait_beats(base + load_beats, 2 * load_beats);
    expect_no_beats(200, "every granted bank loaded");
    reg_expect(REG_BANK_STATUS, {16'd0, all_banks[7:0], all_banks[7:0]}, 32'hFFFF, "every bank loaded and held by the loader");
    pix_allowed = 1 << 30;
    reg_write(REG_COMMAND, COMMAND_HALT);
    wait_halted(20, "host halt of the read loop");
    reg_write(REG_BANK_REQ, 32'd0);
    poll(REG_BANK_STATUS, 32'hFFFF, {16'd0, all_banks[7:0], 8'd0}, 10, "banks back to the array");
    expect_case();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_irq(1'b1, 2 * SEARCH_LIMIT, "HALT after loads under array reads");
    wait_records(case_meta[1], 2000);
    check_pass_done(1, "handover");
    reg_write(REG_IRQ_STATUS, '1);

    // release of each row requested around its pix_last; the waiting beats start the load
    base = pix_count;
    pix_push_case(ROW_BEATS, load_beats - ROW_BEATS);
    pix_push_case(load_beats - ROW_BEATS, ROW_BEATS);
    reg_write(REG_BANK_REQ, all_banks);
    for (int k = 0; k < rows; k++) begin
      wait_beats(base + ROW_BEATS * k + 147 + 2 * k, 2 * ROW_BEATS);
      reg_write(REG_BANK_REQ, (all_banks << (k + 1)) & all_banks);
    end
    wait_beats(base + load_beats, load_beats);
    expect_no_beats(100, "every bank released");
    poll(REG_BANK_STATUS, 32'hFFFF, {16'd0, all_banks[7:0], 8'd0}, 10, "each row completes before its release");

    // release in refill mode ends at a row boundary
    reg_write(REG_CTRL, CTRL_REFILL);
    reg_write(REG_BANK_REQ, 32'd1 << (rows - 1));
    pix_push_case(load_beats - ROW_BEATS, ROW_BEATS);
    pix_push_case(load_beats - ROW_BEATS, ROW_BEATS);
    pix_push_case(load_beats - ROW_BEATS, ROW_BEATS);
    wait_beats(base + load_beats + 2 * ROW_BEATS + 80, 4 * ROW_BEATS);
    reg_write(REG_BANK_REQ, 32'd0);
    wait_beats(base + load_beats + 3 * ROW_BEATS, ROW_BEATS);
    expect_no_beats(200, "refill released");
    if (pix_count != base + load_beats + 3 * ROW_BEATS)
      fail("refill release not at a row boundary");
    poll(REG_BANK_STATUS, all_banks, 32'd0, 10, "refill bank back to the array");
    reg_write(REG_CTRL, 32'd0);

    // every window holds its own row
    expect_case();
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_irq(1'b1, 2 * SEARCH_LIMIT, "HALT after released loads");
    wait_records(2 * case_meta[1], 2000);
    check_pass_done(2, "handover");

    // a program reads one word of every bank while the banks are reloaded with the same rows;
    // the sum is the same whether a read is performed or dropped
    digest = pixel_digest(load_beats);
    read_case("release");
    if (case_meta[0] != load_beats || pixel_digest(load_beats) != digest)
      fatal("release case does not hold the workload rows");
    if (pix_tail - pix_head != ROW_BEATS)
      fatal("bench: the refill row is not waiting at the port");
    write_program();
    expect_case();
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_START_PC, case_meta[2]);
    reg_write(REG_COMMAND, COMMAND_START);

    // the refill row reloads the last bank, then the other rows follow; each release lands early
    // in its row and takes effect at the row's end
    base = pix_count;
    reg_write(REG_BANK_REQ, 32'd1 << (rows - 1));
    wait_beats(base + 40, 2 * ROW_BEATS);
    reg_write(REG_BANK_REQ, 32'd0);
    reg_expect(REG_BANK_STATUS, 32'd1 << (rows - 1), 32'd1 << (rows - 1), "release waits for the end of the row");
    wait_beats(base + ROW_BEATS, 2 * ROW_BEATS);
    reg_write(REG_BANK_REQ, all_banks >> 1);
    pix_push_case(0, load_beats - ROW_BEATS);
    for (int k = 0; k < rows - 1; k++) begin
      wait_beats(base + ROW_BEATS * (k + 1) + 40, 2 * ROW_BEATS);
      reg_write(REG_BANK_REQ, (all_banks << (k + 1)) & (all_banks >> 1));
      reg_expect(REG_BANK_STATUS, 32'd1 << k, 32'd1 << k, "release waits for the end of the row");
    end
    wait_beats(base + load_beats, load_beats);
    poll(REG_BANK_STATUS, all_banks, 32'd0, 10, "banks back after their rows");
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "read program outlasts the reload");
    wait_records(3 * features, 4000);
    check_pass_done(3, "reads during a release");
  endtask

  task automatic run_ahb_errors;
    logic [31:0] image [0:5];
    cycle_limit = 20000;
    check_reset_values("after reset");

    // program store while halted and while running
    write_read_loop(0);
    reg_write(REG_PROGRAM + 12'd32, sequencer_word(6, 27'd0));
    reg_write(REG_PROGRAM + 12'd36, sequencer_word(5, 27'd0));
    reg_write(REG_PROGRAM + 12'd40, sequencer_word(0, 27'd0));
    for (int i = 0; i < 6; i++)
      image[i] = (i == 0) ? sequencer_word(3, {2'd0, 2'd0, 15'd0, 8'd1}) :
                 (i == 1) ? sequencer_word(1, {12'd0, 7'd0, 8'd3}) :
                 (i == 3) ? array_word(1, 24, 26, 1, 0, 0, 12, 0) :
                 (i == 4) ? sequencer_word(5, 27'd0) : sequencer_word(0, 27'd0);
    for (int i = 0; i < 6; i++)
      reg_expect(REG_PROGRAM + 12'(4 * i), image[i], '1, "program read back");
    reg_write(REG_COMMAND, COMMAND_START);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "read loop runs");
    reg_expect(REG_COMMAND, 32'd0, '1, "COMMAND reads zero");
    expect_error(1'b1, REG_PROGRAM + 12'd4, SIZE_WORD, 32'hDEAD_BEEF, "program write while running");
    expect_error(1'b0, REG_PROGRAM + 12'd12, SIZE_WORD, 32'd0, "program read while running");
    expect_error(1'b1, REG_PROGRAM + 12'h3FC, SIZE_WORD, 32'h1234_5678, "program write while running");
    reg_write(REG_START_PC, 32'd8);
    reg_write(REG_COMMAND, COMMAND_START);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "START while running is ignored");
    reg_expect(REG_IRQ_STATUS, 32'd0, IRQ_SIGNAL | IRQ_HALTED, "START while running is ignored");
    reg_write(REG_COMMAND, COMMAND_HALT);
    wait_halted(20, "host halt");
    reg_write(REG_START_PC, 32'd0);
    reg_write(REG_IRQ_STATUS, '1);
    for (int i = 0; i < 6; i++)
      reg_expect(REG_PROGRAM + 12'(4 * i), image[i], '1, "program unchanged by refused writes");
    reg_expect(REG_PROGRAM + 12'h3FC, 32'd0, 32'd0, "last program word readable");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), 32'h1F, $sformatf("register write of size %0d", size));
      expect_error(1'b0, REG_IRQ_ENABLE, 3'(size), 32'd0, $sformatf("register read of size %0d", size));
      expect_error(1'b1, REG_PROGRAM + 12'd16, 3'(size), 32'hFFFF_FFFF, $sformatf("program write of size %0d", size));
      expect_error(1'b0, REG_PROGRAM + 12'd16, 3'(size), 32'd0, $sformatf("program read of size %0d", size));
    end
    reg_expect(REG_IRQ_ENABLE, 32'd0, '1, "narrow writes have no effect");
    reg_expect(REG_PROGRAM + 12'd16, image[4], '1, "narrow writes have no effect");

    // unaligned and unmapped addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, REG_START_PC + 12'(offset), SIZE_WORD, 32'hFF, "unaligned register write");
      expect_error(1'b0, REG_START_PC + 12'(offset), SIZE_WORD, 32'd0, "unaligned register read");
      expect_error(1'b1, REG_PROGRAM + 12'(offset), SIZE_WORD, 32'hFFFF_FFFF, "unaligned program write");
    end
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h024 : (i == 2) ? 12'h100 : (i == 3) ? 12'h3FC :
                (i == 4) ? 12'h800 : (i == 5) ? 12'hC00 : 12'hFFC;
      expect_error(1'b1, address, SIZE_WORD, 32'hFFFF_FFFF, $sformatf("write to unmapped %h", address));
      expect_error(1'b0, address, SIZE_WORD, 32'd0, $sformatf("read of unmapped %h", address));
    end
    check_reset_values("after refused accesses");
    reg_expect(REG_PROGRAM, image[0], '1, "program unchanged by refused writes");

    // read-only registers and reserved bits
    reg_write(REG_BANK_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, '1, "reserved bits of IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    reg_write(REG_START_PC, 32'hFFFF_FF12);
    reg_expect(REG_START_PC, 32'h12, '1, "reserved bits of START_PC");
    reg_write(REG_CTRL, ~CTRL_MASK);
    reg_expect(REG_CTRL, 32'd0, '1, "reserved bits of CTRL");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, CTRL_ARM | CTRL_REFILL, '1, "ARM and REFILL");
    reg_write(REG_CTRL, 32'd0);
    reg_expect(REG_STATUS, 32'd0, STATUS_RUNNING, "CTRL starts nothing");

    // HALT wins over START in one COMMAND write
    reg_write(REG_COMMAND, COMMAND_START | COMMAND_HALT);
    idle_cycles(20);
    reg_expect(REG_STATUS, 32'd0, STATUS_RUNNING, "START with HALT ignored");
    reg_write(REG_COMMAND, COMMAND_START);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "read loop runs again");
    reg_write(REG_COMMAND, 32'hFFFF_FFFF);
    wait_halted(20, "HALT with START while running");
    reg_expect(REG_COMMAND, 32'd0, '1, "COMMAND reads zero");
    reg_write(REG_BANK_REQ, 32'hFFFF_FFFF);
    reg_expect(REG_BANK_REQ, all_banks, '1, "reserved bits of BANK_REQ");
    poll(REG_BANK_STATUS, 32'hFF, all_banks, 10, "idle banks granted to the loader");
    reg_write(REG_BANK_REQ, 32'd0);
    poll(REG_BANK_STATUS, 32'hFFFF, 32'd0, 10, "idle banks back to the array");

    // interrupt status clears by writing one
    reg_write(REG_START_PC, 32'd8);
    reg_write(REG_COMMAND, COMMAND_START);
    poll(REG_IRQ_STATUS, '1, IRQ_SIGNAL | IRQ_HALTED, 20, "SIGNAL and HALT");
    reg_write(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_STATUS, IRQ_SIGNAL | IRQ_HALTED, '1, "writing zero clears nothing");
    if (irq)
      fail("irq high with no interrupt enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_HALTED);
    wait_irq(1'b1, 40, "HALTED enabled");
    reg_write(REG_IRQ_STATUS, IRQ_SIGNAL);
    reg_expect(REG_IRQ_STATUS, IRQ_HALTED, '1, "SIGNAL cleared alone");
    reg_write(REG_IRQ_STATUS, IRQ_HALTED);
    reg_expect(REG_IRQ_STATUS, 32'd0, '1, "HALTED cleared");
    wait_irq(1'b0, 40, "HALTED cleared");
    reg_write(REG_IRQ_ENABLE, 32'd0);

    // pipelined write and read
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_START_PC;
    ahb_hwrite = 1'b1;
    ahb_hsize = SIZE_WORD;
    @(negedge hclk);
    ahb_hwdata = 32'h33;
    ahb_haddr = REG_START_PC;
    ahb_hwrite = 1'b0;
    while (!ahb_hreadyout)
      @(negedge hclk);
    if (ahb_hresp)
      fail("pipelined write not OKAY");
    @(negedge hclk);
    ahb_idle_bus();
    ahb_hwdata = $urandom;
    while (!ahb_hreadyout)
      @(negedge hclk);
    if (ahb_hresp || ahb_hrdata != 32'h33)
      fail($sformatf("pipelined read returns %h resp %b", ahb_hrdata, ahb_hresp));
    ahb_toggles += 2;

    // IDLE and BUSY get a zero-wait OKAY
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'(kind);
      ahb_haddr = REG_COMMAND;
      ahb_hwrite = 1'b1;
      ahb_hsize = SIZE_WORD;
      @(negedge hclk);
      ahb_idle_bus();
      ahb_hwdata = COMMAND_START;
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("htrans %0d not answered with a zero-wait OKAY", kind));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_COMMAND;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_idle_bus();
    ahb_hwdata = COMMAND_START;
    if (!ahb_hreadyout || ahb_hresp)
      fail("unselected transfer not ignored");
    idle_cycles(20);
    reg_expect(REG_STATUS, 32'd0, STATUS_RUNNING, "IDLE, BUSY and unselected writes have no effect");
    reg_expect(REG_START_PC, 32'h33, '1, "pipelined write");
    check_collect_stall();
    check_request_at_halt();
  endtask

  // the records of this pass stay in the result store, because res_ready is held low
  task automatic check_collect_stall;
    cycle_limit = core_cycle + 6000;
    wait_halted(40, "before the collect stall");
    for (int i = 128; i < 256; i++)
      reg_write(REG_PROGRAM + 12'(4 * i), sequencer_word(5, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 128), sequencer_word(7, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 129), sequencer_word(0, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 130), sequencer_word(6, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 132), sequencer_word(0, 27'd0));
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_expect(REG_IRQ_STATUS, 32'd0, '1, "before the collect stall");
    reg_write(REG_START_PC, 32'd128);
    reg_write(REG_COMMAND, COMMAND_START);
    wait_halted(100, "collect stall");
    reg_expect(REG_IRQ_STATUS, IRQ_SIGNAL | IRQ_HALTED, IRQ_SIGNAL | IRQ_HALTED,
               "fetch resumes after the collect at the next address");
  endtask

  // A bank requested while ARM waits for a running program must still be loaded before the run after
  // load. The request is written ever closer to the program's halt, so one write lands in the cycles
  // before its grant follows, until the halt comes first and the run after load takes the banks.
  task automatic check_request_at_halt;
    logic [31:0] value;
    int count;
    bit crossed;
    cycle_limit = core_cycle + 12000;
    read_case("banks");
    reg_write(REG_BANK_REQ, 32'd1);
    pix_push_case(0, ROW_BEATS);
    wait_beats(pix_count + ROW_BEATS, 2 * ROW_BEATS);
    poll(REG_BANK_STATUS, 32'h101, 32'h101, 20, "bank 0 loaded before the requests at a halt");
    reg_write(REG_PROGRAM + 12'(4 * 201), sequencer_word(0, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 202), sequencer_word(0, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 203), sequencer_word(5, 27'd0));
    reg_write(REG_PROGRAM + 12'(4 * 204), sequencer_word(0, 27'd0));
    reg_write(REG_START_PC, 32'd200);
    crossed = 1'b0;
    count = 48;
    for (int attempt = 0; attempt < 30 && !crossed; attempt++) begin
      reg_write(REG_PROGRAM + 12'(4 * 200), sequencer_word(1, {12'(count), 7'd0, 8'd202}));
      reg_write(REG_COMMAND, COMMAND_START);
      reg_write(REG_CTRL, CTRL_ARM);
      reg_write(REG_BANK_REQ, 32'd1);
      reg_write(REG_BANK_REQ, 32'd3);
      wait_halted(20, "delay program");
      reg_expect(REG_BANK_REQ, 32'd3, '1, $sformatf("bank requested near a halt with ARM set, loop count %0d", count));
      reg_read(REG_CTRL, value);
      crossed = !value[2];
      if (crossed && attempt == 0)
        fail("bench: the first request lands after the halt");
      count--;
    end
    if (!crossed)
      fail("bench: every request landed before the halt");
    note($sformatf("request met the halt at a loop count of %0d", count + 1));
    reg_write(REG_CTRL, 32'd0);
    wait_halted(20, "run after load of the crossing");
    reg_write(REG_BANK_REQ, 32'd0);
    poll(REG_BANK_STATUS, 32'hFF, 32'd0, 10, "banks back after the requests at a halt");
    reg_write(REG_IRQ_STATUS, '1);
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    cycle_limit = 100000;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_last = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = 32'd0;
    pix_head = 0;
    pix_tail = 0;
    pix_count = 0;
    pix_allowed = 1 << 30;
    pix_first_cycle = -1;
    pix_last_cycle = 0;
    pix_fire = 1'b0;
    for (int i = 0; i < 131072; i++)
      fire_log[i] = 1'b0;
    expect_head = 0;
    expect_tail = 0;
    res_count = 0;
    res_mode = READY_LOW;
    res_ready_percent = 50;
    prev_pix_valid = 1'b0;
    prev_pix_payload = '0;
    prev_res_valid = 1'b0;
    prev_res_fire = 1'b0;
    prev_res_payload = '0;
    prev_core_rst_n = 1'b0;
    prev_irq = 1'b0;
    reset_samples = -2;
    irq_rise_cycle = 0;
    irq_rise_time = 0.0;
    data_phase = 1'b0;
    error_first = 1'b0;
    host_reset_edges = 0;
    hrdata_sampled = 1'b0;
    prev_hrdata = 32'd0;
    prev_hresetn = 1'b0;
    hrdata_loads = 0;
    hrdata_clears = 0;
    ahb_toggles = 0;
    ahb_reads = 0;
    pass_number = 0;
    inflight_response = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("rows=%d", rows))
      rows = 6;
    features = 8 * rows;
    load_beats = rows * ROW_BEATS;
    all_banks = (32'd1 << rows) - 32'd1;

    // both resets from time zero; a falling edge lets asynchronous clears act
    #0.1;
    reset_both();
    check_reset_values("after reset");

    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "framing": run_framing();
      "handover": run_handover();
      "ahb_errors": run_ahb_errors();
      "ops": run_ops();
      default: fail({"unknown test ", test_name});
    endcase
    idle_cycles(20);
    if (expect_head != expect_tail)
      fail($sformatf("%0d expected records never drained", expect_tail - expect_head));
    note($sformatf("ahb_hrdata took %0d responses and %0d clears in %0d reads", hrdata_loads, hrdata_clears,
                   ahb_reads));
    if (ahb_reads > 0 && hrdata_loads == 0)
      fail("ahb_hrdata took no response in any read");
    finish_run();
  end

endmodule
