module gsu_edge_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [7:0]   edge_valid,
  input  wire [255:0] edge_data,
  output reg  [7:0]   edge_credit,

  input  wire         close,
  output reg          done,
  output reg          empty,

  output reg          m_edge_tvalid,
  input  wire         m_edge_tready,
  output wire [255:0] m_edge_tdata,
  output reg          m_edge_tlast
);

  // input FIFO per slice, four records each
  wire [31:0] entry [0:31];
  reg  [1:0]  write_ptr [0:7];
  reg  [1:0]  read_ptr [0:7];
  reg  [2:0]  count [0:7];
  wire [7:0]  occupied;
  wire [7:0]  last_record;
  wire [7:0]  pop;
  wire        advance;
  wire        flush_ready;
  wire        load;
  reg         close_pending;
  reg  [255:0] beat;
  reg  [255:0] tdata_n;
  wire        output_clk;

  assign advance = !m_edge_tvalid || m_edge_tready;

  genvar k;
  genvar e;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_fifo
      // held at zero in reset so the output register loads known values
      assign occupied[k] = (count[k] != 3'd0) && rst_n;
      assign last_record[k] = (count[k] <= 3'd1);
      assign pop[k] = advance && occupied[k];

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr[k] <= 2'd0;
          read_ptr[k] <= 2'd0;
          count[k] <= 3'd0;
        end else begin
          if (edge_valid[k]) begin
            write_ptr[k] <= write_ptr[k] + 2'd1;
          end
          if (pop[k]) begin
            read_ptr[k] <= read_ptr[k] + 2'd1;
          end
          if (edge_valid[k] != pop[k]) begin
            count[k] <= edge_valid[k] ? count[k] + 3'd1 : count[k] - 3'd1;
          end
        end
      end

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg  [31:0] entry_q;

        gsu_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (edge_valid[k] && (write_ptr[k] == e)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_q <= edge_data[32*k +: 32];
        end

        assign entry[4*k + e] = entry_q;
      end
    end
  endgenerate

  // slot k of a beat carries the head record of slice k
  integer i;
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      beat[32*i +: 32] = occupied[i] ? entry[{i[2:0], read_ptr[i]}] : 32'd0;
    end
  end

  // the close beat carries whatever is left and no record may follow it
  assign flush_ready = close_pending && (&last_record) && !(|edge_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      m_edge_tvalid <= 1'b0;
      m_edge_tlast <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (advance) begin
        m_edge_tvalid <= (|occupied) || flush_ready;
        m_edge_tlast <= flush_ready;
      end
      if (advance && flush_ready) begin
        close_pending <= 1'b0;
      end else if (close) begin
        close_pending <= 1'b1;
      end
    end
  end

  // beat stored inverted so the flop's inverted output drives the port
  assign load = (advance && ((|occupied) || flush_ready)) || !rst_n;

  gsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    tdata_n <= ~beat;
  end

  assign m_edge_tdata = ~tdata_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_credit <= 8'd0;
      done <= 1'b0;
      empty <= 1'b1;
    end else begin
      edge_credit <= pop;
      done <= m_edge_tvalid && m_edge_tready && m_edge_tlast;
      empty <= !(|occupied) && !(|edge_valid) && !m_edge_tvalid;
    end
  end

endmodule
