module polarization_estimator
  import shaula_pkg::*;
(
  input  logic signed [LANE_CORR_W-1:0] xp_re,
  input  logic signed [LANE_CORR_W-1:0] xp_im,
  input  logic signed [LANE_CORR_W-1:0] xq_re,
  input  logic signed [LANE_CORR_W-1:0] xq_im,
  input  logic signed [LANE_CORR_W-1:0] yp_re,
  input  logic signed [LANE_CORR_W-1:0] yp_im,
  input  logic signed [LANE_CORR_W-1:0] yq_re,
  input  logic signed [LANE_CORR_W-1:0] yq_im,
  output logic signed [ESTIMATE_W-1:0]  estimate_xp_re,
  output logic signed [ESTIMATE_W-1:0]  estimate_xp_im,
  output logic signed [ESTIMATE_W-1:0]  estimate_xq_re,
  output logic signed [ESTIMATE_W-1:0]  estimate_xq_im,
  output logic signed [ESTIMATE_W-1:0]  estimate_yp_re,
  output logic signed [ESTIMATE_W-1:0]  estimate_yp_im,
  output logic signed [ESTIMATE_W-1:0]  estimate_yq_re,
  output logic signed [ESTIMATE_W-1:0]  estimate_yq_im
);

  // correlation times 2^-9, kept with four more fractional bits
  function automatic logic signed [ESTIMATE_W-1:0] scaled(input logic signed [LANE_CORR_W-1:0] correlation);
    return ESTIMATE_W'(correlation >>> ESTIMATE_SHIFT);
  endfunction

  assign estimate_xp_re = scaled(xp_re);
  assign estimate_xp_im = scaled(xp_im);
  assign estimate_xq_re = scaled(xq_re);
  assign estimate_xq_im = scaled(xq_im);
  assign estimate_yp_re = scaled(yp_re);
  assign estimate_yp_im = scaled(yp_im);
  assign estimate_yq_re = scaled(yq_re);
  assign estimate_yq_im = scaled(yq_im);

endmodule
