module gsu_xbar #(
  parameter WIDTH = 56
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [7:0]         src_valid,
  input  wire [23:0]        src_dest,
  input  wire [8*WIDTH-1:0] src_data,
  output wire [63:0]        src_credit,
  output wire [7:0]         dst_valid,
  output wire [8*WIDTH-1:0] dst_data,
  input  wire [7:0]         dst_credit,
  output reg                empty
);

  // crosspoint queue q = 8*dest + src, two entries, head always in head_data
  wire [WIDTH-1:0] head_data [0:63];
  reg  [1:0]       count [0:63];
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
      wire [WIDTH-1:0] in_data;
      wire             head_from_input;
      wire             head_enable;
      wire             tail_enable;
      wire             head_clk;
      wire             tail_clk;
      reg  [WIDTH-1:0] head_q;
      reg  [WIDTH-1:0] tail_q;

      assign in_data = src_data[(q % 8)*WIDTH +: WIDTH];
      assign push[q] = src_valid[q % 8] && (src_dest[(q % 8)*3 +: 3] == INDEX[5:3]);
      assign occupied[q] = (count[q] != 2'd0);

      // only the head clock waits for the arbiter, the data selects and the tail clock do not
      assign head_from_input = count[q] != 2'd2;
      assign head_enable = (push[q] && (count[q] == 2'd0)) || (pop[q] && ((count[q] == 2'd2) || push[q]));
      assign tail_enable = push[q] && (count[q] != 2'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          count[q] <= 2'd0;
        end else if (push[q] != pop[q]) begin
          count[q] <= push[q] ? count[q] + 2'd1 : count[q] - 2'd1;
        end
      end

      // storage flops only see a clock edge when they load
      gsu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      gsu_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_enable),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      always @(posedge head_clk) begin
        head_q <= head_from_input ? in_data : tail_q;
      end

      always @(posedge tail_clk) begin
        tail_q <= in_data;
      end

      assign head_data[q] = head_q;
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

      for (s = 0; s < 8; s = s + 1) begin : g_term
        if (s == 0) begin : g_first
          assign terms[s] = head_data[8*d + s] & {WIDTH{grant[s]}};
        end else begin : g_next
          assign terms[s] = terms[s-1] | (head_data[8*d + s] & {WIDTH{grant[s]}});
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
