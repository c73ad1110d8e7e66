module BUMP_VDD;
endmodule
