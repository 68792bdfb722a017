// ----------------------------------------------------------------------------
// rxd_ref.sv : cycle-level reference model of the dispatcher
// ----------------------------------------------------------------------------

package rxd_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int HIST  = 128;
  localparam int NEVER = -1000000;

  // target-context write buffer of each pipe
  localparam int WB_ENTRIES = 12;

  // the core is in reset from RST_MIN to RST_MAX cycles after core_rst_n
  // falls, until RST_MIN to RST_MAX cycles after it rises
  localparam int RST_MIN = 3;
  localparam int RST_MAX = 5;
  localparam int SWEEP   = 256;

  localparam int R_INIT    = 1;
  localparam int R_COLLIDE = 2;
  localparam int R_WBUF    = 3;
  localparam int R_DEP     = 4;
  localparam int R_ECC     = 5;
  localparam int R_DOMAIN  = 6;
  localparam int R_PSN     = 7;
  localparam int R_STATE   = 8;
  localparam int R_MCBANK  = 9;
  localparam int R_NOMSG   = 10;
  localparam int R_CREDIT  = 11;
  localparam int R_MCWBUF  = 12;

  localparam int K_ONLY   = 0;
  localparam int K_FIRST  = 1;
  localparam int K_MIDDLE = 2;
  localparam int K_LAST   = 3;

  // header classes
  localparam int C_NONE     = 0;
  localparam int C_IGNORED  = 1;
  localparam int C_INIT     = 2;
  localparam int C_COLLIDE  = 3;
  localparam int C_CAND     = 4;
  localparam int C_WBUF     = 5;
  localparam int C_LIVE     = 6;

  // store selects of ECC_INJECT
  localparam int S_TC  = 0;
  localparam int S_SRQ = 1;
  localparam int S_MC  = 2;

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic bit [127:0] make_header(bit [11:0] qpn, bit [9:0] srqn,
                                             bit [23:0] psn, bit [1:0] kind,
                                             bit [13:0] paylen, bit [31:0] msglen,
                                             bit [31:0] imm);
    bit [127:0] h;
    h          = '0;
    h[11:0]    = qpn;
    h[21:12]   = srqn;
    h[45:22]   = psn;
    h[47:46]   = kind;
    h[61:48]   = paylen;
    h[93:62]   = msglen;
    h[125:94]  = imm;
    return h;
  endfunction

  function automatic bit [191:0] make_tc_update(bit [11:0] qpn, bit valid,
                                                bit [15:0] domain, bit [23:0] epsn,
                                                bit [31:0] key);
    bit [191:0] u;
    u          = '0;
    u[1:0]     = 2'd0;
    u[13:2]    = qpn;
    u[14]      = valid;
    u[30:15]   = domain;
    u[54:31]   = epsn;
    u[86:55]   = key;
    return u;
  endfunction

  function automatic bit [191:0] make_srq_update(bit [9:0] srqn, bit valid,
                                                 bit [15:0] domain, bit [11:0] cq,
                                                 bit [20:0] pool);
    bit [191:0] u;
    u          = '0;
    u[1:0]     = 2'd1;
    u[11:2]    = srqn;
    u[14]      = valid;
    u[30:15]   = domain;
    u[42:31]   = cq;
    u[63:43]   = pool;
    return u;
  endfunction

  function automatic bit [159:0] make_result(bit error, bit [1:0] kind, bit [11:0] qpn,
                                             bit [9:0] srqn, bit [9:0] msg,
                                             bit [13:0] paylen, bit [31:0] offset,
                                             bit [11:0] cq, bit [20:0] pool,
                                             bit [31:0] key);
    bit [159:0] r;
    r          = '0;
    r[0]       = error;
    r[2:1]     = kind;
    r[14:3]    = qpn;
    r[24:15]   = srqn;
    r[34:25]   = msg;
    r[48:35]   = paylen;
    r[80:49]   = offset;
    r[92:81]   = cq;
    r[113:93]  = pool;
    r[145:114] = key;
    return r;
  endfunction

  function automatic bit [23:0] make_defer(int reason, bit [11:0] qpn);
    bit [23:0] d;
    d          = '0;
    d[3:0]     = reason[3:0];
    d[15:4]    = qpn;
    return d;
  endfunction

  function automatic bit [127:0] make_completion(bit error, bit [11:0] cq, bit [11:0] qpn,
                                                 bit [9:0] srqn, bit [31:0] bytes,
                                                 bit [31:0] imm, bit [23:0] psn);
    bit [127:0] s;
    s          = '0;
    s[0]       = 1'b1;
    s[1]       = error;
    s[13:2]    = cq;
    s[25:14]   = qpn;
    s[35:26]   = srqn;
    s[67:36]   = bytes;
    s[99:68]   = imm;
    s[123:100] = psn;
    return s;
  endfunction

  function automatic string reason_name(int r);
    case (r)
      R_INIT:    return "INIT";
      R_COLLIDE: return "COLLIDE";
      R_WBUF:    return "WBUF";
      R_DEP:     return "DEP";
      R_ECC:     return "ECC";
      R_DOMAIN:  return "DOMAIN";
      R_PSN:     return "PSN";
      R_STATE:   return "STATE";
      R_MCBANK:  return "MCBANK";
      R_NOMSG:   return "NOMSG";
      R_CREDIT:  return "CREDIT";
      R_MCWBUF:  return "MCWBUF";
      default:   return $sformatf("code%0d", r);
    endcase
  endfunction

  function automatic int hix(int c);
    return ((c % HIST) + HIST) % HIST;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class rxd_ref;

    int pipes;
    int banks;

    // first mismatch, empty while all agree
    string error;

    // ------------------------------------------------------------------------
    // Stored contexts
    // ------------------------------------------------------------------------

    bit        tc_valid  [4096];
    bit [15:0] tc_domain [4096];
    bit [23:0] tc_epsn   [4096];
    bit        tc_open   [4096];
    bit [9:0]  tc_msg    [4096];
    bit [31:0] tc_key    [4096];
    bit [1:0]  tc_err    [4096];

    bit        srq_valid  [1024];
    bit [15:0] srq_domain [1024];
    bit [11:0] srq_cq     [1024];
    bit [20:0] srq_pool   [1024];
    bit [1:0]  srq_err    [1024];

    bit [31:0] mc_offset    [1024];
    bit [31:0] mc_remaining [1024];
    bit [9:0]  mc_srqn      [1024];
    bit [11:0] mc_cq        [1024];
    bit [11:0] mc_qpn       [1024];
    bit        mc_failed    [1024];
    bit [20:0] mc_pool      [1024];
    bit [1:0]  mc_err       [1024];
    int        mc_pending   [1024];

    bit        id_open  [1024];
    int        id_freed [1024];

    // ------------------------------------------------------------------------
    // Input history and per-header records
    // ------------------------------------------------------------------------

    int         h_cycle [HIST];
    bit         hv      [HIST][2];
    bit [127:0] hd      [HIST][2];
    bit         hcol    [HIST][2];
    int         hclass  [HIST][2];
    bit         sv      [HIST];
    bit [191:0] sd      [HIST];

    // items: lanes 0 and 1, and 2 for a target-context update
    bit [11:0]  it_qpn  [HIST][3];
    int         it_src  [HIST][3];
    int         it_srcc [HIST][3];
    int         it_srcl [HIST][3];
    bit [1:0]   it_merr [HIST][3];
    bit         it_read [HIST][3];
    bit         it_acc  [HIST][3];
    bit         it_pass [HIST][3];
    int         it_code [HIST][3];
    bit [1:0]   it_err  [HIST][3];
    int         pit     [HIST][8];

    // ------------------------------------------------------------------------
    // Target-context write buffers
    // ------------------------------------------------------------------------

    bit         wb_v      [8][16];
    bit [11:0]  wb_q      [8][16];
    int         wb_bank   [8][16];
    int         wb_serial [8][16];
    int         serial;

    // ------------------------------------------------------------------------
    // Message-context write buffer
    // ------------------------------------------------------------------------

    // 0 free, 1 reserved, 2 in use
    int         me_state  [32];
    int         me_id     [32];
    int         me_wcyc   [32];
    int         me_serial [32];
    int         mc_rd   [HIST];
    int         mc_count_start;

    // ------------------------------------------------------------------------
    // Credits, completions, counters
    // ------------------------------------------------------------------------

    int         credits;
    int         cred_ret [HIST];
    bit [127:0] cq_fifo [$];
    bit         beat_v;
    bit [127:0] beat0;
    bit         beat1_v;
    bit [127:0] beat1;

    bit [31:0]  cnt_accepted;
    bit [31:0]  cnt_deferred;
    bit [31:0]  cnt_cpl_sent;
    bit [31:0]  cnt_corrected;
    bit [31:0]  cnt_uncorrected;
    bit [31:0]  cnt_upd_applied;
    bit [31:0]  ecc_threshold;
    bit         ecc_alarm;
    bit         uncorrected_alarm;
    bit         alarm_before_count;

    bit         inj_armed;
    int         inj_store;
    bit         inj_double;

    // ------------------------------------------------------------------------
    // Update port
    // ------------------------------------------------------------------------

    bit         upd_pend;
    int         upd_a;
    bit [191:0] upd_word;
    bit         upd_wait_rise;
    int         upd_slot;
    int         upd_taken_a;
    bit         upd_dropped_op;
    int         upd_ready_last;

    // ------------------------------------------------------------------------
    // Reset tracking
    // ------------------------------------------------------------------------

    int         rst_fall;
    int         rst_rise;
    int         first_init;
    int         first_decided;
    int         last_ignored;

    // ------------------------------------------------------------------------
    // Expectations of the current cycle and statistics
    // ------------------------------------------------------------------------

    int         exp_kind [2];     // 0 none, 1 result, 2 defer
    bit [159:0] exp_res  [2];
    bit [159:0] exp_mask [2];
    bit [23:0]  exp_dfr  [2];
    int         stat_code [16];
    int         stat_code_lane1 [16];
    int         stat_wbuf_pipe [8];
    int         stat_accepted;
    int         stat_kind [4];
    int         stat_err_results;
    int         stat_err_completions;
    int         stat_forced_slots;
    int         stat_free_by_update;
    int         stat_two_slot_beats;
    int         stat_buffer_hits;
    int         stat_hit_drained;
    int         stat_item_hits;
    int         stat_mc_forwards;
    int         stat_mc_reads;
    int         stat_mc_merges;
    int         stat_mc_drain_writes;
    int         stat_dual_first;
    int         open_count;

    // ========================================================================
    // Construction and reset
    // ========================================================================

    function new(int n);
      error = "";
      set_pipes(n);
      rst_fall = -100;
      rst_rise = NEVER;
      first_init = NEVER;
      first_decided = NEVER;
      last_ignored = NEVER;
      clear_state();
      clear_history();
      clear_stats();
    endfunction

    function void set_pipes(int n);
      pipes = n;
      banks = (16 + n - 1) / n;
    endfunction

    function void clear_stats();
      for (int i = 0; i < 16; i++) begin
        stat_code[i] = 0;
        stat_code_lane1[i] = 0;
      end
      for (int p = 0; p < 8; p++)
        stat_wbuf_pipe[p] = 0;
      for (int i = 0; i < 4; i++)
        stat_kind[i] = 0;
      stat_accepted = 0;
      stat_err_results = 0;
      stat_err_completions = 0;
      stat_forced_slots = 0;
      stat_free_by_update = 0;
      stat_two_slot_beats = 0;
      stat_buffer_hits = 0;
      stat_hit_drained = 0;
      stat_item_hits = 0;
      stat_mc_forwards = 0;
      stat_mc_reads = 0;
      stat_mc_merges = 0;
      stat_mc_drain_writes = 0;
      stat_dual_first = 0;
    endfunction

    // Everything that a core reset and the sweep return to its reset state.
    function void clear_state();
      for (int q = 0; q < 4096; q++) begin
        tc_valid[q]  = 0;
        tc_domain[q] = '0;
        tc_epsn[q]   = '0;
        tc_open[q]   = 0;
        tc_msg[q]    = '0;
        tc_key[q]    = '0;
        tc_err[q]    = '0;
      end
      for (int s = 0; s < 1024; s++) begin
        srq_valid[s]    = 0;
        srq_domain[s]   = '0;
        srq_cq[s]       = '0;
        srq_pool[s]     = '0;
        srq_err[s]      = '0;
        mc_offset[s]    = '0;
        mc_remaining[s] = '0;
        mc_srqn[s]      = '0;
        mc_cq[s]        = '0;
        mc_qpn[s]       = '0;
        mc_failed[s]    = 0;
        mc_pool[s]      = '0;
        mc_err[s]       = '0;
        mc_pending[s]   = 0;
        id_open[s]      = 0;
        id_freed[s]     = NEVER;
      end
      for (int p = 0; p < 8; p++)
        for (int e = 0; e < 16; e++) begin
          wb_v[p][e]      = 0;
          wb_q[p][e]      = '0;
          wb_bank[p][e]   = 0;
          wb_serial[p][e] = 0;
        end
      serial = 0;
      for (int e = 0; e < 32; e++) begin
        me_state[e]  = 0;
        me_id[e]     = 0;
        me_wcyc[e]   = 0;
        me_serial[e] = 0;
      end
      mc_count_start = 0;
      credits = 32;
      for (int i = 0; i < HIST; i++) begin
        cred_ret[i] = 0;
        mc_rd[i]    = 0;
      end
      cq_fifo.delete();
      beat_v  = 0;
      beat0   = '0;
      beat1_v = 0;
      beat1   = '0;
      cnt_accepted    = '0;
      cnt_deferred    = '0;
      cnt_cpl_sent    = '0;
      cnt_corrected   = '0;
      cnt_uncorrected = '0;
      cnt_upd_applied = '0;
      ecc_threshold   = 32'hFFFF_FFFF;
      ecc_alarm       = 0;
      inj_armed       = 0;
      inj_store       = 0;
      inj_double      = 0;
      upd_pend        = 0;
      upd_a           = 0;
      upd_word        = '0;
      upd_wait_rise   = 0;
      upd_slot        = NEVER;
      upd_taken_a     = NEVER;
      upd_dropped_op  = 0;
      upd_ready_last  = NEVER;
      open_count      = 0;
      uncorrected_alarm  = 0;
      alarm_before_count = 0;
    endfunction

    function void clear_history();
      for (int i = 0; i < HIST; i++) begin
        h_cycle[i] = NEVER;
        sv[i] = 0;
        sd[i] = '0;
        for (int l = 0; l < 2; l++) begin
          hv[i][l]     = 0;
          hd[i][l]     = '0;
          hcol[i][l]   = 0;
          hclass[i][l] = C_NONE;
        end
        for (int l = 0; l < 3; l++)
          clear_item(i, l);
        for (int p = 0; p < 8; p++)
          pit[i][p] = -1;
      end
      for (int l = 0; l < 2; l++) begin
        exp_kind[l] = 0;
        exp_res[l]  = '0;
        exp_mask[l] = '0;
        exp_dfr[l]  = '0;
      end
    endfunction

    function void clear_item(int i, int l);
      it_qpn[i][l]  = '0;
      it_src[i][l]  = 0;
      it_srcc[i][l] = 0;
      it_srcl[i][l] = 0;
      it_merr[i][l] = '0;
      it_read[i][l] = 0;
      it_acc[i][l]  = 0;
      it_pass[i][l] = 0;
      it_code[i][l] = 0;
      it_err[i][l]  = '0;
    endfunction

    function void fail(string s);
      if (error == "")
        error = s;
    endfunction

    // ========================================================================
    // Reset events from the bench
    // ========================================================================

    // Called in cycle F + RST_MAX + 1, once every output of the cycles up to
    // F + RST_MAX has been compared, for a fall of core_rst_n in cycle F.
    function void core_reset(int fall);
      clear_state();
      clear_history();
      rst_fall = fall;
      rst_rise = NEVER;
      first_init = NEVER;
      first_decided = NEVER;
      last_ignored = NEVER;
    endfunction

    // core_rst_n fell in cycle fall
    function void core_fall(int fall);
      rst_fall = fall;
      rst_rise = NEVER;
    endfunction

    function void core_release(int rise);
      rst_rise = rise;
    endfunction

    function bit sweep_done();
      return first_decided != NEVER;
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function int pipe_of(bit [11:0] q);
      return int'(q) % pipes;
    endfunction

    function int bank_of(bit [11:0] q);
      return (int'(q) / pipes) % banks;
    endfunction

    function int wb_count(int p);
      int n = 0;
      for (int e = 0; e < 16; e++)
        if (wb_v[p][e])
          n++;
      return n;
    endfunction

    function int mc_count();
      int n = 0;
      for (int e = 0; e < 32; e++)
        if (me_state[e] != 0)
          n++;
      return n;
    endfunction

    function bit grantable(int id, int d);
      return !id_open[id] && (id_freed[id] <= d - 2);
    endfunction

    function int free_in_bank(int b, int d);
      int n = 0;
      for (int i = b; i < 1024; i += 4)
        if (grantable(i, d))
          n++;
      return n;
    endfunction

    function void bump_corrected();
      if (cnt_corrected < ecc_threshold && cnt_corrected + 1 >= ecc_threshold)
        ecc_alarm = 1;
      cnt_corrected++;
    endfunction

    function void bump_uncorrected();
      alarm_before_count = uncorrected_alarm;
      uncorrected_alarm = 1;
      cnt_uncorrected++;
    endfunction

    // ========================================================================
    // Inputs of cycle c
    // ========================================================================

    function void record_inputs(int c, bit v0, bit [127:0] d0, bit v1, bit [127:0] d1);
      int i = hix(c);
      h_cycle[i] = c;
      hv[i][0] = v0;
      hd[i][0] = d0;
      hv[i][1] = v1;
      hd[i][1] = d1;
      hcol[i][0] = 0;
      hcol[i][1] = v1 && v0 && (pipe_of(d0[11:0]) == pipe_of(d1[11:0]));
      hclass[i][0] = C_NONE;
      hclass[i][1] = C_NONE;
      sv[i] = 0;
      sd[i] = '0;
      for (int l = 0; l < 3; l++)
        clear_item(i, l);
      for (int p = 0; p < 8; p++)
        pit[i][p] = -1;

      // update slot
      if (upd_pend && c >= upd_a + 2) begin
        bit        free_slot;
        int        p;
        if (upd_word[1:0] == 2'd0) begin
          p = pipe_of(upd_word[13:2]);
          free_slot = !v1 && !(v0 && pipe_of(d0[11:0]) == p);
        end else begin
          p = 0;
          free_slot = !v0 && !v1;
        end
        if (free_slot || c == upd_a + 9) begin
          sv[i] = 1;
          sd[i] = upd_word;
          upd_pend = 0;
          upd_slot = c;
          cnt_upd_applied++;
          if (!free_slot)
            stat_forced_slots++;
          if (!free_slot) begin
            if (upd_word[1:0] == 2'd0) begin
              hcol[i][1] = v1;
              hcol[i][0] = hcol[i][0] || (v0 && pipe_of(d0[11:0]) == p);
            end else begin
              hcol[i][0] = v0;
              hcol[i][1] = v1;
            end
          end
        end
      end
    endfunction

    // An update was transferred in cycle a.
    function void update_taken(int a, bit [191:0] w);
      if (upd_pend || upd_wait_rise)
        fail($sformatf("cycle %0d: update taken while the previous one was still in the port", a));
      upd_wait_rise = 1;
      upd_taken_a = a;
      if (w[1] == 1'b1) begin
        upd_dropped_op = 1;
        upd_slot = NEVER;
      end else begin
        upd_dropped_op = 0;
        upd_pend = 1;
        upd_a = a;
        upd_word = w;
        upd_slot = NEVER;
      end
    endfunction

    // upd_ready must stay low from the take until after the slot, and rise
    // within 16 cycles of it.
    function void check_upd_ready(int c, bit ready);
      if (ready && upd_ready_last == c - 1)
        fail($sformatf("cycle %0d: upd_ready high in two cycles in a row", c));
      if (ready)
        upd_ready_last = c;
      if (rst_fall != NEVER && c > rst_fall + RST_MAX && (rst_rise == NEVER || c < rst_rise + RST_MIN + SWEEP)) begin
        if (ready)
          fail($sformatf("cycle %0d: upd_ready high during reset or the sweep", c));
        return;
      end
      if (!upd_wait_rise)
        return;
      if (c <= upd_taken_a)
        return;
      if (upd_dropped_op) begin
        if (ready)
          upd_wait_rise = 0;
        else if (c > upd_taken_a + 25)
          fail($sformatf("cycle %0d: upd_ready still low %0d cycles after an update of no effect", c, c - upd_taken_a));
        return;
      end
      if (ready) begin
        if (upd_slot == NEVER || c <= upd_slot)
          fail($sformatf("cycle %0d: upd_ready rose before the slot of the update taken in cycle %0d", c, upd_taken_a));
        else if (c > upd_slot + 16)
          fail($sformatf("cycle %0d: upd_ready rose %0d cycles after the slot (limit 16)", c, c - upd_slot));
        upd_wait_rise = 0;
      end else if (upd_slot != NEVER && c > upd_slot + 16) begin
        fail($sformatf("cycle %0d: upd_ready still low, slot was cycle %0d", c, upd_slot));
      end
    endfunction

    // ========================================================================
    // Stage 1 and 2: classification of the headers of cycle t
    // ========================================================================

    // dut_kind: 0 nothing, 1 result, 2 defer, with the defer reason
    function int classify(int t, int l, int dut_kind, int dut_reason);
      int i = hix(t);
      int cls;
      if (!hv[i][l])
        return C_NONE;

      if (dut_kind < 0) begin
        // own choice: the core leaves reset RST_MIN cycles after the rise
        if (rst_rise != NEVER && t >= rst_rise + RST_MIN - 4 && t < rst_rise + RST_MAX) begin
          dut_kind = (t >= rst_rise + RST_MIN) ? 2 : 0;
          dut_reason = R_INIT;
        end else begin
          dut_kind = 0;
          dut_reason = 0;
        end
      end

      if (rst_rise == NEVER || t < rst_rise + RST_MIN - 4) begin
        if (t + 12 <= rst_fall + RST_MAX && t + 12 >= rst_fall + RST_MIN && rst_rise == NEVER)
          cls = (dut_kind == 0) ? C_IGNORED : C_CAND;
        else if (t + 12 > rst_fall + RST_MAX)
          cls = C_IGNORED;
        else
          cls = C_CAND;
      end else if (t < rst_rise + RST_MAX) begin
        if (dut_kind == 2 && dut_reason == R_INIT) begin
          cls = C_INIT;
        end else begin
          cls = C_IGNORED;
          if (first_init != NEVER)
            fail($sformatf("header of cycle %0d lane %0d ignored after an earlier INIT", t, l));
        end
      end else if (t < rst_rise + RST_MIN + SWEEP) begin
        cls = C_INIT;
      end else if (t < rst_rise + RST_MAX + SWEEP) begin
        if (dut_kind == 2 && dut_reason == R_INIT && first_decided == NEVER)
          cls = C_INIT;
        else
          cls = C_CAND;
      end else begin
        cls = C_CAND;
      end

      if (cls == C_IGNORED && rst_rise != NEVER && t >= rst_rise + RST_MIN - 4)
        last_ignored = t;
      if (cls == C_INIT && first_init == NEVER)
        first_init = t;
      if (cls == C_CAND && rst_rise != NEVER && first_decided == NEVER) begin
        first_decided = t;
        if (last_ignored != NEVER && last_ignored >= t - SWEEP)
          fail($sformatf("header of cycle %0d ignored inside the sweep, which ended before cycle %0d", last_ignored, t));
        if (first_init != NEVER && first_init < t - SWEEP - 4)
          fail($sformatf("header of cycle %0d deferred INIT more than 4 cycles before the core left reset", first_init));
      end
      if (cls == C_CAND && hcol[i][l])
        cls = C_COLLIDE;
      return cls;
    endfunction

    // ========================================================================
    // Pipe cycle x: stage 3 of the headers of x - 3, reads, drains, writes
    // ========================================================================

    function void pipe_cycle(int x);
      int t  = x - 3;
      int it = hix(t);
      int read_mask [8];
      int hit_entry [8];

      // stage 4 reads of cycle x
      for (int p = 0; p < pipes; p++) begin
        int j  = hix(x - 4);
        int l4 = pit[j][p];
        hit_entry[p] = -1;
        read_mask[p] = 0;
        if (l4 >= 0 && it_read[j][l4])
          read_mask[p] = 1 << bank_of(it_qpn[j][l4]);
      end

      // stage 3
      for (int l = 0; l < 3; l++) begin
        bit [11:0] q;
        int        p;
        if (l < 2) begin
          if (hclass[it][l] != C_CAND)
            continue;
          q = hd[it][l][11:0];
        end else begin
          if (!sv[it] || sd[it][1:0] != 2'd0)
            continue;
          q = sd[it][13:2];
        end
        p = pipe_of(q);
        if (pit[it][p] >= 0) begin
          fail($sformatf("model: two live items in pipe %0d in cycle %0d", p, t));
          continue;
        end
        it_qpn[it][l]  = q;

        // write-buffer reservation
        if (l < 2) begin
          int used = wb_count(p);
          for (int k = 4; k <= 8; k++) begin
            int j = hix(x - k);
            if (pit[j][p] >= 0 && pit[j][p] < 2)
              used++;
          end
          if (used >= WB_ENTRIES - 1) begin
            hclass[it][l] = C_WBUF;
            continue;
          end
          hclass[it][l] = C_LIVE;
        end
        pit[it][p] = l;

        // freshest source of the context
        it_src[it][l] = 0;
        for (int k = 4; k <= 8; k++) begin
          int j  = hix(x - k);
          int lj = pit[j][p];
          if (lj >= 0 && it_qpn[j][lj] == q) begin
            it_src[it][l]  = 2;
            it_srcc[it][l] = x - k;
            it_srcl[it][l] = lj;
            break;
          end
        end
        if (it_src[it][l] == 0)
          for (int e = 0; e < 16; e++)
            if (wb_v[p][e] && wb_q[p][e] == q) begin
              it_src[it][l] = 1;
              hit_entry[p] = e;
            end
        if (it_src[it][l] == 0) begin
          it_read[it][l] = 1;
          it_merr[it][l] = tc_err[q];
        end else if (l < 2) begin
          if (it_src[it][l] == 1)
            stat_buffer_hits++;
          else
            stat_item_hits++;
        end
      end

      // drains, then the stage 8 write
      for (int p = 0; p < pipes; p++) begin
        int j8 = hix(x - 8);
        int l8 = pit[j8][p];
        for (int b = 0; b < banks; b++) begin
          int oldest = -1;
          if (read_mask[p] & (1 << b))
            continue;
          for (int e = 0; e < 16; e++)
            if (wb_v[p][e] && wb_bank[p][e] == b)
              if (oldest < 0 || wb_serial[p][e] < wb_serial[p][oldest])
                oldest = e;
          if (oldest >= 0) begin
            bit [11:0] q = wb_q[p][oldest];
            if (inj_armed && inj_store == S_TC) begin
              tc_err[q] = inj_double ? 2'd2 : 2'd1;
              inj_armed = 0;
            end else begin
              tc_err[q] = 2'd0;
            end
            wb_v[p][oldest] = 0;
            if (oldest == hit_entry[p] && l8 >= 0 && (l8 == 2 || it_acc[j8][l8]))
              stat_hit_drained++;
          end
        end
        if (l8 >= 0 && (l8 == 2 || it_acc[j8][l8])) begin
          bit [11:0] q = it_qpn[j8][l8];
          int hit = -1;
          int free_e = -1;
          for (int e = 0; e < 16; e++) begin
            if (wb_v[p][e] && wb_q[p][e] == q)
              hit = e;
            if (!wb_v[p][e] && free_e < 0)
              free_e = e;
          end
          if (hit < 0) begin
            wb_v[p][free_e]      = 1;
            wb_q[p][free_e]      = q;
            wb_bank[p][free_e]   = bank_of(q);
            wb_serial[p][free_e] = serial++;
            if (wb_count(p) > WB_ENTRIES)
              fail($sformatf("model: write buffer of pipe %0d above %0d entries in cycle %0d", p, WB_ENTRIES, x));
          end
        end
      end
    endfunction

    // ========================================================================
    // Message-context write buffer cycle y
    // ========================================================================

    // Drains of cycle y, then the writes that enter at the end of it.
    function void mc_cycle(int y);
      int rd = mc_rd[hix(y)];
      int drained [$];
      mc_rd[hix(y)] = 0;
      for (int b = 0; b < 4; b++) begin
        int oldest = -1;
        if (rd & (1 << b))
          continue;
        for (int e = 0; e < 32; e++)
          if (me_state[e] == 2 && (me_id[e] % 4) == b)
            if (oldest < 0 || me_serial[e] < me_serial[oldest])
              oldest = e;
        if (oldest >= 0) begin
          int id = me_id[oldest];
          if (inj_armed && inj_store == S_MC) begin
            mc_err[id] = inj_double ? 2'd2 : 2'd1;
            inj_armed = 0;
          end else begin
            mc_err[id] = 2'd0;
          end
          mc_pending[id]--;
          me_state[oldest] = 0;
          drained.push_back(id);
        end
      end
      for (int k = 0; k < 2; k++) begin
        int w = -1;
        for (int e = 0; e < 32; e++)
          if (me_state[e] == 1 && me_wcyc[e] == y)
            if (w < 0 || me_serial[e] < me_serial[w])
              w = e;
        if (w >= 0) begin
          int merged = 0;
          if (me_id[w] inside {drained})
            stat_mc_drain_writes++;
          for (int e = 0; e < 32; e++)
            if (me_state[e] == 2 && me_id[e] == me_id[w])
              merged = 1;
          if (merged) begin
            me_state[w] = 0;
            mc_pending[me_id[w]]--;
            stat_mc_merges++;
          end else begin
            me_state[w]  = 2;
            me_serial[w] = serial++;
          end
        end
      end
    endfunction

    function void mc_reserve(int id, int d);
      int free_e = -1;
      for (int e = 0; e < 32; e++)
        if (me_state[e] == 0 && free_e < 0)
          free_e = e;
      me_state[free_e]  = 1;
      me_id[free_e]     = id;
      me_wcyc[free_e]   = d + 3;
      me_serial[free_e] = serial++;
      mc_pending[id]++;
      if (mc_count() > 8)
        fail($sformatf("model: message write buffer above 8 entries in cycle %0d", d));
    endfunction

    // Message context id for a middle or last packet decided in cycle d. A
    // match with an entry in use or a first or middle packet in stage 8 or 9
    // skips the bank read. Returns 1 for an uncorrectable word.
    function bit mc_read(int id, int d);
      int i = hix(d + 1);
      for (int e = 0; e < 32; e++)
        if (me_id[e] == id && (me_state[e] == 2 || (me_state[e] == 1 && me_wcyc[e] > d))) begin
          stat_mc_forwards++;
          return 0;
        end
      mc_rd[i] = mc_rd[i] | (1 << (id % 4));
      stat_mc_reads++;
      if (mc_pending[id] > 0)
        return 0;
      if (mc_err[id] == 2'd1)
        bump_corrected();
      if (mc_err[id] == 2'd2) begin
        bump_uncorrected();
        return 1;
      end
      return 0;
    endfunction

    // ========================================================================
    // Stage 7 decision of the headers of cycle d - 7
    // ========================================================================

    function bit [1:0] resolve_err(int t, int l);
      int i = hix(t);
      if (it_src[i][l] == 0)
        return it_merr[i][l];
      if (it_src[i][l] == 1)
        return 2'd0;
      begin
        int j  = hix(it_srcc[i][l]);
        int lj = it_srcl[i][l];
        if (lj == 2 || it_acc[j][lj])
          return 2'd0;
        return it_err[j][lj];
      end
    endfunction

    function void apply_update(int t, int d);
      int i = hix(t);
      bit [191:0] w = sd[i];
      if (w[1:0] == 2'd0) begin
        bit [11:0] q = w[13:2];
        bit [1:0]  e = resolve_err(t, 2);
        it_err[i][2] = e;
        it_acc[i][2] = 1;
        if (e == 2'd2) begin
          bump_uncorrected();
        end else if (tc_open[q]) begin
          id_open[tc_msg[q]]  = 0;
          id_freed[tc_msg[q]] = d;
          open_count--;
          stat_free_by_update++;
        end
        tc_valid[q]  = w[14];
        tc_domain[q] = w[30:15];
        tc_epsn[q]   = w[54:31];
        tc_key[q]    = w[86:55];
        tc_open[q]   = 0;
        tc_msg[q]    = '0;
      end else begin
        bit [9:0] s = w[11:2];
        srq_valid[s]  = w[14];
        srq_domain[s] = w[30:15];
        srq_cq[s]     = w[42:31];
        srq_pool[s]   = w[63:43];
        if (inj_armed && inj_store == S_SRQ) begin
          srq_err[s] = inj_double ? 2'd2 : 2'd1;
          inj_armed = 0;
        end else begin
          srq_err[s] = 2'd0;
        end
      end
    endfunction

    // Outputs of cycle c on both lanes are given, for the free choices.
    function void decide(int d, int dut_kind [2], bit [159:0] dut_res [2], bit [23:0] dut_dfr [2]);
      int  t = d - 7;
      int  i = hix(t);
      bit  lane0_acc = 0;
      bit  lane0_ml = 0;
      int  lane0_bank = -1;
      int  lane0_grant_bank = -1;
      int  lane0_mcres = 0;
      bit  all_banks_16;
      bit  any_first = 0;

      for (int l = 0; l < 2; l++)
        exp_kind[l] = 0;
      if (h_cycle[i] != t)
        return;

      if (sv[i])
        apply_update(t, d);

      for (int l = 0; l < 2; l++)
        if (hv[i][l] && hd[i][l][47:46] == K_FIRST)
          any_first = 1;
      all_banks_16 = 1;
      if (any_first)
        for (int b = 0; b < 4; b++)
          if (free_in_bank(b, d) < 16)
            all_banks_16 = 0;

      for (int l = 0; l < 2; l++) begin
        bit [127:0] h;
        bit [11:0]  q;
        bit [9:0]   s;
        bit [23:0]  psn;
        int         kind;
        bit [13:0]  paylen;
        bit [31:0]  msglen;
        bit [31:0]  imm;
        int         code;
        bit [1:0]   tce;
        bit [1:0]   sre;
        int         p;
        int         g;

        if (!hv[i][l])
          continue;
        h      = hd[i][l];
        q      = h[11:0];
        s      = h[21:12];
        psn    = h[45:22];
        kind   = h[47:46];
        paylen = h[61:48];
        msglen = h[93:62];
        imm    = h[125:94];
        p      = pipe_of(q);

        case (hclass[i][l])
          C_IGNORED: begin
            exp_kind[l] = 0;
            continue;
          end
          C_INIT: begin
            defer(l, R_INIT, q);
            continue;
          end
          C_COLLIDE: begin
            defer(l, R_COLLIDE, q);
            continue;
          end
          C_WBUF: begin
            stat_wbuf_pipe[p]++;
            defer(l, R_WBUF, q);
            continue;
          end
          C_LIVE: ;
          default: begin
            fail($sformatf("model: header of cycle %0d lane %0d has class %0d at stage 7", t, l, hclass[i][l]));
            continue;
          end
        endcase

        // context errors
        tce = resolve_err(t, l);
        sre = srq_err[s];
        it_err[i][l] = tce;
        if (it_read[i][l] && it_merr[i][l] == 2'd1)
          bump_corrected();
        if (sre == 2'd1)
          bump_corrected();

        code = 0;
        begin
          int j  = hix(t - 1);
          int lj = pit[j][p];
          if (lj >= 0 && lj < 2 && it_qpn[j][lj] == q && h_cycle[j] == t - 1)
            if (it_pass[j][lj] && it_code[j][lj] > 8)
              code = R_DEP;
        end

        if (code == 0) begin
          if (tce == 2'd2 || sre == 2'd2)
            code = R_ECC;
          else if (!tc_valid[q] || !srq_valid[s] || tc_domain[q] != srq_domain[s])
            code = R_DOMAIN;
          else if (psn != tc_epsn[q])
            code = R_PSN;
          else if (((kind == K_ONLY || kind == K_FIRST) && tc_open[q]) ||
                   ((kind == K_MIDDLE || kind == K_LAST) && !tc_open[q]))
            code = R_STATE;
          it_pass[i][l] = (code == 0);
        end

        if (code == 0 && l == 1 && lane0_acc && lane0_ml &&
            (kind == K_MIDDLE || kind == K_LAST) && (tc_msg[q] % 4) == lane0_bank)
          code = R_MCBANK;

        g = -1;
        if (code == 0 && kind == K_FIRST) begin
          int any = 0;
          for (int b = 0; b < 4; b++)
            if (b != lane0_grant_bank)
              any += free_in_bank(b, d);
          if (dut_kind[l] < 0) begin
            if (any == 0)
              code = R_NOMSG;
            else
              for (int k = 0; k < 1024; k++)
                if (grantable(k, d) && (k % 4) != lane0_grant_bank) begin
                  g = k;
                  break;
                end
          end else if (dut_kind[l] == 2 && dut_dfr[l][3:0] == R_NOMSG) begin
            if (all_banks_16)
              fail($sformatf("cycle %0d lane %0d qpn %0d: NOMSG while every identifier bank has 16 or more free",
                             t, l, q));
            code = R_NOMSG;
          end else if (any == 0) begin
            code = R_NOMSG;
          end else if (dut_kind[l] == 1) begin
            g = dut_res[l][34:25];
            if (!grantable(g, d))
              fail($sformatf("cycle %0d lane %0d qpn %0d: granted identifier %0d is %s",
                             t, l, q, g, id_open[g] ? "open" : "freed less than 2 cycles ago"));
            if ((g % 4) == lane0_grant_bank)
              fail($sformatf("cycle %0d: both lanes granted identifiers of bank %0d", t, g % 4));
          end else begin
            // any defer but NOMSG: an identifier was available
            g = -2;
          end
        end

        if (code == 0 && (kind == K_ONLY || kind == K_LAST) && credits == 0)
          code = R_CREDIT;

        if (code == 0 && (kind == K_FIRST || kind == K_MIDDLE) && mc_count_start + lane0_mcres >= 8)
          code = R_MCWBUF;

        if (code == 0 && kind == K_FIRST && g < 0) begin
          // the model would accept, the DUT deferred: pick any identifier to
          // report the mismatch with
          for (int k = 0; k < 1024; k++)
            if (grantable(k, d) && (k % 4) != lane0_grant_bank) begin
              g = k;
              break;
            end
        end

        it_code[i][l] = code;
        if (code != 0) begin
          it_acc[i][l] = 0;
          if (code == R_ECC)
            bump_uncorrected();
          defer(l, code, q);
          continue;
        end

        // accepted
        it_acc[i][l] = 1;
        cnt_accepted++;
        stat_accepted++;
        stat_kind[kind]++;
        exp_kind[l] = 1;
        exp_mask[l] = '1;
        case (kind)
          K_ONLY: begin
            tc_epsn[q] = tc_epsn[q] + 1;
            exp_res[l] = make_result(0, kind, q, s, 10'd0, paylen, 32'd0,
                                     srq_cq[s], srq_pool[s], tc_key[q]);
            cq_push_later(make_completion(0, srq_cq[s], q, s, {18'd0, paylen}, imm, psn));
            credits--;
          end
          K_FIRST: begin
            tc_epsn[q] = tc_epsn[q] + 1;
            tc_open[q] = 1;
            tc_msg[q]  = g[9:0];
            id_open[g] = 1;
            open_count++;
            mc_offset[g]    = {18'd0, paylen};
            mc_remaining[g] = msglen - {18'd0, paylen};
            mc_srqn[g]      = s;
            mc_cq[g]        = srq_cq[s];
            mc_qpn[g]       = q;
            mc_failed[g]    = 0;
            mc_pool[g]      = srq_pool[s];
            mc_reserve(g, d);
            lane0_mcres = (l == 0) ? 1 : lane0_mcres;
            if (l == 0)
              lane0_grant_bank = g % 4;
            else if (lane0_grant_bank >= 0)
              stat_dual_first++;
            exp_res[l] = make_result(0, kind, q, s, g[9:0], paylen, 32'd0,
                                     srq_cq[s], srq_pool[s], tc_key[q]);
          end
          K_MIDDLE, K_LAST: begin
            int  m  = tc_msg[q];
            bit  ue = mc_read(m, d);
            bit  failed = ue || mc_failed[m];
            tc_epsn[q] = tc_epsn[q] + 1;
            exp_res[l] = make_result(failed, kind, q, mc_srqn[m], m[9:0], paylen,
                                     mc_offset[m], mc_cq[m], mc_pool[m], tc_key[q]);
            if (ue) begin
              // offset, cq, pool and srqn of an uncorrectable word are not defined
              exp_mask[l][80:49]  = '0;
              exp_mask[l][92:81]  = '0;
              exp_mask[l][113:93] = '0;
              exp_mask[l][24:15]  = '0;
            end
            if (failed)
              stat_err_results++;
            if (kind == K_MIDDLE) begin
              if (failed) begin
                mc_offset[m]    = '0;
                mc_remaining[m] = '0;
                mc_srqn[m]      = s;
                mc_cq[m]        = srq_cq[s];
                mc_qpn[m]       = q;
                mc_failed[m]    = 1;
                mc_pool[m]      = srq_pool[s];
              end else begin
                mc_offset[m]    = mc_offset[m] + {18'd0, paylen};
                mc_remaining[m] = mc_remaining[m] - {18'd0, paylen};
              end
              mc_reserve(m, d);
              lane0_mcres = (l == 0) ? 1 : lane0_mcres;
            end else begin
              if (failed) begin
                cq_push_later(make_completion(1, srq_cq[s], q, s, 32'd0, imm, psn));
                stat_err_completions++;
              end else begin
                cq_push_later(make_completion(0, mc_cq[m], mc_qpn[m], mc_srqn[m],
                                              mc_offset[m] + {18'd0, paylen}, imm, psn));
              end
              tc_open[q]  = 0;
              id_open[m]  = 0;
              id_freed[m] = d;
              open_count--;
              credits--;
            end
            if (l == 0) begin
              lane0_ml   = 1;
              lane0_bank = m % 4;
            end
          end
        endcase
        if (l == 0)
          lane0_acc = 1;
      end
    endfunction

    function void defer(int l, int code, bit [11:0] q);
      exp_kind[l] = 2;
      exp_dfr[l]  = make_defer(code, q);
      cnt_deferred++;
      stat_code[code]++;
      if (l == 1)
        stat_code_lane1[code]++;
    endfunction

    bit [127:0] cq_new [$];

    function void cq_push_later(bit [127:0] s);
      cq_new.push_back(s);
    endfunction

    // ========================================================================
    // One core cycle
    // ========================================================================

    // Compares the outputs of cycle c with the model. Any mismatch is left
    // in error.
    function void step(int c,
                       bit rv [2], bit [159:0] rd [2], bit dv [2], bit [23:0] dd [2],
                       bit cv, bit [255:0] cdat);
      int dut_kind [2];

      for (int l = 0; l < 2; l++) begin
        if (rv[l] && dv[l])
          fail($sformatf("cycle %0d lane %0d: result and defer both valid", c, l));
        dut_kind[l] = rv[l] ? 1 : (dv[l] ? 2 : 0);
      end
      predict(c, dut_kind, rd, dd);
      compare(c, rv, rd, dv, dd, cv, cdat);
    endfunction

    // Free choices follow the given outputs, or the model's own choice where
    // a kind is -1.
    function void predict(int c, int dut_kind [2], bit [159:0] rd [2], bit [23:0] dd [2]);
      int t = c - 12;

      // classification and pipe cycle of the headers of cycle t
      if (h_cycle[hix(t)] == t)
        for (int l = 0; l < 2; l++)
          hclass[hix(t)][l] = classify(t, l, dut_kind[l], dd[l][3:0]);
      pipe_cycle(t + 3);

      // message buffer and credits of decision cycle t + 7
      mc_count_start = mc_count();
      credits += cred_ret[hix(t + 7)];
      cred_ret[hix(t + 7)] = 0;

      cq_new.delete();
      decide(t + 7, dut_kind, rd, dd);
      mc_cycle(t + 7);
    endfunction

    function void compare(int c,
                          bit rv [2], bit [159:0] rd [2], bit dv [2], bit [23:0] dd [2],
                          bit cv, bit [255:0] cdat);
      int  t = c - 12;
      int  dut_kind [2];
      bit  tolerant = rst_rise == NEVER && c >= rst_fall + RST_MIN && c <= rst_fall + RST_MAX;

      for (int l = 0; l < 2; l++)
        dut_kind[l] = rv[l] ? 1 : (dv[l] ? 2 : 0);

      for (int l = 0; l < 2; l++) begin
        if (tolerant && dut_kind[l] == 0)
          continue;
        case (exp_kind[l])
          0: if (dut_kind[l] != 0)
               fail($sformatf("cycle %0d lane %0d: %s seen, none expected (header of cycle %0d)",
                              c, l, rv[l] ? "result" : $sformatf("defer %s", reason_name(dd[l][3:0])), t));
          1: if (!rv[l])
               fail($sformatf("cycle %0d lane %0d: expected result %h, seen %s", c, l, exp_res[l],
                              dv[l] ? $sformatf("defer %s qpn %0d", reason_name(dd[l][3:0]), dd[l][15:4]) : "nothing"));
             else if ((rd[l] & exp_mask[l]) != (exp_res[l] & exp_mask[l]))
               fail($sformatf("cycle %0d lane %0d: result %h, expected %h (mask %h)", c, l, rd[l], exp_res[l], exp_mask[l]));
          2: if (!dv[l])
               fail($sformatf("cycle %0d lane %0d: expected defer %s qpn %0d, seen %s", c, l,
                              reason_name(exp_dfr[l][3:0]), exp_dfr[l][15:4],
                              rv[l] ? $sformatf("result %h", rd[l]) : "nothing"));
             else if (dd[l] != exp_dfr[l])
               fail($sformatf("cycle %0d lane %0d: defer %s qpn %0d, expected %s qpn %0d", c, l,
                              reason_name(dd[l][3:0]), dd[l][15:4], reason_name(exp_dfr[l][3:0]), exp_dfr[l][15:4]));
        endcase
      end

      // completion beat of cycle c
      if (!cv && (cdat[0] || cdat[128]))
        fail($sformatf("cycle %0d: completion slot valid bit set while cpl_valid is low", c));
      if (tolerant && !cv) begin
      end else if (cv != beat_v) begin
        fail($sformatf("cycle %0d: cpl_valid %0d, expected %0d", c, cv, beat_v));
      end else if (cv) begin
        if (cdat[127:0] != beat0)
          fail($sformatf("cycle %0d: completion slot 0 %h, expected %h", c, cdat[127:0], beat0));
        else if (cdat[128] != beat1_v)
          fail($sformatf("cycle %0d: completion slot 1 valid %0d, expected %0d", c, cdat[128], beat1_v));
        else if (beat1_v && cdat[255:128] != beat1)
          fail($sformatf("cycle %0d: completion slot 1 %h, expected %h", c, cdat[255:128], beat1));
      end
    endfunction

    // End of cycle c: completions enter the queue, the beat register loads.
    function void end_cycle(int c, bit ready);
      if (beat_v && ready) begin
        int k = beat1_v ? 2 : 1;
        int r = hix(c + 3);
        cnt_cpl_sent += k;
        cred_ret[r] = cred_ret[r] + k;
        if (k == 2)
          stat_two_slot_beats++;
      end
      foreach (cq_new[n])
        cq_fifo.push_back(cq_new[n]);
      cq_new.delete();
      if (!beat_v || ready) begin
        beat_v  = 0;
        beat1_v = 0;
        if (cq_fifo.size() > 0) begin
          beat_v = 1;
          beat0  = cq_fifo.pop_front();
          if (cq_fifo.size() > 0) begin
            beat1_v = 1;
            beat1   = cq_fifo.pop_front();
          end
        end
      end
    endfunction

    // ========================================================================
    // Register access from the ring while the core is quiet
    // ========================================================================

    function bit reg_value(bit [7:0] addr, output bit [31:0] v);
      case (addr)
        8'h10: v = cnt_accepted;
        8'h11: v = cnt_deferred;
        8'h12: v = cnt_cpl_sent;
        8'h13: v = cnt_corrected;
        8'h14: v = cnt_uncorrected;
        8'h15: v = cnt_upd_applied;
        8'h20: v = ecc_threshold;
        8'h21: v = {30'd0, uncorrected_alarm, ecc_alarm};
        8'h22: v = {28'd0, inj_armed, inj_double, inj_store[1:0]};
        default: return 0;
      endcase
      return 1;
    endfunction

    function void reg_write(bit [7:0] addr, bit [31:0] v);
      case (addr)
        8'h10: cnt_accepted    = v;
        8'h11: cnt_deferred    = v;
        8'h12: cnt_cpl_sent    = v;
        8'h13: cnt_corrected   = v;
        8'h14: cnt_uncorrected = v;
        8'h15: cnt_upd_applied = v;
        8'h20: ecc_threshold   = v;
        8'h21: begin
          if (v[0])
            ecc_alarm = 0;
          if (v[1])
            uncorrected_alarm = 0;
        end
        8'h22: begin
          inj_store  = v[1:0];
          inj_double = v[2];
          inj_armed  = v[3];
        end
        default: ;
      endcase
    endfunction

    // A write that met the last uncorrectable error, which the model has
    // counted already: order < 0 for a write ahead of the error, 0 for one in
    // the cycle in which it is counted, > 0 for one after it. In the same cycle
    // a load of ECC_UNCORRECTED drops the error, and a set of the alarm wins
    // over its clear.
    function void reg_write_racing(bit [7:0] addr, bit [31:0] v, int order);
      if (order > 0) begin
        reg_write(addr, v);
        return;
      end
      cnt_uncorrected--;
      uncorrected_alarm = alarm_before_count;
      reg_write(addr, v);
      if (order < 0 || addr != 8'h14)
        bump_uncorrected();
    endfunction

    function bit quiet();
      return cq_fifo.size() == 0 && !beat_v && !upd_pend && !upd_wait_rise && mc_count() == 0;
    endfunction

  endclass

endpackage
