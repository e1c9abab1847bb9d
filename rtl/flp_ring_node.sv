// Register ring node
module flp_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        mask_n,
  input  logic        core_reset,
  input  logic        scan_en,

  // Ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Crossing to the core
  output logic        request_toggle,
  output logic [63:0] request_word,
  input  logic        answer_toggle,
  input  logic [33:0] answer_word
);

  localparam logic [2:0] OPCODE_READ = 3'd0;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  // Synchronize the answer toggle
  logic answer_sync;

  flp_sync #(
    .WIDTH (1)
  ) u_answer_sync (
    .clk (clk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  // Synchronize the core's reset
  logic core_resetting;

  flp_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_resetting)
  );

  // Classify the incoming word
  logic        in_valid;
  logic        in_request;
  logic        in_take;
  logic        in_pass;
  logic [63:0] pass_word;

  assign in_valid   = ring_in_valid & ~reset;
  assign in_request = in_valid & ~ring_in_data[63];
  assign in_take    = in_request & (ring_in_data[62:59] == 4'd0);
  assign in_pass    = in_valid & ~in_take;

  // Count down the hop of a passing request
  always_comb begin
    pass_word = ring_in_data;
    if (!ring_in_data[63]) begin
      pass_word[62:59] = ring_in_data[62:59] - 4'd1;
    end
  end

  // Access state
  logic buffer_valid;
  logic answer_wanted;
  logic pending;
  logic take_busy;
  logic take_start;
  logic send_answer;

  assign pending     = request_toggle ^ answer_sync;
  assign take_busy   = in_take & pending;
  assign take_start  = in_take & ~pending;
  assign send_answer = answer_wanted & ~pending & (~buffer_valid | in_take);

  // Stored request
  logic [2:0]  stored_opcode;
  logic [53:0] stored_fields;
  logic        retracted;
  logic        request_clk;

  flp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    stored_opcode <= ring_in_data[58:56];
    stored_fields <= ring_in_data[53:0];
  end

  assign request_word = {5'd0, stored_opcode, retracted, 1'b0, stored_fields};

  // Build the answers
  logic [31:0] answer_data;
  logic [63:0] completed_answer;
  logic [63:0] busy_answer;

  assign answer_data = (stored_opcode == OPCODE_READ && answer_word[33:32] == STATUS_DONE)
                       ? answer_word[31:0] : stored_fields[31:0];

  assign completed_answer = {1'b1, 4'd0, stored_opcode, answer_word[33:32],
                             stored_fields[53:32], answer_data};

  assign busy_answer = {1'b1, 4'd0, ring_in_data[58:56], STATUS_BUSY, ring_in_data[53:0]};

  // Order the words that want to leave
  logic        new_valid;
  logic [63:0] new_word;
  logic        out_next_valid;
  logic [63:0] out_next_word;
  logic        buffer_next_valid;
  logic [63:0] buffer_next_word;
  logic [63:0] buffer_word;

  assign new_valid = take_busy | send_answer;
  assign new_word  = take_busy ? busy_answer : completed_answer;

  // The buffer word leaves first, then a new answer, then the passing word
  always_comb begin
    out_next_valid    = buffer_valid | new_valid | in_pass;
    buffer_next_valid = 1'b0;
    buffer_next_word  = pass_word;
    if (buffer_valid) begin
      out_next_word     = buffer_word;
      buffer_next_valid = new_valid | in_pass;
      buffer_next_word  = new_valid ? new_word : pass_word;
    end else if (new_valid) begin
      out_next_word     = new_word;
      buffer_next_valid = in_pass;
    end else begin
      out_next_word = pass_word;
    end
  end

  // Output and buffer registers
  logic        out_valid;
  logic        out_clk;
  logic        buffer_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid    <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      out_valid    <= out_next_valid;
      buffer_valid <= buffer_next_valid;
    end
  end

  flp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_next_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_next_word;
  end

  flp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_next_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word <= buffer_next_word;
  end

  assign ring_out_valid = out_valid & mask_n;

  // Request toggle and answer tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      // Keep a toggle that the core has not answered yet. Clearing it would
      // put a second change in flight, and the answer of the old access
      // could then be taken for a later one. A core in reset executes
      // nothing, so the toggle is cleared then, which also gives it a known
      // value after power-up.
      if (request_toggle && !answer_sync && !core_resetting) begin
        request_toggle <= 1'b1;
      end else begin
        request_toggle <= 1'b0;
      end
      retracted     <= 1'b1;
      answer_wanted <= 1'b0;
    end else begin
      if (take_start) begin
        request_toggle <= ~request_toggle;
        retracted      <= 1'b0;
      end
      answer_wanted <= take_start | (answer_wanted & ~send_answer);
    end
  end

  // Check that no word is dropped
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(buffer_valid && new_valid && in_pass))
        else $error("ring node drops a word: buffer, answer and passing word in one cycle");
    end
  end

endmodule
