module gsu_remap_tb;

  localparam logic [2:0] SLICE = 3'd5;

  logic        clk;
  logic        rst_n;
  logic        cfg_feat_en;
  logic        cfg_two_hop;
  logic        ctl_start;
  logic        ctl_phase2;
  logic        ctl_clear;
  logic        seed_valid;
  wire         seed_ready;
  logic [31:0] seed_id;
  logic [15:0] seed_pos;
  logic        req_valid;
  wire         req_ready;
  logic [55:0] req_data;
  wire         rsp_valid;
  logic        rsp_ready;
  wire  [2:0]  rsp_dest;
  wire  [25:0] rsp_data;
  wire         srec_valid;
  logic        srec_ready;
  wire  [31:0] srec_data;
  wire         node_valid;
  logic        node_ready;
  wire  [31:0] node_key;
  wire  [11:0] node_lid;
  wire         node_hop;
  wire         fetch_valid;
  logic        fetch_ready;
  wire  [31:0] fetch_key;
  wire  [8:0]  fetch_lid;
  wire         idle;
  wire         walk_done;
  wire         clear_done;
  wire         overflow;

  gsu_remap dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (SLICE),
    .scan_en     (1'b0),
    .cfg_feat_en (cfg_feat_en),
    .cfg_two_hop (cfg_two_hop),
    .ctl_start   (ctl_start),
    .ctl_phase2  (ctl_phase2),
    .ctl_clear   (ctl_clear),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .seed_id     (seed_id),
    .seed_pos    (seed_pos),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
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
    .idle        (idle),
    .walk_done   (walk_done),
    .clear_done  (clear_done),
    .overflow    (overflow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // bookkeeping
  int cycle;
  int errors;
  int test_errors;
  int checks;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      test_errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [10:0] hash11(input logic [31:0] x);
    logic [31:0] a;
    logic [31:0] h;
    a = x ^ {x[12:0], x[31:13]} ^ {x[22:0], x[31:23]};
    h = a ^ {a[6:0], a[31:7]} ^ {a[16:0], a[31:17]};
    return h[10:0];
  endfunction

  function automatic int lid_of(input int pair, input int set, input int way);
    return (int'(SLICE) << 9) | (pair << 8) | (set << 1) | way;
  endfunction

  // ready generators, percent of cycles ready
  int rsp_pct;
  int srec_pct;
  int node_pct;
  int fetch_pct;

  always @(posedge clk) begin
    rsp_ready   <= ($urandom_range(99) < rsp_pct);
    srec_ready  <= ($urandom_range(99) < srec_pct);
    node_ready  <= ($urandom_range(99) < node_pct);
    fetch_ready <= ($urandom_range(99) < fetch_pct);
  end

  // request and seed drivers, each item waits its gap in idle cycles
  logic [55:0] req_q[$];
  int          req_gap_q[$];
  logic [31:0] seed_q[$];
  logic [15:0] seed_pos_q[$];
  int          seed_gap_q[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (!req_valid || req_ready) begin
      if (req_q.size() != 0 && req_gap_q[0] == 0) begin
        req_valid <= 1'b1;
        req_data  <= req_q.pop_front();
        void'(req_gap_q.pop_front());
      end else begin
        req_valid <= 1'b0;
        if (req_q.size() != 0)
          req_gap_q[0] = req_gap_q[0] - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else if (!seed_valid || seed_ready) begin
      if (seed_q.size() != 0 && seed_gap_q[0] == 0) begin
        seed_valid <= 1'b1;
        seed_id    <= seed_q.pop_front();
        seed_pos   <= seed_pos_q.pop_front();
        void'(seed_gap_q.pop_front());
      end else begin
        seed_valid <= 1'b0;
        if (seed_q.size() != 0)
          seed_gap_q[0] = seed_gap_q[0] - 1;
      end
    end
  end

  // request tracking by frontier tag, seed tracking by position
  logic [31:0] tag_key    [int];
  int          tag_hop    [int];
  int          tag_src    [int];
  int          tag_accept [int];
  int          tag_rsp    [int];
  int          tag_lid    [int];
  int          tag_drop   [int];
  int          next_tag;

  logic [31:0] pos_key    [int];
  int          pos_accept [int];
  int          pos_srec   [int];
  int          pos_lid    [int];
  int          pos_drop   [int];
  int          next_pos;

  // reference model: what the table must hold, whatever the order
  int          key_lid     [logic [31:0]];
  int          key_level   [logic [31:0]];
  int          key_pair    [logic [31:0]];
  int          key_set     [logic [31:0]];
  logic [31:0] lid_owner   [int];
  int          fetch_count [logic [31:0]];
  int          fetch_lid9  [logic [31:0]];
  int          node0_count [logic [31:0]];
  int          node0_lid   [logic [31:0]];
  int          walk_count  [logic [31:0]];
  int          walk_lid    [logic [31:0]];
  int          drops;
  int          overflow_pulses;
  int          walk_pushes;

  function automatic int send_req(input logic [31:0] key, input int pair, input int set,
                                  input int hop, input int src, input int gap);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 4096;
    tag_key[tag] = key;
    tag_hop[tag] = hop;
    tag_src[tag] = src;
    tag_rsp.delete(tag);
    tag_accept.delete(tag);
    if (!key_pair.exists(key)) begin
      key_pair[key] = pair;
      key_set[key]  = set;
    end
    req_q.push_back({3'(src), 1'(hop), 12'(tag), 1'(pair), 7'(set), key});
    req_gap_q.push_back(gap);
    return tag;
  endfunction

  function automatic int send_hashed_req(input logic [31:0] key, input int hop, input int src, input int gap);
    logic [10:0] h;
    h = hash11(key);
    return send_req(key, int'(h[3]), int'(h[10:4]), hop, src, gap);
  endfunction

  function automatic int send_seed(input logic [31:0] key, input int gap);
    int pos;
    logic [10:0] h;
    h = hash11(key);
    pos = next_pos;
    next_pos = (next_pos + 1) % 65536;
    pos_key[pos] = key;
    pos_srec.delete(pos);
    pos_accept.delete(pos);
    if (!key_pair.exists(key)) begin
      key_pair[key] = int'(h[3]);
      key_set[key]  = int'(h[10:4]);
    end
    seed_q.push_back(key);
    seed_pos_q.push_back(16'(pos));
    seed_gap_q.push_back(gap);
    return pos;
  endfunction

  // the lid must lie on the key's probe sequence
  function automatic bit on_probe_path(input logic [31:0] key, input int lid);
    int pair;
    int set;
    int k;
    bit found;
    pair = (lid >> 8) & 1;
    set = (lid >> 1) & 127;
    found = 0;
    for (k = 0; k < 20; k++) begin
      if (pair == (key_pair[key] ^ (k & 1)) && set == ((key_set[key] + (k >> 1)) % 128))
        found = 1;
    end
    return found;
  endfunction

  task automatic record_result(input logic [31:0] key, input int lid, input int drop, input int level);
    if (drop) begin
      drops++;
      check(!key_lid.exists(key) || key_lid[key] < 0,
            $sformatf("key %h dropped after it was given lid %h", key, key_lid.exists(key) ? key_lid[key] : 0));
      if (!key_lid.exists(key))
        key_lid[key] = -1;
      return;
    end
    check((lid >> 9) == int'(SLICE), $sformatf("lid %h of key %h has the wrong slice", lid, key));
    check(on_probe_path(key, lid), $sformatf("lid %h of key %h is off its probe sequence", lid, key));
    if (key_lid.exists(key)) begin
      check(key_lid[key] == lid, $sformatf("key %h got lid %h, earlier %h", key, lid, key_lid[key]));
      if (level < key_level[key])
        key_level[key] = level;
    end else begin
      check(!lid_owner.exists(lid), $sformatf("lid %h given to key %h and to key %h", lid, key,
                                              lid_owner.exists(lid) ? lid_owner[lid] : 0));
      key_lid[key]   = lid;
      key_level[key] = level;
      lid_owner[lid] = key;
    end
  endtask

  task automatic reset_model();
    key_lid.delete();
    key_level.delete();
    key_pair.delete();
    key_set.delete();
    lid_owner.delete();
    fetch_count.delete();
    fetch_lid9.delete();
    node0_count.delete();
    node0_lid.delete();
    walk_count.delete();
    walk_lid.delete();
    drops = 0;
    overflow_pulses = 0;
    walk_pushes = 0;
  endtask

  // output monitors and stability of held outputs
  logic        rsp_hold;
  logic [28:0] rsp_hold_data;
  logic        srec_hold;
  logic [31:0] srec_hold_data;
  logic        node_hold;
  logic [44:0] node_hold_data;
  logic        fetch_hold;
  logic [40:0] fetch_hold_data;
  int          stall_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rsp_hold   <= 1'b0;
      srec_hold  <= 1'b0;
      node_hold  <= 1'b0;
      fetch_hold <= 1'b0;
    end else begin
      if (rsp_hold)
        check(rsp_valid && {rsp_dest, rsp_data} == rsp_hold_data, "response changed while held");
      if (srec_hold)
        check(srec_valid && srec_data == srec_hold_data, "seed record changed while held");
      if (node_hold)
        check(node_valid && {node_hop, node_lid, node_key} == node_hold_data, "node changed while held");
      if (fetch_hold)
        check(fetch_valid && {fetch_lid, fetch_key} == fetch_hold_data, "fetch changed while held");
      rsp_hold        <= rsp_valid && !rsp_ready;
      rsp_hold_data   <= {rsp_dest, rsp_data};
      srec_hold       <= srec_valid && !srec_ready;
      srec_hold_data  <= srec_data;
      node_hold       <= node_valid && !node_ready;
      node_hold_data  <= {node_hop, node_lid, node_key};
      fetch_hold      <= fetch_valid && !fetch_ready;
      fetch_hold_data <= {fetch_lid, fetch_key};
      if ((rsp_valid && !rsp_ready) || (srec_valid && !srec_ready) || (fetch_valid && !fetch_ready))
        stall_cycles++;

      if (req_valid && req_ready)
        tag_accept[int'(req_data[51:40])] = cycle;
      if (seed_valid && seed_ready)
        pos_accept[int'(seed_pos)] = cycle;

      if (rsp_valid && rsp_ready) begin
        int tag;
        tag = int'(rsp_data[23:12]);
        check(tag_key.exists(tag) && !tag_rsp.exists(tag), $sformatf("unexpected response, tag %0d", tag));
        if (tag_key.exists(tag)) begin
          check(tag_accept.exists(tag), $sformatf("response before accept, tag %0d", tag));
          check(int'(rsp_dest) == tag_src[tag], $sformatf("tag %0d: dest %0d, expected %0d", tag, rsp_dest, tag_src[tag]));
          check(int'(rsp_data[24]) == tag_hop[tag], $sformatf("tag %0d: wrong hop", tag));
          check(!rsp_data[25] || rsp_data[11:0] == 12'd0, $sformatf("tag %0d: dropped with a lid", tag));
          tag_rsp[tag]  = cycle;
          tag_lid[tag]  = int'(rsp_data[11:0]);
          tag_drop[tag] = int'(rsp_data[25]);
          record_result(tag_key[tag], int'(rsp_data[11:0]), int'(rsp_data[25]), tag_hop[tag] + 1);
        end
      end

      if (srec_valid && srec_ready) begin
        int pos;
        pos = int'(srec_data[27:12]);
        check(srec_data[31:29] == 3'b110, $sformatf("seed record %h: bad kind bits", srec_data));
        check(pos_key.exists(pos) && !pos_srec.exists(pos), $sformatf("unexpected seed record, position %0d", pos));
        check(!srec_data[28] || srec_data[11:0] == 12'd0, "dropped seed with a lid");
        if (pos_key.exists(pos)) begin
          pos_srec[pos] = cycle;
          pos_lid[pos]  = int'(srec_data[11:0]);
          pos_drop[pos] = int'(srec_data[28]);
          record_result(pos_key[pos], int'(srec_data[11:0]), int'(srec_data[28]), 0);
        end
      end

      if (fetch_valid && fetch_ready) begin
        if (fetch_count.exists(fetch_key))
          fetch_count[fetch_key]++;
        else
          fetch_count[fetch_key] = 1;
        fetch_lid9[fetch_key] = int'(fetch_lid);
      end

      if (node_valid && node_ready) begin
        if (node_hop) begin
          walk_pushes++;
          if (walk_count.exists(node_key))
            walk_count[node_key]++;
          else
            walk_count[node_key] = 1;
          walk_lid[node_key] = int'(node_lid);
        end else begin
          if (node0_count.exists(node_key))
            node0_count[node_key]++;
          else
            node0_count[node_key] = 1;
          node0_lid[node_key] = int'(node_lid);
        end
      end

      if (overflow)
        overflow_pulses++;
    end
  end

  // helpers for the sequence
  task automatic tick(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (req_q.size() == 0 && seed_q.size() == 0 && !req_valid && !seed_valid && idle)
        quiet++;
      else
        quiet = 0;
    end
    check(quiet >= 4, $sformatf("not drained after %0d cycles", limit));
  endtask

  task automatic pulse_start();
    @(negedge clk);
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
  endtask

  // every allocated key fetched once, every level-0 key pushed once
  task automatic check_model(input bit expect_fetch);
    foreach (fetch_count[key]) begin
      check(key_lid.exists(key) && key_lid[key] >= 0, $sformatf("fetch of key %h that has no slot", key));
      check(fetch_count[key] == 1, $sformatf("key %h fetched %0d times", key, fetch_count[key]));
      if (key_lid.exists(key))
        check(fetch_lid9[key] == (key_lid[key] & 511), $sformatf("fetch of key %h with lid %h", key, fetch_lid9[key]));
    end
    foreach (key_lid[key]) begin
      if (expect_fetch && key_lid[key] >= 0)
        check(fetch_count.exists(key), $sformatf("key %h allocated without a fetch", key));
      if (key_lid[key] >= 0 && key_level[key] == 0) begin
        check(node0_count.exists(key) && node0_count[key] == 1,
              $sformatf("level-0 key %h pushed %0d times", key, node0_count.exists(key) ? node0_count[key] : 0));
        if (node0_count.exists(key))
          check(node0_lid[key] == key_lid[key], $sformatf("node push of key %h with lid %h", key, node0_lid[key]));
      end
    end
    foreach (node0_count[key])
      check(key_lid.exists(key) && key_lid[key] >= 0 && key_level[key] == 0,
            $sformatf("node push of key %h that is not level 0", key));
    check(overflow_pulses == drops, $sformatf("%0d overflow pulses for %0d drops", overflow_pulses, drops));
  endtask

  task automatic run_walk(output int expected);
    int waited;
    expected = 0;
    walk_count.delete();
    walk_lid.delete();
    walk_pushes = 0;
    @(negedge clk);
    ctl_phase2 = 1'b1;
    @(negedge clk);
    ctl_phase2 = 1'b0;
    check(!walk_done, "walk_done high at walk start");
    waited = 0;
    while (!walk_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(walk_done, "walk did not finish");
    wait_drained(2000);
    foreach (key_lid[key]) begin
      if (key_lid[key] >= 0 && key_level[key] <= 1) begin
        expected++;
        check(walk_count.exists(key) && walk_count[key] == 1,
              $sformatf("walk pushed key %h (level %0d) %0d times", key, key_level[key],
                        walk_count.exists(key) ? walk_count[key] : 0));
        if (walk_count.exists(key))
          check(walk_lid[key] == key_lid[key], $sformatf("walk pushed key %h with lid %h", key, walk_lid[key]));
      end
    end
    check(walk_pushes == expected, $sformatf("walk pushed %0d nodes, expected %0d", walk_pushes, expected));
    $display("  walk: %0d cycles, %0d hop-1 nodes", waited, walk_pushes);
  endtask

  task automatic run_clear(output int cycles);
    @(negedge clk);
    ctl_clear = 1'b1;
    @(negedge clk);
    ctl_clear = 1'b0;
    cycles = 1;
    while (!clear_done && cycles < 1000) begin
      check(!req_ready && !seed_ready, "insert accepted while clearing");
      @(negedge clk);
      cycles++;
    end
    check(clear_done, "clear did not finish");
    reset_model();
  endtask

  string results[$];

  task automatic begin_test(input string name);
    test_errors = 0;
    $display("TEST %s", name);
  endtask

  task automatic end_test(input string name);
    results.push_back($sformatf("%-44s %s", name, test_errors == 0 ? "PASS" : "FAIL"));
  endtask

  function automatic logic [31:0] pick_key(input logic [31:0] start, input int set_low, input int set_high,
                                          inout logic [31:0] cursor);
    logic [10:0] h;
    if (cursor < start)
      cursor = start;
    forever begin
      h = hash11(cursor);
      cursor++;
      if (int'(h[10:4]) >= set_low && int'(h[10:4]) <= set_high)
        return cursor - 1;
    end
  endfunction

  // main sequence
  initial begin
    int t0;
    int t1;
    int t2;
    int p0;
    int p1;
    int n;
    int first_cycle;
    int clear_cycles;
    int walk_expected;
    int tags[$];
    int lids[$];
    int latency;
    logic [31:0] cursor;
    logic [31:0] key;
    logic [31:0] pool[$];
    logic [10:0] h;

    errors = 0;
    checks = 0;
    cycle = 0;
    next_tag = 0;
    next_pos = 0;
    rst_n = 1'b0;
    cfg_feat_en = 1'b1;
    cfg_two_hop = 1'b1;
    ctl_start = 1'b0;
    ctl_phase2 = 1'b0;
    ctl_clear = 1'b0;
    req_data = '0;
    seed_id = '0;
    seed_pos = '0;
    rsp_pct = 100;
    srec_pct = 100;
    node_pct = 100;
    fetch_pct = 100;
    reset_model();
    tick(5);

    // clear after reset release
    begin_test("clear after reset release");
    @(negedge clk);
    rst_n = 1'b1;
    t0 = send_req(32'h0000_0042, 0, 3, 0, 1, 0);
    first_cycle = cycle;
    clear_cycles = 0;
    while (!clear_done && clear_cycles < 1000) begin
      check(!req_ready && !seed_ready, "insert accepted while clearing");
      @(negedge clk);
      clear_cycles++;
    end
    $display("  clear_done after %0d cycles", clear_cycles);
    check(clear_cycles >= 128 && clear_cycles <= 130, $sformatf("clear took %0d cycles", clear_cycles));
    wait_drained(200);
    check(tag_rsp.exists(t0) && tag_lid[t0] == lid_of(0, 3, 0), "first insert after clear");
    end_test("clear after reset release");
    reset_model();
    run_clear(clear_cycles);
    pulse_start();

    // miss, allocate and latency
    begin_test("miss/allocate, fetch, latency");
    tick(3);
    t0 = send_req(32'hA000_0001, 0, 3, 0, 2, 0);
    wait_drained(200);
    check(tag_rsp.exists(t0) && tag_drop[t0] == 0 && tag_lid[t0] == lid_of(0, 3, 0),
          $sformatf("miss got lid %h", tag_lid.exists(t0) ? tag_lid[t0] : -1));
    check(fetch_count.exists(32'hA000_0001) && fetch_count[32'hA000_0001] == 1, "fetch on miss");
    latency = tag_rsp[t0] - tag_accept[t0];
    $display("  LATENCY req_valid&req_ready edge -> rsp_valid&rsp_ready edge: %0d cycles", latency);
    check(latency == 2, $sformatf("latency %0d", latency));
    end_test("miss/allocate, fetch, latency");

    begin_test("hit");
    t0 = send_req(32'hA000_0001, 0, 3, 1, 3, 2);
    wait_drained(200);
    check(tag_rsp.exists(t0) && tag_drop[t0] == 0 && tag_lid[t0] == lid_of(0, 3, 0), "hit lid");
    check(fetch_count[32'hA000_0001] == 1, "no fetch on hit");
    end_test("hit");

    // same key with 0..5 idle cycles between
    begin_test("same key back to back and 2..6 cycles apart");
    for (int g = 0; g < 6; g++) begin
      key = 32'hB000_0000 + g;
      t0 = send_req(key, g & 1, 10 + g, 0, 1, 3);
      t1 = send_req(key, g & 1, 10 + g, 0, 4, g);
      wait_drained(200);
      check(tag_accept[t1] - tag_accept[t0] == g + 1, $sformatf("gap %0d not produced", g));
      check(tag_lid[t0] == lid_of(g & 1, 10 + g, 0) && tag_lid[t1] == tag_lid[t0],
            $sformatf("gap %0d: lids %h %h", g, tag_lid[t0], tag_lid[t1]));
      check(fetch_count[key] == 1, $sformatf("gap %0d: %0d fetches", g, fetch_count[key]));
    end
    end_test("same key back to back and 2..6 cycles apart");

    // five new keys into one set, back to back
    begin_test("same set back to back, set full, re-probe");
    tags.delete();
    for (int k = 0; k < 5; k++)
      tags.push_back(send_req(32'hC000_0000 + k, 0, 20, 0, 0, (k == 0) ? 3 : 0));
    wait_drained(200);
    check(tag_accept[tags[3]] - tag_accept[tags[0]] == 3, "four requests not back to back");
    $display("  fifth request accepted %0d cycles after the first", tag_accept[tags[4]] - tag_accept[tags[0]]);
    check(tag_lid[tags[0]] == lid_of(0, 20, 0), "first key way 0");
    check(tag_lid[tags[1]] == lid_of(0, 20, 1), "second key way 1");
    check(tag_lid[tags[2]] == lid_of(1, 20, 0), "third key other pair way 0");
    check(tag_lid[tags[3]] == lid_of(1, 20, 1), "fourth key other pair way 1");
    check(tag_lid[tags[4]] == lid_of(0, 21, 0), "fifth key next set");
    end_test("same set back to back, set full, re-probe");

    // forty keys fill the whole probe sequence, wrapping past set 127 into sets 0 to 2
    begin_test("overflow after 20 probes");
    tags.delete();
    for (int k = 0; k < 41; k++)
      tags.push_back(send_req(32'hD000_0000 + k, 1, 121, 1, 6, (k == 0) ? 3 : 0));
    wait_drained(2000);
    lids.delete();
    for (int k = 0; k < 40; k++) begin
      check(tag_drop[tags[k]] == 0, $sformatf("key %0d of 40 dropped", k));
      lids.push_back(tag_lid[tags[k]]);
    end
    n = 0;
    for (int k = 0; k < 20; k++)
      for (int w = 0; w < 2; w++)
        foreach (lids[j])
          if (lids[j] == lid_of(1 ^ (k & 1), (121 + k / 2) % 128, w))
            n++;
    check(n == 40, $sformatf("%0d of 40 slots on the probe sequence", n));
    check(tag_drop[tags[40]] == 1 && tag_lid[tags[40]] == 0, "forty-first key dropped");
    check(overflow_pulses == 1, $sformatf("%0d overflow pulses", overflow_pulses));
    check(!fetch_count.exists(32'hD000_0028), "fetch for a dropped key");
    t0 = send_req(32'hD000_0003, 1, 121, 1, 6, 2);
    t1 = send_req(32'hD000_0028, 1, 121, 1, 6, 0);
    wait_drained(200);
    check(tag_lid[t0] == tag_lid[tags[3]] && tag_drop[t0] == 0, "hit in a full region");
    check(tag_drop[t1] == 1 && overflow_pulses == 2, "second drop");
    end_test("overflow after 20 probes");

    // levels and node pushes
    begin_test("level lowering and node pushes");
    cursor = 32'h1234_0000;
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 0, 1, 2);
    wait_drained(200);
    check(!node0_count.exists(key), "level-1 insert pushed a node");
    p0 = send_seed(key, 0);
    wait_drained(200);
    check(pos_lid[p0] == tag_lid[t0] && pos_drop[p0] == 0, "seed hit on level-1 entry");
    check(node0_count.exists(key) && node0_count[key] == 1 && node0_lid[key] == tag_lid[t0], "lowered seed pushed");
    p1 = send_seed(key, 0);
    wait_drained(200);
    check(pos_lid[p1] == tag_lid[t0] && node0_count[key] == 1, "repeated seed not pushed again");
    check(fetch_count[key] == 1, "fetch only on the first miss");

    // level 2 lowered to 1, never to a node
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 1, 1, 0);
    t1 = send_hashed_req(key, 0, 1, 0);
    wait_drained(200);
    check(tag_lid[t1] == tag_lid[t0] && !node0_count.exists(key), "level 2 -> 1");
    check(key_level[key] == 1, "model level 1");

    // level 2 only
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 1, 1, 0);

    // new seed
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    p0 = send_seed(key, 0);
    wait_drained(200);
    check(pos_drop[p0] == 0 && node0_count.exists(key) && node0_count[key] == 1, "new seed pushed");
    check(fetch_count.exists(key) && fetch_count[key] == 1, "new seed fetched");

    // two seeds of one key back to back
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    p0 = send_seed(key, 2);
    p1 = send_seed(key, 0);
    wait_drained(200);
    check(pos_accept[p1] - pos_accept[p0] == 1, "seeds not back to back");
    check(pos_lid[p0] == pos_lid[p1] && node0_count[key] == 1, "seed twice back to back");

    // level-2 request then seed in the next cycle
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 1, 1, 2);
    p0 = send_seed(key, 3);
    wait_drained(200);
    check(pos_accept[p0] - tag_accept[t0] == 1, "request and seed not back to back");
    check(pos_lid[p0] == tag_lid[t0] && node0_count[key] == 1, "lowered through the bypass");

    // level-2 then level-1 back to back, seed two cycles later
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 1, 1, 2);
    t1 = send_hashed_req(key, 0, 1, 0);
    p0 = send_seed(key, 5);
    wait_drained(200);
    check(tag_lid[t1] == tag_lid[t0] && pos_lid[p0] == tag_lid[t0] && node0_count[key] == 1, "two lowerings");
    end_test("level lowering and node pushes");

    // features off
    begin_test("fetch only on a miss with feat_en");
    cfg_feat_en = 1'b0;
    key = pick_key(32'h1234_0000, 70, 120, cursor);
    t0 = send_hashed_req(key, 0, 1, 0);
    p0 = send_seed(pick_key(32'h1234_0000, 70, 120, cursor), 0);
    wait_drained(200);
    check(tag_drop[t0] == 0 && !fetch_count.exists(key) && !fetch_count.exists(pos_key[p0]), "no fetch with feat_en 0");
    cfg_feat_en = 1'b1;
    t1 = send_hashed_req(key, 0, 1, 0);
    wait_drained(200);
    check(tag_lid[t1] == tag_lid[t0] && !fetch_count.exists(key), "no fetch on a later hit");
    end_test("fetch only on a miss with feat_en");

    // a seed whose twenty probes are full
    begin_test("seed record with dropped flag");
    cursor = 32'h7700_0000;
    key = pick_key(32'h7700_0000, 40, 40, cursor);
    h = hash11(key);
    for (int k = 0; k < 40; k++)
      void'(send_req(32'hE000_0000 + k, int'(h[3]), 40, 1, 2, 0));
    wait_drained(2000);
    n = overflow_pulses;
    p0 = send_seed(key, 0);
    wait_drained(200);
    check(pos_srec.exists(p0) && pos_drop[p0] == 1 && pos_lid[p0] == 0, "seed dropped");
    check(overflow_pulses == n + 1, "overflow pulse for the seed");
    check(!node0_count.exists(key) && !fetch_count.exists(key), "dropped seed pushed or fetched");
    p1 = send_seed(pick_key(32'h1234_0000, 70, 120, cursor), 0);
    wait_drained(200);
    check(pos_srec.exists(p1) && pos_drop[p1] == 0 && pos_key[p1] != key, "record of the next seed");
    check(pos_srec.exists(p0) && pos_srec.exists(p1), "seed records present");
    check_model(1'b0);
    end_test("seed record with dropped flag");

    begin_test("phase-2 walk");
    run_walk(walk_expected);
    check(walk_expected > 20, $sformatf("only %0d nodes expected", walk_expected));
    check(idle, "idle after the walk");
    pulse_start();
    check(!walk_done, "walk_done not cleared by start");
    end_test("phase-2 walk");

    begin_test("clear by ctl_clear");
    run_clear(clear_cycles);
    $display("  clear_done low for %0d cycles", clear_cycles);
    check(clear_cycles >= 128 && clear_cycles <= 131, $sformatf("clear took %0d cycles", clear_cycles));
    pulse_start();
    t0 = send_req(32'hA000_0001, 0, 3, 0, 2, 0);
    t1 = send_req(32'hC000_0004, 0, 20, 0, 2, 0);
    wait_drained(200);
    check(tag_lid[t0] == lid_of(0, 3, 0) && fetch_count[32'hA000_0001] == 1, "miss again after clear");
    check(tag_lid[t1] == lid_of(0, 20, 0), "set free again after clear");
    end_test("clear by ctl_clear");

    begin_test("long back-pressure on each output");
    for (int o = 0; o < 3; o++) begin
      rsp_pct = (o == 0) ? 0 : 100;
      srec_pct = (o == 1) ? 0 : 100;
      fetch_pct = (o == 2) ? 0 : 100;
      for (int k = 0; k < 6; k++) begin
        void'(send_hashed_req(32'hF000_0000 + 16 * o + k, k & 1, k, 0));
        void'(send_seed(32'hF100_0000 + 16 * o + k, 0));
      end
      tick(60);
      check(!idle, "pipeline drained under back-pressure");
      rsp_pct = 100;
      srec_pct = 100;
      fetch_pct = 100;
      wait_drained(400);
    end
    node_pct = 0;
    n = 0;
    for (int k = 0; k < 12; k++)
      void'(send_seed(32'hF200_0000 + k, 0));
    tick(80);
    check(seed_q.size() > 0 || seed_valid, "seeds accepted beyond the node places");
    node_pct = 100;
    wait_drained(400);
    check_model(1'b1);
    end_test("long back-pressure on each output");

    begin_test("random, contended sets, back-pressure");
    run_clear(clear_cycles);
    pulse_start();
    pool.delete();
    cursor = 32'h5000_0000;
    for (int k = 0; k < 44; k++)
      pool.push_back(pick_key(32'h5000_0000, 60, 63, cursor));
    rsp_pct = 60;
    srec_pct = 60;
    node_pct = 50;
    fetch_pct = 70;
    stall_cycles = 0;
    for (int k = 0; k < 3000; k++) begin
      key = pool[$urandom_range(pool.size() - 1)];
      if ($urandom_range(99) < 70)
        void'(send_hashed_req(key, $urandom_range(1), $urandom_range(7), ($urandom_range(99) < 70) ? 0 : $urandom_range(3)));
      else
        void'(send_seed(key, ($urandom_range(99) < 70) ? 0 : $urandom_range(3)));
      if (k % 64 == 63)
        while (req_q.size() > 8 || seed_q.size() > 8)
          @(posedge clk);
    end
    wait_drained(20000);
    $display("  %0d drops, %0d stall cycles, %0d keys", drops, stall_cycles, key_lid.size());
    check(drops > 0, "contention produced no overflow");
    check_model(1'b1);
    run_walk(walk_expected);
    rsp_pct = 100;
    srec_pct = 100;
    node_pct = 100;
    fetch_pct = 100;
    end_test("random, contended sets, back-pressure");

    begin_test("random, all sets, back-pressure");
    run_clear(clear_cycles);
    pulse_start();
    pool.delete();
    for (int k = 0; k < 300; k++)
      pool.push_back($urandom());
    rsp_pct = 80;
    srec_pct = 70;
    node_pct = 60;
    fetch_pct = 80;
    stall_cycles = 0;
    t0 = cycle;
    for (int k = 0; k < 4000; k++) begin
      key = pool[$urandom_range(pool.size() - 1)];
      if ($urandom_range(99) < 75)
        void'(send_hashed_req(key, $urandom_range(1), $urandom_range(7), ($urandom_range(99) < 85) ? 0 : $urandom_range(2)));
      else
        void'(send_seed(key, ($urandom_range(99) < 85) ? 0 : $urandom_range(2)));
      if (k % 64 == 63)
        while (req_q.size() > 8 || seed_q.size() > 8)
          @(posedge clk);
    end
    wait_drained(20000);
    $display("  %0d inserts in %0d cycles, %0d stall cycles, %0d keys, %0d drops", 4000, cycle - t0,
             stall_cycles, key_lid.size(), drops);
    check_model(1'b1);
    run_walk(walk_expected);
    rsp_pct = 100;
    srec_pct = 100;
    node_pct = 100;
    fetch_pct = 100;
    end_test("random, all sets, back-pressure");

    begin_test("throughput, no back-pressure");
    run_clear(clear_cycles);
    pulse_start();
    t0 = cycle;
    for (int k = 0; k < 2000; k++)
      void'(send_hashed_req(pool[$urandom_range(pool.size() - 1)], 1, k % 8, 0));
    wait_drained(20000);
    $display("  hits and misses: %0.3f inserts per cycle", 2000.0 / real'(cycle - t0));
    check_model(1'b1);
    run_clear(clear_cycles);
    pulse_start();
    t0 = cycle;
    for (int k = 0; k < 256; k++)
      void'(send_hashed_req($urandom(), 1, k % 8, 0));
    wait_drained(20000);
    $display("  misses only, 256 keys into 512 slots: %0.3f inserts per cycle", 256.0 / real'(cycle - t0));
    check_model(1'b1);
    end_test("throughput, no back-pressure");

    $display("");
    foreach (results[k])
      $display("%s", results[k]);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("gsu_remap_tb FAILED");
    else
      $display("gsu_remap_tb PASSED");
    $finish;
  end

  initial begin
    #20000000;
    $error("timeout");
    $finish;
  end

endmodule
