module gsu_cdc_bus #(
  parameter WIDTH = 32,
  parameter SOURCE_CLEARS = 0
) (
  input  wire             scan_en,
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire [WIDTH-1:0] src_data,

  input  wire             dst_clk,
  input  wire             dst_rst_n,
  output wire [WIDTH-1:0] dst_data,
  output wire             dst_valid,
  output wire             dst_current
);

  reg  [WIDTH-1:0] hold_data;
  reg  [WIDTH-1:0] copy_n;
  wire             snapshot;
  wire             hold_clk;
  wire             copy_clk;
  wire             link_rst_n;
  wire             link_alive_src;
  reg              request;
  reg              snapped;
  reg              ack_stage1;
  reg              ack_sync;

  wire             src_alive_dst;
  wire             src_alive_ok;
  reg              request_stage1;
  reg              request_sync;
  reg              ack;
  wire             capture;
  reg              fresh;
  reg              valid_copy;
  reg              current_copy;

  // The handshake is cleared by a reset of one side only. By default that is the destination (the
  // reading side). With SOURCE_CLEARS it is the source, as the destination sees it after the two
  // synchronizers below, and a reset of the destination then leaves the handshake and the copy
  // running. The link reset clears the destination's toggles and synchronizers at its edges and the
  // source's at once through a reset synchronizer, which holds them until two source edges after
  // the link reset ends.
  assign link_rst_n = SOURCE_CLEARS ? src_alive_ok : dst_rst_n;

  gsu_reset_sync u_link_reset_sync (
    .clk       (src_clk),
    .rst_n_in  (link_rst_n),
    .rst_n_out (link_alive_src)
  );

  // A reset of the source leaves its own toggles running, so nothing in the destination changes
  // at once. The destination learns of it through a reset synchronizer, which catches any pulse,
  // and a two-flop synchronizer after it.
  gsu_reset_sync u_src_reset_sync (
    .clk       (dst_clk),
    .rst_n_in  (src_rst_n),
    .rst_n_out (src_alive_dst)
  );

  gsu_sync u_src_alive_sync (
    .clk      (dst_clk),
    .async_in (src_alive_dst),
    .sync_out (src_alive_ok)
  );

  // source side: snapshot, then toggle request one cycle later
  always @(posedge src_clk or negedge link_alive_src) begin
    if (!link_alive_src) begin
      ack_stage1 <= 1'b0;
      ack_sync <= 1'b0;
    end else begin
      ack_stage1 <= ack;
      ack_sync <= ack_stage1;
    end
  end

  // The holding registers load only while no copy is due. The enable can fall at once when the
  // link reset clears this side; holding registers cut short then are loaded again in
  // full before the next request toggle, since the clear leaves snapped at 0.
  assign snapshot = link_alive_src && !snapped && (ack_sync == request);

  always @(posedge src_clk or negedge link_alive_src) begin
    if (!link_alive_src) begin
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

  // destination side: copy when the request level differs from ack. Every flop here changes only
  // at a destination edge, so the copy's clock gate and the outputs do too.
  always @(posedge dst_clk) begin
    if (!link_rst_n) begin
      request_stage1 <= 1'b0;
      request_sync <= 1'b0;
    end else begin
      request_stage1 <= request;
      request_sync <= request_stage1;
    end
  end

  assign capture = (request_sync != ack);

  always @(posedge dst_clk) begin
    if (!link_rst_n) begin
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

  // After a reset of the source the first copy may still be of holding registers loaded before it;
  // the copy after that was loaded after the acknowledge of the first, so it counts.
  always @(posedge dst_clk) begin
    if (!src_alive_ok) begin
      fresh <= 1'b0;
    end else if (capture) begin
      fresh <= 1'b1;
    end
  end

  // valid: a counted copy since the last reset of either side
  always @(posedge dst_clk) begin
    if (!src_alive_ok || !dst_rst_n) begin
      valid_copy <= 1'b0;
    end else if (capture && fresh) begin
      valid_copy <= 1'b1;
    end
  end

  // current: a counted copy since the last reset of the source; a reset of the destination keeps it
  always @(posedge dst_clk) begin
    if (!src_alive_ok) begin
      current_copy <= 1'b0;
    end else if (capture && fresh) begin
      current_copy <= 1'b1;
    end
  end

  assign dst_valid = valid_copy && src_alive_ok;
  assign dst_current = current_copy && src_alive_ok;

endmodule
