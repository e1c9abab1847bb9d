// Ribble-FLP reference model
package flp_model_pkg;

  localparam int QUEUE_COUNT = 4;
  localparam int QUEUE_RECORDS = 128;
  localparam int FLIT_BYTES = 256;
  localparam int LANE_BYTES = 16;
  localparam int FIELD_COUNT = 3;
  localparam int COUNTER_MAX = 16'hFFFF;

  // Descriptor error rules, one bit each in a rule mask
  localparam int RULE_LENGTH = 0;
  localparam int RULE_WINDOW = 1;
  localparam int RULE_FLIT_END = 2;
  localparam int RULE_GAP = 3;
  localparam int RULE_ORDER = 4;
  localparam int RULE_LANE = 5;
  localparam int RULE_COUNT = 6;

  // Ring word fields
  localparam int OPCODE_READ = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ERROR = 2;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h5246_4C50;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PARAMS = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAME_ERRORS = 16'h0010;
  localparam logic [15:0] ADDRESS_MATCH_ERRORS = 16'h0011;
  localparam logic [15:0] ADDRESS_DESC_ERRORS = 16'h0012;
  localparam logic [15:0] ADDRESS_MATCH = 16'h0100;
  localparam logic [15:0] ADDRESS_PROFILE = 16'h0200;
  localparam logic [15:0] ADDRESS_DESC = 16'h1000;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_PARAMS,
    REGISTER_STATUS,
    REGISTER_BIST_FAIL,
    REGISTER_COUNTER,
    REGISTER_MATCH,
    REGISTER_PROFILE,
    REGISTER_DESC
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int index;
    int table_index;
    int word;
  } register_target_t;

  typedef struct {
    logic [127:0] data;
    logic [7:0] action;
    logic [7:0] offset;
    int queue;
    int length;
    int start;
    int beat;
    int slot;
    int field;
    int flit_number;
    int beat_edge;
    bit empty_queue;
  } flp_message_t;

  // One 21-bit message field of a descriptor
  typedef struct {
    int length;
    int offset;
    int action;
    int queue;
  } flp_field_t;

  // Address helpers
  function automatic logic [15:0] match_address(int entry, int word);
    return ADDRESS_MATCH + 16'(4 * entry + word);
  endfunction

  function automatic logic [15:0] profile_address(int profile);
    return ADDRESS_PROFILE + 16'(profile);
  endfunction

  function automatic logic [15:0] desc_address(int table_index, int entry, int word);
    return ADDRESS_DESC + 16'(16'h400 * table_index + 2 * entry + word);
  endfunction

  // Descriptor encoding
  function automatic logic [20:0] make_field(int queue, int action, int offset, int length);
    logic [20:0] field;
    field[4:0] = 5'(length);
    field[10:5] = 6'(offset);
    field[18:11] = 8'(action);
    field[20:19] = 2'(queue);
    return field;
  endfunction

  function automatic logic [63:0] make_descriptor(logic [20:0] field0, logic [20:0] field1 = '0,
                                                  logic [20:0] field2 = '0, bit span = 0);
    return {span, field2, field1, field0};
  endfunction

  // Descriptor with one message in field 0
  function automatic logic [63:0] single_descriptor(int queue, int action, int offset, int length,
                                                    bit span = 0);
    return make_descriptor(make_field(queue, action, offset, length), '0, '0, span);
  endfunction

  function automatic flp_field_t descriptor_field(logic [63:0] word, int f);
    flp_field_t field;
    logic [20:0] bits;
    bits = word[21*f +: 21];
    field.length = int'(bits[4:0]);
    field.offset = int'(bits[10:5]);
    field.action = int'(bits[18:11]);
    field.queue = int'(bits[20:19]);
    return field;
  endfunction

  // Error rules that a descriptor breaks in the slot at realigned byte base
  // A good or an empty descriptor breaks none.
  function automatic logic [RULE_COUNT-1:0] descriptor_rules(logic [63:0] word, int window,
                                                             int shift, int base);
    logic [RULE_COUNT-1:0] rules;
    flp_field_t field[FIELD_COUNT];
    bit used[FIELD_COUNT];
    rules = '0;
    for (int f = 0; f < FIELD_COUNT; f++) begin
      field[f] = descriptor_field(word, f);
      used[f] = field[f].length != 0;
    end
    for (int f = 0; f < FIELD_COUNT; f++) begin
      if (!used[f]) begin
        continue;
      end
      if (field[f].length > LANE_BYTES) begin
        rules[RULE_LENGTH] = 1'b1;
      end
      if (field[f].offset + field[f].length > window) begin
        rules[RULE_WINDOW] = 1'b1;
      end
      if (shift + base + field[f].offset + field[f].length > FLIT_BYTES) begin
        rules[RULE_FLIT_END] = 1'b1;
      end
      if (f == 0) begin
        continue;
      end
      if (!used[f-1]) begin
        rules[RULE_GAP] = 1'b1;
      end else if (field[f].offset < field[f-1].offset + field[f-1].length) begin
        rules[RULE_ORDER] = 1'b1;
      end
      if (field[f].offset + field[f].length > field[0].offset + LANE_BYTES) begin
        rules[RULE_LANE] = 1'b1;
      end
    end
    return rules;
  endfunction

  function automatic string rule_name(int rule);
    case (rule)
      RULE_LENGTH: return "length above 16";
      RULE_WINDOW: return "past the window";
      RULE_FLIT_END: return "past the flit";
      RULE_GAP: return "after an empty field";
      RULE_ORDER: return "before the end of the field before";
      default: return "past the lane";
    endcase
  endfunction

  // Ring word encoding
  function automatic logic [63:0] make_ring_word(bit answer, int hop, int opcode, int status,
                                                 int tag, logic [15:0] address, logic [31:0] data);
    logic [63:0] word;
    word[63] = answer;
    word[62:59] = 4'(hop);
    word[58:56] = 3'(opcode);
    word[55:54] = 2'(status);
    word[53:48] = 6'(tag);
    word[47:32] = address;
    word[31:0] = data;
    return word;
  endfunction

  function automatic string message_text(flp_message_t message);
    return $sformatf("flit %0d beat %0d slot %0d field %0d start %0d length %0d action %02h offset %0d data %032h",
                     message.flit_number, message.beat, message.slot, message.field, message.start,
                     message.length, message.action, message.offset, message.data);
  endfunction

  // Result of parsing one whole flit
  class flp_flit_result;
    bit matched;
    int entry;
    int profile;
    int shift;
    int descriptor_errors;
    bit unknown_table;
    int queue_messages[QUEUE_COUNT];
    flp_message_t messages[$];
    int rule_alone[RULE_COUNT];
    int multiple_rules;
    int empty_spans;
    int error_spans;
  endclass

  class flp_model;

    int window;
    bit bist_mode;

    // Tables
    logic [31:0] match_value[16];
    logic [31:0] match_mask[16];
    logic [2:0] match_profile[16];
    bit match_enable[16];
    bit match_known[16];
    logic [3:0] profile_shift[8];
    bit profile_known[8];
    logic [63:0] descriptor[4][128];
    bit descriptor_known[4][128];
    logic [31:0] staging[2];
    bit staging_known[2];

    // Counters and flags
    int frame_errors;
    int match_errors;
    int descriptor_errors;
    logic [3:0] overflow;
    bit bist_done;
    bit bist_fail;
    logic [11:0] bist_fail_bits;

    // Framer
    logic [7:0] parse_bytes[FLIT_BYTES];
    int open_beats;
    logic [7:0] flit_bytes[FLIT_BYTES];
    int beat_edges[4];
    bit first_matched;
    int first_entry;
    int first_profile;
    int first_shift;
    int flit_count;
    int framed_flits;

    // Queues
    flp_message_t expected[QUEUE_COUNT][$];
    int records[QUEUE_COUNT];
    int last_transfer_edge[QUEUE_COUNT];
    int dropped_messages[QUEUE_COUNT];
    int delivered[QUEUE_COUNT];
    bit table_fault;

    // Descriptor cases seen in committed flits, and messages delivered by field
    int delivered_fields[FIELD_COUNT];
    int rule_alone[RULE_COUNT];
    int multiple_rules;
    int empty_spans;
    int error_spans;

    function new(int window_bytes);
      window = window_bytes;
      bist_mode = 0;
      for (int i = 0; i < 16; i++) begin
        match_known[i] = 0;
        match_enable[i] = 0;
        match_value[i] = '0;
        match_mask[i] = '0;
        match_profile[i] = '0;
      end
      for (int p = 0; p < 8; p++) begin
        profile_known[p] = 0;
        profile_shift[p] = '0;
      end
      for (int t = 0; t < 4; t++) begin
        for (int a = 0; a < 128; a++) begin
          descriptor_known[t][a] = 0;
          descriptor[t][a] = '0;
        end
      end
      staging_known[0] = 0;
      staging_known[1] = 0;
      staging[0] = '0;
      staging[1] = '0;
      flit_count = 0;
      first_matched = 0;
      first_entry = 0;
      first_profile = 0;
      first_shift = 0;
      framed_flits = 0;
      table_fault = 0;
      for (int r = 0; r < RULE_COUNT; r++) begin
        rule_alone[r] = 0;
      end
      for (int f = 0; f < FIELD_COUNT; f++) begin
        delivered_fields[f] = 0;
      end
      multiple_rules = 0;
      empty_spans = 0;
      error_spans = 0;
      core_reset();
      bist_done = 0;
      bist_fail = 0;
      bist_fail_bits = '0;
    endfunction

    // Core reset: queues, pipeline, enables, flags, counters
    function void core_reset();
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        expected[q].delete();
        records[q] = 0;
        last_transfer_edge[q] = -1000;
        dropped_messages[q] = 0;
        delivered[q] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        match_enable[i] = 0;
      end
      overflow = '0;
      frame_errors = 0;
      match_errors = 0;
      descriptor_errors = 0;
      bist_done = 0;
      bist_fail = 0;
      bist_fail_bits = '0;
      open_beats = 0;
    endfunction

    // Memory test leaves the descriptor tables undefined
    function void forget_descriptors();
      for (int t = 0; t < 4; t++) begin
        for (int a = 0; a < 128; a++) begin
          descriptor_known[t][a] = 0;
        end
      end
    endfunction

    function int saturate(int count);
      return (count >= COUNTER_MAX) ? COUNTER_MAX : count + 1;
    endfunction

    // Header match
    function void match_flit(logic [31:0] key, output bit matched, output int entry);
      matched = 0;
      entry = -1;
      for (int i = 0; i < 16; i++) begin
        if (match_enable[i] && ((key & match_mask[i]) == (match_value[i] & match_mask[i]))) begin
          matched = 1;
          entry = i;
          return;
        end
      end
    endfunction

    // Realigned byte r of a flit for header shift s
    function logic [7:0] realigned(int shift, int r);
      if (r + shift >= FLIT_BYTES) begin
        return 8'h00;
      end
      return parse_bytes[r + shift];
    endfunction

    // Parse one whole flit against the current tables
    function flp_flit_result evaluate(logic [7:0] flit[FLIT_BYTES]);
      bit matched;
      int entry;
      match_flit({flit[3], flit[2], flit[1], flit[0]}, matched, entry);
      return parse(flit, matched, entry, matched ? int'(match_profile[entry]) : 0,
                   matched ? int'(profile_shift[match_profile[entry]]) : 0);
    endfunction

    // Parse one whole flit with the match made at its first beat
    function flp_flit_result parse(logic [7:0] flit[FLIT_BYTES], bit matched, int entry,
                                   int profile, int shift);
      flp_flit_result result;
      bit spanned;
      parse_bytes = flit;
      result = new();
      result.descriptor_errors = 0;
      result.unknown_table = 0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        result.queue_messages[q] = 0;
      end
      for (int r = 0; r < RULE_COUNT; r++) begin
        result.rule_alone[r] = 0;
      end
      result.multiple_rules = 0;
      result.empty_spans = 0;
      result.error_spans = 0;
      result.matched = matched;
      result.entry = entry;
      if (!result.matched) begin
        return result;
      end
      if (!match_known[result.entry]) begin
        result.unknown_table = 1;
      end
      result.profile = profile;
      if (!profile_known[result.profile]) begin
        result.unknown_table = 1;
      end
      result.shift = shift;

      spanned = 0;
      for (int m = 0; m < 16; m++) begin
        int beat;
        int slot;
        int base;
        logic [3:0] format;
        logic [6:0] address;
        logic [63:0] word;
        logic [RULE_COUNT-1:0] rules;
        flp_field_t field[FIELD_COUNT];
        beat = m / 4;
        slot = m % 4;
        base = 64 * beat + 16 * slot;
        format = realigned(result.shift, base) & 8'h0F;
        address = {3'(result.profile), format};

        // Ignore a spanned slot, span flag included
        if (spanned) begin
          spanned = 0;
          continue;
        end
        if (!descriptor_known[slot][address]) begin
          result.unknown_table = 1;
        end
        word = descriptor[slot][address];

        // Span whatever the fields hold
        spanned = word[63];
        for (int f = 0; f < FIELD_COUNT; f++) begin
          field[f] = descriptor_field(word, f);
        end

        // Check the descriptor rules
        rules = descriptor_rules(word, window, result.shift, base);
        if (rules != '0) begin
          result.descriptor_errors++;
          for (int r = 0; r < RULE_COUNT; r++) begin
            if (rules == (RULE_COUNT'(1) << r)) begin
              result.rule_alone[r]++;
            end
          end
          if ($countones(rules) > 1) begin
            result.multiple_rules++;
          end
          if (word[63]) begin
            result.error_spans++;
          end
          continue;
        end
        if (field[0].length == 0) begin
          if (word[63]) begin
            result.empty_spans++;
          end
          continue;
        end

        // One record for each field in use, all cut from the lane of field 0
        for (int f = 0; f < FIELD_COUNT; f++) begin
          flp_message_t message;
          if (field[f].length == 0) begin
            break;
          end
          message.data = '0;
          for (int b = 0; b < field[f].length; b++) begin
            message.data[8*b +: 8] = realigned(result.shift, base + field[f].offset + b);
          end
          message.action = 8'(field[f].action);
          message.offset = 8'(result.shift + base + field[f].offset);
          message.queue = field[f].queue;
          message.length = field[f].length;
          message.start = field[f].offset - field[0].offset;
          message.beat = beat;
          message.slot = slot;
          message.field = f;
          message.flit_number = 0;
          message.beat_edge = 0;
          message.empty_queue = 0;
          result.messages.push_back(message);
          result.queue_messages[message.queue]++;
        end
      end
      return result;
    endfunction

    // Flit as bytes from four beats
    function void store_beat(int beat, logic [511:0] data);
      for (int i = 0; i < 64; i++) begin
        flit_bytes[64 * beat + i] = data[8*i +: 8];
      end
    endfunction

    // Framer: one call for every core edge
    function void beat(bit taken, bit valid, bit first, logic [511:0] data, int edge_number);
      if (!taken) begin
        open_beats = 0;
        return;
      end
      if (!valid) begin
        if (open_beats > 0) begin
          frame_errors = saturate(frame_errors);
          open_beats = 0;
        end
        return;
      end
      if (first) begin
        if (open_beats > 0) begin
          frame_errors = saturate(frame_errors);
        end

        // Match at the first beat, even for a flit that framing drops later
        match_flit(data[31:0], first_matched, first_entry);
        if (first_matched) begin
          first_profile = int'(match_profile[first_entry]);
          first_shift = int'(profile_shift[first_profile]);
        end else begin
          match_errors = saturate(match_errors);
        end
        store_beat(0, data);
        beat_edges[0] = edge_number;
        open_beats = 1;
        return;
      end
      if (open_beats == 0) begin
        frame_errors = saturate(frame_errors);
        return;
      end
      store_beat(open_beats, data);
      beat_edges[open_beats] = edge_number;
      open_beats++;
      if (open_beats == 4) begin
        open_beats = 0;
        commit(parse(flit_bytes, first_matched, first_entry, first_profile, first_shift));
      end
    endfunction

    // Queue the records of a whole flit, dropping those past 128 held
    function void commit(flp_flit_result result);
      flit_count++;
      if (!result.matched) begin
        return;
      end
      framed_flits++;
      if (result.unknown_table) begin
        table_fault = 1;
      end
      for (int e = 0; e < result.descriptor_errors; e++) begin
        descriptor_errors = saturate(descriptor_errors);
      end
      for (int r = 0; r < RULE_COUNT; r++) begin
        rule_alone[r] += result.rule_alone[r];
      end
      multiple_rules += result.multiple_rules;
      empty_spans += result.empty_spans;
      error_spans += result.error_spans;

      // Messages are in beat, slot and field order already
      foreach (result.messages[i]) begin
        flp_message_t message;
        int q;
        message = result.messages[i];
        q = message.queue;
        if (records[q] >= QUEUE_RECORDS) begin
          overflow[q] = 1'b1;
          dropped_messages[q]++;
          continue;
        end
        records[q]++;
        message.flit_number = flit_count;
        message.beat_edge = beat_edges[message.beat];
        message.empty_queue = (expected[q].size() == 0)
                              && (last_transfer_edge[q] <= message.beat_edge);
        expected[q].push_back(message);
      end
    endfunction

    // Transfer on a queue port; returns an empty string when it matches
    function string transfer(int q, logic [127:0] data, logic [7:0] action, logic [7:0] offset,
                             int edge_number, output flp_message_t head);
      if (expected[q].size() == 0) begin
        head.length = 0;
        return $sformatf("q%0d unexpected message action %02h offset %0d data %032h",
                         q, action, offset, data);
      end
      head = expected[q].pop_front();
      delivered[q]++;
      delivered_fields[head.field]++;
      last_transfer_edge[q] = edge_number;
      records[q]--;
      if (data !== head.data || action !== head.action || offset !== head.offset) begin
        return $sformatf("q%0d message %0d mismatch: got action %02h offset %0d data %032h, expected %s",
                         q, delivered[q], action, offset, data, message_text(head));
      end
      return "";
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        total += expected[q].size();
      end
      return total;
    endfunction

    // Register decoding
    function register_target_t decode(logic [15:0] address);
      register_target_t target;
      target.kind = REGISTER_NONE;
      target.index = 0;
      target.table_index = 0;
      target.word = 0;
      if (address == ADDRESS_ID) begin
        target.kind = REGISTER_ID;
      end else if (address == ADDRESS_PARAMS) begin
        target.kind = REGISTER_PARAMS;
      end else if (address == ADDRESS_STATUS) begin
        target.kind = REGISTER_STATUS;
      end else if (address == ADDRESS_BIST_FAIL) begin
        target.kind = REGISTER_BIST_FAIL;
      end else if (address >= ADDRESS_FRAME_ERRORS && address <= ADDRESS_DESC_ERRORS) begin
        target.kind = REGISTER_COUNTER;
        target.index = int'(address - ADDRESS_FRAME_ERRORS);
      end else if (address >= ADDRESS_MATCH && address < ADDRESS_MATCH + 16'd64) begin
        if (address[1:0] != 2'd3) begin
          target.kind = REGISTER_MATCH;
          target.index = int'(address[5:2]);
          target.word = int'(address[1:0]);
        end
      end else if (address >= ADDRESS_PROFILE && address < ADDRESS_PROFILE + 16'd8) begin
        target.kind = REGISTER_PROFILE;
        target.index = int'(address[2:0]);
      end else if (address >= ADDRESS_DESC && address < ADDRESS_DESC + 16'h1000) begin
        if (address[9:8] == 2'd0) begin
          target.kind = REGISTER_DESC;
          target.table_index = int'(address[11:10]);
          target.index = int'(address[7:1]);
          target.word = int'(address[0]);
        end
      end
      return target;
    endfunction

    // Descriptor accesses that use the table itself and so may wait
    function bit uses_table(int opcode, logic [15:0] address);
      register_target_t target;
      target = decode(address);
      if (target.kind != REGISTER_DESC) begin
        return 0;
      end
      return (opcode == OPCODE_READ && target.word == 0)
             || (opcode == OPCODE_WRITE && target.word == 1);
    endfunction

    function int counter_value(int index);
      case (index)
        0: return frame_errors;
        1: return match_errors;
        default: return descriptor_errors;
      endcase
    endfunction

    // One ring access taken by the node, not answered busy at once
    function void access(int opcode, logic [15:0] address, logic [31:0] data, bit table_blocked,
                         output int status, output logic [31:0] read_data, output bit known);
      register_target_t target;
      target = decode(address);
      status = STATUS_DONE;
      read_data = data;
      known = 1;
      if (opcode != OPCODE_READ && opcode != OPCODE_WRITE) begin
        status = STATUS_ERROR;
        return;
      end
      if (target.kind == REGISTER_NONE) begin
        status = STATUS_ERROR;
        return;
      end
      if (bist_mode && uses_table(opcode, address)) begin
        status = STATUS_ERROR;
        return;
      end
      if (table_blocked && uses_table(opcode, address)) begin
        status = STATUS_BUSY;
        return;
      end
      if (opcode == OPCODE_WRITE) begin
        write_register(target, data);
        return;
      end
      read_register(target, read_data, known);
    endfunction

    function void write_register(register_target_t target, logic [31:0] data);
      case (target.kind)
        REGISTER_STATUS: begin
          overflow = overflow & ~data[3:0];
        end
        REGISTER_COUNTER: begin
          case (target.index)
            0: frame_errors = 0;
            1: match_errors = 0;
            default: descriptor_errors = 0;
          endcase
        end
        REGISTER_MATCH: begin
          if (target.word < 2) begin
            staging[target.word] = data;
            staging_known[target.word] = 1;
          end else begin
            match_value[target.index] = staging[0];
            match_mask[target.index] = staging[1];
            match_known[target.index] = staging_known[0] && staging_known[1];
            match_enable[target.index] = data[0];
            match_profile[target.index] = data[6:4];
          end
        end
        REGISTER_PROFILE: begin
          profile_shift[target.index] = data[3:0];
          profile_known[target.index] = 1;
        end
        REGISTER_DESC: begin
          if (target.word == 0) begin
            staging[0] = data;
            staging_known[0] = 1;
          end else begin
            descriptor[target.table_index][target.index] = {data, staging[0]};
            descriptor_known[target.table_index][target.index] = staging_known[0];
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void read_register(register_target_t target, output logic [31:0] read_data,
                                output bit known);
      read_data = '0;
      known = 1;
      case (target.kind)
        REGISTER_ID: begin
          read_data = ID_VALUE;
        end
        REGISTER_PARAMS: begin
          read_data = 32'(window);
        end
        REGISTER_STATUS: begin
          read_data = {26'd0, bist_fail, bist_done, overflow};
        end
        REGISTER_BIST_FAIL: begin
          read_data = {20'd0, bist_fail_bits};
        end
        REGISTER_COUNTER: begin
          read_data = 32'(counter_value(target.index));
        end
        REGISTER_MATCH: begin
          case (target.word)
            0: begin
              staging[0] = match_value[target.index];
              staging[1] = match_mask[target.index];
              staging_known[0] = match_known[target.index];
              staging_known[1] = match_known[target.index];
              read_data = staging[0];
              known = staging_known[0];
            end
            1: begin
              read_data = staging[1];
              known = staging_known[1];
            end
            default: begin
              read_data = {25'd0, match_profile[target.index], 3'd0, match_enable[target.index]};
              known = match_known[target.index];
            end
          endcase
        end
        REGISTER_PROFILE: begin
          read_data = {28'd0, profile_shift[target.index]};
          known = profile_known[target.index];
        end
        REGISTER_DESC: begin
          if (target.word == 0) begin
            logic [63:0] word;
            word = descriptor[target.table_index][target.index];
            staging[1] = word[63:32];
            staging_known[1] = descriptor_known[target.table_index][target.index];
            read_data = word[31:0];
            known = staging_known[1];
          end else begin
            read_data = staging[1];
            known = staging_known[1];
          end
        end
        default: begin
        end
      endcase
    endfunction

  endclass

endpackage
