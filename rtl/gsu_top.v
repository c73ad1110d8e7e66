module gsu_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire         test_mode,
  // the top chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [79:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [79:0]  scan_out,

  output wire         m0_axi_arvalid,
  input  wire         m0_axi_arready,
  output wire [39:0]  m0_axi_araddr,
  output wire [11:0]  m0_axi_arid,
  output wire [7:0]   m0_axi_arlen,
  output wire [2:0]   m0_axi_arsize,
  output wire [1:0]   m0_axi_arburst,
  input  wire         m0_axi_rvalid,
  output wire         m0_axi_rready,
  input  wire [511:0] m0_axi_rdata,
  input  wire [11:0]  m0_axi_rid,
  input  wire [1:0]   m0_axi_rresp,
  input  wire         m0_axi_rlast,

  output wire         m1_axi_arvalid,
  input  wire         m1_axi_arready,
  output wire [39:0]  m1_axi_araddr,
  output wire [11:0]  m1_axi_arid,
  output wire [7:0]   m1_axi_arlen,
  output wire [2:0]   m1_axi_arsize,
  output wire [1:0]   m1_axi_arburst,
  input  wire         m1_axi_rvalid,
  output wire         m1_axi_rready,
  input  wire [511:0] m1_axi_rdata,
  input  wire [11:0]  m1_axi_rid,
  input  wire [1:0]   m1_axi_rresp,
  input  wire         m1_axi_rlast,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  input  wire         s_seed_tvalid,
  output wire         s_seed_tready,
  input  wire [31:0]  s_seed_tdata,
  input  wire         s_seed_tlast,

  output wire         m_edge_tvalid,
  input  wire         m_edge_tready,
  output wire [255:0] m_edge_tdata,
  output wire         m_edge_tlast,

  output wire         m_feat_tvalid,
  input  wire         m_feat_tready,
  output wire [511:0] m_feat_tdata,
  output wire [12:0]  m_feat_tuser,
  output wire         m_feat_tlast,

  input  wire [527:0] ring_in,
  output wire [527:0] ring_out
);

  // resets
  wire         clk_rst_sync_n;
  reg          core_rst_stage_n;
  reg  [8:0]   core_rst_n;
  wire         top_rst_n;
  wire [7:0]   slice_rst_n;

  // configuration and control
  wire         reg_valid;
  wire         reg_enable;
  wire         reg_feat_en;
  wire         reg_two_hop;
  wire [4:0]   reg_fanout0;
  wire [4:0]   reg_fanout1;
  wire [39:0]  reg_rowptr_base;
  wire [39:0]  reg_colidx_base;
  wire [39:0]  reg_feat_base;
  wire [31:0]  reg_batch_seed;
  wire [39:0]  cfg_rowptr_base;
  wire [39:0]  cfg_colidx_base;
  wire [39:0]  cfg_feat_base;
  wire [4:0]   cfg_fanout0;
  wire [4:0]   cfg_fanout1;
  wire         cfg_two_hop;
  wire         cfg_feat_en;
  wire [31:0]  cfg_batch_seed;
  wire         ctl_start;
  wire         ctl_phase2;
  wire         ctl_clear;

  // status
  wire [7:0]   sts_idle;
  wire [7:0]   sts_feat_idle;
  wire [7:0]   sts_walk_done;
  wire [7:0]   sts_clear_done;
  wire [7:0]   sts_overflow;
  wire [7:0]   sts_axi_error;
  wire [7:0]   sts_unexpected;
  wire         status_ready;
  wire         status_batch_open;
  wire [15:0]  status_batches_done;
  wire [2:0]   status_last_errors;
  wire [15:0]  status_last_overflow;

  // seeds
  wire [7:0]   seed_valid;
  wire [255:0] seed_id;
  wire [127:0] seed_pos;
  wire [7:0]   seed_credit;

  // memory reads
  wire [7:0]   ar_valid;
  wire [319:0] ar_addr;
  wire [95:0]  ar_id;
  wire [7:0]   ar_len;
  wire [7:0]   ar_credit;
  wire [1:0]   r_valid;
  wire [1023:0] r_data;
  wire [23:0]  r_id;
  wire [3:0]   r_resp;
  wire [1:0]   r_last;

  // crossbars
  wire [7:0]   req_src_valid;
  wire [23:0]  req_src_dest;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [447:0] req_src_data;
  wire [207:0] rsp_src_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0]  req_src_credit;
  wire [399:0] req_src_keep;
  wire [7:0]   req_dst_valid;
  wire [23:0]  req_dst_source;
  wire [399:0] req_dst_keep;
  wire [447:0] req_dst_data;
  wire [7:0]   req_dst_credit;
  wire         req_empty;
  wire [7:0]   rsp_src_valid;
  wire [23:0]  rsp_src_dest;
  wire [63:0]  rsp_src_credit;
  wire [159:0] rsp_src_keep;
  wire [7:0]   rsp_dst_valid;
  wire [23:0]  rsp_dst_source;
  wire [159:0] rsp_dst_keep;
  wire [207:0] rsp_dst_data;
  wire [7:0]   rsp_dst_credit;
  wire         rsp_empty;

  // output streams
  wire [7:0]   edge_valid;
  wire [255:0] edge_data;
  wire [7:0]   edge_credit;
  wire         edge_close;
  wire         edge_done;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         edge_empty;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   feat_valid;
  wire [4095:0] feat_data;
  wire [95:0]  feat_lid;
  wire [7:0]   feat_credit;
  wire         feat_close;
  wire         feat_done;
  wire         feat_empty;

  // core reset: synchronized, then two register stages fanned out per slice
  gsu_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_sync_n)
  );

  always @(posedge clk) begin
    if (!clk_rst_sync_n) begin
      core_rst_stage_n <= 1'b0;
      core_rst_n <= 9'd0;
    end else begin
      core_rst_stage_n <= 1'b1;
      core_rst_n <= {9{core_rst_stage_n}};
    end
  end

  // scan takes the reset straight from the pin; the bypass sits after the registers so that the raw
  // reset reaches no register's data in functional mode
  genvar reset_index;
  generate
    for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1) begin : g_slice_reset
      gsu_reset_bypass u_bypass (
        .test_mode  (test_mode),
        .scan_rst_n (rst_n),
        .func_rst_n (core_rst_n[reset_index]),
        .rst_n_out  (slice_rst_n[reset_index])
      );
    end
  endgenerate

  gsu_reset_bypass u_top_reset_bypass (
    .test_mode  (test_mode),
    .scan_rst_n (rst_n),
    .func_rst_n (core_rst_n[8]),
    .rst_n_out  (top_rst_n)
  );

  assign scan_out[79:64] = 16'd0;

  // register file
  gsu_regs u_regs (
    .hclk                 (hclk),
    .hrst_n               (hresetn),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .reg_valid            (reg_valid),
    .reg_enable           (reg_enable),
    .reg_feat_en          (reg_feat_en),
    .reg_two_hop          (reg_two_hop),
    .reg_fanout0          (reg_fanout0),
    .reg_fanout1          (reg_fanout1),
    .reg_rowptr_base      (reg_rowptr_base),
    .reg_colidx_base      (reg_colidx_base),
    .reg_feat_base        (reg_feat_base),
    .reg_batch_seed       (reg_batch_seed),
    .status_ready         (status_ready),
    .status_batch_open    (status_batch_open),
    .status_batches_done  (status_batches_done),
    .status_last_errors   (status_last_errors),
    .status_last_overflow (status_last_overflow)
  );

  // seeds and batch control
  gsu_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .s_seed_tvalid        (s_seed_tvalid),
    .s_seed_tready        (s_seed_tready),
    .s_seed_tdata         (s_seed_tdata),
    .s_seed_tlast         (s_seed_tlast),
    .reg_valid            (reg_valid),
    .reg_enable           (reg_enable),
    .reg_feat_en          (reg_feat_en),
    .reg_two_hop          (reg_two_hop),
    .reg_fanout0          (reg_fanout0),
    .reg_fanout1          (reg_fanout1),
    .reg_rowptr_base      (reg_rowptr_base),
    .reg_colidx_base      (reg_colidx_base),
    .reg_feat_base        (reg_feat_base),
    .reg_batch_seed       (reg_batch_seed),
    .cfg_rowptr_base      (cfg_rowptr_base),
    .cfg_colidx_base      (cfg_colidx_base),
    .cfg_feat_base        (cfg_feat_base),
    .cfg_fanout0          (cfg_fanout0),
    .cfg_fanout1          (cfg_fanout1),
    .cfg_two_hop          (cfg_two_hop),
    .cfg_feat_en          (cfg_feat_en),
    .cfg_batch_seed       (cfg_batch_seed),
    .ctl_start            (ctl_start),
    .ctl_phase2           (ctl_phase2),
    .ctl_clear            (ctl_clear),
    .sts_idle             (sts_idle),
    .sts_feat_idle        (sts_feat_idle),
    .sts_walk_done        (sts_walk_done),
    .sts_clear_done       (sts_clear_done),
    .sts_overflow         (sts_overflow),
    .sts_axi_error        (sts_axi_error),
    .sts_unexpected       (sts_unexpected),
    .seed_valid           (seed_valid),
    .seed_id              (seed_id),
    .seed_pos             (seed_pos),
    .seed_credit          (seed_credit),
    .xbar_empty           (req_empty && rsp_empty),
    .edge_close           (edge_close),
    .edge_done            (edge_done),
    .feat_close           (feat_close),
    .feat_done            (feat_done),
    .feat_empty           (feat_empty),
    .status_ready         (status_ready),
    .status_batch_open    (status_batch_open),
    .status_batches_done  (status_batches_done),
    .status_last_errors   (status_last_errors),
    .status_last_overflow (status_last_overflow)
  );

  // crossbars
  // the source slice, the slice bits of the frontier ID (its expanding slice) and of the neighbor ID (its
  // home slice) follow from the crosspoint, so they are dropped on entry and restored on exit
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_xbar_fields
      localparam [2:0] SLICE = k;
      wire [2:0] req_source;
      wire [2:0] rsp_source;
      wire       rsp_dropped;

      assign req_src_keep[50*k +: 50] = {req_src_data[56*k+52], req_src_data[56*k +: 49]};
      assign req_source = req_dst_source[3*k +: 3];
      assign req_dst_data[56*k +: 56] = {req_source, req_dst_keep[50*k+49], req_source, req_dst_keep[50*k +: 49]};

      assign rsp_src_keep[20*k +: 20] = {rsp_src_data[26*k+24 +: 2], rsp_src_data[26*k+12 +: 9], rsp_src_data[26*k +: 9]};
      assign rsp_source = rsp_dst_source[3*k +: 3];
      assign rsp_dropped = rsp_dst_keep[20*k+19];
      assign rsp_dst_data[26*k +: 26] = {rsp_dst_keep[20*k+18 +: 2], SLICE, rsp_dst_keep[20*k+9 +: 9],
                                         rsp_source & {3{!rsp_dropped}}, rsp_dst_keep[20*k +: 9]};
    end
  endgenerate

  gsu_xbar #(.WIDTH(50)) u_xbar_req (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .src_valid  (req_src_valid),
    .src_dest   (req_src_dest),
    .src_data   (req_src_keep),
    .src_credit (req_src_credit),
    .dst_valid  (req_dst_valid),
    .dst_source (req_dst_source),
    .dst_data   (req_dst_keep),
    .dst_credit (req_dst_credit),
    .empty      (req_empty)
  );

  gsu_xbar #(.WIDTH(20)) u_xbar_rsp (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .src_valid  (rsp_src_valid),
    .src_dest   (rsp_src_dest),
    .src_data   (rsp_src_keep),
    .src_credit (rsp_src_credit),
    .dst_valid  (rsp_dst_valid),
    .dst_source (rsp_dst_source),
    .dst_data   (rsp_dst_keep),
    .dst_credit (rsp_dst_credit),
    .empty      (rsp_empty)
  );

  // memory ports, slices 0-3 on port 0 and 4-7 on port 1
  gsu_axi_port u_axi_port_0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .ar_valid       (ar_valid[3:0]),
    .ar_addr        (ar_addr[159:0]),
    .ar_id          (ar_id[47:0]),
    .ar_len         (ar_len[3:0]),
    .ar_credit      (ar_credit[3:0]),
    .r_valid        (r_valid[0]),
    .r_data         (r_data[511:0]),
    .r_id           (r_id[11:0]),
    .r_resp         (r_resp[1:0]),
    .r_last         (r_last[0]),
    .m_axi_arvalid  (m0_axi_arvalid),
    .m_axi_arready  (m0_axi_arready),
    .m_axi_araddr   (m0_axi_araddr),
    .m_axi_arid     (m0_axi_arid),
    .m_axi_arlen    (m0_axi_arlen),
    .m_axi_arsize   (m0_axi_arsize),
    .m_axi_arburst  (m0_axi_arburst),
    .m_axi_rvalid   (m0_axi_rvalid),
    .m_axi_rready   (m0_axi_rready),
    .m_axi_rdata    (m0_axi_rdata),
    .m_axi_rid      (m0_axi_rid),
    .m_axi_rresp    (m0_axi_rresp),
    .m_axi_rlast    (m0_axi_rlast)
  );

  gsu_axi_port u_axi_port_1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .ar_valid       (ar_valid[7:4]),
    .ar_addr        (ar_addr[319:160]),
    .ar_id          (ar_id[95:48]),
    .ar_len         (ar_len[7:4]),
    .ar_credit      (ar_credit[7:4]),
    .r_valid        (r_valid[1]),
    .r_data         (r_data[1023:512]),
    .r_id           (r_id[23:12]),
    .r_resp         (r_resp[3:2]),
    .r_last         (r_last[1]),
    .m_axi_arvalid  (m1_axi_arvalid),
    .m_axi_arready  (m1_axi_arready),
    .m_axi_araddr   (m1_axi_araddr),
    .m_axi_arid     (m1_axi_arid),
    .m_axi_arlen    (m1_axi_arlen),
    .m_axi_arsize   (m1_axi_arsize),
    .m_axi_arburst  (m1_axi_arburst),
    .m_axi_rvalid   (m1_axi_rvalid),
    .m_axi_rready   (m1_axi_rready),
    .m_axi_rdata    (m1_axi_rdata),
    .m_axi_rid      (m1_axi_rid),
    .m_axi_rresp    (m1_axi_rresp),
    .m_axi_rlast    (m1_axi_rlast)
  );

  // output streams
  gsu_edge_merge u_edge_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .edge_valid    (edge_valid),
    .edge_data     (edge_data),
    .edge_credit   (edge_credit),
    .close         (edge_close),
    .done          (edge_done),
    .empty         (edge_empty),
    .m_edge_tvalid (m_edge_tvalid),
    .m_edge_tready (m_edge_tready),
    .m_edge_tdata  (m_edge_tdata),
    .m_edge_tlast  (m_edge_tlast)
  );

  gsu_feat_merge u_feat_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .feat_valid    (feat_valid),
    .feat_data     (feat_data),
    .feat_lid      (feat_lid),
    .feat_credit   (feat_credit),
    .close         (feat_close),
    .done          (feat_done),
    .empty         (feat_empty),
    .m_feat_tvalid (m_feat_tvalid),
    .m_feat_tready (m_feat_tready),
    .m_feat_tdata  (m_feat_tdata),
    .m_feat_tuser  (m_feat_tuser),
    .m_feat_tlast  (m_feat_tlast)
  );

  gsu_ring u_ring (
    .clk      (clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // slices
  gsu_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .slice_id            (3'd0),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[0]),
    .sts_feat_idle       (sts_feat_idle[0]),
    .sts_walk_done       (sts_walk_done[0]),
    .sts_clear_done      (sts_clear_done[0]),
    .sts_overflow        (sts_overflow[0]),
    .sts_axi_error       (sts_axi_error[0]),
    .sts_unexpected      (sts_unexpected[0]),
    .seed_valid          (seed_valid[0]),
    .seed_id             (seed_id[31:0]),
    .seed_pos            (seed_pos[15:0]),
    .seed_credit         (seed_credit[0]),
    .ar_valid            (ar_valid[0]),
    .ar_addr             (ar_addr[39:0]),
    .ar_id               (ar_id[11:0]),
    .ar_len              (ar_len[0]),
    .ar_credit           (ar_credit[0]),
    .r_valid             (r_valid[0]),
    .r_data              (r_data[511:0]),
    .r_id                (r_id[11:0]),
    .r_resp              (r_resp[1:0]),
    .r_last              (r_last[0]),
    .xbar_req_out_valid  (req_src_valid[0]),
    .xbar_req_out_dest   (req_src_dest[2:0]),
    .xbar_req_out_data   (req_src_data[55:0]),
    .xbar_req_out_credit (req_src_credit[7:0]),
    .xbar_req_in_valid   (req_dst_valid[0]),
    .xbar_req_in_data    (req_dst_data[55:0]),
    .xbar_req_in_credit  (req_dst_credit[0]),
    .xbar_rsp_out_valid  (rsp_src_valid[0]),
    .xbar_rsp_out_dest   (rsp_src_dest[2:0]),
    .xbar_rsp_out_data   (rsp_src_data[25:0]),
    .xbar_rsp_out_credit (rsp_src_credit[7:0]),
    .xbar_rsp_in_valid   (rsp_dst_valid[0]),
    .xbar_rsp_in_data    (rsp_dst_data[25:0]),
    .xbar_rsp_in_credit  (rsp_dst_credit[0]),
    .edge_valid          (edge_valid[0]),
    .edge_data           (edge_data[31:0]),
    .edge_credit         (edge_credit[0]),
    .feat_valid          (feat_valid[0]),
    .feat_data           (feat_data[511:0]),
    .feat_lid            (feat_lid[11:0]),
    .feat_credit         (feat_credit[0])
  );

  gsu_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .slice_id            (3'd1),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[1]),
    .sts_feat_idle       (sts_feat_idle[1]),
    .sts_walk_done       (sts_walk_done[1]),
    .sts_clear_done      (sts_clear_done[1]),
    .sts_overflow        (sts_overflow[1]),
    .sts_axi_error       (sts_axi_error[1]),
    .sts_unexpected      (sts_unexpected[1]),
    .seed_valid          (seed_valid[1]),
    .seed_id             (seed_id[63:32]),
    .seed_pos            (seed_pos[31:16]),
    .seed_credit         (seed_credit[1]),
    .ar_valid            (ar_valid[1]),
    .ar_addr             (ar_addr[79:40]),
    .ar_id               (ar_id[23:12]),
    .ar_len              (ar_len[1]),
    .ar_credit           (ar_credit[1]),
    .r_valid             (r_valid[0]),
    .r_data              (r_data[511:0]),
    .r_id                (r_id[11:0]),
    .r_resp              (r_resp[1:0]),
    .r_last              (r_last[0]),
    .xbar_req_out_valid  (req_src_valid[1]),
    .xbar_req_out_dest   (req_src_dest[5:3]),
    .xbar_req_out_data   (req_src_data[111:56]),
    .xbar_req_out_credit (req_src_credit[15:8]),
    .xbar_req_in_valid   (req_dst_valid[1]),
    .xbar_req_in_data    (req_dst_data[111:56]),
    .xbar_req_in_credit  (req_dst_credit[1]),
    .xbar_rsp_out_valid  (rsp_src_valid[1]),
    .xbar_rsp_out_dest   (rsp_src_dest[5:3]),
    .xbar_rsp_out_data   (rsp_src_data[51:26]),
    .xbar_rsp_out_credit (rsp_src_credit[15:8]),
    .xbar_rsp_in_valid   (rsp_dst_valid[1]),
    .xbar_rsp_in_data    (rsp_dst_data[51:26]),
    .xbar_rsp_in_credit  (rsp_dst_credit[1]),
    .edge_valid          (edge_valid[1]),
    .edge_data           (edge_data[63:32]),
    .edge_credit         (edge_credit[1]),
    .feat_valid          (feat_valid[1]),
    .feat_data           (feat_data[1023:512]),
    .feat_lid            (feat_lid[23:12]),
    .feat_credit         (feat_credit[1])
  );

  gsu_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .slice_id            (3'd2),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[2]),
    .sts_feat_idle       (sts_feat_idle[2]),
    .sts_walk_done       (sts_walk_done[2]),
    .sts_clear_done      (sts_clear_done[2]),
    .sts_overflow        (sts_overflow[2]),
    .sts_axi_error       (sts_axi_error[2]),
    .sts_unexpected      (sts_unexpected[2]),
    .seed_valid          (seed_valid[2]),
    .seed_id             (seed_id[95:64]),
    .seed_pos            (seed_pos[47:32]),
    .seed_credit         (seed_credit[2]),
    .ar_valid            (ar_valid[2]),
    .ar_addr             (ar_addr[119:80]),
    .ar_id               (ar_id[35:24]),
    .ar_len              (ar_len[2]),
    .ar_credit           (ar_credit[2]),
    .r_valid             (r_valid[0]),
    .r_data              (r_data[511:0]),
    .r_id                (r_id[11:0]),
    .r_resp              (r_resp[1:0]),
    .r_last              (r_last[0]),
    .xbar_req_out_valid  (req_src_valid[2]),
    .xbar_req_out_dest   (req_src_dest[8:6]),
    .xbar_req_out_data   (req_src_data[167:112]),
    .xbar_req_out_credit (req_src_credit[23:16]),
    .xbar_req_in_valid   (req_dst_valid[2]),
    .xbar_req_in_data    (req_dst_data[167:112]),
    .xbar_req_in_credit  (req_dst_credit[2]),
    .xbar_rsp_out_valid  (rsp_src_valid[2]),
    .xbar_rsp_out_dest   (rsp_src_dest[8:6]),
    .xbar_rsp_out_data   (rsp_src_data[77:52]),
    .xbar_rsp_out_credit (rsp_src_credit[23:16]),
    .xbar_rsp_in_valid   (rsp_dst_valid[2]),
    .xbar_rsp_in_data    (rsp_dst_data[77:52]),
    .xbar_rsp_in_credit  (rsp_dst_credit[2]),
    .edge_valid          (edge_valid[2]),
    .edge_data           (edge_data[95:64]),
    .edge_credit         (edge_credit[2]),
    .feat_valid          (feat_valid[2]),
    .feat_data           (feat_data[1535:1024]),
    .feat_lid            (feat_lid[35:24]),
    .feat_credit         (feat_credit[2])
  );

  gsu_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .slice_id            (3'd3),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[3]),
    .sts_feat_idle       (sts_feat_idle[3]),
    .sts_walk_done       (sts_walk_done[3]),
    .sts_clear_done      (sts_clear_done[3]),
    .sts_overflow        (sts_overflow[3]),
    .sts_axi_error       (sts_axi_error[3]),
    .sts_unexpected      (sts_unexpected[3]),
    .seed_valid          (seed_valid[3]),
    .seed_id             (seed_id[127:96]),
    .seed_pos            (seed_pos[63:48]),
    .seed_credit         (seed_credit[3]),
    .ar_valid            (ar_valid[3]),
    .ar_addr             (ar_addr[159:120]),
    .ar_id               (ar_id[47:36]),
    .ar_len              (ar_len[3]),
    .ar_credit           (ar_credit[3]),
    .r_valid             (r_valid[0]),
    .r_data              (r_data[511:0]),
    .r_id                (r_id[11:0]),
    .r_resp              (r_resp[1:0]),
    .r_last              (r_last[0]),
    .xbar_req_out_valid  (req_src_valid[3]),
    .xbar_req_out_dest   (req_src_dest[11:9]),
    .xbar_req_out_data   (req_src_data[223:168]),
    .xbar_req_out_credit (req_src_credit[31:24]),
    .xbar_req_in_valid   (req_dst_valid[3]),
    .xbar_req_in_data    (req_dst_data[223:168]),
    .xbar_req_in_credit  (req_dst_credit[3]),
    .xbar_rsp_out_valid  (rsp_src_valid[3]),
    .xbar_rsp_out_dest   (rsp_src_dest[11:9]),
    .xbar_rsp_out_data   (rsp_src_data[103:78]),
    .xbar_rsp_out_credit (rsp_src_credit[31:24]),
    .xbar_rsp_in_valid   (rsp_dst_valid[3]),
    .xbar_rsp_in_data    (rsp_dst_data[103:78]),
    .xbar_rsp_in_credit  (rsp_dst_credit[3]),
    .edge_valid          (edge_valid[3]),
    .edge_data           (edge_data[127:96]),
    .edge_credit         (edge_credit[3]),
    .feat_valid          (feat_valid[3]),
    .feat_data           (feat_data[2047:1536]),
    .feat_lid            (feat_lid[47:36]),
    .feat_credit         (feat_credit[3])
  );

  gsu_slice u_slice_4 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[4]),
    .slice_id            (3'd4),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[4]),
    .sts_feat_idle       (sts_feat_idle[4]),
    .sts_walk_done       (sts_walk_done[4]),
    .sts_clear_done      (sts_clear_done[4]),
    .sts_overflow        (sts_overflow[4]),
    .sts_axi_error       (sts_axi_error[4]),
    .sts_unexpected      (sts_unexpected[4]),
    .seed_valid          (seed_valid[4]),
    .seed_id             (seed_id[159:128]),
    .seed_pos            (seed_pos[79:64]),
    .seed_credit         (seed_credit[4]),
    .ar_valid            (ar_valid[4]),
    .ar_addr             (ar_addr[199:160]),
    .ar_id               (ar_id[59:48]),
    .ar_len              (ar_len[4]),
    .ar_credit           (ar_credit[4]),
    .r_valid             (r_valid[1]),
    .r_data              (r_data[1023:512]),
    .r_id                (r_id[23:12]),
    .r_resp              (r_resp[3:2]),
    .r_last              (r_last[1]),
    .xbar_req_out_valid  (req_src_valid[4]),
    .xbar_req_out_dest   (req_src_dest[14:12]),
    .xbar_req_out_data   (req_src_data[279:224]),
    .xbar_req_out_credit (req_src_credit[39:32]),
    .xbar_req_in_valid   (req_dst_valid[4]),
    .xbar_req_in_data    (req_dst_data[279:224]),
    .xbar_req_in_credit  (req_dst_credit[4]),
    .xbar_rsp_out_valid  (rsp_src_valid[4]),
    .xbar_rsp_out_dest   (rsp_src_dest[14:12]),
    .xbar_rsp_out_data   (rsp_src_data[129:104]),
    .xbar_rsp_out_credit (rsp_src_credit[39:32]),
    .xbar_rsp_in_valid   (rsp_dst_valid[4]),
    .xbar_rsp_in_data    (rsp_dst_data[129:104]),
    .xbar_rsp_in_credit  (rsp_dst_credit[4]),
    .edge_valid          (edge_valid[4]),
    .edge_data           (edge_data[159:128]),
    .edge_credit         (edge_credit[4]),
    .feat_valid          (feat_valid[4]),
    .feat_data           (feat_data[2559:2048]),
    .feat_lid            (feat_lid[59:48]),
    .feat_credit         (feat_credit[4])
  );

  gsu_slice u_slice_5 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[5]),
    .slice_id            (3'd5),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:40]),
    .scan_out            (scan_out[47:40]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[5]),
    .sts_feat_idle       (sts_feat_idle[5]),
    .sts_walk_done       (sts_walk_done[5]),
    .sts_clear_done      (sts_clear_done[5]),
    .sts_overflow        (sts_overflow[5]),
    .sts_axi_error       (sts_axi_error[5]),
    .sts_unexpected      (sts_unexpected[5]),
    .seed_valid          (seed_valid[5]),
    .seed_id             (seed_id[191:160]),
    .seed_pos            (seed_pos[95:80]),
    .seed_credit         (seed_credit[5]),
    .ar_valid            (ar_valid[5]),
    .ar_addr             (ar_addr[239:200]),
    .ar_id               (ar_id[71:60]),
    .ar_len              (ar_len[5]),
    .ar_credit           (ar_credit[5]),
    .r_valid             (r_valid[1]),
    .r_data              (r_data[1023:512]),
    .r_id                (r_id[23:12]),
    .r_resp              (r_resp[3:2]),
    .r_last              (r_last[1]),
    .xbar_req_out_valid  (req_src_valid[5]),
    .xbar_req_out_dest   (req_src_dest[17:15]),
    .xbar_req_out_data   (req_src_data[335:280]),
    .xbar_req_out_credit (req_src_credit[47:40]),
    .xbar_req_in_valid   (req_dst_valid[5]),
    .xbar_req_in_data    (req_dst_data[335:280]),
    .xbar_req_in_credit  (req_dst_credit[5]),
    .xbar_rsp_out_valid  (rsp_src_valid[5]),
    .xbar_rsp_out_dest   (rsp_src_dest[17:15]),
    .xbar_rsp_out_data   (rsp_src_data[155:130]),
    .xbar_rsp_out_credit (rsp_src_credit[47:40]),
    .xbar_rsp_in_valid   (rsp_dst_valid[5]),
    .xbar_rsp_in_data    (rsp_dst_data[155:130]),
    .xbar_rsp_in_credit  (rsp_dst_credit[5]),
    .edge_valid          (edge_valid[5]),
    .edge_data           (edge_data[191:160]),
    .edge_credit         (edge_credit[5]),
    .feat_valid          (feat_valid[5]),
    .feat_data           (feat_data[3071:2560]),
    .feat_lid            (feat_lid[71:60]),
    .feat_credit         (feat_credit[5])
  );

  gsu_slice u_slice_6 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[6]),
    .slice_id            (3'd6),
    .scan_en             (scan_en),
    .scan_in             (scan_in[55:48]),
    .scan_out            (scan_out[55:48]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[6]),
    .sts_feat_idle       (sts_feat_idle[6]),
    .sts_walk_done       (sts_walk_done[6]),
    .sts_clear_done      (sts_clear_done[6]),
    .sts_overflow        (sts_overflow[6]),
    .sts_axi_error       (sts_axi_error[6]),
    .sts_unexpected      (sts_unexpected[6]),
    .seed_valid          (seed_valid[6]),
    .seed_id             (seed_id[223:192]),
    .seed_pos            (seed_pos[111:96]),
    .seed_credit         (seed_credit[6]),
    .ar_valid            (ar_valid[6]),
    .ar_addr             (ar_addr[279:240]),
    .ar_id               (ar_id[83:72]),
    .ar_len              (ar_len[6]),
    .ar_credit           (ar_credit[6]),
    .r_valid             (r_valid[1]),
    .r_data              (r_data[1023:512]),
    .r_id                (r_id[23:12]),
    .r_resp              (r_resp[3:2]),
    .r_last              (r_last[1]),
    .xbar_req_out_valid  (req_src_valid[6]),
    .xbar_req_out_dest   (req_src_dest[20:18]),
    .xbar_req_out_data   (req_src_data[391:336]),
    .xbar_req_out_credit (req_src_credit[55:48]),
    .xbar_req_in_valid   (req_dst_valid[6]),
    .xbar_req_in_data    (req_dst_data[391:336]),
    .xbar_req_in_credit  (req_dst_credit[6]),
    .xbar_rsp_out_valid  (rsp_src_valid[6]),
    .xbar_rsp_out_dest   (rsp_src_dest[20:18]),
    .xbar_rsp_out_data   (rsp_src_data[181:156]),
    .xbar_rsp_out_credit (rsp_src_credit[55:48]),
    .xbar_rsp_in_valid   (rsp_dst_valid[6]),
    .xbar_rsp_in_data    (rsp_dst_data[181:156]),
    .xbar_rsp_in_credit  (rsp_dst_credit[6]),
    .edge_valid          (edge_valid[6]),
    .edge_data           (edge_data[223:192]),
    .edge_credit         (edge_credit[6]),
    .feat_valid          (feat_valid[6]),
    .feat_data           (feat_data[3583:3072]),
    .feat_lid            (feat_lid[83:72]),
    .feat_credit         (feat_credit[6])
  );

  gsu_slice u_slice_7 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[7]),
    .slice_id            (3'd7),
    .scan_en             (scan_en),
    .scan_in             (scan_in[63:56]),
    .scan_out            (scan_out[63:56]),
    .cfg_rowptr_base     (cfg_rowptr_base),
    .cfg_colidx_base     (cfg_colidx_base),
    .cfg_feat_base       (cfg_feat_base),
    .cfg_fanout0         (cfg_fanout0),
    .cfg_fanout1         (cfg_fanout1),
    .cfg_two_hop         (cfg_two_hop),
    .cfg_feat_en         (cfg_feat_en),
    .cfg_batch_seed      (cfg_batch_seed),
    .ctl_start           (ctl_start),
    .ctl_phase2          (ctl_phase2),
    .ctl_clear           (ctl_clear),
    .sts_idle            (sts_idle[7]),
    .sts_feat_idle       (sts_feat_idle[7]),
    .sts_walk_done       (sts_walk_done[7]),
    .sts_clear_done      (sts_clear_done[7]),
    .sts_overflow        (sts_overflow[7]),
    .sts_axi_error       (sts_axi_error[7]),
    .sts_unexpected      (sts_unexpected[7]),
    .seed_valid          (seed_valid[7]),
    .seed_id             (seed_id[255:224]),
    .seed_pos            (seed_pos[127:112]),
    .seed_credit         (seed_credit[7]),
    .ar_valid            (ar_valid[7]),
    .ar_addr             (ar_addr[319:280]),
    .ar_id               (ar_id[95:84]),
    .ar_len              (ar_len[7]),
    .ar_credit           (ar_credit[7]),
    .r_valid             (r_valid[1]),
    .r_data              (r_data[1023:512]),
    .r_id                (r_id[23:12]),
    .r_resp              (r_resp[3:2]),
    .r_last              (r_last[1]),
    .xbar_req_out_valid  (req_src_valid[7]),
    .xbar_req_out_dest   (req_src_dest[23:21]),
    .xbar_req_out_data   (req_src_data[447:392]),
    .xbar_req_out_credit (req_src_credit[63:56]),
    .xbar_req_in_valid   (req_dst_valid[7]),
    .xbar_req_in_data    (req_dst_data[447:392]),
    .xbar_req_in_credit  (req_dst_credit[7]),
    .xbar_rsp_out_valid  (rsp_src_valid[7]),
    .xbar_rsp_out_dest   (rsp_src_dest[23:21]),
    .xbar_rsp_out_data   (rsp_src_data[207:182]),
    .xbar_rsp_out_credit (rsp_src_credit[63:56]),
    .xbar_rsp_in_valid   (rsp_dst_valid[7]),
    .xbar_rsp_in_data    (rsp_dst_data[207:182]),
    .xbar_rsp_in_credit  (rsp_dst_credit[7]),
    .edge_valid          (edge_valid[7]),
    .edge_data           (edge_data[255:224]),
    .edge_credit         (edge_credit[7]),
    .feat_valid          (feat_valid[7]),
    .feat_data           (feat_data[4095:3584]),
    .feat_lid            (feat_lid[95:84]),
    .feat_credit         (feat_credit[7])
  );

endmodule
