package tcc_model_pkg;

  // FIELD HELPERS
  function automatic int cell_value(int code);
    int e = (code >> 3) & 15;
    int m = code & 7;
    return (e == 0) ? m : ((8 + m) << (e - 1));
  endfunction

  function automatic int ceil_half(int x);
    return (x + 1) / 2;
  endfunction

  // PACKET IN THE OUTPUT STREAM
  class tcc_packet;
    int crossing;                       // index from the lock
    int tag;
    int slot;                           // edge at which its frame slot leaves
    int release_edge;
    int last_word_edge;
    int occ_seen;
    bit optional;                       // may be missing, released inside a relock window
    logic [31:0] words[$];
    logic [31:0] alt_head[$];           // other allowed values of header word 0
    logic [31:0] alt_sum[$];            // other allowed values of header word 1
  endclass

  // CROSSING WAITING FOR ITS PACKER EDGE
  class tcc_release;
    int crossing;
    int tag;
    int release_edge;
    int pack_edge;
    int slot;
    int count;
    int last_word_edge;
    bit optional;
    bit link_error;
    bit link_error_alt;                 // the other flag value is allowed too
    int sum;
    int sum_alt[$];
    int survivors[$];                   // records, address and code
    int survivors_old[$];               // with the thresholds before a pending write
  endclass

  // RING ACCESS
  class tcc_access;
    bit write;
    int addr;
    int data;
    int sent_hi;
    int sent_lo;
    int ring_edge;                      // edge sampling byte 4
    real time4;
    int core_a;
    int core_b;
    bit core_done;
    bit finalized;
    bit bad;
    bit may_done;
    bit may_fail;
    bit may_bad;
    bit reply_lost;
    bit must_fail;
    bit core_reset_seen;
    int old_value;
    bit old_alt_valid;
    int old_alt;
    // read expectation
    int exp_value;
    int exp_dc;
    bit exp_alt_valid;
    int exp_alt;
    bit exp_range;
    int range_lo;
    int range_hi;
    bit any_value;
    int obs_hi;
    int obs_lo;
    // accumulation in clk_core
    int err_or;
    int err_and;
    int occ_min;
    int occ_max;
    bit locked_or;
    bit locked_and;
  endclass

  class tcc_model;

    // SIZES
    int S = 40;
    int W = 8;
    bit s_known = 0;

    // REPORTING
    int errors = 0;
    int ambiguities = 0;
    int printed = 0;
    int frames_compared = 0;
    int headers_checked = 0;
    int packets_released = 0;
    int replies_checked = 0;
    int replies_done = 0;
    int replies_failed = 0;
    int replies_bad = 0;
    int replies_lost = 0;
    int replies_strict = 0;
    int records_checked = 0;
    int trunc_seen = 0;
    int linkerr_seen = 0;
    int lat_min = 1000000;
    int lat_max = -1;
    int lat_count = 0;
    int optional_dropped = 0;
    int energy_only = 0;
    bit strobe_pending = 1;
    int odd_intervals = 0;
    int verbose = 0;

    // CONFIGURATION REGISTERS
    int ref_link, rdelay;
    logic [23:0] mask, mask_prev;
    int occ_t1, occ_lim1, occ_t2, occ_lim2;
    int occ_prev[4];
    int thresh[96];
    int thresh_prev[96];
    logic [23:0] link_err, link_err_unc;
    int last_set_edge[24];

    // uncertainty windows, in clk_core edges
    int mask_unc_from = -1, mask_unc_to = -1;
    int thresh_unc_from = -1, thresh_unc_to = -1;
    int occ_unc_from = -1, occ_unc_to = -1;
    int lockcfg_unc_from = -1, lockcfg_unc_to = -1;
    int refcfg_unc_from = -1, refcfg_unc_to = -1;
    int relock_from = -1, relock_to = -1;

    // values at the last core reset, for reads that meet it
    int pre_reset[256];

    // register with an unresolved write
    int alt_addr = -1;
    int alt_value;

    // CROSSING TIMER
    int t = 0;                          // clk_core edges since time 0
    bit in_reset = 1;
    int since_reset = 0;
    bit locked = 0;
    int lock_edge, lock_tag, lock_d, lock_ref;
    int miss_count;
    int release_count;
    int search_count, search_edge, search_tag;
    int locks = 0;
    int unlocks = 0;

    // search on the REF_LINK before a write that may not have acted yet
    bit old_live = 0;
    bit new_seen;
    int ref_prev;
    int old_count, old_edge, old_tag;

    // A lock on the previous REF_LINK is held open until its first frame slot
    // shows whether the design took it. The model goes on as if the write had
    // acted first, and runs the recorded edges again if the frame says otherwise.
    bit fork_open = 0;
    int fork_edge, fork_tag, fork_ref, fork_decide, fork_stream;
    logic [23:0] fork_valid[$];
    logic [767:0] fork_words[$];
    int forks_old = 0;
    int forks_new = 0;
    bit snap_locked;
    int snap_lock_edge, snap_lock_tag, snap_lock_d, snap_lock_ref, snap_miss_count, snap_release_count;
    int snap_search_count, snap_search_edge, snap_search_tag, snap_locks, snap_unlocks;
    bit snap_accepted_valid[24][8];
    int snap_accepted_crossing[24][8];
    logic [31:0] snap_accepted_word[24][8];
    int snap_accepted_edge[24][8];
    tcc_release snap_pending[$];
    int snap_packets_released, snap_linkerr_seen, snap_trunc_seen, snap_energy_only;
    logic [23:0] snap_link_err, snap_link_err_unc;
    int snap_last_set_edge[24];
    int snap_slot_mode, snap_flex_end, snap_odd_this_lock;

    // accepted words, eight crossings deep
    bit accepted_valid[24][8];
    int accepted_crossing[24][8];
    logic [31:0] accepted_word[24][8];
    int accepted_edge[24][8];

    tcc_release pending[$];

    // BUFFER AND FRAMES
    tcc_packet stream[$];
    int read_word = 0;                  // words already read from stream[0]
    longint total_len = 0;
    longint total_read = 0;
    int slot_mode = 0;                  // 0 after reset, 1 strict, 2 lock alignment
    int next_slot = 0;
    int flex_end = 0;
    int last_strobe = -1;
    int odd_this_lock = 0;
    logic [191:0] frame_hold = '0;

    // RING
    bit ring_reset = 1;
    int ring_since = 0;
    int ring_e = 0;
    int history_data[16];
    bit history_strobe[16];
    int history_out[16];
    int history_kind[16];                  // 0 plain, 3 and 4 read data, 5 status
    tcc_access history_access[16];
    int byte_index = 0;
    int packet_hop, packet_command, packet_addr, packet_high;
    bit packet_addressed;
    tcc_access open_accesses[$];
    tcc_access last_access;
    real core_fall = -1e9, core_rise = -1e9, ring_fall = -1e9, ring_rise = -1e9;
    bit core_rst_level = 0, ring_rst_level = 0;

    function new();
      reset_registers();
      for (int i = 0; i < 16; i++) begin
        history_data[i] = 0; history_strobe[i] = 0; history_out[i] = 0; history_kind[i] = 0; history_access[i] = null;
      end
    endfunction

    // REPORTING
    function void mismatch(string what);
      errors++;
      if (printed < 40) begin
        $display("MISMATCH t=%0t core_edge=%0d ring_edge=%0d: %s", $realtime, t, ring_e, what);
        printed++;
      end
    endfunction

    function void ambiguous(string what);
      ambiguities++;
      errors++;
      if (printed < 40) begin
        $display("STIMULUS AMBIGUOUS core_edge=%0d: %s", t, what);
        printed++;
      end
    endfunction

    function void set_s(int s_value);
      S = s_value;
      W = (2 + ceil_half(S) + 2) / 3;
      s_known = 1;
    endfunction

    // REGISTER FILE
    function void reset_registers();
      ref_link = 0; rdelay = 0;
      mask = '0; mask_prev = '0;
      occ_t1 = 1536; occ_lim1 = 24; occ_t2 = 2560; occ_lim2 = 8;
      for (int i = 0; i < 96; i++) begin thresh[i] = 0; thresh_prev[i] = 0; end
      occ_prev[0] = occ_t1; occ_prev[1] = occ_lim1; occ_prev[2] = occ_t2; occ_prev[3] = occ_lim2;
      link_err = '0; link_err_unc = '0;
      for (int i = 0; i < 24; i++) last_set_edge[i] = -1000;
      mask_unc_from = -1; mask_unc_to = -1;
      thresh_unc_from = -1; thresh_unc_to = -1;
      occ_unc_from = -1; occ_unc_to = -1;
      lockcfg_unc_from = -1; lockcfg_unc_to = -1;
      refcfg_unc_from = -1; refcfg_unc_to = -1;
      old_live = 0;
      relock_from = -1; relock_to = -1;
      alt_addr = -1;
    endfunction

    function bit addr_exists(int a);
      return (a <= 8'h0D) || (a >= 8'h40 && a <= 8'h6F);
    endfunction

    function bit addr_writable(int a);
      return addr_exists(a) && a != 8'h00 && a != 8'h02 && a != 8'h0D;
    endfunction

    function int reg_read(int a);
      case (a)
        8'h00: return 16'h7C00 + S;
        8'h01: return 0;
        8'h02: return locked;
        8'h03: return ref_link;
        8'h04: return rdelay;
        8'h05: return mask[15:0];
        8'h06: return mask[23:16];
        8'h07: return occ_t1;
        8'h08: return occ_lim1;
        8'h09: return occ_t2;
        8'h0A: return occ_lim2;
        8'h0B: return link_err[15:0];
        8'h0C: return link_err[23:16];
        8'h0D: return occupancy();
        default: begin
          if (a >= 8'h40 && a <= 8'h6F) return thresh[2 * (a - 8'h40)] | (thresh[2 * (a - 8'h40) + 1] << 8);
          return 0;
        end
      endcase
    endfunction

    function int occupancy();
      return int'(total_len - total_read);
    endfunction

    // A write as performed by the register file, at clk_core edge t
    function void reg_write(int a, int d, int window_end);
      case (a)
        8'h01: if (d & 1) begin
          relock_from = t;
          relock_to = window_end;
        end
        8'h03: begin
          if (!locked && !old_live && (d & 31) != ref_link) begin
            old_live = 1;
            new_seen = 0;
            ref_prev = ref_link;
            old_count = search_count;
            old_edge = search_edge;
            old_tag = search_tag;
          end
          ref_link = d & 31;
          refcfg_unc_from = t;
          refcfg_unc_to = window_end;
        end
        8'h04: begin rdelay = d & 3; lockcfg_unc_from = t; lockcfg_unc_to = window_end; end
        8'h05, 8'h06: begin
          if (mask_unc_to < t) mask_prev = mask;
          if (a == 8'h05) mask[15:0] = d[15:0]; else mask[23:16] = d[7:0];
          mask_unc_from = t; mask_unc_to = window_end;
        end
        8'h07, 8'h08, 8'h09, 8'h0A: begin
          if (occ_unc_to < t) begin
            occ_prev[0] = occ_t1; occ_prev[1] = occ_lim1; occ_prev[2] = occ_t2; occ_prev[3] = occ_lim2;
          end
          if (a == 8'h07) occ_t1 = d & 12'hFFF;
          if (a == 8'h08) occ_lim1 = d & 6'h3F;
          if (a == 8'h09) occ_t2 = d & 12'hFFF;
          if (a == 8'h0A) occ_lim2 = d & 6'h3F;
          occ_unc_from = t; occ_unc_to = window_end;
        end
        8'h0B, 8'h0C: ;                 // applied when the window closes
        default: if (a >= 8'h40 && a <= 8'h6F) begin
          if (thresh_unc_to < t) for (int i = 0; i < 96; i++) thresh_prev[i] = thresh[i];
          thresh[2 * (a - 8'h40)] = d & 7'h7F;
          thresh[2 * (a - 8'h40) + 1] = (d >> 8) & 7'h7F;
          thresh_unc_from = t; thresh_unc_to = window_end;
        end
      endcase
    endfunction

    function void set_err(int k);
      bit masked_certain = mask[k] && mask_prev[k];
      bit unmasked_certain = !mask[k] && !mask_prev[k];
      bit in_window = (t >= mask_unc_from && t <= mask_unc_to + 9);
      bit in_relock = (t >= relock_from && t <= relock_to);
      if (!in_window) begin
        masked_certain = mask[k];
        unmasked_certain = !mask[k];
      end
      if (masked_certain) return;
      if (unmasked_certain && !in_relock) begin
        link_err[k] = 1;
        link_err_unc[k] = 0;
      end else if (!link_err[k] || link_err_unc[k]) begin
        link_err[k] = 1;
        link_err_unc[k] = 1;
      end
      last_set_edge[k] = t;
    endfunction

    // CORE RESET
    function void core_reset();
      for (int a = 0; a < 256; a++) pre_reset[a] = reg_read(a);
      reset_registers();
      in_reset = 1;
      since_reset = 0;
      locked = 0;
      search_count = 0;
      release_count = 0;
      miss_count = 0;
      pending.delete();
      stream.delete();
      read_word = 0;
      total_len = 0;
      total_read = 0;
      slot_mode = 0;
      strobe_pending = 1;
      last_strobe = -1;
      frame_hold = '0;
      for (int k = 0; k < 24; k++) for (int i = 0; i < 8; i++) accepted_valid[k][i] = 0;
      foreach (open_accesses[i]) open_accesses[i].core_reset_seen = 1;
      fork_open = 0;
    endfunction

    // LOCK SEARCH
    // A REF_LINK write moves the count to the new link from the word after the
    // write's edge, and the words already counted still count. The model knows
    // that edge only within the access window, so it counts on the new link at
    // once and keeps a second count on the previous link in old_step.
    function void search_step(logic [23:0] valid, logic [767:0] words);
      int r = ref_link;
      int tag;
      if (old_live) old_step(valid, words);
      if (r > 23) return;
      if (valid[r]) begin
        tag = words[32 * r + 28 +: 4];
        if (search_count > 0 && t - search_edge == 3 && tag == ((search_tag + 1) & 15))
          search_count++;
        else
          search_count = 1;
        search_edge = t;
        search_tag = tag;
        if (search_count == 4) begin
          if (t >= lockcfg_unc_from && t <= lockcfg_unc_to)
            ambiguous("lock taken while RELEASE_DELAY is being written");
          if (t >= refcfg_unc_from && t <= refcfg_unc_to && !(fork_open && t - 9 > fork_edge))
            ambiguous("lock taken while REF_LINK is being written");
          take_lock(tag, r);
        end
      end else if (search_count > 0 && t - search_edge >= 3) begin
        search_count = 0;
      end
    endfunction

    // the same count on the previous REF_LINK, while its write may not have acted
    function void old_step(logic [23:0] valid, logic [767:0] words);
      int tag;
      if (t > refcfg_unc_to || ref_prev > 23) begin
        old_live = 0;
        return;
      end
      if (ref_link <= 23 && valid[ref_link]) new_seen = 1;
      if (valid[ref_prev]) begin
        tag = words[32 * ref_prev + 28 +: 4];
        if (old_count > 0 && t - old_edge == 3 && tag == ((old_tag + 1) & 15)) old_count++;
        else old_count = 1;
        old_edge = t;
        old_tag = tag;
        if (old_count == 4) begin
          old_live = 0;
          if (new_seen) ambiguous("REF_LINK write meets words of both links");
          else if (stream.size() > 0) ambiguous("REF_LINK write meets a lock with packets in the buffer");
          else open_fork(tag, ref_prev);
        end
      end else if (old_count > 0 && t - old_edge >= 3) begin
        old_count = 0;
      end
    endfunction

    function void take_lock(int tag, int r);
      locked = 1;
      locks++;
      lock_edge = t;
      lock_tag = tag;
      lock_d = rdelay;
      lock_ref = r;
      miss_count = 0;
      release_count = 0;
      search_count = 0;
      for (int k = 0; k < 24; k++) for (int i = 0; i < 8; i++) accepted_valid[k][i] = 0;
      // frame cadence realigns somewhere before the first released slot
      slot_mode = 2;
      flex_end = lock_edge + lock_d + 21;
      odd_this_lock = 0;
      if (verbose) $display("model: lock at edge %0d tag %0d ref %0d D %0d", t, tag, r, lock_d);
    endfunction

    // DEFERRED LOCK ON THE PREVIOUS REF_LINK
    function void open_fork(int tag, int r);
      fork_open = 1;
      fork_edge = t;
      fork_tag = tag;
      fork_ref = r;
      fork_decide = t + rdelay + 21;
      fork_stream = stream.size();
      fork_valid.delete();
      fork_words.delete();
      snap_locked = locked; snap_lock_edge = lock_edge; snap_lock_tag = lock_tag; snap_lock_d = lock_d;
      snap_lock_ref = lock_ref; snap_miss_count = miss_count; snap_release_count = release_count;
      snap_search_count = search_count; snap_search_edge = search_edge; snap_search_tag = search_tag;
      snap_locks = locks; snap_unlocks = unlocks;
      snap_accepted_valid = accepted_valid; snap_accepted_crossing = accepted_crossing;
      snap_accepted_word = accepted_word; snap_accepted_edge = accepted_edge;
      snap_pending = pending;
      snap_packets_released = packets_released; snap_linkerr_seen = linkerr_seen;
      snap_trunc_seen = trunc_seen; snap_energy_only = energy_only;
      snap_link_err = link_err; snap_link_err_unc = link_err_unc; snap_last_set_edge = last_set_edge;
      snap_slot_mode = slot_mode; snap_flex_end = flex_end; snap_odd_this_lock = odd_this_lock;
      // either cadence is allowed until the decision
      slot_mode = 2;
      flex_end = fork_decide;
      odd_this_lock = 0;
      if (verbose) $display("model: lock on link %0d at edge %0d held open until edge %0d", r, t, fork_decide);
    endfunction

    // at the first frame slot of the held lock, a header word 0 shows that it was taken
    function void close_fork(bit strobe, logic [191:0] data);
      int now = t;
      fork_open = 0;
      if (stream.size() != fork_stream) ambiguous("packets written while a lock is held open");
      if (strobe !== 1'b1 || data[31] !== 1'b1) begin
        forks_new++;
        if (slot_mode == 2 && flex_end == fork_decide) flex_end = -1;
        return;
      end
      forks_old++;
      locked = snap_locked; lock_edge = snap_lock_edge; lock_tag = snap_lock_tag; lock_d = snap_lock_d;
      lock_ref = snap_lock_ref; miss_count = snap_miss_count; release_count = snap_release_count;
      search_count = snap_search_count; search_edge = snap_search_edge; search_tag = snap_search_tag;
      locks = snap_locks; unlocks = snap_unlocks;
      accepted_valid = snap_accepted_valid; accepted_crossing = snap_accepted_crossing;
      accepted_word = snap_accepted_word; accepted_edge = snap_accepted_edge;
      pending = snap_pending;
      packets_released = snap_packets_released; linkerr_seen = snap_linkerr_seen;
      trunc_seen = snap_trunc_seen; energy_only = snap_energy_only;
      link_err = snap_link_err; link_err_unc = snap_link_err_unc; last_set_edge = snap_last_set_edge;
      slot_mode = snap_slot_mode; flex_end = snap_flex_end; odd_this_lock = snap_odd_this_lock;
      t = fork_edge;
      take_lock(fork_tag, fork_ref);
      foreach (fork_valid[q]) begin
        t = fork_edge + 1 + q;
        timer_step(fork_valid[q], fork_words[q]);
        if (t < now) pack_step();
      end
      t = now;
    endfunction

    function void unlock(string why);
      locked = 0;
      search_count = 0;
      unlocks++;
      if (verbose) $display("model: unlock at edge %0d (%s)", t, why);
    endfunction

    // WORDS INSIDE THEIR WINDOWS
    function void word_step(logic [23:0] valid, logic [767:0] words);
      for (int k = 0; k < 24; k++) begin
        if (valid[k]) begin
          logic [31:0] w = words[32 * k +: 32];
          int tag = w[31:28];
          int rel = t - lock_d - lock_edge;
          int jlo = (rel >= 0) ? (rel + 2) / 3 : -((-rel) / 3);
          int jhi = (rel + 5 >= 0) ? (rel + 5) / 3 : -((-(rel + 5) + 2) / 3);
          bit taken = 0;
          for (int j = jlo; j <= jhi; j++) begin
            if (j >= 0 && ((lock_tag + j) & 15) == tag) begin
              int i = j & 7;
              if (accepted_valid[k][i] && accepted_crossing[k][i] == j) begin
                set_err(k);            // second word with one tag
              end else begin
                accepted_valid[k][i] = 1;
                accepted_crossing[k][i] = j;
                accepted_word[k][i] = w;
                accepted_edge[k][i] = t;
              end
              taken = 1;
            end
          end
          if (!taken) set_err(k);
        end
      end
    endfunction

    // RELEASE
    function void release_step();
      int rel = t - lock_edge - lock_d - 2;
      int j;
      tcc_release c;
      int fixed_sum = 0;
      bit fixed_err = 0;
      bit any_err_option = 0;
      bit all_have_clean = 1;
      int sums[$];
      int i;
      bit mask_window, miss_window;
      bit ref_have = 0;
      if (rel < 0 || rel % 3 != 0) return;
      j = rel / 3;
      if (j < 2) begin
        for (int k = 0; k < 24; k++) if (accepted_valid[k][j & 7] && accepted_crossing[k][j & 7] == j) accepted_valid[k][j & 7] = 0;
        return;
      end
      i = j & 7;
      c = new;
      c.crossing = j;
      c.tag = (lock_tag + j) & 15;
      c.release_edge = t;
      c.slot = lock_edge + 3 * j + lock_d + 15;
      c.pack_edge = c.slot - 6;
      c.count = release_count;
      c.optional = (t >= relock_from && t <= relock_to);
      c.last_word_edge = -1;
      release_count = (release_count + 1) & 4095;
      mask_window = (t >= mask_unc_from && t <= mask_unc_to + 6);
      miss_window = (t >= mask_unc_from && t <= mask_unc_to + 9);
      sums.push_back(0);

      for (int k = 0; k < 24; k++) begin
        bit have = accepted_valid[k][i] && accepted_crossing[k][i] == j;
        logic [31:0] w = have ? accepted_word[k][i] : 32'h0;
        bit changed = (mask[k] != mask_prev[k]) && miss_window;
        int lsum = 0;
        if (k == lock_ref) ref_have = have;
        if (have) begin
          for (int cc = 0; cc < 4; cc++) lsum += cell_value(w[7 * cc +: 7]);
          if (!mask[k] && accepted_edge[k][i] > c.last_word_edge) c.last_word_edge = accepted_edge[k][i];
        end
        if (!changed) begin
          if (!mask[k]) begin
            if (have) begin
              fixed_sum += lsum;
              for (int cc = 0; cc < 4; cc++) begin
                int code = w[7 * cc +: 7];
                if (code > thresh[4 * k + cc]) c.survivors.push_back(((4 * k + cc) << 7) | code);
                if (code > thresh_prev[4 * k + cc]) c.survivors_old.push_back(((4 * k + cc) << 7) | code);
              end
            end else begin
              fixed_err = 1;
              set_err(k);
            end
          end
        end else begin
          // options for a link whose mask bit is changing: masked, its word, missing
          int opts[$];
          bit opt_err[$];
          if (mask_window) begin opts.push_back(0); opt_err.push_back(0); end
          if (have) begin opts.push_back(lsum); opt_err.push_back(0); end
          else begin opts.push_back(0); opt_err.push_back(1); end
          opts.push_back(0); opt_err.push_back(1);
          if (have) for (int cc = 0; cc < 4; cc++) begin
            int code = w[7 * cc +: 7];
            if (code > thresh[4 * k + cc] || code > thresh_prev[4 * k + cc])
              ambiguous($sformatf("link %0d changes mask with a surviving cell", k));
          end
          begin
            bit clean = 0;
            int next_sums[$];
            foreach (opt_err[o]) begin
              if (opt_err[o]) any_err_option = 1; else clean = 1;
            end
            if (!clean) all_have_clean = 0;
            foreach (sums[s]) foreach (opts[o]) begin
              int v = sums[s] + opts[o];
              int f[$] = next_sums.find_first_index(x) with (x == v);
              if (f.size() == 0) next_sums.push_back(v);
            end
            sums = next_sums;
            if (sums.size() > 256) begin
              ambiguous("too many module sum variants");
              sums = sums[0:255];
            end
          end
          set_err(k);                   // marked uncertain by the window
        end
        accepted_valid[k][i] = 0;
      end

      if (thresh_unc_to >= 0 && t >= thresh_unc_from && t <= thresh_unc_to + 6) begin
        if (c.survivors.size() != c.survivors_old.size())
          ambiguous("threshold write changes survivors inside its window");
        else foreach (c.survivors[s]) if (c.survivors[s] != c.survivors_old[s])
          ambiguous("threshold write changes survivors inside its window");
      end

      c.link_error = fixed_err || (any_err_option && !all_have_clean);
      c.link_error_alt = !fixed_err && any_err_option && all_have_clean;
      c.sum = fixed_sum + sums[0];
      for (int s = 1; s < sums.size(); s++) c.sum_alt.push_back(fixed_sum + sums[s]);
      pending.push_back(c);
      packets_released++;

      // reference link missing at four releases in a row
      if (!c.optional) begin
        if (!mask[lock_ref] && !ref_have) miss_count++; else miss_count = 0;
        if (miss_count == 4) unlock("reference link missing");
      end
    endfunction

    // PACKER
    function void pack_step();
      while (pending.size() > 0 && pending[0].pack_edge <= t) begin
        tcc_release c = pending.pop_front();
        tcc_packet p = new;
        int occ = occupancy();
        int n = c.survivors.size();
        int cap, k, cap_old, k_old;
        cap = caps(occ, n, occ_t1, occ_lim1, occ_t2, occ_lim2);
        k = (n < cap) ? n : cap;
        if (t >= occ_unc_from && t <= occ_unc_to + 6) begin
          cap_old = caps(occ, n, occ_prev[0], occ_prev[1], occ_prev[2], occ_prev[3]);
          k_old = (n < cap_old) ? n : cap_old;
          if (k_old != k) ambiguous("occupancy limit write changes a record count inside its window");
        end
        p.crossing = c.crossing;
        p.tag = c.tag;
        p.slot = c.slot;
        p.release_edge = c.release_edge;
        p.last_word_edge = c.last_word_edge;
        p.occ_seen = occ;
        p.optional = c.optional;
        p.words.push_back({1'b1, c.tag[3:0], n[6:0], k[5:0], (k < n), c.link_error, c.count[11:0]});
        if (c.link_error_alt) p.alt_head.push_back(p.words[0] ^ 32'h1000);
        p.words.push_back({2'b01, 5'b0, c.sum[24:0]});
        foreach (c.sum_alt[s]) p.alt_sum.push_back({2'b01, 5'b0, c.sum_alt[s][24:0]});
        for (int r = 0; r < k; r += 2) begin
          logic [15:0] lo = c.survivors[r];
          logic [15:0] hi = (r + 1 < k) ? c.survivors[r + 1] : 16'h0;
          p.words.push_back({hi, lo});
        end
        if (n == 0 && c.sum != 0) energy_only++;
        if (k < n) trunc_seen++;
        if (c.link_error) linkerr_seen++;
        total_len += p.words.size();
        stream.push_back(p);
      end
    endfunction

    function int caps(int occ, int n, int t1, int l1, int t2, int l2);
      int c = S;
      int k;
      if (occ > t1 && l1 < c) c = l1;
      if (occ > t2 && l2 < c) c = l2;
      k = (n < c) ? n : c;
      if (2 + ceil_half(k) > 3072 - occ) c = 0;
      return c;
    endfunction

    // FRAME SLOT
    function void slot_read(logic [191:0] dut);
      logic [31:0] exp_word[6];
      int alt_kind[6];                   // 0 none, 1 header word 0, 2 module sum
      tcc_packet alt_pkt[6];
      int src_pkt[6];
      int got = 0;
      int pi = 0;
      int wi = read_word;
      int opt_at = -1;
      bit ok = 1;
      string msg;
      for (int x = 0; x < 6; x++) begin exp_word[x] = 0; alt_kind[x] = 0; alt_pkt[x] = null; src_pkt[x] = -1; end
      while (got < 6 && pi < stream.size()) begin
        tcc_packet p = stream[pi];
        int limit;
        if (p.slot > t) break;
        limit = (p.slot == t) ? ((p.words.size() < W) ? p.words.size() : W) : p.words.size();
        if (wi >= limit) begin
          if (limit < p.words.size()) break;
          pi++; wi = 0; continue;
        end
        if (wi == 0 && p.optional && opt_at < 0) opt_at = got;
        exp_word[got] = p.words[wi];
        src_pkt[got] = pi;
        if (wi == 0 && p.alt_head.size() > 0) begin alt_kind[got] = 1; alt_pkt[got] = p; end
        if (wi == 1 && p.alt_sum.size() > 0) begin alt_kind[got] = 2; alt_pkt[got] = p; end
        got++; wi++;
        if (wi >= p.words.size()) begin pi++; wi = 0; end
      end

      // an optional packet that the design did not release
      if (opt_at >= 0 && dut[32 * opt_at +: 32] == 32'h0) begin
        int first = src_pkt[opt_at];
        int dropped = 0;
        for (int q = stream.size() - 1; q >= first; q--) begin
          if (stream[q].optional) begin
            total_len -= stream[q].words.size();
            stream.delete(q);
            dropped++;
          end
        end
        optional_dropped += dropped;
        slot_read(dut);
        return;
      end

      for (int x = 0; x < 6; x++) begin
        logic [31:0] a = dut[32 * x +: 32];
        bit match = (a === exp_word[x]);
        if (!match && alt_kind[x] == 1) foreach (alt_pkt[x].alt_head[q]) if (a === alt_pkt[x].alt_head[q]) match = 1;
        if (!match && alt_kind[x] == 2) foreach (alt_pkt[x].alt_sum[q]) if (a === alt_pkt[x].alt_sum[q]) match = 1;
        if (!match) ok = 0;
      end
      frames_compared++;
      if (!ok) begin
        msg = "frame words (expected / actual):";
        for (int x = 0; x < 6; x++) msg = {msg, $sformatf(" %08h/%08h", exp_word[x], dut[32 * x +: 32])};
        mismatch(msg);
        if (verbose) dump_stream();
      end

      // latency and counts, from frames that matched
      if (ok) for (int x = 0; x < got; x++) begin
        tcc_packet p = stream[src_pkt[x]];
        if (exp_word[x][31] && p.words[0] == exp_word[x]) begin
          headers_checked++;
          if (x == 0 && p.slot == t && p.last_word_edge == p.release_edge - 2) begin
            int lat = t - p.last_word_edge;
            lat_count++;
            if (lat > lat_max) lat_max = lat;
            if (lat < lat_min) lat_min = lat;
          end
        end else if (!exp_word[x][31] && !exp_word[x][30]) begin
          records_checked += (exp_word[x][31:16] != 0) ? 2 : 1;
        end
      end

      // consume
      total_read += got;
      begin
        int left = got;
        while (left > 0) begin
          int avail = stream[0].words.size() - read_word;
          if (left >= avail) begin
            left -= avail;
            void'(stream.pop_front());
            read_word = 0;
          end else begin
            read_word += left;
            left = 0;
          end
        end
      end
    endfunction

    function void dump_stream();
      $display("  stream: %0d packets, read_word %0d, occupancy %0d", stream.size(), read_word, occupancy());
      for (int q = 0; q < stream.size() && q < 6; q++)
        $display("  packet crossing %0d tag %0d slot %0d len %0d head %08h", stream[q].crossing,
                 stream[q].tag, stream[q].slot, stream[q].words.size(), stream[q].words[0]);
    endfunction

    // ONE CLK_CORE EDGE
    // rst_n, valid and words are the values sampled at the edge; strobe and data are
    // the design's outputs after it.
    function void core_step(bit rst_n, logic [23:0] valid, logic [767:0] words, bit strobe,
                            logic [191:0] data, bit rst_now);
      bit slot;
      t++;
      if (!rst_now && (strobe !== 1'b0 || data !== '0)) mismatch("frame outputs not 0 during core reset");
      if (!rst_n) begin
        if (!in_reset) core_reset();
        in_reset = 1;
        since_reset = 0;
        core_access_step();
        return;
      end
      since_reset++;
      core_access_step();
      if (since_reset < 3) begin
        if (rst_now && strobe) check_interval(strobe);
        if (rst_now && data !== '0) mismatch("frame_data not 0 right after core reset");
        if (strobe) begin last_strobe = t; slot_mode = 1; next_slot = t + 3; strobe_pending = 0; end
        return;
      end
      in_reset = 0;
      timer_step(valid, words);
      if (fork_open && t > fork_edge) begin
        fork_valid.push_back(valid);
        fork_words.push_back(words);
        if (t == fork_decide) close_fork(strobe, data);
      end

      // frame slot
      if (!rst_now) return;
      if (strobe_pending && since_reset == 19 && !strobe)
        mismatch("no frame_strobe in the first 18 edges after core reset");
      if (strobe_pending && strobe) begin
        if (since_reset > 18) $display("  first frame_strobe %0d edges after core reset", since_reset);
        strobe_pending = 0;
      end
      case (slot_mode)
        0: slot = strobe;
        1: slot = (t == next_slot);
        default: slot = (t == flex_end) ? 1 : strobe;
      endcase
      if (slot_mode != 2 || t == flex_end) begin
        if (strobe !== slot) mismatch($sformatf("frame_strobe %0d, expected %0d", strobe, slot));
      end
      if (strobe) check_interval(strobe);
      if (slot) begin
        slot_read(data);
        frame_hold = data;
        next_slot = t + 3;
        if (slot_mode == 0 || (slot_mode == 2 && t == flex_end)) slot_mode = 1;
      end else if (data !== frame_hold) begin
        mismatch("frame_data changed without frame_strobe");
        frame_hold = data;
      end
      pack_step();
    endfunction

    function void timer_step(logic [23:0] valid, logic [767:0] words);
      // relock window closes
      if (relock_to >= 0 && t == relock_to + 1) begin
        if (locked) unlock("CONTROL relock");
        else search_count = 0;
      end

      if (locked) begin
        word_step(valid, words);
        release_step();
      end else begin
        search_step(valid, words);
      end
    endfunction

    function void check_interval(bit strobe);
      if (last_strobe >= 0) begin
        int gap = t - last_strobe;
        if (gap != 3) begin
          odd_intervals++;
          if (slot_mode == 2 && odd_this_lock == 0 && gap >= 1 && gap <= 5) odd_this_lock = 1;
          else mismatch($sformatf("frame interval of %0d cycles", gap));
        end
      end
      last_strobe = t;
    endfunction

    // WINDOW ACCOUNTING FOR RING ACCESSES, EVERY CLK_CORE EDGE
    function void core_access_step();
      foreach (open_accesses[q]) begin
        tcc_access a = open_accesses[q];
        if (a.core_done) continue;
        a.err_or |= link_err;
        a.err_and &= link_err & ~link_err_unc;
        if (occupancy() < a.occ_min) a.occ_min = occupancy();
        if (occupancy() > a.occ_max) a.occ_max = occupancy();
        a.locked_or |= locked;
        a.locked_and &= locked;
        if (a.finalized && t >= a.core_b) core_close(a);
      end
    endfunction

    function void core_close(tcc_access a);
      a.core_done = 1;
      if (a.write && !a.bad && !in_reset && !a.core_reset_seen && (a.addr == 8'h0B || a.addr == 8'h0C)) begin
        for (int b = 0; b < 16; b++) begin
          int k = (a.addr == 8'h0B) ? b : b + 16;
          if (k < 24 && a.data[b]) begin
            if (last_set_edge[k] >= a.core_a) begin link_err[k] = 1; link_err_unc[k] = 1; end
            else begin link_err[k] = 0; link_err_unc[k] = 0; end
          end
        end
      end
      if (!a.write) begin
        a.exp_dc = 0;
        a.exp_range = 0;
        case (a.addr)
          8'h02: begin a.exp_value = a.locked_and; if (a.locked_and != a.locked_or) a.exp_dc = 1; end
          8'h0B: begin a.exp_value = a.err_and & 16'hFFFF; a.exp_dc = (a.err_or ^ a.err_and) & 16'hFFFF; end
          8'h0C: begin a.exp_value = (a.err_and >> 16) & 8'hFF; a.exp_dc = ((a.err_or ^ a.err_and) >> 16) & 8'hFF; end
          8'h0D: begin
            a.exp_range = 1;
            a.range_lo = a.occ_min - (2 + ceil_half(S) + 6);
            a.range_hi = a.occ_max + (2 + ceil_half(S) + 6);
          end
          default: a.exp_value = reg_read(a.addr);
        endcase
        if (a.addr == 8'h00 && !s_known) a.any_value = 1;
        if (alt_addr == a.addr) begin a.exp_alt_valid = 1; a.exp_alt = alt_value; end
      end
    endfunction

    // RESET EDGES, AS THEY HAPPEN
    function void note_core_reset(bit level);
      if (!level) core_fall = $realtime; else core_rise = $realtime;
      core_rst_level = level;
    endfunction

    function void note_ring_reset(bit level);
      if (!level) ring_fall = $realtime; else ring_rise = $realtime;
      ring_rst_level = level;
    endfunction

    // ONE CLK_RING EDGE
    function void ring_step(bit rst_n, logic [7:0] din, bit sin, logic [7:0] dout, bit sout, bit rst_now);
      int slot_now, slot_old;
      int exp_data;
      bit exp_strobe;
      ring_e++;
      slot_now = ring_e & 15;
      slot_old = (ring_e - 8) & 15;

      if ((!rst_n || !rst_now) && (dout !== 0 || sout !== 0)) mismatch("ring output not 0 during ring reset");
      if (!rst_n) begin
        ring_reset = 1;
        ring_since = 0;
        for (int i = 0; i < 16; i++) begin history_strobe[i] = 0; history_data[i] = 0; history_out[i] = 0; history_kind[i] = 0; history_access[i] = null; end
        ring_reset_losses();
        byte_index = 0;
        return;
      end
      ring_since++;

      // expected output of the byte sampled 8 edges ago
      exp_strobe = history_strobe[slot_old];
      exp_data = history_out[slot_old];
      if (ring_since < 3) begin exp_strobe = 0; exp_data = 0; end
      if (rst_now) ring_compare(slot_old, exp_data, exp_strobe, dout, sout);
      history_strobe[slot_old] = 0; history_data[slot_old] = 0; history_out[slot_old] = 0; history_kind[slot_old] = 0;
      history_access[slot_old] = null;

      // close access windows five edges after byte 4
      foreach (open_accesses[q]) begin
        tcc_access a = open_accesses[q];
        if (!a.finalized && ring_e >= a.ring_edge + 5) ring_close(a);
      end

      // sample
      if (ring_since < 3) begin
        byte_index = 0;
        history_strobe[slot_now] = 0; history_data[slot_now] = 0; history_out[slot_now] = 0;
        return;
      end
      history_strobe[slot_now] = sin;
      history_data[slot_now] = din;
      history_out[slot_now] = din;
      history_kind[slot_now] = 0;
      history_access[slot_now] = null;
      if (!sin) begin
        byte_index = 0;
        return;
      end
      case (byte_index)
        0: begin
          packet_hop = din;
          packet_addressed = (din == 0);
          history_out[slot_now] = (din + 255) & 255;
        end
        1: packet_command = din;
        2: packet_addr = din;
        3: begin
          packet_high = din;
          if (packet_addressed && !packet_command[0]) history_kind[slot_now] = 3;
        end
        4: if (packet_addressed) begin
          last_access = ring_open(packet_command[0], packet_addr, (packet_high << 8) | din);
          if (!packet_command[0]) begin
            history_kind[slot_now] = 4;
            history_access[slot_now] = last_access;
            history_access[(ring_e - 1) & 15] = last_access;
          end
        end
        5: if (packet_addressed && last_access != null && last_access.ring_edge == ring_e - 1) begin
          history_kind[slot_now] = 5;
          history_access[slot_now] = last_access;
        end
      endcase
      byte_index = (byte_index == 5) ? 0 : byte_index + 1;
    endfunction

    function tcc_access ring_open(bit write, int addr, int data);
      tcc_access a = new;
      a.write = write;
      a.addr = addr;
      a.data = data;
      a.sent_hi = (data >> 8) & 255;
      a.sent_lo = data & 255;
      a.ring_edge = ring_e;
      a.time4 = $realtime;
      a.core_a = t;
      a.bad = !addr_exists(addr) || (write && !addr_writable(addr));
      a.core_reset_seen = !core_rst_level;
      a.err_or = link_err;
      a.err_and = link_err & ~link_err_unc;
      a.occ_min = occupancy();
      a.occ_max = occupancy();
      a.locked_or = locked;
      a.locked_and = locked;
      a.old_value = reg_read(addr);
      a.old_alt_valid = (alt_addr == addr);
      a.old_alt = alt_value;
      // the write lands somewhere in the window; its effects are judged with both values
      if (write && !a.bad && core_rst_level && !in_reset) begin
        reg_write(addr, data, t + 1000);
        if (alt_addr == addr) alt_addr = -1;
      end
      open_accesses.push_back(a);
      return a;
    endfunction

    function void ring_close(tcc_access a);
      real now = $realtime;
      real cycle = 100.0;
      bit core_low_all, interfered;
      a.finalized = 1;
      a.core_b = t + 2;
      if (mask_unc_to == a.core_a + 1000) mask_unc_to = a.core_b;
      if (thresh_unc_to == a.core_a + 1000) thresh_unc_to = a.core_b;
      if (occ_unc_to == a.core_a + 1000) occ_unc_to = a.core_b;
      if (lockcfg_unc_to == a.core_a + 1000) lockcfg_unc_to = a.core_b;
      if (refcfg_unc_to == a.core_a + 1000) refcfg_unc_to = a.core_b;
      if (relock_to == a.core_a + 1000) relock_to = a.core_b;
      core_low_all = !core_rst_level && core_fall < a.time4 - 1.0;
      interfered = a.core_reset_seen || !core_rst_level || core_fall > a.time4 - cycle
                   || core_rise > a.time4 - 4.5 * cycle || ring_rise > a.time4 - 4.5 * cycle;
      a.may_bad = a.bad;
      // The access must report failed when rst_core_n is low at byte 4 or falls
      // before the next clk_ring edge, because no acknowledgement can reach the
      // ring half by then.
      begin
        real edge4 = a.time4 - 0.5 * cycle;
        bit low_at_edge4 = core_fall < edge4 && (core_rise < core_fall || core_rise > edge4);
        bit fell_next = core_fall > edge4 && core_fall < edge4 + cycle;
        a.must_fail = low_at_edge4 || fell_next;
      end
      if (core_low_all) begin
        a.may_done = 0; a.may_fail = 1; a.may_bad = 0;
      end else if (interfered) begin
        a.may_done = !a.bad; a.may_fail = 1;
      end else begin
        a.may_done = !a.bad; a.may_fail = 0;
      end
    endfunction

    // late core resets also make the reply uncertain
    function void ring_check_late(tcc_access a);
      if (core_fall > a.time4 - 100.0) begin
        a.may_fail = 1;
        a.may_done = !a.bad;
      end
    endfunction

    function void ring_compare(int h, int exp_data, bit exp_strobe, logic [7:0] dout, bit sout);
      tcc_access a = history_access[h];
      int kind = history_kind[h];
      if (sout !== exp_strobe) begin
        mismatch($sformatf("ring_out_strobe %0d, expected %0d", sout, exp_strobe));
        return;
      end
      if (!exp_strobe) begin
        if (dout !== exp_data[7:0]) mismatch($sformatf("ring_out_data %02h while idle, expected %02h", dout, exp_data));
        return;
      end
      if (kind == 3 && a != null) begin a.obs_hi = dout; return; end
      if (kind == 4 && a != null) begin a.obs_lo = dout; return; end
      if (kind == 5 && a != null) begin
        ring_check_late(a);
        if (a.must_fail) begin a.may_done = 0; a.may_bad = 0; a.may_fail = 1; replies_strict++; end
        ring_resolve(a, dout);
        return;
      end
      if (dout !== exp_data[7:0]) mismatch($sformatf("ring_out_data %02h, expected %02h", dout, exp_data));
    endfunction

    function void ring_resolve(tcc_access a, logic [7:0] status);
      bit ok_status;
      int got = (a.obs_hi << 8) | a.obs_lo;
      replies_checked++;
      if (status == 8'h01) replies_done++;
      if (status == 8'h02) replies_failed++;
      if (status == 8'h04) replies_bad++;
      ok_status = (status == 8'h01 && a.may_done) || (status == 8'h02 && a.may_fail)
                  || (status == 8'h04 && a.may_bad);
      if (!ok_status)
        mismatch($sformatf("status %02h for %s of address %02h, allowed done %0d failed %0d bad %0d",
                           status, a.write ? "write" : "read", a.addr, a.may_done, a.may_fail, a.may_bad));
      if (!a.write) begin
        if (status == 8'h01) begin
          bit ok = 0;
          if (a.any_value) ok = (got[15:8] == 8'h7C) && (got[7:6] == 0);
          else if (a.exp_range) ok = (got <= 12'hFFF) && (int'(got) >= a.range_lo) && (int'(got) <= a.range_hi);
          else ok = ((got ^ a.exp_value) & ~a.exp_dc & 16'hFFFF) == 0;
          if (!ok && a.exp_alt_valid && got == a.exp_alt) ok = 1;
          if (!ok && (a.core_reset_seen || a.may_fail) && (got == pre_reset[a.addr] || got == a.old_value)) ok = 1;
          if (!ok) begin
            if (a.exp_range)
              mismatch($sformatf("read of %02h gave %04h, expected %0d to %0d", a.addr, got, a.range_lo, a.range_hi));
            else
              mismatch($sformatf("read of %02h gave %04h, expected %04h (don't care %04h)", a.addr, got,
                                 a.exp_value, a.exp_dc));
          end
        end else if (got != ((a.sent_hi << 8) | a.sent_lo)) begin
          mismatch($sformatf("read of %02h with status %02h changed the data to %04h", a.addr, status, got));
        end
      end else if (!a.bad && a.may_fail) begin
        // a write whose outcome only its status tells
        if (status == 8'h02 && !a.core_reset_seen && core_rst_level) restore(a);
      end
      a.reply_lost = 0;
      close_access(a);
    endfunction

    // a write reported failed was not performed
    function void restore(tcc_access a);
      case (a.addr)
        8'h07: occ_t1 = a.old_value;
        8'h08: occ_lim1 = a.old_value;
        8'h09: occ_t2 = a.old_value;
        8'h0A: occ_lim2 = a.old_value;
        8'h03: ref_link = a.old_value;
        8'h04: rdelay = a.old_value;
        default: if (a.addr >= 8'h40 && a.addr <= 8'h6F) begin
          thresh[2 * (a.addr - 8'h40)] = a.old_value & 7'h7F;
          thresh[2 * (a.addr - 8'h40) + 1] = (a.old_value >> 8) & 7'h7F;
        end else begin
          ambiguous($sformatf("failed write to %02h during traffic", a.addr));
        end
      endcase
      if (a.old_alt_valid) begin alt_addr = a.addr; alt_value = a.old_alt; end
    endfunction

    function void close_access(tcc_access a);
      foreach (open_accesses[q]) if (open_accesses[q] == a) begin open_accesses.delete(q); break; end
    endfunction

    // replies that a ring reset swallowed leave the written register open
    function void ring_reset_losses();
      foreach (open_accesses[q]) begin
        tcc_access a = open_accesses[q];
        replies_lost++;
        if (a.write && !a.bad && !a.core_reset_seen && core_rst_level) begin
          alt_addr = a.addr;
          alt_value = a.old_value;
        end
        if (!a.finalized) ring_close(a);
        if (!a.core_done) core_close(a);
      end
      open_accesses.delete();
    endfunction

  endclass

endpackage
