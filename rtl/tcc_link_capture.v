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
  // Each entry holds one crossing's word with its tag. Entries keep no order:
  // the tags of valid entries differ and lie in the open window, so at most
  // the near and the far crossing wait here, and a word of the far crossing
  // may stand before the word of the near one.
  reg        entry0_valid;
  reg        entry1_valid;
  reg [3:0]  entry0_tag;
  reg [3:0]  entry1_tag;
  reg [27:0] entry0_code;
  reg [27:0] entry1_code;
  reg        entry0_due;
  reg        entry1_due;

  wire [3:0] far_tag = window_tag + 4'd1;
  wire in_window = (in_tag == window_tag) | (in_tag == far_tag);
  wire duplicate = (entry0_valid & (entry0_tag == in_tag)) | (entry1_valid & (entry1_tag == in_tag));
  wire judged = in_valid & ~link_mask & locked;
  wire accept = judged & in_window & ~duplicate;

  assign link_error = judged & ~accept;

  // FIFO UPDATE
  // At a pop the entry of the crossing that leaves is dropped, whichever it
  // is, and an accepted word takes a free entry.
  wire flush = link_mask | ~locked;

  wire kept0_valid = entry0_valid & ~(pop_strobe & entry0_due);
  wire kept1_valid = entry1_valid & ~(pop_strobe & entry1_due);

  wire write0 = accept & ~kept0_valid;
  wire write1 = accept & kept0_valid & ~kept1_valid;

  wire       next0_valid = ~flush & (kept0_valid | write0);
  wire       next1_valid = ~flush & (kept1_valid | write1);
  wire [3:0] next0_tag = write0 ? in_tag : entry0_tag;
  wire [3:0] next1_tag = write1 ? in_tag : entry1_tag;

  // Each entry is compared with this cycle's window tag, which names the
  // crossing of the next pop as seen from the following cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      entry0_due <= 1'b0;
      entry1_due <= 1'b0;
    end else begin
      entry0_valid <= next0_valid;
      entry1_valid <= next1_valid;
      entry0_due <= next0_valid & (next0_tag == window_tag);
      entry1_due <= next1_valid & (next1_tag == window_tag);
    end
  end

  always @(posedge clk) begin
    if (write0) begin
      entry0_tag <= in_tag;
      entry0_code <= in_code;
    end
    if (write1) begin
      entry1_tag <= in_tag;
      entry1_code <= in_code;
    end
  end

  // OUTPUTS
  assign present = entry0_due | entry1_due;
  assign head_code = (entry0_code & {28{entry0_due}}) | (entry1_code & {28{entry1_due}});
  assign busy = entry0_valid | entry1_valid;

endmodule
