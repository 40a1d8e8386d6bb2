// Test-mode reset selection for a region whose reset net comes from a
// synchronizer rather than from a retiming flop

module tvr_reset_bypass (
  input  logic test_mode,
  input  logic rst_raw_n,
  input  logic rst_func_n,
  output logic rst_out_n
);

  // Hand the region's reset to the tester in test mode
  assign rst_out_n = test_mode ? rst_raw_n : rst_func_n;

endmodule
