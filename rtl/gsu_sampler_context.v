module gsu_sampler_context (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [4:0]   cfg_fanout0,
  input  wire [4:0]   cfg_fanout1,
  input  wire [31:0]  cfg_batch_seed,

  input  wire         start,
  input  wire [31:0]  task_key,
  input  wire [8:0]   task_lid,
  input  wire         task_hop,
  input  wire [24:0]  task_degree,
  input  wire [3:0]   task_offset,
  input  wire [5:0]   task_row,
  output wire         busy,
  output wire         sending,

  input  wire [31:0]  col_landed,
  input  wire [31:0]  col_error,
  input  wire [31:0]  col_lap,
  output wire         load_req,
  output wire [4:0]   load_row,
  input  wire         load_grant,
  input  wire [511:0] load_data,

  output wire         send_valid,
  input  wire         send_ready,
  output wire [31:0]  send_key,
  output wire [8:0]   send_lid,
  output wire         send_hop
);

  reg         active;
  reg [31:0]  key;
  reg [8:0]   lid;
  reg         hop;
  reg [4:0]   fanout;
  reg [24:0]  words_left;
  reg         first_beat;
  reg [3:0]   first_offset;
  reg [5:0]   next_row;
  reg         load_pending;
  reg [3:0]   pending_start;
  reg [4:0]   pending_count;
  reg [511:0] scan;
  reg [3:0]   word;
  reg [4:0]   scan_count;
  reg [24:0]  index;
  reg         send_busy;
  reg [4:0]   send_slot;
  reg [4:0]   send_total;
  reg [8:0]   send_node_lid;
  reg         send_node_hop;
  wire [511:0] reservoir;

  // beat load
  wire [4:0]  beat_start;
  wire [4:0]  beat_room;
  wire [4:0]  beat_count;
  wire        load_take;
  wire        row_ready;

  // the row may still hold the beat of an earlier node, one lap behind
  assign load_row = next_row[4:0];
  assign row_ready = col_landed[next_row[4:0]] && (col_lap[next_row[4:0]] == next_row[5]);
  // the next beat may replace the scan register early only while no emit can stall
  assign load_req = active && (words_left != 25'd0) && !load_pending &&
                    ((scan_count == 5'd0) || ((scan_count <= 5'd2) && !send_busy)) && row_ready;
  assign load_take = load_req && load_grant;
  assign beat_start = first_beat ? {1'b0, first_offset} : 5'd0;
  assign beat_room = 5'd16 - beat_start;
  assign beat_count = (words_left < {20'd0, beat_room}) ? words_left[4:0] : beat_room;

  // scan one neighbor a cycle
  wire        emit;
  wire        emit_free;
  reg  [31:0] emit_key;
  integer     k;

  // while the previous node is sent from the reservoir, a fill may only take a slot already
  // sent or never to be sent, and a replacement waits for the send to finish
  assign emit_free = !send_busy ||
                     ((index[24:5] == 20'd0) && (index[4:0] < fanout) &&
                      ((index[4:0] < send_slot) || (index[4:0] >= send_total)));
  assign emit = (scan_count != 5'd0) && emit_free;

  always @(*) begin
    emit_key = 32'd0;
    for (k = 0; k < 16; k = k + 1) begin
      if (word == k[3:0]) begin
        emit_key = scan[32*k +: 32];
      end
    end
  end

  // draw hash
  wire [31:0] mix_b;
  wire [31:0] mix_c;
  wire [15:0] mix_d;

  assign mix_b = key ^ cfg_batch_seed ^ {index[23:0], hop, 7'd0};
  assign mix_c = mix_b ^ {mix_b[4:0], mix_b[31:5]} ^ {mix_b[15:0], mix_b[31:16]};
  assign mix_d = mix_c[15:0] ^ mix_c[26:11] ^ {mix_c[7:0], mix_c[31:24]};

  // draw stage 1
  reg         draw_valid;
  reg  [31:0] draw_key;
  reg  [15:0] draw_r;
  reg  [24:0] draw_count;
  reg         draw_fill;
  reg  [3:0]  draw_slot;

  // draw stage 2, partial products
  reg         mult_valid;
  reg  [31:0] mult_key;
  reg  [27:0] mult_low;
  reg  [28:0] mult_high;
  reg         mult_fill;
  reg  [3:0]  mult_slot;

  wire [40:0] product;
  wire [24:0] pick;
  wire        pick_in;
  wire        replace;
  wire [3:0]  replace_slot;

  assign product = {13'd0, mult_low} + {mult_high, 12'd0};
  assign pick = product[40:16];
  assign pick_in = (pick[24:4] == 21'd0) && ({1'b0, pick[3:0]} < fanout);
  assign replace = mult_valid && (mult_fill || pick_in);
  assign replace_slot = mult_fill ? mult_slot : pick[3:0];

  wire scan_done;
  wire [4:0] sampled;

  assign scan_done = active && !send_busy && (words_left == 25'd0) && !load_pending &&
                     (scan_count == 5'd0) && !draw_valid && !mult_valid;
  assign sampled = ({20'd0, fanout} < index) ? fanout : index[4:0];

  assign busy = active;
  assign sending = send_busy;
  assign send_valid = send_busy;
  assign send_key = reservoir[32*send_slot[3:0] +: 32];
  assign send_lid = send_node_lid;
  assign send_hop = send_node_hop;

  // send stage, runs on while the next node is scanned
  always @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_slot <= 5'd0;
      send_total <= 5'd0;
      send_node_lid <= 9'd0;
      send_node_hop <= 1'b0;
    end else if (scan_done) begin
      send_busy <= (sampled != 5'd0);
      send_slot <= 5'd0;
      send_total <= sampled;
      send_node_lid <= lid;
      send_node_hop <= hop;
    end else if (send_valid && send_ready) begin
      send_slot <= send_slot + 5'd1;
      if (send_slot + 5'd1 == send_total) begin
        send_busy <= 1'b0;
      end
    end
  end

  // scan control
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      key <= 32'd0;
      lid <= 9'd0;
      hop <= 1'b0;
      fanout <= 5'd0;
      words_left <= 25'd0;
      first_beat <= 1'b0;
      first_offset <= 4'd0;
      next_row <= 6'd0;
      load_pending <= 1'b0;
      pending_start <= 4'd0;
      pending_count <= 5'd0;
      word <= 4'd0;
      scan_count <= 5'd0;
      index <= 25'd0;
    end else if (start) begin
      active <= 1'b1;
      key <= task_key;
      lid <= task_lid;
      hop <= task_hop;
      fanout <= task_hop ? cfg_fanout1 : cfg_fanout0;
      words_left <= task_degree;
      first_beat <= 1'b1;
      first_offset <= task_offset;
      next_row <= task_row;
      load_pending <= 1'b0;
      scan_count <= 5'd0;
      index <= 25'd0;
    end else begin
      if (load_take) begin
        load_pending <= 1'b1;
        pending_start <= beat_start[3:0];
        // a beat read with an error is loaded and skipped
        pending_count <= col_error[next_row[4:0]] ? 5'd0 : beat_count;
        words_left <= words_left - {20'd0, beat_count};
        next_row <= next_row + 6'd1;
        first_beat <= 1'b0;
      end

      if (load_pending) begin
        load_pending <= 1'b0;
        word <= pending_start;
        scan_count <= pending_count;
      end else if (emit) begin
        word <= word + 4'd1;
        scan_count <= scan_count - 5'd1;
      end

      if (emit) begin
        index <= index + 25'd1;
      end

      if (scan_done) begin
        active <= 1'b0;
      end
    end
  end

  // scan register, clocked only on a load
  wire scan_clk;

  gsu_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (load_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always @(posedge scan_clk) begin
    if (!rst_n) begin
      scan <= 512'd0;
    end else begin
      scan <= load_data;
    end
  end

  // draw pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
      draw_key <= 32'd0;
      draw_r <= 16'd0;
      draw_count <= 25'd0;
      draw_fill <= 1'b0;
      draw_slot <= 4'd0;
      mult_valid <= 1'b0;
      mult_key <= 32'd0;
      mult_low <= 28'd0;
      mult_high <= 29'd0;
      mult_fill <= 1'b0;
      mult_slot <= 4'd0;
    end else begin
      draw_valid <= emit;
      if (emit) begin
        draw_key <= emit_key;
        draw_r <= mix_d;
        draw_count <= index + 25'd1;
        draw_fill <= (index < {20'd0, fanout});
        draw_slot <= index[3:0];
      end

      mult_valid <= draw_valid;
      if (draw_valid) begin
        mult_key <= draw_key;
        mult_low <= draw_r * draw_count[11:0];
        mult_high <= draw_r * draw_count[24:12];
        mult_fill <= draw_fill;
        mult_slot <= draw_slot;
      end
    end
  end

  // reservoir, one clock gate per slot
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_slot
      wire       slot_clk;
      reg [31:0] slot_key;

      gsu_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((replace && (replace_slot == g)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (!rst_n) begin
          slot_key <= 32'd0;
        end else begin
          slot_key <= mult_key;
        end
      end

      assign reservoir[32*g +: 32] = slot_key;
    end
  endgenerate

endmodule
