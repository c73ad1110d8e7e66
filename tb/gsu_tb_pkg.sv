package gsu_tb_pkg;

  typedef bit [31:0] u32;
  typedef u32 u32_q[$];
  typedef int int_q[$];

  localparam bit [39:0] ROWPTR_BASE = 40'h03_1234_5600;
  localparam bit [39:0] COLIDX_BASE = 40'h0C_0ABC_DE24;
  localparam bit [39:0] FEAT_BASE = 40'h41_2345_6780;
  localparam bit [39:0] ROWPTR_SPAN = 40'h08_0000_0040;
  localparam bit [39:0] FEAT_SPAN = 40'h40_0000_0000;

  // row pointer base of the memory model, changed by runs that place the table elsewhere
  bit [39:0] rowptr_base = ROWPTR_BASE;

  // error reporting
  int errors;
  string first_error;

  function automatic void fail(string msg);
    if (errors == 0)
      first_error = msg;
    if (errors < 40)
      $display("ERROR: %s", msg);
    errors++;
  endfunction

  // memory model knobs, shared by both ports
  int arready_low_pct;
  int slverr_pct;
  int mem_outstanding[2];
  bit err_block[bit [39:0]];
  int slverr_count;
  int read_count;
  int feat_read_count;
  bit inject_valid[2];
  bit [11:0] inject_id[2];
  bit [63:0] mem_seed;
  int col_read_count;
  int stray_region[2];
  int stray_count[2];
  bit ar_hold[2];
  bit inject_quiet[2];
  bit split_meet[2];
  int split_meet_count[2];
  bit ar_trickle[2];
  int trickle_count[2];
  bit ar_watch[2];
  bit [11:0] ar_watch_id[2];
  bit ar_watch_hit[2];

  // crossing probe, in builds that have it
  bit cdc_probe_on;
  bit cdc_watch;
  real cdc_bound_ns;
  int cdc_copies;
  int cdc_early;
  real cdc_min_gap = 1.0e9;
  int hold_loads;

  // ENABLE as the crossing hands it to the core
  bit core_enable;
  int enable_rises;
  realtime enable_rise_at;

  // edge timing of the crossings' outputs, also from the probe
  localparam int EDGE_PROBES = 7;
  bit edge_watch;
  string edge_name[EDGE_PROBES];
  string edge_clock[EDGE_PROBES];
  int edge_changes[EDGE_PROBES];
  int edge_stray[EDGE_PROBES];
  realtime core_reset_at;

  // hash and draw
  function automatic u32 rotr(u32 x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic bit [10:0] home_hash(u32 x);
    u32 a;
    u32 h;
    a = x ^ rotr(x, 13) ^ rotr(x, 23);
    h = a ^ rotr(a, 7) ^ rotr(a, 17);
    return h[10:0];
  endfunction

  function automatic int unsigned draw_j(u32 v, u32 bseed, int unsigned i, bit hop);
    u32 b;
    u32 c;
    u32 r;
    bit [23:0] i24;
    bit [47:0] p;
    i24 = i[23:0];
    b = v ^ bseed ^ {i24, hop, 7'b0};
    c = b ^ rotr(b, 5) ^ rotr(b, 16);
    r = c ^ rotr(c, 11) ^ rotr(c, 24);
    p = 48'(r[15:0]) * 48'(i + 1);
    return int'(p >> 16);
  endfunction

  // true when the local ID lies on the probe path of the node
  function automatic bit slot_ok(u32 id, int lid);
    bit [10:0] h;
    bit [11:0] l;
    bit [6:0] d;
    h = home_hash(id);
    l = lid[11:0];
    d = l[7:1] - h[10:4];
    return (l[11:9] == h[2:0]) && (d < 10);
  endfunction

  function automatic int probe_lid(u32 id, int k);
    bit [10:0] h;
    bit [6:0] set;
    bit pair;
    bit [11:0] l;
    h = home_hash(id);
    pair = h[3] ^ k[0];
    set = h[10:4] + 7'(k >> 1);
    l = {h[2:0], pair, set, 1'b0};
    return int'(l);
  endfunction

  function automatic u32 scramble(u32 x);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic u32 feat_word(u32 id, int k);
    if (k == 0)
      return id;
    return scramble(id ^ (32'(k) * 32'h9E37_79B9));
  endfunction

  function automatic bit [511:0] feat_row(u32 id);
    bit [511:0] row;
    for (int k = 0; k < 16; k++)
      row[32*k +: 32] = feat_word(id, k);
    return row;
  endfunction

  class gsu_rng;
    bit [63:0] state;

    function new(bit [63:0] s);
      state = s ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      bit [63:0] v;
      if (n <= 1)
        return 0;
      v = next();
      return int'(v[62:0] % 63'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction

    function u32 word();
      bit [63:0] v;
      v = next();
      return v[47:16];
    endfunction
  endclass

  // graph in CSR form, indexed by sorted global ID
  class gsu_graph;
    int n;
    u32 ids[];
    int index_of[u32];
    longint unsigned start[];
    u32 col[];
    longint unsigned edges;

    // added to every row pointer, and 2^40 more above wide_from when wide_on is set
    longint unsigned ptr_offset;
    bit wide_on;
    bit [32:0] wide_from;
    longint unsigned col_extra;

    u32 gen_id[$];
    int gen_owner[$];
    int gen_target[$];

    function int add_node(u32 id);
      gen_id.push_back(id);
      return gen_id.size() - 1;
    endfunction

    function void add_edge(int owner, int target);
      gen_owner.push_back(owner);
      gen_target.push_back(target);
    endfunction

    function void random_nodes(gsu_rng rng, int count, u32 salt);
      for (int i = 0; i < count; i++)
        void'(add_node(scramble(u32'(i) ^ salt)));
    endfunction

    // neighbors uniform over gen indices [lo, hi]
    function void random_edges(gsu_rng rng, int first, int last, int dmin, int dmax, int lo, int hi);
      for (int i = first; i <= last; i++) begin
        int d;
        d = rng.range(dmin, dmax);
        for (int k = 0; k < d; k++)
          add_edge(i, rng.range(lo, hi));
      end
    endfunction

    function void build();
      bit [63:0] keys[$];
      int rank_of[];
      int fill[];
      int deg[];
      n = gen_id.size();
      for (int i = 0; i < n; i++)
        keys.push_back({gen_id[i], 32'(i)});
      keys.sort();
      ids = new[n];
      rank_of = new[n];
      for (int r = 0; r < n; r++) begin
        int gen;
        ids[r] = keys[r][63:32];
        gen = int'(keys[r][31:0]);
        rank_of[gen] = r;
        if (r > 0 && ids[r] == ids[r-1])
          $fatal(1, "graph: duplicate node ID %08h", ids[r]);
        index_of[ids[r]] = r;
      end
      deg = new[n];
      fill = new[n];
      for (int r = 0; r < n; r++) begin
        deg[r] = 0;
        fill[r] = 0;
      end
      foreach (gen_owner[e])
        deg[rank_of[gen_owner[e]]]++;
      start = new[n + 1];
      start[0] = 0;
      for (int r = 0; r < n; r++)
        start[r + 1] = start[r] + longint'(deg[r]);
      edges = start[n];
      col = new[int'(edges)];
      foreach (gen_owner[e]) begin
        int r;
        int k;
        r = rank_of[gen_owner[e]];
        k = int'(start[r]) + fill[r];
        col[k] = gen_id[gen_target[e]];
        fill[r]++;
      end
    endfunction

    function bit has(u32 id);
      return index_of.exists(id);
    endfunction

    function int degree(u32 id);
      int r;
      r = index_of[id];
      return int'(start[r + 1] - start[r]);
    endfunction

    function u32 neighbor(u32 id, int i);
      int k;
      k = int'(start[index_of[id]]) + i;
      return col[k];
    endfunction

    function bit is_neighbor(u32 v, u32 u);
      int d;
      if (!has(v))
        return 0;
      d = degree(v);
      for (int i = 0; i < d; i++)
        if (neighbor(v, i) == u)
          return 1;
      return 0;
    endfunction

    // the row pointer of any 33-bit index counts the edges of all nodes below it
    function longint unsigned ptr_at(bit [32:0] x);
      longint unsigned above;
      int lo;
      int hi;
      lo = 0;
      hi = n;
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if ({1'b0, ids[mid]} < x)
          lo = mid + 1;
        else
          hi = mid;
      end
      above = (wide_on && x > wide_from) ? 64'h100_0000_0000 : 64'd0;
      return start[lo] + ptr_offset + above;
    endfunction

    // d = ptr[v+1] - ptr[v] on the full 64 bits
    function longint unsigned ptr_degree(u32 v);
      return ptr_at({1'b0, v} + 33'd1) - ptr_at({1'b0, v});
    endfunction

    // region: 0 none, 1 row pointers, 2 column indices, 3 feature rows
    function bit [511:0] read_block(bit [39:0] addr, output int region);
      bit [511:0] data;
      bit [39:0] col_first;
      bit [39:0] col_lo;
      bit [39:0] col_len;
      data = '0;
      col_first = COLIDX_BASE + 40'(ptr_offset * 4);
      col_lo = {col_first[39:6], 6'b0};
      col_len = 40'((edges + col_extra) * 4) + 40'd64 + 40'(col_first[5:0]);
      if (addr >= rowptr_base && addr < rowptr_base + ROWPTR_SPAN) begin
        bit [39:0] off;
        region = 1;
        off = addr - rowptr_base;
        for (int w = 0; w < 8; w++)
          data[64*w +: 64] = ptr_at(33'(off >> 3) + 33'(w));
      end else if (40'(addr - col_lo) < col_len) begin
        region = 2;
        for (int w = 0; w < 16; w++) begin
          bit [39:0] a;
          longint k;
          a = addr + 40'(4 * w) - col_first;
          k = a[39] ? -1 : longint'(a >> 2);
          if (k >= 0 && k < longint'(edges))
            data[32*w +: 32] = col[k];
          else
            data[32*w +: 32] = scramble(u32'(k) ^ 32'h5EED_F00D);
        end
      end else if (addr >= FEAT_BASE && addr < FEAT_BASE + FEAT_SPAN) begin
        bit [39:0] off;
        region = 3;
        off = addr - FEAT_BASE;
        data = feat_row(off[37:6]);
      end else begin
        region = 0;
        for (int w = 0; w < 16; w++)
          data[32*w +: 32] = scramble(addr[31:0] ^ u32'(w));
      end
      return data;
    endfunction

    // Algorithm R over the first 2^24 neighbors
    function u32_q sample(u32 v, bit hop, int fanout, u32 bseed);
      u32 res[16];
      u32_q out;
      int d;
      longint unsigned span;
      if (!has(v))
        return out;
      span = ptr_degree(v);
      d = span > 64'h100_0000 ? (1 << 24) : int'(span);
      for (int i = 0; i < d; i++) begin
        u32 u;
        u = neighbor(v, i);
        if (i < fanout)
          res[i] = u;
        else begin
          int unsigned j;
          j = draw_j(v, bseed, i, hop);
          if (j < fanout)
            res[j] = u;
        end
      end
      for (int k = 0; k < fanout && k < d; k++)
        out.push_back(res[k]);
      return out;
    endfunction

    // the rows and column blocks a node's expansion reads
    function bit tainted(u32 v);
      bit [39:0] a;
      bit [39:0] last;
      longint unsigned p;
      int d;
      if (err_block.size() == 0 || !has(v))
        return 0;
      a = rowptr_base + {5'b0, v, 3'b0};
      if (err_block.exists({a[39:6], 6'b0}))
        return 1;
      a = a + 40'd8;
      if (err_block.exists({a[39:6], 6'b0}))
        return 1;
      p = ptr_at({1'b0, v});
      d = degree(v);
      if (d == 0)
        return 0;
      a = COLIDX_BASE + 40'(p * 4);
      last = COLIDX_BASE + 40'((p + longint'(d)) * 4 - 1);
      for (bit [39:0] b = {a[39:6], 6'b0}; b <= last; b = b + 40'd64)
        if (err_block.exists(b))
          return 1;
      return 0;
    endfunction
  endclass

  gsu_graph mem_graph;

  class gsu_cfg;
    bit feat_en;
    bit two_hop;
    int fanout0;
    int fanout1;
    u32 bseed;

    function gsu_cfg copy();
      gsu_cfg c;
      c = new;
      c.feat_en = feat_en;
      c.two_hop = two_hop;
      c.fanout0 = fanout0;
      c.fanout1 = fanout1;
      c.bseed = bseed;
      return c;
    endfunction
  endclass

  function automatic int gkey(bit hop, int lid);
    return (hop ? 32'h1000 : 32'h0) | (lid & 32'hFFF);
  endfunction

  function automatic int clamp_fanout(int f);
    if (f == 0)
      return 1;
    if (f > 16)
      return 16;
    return f;
  endfunction

  // one batch: what was sent, what came back, and the check
  class gsu_batch;
    int num;
    string name;
    gsu_cfg cfg;
    gsu_graph g;
    u32 seeds[$];
    u32 erec[$];
    bit [11:0] flid[$];
    bit [511:0] fdata[$];
    bit edge_done;
    bit feat_done;
    bit allow_taint;

    longint first_cycle;
    int feat_reads_at_start;
    longint edge_end_cycle;
    longint feat_end_cycle;
    longint first_hop1;
    longint last_hop1;
    longint rec_cycle[$];
    int rec_count[$];

    // results of the check
    int distinct;
    int dropped_inserts;
    int hop0_edges;
    int hop1_edges;
    int seed_recs;
    int n_expansions;

    u32 l2g[int];
    int x1[u32];
    int g2l[u32];
    bit seed_drop[u32];

    // expected expansions
    u32 x_gid[$];
    bit x_hop[$];
    int x_off[$];
    int x_cnt[$];
    bit x_taint[$];
    u32 x_samp[$];

    // observed edge records, sorted by {hop, frontier, neighbor}
    int srt[$];
    int grp_first[int];
    int grp_count[int];
    int err_base;

    function new(int num_, string name_, gsu_cfg cfg_, gsu_graph g_);
      num = num_;
      name = name_;
      cfg = cfg_.copy();
      g = g_;
      first_hop1 = -1;
      last_hop1 = -1;
      first_cycle = -1;
      feat_reads_at_start = feat_read_count;
    endfunction

    function void err(string msg);
      fail($sformatf("batch %0d (%s): %s", num, name, msg));
    endfunction

    function bit map_node(u32 gid, int lid, string why);
      if (!slot_ok(gid, lid)) begin
        err($sformatf("%s: local ID %03h is off the probe path of node %08h (hash %03h)", why, lid, gid, home_hash(gid)));
        return 0;
      end
      if (g2l.exists(gid) && g2l[gid] != lid) begin
        err($sformatf("%s: node %08h has local IDs %03h and %03h", why, gid, g2l[gid], lid));
        return 0;
      end
      if (l2g.exists(lid) && l2g[lid] != gid) begin
        err($sformatf("%s: local ID %03h names nodes %08h and %08h", why, lid, l2g[lid], gid));
        return 0;
      end
      g2l[gid] = lid;
      l2g[lid] = gid;
      return 1;
    endfunction

    function int add_expansion(u32 gid, bit hop);
      u32_q s;
      int f;
      f = hop ? clamp_fanout(cfg.fanout1) : clamp_fanout(cfg.fanout0);
      s = g.sample(gid, hop, f, cfg.bseed);
      x_gid.push_back(gid);
      x_hop.push_back(hop);
      x_off.push_back(x_samp.size());
      x_cnt.push_back(s.size());
      x_taint.push_back(allow_taint && g.tainted(gid));
      foreach (s[k])
        x_samp.push_back(s[k]);
      return x_gid.size() - 1;
    endfunction

    function int_q group(int key);
      int_q q;
      if (!grp_count.exists(key))
        return q;
      for (int k = 0; k < grp_count[key]; k++)
        q.push_back(srt[grp_first[key] + k] & 32'hFFF);
      return q;
    endfunction

    // observed hop-1 expansion of r can belong to u
    function bit signature_ok(u32 u, int r);
      int_q o;
      int x;
      if (!cfg.two_hop || !x1.exists(u))
        return 1;
      x = x1[u];
      o = group(gkey(1'b1, r));
      if (o.size() > x_cnt[x])
        return 0;
      foreach (o[i]) begin
        if (l2g.exists(o[i])) begin
          bit found;
          found = 0;
          for (int k = 0; k < x_cnt[x]; k++)
            if (x_samp[x_off[x] + k] == l2g[o[i]])
              found = 1;
          if (!found)
            return 0;
        end
      end
      return 1;
    endfunction

    function bit fits(u32 u, int u_count, int r, int r_count);
      return !g2l.exists(u) && !l2g.exists(r) && u_count == r_count && slot_ok(u, r) && signature_ok(u, r);
    endfunction

    // learn local IDs of sampled neighbors from one expansion
    function bit resolve(int x, bit guess);
      int_q o;
      u32 u_val[$];
      int u_num[$];
      int r_val[$];
      int r_num[$];
      bit progress;
      int key;
      progress = 0;
      if (!g2l.exists(x_gid[x]) || x_taint[x])
        return 0;
      key = gkey(x_hop[x], g2l[x_gid[x]]);
      o = group(key);
      for (int k = 0; k < x_cnt[x]; k++) begin
        u32 e;
        int pos[$];
        e = x_samp[x_off[x] + k];
        if (g2l.exists(e)) begin
          pos = o.find_first_index(item) with (item == g2l[e]);
          if (pos.size() > 0)
            o.delete(pos[0]);
        end else begin
          pos = u_val.find_first_index(item) with (item == e);
          if (pos.size() > 0)
            u_num[pos[0]]++;
          else begin
            u_val.push_back(e);
            u_num.push_back(1);
          end
        end
      end
      foreach (o[i]) begin
        int pos[$];
        if (l2g.exists(o[i]))
          continue;
        pos = r_val.find_first_index(item) with (item == o[i]);
        if (pos.size() > 0)
          r_num[pos[0]]++;
        else begin
          r_val.push_back(o[i]);
          r_num.push_back(1);
        end
      end
      if (u_val.size() == 0 || r_val.size() == 0)
        return 0;

      // a local ID that only one of the nodes can own
      for (int b = 0; b < r_val.size(); b++) begin
        int cand;
        int ncand;
        if (l2g.exists(r_val[b]))
          continue;
        ncand = 0;
        cand = -1;
        for (int a = 0; a < u_val.size(); a++)
          if (fits(u_val[a], u_num[a], r_val[b], r_num[b])) begin
            ncand++;
            cand = a;
          end
        if (ncand == 1) begin
          void'(map_node(u_val[cand], r_val[b], "edge"));
          progress = 1;
        end
      end

      // a node with one possible local ID that no other node can take
      for (int a = 0; a < u_val.size(); a++) begin
        int cand;
        int ncand;
        int rivals;
        if (g2l.exists(u_val[a]))
          continue;
        ncand = 0;
        cand = -1;
        for (int b = 0; b < r_val.size(); b++)
          if (fits(u_val[a], u_num[a], r_val[b], r_num[b])) begin
            ncand++;
            cand = b;
          end
        if (ncand != 1)
          continue;
        rivals = 0;
        for (int a2 = 0; a2 < u_val.size(); a2++)
          if (a2 != a && fits(u_val[a2], u_num[a2], r_val[cand], r_num[cand]))
            rivals++;
        if (rivals == 0) begin
          void'(map_node(u_val[a], r_val[cand], "edge"));
          progress = 1;
        end
      end

      // otherwise guess for the local ID with the fewest owners
      if (guess && !progress) begin
        int best_b;
        int best_a;
        int best_n;
        best_b = -1;
        best_a = -1;
        best_n = 1000;
        for (int b = 0; b < r_val.size(); b++) begin
          int n;
          int first;
          n = 0;
          first = -1;
          for (int a = 0; a < u_val.size(); a++)
            if (fits(u_val[a], u_num[a], r_val[b], r_num[b])) begin
              n++;
              if (first < 0)
                first = a;
            end
          if (n > 0 && n < best_n) begin
            best_n = n;
            best_b = b;
            best_a = first;
          end
        end
        if (best_b >= 0) begin
          void'(map_node(u_val[best_a], r_val[best_b], "edge"));
          progress = 1;
        end
      end
      return progress;
    endfunction

    function void check();
      bit pos_seen[int];
      bit level01[u32];
      bit in_batch[u32];
      bit have_x0[u32];
      bit feat_lids[int];
      bit expected_grp[int];
      int rounds;
      err_base = errors;

      // seed records
      seed_recs = 0;
      foreach (erec[i]) begin
        u32 r;
        r = erec[i];
        if (r[29])
          err($sformatf("record %08h has bit 29 set", r));
        if (r[30]) begin
          int p;
          int lid;
          seed_recs++;
          p = int'(r[27:12]);
          lid = int'(r[11:0]);
          if (p >= seeds.size()) begin
            err($sformatf("seed record %08h: position %0d but only %0d seeds accepted", r, p, seeds.size()));
            continue;
          end
          if (pos_seen.exists(p)) begin
            err($sformatf("seed record %08h: position %0d repeated", r, p));
            continue;
          end
          pos_seen[p] = 1;
          if (r[28]) begin
            if (lid != 0)
              err($sformatf("dropped seed record %08h has a nonzero local ID", r));
            if (g2l.exists(seeds[p]))
              err($sformatf("seed %08h at position %0d dropped, but stored earlier", seeds[p], p));
            seed_drop[seeds[p]] = 1;
          end else begin
            if (seed_drop.exists(seeds[p]))
              err($sformatf("seed %08h at position %0d stored, but dropped earlier", seeds[p], p));
            void'(map_node(seeds[p], lid, $sformatf("seed record at position %0d", p)));
          end
        end else if (r[28:25] != 0)
          err($sformatf("edge record %08h has reserved bits set", r));
      end
      for (int p = 0; p < seeds.size(); p++)
        if (!pos_seen.exists(p))
          err($sformatf("no seed record for position %0d (node %08h)", p, seeds[p]));

      // feature rows
      if (!cfg.feat_en && flid.size() > 0)
        err($sformatf("%0d feature rows with FEAT_EN=0", flid.size()));
      foreach (flid[i]) begin
        u32 gid;
        int lid;
        gid = fdata[i][31:0];
        lid = int'(flid[i]);
        if (fdata[i] != feat_row(gid))
          err($sformatf("feature row for local ID %03h does not match the row of node %08h", flid[i], gid));
        else begin
          if (feat_lids.exists(lid))
            err($sformatf("second feature row for local ID %03h", flid[i]));
          feat_lids[lid] = 1;
          void'(map_node(gid, lid, "feature row"));
        end
      end

      // group edge records
      foreach (erec[i])
        if (!erec[i][30])
          srt.push_back(int'({erec[i][24], erec[i][23:12], erec[i][11:0]}));
      srt.sort();
      foreach (srt[i]) begin
        int key;
        key = srt[i] >> 12;
        if (!grp_count.exists(key)) begin
          grp_first[key] = i;
          grp_count[key] = 0;
        end
        grp_count[key]++;
      end

      // each distinct stored seed expanded once at hop 0
      foreach (seeds[i]) begin
        in_batch[seeds[i]] = 1;
        if (!have_x0.exists(seeds[i]) && !seed_drop.exists(seeds[i])) begin
          have_x0[seeds[i]] = 1;
          void'(add_expansion(seeds[i], 0));
        end
      end

      // a failed read leaves only the observed samples to go on
      for (int x = 0; x < x_gid.size(); x++)
        if (x_taint[x] && g2l.exists(x_gid[x])) begin
          int_q o;
          int d;
          d = g.degree(x_gid[x]);
          o = group(gkey(1'b0, g2l[x_gid[x]]));
          if (o.size() > x_cnt[x])
            err($sformatf("node %08h after a read error: %0d samples, fanout allows %0d", x_gid[x], o.size(), x_cnt[x]));
          x_off[x] = x_samp.size();
          x_cnt[x] = 0;
          foreach (o[i]) begin
            if (!l2g.exists(o[i]))
              err($sformatf("node %08h after a read error: neighbor local ID %03h unknown", x_gid[x], o[i]));
            else if (!g.is_neighbor(x_gid[x], l2g[o[i]]))
              err($sformatf("node %08h after a read error: %08h is not a neighbor", x_gid[x], l2g[o[i]]));
            else begin
              x_samp.push_back(l2g[o[i]]);
              x_cnt[x]++;
            end
          end
        end

      // hop-1 expansions of every level 0 and 1 node
      for (int x = 0; x < x_gid.size(); x++) begin
        level01[x_gid[x]] = 1;
        for (int k = 0; k < x_cnt[x]; k++) begin
          level01[x_samp[x_off[x] + k]] = 1;
          in_batch[x_samp[x_off[x] + k]] = 1;
        end
      end
      if (cfg.two_hop) begin
        int n0;
        n0 = x_gid.size();
        foreach (level01[u]) begin
          int x;
          x = add_expansion(u, 1);
          x1[u] = x;
        end
        if (allow_taint)
          for (int x = n0; x < x_gid.size(); x++)
            if (x_taint[x] && g2l.exists(x_gid[x])) begin
              int_q o;
              o = group(gkey(1'b1, g2l[x_gid[x]]));
              x_off[x] = x_samp.size();
              x_cnt[x] = 0;
              foreach (o[i])
                if (l2g.exists(o[i]) && g.is_neighbor(x_gid[x], l2g[o[i]])) begin
                  x_samp.push_back(l2g[o[i]]);
                  x_cnt[x]++;
                end else
                  err($sformatf("node %08h at hop 1 after a read error: neighbor %03h is not a neighbor", x_gid[x], o[i]));
            end
        for (int x = n0; x < x_gid.size(); x++)
          for (int k = 0; k < x_cnt[x]; k++)
            in_batch[x_samp[x_off[x] + k]] = 1;
      end

      // learn the remaining local IDs
      rounds = 0;
      while (rounds < 1000) begin
        bit progress;
        progress = 0;
        for (int x = 0; x < x_gid.size(); x++)
          if (resolve(x, 0))
            progress = 1;
        if (!progress)
          for (int x = 0; x < x_gid.size(); x++)
            if (resolve(x, 1)) begin
              progress = 1;
              break;
            end
        if (!progress)
          break;
        rounds++;
      end

      // compare every expansion
      dropped_inserts = 0;
      hop0_edges = 0;
      hop1_edges = 0;
      n_expansions = 0;
      foreach (seeds[i])
        if (seed_drop.exists(seeds[i]))
          dropped_inserts++;
      for (int x = 0; x < x_gid.size(); x++) begin
        int_q o;
        int_q e;
        int key;
        if (!g2l.exists(x_gid[x]))
          continue;
        n_expansions++;
        key = gkey(x_hop[x], g2l[x_gid[x]]);
        expected_grp[key] = 1;
        o = group(key);
        for (int k = 0; k < x_cnt[x]; k++) begin
          u32 s;
          s = x_samp[x_off[x] + k];
          if (g2l.exists(s))
            e.push_back(g2l[s]);
          else
            dropped_inserts++;
        end
        if (x_hop[x])
          hop1_edges += o.size();
        else
          hop0_edges += o.size();
        o.sort();
        e.sort();
        if (o != e) begin
          string s;
          s = "";
          for (int k = 0; k < x_cnt[x] && k < 16; k++)
            s = {s, $sformatf(" %08h", x_samp[x_off[x] + k])};
          err($sformatf("node %08h (local %03h) hop %0d: %0d edge records, expected %0d; expected neighbors%s", x_gid[x], g2l[x_gid[x]], x_hop[x], o.size(), e.size(), s));
          s = "";
          foreach (o[k])
            s = {s, $sformatf(" %03h=%08h", o[k], l2g.exists(o[k]) ? l2g[o[k]] : 32'hxxxxxxxx)};
          err($sformatf("  observed local IDs%s", s));
        end
      end
      foreach (grp_count[key])
        if (!expected_grp.exists(key)) begin
          int f;
          f = key & 32'hFFF;
          err($sformatf("%0d edge records from local ID %03h (node %08h) at hop %0d, which is not expanded there", grp_count[key], f, l2g.exists(f) ? l2g[f] : 32'hffffffff, key >> 12));
        end

      // every local ID and stored node accounted for
      foreach (srt[i]) begin
        if (!l2g.exists(srt[i] & 32'hFFF)) begin
          err($sformatf("edge record names unknown local ID %03h", srt[i] & 32'hFFF));
          break;
        end
      end
      distinct = 0;
      foreach (g2l[u]) begin
        distinct++;
        if (!in_batch.exists(u))
          err($sformatf("node %08h has local ID %03h but is not part of the batch", u, g2l[u]));
        if (cfg.feat_en && !feat_lids.exists(g2l[u]))
          err($sformatf("no feature row for node %08h (local %03h)", u, g2l[u]));
      end

      // a node without a local ID must have found its probe path full
      foreach (in_batch[u])
        if (!g2l.exists(u)) begin
          int full;
          full = 0;
          for (int k = 0; k < 20; k++) begin
            if (l2g.exists(probe_lid(u, k)))
              full++;
            if (l2g.exists(probe_lid(u, k) | 1))
              full++;
          end
          if (full < 40)
            err($sformatf("node %08h got no local ID, but only %0d of its 40 slots are taken", u, full));
        end

      // one feature read per stored node
      if (feat_read_count - feat_reads_at_start != (cfg.feat_en ? distinct : 0))
        err($sformatf("%0d feature reads for %0d stored nodes, FEAT_EN=%0d", feat_read_count - feat_reads_at_start, distinct, cfg.feat_en));
    endfunction

    function int figure_window(output real rate);
      int recs;
      recs = 0;
      foreach (rec_cycle[i])
        if (rec_cycle[i] >= first_hop1 && rec_cycle[i] <= last_hop1)
          recs += rec_count[i];
      if (last_hop1 > first_hop1)
        rate = real'(recs) / real'(last_hop1 - first_hop1 + 1);
      else
        rate = 0.0;
      return recs;
    endfunction
  endclass

endpackage
