
module gsu_slice_tb #(
  parameter NUM_CONTEXTS = 2
);

  localparam [2:0]  SLICE = 3'd5;
  localparam [39:0] ROWPTR_BASE = 40'h10_0000_0000;
  localparam [39:0] COLIDX_BASE = 40'h20_0000_0008;
  localparam [39:0] FEAT_BASE = 40'h40_0000_0000;
  localparam [31:0] BATCH_SEED = 32'h5eed_1234;
  localparam [4:0]  FANOUT0 = 5'd16;
  localparam        MAX_CYCLES = 60000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #5 clk = ~clk;

  // dut pins
  reg          ctl_start = 1'b0;
  reg          seed_valid = 1'b0;
  reg  [31:0]  seed_id = 32'd0;
  reg  [15:0]  seed_pos = 16'd0;
  reg          ar_credit = 1'b0;
  reg          r_valid = 1'b0;
  reg  [511:0] r_data = 512'd0;
  reg  [11:0]  r_id = 12'd0;
  reg  [1:0]   r_resp = 2'd0;
  reg          r_last = 1'b0;
  reg  [7:0]   req_out_credit = 8'd0;
  reg          req_in_valid = 1'b0;
  reg  [55:0]  req_in_data = 56'd0;
  reg  [7:0]   rsp_out_credit = 8'd0;
  reg          rsp_in_valid = 1'b0;
  reg  [25:0]  rsp_in_data = 26'd0;
  reg          edge_credit = 1'b0;
  reg          feat_credit = 1'b0;

  wire         sts_idle;
  wire         sts_feat_idle;
  wire         sts_walk_done;
  wire         sts_clear_done;
  wire         sts_overflow;
  wire         sts_axi_error;
  wire         sts_unexpected;
  wire         seed_credit;
  wire         ar_valid;
  wire [39:0]  ar_addr;
  wire [11:0]  ar_id;
  wire         ar_len;
  wire         req_out_valid;
  wire [2:0]   req_out_dest;
  wire [55:0]  req_out_data;
  wire         req_in_credit;
  wire         rsp_out_valid;
  wire [2:0]   rsp_out_dest;
  wire [25:0]  rsp_out_data;
  wire         rsp_in_credit;
  wire         edge_valid;
  wire [31:0]  edge_data;
  wire         feat_valid;
  wire [511:0] feat_data;
  wire [11:0]  feat_lid;
  wire [7:0]   scan_out;

  gsu_slice #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_id            (SLICE),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .cfg_rowptr_base     (ROWPTR_BASE),
    .cfg_colidx_base     (COLIDX_BASE),
    .cfg_feat_base       (FEAT_BASE),
    .cfg_fanout0         (FANOUT0),
    .cfg_fanout1         (5'd8),
    .cfg_two_hop         (1'b0),
    .cfg_feat_en         (1'b1),
    .cfg_batch_seed      (BATCH_SEED),
    .ctl_start           (ctl_start),
    .ctl_phase2          (1'b0),
    .ctl_clear           (1'b0),
    .sts_idle            (sts_idle),
    .sts_feat_idle       (sts_feat_idle),
    .sts_walk_done       (sts_walk_done),
    .sts_clear_done      (sts_clear_done),
    .sts_overflow        (sts_overflow),
    .sts_axi_error       (sts_axi_error),
    .sts_unexpected      (sts_unexpected),
    .seed_valid          (seed_valid),
    .seed_id             (seed_id),
    .seed_pos            (seed_pos),
    .seed_credit         (seed_credit),
    .ar_valid            (ar_valid),
    .ar_addr             (ar_addr),
    .ar_id               (ar_id),
    .ar_len              (ar_len),
    .ar_credit           (ar_credit),
    .r_valid             (r_valid),
    .r_data              (r_data),
    .r_id                (r_id),
    .r_resp              (r_resp),
    .r_last              (r_last),
    .xbar_req_out_valid  (req_out_valid),
    .xbar_req_out_dest   (req_out_dest),
    .xbar_req_out_data   (req_out_data),
    .xbar_req_out_credit (req_out_credit),
    .xbar_req_in_valid   (req_in_valid),
    .xbar_req_in_data    (req_in_data),
    .xbar_req_in_credit  (req_in_credit),
    .xbar_rsp_out_valid  (rsp_out_valid),
    .xbar_rsp_out_dest   (rsp_out_dest),
    .xbar_rsp_out_data   (rsp_out_data),
    .xbar_rsp_out_credit (rsp_out_credit),
    .xbar_rsp_in_valid   (rsp_in_valid),
    .xbar_rsp_in_data    (rsp_in_data),
    .xbar_rsp_in_credit  (rsp_in_credit),
    .edge_valid          (edge_valid),
    .edge_data           (edge_data),
    .edge_credit         (edge_credit),
    .feat_valid          (feat_valid),
    .feat_data           (feat_data),
    .feat_lid            (feat_lid),
    .feat_credit         (feat_credit)
  );

  // reference hash and draw
  function automatic [31:0] rotr(input [31:0] x, input integer n);
    rotr = (x >> n) | (x << (32 - n));
  endfunction

  function automatic [10:0] home_hash(input [31:0] x);
    reg [31:0] a;
    reg [31:0] h;
    a = x ^ rotr(x, 13) ^ rotr(x, 23);
    h = a ^ rotr(a, 7) ^ rotr(a, 17);
    home_hash = h[10:0];
  endfunction

  function automatic [24:0] draw(input [31:0] v, input [23:0] i, input bit hop);
    reg [31:0] b;
    reg [31:0] c;
    reg [31:0] d;
    reg [47:0] p;
    b = v ^ BATCH_SEED ^ {i, hop, 7'd0};
    c = b ^ rotr(b, 5) ^ rotr(b, 16);
    d = c ^ rotr(c, 11) ^ rotr(c, 24);
    p = 48'(d[15:0]) * 48'({1'b0, i} + 25'd1);
    draw = p[40:16];
  endfunction

  // graph: seed nodes, their lists, and a rowptr block that answers with an error
  typedef int unsigned uint_list[$];
  longint unsigned ptr_mem [int unsigned];
  int unsigned     col_mem [int unsigned];
  longint unsigned error_block;
  int unsigned     seeds[$];
  int unsigned     node_list [int unsigned][$];
  int unsigned     big_node;

  function automatic int unsigned neighbor_key(int unsigned node, int j);
    reg [31:0] x;
    x = node * 32'h9e37_79b9 + j * 32'h85eb_ca6b + 32'h1234_5678;
    x = x ^ (x >> 15);
    // a few remote neighbors come back dropped
    if (x[31:28] == 4'hf) begin
      x[31:28] = 4'he;
    end
    return x;
  endfunction

  function automatic int unsigned find_node(int unsigned from, bit straddle);
    int unsigned v;
    v = from;
    while ((home_hash(v)[2:0] != SLICE) || ((v % 8 == 7) != straddle) ||
           ptr_mem.exists(v) || ptr_mem.exists(v + 1) || (v > 0 && ptr_mem.exists(v - 1))) begin
      v = v + 1;
    end
    return v;
  endfunction

  int unsigned next_col = 3;

  task automatic add_node(int unsigned v, int degree, int unsigned first_seed);
    node_list[v] = {};
    ptr_mem[v] = 64'(next_col);
    for (int j = 0; j < degree; j++) begin
      int unsigned u;
      u = neighbor_key(v, j);
      if (j == 3) u = first_seed;
      if (j == 7) u = node_list[v][1];
      if (j == 9) u = 32'hf000_0000 | v;
      col_mem[next_col + 32'(j)] = u;
      node_list[v].push_back(u);
    end
    next_col = next_col + 32'(degree);
    ptr_mem[v + 1] = 64'(next_col);
    next_col = next_col + 5;
  endtask

  function automatic uint_list sample(int unsigned v, int unsigned fanout);
    uint_list res;
    int n;
    n = node_list[v].size();
    for (int i = 0; i < n; i++) begin
      if (i < fanout) begin
        res.push_back(node_list[v][i]);
      end else begin
        int unsigned j;
        j = 32'(draw(v, 24'(i), 1'b0));
        if (j < fanout) res[j] = node_list[v][i];
      end
    end
    return res;
  endfunction

  // memory model: 100 to 160 cycles, out of order
  typedef struct {
    longint unsigned due;
    bit [39:0]       addr;
    bit [11:0]       id;
    bit              len;
  } read_t;

  read_t           reads[$];
  longint unsigned cycle = 0;
  longint unsigned ar_credit_due[$];
  int              beats_left = 0;
  read_t           current;
  int              beat_index = 0;

  function automatic [511:0] memory_beat(bit [39:0] addr);
    reg [511:0] d;
    longint unsigned w;
    d = '0;
    if (addr >= FEAT_BASE) begin
      w = (64'(addr) - 64'(FEAT_BASE)) >> 6;
      for (int k = 0; k < 16; k++) d[32*k +: 32] = w[31:0] + k * 32'h0101_0101;
    end else if (addr >= (COLIDX_BASE & ~40'h3f)) begin
      for (int k = 0; k < 16; k++) begin
        w = (64'(addr) + 64'(4 * k) - 64'(COLIDX_BASE)) >> 2;
        if ((addr + 40'(4 * k)) >= COLIDX_BASE && col_mem.exists(32'(w))) d[32*k +: 32] = col_mem[32'(w)];
        else d[32*k +: 32] = 32'hdead_0000 + k;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        w = ((64'(addr) - 64'(ROWPTR_BASE)) >> 3) + 64'(k);
        d[64*k +: 64] = ptr_mem.exists(32'(w)) ? ptr_mem[32'(w)] : 64'd0;
      end
    end
    return d;
  endfunction

  int axi_errors = 0;
  int unexpected = 0;
  int overflows = 0;
  int expected_errors = 0;
  int foreign_beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ar_valid) begin
      read_t rd;
      rd.due = cycle + 100 + 64'($urandom_range(0, 60));
      rd.addr = ar_addr;
      rd.id = ar_id;
      rd.len = ar_len;
      if (ar_id[11:10] != SLICE[1:0]) $error("ARID slice field %h", ar_id);
      reads.push_back(rd);
      ar_credit_due.push_back(cycle + 1 + 64'($urandom_range(0, 3)));
    end
    ar_credit <= 1'b0;
    if (ar_credit_due.size() > 0 && ar_credit_due[0] <= cycle) begin
      void'(ar_credit_due.pop_front());
      ar_credit <= 1'b1;
    end

    r_valid <= 1'b0;
    r_last <= 1'b0;
    r_resp <= 2'd0;
    if (beats_left == 0) begin
      int pick[$];
      pick = reads.find_index(x) with (x.due <= cycle);
      if (pick.size() > 0) begin
        int n;
        n = pick[$urandom_range(0, pick.size() - 1)];
        current = reads[n];
        reads.delete(n);
        beats_left = current.len ? 2 : 1;
        beat_index = 0;
      end else if ($urandom_range(0, 19) == 0) begin
        // beat of another slice on the same port
        r_valid <= 1'b1;
        r_id <= {SLICE[1:0] ^ 2'd2, 2'b00, 8'($urandom)};
        r_data <= {16{$urandom}};
        r_last <= 1'b1;
        foreign_beats++;
      end
    end
    if (beats_left > 0) begin
      r_valid <= 1'b1;
      r_id <= current.id;
      r_data <= memory_beat(current.addr + 64 * beat_index);
      r_last <= (beats_left == 1);
      if (current.id[9:8] == 2'b01 && ((64'(current.addr) - 64'(ROWPTR_BASE)) >> 6) == error_block) begin
        r_resp <= 2'd2;
      end
      beats_left--;
      beat_index++;
    end

    if (sts_axi_error) axi_errors++;
    if (sts_unexpected) unexpected++;
    if (sts_overflow) overflows++;
  end

  // request and response crossbar: loop back to this slice, fake remote homes
  typedef struct {
    longint unsigned due;
    bit [55:0]       data;
  } req_t;
  typedef struct {
    longint unsigned due;
    bit [25:0]       data;
  } rsp_t;

  req_t            req_queue[$];
  rsp_t            rsp_queue[$];
  longint unsigned req_credit_due[$];
  bit [2:0]        req_credit_dest[$];
  longint unsigned rsp_credit_due[$];
  int              req_in_credits = 4;
  int              rsp_in_credits = 4;
  int              requests_sent = 0;
  int unsigned     sent_keys[$];
  longint unsigned req_hold_end = 0;

  always @(posedge clk) begin
    req_out_credit <= 8'd0;
    rsp_out_credit <= 8'd0;
    req_in_valid <= 1'b0;
    rsp_in_valid <= 1'b0;

    if (req_out_valid) begin
      req_t rq;
      requests_sent++;
      sent_keys.push_back(req_out_data[31:0]);
      if (req_out_data[55:53] != SLICE) $error("request source %0d", req_out_data[55:53]);
      if (req_out_dest != home_hash(req_out_data[31:0])[2:0]) $error("request dest");
      if (req_out_data[39:32] != {home_hash(req_out_data[31:0])[3], home_hash(req_out_data[31:0])[10:4]})
        $error("request pair and set");
      req_credit_due.push_back(cycle + 1 + 64'($urandom_range(0, 2)));
      req_credit_dest.push_back(req_out_dest);
      if (req_out_dest == SLICE) begin
        rq.due = cycle + 1;
        rq.data = req_out_data;
        req_queue.push_back(rq);
      end else begin
        rsp_t rs;
        rs.due = cycle + 4 + 64'($urandom_range(0, 6));
        rs.data = {req_out_data[31:28] == 4'hf, req_out_data[52], req_out_data[51:40],
                   req_out_dest, req_out_data[8:0]};
        rsp_queue.push_back(rs);
      end
    end
    if (req_credit_due.size() > 0 && req_credit_due[0] <= cycle && cycle >= req_hold_end) begin
      void'(req_credit_due.pop_front());
      req_out_credit <= 8'd1 << req_credit_dest.pop_front();
    end

    if (rsp_out_valid) begin
      rsp_t rs;
      if (rsp_out_dest != SLICE) $error("response to slice %0d", rsp_out_dest);
      rs.due = cycle + 2;
      rs.data = rsp_out_data;
      rsp_queue.push_back(rs);
      rsp_credit_due.push_back(cycle + 1 + 64'($urandom_range(0, 2)));
    end
    if (rsp_credit_due.size() > 0 && rsp_credit_due[0] <= cycle) begin
      void'(rsp_credit_due.pop_front());
      rsp_out_credit <= 8'd1 << SLICE;
    end

    if (req_in_credit) req_in_credits++;
    if (rsp_in_credit) rsp_in_credits++;
    if (req_queue.size() > 0 && req_queue[0].due <= cycle && req_in_credits > 0) begin
      req_in_valid <= 1'b1;
      req_in_data <= req_queue[0].data;
      void'(req_queue.pop_front());
      req_in_credits--;
    end
    if (rsp_queue.size() > 0 && rsp_queue[0].due <= cycle && rsp_in_credits > 0) begin
      rsp_in_valid <= 1'b1;
      rsp_in_data <= rsp_queue[0].data;
      void'(rsp_queue.pop_front());
      rsp_in_credits--;
    end
  end

  // edge and feature sinks with slow credit return
  bit [31:0]       edges[$];
  bit [11:0]       feat_lids[$];
  bit [511:0]      feat_rows[$];
  longint unsigned edge_credit_due[$];
  longint unsigned feat_credit_due[$];

  always @(posedge clk) begin
    edge_credit <= 1'b0;
    feat_credit <= 1'b0;
    if (edge_valid) begin
      edges.push_back(edge_data);
      edge_credit_due.push_back(cycle + 1 + 64'($urandom_range(0, 4)));
    end
    if (edge_credit_due.size() > 0 && edge_credit_due[0] <= cycle) begin
      void'(edge_credit_due.pop_front());
      edge_credit <= 1'b1;
    end
    if (feat_valid) begin
      feat_lids.push_back(feat_lid);
      feat_rows.push_back(feat_data);
      feat_credit_due.push_back(cycle + 1 + 64'($urandom_range(0, 4)));
    end
    if (feat_credit_due.size() > 0 && feat_credit_due[0] <= cycle) begin
      void'(feat_credit_due.pop_front());
      feat_credit <= 1'b1;
    end
  end

  // reset, batch start and seeds under credit
  bit started = 1'b0;
  int seed_next = 0;
  int seed_credits = 4;

  always @(posedge clk) begin
    rst_n <= (cycle >= 8);
    ctl_start <= 1'b0;
    seed_valid <= 1'b0;
    if (seed_credit) seed_credits++;
    if (!started) begin
      if (rst_n && sts_clear_done) begin
        ctl_start <= 1'b1;
        started = 1'b1;
      end
    end else if (seed_next < seeds.size() && seed_credits > 0) begin
      seed_valid <= 1'b1;
      seed_id <= seeds[seed_next];
      seed_pos <= 16'(seed_next);
      seed_next++;
      seed_credits--;
    end
  end

  // stimulus and checks
  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  initial begin
    int unsigned v;
    int unsigned first_seed;
    int hold_seed;
    int unsigned error_node;
    int quiet;
    int unsigned lid_of_key [int unsigned];
    int unsigned key_of_lid [int unsigned];
    bit [11:0] seed_lid [int unsigned];
    int unsigned dropped[$];
    int table_drops;

    table_drops = 0;

    // nodes: long list, short list, straddling pointers, empty, error, 4,096 neighbors
    v = find_node(32'd1000, 1'b0);
    first_seed = v;
    add_node(v, 40, v);
    seeds.push_back(v);
    v = find_node(v + 2, 1'b0);
    add_node(v, 5, first_seed);
    seeds.push_back(v);
    v = find_node(v + 2, 1'b1);
    add_node(v, 37, first_seed);
    seeds.push_back(v);
    v = find_node(v + 2, 1'b0);
    add_node(v, 0, first_seed);
    seeds.push_back(v);
    v = find_node(v + 16, 1'b0);
    error_node = v;
    add_node(v, 20, first_seed);
    node_list[v] = {};
    error_block = (longint'(v) * 8) >> 6;
    seeds.push_back(v);
    v = find_node(v + 16, 1'b0);
    big_node = v;
    add_node(v, 4096, first_seed);
    seeds.push_back(v);
    v = find_node(v + 2, 1'b1);
    add_node(v, 16, first_seed);
    seeds.push_back(v);
    // repeated seed
    seeds.push_back(seeds[1]);
    expected_errors = 1;
    // enough nodes to wrap the node ring, then enough empty ones to wrap the feature rows
    for (int n = 0; n < 40; n++) begin
      v = find_node(v + 2, n % 8 == 0);
      add_node(v, $urandom_range(1, 48), first_seed);
      seeds.push_back(v);
    end
    for (int n = 0; n < 130; n++) begin
      seeds.push_back(find_node((n + 1) * 32'h0193_5a7d, 1'b0));
    end
    // short nodes behind a request output stall, so that every node queue fills up
    hold_seed = seeds.size();
    for (int n = 0; n < 48; n++) begin
      v = find_node(v + 2, n % 8 == 0);
      add_node(v, $urandom_range(1, 16), first_seed);
      seeds.push_back(v);
    end
    fork
      begin
        wait (seed_next > hold_seed);
        req_hold_end = cycle + 1500;
      end
    join_none

    wait (seed_next == seeds.size());

    quiet = 0;
    while (quiet < 64 && cycle < MAX_CYCLES) begin
      @(posedge clk);
      if (sts_idle && sts_feat_idle && reads.size() == 0 && req_queue.size() == 0 && rsp_queue.size() == 0) quiet++;
      else quiet = 0;
    end
    check(cycle < MAX_CYCLES, $sformatf("timeout: idle %b feat_idle %b, %0d records, %0d rows, %0d reads queued",
                                        sts_idle, sts_feat_idle, edges.size(), feat_rows.size(), reads.size()));

    // feature rows: lid per key, one row per lid
    foreach (feat_rows[n]) begin
      int unsigned key;
      key = feat_rows[n][31:0];
      check(feat_lids[n][11:9] == SLICE, $sformatf("feature lid %h of another slice", feat_lids[n]));
      check(feat_rows[n] == memory_beat(FEAT_BASE + 64 * key), $sformatf("feature row of key %h", key));
      check(!lid_of_key.exists(key), $sformatf("second feature row of key %h", key));
      check(!key_of_lid.exists(32'(feat_lids[n])), $sformatf("second feature row of lid %h", feat_lids[n]));
      lid_of_key[key] = 32'(feat_lids[n]);
      key_of_lid[32'(feat_lids[n])] = key;
    end

    // seed records; a key without a feature row was dropped by the table
    foreach (seeds[n]) begin
      int hits;
      hits = 0;
      foreach (edges[e]) begin
        if (edges[e][31:30] == 2'b11 && 32'(edges[e][27:12]) == n) begin
          hits++;
          if (lid_of_key.exists(seeds[n])) begin
            check(edges[e][28] == 1'b0 && 32'(edges[e][11:0]) == lid_of_key[seeds[n]],
                  $sformatf("seed %0d record %h", n, edges[e]));
            seed_lid[seeds[n]] = edges[e][11:0];
          end else begin
            check(edges[e][28] == 1'b1 && edges[e][11:0] == 12'd0, $sformatf("seed %0d record %h", n, edges[e]));
            table_drops++;
          end
        end
      end
      check(hits == 1, $sformatf("seed %0d has %0d seed records", n, hits));
    end

    // edge records of every expanded seed
    foreach (node_list[s]) begin
      uint_list expect_keys;
      int unsigned expect_lids[$];
      int unsigned got_lids[$];
      // block variables are static, start each node afresh
      expect_lids = {};
      got_lids = {};
      expect_keys = sample(s, 32'(FANOUT0));
      if (s == big_node) check(expect_keys.size() == int'(FANOUT0), "big node sample size");
      if (!seed_lid.exists(s)) continue;
      foreach (expect_keys[k]) begin
        int unsigned u;
        u = expect_keys[k];
        if (home_hash(u)[2:0] == SLICE) begin
          if (lid_of_key.exists(u)) expect_lids.push_back(lid_of_key[u]);
          else table_drops++;
        end else if (u[31:28] != 4'hf) begin
          expect_lids.push_back(32'({home_hash(u)[2:0], u[8:0]}));
        end
      end
      foreach (edges[e]) begin
        if (edges[e][31:30] == 2'b10 && edges[e][23:12] == seed_lid[s]) begin
          check(edges[e][24] == 1'b0 && edges[e][29:25] == 0, "edge record flags");
          got_lids.push_back(32'(edges[e][11:0]));
        end
      end
      expect_lids.sort();
      got_lids.sort();
      check(expect_lids == got_lids, $sformatf("node %0d lid %h: edges %p, expected %p", s, seed_lid[s], got_lids, expect_lids));
    end

    dropped = sent_keys.find(x) with ((x[31:28] == 4'hf && home_hash(x)[2:0] != SLICE) ||
                                      (home_hash(x)[2:0] == SLICE && !lid_of_key.exists(x)));
    check(edges.size() == seeds.size() + requests_sent - dropped.size(),
          $sformatf("%0d records for %0d seeds and %0d requests", edges.size(), seeds.size(), requests_sent));
    check(axi_errors == expected_errors, $sformatf("%0d AXI error pulses", axi_errors));
    check(unexpected == 0, $sformatf("%0d unexpected beats", unexpected));
    check(overflows == table_drops, $sformatf("%0d overflow pulses for %0d drops", overflows, table_drops));
    check(feat_rows.size() > 224, "feature rows did not wrap");

    $display("slice bench: %0d cycles, %0d records, %0d feature rows, %0d requests, %0d foreign beats, %0d table drops",
             cycle, edges.size(), feat_rows.size(), requests_sent, foreign_beats, table_drops);
    if (errors == 0) $display("PASS");
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(10 * (MAX_CYCLES + 20000));
    $error("hard timeout");
    $finish;
  end

endmodule
