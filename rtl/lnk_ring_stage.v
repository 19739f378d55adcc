module lnk_ring_stage (
  input             clk,
  input             rst_n,

  input      [15:0] in_data,
  input             in_valid,
  output reg [15:0] out_data,
  output reg        out_valid,

  output reg [11:0] address,
  output reg        write_strobe,
  output reg [15:0] write_data,
  input      [15:0] read_data
);

  reg data_phase;
  reg serve;
  reg write_access;
  reg discard;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 16'h0000;
      out_valid <= 1'b0;
      address <= 12'h000;
      write_strobe <= 1'b0;
      write_data <= 16'h0000;
      data_phase <= 1'b0;
      serve <= 1'b0;
      write_access <= 1'b0;
      discard <= in_valid;
    end else if (discard) begin
      // rest of an access that began during reset, dropped whole
      out_valid <= 1'b0;
      out_data <= 16'h0000;
      write_strobe <= 1'b0;
      discard <= in_valid;
    end else begin
      out_valid <= in_valid;
      write_strobe <= 1'b0;

      // command word: serve at hop 0, else count the hop
      if (in_valid && !data_phase) begin
        data_phase <= 1'b1;
        serve <= (in_data[14:12] == 3'd0);
        write_access <= in_data[15];
        if (in_data[14:12] == 3'd0) begin
          address <= in_data[11:0];
          out_data <= {in_data[15], 3'd7, in_data[11:0]};
        end else begin
          out_data <= {in_data[15], in_data[14:12] - 3'd1, in_data[11:0]};
        end
      end

      // data word: store a write, replace the data of a read
      if (in_valid && data_phase) begin
        data_phase <= 1'b0;
        if (serve && write_access) begin
          write_strobe <= 1'b1;
          write_data <= in_data;
        end
        if (serve && !write_access) begin
          out_data <= read_data;
        end else begin
          out_data <= in_data;
        end
      end

      if (!in_valid) begin
        data_phase <= 1'b0;
        out_data <= 16'h0000;
      end
    end
  end

endmodule
