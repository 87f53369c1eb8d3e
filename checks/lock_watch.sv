// Bucket lock watch beside the bench

`timescale 1ns/1ps

module lock_watch;

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] held;

  // Probe the in-flight table's valid flops
`ifdef KVS_NETLIST
  // Take each bit from QN, since the scan flops of the netlist have no true output
  assign held[0] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[0]$_DFF_P_ .QN;
  assign held[1] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[1]$_DFF_P_ .QN;
  assign held[2] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[2]$_DFF_P_ .QN;
  assign held[3] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[3]$_DFF_P_ .QN;
  assign held[4] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[4]$_DFF_P_ .QN;
  assign held[5] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[5]$_DFF_P_ .QN;
  assign held[6] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[6]$_DFF_P_ .QN;
  assign held[7] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[7]$_DFF_P_ .QN;
  assign held[8] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[8]$_DFF_P_ .QN;
  assign held[9] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[9]$_DFF_P_ .QN;
  assign held[10] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[10]$_DFF_P_ .QN;
  assign held[11] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[11]$_DFF_P_ .QN;
  assign held[12] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[12]$_DFF_P_ .QN;
  assign held[13] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[13]$_DFF_P_ .QN;
  assign held[14] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[14]$_DFF_P_ .QN;
  assign held[15] = ~kvs_slice_tb.dut.\u_core.u_issue.table_valid[15]$_DFF_P_ .QN;
`else
  assign held = kvs_slice_tb.dut.u_core.u_issue.table_valid;
`endif

  kvs_lock_monitor #(
    .ENTRIES (ENTRIES)
  ) u_monitor (
    .clk   (kvs_slice_tb.clk),
    .rst_n (kvs_slice_tb.rst_n),
    .held  (held)
  );

endmodule
