module tce
  import tce_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_peak,
  input  logic        rst_core_n,
  input  logic        rst_peak_n,

  input  logic [63:0] cam_a_tdata,
  input  logic [13:0] cam_a_tuser,
  input  logic        cam_a_tlast,
  input  logic        cam_a_tvalid,
  output logic        cam_a_tready,

  input  logic [63:0] cam_b_tdata,
  input  logic [13:0] cam_b_tuser,
  input  logic        cam_b_tlast,
  input  logic        cam_b_tvalid,
  output logic        cam_b_tready,

  input  logic [63:0] cam_c_tdata,
  input  logic [13:0] cam_c_tuser,
  input  logic        cam_c_tlast,
  input  logic        cam_c_tvalid,
  output logic        cam_c_tready,

  output logic [95:0] pt_tdata,
  output logic        pt_tlast,
  output logic        pt_tvalid,
  input  logic        pt_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
