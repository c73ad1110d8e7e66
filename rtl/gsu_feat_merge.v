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
  output reg  [511:0]  m_feat_tdata,
  output reg  [12:0]   m_feat_tuser,
  output reg           m_feat_tlast
);

  // input FIFO per slice, two rows of {lid, data}
  wire [523:0] fifo_head [0:7];
  reg  [7:0]   write_ptr;
  reg  [7:0]   read_ptr;
  reg  [1:0]   count [0:7];
  wire [7:0]   occupied;
  wire [7:0]   pop;

  // column registers, column c merges slices c and c+4
  wire [523:0] column_data [0:3];
  reg  [3:0]   column_valid;
  wire [3:0]   column_free;
  wire [3:0]   column_grant;
  wire [3:0]   column_taken;

  wire         advance;
  wire         marker_ready;
  reg          close_pending;
  reg  [523:0] selected;
  wire         output_clk;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_fifo
      wire         entry0_clk;
      wire         entry1_clk;
      reg  [523:0] entry0;
      reg  [523:0] entry1;

      assign occupied[k] = (count[k] != 2'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr[k] <= 1'b0;
          read_ptr[k] <= 1'b0;
          count[k] <= 2'd0;
        end else begin
          if (feat_valid[k]) begin
            write_ptr[k] <= !write_ptr[k];
          end
          if (pop[k]) begin
            read_ptr[k] <= !read_ptr[k];
          end
          if (feat_valid[k] != pop[k]) begin
            count[k] <= feat_valid[k] ? count[k] + 2'd1 : count[k] - 2'd1;
          end
        end
      end

      // row storage is clocked only on a write
      gsu_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (feat_valid[k] && !write_ptr[k]),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
      );

      gsu_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (feat_valid[k] && write_ptr[k]),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk) begin
        entry0 <= {feat_lid[12*k +: 12], feat_data[512*k +: 512]};
      end

      always @(posedge entry1_clk) begin
        entry1 <= {feat_lid[12*k +: 12], feat_data[512*k +: 512]};
      end

      assign fifo_head[k] = read_ptr[k] ? entry1 : entry0;
    end
  endgenerate

  // first level: north and south slice of each column
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
      wire [1:0]   grant;
      wire         column_clk;
      reg  [523:0] column_q;

      assign column_free[c] = !column_valid[c] || column_taken[c];

      gsu_rr_arbiter #(.WIDTH(2)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request ({occupied[c+4], occupied[c]}),
        .advance (column_free[c]),
        .grant   (grant)
      );

      assign pop[c] = grant[0] && column_free[c];
      assign pop[c+4] = grant[1] && column_free[c];

      always @(posedge clk) begin
        if (!rst_n) begin
          column_valid[c] <= 1'b0;
        end else if (column_free[c]) begin
          column_valid[c] <= |grant;
        end
      end

      gsu_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_free[c] && (|grant)),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always @(posedge column_clk) begin
        column_q <= grant[0] ? fifo_head[c] : fifo_head[c+4];
      end

      assign column_data[c] = column_q;
    end
  endgenerate

  // second level: the four columns into the output register
  assign advance = !m_feat_tvalid || m_feat_tready;

  gsu_rr_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (column_valid),
    .advance (advance),
    .grant   (column_grant)
  );

  assign column_taken = column_grant & {4{advance}};

  integer i;
  always @* begin
    selected = 524'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (column_grant[i]) begin
        selected = selected | column_data[i];
      end
    end
  end

  // end marker once every row has passed the columns
  assign marker_ready = close_pending && !(|occupied) && !(|feat_valid) && !(|column_valid);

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

  gsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && ((|column_valid) || marker_ready)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    m_feat_tdata <= selected[511:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      feat_credit <= 8'd0;
      done <= 1'b0;
      empty <= 1'b1;
    end else begin
      feat_credit <= pop;
      done <= m_feat_tvalid && m_feat_tready && m_feat_tlast;
      empty <= !(|occupied) && !(|feat_valid) && !(|column_valid);
    end
  end

endmodule
