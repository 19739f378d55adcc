module lnk_reset_sync (
  input  clk,
  input  rst_n,
  output rst_n_sync
);

  // the only asynchronous flops in the design, kept out of the scan chains
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2;

endmodule
