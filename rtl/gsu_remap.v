module gsu_remap (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  slice_id,
  input  wire        scan_en,
  input  wire        cfg_feat_en,
  input  wire        cfg_two_hop,
  input  wire        ctl_start,
  input  wire        ctl_phase2,
  input  wire        ctl_clear,
  input  wire        seed_valid,
  output wire        seed_ready,
  input  wire [31:0] seed_id,
  input  wire [15:0] seed_pos,
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [55:0] req_data,
  output wire        rsp_valid,
  input  wire        rsp_ready,
  output wire [2:0]  rsp_dest,
  output wire [25:0] rsp_data,
  output wire        srec_valid,
  input  wire        srec_ready,
  output wire [31:0] srec_data,
  output wire        node_valid,
  input  wire        node_ready,
  output wire [31:0] node_key,
  output wire [11:0] node_lid,
  output wire        node_hop,
  output wire        fetch_valid,
  input  wire        fetch_ready,
  output wire [31:0] fetch_key,
  output wire [8:0]  fetch_lid,
  output wire        idle,
  output wire        walk_done,
  output wire        clear_done,
  output wire        overflow
);

  // twenty probes keep a batch of 2,048 nodes under 1% overflow (reference model of the table)
  localparam [4:0] LAST_PROBE = 5'd19;

  // re-probe register
  reg        reprobe_valid;
  reg        reprobe_seed;
  reg [31:0] reprobe_key;
  reg        reprobe_pair;
  reg [6:0]  reprobe_set;
  reg [4:0]  reprobe_probe;
  reg [15:0] reprobe_tag;

  // stage p1
  reg        s1_valid;
  reg        s1_seed;
  reg [31:0] s1_key;
  reg        s1_pair;
  reg [6:0]  s1_set;
  reg [4:0]  s1_probe;
  reg [15:0] s1_tag;

  // stage p2
  reg        s2_valid;
  reg        s2_seed;
  reg [31:0] s2_key;
  reg        s2_pair;
  reg [6:0]  s2_set;
  reg [4:0]  s2_probe;
  reg [15:0] s2_tag;
  reg [1:0]  s2_ram_valid;
  reg [1:0]  s2_ram_match;
  reg [3:0]  s2_ram_level;
  reg [1:0]  s2_wb_hit;
  reg [1:0]  s2_wb_match;
  reg [3:0]  s2_wb_level;
  reg        s2_near;
  reg        s2_cross;
  reg        s2_near_match;

  // second pair, read beside an even probe
  reg        s1_other;
  reg        s2_other;
  reg [1:0]  s2_other_ram_valid;
  reg [1:0]  s2_other_ram_match;
  reg [3:0]  s2_other_ram_level;
  reg [1:0]  s2_other_wb_hit;
  reg [1:0]  s2_other_wb_match;
  reg [3:0]  s2_other_wb_level;

  // last write enqueued by p2
  reg        last_valid;
  reg        last_way;
  reg [1:0]  last_level;
  reg        last_other;

  // outputs already taken while p2 waits
  reg        rsp_sent;
  reg        srec_sent;
  reg        fetch_sent;

  reg [3:0]  node_held;
  reg        overflow_q;

  reg        walk_active;
  reg        walk_issued;
  reg [7:0]  walk_ptr;
  reg        walk_done_q;

  // walk read stages
  reg        walk_s1_valid;
  reg        walk_s1_pair;
  reg [6:0]  walk_s1_set;
  reg        walk_s2_valid;
  reg        walk_s2_pair;
  reg [6:0]  walk_s2_set;
  reg [1:0]  walk_s2_take;
  reg [63:0] walk_s2_key;

  reg        clearing;
  reg        clear_pending;
  reg [6:0]  clear_ptr;

  wire        stall;
  wire        clear_busy;
  wire        pipe_empty;
  wire        clear_start;

  wire [2:0]  wb_count0;
  wire [2:0]  wb_count1;
  wire [6:0]  wb_head_set0;
  wire [6:0]  wb_head_set1;
  wire        wb_head_way0;
  wire        wb_head_way1;
  wire [31:0] wb_head_key0;
  wire [31:0] wb_head_key1;
  wire [1:0]  wb_head_level0;
  wire [1:0]  wb_head_level1;
  wire [1:0]  wb_hit0;
  wire [1:0]  wb_hit1;
  wire [1:0]  wb_match0;
  wire [1:0]  wb_match1;
  wire [3:0]  wb_level0;
  wire [3:0]  wb_level1;
  wire [1:0]  wb_push;
  wire [1:0]  wb_pop;

  wire [3:0]   sram_ce;
  wire [3:0]   sram_we;
  wire [27:0]  sram_addr;
  wire [255:0] sram_wdata;
  wire [255:0] sram_rdata;

  // source selection (p0)
  wire [1:0]  inflight0;
  wire [1:0]  inflight1;
  wire [3:0]  room_sum0;
  wire [3:0]  room_sum1;
  wire [1:0]  pair_room;
  wire        req_room;
  wire        seed_room;
  wire        node_room_one;
  wire        node_room_two;
  wire        walk_pair_empty;
  wire        node_low;
  wire        walk_ready;
  reg         walk_first;
  wire        walk_blocks_req;
  wire        walk_go;
  wire        other_empty;
  wire        other_read;
  wire        pick_req;
  wire        pick_seed;
  wire        pick_any;
  wire        issue;
  wire [10:0] seed_hash;

  reg         sel_seed;
  reg  [31:0] sel_key;
  reg         sel_pair;
  reg  [6:0]  sel_set;
  reg  [4:0]  sel_probe;
  reg  [15:0] sel_tag;

  assign clear_busy    = clearing | clear_pending;
  // a new insert needs a write-buffer place in its pair for every insert ahead of it there
  assign inflight0     = {1'b0, s1_valid & ~s1_pair} + {1'b0, s2_valid & ~s2_pair};
  assign inflight1     = {1'b0, s1_valid & s1_pair} + {1'b0, s2_valid & s2_pair};
  assign room_sum0     = {1'b0, wb_count0} + {2'b00, inflight0};
  assign room_sum1     = {1'b0, wb_count1} + {2'b00, inflight1};
  assign pair_room     = {room_sum1 < 4'd4, room_sum0 < 4'd4};
  assign req_room      = req_data[39] ? pair_room[1] : pair_room[0];
  assign seed_room     = seed_hash[3] ? pair_room[1] : pair_room[0];
  assign node_room_one = node_held < 4'd8;
  assign node_room_two = node_held < 4'd7;
  assign node_low      = node_held < 4'd2;

  // the walk reads a pair that p0 leaves free, and with few nodes left it holds back requests to that
  // pair; the hold is registered to keep it off the request path and costs at most one slot when stale
  assign walk_pair_empty = walk_ptr[0] ? (wb_count1 == 3'd0) : (wb_count0 == 3'd0);
  assign walk_ready      = walk_active & ~walk_issued & node_room_two & walk_pair_empty & ~clear_busy;
  assign walk_blocks_req = walk_first & (req_data[39] == walk_ptr[0]);

  always @(posedge clk) begin
    if (!rst_n)
      walk_first <= 1'b0;
    else
      walk_first <= walk_ready & node_low & ~walk_go;
  end

  assign pick_req  = ~reprobe_valid & req_valid & req_room & ~walk_blocks_req & ~clear_busy;
  assign pick_seed = ~reprobe_valid & ~req_valid & seed_valid & seed_room & node_room_one & ~clear_busy;
  assign pick_any  = reprobe_valid | pick_req | pick_seed;
  assign issue     = pick_any & ~stall;
  // probes 2k and 2k+1 address the same set in the two pairs, so an even probe also reads the other
  // pair when its write buffer is empty, and p2 goes on to the odd probe without a re-probe
  assign other_empty = sel_pair ? (wb_count0 == 3'd0) : (wb_count1 == 3'd0);
  assign other_read  = pick_any & ~sel_probe[0] & other_empty & ~stall;
  assign walk_go     = walk_ready & ~(pick_any & (sel_seed | (sel_pair == walk_ptr[0]))) &
                       ~(other_read & (sel_pair != walk_ptr[0])) & ~stall;

  assign req_ready  = ~reprobe_valid & req_room & ~walk_blocks_req & ~clear_busy & ~stall;
  assign seed_ready = ~reprobe_valid & ~req_valid & seed_room & node_room_one & ~clear_busy & ~stall;

  gsu_hash u_seed_hash (
    .id   (seed_id),
    .hash (seed_hash)
  );

  always @* begin
    if (reprobe_valid) begin
      sel_seed  = reprobe_seed;
      sel_key   = reprobe_key;
      sel_pair  = reprobe_pair;
      sel_set   = reprobe_set;
      sel_probe = reprobe_probe;
      sel_tag   = reprobe_tag;
    end else if (pick_req) begin
      sel_seed  = 1'b0;
      sel_key   = req_data[31:0];
      sel_pair  = req_data[39];
      sel_set   = req_data[38:32];
      sel_probe = 5'd0;
      sel_tag   = req_data[55:40];
    end else if (pick_seed) begin
      sel_seed  = 1'b1;
      sel_key   = seed_id;
      sel_pair  = seed_hash[3];
      sel_set   = seed_hash[10:4];
      sel_probe = 5'd0;
      sel_tag   = seed_pos;
    end else begin
      sel_seed  = 1'b0;
      sel_key   = 32'd0;
      sel_pair  = 1'b0;
      sel_set   = 7'd0;
      sel_probe = 5'd0;
      sel_tag   = 16'd0;
    end
  end

  // sram ports
  wire [1:0] pick_pair;
  wire [1:0] other_pair;
  wire [1:0] walk_read;
  wire [1:0] drain;
  wire [1:0] hold_pair;

  assign pick_pair[0] = pick_any & ~sel_pair;
  assign pick_pair[1] = pick_any & sel_pair;
  assign other_pair[0] = other_read & sel_pair;
  assign other_pair[1] = other_read & ~sel_pair;
  assign walk_read[0] = walk_go & ~walk_ptr[0];
  assign walk_read[1] = walk_go & walk_ptr[0];

  // p1 keeps its read data while stalled, so its pair must not drain
  assign hold_pair[0] = stall & ((s1_valid & (~s1_pair | s1_other)) | (walk_s1_valid & ~walk_s1_pair));
  assign hold_pair[1] = stall & ((s1_valid & (s1_pair | s1_other)) | (walk_s1_valid & walk_s1_pair));

  assign drain[0] = (wb_count0 != 3'd0) & ~pick_pair[0] & ~other_pair[0] & ~hold_pair[0] & ~clearing;
  assign drain[1] = (wb_count1 != 3'd0) & ~pick_pair[1] & ~other_pair[1] & ~hold_pair[1] & ~clearing;
  assign wb_pop   = drain;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sram
      localparam PAIR = i / 2;
      localparam WAY  = i % 2;

      wire        head_way   = (PAIR == 1) ? wb_head_way1 : wb_head_way0;
      wire [6:0]  head_set   = (PAIR == 1) ? wb_head_set1 : wb_head_set0;
      wire [31:0] head_key   = (PAIR == 1) ? wb_head_key1 : wb_head_key0;
      wire [1:0]  head_level = (PAIR == 1) ? wb_head_level1 : wb_head_level0;
      wire        head_none  = (PAIR == 1) ? (wb_count1 == 3'd0) : (wb_count0 == 3'd0);
      wire        write_way  = drain[PAIR] & ((WAY == 1) ? head_way : ~head_way);

      // a walk read needs an empty write buffer, so the head set is free for its address
      assign sram_ce[i] = clearing | (pick_pair[PAIR] & ~stall) | other_pair[PAIR] | walk_read[PAIR] | write_way;
      assign sram_we[i] = clearing | write_way;
      assign sram_addr[7*i+6:7*i] = clearing ? clear_ptr :
                                    (pick_pair[PAIR] | other_pair[PAIR]) ? sel_set :
                                    head_none ? walk_ptr[7:1] : head_set;
      assign sram_wdata[64*i+63:64*i] = clearing ? 64'd0 : {29'd0, 1'b1, head_level, head_key};

      gsu_sram_128x64 u_sram (
        .clk          (clk),
        .chip_enable  (sram_ce[i]),
        .write_enable (sram_we[i]),
        .address      (sram_addr[7*i+6:7*i]),
        .write_data   (sram_wdata[64*i+63:64*i]),
        .read_data    (sram_rdata[64*i+63:64*i])
      );
    end
  endgenerate

  // stage p1 register
  always @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (!stall)
      s1_valid <= issue;
  end

  always @(posedge clk) begin
    if (!stall) begin
      s1_seed  <= sel_seed;
      s1_other <= other_read;
      s1_key   <= sel_key;
      s1_pair  <= sel_pair;
      s1_set   <= sel_set;
      s1_probe <= sel_probe;
      s1_tag   <= sel_tag;
    end
  end

  // p1 compare
  wire [63:0] way0_data;
  wire [63:0] way1_data;
  wire [1:0]  ram_valid;
  wire [1:0]  ram_match;
  wire [63:0] other0_data;
  wire [63:0] other1_data;
  wire [1:0]  wb_hit_sel;
  wire [1:0]  wb_match_sel;
  wire [3:0]  wb_level_sel;

  assign way0_data = s1_pair ? sram_rdata[191:128] : sram_rdata[63:0];
  assign way1_data = s1_pair ? sram_rdata[255:192] : sram_rdata[127:64];
  assign ram_valid = {way1_data[34], way0_data[34]};
  assign ram_match = {way1_data[31:0] == s1_key, way0_data[31:0] == s1_key};

  assign other0_data = s1_pair ? sram_rdata[63:0] : sram_rdata[191:128];
  assign other1_data = s1_pair ? sram_rdata[127:64] : sram_rdata[255:192];

  assign wb_hit_sel   = s1_pair ? wb_hit1 : wb_hit0;
  assign wb_match_sel = s1_pair ? wb_match1 : wb_match0;
  assign wb_level_sel = s1_pair ? wb_level1 : wb_level0;

  // stage p2 register
  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (!stall)
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    if (!stall) begin
      s2_seed       <= s1_seed;
      s2_key        <= s1_key;
      s2_pair       <= s1_pair;
      s2_set        <= s1_set;
      s2_probe      <= s1_probe;
      s2_tag        <= s1_tag;
      s2_ram_valid  <= ram_valid;
      s2_ram_match  <= ram_match;
      s2_ram_level  <= {way1_data[33:32], way0_data[33:32]};
      s2_wb_hit     <= wb_hit_sel;
      s2_wb_match   <= wb_match_sel;
      s2_wb_level   <= wb_level_sel;
      s2_near       <= (s1_pair == s2_pair) & (s1_set == s2_set);
      s2_cross      <= (s1_pair != s2_pair) & (s1_set == s2_set);
      s2_near_match <= s1_key == s2_key;

      s2_other           <= s1_valid & s1_other;
      s2_other_ram_valid <= {other1_data[34], other0_data[34]};
      s2_other_ram_match <= {other1_data[31:0] == s1_key, other0_data[31:0] == s1_key};
      s2_other_ram_level <= {other1_data[33:32], other0_data[33:32]};
      s2_other_wb_hit    <= s1_pair ? wb_hit0 : wb_hit1;
      s2_other_wb_match  <= s1_pair ? wb_match0 : wb_match1;
      s2_other_wb_level  <= s1_pair ? wb_level0 : wb_level1;
    end
  end

  // walk stages, stalled with p1 and p2
  wire [63:0] walk_way0;
  wire [63:0] walk_way1;

  assign walk_way0 = walk_s1_pair ? sram_rdata[191:128] : sram_rdata[63:0];
  assign walk_way1 = walk_s1_pair ? sram_rdata[255:192] : sram_rdata[127:64];

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_s1_valid <= 1'b0;
      walk_s2_valid <= 1'b0;
    end else if (!stall) begin
      walk_s1_valid <= walk_go;
      walk_s2_valid <= walk_s1_valid;
    end
  end

  // entries of level 0 and 1 are expanded at hop 1
  always @(posedge clk) begin
    if (!stall) begin
      walk_s1_pair <= walk_ptr[0];
      walk_s1_set  <= walk_ptr[7:1];
      walk_s2_pair <= walk_s1_pair;
      walk_s2_set  <= walk_s1_set;
      walk_s2_take <= {walk_way1[34] & ~walk_way1[33], walk_way0[34] & ~walk_way0[33]};
      walk_s2_key  <= {walk_way1[31:0], walk_way0[31:0]};
    end
  end

  // p2 view of both sets, newest write first
  wire       near_first;
  wire       near_other;
  wire [1:0] bypass_way;
  wire [1:0] way_valid;
  wire [1:0] way_match;
  wire [1:0] way_level0;
  wire [1:0] way_level1;
  wire [1:0] other_bypass;
  wire [1:0] other_valid;
  wire [1:0] other_match;
  wire [1:0] other_level0;
  wire [1:0] other_level1;

  // the last write went to the other pair of its probe if it took its odd probe
  assign near_first = last_other ? s2_cross : s2_near;
  assign near_other = last_other ? s2_near : s2_cross;

  assign bypass_way[0] = last_valid & near_first & ~last_way;
  assign bypass_way[1] = last_valid & near_first & last_way;

  assign way_valid = bypass_way | s2_wb_hit | s2_ram_valid;

  assign way_match[0] = bypass_way[0] ? s2_near_match :
                        s2_wb_hit[0]  ? s2_wb_match[0] : (s2_ram_valid[0] & s2_ram_match[0]);
  assign way_match[1] = bypass_way[1] ? s2_near_match :
                        s2_wb_hit[1]  ? s2_wb_match[1] : (s2_ram_valid[1] & s2_ram_match[1]);

  assign way_level0 = bypass_way[0] ? last_level :
                      s2_wb_hit[0]  ? s2_wb_level[1:0] : s2_ram_level[1:0];
  assign way_level1 = bypass_way[1] ? last_level :
                      s2_wb_hit[1]  ? s2_wb_level[3:2] : s2_ram_level[3:2];

  assign other_bypass[0] = last_valid & near_other & ~last_way;
  assign other_bypass[1] = last_valid & near_other & last_way;

  assign other_valid = other_bypass | s2_other_wb_hit | s2_other_ram_valid;

  assign other_match[0] = other_bypass[0]    ? s2_near_match :
                          s2_other_wb_hit[0] ? s2_other_wb_match[0] : (s2_other_ram_valid[0] & s2_other_ram_match[0]);
  assign other_match[1] = other_bypass[1]    ? s2_near_match :
                          s2_other_wb_hit[1] ? s2_other_wb_match[1] : (s2_other_ram_valid[1] & s2_other_ram_match[1]);

  assign other_level0 = other_bypass[0]    ? last_level :
                        s2_other_wb_hit[0] ? s2_other_wb_level[1:0] : s2_other_ram_level[1:0];
  assign other_level1 = other_bypass[1]    ? last_level :
                        s2_other_wb_hit[1] ? s2_other_wb_level[3:2] : s2_other_ram_level[3:2];

  // p2 decision
  wire       first_hit;
  wire       first_free;
  wire       other_try;
  wire       other_hit;
  wire       other_free;
  wire       use_other;
  wire       final_pair;
  wire [4:0] final_probe;
  wire       s2_insert;
  wire [1:0] insert_level;
  wire       hit;
  wire       hit_way;
  wire [1:0] hit_level;
  wire       any_free;
  wire       free_way;
  wire       last_probe;
  wire       lower;
  wire       alloc;
  wire       drop;
  wire       reprobe;
  wire       wb_full;
  wire       replay;
  wire       retry;
  wire       final_way;
  wire [8:0] lid9;
  wire       write;
  wire       commit;
  wire       node_from_seed;
  wire [1:0] walk_take;
  wire [1:0] walk_push;

  assign s2_insert    = s2_valid;
  assign insert_level = s2_seed ? 2'd0 : {s2_tag[12], ~s2_tag[12]};
  assign first_hit    = |way_match;
  assign first_free   = ~&way_valid;
  assign other_try    = s2_other & ~first_hit & ~first_free & (s2_probe != LAST_PROBE);
  assign other_hit    = |other_match;
  assign other_free   = ~&other_valid;
  assign use_other    = other_try & (other_hit | other_free);
  assign final_pair   = s2_pair ^ other_try;
  assign final_probe  = s2_probe + {4'd0, other_try};

  assign hit          = use_other ? other_hit : first_hit;
  assign hit_way      = use_other ? ~other_match[0] : ~way_match[0];
  assign hit_level    = use_other ? (hit_way ? other_level1 : other_level0) : (hit_way ? way_level1 : way_level0);
  assign any_free     = use_other ? other_free : first_free;
  assign free_way     = use_other ? other_valid[0] : way_valid[0];
  assign last_probe   = final_probe == LAST_PROBE;
  assign lower        = hit & (insert_level < hit_level);
  assign alloc        = ~hit & any_free;
  assign drop         = ~hit & ~any_free & last_probe;
  assign reprobe      = ~hit & ~any_free & ~last_probe;
  assign final_way    = hit ? hit_way : free_way;
  assign lid9         = {final_pair, s2_set, final_way};
  assign commit       = s2_valid & ~stall;

  // a re-probe can land on a pair whose write buffer is full: run the same probe again
  assign wb_full      = final_pair ? (wb_count1 == 3'd4) : (wb_count0 == 3'd4);
  assign replay       = (alloc | lower) & wb_full;
  assign retry        = reprobe | replay;
  assign write        = s2_insert & (alloc | lower) & ~wb_full;

  assign node_from_seed = s2_valid & s2_seed & (alloc | lower) & ~wb_full;
  assign walk_take     = {2{walk_s2_valid}} & walk_s2_take;
  assign walk_push     = {2{~stall}} & walk_take;

  // outputs of p2
  assign rsp_valid   = s2_insert & ~s2_seed & ~retry & ~rsp_sent;
  assign srec_valid  = s2_valid & s2_seed & ~retry & ~srec_sent;
  assign fetch_valid = s2_insert & alloc & ~wb_full & cfg_feat_en & ~fetch_sent;

  assign stall = (rsp_valid & ~rsp_ready) | (srec_valid & ~srec_ready) | (fetch_valid & ~fetch_ready);

  assign rsp_dest  = s2_tag[15:13];
  assign rsp_data  = {drop, s2_tag[12:0], drop ? 12'd0 : {slice_id, lid9}};
  assign srec_data = {3'b110, drop, s2_tag, drop ? 12'd0 : {slice_id, lid9}};
  assign fetch_key = s2_key;
  assign fetch_lid = lid9;

  always @(posedge clk) begin
    if (!rst_n || !stall) begin
      rsp_sent   <= 1'b0;
      srec_sent  <= 1'b0;
      fetch_sent <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready)
        rsp_sent <= 1'b1;
      if (srec_valid && srec_ready)
        srec_sent <= 1'b1;
      if (fetch_valid && fetch_ready)
        fetch_sent <= 1'b1;
    end
  end

  // last write for the bypass of the next p2
  always @(posedge clk) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (!stall)
      last_valid <= s2_valid & write;
  end

  always @(posedge clk) begin
    if (!stall) begin
      last_way   <= final_way;
      last_level <= insert_level;
      last_other <= other_try;
    end
  end

  // next probe: other pair, next set after every odd probe
  always @(posedge clk) begin
    if (!rst_n)
      reprobe_valid <= 1'b0;
    else if (!stall)
      reprobe_valid <= s2_insert & retry;
  end

  always @(posedge clk) begin
    if (!stall) begin
      reprobe_seed  <= s2_seed;
      reprobe_key   <= s2_key;
      reprobe_pair  <= final_pair ^ ~replay;
      reprobe_set   <= s2_set + {6'd0, final_probe[0] & ~replay};
      reprobe_probe <= final_probe + {4'b0000, ~replay};
      reprobe_tag   <= s2_tag;
    end
  end

  // write buffers
  assign wb_push[0] = commit & write & ~final_pair;
  assign wb_push[1] = commit & write & final_pair;

  gsu_remap_wbuf u_wbuf_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (clear_start),
    .push         (wb_push[0]),
    .push_set     (s2_set),
    .push_way     (final_way),
    .push_key     (s2_key),
    .push_level   (insert_level),
    .pop          (wb_pop[0]),
    .count        (wb_count0),
    .head_set     (wb_head_set0),
    .head_way     (wb_head_way0),
    .head_key     (wb_head_key0),
    .head_level   (wb_head_level0),
    .search_set   (s1_set),
    .search_key   (s1_key),
    .search_hit   (wb_hit0),
    .search_match (wb_match0),
    .search_level (wb_level0)
  );

  gsu_remap_wbuf u_wbuf_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (clear_start),
    .push         (wb_push[1]),
    .push_set     (s2_set),
    .push_way     (final_way),
    .push_key     (s2_key),
    .push_level   (insert_level),
    .pop          (wb_pop[1]),
    .count        (wb_count1),
    .head_set     (wb_head_set1),
    .head_way     (wb_head_way1),
    .head_key     (wb_head_key1),
    .head_level   (wb_head_level1),
    .search_set   (s1_set),
    .search_key   (s1_key),
    .search_hit   (wb_hit1),
    .search_match (wb_match1),
    .search_level (wb_level1)
  );

  // node output fifo
  wire        node_push_first;
  wire        node_push_second;
  wire [44:0] node_first_data;
  wire [44:0] node_second_data;
  wire [44:0] node_out_data;
  wire        node_fifo_empty;
  wire        node_pop;
  wire [1:0]  node_reserve;
  wire [1:0]  node_release;

  // a walk read is never issued beside a seed or its re-probe, so at most two nodes arrive in a cycle
  assign node_push_first  = (commit & node_from_seed) | (|walk_push);
  assign node_push_second = &walk_push;
  assign node_first_data  = walk_take[0] ? {1'b1, slice_id, walk_s2_pair, walk_s2_set, 1'b0, walk_s2_key[31:0]} :
                            walk_take[1] ? {1'b1, slice_id, walk_s2_pair, walk_s2_set, 1'b1, walk_s2_key[63:32]} :
                                           {1'b0, slice_id, lid9, s2_key};
  assign node_second_data = {1'b1, slice_id, walk_s2_pair, walk_s2_set, 1'b1, walk_s2_key[63:32]};

  gsu_remap_node_fifo u_node_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (node_push_first),
    .first_data  (node_first_data),
    .push_second (node_push_second),
    .second_data (node_second_data),
    .out_valid   (node_valid),
    .out_ready   (node_ready),
    .out_data    (node_out_data),
    .empty       (node_fifo_empty)
  );

  assign node_hop = node_out_data[44];
  assign node_lid = node_out_data[43:32];
  assign node_key = node_out_data[31:0];
  assign node_pop = node_valid & node_ready;

  // places held: fifo entries plus places reserved by seeds and walk reads in flight
  assign node_reserve = (pick_seed & ~stall) ? 2'd1 :
                        walk_go              ? 2'd2 : 2'd0;
  assign node_release = (walk_s2_valid & ~stall)     ? 2'd2 - {1'b0, walk_push[0]} - {1'b0, walk_push[1]} :
                        (commit & s2_seed & ~retry) ? {1'b0, ~node_from_seed} : 2'd0;

  always @(posedge clk) begin
    if (!rst_n)
      node_held <= 4'd0;
    else
      node_held <= node_held + {2'b00, node_reserve} - {2'b00, node_release} - {3'b000, node_pop};
  end

  // overflow pulse
  always @(posedge clk) begin
    if (!rst_n)
      overflow_q <= 1'b0;
    else
      overflow_q <= commit & s2_insert & drop;
  end

  // phase-2 walk
  wire walk_in_flight;

  assign walk_in_flight = walk_s1_valid | walk_s2_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_issued <= 1'b0;
      walk_ptr    <= 8'd0;
      walk_done_q <= 1'b0;
    end else begin
      if (ctl_clear) begin
        walk_active <= 1'b0;
      end else if (ctl_phase2 && cfg_two_hop) begin
        walk_active <= 1'b1;
        walk_issued <= 1'b0;
        walk_ptr    <= 8'd0;
      end else if (walk_active) begin
        if (walk_go) begin
          walk_ptr <= walk_ptr + 8'd1;
          if (walk_ptr == 8'd255)
            walk_issued <= 1'b1;
        end
        if (walk_issued && !walk_in_flight)
          walk_active <= 1'b0;
      end

      // with one hop there is nothing to walk
      if (ctl_start)
        walk_done_q <= 1'b0;
      else if (ctl_phase2 && !cfg_two_hop)
        walk_done_q <= 1'b1;
      else if (walk_active && walk_issued && !walk_in_flight)
        walk_done_q <= 1'b1;
    end
  end

  // table clear
  assign pipe_empty  = ~s1_valid & ~s2_valid & ~reprobe_valid & ~walk_in_flight;
  assign clear_start = clear_pending & pipe_empty & ~clearing;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_pending <= 1'b0;
      clear_ptr     <= 7'd0;
    end else begin
      if (ctl_clear)
        clear_pending <= 1'b1;
      else if (clear_start)
        clear_pending <= 1'b0;

      if (clear_start) begin
        clearing  <= 1'b1;
        clear_ptr <= 7'd0;
      end else if (clearing) begin
        clear_ptr <= clear_ptr + 7'd1;
        if (clear_ptr == 7'd127)
          clearing <= 1'b0;
      end
    end
  end

  // status
  assign idle       = pipe_empty & (wb_count0 == 3'd0) & (wb_count1 == 3'd0) & node_fifo_empty & ~walk_active;
  assign walk_done  = walk_done_q;
  assign clear_done = ~clear_busy;
  assign overflow   = overflow_q;

  wire unused_bits;

  assign unused_bits = &{1'b0, scan_en, seed_hash[2:0], way0_data[63:35], way1_data[63:35],
                         other0_data[63:35], other1_data[63:35],
                         walk_way0[63:35], walk_way0[32], walk_way1[63:35], walk_way1[32]};

endmodule
