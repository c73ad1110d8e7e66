module gsu_slice #(
  parameter NUM_CONTEXTS = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   slice_id,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire [39:0]  cfg_rowptr_base,
  input  wire [39:0]  cfg_colidx_base,
  input  wire [39:0]  cfg_feat_base,
  input  wire [4:0]   cfg_fanout0,
  input  wire [4:0]   cfg_fanout1,
  input  wire         cfg_two_hop,
  input  wire         cfg_feat_en,
  input  wire [31:0]  cfg_batch_seed,
  input  wire         ctl_start,
  input  wire         ctl_phase2,
  input  wire         ctl_clear,

  output reg          sts_idle,
  output reg          sts_feat_idle,
  output reg          sts_walk_done,
  output reg          sts_clear_done,
  output reg          sts_overflow,
  output reg          sts_axi_error,
  output reg          sts_unexpected,

  input  wire         seed_valid,
  input  wire [31:0]  seed_id,
  input  wire [15:0]  seed_pos,
  output reg          seed_credit,

  output reg          ar_valid,
  output reg  [39:0]  ar_addr,
  output reg  [11:0]  ar_id,
  output reg          ar_len,
  input  wire         ar_credit,

  input  wire         r_valid,
  input  wire [511:0] r_data,
  input  wire [11:0]  r_id,
  input  wire [1:0]   r_resp,
  input  wire         r_last,

  output reg          xbar_req_out_valid,
  output reg  [2:0]   xbar_req_out_dest,
  output reg  [55:0]  xbar_req_out_data,
  input  wire [7:0]   xbar_req_out_credit,
  input  wire         xbar_req_in_valid,
  input  wire [55:0]  xbar_req_in_data,
  output reg          xbar_req_in_credit,

  output reg          xbar_rsp_out_valid,
  output reg  [2:0]   xbar_rsp_out_dest,
  output reg  [25:0]  xbar_rsp_out_data,
  input  wire [7:0]   xbar_rsp_out_credit,
  input  wire         xbar_rsp_in_valid,
  input  wire [25:0]  xbar_rsp_in_data,
  output reg          xbar_rsp_in_credit,

  output reg          edge_valid,
  output reg  [31:0]  edge_data,
  input  wire         edge_credit,

  output reg          feat_valid,
  output reg  [511:0] feat_data,
  output reg  [11:0]  feat_lid,
  input  wire         feat_credit
);

  integer k;

  assign scan_out = 8'd0;

  // pin registers, inputs
  reg [2:0]   slice_q;
  reg [39:0]  rowptr_base_q;
  reg [39:0]  colidx_base_q;
  reg [39:0]  feat_base_q;
  reg [4:0]   fanout0_q;
  reg [4:0]   fanout1_q;
  reg         two_hop_q;
  reg         feat_en_q;
  reg [31:0]  batch_seed_q;
  reg         start_q;
  reg         phase2_q;
  reg         clear_q;
  reg         seed_valid_q;
  reg [31:0]  seed_id_q;
  reg [15:0]  seed_pos_q;
  reg         ar_credit_q;
  reg         r_valid_q;
  reg [511:0] r_data_q;
  reg [11:0]  r_id_q;
  reg         r_error_q;
  reg [7:0]   req_out_credit_q;
  reg         req_in_valid_q;
  reg [55:0]  req_in_data_q;
  reg [7:0]   rsp_out_credit_q;
  reg         rsp_in_valid_q;
  reg [25:0]  rsp_in_data_q;
  reg         edge_credit_q;
  reg         feat_credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_q <= 3'd0;
      rowptr_base_q <= 40'd0;
      colidx_base_q <= 40'd0;
      feat_base_q <= 40'd0;
      fanout0_q <= 5'd1;
      fanout1_q <= 5'd1;
      two_hop_q <= 1'b0;
      feat_en_q <= 1'b0;
      batch_seed_q <= 32'd0;
      start_q <= 1'b0;
      phase2_q <= 1'b0;
      clear_q <= 1'b0;
      seed_valid_q <= 1'b0;
      seed_id_q <= 32'd0;
      seed_pos_q <= 16'd0;
      ar_credit_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_data_q <= 512'd0;
      r_id_q <= 12'd0;
      r_error_q <= 1'b0;
      req_out_credit_q <= 8'd0;
      req_in_valid_q <= 1'b0;
      req_in_data_q <= 56'd0;
      rsp_out_credit_q <= 8'd0;
      rsp_in_valid_q <= 1'b0;
      rsp_in_data_q <= 26'd0;
      edge_credit_q <= 1'b0;
      feat_credit_q <= 1'b0;
    end else begin
      slice_q <= slice_id;
      rowptr_base_q <= cfg_rowptr_base;
      colidx_base_q <= cfg_colidx_base;
      feat_base_q <= cfg_feat_base;
      fanout0_q <= cfg_fanout0;
      fanout1_q <= cfg_fanout1;
      two_hop_q <= cfg_two_hop;
      feat_en_q <= cfg_feat_en;
      batch_seed_q <= cfg_batch_seed;
      start_q <= ctl_start;
      phase2_q <= ctl_phase2;
      clear_q <= ctl_clear;
      seed_valid_q <= seed_valid;
      seed_id_q <= seed_id;
      seed_pos_q <= seed_pos;
      ar_credit_q <= ar_credit;
      r_valid_q <= r_valid;
      r_data_q <= r_data;
      r_id_q <= r_id;
      r_error_q <= r_resp[1];
      req_out_credit_q <= xbar_req_out_credit;
      req_in_valid_q <= xbar_req_in_valid;
      req_in_data_q <= xbar_req_in_data;
      rsp_out_credit_q <= xbar_rsp_out_credit;
      rsp_in_valid_q <= xbar_rsp_in_valid;
      rsp_in_data_q <= xbar_rsp_in_data;
      edge_credit_q <= edge_credit;
      feat_credit_q <= feat_credit;
    end
  end

  // seed fifo
  reg  [47:0] seed_fifo [0:3];
  reg  [2:0]  seed_wr;
  reg  [2:0]  seed_rd;
  wire        seed_fifo_valid;
  wire        seed_ready;
  wire        seed_pop;

  assign seed_fifo_valid = (seed_wr != seed_rd);
  assign seed_pop = seed_fifo_valid && seed_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_wr <= 3'd0;
      seed_rd <= 3'd0;
      seed_credit <= 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        seed_fifo[k] <= 48'd0;
      end
    end else begin
      if (seed_valid_q) begin
        seed_fifo[seed_wr[1:0]] <= {seed_pos_q, seed_id_q};
        seed_wr <= seed_wr + 3'd1;
      end
      if (seed_pop) begin
        seed_rd <= seed_rd + 3'd1;
      end
      seed_credit <= seed_pop;
    end
  end

  // request input fifo
  reg  [55:0] req_fifo [0:3];
  reg  [2:0]  req_wr;
  reg  [2:0]  req_rd;
  wire        req_fifo_valid;
  wire        req_ready;
  wire        req_pop;
  wire        req_head_valid;
  wire [55:0] req_head_data;
  wire        req_bypass;

  assign req_fifo_valid = (req_wr != req_rd);

  // an empty fifo passes the pin register straight to the remap, which keeps the round trip at 7 cycles
  assign req_head_valid = req_fifo_valid || req_in_valid_q;
  assign req_head_data = req_fifo_valid ? req_fifo[req_rd[1:0]] : req_in_data_q;
  assign req_bypass = !req_fifo_valid && req_in_valid_q && req_ready;
  assign req_pop = req_head_valid && req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_wr <= 3'd0;
      req_rd <= 3'd0;
      xbar_req_in_credit <= 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        req_fifo[k] <= 56'd0;
      end
    end else begin
      if (req_in_valid_q && !req_bypass) begin
        req_fifo[req_wr[1:0]] <= req_in_data_q;
        req_wr <= req_wr + 3'd1;
      end
      if (req_fifo_valid && req_ready) begin
        req_rd <= req_rd + 3'd1;
      end
      xbar_req_in_credit <= req_pop;
    end
  end

  // response input fifo
  reg  [25:0] rsp_fifo [0:3];
  reg  [2:0]  rsp_wr;
  reg  [2:0]  rsp_rd;
  wire        rsp_fifo_valid;
  wire [25:0] rsp_head;
  wire        rsp_pop;

  assign rsp_fifo_valid = (rsp_wr != rsp_rd);
  assign rsp_head = rsp_fifo[rsp_rd[1:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_wr <= 3'd0;
      rsp_rd <= 3'd0;
      xbar_rsp_in_credit <= 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        rsp_fifo[k] <= 26'd0;
      end
    end else begin
      if (rsp_in_valid_q) begin
        rsp_fifo[rsp_wr[1:0]] <= rsp_in_data_q;
        rsp_wr <= rsp_wr + 3'd1;
      end
      if (rsp_pop) begin
        rsp_rd <= rsp_rd + 3'd1;
      end
      xbar_rsp_in_credit <= rsp_pop;
    end
  end

  // remap bank
  wire        rsp_valid;
  wire        rsp_ready;
  wire [2:0]  rsp_dest;
  wire [25:0] rsp_data;
  wire        srec_valid;
  wire        srec_ready;
  wire [31:0] srec_data;
  wire        node_valid;
  wire        node_ready;
  wire [31:0] node_key;
  wire [11:0] node_lid;
  wire        node_hop;
  wire        fetch_valid;
  wire        fetch_ready;
  wire [31:0] fetch_key;
  wire [8:0]  fetch_lid;
  wire        remap_idle;
  wire        walk_done;
  wire        clear_done;
  wire        overflow;

  gsu_remap u_remap (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (slice_q),
    .scan_en     (scan_en),
    .cfg_feat_en (feat_en_q),
    .cfg_two_hop (two_hop_q),
    .ctl_start   (start_q),
    .ctl_phase2  (phase2_q),
    .ctl_clear   (clear_q),
    .seed_valid  (seed_fifo_valid),
    .seed_ready  (seed_ready),
    .seed_id     (seed_fifo[seed_rd[1:0]][31:0]),
    .seed_pos    (seed_fifo[seed_rd[1:0]][47:32]),
    .req_valid   (req_head_valid),
    .req_ready   (req_ready),
    .req_data    (req_head_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_dest    (rsp_dest),
    .rsp_data    (rsp_data),
    .srec_valid  (srec_valid),
    .srec_ready  (srec_ready),
    .srec_data   (srec_data),
    .node_valid  (node_valid),
    .node_ready  (node_ready),
    .node_key    (node_key),
    .node_lid    (node_lid),
    .node_hop    (node_hop),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_key   (fetch_key),
    .fetch_lid   (fetch_lid),
    .idle        (remap_idle),
    .walk_done   (walk_done),
    .clear_done  (clear_done),
    .overflow    (overflow)
  );

  // response output, one credit counter per destination
  reg [1:0] rsp_credits [0:7];
  wire      rsp_send;

  // a returned credit is spent in the cycle it arrives, which takes a cycle off every credit loop
  assign rsp_ready = (rsp_credits[rsp_dest] != 2'd0) || rsp_out_credit_q[rsp_dest];
  assign rsp_send = rsp_valid && rsp_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      xbar_rsp_out_valid <= 1'b0;
      xbar_rsp_out_dest <= 3'd0;
      xbar_rsp_out_data <= 26'd0;
      for (k = 0; k < 8; k = k + 1) begin
        rsp_credits[k] <= 2'd2;
      end
    end else begin
      xbar_rsp_out_valid <= rsp_send;
      if (rsp_send) begin
        xbar_rsp_out_dest <= rsp_dest;
        xbar_rsp_out_data <= rsp_data;
      end
      for (k = 0; k < 8; k = k + 1) begin
        if (rsp_send && (rsp_dest == k[2:0]) && !rsp_out_credit_q[k]) begin
          rsp_credits[k] <= rsp_credits[k] - 2'd1;
        end else if (!(rsp_send && (rsp_dest == k[2:0])) && rsp_out_credit_q[k]) begin
          rsp_credits[k] <= rsp_credits[k] + 2'd1;
        end
      end
    end
  end

  // read beats of this slice
  wire       beat_mine;
  wire       beat_error;
  wire       beat_land;
  wire       beat_ptr;
  wire       beat_other;
  wire       ptr_unexpected;
  wire       land_unexpected;

  assign beat_mine = r_valid_q && (r_id_q[11:10] == slice_q[1:0]);
  assign beat_error = r_error_q;
  assign beat_land = beat_mine && (r_id_q[9:8] == 2'b00);
  assign beat_ptr = beat_mine && (r_id_q[9:8] == 2'b01);
  assign beat_other = beat_mine && r_id_q[9];

  // A credit returns when the port's AR handshake takes a read of this slice, and reads pass the port
  // in order. The read at the head of this queue is then outstanding and its row or entry may take beats.
  reg  [9:0] sent_id [0:3];
  reg  [3:0] sent_valid;
  reg  [1:0] sent_head;
  reg  [1:0] sent_tail;
  wire [9:0] accept_id;
  wire       ptr_accept;
  wire       col_accept;
  reg  [3:0] sent_match;
  wire       beat_in_flight;

  assign accept_id = sent_id[sent_head];
  assign ptr_accept = ar_credit_q && (accept_id[9:8] == 2'b01);
  assign col_accept = ar_credit_q && (accept_id[9:5] == 5'b00111);

  // a beat whose read is still in the AR register or waits for its handshake
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      sent_match[k] = sent_valid[k] && (sent_id[k] == r_id_q[9:0]);
    end
  end

  assign beat_in_flight = (|sent_match) || (ar_valid && (ar_id[9:0] == r_id_q[9:0]));

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 4'd0;
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        sent_id[k] <= 10'd0;
      end
    end else begin
      if (ar_credit_q) begin
        sent_valid[sent_head] <= 1'b0;
        sent_head <= sent_head + 2'd1;
      end
      if (ar_valid) begin
        sent_id[sent_tail] <= ar_id[9:0];
        sent_valid[sent_tail] <= 1'b1;
        sent_tail <= sent_tail + 2'd1;
      end
    end
  end

  // csr walker
  wire        ptr_ar_valid;
  wire        ptr_ar_ready;
  wire [39:0] ptr_ar_addr;
  wire [7:0]  ptr_ar_tag;
  wire        ptr_ar_len;
  wire        col_ar_valid;
  wire        col_ar_ready;
  wire [39:0] col_ar_addr;
  wire [7:0]  col_ar_tag;
  wire [31:0] col_awaiting;
  wire [31:0] col_landed;
  wire [31:0] col_error;
  wire [31:0] col_lap;
  wire        col_free_valid;
  wire [4:0]  col_free_row;
  wire        task_valid;
  wire        task_ready;
  wire [31:0] task_key;
  wire [8:0]  task_lid;
  wire        task_hop;
  wire [24:0] task_degree;
  wire [3:0]  task_offset;
  wire [5:0]  task_row;
  wire        walker_idle;

  gsu_csr_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rowptr_base (rowptr_base_q),
    .cfg_colidx_base (colidx_base_q),
    .node_valid      (node_valid),
    .node_ready      (node_ready),
    .node_key        (node_key),
    .node_lid        (node_lid[8:0]),
    .node_hop        (node_hop),
    .ptr_beat_valid  (beat_ptr),
    .ptr_beat_tag    (r_id_q[7:0]),
    .ptr_beat_error  (beat_error),
    .beat_data       (r_data_q),
    .ptr_unexpected  (ptr_unexpected),
    .ptr_accept_valid (ptr_accept),
    .col_accept_valid (col_accept),
    .accept_tag      (accept_id[4:0]),
    .col_beat_valid  (beat_land && (r_id_q[7:5] == 3'b111)),
    .col_beat_row    (r_id_q[4:0]),
    .col_beat_error  (beat_error),
    .col_awaiting    (col_awaiting),
    .col_landed      (col_landed),
    .col_error       (col_error),
    .col_lap         (col_lap),
    .col_free_valid  (col_free_valid),
    .col_free_row    (col_free_row),
    .ptr_ar_valid    (ptr_ar_valid),
    .ptr_ar_ready    (ptr_ar_ready),
    .ptr_ar_addr     (ptr_ar_addr),
    .ptr_ar_tag      (ptr_ar_tag),
    .ptr_ar_len      (ptr_ar_len),
    .col_ar_valid    (col_ar_valid),
    .col_ar_ready    (col_ar_ready),
    .col_ar_addr     (col_ar_addr),
    .col_ar_tag      (col_ar_tag),
    .task_valid      (task_valid),
    .task_ready      (task_ready),
    .task_key        (task_key),
    .task_lid        (task_lid),
    .task_hop        (task_hop),
    .task_degree     (task_degree),
    .task_offset     (task_offset),
    .task_row        (task_row),
    .idle            (walker_idle)
  );

  // sampler
  wire [NUM_CONTEXTS-1:0]   load_req;
  wire [5*NUM_CONTEXTS-1:0] load_row;
  wire [NUM_CONTEXTS-1:0]   load_grant;
  wire [511:0]              read_data;
  wire                      sample_valid;
  wire                      sample_ready;
  wire [31:0]               sample_key;
  wire [8:0]                sample_lid;
  wire                      sample_hop;
  wire                      sampler_idle;

  gsu_sampler #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_sampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_fanout0    (fanout0_q),
    .cfg_fanout1    (fanout1_q),
    .cfg_batch_seed (batch_seed_q),
    .task_valid     (task_valid),
    .task_ready     (task_ready),
    .task_key       (task_key),
    .task_lid       (task_lid),
    .task_hop       (task_hop),
    .task_degree    (task_degree),
    .task_offset    (task_offset),
    .task_row       (task_row),
    .col_landed     (col_landed),
    .col_error      (col_error),
    .col_lap        (col_lap),
    .load_req       (load_req),
    .load_row       (load_row),
    .load_grant     (load_grant),
    .load_data      (read_data),
    .out_valid      (sample_valid),
    .out_ready      (sample_ready),
    .out_key        (sample_key),
    .out_lid        (sample_lid),
    .out_hop        (sample_hop),
    .idle           (sampler_idle)
  );

  // landing buffer
  wire        feat_ar_valid;
  wire        feat_ar_ready;
  wire [39:0] feat_ar_addr;
  wire [7:0]  feat_ar_tag;
  wire        drain_valid;
  wire [8:0]  drain_lid;
  wire        landing_feat_idle;

  gsu_landing_buf #(
    .NUM_LOADERS (NUM_CONTEXTS)
  ) u_landing (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_feat_base       (feat_base_q),
    .beat_valid          (beat_land),
    .beat_row            (r_id_q[7:0]),
    .beat_data           (r_data_q),
    .col_awaiting        (col_awaiting),
    .beat_unexpected     (land_unexpected),
    .beat_in_flight      (beat_in_flight),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_key           (fetch_key),
    .fetch_lid           (fetch_lid),
    .feat_ar_valid       (feat_ar_valid),
    .feat_ar_ready       (feat_ar_ready),
    .feat_ar_addr        (feat_ar_addr),
    .feat_ar_tag         (feat_ar_tag),
    .load_req            (load_req),
    .load_row            (load_row),
    .load_grant          (load_grant),
    .read_data           (read_data),
    .col_free_valid      (col_free_valid),
    .col_free_row        (col_free_row),
    .drain_credit_return (feat_credit_q),
    .drain_valid         (drain_valid),
    .drain_lid           (drain_lid),
    .feat_idle           (landing_feat_idle)
  );

  // feature output, data clocked only on a drain
  wire feat_clk;

  gsu_clock_gate u_feat_gate (
    .clk         (clk),
    .enable      (drain_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (feat_clk)
  );

  always @(posedge feat_clk) begin
    if (!rst_n) begin
      feat_data <= 512'd0;
    end else begin
      feat_data <= read_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      feat_valid <= 1'b0;
      feat_lid <= 12'd0;
    end else begin
      feat_valid <= drain_valid;
      if (drain_valid) begin
        feat_lid <= {slice_q, drain_lid};
      end
    end
  end

  // read request mux, round robin over pointer, column and feature reads
  reg  [2:0] ar_mask;
  reg  [2:0] ar_credits;
  wire [2:0] ar_request;
  wire [2:0] ar_high;
  wire [2:0] ar_pick_high;
  wire [2:0] ar_pick_low;
  wire [2:0] ar_pick;
  wire       ar_send;

  assign ar_request = ((ar_credits != 3'd0) || ar_credit_q) ? {feat_ar_valid, col_ar_valid, ptr_ar_valid} : 3'd0;
  assign ar_high = ar_request & ar_mask;
  assign ar_pick_high = ar_high & (~ar_high + 3'd1);
  assign ar_pick_low = ar_request & (~ar_request + 3'd1);
  assign ar_pick = (|ar_high) ? ar_pick_high : ar_pick_low;
  assign ar_send = |ar_request;
  assign ptr_ar_ready = ar_pick[0];
  assign col_ar_ready = ar_pick[1];
  assign feat_ar_ready = ar_pick[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_mask <= 3'b111;
      ar_credits <= 3'd4;
      ar_valid <= 1'b0;
      ar_addr <= 40'd0;
      ar_id <= 12'd0;
      ar_len <= 1'b0;
    end else begin
      ar_valid <= ar_send;
      if (ar_send) begin
        ar_mask <= ~(ar_pick | (ar_pick - 3'd1));
        if (ar_pick[0]) begin
          ar_addr <= ptr_ar_addr;
          ar_id <= {slice_q[1:0], 2'b01, ptr_ar_tag};
          ar_len <= ptr_ar_len;
        end else if (ar_pick[1]) begin
          ar_addr <= col_ar_addr;
          ar_id <= {slice_q[1:0], 2'b00, col_ar_tag};
          ar_len <= 1'b0;
        end else begin
          ar_addr <= feat_ar_addr;
          ar_id <= {slice_q[1:0], 2'b00, feat_ar_tag};
          ar_len <= 1'b0;
        end
      end
      if (ar_send && !ar_credit_q) begin
        ar_credits <= ar_credits - 3'd1;
      end else if (!ar_send && ar_credit_q) begin
        ar_credits <= ar_credits + 3'd1;
      end
    end
  end

  // request output, hashed next to the output register
  reg  [1:0]  req_credits [0:7];
  wire [10:0] sample_hash;
  wire        req_send;

  gsu_hash u_hash (
    .id   (sample_key),
    .hash (sample_hash)
  );

  assign sample_ready = (req_credits[sample_hash[2:0]] != 2'd0) || req_out_credit_q[sample_hash[2:0]];
  assign req_send = sample_valid && sample_ready;

  // outstanding requests of this slice
  reg [9:0] outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      xbar_req_out_valid <= 1'b0;
      xbar_req_out_dest <= 3'd0;
      xbar_req_out_data <= 56'd0;
      outstanding <= 10'd0;
      for (k = 0; k < 8; k = k + 1) begin
        req_credits[k] <= 2'd2;
      end
    end else begin
      xbar_req_out_valid <= req_send;
      if (req_send) begin
        xbar_req_out_dest <= sample_hash[2:0];
        xbar_req_out_data <= {slice_q, sample_hop, slice_q, sample_lid, sample_hash[3], sample_hash[10:4], sample_key};
      end
      for (k = 0; k < 8; k = k + 1) begin
        if (req_send && (sample_hash[2:0] == k[2:0]) && !req_out_credit_q[k]) begin
          req_credits[k] <= req_credits[k] - 2'd1;
        end else if (!(req_send && (sample_hash[2:0] == k[2:0])) && req_out_credit_q[k]) begin
          req_credits[k] <= req_credits[k] + 2'd1;
        end
      end
      if (req_send && !rsp_in_valid_q) begin
        outstanding <= outstanding + 10'd1;
      end else if (!req_send && rsp_in_valid_q) begin
        outstanding <= outstanding - 10'd1;
      end
    end
  end

  // edge output, seed records and edge records alternate
  reg  [2:0]  edge_credits;
  reg         edge_turn;
  wire        edge_room;
  wire        rsp_record;
  wire        take_srec;
  wire        take_rsp;
  wire [31:0] rsp_edge;

  assign edge_room = (edge_credits != 3'd0) || edge_credit_q;
  assign rsp_record = rsp_fifo_valid && !rsp_head[25];
  assign take_srec = edge_room && srec_valid && (!rsp_record || edge_turn);
  assign take_rsp = edge_room && rsp_record && !take_srec;
  assign srec_ready = take_srec;
  // dropped neighbors leave no record
  assign rsp_pop = take_rsp || (rsp_fifo_valid && rsp_head[25]);
  assign rsp_edge = {1'b1, 1'b0, 5'd0, rsp_head[24], rsp_head[23:12], rsp_head[11:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_credits <= 3'd4;
      edge_turn <= 1'b0;
      edge_valid <= 1'b0;
      edge_data <= 32'd0;
    end else begin
      edge_valid <= take_srec || take_rsp;
      if (take_srec) begin
        edge_data <= srec_data;
        edge_turn <= 1'b0;
      end else if (take_rsp) begin
        edge_data <= rsp_edge;
        edge_turn <= 1'b1;
      end
      if ((take_srec || take_rsp) && !edge_credit_q) begin
        edge_credits <= edge_credits - 3'd1;
      end else if (!(take_srec || take_rsp) && edge_credit_q) begin
        edge_credits <= edge_credits + 3'd1;
      end
    end
  end

  // status
  wire busy_inputs;
  wire busy_outputs;

  assign busy_inputs = seed_valid_q || seed_fifo_valid || req_in_valid_q || req_fifo_valid ||
                       rsp_in_valid_q || rsp_fifo_valid || start_q || phase2_q || clear_q;
  assign busy_outputs = xbar_rsp_out_valid || xbar_req_out_valid || edge_valid || sample_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_feat_idle <= 1'b0;
      sts_walk_done <= 1'b0;
      sts_clear_done <= 1'b0;
      sts_overflow <= 1'b0;
      sts_axi_error <= 1'b0;
      sts_unexpected <= 1'b0;
    end else begin
      sts_idle <= remap_idle && walker_idle && sampler_idle && !busy_inputs && !busy_outputs &&
                  (outstanding == 10'd0) && !node_valid;
      sts_feat_idle <= landing_feat_idle && !fetch_valid && !feat_valid && !feat_ar_valid;
      sts_walk_done <= walk_done;
      sts_clear_done <= clear_done;
      sts_overflow <= overflow;
      sts_axi_error <= beat_mine && beat_error;
      sts_unexpected <= (beat_ptr && ptr_unexpected) || land_unexpected || beat_other;
    end
  end

endmodule
