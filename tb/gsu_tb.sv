module gsu_tb;
  import gsu_tb_pkg::*;

  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_FANOUT = 12'h004;
  localparam bit [11:0] A_ROWPTR_LO = 12'h008;
  localparam bit [11:0] A_ROWPTR_HI = 12'h00C;
  localparam bit [11:0] A_COLIDX_LO = 12'h010;
  localparam bit [11:0] A_COLIDX_HI = 12'h014;
  localparam bit [11:0] A_FEAT_LO = 12'h018;
  localparam bit [11:0] A_FEAT_HI = 12'h01C;
  localparam bit [11:0] A_BATCH_SEED = 12'h020;
  localparam bit [11:0] A_STATUS = 12'h024;
  localparam bit [11:0] A_LAST_ERRORS = 12'h028;
  localparam bit [11:0] A_LAST_OVERFLOW = 12'h02C;
  localparam bit [11:0] A_ID = 12'h03C;

  // written with junk in the low bits that the unit must ignore
  localparam bit [31:0] COLIDX_LO_WORD = COLIDX_BASE[31:0] | 32'h3;
  localparam bit [31:0] FEAT_LO_WORD = FEAT_BASE[31:0] | 32'h2A;

  real period_ns;
  string test;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [79:0] scan_in;
  wire [79:0] scan_out;

  wire m0_axi_arvalid;
  wire m0_axi_arready;
  wire [39:0] m0_axi_araddr;
  wire [11:0] m0_axi_arid;
  wire [7:0] m0_axi_arlen;
  wire [2:0] m0_axi_arsize;
  wire [1:0] m0_axi_arburst;
  wire m0_axi_rvalid;
  wire m0_axi_rready;
  wire [511:0] m0_axi_rdata;
  wire [11:0] m0_axi_rid;
  wire [1:0] m0_axi_rresp;
  wire m0_axi_rlast;

  wire m1_axi_arvalid;
  wire m1_axi_arready;
  wire [39:0] m1_axi_araddr;
  wire [11:0] m1_axi_arid;
  wire [7:0] m1_axi_arlen;
  wire [2:0] m1_axi_arsize;
  wire [1:0] m1_axi_arburst;
  wire m1_axi_rvalid;
  wire m1_axi_rready;
  wire [511:0] m1_axi_rdata;
  wire [11:0] m1_axi_rid;
  wire [1:0] m1_axi_rresp;
  wire m1_axi_rlast;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic s_seed_tvalid;
  wire s_seed_tready;
  logic [31:0] s_seed_tdata;
  logic s_seed_tlast;
  wire m_edge_tvalid;
  logic m_edge_tready;
  wire [255:0] m_edge_tdata;
  wire m_edge_tlast;
  wire m_feat_tvalid;
  logic m_feat_tready;
  wire [511:0] m_feat_tdata;
  wire [12:0] m_feat_tuser;
  wire m_feat_tlast;

  logic [527:0] ring_in;
  wire [527:0] ring_out;

  gsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m0_axi_arvalid(m0_axi_arvalid),
    .m0_axi_arready(m0_axi_arready),
    .m0_axi_araddr(m0_axi_araddr),
    .m0_axi_arid(m0_axi_arid),
    .m0_axi_arlen(m0_axi_arlen),
    .m0_axi_arsize(m0_axi_arsize),
    .m0_axi_arburst(m0_axi_arburst),
    .m0_axi_rvalid(m0_axi_rvalid),
    .m0_axi_rready(m0_axi_rready),
    .m0_axi_rdata(m0_axi_rdata),
    .m0_axi_rid(m0_axi_rid),
    .m0_axi_rresp(m0_axi_rresp),
    .m0_axi_rlast(m0_axi_rlast),
    .m1_axi_arvalid(m1_axi_arvalid),
    .m1_axi_arready(m1_axi_arready),
    .m1_axi_araddr(m1_axi_araddr),
    .m1_axi_arid(m1_axi_arid),
    .m1_axi_arlen(m1_axi_arlen),
    .m1_axi_arsize(m1_axi_arsize),
    .m1_axi_arburst(m1_axi_arburst),
    .m1_axi_rvalid(m1_axi_rvalid),
    .m1_axi_rready(m1_axi_rready),
    .m1_axi_rdata(m1_axi_rdata),
    .m1_axi_rid(m1_axi_rid),
    .m1_axi_rresp(m1_axi_rresp),
    .m1_axi_rlast(m1_axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .s_seed_tvalid(s_seed_tvalid),
    .s_seed_tready(s_seed_tready),
    .s_seed_tdata(s_seed_tdata),
    .s_seed_tlast(s_seed_tlast),
    .m_edge_tvalid(m_edge_tvalid),
    .m_edge_tready(m_edge_tready),
    .m_edge_tdata(m_edge_tdata),
    .m_edge_tlast(m_edge_tlast),
    .m_feat_tvalid(m_feat_tvalid),
    .m_feat_tready(m_feat_tready),
    .m_feat_tdata(m_feat_tdata),
    .m_feat_tuser(m_feat_tuser),
    .m_feat_tlast(m_feat_tlast),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  gsu_tb_mem u_mem0 (
    .clk(clk),
    .rst_n(rst_n),
    .port(1'b0),
    .arvalid(m0_axi_arvalid),
    .arready(m0_axi_arready),
    .araddr(m0_axi_araddr),
    .arid(m0_axi_arid),
    .arlen(m0_axi_arlen),
    .arsize(m0_axi_arsize),
    .arburst(m0_axi_arburst),
    .rvalid(m0_axi_rvalid),
    .rready(m0_axi_rready),
    .rdata(m0_axi_rdata),
    .rid(m0_axi_rid),
    .rresp(m0_axi_rresp),
    .rlast(m0_axi_rlast)
  );

  gsu_tb_mem u_mem1 (
    .clk(clk),
    .rst_n(rst_n),
    .port(1'b1),
    .arvalid(m1_axi_arvalid),
    .arready(m1_axi_arready),
    .araddr(m1_axi_araddr),
    .arid(m1_axi_arid),
    .arlen(m1_axi_arlen),
    .arsize(m1_axi_arsize),
    .arburst(m1_axi_arburst),
    .rvalid(m1_axi_rvalid),
    .rready(m1_axi_rready),
    .rdata(m1_axi_rdata),
    .rid(m1_axi_rid),
    .rresp(m1_axi_rresp),
    .rlast(m1_axi_rlast)
  );

  // clocks
  /* verilator lint_off ZERODLY */
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the high phase of one hclk cycle can be stretched to move hclk against clk
  real hclk_phase_ns;
  real hclk_stretch_ns;
  initial begin
    hclk_phase_ns = 0.37;
    hclk_stretch_ns = 0.0;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    #(hclk_phase_ns);
    forever begin
      #1.25 hclk = ~hclk;
      if (hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end
  /* verilator lint_on ZERODLY */

  realtime clk_rise_at;
  realtime hclk_rise_at;

  always @(posedge clk)
    clk_rise_at = $realtime;

  always @(posedge hclk)
    hclk_rise_at = $realtime;

  // bench state
  longint cycle;
  gsu_rng rng = new(64'd1);
  gsu_rng sink_rng = new(64'd2);
  gsu_batch sb;
  gsu_batch eb;
  gsu_batch fb;
  gsu_batch batches[$];
  int batches_done_exp;
  gsu_cfg cur_cfg;
  gsu_graph graph;

  u32 seed_q[$];
  bit seed_last_q[$];
  int seed_delay_q[$];
  u32 timed_id[$];
  longint timed_due[$];
  bit timed_head;
  int beat_trial[u32];
  u32 trial_seed[$];
  int trial_delay[$];
  int trials_fired;
  bit seed_fire;
  bit seed_forbid;
  gsu_batch ended_batch;
  int clear_gaps;
  longint clear_gap_min;
  longint rst_rise_cycle;
  longint first_seed_after_reset;

  int edge_ready_pct;
  int feat_ready_pct;
  bit feat_hold;
  bit feat_wait_edge;
  int edge_last_hold;
  bit edge_stall;
  bit [255:0] edge_held;
  bit edge_last_held;
  bit feat_stall;
  bit [511:0] feat_held;
  bit [12:0] feat_user_held;
  bit feat_last_held;

  bit measure_burst;
  int burst_rows;
  longint burst_first;
  longint burst_last;
  longint last_activity;

  bit ring_peak;
  bit [527:0] ring_hist[$];
  int ring_errors;
  bit xcheck_on;
  int rst_low_cycles;
  int rst_high_cycles;
  bit rst_assert_req;
  bit rst_release_req;
  bit port_reset;
  bit status_stream;
  u32 stream_data[$];
  realtime stream_at[$];

  initial begin
    cycle = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 0;
    hresetn = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1;
    s_seed_tvalid = 0;
    s_seed_tdata = '0;
    s_seed_tlast = 0;
    m_edge_tready = 0;
    m_feat_tready = 0;
    ring_in = '0;
    edge_ready_pct = 100;
    feat_ready_pct = 100;
    feat_hold = 0;
    feat_wait_edge = 0;
    edge_last_hold = 0;
    ended_batch = null;
    clear_gaps = 0;
    clear_gap_min = -1;
    edge_stall = 0;
    feat_stall = 0;
    seed_fire = 0;
    seed_forbid = 0;
    timed_head = 0;
    trials_fired = 0;
    measure_burst = 0;
    burst_rows = 0;
    ring_peak = 0;
    ring_errors = 0;
    xcheck_on = 0;
    rst_low_cycles = 0;
    rst_high_cycles = 0;
    rst_assert_req = 0;
    rst_release_req = 0;
    first_seed_after_reset = -1;
    rst_rise_cycle = -1;
    last_activity = 0;
    arready_low_pct = 0;
    slverr_pct = 0;
    inject_valid[0] = 0;
    inject_valid[1] = 0;
    ar_hold[0] = 0;
    ar_hold[1] = 0;
    inject_quiet[0] = 0;
    inject_quiet[1] = 0;
    split_meet[0] = 0;
    split_meet[1] = 0;
    ar_trickle[0] = 0;
    ar_trickle[1] = 0;
    ar_watch[0] = 0;
    ar_watch[1] = 0;
  end

  // everything the bench drives changes at the falling edge of clk
  always @(negedge clk) begin
    cycle++;
    if (rst_assert_req) begin
      rst_n = 0;
      rst_assert_req = 0;
    end
    if (rst_release_req) begin
      rst_n = 1;
      rst_release_req = 0;
      rst_rise_cycle = cycle;
    end

    // ring delay of exactly three cycles, in and out of reset
    if (ring_hist.size() >= 3) begin
      if (ring_out !== ring_hist[2]) begin
        if (ring_errors < 5)
          fail($sformatf("ring_out differs from ring_in of three cycles earlier (cycle %0d)", cycle));
        ring_errors++;
      end
    end
    if (ring_peak)
      ring_in = ring_in ^ (cycle[0] ? {132{4'b0101}} : {132{4'b0011}});
    else begin
      int bit_index;
      bit_index = sink_rng.below(528);
      ring_in[bit_index] = ~ring_in[bit_index];
    end
    ring_hist.push_front(ring_in);
    if (ring_hist.size() > 3)
      void'(ring_hist.pop_back());

    if (xcheck_on) begin
      xcheck(0, "scan_out", $isunknown(scan_out));
      xcheck(1, "m0_axi_arvalid", $isunknown(m0_axi_arvalid));
      xcheck(2, "m0_axi_araddr", $isunknown(m0_axi_araddr));
      xcheck(3, "m0_axi_arid", $isunknown(m0_axi_arid));
      xcheck(4, "m0_axi_arlen", $isunknown(m0_axi_arlen));
      xcheck(5, "m0_axi_arsize/arburst", $isunknown({m0_axi_arsize, m0_axi_arburst}));
      xcheck(6, "m0_axi_rready", $isunknown(m0_axi_rready));
      xcheck(7, "m1_axi_arvalid", $isunknown(m1_axi_arvalid));
      xcheck(8, "m1_axi_araddr", $isunknown(m1_axi_araddr));
      xcheck(9, "m1_axi_arid", $isunknown(m1_axi_arid));
      xcheck(10, "m1_axi_arlen", $isunknown(m1_axi_arlen));
      xcheck(11, "m1_axi_arsize/arburst", $isunknown({m1_axi_arsize, m1_axi_arburst}));
      xcheck(12, "m1_axi_rready", $isunknown(m1_axi_rready));
      xcheck(13, "s_seed_tready", $isunknown(s_seed_tready));
      xcheck(14, "m_edge_tvalid", $isunknown(m_edge_tvalid));
      xcheck(15, "m_edge_tdata", $isunknown(m_edge_tdata));
      xcheck(16, "m_edge_tlast", $isunknown(m_edge_tlast));
      xcheck(17, "m_feat_tvalid", $isunknown(m_feat_tvalid));
      xcheck(18, "m_feat_tdata", $isunknown(m_feat_tdata));
      xcheck(19, "m_feat_tuser", $isunknown(m_feat_tuser));
      xcheck(20, "m_feat_tlast", $isunknown(m_feat_tlast));
    end

    // after a functional-mode pulse of one rising edge the ports keep their old state up to the second
    // edge, where the core is already in reset, so the streams stay in reset for that edge as the memory
    // model's ports do
    port_reset = !rst_n || (rst_low_cycles == 1 && !test_mode);
    if (port_reset) begin
      rst_high_cycles = 0;
      // the reset reaches the port registers through a synchronizer and a fan-out stage, except in
      // test mode, where it comes straight from the pin
      if (rst_low_cycles >= (test_mode ? 1 : 2) && xcheck_on) begin
        if (s_seed_tready !== 1'b0 || m_edge_tvalid !== 1'b0 || m_feat_tvalid !== 1'b0 || m0_axi_arvalid !== 1'b0 || m1_axi_arvalid !== 1'b0)
          fail($sformatf("port active in cycle %0d of core reset: s_seed_tready %b m_edge_tvalid %b m_feat_tvalid %b arvalid %b%b",
                         rst_low_cycles, s_seed_tready, m_edge_tvalid, m_feat_tvalid, m0_axi_arvalid, m1_axi_arvalid));
      end
      rst_low_cycles++;
      ended_batch = null;
      s_seed_tvalid = 0;
      timed_head = 0;
      s_seed_tlast = 0;
      seed_fire = 0;
      edge_stall = 0;
      feat_stall = 0;
      m_edge_tready = 0;
      m_feat_tready = 0;
    end else begin
      rst_low_cycles = 0;
      rst_high_cycles++;
      if (rst_high_cycles > 6 && xcheck_on && (m0_axi_rready !== 1'b1 || m1_axi_rready !== 1'b1))
        fail($sformatf("rready low out of reset (cycle %0d)", cycle));

      // seeds
      if (s_seed_tready === 1'b1 && ended_batch != null)
        check_clear_done();
      if (seed_fire) begin
        s_seed_tvalid = 0;
        s_seed_tlast = 0;
      end
      seed_fire = 0;
      column_beat(m0_axi_rvalid, m0_axi_rid, m0_axi_rdata);
      column_beat(m1_axi_rvalid, m1_axi_rid, m1_axi_rdata);
      if (!s_seed_tvalid && timed_id.size() > 0 && timed_due[0] <= cycle) begin
        s_seed_tvalid = 1;
        s_seed_tdata = timed_id[0];
        s_seed_tlast = 0;
        timed_head = 1;
      end
      if (!s_seed_tvalid && seed_q.size() > 0) begin
        if (seed_delay_q[0] > 0)
          seed_delay_q[0]--;
        else begin
          s_seed_tvalid = 1;
          s_seed_tdata = seed_q[0];
          s_seed_tlast = seed_last_q[0];
        end
      end
      if (s_seed_tvalid && s_seed_tready) begin
        seed_fire = 1;
        if (first_seed_after_reset < 0)
          first_seed_after_reset = cycle;
        if (seed_forbid)
          fail($sformatf("seed %08h accepted although the unit is not enabled", s_seed_tdata));
        if (sb == null)
          fail($sformatf("seed %08h accepted outside a batch", s_seed_tdata));
        else begin
          if (sb.first_cycle < 0)
            sb.first_cycle = cycle;
          sb.seeds.push_back(s_seed_tdata);
          if (s_seed_tlast) begin
            ended_batch = sb;
            sb = null;
          end
        end
        if (timed_head) begin
          void'(timed_id.pop_front());
          void'(timed_due.pop_front());
          timed_head = 0;
        end else begin
          void'(seed_q.pop_front());
          void'(seed_last_q.pop_front());
          void'(seed_delay_q.pop_front());
        end
      end

      // edge stream
      if (edge_stall && (m_edge_tvalid !== 1'b1 || m_edge_tdata !== edge_held || m_edge_tlast !== edge_last_held))
        fail($sformatf("m_edge changed while stalled (cycle %0d)", cycle));
      m_edge_tready = sink_rng.chance(edge_ready_pct);
      if (edge_last_hold > 0 && m_edge_tvalid === 1'b1 && m_edge_tlast === 1'b1 && eb != null) begin
        if (!eb.feat_done || cycle - eb.feat_end_cycle < longint'(edge_last_hold))
          m_edge_tready = 0;
      end
      if (m_edge_tvalid && m_edge_tready)
        take_edge_beat();
      edge_stall = m_edge_tvalid && !m_edge_tready;
      edge_held = m_edge_tdata;
      edge_last_held = m_edge_tlast;

      // feature stream
      if (feat_stall && (m_feat_tvalid !== 1'b1 || m_feat_tdata !== feat_held || m_feat_tuser !== feat_user_held || m_feat_tlast !== feat_last_held))
        fail($sformatf("m_feat changed while stalled (cycle %0d)", cycle));
      m_feat_tready = sink_rng.chance(feat_ready_pct);
      if (feat_hold)
        m_feat_tready = 0;
      if (feat_wait_edge && fb != null) begin
        if (!fb.edge_done)
          m_feat_tready = 0;
      end
      if (m_feat_tvalid && m_feat_tready)
        take_feat_beat();
      feat_stall = m_feat_tvalid && !m_feat_tready;
      feat_held = m_feat_tdata;
      feat_user_held = m_feat_tuser;
      feat_last_held = m_feat_tlast;
    end
  end

  // After the seed with tlast, s_seed_tready stays low until the batch's edge tlast and feature end
  // marker have both been taken and the tables have been cleared, which takes 128 cycles (interface
  // specification, Batch end). Called in a cycle in which s_seed_tready is high after such a seed.
  function automatic void check_clear_done();
    longint later;
    if (!ended_batch.edge_done || !ended_batch.feat_done) begin
      fail($sformatf("s_seed_tready high in cycle %0d after batch %0d (%s) ended its seeds, before its %s taken",
                     cycle, ended_batch.num, ended_batch.name,
                     !ended_batch.edge_done && !ended_batch.feat_done ? "edge tlast and feature end marker were" :
                     !ended_batch.edge_done ? "edge tlast was" : "feature end marker was"));
      ended_batch = null;
      return;
    end
    later = ended_batch.edge_end_cycle > ended_batch.feat_end_cycle ? ended_batch.edge_end_cycle : ended_batch.feat_end_cycle;
    if (cycle - later < 128)
      fail($sformatf("s_seed_tready high in cycle %0d, %0d cycles after the later end beat of batch %0d (%s), before the table clear",
                     cycle, cycle - later, ended_batch.num, ended_batch.name));
    if (clear_gap_min < 0 || cycle - later < clear_gap_min)
      clear_gap_min = cycle - later;
    clear_gaps++;
    ended_batch = null;
  endfunction

  // a column beat that holds a trial's marker neighbor releases the trial's seed a set time later
  function automatic void column_beat(logic valid, logic [11:0] id, logic [511:0] data);
    if (valid !== 1'b1 || id[9:8] != 2'b00 || id[7:0] < 8'd224 || beat_trial.num() == 0)
      return;
    for (int k = 0; k < 16; k++) begin
      u32 w;
      int j;
      int at;
      w = data[32*k +: 32];
      if (!beat_trial.exists(w))
        continue;
      j = beat_trial[w];
      beat_trial.delete(w);
      trials_fired++;
      at = timed_due.size();
      while (at > int'(timed_head) && timed_due[at - 1] > cycle + longint'(trial_delay[j]))
        at--;
      timed_id.insert(at, trial_seed[j]);
      timed_due.insert(at, cycle + longint'(trial_delay[j]));
    end
  endfunction

  // one message per output, with the cycles it was seen
  int x_seen[32];
  longint x_first[32];
  longint x_last[32];
  string x_name[32];

  // counted apart from the other errors, so the list of outputs with X stays visible
  function automatic void xcheck(int k, string name, bit unknown);
    if (!unknown)
      return;
    if (x_seen[k] == 0) begin
      x_first[k] = cycle;
      x_name[k] = name;
      $display("X on %s at cycle %0d", name, cycle);
    end
    x_seen[k]++;
    x_last[k] = cycle;
  endfunction

  function automatic void take_edge_beat();
    int nrec;
    bit hop1;
    nrec = 0;
    hop1 = 0;
    last_activity = cycle;
    for (int k = 0; k < 8; k++) begin
      u32 r;
      r = m_edge_tdata[32*k +: 32];
      if (r[31]) begin
        nrec++;
        if (eb != null)
          eb.erec.push_back(r);
        if (!r[30] && r[24])
          hop1 = 1;
      end else if (r != 0)
        fail($sformatf("empty edge slot %0d holds %08h (cycle %0d)", k, r, cycle));
    end
    if (eb == null) begin
      fail($sformatf("edge beat with %0d records and tlast %0d outside a batch (cycle %0d)", nrec, m_edge_tlast, cycle));
      return;
    end
    if (nrec > 0) begin
      eb.rec_cycle.push_back(cycle);
      eb.rec_count.push_back(nrec);
    end
    if (hop1) begin
      if (eb.first_hop1 < 0)
        eb.first_hop1 = cycle;
      eb.last_hop1 = cycle;
    end
    if (m_edge_tlast) begin
      eb.edge_done = 1;
      eb.edge_end_cycle = cycle;
      eb = null;
    end
  endfunction

  function automatic void take_feat_beat();
    last_activity = cycle;
    if (m_feat_tuser[12]) begin
      if (!m_feat_tlast || m_feat_tdata != 0 || m_feat_tuser[11:0] != 0)
        fail($sformatf("end marker with tlast %0d, tuser %04h, nonzero data %0d (cycle %0d)", m_feat_tlast, m_feat_tuser, m_feat_tdata != 0, cycle));
      if (fb == null)
        fail($sformatf("feature end marker outside a batch (cycle %0d)", cycle));
      else begin
        fb.feat_done = 1;
        fb.feat_end_cycle = cycle;
        fb = null;
      end
      return;
    end
    if (m_feat_tlast)
      fail($sformatf("tlast on a feature row (cycle %0d)", cycle));
    if (fb == null) begin
      fail($sformatf("feature row for local ID %03h outside a batch (cycle %0d)", m_feat_tuser[11:0], cycle));
      return;
    end
    fb.flid.push_back(m_feat_tuser[11:0]);
    fb.fdata.push_back(m_feat_tdata);
    if (measure_burst) begin
      if (burst_rows == 0)
        burst_first = cycle;
      burst_last = cycle;
      burst_rows++;
    end
  endfunction

  // AHB checks
  bit ahb_check_on;
  initial ahb_check_on = 0;
  always @(negedge hclk) begin
    if (ahb_check_on) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
      if (hresetn)
        xcheck(21, "ahb_hrdata", $isunknown(ahb_hrdata));
    end
  end

  // AHB-Lite master, zero wait states
  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, input bit [2:0] size = 3'd2);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic ahb_expect(input bit [11:0] addr, input bit [31:0] exp, input bit [31:0] mask, input string what);
    bit [31:0] d;
    ahb_read(addr, d);
    if ((d & mask) != (exp & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, d, exp & mask));
  endtask

  task automatic hclk_wait(input int n);
    repeat (n) @(negedge hclk);
  endtask

  // the sequence steps on the rising edge, the drivers and monitors on the falling edge
  task automatic clk_wait(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic finish_run();
    string x_list;
    clk_wait(20);
    if (clear_gaps > 0)
      $display("batch end: s_seed_tready rose after %0d batch ends, at least %0d cycles after the later end beat", clear_gaps, clear_gap_min);
    else
      $display("batch end: s_seed_tready did not rise after any batch end");
    x_list = "";
    for (int k = 0; k < 32; k++)
      if (x_seen[k] > 0) begin
        $display("X check: %s is X in %0d cycles, from cycle %0d to %0d", x_name[k], x_seen[k], x_first[k], x_last[k]);
        x_list = {x_list, " ", x_name[k]};
      end
    if (x_list == "")
      $display("X check: no output X");
    else
      $display("X check: outputs with X:%s", x_list);
    if (errors == 0 && x_list == "")
      $display("BENCH PASS");
    else begin
      if (errors == 0)
        $display("BENCH FAIL %s: X on outputs:%s, no other errors", test, x_list);
      else if (x_list == "")
        $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_error);
      else
        $display("BENCH FAIL %s: X on outputs:%s, and %0d errors, first: %s", test, x_list, errors, first_error);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic die(input string msg);
    fail(msg);
    $display("state: cycle %0d, outstanding reads %0d/%0d, seeds queued %0d, s_seed_tready %b, edge batch %0d, feature batch %0d",
             cycle, mem_outstanding[0], mem_outstanding[1], seed_q.size(), s_seed_tready, eb != null, fb != null);
    finish_run();
  endtask

  // registers
  function automatic bit [31:0] rowptr_lo_word();
    return rowptr_base[31:0] | 32'h5;
  endfunction

  task automatic program_bases();
    ahb_write(A_ROWPTR_LO, rowptr_lo_word());
    ahb_write(A_ROWPTR_HI, {24'b0, rowptr_base[39:32]});
    ahb_write(A_COLIDX_LO, COLIDX_LO_WORD);
    ahb_write(A_COLIDX_HI, {24'b0, COLIDX_BASE[39:32]});
    ahb_write(A_FEAT_LO, FEAT_LO_WORD);
    ahb_write(A_FEAT_HI, {24'b0, FEAT_BASE[39:32]});
  endtask

  task automatic check_bases(input string what);
    ahb_expect(A_ROWPTR_LO, rowptr_lo_word(), 32'hFFFF_FFFF, what);
    ahb_expect(A_ROWPTR_HI, {24'b0, rowptr_base[39:32]}, 32'h0000_00FF, what);
    ahb_expect(A_COLIDX_LO, COLIDX_LO_WORD, 32'hFFFF_FFFF, what);
    ahb_expect(A_COLIDX_HI, {24'b0, COLIDX_BASE[39:32]}, 32'h0000_00FF, what);
    ahb_expect(A_FEAT_LO, FEAT_LO_WORD, 32'hFFFF_FFFF, what);
    ahb_expect(A_FEAT_HI, {24'b0, FEAT_BASE[39:32]}, 32'h0000_00FF, what);
  endtask

  function automatic bit [31:0] ctrl_word(gsu_cfg c, bit enable);
    return {29'b0, c.two_hop, c.feat_en, enable};
  endfunction

  function automatic bit [31:0] fanout_word(gsu_cfg c);
    return {19'b0, 5'(c.fanout1), 3'b0, 5'(c.fanout0)};
  endfunction

  // the copy to the core lags the writes by a few cycles of each clock
  task automatic set_config(gsu_cfg c, input bit settle = 1);
    ahb_write(A_FANOUT, fanout_word(c));
    ahb_write(A_BATCH_SEED, c.bseed);
    ahb_write(A_CTRL, ctrl_word(c, 1));
    cur_cfg = c.copy();
    if (settle)
      hclk_wait(40);
  endtask

  task automatic check_config(gsu_cfg c, input string what);
    ahb_expect(A_CTRL, ctrl_word(c, 1), 32'h7, what);
    ahb_expect(A_FANOUT, fanout_word(c), 32'h1F1F, what);
    ahb_expect(A_BATCH_SEED, c.bseed, 32'hFFFF_FFFF, what);
    check_bases(what);
  endtask

  task automatic wait_ready(input string what);
    bit [31:0] d;
    int n;
    n = 0;
    do begin
      ahb_read(A_STATUS, d);
      n++;
      if (n > 5000)
        die($sformatf("%s: STATUS.READY never set (STATUS %08h)", what, d));
    end while (!d[0]);
  endtask

  function automatic gsu_cfg make_cfg(bit feat_en, bit two_hop, int f0, int f1, u32 bseed);
    gsu_cfg c;
    c = new;
    c.feat_en = feat_en;
    c.two_hop = two_hop;
    c.fanout0 = f0;
    c.fanout1 = f1;
    c.bseed = bseed;
    return c;
  endfunction

  function automatic gsu_graph random_graph(int n, int dmin, int dmax, u32 salt);
    gsu_graph g;
    g = new;
    g.random_nodes(rng, n, salt);
    g.random_edges(rng, 0, n - 1, dmin, dmax, 0, n - 1);
    g.build();
    return g;
  endfunction

  function automatic u32_q pick_seeds(gsu_graph g, int count, bit distinct);
    u32_q q;
    bit used[u32];
    while (q.size() < count) begin
      u32 id;
      id = g.ids[rng.below(g.n)];
      if (distinct && used.exists(id))
        continue;
      used[id] = 1;
      q.push_back(id);
    end
    return q;
  endfunction

  function automatic gsu_batch new_batch(string name);
    gsu_batch b;
    b = new(batches.size() + 1, name, cur_cfg, graph);
    batches.push_back(b);
    sb = b;
    eb = b;
    fb = b;
    return b;
  endfunction

  function automatic void queue_seeds(u32_q ids, int gap_pct, bit last);
    foreach (ids[i]) begin
      seed_q.push_back(ids[i]);
      seed_last_q.push_back(last && i == ids.size() - 1);
      seed_delay_q.push_back(rng.chance(gap_pct) ? rng.range(1, 6) : 0);
    end
  endfunction

  function automatic void queue_seed(u32 id, int delay, bit last);
    seed_q.push_back(id);
    seed_last_q.push_back(last);
    seed_delay_q.push_back(delay);
  endfunction

  task automatic wait_batch(gsu_batch b, input int limit);
    longint t0;
    t0 = cycle;
    while (!(b.edge_done && b.feat_done)) begin
      @(posedge clk);
      if (cycle - t0 > longint'(limit))
        die($sformatf("batch %0d (%s) not closed after %0d cycles: %0d seeds accepted, %0d records, %0d rows, edge end %0d, feature end %0d",
                      b.num, b.name, limit, b.seeds.size(), b.erec.size(), b.flid.size(), b.edge_done, b.feat_done));
    end
  endtask

  // check the batch, then the registers that report on it
  task automatic close_batch(gsu_batch b, input bit exp_axi_err = 0, input bit exp_unexpected = 0);
    bit [31:0] d;
    bit [31:0] exp_err;
    int n;
    b.check();
    batches_done_exp++;
    $display("batch %0d (%s): %0d seeds, %0d nodes, %0d expansions, %0d+%0d edge records, %0d feature rows, %0d dropped inserts, %0d cycles",
             b.num, b.name, b.seeds.size(), b.distinct, b.n_expansions, b.hop0_edges, b.hop1_edges, b.flid.size(), b.dropped_inserts,
             (b.edge_end_cycle > b.feat_end_cycle ? b.edge_end_cycle : b.feat_end_cycle) - b.first_cycle);
    n = 0;
    do begin
      ahb_read(A_STATUS, d);
      n++;
      if (n > 5000)
        die($sformatf("batch %0d: STATUS %08h, expected %0d batches done and READY", b.num, d, batches_done_exp));
    end while (int'(d[31:16]) != batches_done_exp || !d[0]);
    hclk_wait(8);
    exp_err = {29'b0, exp_unexpected, exp_axi_err, b.dropped_inserts > 0};
    ahb_read(A_LAST_ERRORS, d);
    if (d[2:0] != exp_err[2:0])
      fail($sformatf("batch %0d: LAST_ERRORS %08h, expected %08h", b.num, d, exp_err));
    ahb_read(A_LAST_OVERFLOW, d);
    if (int'(d[15:0]) != (b.dropped_inserts > 65535 ? 65535 : b.dropped_inserts))
      fail($sformatf("batch %0d: LAST_OVERFLOW %0d, expected %0d", b.num, d[15:0], b.dropped_inserts));
  endtask

  task automatic run_batch(string name, u32_q ids, input int gap_pct = 0, input int limit = 100000);
    gsu_batch b;
    b = new_batch(name);
    queue_seeds(ids, gap_pct, 1);
    wait_batch(b, limit);
    close_batch(b);
  endtask

  task automatic wait_quiet(input int n);
    int quiet;
    quiet = 0;
    while (quiet < n) begin
      @(posedge clk);
      if (mem_outstanding[0] == 0 && mem_outstanding[1] == 0 && cycle - last_activity > 2)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // reset and register checks common to every run
  task automatic bring_up();
    bit [31:0] d;
    clk_wait(16);
    @(negedge hclk);
    hresetn = 1;
    rst_release_req = 1;
    clk_wait(4);
    xcheck_on = 1;
    ahb_check_on = 1;
    ahb_expect(A_ID, 32'h4753_0100, 32'hFFFF_FFFF, "ID");
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    ahb_expect(A_FANOUT, 32'h0000_1010, 32'hFFFF_FFFF, "FANOUT after reset");
    ahb_expect(A_BATCH_SEED, 32'h0, 32'hFFFF_FFFF, "BATCH_SEED after reset");
    program_bases();
    check_bases("bases");
    wait_ready("bring-up");
    ahb_read(A_STATUS, d);
    if (d[31:16] != 0 || d[1])
      fail($sformatf("STATUS %08h after reset", d));
  endtask

  // runs
  task automatic t_basic();
    u32_q s;
    bit [31:0] d;

    // register file details
    ahb_write(A_BATCH_SEED, 32'hA5A5_0001);
    ahb_write(A_BATCH_SEED, 32'hFFFF_FFFF, 3'd1);
    ahb_write(A_BATCH_SEED, 32'hFFFF_FFFF, 3'd0);
    ahb_expect(A_BATCH_SEED, 32'hA5A5_0001, 32'hFFFF_FFFF, "write with HSIZE below 2");
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_expect(12'h040, 32'h0, 32'hFFFF_FFFF, "unused offset");
    ahb_expect(12'h030, 32'h0, 32'hFFFF_FFFF, "unused offset");

    graph = random_graph(200, 0, 30, 32'h0BA5_1C00);
    mem_graph = graph;
    set_config(make_cfg(1, 0, 16, 12, rng.word()));
    check_config(cur_cfg, "basic");
    s = pick_seeds(graph, 20, 0);
    run_batch("one hop", s, 30);
    set_config(make_cfg(1, 0, 7, 3, rng.word()));
    s = pick_seeds(graph, 24, 0);
    run_batch("one hop, fanout 7", s, 0);
    ahb_read(A_STATUS, d);
    $display("basic: STATUS %08h", d);
  endtask

  task automatic t_two_hop();
    gsu_batch b;
    bit [31:0] d;
    graph = random_graph(300, 0, 24, 32'h2200_0777);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    b = new_batch("two hops");
    queue_seeds(pick_seeds(graph, 12, 1), 20, 0);
    while (b.seeds.size() < 12)
      @(posedge clk);
    hclk_wait(20);
    ahb_read(A_STATUS, d);
    if (d[1:0] != 2'b10)
      fail($sformatf("STATUS %08h while a batch is open", d));
    queue_seed(graph.ids[5], 0, 1);
    wait_batch(b, 100000);
    close_batch(b);
    set_config(make_cfg(1, 1, 5, 3, rng.word()));
    run_batch("two hops, fanout 5/3", pick_seeds(graph, 20, 0), 0);

    // long column lists span many beats
    graph = random_graph(500, 0, 300, 32'h2200_0888);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    run_batch("two hops, degree up to 300", pick_seeds(graph, 10, 0), 10);
  endtask

  // each graph is drawn from the run's seed, and every graph must reach the rate
  task automatic t_sustained();
    gsu_batch b;
    real rate;
    real lowest;
    int recs;
    int graphs;
    graphs = 4;
    void'($value$plusargs("graphs=%d", graphs));
    lowest = 0.0;
    for (int k = 0; k < graphs; k++) begin
      graph = random_graph(2000, 8, 24, rng.word());
      mem_graph = graph;
      set_config(make_cfg(0, 1, 16, 16, rng.word()));
      b = new_batch($sformatf("sustained, graph %0d", k + 1));
      queue_seeds(pick_seeds(graph, 300, 1), 0, 1);
      wait_batch(b, 200000);
      close_batch(b);
      recs = b.figure_window(rate);
      $display("sustained: %0d records from cycle %0d to %0d (first to last hop-1 edge record)", recs, b.first_hop1, b.last_hop1);
      $display("sustained: graph %0d, %0.3f inserts per cycle", k + 1, rate);
      if (rate < 5.0)
        fail($sformatf("sustained: graph %0d reaches %0.3f inserts per cycle, below 5.0", k + 1, rate));
      if (k == 0 || rate < lowest)
        lowest = rate;
    end
    $display("FIGURE sustained_inserts_per_cycle %0.2f", lowest);
  endtask

  // every node is a seed and every neighbor is a seed too, so each slice stores exactly per_slice nodes
  function automatic gsu_graph slice_graph(int per_slice, bit [7:0] slices, int dmax);
    gsu_graph g;
    int count[8];
    bit taken[u32];
    int total;
    g = new;
    total = per_slice * $countones(slices);
    while (g.gen_id.size() < total) begin
      u32 id;
      bit [10:0] h;
      id = rng.word();
      h = home_hash(id);
      if (slices[h[2:0]] && count[h[2:0]] < per_slice && !taken.exists(id)) begin
        taken[id] = 1;
        count[h[2:0]]++;
        void'(g.add_node(id));
      end
    end
    g.random_edges(rng, 0, total - 1, 0, dmax, 0, total - 1);
    g.build();
    return g;
  endfunction

  // rows land with m_feat held low, then leave with tready high
  task automatic feature_burst(string name, gsu_graph g, output int rows, output real rate);
    gsu_batch b;
    graph = g;
    mem_graph = g;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    feat_hold = 1;
    b = new_batch(name);
    queue_seeds(g.gen_id, 0, 1);
    while (!b.edge_done) begin
      @(posedge clk);
      if (cycle - b.first_cycle > 100000 && b.first_cycle > 0)
        die($sformatf("%s: edge stream did not close while m_feat was held", name));
    end
    wait_quiet(300);
    if (b.flid.size() != 0)
      fail($sformatf("%s: feature rows left while tready was low", name));
    measure_burst = 1;
    burst_rows = 0;
    feat_hold = 0;
    wait_batch(b, 50000);
    measure_burst = 0;
    close_batch(b);
    rows = burst_rows;
    if (rows != g.n)
      fail($sformatf("%s: %0d rows in the burst for %0d nodes", name, rows, g.n));
    rate = rows > 0 ? real'(rows) / real'(burst_last - burst_first + 1) : 0.0;
    $display("%s: %0d rows buffered, taken from cycle %0d to %0d", name, rows, burst_first, burst_last);
  endtask

  task automatic t_feature_burst();
    int rows;
    real rate;
    real single_rate;
    feature_burst("balanced burst", slice_graph(40, 8'hFF, 6), rows, rate);
    if (rows < 256)
      fail($sformatf("balanced burst held only %0d rows", rows));
    $display("FIGURE feature_rows_per_cycle %0.2f", rate);
    feature_burst("single-slice burst", slice_graph(40, 8'h08, 6), rows, single_rate);
    if (rows < 32)
      fail($sformatf("single-slice burst held only %0d rows", rows));
    $display("FIGURE feature_rows_single_slice_per_cycle %0.2f", single_rate);
    landing_overcommit(20, 15, 1500);
  endtask

  // more new nodes in slice 0 than it has feature rows, m_feat held until every row is taken
  // the nodes are neighbors of seeds homed elsewhere, since seeds of slice 0 are paced by its walker
  task automatic landing_overcommit(input int seeds, input int per_seed, input int hold);
    gsu_graph g;
    gsu_batch b;
    bit taken[u32];
    int place[int];
    u32_q s;
    int nodes;
    g = new;
    for (int i = 0; i < seeds; i++)
      s.push_back(g.gen_id[g.add_node(fresh_id(8'hFE, taken, place))]);
    for (int i = 0; i < seeds; i++)
      for (int k = 0; k < per_seed; k++)
        g.add_edge(i, g.add_node(fresh_id(8'h01, taken, place, 2)));
    g.build();
    nodes = g.n;
    graph = g;
    mem_graph = g;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    feat_hold = 1;
    b = new_batch("landing buffer overcommitted");
    queue_seeds(s, 0, 1);
    while (b.first_cycle < 0 || cycle - b.first_cycle < longint'(hold))
      @(posedge clk);
    if (b.flid.size() != 0)
      fail("landing buffer overcommitted: feature rows left while tready was low");
    feat_hold = 0;
    wait_batch(b, 50000);
    close_batch(b);
    if (b.flid.size() != nodes)
      fail($sformatf("landing buffer overcommitted: %0d rows for %0d nodes", b.flid.size(), nodes));
  endtask

  task automatic t_peak();
    gsu_batch b;
    graph = random_graph(1800, 8, 24, 32'h9EA4_0000);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    ring_peak = 1;
    b = new_batch("peak");
    queue_seeds(pick_seeds(graph, 150, 1), 0, 1);
    wait_batch(b, 200000);
    ring_peak = 0;
    $display("peak: %0d cycles from first seed to close", (b.edge_end_cycle > b.feat_end_cycle ? b.edge_end_cycle : b.feat_end_cycle) - b.first_cycle);
    close_batch(b);
  endtask

  task automatic t_reset_core();
    gsu_batch b;
    gsu_batch b2;
    u32_q s2;
    bit [31:0] d;
    graph = random_graph(1000, 4, 24, 32'h8E5E_7C0E);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    b = new_batch("aborted");
    queue_seeds(pick_seeds(graph, 100, 1), 0, 1);
    while (b.erec.size() < 300 || mem_outstanding[0] + mem_outstanding[1] < 20) begin
      @(posedge clk);
      if (b.edge_done)
        die("reset_core: batch closed before the reset");
    end
    $display("reset_core: rst_n asserted at cycle %0d with %0d reads outstanding, %0d records out", cycle, mem_outstanding[0] + mem_outstanding[1], b.erec.size());
    rst_assert_req = 1;
    clk_wait(12);
    seed_q.delete();
    seed_last_q.delete();
    seed_delay_q.delete();
    batches.delete();
    batches_done_exp = 0;
    b2 = new_batch("after core reset");
    s2 = pick_seeds(graph, 40, 0);
    queue_seeds(s2, 0, 1);
    first_seed_after_reset = -1;
    rst_release_req = 1;
    clk_wait(1);
    ahb_read(A_STATUS, d);
    hclk_wait(4);
    ahb_read(A_STATUS, d);
    if (d[0])
      fail($sformatf("STATUS %08h shows READY during the clear after core reset", d));
    check_config(cur_cfg, "registers after core reset");
    wait_batch(b2, 100000);
    $display("reset_core: first seed offered at cycle %0d, accepted at cycle %0d", rst_rise_cycle + 1, first_seed_after_reset);
    if (first_seed_after_reset - rst_rise_cycle < 128)
      fail($sformatf("seed accepted %0d cycles after core reset, before the table clear", first_seed_after_reset - rst_rise_cycle));
    close_batch(b2);
    ahb_read(A_STATUS, d);
    if (d[31:16] != 1)
      fail($sformatf("STATUS %08h: BATCHES_DONE should count from the core reset", d));

    test_mode_reset(s2[0:19]);
    reset_at_pointer_accept();
  endtask

  // In test mode rst_n is low over the single rising edge at which slice 0 learns that the port took
  // the row pointer read of its walker entry 15, two cycles after the AR handshake. The memory drops
  // the read, so after the reset no read is outstanding, and a beat with its ID sent while the next
  // batch is open and quiet must be dropped and flagged.
  task automatic reset_at_pointer_accept();
    gsu_batch b;
    u32_q s;
    u32_q s2;
    bit [11:0] id;
    longint t0;
    for (int i = 0; i < graph.n && s.size() < 20; i++) begin
      bit [10:0] h;
      h = home_hash(graph.ids[i]);
      if (h[2:0] == 3'd0)
        s.push_back(graph.ids[i]);
    end
    s2 = pick_seeds(graph, 17, 1);
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    test_mode = 1;
    id = {2'd0, 2'b01, 8'h0f};
    ar_watch_id[0] = id;
    ar_watch_hit[0] = 0;
    ar_watch[0] = 1;
    b = new_batch("test mode, reset at a pointer read's accept, aborted");
    queue_seeds(s, 0, 1);
    t0 = cycle;
    while (!ar_watch_hit[0]) begin
      @(posedge clk);
      if (b.edge_done || cycle - t0 > 5000)
        die("reset at accept: no row pointer read of walker entry 15 in slice 0");
    end
    ar_watch[0] = 0;
    clk_wait(1);
    $display("reset at accept: rst_n low over the edge of cycle %0d, read %03h taken two cycles before", cycle + 1, id);
    rst_assert_req = 1;
    @(posedge clk);
    rst_release_req = 1;
    seed_q.delete();
    seed_last_q.delete();
    seed_delay_q.delete();
    batches.delete();
    batches_done_exp = 0;
    b = new_batch("beat of a read taken at the core reset");
    for (int i = 0; i < 16; i++)
      queue_seed(s2[i], 0, 0);
    while (b.seeds.size() < 16)
      @(posedge clk);
    wait_quiet(300);
    inject_id[0] = id;
    inject_valid[0] = 1;
    clk_wait(50);
    queue_seed(s2[16], 0, 1);
    wait_batch(b, 20000);
    close_batch(b, 0, 1);
    test_mode = 0;
  endtask

  // one rising edge with rst_n low cuts a batch, and the same seeds must then give a complete batch
  // after the table clear, because a slice that missed the reset would still hold them in its table
  task automatic pulse_reset(u32_q s, string mode, input bit intake = 0);
    gsu_batch b;
    b = new_batch({mode, ", aborted"});

    // cut while seeds are still offered, or once records and reads are under way
    if (intake) begin
      queue_seeds(s, 100, 1);
      while (b.seeds.size() < s.size() / 2)
        @(posedge clk);
    end else begin
      queue_seeds(s, 0, 1);
      while (b.erec.size() < 100 || mem_outstanding[0] + mem_outstanding[1] < 10) begin
        @(posedge clk);
        if (b.edge_done)
          die($sformatf("%s: batch closed before the reset", mode));
      end
    end
    $display("%s: one-cycle rst_n pulse at cycle %0d with %0d reads outstanding", mode, cycle, mem_outstanding[0] + mem_outstanding[1]);
    rst_assert_req = 1;
    @(posedge clk);
    rst_release_req = 1;
    seed_q.delete();
    seed_last_q.delete();
    seed_delay_q.delete();
    batches.delete();
    batches_done_exp = 0;
    b = new_batch({mode, ", after a one-cycle reset"});
    queue_seeds(s, 0, 1);
    first_seed_after_reset = -1;
    wait_batch(b, 10000);
    $display("%s: first seed offered at cycle %0d, accepted at cycle %0d", mode, rst_rise_cycle + 1, first_seed_after_reset);
    if (first_seed_after_reset - rst_rise_cycle < 128)
      fail($sformatf("%s: seed accepted %0d cycles after the reset pulse, before the table clear", mode, first_seed_after_reset - rst_rise_cycle));
    close_batch(b);
  endtask

  // in test mode the reset comes straight from the pin
  task automatic test_mode_reset(u32_q s);
    test_mode = 1;
    pulse_reset(s, "test mode");

    // enabled and idle, so s_seed_tready must fall at the first edge of a longer reset
    if (s_seed_tready !== 1'b1)
      fail("test mode: s_seed_tready low while the unit is enabled and idle");
    rst_assert_req = 1;
    clk_wait(8);
    rst_release_req = 1;
    clk_wait(2);
    wait_ready("test mode");
    test_mode = 0;
  endtask

  // the same pulse in functional mode, where it passes the synchronizer and the fan-out register
  task automatic t_reset_pulse();
    u32_q seeds;
    graph = random_graph(1000, 4, 24, 32'h8E5E_7C0E);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    seeds = pick_seeds(graph, 20, 0);
    pulse_reset(seeds, "functional mode, seed intake", 1);
    pulse_reset(seeds, "functional mode, drain");
  endtask

  task automatic t_reset_fabric();
    gsu_batch b;
    gsu_batch b2;
    gsu_cfg c;
    u32_q s;
    bit [31:0] d;
    graph = random_graph(600, 0, 24, 32'hFAB0_0001);
    mem_graph = graph;
    c = make_cfg(1, 1, 12, 10, rng.word());
    set_config(c);
    b = new_batch("open across fabric reset");
    s = pick_seeds(graph, 60, 1);
    for (int i = 0; i < 30; i++)
      queue_seed(s[i], rng.range(0, 4), 0);
    while (b.seeds.size() < 30 || b.erec.size() < 50)
      @(posedge clk);
    $display("reset_fabric: hresetn asserted at cycle %0d with %0d seeds in", cycle, b.seeds.size());
    @(negedge hclk);
    hresetn = 0;
    hclk_wait(5);
    // first cycle after release carries an address phase
    @(negedge hclk);
    hresetn = 1;
    ahb_hsel = 1;
    ahb_haddr = A_BATCH_SEED;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = 32'h1234_5678;
    ahb_expect(A_BATCH_SEED, 32'h1234_5678, 32'hFFFF_FFFF, "write in the first cycle after hresetn");
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after hresetn");
    ahb_expect(A_FANOUT, 32'h0000_1010, 32'hFFFF_FFFF, "FANOUT after hresetn");
    ahb_expect(A_ROWPTR_LO, 32'h0, 32'hFFFF_FFFF, "ROWPTR_BASE_LO after hresetn");
    ahb_expect(A_FEAT_HI, 32'h0, 32'hFFFF_FFFF, "FEAT_BASE_HI after hresetn");
    for (int i = 30; i < 60; i++)
      queue_seed(s[i], rng.range(0, 4), i == 59);
    wait_batch(b, 100000);
    close_batch(b);

    // seeds offered while disabled must wait
    seed_forbid = 1;
    queue_seeds(pick_seeds(graph, 16, 0), 10, 1);
    clk_wait(3000);
    if (seed_q.size() != 16)
      fail("seeds taken while the unit was disabled");
    program_bases();
    c = make_cfg(1, 0, 9, 4, rng.word());
    cur_cfg = c.copy();
    seed_forbid = 0;
    b2 = new_batch("re-enabled");
    set_config(c);
    wait_batch(b2, 100000);
    close_batch(b2);

    // enabled and idle, no batch may start while hresetn is held
    @(negedge hclk);
    hresetn = 0;
    clk_wait(40);
    seed_forbid = 1;
    queue_seeds(pick_seeds(graph, 12, 0), 0, 1);
    clk_wait(2000);
    @(negedge hclk);
    hresetn = 1;
    clk_wait(400);
    if (seed_q.size() != 12)
      fail($sformatf("%0d seeds taken while hresetn was held or after its release", 12 - seed_q.size()));
    ahb_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a long hresetn");
    program_bases();
    c = make_cfg(1, 1, 5, 5, rng.word());
    cur_cfg = c.copy();
    seed_forbid = 0;
    b2 = new_batch("enabled after a long fabric reset");
    set_config(c);
    wait_batch(b2, 100000);
    close_batch(b2);
  endtask

  // a fresh ID whose home slice is in the mask and whose probe-0 set has room
  function automatic u32 fresh_id(bit [7:0] slices, ref bit taken[u32], ref int place[int], input int ways = 1);
    forever begin
      u32 id;
      bit [10:0] h;
      id = rng.word();
      h = home_hash(id);
      if (slices[h[2:0]] && !taken.exists(id) && (!place.exists(int'(h)) || place[int'(h)] < ways)) begin
        taken[id] = 1;
        if (place.exists(int'(h)))
          place[int'(h)]++;
        else
          place[int'(h)] = 1;
        return id;
      end
    end
  endfunction

  // each expander sends a burst to slice 2 ending in a new node and a marker node, and the new
  // node's seed follows the marker's column beat at a swept delay, so some seeds meet the
  // neighbor's write still buffered in the remap while the edge stream stalls their records
  task automatic fresh_neighbor_seeds(input int trials, input int delay0, input int spacing, input int fillers);
    gsu_graph g;
    gsu_batch b;
    bit taken[u32];
    int place[int];
    int filler[$];
    int expander[$];
    int base;
    u32 closing;
    g = new;
    base = g.gen_id.size();
    g.random_nodes(rng, 64, 32'h5EED_F000);
    foreach (g.gen_id[i])
      taken[g.gen_id[i]] = 1;
    for (int k = 0; k < fillers; k++)
      filler.push_back(g.add_node(fresh_id(8'h04, taken, place)));
    beat_trial.delete();
    trial_seed.delete();
    trial_delay.delete();
    trials_fired = 0;
    for (int j = 0; j < trials; j++) begin
      int x;
      int u;
      int w;
      x = g.add_node(fresh_id(8'hFB, taken, place));
      expander.push_back(x);
      u = g.add_node(fresh_id(8'h04, taken, place));
      w = g.add_node(fresh_id(8'h04, taken, place));
      foreach (filler[k])
        g.add_edge(x, filler[k]);
      g.add_edge(x, u);
      g.add_edge(x, w);
      g.random_edges(rng, u, u, 3, 3, base, base + 63);
      beat_trial[g.gen_id[w]] = j;
      trial_seed.push_back(g.gen_id[u]);
      trial_delay.push_back(delay0 + j);
    end
    g.build();
    graph = g;
    mem_graph = g;
    set_config(make_cfg(0, 0, 16, 16, rng.word()));
    b = new_batch("seeds on fresh neighbors");
    foreach (filler[k])
      queue_seed(g.gen_id[filler[k]], 0, 0);
    for (int j = 0; j < trials; j++)
      queue_seed(g.gen_id[expander[j]], spacing, 0);
    while (trials_fired < trials || timed_id.size() > 0 || seed_q.size() > 0) begin
      @(posedge clk);
      if (cycle - b.first_cycle > 50000 && b.first_cycle > 0)
        die($sformatf("fresh neighbor seeds: %0d of %0d trials fired", trials_fired, trials));
    end
    closing = g.gen_id[filler[0]];
    queue_seed(closing, 20, 1);
    wait_batch(b, 100000);
    close_batch(b);
    beat_trial.delete();
  endtask

  // a fresh ID of the given home hash (slice, first pair and set)
  function automatic u32 hashed_id(bit [10:0] hash, ref bit taken[u32]);
    forever begin
      u32 id;
      id = rng.word();
      if (home_hash(id) == hash && !taken.exists(id)) begin
        taken[id] = 1;
        return id;
      end
    end
  endfunction

  // below full_sets the first node of a set of the target pair comes by a re-probe from its full
  // set in the other pair, and these re-probes between new nodes of the target pair fill its write
  // buffer to the fourth entry
  task automatic write_buffer_burst(input int slice, input bit target, input int full_sets, input int expanders,
                                    output u32_q fillers, output u32_q stored);
    gsu_graph g;
    gsu_batch b;
    bit taken[u32];
    int place[int];
    int filler[$];
    int first[$];
    int second[$];
    int fill_x[$];
    int first_x[$];
    int second_x[$];
    bit [7:0] elsewhere;
    g = new;
    elsewhere = ~(8'd1 << slice);
    for (int s = 0; s < full_sets; s++)
      for (int w = 0; w < 2; w++)
        filler.push_back(g.add_node(hashed_id({7'(s), ~target, 3'(slice)}, taken)));
    for (int s = 0; s < 128; s++) begin
      bit pair;
      pair = s < full_sets ? ~target : target;
      first.push_back(g.add_node(hashed_id({7'(s), pair, 3'(slice)}, taken)));
      second.push_back(g.add_node(hashed_id({7'(s), pair, 3'(slice)}, taken)));
    end
    first.shuffle();
    second.shuffle();
    for (int e = 0; e < (filler.size() + 15) / 16; e++)
      fill_x.push_back(g.add_node(fresh_id(elsewhere, taken, place)));
    for (int e = 0; e < expanders; e++) begin
      first_x.push_back(g.add_node(fresh_id(elsewhere, taken, place)));
      second_x.push_back(g.add_node(fresh_id(elsewhere, taken, place)));
    end
    foreach (filler[i])
      g.add_edge(fill_x[i / 16], filler[i]);
    foreach (first[i])
      g.add_edge(first_x[i % expanders], first[i]);
    foreach (second[i])
      g.add_edge(second_x[i % expanders], second[i]);
    g.build();
    graph = g;
    mem_graph = g;
    set_config(make_cfg(0, 0, 16, 16, rng.word()));
    b = new_batch($sformatf("write buffer of pair %0d in slice %0d full", target, slice));

    // three waves, each after the previous one has landed
    foreach (fill_x[e])
      queue_seed(g.gen_id[fill_x[e]], 0, 0);
    foreach (first_x[e])
      queue_seed(g.gen_id[first_x[e]], e == 0 ? 500 : 0, 0);
    foreach (second_x[e])
      queue_seed(g.gen_id[second_x[e]], e == 0 ? 600 : 0, e == expanders - 1);
    wait_batch(b, 100000);
    close_batch(b);
    fillers.delete();
    foreach (filler[i])
      fillers.push_back(g.gen_id[filler[i]]);
    stored.delete();
    foreach (first[i])
      stored.push_back(g.gen_id[first[i]]);
    foreach (second[i])
      stored.push_back(g.gen_id[second[i]]);
  endtask

  // The write buffer keeps its entries once they are drained, and the cleared table must not find
  // them. The fillers come back first, so that every node of the burst probes its old pair again.
  // Seeds far enough apart then keep that buffer below two entries, and every node of the burst is
  // new again and must be read and expanded.
  task automatic stale_write_buffer(u32_q fillers, u32_q ids);
    gsu_batch b;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    b = new_batch("fillers and nodes of the last burst again");
    foreach (fillers[i])
      queue_seed(fillers[i], 0, 0);
    foreach (ids[i])
      queue_seed(ids[i], i == 0 ? 500 : 6, i == ids.size() - 1);
    wait_batch(b, 100000);
    close_batch(b);
  endtask

  task automatic t_backpressure();
    u32_q fillers;
    u32_q stored;
    graph = random_graph(400, 0, 24, 32'hB0C4_0011);
    mem_graph = graph;
    edge_ready_pct = 40;
    feat_ready_pct = 50;
    arready_low_pct = 30;
    set_config(make_cfg(1, 1, 16, 8, rng.word()));
    run_batch("random back-pressure", pick_seeds(graph, 30, 0), 40, 200000);
    edge_ready_pct = 70;
    feat_ready_pct = 100;
    feat_wait_edge = 1;
    set_config(make_cfg(1, 0, 8, 8, rng.word()));
    run_batch("features after edge tlast", pick_seeds(graph, 8, 1), 0);
    feat_wait_edge = 0;
    edge_ready_pct = 25;
    arready_low_pct = 50;
    set_config(make_cfg(0, 1, 12, 12, rng.word()));
    run_batch("features off, slow receiver", pick_seeds(graph, 20, 0), 30, 200000);
    edge_ready_pct = 100;
    arready_low_pct = 0;

    edge_ready_pct = 20;
    fresh_neighbor_seeds(96, 0, 60, 10);
    edge_ready_pct = 100;

    repeat (3)
      write_buffer_burst(0, 0, 96, 10, fillers, stored);
    write_buffer_burst(2, 1, 96, 10, fillers, stored);
    stale_write_buffer(fillers, stored);

    graph = random_graph(200, 0, 16, 32'hB0C4_0012);
    mem_graph = graph;
    edge_end_after_features(make_cfg(1, 0, 8, 8, rng.word()), "edge tlast 300 cycles after the end marker, features on");
    edge_end_after_features(make_cfg(0, 1, 6, 4, rng.word()), "edge tlast 300 cycles after the end marker, features off");
  endtask

  // The receiver holds the edge stream's tlast beat until 300 cycles after it has taken the feature
  // end marker, with ENABLE set, so s_seed_tready must stay low until the clear after the edge tlast.
  task automatic edge_end_after_features(gsu_cfg c, string name);
    gsu_batch b;
    set_config(c);
    edge_last_hold = 300;
    b = new_batch(name);
    queue_seeds(pick_seeds(graph, 12, 0), 0, 1);
    wait_batch(b, 100000);
    edge_last_hold = 0;
    if (b.edge_end_cycle - b.feat_end_cycle < 300)
      fail($sformatf("%s: edge tlast taken %0d cycles after the feature end marker, the receiver did not hold it",
                     name, b.edge_end_cycle - b.feat_end_cycle));
    close_batch(b);
  endtask

  task automatic t_errors();
    gsu_batch b;
    u32_q s;
    int errs0;
    int drops;
    bit [10:0] target;
    int z;
    int first_collider;
    bit taken[u32];

    // error responses
    graph = random_graph(300, 0, 24, 32'hE220_0001);
    mem_graph = graph;
    set_config(make_cfg(1, 1, 10, 6, rng.word()));
    b = new_batch("SLVERR");
    b.allow_taint = 1;
    err_block.delete();
    errs0 = slverr_count;
    slverr_pct = 5;
    queue_seeds(pick_seeds(graph, 25, 0), 10, 1);
    wait_batch(b, 100000);
    slverr_pct = 0;
    $display("errors: %0d reads answered with SLVERR", slverr_count - errs0);
    close_batch(b, slverr_count != errs0, 0);
    err_block.delete();

    // unexpected beats while the batch is open and quiet
    set_config(make_cfg(1, 0, 8, 8, rng.word()));
    b = new_batch("unexpected beat");
    s = pick_seeds(graph, 11, 1);
    for (int i = 0; i < 10; i++)
      queue_seed(s[i], 0, 0);
    while (b.seeds.size() < 10)
      @(posedge clk);
    wait_quiet(300);
    inject_id[0] = {2'd1, 2'b00, 8'd77};
    inject_valid[0] = 1;
    inject_id[1] = {2'd2, 2'b01, 8'h05};
    inject_valid[1] = 1;
    clk_wait(50);
    queue_seed(s[10], 0, 1);
    wait_batch(b, 100000);
    close_batch(b, 0, 1);

    // overflow from 48 nodes with one home hash, more than the 40 slots of their probe sequence
    graph = new;
    graph.random_nodes(rng, 300, 32'h0F10_0000);
    graph.random_edges(rng, 0, 299, 0, 12, 0, 299);
    target = home_hash(rng.word());
    first_collider = 300;
    foreach (graph.gen_id[i])
      taken[graph.gen_id[i]] = 1;
    while (graph.gen_id.size() < 348) begin
      u32 id;
      id = rng.word();
      if (home_hash(id) == target && !taken.exists(id)) begin
        taken[id] = 1;
        void'(graph.add_node(id));
      end
    end
    z = graph.add_node(scramble(32'hC011_1DE5));
    for (int i = 342; i < 348; i++)
      graph.add_edge(z, i);
    graph.build();
    mem_graph = graph;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    b = new_batch("overflow");
    s = pick_seeds(graph, 6, 1);
    for (int i = first_collider; i < 348; i++)
      s.push_back(graph.gen_id[i]);
    s.push_back(graph.gen_id[347]);
    s.push_back(graph.gen_id[z]);
    queue_seeds(s, 0, 1);
    wait_batch(b, 100000);
    close_batch(b);
    drops = 0;
    foreach (b.seed_drop[u])
      drops++;
    $display("errors: overflow batch dropped %0d seeds and %0d inserts", drops, b.dropped_inserts);
    if (drops == 0)
      fail("overflow batch dropped no seed");

    split_pair_meet();
    trickle_strays();
  endtask

  // The second read of a split pointer pair waits on AR until the first read's beat goes out, and is
  // taken in that cycle, so the walker sees the entry's read accepted and answered at once.
  task automatic split_pair_meet();
    gsu_graph g;
    u32_q s;
    g = new;
    g.random_nodes(rng, 200, rng.word());
    g.random_edges(rng, 0, 199, 0, 12, 0, 199);
    for (int k = 0; k < 8; k++) begin
      int v;
      v = g.add_node(32'd511 + 32'(512 * k));
      g.random_edges(rng, v, v, 4, 20, 0, 199);
      s.push_back(32'd511 + 32'(512 * k));
    end
    g.build();
    graph = g;
    mem_graph = g;
    rowptr_base = 40'h10_0000_0000;
    program_bases();
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    split_meet_count[0] = 0;
    split_meet_count[1] = 0;
    split_meet[0] = 1;
    split_meet[1] = 1;
    run_batch("second half of a split pair taken with the first beat", s, 0, 5000);
    split_meet[0] = 0;
    split_meet[1] = 0;
    $display("errors: %0d split pointer pairs met by their first beat", split_meet_count[0] + split_meet_count[1]);
    if (split_meet_count[0] + split_meet_count[1] == 0)
      fail("split pair: no second read was taken in the cycle of its first beat");
    rowptr_base = ROWPTR_BASE;
    program_bases();
  endtask

  // Seeds homed on port 1 have new neighbors in slice 0 alone, so port 0 carries only slice 0's
  // feature reads, whose landing rows follow one another. Port 0 takes one read every six cycles,
  // and in the next cycle sends a beat naming the row four reads later. With the slice's four
  // credits in use, that row's read is then in the slice's AR register, on its way to the port.
  task automatic trickle_strays();
    gsu_graph g;
    gsu_batch b;
    bit taken[u32];
    int place[int];
    u32_q s;
    g = new;
    for (int i = 0; i < 6; i++)
      s.push_back(g.gen_id[g.add_node(fresh_id(8'hF0, taken, place))]);
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 16; k++)
        g.add_edge(i, g.add_node(fresh_id(8'h01, taken, place, 2)));
    g.build();
    graph = g;
    mem_graph = g;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    trickle_count[0] = 0;
    ar_trickle[0] = 1;
    b = new_batch("beats for feature reads on their way to the port");
    queue_seeds(s, 0, 1);
    wait_batch(b, 20000);
    ar_trickle[0] = 0;
    $display("errors: %0d beats sent for feature reads not yet taken on port 0", trickle_count[0]);
    if (trickle_count[0] == 0)
      fail("trickled reads: no beat was sent");
    close_batch(b, 0, trickle_count[0] != 0);
  endtask

  task automatic t_review();
    gsu_batch b;
    gsu_cfg c1;
    gsu_cfg c2;
    u32_q s;
    int a_node;
    int b_node;
    int c_node;
    int d_node;
    int late;
    int hub;
    u32 rep;

    // seed that is also a neighbor, in both orders, repeated seeds, late miss
    graph = new;
    graph.random_nodes(rng, 300, 32'h4E71_E000);
    graph.random_edges(rng, 0, 299, 0, 20, 0, 299);
    a_node = graph.add_node(scramble(32'hAAAA_0001));
    b_node = graph.add_node(scramble(32'hAAAA_0002));
    c_node = graph.add_node(scramble(32'hAAAA_0003));
    d_node = graph.add_node(scramble(32'hAAAA_0004));
    late = graph.add_node(scramble(32'hAAAA_0005));
    graph.random_edges(rng, a_node, a_node, 4, 4, 0, 299);
    graph.add_edge(a_node, b_node);
    graph.random_edges(rng, b_node, b_node, 5, 5, 0, 299);
    graph.random_edges(rng, c_node, c_node, 5, 5, 0, 299);
    graph.random_edges(rng, d_node, d_node, 3, 3, 0, 299);
    graph.add_edge(d_node, c_node);
    graph.build();
    mem_graph = graph;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    b = new_batch("seed after neighbor, repeats, late miss");
    rep = graph.gen_id[7];
    queue_seed(graph.gen_id[a_node], 0, 0);
    queue_seed(graph.gen_id[b_node], 700, 0);
    queue_seed(graph.gen_id[c_node], 0, 0);
    queue_seed(graph.gen_id[d_node], 0, 0);
    queue_seed(rep, 0, 0);
    queue_seed(rep, 0, 0);
    queue_seed(rep, 0, 0);
    s = pick_seeds(graph, 8, 0);
    queue_seeds(s, 20, 0);
    queue_seed(graph.gen_id[late], 700, 1);
    while (b.seeds.size() < 15)
      @(posedge clk);
    while (seed_q.size() > 0)
      @(posedge clk);
    feat_hold = 1;
    clk_wait(400);
    feat_hold = 0;
    wait_batch(b, 100000);
    close_batch(b);
    if (!b.g2l.exists(graph.gen_id[late]))
      fail("late seed not stored");

    // features off
    set_config(make_cfg(0, 0, 6, 6, rng.word()));
    run_batch("features off", pick_seeds(graph, 10, 0), 10);

    // a node of 4096 neighbors
    graph = new;
    graph.random_nodes(rng, 600, 32'h4B0B_0000);
    graph.random_edges(rng, 0, 599, 0, 16, 0, 599);
    hub = graph.add_node(scramble(32'h0000_4096));
    graph.random_edges(rng, hub, hub, 4096, 4096, 0, 599);
    graph.build();
    mem_graph = graph;
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    s = pick_seeds(graph, 5, 0);
    s.push_front(graph.gen_id[hub]);
    run_batch("4096 neighbors", s, 0);

    // configuration written in mid-batch
    c1 = make_cfg(1, 1, 6, 4, rng.word());
    c2 = make_cfg(0, 1, 3, 2, rng.word());
    set_config(c1);
    b = new_batch("configuration changed in mid-batch");
    s = pick_seeds(graph, 16, 0);
    for (int i = 0; i < 8; i++)
      queue_seed(s[i], 0, 0);
    while (b.seeds.size() < 8)
      @(posedge clk);
    set_config(c2, 0);
    hclk_wait(60);
    for (int i = 8; i < 16; i++)
      queue_seed(s[i], 0, i == 15);
    wait_batch(b, 100000);
    close_batch(b);
    run_batch("configuration of the next batch", pick_seeds(graph, 12, 0), 0);

    // fanout 0 is taken as 1, above 16 as 16
    set_config(make_cfg(1, 1, 0, 25, rng.word()));
    run_batch("fanout clamp", pick_seeds(graph, 6, 0), 0);
  endtask

  // row pointer pairs at the end of a 4 KB page
  task automatic t_page_cross();
    gsu_graph g;
    u32_q s;
    g = new;
    g.random_nodes(rng, 300, rng.word());
    g.random_edges(rng, 0, 299, 0, 20, 0, 299);
    for (int k = 0; k < 8; k++) begin
      int v;
      v = g.add_node(32'd511 + 32'(512 * k));
      g.random_edges(rng, v, v, 12, 30, 0, 299);
      s.push_back(32'd511 + 32'(512 * k));
    end
    g.build();
    graph = g;
    mem_graph = g;
    rowptr_base = 40'h10_0000_0000;
    program_bases();
    check_bases("row pointers at 0x10_0000_0000");
    set_config(make_cfg(0, 0, 16, 16, rng.word()));
    run_batch("row pointer pair across a page", s[0:0], 0);
    set_config(make_cfg(1, 1, 16, 16, rng.word()));
    run_batch("row pointer pairs at page ends, two hops", s[1:7], 0);
  endtask

  // hresetn falls fall_ns after one rising hclk edge and rises rise_ns after the next, so that exactly
  // one rising edge sees it low
  task automatic fabric_pulse(input real fall_ns, input real rise_ns);
    @(posedge hclk);
    #(fall_ns);
    hresetn = 0;
    @(posedge hclk);
    #(rise_ns);
    hresetn = 1;
  endtask

  // hresetn over one rising hclk edge while the unit is enabled and idle
  task automatic t_fabric_pulse();
    int late;
    graph = random_graph(200, 0, 12, rng.word());
    mem_graph = graph;
    rowptr_base = 40'h00_0010_0000;
    late = 0;
    for (int trial = 0; trial < 24; trial++) begin
      gsu_batch b;
      gsu_cfg c;
      int reads;
      int n;
      program_bases();
      c = make_cfg(0, 0, 16, 16, rng.word());
      set_config(c);
      n = 0;
      while (s_seed_tready !== 1'b1) begin
        @(posedge clk);
        if (++n > 2000)
          die($sformatf("fabric pulse %0d: s_seed_tready low while the unit is enabled and idle", trial));
      end
      hclk_wait(trial);
      fabric_pulse(0.1 * real'(1 + rng.below(23)), 0.05 * real'(1 + rng.below(20)));
      n = 0;
      while (s_seed_tready !== 1'b0) begin
        @(posedge clk);
        if (++n > 400)
          die($sformatf("fabric pulse %0d: s_seed_tready still high %0d cycles after hresetn", trial, n));
      end

      // one seed, offered once the unit has stopped taking them
      reads = read_count;
      b = new_batch($sformatf("after fabric pulse %0d", trial));
      seed_forbid = 1;
      queue_seed(graph.ids[rng.below(graph.n)], 0, 1);
      clk_wait(300);
      seed_forbid = 0;
      if (seed_q.size() == 0 || read_count != reads) begin
        fail($sformatf("fabric pulse %0d: seed taken %0d, %0d reads issued after one hclk edge of hresetn (CTRL reads 0)",
                       trial, seed_q.size() == 0, read_count - reads));
        late++;
      end
      if (seed_q.size() != 0) begin
        program_bases();
        set_config(c);
      end
      wait_batch(b, 20000);
      close_batch(b);
    end
    $display("fabric pulse: a batch started without ENABLE after %0d of 24 pulses", late);
  endtask

  // one table overflow, then STATUS and the LAST registers read in the first hclk cycle after hresetn
  task automatic t_status_reset();
    gsu_graph g;
    gsu_batch b;
    bit taken[u32];
    bit [10:0] target;
    bit [11:0] regs[3];
    bit [31:0] exp_value[3];
    bit [31:0] d;
    real leads[2];
    realtime hclk_at;
    realtime reached_at;
    int at_index;
    g = new;
    target = home_hash(rng.word());
    while (g.gen_id.size() < 41) begin
      u32 id;
      id = rng.word();
      if (home_hash(id) == target && !taken.exists(id)) begin
        taken[id] = 1;
        void'(g.add_node(id));
      end
    end
    g.build();
    graph = g;
    mem_graph = g;
    rowptr_base = ROWPTR_BASE;
    program_bases();
    set_config(make_cfg(0, 0, 16, 16, rng.word()));
    b = new_batch("one table overflow");
    queue_seeds(g.gen_id, 0, 1);
    wait_batch(b, 20000);
    close_batch(b);
    if (b.dropped_inserts != 1)
      fail($sformatf("status reset: %0d inserts dropped, expected one", b.dropped_inserts));
    regs[0] = A_STATUS;
    regs[1] = A_LAST_ERRORS;
    regs[2] = A_LAST_OVERFLOW;
    exp_value[0] = {16'(batches_done_exp), 16'h0001};
    exp_value[1] = 32'h0000_0001;
    exp_value[2] = 32'(b.dropped_inserts);
    for (int r = 0; r < 3; r++) begin
      @(negedge hclk);
      hresetn = 0;
      hclk_wait(2);
      hresetn = 1;
      ahb_hsel = 1;
      ahb_haddr = regs[r];
      ahb_htrans = 2'b10;
      ahb_hwrite = 0;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      d = ahb_hrdata;
      if (d != exp_value[r])
        fail($sformatf("register %03h reads %08h in the first hclk cycle after hresetn, the core holds %08h", regs[r], d, exp_value[r]));
      for (int k = 0; k < 6; k++) begin
        ahb_read(A_STATUS, d);
        if (d != exp_value[0])
          fail($sformatf("STATUS reads %08h in read %0d after hresetn, the core holds %08h", d, k + 2, exp_value[0]));
      end
    end
    ahb_expect(A_LAST_ERRORS, exp_value[1], 32'hFFFF_FFFF, "LAST_ERRORS after hresetn");
    ahb_expect(A_LAST_OVERFLOW, exp_value[2], 32'hFFFF_FFFF, "LAST_OVERFLOW after hresetn");
    program_bases();

    // Core resets 1.0 and 0.6 ns before a rising hclk edge (E1), clear of its setup window. The STATUS
    // reads registered at E1 and E2 must keep the old value and the one at E3 must return 0.
    leads = '{1.0, 0.6};
    foreach (leads[i]) begin
      hclk_lead(leads[i]);
      stream_data.delete();
      stream_at.delete();
      status_stream = 1;
      fork
        status_reads();
        begin
          @(negedge rst_n);
          @(posedge clk);
          reached_at = $realtime;
        end
        begin
          hclk_wait(4);
          core_reset_before_hclk(leads[i], 4, hclk_at);
          hclk_wait(4);
          status_stream = 0;
        end
      join
      batches_done_exp = 0;
      if (reached_at < hclk_at - leads[i] - 0.0005 || reached_at > hclk_at - leads[i] + 0.0005)
        fail($sformatf("status reset: core reset reached the core at %0.3f ns, not %0.0f ps before the hclk edge at %0.3f ns",
                       reached_at, 1000.0 * leads[i], hclk_at));
      at_index = -1;
      foreach (stream_at[k])
        if (stream_at[k] > hclk_at - 0.0005 && stream_at[k] < hclk_at + 0.0005)
          at_index = k;
      if (at_index < 0 || at_index + 2 >= stream_data.size()) begin
        fail($sformatf("status reset: no STATUS reads registered from the hclk edge at %0.3f ns on", hclk_at));
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        d = k < 2 ? exp_value[0] : 32'h0;
        if (stream_data[at_index + k] != d)
          fail($sformatf("status reset: STATUS read registered at hclk edge E%0d (%0.3f ns) after a core reset %0.0f ps before E1 returned %08h, expected %08h",
                         k + 1, stream_at[at_index + k], 1000.0 * leads[i], stream_data[at_index + k], d));
      end
      $display("status reset: core reset %0.0f ps before the hclk edge at %0.3f ns, STATUS read there and at the next two edges %08h %08h %08h",
               1000.0 * leads[i], hclk_at, stream_data[at_index], stream_data[at_index + 1], stream_data[at_index + 2]);
      wait_ready("status reset");
      exp_value[0] = 32'h0000_0001;
    end

    batch_under_fabric_reset();
  endtask

  // A batch closes while hresetn is held, and every read from the first hclk cycle after the release
  // must show it. The batch overflows the probe path of its one home hash, so its LAST values differ
  // from those of the batch before it. The first read of each trial goes to another register.
  task automatic batch_under_fabric_reset();
    gsu_graph g;
    bit taken[u32];
    bit [10:0] target;
    bit [11:0] first_reg[3];
    g = new;
    target = home_hash(rng.word());
    while (g.gen_id.size() < 64) begin
      u32 id;
      id = rng.word();
      if (home_hash(id) == target && !taken.exists(id)) begin
        taken[id] = 1;
        void'(g.add_node(id));
      end
    end
    g.random_edges(rng, 0, 63, 16, 24, 0, 63);
    g.build();
    graph = g;
    mem_graph = g;
    rowptr_base = ROWPTR_BASE;
    first_reg = '{A_STATUS, A_LAST_ERRORS, A_LAST_OVERFLOW};

    for (int trial = 0; trial < 3; trial++) begin
      gsu_batch b;
      bit [11:0] addr[$];
      bit [31:0] data[$];
      bit [31:0] exp_status;
      bit [31:0] exp_errors;
      bit [31:0] exp_overflow;
      bit [31:0] exp;
      bit [31:0] d;
      int seeds;
      int hold;
      int n;
      string reads;

      // one batch closes without overflow
      program_bases();
      set_config(make_cfg(1, 0, 2, 2, rng.word()));
      run_batch($sformatf("before fabric reset %0d", trial + 1), pick_seeds(g, 2, 1), 0);

      // the next one is open when hresetn falls and closes while it is held
      seeds = rng.range(1, 5);
      hold = rng.range(300, 800);
      set_config(make_cfg(1, 1, 16, 16, rng.word()));
      b = new_batch($sformatf("closed under fabric reset %0d", trial + 1));
      queue_seeds(pick_seeds(g, seeds, 1), 0, 1);
      while (b.seeds.size() < seeds)
        @(posedge clk);
      n = 0;
      do begin
        ahb_read(A_STATUS, d);
        if (++n > 40)
          die($sformatf("status reset: STATUS %08h does not show batch %0d open", d, b.num));
      end while (!d[1]);
      if (b.edge_done || b.feat_done)
        die($sformatf("status reset: batch %0d ended before hresetn fell", b.num));
      hresetn = 0;
      wait_batch(b, 100000);
      clk_wait(hold);

      // released just after a rising hclk edge, with a read in every hclk cycle from the first
      addr.push_back(first_reg[trial]);
      for (int k = 0; k < 12; k++)
        addr.push_back(A_STATUS);
      addr.push_back(A_LAST_ERRORS);
      addr.push_back(A_LAST_OVERFLOW);
      @(posedge hclk);
      #0.1;
      hresetn = 1;
      @(negedge hclk);
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 0;
      ahb_hsize = 3'd2;
      foreach (addr[k]) begin
        ahb_haddr = addr[k];
        @(negedge hclk);
        data.push_back(ahb_hrdata);
      end
      ahb_hsel = 0;
      ahb_htrans = 2'b00;

      close_batch(b);
      if (b.dropped_inserts == 0)
        fail($sformatf("status reset: batch %0d dropped no insert, so its LAST values match the batch before", b.num));
      exp_status = {16'(batches_done_exp), 16'h0001};
      exp_errors = {31'b0, b.dropped_inserts > 0};
      exp_overflow = 32'(b.dropped_inserts > 65535 ? 65535 : b.dropped_inserts);
      reads = "";
      foreach (addr[k]) begin
        case (addr[k])
          A_STATUS: exp = exp_status;
          A_LAST_ERRORS: exp = exp_errors;
          default: exp = exp_overflow;
        endcase
        if (data[k] != exp)
          fail($sformatf("status reset: read %0d after hresetn (register %03h) returned %08h, expected %08h",
                         k + 1, addr[k], data[k], exp));
        reads = {reads, $sformatf(" %03h=%08h", addr[k], data[k])};
      end
      $display("status reset: batch %0d of %0d seeds closed under hresetn, released %0d clk cycles later, reads from the first hclk cycle%s",
               b.num, seeds, hold, reads);
    end
  endtask

  // row pointers across a multiple of 2^40
  task automatic t_wide_degree();
    gsu_graph g;
    gsu_batch b;
    u32 v;
    int x;
    int reads;
    longint t0;
    g = new;
    g.random_nodes(rng, 100, rng.word());
    g.random_edges(rng, 0, 99, 0, 8, 0, 99);
    v = rng.word();
    x = g.add_node(v);
    g.random_edges(rng, x, x, 15, 15, 0, 99);
    g.build();
    g.ptr_offset = 64'h100_0000_0000 - 64'd5 - g.start[g.index_of[v]];
    graph = g;
    mem_graph = g;
    rowptr_base = ROWPTR_BASE;
    program_bases();
    set_config(make_cfg(1, 0, 8, 8, rng.word()));
    $display("wide degree: ptr[v] %016h, ptr[v+1] %016h", g.ptr_at({1'b0, v}), g.ptr_at({1'b0, v} + 33'd1));
    reads = col_read_count;
    run_batch("degree 15 across 2^40", '{v}, 0);
    if (col_read_count == reads)
      fail("degree 15 across 2^40: no column read");

    // degree 2^40 + 5 is scanned to 2^24 neighbors, so the scan must go past the first five
    // entries, and a core reset ends the batch
    g = new;
    x = g.add_node(32'd1);
    g.random_nodes(rng, 100, rng.word());
    g.random_edges(rng, 1, 100, 0, 8, 1, 100);
    g.random_edges(rng, x, x, 5, 5, 1, 100);
    g.build();
    g.ptr_offset = 64'd5;
    g.wide_on = 1;
    g.wide_from = 33'd1;
    g.col_extra = 64'h100_0000;
    graph = g;
    mem_graph = g;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    $display("wide degree: ptr[v] %016h, ptr[v+1] %016h", g.ptr_at(33'd1), g.ptr_at(33'd2));
    b = new_batch("degree 2^40 + 5, cut by a core reset");
    reads = col_read_count;
    queue_seed(32'd1, 0, 1);
    while (b.first_cycle < 0)
      @(posedge clk);
    t0 = cycle;
    while (cycle - t0 < 6000 && col_read_count - reads < 24)
      @(posedge clk);
    $display("wide degree: %0d column reads in %0d cycles from the seed", col_read_count - reads, cycle - t0);
    if (col_read_count - reads < 24)
      fail($sformatf("degree 2^40 + 5: %0d column reads in %0d cycles, the scan stopped near the five entries below 2^40",
                     col_read_count - reads, cycle - t0));
    rst_assert_req = 1;
    clk_wait(12);
    seed_q.delete();
    seed_last_q.delete();
    seed_delay_q.delete();
    batches.delete();
    batches_done_exp = 0;
    sb = null;
    eb = null;
    fb = null;
    rst_release_req = 1;
    clk_wait(2);
    wait_ready("after the wide degree");
  endtask

  // a beat for a read that is still held on AR names no outstanding read
  task automatic t_stray_beat();
    string kind[4];
    kind[1] = "row pointer";
    kind[2] = "column";
    kind[3] = "feature";
    graph = random_graph(300, 4, 20, rng.word());
    mem_graph = graph;
    rowptr_base = ROWPTR_BASE;
    program_bases();
    for (int region = 3; region >= 1; region--) begin
      gsu_batch b;
      int held;
      set_config(make_cfg(1, 0, 8, 8, rng.word()));
      held = stray_count[0];
      stray_region[0] = region;
      b = new_batch($sformatf("stray beat before a %s read", kind[region]));
      queue_seeds(pick_seeds(graph, 16, 1), 0, 1);
      wait_batch(b, 100000);
      if (stray_count[0] == held)
        fail($sformatf("stray beat: no %s read on port 0 was held", kind[region]));
      stray_region[0] = 0;
      close_batch(b, 0, 1);
    end
    t_stray_rows();
  endtask

  // Port 0 holds arready low from before the batch, so each of its slices has four reads sent and
  // more feature rows reserved behind them. A beat for every landing row of those slices must then
  // be dropped, whether its read is at the port, in the slice's AR queue or not yet sent.
  task automatic t_stray_rows();
    gsu_batch b;
    u32_q s;
    int homed[4];
    int taken[4];
    int start;
    bit offered;
    longint t0;
    set_config(make_cfg(1, 0, 8, 8, rng.word()));

    // eight seeds homed in each slice of port 0
    start = rng.below(graph.n);
    for (int i = 0; i < graph.n; i++) begin
      u32 id;
      bit [10:0] h;
      id = graph.ids[(start + i) % graph.n];
      h = home_hash(id);
      if (h[2] == 1'b0 && homed[h[1:0]] < 8) begin
        s.push_back(id);
        homed[h[1:0]]++;
      end
    end

    // hold AR until the seeds are in
    ar_hold[0] = 1;
    b = new_batch("stray beats for every row of port 0");
    queue_seeds(s, 0, 1);
    t0 = cycle;
    while (seed_q.size() != 0 && cycle - t0 < 2000)
      @(posedge clk);
    offered = 0;
    repeat (100) begin
      @(posedge clk);
      offered |= m0_axi_arvalid;
    end
    foreach (b.seeds[i]) begin
      bit [10:0] h;
      h = home_hash(b.seeds[i]);
      if (h[2] == 1'b0)
        taken[h[1:0]]++;
    end
    $display("stray beat: %0d, %0d, %0d and %0d seeds of slices 0 to 3 taken while port 0 holds arready low",
             taken[0], taken[1], taken[2], taken[3]);
    for (int slice = 0; slice < 4; slice++)
      if (taken[slice] < 5)
        fail($sformatf("stray beat: %0d seeds of slice %0d taken while AR was held, too few to fill its reads", taken[slice], slice));
    if (!offered)
      fail("stray beat: port 0 offered no read while arready was held low");

    // a beat for every feature row of the four slices
    inject_quiet[0] = 1;
    for (int slice = 0; slice < 4; slice++)
      for (int row = 0; row < 224; row++) begin
        inject_id[0] = {2'(slice), 2'b00, 8'(row)};
        inject_valid[0] = 1;
        while (inject_valid[0])
          @(posedge clk);
      end
    clk_wait(8);
    inject_quiet[0] = 0;
    if (mem_outstanding[0] != 0)
      fail($sformatf("stray beat: %0d reads taken on port 0 while arready was held low", mem_outstanding[0]));
    $display("stray beat: 896 beats sent after %0d cycles of held AR", cycle - t0);

    // answer every read
    ar_hold[0] = 0;
    wait_batch(b, 100000);
    close_batch(b, 0, 1);
  endtask

  // copies of the configuration crossing against the loads of its holding registers, watched by
  // the crossing probe, after core resets of one to four edges and hresetn over one edge
  task automatic t_config_cdc();
    real stretch[4];
    int edges[4];
    int early;
    stretch = '{0.0, 0.2, 0.3, 0.25};
    edges = '{2, 1, 3, 4};
    if (!cdc_probe_on) begin
      fail("config_cdc: the crossing probe is not in the build (file list tb/gsu_tb_cdc.f)");
      return;
    end
    graph = random_graph(200, 0, 12, rng.word());
    mem_graph = graph;
    set_config(make_cfg(1, 0, 16, 16, rng.word()));
    cdc_bound_ns = 2.0 * period_ns;
    cdc_watch = 1;
    clk_wait(200);
    $display("config_cdc: %0d copies before any short reset, shortest %0.3f ns after a load", cdc_copies, cdc_min_gap);
    for (int phase = 0; phase < 4; phase++) begin
      hclk_stretch_ns = stretch[phase];
      clk_wait(20);
      for (int kind = 0; kind < 5; kind++) begin
        int tries;
        int slipped;
        tries = kind == 0 ? 24 : (kind == 4 ? 12 : 8);
        slipped = 0;
        for (int offset = 0; offset < tries; offset++) begin
          early = cdc_early;
          clk_wait(offset);
          if (kind < 4) begin
            rst_assert_req = 1;
            clk_wait(edges[kind]);
            rst_release_req = 1;
            clk_wait(2);
            batches_done_exp = 0;
            clk_wait(150);
          end else begin
            fabric_pulse(0.1 * real'(1 + rng.below(23)), 0.05 * real'(1 + rng.below(20)));
            hclk_wait(20);
            program_bases();
            set_config(cur_cfg);
            clk_wait(60);
          end
          if (cdc_early != early)
            slipped++;
        end
        $display("config_cdc: phase %0d, %s: early copies after %0d of %0d resets", phase,
                 kind == 4 ? "hresetn over one hclk edge" : $sformatf("rst_n over %0d clk edges", edges[kind]), slipped, tries);
      end
    end
    cdc_watch = 0;
    $display("config_cdc: %0d copies watched, %0d within %0.2f ns of a load, shortest %0.3f ns", cdc_copies, cdc_early, cdc_bound_ns, cdc_min_gap);
    wait_ready("config_cdc");
    run_batch("after the reset sweep", pick_seeds(graph, 10, 0), 0);
  endtask

  // hclk is moved so that each rising hclk edge comes lead_ns after a rising clk edge, which then holds
  // for every hclk edge while clk runs at half the hclk period
  task automatic hclk_lead(input real lead_ns);
    real lead;
    real shift;
    @(posedge hclk);
    lead = $realtime - clk_rise_at;
    while (lead >= period_ns)
      lead -= period_ns;
    shift = lead_ns - lead;
    if (shift < -0.0005)
      shift += period_ns;
    if (shift > 0.0005)
      hclk_stretch_ns = shift;
    repeat (2) @(posedge hclk);
    lead = $realtime - clk_rise_at;
    while (lead >= period_ns)
      lead -= period_ns;
    if (lead < lead_ns - 0.0005 || lead > lead_ns + 0.0005)
      die($sformatf("hclk edges %0.3f ns after clk edges, wanted %0.3f ns", lead, lead_ns));
  endtask

  // rst_n falls in the clk cycle before the clk edge that lies lead_ns ahead of a rising hclk edge, so
  // the core reset reaches the distribution register at that clk edge
  task automatic core_reset_before_hclk(input real lead_ns, input int edges, output realtime hclk_at);
    realtime next_clk;
    real gap;
    int n;
    n = 0;
    do begin
      @(posedge clk);
      next_clk = $realtime + period_ns;
      hclk_at = hclk_rise_at;
      while (hclk_at <= next_clk)
        hclk_at += 2.5;
      gap = hclk_at - next_clk - lead_ns;
      if (++n > 64)
        die($sformatf("no clk edge lies %0.3f ns before a rising hclk edge", lead_ns));
    end while (gap < -0.0005 || gap > 0.0005);
    rst_assert_req = 1;
    clk_wait(edges);
    rst_release_req = 1;
  endtask

  // STATUS in every hclk cycle while status_stream is set, each value with the edge that registered it
  task automatic status_reads();
    realtime at;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = A_STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    while (status_stream) begin
      @(posedge hclk);
      at = $realtime;
      @(negedge hclk);
      stream_data.push_back(ahb_hrdata);
      stream_at.push_back(at);
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // One batch has closed, then the core reset reaches the core lead_ns before the hclk edge that
  // registers a STATUS read. That read must return the status from before the reset.
  task automatic status_reset_edge(input real lead_ns);
    realtime hclk_at;
    int at_index;
    int old_reads;
    int n;
    bit left_old;
    bit bad_order;
    bit bad_value;
    u32 d;
    run_batch($sformatf("before a core reset %0.0f ps ahead of hclk", 1000.0 * lead_ns), pick_seeds(graph, 8, 0), 0);
    hclk_lead(lead_ns);
    stream_data.delete();
    stream_at.delete();
    status_stream = 1;
    fork
      status_reads();
      begin
        hclk_wait(4);
        core_reset_before_hclk(lead_ns, 4, hclk_at);
        n = 0;
        while ((stream_data.size() == 0 || stream_data[$] != 32'h0000_0001) && n < 4000) begin
          @(posedge hclk);
          n++;
        end
        status_stream = 0;
      end
    join
    batches_done_exp = 0;

    if (core_reset_at < hclk_at - lead_ns - 0.0005 || core_reset_at > hclk_at - lead_ns + 0.0005)
      fail($sformatf("core reset reached the core at %0.3f ns, not %0.0f ps before the hclk edge at %0.3f ns",
                     core_reset_at, 1000.0 * lead_ns, hclk_at));
    at_index = -1;
    foreach (stream_at[i])
      if (stream_at[i] > hclk_at - 0.0005 && stream_at[i] < hclk_at + 0.0005)
        at_index = i;
    if (at_index < 0) begin
      fail($sformatf("no STATUS read registered at the hclk edge at %0.3f ns", hclk_at));
      return;
    end
    for (int i = 0; i < at_index; i++)
      if (stream_data[i] != 32'h0001_0001) begin
        fail($sformatf("STATUS read registered at %0.3f ns, before the core reset, returned %08h", stream_at[i], stream_data[i]));
        break;
      end
    if (stream_data[at_index] != 32'h0001_0001)
      fail($sformatf("STATUS read registered at %0.3f ns, %0.0f ps after the core reset reached the core, returned %08h instead of 00010001",
                     hclk_at, 1000.0 * lead_ns, stream_data[at_index]));

    // the old status, then 0, then the core's status after the reset
    old_reads = 0;
    left_old = 0;
    bad_order = 0;
    bad_value = 0;
    for (int i = at_index + 1; i < stream_data.size(); i++) begin
      d = stream_data[i];
      if (d == 32'h0001_0001) begin
        if (left_old && !bad_order) begin
          fail($sformatf("STATUS read registered at %0.3f ns returned 00010001 again after the core reset", stream_at[i]));
          bad_order = 1;
        end
        if (!left_old)
          old_reads++;
      end else begin
        left_old = 1;
        if (d != 32'h0 && d != 32'h0000_0001 && !bad_value) begin
          fail($sformatf("STATUS read registered at %0.3f ns returned %08h after the core reset", stream_at[i], d));
          bad_value = 1;
        end
      end
    end
    if (stream_data[$] != 32'h0000_0001)
      fail($sformatf("STATUS %08h, not READY %0d hclk cycles after the core reset", stream_data[$], n));
    $display("reset_edges: core reset %0.0f ps before the hclk edge at %0.3f ns, STATUS read there %08h, %0d more reads of 00010001, READY after %0d reads",
             1000.0 * lead_ns, hclk_at, stream_data[at_index], old_reads, stream_data.size() - at_index - 1);
  endtask

  // hresetn falls lead_ns before a rising clk edge while the unit is enabled and idle. The register
  // reset reaches the core through a synchronizer, so s_seed_tready must hold for that edge and the
  // next, and then fall within five clk cycles.
  task automatic config_reset_edge(input real lead_ns, gsu_cfg c);
    gsu_batch b;
    int fell;
    int reads;
    int early;
    int n;
    n = 0;
    while (s_seed_tready !== 1'b1) begin
      @(posedge clk);
      if (++n > 2000)
        die($sformatf("hresetn %0.0f ps before clk: s_seed_tready low while the unit is enabled and idle", 1000.0 * lead_ns));
    end
    @(posedge clk);
    #(period_ns - lead_ns);
    hresetn = 0;
    fell = 0;
    for (int k = 1; k <= 5 && fell == 0; k++) begin
      @(posedge clk);
      @(negedge clk);
      if (s_seed_tready !== 1'b1)
        fell = k;
    end
    if (fell == 1 || fell == 2)
      fail($sformatf("hresetn %0.0f ps before a rising clk edge: s_seed_tready fell at clk edge %0d after hresetn",
                     1000.0 * lead_ns, fell));
    else if (fell == 0)
      fail($sformatf("hresetn %0.0f ps before a rising clk edge: s_seed_tready still high 5 clk cycles later", 1000.0 * lead_ns));
    hclk_wait(2);
    hresetn = 1;

    // one seed, which must wait for ENABLE
    reads = read_count;
    b = new_batch($sformatf("after hresetn %0.0f ps before clk", 1000.0 * lead_ns));
    seed_forbid = 1;
    queue_seed(graph.ids[rng.below(graph.n)], 0, 1);
    early = 0;
    repeat (300) begin
      @(posedge clk);
      if (s_seed_tready === 1'b1)
        early++;
    end
    seed_forbid = 0;
    if (early > 0 || seed_q.size() == 0 || read_count != reads)
      fail($sformatf("hresetn %0.0f ps before clk: s_seed_tready high in %0d cycles, seed taken %0d, %0d reads issued before ENABLE was set again",
                     1000.0 * lead_ns, early, seed_q.size() == 0, read_count - reads));
    program_bases();
    set_config(c);
    wait_batch(b, 20000);
    close_batch(b);
    if (fell > 0)
      $display("reset_edges: hresetn %0.0f ps before a rising clk edge, s_seed_tready fell at clk edge %0d after it", 1000.0 * lead_ns, fell);
  endtask

  // core resets over one to four clk edges and hresetn over one hclk edge, as in config_cdc
  task automatic short_reset_sweep(input real lead_ns);
    int first;
    int last;
    hclk_lead(lead_ns);
    clk_wait(20);
    first = edge_stray.sum();
    for (int kind = 0; kind < 5; kind++)
      for (int trial = 0; trial < 8; trial++) begin
        clk_wait(rng.below(12));
        if (kind < 4) begin
          rst_assert_req = 1;
          clk_wait(kind + 1);
          rst_release_req = 1;
          clk_wait(2);
          batches_done_exp = 0;
          clk_wait(150);
        end else begin
          fabric_pulse(0.1 * real'(1 + rng.below(23)), 0.05 * real'(1 + rng.below(20)));
          hclk_wait(20);
          program_bases();
          set_config(cur_cfg);
          clk_wait(60);
        end
      end
    last = edge_stray.sum();
    $display("reset_edges: short resets with hclk %0.0f ps after clk, %0d changes off their clock's edges", 1000.0 * lead_ns, last - first);
  endtask

  // outputs of both crossings against the edges of the clock that reads them, through resets that
  // fall just before an edge of the other clock
  task automatic t_reset_edges();
    real status_leads[7];
    real config_leads[10];
    gsu_cfg c;
    status_leads = '{0.010, 0.020, 0.030, 0.050, 0.080, 0.120, 0.200};
    config_leads = '{0.010, 0.020, 0.030, 0.050, 0.100, 0.150, 0.200, 0.400, 0.700, 1.000};
    if (!cdc_probe_on) begin
      fail("reset_edges: the crossing probes are not in the build (file list tb/gsu_tb_cdc.f)");
      return;
    end
    edge_watch = 1;
    graph = random_graph(200, 0, 12, rng.word());
    mem_graph = graph;
    c = make_cfg(1, 0, 8, 8, rng.word());
    set_config(c);

    foreach (status_leads[i])
      status_reset_edge(status_leads[i]);

    // configuration side at two hclk phases
    hclk_lead(0.2);
    foreach (config_leads[i])
      config_reset_edge(config_leads[i], c);
    hclk_lead(0.9);
    foreach (config_leads[i])
      config_reset_edge(config_leads[i], c);

    short_reset_sweep(0.02);
    short_reset_sweep(0.65);
    wait_ready("reset_edges");
    run_batch("after the reset sweeps", pick_seeds(graph, 10, 0), 0);

    edge_watch = 0;
    foreach (edge_name[k]) begin
      $display("reset_edges: %s changed %0d times, %0d of them off the rising %s edges", edge_name[k], edge_changes[k], edge_stray[k], edge_clock[k]);
      if (edge_changes[k] == 0)
        fail($sformatf("reset_edges: %s never changed", edge_name[k]));
    end
  endtask

  // n falling hclk edges after the one that follows a load of the configuration crossing's holding
  // registers
  task automatic after_hold_load(input int n);
    int loads;
    loads = hold_loads;
    wait (hold_loads != loads);
    hclk_wait(n + 1);
  endtask

  // CTRL = 1 with its address phase from now to the next rising hclk edge. The lag counts the clk
  // edges after the hclk edge that ends the data phase, up to the first edge at which the core's
  // flops sample the new ENABLE, one edge after it leaves the crossing.
  task automatic enable_write(output int lag);
    realtime written_at;
    int rises;
    if (core_enable)
      fail("write_lag: ENABLE already set in the core before the write");
    rises = enable_rises;
    ahb_hsel = 1;
    ahb_haddr = A_CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    written_at = $realtime;
    lag = 0;
    do begin
      @(posedge clk);
      lag++;
      if (lag > 400)
        die($sformatf("write_lag: ENABLE written at %0.3f ns not in the core after %0d clk cycles", written_at, lag));
    end while (enable_rises == rises || enable_rise_at >= $realtime);
  endtask

  task automatic disable_settle();
    ahb_write(A_CTRL, 32'h0);
    hclk_wait(40);
    if (core_enable)
      die("write_lag: ENABLE still set in the core 40 hclk cycles after CTRL = 0");
  endtask

  // Lag of a CTRL write into the core over 31 phases of clk against hclk and eight points of the
  // handshake: in steady state, in the first and the second hclk cycle after hresetn is released at
  // four points of the hclk cycle, and in the first hclk cycle after a core reset
  task automatic t_write_lag();
    localparam int PHASES = 31;
    localparam int POINTS = 8;
    localparam int RELEASES = 4;
    localparam int SWEEPS = 2 * RELEASES + 2;
    real release_ns[RELEASES];
    string sweep_name[SWEEPS];
    int bound[SWEEPS];
    int lag_min[SWEEPS];
    int lag_max[SWEEPS];
    int writes[SWEEPS];
    int over[SWEEPS];
    string worst[SWEEPS];
    int lag_bound;
    int lag_bound_after_hreset;
    gsu_cfg c;
    if (!cdc_probe_on) begin
      fail("write_lag: the crossing probe is not in the build (file list tb/gsu_tb_cdc.f)");
      return;
    end
    lag_bound = 20;
    lag_bound_after_hreset = 22;
    void'($value$plusargs("lag_bound=%d", lag_bound));
    void'($value$plusargs("lag_bound_after_hreset=%d", lag_bound_after_hreset));
    release_ns = '{0.2, 0.8, 1.4, 2.0};

    // sweep 0 is steady state, then hresetn in the first and the second cycle, then rst_n
    sweep_name[0] = "steady state";
    bound[0] = lag_bound;
    for (int i = 0; i < RELEASES; i++) begin
      sweep_name[1 + i] = $sformatf("first hclk cycle after hresetn released %0.1f ns after an hclk edge", release_ns[i]);
      bound[1 + i] = lag_bound_after_hreset;
      sweep_name[1 + RELEASES + i] = $sformatf("second hclk cycle after hresetn released %0.1f ns after an hclk edge", release_ns[i]);
      bound[1 + RELEASES + i] = lag_bound;
    end
    sweep_name[SWEEPS - 1] = "first hclk cycle after rst_n released";
    bound[SWEEPS - 1] = lag_bound;
    foreach (lag_min[k]) begin
      lag_min[k] = 1000;
      lag_max[k] = 0;
      writes[k] = 0;
      over[k] = 0;
    end

    graph = random_graph(200, 0, 12, rng.word());
    mem_graph = graph;
    disable_settle();
    for (int phase = 0; phase < PHASES; phase++) begin
      real lead;
      lead = period_ns * (real'(phase) + 0.5) / real'(PHASES);
      hclk_lead(lead);
      for (int sweep = 0; sweep < SWEEPS; sweep++)
        for (int point = 0; point < POINTS; point++) begin
          int lag;
          after_hold_load(point);
          if (sweep > 0 && sweep < SWEEPS - 1) begin
            hresetn = 0;
            @(posedge hclk);
            #(release_ns[(sweep - 1) % RELEASES]);
            hresetn = 1;
            if (sweep > RELEASES) begin
              @(posedge hclk);
              @(negedge hclk);
            end
          end else if (sweep == SWEEPS - 1) begin
            // odd points release rst_n in the other half of the hclk cycle
            clk_wait(point % 2);
            rst_assert_req = 1;
            clk_wait(2);
            rst_release_req = 1;
            @(posedge rst_n);
            batches_done_exp = 0;
          end
          enable_write(lag);
          writes[sweep]++;
          if (lag < lag_min[sweep])
            lag_min[sweep] = lag;
          if (lag > lag_max[sweep]) begin
            lag_max[sweep] = lag;
            worst[sweep] = $sformatf("%0.3f ns after clk, point %0d", lead, point);
          end
          if (lag > bound[sweep]) begin
            if (over[sweep] < 3)
              fail($sformatf("write_lag: CTRL write in the %s took %0d clk cycles, more than %0d (hclk %0.3f ns after clk, point %0d)",
                             sweep_name[sweep], lag, bound[sweep], lead, point));
            over[sweep]++;
          end
          disable_settle();
        end
    end

    foreach (lag_min[k])
      $display("write_lag: %s, %0d writes, %0d to %0d clk cycles, %0d over %0d, longest with hclk %s", sweep_name[k], writes[k],
               lag_min[k], lag_max[k], over[k], bound[k], worst[k]);

    c = make_cfg(1, 0, 16, 16, rng.word());
    program_bases();
    set_config(c);
    wait_ready("write_lag");
    run_batch("after the write sweeps", pick_seeds(graph, 10, 0), 0);
  endtask

  // every repair run in one, for the sign-off bench
  task automatic t_repairs();
    t_page_cross();
    t_fabric_pulse();
    t_status_reset();
    t_stray_beat();
    t_wide_degree();
  endtask

  // watchdog and run selection
  initial begin
    longint limit;
    longint seed;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if ($value$plusargs("seed=%d", seed))
      rng = new(64'(seed));
    mem_seed = rng.next();
    limit = 600000;
    void'($value$plusargs("max_cycles=%d", limit));
    fork
      begin
        @(negedge clk);
        while (cycle < limit)
          @(negedge clk);
        die($sformatf("watchdog: %0d cycles", limit));
      end
    join_none
    $display("run %s", test);
    bring_up();
    case (test)
      "basic": t_basic();
      "two_hop": t_two_hop();
      "sustained": t_sustained();
      "feature_burst": t_feature_burst();
      "peak": t_peak();
      "reset_core": t_reset_core();
      "reset_pulse": t_reset_pulse();
      "reset_fabric": t_reset_fabric();
      "backpressure": t_backpressure();
      "errors": t_errors();
      "review": t_review();
      "page_cross": t_page_cross();
      "fabric_pulse": t_fabric_pulse();
      "status_reset": t_status_reset();
      "wide_degree": t_wide_degree();
      "stray_beat": t_stray_beat();
      "repairs": t_repairs();
      "config_cdc": t_config_cdc();
      "reset_edges": t_reset_edges();
      "write_lag": t_write_lag();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
