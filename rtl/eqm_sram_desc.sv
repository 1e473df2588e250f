module eqm_sram_desc (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // shifting must neither write nor read the array
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
