// Reset synchroniser: asynchronous assertion, release after two edges
module difrx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic hold_n,
  output logic rst_n
);

  logic meta;

  // hold_n low asserts the output synchronously, two edges later
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= hold_n;
      rst_n <= meta;
    end
  end

endmodule
