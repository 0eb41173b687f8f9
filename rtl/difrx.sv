// Digitized-IF packet receive engine with adaptive sample-clock recovery
module difrx #(
  parameter int FARROW_ORDER = 3
) (
  input  logic        pclk,
  input  logic        sclk_a,
  input  logic        sclk_b,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] sa_data,
  output logic        sa_valid,
  output logic        sa_stream,

  output logic [31:0] sb_data,
  output logic        sb_valid,
  output logic        sb_stream
);

endmodule
