// Typed message queue
module flp_queue #(
  parameter int QUEUE_ID = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               mask_n,
  input  logic               scan_en,

  // Lanes and message records from the crossbar
  input  logic [11:0]        record_valid,
  input  logic [12*27-1:0]   record,
  input  logic [511:0]       lane_data,

  // Port
  output logic               q_valid,
  input  logic               q_ready,
  output logic [127:0]       q_data,
  output logic [7:0]         q_action,
  output logic [7:0]         q_offset,
  output logic               overflow,

  // Memory test
  input  logic               bist_mode,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [6:0]         bist_address,
  input  logic               bist_data,
  input  logic               bist_check,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail
);

  // A record marks the last message of its lane and of its entry, which
  // stands in for the entry's lane mask.
  typedef struct packed {
    logic       last_lane;
    logic       last_entry;
    logic [3:0] start;
    logic [4:0] length;
    logic [7:0] action;
    logic [7:0] offset;
  } record_t;

  typedef struct packed {
    logic [7:0]   action;
    logic [7:0]   offset;
    logic [127:0] data;
  } message_t;

  localparam logic [1:0] QUEUE_CODE = 2'(QUEUE_ID);

  // Entry pointers, one bit wider than the index
  logic [7:0] allocate_ptr;
  logic [7:0] stage_ptr;
  logic [7:0] read_ptr;
  logic [7:0] free_ptr;

  // Record pointers, one bit wider than the index
  logic [7:0] record_allocate_ptr;
  logic [7:0] record_stage_ptr;
  logic [7:0] record_head_ptr;
  logic [7:0] record_free_ptr;

  // Next address to read in each bank, kept beside read_ptr
  logic [5:0] read_address [2];

  // Read side state
  logic         out_valid;
  message_t     out_message;
  logic         out_last_lane;
  logic         out_last_entry;
  logic         out_lane;
  logic [255:0] out_entry;
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_count;
  logic [255:0] buffer_entry [3];
  logic [1:0]   pending_valid;
  logic         pending_first;

  // Write register
  logic         hold_valid;
  logic [6:0]   hold_index;
  logic [255:0] hold_data;

  // Steer registers, slot p holds the entry with index parity p
  logic [1:0]   steer_valid;
  logic [255:0] steer_entry [2];
  logic [5:0]   steer_address [2];

  // Record slots of the write stage, slot j for record bank j
  logic [15:0]  slot_valid;
  record_t      slot_record [16];

  // Record store, record 16r+j in row r of bank j
  record_t      records [128];

  // Bank ports
  logic         bank_enable     [2];
  logic         bank_write      [2];
  logic [5:0]   bank_address    [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data  [2];

  // ---------------------------------------------------------------------
  // Steer
  // ---------------------------------------------------------------------

  // Unpack the incoming records
  logic [11:0]      incoming_hit;
  logic [11:0][1:0] incoming_queue;
  record_t          incoming [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      incoming_queue[i]         = record[27*i+25 +: 2];
      incoming[i].last_lane     = 1'b0;
      incoming[i].last_entry    = 1'b0;
      incoming[i].action        = record[27*i+17 +: 8];
      incoming[i].offset        = record[27*i+9 +: 8];
      incoming[i].start         = record[27*i+5 +: 4];
      incoming[i].length        = record[27*i +: 5];
      incoming_hit[i]           = record_valid[i] && incoming_queue[i] == QUEUE_CODE;
    end
  end

  // Keep this queue's messages in order while 128 records are not exceeded
  // Pops count one cycle late, and the records of the write stage count.
  // Each rank and the total are counted on their own, to keep the adders
  // out of one long chain.
  logic [7:0]       record_count;
  logic [7:0]       record_room;
  logic [11:0][3:0] record_rank;
  logic [3:0]       hit_total;
  logic [11:0]      kept;
  logic [4:0]       kept_count;
  logic             dropped;

  assign record_count = record_allocate_ptr - record_free_ptr;
  assign record_room  = 8'd128 - record_count;
  assign hit_total    = 4'($countones(incoming_hit));
  assign kept_count   = {4'd0, hit_total} < record_room ? {1'b0, hit_total} : record_room[4:0];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      record_rank[i] = 4'($countones(incoming_hit & ((12'd1 << i) - 12'd1)));
      kept[i]        = incoming_hit[i] && {4'd0, record_rank[i]} < record_room;
    end
  end

  assign dropped = (incoming_hit & ~kept) != 12'd0;

  // Find the lanes that keep a message, and their order
  logic [3:0] lane_hit;
  logic [1:0] lane_rank [4];
  logic [2:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int k = 0; k < 4; k++) begin
      lane_hit[k]  = kept[3*k] || kept[3*k+1] || kept[3*k+2];
      lane_rank[k] = hit_count[1:0];
      hit_count    = hit_count + {2'b0, lane_hit[k]};
    end
  end

  // Mark the last kept record of each lane and of each entry
  record_t marked [12];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic entry_end;

      entry_end = lane_rank[k][0] || {1'b0, lane_rank[k]} + 3'd1 == hit_count;
      for (int f = 0; f < 3; f++) begin
        logic later;

        later = 1'b0;
        for (int g = f + 1; g < 3; g++) begin
          later = later || kept[3*k+g];
        end
        marked[3*k+f]            = incoming[3*k+f];
        marked[3*k+f].last_lane  = !later;
        marked[3*k+f].last_entry = !later && entry_end;
      end
    end
  end

  // Rotate the kept records onto the record banks by the write pointer
  logic [15:0] slot_load;
  record_t     slot_next [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_load[j] = 1'b0;
      slot_next[j] = '0;
      for (int i = 0; i < 12; i++) begin
        if (kept[i] && 4'(record_allocate_ptr[3:0] + record_rank[i]) == 4'(j)) begin
          slot_load[j] = 1'b1;
          slot_next[j] = slot_next[j] | marked[i];
        end
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_slot
    logic    slot_clk;
    record_t held;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[j]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= slot_next[j];
    end

    assign slot_record[j] = held;
  end

  // Allocate entries for the kept lanes
  // Records never outnumber 128, and every entry holds at least one, so
  // entries need no room check of their own.
  logic accept_first;
  logic accept_second;

  assign accept_first  = hit_count != 3'd0;
  assign accept_second = hit_count > 3'd2;

  // Pack the kept lanes in lane order into the parity slots
  logic [1:0]   steer_load;
  logic [255:0] steer_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic       first_here;
      logic [1:0] first_rank;

      first_here    = p[0] == allocate_ptr[0];
      first_rank    = first_here ? 2'd0 : 2'd2;
      steer_load[p] = first_here ? accept_first : accept_second;
      steer_next[p] = '0;
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_hit[k] && lane_rank[k] == first_rank + 2'(h)) begin
            steer_next[p][128*h +: 128] |= lane_data[128*k +: 128];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_steer
    logic         steer_clk;
    logic [255:0] held;
    logic [5:0]   held_address;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (steer_load[p]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      held         <= steer_next[p];
      held_address <= p == 0 ? allocate_ptr[6:1] + {5'd0, allocate_ptr[0]} : allocate_ptr[6:1];
    end

    assign steer_entry[p]   = held;
    assign steer_address[p] = held_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_ptr        <= '0;
      stage_ptr           <= '0;
      steer_valid         <= '0;
      record_allocate_ptr <= '0;
      record_stage_ptr    <= '0;
      slot_valid          <= '0;
      overflow            <= 1'b0;
    end else begin
      allocate_ptr        <= allocate_ptr + {7'd0, accept_first} + {7'd0, accept_second};
      stage_ptr           <= allocate_ptr;
      steer_valid         <= steer_load;
      record_allocate_ptr <= record_allocate_ptr + {3'd0, kept_count};
      record_stage_ptr    <= record_allocate_ptr;
      slot_valid          <= slot_load;
      overflow            <= dropped;
    end
  end

  // ---------------------------------------------------------------------
  // Record store
  // ---------------------------------------------------------------------

  // Write each slot into its bank's row from the staged pointer
  logic [2:0] slot_row [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_row[j] = record_stage_ptr[6:4] + {2'd0, 4'(j) < record_stage_ptr[3:0]};
    end
  end

  for (genvar e = 0; e < 128; e++) begin : g_record
    logic    record_clk;
    record_t held;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_valid[e % 16] && slot_row[e % 16] == 3'(e / 16)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      held <= slot_record[e % 16];
    end

    assign records[e] = held;
  end

  // ---------------------------------------------------------------------
  // Write or bypass
  // ---------------------------------------------------------------------

  // Locate the steer entries
  logic       older_slot;
  logic [6:0] slot_index [2];

  assign older_slot    = stage_ptr[0];
  assign slot_index[0] = {steer_address[0], 1'b0};
  assign slot_index[1] = {steer_address[1], 1'b1};

  // Count places taken on the read side
  logic [2:0] side_count;

  assign side_count = {2'b0, out_valid} + {1'b0, buffer_count} + {2'b0, pending_valid[0]}
                      + {2'b0, pending_valid[1]};

  // Find the entries that can be read
  logic       caught_up;
  logic [7:0] unread_count;
  logic [6:0] next_index;
  logic       first_ready;
  logic       second_ready;

  assign caught_up    = read_ptr == stage_ptr;
  assign unread_count = stage_ptr - read_ptr;
  assign next_index   = read_ptr[6:0] + 7'd1;
  assign first_ready  = !caught_up && !(hold_valid && hold_index == read_ptr[6:0]);
  assign second_ready = unread_count > 8'd1 && !(hold_valid && hold_index == next_index);

  // Send the next entry past the banks when nothing is ahead of it
  logic       bypass;
  logic [1:0] need_write;

  assign bypass = steer_valid[older_slot] && caught_up && side_count < 3'd4;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      need_write[p] = steer_valid[p] && !(bypass && older_slot == p[0]);
    end
  end

  // Count the writes that would be left over
  logic       read_bank;
  logic [1:0] hold_here;
  logic [1:0] write_count;
  logic [1:0] same_count;
  logic [1:0] other_count;
  logic [1:0] left_if_read;

  assign read_bank    = read_ptr[0];
  assign hold_here[0] = hold_valid && !hold_index[0];
  assign hold_here[1] = hold_valid && hold_index[0];
  assign write_count  = {1'b0, hold_valid} + {1'b0, need_write[0]} + {1'b0, need_write[1]};
  assign same_count   = {1'b0, hold_here[read_bank]} + {1'b0, need_write[read_bank]};
  assign other_count  = {1'b0, hold_here[!read_bank]} + {1'b0, need_write[!read_bank]};
  assign left_if_read = same_count + {1'b0, other_count == 2'd2};

  // Grant reads while the write register can take what is left over
  logic read_both;
  logic read_one;

  assign read_both = first_ready && second_ready && side_count < 3'd3 && write_count < 2'd2;
  assign read_one  = !read_both && first_ready && side_count < 3'd4 && left_if_read < 2'd2;

  // Give each free bank its oldest write
  logic [1:0] bank_read;
  logic [1:0] write_hold;
  logic [1:0] write_slot;
  logic [1:0] slot_left;
  logic       hold_stays;
  logic       hold_load;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]  = read_both || (read_one && read_bank == b[0]);
      write_hold[b] = !bank_read[b] && hold_here[b];
      write_slot[b] = !bank_read[b] && need_write[b] && !hold_here[b];
      slot_left[b]  = need_write[b] && !write_slot[b];
    end
  end

  assign hold_stays = hold_valid && write_hold == 2'b00;
  assign hold_load  = slot_left != 2'b00;

  // Drive the banks
  // Select the write data by the write register's bank alone, to keep the
  // read decision off 256 select pins. The write register always wins a
  // bank that is written.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b]     = bank_read[b] || write_hold[b] || write_slot[b];
      bank_write[b]      = write_hold[b] || write_slot[b];
      bank_write_data[b] = hold_here[b] ? hold_data : steer_entry[b];
      if (bank_read[b]) begin
        bank_address[b] = read_address[b];
      end else if (write_hold[b]) begin
        bank_address[b] = hold_index[6:1];
      end else begin
        bank_address[b] = steer_address[b];
      end
    end
  end

  // Keep the write that lost
  logic hold_clk;

  flp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= slot_left[1] ? steer_entry[1] : steer_entry[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_index <= '0;
    end else begin
      hold_valid <= hold_stays || hold_load;
      if (hold_load) begin
        hold_index <= slot_left[1] ? slot_index[1] : slot_index[0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------

  flp_sram_bank u_bank_0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  flp_sram_bank u_bank_1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1]),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // ---------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr      <= '0;
      read_address  <= '{default: '0};
      pending_valid <= '0;
      pending_first <= 1'b0;
    end else begin
      read_ptr <= read_ptr + {6'd0, read_both, read_one || bypass};
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b] || (bypass && older_slot == b[0])) begin
          read_address[b] <= read_address[b] + 6'd1;
        end
      end
      pending_valid <= bank_read;
      pending_first <= read_bank;
    end
  end

  // ---------------------------------------------------------------------
  // Buffer and output
  // ---------------------------------------------------------------------

  function automatic logic [1:0] wrap3(input logic [2:0] position);
    wrap3 = position >= 3'd3 ? 2'(position - 3'd3) : position[1:0];
  endfunction

  // Gather the arriving entries, the older read first
  logic [255:0] older_entry;
  logic [255:0] bypass_entry;
  logic         older_valid;
  logic         younger_valid;

  assign older_valid   = pending_valid != 2'b00;
  assign younger_valid = pending_valid == 2'b11;
  assign older_entry   = pending_first ? bank_read_data[1] : bank_read_data[0];
  assign bypass_entry  = steer_entry[older_slot];

  // Append every arrival at the tail
  // The older read is stored even when it also goes straight to the output,
  // so that no buffer write depends on q_ready. The head then steps past it.
  logic [1:0] buffer_tail;
  logic [1:0] younger_position;
  logic [1:0] bypass_position;
  logic [2:0] append_count;

  assign buffer_tail      = wrap3({1'b0, buffer_head} + {1'b0, buffer_count});
  assign younger_position = wrap3({1'b0, buffer_tail} + 3'd1);
  assign bypass_position  = wrap3({1'b0, buffer_tail} + {2'b0, older_valid}
                                  + {2'b0, younger_valid});
  assign append_count     = {1'b0, buffer_count} + {2'b0, older_valid} + {2'b0, younger_valid}
                            + {2'b0, bypass};

  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic         take_older;
    logic         take_younger;
    logic         take_bypass;
    logic         take_bank_0;
    logic         take_bank_1;
    logic         buffer_clk;
    logic [255:0] held;

    assign take_older   = older_valid && buffer_tail == 2'(i);
    assign take_younger = younger_valid && younger_position == 2'(i);
    assign take_bypass  = bypass && bypass_position == 2'(i);
    assign take_bank_0  = (take_older && !pending_first) || (take_younger && pending_first);
    assign take_bank_1  = (take_older && pending_first) || (take_younger && !pending_first);

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_older || take_younger || take_bypass),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (take_bank_0) begin
        held <= bank_read_data[0];
      end else if (take_bank_1) begin
        held <= bank_read_data[1];
      end else begin
        held <= bypass_entry;
      end
    end

    assign buffer_entry[i] = held;
  end

  // Take the next entry from the head, or from the read data past an empty buffer
  logic         entry_waiting;
  logic [255:0] buffer_head_entry;
  logic [255:0] next_entry;

  always_comb begin
    case (buffer_head)
      2'd1:    buffer_head_entry = buffer_entry[1];
      2'd2:    buffer_head_entry = buffer_entry[2];
      default: buffer_head_entry = buffer_entry[0];
    endcase
  end

  assign entry_waiting = buffer_count != 2'd0 || older_valid;
  assign next_entry    = buffer_count != 2'd0 ? buffer_head_entry : older_entry;

  // Find the message after the one on the port
  // It comes from the entry on the port until that entry's last record, and
  // then from the first lane of the next entry.
  logic         entry_done;
  logic         following_second;
  logic         following_ready;
  record_t      following;
  logic [127:0] following_lane;
  logic [127:0] following_data;

  assign entry_done       = !out_valid || out_last_entry;
  assign following_second = out_last_lane || out_lane;
  assign following_ready  = entry_done ? entry_waiting : 1'b1;
  assign following        = records[record_head_ptr[6:0]];

  always_comb begin
    if (entry_done) begin
      following_lane = next_entry[127:0];
    end else if (following_second) begin
      following_lane = out_entry[255:128];
    end else begin
      following_lane = out_entry[127:0];
    end
  end

  // Shift the lane down by the start and clear the bytes from the length up
  // A record's start plus length never passes 16, so the shift may wrap.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [3:0] source;

      source = 4'(b) + following.start;
      following_data[8*b +: 8] = 5'(b) < following.length ? following_lane[8*source +: 8] : 8'd0;
    end
  end

  // Prepare the next state for q_ready high and low
  // Both sets come from registers alone and agree while out_valid is low,
  // so q_ready itself is the final select, without an AND in front.
  logic       load_if_ready;
  logic       load_if_not_ready;
  logic [1:0] head_after_load;
  logic [1:0] count_after_load;
  logic [1:0] head_if_ready;
  logic [1:0] head_if_not_ready;
  logic [1:0] count_if_ready;
  logic [1:0] count_if_not_ready;
  logic       valid_if_ready;
  logic       valid_if_not_ready;
  logic [7:0] record_head_if_ready;
  logic [7:0] record_head_if_not_ready;
  logic [7:0] record_free_if_ready;
  logic [7:0] free_ptr_if_ready;

  assign load_if_ready            = entry_done && entry_waiting;
  assign load_if_not_ready        = !out_valid && entry_waiting;
  assign head_after_load          = wrap3({1'b0, buffer_head} + 3'd1);
  assign count_after_load         = 2'(append_count - 3'd1);
  assign head_if_ready            = load_if_ready ? head_after_load : buffer_head;
  assign head_if_not_ready        = load_if_not_ready ? head_after_load : buffer_head;
  assign count_if_ready           = load_if_ready ? count_after_load : append_count[1:0];
  assign count_if_not_ready       = load_if_not_ready ? count_after_load : append_count[1:0];
  assign valid_if_ready           = following_ready;
  assign valid_if_not_ready       = out_valid || following_ready;
  assign record_head_if_ready     = record_head_ptr + {7'd0, following_ready};
  assign record_head_if_not_ready = record_head_ptr + {7'd0, !out_valid && following_ready};
  assign record_free_if_ready     = record_free_ptr + {7'd0, out_valid};
  assign free_ptr_if_ready        = free_ptr + {7'd0, out_valid && out_last_entry};

  // Load the output message through its gate, with q_ready on the enable
  // A held message stays while q_ready is low, so q_ready drives a few gate
  // enables in place of a select on every message bit.
  logic message_load;
  logic message_clk;
  logic entry_clk;

  assign message_load = (q_ready || !out_valid) && following_ready;

  flp_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  flp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (message_load && entry_done),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge message_clk) begin
    out_message    <= {following.action, following.offset, following_data};
    out_last_lane  <= following.last_lane;
    out_last_entry <= following.last_entry;
    out_lane       <= !entry_done && following_second;
  end

  always_ff @(posedge entry_clk) begin
    out_entry <= next_entry;
  end

  // Select the outcome by q_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      record_head_ptr <= '0;
      record_free_ptr <= '0;
      free_ptr        <= '0;
      buffer_head     <= '0;
      buffer_count    <= '0;
    end else begin
      out_valid       <= q_ready ? valid_if_ready : valid_if_not_ready;
      record_head_ptr <= q_ready ? record_head_if_ready : record_head_if_not_ready;
      record_free_ptr <= q_ready ? record_free_if_ready : record_free_ptr;
      free_ptr        <= q_ready ? free_ptr_if_ready : free_ptr;
      buffer_head     <= q_ready ? head_if_ready : head_if_not_ready;
      buffer_count    <= q_ready ? count_if_ready : count_if_not_ready;
    end
  end

  // Present the message straight from the register
  assign q_valid  = out_valid && mask_n;
  assign q_data   = out_message.data;
  assign q_action = out_message.action;
  assign q_offset = out_message.offset;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // Check the memory enable rule on each bank
  logic [7:0] occupancy;
  logic [7:0] held_count;
  logic [7:0] fetch_distance;

  assign occupancy      = allocate_ptr - free_ptr;
  assign held_count     = stage_ptr - free_ptr;
  assign fetch_distance = read_ptr - free_ptr;

  always_ff @(posedge clk) begin
    if (!reset && !bist_mode) begin
      for (int b = 0; b < 2; b++) begin
        logic [6:0] access_index;
        logic [6:0] read_distance;
        logic [6:0] write_distance;

        access_index   = {bank_address[b], b[0]};
        read_distance  = access_index - read_ptr[6:0];
        write_distance = access_index - free_ptr[6:0];
        if (bank_enable[b] && bank_write[b]) begin
          assert (((write_hold[b] && hold_valid && hold_index == access_index)
                   || (write_slot[b] && steer_valid[b] && slot_index[b] == access_index))
                  && {1'b0, write_distance} < occupancy)
            else $error("bank %0d written without an entry of a valid beat", b);
        end
        if (bank_enable[b] && !bank_write[b]) begin
          assert ({1'b0, read_distance} < unread_count && read_distance < 7'd2
                  && fetch_distance < held_count
                  && !(hold_valid && hold_index == access_index)
                  && side_count + {2'b0, bank_read[0]} + {2'b0, bank_read[1]} <= 3'd4)
            else $error("bank %0d read without a present entry to pop", b);
        end
      end
    end
  end

  // Check the queue bookkeeping
  logic [7:0] records_written;

  assign records_written = record_stage_ptr - record_head_ptr;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (occupancy <= 8'd128 && occupancy <= record_count)
        else $error("more entries than records");
      assert (record_count <= 8'd128)
        else $error("more than 128 records");
      assert (!message_load || (records_written != 8'd0 && records_written <= 8'd128))
        else $error("output loaded from a record not yet written");
      assert (side_count <= 3'd4 && buffer_head != 2'd3 && append_count <= 3'd3)
        else $error("read side over capacity");
      assert ({1'b0, hold_stays} + {1'b0, slot_left[0]} + {1'b0, slot_left[1]} <= 2'd1)
        else $error("more than one write left over");
      assert (!(bypass && hold_valid))
        else $error("bypass past a held write");
      assert (read_address[read_bank] == read_ptr[6:1]
              && read_address[!read_bank] == next_index[6:1])
        else $error("read addresses out of step with read_ptr");
    end
  end

endmodule
