module trial(input clk, input d, input [15:0] a, output [15:0] q);
  reg [15:0] r [0:23];
  integer i;
  always @(posedge clk) begin
    r[0] <= a ^ {15'b0,d};
    for (i=1;i<24;i=i+1) r[i] <= r[i-1] + {r[i-1][7:0], r[i-1][15:8]};
  end
  assign q = r[23];
endmodule
