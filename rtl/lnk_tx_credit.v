module lnk_tx_credit (
  input         clk,
  input         rst_n,
  input         rebase,

  input         accept_line,
  input  [7:0]  accept_select,
  input         release_valid,
  input  [2:0]  release_vl,
  input  [6:0]  release_lines,

  input         received_credit,
  input  [2:0]  received_credit_vl,
  input  [11:0] received_credit_grant,

  output [7:0]  has_credit
);

  reg [11:0] last_grant [0:7];
  reg [11:0] debit [0:7];
  reg [8:0]  held [0:7];
  reg [7:0]  credit_flag;

  // received CREDIT, registered, then its distance from the debit, then the range check
  reg        credit_valid;
  reg [2:0]  credit_vl;
  reg [11:0] credit_grant;
  reg        check_valid;
  reg [2:0]  check_vl;
  reg [11:0] check_grant;
  reg [11:0] check_distance;

  wire check_in_range = (check_distance[11:9] == 3'd0) & ~(check_distance[8] & (check_distance[7:0] != 8'd0));

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_vl <= 3'd0;
      credit_grant <= 12'd0;
      check_valid <= 1'b0;
      check_vl <= 3'd0;
      check_grant <= 12'd0;
      check_distance <= 12'd0;
    end else begin
      credit_valid <= received_credit & ~rebase;
      check_valid <= credit_valid & ~rebase;
      if (received_credit) begin
        credit_vl <= received_credit_vl;
        credit_grant <= received_credit_grant;
      end
      if (credit_valid) begin
        check_vl <= credit_vl;
        check_grant <= credit_grant;
        check_distance <= credit_grant - debit[credit_vl];
      end
    end
  end

  // per VL counts
  genvar v;
  generate
    for (v = 0; v < 8; v = v + 1) begin : g_vl
      wire       accepted = accept_line & accept_select[v];
      wire       released = release_valid & (release_vl == v);

      // the release is subtracted first, as the accept arrives late
      wire [8:0] held_left = held[v] - (released ? {2'd0, release_lines} : 9'd0);
      wire [8:0] held_more = held_left + 9'd1;
      wire [8:0] held_next = accepted ? held_more : held_left;

      always @(posedge clk) begin
        if (!rst_n) begin
          held[v] <= 9'd0;
          debit[v] <= 12'd0;
          last_grant[v] <= 12'd0;
          credit_flag[v] <= 1'b0;
        end else begin
          held[v] <= held_next;

          // the flag lags one cycle, which is safe because lines of one VL are taken at least two cycles apart
          credit_flag[v] <= ~rebase & (last_grant[v] != debit[v]);

          if (rebase) begin
            debit[v] <= {3'd0, held_next};
            last_grant[v] <= {3'd0, held_next};
          end else begin
            if (accepted)
              debit[v] <= debit[v] + 12'd1;
            if (check_valid & check_in_range & (check_vl == v))
              last_grant[v] <= check_grant;
          end
        end
      end
    end
  endgenerate

  assign has_credit = credit_flag;

endmodule
