// Input register and two-entry crossing FIFO of one link.
module tcc_link_capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] link_word,
  input  wire        link_valid,
  input  wire        link_mask,
  input  wire        locked,
  input  wire [3:0]  window_tag,   // nearer of the two crossings open to input
  input  wire        pop_strobe,   // a crossing leaves the FIFO at the end of this cycle
  output wire [27:0] head_code,    // codes of the crossing due at the next pop, 0 when missing
  output wire        present,
  output wire        busy,
  output wire        link_error
);

  // INPUT REGISTER
  reg        in_valid;
  reg [3:0]  in_tag;
  reg [27:0] in_code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= link_valid & ~link_mask;
  end

  always @(posedge clk) begin
    in_tag <= link_word[31:28];
    in_code <= link_word[27:0];
  end

  // WINDOW CHECK
  reg        entry0_valid;
  reg        entry1_valid;
  reg [3:0]  entry0_tag;
  reg [3:0]  entry1_tag;
  reg [27:0] entry0_code;
  reg [27:0] entry1_code;
  reg        head_due;

  wire [3:0] far_tag = window_tag + 4'd1;
  wire in_window = (in_tag == window_tag) | (in_tag == far_tag);
  wire duplicate = (entry0_valid & (entry0_tag == in_tag)) | (entry1_valid & (entry1_tag == in_tag));
  wire judged = in_valid & ~link_mask & locked;
  wire accept = judged & in_window & ~duplicate;

  assign link_error = judged & ~accept;

  // FIFO UPDATE
  wire leave = pop_strobe & head_due;
  wire flush = link_mask | ~locked;

  wire        kept0_valid = leave ? entry1_valid : entry0_valid;
  wire [3:0]  kept0_tag = leave ? entry1_tag : entry0_tag;
  wire [27:0] kept0_code = leave ? entry1_code : entry0_code;
  wire        kept1_valid = entry1_valid & ~leave;

  wire write0 = accept & ~kept0_valid;
  wire write1 = accept & kept0_valid;

  wire       next0_valid = ~flush & (kept0_valid | accept);
  wire       next1_valid = ~flush & (kept1_valid | write1);
  wire [3:0] next0_tag = write0 ? in_tag : kept0_tag;

  // The head is compared with this cycle's window tag, which names the crossing
  // of the next pop as seen from the following cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      head_due <= 1'b0;
    end else begin
      entry0_valid <= next0_valid;
      entry1_valid <= next1_valid;
      head_due <= next0_valid & (next0_tag == window_tag);
    end
  end

  always @(posedge clk) begin
    entry0_tag <= next0_tag;
    entry0_code <= write0 ? in_code : kept0_code;
    if (write1) begin
      entry1_tag <= in_tag;
      entry1_code <= in_code;
    end
  end

  // OUTPUTS
  assign present = head_due;
  assign head_code = entry0_code & {28{head_due}};
  assign busy = entry0_valid | entry1_valid;

endmodule
