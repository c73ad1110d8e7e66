module gsu_roundtrip_tb;

  localparam int REQ_WIDTH = 56;
  localparam int RSP_WIDTH = 26;
  localparam int HOME = 5;
  localparam int PLAN_CYCLES = 7;
  localparam int LIMIT_CYCLES = 9;
  localparam int XPOINT_DEPTH = 2;
  localparam int FIFO_DEPTH = 4;
  localparam int GAP_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle++;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic logic [31:0] rotr(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [10:0] home_hash(logic [31:0] x);
    logic [31:0] a;
    logic [31:0] h;
    a = x ^ rotr(x, 13) ^ rotr(x, 23);
    h = a ^ rotr(a, 7) ^ rotr(a, 17);
    return h[10:0];
  endfunction

  // source slices: xbar_req_out register, credit per destination
  logic [7:0]  req_out_valid;
  logic [2:0]  req_out_dest [8];
  logic [55:0] req_out_data [8];
  logic [7:0]  req_out_credit_q [8];
  logic [1:0]  req_credits [8][8];
  logic [58:0] send_q [8][$];

  // source slices: xbar_rsp_in register, credit on every capture
  logic [7:0]  rsp_in_valid_q;
  logic [25:0] rsp_in_data_q [8];
  logic [7:0]  rsp_in_credit;

  // home slice: xbar_req_in register, FIFO behind it, xbar_rsp_out register
  logic        req_in_valid_q;
  logic [55:0] req_in_data_q;
  logic [55:0] req_fifo [FIFO_DEPTH];
  logic [2:0]  req_wr;
  logic [2:0]  req_rd;
  logic        req_in_credit;
  logic        rsp_out_valid;
  logic [2:0]  rsp_out_dest;
  logic [25:0] rsp_out_data;
  logic [7:0]  rsp_out_credit_q;
  logic [1:0]  rsp_credits [8];

  // request crossbar
  logic [23:0]          req_src_dest;
  logic [8*REQ_WIDTH-1:0] req_src_data;
  wire  [63:0]          req_src_credit;
  wire  [7:0]           req_dst_valid;
  wire  [23:0]          req_dst_source;
  wire  [8*REQ_WIDTH-1:0] req_dst_data;
  wire  [7:0]           req_dst_credit;
  wire                  req_empty;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      req_src_dest[3*s +: 3] = req_out_dest[s];
      req_src_data[REQ_WIDTH*s +: REQ_WIDTH] = req_out_data[s];
    end
  end

  assign req_dst_credit = {7'd0, req_in_credit} << HOME;

  gsu_xbar #(.WIDTH(REQ_WIDTH)) u_req_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .src_valid  (req_out_valid),
    .src_dest   (req_src_dest),
    .src_data   (req_src_data),
    .src_credit (req_src_credit),
    .dst_valid  (req_dst_valid),
    .dst_source (req_dst_source),
    .dst_data   (req_dst_data),
    .dst_credit (req_dst_credit),
    .empty      (req_empty)
  );

  // remap of the home slice
  wire        remap_req_valid;
  wire        remap_req_ready;
  wire [55:0] remap_req_data;
  wire        remap_rsp_valid;
  wire        remap_rsp_ready;
  wire [2:0]  remap_rsp_dest;
  wire [25:0] remap_rsp_data;
  wire        seed_ready;
  wire        srec_valid;
  wire [31:0] srec_data;
  wire        node_valid;
  wire [31:0] node_key;
  wire [11:0] node_lid;
  wire        node_hop;
  wire        fetch_valid;
  wire [31:0] fetch_key;
  wire [8:0]  fetch_lid;
  wire        remap_idle;
  wire        walk_done;
  wire        clear_done;
  wire        overflow;

  assign remap_req_valid = (req_wr != req_rd) || req_in_valid_q;
  assign remap_req_data = (req_wr != req_rd) ? req_fifo[req_rd[1:0]] : req_in_data_q;
  assign remap_rsp_ready = (rsp_credits[remap_rsp_dest] != 2'd0);

  gsu_remap u_remap (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (3'(HOME)),
    .scan_en     (1'b0),
    .cfg_feat_en (1'b1),
    .cfg_two_hop (1'b0),
    .ctl_start   (1'b0),
    .ctl_phase2  (1'b0),
    .ctl_clear   (1'b0),
    .seed_valid  (1'b0),
    .seed_ready  (seed_ready),
    .seed_id     (32'd0),
    .seed_pos    (16'd0),
    .req_valid   (remap_req_valid),
    .req_ready   (remap_req_ready),
    .req_data    (remap_req_data),
    .rsp_valid   (remap_rsp_valid),
    .rsp_ready   (remap_rsp_ready),
    .rsp_dest    (remap_rsp_dest),
    .rsp_data    (remap_rsp_data),
    .srec_valid  (srec_valid),
    .srec_ready  (1'b1),
    .srec_data   (srec_data),
    .node_valid  (node_valid),
    .node_ready  (1'b1),
    .node_key    (node_key),
    .node_lid    (node_lid),
    .node_hop    (node_hop),
    .fetch_valid (fetch_valid),
    .fetch_ready (1'b1),
    .fetch_key   (fetch_key),
    .fetch_lid   (fetch_lid),
    .idle        (remap_idle),
    .walk_done   (walk_done),
    .clear_done  (clear_done),
    .overflow    (overflow)
  );

  // response crossbar
  logic [7:0]             rsp_src_valid;
  logic [23:0]            rsp_src_dest;
  logic [8*RSP_WIDTH-1:0] rsp_src_data;
  wire  [63:0]            rsp_src_credit;
  wire  [7:0]             rsp_dst_valid;
  wire  [23:0]            rsp_dst_source;
  wire  [8*RSP_WIDTH-1:0] rsp_dst_data;
  wire                    rsp_empty;

  always_comb begin
    rsp_src_valid = 8'd0;
    rsp_src_dest = 24'd0;
    rsp_src_data = '0;
    rsp_src_valid[HOME] = rsp_out_valid;
    rsp_src_dest[3*HOME +: 3] = rsp_out_dest;
    rsp_src_data[RSP_WIDTH*HOME +: RSP_WIDTH] = rsp_out_data;
  end

  gsu_xbar #(.WIDTH(RSP_WIDTH)) u_rsp_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .src_valid  (rsp_src_valid),
    .src_dest   (rsp_src_dest),
    .src_data   (rsp_src_data),
    .src_credit (rsp_src_credit),
    .dst_valid  (rsp_dst_valid),
    .dst_source (rsp_dst_source),
    .dst_data   (rsp_dst_data),
    .dst_credit (rsp_in_credit),
    .empty      (rsp_empty)
  );

  // source slice registers
  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        req_out_valid[s] <= 1'b0;
        req_out_dest[s] <= 3'd0;
        req_out_data[s] <= 56'd0;
        req_out_credit_q[s] <= 8'd0;
        for (int d = 0; d < 8; d++)
          req_credits[s][d] <= 2'(XPOINT_DEPTH);
        rsp_in_valid_q[s] <= 1'b0;
        rsp_in_data_q[s] <= 26'd0;
        rsp_in_credit[s] <= 1'b0;
      end else begin
        logic send;
        logic [2:0] dest;
        send = 1'b0;
        dest = 3'd0;
        if (send_q[s].size() > 0) begin
          dest = send_q[s][0][58:56];
          send = (req_credits[s][dest] != 2'd0);
        end
        req_out_valid[s] <= send;
        if (send) begin
          req_out_dest[s] <= dest;
          req_out_data[s] <= send_q[s][0][55:0];
          void'(send_q[s].pop_front());
        end
        req_out_credit_q[s] <= req_src_credit[8*s +: 8];
        for (int d = 0; d < 8; d++) begin
          if (send && dest == d[2:0] && !req_out_credit_q[s][d])
            req_credits[s][d] <= req_credits[s][d] - 2'd1;
          else if (!(send && dest == d[2:0]) && req_out_credit_q[s][d])
            req_credits[s][d] <= req_credits[s][d] + 2'd1;
        end
        rsp_in_valid_q[s] <= rsp_dst_valid[s];
        rsp_in_data_q[s] <= rsp_dst_data[RSP_WIDTH*s +: RSP_WIDTH];
        rsp_in_credit[s] <= rsp_in_valid_q[s];
      end
    end
  end

  // home slice registers
  always @(posedge clk) begin
    if (!rst_n) begin
      req_in_valid_q <= 1'b0;
      req_in_data_q <= 56'd0;
      req_wr <= 3'd0;
      req_rd <= 3'd0;
      req_in_credit <= 1'b0;
      rsp_out_valid <= 1'b0;
      rsp_out_dest <= 3'd0;
      rsp_out_data <= 26'd0;
      rsp_out_credit_q <= 8'd0;
      for (int d = 0; d < 8; d++)
        rsp_credits[d] <= 2'(XPOINT_DEPTH);
    end else begin
      logic take;
      logic rsp_send;
      take = remap_req_valid && remap_req_ready;

      // the register feeds the remap directly when nothing waits in the FIFO
      if (req_in_valid_q && (req_wr != req_rd || !take)) begin
        req_fifo[req_wr[1:0]] <= req_in_data_q;
        req_wr <= req_wr + 3'd1;
      end
      if (take && req_wr != req_rd)
        req_rd <= req_rd + 3'd1;
      req_in_credit <= take;
      req_in_valid_q <= req_dst_valid[HOME];
      req_in_data_q <= req_dst_data[REQ_WIDTH*HOME +: REQ_WIDTH];

      rsp_send = remap_rsp_valid && remap_rsp_ready;
      rsp_out_valid <= rsp_send;
      if (rsp_send) begin
        rsp_out_dest <= remap_rsp_dest;
        rsp_out_data <= remap_rsp_data;
      end
      rsp_out_credit_q <= rsp_src_credit[8*HOME +: 8];
      for (int d = 0; d < 8; d++) begin
        if (rsp_send && remap_rsp_dest == d[2:0] && !rsp_out_credit_q[d])
          rsp_credits[d] <= rsp_credits[d] - 2'd1;
        else if (!(rsp_send && remap_rsp_dest == d[2:0]) && rsp_out_credit_q[d])
          rsp_credits[d] <= rsp_credits[d] + 2'd1;
      end
    end
  end

  // monitors, sampled mid-cycle
  longint sent_at [int];
  longint landed_at [int];
  logic [25:0] landed_rsp [int];
  int landed_source [int];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (req_out_valid[s])
          sent_at[int'(req_out_data[s][51:40])] = cycle;
        if (rsp_in_valid_q[s]) begin
          int tag;
          tag = int'(rsp_in_data_q[s][23:12]);
          if (landed_at.exists(tag))
            fail($sformatf("second response for tag %03h", tag));
          landed_at[tag] = cycle;
          landed_rsp[tag] = rsp_in_data_q[s];
          landed_source[tag] = s;
        end
      end
      if (req_dst_valid[HOME] && req_dst_source[3*HOME +: 3] != req_dst_data[REQ_WIDTH*HOME+53 +: 3])
        fail($sformatf("request crossbar names source %0d for a request of slice %0d", req_dst_source[3*HOME +: 3], req_dst_data[REQ_WIDTH*HOME+53 +: 3]));
      for (int s = 0; s < 8; s++)
        if (rsp_dst_valid[s] && rsp_dst_source[3*s +: 3] != 3'(HOME))
          fail($sformatf("response crossbar names source %0d, home is %0d", rsp_dst_source[3*s +: 3], HOME));
      if ((req_dst_valid & ~(8'd1 << HOME)) != 0)
        fail($sformatf("request delivered to slice(s) %b, home is %0d", req_dst_valid, HOME));
      if (int'(3'(req_wr - req_rd)) + int'(req_in_valid_q) > FIFO_DEPTH)
        fail("home slice request FIFO overflow");
      if (overflow)
        fail("remap dropped an insert");
      if (srec_valid || node_valid)
        fail("seed record or node push without a seed");
    end
  end

  // reference table of the home slice: key per {pair, set, way}
  logic [31:0] table_key [int];
  int next_tag = 1;
  int last_probes;

  function automatic int reference_insert(logic [31:0] key, output int probes);
    logic [10:0] h;
    int free_lid;
    h = home_hash(key);
    for (int k = 0; k < 8; k++) begin
      logic [6:0] set;
      logic pair;
      set = h[10:4] + 7'(k >> 1);
      pair = h[3] ^ k[0];
      free_lid = -1;
      for (int way = 1; way >= 0; way--) begin
        int slot;
        slot = int'({pair, set, way[0]});
        if (table_key.exists(slot) && table_key[slot] == key) begin
          probes = k + 1;
          return slot;
        end
        if (!table_key.exists(slot))
          free_lid = slot;
      end
      if (free_lid >= 0) begin
        table_key[free_lid] = key;
        probes = k + 1;
        return free_lid;
      end
    end
    probes = 9;
    return -1;
  endfunction

  // key of the home slice with the given hash bits above the home, searched from start
  function automatic logic [31:0] find_key(logic [31:0] start, int hash_high, bit match_high);
    logic [31:0] x;
    logic [10:0] h;
    x = start;
    forever begin
      h = home_hash(x);
      if (h[2:0] == 3'(HOME) && (!match_high || int'(h[10:3]) == hash_high) && !table_key_has(x))
        return x;
      x++;
    end
  endfunction

  function automatic bit table_key_has(logic [31:0] key);
    foreach (table_key[slot])
      if (table_key[slot] == key)
        return 1;
    return 0;
  endfunction

  task automatic round_trip(input int source, input logic [31:0] key, input bit hop, output int cycles);
    logic [10:0] h;
    logic [55:0] payload;
    logic [25:0] rsp;
    int tag;
    int slot;
    int probes;
    int waited;
    h = home_hash(key);
    tag = next_tag;
    next_tag++;
    payload = {3'(source), hop, 12'(tag), h[3], h[10:4], key};
    slot = reference_insert(key, probes);
    last_probes = probes;
    send_q[source].push_back({h[2:0], payload});
    waited = 0;
    while (!landed_at.exists(tag) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!landed_at.exists(tag)) begin
      fail($sformatf("no response for key %08h from slice %0d", key, source));
      cycles = -1;
      return;
    end
    cycles = int'(landed_at[tag] - sent_at[tag]);
    rsp = landed_rsp[tag];
    if (landed_source[tag] != source)
      fail($sformatf("response for slice %0d landed at slice %0d", source, landed_source[tag]));
    if (rsp[25] || rsp[24] != hop || rsp[11:0] != {3'(HOME), 9'(slot)})
      fail($sformatf("key %08h: response %07h, expected local ID %03h hop %0d not dropped", key, rsp, {3'(HOME), 9'(slot)}, hop));
    $display("key %08h from slice %0d: local ID %03h after %0d probe(s), %0d cycles", key, source, rsp[11:0], probes, cycles);
    repeat (GAP_CYCLES) @(posedge clk);
  endtask

  task automatic check_plan(input int cycles, input string what);
    if (cycles < 0)
      return;
    if (cycles > LIMIT_CYCLES)
      fail($sformatf("%s: round trip %0d cycles, above the limit of %0d", what, cycles, LIMIT_CYCLES));
    else if (cycles != PLAN_CYCLES)
      fail($sformatf("%s: round trip %0d cycles, plan is %0d", what, cycles, PLAN_CYCLES));
  endtask

  initial begin
    int cycles;
    int worst_cycles;
    int reprobe_cycles;
    logic [31:0] key;
    logic [31:0] full_keys [3];
    int hash_high;

    for (int s = 0; s < 8; s++)
      send_q[s].delete();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // table clear after reset
    repeat (2) @(posedge clk);
    if (clear_done)
      fail("clear_done set right after reset");
    cycles = 0;
    while (!clear_done && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (!clear_done)
      fail("table clear not done after 200 cycles");
    repeat (10) @(posedge clk);

    // one new key from every source slice, then a hit
    worst_cycles = -1;
    for (int s = 0; s < 8; s++) begin
      key = find_key(32'h1000_0000 + 32'(s) * 32'h0100_0000, 0, 0);
      round_trip(s, key, s[0], cycles);
      check_plan(cycles, $sformatf("new key from slice %0d", s));
      if (cycles > worst_cycles)
        worst_cycles = cycles;
    end
    round_trip(3, key, 1'b1, cycles);
    check_plan(cycles, "repeated key");
    if (cycles > worst_cycles)
      worst_cycles = cycles;

    // set full: two keys take both ways, the third goes to the other pair
    hash_high = 'hA6;
    full_keys[0] = find_key(32'h7000_0000, hash_high, 1);
    full_keys[1] = find_key(full_keys[0] + 32'd1, hash_high, 1);
    full_keys[2] = find_key(full_keys[1] + 32'd1, hash_high, 1);
    round_trip(2, full_keys[0], 1'b0, cycles);
    check_plan(cycles, "first key of the set");
    round_trip(2, full_keys[1], 1'b0, cycles);
    check_plan(cycles, "second key of the set");
    round_trip(2, full_keys[2], 1'b0, reprobe_cycles);
    if (last_probes != 2)
      fail($sformatf("third key of the set took %0d probes in the reference, expected 2", last_probes));

    if (!remap_idle || !req_empty || !rsp_empty)
      fail($sformatf("not idle at the end: remap %b request crossbar %b response crossbar %b", remap_idle, req_empty, rsp_empty));

    $display("re-probe (set full): %0d cycles", reprobe_cycles);
    $display("FIGURE round_trip_cycles %0d", worst_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    fail("timeout");
    $error("bench failed");
    $finish;
  end

endmodule
