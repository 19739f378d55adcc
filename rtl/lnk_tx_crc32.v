module lnk_tx_crc32 #(
  parameter BLOCKS = 2
) (
  input  [31:0]          state,
  input  [64*BLOCKS-1:0] data,
  output [31:0]          next_state
);

  localparam INPUTS = 32 + 64 * BLOCKS;

  // two chained lnk_crc32_step trees are about 16 XOR levels, too many for one cycle.
  // the columns of the chain are taken from instances with unit inputs, which fold to
  // constants, so each output bit becomes one balanced XOR over the inputs its row selects
  wire [INPUTS-1:0] inputs = {data, state};
  wire [31:0]       column [0:INPUTS-1];

  genvar k;
  genvar b;
  generate
    for (k = 0; k < INPUTS; k = k + 1) begin : g_column
      wire [INPUTS-1:0] unit = {{(INPUTS-1){1'b0}}, 1'b1} << k;
      wire [31:0]       chain [0:BLOCKS];

      assign chain[0] = unit[31:0];

      for (b = 0; b < BLOCKS; b = b + 1) begin : g_block
        lnk_crc32_step u_step (
          .state      (chain[b]),
          .data       (unit[32 + 64 * b +: 64]),
          .next_state (chain[b + 1])
        );
      end

      assign column[k] = chain[BLOCKS];
    end
  endgenerate

  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : g_row
      wire [INPUTS-1:0] row;

      for (k = 0; k < INPUTS; k = k + 1) begin : g_select
        assign row[k] = column[k][j];
      end

      assign next_state[j] = ^(inputs & row);
    end
  endgenerate

endmodule
