module gsu_xbar_tb;

  localparam int WIDTH = 56;
  localparam int SRC_CREDITS = 2;
  localparam int DST_DEPTH = 4;

  logic               clk;
  logic               rst_n;
  logic [7:0]         src_valid;
  logic [23:0]        src_dest;
  logic [8*WIDTH-1:0] src_data;
  logic [63:0]        src_credit;
  logic [7:0]         dst_valid;
  logic [23:0]        dst_source;
  logic [8*WIDTH-1:0] dst_data;
  logic [7:0]         dst_credit;
  logic               empty;

  gsu_xbar #(.WIDTH(WIDTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .src_valid  (src_valid),
    .src_dest   (src_dest),
    .src_data   (src_data),
    .src_credit (src_credit),
    .dst_valid  (dst_valid),
    .dst_source (dst_source),
    .dst_data   (dst_data),
    .dst_credit (dst_credit),
    .empty      (empty)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // traffic controls
  int load_pct;
  int pop_pct;
  int hot_dest;
  int only_source;
  bit traffic_on;

  // source models: head packet, credit per destination, credits registered as in a slice
  bit          head_valid [8];
  int          head_dest [8];
  int          credit_count [8][8];
  logic [63:0] credit_in_q;
  int          next_seq [8][8];

  // scoreboard, indexed by sequence number modulo 16
  logic [WIDTH-1:0] sent_data [8][8][16];
  longint           sent_cycle [8][8][16];
  int               expect_seq [8][8];
  longint           sent_total [8][8];
  longint           received_total [8][8];

  // destination models: input register, then FIFO, credit pulse per pop
  bit               in_reg_valid [8];
  int               fifo_count [8];

  longint cycle;
  int     errors;
  int     checks;
  longint sends_window [8];
  longint receives_window [8];
  int     latency_min;
  int     latency_max;
  longint latency_sum;
  longint latency_count;
  int     sent_last_edge;
  longint inflight;
  int     empty_false;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    int s;
    int d;
    int seq;
    int latency;
    logic [WIDTH-1:0] word;
    int sent_now;

    cycle <= cycle + 1;

    if (!rst_n) begin
      src_valid <= 8'd0;
      dst_credit <= 8'd0;
      credit_in_q <= 64'd0;
      for (s = 0; s < 8; s++) begin
        head_valid[s] = 1'b0;
        in_reg_valid[s] = 1'b0;
        fifo_count[s] = 0;
        for (d = 0; d < 8; d++) begin
          credit_count[s][d] = SRC_CREDITS;
        end
      end
      sent_last_edge = 0;
    end else begin
      // empty flag: registered, so packets sent at the previous edge may not show yet
      if (empty && (inflight - longint'(sent_last_edge)) > 0) begin
        empty_false++;
      end

      // captures into the destination input registers
      for (d = 0; d < 8; d++) begin
        if (in_reg_valid[d]) begin
          fifo_count[d]++;
          checks++;
          if (fifo_count[d] > DST_DEPTH) begin
            fail($sformatf("destination %0d input FIFO overflow", d));
          end
        end
        in_reg_valid[d] = dst_valid[d];
        if (dst_valid[d]) begin
          word = dst_data[d*WIDTH +: WIDTH];
          s = int'(word[55:53]);
          seq = int'(word[49:34]);
          checks++;
          if (int'(word[52:50]) != d) begin
            fail($sformatf("packet for %0d delivered to %0d", word[52:50], d));
          end else if (int'(dst_source[3*d +: 3]) != s) begin
            fail($sformatf("packet from %0d reported as from %0d", s, dst_source[3*d +: 3]));
          end else if (seq != expect_seq[s][d]) begin
            fail($sformatf("pair %0d->%0d sequence %0d, expected %0d", s, d, seq, expect_seq[s][d]));
            expect_seq[s][d] = (seq + 1) % 65536;
          end else begin
            if (word !== sent_data[s][d][seq % 16]) begin
              fail($sformatf("pair %0d->%0d sequence %0d payload corrupted", s, d, seq));
            end
            latency = int'(cycle - sent_cycle[s][d][seq % 16]);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_sum += longint'(latency);
            latency_count++;
            expect_seq[s][d] = (seq + 1) % 65536;
          end
          received_total[s][d]++;
          receives_window[d]++;
          inflight--;
        end
      end

      // destination FIFO pops return credits
      for (d = 0; d < 8; d++) begin
        if (fifo_count[d] > 0 && $urandom_range(99) < pop_pct) begin
          fifo_count[d]--;
          dst_credit[d] <= 1'b1;
        end else begin
          dst_credit[d] <= 1'b0;
        end
      end

      // sources: registered credit pulses, then the output register
      for (s = 0; s < 8; s++) begin
        for (d = 0; d < 8; d++) begin
          if (credit_in_q[8*s + d]) begin
            credit_count[s][d]++;
            if (credit_count[s][d] > SRC_CREDITS) begin
              fail($sformatf("credit overflow at pair %0d->%0d", s, d));
            end
          end
        end
      end
      credit_in_q <= src_credit;

      sent_now = 0;
      for (s = 0; s < 8; s++) begin
        if (!head_valid[s] && traffic_on && (only_source < 0 || only_source == s) && $urandom_range(99) < load_pct) begin
          head_valid[s] = 1'b1;
          head_dest[s] = (hot_dest >= 0) ? hot_dest : $urandom_range(7);
        end
        if (head_valid[s] && credit_count[s][head_dest[s]] > 0) begin
          d = head_dest[s];
          seq = next_seq[s][d];
          word[55:53] = s[2:0];
          word[52:50] = d[2:0];
          word[49:34] = seq[15:0];
          word[33:2] = $urandom();
          word[1:0] = 2'($urandom_range(3));
          sent_data[s][d][seq % 16] = word;
          sent_cycle[s][d][seq % 16] = cycle;
          next_seq[s][d] = (seq + 1) % 65536;
          credit_count[s][d]--;
          sent_total[s][d]++;
          sends_window[s]++;
          inflight++;
          sent_now++;
          head_valid[s] = 1'b0;
          src_valid[s] <= 1'b1;
          src_dest[3*s +: 3] <= d[2:0];
          src_data[s*WIDTH +: WIDTH] <= word;
        end else begin
          src_valid[s] <= 1'b0;
        end
      end
      sent_last_edge = sent_now;
    end
  end

  task automatic clear_window();
    for (int k = 0; k < 8; k++) begin
      sends_window[k] = 0;
      receives_window[k] = 0;
    end
    latency_min = 1000000;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    pop_pct = 100;
    repeat (200) @(posedge clk);
    if (inflight != 0) begin
      fail($sformatf("%0d packets still in flight after drain", inflight));
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        checks++;
        if (sent_total[s][d] != received_total[s][d]) begin
          fail($sformatf("pair %0d->%0d sent %0d received %0d", s, d, sent_total[s][d], received_total[s][d]));
        end
      end
    end
    checks++;
    if (!empty) begin
      fail("empty flag low after drain");
    end
  endtask

  real per_port;
  real worst_port;
  real total_rate;
  real share;
  int  window;

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    inflight = 0;
    empty_false = 0;
    traffic_on = 1'b0;
    load_pct = 0;
    pop_pct = 100;
    hot_dest = -1;
    only_source = -1;
    src_valid = 8'd0;
    src_dest = 24'd0;
    src_data = '0;
    dst_credit = 8'd0;
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        next_seq[s][d] = 0;
        expect_seq[s][d] = 0;
        sent_total[s][d] = 0;
        received_total[s][d] = 0;
      end
    end
    clear_window();
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // uncontended latency: one packet in flight at a time
    $display("TEST latency");
    clear_window();
    load_pct = 100;
    for (int k = 0; k < 200; k++) begin
      only_source = $urandom_range(7);
      traffic_on = 1'b1;
      @(posedge clk);
      traffic_on = 1'b0;
      repeat (7) @(posedge clk);
    end
    only_source = -1;
    drain();
    checks++;
    if (latency_count == 0 || latency_min != 2 || latency_max != 2) begin
      fail($sformatf("uncontended latency %0d..%0d cycles, expected 2", latency_min, latency_max));
    end
    $display("  %0d packets, source register to destination register %0d..%0d cycles", latency_count, latency_min, latency_max);

    // full load, uniform destinations
    $display("TEST uniform");
    clear_window();
    load_pct = 100;
    pop_pct = 100;
    traffic_on = 1'b1;
    repeat (200) @(posedge clk);
    clear_window();
    window = 5000;
    repeat (window) @(posedge clk);
    worst_port = 1.0;
    total_rate = 0.0;
    for (int k = 0; k < 8; k++) begin
      per_port = real'(receives_window[k]) / real'(window);
      total_rate += per_port;
      if (per_port < worst_port) worst_port = per_port;
      per_port = real'(sends_window[k]) / real'(window);
      if (per_port < worst_port) worst_port = per_port;
    end
    $display("  accepted throughput per port: mean %0.3f, worst %0.3f", total_rate / 8.0, worst_port);
    $display("  latency under load: mean %0.2f, max %0d cycles", real'(latency_sum) / real'(latency_count), latency_max);
    $display("  FIGURE xbar_uniform_throughput %0.3f", total_rate / 8.0);
    checks++;
    if (worst_port < 0.62) begin
      fail($sformatf("worst port throughput %0.3f below 0.62", worst_port));
    end
    drain();

    // random load with slow destinations
    $display("TEST backpressure");
    clear_window();
    load_pct = 70;
    pop_pct = 40;
    traffic_on = 1'b1;
    repeat (6000) @(posedge clk);
    drain();
    $display("  %0d packets delivered", latency_count);

    // every source to one destination: round-robin share
    $display("TEST hotspot");
    load_pct = 100;
    pop_pct = 100;
    hot_dest = 5;
    traffic_on = 1'b1;
    repeat (100) @(posedge clk);
    clear_window();
    window = 4000;
    repeat (window) @(posedge clk);
    per_port = real'(receives_window[5]) / real'(window);
    $display("  destination 5 delivers %0.3f per cycle", per_port);
    checks++;
    if (per_port < 0.95) begin
      fail($sformatf("hotspot destination rate %0.3f", per_port));
    end
    for (int k = 0; k < 8; k++) begin
      share = real'(sends_window[k]) / real'(receives_window[5]);
      checks++;
      if (share < 0.11 || share > 0.14) begin
        fail($sformatf("source %0d share %0.3f of the hotspot", k, share));
      end
    end
    hot_dest = -1;
    drain();

    checks++;
    if (empty_false != 0) begin
      fail($sformatf("empty flag high with packets inside on %0d cycles", empty_false));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $error("gsu_xbar_tb FAILED");
    end else begin
      $display("gsu_xbar_tb PASSED");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("timeout");
    $finish;
  end

endmodule
