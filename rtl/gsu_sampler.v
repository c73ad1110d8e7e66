module gsu_sampler #(
  parameter NUM_CONTEXTS = 2
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,
  input  wire [4:0]                cfg_fanout0,
  input  wire [4:0]                cfg_fanout1,
  input  wire [31:0]               cfg_batch_seed,

  input  wire                      task_valid,
  output wire                      task_ready,
  input  wire [31:0]               task_key,
  input  wire [8:0]                task_lid,
  input  wire                      task_hop,
  input  wire [24:0]               task_degree,
  input  wire [3:0]                task_offset,
  input  wire [5:0]                task_row,

  input  wire [31:0]               col_landed,
  input  wire [31:0]               col_error,
  input  wire [31:0]               col_lap,
  output wire [NUM_CONTEXTS-1:0]   load_req,
  output wire [5*NUM_CONTEXTS-1:0] load_row,
  input  wire [NUM_CONTEXTS-1:0]   load_grant,
  input  wire [511:0]              load_data,

  output reg                       out_valid,
  input  wire                      out_ready,
  output reg  [31:0]               out_key,
  output reg  [8:0]                out_lid,
  output reg                       out_hop,

  output wire                      idle
);

  wire [NUM_CONTEXTS-1:0]    busy;
  wire [NUM_CONTEXTS-1:0]    sending;
  wire [NUM_CONTEXTS-1:0]    start;
  wire [NUM_CONTEXTS-1:0]    send_valid;
  wire [NUM_CONTEXTS-1:0]    send_ready;
  wire [32*NUM_CONTEXTS-1:0] send_key;
  wire [9*NUM_CONTEXTS-1:0]  send_lid;
  wire [NUM_CONTEXTS-1:0]    send_hop;

  // lowest free context takes the next node
  wire [NUM_CONTEXTS-1:0] free;
  wire [NUM_CONTEXTS-1:0] free_first;

  assign free = ~busy;
  assign free_first = free & (~free + 1'b1);
  assign task_ready = |free;
  assign start = task_valid ? free_first : {NUM_CONTEXTS{1'b0}};

  genvar g;
  generate
    for (g = 0; g < NUM_CONTEXTS; g = g + 1) begin : g_context
      gsu_sampler_context u_context (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_fanout0    (cfg_fanout0),
        .cfg_fanout1    (cfg_fanout1),
        .cfg_batch_seed (cfg_batch_seed),
        .start          (start[g]),
        .task_key       (task_key),
        .task_lid       (task_lid),
        .task_hop       (task_hop),
        .task_degree    (task_degree),
        .task_offset    (task_offset),
        .task_row       (task_row),
        .busy           (busy[g]),
        .sending        (sending[g]),
        .col_landed     (col_landed),
        .col_error      (col_error),
        .col_lap        (col_lap),
        .load_req       (load_req[g]),
        .load_row       (load_row[5*g +: 5]),
        .load_grant     (load_grant[g]),
        .load_data      (load_data),
        .send_valid     (send_valid[g]),
        .send_ready     (send_ready[g]),
        .send_key       (send_key[32*g +: 32]),
        .send_lid       (send_lid[9*g +: 9]),
        .send_hop       (send_hop[g])
      );
    end
  endgenerate

  // round robin over sending contexts
  reg  [NUM_CONTEXTS-1:0] mask;
  wire [NUM_CONTEXTS-1:0] request_high;
  wire [NUM_CONTEXTS-1:0] pick_high;
  wire [NUM_CONTEXTS-1:0] pick_low;
  wire [NUM_CONTEXTS-1:0] pick;
  wire                    out_free;
  reg  [31:0]             pick_key;
  reg  [8:0]              pick_lid;
  reg                     pick_hop;
  integer                 k;

  assign request_high = send_valid & mask;
  assign pick_high = request_high & (~request_high + 1'b1);
  assign pick_low = send_valid & (~send_valid + 1'b1);
  assign pick = (|request_high) ? pick_high : pick_low;
  assign out_free = !out_valid || out_ready;
  assign send_ready = out_free ? pick : {NUM_CONTEXTS{1'b0}};

  always @(*) begin
    pick_key = 32'd0;
    pick_lid = 9'd0;
    pick_hop = 1'b0;
    for (k = 0; k < NUM_CONTEXTS; k = k + 1) begin
      if (pick[k]) begin
        pick_key = send_key[32*k +: 32];
        pick_lid = send_lid[9*k +: 9];
        pick_hop = send_hop[k];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mask <= {NUM_CONTEXTS{1'b1}};
      out_valid <= 1'b0;
      out_key <= 32'd0;
      out_lid <= 9'd0;
      out_hop <= 1'b0;
    end else if (out_free) begin
      out_valid <= |send_valid;
      if (|send_valid) begin
        mask <= ~(pick | (pick - 1'b1));
        out_key <= pick_key;
        out_lid <= pick_lid;
        out_hop <= pick_hop;
      end
    end
  end

  assign idle = !(|busy) && !(|sending) && !out_valid;

endmodule
