// Typed message queue
module flp_queue #(
  parameter int QUEUE_ID = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         mask_n,
  input  logic         scan_en,

  // Lanes from the crossbar
  input  logic [3:0]   lane_valid,
  input  logic [7:0]   lane_queue,
  input  logic [31:0]  lane_action,
  input  logic [31:0]  lane_offset,
  input  logic [511:0] lane_data,

  // Port
  output logic         q_valid,
  input  logic         q_ready,
  output logic [127:0] q_data,
  output logic [7:0]   q_action,
  output logic [7:0]   q_offset,
  output logic         overflow,

  // Memory test
  input  logic         bist_mode,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // Only the second lane's mask bit is stored, because the first lane of an
  // entry is always in use.
  typedef struct packed {
    logic        pair;
    logic [15:0] action;
    logic [15:0] offset;
  } metadata_t;

  typedef struct packed {
    metadata_t    metadata;
    logic [255:0] data;
  } entry_t;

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

  // Next address to read in each bank, kept beside read_ptr
  logic [5:0] read_address [2];
  logic [5:0] offset_address [2];

  // Read side state
  logic       out_valid;
  logic       out_second_left;
  message_t   out_message;
  message_t   out_second;
  logic [1:0] buffer_head;
  logic [1:0] buffer_count;
  entry_t     buffer_entry [3];
  logic [1:0] pending_valid;
  logic       pending_first;
  metadata_t      pending_metadata [2];

  // Write register
  logic         hold_valid;
  logic [6:0]   hold_index;
  logic [255:0] hold_data;

  // Steer registers, slot p holds the entry with index parity p
  logic [1:0] steer_valid;
  entry_t     steer_entry [2];
  logic [5:0] steer_address [2];

  // Bank ports
  logic         bank_enable     [2];
  logic         bank_write      [2];
  logic [5:0]   bank_address    [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data  [2];

  // ---------------------------------------------------------------------
  // Steer
  // ---------------------------------------------------------------------

  // Pick this queue's lanes
  logic [3:0] lane_hit;
  logic [1:0] lane_rank [4];
  logic [2:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int k = 0; k < 4; k++) begin
      lane_hit[k]  = lane_valid[k] && lane_queue[2*k +: 2] == QUEUE_CODE;
      lane_rank[k] = hit_count[1:0];
      hit_count    = hit_count + {2'b0, lane_hit[k]};
    end
  end

  // Allocate entries while there is room
  logic [7:0] occupancy;
  logic       accept_first;
  logic       accept_second;
  logic       dropped;

  assign occupancy     = allocate_ptr - free_ptr;
  assign accept_first  = hit_count != 3'd0 && !occupancy[7];
  assign accept_second = hit_count > 3'd2 && occupancy < 8'd127;
  assign dropped       = (hit_count != 3'd0 && !accept_first)
                         || (hit_count > 3'd2 && !accept_second);

  // Pack messages in lane order into the parity slots
  logic [1:0] steer_load;
  entry_t     steer_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic       first_here;
      logic [1:0] first_rank;

      first_here = p[0] == allocate_ptr[0];
      first_rank = first_here ? 2'd0 : 2'd2;
      steer_load[p] = first_here ? accept_first : accept_second;
      steer_next[p] = '0;
      steer_next[p].metadata.pair = first_here ? hit_count >= 3'd2 : hit_count == 3'd4;
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_hit[k] && lane_rank[k] == first_rank + 2'(h)) begin
            steer_next[p].data[128*h +: 128]        |= lane_data[128*k +: 128];
            steer_next[p].metadata.action[8*h +: 8] |= lane_action[8*k +: 8];
            steer_next[p].metadata.offset[8*h +: 8] |= lane_offset[8*k +: 8];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_steer
    logic       steer_clk;
    entry_t     held;
    logic [5:0] held_address;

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
      allocate_ptr <= '0;
      stage_ptr    <= '0;
      steer_valid  <= '0;
      overflow     <= 1'b0;
    end else begin
      allocate_ptr <= allocate_ptr + {7'd0, accept_first} + {7'd0, accept_second};
      stage_ptr    <= allocate_ptr;
      steer_valid  <= steer_load;
      overflow     <= dropped;
    end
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
      bank_write_data[b] = hold_here[b] ? hold_data : steer_entry[b].data;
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
    hold_data <= slot_left[1] ? steer_entry[1].data : steer_entry[0].data;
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

  // Store the metadata of every steered entry
  // Bypassed entries are stored as well, to keep the gate enables off the
  // arbitration path.
  metadata_t metadata [2][64];

  for (genvar e = 0; e < 128; e++) begin : g_metadata
    logic      metadata_load;
    logic      metadata_clk;
    metadata_t held;

    assign metadata_load = steer_valid[e % 2] && steer_address[e % 2] == 6'(e / 2);

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (metadata_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (metadata_clk)
    );

    always_ff @(posedge metadata_clk) begin
      held <= steer_entry[e % 2].metadata;
    end

    assign metadata[e % 2][e / 2] = held;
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

  // Read the metadata beside the bank access, off the SRAM output path
  // The offsets are read with a copy of the address, to halve the load on
  // each address bit of the 64-way select.
  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic      pending_clk;
    metadata_t held;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read[b]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      held.pair   <= metadata[b][read_address[b]].pair;
      held.action <= metadata[b][read_address[b]].action;
      held.offset <= metadata[b][offset_address[b]].offset;
    end

    assign pending_metadata[b] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr       <= '0;
      read_address   <= '{default: '0};
      offset_address <= '{default: '0};
      pending_valid  <= '0;
      pending_first  <= 1'b0;
    end else begin
      read_ptr <= read_ptr + {6'd0, read_both, read_one || bypass};
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b] || (bypass && older_slot == b[0])) begin
          read_address[b]   <= read_address[b] + 6'd1;
          offset_address[b] <= offset_address[b] + 6'd1;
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
  entry_t bank_entry [2];
  entry_t older_entry;
  entry_t bypass_entry;
  logic   older_valid;
  logic   younger_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_entry[b].metadata = pending_metadata[b];
      bank_entry[b].data     = bank_read_data[b];
    end
  end

  assign older_valid   = pending_valid != 2'b00;
  assign younger_valid = pending_valid == 2'b11;
  assign older_entry   = pending_first ? bank_entry[1] : bank_entry[0];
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
    logic   take_older;
    logic   take_younger;
    logic   take_bypass;
    logic   take_bank_0;
    logic   take_bank_1;
    logic   buffer_clk;
    entry_t held;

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
        held <= bank_entry[0];
      end else if (take_bank_1) begin
        held <= bank_entry[1];
      end else begin
        held <= bypass_entry;
      end
    end

    assign buffer_entry[i] = held;
  end

  // Take the next entry from the head, or from the read data past an empty buffer
  logic     entry_waiting;
  entry_t   buffer_head_entry;
  entry_t   next_entry;
  message_t next_first;
  message_t next_second;
  logic     next_pair;

  always_comb begin
    case (buffer_head)
      2'd1:    buffer_head_entry = buffer_entry[1];
      2'd2:    buffer_head_entry = buffer_entry[2];
      default: buffer_head_entry = buffer_entry[0];
    endcase
  end

  assign entry_waiting = buffer_count != 2'd0 || older_valid;
  assign next_entry    = buffer_count != 2'd0 ? buffer_head_entry : older_entry;
  assign next_first    = {next_entry.metadata.action[7:0], next_entry.metadata.offset[7:0],
                          next_entry.data[127:0]};
  assign next_second   = {next_entry.metadata.action[15:8], next_entry.metadata.offset[15:8],
                          next_entry.data[255:128]};
  assign next_pair     = entry_waiting && next_entry.metadata.pair;

  // Prepare the next state for q_ready high and low
  // Both sets come from registers alone and agree while out_valid is low,
  // so q_ready itself is the final select, without an AND in front. Note
  // that out_second_left is low whenever out_valid is low.
  logic       load_if_ready;
  logic       load_if_not_ready;
  logic [1:0] head_after_load;
  logic [1:0] count_after_load;
  logic [1:0] head_if_ready;
  logic [1:0] head_if_not_ready;
  logic [1:0] count_if_ready;
  logic [1:0] count_if_not_ready;
  message_t   message_if_ready;
  logic       valid_if_ready;
  logic       valid_if_not_ready;
  logic       second_left_if_ready;
  logic       second_left_if_not_ready;
  logic [7:0] free_ptr_if_ready;

  assign load_if_ready            = !out_second_left && entry_waiting;
  assign load_if_not_ready        = !out_valid && entry_waiting;
  assign head_after_load          = wrap3({1'b0, buffer_head} + 3'd1);
  assign count_after_load         = 2'(append_count - 3'd1);
  assign head_if_ready            = load_if_ready ? head_after_load : buffer_head;
  assign head_if_not_ready        = load_if_not_ready ? head_after_load : buffer_head;
  assign count_if_ready           = load_if_ready ? count_after_load : append_count[1:0];
  assign count_if_not_ready       = load_if_not_ready ? count_after_load : append_count[1:0];
  assign message_if_ready         = out_second_left ? out_second : next_first;
  assign valid_if_ready           = out_second_left || entry_waiting;
  assign valid_if_not_ready       = out_valid || entry_waiting;
  assign second_left_if_ready     = !out_second_left && next_pair;
  assign second_left_if_not_ready = out_valid ? out_second_left : next_pair;
  assign free_ptr_if_ready        = free_ptr + {7'd0, out_valid && !out_second_left};

  // Load the output message through its gate, with q_ready on the enable
  // A held message stays while q_ready is low, and the two next messages
  // agree while out_valid is low, so q_ready drives a few gate enables
  // in place of a select on every message bit.
  logic message_load;
  logic message_clk;
  logic second_clk;

  assign message_load = (q_ready || !out_valid) && (entry_waiting || out_second_left);

  flp_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  flp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (entry_waiting && !out_second_left),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge message_clk) begin
    out_message <= message_if_ready;
  end

  always_ff @(posedge second_clk) begin
    out_second <= next_second;
  end

  // Select the outcome by q_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      out_second_left <= 1'b0;
      free_ptr        <= '0;
      buffer_head     <= '0;
      buffer_count    <= '0;
    end else begin
      out_valid       <= q_ready ? valid_if_ready : valid_if_not_ready;
      out_second_left <= q_ready ? second_left_if_ready : second_left_if_not_ready;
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
  logic [7:0] held_count;
  logic [7:0] fetch_distance;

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
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (occupancy <= 8'd128)
        else $error("occupancy above 128");
      assert (side_count <= 3'd4 && buffer_head != 2'd3 && append_count <= 3'd3)
        else $error("read side over capacity");
      assert (out_valid || !out_second_left)
        else $error("second message left in an empty output");
      assert ({1'b0, hold_stays} + {1'b0, slot_left[0]} + {1'b0, slot_left[1]} <= 2'd1)
        else $error("more than one write left over");
      assert (!(bypass && hold_valid))
        else $error("bypass past a held write");
      assert (read_address[read_bank] == read_ptr[6:1]
              && read_address[!read_bank] == next_index[6:1]
              && offset_address[0] == read_address[0] && offset_address[1] == read_address[1])
        else $error("read addresses out of step with read_ptr");
    end
  end

endmodule
