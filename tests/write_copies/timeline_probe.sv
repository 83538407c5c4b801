module timeline_probe (
  input logic clk,
  input logic core_rst_n,
  input logic beat_valid,
  input logic detect,
  input logic accept,
  input logic pass_start,
  input logic capture_release,
  input logic result_valid,
  input logic m_axis_tvalid,
  input logic tag_shown,
  input logic est_valid
);

  // A register loaded at edge c is seen here at edge c + 1, so each event is printed with the index of the
  // edge that loaded it. The same holds for the combinational accept, which depends on registers alone.
  longint edge_count = 0;
  logic first_beat_seen = 1'b0;
  logic result_seen = 1'b0;

  always_ff @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!core_rst_n) begin
      first_beat_seen <= 1'b0;
    end else if (beat_valid && !first_beat_seen) begin
      first_beat_seen <= 1'b1;
      $display("timeline first_beat %0d", edge_count - 1);
    end
    if (detect) $display("timeline detect %0d", edge_count - 1);
    if (accept) $display("timeline accept %0d", edge_count - 1);
    if (pass_start) $display("timeline pass_start %0d", edge_count - 1);
    if (capture_release) $display("timeline release %0d", edge_count - 1);
    if (result_valid && !result_seen) $display("timeline result %0d", edge_count - 1);
    result_seen <= result_valid;
    if (m_axis_tvalid && tag_shown) $display("timeline tag %0d", edge_count - 1);
    if (est_valid) $display("timeline estimate %0d", edge_count - 1);
  end

endmodule

bind shaula_acq timeline_probe u_timeline_probe (
  .clk(clk_core),
  .core_rst_n(core_rst_n),
  .beat_valid(u_config.beat_valid),
  .detect(detect),
  .accept(accept),
  .pass_start(u_search.pass_start),
  .capture_release(capture_release),
  .result_valid(result_valid),
  .m_axis_tvalid(m_axis_tvalid),
  .tag_shown(m_axis_tuser[16]),
  .est_valid(est_valid)
);
