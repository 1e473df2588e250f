module eqm (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire chain_end;
  wire test_mode_n;
  wire gated;

  SDFHx1_ASAP7_75t_L last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_end));
  INVx1_ASAP7_75t_L test_mode_inverter (.A(test_mode), .Y(test_mode_n));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(chain_end), .B(test_mode_n), .Y(gated));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(gated), .Y(scan_out[0]));
endmodule
