module gsu_hash (
  input  wire [31:0] id,
  output wire [10:0] hash
);

  wire [31:0] mix_a;
  wire [31:0] mix_b;

  assign mix_a = id ^ {id[12:0], id[31:13]} ^ {id[22:0], id[31:23]};
  assign mix_b = mix_a ^ {mix_a[6:0], mix_a[31:7]} ^ {mix_a[16:0], mix_a[31:17]};
  assign hash = mix_b[10:0];

endmodule
