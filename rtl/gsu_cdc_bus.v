module gsu_cdc_bus #(
  parameter WIDTH = 32
) (
  input  wire             scan_en,
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire [WIDTH-1:0] src_data,

  input  wire             dst_clk,
  input  wire             dst_rst_n,
  output wire [WIDTH-1:0] dst_data,
  output reg              dst_valid,
  output reg              dst_current
);

  reg  [WIDTH-1:0] hold_data;
  reg  [WIDTH-1:0] copy_n;
  wire             snapshot;
  wire             hold_clk;
  wire             copy_clk;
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

  assign snapshot = src_rst_n && !snapped && (ack_sync == request);

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      snapped <= 1'b0;
    end else if (snapped) begin
      request <= !request;
      snapped <= 1'b0;
    end else if (ack_sync == request) begin
      snapped <= 1'b1;
    end
  end

  // data registers have no reset, dst_valid and dst_current tell when the copy counts
  gsu_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= src_data;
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
    end else if (capture) begin
      ack <= request_sync;
    end
  end

  // the copy is stored inverted so the flop's inverted output drives dst_data
  gsu_clock_gate u_copy_gate (
    .clk         (dst_clk),
    .enable      (dst_rst_n && capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_n <= ~hold_data;
  end

  assign dst_data = ~copy_n;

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
