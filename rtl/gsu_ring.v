module gsu_ring (
  input  wire         clk,
  input  wire [527:0] ring_in,
  output wire [527:0] ring_out
);

  wire [527:0] entry_n;
  wire [527:0] middle_q;
  wire [527:0] exit_n;

  // no reset, the ring keeps running through both resets
  // entry and exit hold inverted data, which suits flops with an inverted output
  gsu_ring_stage #(.WIDTH(528)) u_ring_entry (
    .clk (clk),
    .d   (~ring_in),
    .q   (entry_n)
  );

  gsu_ring_stage #(.WIDTH(528)) u_ring_middle (
    .clk (clk),
    .d   (~entry_n),
    .q   (middle_q)
  );

  gsu_ring_stage #(.WIDTH(528)) u_ring_exit (
    .clk (clk),
    .d   (~middle_q),
    .q   (exit_n)
  );

  assign ring_out = ~exit_n;

endmodule
