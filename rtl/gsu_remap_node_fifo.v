module gsu_remap_node_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push_first,
  input  wire [44:0] first_data,
  input  wire        push_second,
  input  wire [44:0] second_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [44:0] out_data,
  output wire        empty
);

  reg [44:0] entry [0:7];
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;
  reg [3:0]  fill;

  wire       pop;
  wire [2:0] second_ptr;

  assign pop        = out_valid & out_ready;
  assign second_ptr = write_ptr + 3'd1;

  // second push only together with the first
  always @(posedge clk) begin
    if (push_first)
      entry[write_ptr] <= first_data;
    if (push_second)
      entry[second_ptr] <= second_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      fill      <= 4'd0;
    end else begin
      write_ptr <= write_ptr + {2'b00, push_first} + {2'b00, push_second};
      read_ptr  <= read_ptr + {2'b00, pop};
      fill      <= fill + {3'b000, push_first} + {3'b000, push_second} - {3'b000, pop};
    end
  end

  assign out_valid = fill != 4'd0;
  assign out_data  = entry[read_ptr];
  assign empty     = fill == 4'd0;

endmodule
