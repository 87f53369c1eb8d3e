// Workload activity window

module power_window;
  string vcd_file = "activity.vcd";
  int warmup = 8000;

  // Dump the slice's nets from the measured-window marker until the host stops its traffic
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("warmup=%d", warmup));
    $dumpfile(vcd_file);
    wait (kvs_slice_tb.host.traffic_on && kvs_slice_tb.host.accepted >= warmup);
    @(posedge kvs_slice_tb.clk);
    $display("power-window: start at %0t, host cycle %0d", $time, kvs_slice_tb.host.cycles);
    $dumpvars(1, kvs_slice_tb.dut);
    wait (!kvs_slice_tb.host.traffic_on);
    @(posedge kvs_slice_tb.clk);
    $dumpoff;
    $dumpflush;
    $display("power-window: end at %0t, host cycle %0d", $time, kvs_slice_tb.host.cycles);
  end
endmodule
