rtl/gsu_clock_gate.v
tb/models/ICGx1_ASAP7_75t_L.v
rtl/gsu_rr_arbiter.v
rtl/gsu_xbar.v
tb/unit/gsu_xbar_tb.sv
