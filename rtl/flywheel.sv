module flywheel
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic detect,
  input  logic [FRAME_LENGTH_W-1:0] cfg_frame_length,
  input  logic [WINDOW_W-1:0] cfg_window,
  input  logic [MISS_LIMIT_W-1:0] cfg_miss_limit,
  input  logic search_busy,
  input  logic [REPETITIONS-1:0] kept_mask,
  output logic accept,
  output logic live_enable,
  output logic tag,
  output logic tag_detected,
  output logic tag_locked,
  output logic tag_faded,
  output logic [FRAME_COUNT_W-1:0] frame_count
);

  // the tag pulse comes in the cycle before its sample enters the east output register
  localparam int TAG_DELAY = LATENCY - DETECT_OFFSET - EAST_OUTPUT_STAGES - 1;
  localparam int COUNTDOWN_W = $clog2(TAG_DELAY + 1);

  logic locked;
  logic [FRAME_LENGTH_W-1:0] remaining;
  logic [WINDOW_W-1:0] window;
  logic [MISS_LIMIT_W-1:0] miss_limit;
  logic [MISS_LIMIT_W-1:0] misses;
  logic [MISS_LIMIT_W:0] next_misses;
  logic pending;
  logic [COUNTDOWN_W-1:0] countdown;
  logic tag_shown;

  // decision
  // remaining counts down to the cycle in which the detect for n_pred + W
  // would arrive, so the window is open while remaining <= 2W. busy lasts
  // until the tagged sample has spent its cycle on the port.
  logic in_window;
  logic busy;
  logic coast;
  logic decision;

  assign in_window = remaining <= FRAME_LENGTH_W'({window, 1'b0});
  assign busy = pending | tag | tag_shown | search_busy;
  assign accept = detect & (locked ? in_window : !busy);
  assign coast = locked & !accept & (remaining == '0);
  assign decision = accept | coast;
  assign next_misses = misses + 1'b1;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n)
      locked <= 1'b0;
    else if (accept)
      locked <= 1'b1;
    else if (coast && next_misses >= {1'b0, miss_limit})
      locked <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept)
      misses <= '0;
    else if (coast)
      misses <= next_misses[MISS_LIMIT_W-1:0];
  end

  // frame prediction
  always_ff @(posedge clk) begin
    if (decision) begin
      window <= cfg_window;
      miss_limit <= cfg_miss_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      remaining <= cfg_frame_length + FRAME_LENGTH_W'(cfg_window) - 1'b1;
    else if (coast)
      remaining <= cfg_frame_length + FRAME_LENGTH_W'(cfg_window) - FRAME_LENGTH_W'(window) - 1'b1;
    else if (locked)
      remaining <= remaining - 1'b1;
  end

  // tag schedule
  always_ff @(posedge clk) begin
    if (accept)
      countdown <= COUNTDOWN_W'(TAG_DELAY);
    else if (coast)
      countdown <= COUNTDOWN_W'(TAG_DELAY) - COUNTDOWN_W'(window);
    else if (pending)
      countdown <= countdown - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      tag_detected <= accept;
      tag_locked <= locked;
      // a detection that kept fewer than all repetitions; 0 for a coasted frame
      tag_faded <= accept & ~&kept_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      tag <= 1'b0;
      tag_shown <= 1'b0;
    end else begin
      pending <= decision | (pending & (countdown != '0));
      tag <= pending & (countdown == '0);
      tag_shown <= tag;
    end
  end

  // live detector clock
  // In lock the correlator and combiner run from the restart before each window
  // to the frame's decision. The span is counted on the latched window, as the
  // window itself is.
  logic live_span;

  assign live_span = remaining <= FRAME_LENGTH_W'({window, 1'b0}) + FRAME_LENGTH_W'(RESTART_LEAD);

  always_ff @(posedge clk) begin
    if (!rst_n)
      live_enable <= 1'b1;
    else
      live_enable <= !locked | live_span;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= '0;
    else if (tag)
      frame_count <= frame_count + 1'b1;
  end

endmodule
