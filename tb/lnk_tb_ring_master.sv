`timescale 1ns/1ps

module lnk_tb_ring_master
  import lnk_tb_pkg::*;
(
  input  logic        clk,
  output logic [15:0] in_data,
  output logic        in_valid,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  localparam int RING_STAGES = 5;

  logic [15:0] received[$];
  int received_cycle[$];
  int cycle = 0;
  bit busy = 0;
  int accesses = 0;
  bit quiet_check = 1;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (out_valid) begin
      received.push_back(out_data);
      received_cycle.push_back(cycle);
      if (!busy && quiet_check)
        fail($sformatf("ring word %h came back with no access in flight", out_data));
    end
  end

  // Returns 1 when both words came back. The returned command must show the
  // hop count that the served node and the nodes after it leave.
  task automatic access(input bit write, input int node, input logic [11:0] address,
                        input logic [15:0] write_data, output logic [15:0] read_data,
                        output bit answered, input bit expect_answer = 1);
    logic [15:0] command;
    int sent_cycle;
    while (busy) @(posedge clk);
    busy = 1;
    accesses++;
    received.delete();
    received_cycle.delete();
    command = {write, 3'(node), address};
    @(posedge clk);
    #0.001;
    in_data <= command;
    in_valid <= 1'b1;
    sent_cycle = cycle;
    @(posedge clk);
    #0.001;
    in_data <= write_data;
    @(posedge clk);
    #0.001;
    in_valid <= 1'b0;
    in_data <= '0;
    repeat (RING_STAGES + 6) @(posedge clk);
    answered = received.size() == 2;
    read_data = '0;
    if (received.size() == 0) begin
      if (expect_answer)
        fail($sformatf("ring access to node %0d address %0h got no answer", node, address));
    end else if (received.size() != 2) begin
      fail($sformatf("ring access to node %0d address %0h got %0d words back", node, address, received.size()));
    end else begin
      if (received[0] != {write, 3'(3 + node), address})
        fail($sformatf("ring command to node %0d came back as %h", node, received[0]));
      if (received_cycle[0] - sent_cycle != RING_STAGES + 1)
        fail($sformatf("ring access to node %0d came back after %0d cycles", node, received_cycle[0] - sent_cycle - 1));
      if (write && received[1] != write_data)
        fail($sformatf("ring write data to node %0d came back as %h", node, received[1]));
      read_data = received[1];
    end
    busy = 0;
  endtask

  task automatic read(input int node, input logic [11:0] address, output logic [15:0] value);
    bit answered;
    access(0, node, address, '0, value, answered);
  endtask

  task automatic write(input int node, input logic [11:0] address, input logic [15:0] value);
    logic [15:0] unused;
    bit answered;
    access(1, node, address, value, unused, answered);
  endtask

endmodule
