`timescale 1ns/1ps

module pea_fourstate_tb;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic pix_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_last;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic [15:0] scan_out;

  integer failures = 0;
  integer cycle;

  always #0.5555 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // every input is held at a known value, so an unknown output comes from the design
  pea dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_valid     (1'b0),
    .pix_data      (128'd0),
    .pix_last      (1'b0),
    .pix_ready     (pix_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic check_controls(input string when);
    // each output on its own, since $isunknown of a concatenation is not reliable in icarus
    if ($isunknown(pix_ready) || $isunknown(res_valid) || $isunknown(res_last) || $isunknown(ahb_hreadyout)
        || $isunknown(ahb_hresp) || $isunknown(irq) || $isunknown(scan_out)) begin
      $display("FOURSTATE unknown control output %s: pix_ready=%b res_valid=%b res_last=%b hreadyout=%b hresp=%b irq=%b scan_out=%h",
               when, pix_ready, res_valid, res_last, ahb_hreadyout, ahb_hresp, irq, scan_out);
      failures = failures + 1;
    end
  endtask

  initial begin
    // both resets held over enough edges of both clocks for the synchronizers to settle
    repeat (8) @(posedge hclk);
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls($sformatf("in reset, core cycle %0d", cycle));
    end
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the async-cleared outputs must be known as soon as the core reset is released
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls($sformatf("at core cycle %0d after reset", cycle));
    end

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d cycles with unknown control outputs", failures);
    $finish;
  end

endmodule
