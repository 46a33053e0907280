`timescale 1ns/1ps

module tcc_tb;
  import tcc_model_pkg::*;

  // PORTS
  logic           clk_core = 0;
  logic           clk_ring = 0;
  logic           clk_scan = 0;
  logic           rst_core_n = 0;
  logic           rst_ring_n = 0;
  logic [767:0]   link_word;
  logic [23:0]    link_valid = '0;
  wire  [191:0]   frame_data;
  wire            frame_strobe;
  logic [7:0]     ring_in_data = 0;
  logic           ring_in_strobe = 0;
  wire  [7:0]     ring_out_data;
  wire            ring_out_strobe;
  logic           test_mode = 0;
  logic           scan_en = 0;
  logic [15:0]    scan_in = '0;
  wire  [15:0]    scan_out;

  cordelia_tcc dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .link_word       (link_word),
    .link_valid      (link_valid),
    .frame_data      (frame_data),
    .frame_strobe    (frame_strobe),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tcc_model model = new;

  // CLOCKS
  real period_ns = 8.3167;
  real half_ns;
  real ring_phase_ns = 13.0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(half_ns) clk_core = ~clk_core;
  end

  initial begin
    #(ring_phase_ns);
    forever #50.0 clk_ring = ~clk_ring;
  end

  // a reset edge must not fall on either clock edge
  function automatic bit near_edge(real now);
    real core_pos = now - 0.001 - half_ns * $floor((now - 0.001) / half_ns);
    real ring_pos = now - ring_phase_ns - 50.0 * $floor((now - ring_phase_ns) / 50.0);
    return core_pos < 0.6 || core_pos > half_ns - 0.6 || ring_pos < 0.6 || ring_pos > 49.4;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime)) #0.3;
  endtask

  // CAPTURE AND MODEL STEPS
  int core_edges = 0;
  int ring_edges = 0;
  logic         sampled_rst_core;
  logic [23:0]  sampled_valid;
  logic [767:0] sampled_words;
  logic         ring_sampled_rst;
  logic [7:0]   ring_sampled_data;
  logic         ring_sampled_strobe;
  logic [8:0]   ring_seen[1024];

  always @(posedge clk_core) begin
    sampled_rst_core = rst_core_n;
    sampled_valid = link_valid;
    sampled_words = link_word;
    core_edges++;
  end

  always @(negedge clk_core) begin
    model.core_step(sampled_rst_core, sampled_valid, sampled_words, frame_strobe, frame_data, rst_core_n);
    monitor_frames();
    drive_links();
  end

  always @(posedge clk_ring) begin
    ring_sampled_rst = rst_ring_n;
    ring_sampled_data = ring_in_data;
    ring_sampled_strobe = ring_in_strobe;
    ring_edges++;
  end

  always @(negedge clk_ring) begin
    model.ring_step(ring_sampled_rst, ring_sampled_data, ring_sampled_strobe, ring_out_data, ring_out_strobe, rst_ring_n);
    ring_seen[ring_edges & 1023] = {ring_out_strobe, ring_out_data};
  end

  always @(rst_core_n) model.note_core_reset(rst_core_n);
  always @(rst_ring_n) model.note_ring_reset(rst_ring_n);

  // LINK TRAFFIC
  localparam int NORMAL = 0, DEAD = 1, WRONG = 2, NEWTAG = 3, DUP = 4, FAULTY = 5, SCRIPT = 6, EXTRA = 7, SWAP = 8;
  localparam int P_ZERO = 0, P_SUB = 1, P_RAND = 2, P_FULL = 3, P_ALT = 4, P_MAX = 5, P_VAR = 6;

  logic [31:0] link_data[24];
  bit          traffic_on = 0;
  int          traffic_base = 0;
  int          traffic_tag0 = 0;
  int          link_first[24];
  int          link_last[24];
  int          gap_from[24];
  int          gap_to[24];
  int          link_mode[24];
  int          link_offset[24];
  int          link_profile[24];
  int          link_shift[24];          // added to the tag
  int          event_at[24];            // crossing of an EXTRA or SWAP link
  int          threshold_level = 0;
  int          survive_percent = 10;
  int          script_edge[$];
  int          script_tag[$];
  int          script_link = 0;

  genvar gk;
  generate for (gk = 0; gk < 24; gk++) begin : g_link
    assign link_word[32 * gk +: 32] = link_data[gk];
  end endgenerate

  function automatic int rand_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic int make_code(int prof, int n);
    int p = prof;
    int pct = survive_percent;
    int spread[5] = '{2, 10, 50, 90, 30};
    if (p == P_VAR) begin
      p = P_RAND;
      pct = spread[(n * 7 + n / 5) % 5];
    end
    if (p == P_ALT) begin
      if (n % 7 == 6) p = P_ZERO;
      else p = (n % 2 == 0) ? P_RAND : P_SUB;
    end
    case (p)
      P_ZERO: return 0;
      P_SUB: return (threshold_level == 0) ? 0 : rand_range(1, threshold_level);
      P_RAND: begin
        if (rand_range(0, 99) < pct) return ($urandom % 8 == 0) ? 127 : rand_range(threshold_level + 1, 127);
        if ($urandom % 4 == 0) return 0;
        return rand_range(0, threshold_level);
      end
      P_FULL: return ($urandom % 4 == 0) ? 127 : rand_range(threshold_level + 1, 127);
      P_MAX: return 127;
      default: return 0;
    endcase
  endfunction

  int full_every = 0;                   // every n-th crossing full, the others empty

  // SLOT SWEEP
  // Dense crossings aimed at the least covered pair of cell and record slot. A
  // survivor's code is chosen so that every code bit is seen at both values in
  // every pair. The thresholds must be 0, and the buffer stays below OCC_T1.
  bit           sweep_on = 0;
  int           sweep_dense = 0;
  int           sweep_occ_limit = 400;
  logic [13:0]  sweep_seen[96][48];     // code bits seen high [6:0] and low [13:7]
  logic [671:0] sweep_pattern[int];

  function automatic int sweep_need(int a, int s);
    return 14 - $countones(sweep_seen[a][s]);
  endfunction

  function automatic int sweep_open();
    int open = 0;
    for (int a = 0; a < 96; a++)
      for (int s = 0; s <= a && s < model.S; s++) if (sweep_need(a, s) > 0) open++;
    return open;
  endfunction

  function automatic logic [6:0] sweep_code(int a, int s);
    logic [6:0] high = sweep_seen[a][s][6:0];
    logic [6:0] low = sweep_seen[a][s][13:7];
    logic [6:0] code = $urandom;
    code = (code & high & low) | (~high & low) | (code & ~high & ~low);
    if (code == 0) begin
      code = 7'd1 << rand_range(0, 6);
      for (int b = 6; b >= 0; b--) if (!high[b]) code = 7'd1 << b;
    end
    sweep_seen[a][s] |= {~code, code};
    return code;
  endfunction

  function automatic logic [671:0] sweep_plan();
    logic [671:0] codes = '0;
    int best_a = -1, best_s = 0, best_need = 0;
    int start = rand_range(0, 95);
    int rank = 0;
    int after_percent;
    int after[4] = '{35, 60, 85, 100};
    for (int i = 0; i < 96; i++) begin
      int a = (start + i) % 96;
      for (int s = 0; s <= a && s < model.S; s++) begin
        if (sweep_need(a, s) > best_need) begin best_need = sweep_need(a, s); best_a = a; best_s = s; end
      end
    end
    if (best_a < 0) return codes;
    after_percent = after[rand_range(0, 3)];
    for (int x = 0; x < 96; x++) begin
      bit live;
      if (x < best_a) begin
        int wanted = best_s - rank;
        live = wanted > 0 && (wanted == best_a - x || rand_range(1, best_a - x) <= wanted);
      end else if (x == best_a) begin
        live = 1;
      end else begin
        live = rand_range(0, 99) < ((rank < model.S) ? after_percent : 20);
      end
      if (live) begin
        codes[7 * x +: 7] = (rank < model.S) ? sweep_code(x, rank) : 7'(rand_range(1, 127));
        rank++;
      end
    end
    sweep_dense++;
    return codes;
  endfunction

  function automatic logic [671:0] sweep_crossing(int n);
    if (!sweep_pattern.exists(n)) begin
      sweep_pattern[n] = '0;
      if (n % 2 == 0 && model.occupancy() < sweep_occ_limit) sweep_pattern[n] = sweep_plan();
      if (sweep_pattern.exists(n - 16)) sweep_pattern.delete(n - 16);
    end
    return sweep_pattern[n];
  endfunction

  function automatic logic [31:0] make_word(int k, int n, int tag);
    logic [31:0] w;
    int prof = link_profile[k];
    if (full_every > 0) prof = (n % full_every != 0) ? P_ZERO : ((n / full_every) % 8 == 0) ? P_MAX : P_FULL;
    if (sweep_on) begin
      logic [671:0] codes = sweep_crossing(n);
      w[31:28] = tag[3:0];
      w[27:0] = codes[28 * k +: 28];
      return w;
    end
    w[31:28] = tag[3:0];
    for (int c = 0; c < 4; c++) w[7 * c +: 7] = make_code(prof, n);
    return w;
  endfunction

  function automatic int newer_tag(int n);
    int t4 = n & 15;
    if (n % 4 == 3) return (t4 + 1) & 15;
    for (int b = 1; b < 4; b++) if (!t4[b]) return t4 | (1 << b);
    return (t4 + 2) & 15;
  endfunction

  // values for the coming edge, core_edges + 1
  function automatic void drive_links();
    int e = core_edges + 1;
    for (int k = 0; k < 24; k++) begin
      bit v = 0;
      logic [31:0] w = $urandom;
      if (traffic_on && link_mode[k] == SCRIPT) begin
        if (script_edge.size() > 0 && script_edge[0] == e) begin
          v = 1;
          w = make_word(k, 0, script_tag[0]);
          void'(script_edge.pop_front());
          void'(script_tag.pop_front());
        end
      end else if (traffic_on && link_mode[k] != DEAD) begin
        int d = e - traffic_base - link_offset[k];
        if (d >= 0) begin
          int n = d / 3;
          int ph = d % 3;
          if (n >= link_first[k] && n < link_last[k] && !(n >= gap_from[k] && n < gap_to[k])) begin
            int tag = (traffic_tag0 + n + link_shift[k]) & 15;
            if (ph == 0) begin
              v = !(link_mode[k] == SWAP && n == event_at[k] + 1);
              case (link_mode[k])
                WRONG: tag = $urandom % 16;
                NEWTAG: tag = newer_tag(traffic_tag0 + n);
                FAULTY: tag = 7;
                default: ;
              endcase
              w = make_word(k, n, tag);
            end else if (ph == 1 && link_mode[k] == FAULTY && n % 2 == 0) begin
              v = 1;
              w = make_word(k, n, 8);
            end else if (ph == 1 && link_mode[k] == DUP) begin
              v = 1;
              w = make_word(k, n, tag);
            end else if (ph == 1 && (link_mode[k] == EXTRA || link_mode[k] == SWAP) && n + 1 == event_at[k]) begin
              // two edges before the word of event_at, a word tagged for the crossing after it
              v = 1;
              w = make_word(k, n + 2, (tag + 2) & 15);
            end
          end
        end
      end
      link_data[k] = w;
      link_valid[k] = v;
    end
  endfunction

  function automatic void links_all(int mode, int prof);
    for (int k = 0; k < 24; k++) begin
      link_mode[k] = mode;
      link_profile[k] = prof;
      link_first[k] = 0;
      link_last[k] = 1 << 30;
      gap_from[k] = 0;
      gap_to[k] = 0;
      link_shift[k] = 0;
    end
  endfunction

  // offsets from the reference word, inside the window of a delay d
  function automatic void spread_offsets(int ref_link, int d);
    for (int k = 0; k < 24; k++) link_offset[k] = rand_range(d - 5, d);
    link_offset[ref_link] = 0;
  endfunction

  function automatic int crossing_now();
    return (core_edges - traffic_base) / 3;
  endfunction

  task automatic start_schedule(int lead);
    traffic_base = core_edges + lead;
    traffic_tag0 = $urandom % 16;
    for (int k = 0; k < 24; k++) begin
      link_first[k] = 0;
      link_last[k] = 1 << 30;
    end
    traffic_on = 1;
  endtask

  task automatic crossings(int n);
    repeat (3 * n) @(negedge clk_core);
  endtask

  task automatic wait_lock(int limit);
    int t0 = core_edges;
    while (!model.locked && core_edges - t0 < limit) @(negedge clk_core);
    if (!model.locked) begin
      $display("MISMATCH bench: the model did not lock within %0d cycles", limit);
      model.errors++;
    end
  endtask

  // FRAME MONITOR
  int header_first_edge = -1, header_first_count = 0, header_last_edge = -1, header_last_count = 0;
  int header_total = 0, header_wrap = 0, header_prev_count = -1;
  bit measure_on = 0;

  function automatic void monitor_frames();
    if (!frame_strobe || !rst_core_n || !measure_on) return;
    for (int x = 0; x < 6; x++) begin
      logic [31:0] w = frame_data[32 * x +: 32];
      if (w[31]) begin
        int c = w[11:0];
        if (header_prev_count >= 0 && c < header_prev_count) header_wrap += 4096;
        header_prev_count = c;
        if (header_first_edge < 0) begin header_first_edge = core_edges; header_first_count = c; end
        header_last_edge = core_edges;
        header_last_count = c + header_wrap;
        header_total++;
      end
    end
  endfunction

  // RING MASTER
  typedef struct {
    int hop;
    int cmd;
    int addr;
    int data;
    int status;
    int sent_at;
  } ring_packet_t;

  ring_packet_t burst[$];

  task automatic ring_burst(int gap);
    bit aborted = 0;
    foreach (burst[i]) begin
      int b[6];
      b[0] = burst[i].hop; b[1] = burst[i].cmd; b[2] = burst[i].addr;
      b[3] = (burst[i].data >> 8) & 255; b[4] = burst[i].data & 255; b[5] = 0;
      for (int j = 0; j < 6; j++) begin
        @(negedge clk_ring);
        if (!rst_ring_n) aborted = 1;
        if (aborted) break;
        ring_in_data = b[j];
        ring_in_strobe = 1;
        if (j == 0) burst[i].sent_at = ring_edges + 1;
      end
      if (aborted) break;
      repeat (gap) begin
        @(negedge clk_ring);
        ring_in_data = $urandom;
        ring_in_strobe = 0;
      end
    end
    @(negedge clk_ring);
    ring_in_data = $urandom;
    ring_in_strobe = 0;
    if (aborted) begin
      foreach (burst[i]) burst[i].status = -1;
      return;
    end
    // replies leave eight edges after their bytes
    while (ring_edges < burst[burst.size() - 1].sent_at + 14) @(negedge clk_ring);
    foreach (burst[i]) begin
      int s = burst[i].sent_at + 8;
      if (ring_seen[(s + 5) & 1023][8]) begin
        burst[i].data = {ring_seen[(s + 3) & 1023][7:0], ring_seen[(s + 4) & 1023][7:0]};
        burst[i].status = ring_seen[(s + 5) & 1023][7:0];
      end else begin
        burst[i].status = -1;
      end
    end
  endtask

  function automatic void queue_access(int hop, bit write, int addr, int data);
    ring_packet_t p;
    p.hop = hop;
    p.cmd = write ? 1 : 0;
    p.addr = addr;
    p.data = data;
    p.status = -1;
    p.sent_at = 0;
    burst.push_back(p);
  endfunction

  task automatic ring_write(int addr, int data);
    burst.delete();
    queue_access(0, 1, addr, data);
    ring_burst(0);
  endtask

  task automatic ring_read(int addr, output int data);
    burst.delete();
    queue_access(0, 0, addr, 0);
    ring_burst(0);
    data = burst[0].data;
  endtask

  task automatic write_all_thresholds(int level);
    burst.delete();
    for (int k = 0; k < 48; k++) queue_access(0, 1, 8'h40 + k, (level << 8) | level);
    ring_burst(0);
    threshold_level = level;
  endtask

  // SETUP
  task automatic reset_both();
    rst_core_n = 0;
    rst_ring_n = 0;
    #400.0;
    clear_of_edges();
    rst_core_n = 1;
    rst_ring_n = 1;
    repeat (4) @(negedge clk_ring);
  endtask

  task automatic read_size();
    int id;
    ring_read(8'h00, id);
    if (id[15:8] != 8'h7C || id[5:0] < 12 || id[5:0] > 48) begin
      $display("MISMATCH bench: ID reads %04h", id);
      model.errors++;
      model.set_s(40);
    end else begin
      model.set_s(id[5:0]);
      $display("ID %04h: S = %0d, W = %0d", id, model.S, model.W);
    end
  endtask

  // CONFIGURE A LOCK: with the links silent, write the delay and reference link
  task automatic configure_lock(int ref_link, int d);
    burst.delete();
    queue_access(0, 1, 8'h03, ref_link);
    queue_access(0, 1, 8'h04, d);
    ring_burst(0);
  endtask

  // RUNS
  task automatic run_workload();
    int d = 1;
    configure_lock(0, d);
    write_all_thresholds(40);
    links_all(NORMAL, P_RAND);
    survive_percent = 55;
    spread_offsets(0, d);
    measure_on = 1;
    start_schedule(12);
    wait_lock(200);
    crossings(3300);
    $display("workload: peak occupancy seen %0d", peak_occ);
    links_all(NORMAL, P_ZERO);
    crossings(900);
    measure_on = 0;
    if (header_total > 1 && header_last_count > header_first_count)
      $display("FIGURE cycles_per_crossing %0.3f",
               real'(header_last_edge - header_first_edge) / real'(header_last_count - header_first_count));
    else begin
      $display("MISMATCH bench: no headers to measure throughput");
      model.errors++;
    end
    $display("workload: %0d headers from release count %0d to %0d", header_total, header_first_count, header_last_count);
    if (header_total != header_last_count - header_first_count + 1) begin
      $display("MISMATCH bench: %0d headers seen for %0d crossings", header_total, header_last_count - header_first_count + 1);
      model.errors++;
    end
  endtask

  int peak_occ = 0;
  always @(negedge clk_core) if (model.occupancy() > peak_occ) peak_occ = model.occupancy();

  task automatic run_latency();
    write_all_thresholds(30);
    for (int d = 0; d < 4; d++) begin
      int early = rand_range(1, 23);
      int late = rand_range(1, 23);
      traffic_on = 0;
      crossings(8);
      configure_lock(0, d);
      links_all(NORMAL, P_RAND);
      survive_percent = 6;
      spread_offsets(0, d);
      link_offset[late] = d;
      if (early != late) link_offset[early] = d - 5;
      start_schedule(12);
      wait_lock(200);
      crossings(60);
      $display("latency: D = %0d, empty-buffer latency %0d to %0d over %0d packets", d, model.lat_min,
               model.lat_max, model.lat_count);
    end
    traffic_on = 0;
    crossings(10);
  endtask

  task automatic run_sparse();
    int d = 2;
    configure_lock(5, d);
    write_all_thresholds(20);
    burst.delete();
    queue_access(0, 1, 8'h40, 16'h7F7F);  // cells 0 and 1 off
    queue_access(0, 1, 8'h6F, 16'h7F14);  // cell 95 off
    ring_burst(0);
    links_all(NORMAL, P_ALT);
    survive_percent = 8;
    spread_offsets(5, d);
    start_schedule(12);
    wait_lock(200);
    crossings(400);
    $display("sparse: %0d packets with energy and no survivor", model.energy_only);
  endtask

  task automatic check_link_err(string when);
    int lo, hi;
    ring_read(8'h0B, lo);
    ring_read(8'h0C, hi);
    $display("%s: LINK_ERR %06h", when, (hi << 16) | lo);
  endtask

  task automatic run_links();
    int d = 2;
    configure_lock(0, d);
    write_all_thresholds(10);
    links_all(NORMAL, P_RAND);
    survive_percent = 10;
    spread_offsets(0, d);
    link_mode[7] = DEAD;
    link_offset[9] = d;                        // last edge of its window
    link_offset[10] = d + 1;                   // one edge too late
    link_offset[11] = d - 6;                   // one edge too early
    link_mode[13] = WRONG;
    link_mode[17] = NEWTAG;
    link_mode[19] = DUP;
    start_schedule(12);
    wait_lock(200);
    crossings(150);
    check_link_err("faulty links");
    burst.delete();
    queue_access(0, 1, 8'h0B, 16'hFFFF);
    queue_access(0, 1, 8'h0C, 16'h00FF);
    ring_burst(0);
    crossings(20);
    check_link_err("after clearing");

    // healed links report nothing new
    for (int k = 0; k < 24; k++) link_mode[k] = NORMAL;
    spread_offsets(0, d);
    crossings(6);
    burst.delete();
    queue_access(0, 1, 8'h0B, 16'hFFFF);
    queue_access(0, 1, 8'h0C, 16'h00FF);
    ring_burst(0);
    crossings(60);
    check_link_err("healed");
    $display("links: empty-buffer latency %0d to %0d over %0d packets", model.lat_min, model.lat_max, model.lat_count);
  endtask

  task automatic run_lock();
    int status;
    int d = 1;
    // a faulty default reference link keeps the timer unlocked
    links_all(NORMAL, P_RAND);
    survive_percent = 4;
    write_all_thresholds(25);
    spread_offsets(3, d);
    link_mode[0] = FAULTY;
    start_schedule(12);
    link_first[3] = 1 << 30;
    crossings(30);
    ring_read(8'h02, status);
    if (model.locks != 0) begin $display("MISMATCH bench: model locked on a faulty link"); model.errors++; end

    // lock to link 3
    configure_lock(3, d);
    link_first[3] = crossing_now() + 3;
    wait_lock(300);
    crossings(40);
    ring_read(8'h02, status);

    // relock by CONTROL, searching on link 4 which is silent until the reply is back
    configure_lock(4, 2);
    link_last[4] = crossing_now() + 1;
    crossings(3);
    ring_write(8'h01, 1);
    crossings(8);
    spread_offsets(4, 2);
    link_offset[0] = 0;
    begin
      int keep0 = link_mode[0];
      traffic_base = core_edges + 20 + rand_range(0, 2);
      traffic_tag0 = $urandom % 16;
      for (int k = 0; k < 24; k++) begin link_first[k] = 0; link_last[k] = 1 << 30; end
      link_mode[0] = keep0;
    end
    wait_lock(300);
    crossings(40);
    ring_read(8'h02, status);

    // three missing reference words keep the lock, four drop it
    gap_from[4] = crossing_now() + 2;
    gap_to[4] = gap_from[4] + 3;
    crossings(30);
    if (model.unlocks != 1) begin
      $display("MISMATCH bench: three missing reference words changed the lock");
      model.errors++;
    end
    link_last[4] = crossing_now() + 1;
    crossings(12);
    ring_read(8'h02, status);

    // relock on a broken then clean reference pattern, in a new phase
    begin
      int base = core_edges + 90 + rand_range(0, 2);
      int tag0 = $urandom % 16;
      // two cycles apart, four cycles apart, then a gap, one and two cycles apart, a skipped tag
      int rel_e[17] = '{-60, -57, -55, -52, -45, -42, -38, -35, -33, -30, -27, -21, -20, -18, -15, -12, -9};
      int rel_t[17] = '{-20, -19, -18, -17, -14, -13, -12, -11, -11, -10, -9, -7, -6, -5, -4, -2, -1};
      script_edge.delete();
      script_tag.delete();
      for (int i = 0; i < 17; i++) begin
        script_edge.push_back(base + rel_e[i]);
        script_tag.push_back((tag0 + rel_t[i] + 32) & 15);
      end
      link_mode[4] = SCRIPT;
      while (core_edges < base - 3) @(negedge clk_core);
      link_mode[4] = NORMAL;
      traffic_base = base;
      traffic_tag0 = tag0;
      for (int k = 0; k < 24; k++) begin link_first[k] = 0; link_last[k] = 1 << 30; end
    end
    wait_lock(300);
    crossings(40);
    ring_read(8'h02, status);
    check_link_err("lock");

    // a reference link above 23 names no link, so the search never ends
    configure_lock(25, 0);
    ring_write(8'h01, 1);
    crossings(40);
    ring_read(8'h02, status);
    if (model.locked) begin $display("MISMATCH bench: the model locked on link 25"); model.errors++; end
    $display("lock: %0d locks, %0d unlocks, %0d optional packets not released", model.locks, model.unlocks,
             model.optional_dropped);
  endtask

  // RESETS
  int rise_rcyc = 0;

  task automatic pulse_resets(int which, int at_edge);
    while (ring_edges < at_edge - 1) @(negedge clk_ring);
    #(50.0 + real'(rand_range(5, 90)));
    clear_of_edges();
    if (which != 1) rst_core_n = 0;
    if (which != 0) rst_ring_n = 0;
    #300.0;
    clear_of_edges();
    rst_core_n = 1;
    rst_ring_n = 1;
    rise_rcyc = ring_edges;
  endtask

  task automatic run_resets();
    int value;
    links_all(NORMAL, P_RAND);
    survive_percent = 3;
    spread_offsets(0, 0);
    start_schedule(12);
    wait_lock(200);
    for (int which = 0; which < 3; which++) begin
      for (int pass = 0; pass < ((which == 0) ? 4 : 1); pass++) begin
        for (int off = 0; off < 14; off++) begin
          int v = rand_range(1, 4095);
          int w = rand_range(1, 4095);
          // the third pass meets the core reset with bad addresses, the fourth
          // with threshold reads and writes of the reset value
          bit write = (pass == 0) || (pass >= 2 && off % 2 == 1);
          int addr = (pass < 2) ? 8'h07 : (pass == 3) ? 8'h40 + rand_range(0, 47) : write ? 8'h00 : rand_range(8'h0E, 8'h3F);
          crossings(rand_range(0, 4));
          ring_read(8'h07, value);
          @(negedge clk_ring);
          fork
            begin
              burst.delete();
              queue_access(0, write, addr, (pass == 3) ? 0 : v);
              ring_burst(0);
            end
            pulse_resets(which, ring_edges + 2 + off);
          join
          // the first handled cycle after the reset
          if (which != 0) while (ring_edges < rise_rcyc + 1) @(negedge clk_ring);
          burst.delete();
          queue_access(0, 1, 8'h07, w);
          queue_access(0, 0, 8'h07, 0);
          queue_access(0, 0, 8'h00, 0);
          queue_access(0, 0, 8'h03, 0);
          queue_access(0, 0, 8'h08, 0);
          queue_access(0, 0, 8'h0A, 0);
          queue_access(0, 0, 8'h40 + off, 0);
          ring_burst(0);
          repeat (4) @(negedge clk_ring);
          ring_read(8'h07, value);
          if (which != 1) wait_lock(300);
        end
      end
    end
  endtask

  // FULL
  task automatic run_full();
    int d = 0;
    configure_lock(2, d);
    links_all(NORMAL, P_ZERO);
    threshold_level = 0;
    spread_offsets(2, d);
    start_schedule(12);
    wait_lock(200);

    // every cell into every record slot, with an empty buffer
    for (int a = 0; a < 96; a++) for (int s = 0; s < 48; s++) sweep_seen[a][s] = (s <= a && s < model.S) ? 14'd0 : 14'h3FFF;
    crossings(4);
    sweep_on = 1;
    begin
      int first = crossing_now();
      for (int i = 0; i < 100 && sweep_open() > 0; i++) crossings(30);
      sweep_on = 0;
      $display("full: slot sweep of %0d dense crossings in %0d, %0d pairs of cell and slot left open", sweep_dense,
               crossing_now() - first, sweep_open());
    end
    crossings(20);

    full_every = 5;
    crossings(200);
    full_every = 0;
    links_all(NORMAL, P_FULL);
    crossings(80);
    links_all(NORMAL, P_ZERO);
    crossings(300);
  endtask

  // MASKS
  task automatic quiet(int lo, int hi, bit on);
    for (int k = lo; k <= hi; k++) link_profile[k] = on ? P_ZERO : P_RAND;
  endtask

  task automatic run_masks();
    int value;
    int d = 3;
    configure_lock(20, d);
    write_all_thresholds(30);
    links_all(NORMAL, P_RAND);
    survive_percent = 12;
    spread_offsets(20, d);
    start_schedule(12);
    wait_lock(200);
    crossings(40);

    // one group
    quiet(6, 11, 1);
    crossings(4);
    ring_write(8'h05, 16'h0FC0);
    crossings(8);
    quiet(6, 11, 0);
    crossings(40);

    // threshold write to the gated group, mid-traffic, and reads of the gated
    // group and of a running one
    burst.delete();
    queue_access(0, 1, 8'h4E, 16'h0505);
    queue_access(0, 0, 8'h4E, 0);
    queue_access(0, 0, 8'h40 + rand_range(0, 11), 0);
    queue_access(0, 0, 8'h4C + rand_range(0, 11), 0);
    queue_access(0, 0, 8'h4E, 0);
    ring_burst(0);
    crossings(20);

    // three groups
    quiet(0, 5, 1);
    quiet(12, 17, 1);
    crossings(4);
    burst.delete();
    queue_access(0, 1, 8'h05, 16'hFFFF);
    queue_access(0, 1, 8'h06, 16'h0003);
    ring_burst(0);
    crossings(8);
    quiet(0, 17, 0);
    crossings(40);

    // one link changes mask under sub-threshold traffic
    link_profile[21] = P_SUB;
    crossings(4);
    ring_write(8'h06, 16'h0023);
    crossings(12);
    ring_write(8'h06, 16'h0003);
    crossings(12);
    link_profile[21] = P_RAND;

    // all unmasked again
    quiet(0, 17, 1);
    crossings(4);
    burst.delete();
    queue_access(0, 1, 8'h05, 16'h0000);
    queue_access(0, 1, 8'h06, 16'h0000);
    ring_burst(0);
    crossings(8);
    quiet(0, 17, 0);
    crossings(40);
    check_link_err("masks");
  endtask

  // TRUNCATION
  task automatic calm_write(int t1, int l1, int t2, int l2, int drain_to);
    for (int k = 0; k < 24; k++) link_profile[k] = P_ZERO;
    crossings(8);
    while (model.occupancy() > drain_to) crossings(1);
    burst.delete();
    queue_access(0, 1, 8'h07, t1);
    queue_access(0, 1, 8'h08, l1);
    queue_access(0, 1, 8'h09, t2);
    queue_access(0, 1, 8'h0A, l2);
    ring_burst(0);
    crossings(8);
    for (int k = 0; k < 24; k++) link_profile[k] = P_VAR;
  endtask

  task automatic run_trunc();
    int value;
    int d = 1;
    configure_lock(0, d);
    links_all(NORMAL, P_VAR);
    threshold_level = 0;
    spread_offsets(0, d);
    start_schedule(12);
    wait_lock(200);

    // default limits, settling above OCC_T2
    for (int i = 0; i < 5; i++) begin
      crossings(50);
      ring_read(8'h0D, value);
      $display("trunc: OCCUPANCY read %0d, model now %0d", value, model.occupancy());
    end

    // first threshold alone, a cap below one packet a crossing
    calm_write(1000, 8, 4095, 0, 800);
    crossings(300);
    ring_read(8'h0D, value);

    // a first cap above S, a second cap of zero
    calm_write(1500, 50, 2000, 0, 3072);
    crossings(300);
    ring_read(8'h0D, value);

    // no occupancy caps, the free space alone
    calm_write(4095, 24, 4095, 8, 3072);
    crossings(700);
    ring_read(8'h0D, value);
    $display("trunc: %0d truncated packets, model occupancy %0d", model.trunc_seen, model.occupancy());

    // the links stop, the timer unlocks on the missing reference and relocks over a full buffer
    traffic_on = 0;
    crossings(24);
    $display("trunc: relock with %0d words left in the buffer", model.occupancy());
    spread_offsets(0, d);
    start_schedule(12);
    wait_lock(200);
    crossings(60);
    $display("trunc: %0d words left after the relock", model.occupancy());
  endtask

  // RING
  task automatic run_ring();
    int reset_value[int];
    int written[int];
    int value;
    int addrs[$];
    for (int a = 0; a <= 8'h0D; a++) addrs.push_back(a);
    for (int a = 8'h40; a <= 8'h6F; a++) addrs.push_back(a);

    // reset values
    burst.delete();
    foreach (addrs[i]) queue_access(0, 0, addrs[i], $urandom & 16'hFFFF);
    ring_burst(0);

    // every writable register, then read back
    burst.delete();
    foreach (addrs[i]) begin
      int a = addrs[i];
      int v = $urandom & 16'hFFFF;
      if (a == 8'h03) v = (v & 16'hFFE0) | rand_range(0, 23);
      if (a == 8'h01) v = v & 16'hFFFE;
      queue_access(0, 1, a, v);
    end
    ring_burst(0);
    burst.delete();
    foreach (addrs[i]) queue_access(0, 0, addrs[i], $urandom & 16'hFFFF);
    ring_burst(0);

    // CONTROL and the clear-on-write registers
    ring_write(8'h01, 16'h0001);
    ring_write(8'h01, 16'h0000);
    ring_write(8'h0B, 16'hFFFF);
    ring_write(8'h0C, 16'hFFFF);
    ring_read(8'h01, value);

    // bad addresses
    burst.delete();
    for (int i = 0; i < 24; i++) begin
      int a;
      case (i % 4)
        0: a = rand_range(8'h0E, 8'h3F);
        1: a = rand_range(8'h70, 8'hFF);
        2: a = (i < 12) ? 8'h0E : 8'hFF;
        default: a = (i < 12) ? 8'h3F : 8'h70;
      endcase
      queue_access(0, i % 2, a, $urandom & 16'hFFFF);
    end
    ring_burst(0);

    // good and bad addresses in turn, so no status is left over from the access before
    burst.delete();
    for (int i = 0; i < 16; i++) begin
      bit write = (i / 2) % 2;
      int a = (i % 2 == 0) ? rand_range(8'h04, 8'h0A) : (write ? 8'h02 : rand_range(8'h70, 8'hFF));
      if (i % 2 == 0 && !write) a = addrs[rand_range(0, addrs.size() - 1)];
      queue_access(0, write, a, $urandom & 16'hFFFF);
    end
    ring_burst(0);

    // back to back, to this module and to others, with other command bits
    for (int round = 0; round < 4; round++) begin
      burst.delete();
      for (int i = 0; i < 20; i++) begin
        ring_packet_t p;
        p.hop = ($urandom % 3 == 0) ? 0 : rand_range(1, 255);
        p.addr = addrs[rand_range(0, addrs.size() - 1)];
        if ($urandom % 5 == 0) p.addr = rand_range(0, 255);
        p.cmd = $urandom & 8'hFF;
        p.data = $urandom & 16'hFFFF;
        p.status = -1;
        burst.push_back(p);
      end
      ring_burst(round % 2);
    end

    // threshold writes to every group with its clock stopped, then reads of
    // every pair right after a write elsewhere, with the clocks running
    burst.delete();
    queue_access(0, 1, 8'h05, 16'hFFFF);
    queue_access(0, 1, 8'h06, 16'h00FF);
    ring_burst(0);
    for (int g = 0; g < 4; g++) begin
      int pair = 8'h40 + 12 * g + rand_range(0, 11);
      burst.delete();
      queue_access(0, 1, pair, $urandom & 16'hFFFF);
      queue_access(0, 0, 8'h00, 0);
      queue_access(0, 0, pair, 0);
      ring_burst(rand_range(0, 1));
    end
    burst.delete();
    queue_access(0, 1, 8'h05, 16'h0000);
    queue_access(0, 1, 8'h06, 16'h0000);
    ring_burst(0);
    for (int k = 0; k < 48; k++) begin
      int other = 8'h40 + (k + rand_range(1, 47)) % 48;
      burst.delete();
      queue_access(0, 1, other, $urandom & 16'hFFFF);
      queue_access(0, 0, 8'h40 + k, 0);
      queue_access(0, 0, 8'h0D, 0);
      queue_access(0, 0, 8'h40 + k, 0);
      ring_burst(rand_range(0, 1));
    end

    // every pair of every group read with all groups gated, each read right
    // after a write elsewhere and again after its own write
    burst.delete();
    queue_access(0, 1, 8'h05, 16'hFFFF);
    queue_access(0, 1, 8'h06, 16'h00FF);
    ring_burst(0);
    for (int k = 0; k < 48; k++) begin
      int pair = 8'h40 + (k * 7) % 48;
      int other = 8'h40 + ((k * 7) % 48 + rand_range(1, 47)) % 48;
      int neighbour = 8'h40 + 12 * (((k * 7) % 48) / 12) + ((k * 7) % 48 + rand_range(1, 11)) % 12;
      burst.delete();
      queue_access(0, 1, other, $urandom & 16'hFFFF);
      queue_access(0, 0, pair, 0);
      queue_access(0, 1, pair, $urandom & 16'hFFFF);
      queue_access(0, 0, neighbour, 0);
      queue_access(0, 0, pair, 0);
      ring_burst(rand_range(0, 1));
    end

    // a write to one group leaves the others alone
    burst.delete();
    for (int k = 0; k < 48; k++) queue_access(0, 0, 8'h40 + k, 0);
    ring_burst(0);
    burst.delete();
    queue_access(0, 1, 8'h05, 16'h0000);
    queue_access(0, 1, 8'h06, 16'h0000);
    for (int k = 0; k < 48; k++) queue_access(0, 0, 8'h40 + k, 0);
    ring_burst(0);

    // partial packets restart the byte count; one cut after byte 4 still writes
    for (int len = 1; len <= 5; len++) begin
      int bytes[5] = '{0, 1, 8'h07, len, 8'h5A};
      for (int j = 0; j < len; j++) begin
        @(negedge clk_ring);
        ring_in_data = bytes[j];
        ring_in_strobe = 1;
      end
      @(negedge clk_ring);
      ring_in_data = $urandom;
      ring_in_strobe = 0;
      repeat (rand_range(0, 3)) @(negedge clk_ring);
      ring_read(8'h07, value);
    end
    repeat (20) @(negedge clk_ring);
  endtask

  // LINK ORDER
  task automatic run_link_order();
    write_all_thresholds(20);
    for (int d = 0; d < 4; d++) begin
      traffic_on = 0;
      crossings(8);
      configure_lock(0, d);
      links_all(NORMAL, P_RAND);
      survive_percent = 5;
      for (int k = 1; k < 24; k++) link_offset[k] = d;
      link_offset[0] = 0;
      start_schedule(12);
      wait_lock(200);
      crossings(4);

      // clear the errors of the last unlock
      burst.delete();
      queue_access(0, 1, 8'h0B, 16'hFFFF);
      queue_access(0, 1, 8'h0C, 16'h00FF);
      ring_burst(0);

      // one link sends an early word of the next crossing, another swaps two words
      for (int round = 0; round < 3; round++) begin
        int extra = rand_range(1, 23);
        int swap = 1 + (extra + rand_range(0, 21)) % 23;
        link_mode[extra] = EXTRA;
        link_mode[swap] = SWAP;
        event_at[extra] = crossing_now() + 4 + rand_range(0, 2);
        event_at[swap] = crossing_now() + 4 + rand_range(0, 2);
        crossings(24);
        link_mode[extra] = NORMAL;
        link_mode[swap] = NORMAL;
        $display("link_order: D = %0d, extra word on link %0d at crossing %0d, swap on link %0d at crossing %0d, %0d mismatches so far",
                 d, extra, event_at[extra], swap, event_at[swap], model.errors);
      end

      // only the links with an extra word have a second word with one tag
      burst.delete();
      queue_access(0, 0, 8'h0B, 0);
      queue_access(0, 0, 8'h0C, 0);
      ring_burst(0);
      $display("link_order: D = %0d, LINK_ERR %06h", d, (burst[1].data << 16) | burst[0].data);
    end
    traffic_on = 0;
    crossings(10);
  endtask

  // REF_LINK WRITE AT THE LOCK EDGE
  // The write is aimed at edge A, the fourth clk_core edge after the clk_ring
  // edge that follows byte 4. The lock edge is swept from A - 2 to A + 2, so
  // that one trial meets it even when the synchronizer resolves an edge late.
  task automatic run_ref_write();
    int old_ref = 6;
    int new_ref = 17;
    int outcome[int];
    write_all_thresholds(20);
    burst.delete();
    queue_access(0, 1, 8'h05, ~((1 << old_ref) | (1 << new_ref)) & 16'hFFFF);
    queue_access(0, 1, 8'h06, (~((1 << old_ref) | (1 << new_ref)) >> 16) & 16'h00FF);
    ring_burst(0);
    links_all(DEAD, P_RAND);
    survive_percent = 30;
    for (int trial = 0; trial < 10; trial++) begin
      int d = (trial < 5) ? 1 : 3;
      int offset = trial % 5 - 2;
      int unlocks, released, forks, old_locks;
      real ring_edge, first_ns;
      int edge_a, lock_at;
      traffic_on = 0;
      crossings(8);
      while (model.occupancy() > 0) crossings(1);
      configure_lock(old_ref, d);

      // byte 4 is sampled 550 ns after this falling edge
      @(negedge clk_ring);
      ring_edge = $realtime + 650.0;
      edge_a = int'($floor(((ring_edge - 0.001) / half_ns + 1.0) / 2.0)) + 1;
      first_ns = 0.001 + half_ns * (2 * edge_a - 1);
      edge_a += 3;
      lock_at = edge_a + offset;

      // the old link's fourth word at lock_at, the new link one edge behind with tags eight apart
      link_mode[old_ref] = NORMAL;
      link_mode[new_ref] = NORMAL;
      link_offset[old_ref] = 0;
      link_offset[new_ref] = 1;
      link_shift[new_ref] = 8;
      traffic_base = lock_at - 9;
      traffic_tag0 = $urandom % 16;
      for (int k = 0; k < 24; k++) begin link_first[k] = 0; link_last[k] = 1 << 30; end
      link_first[new_ref] = 3;
      traffic_on = 1;
      unlocks = model.unlocks;
      released = model.packets_released;
      forks = model.forks_old + model.forks_new;
      old_locks = model.forks_old;
      burst.delete();
      queue_access(0, 1, 8'h03, new_ref);
      ring_burst(0);
      crossings(30);
      outcome[trial] = model.forks_old - old_locks;
      $display("ref_write: D = %0d, lock %0d edges after edge A (edge %0d, first clk_core edge %0.3f ns after the clk_ring edge), %s, %0d mismatches so far",
               d, offset, edge_a, first_ns - ring_edge,
               (outcome[trial] != 0) ? "locked on the old link" : "searched on the new link", model.errors);
      if (model.unlocks != unlocks || model.packets_released - released < 20) begin
        $display("MISMATCH bench: trial %0d released %0d crossings with %0d unlocks", trial,
                 model.packets_released - released, model.unlocks - unlocks);
        model.errors++;
      end
      if (model.forks_old + model.forks_new != forks + 1) begin
        $display("MISMATCH bench: trial %0d gave no lock on the old link to decide", trial);
        model.errors++;
      end
    end

    // A sweep with both outcomes has one write that acted at the lock edge itself.
    for (int sweep = 0; sweep < 2; sweep++) begin
      int kept = 0;
      for (int i = 0; i < 5; i++) kept += outcome[5 * sweep + i];
      if (kept == 0 || kept == 5) begin
        $display("MISMATCH bench: no write of the sweep met the lock edge (%0d of 5 locked on the old link)", kept);
        model.errors++;
      end
    end
    traffic_on = 0;
    crossings(10);
  endtask

  // WATCHDOG AND RESULT
  initial begin
    int limit_us = 2500;
    #1;
    if (test_name == "resets") limit_us = 4000;
    #(limit_us * 1000.0);
    $display("watchdog: %0d us without finishing", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int unknown = 0;
    for (int k = 0; k < 24; k++) begin
      link_data[k] = 0; link_mode[k] = NORMAL; link_offset[k] = 0; link_profile[k] = P_ZERO; link_first[k] = 0; link_last[k] = 1 << 30;
      link_shift[k] = 0; event_at[k] = -10;
    end
    #0.002;
    void'($urandom(seed * 7919 + test_name.len()));
    reset_both();
    read_size();
    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "sparse":   run_sparse();
      "links":    run_links();
      "lock":     run_lock();
      "resets":   run_resets();
      "full":     run_full();
      "masks":    run_masks();
      "trunc":    run_trunc();
      "ring":     run_ring();
      "link_order": run_link_order();
      "ref_write": run_ref_write();
      default: unknown = 1;
    endcase
    if (unknown) begin
      $display("unknown test %s", test_name);
      model.errors++;
    end
    if (model.lat_count > 0) begin
      $display("FIGURE empty_latency_cycles %0d", model.lat_max);
      if (model.lat_max > 18) begin
        $display("MISMATCH bench: empty-buffer latency %0d over 18", model.lat_max);
        model.errors++;
      end
    end
    $display("%s: %0d frames compared, %0d headers, %0d records, %0d packets released, %0d truncated, %0d with link error",
             test_name, model.frames_compared, model.headers_checked, model.records_checked, model.packets_released,
             model.trunc_seen, model.linkerr_seen);
    $display("%s: %0d ring replies checked (%0d done, %0d failed, %0d bad address, %0d lost in ring reset, %0d bound to fail)",
             test_name, model.replies_checked, model.replies_done, model.replies_failed, model.replies_bad,
             model.replies_lost, model.replies_strict);
    $display("%s: %0d mismatches, %0d ambiguous stimuli", test_name, model.errors, model.ambiguities);
    if (model.errors == 0 && model.frames_compared > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", model.errors);
    $finish;
  end

endmodule
