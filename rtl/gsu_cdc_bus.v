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
  wire             dst_alive_src;
  reg              request;
  reg              snapped;
  reg              ack_stage1;
  reg              ack_sync;

  wire             src_alive_dst;
  reg              ack;
  reg              request_stage1;
  reg              request_sync;
  wire             capture;

  // A reset of either side clears the toggles and synchronizers of both sides, so that no toggle
  // from before it is taken as a transfer or an acknowledge. The other side learns of it through a
  // reset synchronizer, which catches any pulse and clears at once; the own reset acts at the next edge.
  gsu_reset_sync u_dst_reset_sync (
    .clk       (src_clk),
    .rst_n_in  (dst_rst_n),
    .rst_n_out (dst_alive_src)
  );

  gsu_reset_sync u_src_reset_sync (
    .clk       (dst_clk),
    .rst_n_in  (src_rst_n),
    .rst_n_out (src_alive_dst)
  );

  // source side: snapshot, then toggle request one cycle later
  always @(posedge src_clk or negedge dst_alive_src) begin
    if (!dst_alive_src) begin
      ack_stage1 <= 1'b0;
      ack_sync <= 1'b0;
    end else if (!src_rst_n) begin
      ack_stage1 <= 1'b0;
      ack_sync <= 1'b0;
    end else begin
      ack_stage1 <= ack;
      ack_sync <= ack_stage1;
    end
  end

  assign snapshot = src_rst_n && dst_alive_src && !snapped && (ack_sync == request);

  always @(posedge src_clk or negedge dst_alive_src) begin
    if (!dst_alive_src) begin
      request <= 1'b0;
      snapped <= 1'b0;
    end else if (!src_rst_n) begin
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
  always @(posedge dst_clk or negedge src_alive_dst) begin
    if (!src_alive_dst) begin
      request_stage1 <= 1'b0;
      request_sync <= 1'b0;
    end else if (!dst_rst_n) begin
      request_stage1 <= 1'b0;
      request_sync <= 1'b0;
    end else begin
      request_stage1 <= request;
      request_sync <= request_stage1;
    end
  end

  assign capture = (request_sync != ack);

  always @(posedge dst_clk or negedge src_alive_dst) begin
    if (!src_alive_dst) begin
      ack <= 1'b0;
    end else if (!dst_rst_n) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= request_sync;
    end
  end

  // the copy is stored inverted so the flop's inverted output drives dst_data
  gsu_clock_gate u_copy_gate (
    .clk         (dst_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_n <= ~hold_data;
  end

  assign dst_data = ~copy_n;

  // valid: copied since the last reset of either side
  always @(posedge dst_clk or negedge src_alive_dst) begin
    if (!src_alive_dst) begin
      dst_valid <= 1'b0;
    end else if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else if (capture) begin
      dst_valid <= 1'b1;
    end
  end

  // current: copied since the last reset of the source; a reset of the destination keeps the copy
  always @(posedge dst_clk or negedge src_alive_dst) begin
    if (!src_alive_dst) begin
      dst_current <= 1'b0;
    end else if (capture) begin
      dst_current <= 1'b1;
    end
  end

endmodule
