module lnk_sram_256x128 (
  input          clk,
  input          select,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);

  // read data is valid in the cycle after a read and undefined otherwise
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
