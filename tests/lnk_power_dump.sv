`timescale 1ns/1ps

module lnk_power_dump;

  lnk_tb bench ();

  string saif_file;
  real window_start_ns;
  real window_end_ns;

  // The activity is written only over the bench's measurement window, and the
  // run ends with the window, so the file's duration is the window itself.
  initial begin
    if ($value$plusargs("saif=%s", saif_file)
        && $value$plusargs("window_start_ns=%f", window_start_ns)
        && $value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER window open %0.1f", $realtime);
      #(window_end_ns - window_start_ns);
      $display("POWER window close %0.1f", $realtime);
      $finish;
    end
  end

endmodule
