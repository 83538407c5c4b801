module config_decoder
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clock_resumed,
  input  logic [SAMPLE_W-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  output logic [SAMPLE_W-1:0] sample_data,
  output logic sample_valid,
  output logic config_apply,
  output logic [FRAME_LENGTH_W-1:0] cfg_frame_length,
  output logic [WINDOW_W-1:0] cfg_window,
  output logic [MISS_LIMIT_W-1:0] cfg_miss_limit,
  output logic [ENERGY_W-1:0] cfg_detect_threshold,
  output logic [POWER_W-1:0] cfg_fade_threshold,
  output logic [KEPT_W-1:0] cfg_min_kept,
  output logic [RATE_W-1:0] cfg_rate_base,
  output logic [RATE_W-1:0] cfg_rate_step
);

  localparam int FIELDS = 8;
  localparam int VALUE_W = 24;

  // input register
  logic [SAMPLE_W-1:0] beat_data;
  logic beat_valid;
  logic beat_user;
  logic beat_last;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_axis_tvalid;
  end

  // idle slots and configuration beats leave as zero samples
  // The zeroed word has its own register, loaded on the same edge with what
  // beat_data gated by beat_valid and beat_user would show, so its loads see a
  // flop rather than that gate's fanout (u_config.beat_valid to
  // u_correlator.group_sum). It resets as beat_valid does.
  logic [SAMPLE_W-1:0] sample_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_word <= '0;
    else if (s_axis_tvalid && !s_axis_tuser)
      sample_word <= s_axis_tdata;
    else
      sample_word <= '0;
  end

  assign sample_valid = beat_valid && !beat_user;
  assign sample_data = sample_word;

  // beat fields
  logic config_beat;
  logic start;
  logic [6:0] address;
  logic [VALUE_W-1:0] value;

  assign config_beat = beat_valid && beat_user;
  assign start = beat_data[31];
  assign address = beat_data[30:24];
  assign value = beat_data[VALUE_W-1:0];

  // packet state
  logic packet_open;
  logic field_write;
  logic packet_end;

  assign field_write = config_beat && (start || packet_open);
  assign packet_end = field_write && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clock_resumed)
      packet_open <= 1'b0;
    else if (field_write)
      packet_open <= !beat_last;
  end

  // field decode
  logic [FIELDS-1:0] written;

  assign written[0] = field_write && address == ADDR_FRAME_LENGTH;
  assign written[1] = field_write && address == ADDR_WINDOW;
  assign written[2] = field_write && address == ADDR_MISS_LIMIT;
  assign written[3] = field_write && address == ADDR_DETECT_THRESHOLD;
  assign written[4] = field_write && address == ADDR_FADE_THRESHOLD;
  assign written[5] = field_write && address == ADDR_MIN_KEPT;
  assign written[6] = field_write && address == ADDR_RATE_BASE;
  assign written[7] = field_write && address == ADDR_RATE_STEP;

  // clamps
  // frame_length and min_kept compare the whole 24-bit value, the other
  // fields take their low bits
  logic [FRAME_LENGTH_W-1:0] frame_length_value;
  logic [MISS_LIMIT_W-1:0] miss_limit_value;
  logic [KEPT_W-1:0] min_kept_value;

  always_comb begin
    if (value < VALUE_W'(FRAME_LENGTH_MIN))
      frame_length_value = FRAME_LENGTH_MIN;
    else if (value > VALUE_W'(FRAME_LENGTH_MAX))
      frame_length_value = FRAME_LENGTH_MAX;
    else
      frame_length_value = value[FRAME_LENGTH_W-1:0];
  end

  assign miss_limit_value = value[MISS_LIMIT_W-1:0] == '0 ? MISS_LIMIT_W'(1) : value[MISS_LIMIT_W-1:0];

  always_comb begin
    if (value == '0)
      min_kept_value = KEPT_W'(1);
    else if (value > VALUE_W'(REPETITIONS))
      min_kept_value = KEPT_W'(REPETITIONS);
    else
      min_kept_value = value[KEPT_W-1:0];
  end

  // pending writes of the open packet
  // a start beat drops the earlier writes before its own one counts
  logic [FIELDS-1:0] pending;
  logic [FIELDS-1:0] carried;

  assign carried = (config_beat && start) ? '0 : pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clock_resumed || packet_end)
      pending <= '0;
    else
      pending <= carried | written;
  end

  // shadow registers
  logic [FRAME_LENGTH_W-1:0] shadow_frame_length;
  logic [WINDOW_W-1:0] shadow_window;
  logic [MISS_LIMIT_W-1:0] shadow_miss_limit;
  logic [ENERGY_W-1:0] shadow_detect_threshold;
  logic [POWER_W-1:0] shadow_fade_threshold;
  logic [KEPT_W-1:0] shadow_min_kept;
  logic [RATE_W-1:0] shadow_rate_base;
  logic [RATE_W-1:0] shadow_rate_step;

  always_ff @(posedge clk) begin
    if (written[0])
      shadow_frame_length <= frame_length_value;
    if (written[1])
      shadow_window <= value[WINDOW_W-1:0];
    if (written[2])
      shadow_miss_limit <= miss_limit_value;
    if (written[3])
      shadow_detect_threshold <= value[ENERGY_W-1:0];
    if (written[4])
      shadow_fade_threshold <= value[POWER_W-1:0];
    if (written[5])
      shadow_min_kept <= min_kept_value;
    if (written[6])
      shadow_rate_base <= value[RATE_W-1:0];
    if (written[7])
      shadow_rate_step <= value[RATE_W-1:0];
  end

  // apply at the last beat
  // the last beat's own write goes straight to its field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_frame_length <= RESET_FRAME_LENGTH;
      cfg_window <= RESET_WINDOW;
      cfg_miss_limit <= RESET_MISS_LIMIT;
      cfg_detect_threshold <= RESET_DETECT_THRESHOLD;
      cfg_fade_threshold <= RESET_FADE_THRESHOLD;
      cfg_min_kept <= RESET_MIN_KEPT;
      cfg_rate_base <= '0;
      cfg_rate_step <= '0;
    end else if (packet_end) begin
      if (written[0])
        cfg_frame_length <= frame_length_value;
      else if (carried[0])
        cfg_frame_length <= shadow_frame_length;

      if (written[1])
        cfg_window <= value[WINDOW_W-1:0];
      else if (carried[1])
        cfg_window <= shadow_window;

      if (written[2])
        cfg_miss_limit <= miss_limit_value;
      else if (carried[2])
        cfg_miss_limit <= shadow_miss_limit;

      if (written[3])
        cfg_detect_threshold <= value[ENERGY_W-1:0];
      else if (carried[3])
        cfg_detect_threshold <= shadow_detect_threshold;

      if (written[4])
        cfg_fade_threshold <= value[POWER_W-1:0];
      else if (carried[4])
        cfg_fade_threshold <= shadow_fade_threshold;

      if (written[5])
        cfg_min_kept <= min_kept_value;
      else if (carried[5])
        cfg_min_kept <= shadow_min_kept;

      if (written[6])
        cfg_rate_base <= value[RATE_W-1:0];
      else if (carried[6])
        cfg_rate_base <= shadow_rate_base;

      if (written[7])
        cfg_rate_step <= value[RATE_W-1:0];
      else if (carried[7])
        cfg_rate_step <= shadow_rate_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_apply <= 1'b0;
    else
      config_apply <= packet_end;
  end

endmodule
