module gsu_remap_wbuf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        push,
  input  wire [6:0]  push_set,
  input  wire        push_way,
  input  wire [31:0] push_key,
  input  wire [1:0]  push_level,
  input  wire        pop,
  output wire [2:0]  count,
  output wire [6:0]  head_set,
  output wire        head_way,
  output wire [31:0] head_key,
  output wire [1:0]  head_level,
  input  wire [6:0]  search_set,
  input  wire [31:0] search_key,
  output reg  [1:0]  search_hit,
  output reg  [1:0]  search_match,
  output reg  [3:0]  search_level
);

  reg [2:0]  fill;
  reg [6:0]  entry_set   [0:3];
  reg        entry_way   [0:3];
  reg [31:0] entry_key   [0:3];
  reg [1:0]  entry_level [0:3];

  wire [3:0] occupied;
  wire [2:0] write_slot;
  integer    slot;

  assign occupied[0] = fill != 3'd0;
  assign occupied[1] = fill > 3'd1;
  assign occupied[2] = fill > 3'd2;
  assign occupied[3] = fill > 3'd3;

  // a drain shifts every entry toward slot 0
  assign write_slot = fill - {2'b00, pop};

  always @(posedge clk) begin
    if (!rst_n || flush)
      fill <= 3'd0;
    else
      fill <= fill + {2'b00, push} - {2'b00, pop};
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_slot
      localparam [2:0] SLOT = g;
      if (g < 3) begin : g_shift
        always @(posedge clk) begin
          if (push && write_slot == SLOT) begin
            entry_set[g]   <= push_set;
            entry_way[g]   <= push_way;
            entry_key[g]   <= push_key;
            entry_level[g] <= push_level;
          end else if (pop) begin
            entry_set[g]   <= entry_set[g+1];
            entry_way[g]   <= entry_way[g+1];
            entry_key[g]   <= entry_key[g+1];
            entry_level[g] <= entry_level[g+1];
          end
        end
      end else begin : g_last
        always @(posedge clk) begin
          if (push && write_slot == SLOT) begin
            entry_set[g]   <= push_set;
            entry_way[g]   <= push_way;
            entry_key[g]   <= push_key;
            entry_level[g] <= push_level;
          end
        end
      end
    end
  endgenerate

  assign count      = fill;
  assign head_set   = entry_set[0];
  assign head_way   = entry_way[0];
  assign head_key   = entry_key[0];
  assign head_level = entry_level[0];

  // search, the newest entry of a slot wins
  always @* begin
    search_hit   = 2'b00;
    search_match = 2'b00;
    search_level = 4'b0000;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (occupied[slot] && entry_set[slot] == search_set) begin
        if (entry_way[slot]) begin
          search_hit[1]     = 1'b1;
          search_match[1]   = entry_key[slot] == search_key;
          search_level[3:2] = entry_level[slot];
        end else begin
          search_hit[0]     = 1'b1;
          search_match[0]   = entry_key[slot] == search_key;
          search_level[1:0] = entry_level[slot];
        end
      end
    end
  end

endmodule
