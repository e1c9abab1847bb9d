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
  logic        for_node;
  logic        in_take;
  logic        in_pass;
  logic [63:0] pass_word;

  assign for_node = ~ring_in_data[63] & (ring_in_data[62:59] == 4'd0);
  assign in_take  = ring_in_valid & for_node;
  assign in_pass  = ring_in_valid & ~for_node;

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
  logic load_request;
  logic take_start;
  logic send_answer;

  assign pending      = request_toggle ^ answer_sync;
  assign take_busy    = in_take & pending;
  assign load_request = in_take & ~pending;
  assign send_answer  = answer_wanted & ~pending & (~buffer_valid | in_take);

  // Take no word from the reset's assertion until the logic's reset has
  // ended. The mask is asserted asynchronously, so it reaches only plain
  // flops: the valids, the toggle and the access state. Clock gates and
  // data see the raw word, so that an assertion near an edge cannot leave
  // the toggle changed without the request word loaded.
  assign take_start = load_request & mask_n;

  // Stored request
  logic [2:0]  stored_opcode;
  logic [53:0] stored_fields;
  logic        retracted;
  logic        request_clk;

  flp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_request),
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
  logic        out_load;
  logic [63:0] out_next_word;
  logic        buffer_load;
  logic [63:0] buffer_next_word;
  logic [63:0] buffer_word;

  assign new_valid = take_busy | send_answer;
  assign new_word  = take_busy ? busy_answer : completed_answer;

  // The buffer word leaves first, then a new answer, then the passing word
  always_comb begin
    out_load         = buffer_valid | new_valid | in_pass;
    buffer_load      = 1'b0;
    buffer_next_word = pass_word;
    if (buffer_valid) begin
      out_next_word    = buffer_word;
      buffer_load      = new_valid | in_pass;
      buffer_next_word = new_valid ? new_word : pass_word;
    end else if (new_valid) begin
      out_next_word = new_word;
      buffer_load   = in_pass;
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
      out_valid    <= out_load & mask_n;
      buffer_valid <= buffer_load & mask_n;
    end
  end

  flp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_next_word;
  end

  flp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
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
