// TDO watch beside the bench

`timescale 1ns/1ps

module tdo_watch;

  int edges = 0;
  int unknown = 0;
  bit fell = 0;

  // TDO must be 0 or 1 on every rising TCK edge once trst_n is high and TCK has fallen
  always @(negedge kvs_slice_tb.tck) fell = kvs_slice_tb.trst_n === 1'b1;

  always @(posedge kvs_slice_tb.tck) if (fell && kvs_slice_tb.trst_n === 1'b1) begin
    edges++;
    if ($isunknown(kvs_slice_tb.tdo)) begin
      unknown++;
      if (unknown <= 5) $display("tdo-watch: tdo is %b at %0.3f ns", kvs_slice_tb.tdo, $realtime);
    end
  end

  final begin
    if (unknown == 0) $display("tdo-watch: tdo known on all %0d TCK edges", edges);
    else $display("tdo-watch: FAIL, tdo unknown on %0d of %0d TCK edges", unknown, edges);
  end

endmodule
