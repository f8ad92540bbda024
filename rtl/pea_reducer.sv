module pea_reducer #(
  parameter int PE_ROWS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 collect_start,
  input  logic [8*PE_ROWS-1:0] west_news,
  output logic                 slot_free,
  output logic [2:0]           free_slots,
  output logic [2:0]           pending_passes,
  output logic [1:0]           next_pass,
  output logic                 full_event,
  output logic                 res_valid,
  output logic [63:0]          res_data,
  output logic                 res_last,
  input  logic                 res_ready
);

  localparam logic [6:0] LAST_STEP = 7'(62 + PE_ROWS);
  localparam logic [5:0] LAST_RECORD = 6'(8 * PE_ROWS - 1);

  // collect steps arrive two cycles after their issue
  logic       start_delayed;
  logic [1:0] start_pass;
  logic       arriving;
  logic [6:0] step;
  logic [1:0] collect_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      start_pass <= 2'd0;
      arriving <= 1'b0;
      step <= 7'd0;
      collect_pass <= 2'd0;
    end else begin
      start_delayed <= collect_start;
      start_pass <= next_pass;
      if (start_delayed) begin
        arriving <= 1'b1;
        step <= 7'd0;
        collect_pass <= start_pass;
      end else if (arriving) begin
        arriving <= step != LAST_STEP;
        step <= step + 7'd1;
      end
    end
  end

  // record assembly: byte b of every record waits in lane b for 7 - b steps, so the lanes hold
  // exactly the bytes of the eight records in flight
  logic [7:0] news_byte [8];
  logic [7:0] record_byte [7];
  logic       lane_clk;

  for (genvar row = 0; row < 8; row++) begin : gen_news
    if (row < PE_ROWS) begin : gen_present
      assign news_byte[row] = west_news[8*row +: 8];
    end else begin : gen_absent
      assign news_byte[row] = 8'd0;
    end
  end

  pea_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar b = 0; b < 7; b++) begin : gen_lane
    localparam int DEPTH = 7 - b;
    localparam int WIDTH = (b == 6) ? 6 : 8;
    logic [2:0]       source;
    logic [WIDTH-1:0] lane [DEPTH];

    assign source = step[2:0] - 3'(b);

    always_ff @(posedge lane_clk) begin
      lane[0] <= news_byte[source][WIDTH-1:0];
      for (int i = 1; i < DEPTH; i++) begin
        lane[i] <= lane[i-1];
      end
    end

    assign record_byte[b] = 8'(lane[DEPTH-1]);
  end

  // record complete: row (step - 7) mod 8, column (step - 7) div 8
  logic [5:0]  record_index;
  logic [2:0]  record_row;
  logic [2:0]  record_column;
  logic        record_done;
  logic [56:0] record;

  assign record_index = step[5:0] - 6'd7;
  assign record_row = record_index[2:0];
  assign record_column = record_index[5:3];
  assign record_done = arriving && step >= 7'd7 && 32'(record_row) < PE_ROWS;
  assign record = {news_byte[record_row][0], collect_pass, record_byte[6][5:0], record_byte[5], record_byte[4],
                   record_byte[3], record_byte[2], record_byte[1], record_byte[0]};

  // store write in the following cycle
  logic        write_valid;
  logic        write_last;
  logic [7:0]  write_addr;
  logic [56:0] write_data;
  logic        write_clk;

  pea_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {collect_pass, record_row, record_column};
    write_data <= record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= record_done;
      write_last <= record_done && step == LAST_STEP;
    end
  end

  // drain reads, oldest pass first; the drain pauses while a pass is collected
  logic       collecting;
  logic       read_go;
  logic       read_last;
  logic [1:0] drain_slot;
  logic [5:0] drain_record;
  logic [2:0] unread_passes;
  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] held;
  logic       pass_drained;
  logic       pop;
  logic       spare_valid;

  // the read is issued only if its record will find a place two edges later, counting the
  // record that the port hands over in this cycle
  assign collecting = collect_start || start_delayed || arriving || write_valid;
  assign pop = res_valid && res_ready;
  assign held = 2'(res_valid) + 2'(spare_valid) + 2'(fetch_valid);
  assign read_go = unread_passes != 3'd0 && !collecting && (held <= 2'd1 || (held == 2'd2 && pop));
  assign read_last = drain_record == LAST_RECORD;
  assign pass_drained = pop && res_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_slot <= 2'd0;
      drain_record <= 6'd0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      fetch_last <= read_go && read_last;
      if (read_go) begin
        if (read_last) begin
          drain_record <= 6'd0;
          drain_slot <= drain_slot + 2'd1;
        end else begin
          drain_record <= drain_record + 6'd1;
        end
      end
    end
  end

  logic [63:0] store_rdata;

  pea_result_store u_result_store (
    .clk    (clk),
    .enable ((write_valid || read_go) && rst_n),
    .write  (write_valid),
    .addr   (write_valid ? write_addr : {drain_slot, drain_record}),
    .wdata  ({7'd0, write_data}),
    .rdata  (store_rdata)
  );

  // pass slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 3'd4;
      pending_passes <= 3'd0;
      unread_passes <= 3'd0;
      next_pass <= 2'd0;
      full_event <= 1'b0;
    end else begin
      free_slots <= free_slots - 3'(collect_start) + 3'(pass_drained);
      pending_passes <= pending_passes + 3'(write_last) - 3'(pass_drained);
      unread_passes <= unread_passes + 3'(write_last) - 3'(read_go && read_last);
      next_pass <= next_pass + 2'(collect_start);
      full_event <= collect_start && free_slots == 3'd1;
    end
  end

  assign slot_free = free_slots != 3'd0;

  // two-entry skid buffer; the head is the port register
  logic [63:0] spare_data;
  logic        spare_last;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;

  assign head_load = (!res_valid || res_ready) && (spare_valid || fetch_valid);
  assign spare_load = fetch_valid && res_valid && (spare_valid || !res_ready);

  pea_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= spare_valid ? spare_data : store_rdata;
    if (!rst_n) begin
      res_last <= 1'b0;
    end else begin
      res_last <= spare_valid ? spare_last : fetch_last;
    end
  end

  pea_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= store_rdata;
    spare_last <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load || (spare_valid && !res_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= spare_valid || fetch_valid || (res_valid && !res_ready);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!collect_start || slot_free)
        else $error("collect started with no free slot");
      assert (!collect_start || (!start_delayed && (!arriving || step >= LAST_STEP - 7'd1)))
        else $error("collect started over the previous one");
      assert (!spare_valid || res_valid)
        else $error("skid entry without a head");
      assert (!(fetch_valid && spare_valid && !res_ready))
        else $error("skid buffer overflow");
    end
  end

endmodule
