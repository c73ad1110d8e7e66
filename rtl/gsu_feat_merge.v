module gsu_feat_merge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [7:0]    feat_valid,
  input  wire [4095:0] feat_data,
  input  wire [95:0]   feat_lid,
  output reg  [7:0]    feat_credit,

  input  wire          close,
  output reg           done,
  output reg           empty,

  output reg           m_feat_tvalid,
  input  wire          m_feat_tready,
  output wire [511:0]  m_feat_tdata,
  output reg  [12:0]   m_feat_tuser,
  output reg           m_feat_tlast
);

  // input register per slice, one row of {lid, data}
  wire [523:0] row [0:7];
  reg  [7:0]   held;
  wire [7:0]   pop;

  // columns: column c merges slices 2c (north) and 2c+1 (south)
  wire [523:0] column_data [0:3];
  wire [3:0]   column_valid;
  wire [3:0]   column_grant;

  wire         advance;
  wire         marker_ready;
  wire         load;
  reg          close_pending;
  reg  [523:0] selected;
  reg  [511:0] tdata_n;
  wire         output_clk;

  // input registers, refilled only after the credit went back
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_input
      wire         row_clk;
      reg  [523:0] row_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          held[k] <= 1'b0;
        end else if (feat_valid[k]) begin
          held[k] <= 1'b1;
        end else if (pop[k]) begin
          held[k] <= 1'b0;
        end
      end

      gsu_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (feat_valid[k]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_q <= {feat_lid[12*k +: 12], feat_data[512*k +: 512]};
      end

      assign row[k] = row_q;
    end
  endgenerate

  assign advance = !m_feat_tvalid || m_feat_tready;

  // first level: north or south slice of each column
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
      wire [1:0] request;
      wire [1:0] grant;

      // held at zero in reset so the output register loads known values
      assign request = held[2*c +: 2] & {2{rst_n}};
      assign column_valid[c] = |request;

      gsu_rr_arbiter #(.WIDTH(2)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (advance && column_grant[c]),
        .grant   (grant)
      );

      assign pop[2*c] = advance && column_grant[c] && grant[0];
      assign pop[2*c+1] = advance && column_grant[c] && grant[1];
      assign column_data[c] = (row[2*c] & {524{grant[0]}}) | (row[2*c+1] & {524{grant[1]}});
    end
  endgenerate

  // second level: the four columns into the output register
  gsu_rr_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (column_valid),
    .advance (advance),
    .grant   (column_grant)
  );

  integer i;
  always @* begin
    selected = 524'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (column_grant[i]) begin
        selected = selected | column_data[i];
      end
    end
  end

  // end marker once every row has left the input registers
  assign marker_ready = close_pending && !(|held) && !(|feat_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      m_feat_tvalid <= 1'b0;
      m_feat_tlast <= 1'b0;
      m_feat_tuser <= 13'd0;
      close_pending <= 1'b0;
    end else begin
      if (advance) begin
        m_feat_tvalid <= (|column_valid) || marker_ready;
        m_feat_tlast <= marker_ready;
        m_feat_tuser <= marker_ready ? 13'h1000 : {1'b0, selected[523:512]};
      end
      if (advance && marker_ready) begin
        close_pending <= 1'b0;
      end else if (close) begin
        close_pending <= 1'b1;
      end
    end
  end

  // row data stored inverted so the flop's inverted output drives the port
  assign load = (advance && ((|column_valid) || marker_ready)) || !rst_n;

  gsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    tdata_n <= ~selected[511:0];
  end

  assign m_feat_tdata = ~tdata_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      feat_credit <= 8'd0;
      done <= 1'b0;
      empty <= 1'b1;
    end else begin
      feat_credit <= pop;
      done <= m_feat_tvalid && m_feat_tready && m_feat_tlast;
      empty <= !(|held) && !(|feat_valid);
    end
  end

endmodule
