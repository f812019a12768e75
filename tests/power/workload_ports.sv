// Workload port activity

module workload_ports;

  ruhr_ime_tb bench ();

  // Dump the slice's ports for the flow's power report
  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file))
      file = "workload_ports.vcd";
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
