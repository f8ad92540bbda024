module pea
  import pea_pkg::*;
#(
  parameter int PE_ROWS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  input  logic         pix_last,
  output logic         pix_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_last,
  input  logic         res_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  logic rst_n;

  pea_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(rst_n)
  );

  // host crossing
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        req_toggle;
  logic        ack_toggle;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        core_ready;
  logic        irq_level;

  pea_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .req_toggle(req_toggle),
    .ack_toggle(ack_toggle),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata),
    .core_ready(core_ready),
    .irq_level (irq_level)
  );

  // control
  logic               start;
  logic [7:0]         start_pc;
  logic               halt_request;
  logic               running;
  logic               signal_event;
  logic               halted_event;
  logic               program_request;
  logic               program_write;
  logic [7:0]         program_addr;
  logic [31:0]        program_wdata;
  logic               program_ack;
  logic [31:0]        program_rdata;
  logic [7:0]         grant;
  logic [7:0]         release_request;
  logic [7:0]         loaded;
  logic               refill;
  logic               error_clear;
  logic [7:0]         loader_active;
  logic [2:0]         loader_bank;
  logic               row_done;
  logic               frame_error;
  logic               loader_busy;
  logic [2:0]         free_slots;
  logic [2:0]         pending_passes;
  logic [1:0]         next_pass;
  logic               full_event;
  logic [PE_ROWS-1:0] array_enable;
  logic [PE_ROWS-1:0] loader_enable;

  pea_control #(.PE_ROWS(PE_ROWS)) u_control (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .req_toggle     (req_toggle),
    .ack_toggle     (ack_toggle),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .core_ready     (core_ready),
    .irq_level      (irq_level),
    .start          (start),
    .start_pc       (start_pc),
    .halt_request   (halt_request),
    .running        (running),
    .signal_event   (signal_event),
    .halted_event   (halted_event),
    .program_request(program_request),
    .program_write  (program_write),
    .program_addr   (program_addr),
    .program_wdata  (program_wdata),
    .program_ack    (program_ack),
    .program_rdata  (program_rdata),
    .grant          (grant),
    .release_request(release_request),
    .loaded         (loaded),
    .refill         (refill),
    .error_clear    (error_clear),
    .loader_active  (loader_active),
    .loader_bank    (loader_bank),
    .row_done       (row_done),
    .frame_error    (frame_error),
    .loader_busy    (loader_busy),
    .free_slots     (free_slots),
    .pending_passes (pending_passes),
    .next_pass      (next_pass),
    .full_event     (full_event),
    .array_enable   (array_enable),
    .loader_enable  (loader_enable)
  );

  // sequencer
  logic   slot_free;
  logic   collect_start;
  issue_t issue;

  pea_sequencer #(.PE_ROWS(PE_ROWS)) u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_pc       (start_pc),
    .halt_request   (halt_request),
    .running        (running),
    .signal_event   (signal_event),
    .halted_event   (halted_event),
    .program_request(program_request),
    .program_write  (program_write),
    .program_addr   (program_addr),
    .program_wdata  (program_wdata),
    .program_ack    (program_ack),
    .program_rdata  (program_rdata),
    .slot_free      (slot_free),
    .collect_start  (collect_start),
    .issue          (issue)
  );

  // window loader
  logic         load_write;
  logic [2:0]   load_row;
  logic [7:0]   load_addr;
  logic [127:0] load_data;

  pea_loader #(.PE_ROWS(PE_ROWS)) u_loader (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .pix_ready      (pix_ready),
    .grant          (grant),
    .release_request(release_request),
    .loaded         (loaded),
    .refill         (refill),
    .error_clear    (error_clear),
    .load_write     (load_write),
    .load_row       (load_row),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .active_banks   (loader_active),
    .bank           (loader_bank),
    .row_done       (row_done),
    .frame_error    (frame_error),
    .busy           (loader_busy)
  );

  // PE rows
  logic [PE_ROWS-1:0][63:0] row_news;
  logic [8*PE_ROWS-1:0]     west_news;

  for (genvar k = 0; k < PE_ROWS; k++) begin : gen_row
    logic [63:0] north_news;
    logic [63:0] south_news;
    logic        row_load_write;

    if (k == 0) begin : gen_north_edge
      assign north_news = 64'd0;
    end else begin : gen_north
      assign north_news = row_news[k-1];
    end

    if (k == PE_ROWS - 1) begin : gen_south_edge
      assign south_news = 64'd0;
    end else begin : gen_south
      assign south_news = row_news[k+1];
    end

    assign row_load_write = load_write && load_row == 3'(k);

    pea_row #(.ROW(k), .PE_ROWS(PE_ROWS)) u_row (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue        (issue),
      .array_enable (array_enable[k]),
      .loader_enable(loader_enable[k]),
      .load_write   (row_load_write),
      .load_addr    (load_addr),
      .load_data    (load_data),
      .north_news   (north_news),
      .south_news   (south_news),
      .news         (row_news[k]),
      .west_news    (west_news[8*k +: 8])
    );
  end

  // result reducer
  pea_reducer #(.PE_ROWS(PE_ROWS)) u_reducer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .collect_start (collect_start),
    .west_news     (west_news),
    .slot_free     (slot_free),
    .free_slots    (free_slots),
    .pending_passes(pending_passes),
    .next_pass     (next_pass),
    .full_event    (full_event),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ready     (res_ready)
  );

endmodule
