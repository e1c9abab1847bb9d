// Configuration unit collision test

module flp_config_collisions_tb;

  localparam logic [2:0]  OPCODE_READ  = 3'd0;
  localparam logic [2:0]  OPCODE_WRITE = 3'd1;
  localparam logic [1:0]  STATUS_DONE  = 2'd0;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] FRAME_ERRORS = 16'h0010;
  localparam logic [15:0] MATCH_ERRORS = 16'h0011;
  localparam logic [15:0] DESC_ERRORS  = 16'h0012;

  // The request toggle changes at a falling edge. Two synchronizer flops and
  // the capture edge follow, so the request executes in the fourth cycle.
  localparam int EXECUTE_DELAY = 3;
  localparam int FIRST_OFFSET  = -3;
  localparam int LAST_OFFSET   = 3;
  localparam int ANSWER_LIMIT  = 20;

  typedef enum int {
    SOURCE_FRAME,
    SOURCE_MATCH,
    SOURCE_DESCRIPTOR,
    SOURCE_OVERFLOW
  } source_t;

  // Ports
  logic        clk;
  logic        reset;
  logic        request_toggle;
  logic [63:0] request_word;
  logic        answer_toggle;
  logic [33:0] answer_word;
  logic        frame_error;
  logic        match_error;
  logic [2:0]  descriptor_errors;
  logic [3:0]  overflow;

  // Tables and memory test held idle
  flp_config #(
    .WINDOW (32)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .request_toggle      (request_toggle),
    .request_word        (request_word),
    .answer_toggle       (answer_toggle),
    .answer_word         (answer_word),
    .write_match         (),
    .write_index         (),
    .write_value         (),
    .write_mask          (),
    .write_control       (),
    .write_profile       (),
    .write_profile_index (),
    .write_shift         (),
    .read_index          (),
    .read_profile_index  (),
    .read_value          (32'd0),
    .read_mask           (32'd0),
    .read_control        (8'd0),
    .read_shift          (4'd0),
    .access_request      (),
    .access_write        (),
    .access_address      (),
    .access_data         (),
    .access_grant        (4'd0),
    .access_done         (4'd0),
    .access_read_data    (256'd0),
    .frame_error         (frame_error),
    .match_error         (match_error),
    .descriptor_errors   (descriptor_errors),
    .overflow            (overflow),
    .bist_mode           (1'b0),
    .bist_done           (1'b0),
    .bist_fail           (1'b0),
    .bist_fail_bits      (12'd0)
  );

  initial begin
    clk = 1'b0;
    forever #500ps clk = ~clk;
  end

  // Probe the unit at every rising edge
  int          edge_count;
  logic        watching;
  int          execute_edge;
  int          execute_cycles;
  int          event_edge;
  int          event_cycles;
  int          hits;
  int          saturated;
  logic [5:0]  decode;
  logic [1:0]  decode_select;
  logic        snapshot_due;
  logic [15:0] snapshot_address;
  logic [15:0] snapshot;
  logic        event_now;

  assign event_now = frame_error | match_error | (descriptor_errors != 3'd0) | (overflow != 4'd0);

  function automatic logic [15:0] register_now(input logic [15:0] address);
    case (address)
      STATUS:       return {12'd0, dut.overflow_flags};
      FRAME_ERRORS: return dut.frame_errors;
      MATCH_ERRORS: return dut.match_errors;
      default:      return dut.descriptor_error_count;
    endcase
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (watching) begin
      if (dut.executing) begin
        execute_edge = edge_count;
        execute_cycles++;
        decode = {dut.is_read, dut.is_write, dut.hit_status, dut.hit_counter, dut.status_clear,
                  dut.counter_clear};
        decode_select = dut.counter_select;
        snapshot_due = 1'b1;
      end
      if (event_now) begin
        event_edge = edge_count;
        event_cycles++;
      end
      if (dut.executing && event_now) begin
        hits++;
      end
    end
    if (dut.g_counter[0].sum[16] || dut.g_counter[1].sum[16] || dut.g_counter[2].sum[16]) begin
      saturated++;
    end
  end

  // Take the register just after the execute edge
  always @(negedge clk) begin
    if (snapshot_due) begin
      snapshot = register_now(snapshot_address);
      snapshot_due = 1'b0;
    end
  end

  // Checks
  int mismatches;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      mismatches++;
      $display("collisions: MISMATCH %s: 0x%0h, expected 0x%0h", what, got, want);
    end
  endtask

  function automatic string phase(input int offset);
    if (offset < 0) begin
      return "before";
    end else if (offset == 0) begin
      return "in";
    end
    return "after";
  endfunction

  // Drive one event source, the others quiet
  task automatic drive_event(input source_t source, input logic [3:0] amount);
    frame_error       = (source == SOURCE_FRAME) && (amount != 4'd0);
    match_error       = (source == SOURCE_MATCH) && (amount != 4'd0);
    descriptor_errors = (source == SOURCE_DESCRIPTOR) ? amount[2:0] : 3'd0;
    overflow          = (source == SOURCE_OVERFLOW) ? amount : 4'd0;
  endtask

  function automatic logic [63:0] request(input logic [2:0] opcode, input logic [15:0] address,
                                          input logic [31:0] data);
    return {1'b0, 4'd0, opcode, 2'd0, 6'd0, address, data};
  endfunction

  // Reset the unit, then leave it idle
  task automatic reset_unit();
    @(negedge clk);
    reset = 1'b1;
    drive_event(SOURCE_FRAME, 4'd0);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_answer(output logic [33:0] answer);
    int cycles;
    cycles = 0;
    while (answer_toggle !== request_toggle && cycles < ANSWER_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (answer_toggle !== request_toggle) begin
      mismatches++;
      $display("collisions: MISMATCH no answer within %0d cycles", ANSWER_LIMIT);
    end
    answer = answer_word;
    @(negedge clk);
  endtask

  // Access with no event in flight
  task automatic access(input logic [2:0] opcode, input logic [15:0] address, input logic [31:0] data,
                        output logic [33:0] answer);
    request_word = request(opcode, address, data);
    @(negedge clk);
    request_toggle = ~request_toggle;
    wait_answer(answer);
  endtask

  // Access with one event placed at an offset from its execute cycle
  task automatic collide(input logic [2:0] opcode, input logic [15:0] address, input logic [31:0] data,
                         input source_t source, input logic [3:0] amount, input int offset,
                         output int measured, output logic [33:0] answer);
    logic [5:0] want_decode;

    request_word = request(opcode, address, data);
    snapshot_address = address;
    execute_cycles = 0;
    event_cycles = 0;
    hits = 0;
    watching = 1'b1;
    for (int cycle = 0; cycle <= EXECUTE_DELAY + LAST_OFFSET + 1; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        request_toggle = ~request_toggle;
      end
      drive_event(source, (cycle == EXECUTE_DELAY + offset) ? amount : 4'd0);
    end
    wait_answer(answer);
    watching = 1'b0;

    check("execute cycles", execute_cycles, 1);
    check("event cycles", event_cycles, 1);
    check("answer status", 32'(answer[33:32]), 32'(STATUS_DONE));
    want_decode = {opcode == OPCODE_READ, opcode == OPCODE_WRITE, address == STATUS, address != STATUS,
                   opcode == OPCODE_WRITE && address == STATUS, opcode == OPCODE_WRITE && address != STATUS};
    check("decode {read, write, status, counter, status clear, counter clear}", 32'(decode),
          32'(want_decode));
    if (address != STATUS) begin
      check("counter select", 32'(decode_select), 32'(address[1:0]));
    end
    measured = event_edge - execute_edge;
    if (measured != offset) begin
      mismatches++;
      $display("collisions: MISMATCH the event came at offset %0d from the execute cycle, planned %0d",
               measured, offset);
    end
  endtask

  // What one event does to a register
  function automatic logic [15:0] apply(input logic [15:0] address, input logic [15:0] value,
                                        input logic [3:0] amount);
    if (address == STATUS) begin
      return value | {12'd0, amount};
    end
    return value + {12'd0, amount};
  endfunction

  // Sweep one event around the execute cycle of a write or read. The
  // expected values follow the interface: events of earlier cycles come
  // first, then the access, then the events of its own cycle, then later
  // ones. A read returns the value before its own cycle's events.
  task automatic sweep(input string name, input logic [2:0] opcode, input logic [15:0] address,
                       input logic [31:0] data, input source_t source, input logic [3:0] preset,
                       input int preset_cycles, input logic [3:0] amount);
    int in_cycle;
    in_cycle = 0;
    $display("collisions: %s, offsets %0d to %0d from the execute cycle", name, FIRST_OFFSET, LAST_OFFSET);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int          measured;
      logic [33:0] answer;
      logic [33:0] readback;
      logic [15:0] start;
      logic [15:0] value_before;
      logic [15:0] value_after;
      logic [15:0] value_end;
      string       point;

      // Bring the register to a small start value
      reset_unit();
      start = 16'd0;
      repeat (preset_cycles) begin
        drive_event(source, preset);
        @(negedge clk);
        drive_event(source, 4'd0);
        start = apply(address, start, preset);
      end
      @(negedge clk);
      check($sformatf("%s, start value", name), 32'(register_now(address)), 32'(start));

      collide(opcode, address, data, source, amount, offset, measured, answer);
      if (hits == 1) begin
        in_cycle++;
      end
      point = $sformatf("%s, event %s the execute cycle (offset %0d)", name, phase(measured), measured);
      check($sformatf("%s, probe hits", point), hits, (measured == 0) ? 1 : 0);

      // Expected values
      value_before = (measured < 0) ? apply(address, start, amount) : start;
      if (opcode == OPCODE_WRITE) begin
        value_after = (address == STATUS) ? (value_before & ~data[15:0]) : 16'd0;
      end else begin
        value_after = value_before;
      end
      if (measured == 0) begin
        value_after = apply(address, value_after, amount);
      end
      value_end = (measured > 0) ? apply(address, value_after, amount) : value_after;

      if (opcode == OPCODE_READ) begin
        check($sformatf("%s, read answer", point), answer[31:0], {16'd0, value_before});
      end
      check($sformatf("%s, value after the execute edge", point), 32'(snapshot), 32'(value_after));
      access(OPCODE_READ, address, 32'd0, readback);
      check($sformatf("%s, value read at the end", point), readback[31:0], {16'd0, value_end});

      if (opcode == OPCODE_READ) begin
        $display("collisions: %s: read 0x%0h, 0x%0h after the edge, 0x%0h at the end", point,
                 answer[31:0], snapshot, readback[31:0]);
      end else begin
        $display("collisions: %s: 0x%0h after the edge, 0x%0h at the end", point, snapshot,
                 readback[31:0]);
      end
    end

    if (in_cycle != 1) begin
      mismatches++;
      $display("collisions: MISMATCH %s: %0d sweep points put the event in the execute cycle, expected 1",
               name, in_cycle);
    end else begin
      $display("collisions: %s: the probe saw the event in the execute cycle at exactly 1 point", name);
    end
  endtask

  initial begin
    edge_count = 0;
    watching = 1'b0;
    snapshot_due = 1'b0;
    snapshot_address = STATUS;
    saturated = 0;
    mismatches = 0;
    reset = 1'b1;
    request_toggle = 1'b0;
    request_word = 64'd0;
    drive_event(SOURCE_FRAME, 4'd0);

    // Counter writes
    sweep("DESC_ERRORS write, 3 descriptor errors", OPCODE_WRITE, DESC_ERRORS, 32'hFFFF_FFFF,
          SOURCE_DESCRIPTOR, 4'd2, 2, 4'd3);
    sweep("DESC_ERRORS write, 2 descriptor errors", OPCODE_WRITE, DESC_ERRORS, 32'd0,
          SOURCE_DESCRIPTOR, 4'd3, 1, 4'd2);
    sweep("FRAME_ERRORS write, a framing error", OPCODE_WRITE, FRAME_ERRORS, 32'd0,
          SOURCE_FRAME, 4'd1, 2, 4'd1);
    sweep("MATCH_ERRORS write, a match error", OPCODE_WRITE, MATCH_ERRORS, 32'h1234_5678,
          SOURCE_MATCH, 4'd1, 3, 4'd1);

    // STATUS writes
    sweep("STATUS write of 1 to queue 1, queue 1 drops", OPCODE_WRITE, STATUS, 32'h0000_0002,
          SOURCE_OVERFLOW, 4'b1010, 1, 4'b0010);
    sweep("STATUS write of 1 to queue 0, queue 2 drops", OPCODE_WRITE, STATUS, 32'h0000_0001,
          SOURCE_OVERFLOW, 4'b0001, 1, 4'b0100);

    // Reads
    sweep("STATUS read, queue 3 drops", OPCODE_READ, STATUS, 32'd0,
          SOURCE_OVERFLOW, 4'b0001, 1, 4'b1000);
    sweep("DESC_ERRORS read, 2 descriptor errors", OPCODE_READ, DESC_ERRORS, 32'd0,
          SOURCE_DESCRIPTOR, 4'd3, 1, 4'd2);
    sweep("FRAME_ERRORS read, a framing error", OPCODE_READ, FRAME_ERRORS, 32'd0,
          SOURCE_FRAME, 4'd1, 1, 4'd1);

    // The counts stay far below the 16-bit limit
    if (saturated != 0) begin
      mismatches++;
      $display("collisions: MISMATCH a counter reached its limit in %0d cycles", saturated);
    end else begin
      $display("collisions: no counter reached its 16-bit limit");
    end

    if (mismatches == 0) begin
      $display("COLLISIONS PASS");
    end else begin
      $display("COLLISIONS FAIL %0d mismatches", mismatches);
      $error("collision test failed");
    end
    $finish;
  end

endmodule
