module gsu_tb_mem (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port,
  input  wire         arvalid,
  output logic        arready,
  input  wire [39:0]  araddr,
  input  wire [11:0]  arid,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  output logic        rvalid,
  input  wire         rready,
  output logic [511:0] rdata,
  output logic [11:0] rid,
  output logic [1:0]  rresp,
  output logic        rlast
);
  import gsu_tb_pkg::*;

  gsu_rng rng = new(64'h1234_0000);
  longint cycle;
  logic reset_seen;

  // outstanding reads in order of acceptance
  bit [11:0] q_id[$];
  bit [39:0] q_addr[$];
  int q_len[$];
  longint q_due[$];
  bit q_err[$];

  // burst on the R channel
  bit [11:0] b_id;
  bit [39:0] b_addr;
  int b_left;
  int b_beat;
  bit b_err;
  bit r_taken;

  bit ar_stall;
  bit [39:0] ar_addr_held;
  bit [11:0] ar_id_held;
  bit [7:0] ar_len_held;

  // a read held on AR while a beat with its ID arrives first
  int stray_state;
  int stray_wait;
  bit stray_out;

  // second read of a split pointer pair, taken with the first read's beat
  int meet_index;
  bit meet_now;

  // feature reads taken one at a time, each followed by a beat for the read after four more
  int trickle_gap;
  bit trickle_due;
  bit [11:0] trickle_id;

  initial begin
    cycle = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    b_left = 0;
    r_taken = 0;
    ar_stall = 0;
    stray_state = 0;
    stray_out = 0;
    trickle_gap = 0;
    trickle_due = 0;
  end

  function automatic void drive_beat();
    int region;
    rdata = mem_graph.read_block(b_addr + 40'(64 * b_beat), region);
    rid = b_id;
    rresp = b_err ? 2'b10 : 2'b00;
    rlast = (b_left == 1);
    rvalid = 1;
  endfunction

  function automatic void accept_read();
    int region;
    bit [511:0] data;
    bit err;
    string what;
    what = $sformatf("port %0d read %010h id %03h len %0d", port, araddr, arid, arlen);
    if (arsize != 3'd6 || arburst != 2'd1)
      fail($sformatf("%s: arsize %0d arburst %0d", what, arsize, arburst));
    if (araddr[5:0] != 0)
      fail($sformatf("%s: address not 64-byte aligned", what));
    if (arlen > 1)
      fail($sformatf("%s: arlen above 1", what));
    if (araddr[39:12] != 28'((araddr + 40'((int'(arlen) + 1) * 64 - 1)) >> 12))
      fail($sformatf("%s: burst crosses a 4 KB boundary", what));
    data = mem_graph.read_block(araddr, region);
    case (region)
      0: fail($sformatf("%s: address outside the graph", what));
      1: begin
        if (arid[9:8] != 2'b01 || arid[7:4] != 0)
          fail($sformatf("%s: row pointer read with a bad ARID", what));
      end
      2: begin
        col_read_count++;
        if (arid[9:8] != 2'b00 || arlen != 0)
          fail($sformatf("%s: column read with a bad ARID or length", what));
      end
      default: begin
        bit [39:0] off;
        bit [10:0] h;
        off = araddr - FEAT_BASE;
        h = home_hash(off[37:6]);
        feat_read_count++;
        if (arid[9:8] != 2'b00 || arlen != 0)
          fail($sformatf("%s: feature read with a bad ARID or length", what));
        if (h[2:0] != {port, arid[11:10]})
          fail($sformatf("%s: feature read of node %08h from slice %0d, home is %0d", what, off[37:6], {port, arid[11:10]}, h[2:0]));
      end
    endcase
    err = rng.chance(slverr_pct);
    if (err) begin
      slverr_count++;
      err_block[araddr] = 1;
      if (arlen != 0)
        err_block[araddr + 40'd64] = 1;
    end
    read_count++;
    if (ar_watch[port] && arid == ar_watch_id[port])
      ar_watch_hit[port] = 1;
    q_id.push_back(arid);
    q_addr.push_back(araddr);
    q_len.push_back(int'(arlen) + 1);
    q_due.push_back(cycle + 100 + longint'(rng.below(61)));
    q_err.push_back(err);
  endfunction

  // pick a read that is due and is the oldest of its ID
  function automatic bit is_outstanding(bit [11:0] id);
    foreach (q_id[i])
      if (q_id[i] == id)
        return 1;
    return 0;
  endfunction

  // the oldest read of the ID on AR, if it is the first half of its split pointer pair
  function automatic int split_first();
    if (!split_meet[port] || arvalid !== 1'b1 || arid[9:8] != 2'b01 || araddr[11:0] != 0)
      return -1;
    foreach (q_id[i])
      if (q_id[i] == arid)
        return (q_addr[i] == araddr - 40'd64 && q_len[i] == 1) ? i : -1;
    return -1;
  endfunction

  function automatic int pick_read();
    bit seen[int];
    int chosen;
    int eligible;
    chosen = -1;
    eligible = 0;
    foreach (q_id[i]) begin
      int id;
      id = int'(q_id[i]);
      if (q_due[i] <= cycle && !seen.exists(id)) begin
        eligible++;
        if (rng.below(eligible) == 0)
          chosen = i;
      end
      seen[id] = 1;
    end
    return chosen;
  endfunction

  // seeded once the bench has chosen its seed
  initial begin
    @(posedge reset_seen);
    rng = new(64'h1234_0000 + 64'(port) + mem_seed);
  end

  // rst_n changes on the falling edge, so it is sampled on the rising edge to keep the order fixed
  always @(posedge clk)
    reset_seen <= rst_n;

  always @(negedge clk) begin
    cycle++;
    if (reset_seen !== 1'b1) begin
      q_id.delete();
      q_addr.delete();
      q_len.delete();
      q_due.delete();
      q_err.delete();
      b_left = 0;
      rvalid = 0;
      rlast = 0;
      rid = '0;
      rresp = '0;
      rdata = '0;
      arready = 0;
      r_taken = 0;
      ar_stall = 0;
      inject_valid[port] = 0;
      stray_state = 0;
      stray_out = 0;
      trickle_gap = 0;
      trickle_due = 0;
    end else begin
      meet_index = split_first();
      meet_now = 0;

      // read data
      if (!rvalid || r_taken) begin
        rvalid = 0;
        rlast = 0;
        if (b_left > 0) begin
          b_beat++;
          drive_beat();
        end else if (meet_index >= 0) begin
          b_id = q_id[meet_index];
          b_addr = q_addr[meet_index];
          b_left = 1;
          b_err = q_err[meet_index];
          b_beat = 0;
          q_id.delete(meet_index);
          q_addr.delete(meet_index);
          q_len.delete(meet_index);
          q_due.delete(meet_index);
          q_err.delete(meet_index);
          drive_beat();
          meet_now = 1;
          split_meet_count[port]++;
        end else if (trickle_due) begin
          trickle_due = 0;
          if (!is_outstanding(trickle_id)) begin
            rdata = {16{32'hDEAD_BEEF}};
            rid = trickle_id;
            rresp = 2'b00;
            rlast = 1;
            rvalid = 1;
            trickle_count[port]++;
          end
        end else if (inject_valid[port]) begin
          inject_valid[port] = 0;
          rdata = {16{32'hDEAD_BEEF}};
          rid = inject_id[port];
          rresp = 2'b00;
          rlast = 1;
          rvalid = 1;
          b_left = 0;
          stray_out = stray_state == 1;
          if (!inject_quiet[port])
            $display("[%0d] port %0d: unexpected beat with rid %03h", cycle, port, inject_id[port]);
        end else begin
          int i;
          i = pick_read();
          if (i >= 0) begin
            b_id = q_id[i];
            b_addr = q_addr[i];
            b_left = q_len[i];
            b_err = q_err[i];
            b_beat = 0;
            q_id.delete(i);
            q_addr.delete(i);
            q_len.delete(i);
            q_due.delete(i);
            q_err.delete(i);
            drive_beat();
          end
        end
        if (!rvalid) begin
          rdata = '0;
          rid = '0;
          rresp = '0;
        end
      end
      r_taken = rvalid && rready;
      if (r_taken && b_left > 0)
        b_left--;
      if (r_taken && stray_out) begin
        stray_out = 0;
        stray_state = 2;
        stray_wait = 4;
      end

      // read address
      if (ar_stall && (!arvalid || araddr != ar_addr_held || arid != ar_id_held || arlen != ar_len_held))
        fail($sformatf("port %0d: AR changed while stalled", port));
      arready = !rng.chance(arready_low_pct);
      if (ar_hold[port])
        arready = 0;
      if (meet_index >= 0)
        arready = meet_now && rready;
      trickle_due = 0;
      if (ar_trickle[port]) begin
        arready = 0;
        if (trickle_gap > 0)
          trickle_gap--;
        else if (arvalid === 1'b1) begin
          arready = 1;
          trickle_gap = 5;
          trickle_due = arid[9:8] == 2'b00 && arid[7:0] < 8'd224;
          trickle_id = {arid[11:8], 8'((int'(arid[7:0]) + 4) % 224)};
        end
      end
      if (stray_state == 0 && stray_region[port] != 0 && arvalid === 1'b1) begin
        int region;
        void'(mem_graph.read_block(araddr, region));
        if (region == stray_region[port]) begin
          stray_state = 1;
          inject_id[port] = arid;
          inject_valid[port] = 1;
          $display("[%0d] port %0d: read %010h id %03h held on AR for a beat of its ID", cycle, port, araddr, arid);
        end
      end
      if (stray_state == 2 && stray_wait > 0)
        stray_wait--;
      else if (stray_state == 2) begin
        stray_state = 0;
        stray_region[port] = 0;
        stray_count[port]++;
      end
      if (stray_state != 0)
        arready = 0;
      if (arvalid && arready)
        accept_read();
      ar_stall = arvalid && !arready;
      ar_addr_held = araddr;
      ar_id_held = arid;
      ar_len_held = arlen;
    end
    mem_outstanding[port] = q_id.size() + b_left;
  end

endmodule
