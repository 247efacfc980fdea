// Early-replay takes inside the partition, held against the packer's line counts
`timescale 1ns/1ps

module early_probe;

  localparam int BUCKETS = 64;
  localparam int STATE_BITS = 25;
  localparam int COUNT_LOW = 13;

  bin_partition_tb tb ();

  int takes = 0;
  int empty_takes = 0;
  int stale_takes = 0;
  int tie_takes = 0;
  int port_mismatches = 0;
  int verbose = 0;
  int quiet_run = 0;
  int take_cycle = -1;

  initial begin
    if (!$value$plusargs("probe_verbose=%d", verbose)) verbose = 0;
  end

  // The take needs the packer idle for 256 cycles, so no update is in flight
  // behind the state flops and their counts are the ones of that cycle.
  function automatic int packer_lines(int bucket);
    return int'(tb.dut.u_packer.state_q[STATE_BITS * bucket + COUNT_LOW +: 12]);
  endfunction

  always @(posedge tb.core_clk) begin
    int bucket;
    int lines;
    int most;
    int fullest;

    // takes
    if (tb.dut.u_packer.early_valid && tb.dut.u_packer.early_accept) begin
      bucket = int'(tb.dut.u_packer.early_bucket);
      lines = packer_lines(bucket);
      most = 0;
      fullest = 0;
      for (int t = 0; t < BUCKETS; t++) begin
        if (packer_lines(t) > most) begin
          most = packer_lines(t);
          fullest = t;
        end
        if (packer_lines(t) != tb.ring_lines(t)) port_mismatches++;
      end
      takes++;
      if (lines == 0)
        empty_takes++;
      else if (lines < most)
        stale_takes++;
      else if (bucket != fullest)
        tie_takes++;
      take_cycle = tb.core_cycle;
      if (verbose != 0)
        $display("probe: core edge %0d take of bucket %0d with %0d lines, bucket %0d holds %0d, quiet for %0d cycles",
                 tb.core_cycle, bucket, lines, fullest, most, quiet_run);
    end

    // first request behind a take
    if (verbose != 0 && take_cycle >= 0 && tb.mo_valid) begin
      $display("probe: first request %0d cycles after the take, word %08h", tb.core_cycle - take_cycle, tb.mo_data);
      take_cycle = -1;
    end

    // quiet as the testbench sees it
    if ((tb.xi_valid && tb.xi_ready) || tb.mo_valid || tb.mi_valid || tb.mi_q.size() != 0 || tb.lat_q.size() != 0)
      quiet_run = 0;
    else
      quiet_run++;
  end

  final begin
    $display("PROBE early takes %0d, of an empty ring %0d, of a bucket below the fullest %0d, of a later bucket among the fullest %0d",
             takes, empty_takes, stale_takes, tie_takes);
    if (port_mismatches != 0)
      $display("PROBE %0d line counts at the takes differ from the ring contents at the ports", port_mismatches);
  end

endmodule
