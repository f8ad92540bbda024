module pea_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic        req_toggle,
  input  logic        ack_toggle,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        core_ready,
  input  logic        irq_level
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // synchronizers from the core
  logic ack_level;
  logic ready;
  logic irq_synced;

  pea_sync #(.WIDTH(1)) u_ack_sync (
    .clk(hclk),
    .d  (ack_toggle),
    .q  (ack_level)
  );

  pea_sync #(.WIDTH(1)) u_ready_sync (
    .clk(hclk),
    .d  (core_ready),
    .q  (ready)
  );

  pea_sync #(.WIDTH(1)) u_irq_sync (
    .clk(hclk),
    .d  (irq_level),
    .q  (irq_synced)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // address phase
  logic        accept;
  logic        mapped;
  logic        legal;
  logic        phase_clk;
  logic [11:2] phase_addr;
  logic        phase_write;

  assign accept = hsel && hready && htrans[1];
  assign mapped = haddr[11:10] == 2'b01 || haddr[11:5] == 7'd0;
  assign legal = hsize == SIZE_WORD && haddr[1:0] == 2'd0 && mapped && ready;

  pea_clock_gate u_phase_gate (
    .clk        (hclk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_addr <= haddr[11:2];
    phase_write <= hwrite;
  end

  // data phase
  logic [1:0]  state;
  logic        first;
  logic        idle;
  logic        launch;
  logic        answered;
  logic        write_clk;
  logic [31:0] write_data;

  // hresetn reaches the launch, the clear and the state that decides them through one register, so that
  // every copy of the held-field gate sees the same enable at an edge and the launch never trusts a state
  // that only some of its flip-flops reset. hreadyout takes hresetn directly, as the bus needs, and is low
  // in every state but IDLE, so a high hreadyout outside IDLE can only be a reset that it saw first. While
  // either register shows a reset, the state steps as from IDLE, so an access that the bus takes in the
  // first cycle after release is taken here too. The launch waits for the second data-phase cycle, so that
  // a reset asserted close to the address-phase edge, where the master's outputs may already be moving, is
  // in one of the two registers before any launch.
  logic       host_run;
  logic [1:0] current;

  always_ff @(posedge hclk) begin
    host_run <= hresetn;
  end

  assign current = host_run && !hreadyout ? state : IDLE;
  assign idle = req_toggle == ack_level;
  assign launch = current == WAIT && !first && ready && idle;
  assign answered = hresetn && current == BUSY && ready && idle;

  always_ff @(posedge hclk) begin
    first <= current == IDLE && accept && legal;
    case (current)
      IDLE: begin
        if (accept && legal) begin
          state <= WAIT;
          hreadyout <= 1'b0;
          hresp <= 1'b0;
        end else if (accept) begin
          state <= ERROR;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      end
      ERROR: begin
        state <= IDLE;
        hreadyout <= 1'b1;
      end
      WAIT: begin
        if (!ready) begin
          state <= ERROR;
          hresp <= 1'b1;
        end else if (launch) begin
          state <= BUSY;
        end
      end
      default: begin
        if (!ready) begin
          state <= ERROR;
          hresp <= 1'b1;
        end else if (idle && resp_error) begin
          state <= ERROR;
          hresp <= 1'b1;
        end else if (idle) begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      end
    endcase
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // write data is taken in the first data-phase cycle, even when the crossing is still busy
  pea_clock_gate u_write_gate (
    .clk        (hclk),
    .enable     (first && phase_write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hwdata;
  end

  // request toggle and held fields, left alone by a host reset while the core runs
  // The toggle and the held fields share one clock gate whose enable and data come from registers alone.
  // The synchronized core-ready bit chooses what they load: the next access while the core is ready
  // (launch needs it), a clear while it is not (held_reset needs it low).
  logic held_reset;
  logic held_clk;

  assign held_reset = !host_run && !ready;

  pea_clock_gate u_held_gate (
    .clk        (hclk),
    .enable     (launch || held_reset),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!ready) begin
      req_toggle <= 1'b0;
      req_addr <= 10'd0;
      req_write <= 1'b0;
      req_wdata <= 32'd0;
    end else begin
      req_toggle <= !req_toggle;
      req_addr <= phase_addr;
      req_write <= phase_write;
      req_wdata <= write_data;
    end
  end

  // read data, taken once the acknowledge is seen
  logic read_clk;

  pea_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     (answered || !hresetn),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= resp_rdata;
    end
  end

endmodule
