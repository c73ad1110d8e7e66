module gsu_xbar #(
  parameter WIDTH = 50
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [7:0]         src_valid,
  input  wire [23:0]        src_dest,
  input  wire [8*WIDTH-1:0] src_data,
  output wire [63:0]        src_credit,
  output wire [7:0]         dst_valid,
  output wire [23:0]        dst_source,
  output wire [8*WIDTH-1:0] dst_data,
  input  wire [7:0]         dst_credit,
  output reg                empty
);

  // crosspoint queue q = 8*dest + src, two entries and a head pointer
  reg  [63:0]      held0;
  reg  [63:0]      held1;
  reg  [63:0]      head;
  wire [WIDTH-1:0] entry0 [0:63];
  wire [WIDTH-1:0] entry1 [0:63];
  wire [63:0]      push;
  wire [63:0]      pop;
  wire [63:0]      occupied;

  reg  [2:0]       dst_credits [0:7];
  wire [7:0]       dst_ready;
  wire [7:0]       dst_full_credit;

  genvar q;
  genvar d;
  genvar s;

  // crosspoint queues
  generate
    for (q = 0; q < 64; q = q + 1) begin : g_queue
      localparam [5:0] INDEX = q[5:0];
      wire             target;
      wire             entry0_clk;
      wire             entry1_clk;
      reg  [WIDTH-1:0] entry0_q;
      reg  [WIDTH-1:0] entry1_q;

      assign push[q] = src_valid[q % 8] && (src_dest[(q % 8)*3 +: 3] == INDEX[5:3]);
      assign occupied[q] = held0[q] || held1[q];

      // a write goes behind the head, or to the head when the queue is empty
      assign target = head[q] ^ occupied[q];

      always @(posedge clk) begin
        if (!rst_n) begin
          held0[q] <= 1'b0;
          held1[q] <= 1'b0;
          head[q] <= 1'b0;
        end else begin
          if (push[q] && !target) begin
            held0[q] <= 1'b1;
          end else if (pop[q] && !head[q]) begin
            held0[q] <= 1'b0;
          end
          if (push[q] && target) begin
            held1[q] <= 1'b1;
          end else if (pop[q] && head[q]) begin
            held1[q] <= 1'b0;
          end
          if (pop[q]) begin
            head[q] <= !head[q];
          end
        end
      end

      // entries see a clock edge only when written
      gsu_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push[q] && !target),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
      );

      gsu_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push[q] && target),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk) begin
        entry0_q <= src_data[(q % 8)*WIDTH +: WIDTH];
      end

      always @(posedge entry1_clk) begin
        entry1_q <= src_data[(q % 8)*WIDTH +: WIDTH];
      end

      assign entry0[q] = entry0_q;
      assign entry1[q] = entry1_q;
    end
  endgenerate

  // output arbiter, mux and credits per destination
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_dest
      wire [7:0]       grant;
      wire [WIDTH-1:0] terms [0:7];

      assign dst_ready[d] = (dst_credits[d] != 3'd0);
      assign dst_full_credit[d] = (dst_credits[d] == 3'd4);

      gsu_rr_arbiter #(.WIDTH(8)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (occupied[8*d +: 8] & {8{dst_ready[d]}}),
        .advance (1'b1),
        .grant   (grant)
      );

      assign pop[8*d +: 8] = grant;
      assign dst_valid[d] = |grant;
      assign dst_source[3*d +: 3] = {|grant[7:4], |{grant[7:6], grant[3:2]}, |{grant[7], grant[5], grant[3], grant[1]}};

      for (s = 0; s < 8; s = s + 1) begin : g_term
        wire [WIDTH-1:0] pick;

        assign pick = (entry0[8*d + s] & {WIDTH{grant[s] && !head[8*d + s]}}) |
                      (entry1[8*d + s] & {WIDTH{grant[s] && head[8*d + s]}});
        if (s == 0) begin : g_first
          assign terms[s] = pick;
        end else begin : g_next
          assign terms[s] = terms[s-1] | pick;
        end
        assign src_credit[8*s + d] = grant[s];
      end

      assign dst_data[d*WIDTH +: WIDTH] = terms[7];

      always @(posedge clk) begin
        if (!rst_n) begin
          dst_credits[d] <= 3'd4;
        end else if (dst_credit[d] != dst_valid[d]) begin
          dst_credits[d] <= dst_credit[d] ? dst_credits[d] + 3'd1 : dst_credits[d] - 3'd1;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !(|occupied) && !(|src_valid) && (&dst_full_credit);
    end
  end

endmodule
