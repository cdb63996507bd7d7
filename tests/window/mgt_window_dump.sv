// Value dump of one partition's own nets in the traffic window, for power
// estimates of a layout stage. The dump starts just before the window's
// first edge and the run ends just after its last, so that the probe's
// line counts the window's edges up to there.
//   +dump_file=F +dump_from_ns=T0 +dump_to_ns=T1
`timescale 1ns/1ps

module mgt_window_dump;

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $display("DUMP ERROR: +dump_file, +dump_from_ns and +dump_to_ns are needed");
      $finish;
    end
    #(from_ns - 0.1);
    $dumpfile(file);
    $dumpvars(1, mgt_tb.dut.u_lookup0);
    $display("DUMP start %0.3f", $realtime);
    #(to_ns - from_ns + 0.2);
    $dumpflush;
    $display("DUMP end %0.3f", $realtime);
    $finish;
  end

endmodule
