// Wrapper of one 256x34 subarray macro.
module bira_sram_subarray
  import bira_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic [ROW_BITS-1:0]      address,
  input  logic [MACRO_COLUMNS-1:0] write_data,
  output logic [MACRO_COLUMNS-1:0] read_data
);

  logic shift_exit;                                // scan_en at the previous edge

  // SHIFT EXIT
  // On the first edge after scan_en falls the flops still hold shifted data, which can read as a write, so
  // the macro stays disabled for that edge. The flow keeps this flop off the scan chains, so that it has
  // captured scan_en itself.
  always_ff @(posedge clk)
    shift_exit <= scan_en;

  fakeram7_256x34 u_macro (
    .clk    (clk),
    .ce_in  (enable & ~scan_en & ~shift_exit),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
