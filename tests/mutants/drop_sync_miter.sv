// Stamp drop miter

module drop_sync_miter (
  input  logic        clk_core,
  input  logic        clk_svo,
  input  logic        rst_core_n,
  input  logic        rst_svo_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        svo_stamp_valid,
  input  logic [63:0] svo_stamp_data
);

  logic rst_core_sync_n;
  logic rst_north_n;
  logic rst_solver_n;
  logic rst_core_svo_n;
  logic rst_svo_sync_n;
  logic rst_cdc_svo_n;
  logic svo_reset;

  // Resets, wired as in the top
  tvr_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  tvr_reset_retime u_north_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_north_n)
  );

  tvr_reset_retime u_solver_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_sync_n),
    .test_mode(test_mode),
    .rst_raw_n(rst_core_n),
    .rst_out_n(rst_solver_n)
  );

  tvr_reset_sync u_core_svo_reset_sync (
    .clk(clk_svo),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_svo_n)
  );

  tvr_reset_sync u_svo_reset_sync (
    .clk(clk_svo),
    .rst_in_n(rst_svo_n),
    .rst_out_n(rst_svo_sync_n)
  );

  assign rst_cdc_svo_n = rst_core_svo_n && rst_svo_sync_n;

  tvr_reset_status u_svo_reset_status (
    .clk(clk_core),
    .rst_n(rst_solver_n),
    .rst_source_n(rst_svo_n),
    .in_reset(svo_reset)
  );

  // Two crossings on the same inputs; the script mutates the second
  logic        gold_valid;
  logic [63:0] gold_data;
  logic        gold_drop;
  logic        mutant_valid;
  logic [63:0] mutant_data;
  logic        mutant_drop;

  tvr_stamp_cdc u_gold (
    .scan_en(scan_en),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_cdc_svo_n),
    .svo_stamp_valid(svo_stamp_valid),
    .svo_stamp_data(svo_stamp_data),
    .clk_core(clk_core),
    .rst_core_n(rst_north_n),
    .svo_reset(svo_reset),
    .stamp_valid(gold_valid),
    .stamp_data(gold_data),
    .stamp_drop(gold_drop)
  );

  tvr_stamp_cdc u_mutant (
    .scan_en(scan_en),
    .clk_svo(clk_svo),
    .rst_svo_n(rst_cdc_svo_n),
    .svo_stamp_valid(svo_stamp_valid),
    .svo_stamp_data(svo_stamp_data),
    .clk_core(clk_core),
    .rst_core_n(rst_north_n),
    .svo_reset(svo_reset),
    .stamp_valid(mutant_valid),
    .stamp_data(mutant_data),
    .stamp_drop(mutant_drop)
  );

  // Compare every output in every step
  always_comb begin
    drop_equal: assert (mutant_drop == gold_drop);
    valid_equal: assert (mutant_valid == gold_valid);
    data_equal: assert (mutant_data == gold_data);
  end

endmodule
