// Receive flit parser
module ribble_flp #(
  parameter int WINDOW = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Beat port
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [511:0] beat_data,

  // Queue 0 port
  output logic         q0_valid,
  input  logic         q0_ready,
  output logic [127:0] q0_data,
  output logic [7:0]   q0_action,
  output logic [7:0]   q0_offset,

  // Queue 1 port
  output logic         q1_valid,
  input  logic         q1_ready,
  output logic [127:0] q1_data,
  output logic [7:0]   q1_action,
  output logic [7:0]   q1_offset,

  // Queue 2 port
  output logic         q2_valid,
  input  logic         q2_ready,
  output logic [127:0] q2_data,
  output logic [7:0]   q2_action,
  output logic [7:0]   q2_offset,

  // Queue 3 port
  output logic         q3_valid,
  input  logic         q3_ready,
  output logic [127:0] q3_data,
  output logic [7:0]   q3_action,
  output logic [7:0]   q3_offset,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int WINDOW_BITS = 8 * (48 + WINDOW);
  localparam int INDEX_BITS  = $clog2(WINDOW);

  // Tie off the scan outputs, which the chains take over after synthesis
  assign scan_out = 16'd0;

  // Core reset
  logic core_mask_n;
  logic core_reset;

  flp_reset_sync u_core_reset (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .mask_n (core_mask_n),
    .reset  (core_reset)
  );

  // Ring clock and reset
  logic ring_clock;
  logic ring_mask_n;
  logic ring_reset;

  flp_clock_mux u_ring_clock_mux (
    .select  (test_mode),
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .clk_out (ring_clock)
  );

  flp_reset_sync u_ring_reset (
    .clk    (ring_clock),
    .rst_n  (ring_rst_n),
    .mask_n (ring_mask_n),
    .reset  (ring_reset)
  );

  // Framer
  logic [31:0]            header_key;
  logic                   match_hit;
  logic [2:0]             match_profile;
  logic [3:0]             match_shift;
  logic                   lookup_enable;
  logic [27:0]            lookup_address;
  logic                   align_valid;
  logic [1:0]             align_index;
  logic [3:0]             align_shift;
  logic [WINDOW_BITS-1:0] align_window;
  logic                   describe_kill;
  logic                   frame_error;
  logic                   match_error;

  flp_framer #(
    .WINDOW (WINDOW)
  ) u_framer (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .key            (header_key),
    .match_hit      (match_hit),
    .match_profile  (match_profile),
    .match_shift    (match_shift),
    .lookup_enable  (lookup_enable),
    .lookup_address (lookup_address),
    .align_valid    (align_valid),
    .align_index    (align_index),
    .align_shift    (align_shift),
    .align_window   (align_window),
    .describe_kill  (describe_kill),
    .frame_error    (frame_error),
    .match_error    (match_error)
  );

  // Match table
  logic        write_match;
  logic [3:0]  write_index;
  logic [31:0] write_value;
  logic [31:0] write_mask;
  logic [7:0]  write_control;
  logic        write_profile;
  logic [2:0]  write_profile_index;
  logic [3:0]  write_shift;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic [31:0] read_mask;
  logic [7:0]  read_control;
  logic [2:0]  read_profile_index;
  logic [3:0]  read_shift;

  flp_match_table u_match_table (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .key                 (header_key),
    .hit                 (match_hit),
    .profile             (match_profile),
    .shift               (match_shift),
    .write_match         (write_match),
    .write_index         (write_index),
    .write_value         (write_value),
    .write_mask          (write_mask),
    .write_control       (write_control),
    .write_profile       (write_profile),
    .write_profile_index (write_profile_index),
    .write_shift         (write_shift),
    .read_index          (read_index),
    .read_value          (read_value),
    .read_mask           (read_mask),
    .read_control        (read_control),
    .read_profile_index  (read_profile_index),
    .read_shift          (read_shift)
  );

  // Memory test broadcast
  logic        bist_enable;
  logic        bist_write;
  logic [6:0]  bist_address;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail_bits;
  logic [11:0] bist_fail_result;

  // Descriptor tables
  logic [255:0] descriptors;
  logic [3:0]   access_request;
  logic         access_write;
  logic [6:0]   access_address;
  logic [63:0]  access_data;
  logic [3:0]   access_grant;
  logic [3:0]   access_done;
  logic [255:0] access_read_data;

  flp_descriptor_table u_descriptor_table_0 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_enable    (lookup_enable),
    .lookup_address   (lookup_address[6:0]),
    .lookup_data      (descriptors[63:0]),
    .access_request   (access_request[0]),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant[0]),
    .access_done      (access_done[0]),
    .access_read_data (access_read_data[63:0]),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_bits[0])
  );

  flp_descriptor_table u_descriptor_table_1 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_enable    (lookup_enable),
    .lookup_address   (lookup_address[13:7]),
    .lookup_data      (descriptors[127:64]),
    .access_request   (access_request[1]),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant[1]),
    .access_done      (access_done[1]),
    .access_read_data (access_read_data[127:64]),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_bits[1])
  );

  flp_descriptor_table u_descriptor_table_2 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_enable    (lookup_enable),
    .lookup_address   (lookup_address[20:14]),
    .lookup_data      (descriptors[191:128]),
    .access_request   (access_request[2]),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant[2]),
    .access_done      (access_done[2]),
    .access_read_data (access_read_data[191:128]),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_bits[2])
  );

  flp_descriptor_table u_descriptor_table_3 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lookup_enable    (lookup_enable),
    .lookup_address   (lookup_address[27:21]),
    .lookup_data      (descriptors[255:192]),
    .access_request   (access_request[3]),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant[3]),
    .access_done      (access_done[3]),
    .access_read_data (access_read_data[255:192]),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_bits[3])
  );

  // Check that every descriptor lookup serves a beat taken at the pins three edges before
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!lookup_enable || $past(beat_valid && !bist_mode, 3))
        else $error("descriptor lookup without a valid beat at its stage");
    end
  end

  // Crossbar control
  logic [WINDOW_BITS-1:0]   select_window;
  logic [64*INDEX_BITS-1:0] select_source;
  logic [11:0]              select_record_valid;
  logic [12*27-1:0]         select_record;
  logic [2:0]               descriptor_errors;

  flp_crossbar_control #(
    .WINDOW (WINDOW)
  ) u_crossbar_control (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .align_valid         (align_valid),
    .align_index         (align_index),
    .align_shift         (align_shift),
    .align_window        (align_window),
    .describe_kill       (describe_kill),
    .descriptors         (descriptors),
    .select_window       (select_window),
    .select_source       (select_source),
    .select_record_valid (select_record_valid),
    .select_record       (select_record),
    .descriptor_errors   (descriptor_errors)
  );

  // Crossbar
  logic [11:0]      record_valid;
  logic [12*27-1:0] record;
  logic [511:0]     lane_data;

  flp_crossbar #(
    .WINDOW (WINDOW)
  ) u_crossbar (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .select_window       (select_window),
    .select_source       (select_source),
    .select_record_valid (select_record_valid),
    .select_record       (select_record),
    .record_valid        (record_valid),
    .record              (record),
    .lane_data           (lane_data)
  );

  // Queues
  logic [3:0] overflow;

  flp_queue #(
    .QUEUE_ID (0)
  ) u_queue_0 (
    .clk          (core_clk),
    .reset        (core_reset),
    .mask_n       (core_mask_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .lane_data    (lane_data),
    .q_valid      (q0_valid),
    .q_ready      (q0_ready),
    .q_data       (q0_data),
    .q_action     (q0_action),
    .q_offset     (q0_offset),
    .overflow     (overflow[0]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[5:4])
  );

  flp_queue #(
    .QUEUE_ID (1)
  ) u_queue_1 (
    .clk          (core_clk),
    .reset        (core_reset),
    .mask_n       (core_mask_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .lane_data    (lane_data),
    .q_valid      (q1_valid),
    .q_ready      (q1_ready),
    .q_data       (q1_data),
    .q_action     (q1_action),
    .q_offset     (q1_offset),
    .overflow     (overflow[1]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[7:6])
  );

  flp_queue #(
    .QUEUE_ID (2)
  ) u_queue_2 (
    .clk          (core_clk),
    .reset        (core_reset),
    .mask_n       (core_mask_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .lane_data    (lane_data),
    .q_valid      (q2_valid),
    .q_ready      (q2_ready),
    .q_data       (q2_data),
    .q_action     (q2_action),
    .q_offset     (q2_offset),
    .overflow     (overflow[2]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[9:8])
  );

  flp_queue #(
    .QUEUE_ID (3)
  ) u_queue_3 (
    .clk          (core_clk),
    .reset        (core_reset),
    .mask_n       (core_mask_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .lane_data    (lane_data),
    .q_valid      (q3_valid),
    .q_ready      (q3_ready),
    .q_data       (q3_data),
    .q_action     (q3_action),
    .q_offset     (q3_offset),
    .overflow     (overflow[3]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[11:10])
  );

  // Register ring node
  logic        request_toggle;
  logic [63:0] request_word;
  logic        answer_toggle;
  logic [33:0] answer_word;

  flp_ring_node u_ring_node (
    .clk            (ring_clock),
    .reset          (ring_reset),
    .mask_n         (ring_mask_n),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_toggle (request_toggle),
    .request_word   (request_word),
    .answer_toggle  (answer_toggle),
    .answer_word    (answer_word)
  );

  // Registers and table access
  flp_config #(
    .WINDOW (WINDOW)
  ) u_config (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_word        (request_word),
    .answer_toggle       (answer_toggle),
    .answer_word         (answer_word),
    .write_match         (write_match),
    .write_index         (write_index),
    .write_value         (write_value),
    .write_mask          (write_mask),
    .write_control       (write_control),
    .write_profile       (write_profile),
    .write_profile_index (write_profile_index),
    .write_shift         (write_shift),
    .read_index          (read_index),
    .read_profile_index  (read_profile_index),
    .read_value          (read_value),
    .read_mask           (read_mask),
    .read_control        (read_control),
    .read_shift          (read_shift),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_grant        (access_grant),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .frame_error         (frame_error),
    .match_error         (match_error),
    .descriptor_errors   (descriptor_errors),
    .overflow            (overflow),
    .bist_mode           (bist_mode),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_bits      (bist_fail_result)
  );

  // Memory test controller
  flp_bist u_bist (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail_bits   (bist_fail_bits),
    .bist_fail_result (bist_fail_result)
  );

endmodule
