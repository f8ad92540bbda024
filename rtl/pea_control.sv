module pea_control #(
  parameter int PE_ROWS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [11:2]        req_addr,
  input  logic               req_write,
  input  logic [31:0]        req_wdata,
  input  logic               req_toggle,
  output logic               ack_toggle,
  output logic               resp_error,
  output logic [31:0]        resp_rdata,
  output logic               core_ready,
  output logic               irq_level,

  output logic               start,
  output logic [7:0]         start_pc,
  output logic               halt_request,
  input  logic               running,
  input  logic               signal_event,
  input  logic               halted_event,
  output logic               program_request,
  output logic               program_write,
  output logic [7:0]         program_addr,
  output logic [31:0]        program_wdata,
  input  logic               program_ack,
  input  logic [31:0]        program_rdata,

  output logic [7:0]         grant,
  output logic [7:0]         release_request,
  output logic [7:0]         loaded,
  output logic               refill,
  output logic               error_clear,
  input  logic [7:0]         loader_active,
  input  logic [2:0]         loader_bank,
  input  logic               row_done,
  input  logic               frame_error,
  input  logic               loader_busy,

  input  logic [2:0]         free_slots,
  input  logic [2:0]         pending_passes,
  input  logic [1:0]         next_pass,
  input  logic               full_event,

  output logic [PE_ROWS-1:0] array_enable,
  output logic [PE_ROWS-1:0] loader_enable
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] PROGRAM = 2'd2;
  localparam logic [1:0] PROGRAM_WAIT = 2'd3;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_START_PC = 3'd1;
  localparam logic [2:0] REG_BANK_REQ = 3'd2;
  localparam logic [2:0] REG_BANK_STATUS = 3'd3;
  localparam logic [2:0] REG_STATUS = 3'd4;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd5;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd6;
  localparam logic [2:0] REG_COMMAND = 3'd7;

  localparam int FRAME = 2;
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  // crossing reset
  // The crossing takes the reset through one register, so that every copy of its clock gates sees the
  // same value at an edge. After release it answers with ERROR for SETTLE_CYCLES more cycles, which
  // covers any request launched against a core-ready bit that the hclk side still read high, and only
  // then sets the core-ready flag.
  logic [4:0] settle_count;
  logic       crossing_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    crossing_run <= rst_n && settle_count == SETTLE_CYCLES;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= crossing_run;
    end
  end

  // request from the host side
  logic        request_level;
  logic        request_new;
  logic        capture;
  logic        capture_clk;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [1:0]  state;

  pea_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (req_toggle),
    .q  (request_level)
  );

  assign request_new = request_level != ack_toggle;
  assign capture = crossing_run && state == IDLE && request_new;

  // the held fields are stable once the synchronized toggle shows the request
  pea_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_addr <= req_addr;
    access_write <= req_write;
    access_wdata <= req_wdata;
  end

  // access decode
  logic       execute;
  logic       program_access;
  logic [2:0] index;
  logic       host_write;
  logic       write_ctrl;
  logic       write_start_pc;
  logic       write_bank_req;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_command;
  logic       refused;
  logic       program_begin;
  logic       answer;

  assign execute = state == EXECUTE;
  assign program_access = access_addr[11:10] == 2'b01;
  assign index = access_addr[4:2];
  assign host_write = execute && !program_access && access_write;
  assign write_ctrl = host_write && index == REG_CTRL;
  assign write_start_pc = host_write && index == REG_START_PC;
  assign write_bank_req = host_write && index == REG_BANK_REQ;
  assign write_irq_status = host_write && index == REG_IRQ_STATUS;
  assign write_irq_enable = host_write && index == REG_IRQ_ENABLE;
  assign write_command = host_write && index == REG_COMMAND;
  assign refused = execute && program_access && running;
  assign program_begin = execute && program_access && !running;
  assign answer = (execute && !program_begin) || (state == PROGRAM_WAIT && program_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= crossing_run && request_new ? EXECUTE : IDLE;
        EXECUTE: state <= program_begin ? PROGRAM : IDLE;
        PROGRAM: state <= PROGRAM_WAIT;
        default: state <= program_ack ? IDLE : PROGRAM_WAIT;
      endcase
    end
  end

  assign program_request = state == PROGRAM;
  assign program_write = access_write;
  assign program_addr = access_addr[9:2];
  assign program_wdata = access_wdata;

  // registers
  logic       arm;
  logic [7:0] bank_request;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic       start_pc_clk;
  logic       bank_request_clk;
  logic       irq_enable_clk;
  logic       ral_fire;
  logic [7:0] bank_request_next;

  pea_clock_gate u_start_pc_gate (
    .clk        (clk),
    .enable     (write_start_pc || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (start_pc_clk)
  );

  always_ff @(posedge start_pc_clk) begin
    if (!rst_n) begin
      start_pc <= 8'd0;
    end else begin
      start_pc <= access_wdata[7:0];
    end
  end

  // a run after load hands the loaded banks back, and it never meets a host write
  assign bank_request_next = write_bank_req ? 8'(access_wdata[PE_ROWS-1:0]) : bank_request & ~grant;

  pea_clock_gate u_bank_request_gate (
    .clk        (clk),
    .enable     (write_bank_req || ral_fire || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bank_request_clk)
  );

  always_ff @(posedge bank_request_clk) begin
    if (!rst_n) begin
      bank_request <= 8'd0;
    end else begin
      bank_request <= bank_request_next;
    end
  end

  pea_clock_gate u_irq_enable_gate (
    .clk        (clk),
    .enable     (write_irq_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
    end else begin
      irq_enable <= access_wdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      refill <= 1'b0;
    end else begin
      if (write_ctrl) begin
        refill <= access_wdata[3];
      end
      if (ral_fire || frame_error) begin
        arm <= 1'b0;
      end else if (write_ctrl) begin
        arm <= access_wdata[2];
      end
    end
  end

  // a halt and a start written together leave the sequencer halted
  assign start = (write_command && access_wdata[0] && !access_wdata[1]) || ral_fire;
  assign halt_request = write_command && access_wdata[1];

  // bank ownership
  logic [7:0] change;
  logic [7:0] waited;
  logic [7:0] settled;
  logic [7:0] grant_next;
  logic       load_complete;
  logic       load_complete_seen;

  assign change = bank_request ^ grant;

  // a grant changes only after the request has stood for two cycles: the array pipeline drains in that
  // time, and the loader has seen the release before it could start another row in the bank
  always_comb begin
    grant_next = grant;
    for (int row = 0; row < 8; row++) begin
      if (settled[row] && change[row] && !(grant[row] && loader_active[row])) begin
        grant_next[row] = bank_request[row];
      end
    end
    if (ral_fire) begin
      grant_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      waited <= 8'd0;
      settled <= 8'd0;
      loaded <= 8'd0;
      load_complete_seen <= 1'b0;
    end else begin
      grant <= grant_next;
      waited <= change;
      settled <= change & waited;
      for (int row = 0; row < 8; row++) begin
        if (grant_next[row] && !grant[row]) begin
          loaded[row] <= 1'b0;
        end else if (row_done && !refill && loader_bank == 3'(row)) begin
          loaded[row] <= 1'b1;
        end
      end
      load_complete_seen <= load_complete;
    end
  end

  for (genvar row = 0; row < PE_ROWS; row++) begin : gen_enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        array_enable[row] <= 1'b1;
      end else begin
        array_enable[row] <= !bank_request[row] && !grant[row];
      end
    end
  end

  assign loader_enable = grant[PE_ROWS-1:0];
  assign release_request = ~bank_request & 8'((1 << PE_ROWS) - 1);

  // run after load
  assign load_complete = !loader_busy && loader_active == 8'd0 && grant != 8'd0 && (grant & ~loaded) == 8'd0
                         && (bank_request & ~grant) == 8'd0;

  // a host access arriving or in progress goes first, so it sees the sequencer halted
  assign ral_fire = arm && load_complete && !running && state == IDLE && !request_new;

  // interrupts, where an event in the cycle of a clearing write stays set
  logic [4:0] irq_events;
  logic [4:0] irq_clear;
  logic       irq_status_clk;

  assign irq_events = {load_complete && !load_complete_seen, full_event, frame_error, halted_event, signal_event};
  assign irq_clear = write_irq_status ? access_wdata[4:0] : 5'd0;

  pea_clock_gate u_irq_status_gate (
    .clk        (clk),
    .enable     (write_irq_status || irq_events != 5'd0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (irq_status_clk)
  );

  always_ff @(posedge irq_status_clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      irq_level <= (irq_status & irq_enable) != 5'd0;
      error_clear <= irq_clear[FRAME] && irq_status[FRAME] && !frame_error;
    end
  end

  // read data
  logic [31:0] register_data;
  logic [31:0] answer_data;
  logic [31:0] status;
  logic [7:0][31:0] registers;

  assign status = {19'd0, pending_passes, next_pass, 1'b0, free_slots, free_slots == 3'd0, irq_status[FRAME],
                   loader_busy, running};

  assign registers[REG_CTRL] = {28'd0, refill, arm, 2'd0};
  assign registers[REG_START_PC] = {24'd0, start_pc};
  assign registers[REG_BANK_REQ] = {24'd0, bank_request};
  assign registers[REG_BANK_STATUS] = {16'd0, loaded, grant};
  assign registers[REG_STATUS] = status;
  assign registers[REG_IRQ_STATUS] = {27'd0, irq_status};
  assign registers[REG_IRQ_ENABLE] = {27'd0, irq_enable};
  assign registers[REG_COMMAND] = 32'd0;
  assign register_data = registers[index];

  always_comb begin
    answer_data = 32'd0;
    if (!access_write && state == PROGRAM_WAIT) begin
      answer_data = program_rdata;
    end else if (!access_write && !program_access) begin
      answer_data = register_data;
    end
  end

  // response
  // ack_toggle, resp_error and resp_rdata share one clock gate whose enable and data come from registers
  // alone, so every copy of the gate loads the whole group or none of it. Outside the crossing's run the
  // acknowledge follows the synchronized request, and the held response changes only with a toggle that
  // answers a new request, with ERROR.
  logic response_clk;

  pea_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (answer || !crossing_run),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!crossing_run) begin
      ack_toggle <= request_level;
      if (request_new) begin
        resp_error <= 1'b1;
        resp_rdata <= 32'd0;
      end
    end else begin
      ack_toggle <= !ack_toggle;
      resp_error <= refused;
      resp_rdata <= answer_data;
    end
  end

endmodule
