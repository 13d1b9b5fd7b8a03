// Activity dump of the top testbench

module ran_activity_dump;

  string path;

  // Dump every signal of the run when a file is named
  // The arguments of $dumpvars are ignored by the simulator, which always dumps the whole model.
  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $display("dumping the activity into %s", path);
      $dumpfile(path);
      $dumpvars(0);
    end
  end

endmodule

bind ran_top_tb ran_activity_dump u_activity_dump ();
