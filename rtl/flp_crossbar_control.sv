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

  // Message records, record 3k+f for field f of slot k, each
  // {queue, action, flit offset, start, length}
  output logic [11:0]                    select_record_valid,
  output logic [12*27-1:0]               select_record,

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

  // Split the descriptors into message fields
  logic                 beat_live;
  logic [3:0][2:0]      field_used;
  logic [3:0][2:0][1:0] field_queue;
  logic [3:0][2:0][7:0] field_action;
  logic [3:0][2:0][5:0] field_offset;
  logic [3:0][2:0][4:0] field_length;
  logic [3:0]           entry_span;

  assign beat_live = describe_good & ~describe_kill;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar f = 0; f < 3; f++) begin : g_field
      assign field_length[k][f] = descriptors[64*k+21*f +: 5];
      assign field_offset[k][f] = descriptors[64*k+21*f+5 +: 6];
      assign field_action[k][f] = descriptors[64*k+21*f+11 +: 8];
      assign field_queue[k][f]  = descriptors[64*k+21*f+19 +: 2];
      assign field_used[k][f]   = field_length[k][f] != 5'd0;
    end
    assign entry_span[k] = descriptors[64*k+63];
  end

  // Mark the slots that a descriptor before them spans
  logic       span_carry;
  logic [3:0] spanned;

  assign spanned[0] = span_carry;

  for (genvar k = 1; k < 4; k++) begin : g_spanned
    assign spanned[k] = ~spanned[k-1] & entry_span[k-1];
  end

  // Check each descriptor
  // Keep the sums behind the macro at six bits. A length above 16 or an
  // offset past the window fails by itself, so a good field ends below 64.
  logic [3:0]           active;
  logic [3:0]           faulty;
  logic [3:0]           good;
  logic [3:0][7:0]      slot_base;
  logic [3:0][5:0]      slot_room;
  logic [3:0][6:0]      lane_end;
  logic [3:0][2:0][5:0] field_end;
  logic [3:0][2:0]      field_bad;
  logic [3:0]           order_bad;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_base[k] = {describe_index, 2'(k), describe_shift};
      slot_room[k] = (slot_base[k] < 8'd193) ? 6'd63 : 6'(9'd256 - {1'b0, slot_base[k]});
      lane_end[k]  = {1'b0, field_offset[k][0]} + 7'd16;
      for (int f = 0; f < 3; f++) begin
        field_end[k][f] = field_offset[k][f] + {1'b0, field_length[k][f]};
        field_bad[k][f] = field_used[k][f]
                        & ((field_length[k][f] > 5'd16)
                         | (field_offset[k][f] >= 6'(WINDOW))
                         | (field_end[k][f] > 6'(WINDOW))
                         | (field_end[k][f] > slot_room[k])
                         | ({1'b0, field_end[k][f]} > lane_end[k]));
      end
      order_bad[k] = (field_used[k][1] & ~field_used[k][0])
                   | (field_used[k][2] & ~field_used[k][1])
                   | (field_used[k][1] & (field_offset[k][1] < field_end[k][0]))
                   | (field_used[k][2] & (field_offset[k][2] < field_end[k][1]));
      active[k]    = beat_live & ~spanned[k];
      faulty[k]    = (|field_bad[k]) | order_bad[k];
      good[k]      = active[k] & ~faulty[k];
    end
  end

  // Carry the span of slot 3 into the next beat of the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      span_carry <= 1'b0;
    end else begin
      span_carry <= beat_live & ~spanned[3] & entry_span[3] & (describe_index != 2'd3);
    end
  end

  // Take each lane from field 0's offset
  logic [63:0][INDEX_BITS-1:0] source;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        source[16*k+b] = INDEX_BITS'(field_offset[k][0] + 6'(b));
      end
    end
  end

  // Form a record for every field
  // The records sit beside the selects, so the descriptor checks reach only
  // the record valids.
  logic [11:0]      record_valid;
  logic [11:0][26:0] record;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int f = 0; f < 3; f++) begin
        record_valid[3*k+f] = good[k] & field_used[k][f];
        record[3*k+f]       = {field_queue[k][f],
                               field_action[k][f],
                               slot_base[k] + {2'b00, field_offset[k][f]},
                               4'(field_offset[k][f] - field_offset[k][0]),
                               field_length[k][f]};
      end
    end
  end

  // Select stage
  logic       select_clk;
  logic [3:0] select_errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_record_valid <= 12'd0;
      select_errors       <= 4'd0;
    end else begin
      select_record_valid <= record_valid;
      select_errors       <= active & faulty;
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
    select_window <= describe_window;
    select_source <= source;
    select_record <= record;
  end

  // Count the faulty descriptors after the register, off the macro path
  assign descriptor_errors = 3'(select_errors[0]) + 3'(select_errors[1])
                           + 3'(select_errors[2]) + 3'(select_errors[3]);

endmodule
