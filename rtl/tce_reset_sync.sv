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
  logic rst_n;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // The bypass is a library multiplexer, kept as a cell, so that with
  // test_mode low the pin reaches nothing but stage1. Built of gates, the
  // choice had let the pin into the reset logic of the whole domain.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_pin),
    .S  (test_mode),
    .X  (rst_n)
  );

  assign rst = ~rst_n;

endmodule
