// Top bench with a VCD of the design over the full-load and stall intervals,
// for scripts/stall_power.sh
`timescale 1ns/1ps

module phmm_power_tb;

  phmm_tb bench ();

  string dump_file;
  real   full_load_start;
  real   full_load_end;
  real   stall_start;
  real   stall_end;

  // Without +dump_file the bench runs as it is, to find the intervals.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("full_load_start_ns=%f", full_load_start) ||
          !$value$plusargs("full_load_end_ns=%f", full_load_end) ||
          !$value$plusargs("stall_start_ns=%f", stall_start) ||
          !$value$plusargs("stall_end_ns=%f", stall_end))
        $fatal(1, "a dump needs +full_load_start_ns, +full_load_end_ns, +stall_start_ns and +stall_end_ns");
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $dumpoff;
      #(full_load_start);
      $dumpon;
      #(full_load_end - full_load_start);
      $dumpoff;
      #(stall_start - full_load_end);
      $dumpon;
      #(stall_end - stall_start);
      $dumpoff;
    end
  end

endmodule
