module reset_control (
  input  logic clk_acq,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic rst_n_synced;

  // rst_n is synchronized on assertion too, with no asynchronous clear
  synchronizer u_sync (
    .clk(clk_acq),
    .data_in(rst_n),
    .data_out(rst_n_synced)
  );

  // scan drives the core reset directly
  assign core_rst_n = test_mode ? rst_n : rst_n_synced;

endmodule
