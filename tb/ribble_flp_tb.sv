`timescale 1ns/1ps

// Ribble-FLP testbench
module ribble_flp_tb;

  import flp_model_pkg::*;


  // Ports
  logic core_clk;
  logic core_rst_n;
  logic beat_valid;
  logic beat_first;
  logic [511:0] beat_data;
  logic q0_valid;
  logic q0_ready;
  logic [127:0] q0_data;
  logic [7:0] q0_action;
  logic [7:0] q0_offset;
  logic q1_valid;
  logic q1_ready;
  logic [127:0] q1_data;
  logic [7:0] q1_action;
  logic [7:0] q1_offset;
  logic q2_valid;
  logic q2_ready;
  logic [127:0] q2_data;
  logic [7:0] q2_action;
  logic [7:0] q2_offset;
  logic q3_valid;
  logic q3_ready;
  logic [127:0] q3_data;
  logic [7:0] q3_action;
  logic [7:0] q3_offset;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  real clock_period;

  // Pins of the design under test
  // In Verilator 5.046 a class method's write to a module variable wakes
  // none of the logic that it feeds, so the bench writes its inputs, then
  // fires drive_pins, and this module process copies them to the pins.
  event drive_pins;
  logic pin_core_rst_n;
  logic pin_ring_rst_n;
  logic pin_beat_valid;
  logic pin_beat_first;
  logic [511:0] pin_beat_data;
  logic pin_q0_ready;
  logic pin_q1_ready;
  logic pin_q2_ready;
  logic pin_q3_ready;
  logic pin_ring_in_valid;
  logic [63:0] pin_ring_in_data;
  logic pin_test_mode;
  logic pin_scan_en;
  logic [15:0] pin_scan_in;
  logic pin_bist_mode;
  logic pin_bist_start;

  always @(drive_pins) begin
    pin_core_rst_n = core_rst_n;
    pin_ring_rst_n = ring_rst_n;
    pin_beat_valid = beat_valid;
    pin_beat_first = beat_first;
    pin_beat_data = beat_data;
    pin_q0_ready = q0_ready;
    pin_q1_ready = q1_ready;
    pin_q2_ready = q2_ready;
    pin_q3_ready = q3_ready;
    pin_ring_in_valid = ring_in_valid;
    pin_ring_in_data = ring_in_data;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    pin_bist_mode = bist_mode;
    pin_bist_start = bist_start;
  end

  ribble_flp dut (
    .core_clk       (core_clk),
    .core_rst_n     (pin_core_rst_n),
    .beat_valid     (pin_beat_valid),
    .beat_first     (pin_beat_first),
    .beat_data      (pin_beat_data),
    .q0_valid       (q0_valid),
    .q0_ready       (pin_q0_ready),
    .q0_data        (q0_data),
    .q0_action      (q0_action),
    .q0_offset      (q0_offset),
    .q1_valid       (q1_valid),
    .q1_ready       (pin_q1_ready),
    .q1_data        (q1_data),
    .q1_action      (q1_action),
    .q1_offset      (q1_offset),
    .q2_valid       (q2_valid),
    .q2_ready       (pin_q2_ready),
    .q2_data        (q2_data),
    .q2_action      (q2_action),
    .q2_offset      (q2_offset),
    .q3_valid       (q3_valid),
    .q3_ready       (pin_q3_ready),
    .q3_data        (q3_data),
    .q3_action      (q3_action),
    .q3_offset      (q3_offset),
    .ring_clk       (ring_clk),
    .ring_rst_n     (pin_ring_rst_n),
    .ring_in_valid  (pin_ring_in_valid),
    .ring_in_data   (pin_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (pin_test_mode),
    .scan_en        (pin_scan_en),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out),
    .bist_mode      (pin_bist_mode),
    .bist_start     (pin_bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;
  localparam int ERROR_LIMIT = 20;
  localparam int LATENCY_LIMIT = 12;
  localparam int OWN_TAGS = 48;
  localparam int PASSING_TAG = 63;

  // Workload tables
  localparam logic [31:0] WORK_KEY = 32'h9A3C_5E60;
  localparam logic [31:0] WORK_MASK = 32'hFFFF_FFF0;
  localparam int FORMAT_EMPTY = 0;
  localparam int FORMAT_EACH = 1;
  localparam int FORMAT_LOW_PAIR = 2;
  localparam int FORMAT_HIGH_PAIR = 3;
  localparam int FORMAT_ALL_Q0 = 4;
  localparam int FORMAT_ALL_Q2 = 5;
  localparam int FORMAT_FAULTY = 6;
  localparam int FORMAT_ALL_Q1 = 7;
  localparam int FORMAT_ALL_Q3 = 8;
  localparam int FORMAT_SPLIT_TWO = 9;
  localparam int FORMAT_SPLIT_THREE = 10;
  localparam int FORMAT_TRIPLE_Q0 = 11;
  localparam int FORMAT_TRIPLE_Q1 = 12;
  localparam int FORMAT_TRIPLE_Q2 = 13;
  localparam int FORMAT_TRIPLE_Q3 = 14;
  localparam int FORMAT_TWO_AND_ONE = 15;

  // Access in the core at a ring reset
  localparam int RING_IDLE = 0;
  localparam int RING_PROFILE = 1;
  localparam int RING_DESCRIPTOR = 2;
  localparam int RING_DESCRIPTOR_GRANTED = 3;

  // Flit to send: up to four beats, then idle cycles
  class flit_item;
    logic [511:0] data[4];
    bit first[4];
    int beats;
    int gap;
    bit use_credits;
    int credits[QUEUE_COUNT];
  endclass

  // Own ring request and its answer
  typedef struct {
    logic [63:0] word;
    bit expect_busy;
    bit taken;
    int taken_edge;
    bit answered;
    logic [63:0] answer;
    int answer_edge;
    bit discarded;
  } ring_request_t;

  // Bench: stimulus, monitors and runs
  class flp_bench;

    // Run options
    real core_period;
    string test_name;
    int unsigned seed;
    int errors;
    bit finished;

    flp_model model;

    // Bench random numbers, independent of the simulator's generator
    int unsigned random_state;

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [511:0] random_beat();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = random_word();
      end
      return value;
    endfunction

    // Failure reporting
    task fail(string text);
      if (finished) begin
        return;
      end
      errors++;
      $display("ERROR %0t ns core edge %0d: %s", $realtime, core_edge, text);
      if (errors >= ERROR_LIMIT) begin
        finish_bench();
      end
    endtask

    task finish_bench();
      if (finished) begin
        return;
      end
      finished = 1;
      if (model != null && model.table_fault) begin
        errors++;
        $display("ERROR bench sent a flit that uses an unloaded table entry");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish(0);

      // Block here: the simulation ends after this time step
      forever begin
        #1000;
      end
    endtask

    function string status_name(int status);
      case (status)
        STATUS_DONE: return "done";
        STATUS_BUSY: return "busy";
        STATUS_ERROR: return "error";
        default: return $sformatf("status %0d", status);
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Core domain
    // ---------------------------------------------------------------------------

    int core_edge;
    int core_release_edges;
    bit core_judging;
    bit core_reset_event;

    // Beat source
    flit_item flit_plan[$];
    flit_item current_flit;
    bit flit_active;
    int flit_beat;
    int gap_left;
    bit link_enabled;
    bit idle_noise;
    bit reset_noise;
    int credits[QUEUE_COUNT];
    int credit_stalls;

    // Beats driven at chosen edges after a core reset release
    bit release_schedule;
    bit release_valid[1:8];
    bit release_first[1:8];
    logic [511:0] release_data[1:8];

    // Consumers
    int ready_percent[QUEUE_COUNT];
    bit queue_ready[QUEUE_COUNT];

    // Queue monitor
    bit previous_valid[QUEUE_COUNT];
    bit previous_transfer[QUEUE_COUNT];
    logic [127:0] previous_data[QUEUE_COUNT];
    logic [7:0] previous_action[QUEUE_COUNT];
    logic [7:0] previous_offset[QUEUE_COUNT];
    bit unexpected_reported[QUEUE_COUNT];
    int transfers[QUEUE_COUNT];

    // Measurements
    int beats_taken;
    int first_beat_edge;
    int last_beat_edge;
    int latency_max;
    int latency_min;
    int latency_count;
    bit transfer_logging;
    int transfer_log_start;
    bit transfer_log[QUEUE_COUNT][$];

    function bit credits_available(flit_item item);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (credits[q] < item.credits[q]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    task drive_beat();
      int release_edge;
      release_edge = core_release_edges + 1;

      // Drive the beats planned around a reset release
      if (release_schedule && core_rst_n === 1'b1 && release_edge >= 1 && release_edge <= 8) begin
        beat_valid = release_valid[release_edge];
        -> drive_pins;
        beat_first = release_first[release_edge];
        -> drive_pins;
        beat_data = release_data[release_edge];
        -> drive_pins;
        if (release_edge == 8) begin
          release_schedule = 0;
        end
        return;
      end

      // Drive noise while the core is in reset
      if (reset_noise && (core_rst_n !== 1'b1 || release_edge < 5)) begin
        beat_valid = chance(70);
        -> drive_pins;
        beat_first = chance(30);
        -> drive_pins;
        beat_data = random_beat();
        -> drive_pins;
        return;
      end

      // Start the next flit when the partner has its credits
      if (!flit_active && gap_left == 0 && link_enabled && flit_plan.size() > 0) begin
        if (!flit_plan[0].use_credits || credits_available(flit_plan[0])) begin
          current_flit = flit_plan.pop_front();
          if (current_flit.use_credits) begin
            for (int q = 0; q < QUEUE_COUNT; q++) begin
              credits[q] -= current_flit.credits[q];
            end
          end
          flit_active = 1;
          flit_beat = 0;
        end else begin
          credit_stalls++;
        end
      end

      if (flit_active) begin
        beat_valid = 1'b1;
        -> drive_pins;
        beat_first = current_flit.first[flit_beat];
        -> drive_pins;
        beat_data = current_flit.data[flit_beat];
        -> drive_pins;
        flit_beat++;
        if (flit_beat == current_flit.beats) begin
          flit_active = 0;
          gap_left = current_flit.gap;
        end
        return;
      end

      beat_valid = 1'b0;

      -> drive_pins;
      if (gap_left > 0) begin
        gap_left--;
      end
      if (idle_noise) begin
        beat_first = chance(50);
        -> drive_pins;
        beat_data = random_beat();
        -> drive_pins;
      end
    endtask

    // Queue ports by number
    function logic queue_valid(int q);
      case (q)
        0: return q0_valid;
        1: return q1_valid;
        2: return q2_valid;
        default: return q3_valid;
      endcase
    endfunction

    function logic [127:0] queue_data(int q);
      case (q)
        0: return q0_data;
        1: return q1_data;
        2: return q2_data;
        default: return q3_data;
      endcase
    endfunction

    function logic [7:0] queue_action(int q);
      case (q)
        0: return q0_action;
        1: return q1_action;
        2: return q2_action;
        default: return q3_action;
      endcase
    endfunction

    function logic [7:0] queue_offset(int q);
      case (q)
        0: return q0_offset;
        1: return q1_offset;
        2: return q2_offset;
        default: return q3_offset;
      endcase
    endfunction

    task drive_core();
      drive_beat();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        queue_ready[q] = (ready_percent[q] >= 100) || chance(ready_percent[q]);
      end
      q0_ready = queue_ready[0];
      -> drive_pins;
      q1_ready = queue_ready[1];
      -> drive_pins;
      q2_ready = queue_ready[2];
      -> drive_pins;
      q3_ready = queue_ready[3];
      -> drive_pins;
    endtask

    // Judge the values that the next core edge samples
    task sample_core();
      int edge_number;
      bit taken;
      edge_number = core_edge + 1;

      // Feed the beat to the model
      taken = (core_rst_n === 1'b1) && (core_release_edges + 1 >= 5) && (bist_mode !== 1'b1);
      model.beat(taken, beat_valid === 1'b1, beat_first === 1'b1, beat_data, edge_number);
      if (taken && beat_valid === 1'b1) begin
        if (beats_taken == 0) begin
          first_beat_edge = edge_number;
        end
        beats_taken++;
        last_beat_edge = edge_number;
      end

      if (core_judging) begin
        if ($isunknown(bist_done) || $isunknown(bist_fail)) begin
          fail("bist_done or bist_fail unknown");
        end
      end

      for (int q = 0; q < QUEUE_COUNT; q++) begin
        bit valid;
        bit transfer;
        flp_message_t head;
        string text;

        if (core_judging && $isunknown(queue_valid(q))) begin
          fail($sformatf("q%0d_valid unknown", q));
        end
        valid = (queue_valid(q) === 1'b1);
        if (core_rst_n !== 1'b1) begin
          if (core_judging && valid) begin
            fail($sformatf("q%0d_valid high during core reset", q));
          end
          previous_valid[q] = 0;
          previous_transfer[q] = 0;
          continue;
        end
        if (!core_judging) begin
          continue;
        end
        transfer = valid && (queue_ready[q] === 1'b1);

        // Hold the message until its transfer
        if (previous_valid[q] && !previous_transfer[q] && !core_reset_event) begin
          if (!valid) begin
            fail($sformatf("q%0d_valid fell without a transfer", q));
          end else if (queue_data(q) !== previous_data[q] || queue_action(q) !== previous_action[q]
                       || queue_offset(q) !== previous_offset[q]) begin
            fail($sformatf("q%0d message changed while waiting for its transfer", q));
          end
        end

        // Measure the latency of a message that found its queue empty
        if (valid && (!previous_valid[q] || previous_transfer[q] || core_reset_event)) begin
          if (model.expected[q].size() == 0) begin
            if (!unexpected_reported[q]) begin
              fail($sformatf("q%0d_valid high with no message expected (action %02h offset %0d)",
                             q, queue_action(q), queue_offset(q)));
              unexpected_reported[q] = 1;
            end
          end else if (model.expected[q][0].empty_queue) begin
            int latency;
            latency = edge_number - 1 - model.expected[q][0].beat_edge;
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency < latency_min) begin
              latency_min = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("q%0d latency %0d cycles above %0d (flit %0d beat %0d)", q, latency,
                             LATENCY_LIMIT, model.expected[q][0].flit_number,
                             model.expected[q][0].beat));
            end
          end
        end

        // Check each transfer against the model
        if (transfer) begin
          bit reported;
          reported = (model.expected[q].size() == 0) && unexpected_reported[q];
          text = model.transfer(q, queue_data(q), queue_action(q), queue_offset(q), edge_number, head);
          if (text != "" && !reported) begin
            fail(text);
          end
          credits[q]++;
          transfers[q]++;
        end
        if (transfer_logging) begin
          transfer_log[q].push_back(transfer);
        end
        previous_valid[q] = valid;
        previous_transfer[q] = transfer;
        previous_data[q] = queue_data(q);
        previous_action[q] = queue_action(q);
        previous_offset[q] = queue_offset(q);
      end
      core_reset_event = 0;
    endtask


    task core_loop();
      core_edge = 0;
      core_release_edges = 0;
      forever begin
        @(posedge core_clk);
        core_edge++;
        if (core_rst_n !== 1'b1) begin
          core_release_edges = 0;
        end else begin
          core_release_edges++;
        end
        #(core_period * 0.25);
        drive_core();
        #(core_period * 0.65);
        sample_core();
      end
    endtask

    // ---------------------------------------------------------------------------
    // Ring domain
    // ---------------------------------------------------------------------------

    int ring_edge;
    int ring_release_edges;
    bit ring_judging;
    bit ring_plan_valid[$];
    logic [63:0] ring_plan_word[$];
    bit ring_sampled_valid;
    logic [63:0] ring_sampled_word;
    bit node_buffer_valid;
    logic [63:0] node_buffer;
    ring_request_t own[int];
    int next_tag;
    int core_accesses;
    bit descriptor_blocked;
    int passed_words;
    int collisions;

    function bit is_passing(logic [63:0] word);
      return word[63] || (word[62:59] != 4'd0);
    endfunction

    function logic [63:0] pass_word(logic [63:0] word);
      logic [63:0] result;
      result = word;
      if (!word[63]) begin
        result[62:59] = word[62:59] - 4'd1;
      end
      return result;
    endfunction

    function bit is_own_answer(logic [63:0] word);
      int tag;
      tag = int'(word[53:48]);
      return word[63] && tag < OWN_TAGS && own.exists(tag) && own[tag].taken && !own[tag].answered;
    endfunction

    task ring_answer(logic [63:0] word, int edge_number);
      int tag;
      logic [63:0] request;
      tag = int'(word[53:48]);
      request = own[tag].word;
      own[tag].answered = 1;
      own[tag].answer = word;
      own[tag].answer_edge = edge_number;
      if (own[tag].discarded) begin
        fail($sformatf("answer %016h for an access that a ring reset discarded", word));
      end
      if (word[62:59] != 4'd0 || word[58:56] != request[58:56] || word[47:32] != request[47:32]) begin
        fail($sformatf("answer %016h does not match request %016h", word, request));
      end
      if (word[55:54] == 2'd3) begin
        fail($sformatf("answer %016h has a reserved status", word));
      end
      if (!(word[55:54] == 2'(STATUS_DONE) && request[58:56] == 3'(OPCODE_READ))
          && word[31:0] != request[31:0]) begin
        fail($sformatf("answer %016h does not return the request data %08h", word, request[31:0]));
      end
    endtask

    task drive_ring();
      ring_sampled_valid = (ring_in_valid === 1'b1);
      ring_sampled_word = ring_in_data;
      if (ring_plan_valid.size() > 0) begin
        ring_in_valid = ring_plan_valid.pop_front();
        -> drive_pins;
        ring_in_data = ring_plan_word.pop_front();
        -> drive_pins;
        if (ring_in_valid && !ring_in_data[63] && ring_in_data[62:59] == 4'd0) begin
          int tag;
          tag = int'(ring_in_data[53:48]);
          if (own.exists(tag)) begin
            own[tag].taken = 1;
            own[tag].taken_edge = ring_edge + 1;
          end
        end
      end else begin
        ring_in_valid = 1'b0;
        -> drive_pins;
      end
    endtask

    // Node reference: one output word per edge, the answer first and one buffered word
    task sample_ring();
      int edge_number;
      bit in_window;
      bit out_valid;
      logic [63:0] out_word;
      bit in_valid;
      logic [63:0] in_word;
      bit in_passing;
      bit expected_valid;
      logic [63:0] expected_word;

      edge_number = ring_edge;
      in_valid = ring_sampled_valid;
      in_word = ring_sampled_word;
      in_window = (ring_rst_n !== 1'b1) || (ring_release_edges < 5);
      if (ring_judging && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      out_valid = (ring_out_valid === 1'b1);
      out_word = ring_out_data;
      if (!ring_judging) begin
        return;
      end
      if (in_window) begin
        node_buffer_valid = 0;
        if (out_valid) begin
          fail($sformatf("ring_out_valid high during the ring reset (%016h)", out_word));
        end
        return;
      end
      in_passing = in_valid && is_passing(in_word);

      if (out_valid && is_own_answer(out_word)) begin
        if (node_buffer_valid) begin
          fail("answer left while the insertion buffer held a word");
        end
        if (in_passing) begin
          node_buffer = pass_word(in_word);
          node_buffer_valid = 1;
          collisions++;
        end
        ring_answer(out_word, edge_number);
        return;
      end

      expected_valid = 0;
      expected_word = '0;
      if (node_buffer_valid) begin
        expected_valid = 1;
        expected_word = node_buffer;
        if (in_passing) begin
          node_buffer = pass_word(in_word);
        end else begin
          node_buffer_valid = 0;
        end
      end else if (in_passing) begin
        expected_valid = 1;
        expected_word = pass_word(in_word);
      end
      if (out_valid != expected_valid || (expected_valid && out_word !== expected_word)) begin
        fail($sformatf("ring edge %0d: got %s%016h, expected %s%016h", edge_number,
                       out_valid ? "" : "nothing ", out_word,
                       expected_valid ? "" : "nothing ", expected_word));
      end else if (expected_valid) begin
        passed_words++;
      end
    endtask


    task ring_loop();
      ring_edge = 0;
      ring_release_edges = 0;
      forever begin
        @(posedge ring_clk);
        ring_edge++;
        if (ring_rst_n !== 1'b1) begin
          ring_release_edges = 0;
        end else begin
          ring_release_edges++;
        end
        #(RING_PERIOD * 0.25);
        drive_ring();
        #(RING_PERIOD * 0.65);
        sample_ring();
      end
    endtask

    // ---------------------------------------------------------------------------
    // Ring accesses
    // ---------------------------------------------------------------------------

    task ring_push(bit valid, logic [63:0] word);
      ring_plan_valid.push_back(valid);
      ring_plan_word.push_back(word);
    endtask

    task ring_send(int opcode, logic [15:0] address, logic [31:0] data, bit expect_busy,
                             output int tag);
      ring_request_t request;
      tag = next_tag;
      next_tag = (next_tag + 1) % OWN_TAGS;
      request.word = make_ring_word(0, 0, opcode, 0, tag, address, data);
      request.expect_busy = expect_busy;
      request.taken = 0;
      request.taken_edge = 0;
      request.answered = 0;
      request.answer = '0;
      request.answer_edge = 0;
      request.discarded = 0;
      own[tag] = request;
      ring_push(1, request.word);
    endtask

    task ring_wait(int tag, output int status, output logic [31:0] data);
      int limit;
      limit = ring_edge + 120;
      while (!own[tag].answered && ring_edge < limit) begin
        @(posedge ring_clk);
      end
      if (!own[tag].answered) begin
        fail($sformatf("no answer to ring request %016h", own[tag].word));
        status = -1;
        data = '0;
        return;
      end
      status = int'(own[tag].answer[55:54]);
      data = own[tag].answer[31:0];
      if (!own[tag].expect_busy) begin
        core_accesses++;
      end
    endtask

    task ring_access(int opcode, logic [15:0] address, logic [31:0] data,
                               output int status, output logic [31:0] read_data);
      int tag;
      ring_send(opcode, address, data, 0, tag);
      ring_wait(tag, status, read_data);
    endtask

    // Access through the ring and compare with the model
    task ring_check(int opcode, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
      int tag;
      ring_send(opcode, address, data, 0, tag);
      ring_finish(tag, read_data);
    endtask

    // Wait for an answer and compare it with the model
    task ring_finish(int tag, output logic [31:0] read_data);
      int status;
      int expected_status;
      logic [31:0] expected_data;
      bit known;
      int opcode;
      logic [15:0] address;
      logic [31:0] data;
      opcode = int'(own[tag].word[58:56]);
      address = own[tag].word[47:32];
      data = own[tag].word[31:0];
      ring_wait(tag, status, read_data);
      if (status < 0) begin
        return;
      end

      // A register access completes within ten core cycles, one ring cycle, so
      // the answer leaves within three more ring edges past the answer synchronizer
      if (!model.uses_table(opcode, address) && own[tag].answer_edge - own[tag].taken_edge > 4) begin
        fail($sformatf("register access %04h answered %0d ring cycles after it was taken", address,
                       own[tag].answer_edge - own[tag].taken_edge));
      end
      model.access(opcode, address, data, descriptor_blocked, expected_status, expected_data, known);
      if (status != expected_status) begin
        fail($sformatf("%s %04h data %08h answered %s, expected %s",
                       opcode == OPCODE_READ ? "read" : (opcode == OPCODE_WRITE ? "write" : "opcode"),
                       address, data, status_name(status), status_name(expected_status)));
      end else if (known && read_data !== expected_data) begin
        fail($sformatf("read %04h returned %08h, expected %08h", address, read_data, expected_data));
      end
    endtask

    task ring_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      ring_check(OPCODE_WRITE, address, data, unused);
    endtask

    task ring_read(logic [15:0] address, output logic [31:0] data);
      ring_check(OPCODE_READ, address, 32'h0, data);
    endtask

    task ring_expect(int opcode, logic [15:0] address, logic [31:0] data,
                               int expected_status, string what);
      int status;
      logic [31:0] read_data;
      ring_access(opcode, address, data, status, read_data);
      if (status >= 0 && status != expected_status) begin
        fail($sformatf("%s: answered %s, expected %s", what, status_name(status),
                       status_name(expected_status)));
      end
    endtask

    // Table loading
    task load_match(int entry, logic [31:0] value, logic [31:0] mask, int profile,
                              bit enable);
      ring_write(match_address(entry, 0), value);
      ring_write(match_address(entry, 1), mask);
      ring_write(match_address(entry, 2), {25'd0, 3'(profile), 3'd0, enable});
    endtask

    task load_profile(int profile, int shift);
      ring_write(profile_address(profile), 32'(shift));
    endtask

    task load_descriptor(int table_index, int entry, logic [63:0] word);
      if (!(model.staging_known[0] && model.staging[0] == word[31:0])) begin
        ring_write(desc_address(table_index, entry, 0), word[31:0]);
      end
      ring_write(desc_address(table_index, entry, 1), word[63:32]);
    endtask

    task enable_match(int entry, int profile);
      logic [31:0] value;
      ring_read(match_address(entry, 0), value);
      ring_write(match_address(entry, 2), {25'd0, 3'(profile), 4'd1});
    endtask

    task check_counters();
      logic [31:0] value;
      ring_read(ADDRESS_FRAME_ERRORS, value);
      ring_read(ADDRESS_MATCH_ERRORS, value);
      ring_read(ADDRESS_DESC_ERRORS, value);
      ring_read(ADDRESS_STATUS, value);
      $display("counters: framing %0d, match %0d, descriptor %0d, overflow %04b",
               model.frame_errors, model.match_errors, model.descriptor_errors, model.overflow);
    endtask

    task set_parity(int parity);
      logic [31:0] value;
      if (core_accesses % 2 != parity) begin
        ring_read(ADDRESS_ID, value);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Flits
    // ---------------------------------------------------------------------------

    // Build flit bytes with a key and the format code of every slot
    task build_flit(logic [31:0] key, int shift, int formats[16],
                              output logic [7:0] bytes[FLIT_BYTES]);
      for (int i = 0; i < FLIT_BYTES; i++) begin
        bytes[i] = 8'(random_word());
      end
      for (int i = 0; i < 4; i++) begin
        bytes[i] = key[8*i +: 8];
      end
      for (int m = 0; m < 16; m++) begin
        int position;
        position = shift + 16 * m;
        if (position >= 4) begin
          bytes[position][3:0] = 4'(formats[m]);
        end
      end
    endtask

    function flit_item make_item(logic [7:0] bytes[FLIT_BYTES], int gap, bit use_credits);
      flit_item item;
      flp_flit_result result;
      item = new();
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 64; i++) begin
          item.data[j][8*i +: 8] = bytes[64 * j + i];
        end
        item.first[j] = (j == 0);
      end
      item.beats = 4;
      item.gap = gap;
      item.use_credits = use_credits;
      result = model.evaluate(bytes);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        item.credits[q] = result.queue_messages[q];
      end
      return item;
    endfunction

    function flit_item make_beat_item(bit first, logic [511:0] data, int gap);
      flit_item item;
      item = new();
      item.data[0] = data;
      item.first[0] = first;
      item.beats = 1;
      item.gap = gap;
      item.use_credits = 0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        item.credits[q] = 0;
      end
      return item;
    endfunction

    // Workload flit: every slot of beat j uses format beat_formats[j]
    task send_work_flit(int beat_formats[4], int gap, bit use_credits = 1);
      int formats[16];
      logic [7:0] bytes[FLIT_BYTES];
      for (int m = 0; m < 16; m++) begin
        formats[m] = beat_formats[m / 4];
      end
      build_flit(WORK_KEY | 32'(beat_formats[0]), 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, gap, use_credits));
    endtask

    task send_slot_flit(int formats[16], int gap, bit use_credits = 1);
      logic [7:0] bytes[FLIT_BYTES];
      build_flit(WORK_KEY | 32'(formats[0]), 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, gap, use_credits));
    endtask

    // Full-load flit: each queue gets four messages in four beats
    task send_full_load_flit(int gap = 0);
      int patterns[8][4] = '{
        '{FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH},
        '{FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_EACH, FORMAT_EACH},
        '{FORMAT_EACH, FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_EACH},
        '{FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR},
        '{FORMAT_HIGH_PAIR, FORMAT_LOW_PAIR, FORMAT_EACH, FORMAT_EACH},
        '{FORMAT_EACH, FORMAT_EACH, FORMAT_HIGH_PAIR, FORMAT_LOW_PAIR},
        '{FORMAT_LOW_PAIR, FORMAT_EACH, FORMAT_EACH, FORMAT_HIGH_PAIR},
        '{FORMAT_HIGH_PAIR, FORMAT_EACH, FORMAT_LOW_PAIR, FORMAT_EACH}
      };
      int pick;
      pick = random_below(8);
      send_work_flit(patterns[pick], gap);
    endtask

    // Workload descriptors: format f in slot k
    function logic [63:0] work_descriptor(int format, int slot);
      int queue;
      int length;
      int offset;
      logic [20:0] fields[3];

      // Several messages, cut from a lane that starts at offset_0
      if (format >= FORMAT_SPLIT_TWO) begin
        int lengths[3];
        int starts[3];
        int lane_start;
        int count;
        int shape;
        count = (format == FORMAT_SPLIT_TWO) ? 2 : 3;
        shape = (format + slot) % 4;
        if (count == 2) begin
          case (shape)
            0: begin lengths = '{15, 1, 0}; starts = '{0, 15, 0}; end
            1: begin lengths = '{2, 9, 0}; starts = '{0, 5, 0}; end
            2: begin lengths = '{1, 15, 0}; starts = '{0, 1, 0}; end
            default: begin lengths = '{7, 4, 0}; starts = '{0, 12, 0}; end
          endcase
        end else begin
          case (shape)
            0: begin lengths = '{1, 1, 14}; starts = '{0, 1, 2}; end
            1: begin lengths = '{5, 4, 3}; starts = '{0, 7, 12}; end
            2: begin lengths = '{3, 6, 1}; starts = '{0, 4, 15}; end
            default: begin lengths = '{8, 7, 1}; starts = '{0, 8, 15}; end
          endcase
        end

        // Start slot 3 at its window byte 0 to stay inside the flit
        lane_start = (slot == 3) ? 0 : (2 * format + 5 * slot) % 12;
        if (lane_start > model.window - 16) begin
          lane_start = model.window - 16;
        end
        for (int f = 0; f < 3; f++) begin
          case (format)
            FORMAT_SPLIT_TWO: queue = (slot + f) % 4;
            FORMAT_SPLIT_THREE: queue = (slot + 1 + f) % 4;
            FORMAT_TWO_AND_ONE: queue = (f == 1) ? (slot + 2) % 4 : slot;
            default: queue = format - FORMAT_TRIPLE_Q0;
          endcase
          fields[f] = '0;
          if (f < count) begin
            fields[f] = make_field(queue, ((format * 16 + slot * 4 + f) ^ 8'hA0),
                                   lane_start + starts[f], lengths[f]);
          end
        end
        return make_descriptor(fields[0], fields[1], fields[2]);
      end

      // No message, though the other bits of each field are set
      if (format == FORMAT_EMPTY) begin
        return make_descriptor(make_field(3, 8'hE0 | slot, 63 - slot, 0), make_field(1, 8'h3C, 5, 0),
                               make_field(2, 8'hFF, 0, 0));
      end
      if (format == FORMAT_FAULTY) begin
        return single_descriptor(0, 8'hEE, 0, 17);
      end

      // One message
      case (format)
        FORMAT_EACH: queue = slot;
        FORMAT_LOW_PAIR: queue = slot % 2;
        FORMAT_HIGH_PAIR: queue = 2 + slot % 2;
        FORMAT_ALL_Q0: queue = 0;
        FORMAT_ALL_Q1: queue = 1;
        FORMAT_ALL_Q3: queue = 3;
        default: queue = 2;
      endcase
      length = 16;
      if (format == FORMAT_EACH && slot == 2) begin
        length = 9;
      end
      if (format == FORMAT_HIGH_PAIR && slot == 1) begin
        length = 1;
      end
      offset = (3 * slot + format) % (model.window - length + 1);

      // Keep slot 3 inside the flit on the last beat
      if (slot == 3) begin
        offset = 16 - length;
      end
      return single_descriptor(queue, (format * 16 + slot) ^ 8'hA0, offset, length);
    endfunction

    task load_work_tables();
      load_profile(0, 0);
      load_match(0, WORK_KEY, WORK_MASK, 0, 1);
      for (int format = FORMAT_EMPTY; format <= FORMAT_TWO_AND_ONE; format++) begin
        if (format == FORMAT_FAULTY) begin
          continue;
        end
        for (int slot = 0; slot < 4; slot++) begin
          load_descriptor(slot, format, work_descriptor(format, slot));
        end
      end
    endtask

    task set_ready(int percent);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        ready_percent[q] = percent;
      end
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(posedge ring_clk);
    endtask

    task wait_sent(int limit = 200000);
      int start;
      start = core_edge;
      while ((flit_plan.size() > 0 || flit_active || gap_left > 0) && core_edge - start < limit) begin
        @(posedge core_clk);
      end
      if (flit_plan.size() > 0 || flit_active) begin
        fail($sformatf("%0d flits still unsent", flit_plan.size()));
      end
    endtask

    // Wait until every flit is sent and every expected message has left
    task drain(int limit = 20000);
      int start;
      wait_sent(limit);
      start = core_edge;
      wait_core(16);
      while (model.outstanding() > 0 && core_edge - start < limit) begin
        @(posedge core_clk);
      end
      if (model.outstanding() > 0) begin
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          if (model.expected[q].size() > 0) begin
            fail($sformatf("q%0d: %0d messages never arrived, first %s", q, model.expected[q].size(),
                           message_text(model.expected[q][0])));
          end
        end
      end
      wait_core(8);
    endtask

    task restore_credits();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        credits[q] = QUEUE_RECORDS;
      end
    endtask

    task clear_measurements();
      beats_taken = 0;
      first_beat_edge = 0;
      last_beat_edge = 0;
      credit_stalls = 0;
    endtask

    // Assert the core reset between edges, as the link partner sees it
    task assert_core_reset();
      core_rst_n = 1'b0;
      -> drive_pins;
      core_reset_event = 1;
      model.core_reset();
      link_enabled = 0;
      flit_plan.delete();
      flit_active = 0;
      gap_left = 0;
      restore_credits();
      #0.05;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (queue_valid(q) !== 1'b0) begin
          fail($sformatf("q%0d_valid not low at once after the core reset assertion", q));
        end
      end
    endtask

    // Wait until the core takes beats again
    task wait_core_release();
      while (core_release_edges < 5) begin
        @(posedge core_clk);
      end
    endtask

    task pulse_core_reset(int cycles);
      @(posedge core_clk);
      #(core_period * 0.4);
      assert_core_reset();
      wait_core(cycles);
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      -> drive_pins;
      wait_core_release();
      link_enabled = 1;
    endtask

    // ---------------------------------------------------------------------------
    // Bring-up
    // ---------------------------------------------------------------------------

    task bring_up();
      logic [31:0] value;
      int status;

      // Assert both resets from a known level
      core_rst_n = 1'b1;
      -> drive_pins;
      ring_rst_n = 1'b1;
      -> drive_pins;
      #0.2;
      core_rst_n = 1'b0;
      -> drive_pins;
      ring_rst_n = 1'b0;
      -> drive_pins;
      wait_core(3);
      core_judging = 1;
      wait_ring(3);
      ring_judging = 1;
      wait_ring(2);

      // Release each between its edges
      #(RING_PERIOD * 0.45);
      ring_rst_n = 1'b1;
      -> drive_pins;
      @(posedge core_clk);
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      -> drive_pins;
      while (ring_release_edges < 5 || core_release_edges < 5) begin
        @(posedge core_clk);
      end
      link_enabled = 1;

      // Read the identity and the window
      ring_access(OPCODE_READ, ADDRESS_ID, 32'h0, status, value);
      if (status != STATUS_DONE || value != ID_VALUE) begin
        fail($sformatf("ID read answered %s with %08h", status_name(status), value));
      end
      ring_access(OPCODE_READ, ADDRESS_PARAMS, 32'h0, status, value);
      if (status != STATUS_DONE || value[31:6] != '0 || value[5:0] < 24 || value[5:0] > 48) begin
        fail($sformatf("PARAMS read answered %s with %08h", status_name(status), value));
      end
      model.window = int'(value[5:0]);
      $display("window %0d bytes, ring up at core edge %0d", model.window, core_edge);
    endtask

    // ---------------------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------------------

    task test_workload();
      int probe_a[4] = '{FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH};
      int probe_b[4] = '{FORMAT_ALL_Q0, FORMAT_ALL_Q0, FORMAT_ALL_Q0, FORMAT_ALL_Q0};
      int probe_c[4] = '{FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR};
      int window_start;
      int window_end;
      int misses[QUEUE_COUNT];
      real rate;
      logic [31:0] value;

      load_work_tables();
      set_ready(100);

      // Probe latency at empty queues
      $display("latency probes");
      send_work_flit(probe_a, 0);
      drain();
      send_work_flit(probe_b, 0);
      send_work_flit(probe_b, 0);
      drain();
      send_work_flit(probe_c, 0);
      drain();
      $display("probe latency max %0d cycles over %0d messages", latency_max, latency_count);

      // Run the full load
      $display("full load, 640 flits");
      clear_measurements();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        transfer_log[q].delete();
      end
      transfer_log_start = core_edge + 1;
      transfer_logging = 1;
      for (int n = 0; n < 640; n++) begin
        send_full_load_flit();
      end
      wait_sent();
      transfer_logging = 0;
      drain();

      // Count the cycles without a pop in the steady window
      window_start = first_beat_edge + 64;
      window_end = last_beat_edge;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        misses[q] = 0;
        for (int e = window_start; e <= window_end; e++) begin
          int index;
          index = e - transfer_log_start;
          if (index >= 0 && index < transfer_log[q].size() && !transfer_log[q][index]) begin
            if (misses[q] == 0) begin
              fail($sformatf("q%0d did not pop at edge %0d of the steady window %0d to %0d",
                             q, e, window_start, window_end));
            end
            misses[q]++;
          end
        end
      end
      $display("steady window %0d edges, cycles without a pop: q0 %0d, q1 %0d, q2 %0d, q3 %0d",
               window_end - window_start + 1, misses[0], misses[1], misses[2], misses[3]);
      if (window_end - window_start < 2000) begin
        fail("steady window shorter than 2000 cycles");
      end

      rate = real'(beats_taken) / real'(last_beat_edge - first_beat_edge + 1);
      $display("%0d beats in %0d cycles, %0d cycles waiting for credits", beats_taken,
               last_beat_edge - first_beat_edge + 1, credit_stalls);
      $display("FIGURE beats_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (rate < 1.0) begin
        fail($sformatf("beats per cycle %0.3f below 1.0", rate));
      end
      check_counters();
      ring_read(ADDRESS_STATUS, value);
    endtask

    task test_quarter();
      load_work_tables();
      set_ready(100);
      clear_measurements();
      $display("quarter load, 64 flits");
      for (int n = 0; n < 64; n++) begin
        send_full_load_flit(12);
      end
      drain();
      $display("%0d beats in %0d cycles", beats_taken, last_beat_edge - first_beat_edge + 1);
      if (beats_taken != 256) begin
        fail($sformatf("%0d beats taken, expected 256", beats_taken));
      end
      check_counters();
    endtask

    task test_idle();
      int flit[4] = '{FORMAT_SPLIT_TWO, FORMAT_SPLIT_THREE, FORMAT_TWO_AND_ONE, FORMAT_EACH};
      int triple[4] = '{FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q1, FORMAT_TRIPLE_Q2, FORMAT_TRIPLE_Q3};
      load_work_tables();
      set_ready(50);
      $display("idle link, 800 cycles");
      for (int c = 0; c < 800; c++) begin
        @(posedge core_clk);
        #(core_period * 0.5);
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          if (queue_valid(q) !== 1'b0) begin
            fail($sformatf("q%0d_valid not low on an idle link", q));
          end
        end
      end
      $display("one flit of lanes shared by two and three queues");
      set_ready(100);
      send_work_flit(flit, 0);
      drain();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (transfers[q] == 0) begin
          fail($sformatf("q%0d delivered nothing", q));
        end
      end

      // Twelve messages a beat, a different queue in each beat
      $display("one flit of twelve messages a beat");
      send_work_flit(triple, 0);
      drain();
      $display("latency at an empty queue %0d to %0d cycles over %0d messages", latency_min,
               latency_max, latency_count);
      check_counters();
    endtask

    // Random descriptor of one to three messages, broken now and then
    function logic [63:0] random_descriptor();
      logic [20:0] fields[3];
      int count;
      int lane_start;
      int lane_end;
      int position;
      logic [63:0] word;
      count = 1 + random_below(3);
      lane_start = random_below(model.window);
      lane_end = (lane_start + 16 < model.window) ? lane_start + 16 : model.window;
      position = lane_start;

      // Fill unused fields with every bit but their length
      for (int f = 0; f < 3; f++) begin
        fields[f] = {16'(random_word()), 5'd0};
      end
      for (int f = 0; f < 3; f++) begin
        int length;
        int longest;
        if (f >= count) begin
          continue;
        end
        if (f > 0 && chance(40)) begin
          position += random_below(4);
        end
        if (position >= lane_end) begin
          break;
        end
        longest = lane_end - position;
        if (f < count - 1 && longest > 6) begin
          longest = 6;
        end
        length = 1 + random_below(longest);
        fields[f] = make_field(random_below(4), random_below(256), position, length);
        position += length;
      end
      word = make_descriptor(fields[0], fields[1], fields[2], chance(15));
      case (random_below(20))
        0: begin
          word[4:0] = 5'd0;
          word[25:21] = 5'd0;
          word[46:42] = 5'd0;
        end
        1: word[21*random_below(3) +: 21] = 21'(random_word());
        2: word[21*random_below(2) +: 5] = 5'd0;
        3: word[21*random_below(3) +: 5] = 5'(17 + random_below(15));
        4: word[21*random_below(3) + 5 +: 6] = 6'(random_word());
        5: word = {word[63], word[41:21], word[62:42], word[20:0]};
        default: begin
        end
      endcase
      return word;
    endfunction

    // Random tables and traffic
    task test_random();
      int used_profiles[4];
      int shifts[8];
      logic [63:0] pool[32];
      int picks[4][8][4];
      int enabled[$];
      int flits;
      int framing_faults;

      // Profiles
      for (int p = 0; p < 8; p++) begin
        shifts[p] = random_below(16);
        load_profile(p, shifts[p]);
      end
      for (int i = 0; i < 4; i++) begin
        used_profiles[i] = (2 * i + random_below(2)) % 8;
      end
      $display("profiles %0d %0d %0d %0d, shifts %0d %0d %0d %0d", used_profiles[0],
               used_profiles[1], used_profiles[2], used_profiles[3], shifts[used_profiles[0]],
               shifts[used_profiles[1]], shifts[used_profiles[2]], shifts[used_profiles[3]]);

      // Match entries; bit 3 of every key byte stays clear so formats are 0 to 7
      for (int i = 0; i < 11; i++) begin
        logic [31:0] value;
        logic [31:0] mask;
        bit enable;
        value = random_word() & 32'hF7F7_F7F7;
        case (random_below(4))
          0: mask = 32'hFFFF_FFFF;
          1: mask = random_word() | random_word();
          2: mask = 32'hFFFF_0000 | random_word() & 32'h0000_FF00;
          default: mask = random_word() & random_word() | 32'h0100_0000;
        endcase
        enable = (i < 8) ? chance(85) : 0;
        if (enable) begin
          enabled.push_back(i);
        end
        load_match(i, value, mask, used_profiles[random_below(4)], enable);
      end
      if (enabled.size() == 0) begin
        load_match(0, 32'h1234_5670, 32'hFFFF_FFFF, used_profiles[0], 1);
        enabled.push_back(0);
      end

      // Descriptors from a pool, written so staging is reused
      for (int i = 0; i < 32; i++) begin
        pool[i] = random_descriptor();
      end
      $display("loading 128 descriptors");
      for (int p = 0; p < 4; p++) begin
        for (int format = 0; format < 8; format++) begin
          for (int slot = 0; slot < 4; slot++) begin
            picks[p][format][slot] = random_below(32);
          end
        end
      end
      for (int i = 0; i < 32; i++) begin
        for (int p = 0; p < 4; p++) begin
          for (int format = 0; format < 8; format++) begin
            for (int slot = 0; slot < 4; slot++) begin
              if (picks[p][format][slot] == i) begin
                load_descriptor(slot, {3'(used_profiles[p]), 4'(format)}, pool[i]);
              end
            end
          end
        end
      end

      // Traffic with gaps, errors and backpressure
      flits = 260;
      framing_faults = 0;
      $display("random traffic, %0d flits", flits);
      fork
        begin : consumers
          while (flits > 0) begin
            for (int q = 0; q < QUEUE_COUNT; q++) begin
              case (random_below(6))
                0: ready_percent[q] = 0;
                1: ready_percent[q] = 20;
                2: ready_percent[q] = 50;
                3: ready_percent[q] = 80;
                default: ready_percent[q] = 100;
              endcase
            end
            wait_core(40 + random_below(200));
          end
        end
        begin : source
          for (int n = 0; n < 260; n++) begin
            logic [31:0] key;
            int formats[16];
            int shift;
            int gap;
            logic [7:0] bytes[FLIT_BYTES];
            flit_item item;
            flp_flit_result result;
            if (chance(85)) begin
              int entry;
              entry = enabled[random_below(enabled.size())];
              key = (model.match_value[entry] & model.match_mask[entry])
                    | (random_word() & ~model.match_mask[entry]);
            end else begin
              key = random_word();
            end
            key = key & 32'hF7F7_F7F7;
            for (int m = 0; m < 16; m++) begin
              formats[m] = random_below(8);
            end
            begin
              bit matched;
              int entry;
              model.match_flit(key, matched, entry);
              shift = matched ? int'(model.profile_shift[model.match_profile[entry]]) : 0;
            end
            case (random_below(10))
              0, 1, 2, 3, 4: gap = 0;
              5, 6, 7: gap = 1 + random_below(3);
              default: gap = 4 + random_below(20);
            endcase
            build_flit(key, shift, formats, bytes);
            item = make_item(bytes, gap, 1);
            result = model.evaluate(bytes);

            // Cut a matching flit short now and then
            if (result.matched && chance(6)) begin
              framing_faults++;
              item.beats = 1 + random_below(3);
              item.use_credits = 0;
              if (chance(50)) begin
                item.gap = 0;
              end
            end
            while (flit_plan.size() > 8) begin
              @(posedge core_clk);
            end
            flit_plan.push_back(item);

            // Add a stray beat after a whole flit now and then
            if (item.beats == 4 && chance(3)) begin
              flit_plan.push_back(make_beat_item(0, random_beat(), 1 + random_below(3)));
              framing_faults++;
            end
          end
          wait_sent();
          flits = 0;
        end
      join
      $display("%0d framing faults sent", framing_faults);
      set_ready(100);
      drain();
      $display("delivered q0 %0d, q1 %0d, q2 %0d, q3 %0d messages, from fields 0, 1, 2: %0d %0d %0d",
               transfers[0], transfers[1], transfers[2], transfers[3], model.delivered_fields[0],
               model.delivered_fields[1], model.delivered_fields[2]);
      if (model.delivered_fields[2] < 50) begin
        fail("bench stimulus delivered few messages from field 2");
      end
      check_counters();

      // Work tables under stalling consumers
      idle_noise = 0;
      for (int i = 0; i < 11; i++) begin
        ring_write(match_address(i, 2), 32'h0);
      end
      load_work_tables();
      queue_stress(300);
      check_counters();
    endtask

    // Work tables at full load with consumers that stall at random, so that
    // backlogs form in the banks and the read side catches up two entries at a time
    task queue_stress(int flits);
      int choices[15] = '{FORMAT_EACH, FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_ALL_Q0, FORMAT_ALL_Q1,
                          FORMAT_ALL_Q2, FORMAT_ALL_Q3, FORMAT_EMPTY, FORMAT_SPLIT_TWO,
                          FORMAT_SPLIT_THREE, FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q1, FORMAT_TRIPLE_Q2,
                          FORMAT_TRIPLE_Q3, FORMAT_TWO_AND_ONE};
      bit sending;
      $display("queue stress, %0d flits", flits);
      sending = 1;
      fork
        begin : consumers
          while (sending) begin
            for (int q = 0; q < QUEUE_COUNT; q++) begin
              case (random_below(4))
                0: ready_percent[q] = 0;
                1: ready_percent[q] = 70;
                2: ready_percent[q] = 85;
                default: ready_percent[q] = 95;
              endcase
            end
            wait_core(10 + random_below(50));
          end
        end
        begin : source
          for (int n = 0; n < flits; n++) begin
            int formats[4];
            for (int j = 0; j < 4; j++) begin
              formats[j] = choices[random_below(15)];
            end
            send_work_flit(formats, chance(80) ? 0 : random_below(4));
            while (flit_plan.size() > 4) begin
              @(posedge core_clk);
            end
          end
          wait_sent();
          sending = 0;
        end
      join
      set_ready(100);
      drain();

      // Bursts into drained queues
      $display("bursts into drained queues, %0d flits", flits);
      for (int n = 0; n < flits; n++) begin
        int formats[4];
        for (int j = 0; j < 4; j++) begin
          formats[j] = choices[random_below(15)];
        end
        send_work_flit(formats, random_below(12));
        while (flit_plan.size() > 4) begin
          @(posedge core_clk);
        end
      end
      drain();
    endtask

    // Read back both words of every loaded descriptor
    task check_descriptors();
      logic [31:0] value;
      int entries[$];
      for (int t = 0; t < 4; t++) begin
        for (int a = 0; a < 128; a++) begin
          if (model.descriptor_known[t][a]) begin
            entries.push_back(128 * t + a);
          end
        end
      end
      foreach (entries[i]) begin
        ring_read(desc_address(entries[i] / 128, entries[i] % 128, 0), value);
        ring_read(desc_address(entries[i] / 128, entries[i] % 128, 1), value);
      end
      $display("%0d descriptors read back", entries.size());
    endtask

    // Core reset alone in mid-traffic, with a ring access in the first ring cycle after the release
    task core_reset_round(int parity, bit near_edge);
      logic [31:0] value;
      logic [31:0] shift;
      int status;
      int tag;
      int write_tag;
      int formats[16];
      logic [7:0] bytes[FLIT_BYTES];
      int release_ring_edge;

      if (!near_edge) begin
        set_parity(parity);
        $display("core reset mid-cycle in mid-traffic after %0d accesses", core_accesses);
      end
      set_ready(60);
      for (int n = 0; n < 100; n++) begin
        send_full_load_flit();
      end
      wait_core(150);
      set_ready(100);
      wait_core(2);

      // Keep a descriptor write waiting behind the beats across a reset at an edge
      write_tag = -1;
      if (near_edge) begin
        descriptor_blocked = 1;
        ring_write(desc_address(1, 9, 0), 32'h0000_A001 | 32'(parity));
        set_parity(parity ^ 1);
        $display("core reset 5 ps before a core edge after %0d accesses, the last one waiting",
                 core_accesses + 1);
        ring_send(OPCODE_WRITE, desc_address(1, 9, 1), 32'h0, 0, write_tag);
        while (!own[write_tag].taken) begin
          @(posedge ring_clk);
        end
        wait_ring(2);
      end
      begin
        int tries;
        tries = 0;
        do begin
          @(posedge core_clk);
          #(core_period * 0.3);
          tries++;
        end while (!(q0_valid === 1'b1 || q1_valid === 1'b1 || q2_valid === 1'b1 || q3_valid === 1'b1)
                   && tries < 50);
        if (tries >= 50) begin
          fail("no queue valid before the core reset");
        end
      end
      reset_noise = 1;
      if (near_edge) begin
        @(posedge core_clk);
        #(core_period - 0.005);
      end
      assert_core_reset();

      // The waiting write finishes done or error, and the table follows its answer
      if (near_edge) begin
        ring_wait(write_tag, status, value);
        descriptor_blocked = 0;
        $display("descriptor write waiting at the reset answered %s", status_name(status));
        if (status == STATUS_DONE) begin
          model.descriptor[1][9] = {32'h0, model.staging[0]};
          model.descriptor_known[1][9] = model.staging_known[0];
        end else if (status != STATUS_ERROR) begin
          fail($sformatf("descriptor write waiting at the reset answered %s", status_name(status)));
        end
      end

      // Access during the reset is answered error
      wait_ring(2);
      ring_expect(OPCODE_READ, ADDRESS_ID, 32'h0, STATUS_ERROR, "read during core reset");
      wait_ring(4);

      // Beats at the release: dropped up to the fourth edge, a flit from the fifth
      for (int e = 1; e <= 8; e++) begin
        release_valid[e] = 1'b1;
        release_first[e] = (e == 4 || e == 5);
        release_data[e] = random_beat();
      end
      for (int m = 0; m < 16; m++) begin
        formats[m] = FORMAT_EACH;
      end
      build_flit(WORK_KEY | 32'(FORMAT_EACH), 0, formats, bytes);
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 64; i++) begin
          release_data[5 + j][8*i +: 8] = bytes[64 * j + i];
        end
      end

      // Release with a ring access in the first ring cycle after it
      shift = 32'(9 + parity);
      @(posedge ring_clk);
      ring_send(OPCODE_WRITE, profile_address(6), shift, 0, tag);
      #(RING_PERIOD * 0.5);
      @(posedge core_clk);
      #(core_period * 0.4);
      release_schedule = 1;
      core_rst_n = 1'b1;
      -> drive_pins;
      release_ring_edge = ring_edge;
      ring_wait(tag, status, value);
      if (own[tag].taken_edge != release_ring_edge + 1) begin
        fail("bench timing: the access missed the first ring edge after the release");
      end
      $display("access in the first ring cycle after the release answered %s", status_name(status));
      if (status == STATUS_DONE) begin
        model.profile_shift[6] = shift[3:0];
      end else if (status != STATUS_ERROR) begin
        fail($sformatf("first access after the core reset answered %s", status_name(status)));
      end
      wait_core_release();
      wait_core(20);
      reset_noise = 0;
      link_enabled = 1;

      // Check what the reset cleared and what it kept
      ring_read(profile_address(6), value);
      ring_read(ADDRESS_FRAME_ERRORS, value);
      ring_read(ADDRESS_MATCH_ERRORS, value);
      if (value != 32'd1) begin
        fail("the flit at the fifth edge after the release was not taken as one flit");
      end
      ring_read(ADDRESS_DESC_ERRORS, value);
      ring_read(ADDRESS_STATUS, value);
      for (int entry = 0; entry < 2; entry++) begin
        ring_read(match_address(entry, 2), value);
        ring_read(match_address(entry, 0), value);
        ring_read(match_address(entry, 1), value);
      end
      ring_read(profile_address(0), value);
      ring_read(profile_address(2), value);
      if (near_edge) begin
        check_descriptors();
      end else begin
        ring_read(desc_address(2, 7, 0), value);
        ring_read(desc_address(2, 7, 1), value);
      end

      // Resume traffic after re-enabling
      $display("traffic after re-enabling");
      enable_match(0, 0);
      enable_match(1, 2);
      restore_credits();
      set_ready(70);
      for (int n = 0; n < 60; n++) begin
        send_full_load_flit(random_below(3));
      end
      drain();
      check_counters();
    endtask

    // The link restores 128 credits for each queue, and the queues take them all
    task check_restored_credits();
      int split[4] = '{FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE};
      int each[4] = '{FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH};
      logic [31:0] value;
      $display("128 credits a queue after the reset, consumers stalled");
      restore_credits();
      clear_measurements();
      set_ready(0);

      // Twelve records a queue in each of ten flits, then four in each of three
      for (int n = 0; n < 10; n++) begin
        send_work_flit(split, 0);
      end
      for (int n = 0; n < 3; n++) begin
        send_work_flit(each, 0);
      end
      wait_core(500);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (credits[q] != 0 || model.records[q] != QUEUE_RECORDS) begin
          fail($sformatf("q%0d: %0d credits left, %0d records held, expected 0 and %0d", q, credits[q],
                         model.records[q], QUEUE_RECORDS));
        end
      end
      if (credit_stalls == 0 || flit_plan.size() != 1) begin
        fail("the link did not run out of credits");
      end
      ring_read(ADDRESS_STATUS, value);
      if (value[3:0] != 4'b0000) begin
        fail($sformatf("overflow flags %04b with the restored credits", value[3:0]));
      end
      set_ready(100);
      drain();
    endtask

    // Core reset while q0 holds the second and third messages of a lane, with
    // every qN_ready high from the release on
    task core_reset_mid_lane();
      int formats[16];
      int tries;
      int start_transfers;

      $display("core reset between the messages of a three-message lane");
      enable_match(0, 0);
      restore_credits();
      set_ready(0);
      for (int m = 0; m < 16; m++) begin
        formats[m] = (m % 4 == 0) ? FORMAT_TRIPLE_Q0 : FORMAT_SPLIT_THREE;
      end
      send_slot_flit(formats, 0);
      wait_sent();
      tries = 0;
      while (q0_valid !== 1'b1 && tries < 40) begin
        @(posedge core_clk);
        tries++;
      end
      if (tries >= 40) begin
        fail("q0 holds no message before the reset");
      end

      // Take the lane's first message, one transfer only
      start_transfers = transfers[0];
      @(posedge core_clk);
      #(core_period * 0.1);
      ready_percent[0] = 100;
      @(posedge core_clk);
      #(core_period * 0.1);
      ready_percent[0] = 0;
      if (transfers[0] != start_transfers + 1) begin
        fail($sformatf("q0 made %0d transfers, expected one", transfers[0] - start_transfers));
      end
      tries = 0;
      do begin
        @(posedge core_clk);
        #(core_period * 0.4);
        tries++;
      end while (q0_valid !== 1'b1 && tries < 20);
      if (model.expected[0].size() == 0 || model.expected[0][0].field != 1
          || model.expected[0][0].slot != 0 || model.expected[0][0].beat != 0) begin
        fail("bench timing: q0 head is not the lane's second message");
      end
      if (q0_valid !== 1'b1) begin
        fail("q0 did not present the lane's second message");
      end
      assert_core_reset();
      set_ready(100);
      wait_core(3);
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      -> drive_pins;
      wait_core_release();
      link_enabled = 1;
      wait_core(10);

      // A flit after re-enabling: its first message is the first transfer
      enable_match(0, 0);
      restore_credits();
      start_transfers = transfers[0];
      for (int m = 0; m < 16; m++) begin
        formats[m] = (m % 2 == 0) ? FORMAT_TRIPLE_Q0 : FORMAT_TWO_AND_ONE;
      end
      send_slot_flit(formats, 0);
      drain();
      $display("q0 delivered %0d messages after the reset", transfers[0] - start_transfers);
      check_counters();
    endtask

    // Poll every qN_valid until the given edge after the core reset release,
    // and return the queues that raised it, with the edge
    task watch_queues_quiet(int edges, output string text);
      bit raised[QUEUE_COUNT];
      text = "";
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        raised[q] = 0;
      end
      while (core_rst_n !== 1'b1 || core_release_edges < edges) begin
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          if (queue_valid(q) !== 1'b0 && !raised[q]) begin
            raised[q] = 1;
            if (core_rst_n !== 1'b1) begin
              text = {text, $sformatf(" q%0d during the reset", q)};
            end else begin
              text = {text, $sformatf(" q%0d after edge %0d", q, core_release_edges)};
            end
          end
        end
        #(core_period * 0.1);
      end
    endtask

    // Core reset pulses inside one core period while every queue holds
    // messages, with q1_ready and q3_ready high from the release on
    task core_reset_short_pulses();
      int each[4] = '{FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH};
      real widths[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
      int start_transfers[QUEUE_COUNT];
      int tries;
      string what;
      string raised;
      string moved;

      foreach (widths[i]) begin
        what = $sformatf("core reset pulse of %0d ps", int'(widths[i] * 1000.0));
        $display("%s inside one core period, every queue holding messages", what);

        // Fill every queue with the consumers stalled
        enable_match(0, 0);
        restore_credits();
        set_ready(0);
        for (int n = 0; n < 4; n++) begin
          send_work_flit(each, 0);
        end
        wait_sent();
        tries = 0;
        while (!(q0_valid === 1'b1 && q1_valid === 1'b1 && q2_valid === 1'b1 && q3_valid === 1'b1)
               && tries < 40) begin
          @(posedge core_clk);
          tries++;
        end
        if (tries >= 40) begin
          fail("bench timing: not every queue holds a message before the pulse");
        end
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          start_transfers[q] = transfers[q];
        end

        // Pulse 40 ps after an edge, released before the next one
        @(posedge core_clk);
        #0.04;
        assert_core_reset();
        fork
          watch_queues_quiet(16, raised);
          begin
            #(widths[i] - 0.05);

            // The core loop counts release edges only at edges, so restart
            // the count here: no edge saw this reset
            core_release_edges = 0;
            core_rst_n = 1'b1;
            -> drive_pins;
            ready_percent[1] = 100;
            ready_percent[3] = 100;
            queue_ready[1] = 1'b1;
            queue_ready[3] = 1'b1;
            q1_ready = 1'b1;
            -> drive_pins;
            q3_ready = 1'b1;
            -> drive_pins;
          end
        join

        // Check that nothing showed or left, as no beat was sent
        moved = "";
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          if (transfers[q] != start_transfers[q]) begin
            moved = {moved, $sformatf(" q%0d %0d", q, transfers[q] - start_transfers[q])};
          end
        end
        if (raised != "" || moved != "") begin
          fail($sformatf("%s: valid high with no beat taken:%s; transfers of messages from before the reset:%s",
                         what, raised == "" ? " none" : raised, moved == "" ? " none" : moved));
        end
        link_enabled = 1;

        // Send one flit after the pulse: its messages come first
        enable_match(0, 0);
        restore_credits();
        set_ready(100);
        send_work_flit(each, 0);
        drain();
      end
      check_counters();
    endtask

    task test_core_reset();
      logic [31:0] value;
      int status;
      int tag;
      int formats[16];
      logic [7:0] bytes[FLIT_BYTES];
      logic [63:0] kept;

      load_work_tables();
      load_match(1, 32'h0BAD_F00D, 32'hFFFF_FFFF, 2, 1);
      load_profile(2, 5);
      load_profile(6, 3);
      load_descriptor(0, FORMAT_FAULTY, work_descriptor(FORMAT_FAULTY, 0));
      kept = make_descriptor(make_field(3, 8'h77, 3, 11), make_field(1, 8'h78, 14, 2));
      load_descriptor(2, 7, kept);
      load_descriptor(1, 9, single_descriptor(2, 8'h19, 0, 4));

      // Raise every error counter
      set_ready(100);
      flit_plan.push_back(make_beat_item(0, random_beat(), 2));
      for (int m = 0; m < 16; m++) begin
        formats[m] = FORMAT_EACH;
      end
      build_flit(32'h1111_1111, 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, 2, 0));
      formats[0] = FORMAT_FAULTY;
      send_slot_flit(formats, 2);
      drain();
      check_counters();

      // Reset after an odd number of accesses, then use every restored credit
      core_reset_round(1, 0);
      check_restored_credits();

      // Reset just before an edge after an even number of accesses
      core_reset_round(0, 1);

      // Short reset while a descriptor write waits, after an even number of accesses
      set_ready(100);
      for (int n = 0; n < 120; n++) begin
        send_full_load_flit();
      end
      wait_core(40);
      descriptor_blocked = 1;
      ring_write(desc_address(2, 7, 0), 32'h1357_9BDF);
      set_parity(1);
      $display("4 ns core reset during a waiting descriptor write after %0d accesses",
               core_accesses + 1);
      ring_send(OPCODE_WRITE, desc_address(2, 7, 1), 32'h0000_0000, 0, tag);
      while (!own[tag].taken) begin
        @(posedge ring_clk);
      end
      wait_ring(4);
      @(posedge ring_clk);
      #2.2;
      assert_core_reset();
      #(4.0 - 0.05);
      core_rst_n = 1'b1;
      -> drive_pins;
      ring_wait(tag, status, value);
      descriptor_blocked = 0;
      if (status != STATUS_ERROR) begin
        fail($sformatf("descriptor write interrupted by a core reset answered %s",
                       status_name(status)));
      end
      wait_core_release();
      link_enabled = 1;
      ring_read(desc_address(2, 7, 0), value);
      ring_read(desc_address(2, 7, 1), value);
      ring_read(match_address(0, 2), value);
      check_counters();

      core_reset_mid_lane();
      core_reset_short_pulses();

      // Traffic again
      enable_match(0, 0);
      restore_credits();
      for (int n = 0; n < 20; n++) begin
        send_full_load_flit(random_below(2));
      end
      drain();
      check_counters();
    endtask

    // Ring reset alone in mid-traffic, with nothing, a profile write or a waiting
    // descriptor write in the core, and a request at the fifth edge after the release
    task ring_reset_round(int parity, int in_flight);
      logic [31:0] value;
      int status;
      int tag;
      int ignored_tag;
      int first_tag;
      int release_edge;
      bit descriptor_write;

      descriptor_write = (in_flight == RING_DESCRIPTOR || in_flight == RING_DESCRIPTOR_GRANTED);
      set_parity(parity);
      case (in_flight)
        RING_DESCRIPTOR: begin
          $display("ring reset during a waiting descriptor write, the access after %0d",
                   core_accesses);
          descriptor_blocked = 1;
          ring_send(OPCODE_WRITE, desc_address(1, 9, 1), 32'h0, 0, tag);
        end
        RING_DESCRIPTOR_GRANTED: begin
          $display("ring reset during a descriptor write granted after the release, the access after %0d",
                   core_accesses);
          descriptor_blocked = 1;
          ring_send(OPCODE_WRITE, desc_address(1, 9, 1), 32'h1357_9BDF, 0, tag);
        end
        RING_PROFILE: begin
          $display("ring reset during a profile write, the access after %0d", core_accesses);
          ring_send(OPCODE_WRITE, profile_address(7), 32'd5, 0, tag);
        end
        default: begin
          $display("ring reset with no access running, after %0d accesses", core_accesses);
          tag = -1;
        end
      endcase
      if (in_flight != RING_IDLE) begin
        while (!own[tag].taken) begin
          @(posedge ring_clk);
        end
        own[tag].discarded = 1;
      end

      // Assert between edges once the access has reached the core
      @(posedge ring_clk);
      @(posedge ring_clk);
      #7.3;
      ring_rst_n = 1'b0;
      -> drive_pins;
      node_buffer_valid = 0;
      #0.05;
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid not low at once after the ring reset assertion");
      end
      if (in_flight != RING_IDLE) begin
        core_accesses++;
      end

      // Words during the reset are ignored
      ring_send(OPCODE_READ, ADDRESS_ID, 32'h0, 0, ignored_tag);
      own[ignored_tag].discarded = 1;
      ring_push(1, make_ring_word(0, 3, OPCODE_READ, 0, PASSING_TAG, 16'hBEEF, 32'hFEED_0001));
      wait_ring(3);
      #3.1;
      ring_rst_n = 1'b1;
      -> drive_pins;
      release_edge = ring_edge;

      // Requests at the fourth edge after the release, still ignored, and at the fifth
      wait_ring(3);
      ring_send(OPCODE_WRITE, profile_address(7), 32'd14, 0, ignored_tag);
      own[ignored_tag].discarded = 1;
      ring_send(OPCODE_READ, profile_address(7), 32'h0, descriptor_write, first_tag);

      // End the traffic once the core has seen the read, so that the discarded
      // write is granted while the read waits for its answer. Ended earlier, the
      // write would complete before the read reaches the node.
      if (in_flight == RING_DESCRIPTOR_GRANTED) begin
        while (!own[first_tag].taken) begin
          @(posedge ring_clk);
        end
        @(posedge ring_clk);
        flit_plan.delete();
      end
      if (in_flight == RING_IDLE) begin
        ring_finish(first_tag, value);
      end else begin
        ring_wait(first_tag, status, value);
      end
      if (own[first_tag].taken_edge != release_edge + 5) begin
        fail($sformatf("first request sampled at ring edge %0d, not the fifth after the release",
                       own[first_tag].taken_edge - release_edge));
      end
      case (in_flight)
        RING_DESCRIPTOR, RING_DESCRIPTOR_GRANTED: begin
          if (status != STATUS_BUSY) begin
            fail($sformatf("request while the discarded access runs answered %s, expected busy",
                           status_name(status)));
          end
          if (status >= 0 && own[first_tag].answer_edge - own[first_tag].taken_edge > 2) begin
            fail($sformatf("busy answer after the ring reset took %0d ring cycles",
                           own[first_tag].answer_edge - own[first_tag].taken_edge));
          end
          wait_ring(30);
          descriptor_blocked = 0;
        end
        RING_PROFILE: begin
          if (status != STATUS_DONE || value != 32'd5) begin
            fail($sformatf("first read after the ring reset answered %s with %08h, expected the discarded write's 5",
                           status_name(status), value));
          end
          model.profile_shift[7] = 4'd5;
        end
        default: begin
        end
      endcase
      if (in_flight != RING_IDLE && own[tag].answered) begin
        fail("answer of the discarded access left the node");
      end
      if (own[ignored_tag].taken_edge != release_edge + 4) begin
        fail("bench timing: the ignored request missed the fourth ring edge after the release");
      end

      // The discarded access runs once only
      ring_write(profile_address(7), 32'(10 + parity));
      wait_ring(10);
      ring_read(profile_address(7), value);

      // Read back the descriptor that the granted write committed
      if (in_flight == RING_DESCRIPTOR_GRANTED) begin
        bit known;
        model.access(OPCODE_WRITE, desc_address(1, 9, 1), 32'h1357_9BDF, 0, status, value, known);
        ring_read(desc_address(1, 9, 0), value);
        ring_read(desc_address(1, 9, 1), value);
      end
    endtask

    // Poll ring_out_valid from now until the fifth ring edge after the release
    task watch_ring_quiet(string what);
      bit raised;
      logic [63:0] word;
      string moment;
      raised = 0;
      while (ring_rst_n !== 1'b1 || ring_release_edges < 5) begin
        if (ring_out_valid !== 1'b0 && !raised) begin
          raised = 1;
          word = ring_out_data;
          if (ring_rst_n !== 1'b1) begin
            moment = "during the reset";
          end else begin
            moment = $sformatf("after ring edge %0d after the release", ring_release_edges);
          end
        end
        #(RING_PERIOD * 0.01);
      end
      if (raised) begin
        fail($sformatf("%s: ring_out_valid high %s (%016h)", what, moment, word));
      end
    endtask

    // Read a profile and compare it with the model; put the model's value back
    // if a write that the node should have ignored changed it
    task check_profile_kept(int profile, string what);
      logic [31:0] value;
      int status;
      ring_access(OPCODE_READ, profile_address(profile), 32'h0, status, value);

      // Read again after a busy answer, which shows an access left running
      if (status == STATUS_BUSY) begin
        fail($sformatf("%s: read of PROFILE %0d answered busy", what, profile));
        wait_ring(20);
        ring_access(OPCODE_READ, profile_address(profile), 32'h0, status, value);
      end
      if (status != STATUS_DONE) begin
        fail($sformatf("%s: read of PROFILE %0d answered %s", what, profile, status_name(status)));
      end else if (value != 32'(model.profile_shift[profile])) begin
        fail($sformatf("%s: PROFILE %0d reads %0d, expected %0d, so the ignored write ran", what,
                       profile, value, model.profile_shift[profile]));
        load_profile(profile, int'(model.profile_shift[profile]));
      end
    endtask

    // Ring reset asserted shortly before a ring edge and held six ring cycles,
    // with a PROFILE 6 write for the node sampled at the first or second edge
    task ring_reset_before_edge(int sample_edge, real lead, int parity);
      int tag;
      int assert_edge;
      string what;

      set_parity(parity);
      what = $sformatf("ring reset %0d ps before an edge, PROFILE 6 write at edge %0d after the assertion",
                       int'(lead * 1000.0), sample_edge);
      $display("%s, %0d accesses done", what, core_accesses);
      while (ring_plan_valid.size() > 0) begin
        @(posedge ring_clk);
      end

      // Queue the write behind idle cycles, then assert before the next edge
      @(posedge ring_clk);
      for (int e = 1; e < sample_edge; e++) begin
        ring_push(0, '0);
      end
      ring_send(OPCODE_WRITE, profile_address(6), {28'd0, ~model.profile_shift[6]}, 0, tag);
      own[tag].discarded = 1;
      #(RING_PERIOD - lead);
      ring_rst_n = 1'b0;
      -> drive_pins;
      node_buffer_valid = 0;
      assert_edge = ring_edge;
      fork
        watch_ring_quiet(what);
        begin
          #(6 * RING_PERIOD);
          ring_rst_n = 1'b1;
          -> drive_pins;
        end
      join
      if (own[tag].taken_edge != assert_edge + sample_edge) begin
        fail($sformatf("bench timing: %s sampled at edge %0d after the assertion", what,
                       own[tag].taken_edge - assert_edge));
      end
      check_profile_kept(6, what);
    endtask

    // Ring reset pulse inside one ring period, with one word sampled at a
    // given edge after the release: a PROFILE 5 write for the node, or a
    // request for the node three hops on
    task ring_reset_short_pulse(real width, int sample_edge, bit passing);
      logic [63:0] word;
      int tag;
      int start_edge;
      string what;

      what = $sformatf("%0.1f ns ring reset pulse, %s at edge %0d after the release", width,
                       passing ? "request for another node" : "PROFILE 5 write", sample_edge);
      $display("%s", what);
      while (ring_plan_valid.size() > 0) begin
        @(posedge ring_clk);
      end

      // Queue the word behind idle cycles, then pulse 60 ps after the edge
      @(posedge ring_clk);
      for (int e = 1; e < sample_edge; e++) begin
        ring_push(0, '0);
      end
      if (passing) begin
        word = make_ring_word(0, 3, OPCODE_READ, 0, PASSING_TAG, 16'hBEEF, 32'hFEED_0000 | 32'(sample_edge));
        ring_push(1, word);
      end else begin
        ring_send(OPCODE_WRITE, profile_address(5), {28'd0, ~model.profile_shift[5]}, 0, tag);
        own[tag].discarded = 1;
      end
      #0.06;
      ring_rst_n = 1'b0;
      -> drive_pins;
      node_buffer_valid = 0;
      start_edge = ring_edge;
      fork
        watch_ring_quiet(what);
        begin
          #(width);

          // The ring loop counts release edges only at edges, so restart
          // the count here: no edge saw this reset
          ring_release_edges = 0;
          ring_rst_n = 1'b1;
          -> drive_pins;
        end
      join
      if (!passing) begin
        if (own[tag].taken_edge != start_edge + sample_edge) begin
          fail($sformatf("bench timing: %s sampled at edge %0d after the release", what,
                         own[tag].taken_edge - start_edge));
        end
        check_profile_kept(5, what);
      end
    endtask

    // Ring resets next to the node's edges, with the block idle
    task ring_reset_near_edges();
      real widths[3] = '{0.2, 3.4, 6.6};
      load_profile(5, 2);
      load_profile(6, 4);

      // Assert before the edge that samples the write
      ring_reset_before_edge(1, 0.03, 0);
      ring_reset_before_edge(1, 3.0, 1);
      ring_reset_before_edge(2, 0.03, 1);
      ring_reset_before_edge(2, 3.0, 0);

      // Pulse between two edges, the word at each of the first four edges after it
      foreach (widths[i]) begin
        for (int sample_edge = 1; sample_edge <= 4; sample_edge++) begin
          ring_reset_short_pulse(widths[i], sample_edge, 0);
          ring_reset_short_pulse(widths[i], sample_edge, 1);
        end
      end
      wait_ring(4);
      check_profile_kept(5, "ring reset pulses");
      check_profile_kept(6, "ring resets before an edge");
    endtask

    task test_ring_reset();
      logic [31:0] value;
      load_work_tables();
      load_profile(7, 1);
      set_ready(70);
      $display("background traffic with gaps");
      for (int n = 0; n < 160; n++) begin
        send_full_load_flit(random_below(4));
      end
      wait_core(60);
      ring_reset_round(1, RING_IDLE);
      ring_reset_round(0, RING_IDLE);
      ring_reset_round(1, RING_PROFILE);
      ring_reset_round(0, RING_PROFILE);
      drain();
      ring_reset_near_edges();
      set_ready(100);
      $display("background traffic at full load");
      clear_measurements();
      for (int n = 0; n < 110; n++) begin
        send_full_load_flit();
      end
      wait_core(40);
      ring_reset_round(1, RING_DESCRIPTOR);
      wait_sent();
      if (credit_stalls != 0) begin
        fail($sformatf("full load waited %0d cycles for credits", credit_stalls));
      end
      drain();

      // Parity 1 leaves the request toggle set at the reset, which the node must keep
      $display("background traffic at full load, ended in the round");
      for (int n = 0; n < 100; n++) begin
        send_full_load_flit();
      end
      wait_core(40);
      ring_reset_round(1, RING_DESCRIPTOR_GRANTED);
      drain();
      ring_read(desc_address(1, 9, 0), value);
      check_counters();
    endtask

    // Registers, staging and the ring chain
    task test_tables();
      logic [31:0] value;
      logic [31:0] unused;
      int status;
      int tag;
      int busy_tag;
      int start_edge;
      logic [15:0] unmapped[12] = '{16'h0004, 16'h000F, 16'h0013, 16'h00FF, 16'h0103, 16'h013F,
                                    16'h0140, 16'h0208, 16'h1100, 16'h13FF, 16'h2000, 16'hFFFF};

      // Fixed registers
      $display("fixed registers");
      ring_read(ADDRESS_ID, value);
      ring_write(ADDRESS_ID, 32'hFFFF_FFFF);
      ring_read(ADDRESS_ID, value);
      ring_write(ADDRESS_PARAMS, 32'h0);
      ring_read(ADDRESS_PARAMS, value);
      ring_read(ADDRESS_BIST_FAIL, value);
      ring_write(ADDRESS_BIST_FAIL, 32'hFFFF_FFFF);
      ring_read(ADDRESS_BIST_FAIL, value);
      ring_read(ADDRESS_STATUS, value);
      ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      ring_read(ADDRESS_STATUS, value);

      // Error counters count and clear
      flit_plan.push_back(make_beat_item(0, random_beat(), 3));
      flit_plan.push_back(make_beat_item(0, random_beat(), 0));
      flit_plan.push_back(make_beat_item(1, random_beat(), 3));
      drain();
      check_counters();
      ring_write(ADDRESS_FRAME_ERRORS, 32'h0);
      ring_write(ADDRESS_MATCH_ERRORS, 32'h1234);
      ring_write(ADDRESS_DESC_ERRORS, 32'h0);
      check_counters();

      // Unmapped addresses and reserved opcodes
      $display("unmapped addresses and reserved opcodes");
      foreach (unmapped[i]) begin
        ring_check(i % 2 ? OPCODE_WRITE : OPCODE_READ, unmapped[i], random_word(), unused);
      end
      // Addresses that differ from a descriptor table's word only in bit 15:
      // a read of table 0's entry 0 and a write of table 3's word 1, both
      // unmapped (fixed data, so that the random accesses below stay as they were)
      ring_check(OPCODE_READ, 16'h9000, 32'h0, unused);
      ring_check(OPCODE_WRITE, 16'h9C01, 32'h5A5A_A5A5, unused);
      for (int opcode = 2; opcode < 8; opcode++) begin
        ring_check(opcode, opcode % 2 ? match_address(1, 0) : profile_address(3), random_word(),
                   unused);
      end

      // Known contents for the random accesses
      $display("staging rules");
      for (int entry = 0; entry < 4; entry++) begin
        load_match(entry, random_word(), random_word(), random_below(8), 0);
      end
      for (int p = 0; p < 8; p++) begin
        load_profile(p, random_below(16));
      end
      for (int slot = 0; slot < 4; slot += 3) begin
        for (int entry = 0; entry < 4; entry++) begin
          load_descriptor(slot, entry, {random_word(), random_word()});
        end
        load_descriptor(slot, 127, {random_word(), random_word()});
      end

      // Directed staging cases
      ring_write(match_address(1, 0), 32'hAAAA_0001);
      ring_write(match_address(1, 1), 32'hBBBB_0002);
      ring_read(match_address(2, 0), value);
      ring_write(match_address(1, 2), 32'hFFFF_FF70);
      ring_read(match_address(1, 0), value);
      ring_read(match_address(1, 1), value);
      ring_read(match_address(1, 2), value);
      ring_write(desc_address(0, 2, 0), 32'h0C0C_0C0C);
      ring_read(desc_address(3, 1, 0), value);
      ring_read(match_address(3, 1), value);
      ring_write(desc_address(0, 2, 1), 32'h0000_0000);
      ring_read(desc_address(0, 2, 0), value);
      ring_read(desc_address(0, 2, 1), value);
      ring_check(3, desc_address(0, 3, 1), 32'h0, unused);
      ring_read(desc_address(0, 3, 1), value);
      ring_write(profile_address(4), 32'hFFFF_FFF6);
      ring_read(profile_address(4), value);

      // Random accesses against the model
      $display("120 random register accesses");
      for (int n = 0; n < 120; n++) begin
        logic [15:0] address;
        int opcode;
        logic [31:0] data;
        data = random_word();
        opcode = chance(50) ? OPCODE_READ : OPCODE_WRITE;
        case (random_below(10))
          0, 1, 2: begin
            address = match_address(random_below(4), random_below(3));
            if (address[1:0] == 2'd2) begin
              data[0] = 1'b0;
            end
          end
          3: address = profile_address(random_below(8));
          4, 5, 6: begin
            int entries[5] = '{0, 1, 2, 3, 127};
            address = desc_address(3 * random_below(2), entries[random_below(5)], random_below(2));
          end
          7: address = ADDRESS_FRAME_ERRORS + 16'(random_below(3));
          8: address = 16'(random_below(4));
          default: begin
            if (chance(50)) begin
              address = unmapped[random_below(12)];
            end else begin
              address = profile_address(random_below(8));
              opcode = 2 + random_below(6);
            end
          end
        endcase
        ring_check(opcode, address, data, unused);
      end
      for (int entry = 0; entry < 4; entry++) begin
        ring_write(match_address(entry, 2), 32'h0);
      end

      // Descriptor write at full load is answered busy
      $display("descriptor write at full load");
      load_work_tables();
      set_ready(100);
      for (int n = 0; n < 200; n++) begin
        send_full_load_flit();
      end
      wait_core(60);
      descriptor_blocked = 1;
      ring_write(desc_address(1, 12, 0), 32'h0246_8ACE);
      ring_send(OPCODE_WRITE, desc_address(1, 12, 1), 32'h0, 0, tag);
      while (!own[tag].taken) begin
        @(posedge ring_clk);
      end

      // Second request while the access runs is answered busy at once
      ring_send(OPCODE_READ, ADDRESS_ID, 32'h0, 1, busy_tag);
      start_edge = core_edge;
      ring_wait(busy_tag, status, value);
      if (status != STATUS_BUSY) begin
        fail($sformatf("request during a running access answered %s", status_name(status)));
      end
      if (own[busy_tag].answer_edge - own[busy_tag].taken_edge > 2) begin
        fail($sformatf("busy answer took %0d ring cycles",
                       own[busy_tag].answer_edge - own[busy_tag].taken_edge));
      end
      if (own[tag].answered) begin
        fail("descriptor write answered before the busy answer");
      end
      ring_wait(tag, status, value);
      $display("descriptor write answered %s after %0d ring cycles", status_name(status),
               own[tag].answer_edge - own[tag].taken_edge);
      if (status != STATUS_BUSY) begin
        fail($sformatf("descriptor write at full load answered %s", status_name(status)));
      end
      if ((own[tag].answer_edge - own[tag].taken_edge) * RING_PERIOD < 256.0 * core_period) begin
        fail("descriptor write answered busy before 256 core cycles");
      end
      if ((own[tag].answer_edge - own[tag].taken_edge - 4) * RING_PERIOD > 256.0 * core_period) begin
        fail("descriptor write answered busy long after 256 core cycles");
      end
      descriptor_blocked = 0;
      drain();

      // The same write at idle completes
      ring_read(desc_address(1, 12, 0), value);
      ring_write(desc_address(1, 12, 0), 32'h0246_8ACE);
      ring_write(desc_address(1, 12, 1), 32'h0);
      ring_read(desc_address(1, 12, 0), value);
      ring_read(desc_address(1, 12, 1), value);

      // Every match entry enables and disables on its own
      $display("match entry sweep");
      for (int entry = 0; entry < 16; entry++) begin
        logic [31:0] key;
        int formats[16];
        logic [7:0] bytes[FLIT_BYTES];
        key = 32'h7100_0001 | (32'(entry) << 16);
        for (int m = 0; m < 16; m++) begin
          formats[m] = FORMAT_EACH;
        end
        build_flit(key, 0, formats, bytes);
        load_match(entry, key, 32'hFFFF_FFFF, 0, 1);
        flit_plan.push_back(make_item(bytes, 2, 1));
        wait_sent();
        ring_write(match_address(entry, 2), 32'h0);
        flit_plan.push_back(make_item(bytes, 2, 1));
        drain();
      end
      load_match(0, WORK_KEY, WORK_MASK, 0, 1);
      check_counters();

      // A descriptor write is seen by the next flit that uses it
      load_descriptor(2, FORMAT_EACH, make_descriptor(make_field(1, 8'h5A, 7, 5), make_field(3, 8'h5B, 12, 3),
                                                      make_field(1, 8'h5C, 17, 6)));
      for (int n = 0; n < 8; n++) begin
        send_full_load_flit(n % 2);
      end
      drain();

      // Requests with a hop count pass, answers pass unchanged
      $display("ring chain");
      for (int n = 0; n < 60; n++) begin
        if (chance(70)) begin
          if (chance(50)) begin
            ring_push(1, make_ring_word(0, 1 + random_below(15), random_below(2), 0, PASSING_TAG,
                                        16'(random_word()), random_word()));
          end else begin
            ring_push(1, make_ring_word(1, random_below(16), random_below(2), random_below(3),
                                        PASSING_TAG, 16'(random_word()), random_word()));
          end
        end else begin
          ring_push(0, 64'h0);
        end
      end
      wait_ring(70);

      // Answers leave while words pass, through the insertion buffer
      for (int round = 0; round < 3; round++) begin
        ring_send(OPCODE_READ, round == 2 ? match_address(0, 2) : ADDRESS_ID, 32'h0, 0, tag);
        for (int n = 0; n < 14 + 3 * round; n++) begin
          ring_push(1, make_ring_word(n % 3 == 0, 1 + n % 7, OPCODE_WRITE, 0, PASSING_TAG,
                                      16'h7000 + 16'(n), 32'hFEED_0000 + 32'(n)));
        end
        if (round == 1) begin
          ring_push(0, 64'h0);
        end
        ring_finish(tag, value);
        wait_ring(25);
      end
      $display("%0d passing words checked, %0d answers met a passing word", passed_words, collisions);
      if (collisions == 0) begin
        fail("no answer met a passing word");
      end

      // Second request at idle is answered busy too
      ring_send(OPCODE_WRITE, profile_address(5), 32'd11, 0, tag);
      ring_send(OPCODE_READ, ADDRESS_ID, 32'h0, 1, busy_tag);
      ring_wait(busy_tag, status, value);
      if (status != STATUS_BUSY) begin
        fail($sformatf("second request at idle answered %s", status_name(status)));
      end
      ring_finish(tag, value);
      ring_read(profile_address(5), value);
      check_counters();
    endtask

    // Framing, match and descriptor errors
    task test_errors();
      logic [31:0] value;
      int formats[16];
      logic [7:0] bytes[FLIT_BYTES];
      logic [63:0] plain[16];
      logic [63:0] shifted[8];
      logic [63:0] late[4];
      int window;
      localparam logic [31:0] KEY_SHIFT_FOUR = 32'h4444_4441;
      localparam logic [31:0] KEY_SHIFT_THIRTEEN = 32'hDDDD_DDD1;
      localparam logic [31:0] KEY_DISABLED = 32'h3333_3331;
      localparam logic [31:0] KEY_PRIORITY = 32'h5555_5551;

      // Profile 0, shift 0: each rule alone, the legal edge of each, and spans
      window = model.window;
      plain[0] = make_descriptor(make_field(3, 8'h0F, 37, 0), make_field(2, 8'h5A, 63, 0),
                                 make_field(1, 8'hC3, 9, 0));
      plain[1] = single_descriptor(0, 8'h11, 2, 16);
      plain[2] = single_descriptor(1, 8'h22, 0, 17);
      plain[3] = make_descriptor(make_field(0, 8'h33, 0, 2), make_field(1, 8'h34, 2, 2),
                                 make_field(2, 8'h35, 4, 17));
      plain[4] = single_descriptor(3, 8'h44, window - 15, 16);
      plain[5] = make_descriptor(make_field(3, 8'h55, window - 12, 2),
                                 make_field(0, 8'h56, window - 10, 11));
      plain[6] = make_descriptor(make_field(2, 8'h66, 0, 0), make_field(1, 8'h67, 2, 4));
      plain[7] = make_descriptor(make_field(0, 8'h77, 1, 3), make_field(3, 8'h78, 4, 0),
                                 make_field(2, 8'h79, 6, 4));
      plain[8] = make_descriptor(make_field(0, 8'h88, 4, 5), make_field(1, 8'h89, 8, 3));
      plain[9] = make_descriptor(make_field(0, 8'h99, 0, 2), make_field(3, 8'h9A, 8, 2),
                                 make_field(2, 8'h9B, 4, 2));
      plain[10] = make_descriptor(make_field(3, 8'hA0, 3, 4), make_field(1, 8'hA1, 7, 4),
                                  make_field(2, 8'hA2, 11, 9));
      plain[11] = make_descriptor(make_field(2, 8'hB0, 0, 1), make_field(0, 8'hB1, 10, 7));
      plain[12] = make_descriptor(make_field(1, 8'hC0, window - 16, 5),
                                  make_field(2, 8'hC1, window - 11, 5),
                                  make_field(3, 8'hC2, window - 6, 6));
      plain[13] = make_descriptor(make_field(2, 8'hD0, 0, 8), make_field(3, 8'hD1, 8, 8), '0, 1);
      plain[14] = make_descriptor(make_field(1, 8'hE0, 4, 0), '0, '0, 1);
      plain[15] = make_descriptor(make_field(0, 8'hF0, 0, 17), make_field(2, 8'hF1, 17, 1), '0, 1);

      // Profile 1, shift 4: the end of the flit, field by field
      shifted[0] = plain[0];
      shifted[1] = single_descriptor(0, 8'h21, 0, 12);
      shifted[2] = make_descriptor(make_field(1, 8'h31, 0, 4), make_field(2, 8'h32, 4, 4),
                                   make_field(3, 8'h33, 8, 5));
      shifted[3] = make_descriptor(make_field(1, 8'h41, 0, 4), make_field(2, 8'h42, 4, 4),
                                   make_field(3, 8'h43, 8, 4));
      shifted[4] = single_descriptor(0, 8'h51, 9, 4);
      shifted[5] = single_descriptor(1, 8'h61, 12, 16);
      shifted[6] = single_descriptor(0, 8'h71, 63, 2);
      shifted[7] = single_descriptor(2, 8'h81, 0, 31);

      // Profile 2, shift 13
      late[0] = plain[0];
      late[1] = single_descriptor(0, 8'h91, 0, 3);
      late[2] = make_descriptor(make_field(2, 8'hA1, 0, 2), make_field(3, 8'hA2, 2, 1));
      late[3] = make_descriptor(make_field(2, 8'hB1, 0, 2), make_field(3, 8'hB2, 2, 2));

      load_profile(0, 0);
      load_profile(1, 4);
      load_profile(2, 13);
      load_match(0, WORK_KEY, WORK_MASK, 0, 1);
      load_match(1, KEY_SHIFT_FOUR, 32'hFFFF_FFFF, 1, 1);
      load_match(2, KEY_SHIFT_THIRTEEN, 32'hFFFF_FFFF, 2, 1);
      load_match(3, KEY_DISABLED, 32'hFFFF_FFFF, 0, 0);
      load_match(4, KEY_PRIORITY, 32'hFFFF_FFFF, 1, 1);
      load_match(5, KEY_PRIORITY, 32'hFFFF_0000, 0, 1);
      for (int slot = 0; slot < 4; slot++) begin
        for (int format = 0; format < 16; format++) begin
          load_descriptor(slot, format, plain[format]);
        end
        for (int format = 0; format < 8; format++) begin
          load_descriptor(slot, 16 + format, shifted[format]);
        end
        for (int format = 0; format < 4; format++) begin
          load_descriptor(slot, 32 + format, late[format]);
        end
      end
      set_ready(100);

      // Descriptor rules, the first flit ending in a span right before the second
      $display("descriptor errors");
      formats = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 0, 1, 12, 13};
      send_slot_flit(formats, 0);
      formats = '{12, 4, 1, 5, 2, 3, 7, 8, 12, 11, 1, 10, 9, 6, 1, 12};
      send_slot_flit(formats, 2);
      formats = '{10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 12, 11, 2, 12, 2};
      send_slot_flit(formats, 0);
      drain();
      check_counters();

      // Spans across beats, from empty and faulty descriptors, and at the end of the flit
      $display("spans");
      formats = '{1, 13, 2, 1, 14, 2, 15, 12, 13, 13, 12, 13, 2, 1, 15, 13};
      send_slot_flit(formats, 0);
      formats = '{13, 12, 1, 15, 4, 1, 1, 14, 9, 1, 1, 13, 1, 1, 1, 14};
      send_slot_flit(formats, 0);
      formats = '{12, 12, 1, 1, 13, 10, 13, 4, 13, 1, 14, 5, 12, 12, 12, 15};
      send_slot_flit(formats, 0);
      formats = '{12, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 12};
      send_slot_flit(formats, 3);
      for (int m = 0; m < 16; m++) begin
        formats[m] = 13;
      end
      send_slot_flit(formats, 0);
      for (int m = 0; m < 16; m++) begin
        formats[m] = (m == 0) ? 1 : 14;
      end
      send_slot_flit(formats, 0);
      formats = '{12, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
      send_slot_flit(formats, 3);
      drain();
      check_counters();

      // Messages at the end of the flit, followed at once and after a gap
      $display("messages at the end of the flit");
      formats = '{1, 1, 1, 1, 6, 0, 7, 1, 1, 1, 1, 0, 1, 2, 5, 2};
      build_flit(KEY_SHIFT_FOUR, 4, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      send_full_load_flit(20);
      formats = '{3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 7, 3};
      build_flit(KEY_SHIFT_FOUR, 4, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      formats = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 6, 4};
      build_flit(KEY_SHIFT_FOUR, 4, formats, bytes);
      flit_plan.push_back(make_item(bytes, 20, 1));
      send_full_load_flit(4);
      formats = '{1, 1, 0, 2, 3, 1, 1, 1, 1, 1, 1, 1, 1, 0, 2, 3};
      build_flit(KEY_SHIFT_THIRTEEN, 13, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      send_full_load_flit(0);
      formats = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
      build_flit(KEY_SHIFT_THIRTEEN, 13, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      formats = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
      build_flit(KEY_SHIFT_THIRTEEN, 13, formats, bytes);
      flit_plan.push_back(make_item(bytes, 2, 1));
      drain();
      check_counters();

      // Framing errors
      $display("framing errors");
      for (int beats = 1; beats <= 3; beats++) begin
        send_full_load_flit(0);
        flit_plan[flit_plan.size() - 1].beats = beats;
        flit_plan[flit_plan.size() - 1].use_credits = 0;
        flit_plan[flit_plan.size() - 1].gap = 2;
      end
      for (int beats = 1; beats <= 3; beats++) begin
        send_full_load_flit(0);
        flit_plan[flit_plan.size() - 1].beats = beats;
        flit_plan[flit_plan.size() - 1].use_credits = 0;
        send_full_load_flit(1);
      end
      flit_plan.push_back(make_beat_item(0, random_beat(), 2));
      flit_plan.push_back(make_beat_item(0, random_beat(), 0));
      send_full_load_flit(0);
      flit_plan.push_back(make_beat_item(0, random_beat(), 3));
      formats = '{2, 3, 4, 6, 2, 3, 4, 6, 2, 3, 4, 6, 1, 1, 1, 1};
      send_slot_flit(formats, 0);
      flit_plan[flit_plan.size() - 1].beats = 3;
      flit_plan[flit_plan.size() - 1].use_credits = 0;
      flit_plan[flit_plan.size() - 1].gap = 1;
      send_full_load_flit(2);
      drain();
      check_counters();

      // Match errors and priority
      $display("match errors");
      for (int m = 0; m < 16; m++) begin
        formats[m] = 1;
      end
      build_flit(KEY_DISABLED, 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, 1, 1));
      build_flit(WORK_KEY ^ 32'h0001_0000, 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      build_flit(32'h0000_0001, 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      build_flit(KEY_PRIORITY, 4, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      build_flit(KEY_PRIORITY ^ 32'h0000_0100, 0, formats, bytes);
      flit_plan.push_back(make_item(bytes, 0, 1));
      drain();
      check_counters();

      // Counters clear on a write
      ring_write(ADDRESS_FRAME_ERRORS, 32'hFFFF_FFFF);
      ring_write(ADDRESS_MATCH_ERRORS, 32'h1);
      ring_write(ADDRESS_DESC_ERRORS, 32'h0);
      check_counters();

      // The descriptor error counter stops at its top
      $display("4100 flits of 16 descriptor errors each");
      for (int m = 0; m < 16; m++) begin
        formats[m] = 2;
      end
      send_slot_flit(formats, 0);
      for (int n = 1; n < 4100; n++) begin
        flit_plan.push_back(flit_plan[flit_plan.size() - 1]);
      end
      drain();
      check_counters();
      if (model.descriptor_errors != COUNTER_MAX) begin
        fail("bench stimulus did not saturate the descriptor error counter");
      end
      ring_write(ADDRESS_DESC_ERRORS, 32'h0);
      check_counters();

      // Check that every rule was broken alone
      for (int r = 0; r < RULE_COUNT; r++) begin
        $display("descriptors with a field %s and no other fault: %0d", rule_name(r),
                 model.rule_alone[r]);
        if (model.rule_alone[r] == 0) begin
          fail($sformatf("bench stimulus sent no descriptor with a field %s alone", rule_name(r)));
        end
      end
      $display("descriptors with several faults %0d, spans from an empty descriptor %0d, from a faulty one %0d",
               model.multiple_rules, model.empty_spans, model.error_spans);
      if (model.multiple_rules == 0 || model.empty_spans == 0 || model.error_spans == 0) begin
        fail("bench stimulus missed a descriptor with several faults or a span without a message");
      end
    endtask

    // Send slot formats from a list as whole flits, padded with empty slots
    task send_slot_list(int list[$], int gap);
      int formats[16];
      for (int first = 0; first < list.size(); first += 16) begin
        for (int m = 0; m < 16; m++) begin
          formats[m] = (first + m < list.size()) ? list[first + m] : FORMAT_EMPTY;
        end
        send_slot_flit(formats, gap, 0);
      end
    endtask

    // Stall q0, bring it to a number of records, then send one flit that
    // overflows it, with no pop anywhere near so the drop point is exact
    task overflow_q0(int held, int overflow_formats[16], int gap);
      int list[$];
      logic [31:0] value;
      $display("q0 stalled at %0d records, then a flit that overflows it", held);
      ready_percent[0] = 0;
      wait_core(8);
      for (int n = 0; n < held / 3; n++) begin
        list.push_back(FORMAT_TRIPLE_Q0);
      end
      for (int n = 0; n < held % 3; n++) begin
        list.push_back(FORMAT_ALL_Q0);
      end
      send_slot_list(list, gap);
      send_slot_flit(overflow_formats, 0, 0);

      // Later flits while the queue is still full
      list.delete();
      for (int m = 0; m < 16; m++) begin
        list.push_back(m % 2 ? FORMAT_SPLIT_THREE : FORMAT_TWO_AND_ONE);
      end
      send_slot_list(list, 1);
      wait_sent();
      wait_core(30);
      $display("q0 holds %0d records, %0d dropped", model.records[0], model.dropped_messages[0]);
      if (model.records[0] != QUEUE_RECORDS || model.overflow[0] != 1'b1) begin
        fail("bench stimulus did not overflow q0");
      end
      ring_read(ADDRESS_STATUS, value);

      // Release q0: every kept message, then every later one, arrives in order
      ready_percent[0] = 100;
      drain();
      list.delete();
      for (int m = 0; m < 32; m++) begin
        list.push_back(m % 3 ? FORMAT_TRIPLE_Q0 : FORMAT_TWO_AND_ONE);
      end
      send_slot_list(list, 0);
      drain();
      ring_write(ADDRESS_STATUS, 32'h0000_0001);
      ring_read(ADDRESS_STATUS, value);
    endtask

    // Stalled consumers overflow the queues
    task test_overflow();
      logic [31:0] value;
      int patterns[8][4] = '{
        '{FORMAT_ALL_Q0, FORMAT_ALL_Q0, FORMAT_ALL_Q0, FORMAT_EACH},
        '{FORMAT_ALL_Q0, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH},
        '{FORMAT_TRIPLE_Q0, FORMAT_EACH, FORMAT_TRIPLE_Q2, FORMAT_EACH},
        '{FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q0},
        '{FORMAT_ALL_Q2, FORMAT_ALL_Q2, FORMAT_EACH, FORMAT_ALL_Q2},
        '{FORMAT_TWO_AND_ONE, FORMAT_EACH, FORMAT_TWO_AND_ONE, FORMAT_EACH},
        '{FORMAT_EMPTY, FORMAT_EACH, FORMAT_TRIPLE_Q2, FORMAT_SPLIT_TWO},
        '{FORMAT_ALL_Q0, FORMAT_ALL_Q2, FORMAT_TRIPLE_Q0, FORMAT_EACH}
      };
      int lanes_zero_two[16] = '{FORMAT_ALL_Q0, FORMAT_ALL_Q1, FORMAT_ALL_Q0, FORMAT_EACH,
                                 FORMAT_TWO_AND_ONE, FORMAT_SPLIT_THREE, FORMAT_TRIPLE_Q0, FORMAT_EACH,
                                 FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH,
                                 FORMAT_SPLIT_TWO, FORMAT_SPLIT_TWO, FORMAT_SPLIT_TWO, FORMAT_SPLIT_TWO};
      int part_lane[16] = '{FORMAT_ALL_Q1, FORMAT_TRIPLE_Q0, FORMAT_TWO_AND_ONE, FORMAT_TRIPLE_Q0,
                            FORMAT_TRIPLE_Q0, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH,
                            FORMAT_EMPTY, FORMAT_EMPTY, FORMAT_EMPTY, FORMAT_EMPTY,
                            FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR};

      load_work_tables();
      set_ready(100);

      // The second of two messages in lanes 0 and 2 is dropped, right behind the fill
      overflow_q0(127, lanes_zero_two, 0);

      // Two messages of a lane kept and its third dropped, after a gap
      overflow_q0(126, part_lane, 6);
      check_counters();

      ready_percent[0] = 0;
      ready_percent[1] = 100;
      ready_percent[2] = 0;
      ready_percent[3] = 100;
      wait_core(8);
      $display("q0 and q2 stalled, 64 flits");
      for (int n = 0; n < 64; n++) begin
        int formats[16];
        int pick;
        for (int j = 0; j < 4; j++) begin
          pick = random_below(8);
          for (int k = 0; k < 4; k++) begin
            formats[4 * j + k] = patterns[pick][k];
          end
        end
        send_slot_flit(formats, random_below(2), 0);
      end
      wait_sent();
      wait_core(30);
      $display("records kept q0 %0d q2 %0d, dropped q0 %0d q2 %0d", model.records[0],
               model.records[2], model.dropped_messages[0], model.dropped_messages[2]);
      if (model.overflow != 4'b0101) begin
        fail("bench stimulus did not overflow q0 and q2");
      end
      ring_read(ADDRESS_STATUS, value);

      // Release the consumers: the kept entries arrive in order
      set_ready(100);
      drain();
      restore_credits();

      // Clear the flags one at a time
      ring_write(ADDRESS_STATUS, 32'h0000_0000);
      ring_read(ADDRESS_STATUS, value);
      ring_write(ADDRESS_STATUS, 32'h0000_0002);
      ring_read(ADDRESS_STATUS, value);
      ring_write(ADDRESS_STATUS, 32'h0000_0001);
      ring_read(ADDRESS_STATUS, value);
      for (int n = 0; n < 30; n++) begin
        send_full_load_flit(random_below(2));
      end
      drain();
      ring_read(ADDRESS_STATUS, value);
      if (value[3:0] != 4'b0100) begin
        fail("STATUS overflow flags wrong after clearing q0");
      end

      // Overflow q1 and q3 as well
      ready_percent[1] = 0;
      ready_percent[3] = 0;
      $display("q1 and q3 stalled, 48 flits");
      for (int n = 0; n < 48; n++) begin
        int odd[5] = '{FORMAT_ALL_Q1, FORMAT_ALL_Q3, FORMAT_EACH, FORMAT_TRIPLE_Q1, FORMAT_TRIPLE_Q3};
        int formats[4];
        for (int j = 0; j < 4; j++) begin
          formats[j] = odd[random_below(5)];
        end
        send_work_flit(formats, random_below(2), 0);
      end
      wait_sent();
      wait_core(30);
      if (model.overflow != 4'b1110) begin
        fail("bench stimulus did not overflow q1 and q3");
      end
      ring_read(ADDRESS_STATUS, value);
      set_ready(100);
      drain();
      restore_credits();
      ring_write(ADDRESS_STATUS, 32'h0000_0008);
      ring_read(ADDRESS_STATUS, value);

      // A core reset clears the rest
      pulse_core_reset(20);
      ring_read(ADDRESS_STATUS, value);
      check_counters();
    endtask

    // Memory test
    task run_bist(bit second_start, output int cycles);
      int start;
      @(posedge core_clk);
      #(core_period * 0.25);
      bist_start = 1'b1;
      -> drive_pins;
      @(posedge core_clk);
      #(core_period * 0.25);
      bist_start = 1'b0;
      -> drive_pins;
      start = core_edge;
      model.bist_done = 0;
      model.bist_fail = 0;
      model.bist_fail_bits = '0;
      wait_core(2);
      if (bist_done !== 1'b0) begin
        fail("bist_done high just after a start");
      end

      // Results read zero while the test runs
      begin
        logic [31:0] value;
        wait_core(400);
        ring_read(ADDRESS_STATUS, value);
        ring_read(ADDRESS_BIST_FAIL, value);
      end

      // A start while the test runs is ignored
      if (second_start) begin
        wait_core(100);
        #(core_period * 0.25);
        bist_start = 1'b1;
        -> drive_pins;
        wait_core(3);
        #(core_period * 0.25);
        bist_start = 1'b0;
        -> drive_pins;
      end
      while (bist_done !== 1'b1 && core_edge - start < 5000) begin
        @(posedge core_clk);
      end
      cycles = core_edge - start;
      if (bist_done !== 1'b1) begin
        fail("bist_done never rose");
      end
      $display("memory test done after %0d cycles, bist_fail %b", cycles, bist_fail);
      if (cycles < 1280 || cycles > 1400) begin
        fail($sformatf("memory test took %0d cycles, outside 1280 to 1400", cycles));
      end
    endtask

    task test_bist(bit faulty);
      logic [31:0] value;
      int cycles;
      int status;
      int stuck;
      int descriptor_bits;
      int bank_bits;

      if (faulty && !($value$plusargs("stuck_desc=%d", stuck) && $value$plusargs("stuck_bank=%d", stuck)))
      begin
        fail("bist_fault needs +stuck_desc and +stuck_bank");
      end

      // A descriptor write that waits behind beats when bist_mode rises is answered error
      if (!faulty) begin
        int tag;
        logic [31:0] unused;
        load_work_tables();
        set_ready(100);
        for (int n = 0; n < 40; n++) begin
          send_full_load_flit();
        end
        wait_core(40);
        descriptor_blocked = 1;
        ring_write(desc_address(1, 20, 0), 32'h0000_0C01);
        ring_send(OPCODE_WRITE, desc_address(1, 20, 1), 32'h0, 0, tag);
        while (!own[tag].taken) begin
          @(posedge ring_clk);
        end
        wait_ring(2);
        link_enabled = 0;
        do begin
          @(posedge core_clk);
        end while (flit_active);
        flit_plan.delete();
        #(core_period * 0.1);
        bist_mode = 1'b1;
        -> drive_pins;
        model.bist_mode = 1;
        ring_finish(tag, unused);
        descriptor_blocked = 0;
        drain();
        restore_credits();
        link_enabled = 1;
      end

      // Descriptor accesses answer error in memory test mode
      @(posedge core_clk);
      #(core_period * 0.25);
      bist_mode = 1'b1;
      -> drive_pins;
      model.bist_mode = 1;
      wait_core(4);
      ring_read(desc_address(0, 5, 0), value);
      ring_write(desc_address(1, 5, 1), 32'h0);
      ring_read(ADDRESS_ID, value);

      // Staging words stay usable in memory test mode
      ring_write(desc_address(2, 5, 0), 32'h5A5A_0F0F);
      ring_write(match_address(0, 1), 32'hC3C3_1234);
      ring_read(desc_address(3, 5, 1), value);

      run_bist(!faulty, cycles);
      wait_core(5);
      if (bist_fail !== faulty) begin
        fail($sformatf("bist_fail %b, expected %b", bist_fail, faulty));
      end
      ring_access(OPCODE_READ, ADDRESS_STATUS, 32'h0, status, value);
      $display("STATUS %08h", value);
      if (value[5:4] != {faulty, 1'b1}) begin
        fail($sformatf("STATUS %08h after the memory test", value));
      end
      ring_access(OPCODE_READ, ADDRESS_BIST_FAIL, 32'h0, status, value);
      $display("BIST_FAIL %08h", value);
      descriptor_bits = $countones(value[3:0]);
      bank_bits = $countones(value[11:4]);
      if (value[31:12] != '0 || descriptor_bits != (faulty ? 1 : 0) || bank_bits != (faulty ? 1 : 0))
      begin
        fail($sformatf("BIST_FAIL %08h", value));
      end
      model.bist_done = 1;
      model.bist_fail = faulty;
      model.bist_fail_bits = value[11:0];
      model.forget_descriptors();

      // Each of the twelve macros reports its own fault
      if (faulty) begin
        flp_sram_fault_pkg::every_instance = 1'b1;
        run_bist(0, cycles);
        wait_core(5);
        flp_sram_fault_pkg::every_instance = 1'b0;
        ring_access(OPCODE_READ, ADDRESS_BIST_FAIL, 32'h0, status, value);
        $display("BIST_FAIL %08h with a fault in every macro", value);
        if (bist_fail !== 1'b1 || value != 32'h0000_0FFF) begin
          fail($sformatf("BIST_FAIL %08h with a fault in every macro, expected 00000fff", value));
        end
        model.bist_done = 1;
        model.bist_fail = 1;
        model.bist_fail_bits = value[11:0];
      end

      if (!faulty) begin
        // No beats are taken in memory test mode
        set_ready(100);
        send_full_load_flit(2);
        flit_plan.push_back(make_beat_item(0, random_beat(), 2));
        wait_sent();
        wait_core(30);

        // A new start clears the result
        run_bist(0, cycles);
        wait_core(5);
        if (bist_fail !== 1'b0) begin
          fail("bist_fail high after a clean second test");
        end
        model.bist_done = 1;
      end

      // Results stay after leaving the test mode
      @(posedge core_clk);
      #(core_period * 0.25);
      bist_mode = 1'b0;
      -> drive_pins;
      model.bist_mode = 0;
      wait_core(20);
      if (bist_done !== 1'b1 || bist_fail !== faulty) begin
        fail("memory test result lost after leaving the test mode");
      end
      check_counters();
      ring_read(ADDRESS_BIST_FAIL, value);

      // Commit the staging word written in memory test mode
      ring_write(desc_address(2, 5, 1), 32'h0000_0000);
      ring_read(desc_address(2, 5, 0), value);
      ring_read(desc_address(2, 5, 1), value);

      if (!faulty) begin
        $display("traffic after reloading the descriptors");
        load_work_tables();
        for (int n = 0; n < 16; n++) begin
          send_full_load_flit(random_below(3));
        end
        drain();
      end

      if (!faulty) begin
        logic [31:0] identity;
        test_mode_ring();
        ring_read(ADDRESS_ID, identity);
      end

      // A core reset clears the result
      pulse_core_reset(10);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail("core reset left the memory test result");
      end
      ring_read(ADDRESS_BIST_FAIL, value);
      check_counters();
    endtask

    // Ring node on core_clk in test mode, with ring_clk stopped
    task test_mode_ring();
      logic [63:0] request;
      logic [63:0] passing;
      logic [63:0] seen[$];
      int seen_edge[$];
      int start;
      bit answered;
      bit passed;

      $display("test mode: the ring node on core_clk");
      wait_ring(4);
      ring_clock_run = 0;
      #(2 * RING_PERIOD);

      // Switch while core_clk is low
      @(posedge core_clk);
      #(core_period * 0.75);
      test_mode = 1'b1;
      -> drive_pins;
      wait_core(8);

      // A request for this node, then a passing word, one core cycle each
      request = make_ring_word(0, 0, OPCODE_READ, 0, 61, ADDRESS_ID, 32'h0);
      passing = make_ring_word(0, 2, OPCODE_WRITE, 0, PASSING_TAG, 16'h0042, 32'h1234_5678);
      @(posedge core_clk);
      #(core_period * 0.25);
      ring_in_valid = 1'b1;
      -> drive_pins;
      ring_in_data = request;
      -> drive_pins;
      @(posedge core_clk);
      #(core_period * 0.25);
      start = core_edge;
      ring_in_data = passing;
      -> drive_pins;
      @(posedge core_clk);
      #(core_period * 0.25);
      ring_in_valid = 1'b0;
      -> drive_pins;
      for (int c = 0; c < 40; c++) begin
        #(core_period * 0.65);
        if (ring_out_valid === 1'b1) begin
          seen.push_back(ring_out_data);
          seen_edge.push_back(core_edge - start);
        end
        @(posedge core_clk);
        #(core_period * 0.25);
      end
      core_accesses++;

      // The passing word leaves one cycle after it arrives, then the answer
      answered = 0;
      passed = 0;
      foreach (seen[i]) begin
        if (seen[i] === pass_word(passing) && seen_edge[i] == 1) begin
          passed = 1;
        end else if (seen[i] === {1'b1, 4'd0, 3'(OPCODE_READ), 2'(STATUS_DONE), 6'd61, ADDRESS_ID,
                                  ID_VALUE}) begin
          answered = 1;
        end else begin
          fail($sformatf("test mode: unexpected ring word %016h %0d cycles after the request",
                         seen[i], seen_edge[i]));
        end
      end
      if (!passed) begin
        fail("test mode: the passing word did not leave one cycle after it arrived");
      end
      if (!answered) begin
        fail("test mode: no answer to the request");
      end

      // Back to ring_clk while core_clk is low
      @(posedge core_clk);
      #(core_period * 0.75);
      test_mode = 1'b0;
      -> drive_pins;
      #(RING_PERIOD);
      ring_clock_run = 1;
      wait_ring(3);
    endtask

    // Backlog of single-message entries drained under alternating beats
    task test_alternate();
      int each[4] = '{FORMAT_EACH, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH};
      int alternate[4] = '{FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR, FORMAT_LOW_PAIR, FORMAT_HIGH_PAIR};
      int q2_last[4] = '{FORMAT_ALL_Q0, FORMAT_ALL_Q1, FORMAT_ALL_Q3, FORMAT_ALL_Q2};
      int q2_first[4] = '{FORMAT_ALL_Q2, FORMAT_ALL_Q0, FORMAT_ALL_Q1, FORMAT_ALL_Q3};
      int start;
      int stop;
      int misses;

      load_work_tables();
      set_ready(100);
      ready_percent[0] = 0;
      $display("q0 stalled, 40 single-message entries");
      for (int n = 0; n < 10; n++) begin
        send_work_flit(each, 0);
      end
      drain_others();
      if (model.expected[0].size() != 40) begin
        fail($sformatf("q0 holds %0d messages, expected 40", model.expected[0].size()));
      end

      // Release q0 and run full load with q0 getting two messages and none
      $display("full load alternating two messages and none, 160 flits");
      clear_measurements();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        transfer_log[q].delete();
      end
      for (int n = 0; n < 160; n++) begin
        send_work_flit(alternate, 0);
      end
      @(posedge core_clk);
      #(core_period * 0.1);
      transfer_log_start = core_edge + 1;
      transfer_logging = 1;
      ready_percent[0] = 100;
      wait_sent();
      $display("q0 backlog at the last beat: %0d messages", model.expected[0].size());
      if (model.expected[0].size() < 32) begin
        fail("q0 backlog drained before the end of the window");
      end
      start = transfer_log_start;
      stop = last_beat_edge;
      transfer_logging = 0;
      misses = 0;
      for (int e = start + 1; e <= stop; e++) begin
        int index;
        index = e - transfer_log_start;
        if (index < transfer_log[0].size() && !transfer_log[0][index]) begin
          if (misses == 0) begin
            fail($sformatf("q0 did not pop at edge %0d with a backlog", e));
          end
          misses++;
        end
      end
      $display("q0: %0d cycles without a pop in %0d, %0d cycles waiting for credits", misses,
               stop - start, credit_stalls);
      if (credit_stalls != 0) begin
        fail("the link waited for credits");
      end
      drain();
      check_counters();

      // Stall q2 behind single-message entries
      $display("q2 stalled, 40 single-message entries");
      ready_percent[2] = 0;
      for (int n = 0; n < 10; n++) begin
        send_work_flit(each, 0);
      end
      drain_others();
      if (model.expected[2].size() != 40) begin
        fail($sformatf("q2 holds %0d messages, expected 40", model.expected[2].size()));
      end

      // Release q2 under whole-beat flits
      // Each flit pair puts q2's two beats back to back, so q2 gets two entries
      // in each of two cycles in a row and a read waits for the write register.
      // The backlog then pops every cycle only if the read side catches up two
      // entries at a time.
      $display("full load of whole-beat flits with q2's beats back to back, 80 flits");
      clear_measurements();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        transfer_log[q].delete();
      end
      for (int n = 0; n < 80; n++) begin
        if (n % 2 == 0) begin
          send_work_flit(q2_last, 0);
        end else begin
          send_work_flit(q2_first, 0);
        end
      end
      @(posedge core_clk);
      #(core_period * 0.1);
      transfer_log_start = core_edge + 1;
      transfer_logging = 1;
      ready_percent[2] = 100;
      wait_sent();
      $display("q2 backlog at the last beat: %0d messages", model.expected[2].size());
      if (model.expected[2].size() < 32) begin
        fail("q2 backlog drained before the end of the window");
      end
      start = transfer_log_start;
      stop = last_beat_edge;
      transfer_logging = 0;
      misses = 0;
      for (int e = start + 1; e <= stop; e++) begin
        int index;
        index = e - transfer_log_start;
        if (index < transfer_log[2].size() && !transfer_log[2][index]) begin
          if (misses == 0) begin
            fail($sformatf("q2 did not pop at edge %0d with a backlog", e));
          end
          misses++;
        end
      end
      $display("q2: %0d cycles without a pop in %0d, %0d cycles waiting for credits", misses,
               stop - start, credit_stalls);
      if (credit_stalls != 0) begin
        fail("the link waited for credits");
      end
      drain();
      check_counters();

      // Twelve messages a beat for one queue, three flits each, so the third waits for credits
      $display("twelve messages a beat to one queue, 12 flits, every qN_ready high");
      set_ready(100);
      clear_measurements();
      for (int n = 0; n < 12; n++) begin
        int triple[4];
        for (int j = 0; j < 4; j++) begin
          triple[j] = FORMAT_TRIPLE_Q0 + n / 3;
        end
        send_work_flit(triple, 0);
      end
      drain();
      $display("%0d beats in %0d cycles, %0d cycles waiting for credits", beats_taken,
               last_beat_edge - first_beat_edge + 1, credit_stalls);
      if (credit_stalls == 0) begin
        fail("the link never waited for credits");
      end

      $display("twelve messages a beat with backpressure, 16 flits");
      set_ready(40);
      for (int n = 0; n < 16; n++) begin
        int mixed[4];
        for (int j = 0; j < 4; j++) begin
          mixed[j] = chance(75) ? FORMAT_TRIPLE_Q0 + random_below(4) : FORMAT_SPLIT_THREE;
        end
        send_work_flit(mixed, random_below(2));
      end
      wait_sent();
      set_ready(100);
      drain();
      check_counters();
    endtask

    task drain_others();
      wait_sent();
      wait_core(40);
    endtask

    // ---------------------------------------------------------------------------
    // Main
    // ---------------------------------------------------------------------------

    task run();
      errors = 0;
      core_period = 1.0;
      void'($value$plusargs("period_ns=%f", core_period));
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (random_state == 0) begin
        random_state = 1;
      end
      model = new(32);

      // Quiet inputs
      beat_valid = 1'b0;
      -> drive_pins;
      beat_first = 1'b0;
      -> drive_pins;
      beat_data = '0;
      -> drive_pins;
      ring_in_valid = 1'b0;
      -> drive_pins;
      ring_in_data = '0;
      -> drive_pins;
      test_mode = 1'b0;
      -> drive_pins;
      scan_en = 1'b0;
      -> drive_pins;
      scan_in = '0;
      -> drive_pins;
      bist_mode = 1'b0;
      -> drive_pins;
      bist_start = 1'b0;
      -> drive_pins;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        queue_ready[q] = 1'b0;
        ready_percent[q] = 100;
        previous_valid[q] = 0;
        previous_transfer[q] = 0;
        unexpected_reported[q] = 0;
        transfers[q] = 0;
      end
      core_judging = 0;
      ring_judging = 0;
      core_reset_event = 0;
      flit_active = 0;
      gap_left = 0;
      link_enabled = 0;
      idle_noise = 0;
      reset_noise = 0;
      release_schedule = 0;
      restore_credits();
      clear_measurements();
      latency_max = 0;
      latency_min = 1000;
      latency_count = 0;
      transfer_logging = 0;
      node_buffer_valid = 0;
      next_tag = 0;
      core_accesses = 0;
      descriptor_blocked = 0;
      passed_words = 0;
      collisions = 0;
      $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

      fork
        core_loop();
        ring_loop();
        begin : watchdog
          #(100us);
          fail("watchdog expired");
          finish_bench();
        end
      join_none

      bring_up();
      case (test_name)
        "workload": test_workload();
        "quarter": test_quarter();
        "idle": test_idle();
        "random": begin
          idle_noise = 1;
          test_random();
        end
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "tables": test_tables();
        "errors": test_errors();
        "overflow": test_overflow();
        "bist": test_bist(0);
        "bist_fault": test_bist(1);
        "alternate": test_alternate();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("run %s finished at core edge %0d", test_name, core_edge);
      finish_bench();
    endtask



  endclass

  // Core clock at the period of the run
  initial begin
    clock_period = 1.0;
    void'($value$plusargs("period_ns=%f", clock_period));
    core_clk = 1'b0;
    forever begin
      #(clock_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Ring clock, 10 ns, offset from the core clock; stops low while ring_clock_run is low
  bit ring_clock_run = 1'b1;

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      if (ring_clock_run || ring_clk) begin
        ring_clk = ~ring_clk;
      end
      #(RING_PERIOD / 2.0);
    end
  end

  flp_bench bench;

  initial begin
    bench = new();
    bench.run();
  end

endmodule
