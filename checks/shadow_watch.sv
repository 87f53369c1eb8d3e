// Collar shadow watch beside the bench

`timescale 1ns/1ps

module shadow_watch;

  // Watch the shadow registers of every collar
  kvs_shadow_monitor #(
    .WIDTH  (256),
    .COLLAR ("u_key_mem_0")
  ) u_key_mem_0 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_key_mem_0.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_key_mem_0.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_key_mem_0.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (256),
    .COLLAR ("u_key_mem_1")
  ) u_key_mem_1 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_key_mem_1.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_key_mem_1.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_key_mem_1.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (256),
    .COLLAR ("u_key_mem_2")
  ) u_key_mem_2 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_key_mem_2.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_key_mem_2.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_key_mem_2.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (256),
    .COLLAR ("u_key_mem_3")
  ) u_key_mem_3 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_key_mem_3.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_key_mem_3.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_key_mem_3.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (64),
    .COLLAR ("u_meta_mem_0")
  ) u_meta_mem_0 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_meta_mem_0.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_meta_mem_0.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_meta_mem_0.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (64),
    .COLLAR ("u_meta_mem_1")
  ) u_meta_mem_1 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_meta_mem_1.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_meta_mem_1.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_meta_mem_1.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (64),
    .COLLAR ("u_meta_mem_2")
  ) u_meta_mem_2 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_meta_mem_2.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_meta_mem_2.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_meta_mem_2.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (64),
    .COLLAR ("u_meta_mem_3")
  ) u_meta_mem_3 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_meta_mem_3.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_meta_mem_3.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_meta_mem_3.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (128),
    .COLLAR ("u_bucket_mem_0")
  ) u_bucket_mem_0 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_bucket_mem_0.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (128),
    .COLLAR ("u_bucket_mem_1")
  ) u_bucket_mem_1 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_bucket_mem_1.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (128),
    .COLLAR ("u_bucket_mem_2")
  ) u_bucket_mem_2 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_bucket_mem_2.u_collar.bypass_match_q)
  );

  kvs_shadow_monitor #(
    .WIDTH  (128),
    .COLLAR ("u_bucket_mem_3")
  ) u_bucket_mem_3 (
    .clk       (kvs_slice_tb.clk),
    .rst_n     (kvs_slice_tb.rst_n),
    .scan_mode (kvs_slice_tb.scan_mode),
    .scan_en   (kvs_slice_tb.scan_en),
    .addr      (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.bypass_addr_q),
    .data      (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.bypass_data_q),
    .match     (kvs_slice_tb.dut.u_bucket_mem_3.u_collar.bypass_match_q)
  );

  // Give the verdict over all collars
  final begin
    int changes [12];
    int failing;
    changes = '{
      u_key_mem_0.changes,
      u_key_mem_1.changes,
      u_key_mem_2.changes,
      u_key_mem_3.changes,
      u_meta_mem_0.changes,
      u_meta_mem_1.changes,
      u_meta_mem_2.changes,
      u_meta_mem_3.changes,
      u_bucket_mem_0.changes,
      u_bucket_mem_1.changes,
      u_bucket_mem_2.changes,
      u_bucket_mem_3.changes
    };
    failing = 0;
    foreach (changes[collar]) if (changes[collar] != 0) failing++;
    if (u_key_mem_0.samples == 0)
      $display("shadow-watch: FAIL, no clk cycle in service was sampled");
    else if (failing != 0)
      $display("shadow-watch: FAIL, shadow registers of %0d of 12 collars changed in service", failing);
    else
      $display("shadow-watch: PASS, shadow registers of all 12 collars held over %0d cycles in service",
               u_key_mem_0.samples);
  end

endmodule
