`timescale 1ns/1ps

module lnk_tb_ring_master
  import lnk_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  int command_cycle = 0;
  int words_back = 0;
  bit quiet_check = 1;
  int reset_edges = 0;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
  end

  // Nothing is judged before the first ring reset has acted, which takes two
  // edges when the reset is low from time zero.
  always @(posedge clk) begin
    cycle++;
    if (out_valid && reset_edges >= 2) begin
      received.push_back(out_data);
      received_cycle.push_back(cycle);
      if (!busy && quiet_check)
        fail($sformatf("ring word %h came back with no access in flight", out_data));
    end
    if (!rst_n && reset_edges < 2)
      reset_edges++;
  end

  // The returned command must show the hop count that the served node and
  // the nodes after it leave. An access cut by a ring reset on its way back
  // may lose its last words, but whatever returns must still be right.
  task automatic access(input bit write, input int node, input logic [11:0] address,
                        input logic [15:0] write_data, output logic [15:0] read_data,
                        input ring_outcome outcome = RING_SERVED);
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
    command_cycle = cycle + 1;
    @(posedge clk);
    #0.001;
    in_data <= write_data;
    @(posedge clk);
    #0.001;
    in_valid <= 1'b0;
    in_data <= '0;
    repeat (RING_STAGES + 6) @(posedge clk);
    words_back = received.size();
    read_data = '0;
    if (received.size() > 2)
      fail($sformatf("ring access to node %0d address %0h got %0d words back", node, address, received.size()));
    else if (outcome == RING_SERVED && received.size() != 2)
      fail($sformatf("ring access to node %0d address %0h got %0d words back, expected its answer",
                     node, address, received.size()));
    else if (outcome == RING_DROPPED && received.size() != 0)
      fail($sformatf("dropped ring access to node %0d address %0h got %0d words back",
                     node, address, received.size()));
    if (received.size() >= 1 && received.size() <= 2) begin
      if (received[0] != {write, 3'(3 + node), address})
        fail($sformatf("ring command to node %0d came back as %h", node, received[0]));
      if (received_cycle[0] - sent_cycle != RING_STAGES + 1)
        fail($sformatf("ring access to node %0d came back after %0d cycles", node, received_cycle[0] - sent_cycle - 1));
    end
    if (received.size() == 2) begin
      if (received_cycle[1] != received_cycle[0] + 1)
        fail($sformatf("ring data word from node %0d came %0d cycles after its command",
                       node, received_cycle[1] - received_cycle[0]));
      if (write && received[1] != write_data)
        fail($sformatf("ring write data to node %0d came back as %h", node, received[1]));
      read_data = received[1];
    end
    busy = 0;
  endtask

  task automatic read(input int node, input logic [11:0] address, output logic [15:0] value);
    access(0, node, address, '0, value);
  endtask

  task automatic write(input int node, input logic [11:0] address, input logic [15:0] value);
    logic [15:0] unused;
    access(1, node, address, value, unused);
  endtask

endmodule
