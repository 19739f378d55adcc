`timescale 1ns/1ps

// idle activity with every regional gate held open, which the idle ratio must reject
module lnk_power_gates_open;

  lnk_power_dump dump ();

  initial begin
    force dump.bench.dut.enable_lane = 4'hF;
    force dump.bench.dut.enable_vlbuf = 1'b1;
    force dump.bench.dut.enable_txrp = 1'b1;
  end

endmodule
