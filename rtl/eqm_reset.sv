module eqm_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset,
  output logic apb_reset,
  output logic crossing_reset_apb,
  output logic crossing_block_apb,
  output logic crossing_reset_core
);

  // each reset in its own domain
  logic core_released;
  logic apb_released;

  eqm_sync u_sync_core (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_released)
  );

  eqm_sync u_sync_apb (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_released)
  );

  assign core_reset = test_mode ? ~rst_n : ~core_released;
  assign apb_reset = test_mode ? ~presetn : ~apb_released;

  // the apb reset also clears the core end of the crossing, after the apb end
  // the core end stays in reset for a pclk cycle after the last clear of the request toggle,
  // so that the cleared toggle has passed its synchronizer when the core end starts
  logic crossing_apb;
  logic crossing_hold;
  logic crossing_core;

  always_ff @(posedge pclk) begin
    crossing_apb <= apb_reset;
    crossing_hold <= apb_reset | crossing_apb;
  end

  eqm_sync u_sync_crossing (
    .clk      (clk),
    .data_in  (crossing_hold),
    .data_out (crossing_core)
  );

  assign crossing_reset_apb = test_mode ? ~presetn : crossing_apb;
  assign crossing_block_apb = test_mode ? ~presetn : crossing_hold;
  assign crossing_reset_core = test_mode ? ~presetn : crossing_core;

endmodule
