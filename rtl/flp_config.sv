// Configuration registers
module flp_config #(
  parameter int WINDOW = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Crossing from the ring node
  input  logic         request_toggle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  request_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         answer_toggle,
  output logic [33:0]  answer_word,

  // Match table
  output logic         write_match,
  output logic [3:0]   write_index,
  output logic [31:0]  write_value,
  output logic [31:0]  write_mask,
  output logic [7:0]   write_control,
  output logic         write_profile,
  output logic [2:0]   write_profile_index,
  output logic [3:0]   write_shift,
  output logic [3:0]   read_index,
  output logic [2:0]   read_profile_index,
  input  logic [31:0]  read_value,
  input  logic [31:0]  read_mask,
  input  logic [7:0]   read_control,
  input  logic [3:0]   read_shift,

  // Descriptor tables
  output logic [3:0]   access_request,
  output logic         access_write,
  output logic [6:0]   access_address,
  output logic [63:0]  access_data,
  input  logic [3:0]   access_grant,
  input  logic [3:0]   access_done,
  input  logic [255:0] access_read_data,

  // Events
  input  logic         frame_error,
  input  logic         match_error,
  input  logic [2:0]   descriptor_errors,
  input  logic [3:0]   overflow,

  // Memory test
  input  logic         bist_mode,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [11:0]  bist_fail_bits
);

  localparam logic [31:0] IDENTITY     = 32'h5246_4C50;
  localparam logic [2:0]  OPCODE_READ  = 3'd0;
  localparam logic [2:0]  OPCODE_WRITE = 3'd1;
  localparam logic [1:0]  STATUS_DONE  = 2'd0;
  localparam logic [1:0]  STATUS_BUSY  = 2'd1;
  localparam logic [1:0]  STATUS_ERROR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_GRANT,
    WAIT_DONE
  } state_t;

  state_t state;

  // Synchronize the request toggle
  logic request_sync;
  logic request_seen;
  logic capture;

  flp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign capture = ~reset & (state == IDLE) & (request_sync != request_seen);

  // Capture the request word
  logic        capture_clk;
  logic [2:0]  request_opcode;
  logic        request_retracted;
  logic [15:0] request_address;
  logic [31:0] request_data;

  flp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_opcode    <= request_word[58:56];
    request_retracted <= request_word[55];
    request_address   <= request_word[47:32];
    request_data      <= request_word[31:0];
  end

  // Decode the address
  logic       is_read;
  logic       is_write;
  logic       hit_identity;
  logic       hit_params;
  logic       hit_status;
  logic       hit_bist_fail;
  logic       hit_counter;
  logic       hit_match;
  logic       hit_profile;
  logic       hit_descriptor;
  logic [1:0] counter_select;
  logic [1:0] match_word;
  logic [1:0] descriptor_table;
  logic       descriptor_word;

  assign is_read  = request_opcode == OPCODE_READ;
  assign is_write = request_opcode == OPCODE_WRITE;

  assign hit_identity   = request_address == 16'h0000;
  assign hit_params     = request_address == 16'h0001;
  assign hit_status     = request_address == 16'h0002;
  assign hit_bist_fail  = request_address == 16'h0003;
  assign hit_counter    = request_address[15:2] == 14'h0004 && request_address[1:0] != 2'd3;
  assign hit_match      = request_address[15:6] == 10'h004 && request_address[1:0] != 2'd3;
  assign hit_profile    = request_address[15:3] == 13'h0040;
  assign hit_descriptor = request_address[15:12] == 4'h1 && request_address[9:8] == 2'd0;

  assign counter_select   = request_address[1:0];
  assign match_word       = request_address[1:0];
  assign descriptor_table = request_address[11:10];
  assign descriptor_word  = request_address[0];

  assign read_index         = request_address[5:2];
  assign read_profile_index = request_address[2:0];

  // Registers read by the decode
  logic [31:0] stage_low;
  logic [31:0] stage_high;
  logic [15:0] frame_errors;
  logic [15:0] match_errors;
  logic [15:0] descriptor_error_count;
  logic [3:0]  overflow_flags;
  logic [15:0] counter_value;

  always_comb begin
    case (counter_select)
      2'd0:    counter_value = frame_errors;
      2'd1:    counter_value = match_errors;
      default: counter_value = descriptor_error_count;
    endcase
  end

  // Execute the request
  logic        executing;
  logic [1:0]  result_status;
  logic [31:0] result_data;
  logic        table_access;
  logic        stage_low_load;
  logic [31:0] stage_low_value;
  logic        stage_high_load;
  logic [31:0] stage_high_value;
  logic        match_commit;
  logic        profile_commit;
  logic        counter_clear;
  logic        status_clear;

  assign executing = ~reset & (state == EXECUTE) & ~request_retracted;

  always_comb begin
    result_status    = STATUS_ERROR;
    result_data      = 32'd0;
    table_access     = 1'b0;
    stage_low_load   = 1'b0;
    stage_low_value  = request_data;
    stage_high_load  = 1'b0;
    stage_high_value = request_data;
    match_commit     = 1'b0;
    profile_commit   = 1'b0;
    counter_clear    = 1'b0;
    status_clear     = 1'b0;

    if (is_read || is_write) begin
      result_status = STATUS_DONE;
      if (hit_identity) begin
        result_data = IDENTITY;
      end else if (hit_params) begin
        result_data = 32'(WINDOW[5:0]);
      end else if (hit_status) begin
        result_data  = {26'd0, bist_fail, bist_done, overflow_flags};
        status_clear = is_write;
      end else if (hit_bist_fail) begin
        result_data = {20'd0, bist_fail_bits};
      end else if (hit_counter) begin
        result_data   = {16'd0, counter_value};
        counter_clear = is_write;
      end else if (hit_match) begin
        case (match_word)
          2'd0: begin
            if (is_write) begin
              stage_low_load = 1'b1;
            end else begin
              result_data      = read_value;
              stage_low_load   = 1'b1;
              stage_low_value  = read_value;
              stage_high_load  = 1'b1;
              stage_high_value = read_mask;
            end
          end
          2'd1: begin
            if (is_write) begin
              stage_high_load = 1'b1;
            end else begin
              result_data = stage_high;
            end
          end
          default: begin
            if (is_write) begin
              match_commit = 1'b1;
            end else begin
              result_data = {24'd0, read_control};
            end
          end
        endcase
      end else if (hit_profile) begin
        if (is_write) begin
          profile_commit = 1'b1;
        end else begin
          result_data = {28'd0, read_shift};
        end
      end else if (hit_descriptor) begin
        if (is_write && !descriptor_word) begin
          stage_low_load = 1'b1;
        end else if (is_read && descriptor_word) begin
          result_data = stage_high;
        end else if (bist_mode) begin
          result_status = STATUS_ERROR;
        end else begin
          table_access = 1'b1;
        end
      end else begin
        result_status = STATUS_ERROR;
      end
    end
  end

  // Match table writes
  assign write_match         = executing & match_commit;
  assign write_index         = request_address[5:2];
  assign write_value         = stage_low;
  assign write_mask          = stage_high;
  assign write_control       = {1'b0, request_data[6:4], 3'd0, request_data[0]};
  assign write_profile       = executing & profile_commit;
  assign write_profile_index = request_address[2:0];
  assign write_shift         = request_data[3:0];

  // Descriptor table access
  logic [7:0]  wait_count;
  logic        waiting;
  logic        granted;
  logic        finished;
  logic        timed_out;
  logic [63:0] table_read_data;

  assign waiting   = ~reset & (state == WAIT_GRANT);
  assign granted   = waiting & access_grant[descriptor_table];
  assign timed_out = waiting & ~granted & (wait_count == 8'd255);
  assign finished  = ~reset & (state == WAIT_DONE) & access_done[descriptor_table];

  always_comb begin
    access_request = 4'd0;
    access_request[descriptor_table] = waiting;
  end

  assign access_write    = is_write;
  assign access_address  = request_address[7:1];
  assign access_data     = {request_data, stage_low};
  assign table_read_data = access_read_data[64 * descriptor_table +: 64];

  logic wait_clk;

  flp_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      ((executing & table_access) | waiting),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (reset || state == EXECUTE) begin
      wait_count <= 8'd0;
    end else begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // Sequence the access
  logic        answer_now;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  always_comb begin
    answer_now    = 1'b0;
    answer_status = result_status;
    answer_data   = result_data;
    // Answer a table write at its grant, so that a reset in the next cycle
    // cannot turn a completed write into an error answer
    if (executing && !table_access) begin
      answer_now = 1'b1;
    end else if (granted && is_write) begin
      answer_now    = 1'b1;
      answer_status = STATUS_DONE;
      answer_data   = 32'd0;
    end else if (waiting && !granted && bist_mode) begin
      answer_now    = 1'b1;
      answer_status = STATUS_ERROR;
      answer_data   = 32'd0;
    end else if (timed_out) begin
      answer_now    = 1'b1;
      answer_status = STATUS_BUSY;
      answer_data   = 32'd0;
    end else if (finished) begin
      answer_now    = 1'b1;
      answer_status = STATUS_DONE;
      answer_data   = table_read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      request_seen <= request_sync;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            request_seen <= request_sync;
            state        <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!request_retracted && table_access) begin
            state <= WAIT_GRANT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT_GRANT: begin
          if (granted && !is_write) begin
            state <= WAIT_DONE;
          end else if (answer_now) begin
            state <= IDLE;
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answer the ring node
  logic answer_load;
  logic answer_clk;

  // Answer error for every request that meets the reset, however short
  assign answer_load = reset ? (request_sync != answer_toggle) : answer_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_toggle <= request_sync;
    end else if (answer_now || (state == EXECUTE && request_retracted)) begin
      answer_toggle <= request_seen;
    end
  end

  flp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      answer_word <= {STATUS_ERROR, 32'd0};
    end else begin
      answer_word <= {answer_status, answer_data};
    end
  end

  // Staging register
  logic stage_low_clk;
  logic stage_high_clk;

  flp_clock_gate u_stage_low_gate (
    .clk         (clk),
    .enable      (executing & stage_low_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage_low_clk)
  );

  always_ff @(posedge stage_low_clk) begin
    stage_low <= stage_low_value;
  end

  flp_clock_gate u_stage_high_gate (
    .clk         (clk),
    .enable      ((executing & stage_high_load) | finished),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage_high_clk)
  );

  always_ff @(posedge stage_high_clk) begin
    if (finished) begin
      stage_high <= table_read_data[63:32];
    end else begin
      stage_high <= stage_high_value;
    end
  end

  // Error counters
  logic [15:0] error_count [3];
  logic [2:0]  error_increment [3];

  assign error_increment[0] = {2'd0, frame_error};
  assign error_increment[1] = {2'd0, match_error};
  assign error_increment[2] = descriptor_errors;

  assign frame_errors           = error_count[0];
  assign match_errors           = error_count[1];
  assign descriptor_error_count = error_count[2];

  for (genvar i = 0; i < 3; i++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [15:0] count;
    logic [16:0] sum;

    assign clear = executing & counter_clear & (counter_select == 2'(i));
    assign sum   = (clear ? 17'd0 : {1'b0, count}) + 17'(error_increment[i]);

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (error_increment[i] != 3'd0)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Count events of the clearing cycle too, and stop at the top
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= 16'd0;
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end

    assign error_count[i] = count;
  end

  // Overflow flags
  logic [3:0] overflow_clear;

  assign overflow_clear = (executing & status_clear) ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_flags <= 4'd0;
    end else begin
      overflow_flags <= (overflow_flags & ~overflow_clear) | overflow;
    end
  end

  // Check the table handshake
  always_ff @(posedge clk) begin
    if (!reset && state == WAIT_DONE) begin
      assert (access_done[descriptor_table])
        else $error("descriptor table gave no done one cycle after its grant");
    end
  end

endmodule
