// Memory test controller
module flp_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Pins
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // Broadcast to the memory wrappers
  output logic        bist_enable,
  output logic        bist_write,
  output logic [6:0]  bist_address,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,

  // Results
  input  logic [11:0] bist_fail_bits,
  output logic [11:0] bist_fail_result
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    SETTLE
  } state_t;

  state_t state;

  // March C- position
  logic [2:0] element;
  logic       phase;
  logic       launch;

  assign launch = bist_mode & bist_start & (state == IDLE);

  // Decode the current operation
  logic two_steps;
  logic descending;
  logic read_value;
  logic last_address;
  logic step_done;
  logic last_step;

  assign two_steps    = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign last_address = descending ? (bist_address == 7'd0) : (bist_address == 7'd127);
  assign step_done    = ~two_steps | phase;
  assign last_step    = (element == 3'd5) & last_address;

  assign bist_enable = state == RUN;
  assign bist_write  = (element == 3'd0) | (two_steps & phase);
  assign bist_data   = (element == 3'd1) | (element == 3'd3);

  // Step through the elements
  logic march_clk;

  flp_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (launch | (state == RUN)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (reset || launch) begin
      element      <= 3'd0;
      phase        <= 1'b0;
      bist_address <= 7'd0;
    end else if (!step_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (!last_address) begin
        bist_address <= descending ? bist_address - 7'd1 : bist_address + 7'd1;
      end else if (!last_step) begin
        element      <= element + 3'd1;
        bist_address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end
    end
  end

  // Sequence the test
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_clear  <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_clear  <= launch;
      bist_check  <= (state == RUN) & ~bist_write;
      bist_expect <= read_value;
      if (launch) begin
        state     <= RUN;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (!bist_mode) begin
        state <= IDLE;
      end else begin
        case (state)
          RUN: begin
            if (step_done && last_step) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            state <= SETTLE;
          end
          SETTLE: begin
            state     <= IDLE;
            bist_done <= 1'b1;
            bist_fail <= |bist_fail_bits;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Keep the fail bits of the last test
  logic result_clk;

  flp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (launch | ((state == SETTLE) & bist_mode)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset || launch) begin
      bist_fail_result <= 12'd0;
    end else begin
      bist_fail_result <= bist_fail_bits;
    end
  end

endmodule
