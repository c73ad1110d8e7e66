module gsu_csr_walker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [39:0]  cfg_rowptr_base,
  input  wire [39:0]  cfg_colidx_base,

  input  wire         node_valid,
  output wire         node_ready,
  input  wire [31:0]  node_key,
  input  wire [8:0]   node_lid,
  input  wire         node_hop,

  input  wire         ptr_beat_valid,
  input  wire [7:0]   ptr_beat_tag,
  input  wire         ptr_beat_error,
  input  wire [511:0] beat_data,
  output wire         ptr_unexpected,

  input  wire         ptr_accept_valid,
  input  wire         col_accept_valid,
  input  wire [4:0]   accept_tag,

  input  wire         col_beat_valid,
  input  wire [4:0]   col_beat_row,
  input  wire         col_beat_error,
  output wire [31:0]  col_awaiting,
  output wire [31:0]  col_landed,
  output wire [31:0]  col_error,
  output wire [31:0]  col_lap,
  input  wire         col_free_valid,
  input  wire [4:0]   col_free_row,

  output reg          ptr_ar_valid,
  input  wire         ptr_ar_ready,
  output reg  [39:0]  ptr_ar_addr,
  output reg  [7:0]   ptr_ar_tag,
  output reg          ptr_ar_len,

  output reg          col_ar_valid,
  input  wire         col_ar_ready,
  output reg  [39:0]  col_ar_addr,
  output reg  [7:0]   col_ar_tag,

  output wire         task_valid,
  input  wire         task_ready,
  output wire [31:0]  task_key,
  output wire [8:0]   task_lid,
  output wire         task_hop,
  output wire [24:0]  task_degree,
  output wire [3:0]   task_offset,
  output wire [5:0]   task_row,

  output wire         idle
);

  localparam ROW_FREE = 2'd0;
  localparam ROW_RESERVED = 2'd1;
  localparam ROW_LANDED = 2'd2;
  localparam ROW_ISSUED = 2'd3;
  localparam QUEUE_BITS = 4;
  localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

  // node ring: queued nodes and pointer reads
  reg [31:0] entry_key [0:15];
  reg [8:0]  entry_lid [0:15];
  reg [15:0] entry_hop;
  reg [2:0]  entry_word [0:15];
  reg [15:0] entry_split;
  reg [15:0] entry_half;
  reg [1:0]  entry_reads [0:15];
  reg [15:0] entry_error;
  reg [15:0] entry_done;
  reg [39:0] entry_addr [0:15];
  reg [24:0] entry_degree [0:15];

  reg [4:0] tail;
  reg [4:0] issue_ptr;
  reg [4:0] column_ptr;
  reg       issue_second;

  wire [4:0] ring_count;
  wire       push;
  wire       ptr_issue;
  wire       ptr_ar_free;
  wire [36:0] ptr_sum;
  wire       ptr_split;

  assign ring_count = tail - column_ptr;
  assign node_ready = (ring_count != 5'd16);
  assign push = node_valid && node_ready;
  assign ptr_ar_free = !ptr_ar_valid || ptr_ar_ready;
  assign ptr_issue = (issue_ptr != tail) && ptr_ar_free;
  assign ptr_sum = cfg_rowptr_base[39:3] + {5'd0, entry_key[issue_ptr[3:0]]};
  // a pair across a 4 KB page is read as two single beats, since no burst may cross the page
  assign ptr_split = (ptr_sum[8:0] == 9'h1ff);

  // pointer capture, stage 1
  wire [3:0]  beat_entry;
  wire        beat_known;
  wire        beat_two;
  wire        beat_first;
  wire        beat_done;
  wire [2:0]  beat_word;
  wire [2:0]  beat_word_next;
  reg  [63:0] beat_p0;
  reg  [63:0] beat_p1;
  integer     k;

  // an entry takes beats only while one of its reads is accepted on AR and not yet answered
  assign beat_entry = ptr_beat_tag[3:0];
  assign beat_known = ptr_beat_valid && (ptr_beat_tag[7:4] == 4'd0) && (entry_reads[beat_entry] != 2'd0);
  assign beat_word = entry_word[beat_entry];
  assign beat_word_next = beat_word + 3'd1;
  assign beat_two = (beat_word == 3'd7);
  assign beat_first = beat_two && !entry_half[beat_entry];
  // every beat ends its read but the first of a burst
  assign beat_done = beat_known && !(beat_first && !entry_split[beat_entry]);
  assign ptr_unexpected = ptr_beat_valid && !beat_known;

  always @(*) begin
    beat_p0 = 64'd0;
    beat_p1 = 64'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (beat_word == k[2:0]) begin
        beat_p0 = beat_data[64*k +: 64];
      end
      if (beat_word_next == k[2:0]) begin
        beat_p1 = beat_data[64*k +: 64];
      end
    end
  end

  reg        cap_valid;
  reg [3:0]  cap_entry;
  reg        cap_first;
  reg        cap_two;
  reg        cap_error;
  reg [63:0] cap_p0;
  reg [63:0] cap_p1;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_entry <= 4'd0;
      cap_first <= 1'b0;
      cap_two <= 1'b0;
      cap_error <= 1'b0;
      cap_p0 <= 64'd0;
      cap_p1 <= 64'd0;
    end else begin
      cap_valid <= beat_known;
      if (beat_known) begin
        cap_entry <= beat_entry;
        cap_first <= beat_first;
        cap_two <= beat_two;
        cap_error <= ptr_beat_error;
        cap_p0 <= beat_p0;
        cap_p1 <= beat_p1;
      end
    end
  end

  // pointer capture, stage 2: degree and column address
  wire [63:0] start_ptr;
  wire        start_error;
  wire [64:0] degree_diff;
  wire [24:0] degree_value;
  wire [39:0] column_addr;
  wire        cap_final;

  // the first pointer of a pair waits in the entry's address and degree fields
  assign cap_final = cap_valid && !cap_first;
  assign start_ptr = cap_two ? {entry_degree[cap_entry][23:0], entry_addr[cap_entry]} : cap_p0;
  assign start_error = cap_error || (cap_two && entry_error[cap_entry]);
  assign degree_diff = {1'b0, cap_p1} - {1'b0, start_ptr};
  // a falling pointer pair is taken as an empty list, and scans stop at 2^24 neighbors
  assign degree_value = (start_error || degree_diff[64]) ? 25'd0 :
                        ((|degree_diff[63:24]) ? 25'h1000000 : {1'b0, degree_diff[23:0]});
  assign column_addr = cfg_colidx_base + {start_ptr[37:0], 2'b00};

  // hand-off queue, nodes with column rows reserved or being reserved
  reg [31:0]            queue_key [0:QUEUE_DEPTH-1];
  reg [8:0]             queue_lid [0:QUEUE_DEPTH-1];
  reg [QUEUE_DEPTH-1:0] queue_hop;
  reg [24:0]            queue_degree [0:QUEUE_DEPTH-1];
  reg [3:0]             queue_offset [0:QUEUE_DEPTH-1];
  reg [5:0]             queue_row [0:QUEUE_DEPTH-1];
  reg [QUEUE_BITS:0]    queue_tail;
  reg [QUEUE_BITS:0]    queue_head;

  wire [QUEUE_BITS:0]   queue_count;
  wire                  queue_room;
  wire [QUEUE_BITS-1:0] queue_slot;

  assign queue_count = queue_tail - queue_head;
  assign queue_room = (queue_count != QUEUE_DEPTH);
  assign queue_slot = queue_head[QUEUE_BITS-1:0];

  // column issue, one node at a time in ring order
  reg        col_active;
  reg [33:0] col_block;
  reg [20:0] col_left;
  reg [5:0]  col_tail;
  reg [1:0]  row_state [0:31];
  reg [31:0] row_error;
  reg [31:0] row_lap;

  wire [3:0]  column_slot;
  wire        column_start;
  wire [24:0] column_words;
  wire [20:0] column_beats;
  wire        col_ar_free;
  wire        col_issue;

  assign column_slot = column_ptr[3:0];
  assign column_start = !col_active && (column_ptr != tail) && entry_done[column_slot] && queue_room;
  assign column_words = {21'd0, entry_addr[column_slot][5:2]} + entry_degree[column_slot] + 25'd15;
  assign column_beats = (entry_degree[column_slot] == 25'd0) ? 21'd0 : column_words[24:4];
  assign col_ar_free = !col_ar_valid || col_ar_ready;
  assign col_issue = col_active && (row_state[col_tail[4:0]] == ROW_FREE) && col_ar_free;

  // hand-off in queue order, empty nodes never enter the queue
  wire queue_push;
  wire retire;

  assign queue_push = column_start && (entry_degree[column_slot] != 25'd0);
  assign task_valid = (queue_count != {(QUEUE_BITS+1){1'b0}});
  assign retire = task_valid && task_ready;
  assign task_key = queue_key[queue_slot];
  assign task_lid = queue_lid[queue_slot];
  assign task_hop = queue_hop[queue_slot];
  assign task_degree = queue_degree[queue_slot];
  assign task_offset = queue_offset[queue_slot];
  assign task_row = queue_row[queue_slot];

  // ring registers
  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      issue_ptr <= 5'd0;
      column_ptr <= 5'd0;
      issue_second <= 1'b0;
      entry_hop <= 16'd0;
      entry_split <= 16'd0;
      entry_half <= 16'd0;
      entry_error <= 16'd0;
      entry_done <= 16'd0;
      for (k = 0; k < 16; k = k + 1) begin
        entry_key[k] <= 32'd0;
        entry_lid[k] <= 9'd0;
        entry_word[k] <= 3'd0;
        entry_reads[k] <= 2'd0;
        entry_addr[k] <= 40'd0;
        entry_degree[k] <= 25'd0;
      end
    end else begin
      if (push) begin
        entry_key[tail[3:0]] <= node_key;
        entry_lid[tail[3:0]] <= node_lid;
        entry_hop[tail[3:0]] <= node_hop;
        entry_error[tail[3:0]] <= 1'b0;
        entry_done[tail[3:0]] <= 1'b0;
        tail <= tail + 5'd1;
      end

      if (ptr_issue && !issue_second) begin
        entry_word[issue_ptr[3:0]] <= ptr_sum[2:0];
        entry_split[issue_ptr[3:0]] <= ptr_split;
        entry_half[issue_ptr[3:0]] <= 1'b0;
      end
      if (ptr_issue) begin
        issue_second <= ptr_split && !issue_second;
        if (!ptr_split || issue_second) begin
          issue_ptr <= issue_ptr + 5'd1;
        end
      end

      // reads of each entry accepted on AR and not yet answered
      for (k = 0; k < 16; k = k + 1) begin
        if ((ptr_accept_valid && (accept_tag[3:0] == k[3:0])) && !(beat_done && (beat_entry == k[3:0]))) begin
          entry_reads[k] <= entry_reads[k] + 2'd1;
        end else if (!(ptr_accept_valid && (accept_tag[3:0] == k[3:0])) && beat_done && (beat_entry == k[3:0])) begin
          entry_reads[k] <= entry_reads[k] - 2'd1;
        end
      end
      if (beat_known && beat_first) begin
        entry_half[beat_entry] <= 1'b1;
      end

      if (cap_valid && cap_first) begin
        entry_addr[cap_entry] <= cap_p0[39:0];
        entry_degree[cap_entry] <= {1'b0, cap_p0[63:40]};
        entry_error[cap_entry] <= cap_error;
      end
      if (cap_final) begin
        entry_addr[cap_entry] <= column_addr;
        entry_degree[cap_entry] <= degree_value;
        entry_done[cap_entry] <= 1'b1;
      end

      if (column_start) begin
        column_ptr <= column_ptr + 5'd1;
      end
    end
  end

  // hand-off queue registers
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= {(QUEUE_BITS+1){1'b0}};
      queue_head <= {(QUEUE_BITS+1){1'b0}};
      queue_hop <= {QUEUE_DEPTH{1'b0}};
      for (k = 0; k < QUEUE_DEPTH; k = k + 1) begin
        queue_key[k] <= 32'd0;
        queue_lid[k] <= 9'd0;
        queue_degree[k] <= 25'd0;
        queue_offset[k] <= 4'd0;
        queue_row[k] <= 6'd0;
      end
    end else begin
      if (queue_push) begin
        queue_key[queue_tail[QUEUE_BITS-1:0]] <= entry_key[column_slot];
        queue_lid[queue_tail[QUEUE_BITS-1:0]] <= entry_lid[column_slot];
        queue_hop[queue_tail[QUEUE_BITS-1:0]] <= entry_hop[column_slot];
        queue_degree[queue_tail[QUEUE_BITS-1:0]] <= entry_degree[column_slot];
        queue_offset[queue_tail[QUEUE_BITS-1:0]] <= entry_addr[column_slot][5:2];
        queue_row[queue_tail[QUEUE_BITS-1:0]] <= col_tail;
        queue_tail <= queue_tail + {{QUEUE_BITS{1'b0}}, 1'b1};
      end

      if (retire) begin
        queue_head <= queue_head + {{QUEUE_BITS{1'b0}}, 1'b1};
      end
    end
  end

  // pointer read request
  always @(posedge clk) begin
    if (!rst_n) begin
      ptr_ar_valid <= 1'b0;
      ptr_ar_addr <= 40'd0;
      ptr_ar_tag <= 8'd0;
      ptr_ar_len <= 1'b0;
    end else if (ptr_ar_free) begin
      ptr_ar_valid <= ptr_issue;
      if (ptr_issue && issue_second) begin
        ptr_ar_addr <= {ptr_ar_addr[39:6] + 34'd1, 6'd0};
        ptr_ar_len <= 1'b0;
      end else if (ptr_issue) begin
        ptr_ar_addr <= {ptr_sum[36:3], 6'd0};
        ptr_ar_tag <= {4'd0, issue_ptr[3:0]};
        ptr_ar_len <= (ptr_sum[2:0] == 3'd7) && !ptr_split;
      end
    end
  end

  // column beat requests and landing rows
  always @(posedge clk) begin
    if (!rst_n) begin
      col_active <= 1'b0;
      col_block <= 34'd0;
      col_left <= 21'd0;
      col_tail <= 6'd0;
      col_ar_valid <= 1'b0;
      col_ar_addr <= 40'd0;
      col_ar_tag <= 8'd0;
      row_error <= 32'd0;
      row_lap <= 32'd0;
      for (k = 0; k < 32; k = k + 1) begin
        row_state[k] <= ROW_FREE;
      end
    end else begin
      if (column_start) begin
        col_active <= (entry_degree[column_slot] != 25'd0);
        col_block <= entry_addr[column_slot][39:6];
        col_left <= column_beats;
      end else if (col_issue) begin
        col_block <= col_block + 34'd1;
        col_left <= col_left - 21'd1;
        if (col_left == 21'd1) begin
          col_active <= 1'b0;
        end
      end

      if (col_ar_free) begin
        col_ar_valid <= col_issue;
        if (col_issue) begin
          col_ar_addr <= {col_block, 6'd0};
          col_ar_tag <= {3'b111, col_tail[4:0]};
        end
      end

      if (col_issue) begin
        row_state[col_tail[4:0]] <= ROW_RESERVED;
        row_lap[col_tail[4:0]] <= col_tail[5];
        col_tail <= col_tail + 6'd1;
      end
      if (col_accept_valid && (row_state[accept_tag[4:0]] == ROW_RESERVED)) begin
        row_state[accept_tag[4:0]] <= ROW_ISSUED;
      end
      if (col_beat_valid && (row_state[col_beat_row] == ROW_ISSUED)) begin
        row_state[col_beat_row] <= ROW_LANDED;
        row_error[col_beat_row] <= col_beat_error;
      end
      if (col_free_valid) begin
        row_state[col_free_row] <= ROW_FREE;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_row
      assign col_awaiting[g] = (row_state[g] == ROW_ISSUED);
      assign col_landed[g] = (row_state[g] == ROW_LANDED);
    end
  endgenerate
  assign col_error = row_error;
  assign col_lap = row_lap;

  assign idle = (tail == column_ptr) && !task_valid && !col_active && !ptr_ar_valid && !col_ar_valid && !cap_valid;

endmodule
