module gsu_axi_port (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  input  wire [3:0]     ar_valid,
  // reads are 64-byte aligned and ARID[11:10] is the slice index, both restored at the output
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [159:0]   ar_addr,
  input  wire [47:0]    ar_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]     ar_len,
  output reg  [3:0]     ar_credit,

  output reg            r_valid,
  output reg  [511:0]   r_data,
  output reg  [11:0]    r_id,
  output reg  [1:0]     r_resp,
  output reg            r_last,

  output reg            m_axi_arvalid,
  input  wire           m_axi_arready,
  output wire [39:0]    m_axi_araddr,
  output wire [11:0]    m_axi_arid,
  output wire [7:0]     m_axi_arlen,
  output wire [2:0]     m_axi_arsize,
  output wire [1:0]     m_axi_arburst,
  input  wire           m_axi_rvalid,
  output reg            m_axi_rready,
  input  wire [511:0]   m_axi_rdata,
  input  wire [11:0]    m_axi_rid,
  input  wire [1:0]     m_axi_rresp,
  input  wire           m_axi_rlast
);

  // per slice AR queue of {len, id[9:0], addr[39:6]}
  wire [44:0] entry [0:15];
  reg  [1:0]  write_ptr [0:3];
  reg  [1:0]  read_ptr [0:3];
  reg  [2:0]  count [0:3];
  wire [3:0]  occupied;
  wire [3:0]  grant;
  wire [3:0]  pop;
  wire        advance;
  wire        load;
  reg  [44:0] selected;
  reg  [46:0] ar_q;
  wire        ar_clk;
  wire        r_clk;

  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;

  assign advance = !m_axi_arvalid || m_axi_arready;

  genvar k;
  genvar e;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_queue
      // held at zero in reset so the AR output register loads known values
      assign occupied[k] = (count[k] != 3'd0) && rst_n;
      assign pop[k] = grant[k] && advance;

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr[k] <= 2'd0;
          read_ptr[k] <= 2'd0;
          count[k] <= 3'd0;
        end else begin
          if (ar_valid[k]) begin
            write_ptr[k] <= write_ptr[k] + 2'd1;
          end
          if (pop[k]) begin
            read_ptr[k] <= read_ptr[k] + 2'd1;
          end
          if (ar_valid[k] != pop[k]) begin
            count[k] <= ar_valid[k] ? count[k] + 3'd1 : count[k] - 3'd1;
          end
        end
      end

      for (e = 0; e < 4; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg  [44:0] entry_q;

        gsu_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (ar_valid[k] && (write_ptr[k] == e)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_q <= {ar_len[k], ar_id[12*k +: 10], ar_addr[40*k+6 +: 34]};
        end

        assign entry[4*k + e] = entry_q;
      end
    end
  endgenerate

  gsu_rr_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (occupied),
    .advance (advance),
    .grant   (grant)
  );

  integer i;
  integer j;
  always @* begin
    selected = 45'd0;
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        if (grant[i] && (read_ptr[i] == j[1:0])) begin
          selected = selected | entry[4*i + j];
        end
      end
    end
  end

  // AR output register, also loaded in reset
  assign load = (advance && (|occupied)) || !rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (advance) begin
      m_axi_arvalid <= |occupied;
    end
  end

  gsu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always @(posedge ar_clk) begin
    ar_q <= {grant[3] || grant[2], grant[3] || grant[1], selected};
  end

  assign m_axi_araddr = {ar_q[33:0], 6'd0};
  assign m_axi_arid = {ar_q[46:45], ar_q[43:34]};
  assign m_axi_arlen = {7'd0, ar_q[44]};

  // The credit returns at the AR handshake, which tells the slice that its oldest read is outstanding.
  // It reaches the slice no later than a beat of that read, since both take one register here.
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_credit <= 4'd0;
    end else begin
      ar_credit <= (m_axi_arvalid && m_axi_arready) ? (4'd1 << ar_q[46:45]) : 4'd0;
    end
  end

  // R register, broadcast to the four slices
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  gsu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid && m_axi_rready),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_data <= m_axi_rdata;
    r_id <= m_axi_rid;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

endmodule
