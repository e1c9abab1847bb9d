// Header match table
module flp_match_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Lookup
  input  logic [31:0] key,
  output logic        hit,
  output logic [2:0]  profile,
  output logic [3:0]  shift,

  // Entry write
  input  logic        write_match,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_value,
  input  logic [31:0] write_mask,
  input  logic [7:0]  write_control,

  // Profile write
  input  logic        write_profile,
  input  logic [2:0]  write_profile_index,
  input  logic [3:0]  write_shift,

  // Read back
  input  logic [3:0]  read_index,
  output logic [31:0] read_value,
  output logic [31:0] read_mask,
  output logic [7:0]  read_control,
  input  logic [2:0]  read_profile_index,
  output logic [3:0]  read_shift
);

  logic [15:0]       entry_enable;
  logic [15:0][31:0] entry_value;
  logic [15:0][31:0] entry_mask;
  logic [15:0][2:0]  entry_profile;
  logic [7:0][3:0]   profile_shift;

  // Store the entry enables
  logic enable_clk;

  flp_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_match),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (reset) begin
      entry_enable <= '0;
    end else begin
      entry_enable[write_index] <= write_control[0];
    end
  end

  // Store values, masks and profile numbers
  // These gates leave out the reset and take no write during it, because
  // the entries must survive a core reset.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = write_match & (write_index == 4'(i)) & ~reset;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] value;
    logic [31:0] mask;
    logic [2:0]  profile_number;

    always_ff @(posedge entry_clk) begin
      value          <= write_value;
      mask           <= write_mask;
      profile_number <= write_control[6:4];
    end

    assign entry_value[i]   = value;
    assign entry_mask[i]    = mask;
    assign entry_profile[i] = profile_number;
  end

  // Store the profile shifts
  for (genvar p = 0; p < 8; p++) begin : g_profile
    logic profile_clk;
    logic profile_write;

    assign profile_write = write_profile & (write_profile_index == 3'(p)) & ~reset;

    flp_clock_gate u_gate (
      .clk         (clk),
      .enable      (profile_write),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (profile_clk)
    );

    logic [3:0] stored_shift;

    always_ff @(posedge profile_clk) begin
      stored_shift <= write_shift;
    end

    assign profile_shift[p] = stored_shift;
  end

  // Compare the key with every entry
  logic [15:0] entry_hit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_hit[i] = entry_enable[i] & (((key ^ entry_value[i]) & entry_mask[i]) == 32'd0);
    end
  end

  // Pick the lowest matching entry
  logic [15:0] winner;
  logic        lower_match;

  always_comb begin
    lower_match = 1'b0;
    profile     = 3'd0;
    for (int i = 0; i < 16; i++) begin
      winner[i]   = entry_hit[i] & ~lower_match;
      lower_match = lower_match | entry_hit[i];
      profile     = profile | (entry_profile[i] & {3{winner[i]}});
    end
  end

  assign hit   = |entry_hit;
  assign shift = profile_shift[profile];

  // Read back
  assign read_value   = entry_value[read_index];
  assign read_mask    = entry_mask[read_index];
  assign read_control = {1'b0, entry_profile[read_index], 3'b000, entry_enable[read_index]};
  assign read_shift   = profile_shift[read_profile_index];

endmodule
