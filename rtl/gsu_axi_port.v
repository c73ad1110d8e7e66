module gsu_axi_port (
  input  wire           clk,
  input  wire           rst_n,

  input  wire [3:0]     ar_valid,
  input  wire [159:0]   ar_addr,
  input  wire [47:0]    ar_id,
  input  wire [3:0]     ar_len,
  output reg  [3:0]     ar_credit,

  output reg            r_valid,
  output reg  [511:0]   r_data,
  output reg  [11:0]    r_id,
  output reg  [1:0]     r_resp,
  output reg            r_last,

  output reg            m_axi_arvalid,
  input  wire           m_axi_arready,
  output reg  [39:0]    m_axi_araddr,
  output reg  [11:0]    m_axi_arid,
  output reg  [7:0]     m_axi_arlen,
  output wire [2:0]     m_axi_arsize,
  output wire [1:0]     m_axi_arburst,
  input  wire           m_axi_rvalid,
  output reg            m_axi_rready,
  input  wire [511:0]   m_axi_rdata,
  input  wire [11:0]    m_axi_rid,
  input  wire [1:0]     m_axi_rresp,
  input  wire           m_axi_rlast
);

  // per slice AR queue of {len, id, addr}
  reg  [52:0] queue_data [0:15];
  reg  [1:0]  write_ptr [0:3];
  reg  [1:0]  read_ptr [0:3];
  reg  [2:0]  count [0:3];
  wire [3:0]  occupied;
  wire [3:0]  grant;
  wire [3:0]  pop;
  wire        advance;
  reg  [52:0] selected;

  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;

  assign advance = !m_axi_arvalid || m_axi_arready;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_queue
      assign occupied[k] = (count[k] != 3'd0);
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

      always @(posedge clk) begin
        if (ar_valid[k]) begin
          queue_data[4*k + write_ptr[k]] <= {ar_len[k], ar_id[12*k +: 12], ar_addr[40*k +: 40]};
        end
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
  always @* begin
    selected = 53'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (grant[i]) begin
        selected = selected | queue_data[{i[1:0], read_ptr[i]}];
      end
    end
  end

  // AR output register
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (advance) begin
      m_axi_arvalid <= |occupied;
    end
  end

  always @(posedge clk) begin
    if (advance && (|occupied)) begin
      m_axi_araddr <= selected[39:0];
      m_axi_arid <= selected[51:40];
      m_axi_arlen <= {7'd0, selected[52]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_credit <= 4'd0;
    end else begin
      ar_credit <= pop;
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

  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      r_data <= m_axi_rdata;
      r_id <= m_axi_rid;
      r_resp <= m_axi_rresp;
      r_last <= m_axi_rlast;
    end
  end

endmodule
