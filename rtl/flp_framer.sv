// Flit framer
module flp_framer #(
  parameter int WINDOW = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       bist_mode,

  // Beat port
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic [511:0]               beat_data,

  // Header match
  output logic [31:0]                key,
  input  logic                       match_hit,
  input  logic [2:0]                 match_profile,
  input  logic [3:0]                 match_shift,

  // Descriptor lookup, slot k address at [7k+6:7k]
  output logic                       lookup_enable,
  output logic [27:0]                lookup_address,

  // Aligned beat to crossbar control
  output logic                       align_valid,
  output logic [1:0]                 align_index,
  output logic [3:0]                 align_shift,
  output logic [8*(48+WINDOW)-1:0]   align_window,
  output logic                       describe_kill,

  // Events
  output logic                       frame_error,
  output logic                       match_error
);

  localparam int WINDOW_BITS = 8 * (48 + WINDOW);

  // Input stage
  logic         beat_taken;
  logic         input_clk;
  logic         input_valid;
  logic         input_first;
  logic [511:0] input_data;

  // Take no beats during a memory test
  assign beat_taken = beat_valid & ~bist_mode;

  flp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_taken;
    end
  end

  always_ff @(posedge input_clk) begin
    input_first <= beat_first;
    input_data  <= beat_data;
  end

  assign key = input_data[31:0];

  // Classify the input beat against the open flit
  logic [1:0] next_index;
  logic       flit_open;
  logic       start;
  logic       follow;
  logic       broken;
  logic       stray;

  assign flit_open = next_index != 2'd0;
  assign start     = input_valid & input_first;
  assign follow    = input_valid & ~input_first & flit_open;
  assign broken    = flit_open & ~follow;
  assign stray     = input_valid & ~input_first & ~flit_open;

  // Count the beats of the open flit
  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 2'd0;
    end else if (start) begin
      next_index <= 2'd1;
    end else if (follow) begin
      next_index <= next_index + 2'd1;
    end else begin
      next_index <= 2'd0;
    end
  end

  // Kill the beats of a broken flit
  // A missing fourth beat shows up only when the first beat has reached
  // crossbar control, so that stage takes its own kill.
  logic kill_frame;
  logic kill_align;

  assign kill_frame    = broken;
  assign kill_align    = broken & next_index[1];
  assign describe_kill = broken & (next_index == 2'd3);

  // Report errors
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
      match_error <= 1'b0;
    end else begin
      frame_error <= broken | stray;
      match_error <= start & ~match_hit;
    end
  end

  // Sample the profile at the first beat
  logic       flit_hit;
  logic       flit_clk;
  logic [2:0] flit_profile;
  logic [3:0] flit_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_hit <= 1'b0;
    end else if (start) begin
      flit_hit <= match_hit;
    end
  end

  flp_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_profile <= match_profile;
    flit_shift   <= match_shift;
  end

  // Frame stage
  logic         frame_good;
  logic         frame_clk;
  logic [1:0]   frame_index;
  logic [511:0] frame_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_good <= 1'b0;
    end else begin
      frame_good <= (start & match_hit) | (follow & flit_hit);
    end
  end

  flp_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (input_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_index <= start ? 2'd0 : next_index;
    frame_data  <= input_data;
  end

  // Realign by the header shift
  // The fourth beat takes zeros in place of the next beat, so that bytes
  // of the next flit never enter its window.
  logic [511:0]          next_beat;
  logic [1023:0]         beat_pair;
  logic [WINDOW_BITS-1:0] window;
  logic [27:0]           address;

  assign next_beat = (frame_index == 2'd3) ? 512'd0 : input_data;
  assign beat_pair = {next_beat, frame_data};
  assign window    = beat_pair[{3'b000, flit_shift, 3'b000} +: WINDOW_BITS];

  // Address each slot by profile and format code
  for (genvar k = 0; k < 4; k++) begin : g_address
    assign address[7*k +: 7] = {flit_profile, window[128*k +: 4]};
  end

  // Align stage
  logic align_good;
  logic align_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      align_good <= 1'b0;
    end else begin
      align_good <= frame_good & ~kill_frame;
    end
  end

  flp_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (frame_good),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_window   <= window;
    lookup_address <= address;
    align_index    <= frame_index;
    align_shift    <= flit_shift;
  end

  assign lookup_enable = align_good;
  assign align_valid   = align_good & ~kill_align;

endmodule
