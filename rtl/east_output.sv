module east_output
  import shaula_pkg::*;
(
  input  logic clk_core,
  input  logic clk_acq,
  input  logic rst_n,
  input  logic stop_warning,
  input  logic [SAMPLE_W-1:0] delayed_data,
  input  logic delayed_valid,
  input  logic tag,
  input  logic tag_detected,
  input  logic tag_locked,
  input  logic tag_faded,
  input  logic [FRAME_COUNT_W-1:0] frame_count,
  input  logic result_valid,
  input  logic [4*ESTIMATE_W-1:0] x_estimate,
  input  logic [4*ESTIMATE_W-1:0] y_estimate,
  input  logic [HYPOTHESIS_W-1:0] hypothesis,
  input  logic [KEPT_W-1:0] kept_count,
  input  logic [PHASE_W-1:0] coarse_frequency,
  output logic result_taken,
  output logic [SAMPLE_W-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic [23:0] m_axis_tuser,
  output logic est_valid,
  output logic [63:0] est_data
);

  // sample beat
  logic sample_next_valid;
  logic [23:0] tag_word;

  assign sample_next_valid = rst_n & delayed_valid;
  assign tag_word = {4'b0, tag_faded, tag_locked, tag_detected, 1'b1, frame_count};

  // estimate beats
  // beats 1 and 2 are copied at the tag, so the result is released at once
  // and a new search cannot overwrite it while the beats leave
  logic first_beat;
  logic missed_result;
  logic [1:0] later_beat;
  logic [63:0] second_word;
  logic [63:0] third_word;
  logic est_next_valid;
  logic [63:0] est_next_data;

  assign first_beat = tag & tag_detected & result_valid;
  assign result_taken = first_beat | (missed_result & result_valid);
  assign est_next_valid = rst_n & (first_beat | (|later_beat));
  assign est_next_data = first_beat ? x_estimate : second_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      later_beat <= '0;
    else
      later_beat <= {later_beat[0], first_beat};
  end

  always_ff @(posedge clk_core) begin
    if (first_beat) begin
      second_word <= y_estimate;
      third_word <= {frame_count, hypothesis, kept_count, 8'h00, coarse_frequency};
    end else begin
      second_word <= third_word;
    end
  end

  // a result that comes after its tag is dropped so the next search can run
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      missed_result <= 1'b0;
    else if (tag && tag_detected && !result_valid)
      missed_result <= 1'b1;
    else if (result_valid)
      missed_result <= 1'b0;
  end

  // data registers, held through a clock stop
  always_ff @(posedge clk_core) begin
    m_axis_tdata <= sample_next_valid ? delayed_data : '0;
    m_axis_tuser <= (sample_next_valid & tag) ? tag_word : '0;
    est_data <= est_next_valid ? est_next_data : '0;
  end

  // valid registers on the free-running clock
  // they clear at the last edge before clk_acq stops and take the held beat
  // at the first edge after the restart, to avoid a neighbor on its own copy
  // of the pin clock seeing a beat twice
  always_ff @(posedge clk_acq) begin
    if (stop_warning) begin
      m_axis_tvalid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= sample_next_valid;
      est_valid <= est_next_valid;
    end
  end

endmodule
