`timescale 1ns/1ps

// link-write queue levels of the four descriptor macros
module eqm_queue_probe;
  always @(posedge eqm_tb.clk) begin
    eqm_tb.queue_level_seen(0, eqm_tb.dut.u_desc.queue[0].level);
    eqm_tb.queue_level_seen(1, eqm_tb.dut.u_desc.queue[1].level);
    eqm_tb.queue_level_seen(2, eqm_tb.dut.u_desc.queue[2].level);
    eqm_tb.queue_level_seen(3, eqm_tb.dut.u_desc.queue[3].level);
  end
endmodule

bind eqm_tb eqm_queue_probe queue_probe ();
