// Crossing timer: lock search on the reference link, windows, release and frame slot strobes.
module tcc_crossing_timer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [95:0] link_tag,         // tag of link k at [4k+3:4k]
  input  wire [23:0] link_valid,
  input  wire [4:0]  ref_link,
  input  wire [1:0]  release_delay,
  input  wire        relock,
  input  wire [3:0]  group_released,   // pulses in the cycle after a release edge
  input  wire [23:0] link_missing,     // pulses with group_released
  output reg         locked,
  output reg  [3:0]  window_tag,
  output reg         pop_strobe,
  output reg         release_strobe,
  output reg  [3:0]  release_tag,
  output reg  [11:0] release_count,
  output reg         slot_pulse
);

  // REFERENCE INPUT REGISTER
  wire [31:0]  valid_wide = {8'd0, link_valid};
  wire [127:0] tag_wide = {32'd0, link_tag};

  // The link number is registered beside its word, so that a lock takes the
  // link whose word completed it.
  reg       watched_valid;
  reg [4:0] watched_link;
  reg [3:0] watched_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watched_valid <= 1'b0;
      watched_link <= 5'd0;
    end else begin
      watched_valid <= valid_wide[ref_link];
      watched_link <= ref_link;
    end
  end

  always @(posedge clk) begin
    watched_tag <= tag_wide[{ref_link, 2'b00} +: 4];
  end

  // LOCK SEARCH
  reg [1:0] chain_length;   // words in the current chain, up to 3
  reg [1:0] word_age;       // 0, 1, 2: last word 1, 2, 3 samples ago; 3: older
  reg [3:0] chain_tag;

  wire chain_continues = (chain_length != 2'd0) & (word_age == 2'd2) & (watched_tag == chain_tag + 4'd1);
  wire lock_now = ~locked & ~relock & watched_valid & chain_continues & (chain_length == 2'd3);

  // MISSING REFERENCE
  reg [4:0] locked_ref;
  reg [1:0] missing_row;

  wire [31:0] missing_wide = {8'd0, link_missing};
  wire ref_missing = missing_wide[locked_ref];
  wire unlock_now = relock | (locked & ref_missing & (missing_row == 2'd3));
  wire next_locked = lock_now | (locked & ~unlock_now);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_length <= 2'd0;
      word_age <= 2'd3;
      chain_tag <= 4'd0;
    end else if (locked | relock) begin
      chain_length <= 2'd0;
      word_age <= 2'd3;
    end else if (watched_valid) begin
      chain_length <= chain_continues ? chain_length + 2'd1 : 2'd1;
      word_age <= 2'd0;
      chain_tag <= watched_tag;
    end else if (word_age != 2'd3) begin
      word_age <= word_age + 2'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_ref <= 5'd0;
      missing_row <= 2'd0;
    end else begin
      locked <= next_locked;
      if (lock_now) begin
        locked_ref <= watched_link;
        missing_row <= 2'd0;
      end else if (ref_missing) begin
        missing_row <= missing_row + 2'd1;
      end else if (|group_released) begin
        missing_row <= 2'd0;
      end
    end
  end

  // PHASE
  // The lock is registered one edge after R(m), so the phase loaded is that of
  // the cycle that starts at R(m) + 1. Phase 0 is the cycle that ends at a pop
  // edge R(n) + D + 2.
  reg [1:0] phase;
  reg [1:0] pops_to_skip;

  reg [1:0] lock_phase;
  always @* begin
    case (release_delay)
      2'd1:    lock_phase = 2'd2;
      2'd2:    lock_phase = 2'd1;
      default: lock_phase = 2'd0;
    endcase
  end

  wire [1:0] next_phase = lock_now ? lock_phase : (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  wire enter_pop = next_locked & (next_phase == 2'd0);

  // Crossings m and m + 1 pass through the FIFOs without release, and with
  // D = 3 the first pop after the lock belongs to crossing m - 1.
  wire [1:0] lock_skip = (release_delay == 2'd3) ? 2'd3 : 2'd2;
  wire [1:0] next_skip = lock_now ? lock_skip : (pop_strobe & (pops_to_skip != 2'd0)) ? pops_to_skip - 2'd1 : pops_to_skip;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      pops_to_skip <= 2'd0;
      pop_strobe <= 1'b0;
      release_strobe <= 1'b0;
      slot_pulse <= 1'b0;
    end else begin
      phase <= next_phase;
      pops_to_skip <= next_skip;
      pop_strobe <= enter_pop;
      release_strobe <= enter_pop & (next_skip == 2'd0);
      slot_pulse <= next_phase == 2'd0;
    end
  end

  // TAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_tag <= 4'd0;
      release_tag <= 4'd0;
    end else if (lock_now) begin
      window_tag <= (release_delay == 2'd0) ? watched_tag + 4'd1 : watched_tag;
    end else if (enter_pop) begin
      window_tag <= window_tag + 4'd1;
      release_tag <= window_tag;
    end
  end

  // RELEASE COUNT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_count <= 12'd0;
    else if (lock_now)
      release_count <= 12'd0;
    else if (|group_released)
      release_count <= release_count + 12'd1;
  end

endmodule
