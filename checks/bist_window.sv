// BIST activity window

`timescale 1ns/1ps

module bist_window;
  string vcd_file = "bist.vcd";
  realtime last_update;
  realtime last_capture;

  // Dump the slice's nets from the update that starts the March run to the capture of the first poll after it,
  // the bench's own March start and end
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    wait (kvs_slice_tb.host.bist_pending);
    last_update = kvs_slice_tb.tap.update_time;
    wait (kvs_slice_tb.tap.update_time != last_update);
    $display("bist-window: start at %0.3f ns, core cycle %0d", $realtime, kvs_slice_tb.host.cycles);
    $dumpvars(1, kvs_slice_tb.dut);
    last_capture = kvs_slice_tb.tap.capture_time;
    wait (kvs_slice_tb.tap.capture_time != last_capture);
    $dumpoff;
    $dumpflush;
    $display("bist-window: end at %0.3f ns, core cycle %0d", $realtime, kvs_slice_tb.host.cycles);
  end
endmodule
