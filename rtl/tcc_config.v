// Register file reached over the ring, with the threshold bus into the front-end groups.
module tcc_config #(
  parameter S = 40
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        access_request,
  input  wire        access_write,
  input  wire [7:0]  access_addr,
  input  wire [15:0] access_write_data,
  output wire        access_done,
  output wire        access_bad_addr,
  output wire [15:0] access_read_data,
  output wire [3:0]  thresh_wake,
  output wire        thresh_write,
  output wire [5:0]  thresh_index,
  output wire [13:0] thresh_write_data,
  input  wire [55:0] thresh_read_data,
  output wire [23:0] link_mask,
  output wire [4:0]  ref_link,
  output wire [1:0]  release_delay,
  output wire        relock,
  output wire [11:0] occ_t1,
  output wire [5:0]  occ_lim1,
  output wire [11:0] occ_t2,
  output wire [5:0]  occ_lim2,
  input  wire        locked,
  input  wire [23:0] link_error,
  input  wire [11:0] occupancy
);

  // ADDRESS MAP
  localparam [7:0] ADDR_ID            = 8'h00;
  localparam [7:0] ADDR_CONTROL       = 8'h01;
  localparam [7:0] ADDR_STATUS        = 8'h02;
  localparam [7:0] ADDR_REF_LINK      = 8'h03;
  localparam [7:0] ADDR_RELEASE_DELAY = 8'h04;
  localparam [7:0] ADDR_MASK_LO       = 8'h05;
  localparam [7:0] ADDR_MASK_HI       = 8'h06;
  localparam [7:0] ADDR_OCC_T1        = 8'h07;
  localparam [7:0] ADDR_OCC_LIM1      = 8'h08;
  localparam [7:0] ADDR_OCC_T2        = 8'h09;
  localparam [7:0] ADDR_OCC_LIM2      = 8'h0A;
  localparam [7:0] ADDR_LINK_ERR_LO   = 8'h0B;
  localparam [7:0] ADDR_LINK_ERR_HI   = 8'h0C;
  localparam [7:0] ADDR_OCCUPANCY     = 8'h0D;
  localparam [7:0] ADDR_THRESH        = 8'h40;
  localparam [7:0] THRESH_COUNT       = 8'd48;

  localparam [15:0] ID_VALUE = 16'h7C00 + S;

  // A threshold write holds wake in steps 1 to 4 after the request cycle
  // and raises the write strobe and access_done in step 3. A threshold read
  // wakes every group in step 5, because every group's read register must
  // load (the others with 0). They load at the end of step 6, and their OR
  // is taken at the end of step 7, when access_done rises.
  localparam [2:0] STEP_IDLE       = 3'd0;
  localparam [2:0] STEP_WRITE      = 3'd2;
  localparam [2:0] STEP_LAST_WAKE  = 3'd4;
  localparam [2:0] STEP_READ_WAKE  = 3'd5;
  localparam [2:0] STEP_READ_LOAD  = 3'd6;
  localparam [2:0] STEP_READ       = 3'd7;

  // REGISTERS
  reg [4:0]  ref_link_q;
  reg [1:0]  release_delay_q;
  reg [23:0] link_mask_q;
  reg [11:0] occ_t1_q;
  reg [5:0]  occ_lim1_q;
  reg [11:0] occ_t2_q;
  reg [5:0]  occ_lim2_q;
  reg [23:0] link_err_q;
  reg        relock_q;

  // ACCESS STATE
  reg        done_q;
  reg        bad_addr_q;
  reg [15:0] read_data_q;
  reg [2:0]  thresh_step;
  reg [3:0]  thresh_wake_q;
  reg        thresh_write_q;
  reg [5:0]  thresh_index_q;
  reg [13:0] thresh_data_q;

  // DECODE
  wire [7:0] thresh_offset = access_addr - ADDR_THRESH;
  wire       is_thresh = access_addr >= ADDR_THRESH && access_addr < ADDR_THRESH + THRESH_COUNT;
  wire       is_read_only = access_addr == ADDR_ID || access_addr == ADDR_STATUS || access_addr == ADDR_OCCUPANCY;
  wire       is_known = access_addr <= ADDR_OCCUPANCY || is_thresh;
  wire       bad_addr = !is_known || (access_write && is_read_only);
  wire       write_ok = access_request && access_write && !bad_addr;
  wire       thresh_start = access_request && is_thresh;

  // Group of the threshold pair, 12 pairs a group
  reg [3:0] thresh_group;

  always @* begin
    if (thresh_offset < 8'd12)
      thresh_group = 4'b0001;
    else if (thresh_offset < 8'd24)
      thresh_group = 4'b0010;
    else if (thresh_offset < 8'd36)
      thresh_group = 4'b0100;
    else
      thresh_group = 4'b1000;
  end

  // READ MUX
  reg [15:0] read_value;

  always @* begin
    read_value = 16'd0;
    case (access_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value[0] = locked;
      ADDR_REF_LINK:      read_value[4:0] = ref_link_q;
      ADDR_RELEASE_DELAY: read_value[1:0] = release_delay_q;
      ADDR_MASK_LO:       read_value = link_mask_q[15:0];
      ADDR_MASK_HI:       read_value[7:0] = link_mask_q[23:16];
      ADDR_OCC_T1:        read_value[11:0] = occ_t1_q;
      ADDR_OCC_LIM1:      read_value[5:0] = occ_lim1_q;
      ADDR_OCC_T2:        read_value[11:0] = occ_t2_q;
      ADDR_OCC_LIM2:      read_value[5:0] = occ_lim2_q;
      ADDR_LINK_ERR_LO:   read_value = link_err_q[15:0];
      ADDR_LINK_ERR_HI:   read_value[7:0] = link_err_q[23:16];
      ADDR_OCCUPANCY:     read_value[11:0] = occupancy;
      default:            read_value = 16'd0;
    endcase
  end

  // Each group's read register holds 0 unless the pair is its own.
  wire [13:0] thresh_pair = thresh_read_data[13:0] | thresh_read_data[27:14] | thresh_read_data[41:28] | thresh_read_data[55:42];

  // SETTINGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_link_q <= 5'd0;
      release_delay_q <= 2'd0;
      link_mask_q <= 24'd0;
      occ_t1_q <= 12'd1536;
      occ_lim1_q <= 6'd24;
      occ_t2_q <= 12'd2560;
      occ_lim2_q <= 6'd8;
      relock_q <= 1'b0;
    end else begin
      relock_q <= write_ok && access_addr == ADDR_CONTROL && access_write_data[0];
      if (write_ok) begin
        case (access_addr)
          ADDR_REF_LINK:      ref_link_q <= access_write_data[4:0];
          ADDR_RELEASE_DELAY: release_delay_q <= access_write_data[1:0];
          ADDR_MASK_LO:       link_mask_q[15:0] <= access_write_data;
          ADDR_MASK_HI:       link_mask_q[23:16] <= access_write_data[7:0];
          ADDR_OCC_T1:        occ_t1_q <= access_write_data[11:0];
          ADDR_OCC_LIM1:      occ_lim1_q <= access_write_data[5:0];
          ADDR_OCC_T2:        occ_t2_q <= access_write_data[11:0];
          ADDR_OCC_LIM2:      occ_lim2_q <= access_write_data[5:0];
          default:            ;
        endcase
      end
    end
  end

  // LINK ERRORS
  // A new error in the cycle of a clearing write is kept.
  reg [23:0] link_err_clear;

  always @* begin
    link_err_clear = 24'd0;
    if (write_ok && access_addr == ADDR_LINK_ERR_LO)
      link_err_clear[15:0] = access_write_data;
    if (write_ok && access_addr == ADDR_LINK_ERR_HI)
      link_err_clear[23:16] = access_write_data[7:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_err_q <= 24'd0;
    else
      link_err_q <= (link_err_q & ~link_err_clear) | link_error;
  end

  // ACCESS SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      bad_addr_q <= 1'b0;
      read_data_q <= 16'd0;
      thresh_step <= STEP_IDLE;
      thresh_wake_q <= 4'd0;
      thresh_write_q <= 1'b0;
      thresh_index_q <= 6'd0;
      thresh_data_q <= 14'd0;
    end else begin
      done_q <= 1'b0;
      thresh_write_q <= 1'b0;
      if (access_request && !is_thresh) begin
        done_q <= 1'b1;
        bad_addr_q <= bad_addr;
        read_data_q <= (access_write || bad_addr) ? 16'd0 : read_value;
      end
      if (thresh_start) begin
        bad_addr_q <= 1'b0;
        thresh_index_q <= thresh_offset[5:0];
        thresh_step <= access_write ? 3'd1 : STEP_READ_WAKE;
        if (access_write)
          thresh_data_q <= {access_write_data[14:8], access_write_data[6:0]};
        thresh_wake_q <= access_write ? thresh_group : 4'b1111;
      end else if (thresh_step == STEP_READ_WAKE) begin
        thresh_step <= STEP_READ_LOAD;
        thresh_wake_q <= 4'd0;
      end else if (thresh_step == STEP_READ_LOAD) begin
        thresh_step <= STEP_READ;
      end else if (thresh_step == STEP_READ) begin
        thresh_step <= STEP_IDLE;
        done_q <= 1'b1;
        read_data_q <= {1'b0, thresh_pair[13:7], 1'b0, thresh_pair[6:0]};
      end else if (thresh_step == STEP_LAST_WAKE) begin
        thresh_step <= STEP_IDLE;
        thresh_wake_q <= 4'd0;
      end else if (thresh_step != STEP_IDLE) begin
        thresh_step <= thresh_step + 3'd1;
        if (thresh_step == STEP_WRITE)
          thresh_write_q <= 1'b1;
        if (thresh_step == STEP_WRITE)
          done_q <= 1'b1;
        if (thresh_step == STEP_WRITE)
          read_data_q <= 16'd0;
      end
    end
  end

  // OUTPUTS
  assign access_done = done_q;
  assign access_bad_addr = bad_addr_q;
  assign access_read_data = read_data_q;
  assign thresh_wake = thresh_wake_q;
  assign thresh_write = thresh_write_q;
  assign thresh_index = thresh_index_q;
  assign thresh_write_data = thresh_data_q;
  assign link_mask = link_mask_q;
  assign ref_link = ref_link_q;
  assign release_delay = release_delay_q;
  assign relock = relock_q;
  assign occ_t1 = occ_t1_q;
  assign occ_lim1 = occ_lim1_q;
  assign occ_t2 = occ_t2_q;
  assign occ_lim2 = occ_lim2_q;

endmodule
