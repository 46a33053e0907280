// Front-end group: six link captures, thresholds, survivor ranks and partial module sum.
module tcc_group #(
  parameter GROUP = 0
) (
  input  wire         clk,
  input  wire         rst_n,

  // LINKS
  input  wire [191:0] link_word,
  input  wire [5:0]   link_valid,
  input  wire [5:0]   link_mask,
  output reg  [5:0]   link_error,         // registered, one edge after the capture judges the word
  output reg  [5:0]   link_missing,       // pulse in the cycle after the release edge

  // TIMER
  input  wire         locked,
  input  wire [3:0]   window_tag,
  input  wire         pop_strobe,
  input  wire         release_strobe,
  output reg          released,           // pulse with link_missing

  // THRESHOLDS
  input  wire         thresh_write,
  input  wire [5:0]   thresh_index,
  input  wire [13:0]  thresh_write_data,
  output reg  [13:0]  thresh_read_data,   // registered, the addressed pair or 0

  // SLOT RESULTS
  output reg  [7:0]   slot_survive,
  output reg  [55:0]  slot_code,
  output reg  [39:0]  slot_rank,          // slot 1 ranks within the slot, then slot 2 ranks within the group
  output reg  [4:0]   slot_count,         // group survivors, with slot 1
  output reg  [22:0]  slot_sum,           // group sum of cell values, with slot 2

  output wire         clock_request
);

  // LINK CAPTURES
  wire [167:0] code;       // codes of the due crossing, local cell c at [7c+6:7c]
  wire [5:0]   present;
  wire [5:0]   busy;
  wire [5:0]   capture_error;

  tcc_link_capture u_link_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[31:0]),
    .link_valid  (link_valid[0]),
    .link_mask   (link_mask[0]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[27:0]),
    .present     (present[0]),
    .busy        (busy[0]),
    .link_error  (capture_error[0])
  );

  tcc_link_capture u_link_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[63:32]),
    .link_valid  (link_valid[1]),
    .link_mask   (link_mask[1]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[55:28]),
    .present     (present[1]),
    .busy        (busy[1]),
    .link_error  (capture_error[1])
  );

  tcc_link_capture u_link_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[95:64]),
    .link_valid  (link_valid[2]),
    .link_mask   (link_mask[2]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[83:56]),
    .present     (present[2]),
    .busy        (busy[2]),
    .link_error  (capture_error[2])
  );

  tcc_link_capture u_link_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[127:96]),
    .link_valid  (link_valid[3]),
    .link_mask   (link_mask[3]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[111:84]),
    .present     (present[3]),
    .busy        (busy[3]),
    .link_error  (capture_error[3])
  );

  tcc_link_capture u_link_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[159:128]),
    .link_valid  (link_valid[4]),
    .link_mask   (link_mask[4]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[139:112]),
    .present     (present[4]),
    .busy        (busy[4]),
    .link_error  (capture_error[4])
  );

  tcc_link_capture u_link_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_word   (link_word[191:160]),
    .link_valid  (link_valid[5]),
    .link_mask   (link_mask[5]),
    .locked      (locked),
    .window_tag  (window_tag),
    .pop_strobe  (pop_strobe),
    .head_code   (code[167:140]),
    .present     (present[5]),
    .busy        (busy[5]),
    .link_error  (capture_error[5])
  );

  // THRESHOLD REGISTERS
  localparam integer FIRST_PAIR = 12 * GROUP;
  localparam [5:0]   FIRST_INDEX = FIRST_PAIR[5:0];

  reg [167:0] threshold;   // local cell c at [7c+6:7c]

  // An index below the group wraps to 28 or more, so one compare covers both ends.
  wire [5:0] pair_index = thresh_index - FIRST_INDEX;
  wire       index_in_group = pair_index < 6'd12;

  genvar pair;
  generate
    for (pair = 0; pair < 12; pair = pair + 1) begin : g_pair
      localparam [5:0] PAIR = pair;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          threshold[14*pair+13:14*pair] <= 14'd0;
        else if (thresh_write & index_in_group & (pair_index == PAIR))
          threshold[14*pair+13:14*pair] <= thresh_write_data;
      end
    end
  endgenerate

  // THRESHOLD READ REGISTER
  // Loads at every edge of the group clock. A read wakes all four groups, so
  // each register holds the addressed pair or 0 when the register file takes
  // the OR of the four one cycle later.
  reg [13:0] selected_pair;

  always @* begin : read_mux
    integer i;
    selected_pair = 14'd0;
    for (i = 0; i < 12; i = i + 1) begin
      if (index_in_group & (pair_index == i[5:0]))
        selected_pair = threshold[14*i +: 14];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      thresh_read_data <= 14'd0;
    else
      thresh_read_data <= selected_pair;
  end

  // SURVIVORS
  wire [23:0] survive_now;

  genvar c;
  generate
    for (c = 0; c < 24; c = c + 1) begin : g_cell
      assign survive_now[c] = code[7*c+6:7*c] > threshold[7*c+6:7*c];
    end
  endgenerate

  // SLOT SEQUENCE
  wire any_unmasked = ~&link_mask;
  wire start = release_strobe & any_unmasked;

  reg slot1_due;
  reg slot2_due;

  wire [5:0] missing_now = start ? ~link_mask & ~present : 6'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_due <= 1'b0;
      slot2_due <= 1'b0;
      released <= 1'b0;
      link_missing <= 6'd0;
    end else begin
      slot1_due <= start;
      slot2_due <= slot1_due;
      released <= start;
      link_missing <= missing_now;
    end
  end

  // LINK ERRORS
  // Registered here to keep the long wire to the register file free of
  // logic. A judged word holds the group clock on for the next edge, which
  // clears the bit again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_error <= 6'd0;
    else
      link_error <= capture_error | missing_now;
  end

  // Slots 1 and 2 are held from the release edge, because the FIFOs may take
  // the crossing after next at that same edge.
  reg [15:0]  held_survive;
  reg [111:0] held_code;
  reg [4:0]   count;

  always @(posedge clk) begin
    if (start) begin
      held_survive <= survive_now[23:8];
      held_code <= code[167:56];
    end
  end

  // RANKS
  // The join adds the group offsets at edge 5 to ranks that it has already
  // registered. The ranks of slot 2 therefore leave with slot 1, and slot 0
  // carries the survivors below each cell of slot 1 within that slot.
  reg [39:0] slot1_local_rank;
  reg [39:0] slot2_rank;
  reg [4:0]  slot0_total;
  reg [4:0]  slot1_total;
  reg [4:0]  group_total;

  always @* begin : slot0_prefix
    integer i;
    slot0_total = 5'd0;
    for (i = 0; i < 8; i = i + 1)
      slot0_total = slot0_total + {4'd0, survive_now[i]};
  end

  always @* begin : slot1_local_prefix
    integer i;
    reg [4:0] below;
    below = 5'd0;
    for (i = 0; i < 8; i = i + 1) begin
      slot1_local_rank[5*i +: 5] = below;
      below = below + {4'd0, survive_now[8+i]};
    end
  end

  always @* begin : slot2_prefix
    integer i;
    slot1_total = count;
    for (i = 0; i < 8; i = i + 1)
      slot1_total = slot1_total + {4'd0, held_survive[i]};
    group_total = slot1_total;
    for (i = 0; i < 8; i = i + 1) begin
      slot2_rank[5*i +: 5] = group_total;
      group_total = group_total + {4'd0, held_survive[8+i]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 5'd0;
    else if (start)
      count <= slot0_total;
  end

  // SLOT REGISTERS
  // Every edge outside a released crossing clears them, so a group whose clock
  // stops after all its links are masked shows zeros to the join.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_survive <= 8'd0;
      slot_code <= 56'd0;
      slot_rank <= 40'd0;
    end else if (start) begin
      slot_survive <= survive_now[7:0];
      slot_code <= code[55:0];
      slot_rank <= slot1_local_rank;
    end else if (slot1_due) begin
      slot_survive <= held_survive[7:0];
      slot_code <= held_code[55:0];
      slot_rank <= slot2_rank;
    end else if (slot2_due) begin
      slot_survive <= held_survive[15:8];
      slot_code <= held_code[111:56];
      slot_rank <= 40'd0;
    end else begin
      slot_survive <= 8'd0;
      slot_code <= 56'd0;
      slot_rank <= 40'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_count <= 5'd0;
    else
      slot_count <= slot1_due ? group_total : 5'd0;
  end

  // PARTIAL MODULE SUM
  wire [431:0] value;   // local cell c at [18c+17:18c]

  generate
    for (c = 0; c < 24; c = c + 1) begin : g_value
      wire [3:0] exponent = code[7*c+6:7*c+3];
      wire [2:0] mantissa = code[7*c+2:7*c];

      assign value[18*c+17:18*c] = (exponent == 4'd0) ? {15'd0, mantissa} : {14'd0, 1'b1, mantissa} << (exponent - 4'd1);
    end
  endgenerate

  reg [227:0] pair_sum;        // cells 2p and 2p + 1 at [19p+18:19p]
  reg [62:0]  link_pair_sum;   // links 2q and 2q + 1 at [21q+20:21q]

  genvar p;
  generate
    for (p = 0; p < 12; p = p + 1) begin : g_pair_sum
      always @(posedge clk) begin
        if (start)
          pair_sum[19*p+18:19*p] <= {1'b0, value[36*p+17:36*p]} + {1'b0, value[36*p+35:36*p+18]};
      end
    end

    for (p = 0; p < 3; p = p + 1) begin : g_link_pair_sum
      always @(posedge clk) begin
        if (slot1_due)
          link_pair_sum[21*p+20:21*p] <= {2'd0, pair_sum[76*p+18:76*p]} + {2'd0, pair_sum[76*p+37:76*p+19]} + {2'd0, pair_sum[76*p+56:76*p+38]} + {2'd0, pair_sum[76*p+75:76*p+57]};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_sum <= 23'd0;
    else if (slot2_due)
      slot_sum <= {2'd0, link_pair_sum[20:0]} + {2'd0, link_pair_sum[41:21]} + {2'd0, link_pair_sum[62:42]};
    else
      slot_sum <= 23'd0;
  end

  // CLOCK REQUEST
  // Kept high through slots 1 and 2 and one clearing edge after them.
  assign clock_request = any_unmasked | (|busy) | slot1_due | slot2_due;

endmodule
