module pea_sequencer
  import pea_pkg::*;
#(
  parameter int PE_ROWS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  start_pc,
  input  logic        halt_request,
  output logic        running,
  output logic        signal_event,
  output logic        halted_event,
  input  logic        program_request,
  input  logic        program_write,
  input  logic [7:0]  program_addr,
  input  logic [31:0] program_wdata,
  output logic        program_ack,
  output logic [31:0] program_rdata,
  input  logic        slot_free,
  output logic        collect_start,
  output issue_t      issue
);

  localparam logic [6:0] LAST_STEP = 7'(62 + PE_ROWS);
  localparam logic [3:0] MINUS_FOUR = 4'b1100;
  localparam logic [3:0] PLUS_FOUR = 4'b0100;

  logic        fetch_on;
  logic        fetched;
  logic        hold_valid;
  logic        collect_wait;
  logic        collect_active;
  logic [6:0]  collect_step;
  logic        halt_instruction;
  logic [1:0]  depth;
  logic [7:0]  fetch_pc;
  logic [1:0]  iteration;

  logic        launch;
  logic        halt;
  logic        busy;
  logic        fetch;
  logic        pipeline_empty;

  assign launch = start && !running;
  assign halt = halt_request && running;
  assign busy = collect_wait || collect_active;
  assign fetch = running && fetch_on && !busy;
  assign pipeline_empty = !fetch_on && !fetched && !hold_valid && !busy;

  // program store
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_addr;
  logic [31:0] store_rdata;

  // no write reaches the store once the reset is asserted
  assign store_enable = (fetch || program_request) && rst_n;
  assign store_write = program_request && program_write;
  assign store_addr = program_request ? program_addr : fetch_pc;

  pea_program_store u_program_store (
    .clk   (clk),
    .enable(store_enable),
    .write (store_write),
    .addr  (store_addr),
    .wdata (program_wdata),
    .rdata (store_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_ack <= 1'b0;
    end else begin
      program_ack <= program_request;
    end
  end

  assign program_rdata = store_rdata;

  // loop ends, found by fetch address
  logic [2:0][7:0] loop_start;
  logic [2:0][7:0] loop_end;
  logic [2:0]      loop_last;
  logic [2:0]      match;
  logic [2:0]      innermost;
  logic            ends_2;
  logic            ends_1;
  logic            ends_0;
  logic            closes_2;
  logic            closes_1;
  logic            closes_0;
  logic [2:0]      ends;
  logic [2:0]      iterates;
  logic [7:0]      next_pc;
  logic [1:0]      fetch_depth;

  for (genvar level = 0; level < 3; level++) begin : gen_match
    assign match[level] = fetch_pc == loop_end[level];
    assign innermost[level] = depth == 2'(level + 1);
  end

  // an outer loop ending at the same address closes or iterates in the same cycle
  assign ends_2 = match[2] && innermost[2];
  assign closes_2 = ends_2 && loop_last[2];
  assign ends_1 = match[1] && (innermost[1] || closes_2);
  assign closes_1 = ends_1 && loop_last[1];
  assign ends_0 = match[0] && (innermost[0] || closes_1);
  assign closes_0 = ends_0 && loop_last[0];
  assign ends = {ends_2, ends_1, ends_0};
  assign iterates = ends & ~loop_last;

  always_comb begin
    next_pc = fetch_pc + 8'd1;
    if (iterates[0]) begin
      next_pc = loop_start[0];
    end
    if (iterates[1]) begin
      next_pc = loop_start[1];
    end
    if (iterates[2]) begin
      next_pc = loop_start[2];
    end
  end

  always_comb begin
    fetch_depth = depth;
    if (fetch && closes_2) begin
      fetch_depth = 2'd2;
    end
    if (fetch && closes_1) begin
      fetch_depth = 2'd1;
    end
    if (fetch && closes_0) begin
      fetch_depth = 2'd0;
    end
  end

  // loop facts of the fetched instruction
  logic       outside;
  logic       fact_first;
  logic       fact_last;
  logic [1:0] fact_iteration;

  assign outside = depth == 2'd0;
  assign fact_first = outside || iteration == 2'd0;
  assign fact_last = outside || loop_last[0];
  assign fact_iteration = outside ? 2'd0 : iteration;

  // decode stage inputs
  logic       decode_clk;
  logic [7:0] decode_pc;
  logic       decode_first;
  logic       decode_last;
  logic [1:0] decode_iteration;
  logic [2:0] decode_ends;

  pea_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (fetch),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_pc <= fetch_pc;
    decode_first <= fact_first;
    decode_last <= fact_last;
    decode_iteration <= fact_iteration;
    decode_ends <= ends;
  end

  // instruction held while the decoder is busy, because the store output is lost after one cycle
  logic        hold_capture;
  logic        hold_clk;
  logic [31:0] hold_word;

  assign hold_capture = fetched && busy && !halt;

  pea_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_capture),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= store_rdata;
  end

  // decode
  logic [31:0] word;
  logic        present;
  logic        consume;
  logic [3:0]  operation;
  logic        sequencer_op;
  logic        do_array;
  logic        do_loop;
  logic        do_setar;
  logic        do_setstep;
  logic        do_jump;
  logic        do_halt;
  logic        do_signal;
  logic        do_collect;
  logic        do_cand;
  logic        open;
  logic [1:0]  open_level;

  assign word = hold_valid ? hold_word : store_rdata;
  assign present = hold_valid || fetched;
  assign consume = present && !busy && !halt;
  assign sequencer_op = word[31];
  assign operation = word[30:27];
  assign do_array = consume && !sequencer_op;
  assign do_loop = consume && sequencer_op && operation == SEQ_LOOP;
  assign do_setar = consume && sequencer_op && operation == SEQ_SETAR;
  assign do_setstep = consume && sequencer_op && operation == SEQ_SETSTEP;
  assign do_jump = consume && sequencer_op && operation == SEQ_JUMP;
  assign do_halt = consume && sequencer_op && operation == SEQ_HALT;
  assign do_signal = consume && sequencer_op && operation == SEQ_SIGNAL;
  assign do_collect = consume && sequencer_op && operation == SEQ_COLLECT;
  assign do_cand = consume && sequencer_op && operation == SEQ_CAND;

  // a loop opens above the levels left open by this cycle's fetch
  assign open_level = fetch_depth;
  assign open = do_loop && fetch_depth != 2'd3;

  for (genvar level = 0; level < 3; level++) begin : gen_level
    logic        open_here;
    logic        count_here;
    logic        bounds_clk;
    logic        count_clk;
    logic [7:0]  start_address;
    logic [7:0]  end_address;
    logic [11:0] remaining;
    logic        last;

    assign open_here = open && open_level == 2'(level);
    assign count_here = open_here || (fetch && iterates[level]);

    pea_clock_gate u_bounds_gate (
      .clk        (clk),
      .enable     (open_here),
      .test_enable(scan_en),
      .gated_clk  (bounds_clk)
    );

    pea_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_here),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge bounds_clk) begin
      start_address <= decode_pc + 8'd2;
      end_address <= word[7:0];
    end

    // a count of 0 runs until halted, so it never reaches its last iteration
    always_ff @(posedge count_clk) begin
      if (open_here) begin
        remaining <= word[26:15];
        last <= word[26:15] == 12'd1;
      end else if (remaining != 12'd0) begin
        remaining <= remaining - 12'd1;
        last <= remaining == 12'd2;
      end
    end

    assign loop_start[level] = start_address;
    assign loop_end[level] = end_address;
    assign loop_last[level] = last;
  end

  always_ff @(posedge clk) begin
    if (open && open_level == 2'd0) begin
      iteration <= 2'd0;
    end else if (fetch && iterates[0] && iteration != 2'd3) begin
      iteration <= iteration + 2'd1;
    end
  end

  // address registers and their steps
  logic       stepping;
  logic [3:0][7:0] address;

  assign stepping = consume && decode_ends != 3'd0;

  for (genvar index = 0; index < 4; index++) begin : gen_address
    logic [2:0][7:0] step;
    logic [7:0]      step_sum;
    logic            set_here;
    logic            address_clk;
    logic [7:0]      value;

    for (genvar level = 0; level < 3; level++) begin : gen_step
      logic       step_here;
      logic       step_clk;
      logic [7:0] step_value;

      assign step_here = do_setstep && word[26:25] == 2'(index) && word[24:23] == 2'(level);

      pea_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step_here || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
      );

      always_ff @(posedge step_clk) begin
        if (!rst_n) begin
          step_value <= 8'd0;
        end else begin
          step_value <= word[7:0];
        end
      end

      assign step[level] = step_value;
    end

    // added after the instruction at the end of a loop has formed its own address
    always_comb begin
      step_sum = 8'd0;
      for (int level = 0; level < 3; level++) begin
        if (decode_ends[level]) begin
          step_sum = step_sum + step[level];
        end
      end
    end

    assign set_here = do_setar && word[26:25] == 2'(index);

    pea_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (set_here || stepping || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= (set_here ? word[7:0] : value) + step_sum;
      end
    end

    assign address[index] = value;
  end

  // candidate counter
  logic       track;
  logic       tracked;
  logic       candidate_clk;
  logic [3:0] candidate_dx;
  logic [3:0] candidate_dy;

  assign track = word[4:3] == 2'd1 || (word[4:3] == 2'd2 && decode_last);
  assign tracked = do_array && operation == OP_ABSACC && word[2] && track;

  pea_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (do_cand || tracked || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n || do_cand) begin
      candidate_dx <= MINUS_FOUR;
      candidate_dy <= MINUS_FOUR;
    end else if (candidate_dx == PLUS_FOUR) begin
      candidate_dx <= MINUS_FOUR;
      candidate_dy <= candidate_dy + 4'd1;
    end else begin
      candidate_dx <= candidate_dx + 4'd1;
    end
  end

  // modifiers resolved against the loop facts
  logic [1:0] by_iteration;
  logic [1:0] start_mode;
  logic [2:0] product;
  logic [1:0] scale_register;
  logic [4:0] modifier;

  assign by_iteration = {decode_iteration[1], decode_iteration[0] && !decode_iteration[1]};
  assign start_mode = word[1:0] == 2'd3 ? (decode_first ? 2'd2 : 2'd1) : word[1:0];
  assign product = word[2:1] == 2'b11 ? {1'b0, by_iteration} : word[2:0];
  assign scale_register = word[1:0] == 2'd3 ? by_iteration : word[1:0];

  always_comb begin
    case (operation)
      OP_ABSACC: modifier = {1'b0, word[2] && track, word[2], start_mode};
      OP_MULACC: modifier = {1'b0, word[3], product};
      OP_SCALE: modifier = {3'd0, scale_register};
      default: modifier = word[4:0];
    endcase
  end

  // collect sequence
  logic collect_ready;
  logic collect_begin;
  logic collect_clk;

  assign collect_ready = do_collect || (collect_wait && !halt);
  assign collect_begin = collect_ready && slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_wait <= 1'b0;
      collect_active <= 1'b0;
      collect_start <= 1'b0;
    end else begin
      collect_wait <= collect_ready && !slot_free;
      collect_active <= collect_begin || (collect_active && collect_step != LAST_STEP);
      collect_start <= collect_active && collect_step == 7'd0;
    end
  end

  pea_clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (collect_begin || collect_active),
    .test_enable(scan_en),
    .gated_clk  (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (collect_begin) begin
      collect_step <= 7'd0;
    end else begin
      collect_step <= collect_step + 7'd1;
    end
  end

  // issue register, cycle 0
  issue_t issue_next;

  always_comb begin
    issue_next = '0;
    if (collect_active) begin
      issue_next.op = OP_COLL;
      issue_next.addr = {1'b0, collect_step};
    end else if (do_array) begin
      issue_next.op = operation == OP_COLL ? OP_NOP : operation;
      issue_next.a = word[26:22];
      issue_next.b = word[21:17];
      issue_next.bank = word[16:15];
      issue_next.addr = address[word[14:13]] + {4'd0, word[12:9]};
      issue_next.word = word[8:5];
      issue_next.mod = modifier;
      issue_next.cand = {candidate_dy, candidate_dx};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= issue_next;
    end
  end

  // fetch control
  logic fetch_clk;

  pea_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (launch || do_jump || fetch),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (launch) begin
      fetch_pc <= start_pc;
    end else if (do_jump) begin
      fetch_pc <= word[7:0];
    end else begin
      fetch_pc <= next_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_on <= 1'b0;
      fetched <= 1'b0;
      hold_valid <= 1'b0;
      halt_instruction <= 1'b0;
      depth <= 2'd0;
    end else if (launch) begin
      running <= 1'b1;
      fetch_on <= 1'b1;
      fetched <= 1'b0;
      hold_valid <= 1'b0;
      halt_instruction <= 1'b0;
      depth <= 2'd0;
    end else begin
      if (pipeline_empty) begin
        running <= 1'b0;
      end
      if (halt || do_halt) begin
        fetch_on <= 1'b0;
      end
      fetched <= fetch && !halt;
      if (halt) begin
        hold_valid <= 1'b0;
      end else if (hold_capture) begin
        hold_valid <= 1'b1;
      end else if (consume) begin
        hold_valid <= 1'b0;
      end
      if (do_halt) begin
        halt_instruction <= 1'b1;
      end
      depth <= fetch_depth + 2'(open);
    end
  end

  assign signal_event = do_signal;
  assign halted_event = running && pipeline_empty && halt_instruction;

  // the control unit reaches the store only while the sequencer is halted
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(program_request && running))
        else $error("program store access while running");
    end
  end

endmodule
