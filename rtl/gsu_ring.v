module gsu_ring (
  input  wire         clk,
  input  wire [527:0] ring_in,
  output wire [527:0] ring_out
);

  wire [527:0] entry_q;
  wire [527:0] middle_q;

  // no reset, the ring keeps running through both resets
  gsu_ring_stage #(.WIDTH(528)) u_ring_entry (
    .clk (clk),
    .d   (ring_in),
    .q   (entry_q)
  );

  gsu_ring_stage #(.WIDTH(528)) u_ring_middle (
    .clk (clk),
    .d   (entry_q),
    .q   (middle_q)
  );

  gsu_ring_stage #(.WIDTH(528)) u_ring_exit (
    .clk (clk),
    .d   (middle_q),
    .q   (ring_out)
  );

endmodule
