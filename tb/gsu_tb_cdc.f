-f tb/gsu_tb.f
tb/gsu_tb_cdc.sv
