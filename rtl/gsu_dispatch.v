module gsu_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         s_seed_tvalid,
  output reg          s_seed_tready,
  input  wire [31:0]  s_seed_tdata,
  input  wire         s_seed_tlast,

  input  wire         reg_valid,
  input  wire         reg_enable,
  input  wire         reg_feat_en,
  input  wire         reg_two_hop,
  input  wire [4:0]   reg_fanout0,
  input  wire [4:0]   reg_fanout1,
  // low address bits are dropped at capture
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0]  reg_rowptr_base,
  input  wire [39:0]  reg_colidx_base,
  input  wire [39:0]  reg_feat_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  reg_batch_seed,

  output reg  [39:0]  cfg_rowptr_base,
  output reg  [39:0]  cfg_colidx_base,
  output reg  [39:0]  cfg_feat_base,
  output reg  [4:0]   cfg_fanout0,
  output reg  [4:0]   cfg_fanout1,
  output reg          cfg_two_hop,
  output reg          cfg_feat_en,
  output reg  [31:0]  cfg_batch_seed,

  output reg          ctl_start,
  output reg          ctl_phase2,
  output reg          ctl_clear,

  input  wire [7:0]   sts_idle,
  input  wire [7:0]   sts_feat_idle,
  input  wire [7:0]   sts_walk_done,
  input  wire [7:0]   sts_clear_done,
  input  wire [7:0]   sts_overflow,
  input  wire [7:0]   sts_axi_error,
  input  wire [7:0]   sts_unexpected,

  output wire [7:0]   seed_valid,
  output wire [255:0] seed_id,
  output wire [127:0] seed_pos,
  input  wire [7:0]   seed_credit,

  input  wire         xbar_empty,
  output reg          edge_close,
  input  wire         edge_done,
  output reg          feat_close,
  input  wire         feat_done,
  input  wire         feat_empty,

  output reg          status_ready,
  output reg          status_batch_open,
  output reg  [15:0]  status_batches_done,
  output reg  [2:0]   status_last_errors,
  output reg  [15:0]  status_last_overflow
);

  localparam [2:0] S_WAIT_CORE = 3'd0;
  localparam [2:0] S_READY     = 3'd1;
  localparam [2:0] S_OPEN      = 3'd2;
  localparam [2:0] S_DRAIN1    = 3'd3;
  localparam [2:0] S_WALK      = 3'd4;
  localparam [2:0] S_DRAIN2    = 3'd5;
  localparam [2:0] S_CLOSE     = 3'd6;
  localparam [2:0] S_CLEAR     = 3'd7;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  wire        accept;
  wire        start_batch;

  reg  [7:0]  idle_q;
  reg  [7:0]  feat_idle_q;
  reg  [7:0]  walk_done_q;
  reg  [7:0]  clear_done_q;
  reg  [7:0]  overflow_q;
  reg  [7:0]  axi_error_q;
  reg  [7:0]  unexpected_q;

  reg  [31:0] intake_head;
  reg  [31:0] intake_tail;
  reg  [1:0]  intake_count;
  reg  [1:0]  intake_count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] intake_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]  home;
  wire        intake_pop;
  reg  [15:0] seed_position;

  reg  [7:0]  queue_held;
  reg  [2:0]  credits [0:7];
  wire [7:0]  queue_push;
  wire [7:0]  queue_pop;
  wire [7:0]  queue_full;
  wire [7:0]  queue_idle;
  wire        seeds_empty;

  reg         quiet_condition;
  reg  [4:0]  quiet_count;
  wire        quiet_done;

  reg         edge_finished;
  reg         feat_finished;
  reg         feat_close_sent;

  reg  [2:0]  batch_errors;
  reg  [15:0] batch_overflow;
  reg  [3:0]  overflow_pulses;
  wire [16:0] overflow_sum;

  integer i;

  // status inputs from the slices
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 8'd0;
      feat_idle_q <= 8'd0;
      walk_done_q <= 8'd0;
      clear_done_q <= 8'd0;
      overflow_q <= 8'd0;
      axi_error_q <= 8'd0;
      unexpected_q <= 8'd0;
    end else begin
      idle_q <= sts_idle;
      feat_idle_q <= sts_feat_idle;
      walk_done_q <= sts_walk_done;
      clear_done_q <= sts_clear_done;
      overflow_q <= sts_overflow;
      axi_error_q <= sts_axi_error;
      unexpected_q <= sts_unexpected;
    end
  end

  // seed intake buffer
  assign accept = s_seed_tvalid && s_seed_tready;
  assign start_batch = (state == S_READY) && accept;

  gsu_hash u_hash (
    .id   (intake_head),
    .hash (intake_hash)
  );

  assign home = intake_hash[2:0];
  assign intake_pop = (intake_count != 2'd0) && !queue_full[home];

  always @* begin
    intake_count_next = intake_count;
    if (accept && !intake_pop) begin
      intake_count_next = intake_count + 2'd1;
    end else if (!accept && intake_pop) begin
      intake_count_next = intake_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      intake_count <= 2'd0;
    end else begin
      intake_count <= intake_count_next;
    end
  end

  always @(posedge clk) begin
    if (accept && ((intake_count == 2'd0) || ((intake_count == 2'd1) && intake_pop))) begin
      intake_head <= s_seed_tdata;
    end else if (intake_pop && (intake_count == 2'd2)) begin
      intake_head <= intake_tail;
    end
    if (accept && (((intake_count == 2'd1) && !intake_pop) || ((intake_count == 2'd2) && intake_pop))) begin
      intake_tail <= s_seed_tdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_position <= 16'd0;
    end else if (start_batch) begin
      seed_position <= 16'd0;
    end else if (intake_pop) begin
      seed_position <= seed_position + 16'd1;
    end
  end

  // per slice seed register, refilled in the cycle it goes to the slice
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_queue
      wire        entry_clk;
      reg  [47:0] entry;

      assign queue_push[k] = intake_pop && (home == k);
      assign queue_pop[k] = queue_held[k] && (credits[k] != 3'd0);
      assign queue_full[k] = queue_held[k] && !queue_pop[k];
      assign queue_idle[k] = !queue_held[k] && (credits[k] == 3'd4);

      always @(posedge clk) begin
        if (!rst_n) begin
          queue_held[k] <= 1'b0;
          credits[k] <= 3'd4;
        end else begin
          queue_held[k] <= queue_push[k] || (queue_held[k] && !queue_pop[k]);
          if (seed_credit[k] != queue_pop[k]) begin
            credits[k] <= seed_credit[k] ? credits[k] + 3'd1 : credits[k] - 3'd1;
          end
        end
      end

      gsu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[k] && !queue_full[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {seed_position, intake_head};
      end

      assign seed_valid[k] = queue_pop[k];
      assign seed_id[32*k +: 32] = entry[31:0];
      assign seed_pos[16*k +: 16] = entry[47:32];
    end
  endgenerate

  assign seeds_empty = (intake_count == 2'd0) && (&queue_idle);

  // quiet counter: the condition of the current state held for 16 cycles
  always @* begin
    case (state)
      S_WAIT_CORE: quiet_condition = reg_valid && (&clear_done_q);
      S_DRAIN1: quiet_condition = (&idle_q) && seeds_empty && xbar_empty;
      S_WALK: quiet_condition = &walk_done_q;
      S_DRAIN2: quiet_condition = (&idle_q) && seeds_empty && xbar_empty;
      S_CLOSE: quiet_condition = (&feat_idle_q) && feat_empty;
      S_CLEAR: quiet_condition = &clear_done_q;
      default: quiet_condition = 1'b0;
    endcase
  end

  assign quiet_done = quiet_count[4];

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
    end else if ((state_next != state) || !quiet_condition) begin
      quiet_count <= 5'd0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // batch control
  always @* begin
    state_next = state;
    case (state)
      S_WAIT_CORE: begin
        if (quiet_done) begin
          state_next = S_READY;
        end
      end
      S_READY: begin
        if (accept) begin
          state_next = s_seed_tlast ? S_DRAIN1 : S_OPEN;
        end
      end
      S_OPEN: begin
        if (accept && s_seed_tlast) begin
          state_next = S_DRAIN1;
        end
      end
      S_DRAIN1: begin
        if (quiet_done) begin
          state_next = cfg_two_hop ? S_WALK : S_CLOSE;
        end
      end
      S_WALK: begin
        if (quiet_done) begin
          state_next = S_DRAIN2;
        end
      end
      S_DRAIN2: begin
        if (quiet_done) begin
          state_next = S_CLOSE;
        end
      end
      S_CLOSE: begin
        if (edge_finished && feat_finished) begin
          state_next = S_CLEAR;
        end
      end
      default: begin
        if (quiet_done) begin
          state_next = S_READY;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_WAIT_CORE;
      s_seed_tready <= 1'b0;
      ctl_start <= 1'b0;
      ctl_phase2 <= 1'b0;
      ctl_clear <= 1'b0;
      edge_close <= 1'b0;
      feat_close <= 1'b0;
      edge_finished <= 1'b0;
      feat_finished <= 1'b0;
      feat_close_sent <= 1'b0;
    end else begin
      state <= state_next;
      s_seed_tready <= (intake_count_next != 2'd2) &&
                       ((state_next == S_OPEN) || ((state_next == S_READY) && reg_enable));
      ctl_start <= start_batch;
      ctl_phase2 <= (state == S_DRAIN1) && (state_next == S_WALK);
      ctl_clear <= (state == S_CLOSE) && (state_next == S_CLEAR);
      edge_close <= (state != S_CLOSE) && (state_next == S_CLOSE);
      feat_close <= (state == S_CLOSE) && quiet_done && !feat_close_sent;
      if (state != S_CLOSE) begin
        edge_finished <= 1'b0;
        feat_finished <= 1'b0;
        feat_close_sent <= 1'b0;
      end else begin
        if (edge_done) begin
          edge_finished <= 1'b1;
        end
        if (feat_done) begin
          feat_finished <= 1'b1;
        end
        if (quiet_done) begin
          feat_close_sent <= 1'b1;
        end
      end
    end
  end

  // configuration captured at batch start
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_rowptr_base <= 40'd0;
      cfg_colidx_base <= 40'd0;
      cfg_feat_base <= 40'd0;
      cfg_fanout0 <= 5'd1;
      cfg_fanout1 <= 5'd1;
      cfg_two_hop <= 1'b0;
      cfg_feat_en <= 1'b0;
      cfg_batch_seed <= 32'd0;
    end else if (start_batch) begin
      cfg_rowptr_base <= {reg_rowptr_base[39:3], 3'd0};
      cfg_colidx_base <= {reg_colidx_base[39:2], 2'd0};
      cfg_feat_base <= {reg_feat_base[39:6], 6'd0};
      cfg_fanout0 <= (reg_fanout0 == 5'd0) ? 5'd1 : ((reg_fanout0 > 5'd16) ? 5'd16 : reg_fanout0);
      cfg_fanout1 <= (reg_fanout1 == 5'd0) ? 5'd1 : ((reg_fanout1 > 5'd16) ? 5'd16 : reg_fanout1);
      cfg_two_hop <= reg_two_hop;
      cfg_feat_en <= reg_feat_en;
      cfg_batch_seed <= reg_batch_seed;
    end
  end

  // errors of the open batch
  always @* begin
    overflow_pulses = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      overflow_pulses = overflow_pulses + {3'd0, overflow_q[i]};
    end
  end

  assign overflow_sum = {1'b0, batch_overflow} + {13'd0, overflow_pulses};

  always @(posedge clk) begin
    if (!rst_n) begin
      batch_errors <= 3'd0;
      batch_overflow <= 16'd0;
    end else if (start_batch) begin
      batch_errors <= 3'd0;
      batch_overflow <= 16'd0;
    end else begin
      batch_errors <= batch_errors | {(|unexpected_q), (|axi_error_q), (|overflow_q)};
      batch_overflow <= overflow_sum[16] ? 16'hffff : overflow_sum[15:0];
    end
  end

  // status toward the register file
  always @(posedge clk) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
      status_batch_open <= 1'b0;
      status_batches_done <= 16'd0;
      status_last_errors <= 3'd0;
      status_last_overflow <= 16'd0;
    end else begin
      status_ready <= (state == S_READY);
      status_batch_open <= (state == S_OPEN) || (state == S_DRAIN1) || (state == S_WALK) ||
                           (state == S_DRAIN2) || (state == S_CLOSE);
      if (ctl_clear) begin
        status_batches_done <= status_batches_done + 16'd1;
        status_last_errors <= batch_errors;
        status_last_overflow <= batch_overflow;
      end
    end
  end

endmodule
