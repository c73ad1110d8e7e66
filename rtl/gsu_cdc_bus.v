module gsu_cdc_bus #(
  parameter             WIDTH       = 32,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire [WIDTH-1:0] src_data,

  input  wire             dst_clk,
  input  wire             dst_rst_n,
  output reg  [WIDTH-1:0] dst_data,
  output reg              dst_valid,
  output reg              dst_current
);

  reg  [WIDTH-1:0] hold_data;
  reg              request;
  reg              snapped;
  wire             ack_sync;

  reg              ack;
  reg  [1:0]       copies;
  wire             request_sync;
  wire             src_alive_sync;
  wire             capture;

  // source side: snapshot, then toggle request one cycle later
  gsu_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (src_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      snapped <= 1'b0;
      hold_data <= RESET_VALUE;
    end else if (snapped) begin
      request <= !request;
      snapped <= 1'b0;
    end else if (ack_sync == request) begin
      hold_data <= src_data;
      snapped <= 1'b1;
    end
  end

  // destination side: copy when the request level differs from ack
  gsu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (dst_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  gsu_sync #(.WIDTH(1)) u_src_alive_sync (
    .clk      (dst_clk),
    .async_in (src_rst_n),
    .sync_out (src_alive_sync)
  );

  assign capture = (request_sync != ack);

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
      dst_data <= RESET_VALUE;
    end else if (capture) begin
      ack <= request_sync;
      dst_data <= hold_data;
    end
  end

  // the first copy after reset can be torn when the source was mid-snapshot, so the second one counts
  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      copies <= 2'd0;
      dst_valid <= 1'b0;
    end else if (capture && !dst_valid) begin
      copies <= copies + 2'd1;
      dst_valid <= (copies == 2'd1);
    end
  end

  // cleared while the source is in reset, set again by the next copy
  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_current <= 1'b0;
    end else if (!src_alive_sync) begin
      dst_current <= 1'b0;
    end else if (capture) begin
      dst_current <= 1'b1;
    end
  end

endmodule
