// Workload trace dump

module trace_dump;

  string file_name;

  // Dump the whole run, so that any window can be read
  initial begin
    if (!$value$plusargs("trace=%s", file_name)) file_name = "workload.vcd";
    $dumpfile(file_name);
    $dumpvars(0, mlt_tracker_tb.dut);
  end

endmodule

bind mlt_tracker_tb trace_dump u_trace_dump ();
