// Prefix-sum scatter of the surviving cells into the record slots.
module tcc_crossbar #(
  parameter S = 40                      // record slots a crossing
) (
  input  wire            clk,           // clk_cmp, open for pipeline edges 6 and 7
  input  wire [95:0]     cell_survive,
  input  wire [671:0]    cell_slot,
  input  wire [671:0]    cell_code,
  output wire [14*S-1:0] records        // slot j at [14j+13:14j], {address, code}
);

  wire [4*14*S-1:0] partial;            // group g, slot j at [14(gS+j)+13:14(gS+j)]
  reg  [14*S-1:0]   merged;

  // Record bits that some cell of the group can set in the slot.
  function [13:0] live_bits;
    input integer first;
    input integer slot_index;
    integer member_index;
    integer address;
    begin
      live_bits = 14'd0;
      for (member_index = 0; member_index < 24; member_index = member_index + 1) begin
        address = first + member_index;
        if (address >= slot_index)
          live_bits = live_bits | {address[6:0], 7'h7f};
      end
    end
  endfunction

  genvar group;
  genvar slot;
  genvar member;
  genvar position;

  // STAGE 1: PARTIAL CROSSBARS
  // A cell only reaches the slots at or below its own address, so cells
  // below a slot's index are left out of that slot's OR tree. Bits that no
  // reaching cell can set get no register.
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      for (slot = 0; slot < S; slot = slot + 1) begin : g_slot
        localparam [6:0]  SLOT = slot;
        localparam [13:0] LIVE = live_bits(24 * group, slot);

        if (LIVE != 14'd0) begin : g_live
          wire [23:0] hit;

          for (member = 0; member < 24; member = member + 1) begin : g_cell
            localparam [6:0] ADDRESS = 24 * group + member;

            if (ADDRESS >= SLOT) begin : g_reach
              assign hit[member] = cell_survive[ADDRESS] & (cell_slot[7*ADDRESS +: 7] == SLOT);
            end else begin : g_short
              assign hit[member] = 1'b0;
            end
          end

          for (position = 0; position < 14; position = position + 1) begin : g_bit
            if (LIVE[position]) begin : g_flop
              wire [23:0] column;
              reg         partial_q;

              for (member = 0; member < 24; member = member + 1) begin : g_cell
                localparam [6:0]  ADDRESS = 24 * group + member;
                localparam [13:0] CONSTANT = {ADDRESS, 7'd0};

                if (position < 7) begin : g_code
                  assign column[member] = hit[member] & cell_code[7*ADDRESS + position];
                end else begin : g_address
                  assign column[member] = hit[member] & CONSTANT[position];
                end
              end

              always @(posedge clk)
                partial_q <= |column;

              assign partial[14*(group*S+slot) + position] = partial_q;
            end else begin : g_zero
              assign partial[14*(group*S+slot) + position] = 1'b0;
            end
          end
        end else begin : g_dead
          assign partial[14*(group*S+slot) +: 14] = 14'd0;
        end
      end
    end
  endgenerate

  // STAGE 2: FOUR-WAY OR
  always @(posedge clk)
    merged <= partial[0 +: 14*S] | partial[14*S +: 14*S] | partial[28*S +: 14*S] | partial[42*S +: 14*S];

  assign records = merged;

endmodule
