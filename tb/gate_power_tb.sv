// Bench wrapper for activity runs
`timescale 1ns/1ps
module gate_power_tb;
  grysbok_rtr_tb bench ();

  // stop the run where the measured window closes
  initial begin
    real stop_ns;
    if (!$value$plusargs("stop_ns=%f", stop_ns))
      $fatal(1, "give +stop_ns=T, the end of the measured window");
    #(stop_ns);
    $display("run stopped at %0.1f ns", $realtime);
    $finish;
  end
endmodule
