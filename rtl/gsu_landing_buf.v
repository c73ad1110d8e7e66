module gsu_landing_buf #(
  parameter NUM_LOADERS = 2
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire [39:0]              cfg_feat_base,

  input  wire                     beat_valid,
  input  wire [7:0]               beat_row,
  input  wire [511:0]             beat_data,
  input  wire [31:0]              col_awaiting,
  output wire                     beat_unexpected,
  input  wire                     beat_in_flight,

  input  wire                     fetch_valid,
  output wire                     fetch_ready,
  input  wire [31:0]              fetch_key,
  input  wire [8:0]               fetch_lid,

  output reg                      feat_ar_valid,
  input  wire                     feat_ar_ready,
  output reg  [39:0]              feat_ar_addr,
  output reg  [7:0]               feat_ar_tag,

  input  wire [NUM_LOADERS-1:0]   load_req,
  input  wire [5*NUM_LOADERS-1:0] load_row,
  output wire [NUM_LOADERS-1:0]   load_grant,
  output wire [511:0]             read_data,
  output wire                     col_free_valid,
  output wire [4:0]               col_free_row,

  input  wire                     drain_credit_return,
  output reg                      drain_valid,
  output reg  [8:0]               drain_lid,

  output wire                     feat_idle
);

  localparam FEAT_ROWS = 224;
  localparam GROUPS = 14;

  reg [FEAT_ROWS-1:0] pending;
  reg [FEAT_ROWS-1:0] full;
  reg [8:0]           tag [0:FEAT_ROWS-1];
  reg [7:0]           rows_used;
  // one place per slice in the top's feature merge
  localparam [1:0] FEAT_CREDITS = 2'd1;

  reg [1:0]           drain_credits;
  integer             k;
  integer             m;

  // beat write
  wire       beat_feature;
  wire [7:0] beat_feature_row;
  wire       beat_expected;
  wire       write;

  // column rows never index the feature state, so no read falls past its end
  assign beat_feature = (beat_row < 8'd224);
  assign beat_feature_row = beat_feature ? beat_row : 8'd0;
  // a row reserved for a read takes beats only once the read has passed the AR handshake
  assign beat_expected = beat_feature ?
    (pending[beat_feature_row] && !beat_in_flight && !(feat_ar_valid && (feat_ar_tag == beat_row))) :
    col_awaiting[beat_row[4:0]];
  assign write = beat_valid && beat_expected;
  assign beat_unexpected = beat_valid && !beat_expected;

  // row allocation, pointer sweep with one candidate
  reg  [7:0] sweep;
  reg        candidate_valid;
  reg  [7:0] candidate_row;
  wire       sweep_free;
  wire       feat_ar_free;
  wire       take;

  wire [7:0] sweep_row;

  // the sweep and the drain pick stay below 224; the guards only make that visible to the tools
  assign sweep_row = (sweep < 8'd224) ? sweep : 8'd0;
  assign sweep_free = !pending[sweep_row] && !full[sweep_row];
  assign feat_ar_free = !feat_ar_valid || feat_ar_ready;
  assign fetch_ready = candidate_valid && feat_ar_free;
  assign take = fetch_valid && fetch_ready;

  // drain pick, stage 1 per group of 16 rows
  reg  [GROUPS-1:0] group_any;
  reg  [3:0]        group_first [0:GROUPS-1];
  reg               pick_valid;
  reg  [3:0]        pick_group;
  reg  [3:0]        pick_index;
  wire [7:0]        pick_row;

  always @(*) begin
    pick_valid = 1'b0;
    pick_group = 4'd0;
    pick_index = 4'd0;
    for (k = GROUPS - 1; k >= 0; k = k - 1) begin
      if (group_any[k]) begin
        pick_valid = 1'b1;
        pick_group = k[3:0];
        pick_index = group_first[k];
      end
    end
  end
  assign pick_row = {pick_group, pick_index};

  // read port: contexts and drain alternate under contention
  reg                    drain_first;
  reg  [NUM_LOADERS-1:0] load_pick;
  reg  [4:0]             load_pick_row;
  wire                   any_load;
  wire                   drain_req;
  wire                   drain_go;
  wire                   load_go;
  wire                   read_free;

  always @(*) begin
    load_pick = {NUM_LOADERS{1'b0}};
    load_pick_row = 5'd0;
    for (k = NUM_LOADERS - 1; k >= 0; k = k - 1) begin
      if (load_req[k]) begin
        load_pick = {NUM_LOADERS{1'b0}};
        load_pick[k] = 1'b1;
        load_pick_row = load_row[5*k +: 5];
      end
    end
  end

  // any beat of this slice blocks the read, which keeps the check off the grant path
  assign read_free = !beat_valid;
  assign any_load = |load_req;
  assign drain_req = pick_valid && ((drain_credits != 2'd0) || drain_credit_return);
  assign drain_go = read_free && drain_req && (drain_first || !any_load);
  assign load_go = read_free && any_load && !drain_go;
  assign load_grant = load_go ? load_pick : {NUM_LOADERS{1'b0}};
  assign col_free_valid = load_go;
  assign col_free_row = load_pick_row;

  // memories
  wire        ram_enable;
  wire [7:0]  ram_address;

  // a beat holds the port whether or not it is expected, which keeps the row lookup off the address
  assign ram_enable = beat_valid || drain_go || load_go;
  assign ram_address = beat_valid ? beat_row : (drain_go ? pick_row : {3'b111, load_pick_row});

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_ram
      gsu_sram_256x128 u_ram (
        .clk          (clk),
        .chip_enable  (ram_enable),
        .write_enable (write),
        .address      (ram_address),
        .write_data   (beat_data[128*g +: 128]),
        .read_data    (read_data[128*g +: 128])
      );
    end
  endgenerate

  // row state
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= {FEAT_ROWS{1'b0}};
      full <= {FEAT_ROWS{1'b0}};
      rows_used <= 8'd0;
      sweep <= 8'd0;
      candidate_valid <= 1'b0;
      candidate_row <= 8'd0;
      drain_first <= 1'b0;
      drain_credits <= FEAT_CREDITS;
      drain_valid <= 1'b0;
      drain_lid <= 9'd0;
      for (k = 0; k < FEAT_ROWS; k = k + 1) begin
        tag[k] <= 9'd0;
      end
    end else begin
      if (!candidate_valid || take) begin
        sweep <= (sweep == FEAT_ROWS - 1) ? 8'd0 : sweep + 8'd1;
        candidate_valid <= sweep_free;
        candidate_row <= sweep;
      end

      if (take) begin
        pending[candidate_row] <= 1'b1;
        tag[candidate_row] <= fetch_lid;
      end
      if (write && beat_feature) begin
        pending[beat_feature_row] <= 1'b0;
        full[beat_feature_row] <= 1'b1;
      end
      if (drain_go) begin
        full[pick_row] <= 1'b0;
      end

      if (take && !drain_go) begin
        rows_used <= rows_used + 8'd1;
      end else if (drain_go && !take) begin
        rows_used <= rows_used - 8'd1;
      end

      if (drain_go) begin
        drain_first <= 1'b0;
      end else if (load_go && drain_req) begin
        drain_first <= 1'b1;
      end

      if (drain_go && !drain_credit_return) begin
        drain_credits <= drain_credits - 2'd1;
      end else if (!drain_go && drain_credit_return) begin
        drain_credits <= drain_credits + 2'd1;
      end

      drain_valid <= drain_go;
      if (drain_go) begin
        drain_lid <= tag[(pick_row < 8'd224) ? pick_row : 8'd0];
      end
    end
  end

  // drain pick, group summary excludes the row drained this cycle
  reg [FEAT_ROWS-1:0] full_left;
  reg [GROUPS-1:0]    group_any_next;
  reg [3:0]           group_first_next [0:GROUPS-1];

  always @(*) begin
    full_left = full;
    if (drain_go) begin
      full_left[pick_row] = 1'b0;
    end
    for (k = 0; k < GROUPS; k = k + 1) begin
      group_any_next[k] = |full_left[16*k +: 16];
      group_first_next[k] = 4'd0;
      for (m = 15; m >= 0; m = m - 1) begin
        if (full_left[16*k + m]) begin
          group_first_next[k] = m[3:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      group_any <= {GROUPS{1'b0}};
      for (k = 0; k < GROUPS; k = k + 1) begin
        group_first[k] <= 4'd0;
      end
    end else begin
      group_any <= group_any_next;
      for (k = 0; k < GROUPS; k = k + 1) begin
        group_first[k] <= group_first_next[k];
      end
    end
  end

  // feature read request
  always @(posedge clk) begin
    if (!rst_n) begin
      feat_ar_valid <= 1'b0;
      feat_ar_addr <= 40'd0;
      feat_ar_tag <= 8'd0;
    end else if (feat_ar_free) begin
      feat_ar_valid <= take;
      if (take) begin
        feat_ar_addr <= cfg_feat_base + {2'd0, fetch_key, 6'd0};
        feat_ar_tag <= candidate_row;
      end
    end
  end

  assign feat_idle = (rows_used == 8'd0) && !feat_ar_valid && !drain_valid;

endmodule
