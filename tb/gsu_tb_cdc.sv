// the bench with a probe on the configuration crossing, which the ports cannot show
module gsu_tb_cdc;
  import gsu_tb_pkg::*;

  gsu_tb tb ();

  // internal names of the configuration crossing
  wire hold_clk = tb.dut.u_regs.u_config_cdc.hold_clk;
  wire copy_clk = tb.dut.u_regs.u_config_cdc.copy_clk;

  realtime hold_at;
  bit hold_seen;

  initial cdc_probe_on = 1;

  always @(posedge hold_clk) begin
    hold_at = $realtime;
    hold_seen = 1;
  end

  // the copy must come two synchronizer stages after the request, which changes no sooner than the load
  always @(posedge copy_clk) begin
    if (hold_seen && cdc_watch) begin
      real gap;
      gap = $realtime - hold_at;
      cdc_copies++;
      if (gap < cdc_min_gap)
        cdc_min_gap = gap;
      if (gap < cdc_bound_ns) begin
        if (cdc_early < 5)
          fail($sformatf("configuration copied %0.3f ns after its holding registers were loaded, less than %0.2f ns", gap, cdc_bound_ns));
        cdc_early++;
      end
    end
  end

endmodule
