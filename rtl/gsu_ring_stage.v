module gsu_ring_stage #(
  parameter WIDTH = 528
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule
