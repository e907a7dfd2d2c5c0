// rst_n_pin is asynchronous at the pin, and test_mode hands it straight
// to the flops so that the tester controls reset during shift
module tce_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~rst_n_pin : ~stage2;

endmodule
