// Crossbar control
module flp_crossbar_control #(
  parameter int WINDOW = 32
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Aligned beat from the framer
  input  logic                           align_valid,
  input  logic [1:0]                     align_index,
  input  logic [3:0]                     align_shift,
  input  logic [8*(48+WINDOW)-1:0]       align_window,
  input  logic                           describe_kill,

  // Descriptor of slot k at [64k+63:64k]
  input  logic [255:0]                   descriptors,

  // Byte selects, output byte 16k+b at [16k+b]
  output logic [8*(48+WINDOW)-1:0]       select_window,
  output logic [64*$clog2(WINDOW)-1:0]   select_source,
  output logic [63:0]                    select_byte_valid,

  // Lane information
  output logic [3:0]                     select_lane_valid,
  output logic [7:0]                     select_lane_queue,
  output logic [31:0]                    select_lane_action,
  output logic [31:0]                    select_lane_offset,

  // Descriptor errors of the beat
  output logic [2:0]                     descriptor_errors
);

  localparam int WINDOW_BITS = 8 * (48 + WINDOW);
  localparam int INDEX_BITS  = $clog2(WINDOW);

  // Describe stage
  logic                   describe_good;
  logic                   describe_clk;
  logic [1:0]             describe_index;
  logic [3:0]             describe_shift;
  logic [WINDOW_BITS-1:0] describe_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      describe_good <= 1'b0;
    end else begin
      describe_good <= align_valid;
    end
  end

  flp_clock_gate u_describe_gate (
    .clk         (clk),
    .enable      (align_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (describe_clk)
  );

  always_ff @(posedge describe_clk) begin
    describe_index  <= align_index;
    describe_shift  <= align_shift;
    describe_window <= align_window;
  end

  // Split the descriptors
  logic            beat_live;
  logic [3:0]      entry_valid;
  logic [3:0][1:0] entry_queue;
  logic [3:0][7:0] entry_action;
  logic [3:0][5:0] entry_offset;
  logic [3:0][4:0] entry_length;
  logic [3:0]      entry_span;
  logic [3:0]      entry_reserved;

  assign beat_live = describe_good & ~describe_kill;

  for (genvar k = 0; k < 4; k++) begin : g_field
    assign entry_valid[k]    = descriptors[64*k];
    assign entry_queue[k]    = descriptors[64*k+1 +: 2];
    assign entry_action[k]   = descriptors[64*k+3 +: 8];
    assign entry_offset[k]   = descriptors[64*k+11 +: 6];
    assign entry_length[k]   = descriptors[64*k+17 +: 5];
    assign entry_span[k]     = descriptors[64*k+22];
    assign entry_reserved[k] = |descriptors[64*k+23 +: 41];
  end

  // Mark the slots that a message before them covers
  logic       span_carry;
  logic [3:0] spanned;

  assign spanned[0] = span_carry;

  for (genvar k = 1; k < 4; k++) begin : g_spanned
    assign spanned[k] = ~spanned[k-1] & entry_valid[k-1] & entry_span[k-1];
  end

  // Check each descriptor
  // Keep the sums behind the macro at six bits. A length above 16 or an
  // offset past the window fails by itself, so a good message ends below 64.
  logic [3:0]      active;
  logic [3:0]      faulty;
  logic [3:0]      message;
  logic [3:0][7:0] slot_base;
  logic [3:0][5:0] slot_room;
  logic [3:0][5:0] message_end;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_base[k]   = {describe_index, 2'(k), describe_shift};
      slot_room[k]   = (slot_base[k] < 8'd193) ? 6'd63 : 6'(9'd256 - {1'b0, slot_base[k]});
      message_end[k] = entry_offset[k] + {1'b0, entry_length[k]};
      active[k]      = beat_live & entry_valid[k] & ~spanned[k];
      faulty[k]      = (entry_length[k] == 5'd0)
                     | (entry_length[k] > 5'd16)
                     | (entry_offset[k] >= 6'(WINDOW))
                     | (message_end[k] > 6'(WINDOW))
                     | (message_end[k] > slot_room[k])
                     | entry_reserved[k];
      message[k]     = active[k] & ~faulty[k];
    end
  end

  // Carry the span of slot 3 into the next beat of the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      span_carry <= 1'b0;
    end else begin
      span_carry <= beat_live & ~spanned[3] & entry_valid[3] & entry_span[3]
                  & (describe_index != 2'd3);
    end
  end

  // Work out the source of every output byte
  // The byte valids leave out the descriptor checks to stay off the macro
  // path. The queues never read a lane without a message.
  logic [63:0][INDEX_BITS-1:0] source;
  logic [63:0]                 byte_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        source[16*k+b]     = INDEX_BITS'(entry_offset[k] + 6'(b));
        byte_valid[16*k+b] = entry_length[k] > 5'(b);
      end
    end
  end

  // Work out the flit offset of every lane
  logic [31:0] lane_offset;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_offset[8*k +: 8] = slot_base[k] + {2'b00, entry_offset[k]};
    end
  end

  // Select stage
  logic       select_clk;
  logic [3:0] select_errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_lane_valid <= 4'd0;
      select_errors     <= 4'd0;
    end else begin
      select_lane_valid <= message;
      select_errors     <= active & faulty;
    end
  end

  flp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (describe_good),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_window      <= describe_window;
    select_source      <= source;
    select_byte_valid  <= byte_valid;
    select_lane_queue  <= entry_queue;
    select_lane_action <= entry_action;
    select_lane_offset <= lane_offset;
  end

  // Count the faulty descriptors after the register, off the macro path
  assign descriptor_errors = 3'(select_errors[0]) + 3'(select_errors[1])
                           + 3'(select_errors[2]) + 3'(select_errors[3]);

endmodule
