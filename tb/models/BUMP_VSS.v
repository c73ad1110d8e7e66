module BUMP_VSS;
endmodule
