// the bench with probes on both bus crossings, which the ports cannot show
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
    hold_loads++;
  end

  always @(tb.dut.u_regs.reg_enable) begin
    core_enable = tb.dut.u_regs.reg_enable === 1'b1;
    if (core_enable) begin
      enable_rises++;
      enable_rise_at = $realtime;
    end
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

  // last rising edge of each clock
  realtime clk_at;
  realtime hclk_at;

  always @(posedge tb.clk)
    clk_at = $realtime;

  always @(posedge tb.hclk)
    hclk_at = $realtime;

  // what leaves a crossing may change only at a rising edge of the clock that reads it
  function automatic void edge_seen(int k);
    realtime at;
    if (!edge_watch)
      return;
    at = edge_clock[k] == "hclk" ? hclk_at : clk_at;
    edge_changes[k]++;
    if ($realtime != at) begin
      if (edge_stray[k] < 3)
        fail($sformatf("%s changed at %0.3f ns, %0.0f ps after the last rising %s edge", edge_name[k], $realtime,
                       1000.0 * ($realtime - at), edge_clock[k]));
      edge_stray[k]++;
    end
  endfunction

  initial begin
    edge_name = '{"u_config_cdc.dst_valid", "reg_valid", "reg_enable", "u_config_cdc.capture",
                  "u_status_cdc.dst_current", "status_view", "u_status_cdc.capture"};
    edge_clock = '{"clk", "clk", "clk", "clk", "hclk", "hclk", "hclk"};
  end

  always @(tb.dut.u_regs.u_config_cdc.dst_valid)
    edge_seen(0);
  always @(tb.dut.u_regs.reg_valid)
    edge_seen(1);
  always @(tb.dut.u_regs.reg_enable)
    edge_seen(2);
  always @(tb.dut.u_regs.u_config_cdc.capture)
    edge_seen(3);
  always @(tb.dut.u_regs.u_status_cdc.dst_current)
    edge_seen(4);
  always @(tb.dut.u_regs.status_view)
    edge_seen(5);
  always @(tb.dut.u_regs.u_status_cdc.capture)
    edge_seen(6);

  // time at which the core reset reaches the top's distribution register
  always @(negedge tb.dut.core_rst_n[8])
    core_reset_at = $realtime;

endmodule
