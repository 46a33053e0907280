// Eight-cycle byte delay line of the register ring, with the access engine of this module.
module tcc_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  in_data,
  input  wire        in_strobe,
  output wire [7:0]  out_data,
  output wire        out_strobe,
  output wire        request,
  output wire        request_write,
  output wire [7:0]  request_addr,
  output wire [15:0] request_write_data,
  input  wire        busy,
  input  wire        core_in_reset,
  input  wire        reply,
  input  wire        reply_failed,
  input  wire        reply_bad_addr,
  input  wire [15:0] reply_read_data
);

  localparam [7:0] STATUS_DONE   = 8'h01;
  localparam [7:0] STATUS_FAILED = 8'h02;
  localparam [7:0] STATUS_BAD    = 8'h04;

  // The reply is merged at the sixth edge after byte 4, when bytes 3, 4
  // and 5 of the packet enter stages 7, 6 and 5 of the line.
  localparam [2:0] MERGE_PHASE = 3'd5;

  // DELAY LINE STATE
  reg [71:0] line_data;       // stage k at [8k+7:8k], stage 0 samples the input
  reg [8:0]  line_strobe;
  reg [2:0]  byte_count;      // position of the byte in stage 0
  reg        addressed;       // byte 0 of the current packet was 0

  // ACCESS STATE
  reg        request_q;
  reg        access_active;
  reg [2:0]  access_phase;    // edges since byte 4, less one
  reg        access_write;
  reg        access_replied;  // hold_status and hold_data are final
  reg [7:0]  hold_status;
  reg [15:0] hold_data;

  // BYTE POSITION
  wire [2:0] next_count = (line_strobe[0] && byte_count != 3'd5) ? byte_count + 3'd1 : 3'd0;
  wire       first_byte = in_strobe && next_count == 3'd0;
  wire       access_start = in_strobe && next_count == 3'd4 && addressed;
  wire       access_accept = access_start && !busy && !core_in_reset;

  // REPLY
  wire       reply_taken = access_active && !access_replied && reply;
  wire [7:0] reply_status = reply_failed ? STATUS_FAILED : (reply_bad_addr ? STATUS_BAD : STATUS_DONE);
  wire       merge = access_active && access_phase == MERGE_PHASE;

  // A reply that arrives at the merge edge itself bypasses the hold registers.
  wire [7:0]  merge_status = access_replied ? hold_status : (reply ? reply_status : STATUS_FAILED);
  wire [15:0] merge_data = access_replied ? hold_data : reply_read_data;
  wire        merge_read = merge && !access_write && merge_status == STATUS_DONE;

  // LINE NEXT STATE
  reg [71:0] shift_data;

  always @* begin
    shift_data = {line_data[63:0], in_data};
    if (line_strobe[0] && byte_count == 3'd0)
      shift_data[15:8] = line_data[7:0] - 8'd1;
    if (merge && line_strobe[4])
      shift_data[47:40] = merge_status;
    if (merge_read)
      shift_data[55:48] = merge_data[7:0];
    if (merge_read)
      shift_data[63:56] = merge_data[15:8];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= 72'd0;
      line_strobe <= 9'd0;
      byte_count <= 3'd0;
      addressed <= 1'b0;
    end else begin
      line_data <= shift_data;
      line_strobe <= {line_strobe[7:0], in_strobe};
      byte_count <= next_count;
      if (first_byte)
        addressed <= in_data == 8'd0;
    end
  end

  // ACCESS SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      access_active <= 1'b0;
      access_phase <= 3'd0;
      access_write <= 1'b0;
      access_replied <= 1'b0;
      hold_status <= 8'd0;
    end else begin
      request_q <= access_accept;
      if (access_start) begin
        access_active <= 1'b1;
        access_phase <= 3'd0;
        access_write <= line_data[16];
        access_replied <= !access_accept;
        hold_status <= STATUS_FAILED;
      end else if (merge) begin
        access_active <= 1'b0;
        access_phase <= 3'd0;
      end else begin
        if (access_active)
          access_phase <= access_phase + 3'd1;
        if (reply_taken)
          access_replied <= 1'b1;
        if (reply_taken)
          hold_status <= reply_status;
      end
    end
  end

  // Read data has no reset because it is only used behind access_replied.
  always @(posedge clk) begin
    if (reply_taken)
      hold_data <= reply_read_data;
  end

  // OUTPUTS
  assign out_data = line_data[71:64];
  assign out_strobe = line_strobe[8];

  // During the request cycle stages 0 to 3 hold bytes 4, 3, 2 and 1.
  assign request = request_q;
  assign request_write = line_data[24];
  assign request_addr = line_data[23:16];
  assign request_write_data = line_data[15:0];

endmodule
