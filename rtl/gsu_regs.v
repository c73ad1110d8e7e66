module gsu_regs (
  input  wire        hclk,
  input  wire        hrst_n,
  input  wire        scan_en,
  input  wire        ahb_hsel,
  // byte lanes and the SEQ/NONSEQ distinction do not matter here
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  input  wire        clk,
  input  wire        rst_n,
  output wire        reg_valid,
  output wire        reg_enable,
  output wire        reg_feat_en,
  output wire        reg_two_hop,
  output wire [4:0]  reg_fanout0,
  output wire [4:0]  reg_fanout1,
  output wire [39:0] reg_rowptr_base,
  output wire [39:0] reg_colidx_base,
  output wire [39:0] reg_feat_base,
  output wire [31:0] reg_batch_seed,

  input  wire        status_ready,
  input  wire        status_batch_open,
  input  wire [15:0] status_batches_done,
  input  wire [2:0]  status_last_errors,
  input  wire [15:0] status_last_overflow
);

  localparam [3:0] ADDR_CTRL          = 4'h0;
  localparam [3:0] ADDR_FANOUT        = 4'h1;
  localparam [3:0] ADDR_ROWPTR_LO     = 4'h2;
  localparam [3:0] ADDR_ROWPTR_HI     = 4'h3;
  localparam [3:0] ADDR_COLIDX_LO     = 4'h4;
  localparam [3:0] ADDR_COLIDX_HI     = 4'h5;
  localparam [3:0] ADDR_FEAT_LO       = 4'h6;
  localparam [3:0] ADDR_FEAT_HI       = 4'h7;
  localparam [3:0] ADDR_BATCH_SEED    = 4'h8;
  localparam [3:0] ADDR_STATUS        = 4'h9;
  localparam [3:0] ADDR_LAST_ERRORS   = 4'hA;
  localparam [3:0] ADDR_LAST_OVERFLOW = 4'hB;
  localparam [3:0] ADDR_ID            = 4'hF;

  reg  [2:0]   ctrl;
  reg  [4:0]   fanout0;
  reg  [4:0]   fanout1;
  reg  [31:0]  rowptr_lo;
  reg  [7:0]   rowptr_hi;
  reg  [31:0]  colidx_lo;
  reg  [7:0]   colidx_hi;
  reg  [31:0]  feat_lo;
  reg  [7:0]   feat_hi;
  reg  [31:0]  batch_seed;

  reg  [2:0]   ctrl_next;
  reg  [4:0]   fanout0_next;
  reg  [4:0]   fanout1_next;
  reg  [31:0]  rowptr_lo_next;
  reg  [7:0]   rowptr_hi_next;
  reg  [31:0]  colidx_lo_next;
  reg  [7:0]   colidx_hi_next;
  reg  [31:0]  feat_lo_next;
  reg  [7:0]   feat_hi_next;
  reg  [31:0]  batch_seed_next;

  reg          write_pending;
  reg  [3:0]   write_index;
  wire         access;
  wire         in_range;
  wire [3:0]   read_index;
  reg  [31:0]  read_value;

  wire [164:0] config_copy;

  wire [36:0]  status_copy;
  wire         status_current;
  wire [36:0]  status_view;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign in_range = (ahb_haddr[11:6] == 6'd0);
  assign read_index = ahb_haddr[5:2];

  always @(posedge hclk) begin
    if (!hrst_n) begin
      write_pending <= 1'b0;
      write_index <= 4'd0;
    end else begin
      write_pending <= access && ahb_hwrite && in_range && (ahb_hsize == 3'd2);
      write_index <= read_index;
    end
  end

  // data phase writes
  always @* begin
    ctrl_next = ctrl;
    fanout0_next = fanout0;
    fanout1_next = fanout1;
    rowptr_lo_next = rowptr_lo;
    rowptr_hi_next = rowptr_hi;
    colidx_lo_next = colidx_lo;
    colidx_hi_next = colidx_hi;
    feat_lo_next = feat_lo;
    feat_hi_next = feat_hi;
    batch_seed_next = batch_seed;
    if (write_pending) begin
      case (write_index)
        ADDR_CTRL: ctrl_next = ahb_hwdata[2:0];
        ADDR_FANOUT: begin
          fanout0_next = ahb_hwdata[4:0];
          fanout1_next = ahb_hwdata[12:8];
        end
        ADDR_ROWPTR_LO: rowptr_lo_next = ahb_hwdata;
        ADDR_ROWPTR_HI: rowptr_hi_next = ahb_hwdata[7:0];
        ADDR_COLIDX_LO: colidx_lo_next = ahb_hwdata;
        ADDR_COLIDX_HI: colidx_hi_next = ahb_hwdata[7:0];
        ADDR_FEAT_LO: feat_lo_next = ahb_hwdata;
        ADDR_FEAT_HI: feat_hi_next = ahb_hwdata[7:0];
        ADDR_BATCH_SEED: batch_seed_next = ahb_hwdata;
        default: ;
      endcase
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl <= 3'd0;
      fanout0 <= 5'd16;
      fanout1 <= 5'd16;
      rowptr_lo <= 32'd0;
      rowptr_hi <= 8'd0;
      colidx_lo <= 32'd0;
      colidx_hi <= 8'd0;
      feat_lo <= 32'd0;
      feat_hi <= 8'd0;
      batch_seed <= 32'd0;
    end else begin
      ctrl <= ctrl_next;
      fanout0 <= fanout0_next;
      fanout1 <= fanout1_next;
      rowptr_lo <= rowptr_lo_next;
      rowptr_hi <= rowptr_hi_next;
      colidx_lo <= colidx_lo_next;
      colidx_hi <= colidx_hi_next;
      feat_lo <= feat_lo_next;
      feat_hi <= feat_hi_next;
      batch_seed <= batch_seed_next;
    end
  end

  // read data, taken from the next values so a read right after a write sees it
  assign status_view = status_current ? status_copy : 37'd0;

  always @* begin
    read_value = 32'd0;
    if (in_range) begin
      case (read_index)
        ADDR_CTRL: read_value = {29'd0, ctrl_next};
        ADDR_FANOUT: read_value = {19'd0, fanout1_next, 3'd0, fanout0_next};
        ADDR_ROWPTR_LO: read_value = rowptr_lo_next;
        ADDR_ROWPTR_HI: read_value = {24'd0, rowptr_hi_next};
        ADDR_COLIDX_LO: read_value = colidx_lo_next;
        ADDR_COLIDX_HI: read_value = {24'd0, colidx_hi_next};
        ADDR_FEAT_LO: read_value = feat_lo_next;
        ADDR_FEAT_HI: read_value = {24'd0, feat_hi_next};
        ADDR_BATCH_SEED: read_value = batch_seed_next;
        ADDR_STATUS: read_value = {status_view[36:21], 14'd0, status_view[1:0]};
        ADDR_LAST_ERRORS: read_value = {29'd0, status_view[20:18]};
        ADDR_LAST_OVERFLOW: read_value = {16'd0, status_view[17:2]};
        ADDR_ID: read_value = 32'h47530100;
        default: read_value = 32'd0;
      endcase
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // configuration toward clk
  gsu_cdc_bus #(.WIDTH(165)) u_config_cdc (
    .scan_en     (scan_en),
    .src_clk     (hclk),
    .src_rst_n   (hrst_n),
    .src_data    ({ctrl, fanout0, fanout1, rowptr_hi, rowptr_lo, colidx_hi, colidx_lo, feat_hi, feat_lo, batch_seed}),
    .dst_clk     (clk),
    .dst_rst_n   (rst_n),
    .dst_data    (config_copy),
    .dst_valid   (reg_valid),
    .dst_current ()
  );

  // a stale ENABLE must not start a batch after a reset of either side
  assign reg_enable = config_copy[162] && reg_valid;
  assign reg_two_hop = config_copy[164];
  assign reg_feat_en = config_copy[163];
  assign reg_fanout0 = config_copy[161:157];
  assign reg_fanout1 = config_copy[156:152];
  assign reg_rowptr_base = config_copy[151:112];
  assign reg_colidx_base = config_copy[111:72];
  assign reg_feat_base = config_copy[71:32];
  assign reg_batch_seed = config_copy[31:0];

  // Status toward hclk. Only the core reset clears this handshake, so the copy stays current
  // through a register reset.
  gsu_cdc_bus #(.WIDTH(37), .SOURCE_CLEARS(1)) u_status_cdc (
    .scan_en     (scan_en),
    .src_clk     (clk),
    .src_rst_n   (rst_n),
    .src_data    ({status_batches_done, status_last_errors, status_last_overflow, status_batch_open, status_ready}),
    .dst_clk     (hclk),
    .dst_rst_n   (hrst_n),
    .dst_data    (status_copy),
    .dst_valid   (),
    .dst_current (status_current)
  );

endmodule
