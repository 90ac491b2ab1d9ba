// Workload run of the top-level testbench that dumps one window of activity for power.
module mlsd_power_tb;

  mlsd_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // DUMP WINDOW
  // The run stops at the window's end, so the dump holds exactly the window.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns) &&
        $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
