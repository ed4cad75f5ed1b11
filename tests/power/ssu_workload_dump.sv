// Dumps every net of the block under the workload bench, for power estimates before sign-off.
module ssu_workload_dump;
  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      $fatal(1, "workload dump: no +dump=FILE");
    end
    $dumpfile(path);
    $dumpvars(0, ssu_tb.dut);
  end
endmodule

bind ssu_tb ssu_workload_dump u_workload_dump();
