module gsu_rr_arbiter #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] mask;
  wire [WIDTH-1:0] request_high;
  wire [WIDTH-1:0] pick_high;
  wire [WIDTH-1:0] pick_low;

  // lowest request above the last grant, else lowest request
  assign request_high = request & mask;
  assign pick_high = request_high & (~request_high + 1'b1);
  assign pick_low = request & (~request + 1'b1);
  assign grant = (|request_high) ? pick_high : pick_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      mask <= {WIDTH{1'b1}};
    end else if (advance && (|request)) begin
      mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
