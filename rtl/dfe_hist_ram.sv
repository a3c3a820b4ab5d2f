// Histogram SRAM wrapper
module dfe_hist_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro is not on a scan chain, so its enable is held off while the
  // chains shift to keep their contents from writing it.
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
