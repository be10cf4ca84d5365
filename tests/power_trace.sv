// Activity trace of the engine for power

module power_trace;

  string file;
  longint stop_ns;

  // Start the trace when a run names its file, and end the run at the stop time if one is given. Verilator's SAIF
  // writer ignores $dumpoff, so the activity of a window is the difference of two traces that stop at its two ends.
  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0);
      if ($value$plusargs("saif_stop_ns=%d", stop_ns)) begin
        #(1ns * stop_ns);
        $display("POWER TRACE stopped at %0d ns", stop_ns);
        $finish;
      end
    end
  end

endmodule

bind atomic_engine_tb power_trace u_power_trace ();
