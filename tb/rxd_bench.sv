// ----------------------------------------------------------------------------
// rxd_bench.sv : stimulus, checks and tests of the top-level testbench
// ----------------------------------------------------------------------------

package rxd_bench_pkg;

  import rxd_ref_pkg::*;
  import rxd_transport_pkg::*;

  // An entry with uv set waits for upd_ready, so its update is taken in the
  // cycle that presents its headers.
  typedef struct packed {
    bit         v0;
    bit [127:0] h0;
    int         tag0;
    bit         v1;
    bit [127:0] h1;
    int         tag1;
    bit         uv;
    bit [191:0] ud;
  } sched_t;

  // ring node reset, in ring_clk cycles after ring_rst_n changes
  localparam int RING_RST_MAX = 4;

  localparam int G_NONE     = 0;
  localparam int G_STREAMS  = 1;
  localparam int G_WORKLOAD = 2;

  localparam int CPL_HIGH   = 0;
  localparam int CPL_LOW    = 1;
  localparam int CPL_TOGGLE = 2;
  localparam int CPL_RANDOM = 3;

  // first delay of the header in alarm_race, a few steps before it meets the write
  localparam int ALARM_DELAY = 28;

  class rxd_bench;

    // ========================================================================
    // State
    // ========================================================================

    rxd_ref       model;
    rxd_transport tp;
    int           pipes;
    string        test;
    int           seed;
    int           cycle_limit;
    real          now_ns;
    real          ring_ns;
    event         core_tick;
    event         ring_tick;
    event         stopped;
    bit [31:0]    rng;

    // core side
    int           cycle;
    bit           checking;
    bit           failed;
    bit           core_rst_now;
    bit           upd_ready_now;
    bit           req_core_fall;
    bit           req_core_rise;
    int           core_fall;
    int           core_rise;

    // stimulus sources
    sched_t       sched [$];
    bit [191:0]   upd_q [$];
    int           gen_mode;
    int           cpl_mode;
    int           cpl_low_left;
    bit           avoid_collide;
    int           tag_count;
    int           lane_tag [HIST][2];
    bit           lane_tp  [HIST][2];

    // outcomes of directed headers
    int           oc_kind [int];
    bit [23:0]    oc_dfr  [int];
    bit [159:0]   oc_res  [int];

    // completion slots taken, directed updates, passed cases
    bit [127:0]   cpl_slots  [$];
    int           cpl_cycles [$];
    int           upd_mark;
    int           upd_rise;
    string        cases [$];

    // measurements
    int           probe_cycle;
    int           probe_tag;
    int           probe_latency;
    int           win_start;
    int           win_end;
    int           win_accepted;
    int           perm [8];
    int           max_pending_retry;

    // ring side
    int           rcycle;
    bit           ring_checking;
    bit           ring_rst_now;
    bit           req_ring_fall;
    bit           req_ring_rise;
    int           ring_rise;
    int           ring_mute_until;
    bit [49:0]    ring_send_q [$];
    bit           exp_fwd_v [4];
    bit [49:0]    exp_fwd   [4];
    bit           exp_empty [4];
    bit           acc_busy;
    bit           acc_done;
    bit [49:0]    acc_req;
    int           acc_cycle;
    int           acc_limit;
    bit [49:0]    acc_resp;
    int           acc_resp_cycle;
    int           busy_seen;
    bit           ring_free;
    bit [49:0]    ring_log [$];
    int           ring_log_cycle [$];
    int           ring_in_cycle [$];

    function new(string name, int run_seed);
      test = name;
      seed = run_seed;
      now_ns = 0.0;
      ring_ns = 0.0;
      core_rst_now = 0;
      ring_rst_now = 0;
      upd_ready_now = 0;

      rng = 32'h1234_5678;
      cycle = 0;
      checking = 0;
      failed = 0;
      gen_mode = G_NONE;
      cpl_mode = CPL_HIGH;
      cpl_low_left = 0;
      avoid_collide = 0;
      tag_count = 0;
      req_core_fall = 0;
      req_core_rise = 0;
      core_fall = NEVER;
      core_rise = NEVER;
      probe_cycle = NEVER;
      probe_tag = -1;
      probe_latency = -1;
      win_start = NEVER;
      win_end = NEVER;
      win_accepted = 0;
      max_pending_retry = 0;
      upd_mark = NEVER;
      upd_rise = NEVER;
      cycle_limit = 400000;
      for (int i = 0; i < HIST; i++)
        for (int l = 0; l < 2; l++) begin
          lane_tag[i][l] = 0;
          lane_tp[i][l] = 0;
        end
      for (int i = 0; i < 8; i++)
        perm[i] = i;

      rcycle = 0;
      ring_checking = 0;
      for (int i = 0; i < 4; i++) begin
        exp_fwd_v[i] = 0;
        exp_fwd[i] = '0;
        exp_empty[i] = 0;
      end
      acc_busy = 0;
      acc_done = 0;
      acc_req = '0;
      acc_cycle = 0;
      acc_limit = 16;
      acc_resp = '0;
      acc_resp_cycle = 0;
      busy_seen = 0;
      ring_free = 0;
      ring_rise = NEVER;
      req_ring_fall = 0;
      req_ring_rise = 0;
      ring_mute_until = 0;

      pipes = 4;
      model = new(pipes);
      tp = new(pipes, run_seed);
    endfunction

    function int unsigned rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    function int below(int n);
      return (n <= 1) ? 0 : int'(rand32() % n);
    endfunction

    function void fail_now(string s);
      if (!failed)
        $display("BENCH FAIL %s: %s", test, s);
      failed = 1;
      $finish;
    endfunction

    // The calling process stops here, because $finish only takes effect once
    // every process of the time step has suspended.
    task die(string s);
      fail_now(s);
      forever
        @(stopped);
    endtask

    // ========================================================================
    // Core side, once a cycle at the falling edge
    // ========================================================================

    // Takes the outputs of the cycle, returns the inputs to drive in it.
    function void core_cycle(bit unknown,
                             bit rv0, bit [159:0] rd0, bit rv1, bit [159:0] rd1,
                             bit dv0, bit [23:0] dd0, bit dv1, bit [23:0] dd1,
                             bit cv, bit [255:0] cd, bit ur,
                             output bit v0, output bit [127:0] h0,
                             output bit v1, output bit [127:0] h1,
                             output bit ready, output bit uv, output bit [191:0] ud,
                             output bit rst_n);
      bit          rv [2];
      bit [159:0]  rd [2];
      bit          dv [2];
      bit [23:0]   dd [2];
      int          t0;
      bit          tp0;
      int          t1;
      bit          tp1;
      int          q0;
      int          q1;
      int          i;
      int          tag;
      int          kind;
      bit          sched_update;
      sched_t      s;

      v0 = 0;
      h0 = '0;
      t0 = 0;
      tp0 = 0;
      v1 = 0;
      h1 = '0;
      t1 = 0;
      tp1 = 0;
      q0 = -1;
      q1 = -1;
      sched_update = 0;
      s = '0;
      ready = 1;
      uv = 0;
      ud = '0;
      rst_n = core_rst_now;
      if (failed)
        return;

      cycle = cycle + 1;
      if (cycle > cycle_limit) begin
        fail_now($sformatf("watchdog: %0d core cycles", cycle));
        return;
      end
      upd_ready_now = ur;
      if (ur && upd_mark != NEVER && cycle > upd_mark && upd_rise == NEVER)
        upd_rise = cycle;

      // resets
      if (req_core_fall && core_rst_now) begin
        core_rst_now = 0;
        core_fall = cycle;
        core_rise = NEVER;
        model.core_fall(cycle);
        req_core_fall = 0;
      end else if (req_core_rise && !core_rst_now) begin
        core_rst_now = 1;
        core_rise = cycle;
        model.core_release(cycle);
        req_core_rise = 0;
      end
      rst_n = core_rst_now;
      if (core_fall != NEVER && cycle == core_fall + RST_MAX + 1)
        model.core_reset(core_fall);

      // outputs of this cycle
      rv[0] = rv0;
      rd[0] = rd0;
      rv[1] = rv1;
      rd[1] = rd1;
      dv[0] = dv0;
      dd[0] = dd0;
      dv[1] = dv1;
      dd[1] = dd1;

      if (checking) begin
        if (unknown) begin
          fail_now($sformatf("cycle %0d: unknown value on a valid or ready output", cycle));
          return;
        end
        model.check_upd_ready(cycle, ur);
        model.step(cycle, rv, rd, dv, dd, cv, cd);
        if (model.error != "") begin
          fail_now(model.error);
          return;
        end

        // outcomes for the transport and the directed tests
        for (int l = 0; l < 2; l++) begin
          i = hix(cycle - 12);
          tag = lane_tag[i][l];
          kind = rv[l] ? 1 : (dv[l] ? 2 : 0);
          if (tag != 0) begin
            if (lane_tp[i][l]) begin
              tp.outcome(tag, kind, dd[l]);
            end else begin
              oc_kind[tag] = kind;
              oc_dfr[tag] = dd[l];
              oc_res[tag] = rd[l];
            end
            if (kind == 1 && cycle >= win_start && cycle < win_end)
              win_accepted++;
          end
          lane_tag[i][l] = 0;
          lane_tp[i][l] = 0;
        end
        if (tp.error != "") begin
          fail_now(tp.error);
          return;
        end
        if (probe_cycle != NEVER && probe_latency < 0 && (rv0 || dv0 || rv1 || dv1))
          probe_latency = cycle - probe_cycle;
      end

      // headers of this cycle
      if (sched.size() > 0) begin
        if (!sched[0].uv || (ur && checking && upd_q.size() == 0)) begin
          s = sched.pop_front();
          if (s.v0 && s.tag0 == probe_tag)
            probe_cycle = cycle;
          v0 = s.v0;
          h0 = s.h0;
          t0 = s.tag0;
          v1 = s.v1;
          h1 = s.h1;
          t1 = s.tag1;
          sched_update = s.uv;
        end
      end else if (gen_mode == G_STREAMS) begin
        tag = ++tag_count;
        if (tp.pick(0, -1, -1, tag, h0, q0)) begin
          v0 = 1;
          t0 = tag;
          tp0 = 1;
        end
        tag = ++tag_count;
        if (tp.pick(1, (avoid_collide && v0) ? (q0 % pipes) : -1, q0, tag, h1, q1)) begin
          v1 = 1;
          t1 = tag;
          tp1 = 1;
        end
      end else if (gen_mode == G_WORKLOAD) begin
        workload_lanes(v0, h0, t0, v1, h1, t1);
        tp0 = v0;
        tp1 = v1;
      end
      lane_tag[hix(cycle)][0] = t0;
      lane_tag[hix(cycle)][1] = t1;
      lane_tp[hix(cycle)][0] = tp0;
      lane_tp[hix(cycle)][1] = tp1;

      // completion ready
      case (cpl_mode)
        CPL_HIGH:   ready = 1;
        CPL_LOW:    ready = 0;
        CPL_TOGGLE: ready = cycle[0];
        default: begin
          if (cpl_low_left > 0) begin
            cpl_low_left--;
            ready = 0;
          end else begin
            ready = 1;
            if (below(40) == 0)
              cpl_low_left = 1 + below(60);
            else if (below(3) == 0)
              ready = 0;
          end
        end
      endcase

      // completion slots taken in this cycle
      if (checking && cv && ready) begin
        cpl_slots.push_back(cd[127:0]);
        cpl_cycles.push_back(cycle);
        if (cd[128]) begin
          cpl_slots.push_back(cd[255:128]);
          cpl_cycles.push_back(cycle);
        end
      end

      // the update driven now is taken when upd_ready is high now
      if (sched_update) begin
        uv = 1;
        ud = s.ud;
        model.update_taken(cycle, ud);
        upd_mark = cycle;
        upd_rise = NEVER;
      end else begin
        uv = upd_q.size() > 0 && core_rst_now && checking;
        ud = (upd_q.size() > 0) ? upd_q[0] : '0;
        if (uv && ur) begin
          model.update_taken(cycle, ud);
          void'(upd_q.pop_front());
        end
      end

      model.record_inputs(cycle, v0, h0, v1, h1);
      if (checking)
        model.end_cycle(cycle, ready);
    endfunction

    // ========================================================================
    // Workload lanes
    // ========================================================================

    // Lane 0 carries a resend when one is waiting, else a new header. Lane 1
    // lands in the same pipe as lane 0 exactly once in every PIPES cycles, which
    // gives the collision rate of evenly spread QPNs without its sampling noise.
    function void workload_lanes(output bit v0, output bit [127:0] h0, output int t0,
                                 output bit v1, output bit [127:0] h1, output int t1);
      int q0 = -1;
      int q1 = -1;
      int p1;
      int offset;
      v0 = 0;
      v1 = 0;
      h0 = '0;
      h1 = '0;
      t0 = 0;
      t1 = 0;
      if (tp.retry_q.size() > max_pending_retry)
        max_pending_retry = tp.retry_q.size();
      while (tp.retry_q.size() > 0 && q0 < 0) begin
        int q = tp.retry_q.pop_front();
        if (tp.ready_to_send(q, 0, -1))
          q0 = q;
      end
      if (q0 < 0) begin
        q0 = workload_qpn(below(pipes), -1);
        tp.add_message(q0, '{64 + below(4033)});
      end
      t0 = ++tag_count;
      void'(tp.send(q0, t0, h0));
      v0 = 1;

      if (cycle % pipes == 0)
        for (int i = pipes - 1; i > 0; i--) begin
          int j = below(i + 1);
          int x = perm[i];
          perm[i] = perm[j];
          perm[j] = x;
        end
      offset = perm[cycle % pipes];
      p1 = (q0 % pipes + offset) % pipes;
      q1 = workload_qpn(p1, q0);
      tp.add_message(q1, '{64 + below(4033)});
      t1 = ++tag_count;
      void'(tp.send(q1, t1, h1));
      v1 = 1;
    endfunction

    function int workload_qpn(int p, int avoid);
      int count = (4096 - p + pipes - 1) / pipes;
      for (int tries = 0; tries < 1000; tries++) begin
        int q = p + pipes * below(count);
        if (q != avoid && tp.qp_idle(q))
          return q;
      end
      return p;
    endfunction

    // ========================================================================
    // Ring side, once a ring cycle at the falling edge
    // ========================================================================

    // The node answers two ring cycles after its input, through its pin
    // registers, so each expectation is kept for the cycle two ahead.
    function void ring_cycle(bit unknown, bit ov, bit [49:0] od,
                             output bit v, output bit [49:0] d, output bit rst_n);
      int now;
      int ahead;
      v = 0;
      d = '0;
      rst_n = ring_rst_now;
      if (failed)
        return;
      rcycle = rcycle + 1;
      now = rcycle % 4;
      ahead = (rcycle + 2) % 4;

      if (req_ring_fall && ring_rst_now) begin
        ring_rst_now = 0;
        req_ring_fall = 0;
        ring_mute_until = rcycle + RING_RST_MAX + 1;
        for (int i = 0; i < 4; i++) begin
          exp_fwd_v[i] = 0;
          exp_empty[i] = 0;
        end
        acc_busy = 0;
        acc_done = 0;
        ring_send_q.delete();
      end else if (req_ring_rise && !ring_rst_now) begin
        ring_rst_now = 1;
        ring_rise = rcycle;
        req_ring_rise = 0;
      end
      rst_n = ring_rst_now;

      // outputs of this ring cycle, only logged while ring_free is set
      if (ring_free) begin
        if (unknown) begin
          fail_now($sformatf("ring cycle %0d: ring_out_valid unknown", rcycle));
          return;
        end
        if (ov) begin
          ring_log.push_back(od);
          ring_log_cycle.push_back(rcycle);
        end
      end else if (ring_checking && rcycle > ring_mute_until) begin
        if (unknown) begin
          fail_now($sformatf("ring cycle %0d: ring_out_valid unknown", rcycle));
          return;
        end
        if (exp_fwd_v[now]) begin
          if (!ov || od != exp_fwd[now]) begin
            fail_now($sformatf("ring cycle %0d: expected flit %h, seen valid %0d flit %h",
                               rcycle, exp_fwd[now], ov, od));
            return;
          end
        end else if (exp_empty[now]) begin
          if (ov) begin
            fail_now($sformatf("ring cycle %0d: flit %h in the slot of a taken request", rcycle, od));
            return;
          end
        end else if (ov) begin
          if (acc_busy && !acc_done && od[47] && od[45:40] == acc_req[45:40] && od[39:32] == acc_req[39:32]) begin
            acc_done = 1;
            acc_resp = od;
            acc_resp_cycle = rcycle;
            if (rcycle - acc_cycle > acc_limit) begin
              fail_now($sformatf("ring cycle %0d: response to address %h after %0d ring cycles, limit %0d",
                                 rcycle, acc_req[39:32], rcycle - acc_cycle, acc_limit));
              return;
            end
            if (acc_req[46] && od[31:0] != acc_req[31:0]) begin
              fail_now($sformatf("ring cycle %0d: write response carries data %h, request had %h",
                                 rcycle, od[31:0], acc_req[31:0]));
              return;
            end
          end else begin
            fail_now($sformatf("ring cycle %0d: unexpected flit %h", rcycle, od));
            return;
          end
        end
        if (acc_busy && !acc_done && rcycle - acc_cycle > acc_limit) begin
          fail_now($sformatf("ring cycle %0d: no response to address %h within %0d ring cycles",
                             rcycle, acc_req[39:32], acc_limit));
          return;
        end
      end
      exp_fwd_v[now] = 0;
      exp_empty[now] = 0;

      // input of this ring cycle
      if (ring_send_q.size() > 0 && ring_rst_now) begin
        v = 1;
        d = ring_send_q.pop_front();
        if (ring_free)
          ring_in_cycle.push_back(rcycle);
      end
      exp_fwd_v[ahead] = 0;
      exp_empty[ahead] = 0;
      if (v && !ring_free) begin
        if (!d[47] && d[45:40] == 6'd0) begin
          if (acc_busy && !acc_done) begin
            exp_fwd_v[ahead] = 1;
            exp_fwd[ahead] = d;
            exp_fwd[ahead][47] = 1'b1;
            exp_fwd[ahead][49:48] = 2'd2;
            busy_seen++;
          end else begin
            acc_busy = 1;
            acc_done = 0;
            acc_req = d;
            acc_cycle = rcycle;
            exp_empty[ahead] = 1;
          end
        end else begin
          exp_fwd_v[ahead] = 1;
          exp_fwd[ahead] = d;
        end
      end
    endfunction

    function bit [49:0] make_flit(bit [5:0] node, bit write, bit response,
                                            bit [7:0] addr, bit [31:0] data, bit [1:0] status);
      bit [49:0] f;
      f = '0;
      f[31:0] = data;
      f[39:32] = addr;
      f[45:40] = node;
      f[46] = write;
      f[47] = response;
      f[49:48] = status;
      return f;
    endfunction

    // One access to this node. The limit is in ring cycles from the request.
    task ring_access(bit write, bit [7:0] addr, bit [31:0] wdata, int limit,
                               output bit [1:0] status, output bit [31:0] rdata);
      while (acc_busy)
        @(ring_tick);
      @(ring_tick);
      acc_limit = limit;
      ring_send_q.push_back(make_flit(6'd0, write, 1'b0, addr, wdata, 2'd0));
      while (!(acc_busy && acc_done))
        @(ring_tick);
      @(ring_tick);
      status = acc_resp[49:48];
      rdata = acc_resp[31:0];
      acc_busy = 0;
      acc_done = 0;
    endtask

    function bit core_register(bit [7:0] addr);
      return addr >= 8'h10;
    endfunction

    task ring_read(bit [7:0] addr, output bit [31:0] v);
      bit [1:0] st;
      ring_access(0, addr, 32'd0, core_register(addr) ? 16 : 4, st, v);
      if (st != 2'd0)
        die($sformatf("ring read of %h: status %0d", addr, st));
    endtask

    task ring_write(bit [7:0] addr, bit [31:0] v);
      bit [1:0]  st;
      bit [31:0] unused;
      ring_access(1, addr, v, core_register(addr) ? 16 : 4, st, unused);
      if (st != 2'd0)
        die($sformatf("ring write of %h: status %0d", addr, st));
      if (core_register(addr))
        model.reg_write(addr, v);
    endtask

    // A core register is compared with the model while the core is quiet.
    task ring_check(bit [7:0] addr, string name);
      bit [31:0] v;
      bit [31:0] e;
      ring_read(addr, v);
      if (!model.reg_value(addr, e))
        die($sformatf("no model value for register %h", addr));
      if (v != e)
        die($sformatf("register %s reads %0d (%h), expected %0d (%h)", name, v, v, e, e));
    endtask

    task check_counters();
      ring_check(8'h10, "HDR_ACCEPTED");
      ring_check(8'h11, "HDR_DEFERRED");
      ring_check(8'h12, "CPL_SENT");
      ring_check(8'h13, "ECC_CORRECTED");
      ring_check(8'h14, "ECC_UNCORRECTED");
      ring_check(8'h15, "UPD_APPLIED");
    endtask

    // ========================================================================
    // Test helpers
    // ========================================================================

    task wait_cycles(int n);
      repeat (n) @(core_tick);
    endtask

    function bit [15:0] qp_domain(int q);
      return 16'h0100 + 16'(q % 8);
    endfunction

    function bit [11:0] srq_cq_of(int s);
      return 12'h400 + 12'(s);
    endfunction

    function bit [20:0] srq_pool_of(int s);
      return 21'h10000 + 21'(s * 3);
    endfunction

    task setup_srq(int s);
      upd_q.push_back(make_srq_update(s[9:0], 1'b1, qp_domain(s), srq_cq_of(s), srq_pool_of(s)));
    endtask

    task setup_qp(int q, bit [23:0] epsn);
      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), epsn, 32'hC000_0000 + q));
      tp.psn[q] = epsn;
    endtask

    task wait_updates();
      while (upd_q.size() != 0)
        @(core_tick);
      wait_cycles(2);
      while (model.upd_pend || model.upd_wait_rise)
        @(core_tick);
      wait_cycles(2);
    endtask

    task wait_quiet();
      while (sched.size() != 0)
        @(core_tick);
      if (gen_mode == G_STREAMS)
        while (!tp.idle())
          @(core_tick);
      wait_cycles(14);
      while (!model.quiet())
        @(core_tick);
      wait_cycles(20);
      tp.prune();
    endtask

    function int new_tag();
      tag_count++;
      return tag_count;
    endfunction

    task push(bit v0, bit [127:0] h0, bit v1, bit [127:0] h1, output int t0, output int t1);
      sched_t s;
      s = '0;
      t0 = v0 ? new_tag() : 0;
      t1 = v1 ? new_tag() : 0;
      s.v0 = v0;
      s.h0 = h0;
      s.tag0 = t0;
      s.v1 = v1;
      s.h1 = h1;
      s.tag1 = t1;
      sched.push_back(s);
    endtask

    // headers presented in the cycle in which the update is taken
    task push_update(bit [191:0] w, bit v0, bit [127:0] h0, bit v1, bit [127:0] h1,
                     output int t0, output int t1);
      sched_t s;
      if (upd_q.size() != 0)
        die("directed update behind queued updates");
      s = '0;
      t0 = v0 ? new_tag() : 0;
      t1 = v1 ? new_tag() : 0;
      s.v0 = v0;
      s.h0 = h0;
      s.tag0 = t0;
      s.v1 = v1;
      s.h1 = h1;
      s.tag1 = t1;
      s.uv = 1;
      s.ud = w;
      sched.push_back(s);
    endtask

    task push1(bit [127:0] h, output int t);
      int u;
      push(0, '0, 1, h, u, t);
    endtask

    task push0(bit [127:0] h, output int t);
      int u;
      push(1, h, 0, '0, t, u);
    endtask

    task push_gap(int n);
      int a;
      int b;
      repeat (n)
        push(0, '0, 0, '0, a, b);
    endtask

    task flush();
      while (sched.size() != 0)
        @(core_tick);
      wait_cycles(14);
    endtask

    // -1 for a result, the reason for a defer, -2 for nothing
    function int code_of(int tag);
      if (!oc_kind.exists(tag))
        return -3;
      if (oc_kind[tag] == 1)
        return -1;
      if (oc_kind[tag] == 2)
        return oc_dfr[tag][3:0];
      return -2;
    endfunction

    function string code_text(int c);
      if (c == -1) return "result";
      if (c == -2) return "nothing";
      if (c == -3) return "not sent";
      return reason_name(c);
    endfunction

    task expect_code(int tag, int code, string what);
      int seen = code_of(tag);
      if (seen != code)
        die($sformatf("%s: %s, expected %s", what, code_text(seen), code_text(code)));
    endtask

    function bit [127:0] hdr(int q, int kind, bit [23:0] psn, int paylen, bit [31:0] msglen);
      return make_header(q[11:0], 10'(q % 64), psn, kind[1:0], paylen[13:0], msglen, 32'hA000_0000 + psn);
    endfunction

    task need(int count, int at_least, string what);
      if (count < at_least)
        die($sformatf("%s happened %0d times, at least %0d needed", what, count, at_least));
    endtask


    // ========================================================================
    // Directed cases
    // ========================================================================

    task passed(string label);
      cases.push_back(label);
      $display("case %s: pass", label);
    endtask

    task expect_msg(int tag, int id, string what);
      expect_code(tag, -1, what);
      if (oc_res[tag][34:25] != id)
        die($sformatf("%s: identifier %0d, expected %0d", what, oc_res[tag][34:25], id));
    endtask

    task expect_offset(int tag, bit [31:0] offset, string what);
      if (oc_res[tag][80:49] != offset)
        die($sformatf("%s: offset %0d, expected %0d", what, oc_res[tag][80:49], offset));
    endtask

    task expect_slot(int delay, string what);
      if (model.upd_slot != upd_mark + delay)
        die($sformatf("%s: update taken in cycle %0d took slot %0d, expected %0d",
                      what, upd_mark, model.upd_slot, upd_mark + delay));
    endtask

    function int completions_of(int q, int from);
      int n = 0;
      foreach (cpl_slots[i])
        if (cpl_cycles[i] > from && cpl_slots[i][25:14] == q)
          n++;
      return n;
    endfunction

    // The first completion slot of QP q taken after cycle from.
    task completion_of(int q, int from, output bit [127:0] slot);
      foreach (cpl_slots[i])
        if (cpl_cycles[i] > from && cpl_slots[i][25:14] == q) begin
          slot = cpl_slots[i];
          return;
        end
      die($sformatf("no completion of QP %0d after cycle %0d", q, from));
    endtask

    // A valid, closed and idle QP whose SRQ matches its domain.
    function bit usable(int q);
      int s = tp.srqn[q];
      return model.tc_valid[q] && !model.tc_open[q] && tp.qp_idle(q) && model.tc_err[q] != 2'd2 &&
             model.srq_valid[s] && model.srq_domain[s] == model.tc_domain[q] && model.srq_err[s] != 2'd2;
    endfunction

    function int spare_qp(int from, int to, int avoid);
      for (int q = from; q < to; q++)
        if (q != avoid && usable(q))
          return q;
      return -1;
    endfunction

    task take_spare(int from, int to, int avoid, output int q);
      q = spare_qp(from, to, avoid);
      if (q < 0)
        die($sformatf("no usable QP left in %0d to %0d", from, to));
    endtask

    function void sync_psn();
      for (int q = 0; q < 4096; q++)
        if (tp.qp_idle(q))
          tp.psn[q] = model.tc_epsn[q];
    endfunction

    // One header on lane 0 with the model's PSN, alone in the pipeline.
    task single(int q, int kind, int paylen, bit [31:0] msglen, int code, string what, output int t);
      push0(hdr(q, kind, model.tc_epsn[q], paylen, msglen), t);
      push_gap(2);
      flush();
      expect_code(t, code, what);
    endtask

    // The same on either lane.
    task single_on(int lane, int q, int kind, int paylen, bit [31:0] msglen, int code, string what,
                   output int t);
      if (lane == 0)
        push0(hdr(q, kind, model.tc_epsn[q], paylen, msglen), t);
      else
        push1(hdr(q, kind, model.tc_epsn[q], paylen, msglen), t);
      push_gap(2);
      flush();
      expect_code(t, code, what);
    endtask

    // A last packet on an open QP, whose freed identifier is returned.
    task close_one(int q, output int id);
      int t;
      if (!model.tc_open[q])
        die($sformatf("QP %0d has no open message to close", q));
      single(q, K_LAST, 64, 0, -1, "last packet", t);
      id = oc_res[t][34:25];
    endtask

    function int any_open(int from, int to);
      for (int q = from; q < to; q++)
        if (model.tc_open[q] && tp.qp_idle(q))
          return q;
      return -1;
    endfunction

    // Opens count messages on usable QPs of the range with the transport.
    task open_many(int from, int to, int count, int avoid, string what);
      int target = model.open_count + count;
      int n = 0;
      sync_psn();
      for (int q = from; q < to && n < count; q++)
        if (q != avoid && usable(q)) begin
          tp.add_packet(q, K_FIRST, 128, 1024, 0);
          n++;
        end
      if (n < count)
        die($sformatf("%s: only %0d usable QPs for %0d messages", what, n, count));
      avoid_collide = 1;
      gen_mode = G_STREAMS;
      wait_open(target, 4000, what);
      wait_quiet();
      gen_mode = G_NONE;
    endtask

    // Closes every open message of the range with the transport.
    task close_all(int from, int to);
      int closed;
      sync_psn();
      close_open(from, to, closed);
      avoid_collide = 1;
      gen_mode = G_STREAMS;
      wait_quiet();
      gen_mode = G_NONE;
    endtask

    // Every identifier can be granted: 1,024 first packets on closed QPs are
    // all accepted, with 1,024 different identifiers.
    task census(int from, int to, string what);
      int qs [$];
      bit seen [1024];
      if (model.open_count != 0)
        die($sformatf("%s: %0d messages open before the count", what, model.open_count));
      sync_psn();
      for (int q = from; q < to && qs.size() < 1024; q++)
        if (usable(q))
          qs.push_back(q);
      if (qs.size() < 1024)
        die($sformatf("%s: only %0d usable QPs", what, qs.size()));
      foreach (qs[i])
        tp.add_packet(qs[i], K_FIRST, 128, 1024, 0);
      avoid_collide = 1;
      gen_mode = G_STREAMS;
      wait_open(1024, 4000, what);
      wait_quiet();
      foreach (seen[i])
        seen[i] = 0;
      foreach (qs[i]) begin
        int id = model.tc_msg[qs[i]];
        if (seen[id])
          die($sformatf("%s: identifier %0d granted twice", what, id));
        seen[id] = 1;
      end
      foreach (qs[i])
        tp.add_packet(qs[i], K_LAST, 128, 0, 32'hCE00_0000 + qs[i]);
      wait_quiet();
      gen_mode = G_NONE;
      if (model.open_count != 0)
        die($sformatf("%s: %0d messages open after closing", what, model.open_count));
    endtask

    // ========================================================================
    // Bring-up
    // ========================================================================

    task bring_up();
      bit [31:0] id;
      repeat (5) @(ring_tick);
      checking = 1;
      ring_checking = 1;
      repeat (2) @(ring_tick);
      req_ring_rise = 1;
      while (!ring_rst_now)
        @(ring_tick);
      repeat (5) @(ring_tick);
      ring_read(8'h00, id);
      if (id[31:8] != 24'h5258_01)
        die($sformatf("ID reads %h", id));
      pipes = id[7:0];
      if (pipes < 2 || pipes > 6)
        die($sformatf("ID gives %0d pipes", pipes));
      model.set_pipes(pipes);
      tp.pipes = pipes;
      wait_cycles(4);
      req_core_rise = 1;
      while (!core_rst_now)
        @(core_tick);
      while (!upd_ready_now)
        @(core_tick);
      if (cycle < core_rise + RST_MIN + SWEEP)
        die($sformatf("upd_ready high in cycle %0d, %0d cycles after the core reset rose", cycle, cycle - core_rise));
      begin
        bit [31:0] st;
        ring_read(8'h01, st);
        if (st[1:0] != 2'b10)
          die($sformatf("STATUS reads %h after the sweep", st));
      end
    endtask

    task setup_all_srqs(int n);
      for (int s = 0; s < n; s++)
        setup_srq(s);
    endtask

    // ========================================================================
    // Workload
    // ========================================================================

    task test_workload();
      int window = 4000;
      int other;
      real rate;
      setup_all_srqs(64);
      for (int q = 0; q < 4096; q++)
        setup_qp(q, 24'(q * 7));
      wait_updates();
      wait_cycles(20);

      // latency on an idle pipeline
      tp.add_message(5, '{256});
      probe_tag = new_tag();
      begin
        sched_t s;
        s = '0;
        s.v0 = 1;
        s.tag0 = probe_tag;
        s.h0 = tp.pkt[5][0];
        void'(tp.pkt[5].pop_front());
        tp.acked[5]++;
        tp.next[5]++;
        sched.push_back(s);
      end
      flush();
      expect_code(probe_tag, -1, "latency probe");
      wait_cycles(10);
      model.clear_stats();

      gen_mode = G_WORKLOAD;
      wait_cycles(400);
      win_start = cycle + 12;
      win_end = win_start + window;
      $display("FIGURE workload_start_ns %0d", longint'(now_ns));
      while (cycle < win_end)
        @(core_tick);
      $display("FIGURE workload_end_ns %0d", longint'(now_ns));
      gen_mode = G_NONE;
      wait_quiet();
      check_counters();

      // lane collisions are the only defers of this workload
      other = 0;
      for (int c = 1; c <= 12; c++)
        if (c != R_COLLIDE)
          other += model.stat_code[c];
      if (other != 0)
        die($sformatf("%0d workload headers deferred for a reason other than COLLIDE, %0d of them WBUF",
                      other, model.stat_code[R_WBUF]));
      rate = 1000.0 * win_accepted / window;
      $display("workload: %0d accepted in %0d cycles, %0d COLLIDE, %0d WBUF, %0d resends waiting at most",
               win_accepted, window, model.stat_code[R_COLLIDE], model.stat_code[R_WBUF], max_pending_retry);
      $display("FIGURE latency_cycles %0d", probe_latency);
      $display("FIGURE headers_per_kcycle %0d", int'(rate));
      $display("FIGURE pipes %0d", pipes);
    endtask

    // ========================================================================
    // PSN, domain and state failures
    // ========================================================================

    task test_psn();
      int        t;
      int        u;
      bit [23:0] p0;
      bit [23:0] p2;
      bit [23:0] p3;

      for (int s = 0; s < 16; s++)
        setup_srq(s);
      for (int q = 0; q < 32; q++)
        setup_qp(q, 24'(1000 * q));
      setup_qp(6, 24'hFF_FFFF);
      for (int q = 20; q < 24; q++)
        upd_q.push_back(make_tc_update(q[11:0], 1'b0, qp_domain(q), 24'(1000 * q), 32'h0));
      wait_updates();

      // wrong, duplicate and correct PSNs
      p0 = 24'd0;
      push0(hdr(0, K_ONLY, p0, 100, 100), t);
      push_gap(1);
      push0(hdr(0, K_ONLY, p0 + 3, 100, 100), u);
      push_gap(1);
      flush();
      expect_code(t, -1, "QP 0 in order");
      expect_code(u, R_PSN, "QP 0 PSN ahead");
      push0(hdr(0, K_ONLY, p0, 100, 100), t);
      push_gap(1);
      push0(hdr(0, K_ONLY, p0 + 1, 100, 100), u);
      push_gap(1);
      flush();
      expect_code(t, R_PSN, "QP 0 duplicate");
      expect_code(u, -1, "QP 0 next");

      // invalid target context, invalid SRQ, domain mismatches
      push0(make_header(12'd40, 10'd0, 24'd0, K_ONLY, 14'd64, 32'd64, 32'd1), t);
      push_gap(1);
      flush();
      expect_code(t, R_DOMAIN, "QP never set up");
      push0(make_header(12'd1, 10'd17, 24'd1000, K_ONLY, 14'd64, 32'd64, 32'd1), t);
      push_gap(1);
      flush();
      expect_code(t, R_DOMAIN, "SRQ never set up");
      push0(make_header(12'd1, 10'd2, 24'd1000, K_ONLY, 14'd64, 32'd64, 32'd1), t);
      push_gap(1);
      flush();
      expect_code(t, R_DOMAIN, "domain of QP and SRQ differ");
      push0(hdr(21, K_ONLY, 24'd21000, 64, 64), t);
      push_gap(1);
      flush();
      expect_code(t, R_DOMAIN, "QP made invalid by an update");

      // kind against the open state
      p2 = 24'd2000;
      push0(hdr(2, K_MIDDLE, p2, 64, 0), t);
      push_gap(1);
      push0(hdr(2, K_LAST, p2, 64, 0), u);
      push_gap(1);
      flush();
      expect_code(t, R_STATE, "middle with no open message");
      expect_code(u, R_STATE, "last with no open message");
      push0(hdr(2, K_FIRST, p2, 64, 128), t);
      push_gap(2);
      flush();
      expect_code(t, -1, "first packet");
      p2++;
      push0(hdr(2, K_ONLY, p2, 64, 64), t);
      push_gap(1);
      push0(hdr(2, K_FIRST, p2, 64, 128), u);
      push_gap(1);
      flush();
      expect_code(t, R_STATE, "only packet inside a message");
      expect_code(u, R_STATE, "first packet inside a message");
      push0(hdr(2, K_LAST, p2, 64, 0), t);
      push_gap(1);
      flush();
      expect_code(t, -1, "last packet");

      // order of the rules
      push0(make_header(12'd40, 10'd0, 24'd77, K_MIDDLE, 14'd64, 32'd64, 32'd1), t);
      push_gap(1);
      p3 = 24'd3000;
      push0(hdr(3, K_MIDDLE, p3 + 5, 64, 0), u);
      push_gap(1);
      flush();
      expect_code(t, R_DOMAIN, "DOMAIN before PSN and STATE");
      expect_code(u, R_PSN, "PSN before STATE");

      // both lanes, PSN wrap
      push(1, hdr(4, K_ONLY, 24'd4000, 64, 64), 1, hdr(5, K_ONLY, 24'd4999, 64, 64), t, u);
      push_gap(1);
      flush();
      expect_code(t, -1, "lane 0 in order");
      expect_code(u, R_PSN, "lane 1 PSN behind");
      push0(hdr(6, K_ONLY, 24'hFF_FFFF, 64, 64), t);
      push_gap(1);
      push0(hdr(6, K_ONLY, 24'h00_0000, 64, 64), u);
      push_gap(1);
      flush();
      expect_code(t, -1, "PSN 0xFFFFFF");
      expect_code(u, -1, "PSN wrapped to 0");

      // random failures, the model decides every outcome
      for (int n = 0; n < 2500; n++) begin
        bit         v [2];
        bit [127:0] hh [2];
        for (int l = 0; l < 2; l++) begin
          int        q = (below(8) == 0) ? 40 + below(4) : below(32);
          int        s = (below(5) == 0) ? below(24) : q % 64;
          bit [23:0] psn = model.tc_epsn[q];
          int        kind = below(4);
          case (below(8))
            0: psn = psn + 1 + below(3);
            1: psn = psn - 1 - below(3);
            2: psn = rand32();
            default: ;
          endcase
          if (below(3) != 0)
            kind = model.tc_open[q] ? (below(2) ? K_MIDDLE : K_LAST) : (below(2) ? K_ONLY : K_FIRST);
          v[l] = below(5) != 0;
          hh[l] = make_header(q[11:0], s[9:0], psn, kind[1:0], 14'(below(3000)), 32'(below(9000)), rand32());
        end
        push(v[0], hh[0], v[1], hh[1], t, u);
        if (below(4) == 0)
          push_gap(1 + below(3));
      end
      flush();
      wait_quiet();
      check_counters();
      need(model.stat_code[R_PSN], 50, "PSN defer");
      need(model.stat_code[R_DOMAIN], 50, "DOMAIN defer");
      need(model.stat_code[R_STATE], 20, "STATE defer");

      // kind against the open state, and no identifier leaked
      for (int s = 16; s < 64; s++)
        setup_srq(s);
      for (int q = 64; q < 1200; q++)
        setup_qp(q, 24'(q * 5));
      wait_updates();
      close_all(0, 64);
      psn_state_cases();
      check_counters();
    endtask


    // A middle packet on a closed QP whose last identifier another QP now
    // owns, and first packets on a QP with an open message.
    task psn_state_cases();
      int q;
      int r;
      int x;
      int t;
      int next;
      int hunt [$];
      int tags [$];
      bit [127:0] c;

      take_spare(0, 32, -1, q);
      single(q, K_FIRST, 128, 1024, -1, "S2 first packet", t);
      x = oc_res[t][34:25];
      single(q, K_LAST, 128, 0, -1, "S2 last packet", t);

      // first packets on other QPs until one is granted the freed identifier
      r = -1;
      next = 64;
      while (r < 0 && hunt.size() < 1024) begin
        tags.delete();
        for (int k = 0; k < 32; k++) begin
          while (!usable(next))
            next++;
          hunt.push_back(next);
          push0(hdr(next, K_FIRST, model.tc_epsn[next], 256, 1024), t);
          tags.push_back(t);
          next++;
        end
        push_gap(2);
        flush();
        foreach (tags[i]) begin
          expect_code(tags[i], -1, "S2 first packet of another QP");
          if (oc_res[tags[i]][34:25] == x)
            r = hunt[hunt.size() - tags.size() + i];
        end
      end
      if (r < 0)
        die($sformatf("S2: identifier %0d never granted again", x));
      tags.delete();
      foreach (hunt[i])
        if (hunt[i] != r) begin
          push0(hdr(hunt[i], K_LAST, model.tc_epsn[hunt[i]], 64, 0), t);
          tags.push_back(t);
        end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, "S2 last packet of another QP");

      single(q, K_MIDDLE, 100, 0, R_STATE, "S2 middle packet with no open message", t);
      single(q, K_LAST, 100, 0, R_STATE, "S2 last packet with no open message", t);
      single(r, K_MIDDLE, 100, 0, -1, "S2 middle packet of the owner", t);
      expect_msg(t, x, "S2 middle packet of the owner");
      expect_offset(t, 256, "S2 middle packet of the owner");

      tags.delete();
      for (int k = 0; k < 6; k++) begin
        push0(hdr(r, K_FIRST, model.tc_epsn[r], 128, 1024), t);
        tags.push_back(t);
      end
      for (int k = 0; k < 3; k++) begin
        push_gap(3);
        push0(hdr(r, (k == 1) ? K_ONLY : K_FIRST, model.tc_epsn[r], 128, 1024), t);
        tags.push_back(t);
      end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], R_STATE, "S2 first packet inside a message");
      next = cycle;
      single(r, K_LAST, 50, 0, -1, "S2 last packet of the owner", t);
      expect_msg(t, x, "S2 last packet of the owner");
      expect_offset(t, 356, "S2 last packet of the owner");
      wait_cycles(10);
      completion_of(r, next, c);
      if (c[67:36] != 32'd406 || c[1])
        die($sformatf("S2: completion of the owner %h, expected 406 bytes", c));
      census(0, 1200, "S2 every identifier after the STATE defers");
      passed("S2 packet kind against the open state");
    endtask

    // ========================================================================
    // Multi-packet messages
    // ========================================================================

    // Opens a message on each QP of the list with a first packet, one a cycle
    // on lane 0, and returns the granted identifiers.
    task open_messages(int qs [$], output int ids [$]);
      int tags [$];
      ids.delete();
      foreach (qs[i]) begin
        int t;
        push0(hdr(qs[i], K_FIRST, tp.psn[qs[i]], 512, 4096), t);
        tags.push_back(t);
        push_gap(1);
      end
      flush();
      foreach (qs[i]) begin
        expect_code(tags[i], -1, $sformatf("first packet of QP %0d", qs[i]));
        tp.psn[qs[i]]++;
        ids.push_back(oc_res[tags[i]][34:25]);
      end
    endtask

    function void shuffle(ref int qs [$]);
      for (int i = qs.size() - 1; i > 0; i--) begin
        int j = below(i + 1);
        int x = qs[i];
        qs[i] = qs[j];
        qs[j] = x;
      end
    endfunction

    task test_message();
      int qs [$];
      int ids [$];
      int t;
      int u;
      int a;
      int b;
      int pairs;

      setup_all_srqs(64);
      for (int q = 0; q < 128; q++)
        setup_qp(q, 24'(q * 100));
      wait_updates();

      // serial messages of every length
      gen_mode = G_STREAMS;
      for (int q = 0; q < 16; q++)
        for (int m = 0; m < 5; m++)
          tp.add_random_message(q, 7);
      wait_quiet();

      // pipelined messages, middles right behind their first packets
      for (int q = 16; q < 40; q++) begin
        tp.window[q] = 4;
        for (int m = 0; m < 4; m++)
          tp.add_random_message(q, 8);
      end
      wait_quiet();
      gen_mode = G_NONE;

      // first, middle, middle, last of one QP in consecutive cycles
      begin
        int tags [4];
        bit [23:0] p = tp.psn[40];
        push0(hdr(40, K_FIRST, p, 1000, 3500), tags[0]);
        push0(hdr(40, K_MIDDLE, p + 1, 1000, 0), tags[1]);
        push0(hdr(40, K_MIDDLE, p + 2, 1000, 0), tags[2]);
        push0(hdr(40, K_LAST, p + 3, 500, 0), tags[3]);
        push_gap(2);
        flush();
        for (int k = 0; k < 4; k++)
          expect_code(tags[k], -1, $sformatf("packet %0d of a back-to-back message", k));
        if (oc_res[tags[3]][80:49] != 32'd3000)
          die($sformatf("last packet offset %0d, expected 3000", oc_res[tags[3]][80:49]));
        tp.psn[40] = p + 4;
      end

      // both lanes first packets in one cycle
      push(1, hdr(41, K_FIRST, tp.psn[41], 100, 200), 1, hdr(42, K_FIRST, tp.psn[42], 100, 200), t, u);
      push_gap(1);
      flush();
      expect_code(t, -1, "lane 0 first packet");
      expect_code(u, -1, "lane 1 first packet");
      if (oc_res[t][25 +: 2] == oc_res[u][25 +: 2])
        die("first packets of one cycle granted from one bank");
      tp.psn[41]++;
      tp.psn[42]++;
      push(1, hdr(41, K_LAST, tp.psn[41], 100, 0), 1, hdr(42, K_LAST, tp.psn[42], 100, 0), t, u);
      push_gap(1);
      flush();
      expect_code(t, -1, "lane 0 last packet");
      expect_code(u, -1, "lane 1 last packet of another bank");
      tp.psn[41]++;
      tp.psn[42]++;

      // middle and last packets of two messages in one bank, both lanes
      for (int q = 48; q < 96; q++)
        qs.push_back(q);
      shuffle(qs);
      open_messages(qs, ids);
      pairs = 0;
      for (int i = 0; i < qs.size() && pairs < 6; i++)
        for (int j = i + 1; j < qs.size() && pairs < 6; j++)
          if (ids[i] >= 0 && ids[j] >= 0 && ids[i] % 4 == ids[j] % 4 && qs[i] % pipes != qs[j] % pipes) begin
            a = qs[i];
            b = qs[j];
            push(1, hdr(a, K_MIDDLE, tp.psn[a], 512, 0), 1, hdr(b, K_MIDDLE, tp.psn[b], 512, 0), t, u);
            push_gap(1);
            flush();
            expect_code(t, -1, "lane 0 middle packet");
            expect_code(u, R_MCBANK, "lane 1 middle packet in the same bank");
            tp.psn[a]++;
            push0(hdr(b, K_MIDDLE, tp.psn[b], 512, 0), u);
            push_gap(1);
            flush();
            expect_code(u, -1, "resent middle packet");
            if (oc_res[u][80:49] != 32'd512)
              die($sformatf("resent middle packet offset %0d, expected 512", oc_res[u][80:49]));
            tp.psn[b]++;
            push(1, hdr(a, K_LAST, tp.psn[a], 512, 0), 1, hdr(b, K_LAST, tp.psn[b], 512, 0), t, u);
            push_gap(1);
            flush();
            expect_code(t, -1, "lane 0 last packet");
            expect_code(u, R_MCBANK, "lane 1 last packet in the same bank");
            tp.psn[a]++;
            push0(hdr(b, K_LAST, tp.psn[b], 512, 0), u);
            push_gap(1);
            flush();
            expect_code(u, -1, "resent last packet");
            tp.psn[b]++;
            ids[i] = -1;
            ids[j] = -1;
            pairs++;
          end
      need(pairs, 2, "pair of messages in one bank");

      // close the rest
      foreach (qs[i])
        if (ids[i] >= 0)
          tp.add_packet(qs[i], K_LAST, 256, 0, 32'h5A5A_0000 + i);
      gen_mode = G_STREAMS;
      wait_quiet();
      gen_mode = G_NONE;

      // sustained middle packets in two banks fill the message write buffer
      qs.delete();
      for (int q = 100; q < 116; q++)
        qs.push_back(q);
      shuffle(qs);
      open_messages(qs, ids);
      a = -1;
      b = -1;
      for (int i = 0; i < qs.size() && b < 0; i++)
        for (int j = 0; j < qs.size() && b < 0; j++)
          if (i != j && ids[i] % 4 != ids[j] % 4 && qs[i] % pipes != qs[j] % pipes) begin
            a = i;
            b = j;
          end
      if (b < 0)
        die("no two messages in different banks and pipes");
      foreach (qs[i]) begin
        int q = qs[i];
        if (i == a || i == b) begin
          tp.window[q] = 8;
          tp.lanes[q] = (i == a) ? 1 : 2;
          for (int k = 0; k < 40; k++)
            tp.add_packet(q, K_MIDDLE, 100 + k, 0, 0);
        end
        tp.add_packet(q, K_LAST, 64, 0, 32'h7000 + i);
      end
      gen_mode = G_STREAMS;
      wait_quiet();
      gen_mode = G_NONE;

      // middle and last packets take the SRQ of their message
      begin
        int         q;
        int         s;
        int         s2;
        int         tags [3];
        int         mark;
        bit [23:0]  e;
        bit [127:0] c;
        sync_psn();
        take_spare(0, 128, -1, q);
        s = tp.srqn[q];
        s2 = other_srq(q);
        e = model.tc_epsn[q];
        mark = cycle;
        push0(make_header(q[11:0], 10'(s), e, K_FIRST, 14'd400, 32'd1000, 32'h6600_0001), tags[0]);
        push_gap(2);
        push0(make_header(q[11:0], 10'(s2), e + 1, K_MIDDLE, 14'd300, 32'd0, 32'h6600_0002), tags[1]);
        push_gap(2);
        push0(make_header(q[11:0], 10'(s2), e + 2, K_LAST, 14'd300, 32'd0, 32'h6600_0003), tags[2]);
        push_gap(2);
        flush();
        for (int k = 0; k < 3; k++) begin
          expect_code(tags[k], -1, $sformatf("packet %0d of a message with two SRQ numbers", k));
          if (oc_res[tags[k]][24:15] != s || oc_res[tags[k]][92:81] != model.srq_cq[s] ||
              oc_res[tags[k]][113:93] != model.srq_pool[s])
            die($sformatf("packet %0d of a message on SRQ %0d: result %h", k, s, oc_res[tags[k]]));
        end
        wait_cycles(10);
        completion_of(q, mark, c);
        if (c[35:26] != s || c[13:2] != model.srq_cq[s] || c[67:36] != 32'd1000)
          die($sformatf("completion of a message on SRQ %0d: %h", s, c));
        sync_psn();
        passed("result and completion carry the SRQ of the message");
      end

      for (int q = 128; q < 512; q++)
        setup_qp(q, 24'(q * 3));
      wait_updates();
      message_merge_cases();

      check_counters();
      need(model.stat_mc_drain_writes, 5, "message write of an identifier whose entry drains in that cycle");
      need(model.stat_code[R_MCBANK], 4, "MCBANK defer");
      need(model.stat_code[R_MCWBUF], 1, "MCWBUF defer");
      need(model.stat_kind[K_MIDDLE], 100, "accepted middle packet");
      need(model.stat_dual_first, 1, "first packets granted on both lanes in one cycle");
      need(model.stat_mc_forwards, 20, "message context forwarded");
    endtask


    // A middle packet whose write merges into the entry of the middle packet
    // one cycle ahead, behind k entries of another bank. The other bank is
    // read in every cycle so that its entries stay, and two last packets
    // read the first bank so that the merged entry stays until a third
    // middle packet takes it.
    task message_merge_cases();
      int by_bank [4][$];
      int count [4];
      int xb;
      int bb;
      int x;
      int next_b;
      int tags [$];
      int t;
      int u;

      open_many(0, 512, 256, -1, "messages for the merge cases");
      for (int q = 0; q < 512; q++)
        if (model.tc_open[q])
          by_bank[model.tc_msg[q] % 4].push_back(q);
      xb = 0;
      for (int b = 1; b < 4; b++)
        if (by_bank[b].size() > by_bank[xb].size())
          xb = b;
      bb = (xb + 1) % 4;
      for (int b = 0; b < 4; b++)
        if (b != xb && by_bank[b].size() > by_bank[bb].size())
          bb = b;
      x = by_bank[xb].pop_front();
      next_b = 0;

      for (int lane = 0; lane < 2; lane++)
        for (int k = 0; k < 7; k++) begin
          int        bs [$];
          int        cs [$];
          int        d [2];
          bit [23:0] e = model.tc_epsn[x];
          for (int i = 0; i < k; i++)
            bs.push_back(by_bank[bb][i]);
          for (int i = k; i < by_bank[bb].size() && cs.size() < 3; i++)
            if (by_bank[bb][i] % pipes != x % pipes)
              cs.push_back(by_bank[bb][i]);
          if (by_bank[xb].size() < 2 || cs.size() < 3)
            die("not enough messages for the merge cases");
          d[0] = by_bank[xb].pop_front();
          d[1] = by_bank[xb].pop_front();
          tags.delete();
          for (int c = 0; c < k + 6; c++) begin
            bit         vx = 0;
            bit [127:0] hx = '0;
            bit         vo = 0;
            bit [127:0] ho = '0;
            if (c < k) begin
              vo = 1;
              ho = hdr(bs[c], K_MIDDLE, model.tc_epsn[bs[c]], 64, 0);
            end else if (c >= 3 && c < k + 3) begin
              vo = 1;
              ho = hdr(cs[0], K_LAST, model.tc_epsn[cs[0]], 64, 0);
              by_bank[bb].delete(by_bank[bb].find_first_index(v) with (v == cs[0])[0]);
              cs.delete(0);
            end
            if (c == k) begin
              vx = 1;
              hx = hdr(x, K_MIDDLE, e, 100, 0);
            end else if (c == k + 1) begin
              vx = 1;
              hx = hdr(x, K_MIDDLE, e + 1, 200, 0);
            end else if (c == k + 3 || c == k + 4) begin
              vx = 1;
              hx = hdr(d[c - k - 3], K_LAST, model.tc_epsn[d[c - k - 3]], 64, 0);
            end else if (c == k + 5) begin
              vx = 1;
              hx = hdr(x, K_MIDDLE, e + 2, 300, 0);
            end
            if (lane == 0)
              push(vx, hx, vo, ho, t, u);
            else
              push(vo, ho, vx, hx, t, u);
            if (t != 0)
              tags.push_back(t);
            if (u != 0)
              tags.push_back(u);
          end
          push_gap(2);
          flush();
          foreach (tags[i])
            expect_code(tags[i], -1, $sformatf("merge case lane %0d depth %0d header %0d", lane, k, i));
          single(x, K_MIDDLE, 50, 0, -1, "middle packet after the merge", t);
          wait_quiet();
        end
      close_all(0, 512);
      passed("message write merged deep in the buffer");
    endtask

    // ========================================================================
    // Identifier exhaustion and recovery
    // ========================================================================

    task open_all(int first_qp, int count);
      for (int q = first_qp; q < first_qp + count; q++)
        tp.add_packet(q, K_FIRST, 128, 1024, 0);
    endtask

    task close_open(int from, int to, output int closed);
      closed = 0;
      for (int q = from; q < to; q++)
        if (model.tc_open[q] && tp.qp_idle(q)) begin
          tp.add_packet(q, K_LAST, 128, 0, 32'hE000_0000 + q);
          closed++;
        end
    endtask

    task wait_open(int n, int limit, string what);
      int start = cycle;
      while (model.open_count != n) begin
        if (cycle - start > limit)
          die($sformatf("%s: %0d messages open after %0d cycles, %0d expected", what, model.open_count, limit, n));
        wait_cycles(10);
      end
    endtask

    task test_exhaust();
      int closed;
      setup_all_srqs(64);
      for (int q = 0; q < 1100; q++)
        setup_qp(q, 24'd0);
      wait_updates();
      model.clear_stats();

      // back-to-back first packets on both lanes until every identifier is open
      avoid_collide = 1;
      gen_mode = G_STREAMS;
      open_all(0, 1100);
      wait_open(1024, 3000, "exhaustion");
      while (model.stat_code[R_NOMSG] < 200)
        wait_cycles(10);
      if (model.stat_code[R_COLLIDE] > 0)
        die("lane collision while filling");

      // updates over open messages free identifiers for the first packets waiting
      closed = 0;
      for (int q = 0; q < 1100 && closed < 8; q++)
        if (model.tc_open[q] && tp.qp_idle(q)) begin
          upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), tp.psn[q], 32'hD000_0000 + q));
          closed++;
        end
      wait_updates();
      while (model.stat_free_by_update < 8)
        wait_cycles(1);
      wait_open(1024, 1000, "identifiers freed by updates");

      // last packets free identifiers, waiting first packets take them
      close_open(0, 400, closed);
      wait_quiet();
      if (model.open_count != 1100 - 8 - closed)
        die($sformatf("%0d messages open after recovery, %0d expected", model.open_count, 1100 - 8 - closed));
      close_open(0, 1100, closed);
      wait_quiet();
      if (model.open_count != 0)
        die($sformatf("%0d messages still open", model.open_count));

      // every identifier is free again
      open_all(0, 1030);
      wait_open(1024, 3000, "second exhaustion");
      wait_cycles(200);
      if (model.open_count != 1024)
        die($sformatf("%0d messages open", model.open_count));
      close_open(0, 1030, closed);
      wait_quiet();
      close_open(0, 1030, closed);
      wait_quiet();
      gen_mode = G_NONE;
      exhaust_cases();
      check_counters();
      need(model.stat_code[R_NOMSG], 200, "NOMSG defer");
      need(model.stat_dual_first, 400, "first packets granted on both lanes in one cycle");
    endtask


    // ========================================================================
    // Hazards at identifier exhaustion
    // ========================================================================

    // Every identifier is open on QPs below 1,024, so QPs from 1,024 on are
    // closed, and each case frees exactly the identifiers that it needs.
    task exhaust_cases();
      int        q;
      int        r;
      int        x;
      int        t;
      int        u;
      int        tg [6];
      bit [23:0] e;
      bit [23:0] f;

      open_many(0, 1024, 1024 - model.open_count, -1, "every identifier open");

      // update behind a header deferred DEP frees nothing
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 100, 32'hD100_0000 + q),
                  1, hdr(q, K_FIRST, e, 128, 1024), 0, '0, tg[0], u);
      push0(hdr(q, K_MIDDLE, e + 1, 128, 0), tg[1]);
      push_gap(20);
      take_spare(1024, 1100, q, r);
      push0(hdr(r, K_FIRST, model.tc_epsn[r], 128, 1024), tg[2]);
      push_gap(2);
      flush();
      expect_slot(2, "P1");
      expect_code(tg[0], R_NOMSG, "P1 first packet with no identifier free");
      expect_code(tg[1], R_DEP, "P1 middle packet behind it");
      expect_code(tg[2], R_NOMSG, "P1 first packet after the update");
      single(q, K_ONLY, 64, 64, -1, "P1 header on the updated context", t);
      if (oc_res[t][145:114] != 32'hD100_0000 + q)
        die("P1: result after the update carries the old key");
      passed("P1 update behind a DEP header frees nothing");

      // header forwarded from a NOMSG first packet
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push0(hdr(q, K_FIRST, e, 128, 1024), tg[0]);
      push0(hdr(q, K_MIDDLE, e + 1, 128, 0), tg[1]);
      push_gap(1);
      push0(hdr(q, K_FIRST, e, 128, 1024), tg[2]);
      push_gap(2);
      flush();
      expect_code(tg[0], R_NOMSG, "P4 first packet with no identifier free");
      expect_code(tg[1], R_DEP, "P4 middle packet behind it");
      expect_code(tg[2], R_NOMSG, "P4 first packet resent");
      passed("P4 header behind a NOMSG first packet is DEP");

      // identifier handed to the header one cycle behind a first packet
      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 50, 32'hD200_0000 + q),
                  1, hdr(q, K_FIRST, e, 128, 1024), 0, '0, tg[0], u);
      push0(hdr(q, K_MIDDLE, e + 5, 128, 0), tg[1]);
      push_gap(20);
      flush();
      expect_slot(2, "P2");
      expect_msg(tg[0], x, "P2 first packet");
      expect_code(tg[1], R_PSN, "P2 middle packet with a wrong PSN");
      take_spare(1024, 1100, q, r);
      single(r, K_FIRST, 128, 1024, -1, "P2 first packet after the update", t);
      expect_msg(t, x, "P2 identifier freed by the update");

      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 50, 32'hD200_0000 + q),
                  1, hdr(q, K_FIRST, e, 300, 1024), 0, '0, tg[0], u);
      push0(hdr(q, K_MIDDLE, e + 1, 200, 0), tg[1]);
      push_gap(20);
      flush();
      expect_slot(2, "P2");
      expect_msg(tg[0], x, "P2 first packet");
      expect_msg(tg[1], x, "P2 middle packet one cycle behind");
      expect_offset(tg[1], 300, "P2 middle packet one cycle behind");
      take_spare(1024, 1100, q, r);
      single(r, K_FIRST, 128, 1024, -1, "P2 first packet after the update", t);
      expect_msg(t, x, "P2 identifier freed behind the middle packet");
      passed("P2 identifier handed to the header one cycle behind");

      // stage-7 bypass against the stage-8 capture
      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 50, 32'hD300_0000 + q),
                  1, hdr(q, K_LAST, e + 7, 128, 0), 0, '0, tg[0], u);
      push0(hdr(q, K_FIRST, e, 128, 1024), tg[1]);
      push_gap(20);
      flush();
      expect_slot(2, "P3");
      expect_code(tg[0], R_PSN, "P3 last packet with a wrong PSN");
      expect_msg(tg[1], x, "P3 first packet");
      take_spare(1024, 1100, q, r);
      single(r, K_FIRST, 128, 1024, -1, "P3 first packet after the update", t);
      expect_msg(t, x, "P3 identifier freed by the update");

      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push0(hdr(q, K_LAST, e + 7, 128, 0), tg[0]);
      push0(hdr(q, K_FIRST, e, 300, 1024), tg[1]);
      push0(hdr(q, K_MIDDLE, e + 1, 128, 0), tg[2]);
      push_gap(2);
      flush();
      expect_code(tg[0], R_PSN, "P3 last packet with a wrong PSN");
      expect_msg(tg[1], x, "P3 first packet");
      expect_msg(tg[2], x, "P3 middle packet two cycles behind the deferred last packet");
      expect_offset(tg[2], 300, "P3 middle packet two cycles behind the deferred last packet");
      passed("P3 stage-7 bypass wins over the stage-8 capture");

      // update over an open message, two cycles behind its first packet
      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      e = model.tc_epsn[q];
      push0(hdr(q, K_FIRST, e, 128, 1024), tg[0]);
      push_gap(1);
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 50, 32'hD400_0000 + q), 0, '0, 0, '0, t, u);
      push_gap(20);
      flush();
      expect_msg(tg[0], x, "M3 first packet");
      take_spare(1024, 1100, q, r);
      single(r, K_FIRST, 128, 1024, -1, "M3 first packet after the update", t);
      expect_msg(t, x, "M3 identifier freed by the update");
      single(q, K_ONLY, 64, 64, -1, "M3 only packet on the replaced context", t);
      passed("M3 update over an open message frees its identifier");

      // a stray middle packet on an identifier that another QP now owns
      close_one(any_open(0, 1024), x);
      take_spare(1024, 1100, -1, q);
      single(q, K_FIRST, 128, 1024, -1, "M1 first packet", t);
      expect_msg(t, x, "M1 first packet");
      single(q, K_LAST, 128, 0, -1, "M1 last packet", t);
      take_spare(1024, 1100, q, r);
      single(r, K_FIRST, 256, 1024, -1, "M1 first packet of another QP", t);
      expect_msg(t, x, "M1 identifier reused");
      single(q, K_MIDDLE, 100, 0, R_STATE, "M1 middle packet with no open message", t);
      f = model.tc_epsn[r];
      for (int k = 0; k < 4; k++)
        push0(hdr(r, K_FIRST, f, 128, 1024), tg[k]);
      push_gap(2);
      flush();
      for (int k = 0; k < 4; k++)
        expect_code(tg[k], R_STATE, "M1 first packet inside a message");
      single(r, K_MIDDLE, 100, 0, -1, "M1 middle packet of the owner", t);
      expect_msg(t, x, "M1 middle packet of the owner");
      expect_offset(t, 256, "M1 middle packet of the owner");
      u = cycle;
      single(r, K_LAST, 50, 0, -1, "M1 last packet of the owner", t);
      expect_offset(t, 356, "M1 last packet of the owner");
      wait_cycles(10);
      begin
        bit [127:0] c;
        completion_of(r, u, c);
        if (c[67:36] != 32'd406 || c[1])
          die($sformatf("M1: completion of the owner %h, expected 406 bytes", c));
      end
      passed("M1 stray middle packet on a reused identifier");

      close_all(0, 1100);
      exhaust_queues();
    endtask


    // With every identifier open, four identifiers of each bank fill its
    // queue and a sparse pattern of rows goes back to the free map, which the
    // search then hands out in order.
    task exhaust_map();
      int owner [1024];
      int order [$];
      int tags [$];
      int t;
      int offsets [4][3] = '{'{3, 8, 13}, '{1, 6, 11}, '{0, 5, 15}, '{2, 7, 12}};
      int fillers [4] = '{4, 9, 10, 14};
      bit seen [1024];

      open_many(0, 1100, 1024, -1, "every identifier open");
      foreach (owner[i])
        owner[i] = -1;
      for (int q = 0; q < 1100; q++)
        if (model.tc_open[q])
          owner[model.tc_msg[q]] = q;

      // queue fillers from the last group, then the pattern
      for (int b = 0; b < 4; b++)
        foreach (fillers[k])
          order.push_back(((240 + fillers[k]) * 4 + b));
      foreach (order[i]) begin
        int q = owner[order[i]];
        push0(hdr(q, K_LAST, model.tc_epsn[q], 128, 0), t);
        tags.push_back(t);
      end
      push_gap(4);
      order.delete();
      for (int g = 0; g < 16; g++)
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 3; k++)
            order.push_back(((16 * g + offsets[b][k]) * 4 + b));
      foreach (order[i]) begin
        int q = owner[order[i]];
        push0(hdr(q, K_LAST, model.tc_epsn[q], 128, 0), t);
        tags.push_back(t);
      end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, "last packet freeing a chosen identifier");
      wait_quiet();

      open_many(0, 1100, tags.size(), -1, "identifiers from the free map");
      foreach (seen[i])
        seen[i] = 0;
      for (int q = 0; q < 1100; q++)
        if (model.tc_open[q]) begin
          if (seen[model.tc_msg[q]])
            die($sformatf("identifier %0d open twice", model.tc_msg[q]));
          seen[model.tc_msg[q]] = 1;
        end
      close_all(0, 1100);
      passed("free map searched in row order");
    endtask

    // Identifiers freed into bank queues that the search has filled.
    task exhaust_queues();
      int hold [$];
      int pair [$];
      int rest [$];
      int used [4096];
      int tags [$];
      int t;
      int u;

      open_many(0, 1100, 1024, -1, "every identifier open");
      foreach (used[q])
        used[q] = 0;

      // 100 messages of bank 0, in turn over the pipes
      for (int p = 0; hold.size() < 100; p = (p + 1) % pipes) begin
        int found = 0;
        for (int q = p; q < 1100 && !found; q += pipes)
          if (model.tc_open[q] && !used[q] && model.tc_msg[q] % 4 == 0) begin
            hold.push_back(q);
            used[q] = 1;
            found = 1;
          end
        if (!found && p == pipes - 1 && hold.size() < 100)
          for (int q = 0; q < 1100 && hold.size() < 100; q++)
            if (model.tc_open[q] && !used[q] && model.tc_msg[q] % 4 == 0) begin
              hold.push_back(q);
              used[q] = 1;
            end
      end

      // 32 pairs of messages in other banks, apart in pipe and bank
      for (int q = 0; q < 1100 && pair.size() < 64; q++)
        if (model.tc_open[q] && !used[q] && model.tc_msg[q] % 4 != 0) begin
          if (pair.size() % 2 == 0) begin
            pair.push_back(q);
            used[q] = 1;
          end else begin
            int a = pair[pair.size() - 1];
            if (q % pipes != a % pipes && model.tc_msg[q] % 4 != model.tc_msg[a] % 4) begin
              pair.push_back(q);
              used[q] = 1;
            end
          end
        end
      if (pair.size() < 64)
        die("not enough message pairs apart in pipe and bank");

      // close the rest, then let the search fill every queue
      sync_psn();
      for (int q = 0; q < 1100; q++)
        if (model.tc_open[q] && !used[q])
          tp.add_packet(q, K_LAST, 128, 0, 32'hE100_0000 + q);
      avoid_collide = 1;
      gen_mode = G_STREAMS;
      wait_quiet();
      gen_mode = G_NONE;
      wait_cycles(150);

      // 64 last packets on both lanes in consecutive cycles
      for (int i = 0; i < 64; i += 2) begin
        push(1, hdr(pair[i], K_LAST, model.tc_epsn[pair[i]], 128, 0),
             1, hdr(pair[i + 1], K_LAST, model.tc_epsn[pair[i + 1]], 128, 0), t, u);
        tags.push_back(t);
        tags.push_back(u);
      end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, $sformatf("M2 last packet %0d", i));
      tags.delete();
      passed("M2 freed identifiers meet full queues");

      // 100 last packets of one bank with no first packet between them
      foreach (hold[i]) begin
        push0(hdr(hold[i], K_LAST, model.tc_epsn[hold[i]], 128, 0), t);
        tags.push_back(t);
      end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, $sformatf("S3 last packet %0d of bank 0", i));
      wait_quiet();
      census(0, 1100, "S3 every identifier after the bank-0 last packets");
      passed("S3 freed identifiers meet full bank queues");
      exhaust_map();
    endtask

    // ========================================================================
    // Completion backpressure
    // ========================================================================

    task test_backpressure();
      int beats_before;
      int closed;
      setup_all_srqs(64);
      for (int q = 0; q < 1024; q++)
        setup_qp(q, 24'(q));
      wait_updates();

      // long backpressure
      for (int q = 0; q < 256; q++) begin
        tp.window[q] = 2;
        for (int m = 0; m < 6; m++)
          tp.add_random_message(q, 4);
      end
      cpl_mode = CPL_LOW;
      gen_mode = G_STREAMS;
      wait_cycles(1500);
      need(model.stat_code[R_CREDIT], 200, "CREDIT defer");
      cpl_mode = CPL_HIGH;
      wait_quiet();

      // ready toggling every cycle
      beats_before = model.stat_two_slot_beats;
      for (int q = 0; q < 256; q++)
        for (int m = 0; m < 6; m++)
          tp.add_random_message(q, 2);
      cpl_mode = CPL_TOGGLE;
      wait_quiet();
      cpl_mode = CPL_HIGH;
      need(model.stat_two_slot_beats - beats_before, 100, "two-slot beat with ready toggling");

      // every identifier is free again
      avoid_collide = 1;
      open_all(0, 1024);
      wait_open(1024, 3000, "all identifiers after backpressure");
      close_open(0, 1024, closed);
      wait_quiet();
      gen_mode = G_NONE;
      check_counters();
    endtask

    // ========================================================================
    // Context updates racing headers
    // ========================================================================

    task test_update();
      int         t;
      int         u;
      int         x;
      int         y;
      bit [23:0]  p;

      setup_all_srqs(64);
      for (int q = 0; q < 64; q++)
        setup_qp(q, 24'(q * 10));
      for (int q = 64; q < 1100; q++)
        setup_qp(q, 24'(q));
      wait_updates();

      // target-context update with no free slot: lane 0 goes to its pipe
      x = 8;
      p = tp.psn[x];
      upd_q.push_back(make_tc_update(x[11:0], 1'b1, qp_domain(x), p + 100, 32'hBEEF_0008));
      for (int k = 0; k < 16; k++) begin
        int q1 = x + 1 + (k % 3);
        push(1, hdr(x, K_ONLY, p + k, 64, 64), 1, hdr(q1, K_ONLY, model.tc_epsn[q1] + 24'(k / 3), 64, 64), t, u);
      end
      push_gap(2);
      flush();
      need(model.stat_forced_slots, 1, "update slot forced");
      push0(hdr(x, K_ONLY, p + 100, 64, 64), t);
      push_gap(1);
      flush();
      expect_code(t, -1, "header after the update");
      if (oc_res[t][145:114] != 32'hBEEF_0008)
        die("result after the update carries the old key");
      tp.psn[x] = p + 101;

      // target-context update with free slots: lane 0 every second cycle
      x = 9;
      p = tp.psn[x];
      upd_q.push_back(make_tc_update(x[11:0], 1'b1, qp_domain(x), p + 5, 32'hBEEF_0009));
      for (int k = 0; k < 10; k++) begin
        push0(hdr(x, K_ONLY, p + k, 64, 64), t);
        push_gap(1);
      end
      flush();
      tp.psn[x] = model.tc_epsn[x];

      // SRQ update with both lanes busy, then with a gap
      begin
        int s = 5;
        int users [$];
        for (int q = 0; q < 64; q++)
          if (q % 8 == s % 8)
            users.push_back(q);
        upd_q.push_back(make_srq_update(10'(s), 1'b1, qp_domain(s), 12'hABC, 21'h1F_0F0F));
        for (int k = 0; k < 14; k++) begin
          int qa = users[(2 * k) % users.size()];
          int qb = users[(2 * k + 1) % users.size()];
          push(1, make_header(qa[11:0], 10'(s), model.tc_epsn[qa] + 24'(k / 4), K_ONLY, 14'd64, 32'd64, 32'd0),
               1, make_header(qb[11:0], 10'(s), model.tc_epsn[qb] + 24'(k / 4), K_ONLY, 14'd64, 32'd64, 32'd0), t, u);
        end
        push_gap(2);
        flush();
        need(model.stat_forced_slots, 2, "SRQ update slot forced");
        for (int q = 0; q < 64; q++)
          tp.psn[q] = model.tc_epsn[q];
        upd_q.push_back(make_srq_update(10'(s), 1'b1, qp_domain(s), 12'h123, 21'h0A_0A0A));
        for (int k = 0; k < 12; k++) begin
          int qa = users[k % users.size()];
          push0(make_header(qa[11:0], 10'(s), model.tc_epsn[qa], K_ONLY, 14'd64, 32'd64, 32'd0), t);
          push_gap(1);
        end
        flush();
        wait_quiet();
        for (int q = 0; q < 64; q++)
          tp.psn[q] = model.tc_epsn[q];
      end

      // SRQ made invalid and valid again under traffic
      begin
        int s = 6;
        upd_q.push_back(make_srq_update(10'(s), 1'b0, qp_domain(s), 12'h0, 21'h0));
        for (int k = 0; k < 16; k++) begin
          push0(make_header(12'd6, 10'(s), model.tc_epsn[6], K_ONLY, 14'd64, 32'd64, 32'd0), t);
          push_gap(2);
        end
        upd_q.push_back(make_srq_update(10'(s), 1'b1, qp_domain(s), srq_cq_of(s), srq_pool_of(s)));
        for (int k = 0; k < 16; k++) begin
          push0(make_header(12'd6, 10'(s), model.tc_epsn[6], K_ONLY, 14'd64, 32'd64, 32'd0), t);
          push_gap(2);
        end
        flush();
        wait_quiet();
        tp.psn[6] = model.tc_epsn[6];
      end

      // update over an open message frees its identifier
      y = 20;
      p = tp.psn[y];
      push0(hdr(y, K_FIRST, p, 200, 600), t);
      push_gap(1);
      push0(hdr(y, K_MIDDLE, p + 1, 200, 0), u);
      push_gap(3);
      flush();
      expect_code(t, -1, "first packet");
      expect_code(u, -1, "middle packet");
      upd_q.push_back(make_tc_update(y[11:0], 1'b1, qp_domain(y), p + 2, 32'hBEEF_0020));
      wait_updates();
      push0(hdr(y, K_LAST, p + 2, 200, 0), t);
      push_gap(1);
      flush();
      expect_code(t, R_STATE, "last packet of a message closed by an update");
      need(model.stat_free_by_update, 1, "identifier freed by an update");

      // update racing a message in flight on the same QP
      y = 21;
      p = tp.psn[y];
      upd_q.push_back(make_tc_update(y[11:0], 1'b1, qp_domain(y), p + 3, 32'hBEEF_0021));
      push0(hdr(y, K_FIRST, p, 200, 600), t);
      push0(hdr(y, K_MIDDLE, p + 1, 200, 0), t);
      push0(hdr(y, K_LAST, p + 2, 200, 0), t);
      for (int k = 0; k < 8; k++)
        push0(hdr(y, K_ONLY, p + 3 + k, 64, 64), t);
      push_gap(2);
      flush();
      wait_quiet();

      // bursts of updates under random traffic
      for (int q = 24; q < 64; q++) begin
        tp.window[q] = 2;
        tp.psn[q] = model.tc_epsn[q];
        for (int m = 0; m < 3; m++)
          tp.add_random_message(q, 3);
      end
      gen_mode = G_STREAMS;
      for (int k = 0; k < 30; k++)
        upd_q.push_back(make_srq_update(10'(k % 64), 1'b1, qp_domain(k % 64), 12'(k * 5), 21'(k * 77)));
      wait_quiet();
      gen_mode = G_NONE;
      check_counters();

      // updates of no effect take no slot
      for (int k = 0; k < 4; k++)
        upd_q.push_back({rand32(), rand32(), rand32(), rand32(), rand32(), 30'(rand32()), 2'(2 + k % 2)});
      for (int k = 0; k < 60; k++) begin
        int qa = 24 + (k % 8);
        int qb = 24 + ((k + 3) % 8);
        push(1, hdr(qa, K_ONLY, model.tc_epsn[qa] + 24'(k / 8), 64, 64),
             1, hdr(qb, K_ONLY, model.tc_epsn[qb] + 24'(k / 8), 64, 64), t, u);
      end
      flush();
      wait_quiet();
      update_cases();
      check_counters();
    endtask


    // ========================================================================
    // Update slots, SRQ races and identifiers freed by updates
    // ========================================================================

    function int qp_in_pipe(int p, int from, int avoid [$]);
      for (int q = from; q < 1100; q++)
        if (q % pipes == p && usable(q) && !(q inside {avoid}))
          return q;
      return -1;
    endfunction

    // Headers to the pipe of q from the cycle in which its update is taken:
    // lane 1 only (lanes 1), or the lanes in turn with lane 1 (lanes 0) or
    // lane 0 (lanes 2) in cycle a + 9, whose header the update displaces.
    task update_waits(int q, int lanes, string label);
      int        others [$];
      int        avoid [$];
      bit [23:0] psn [$];
      int        tags [15];
      int        t;
      int        u;
      bit [23:0] e = model.tc_epsn[q];
      bit [31:0] old_key = model.tc_key[q];
      bit [31:0] new_key = 32'hB100_0000 + q;

      avoid.push_back(q);
      for (int i = 0; i < 5; i++) begin
        int o = qp_in_pipe(q % pipes, 64, avoid);
        if (o < 0)
          die($sformatf("%s: not enough QPs in pipe %0d", label, q % pipes));
        others.push_back(o);
        avoid.push_back(o);
        psn.push_back(model.tc_epsn[o]);
      end
      for (int k = 0; k < 15; k++) begin
        bit [127:0] h;
        int         lane = (lanes == 1) ? 1 : (k + lanes / 2) % 2;
        if (k == 8)
          h = hdr(q, K_ONLY, e, 64, 64);
        else if (k == 11)
          h = hdr(q, K_ONLY, e + 1000, 64, 64);
        else if (k == 9)
          h = hdr(others[4], K_ONLY, psn[4], 64, 64);
        else begin
          h = hdr(others[k % 4], K_ONLY, psn[k % 4], 64, 64);
          psn[k % 4]++;
        end
        if (k == 0)
          push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 1000, new_key),
                      lane == 0, h, lane == 1, h, t, u);
        else if (lane == 0)
          push0(h, t);
        else
          push1(h, u);
        tags[k] = (lane == 0) ? t : u;
      end
      push_gap(2);
      flush();
      expect_slot(9, label);
      for (int k = 0; k < 15; k++)
        expect_code(tags[k], (k == 9) ? R_COLLIDE : -1, $sformatf("%s header %0d", label, k));
      if (oc_res[tags[8]][145:114] != old_key || oc_res[tags[11]][145:114] != new_key)
        die($sformatf("%s: keys %h and %h around the slot", label, oc_res[tags[8]][145:114], oc_res[tags[11]][145:114]));
      wait_cycles(20);
      if (upd_rise == NEVER || upd_rise > upd_mark + 25)
        die($sformatf("%s: upd_ready rose in cycle %0d, update taken in cycle %0d", label, upd_rise, upd_mark));
    endtask

    task update_cases();
      int        q;
      int        r;
      int        t;
      int        u;
      int        tg [4];
      int        freed;
      bit [23:0] e;

      sync_psn();
      wait_quiet();

      // SRQ update racing headers: old cq before the slot, new cq after it
      begin
        int        s = 7;
        int        avoid [$];
        bit [11:0] old_cq = model.srq_cq[s];
        for (int i = 0; i < 1100; i++)
          if (i % 8 == s % 8 && usable(i) && model.tc_domain[i] == model.srq_domain[s]) begin
            q = i;
            break;
          end
        // a QP of another pipe is moved into the domain of the SRQ
        r = qp_in_pipe((q + 1) % pipes, 64, avoid);
        if (r < 0)
          die("P5: no QP in a second pipe");
        upd_q.push_back(make_tc_update(r[11:0], 1'b1, model.srq_domain[s], model.tc_epsn[r], 32'hC600_0000 + r));
        wait_updates();
        e = model.tc_epsn[q];
        push_update(make_srq_update(10'(s), 1'b1, model.srq_domain[s], 12'h7C2, 21'h1C_2C2C), 0, '0, 0, '0, t, u);
        push0(make_header(q[11:0], 10'(s), e, K_ONLY, 14'd64, 32'd64, 32'h5500_0001), tg[0]);
        push_gap(1);
        push(1, make_header(q[11:0], 10'(s), e + 1, K_ONLY, 14'd64, 32'd64, 32'h5500_0002),
             1, make_header(r[11:0], 10'(s), model.tc_epsn[r], K_ONLY, 14'd64, 32'd64, 32'h5500_0003), tg[1], tg[2]);
        push_gap(2);
        flush();
        expect_slot(2, "P5");
        for (int k = 0; k < 3; k++)
          expect_code(tg[k], -1, $sformatf("P5 header %0d", k));
        if (oc_res[tg[0]][92:81] != old_cq)
          die($sformatf("P5: header before the slot has cq %h, expected %h", oc_res[tg[0]][92:81], old_cq));
        for (int k = 1; k < 3; k++)
          if (oc_res[tg[k]][92:81] != 12'h7C2 || oc_res[tg[k]][113:93] != 21'h1C_2C2C)
            die($sformatf("P5: header after the slot has cq %h pool %h", oc_res[tg[k]][92:81], oc_res[tg[k]][113:93]));
        passed("P5 SRQ update racing a header");
      end

      // updates waiting behind headers to one pipe
      take_spare(64, 1100, -1, q);
      update_waits(q, 1, "U1");
      passed("U1 update waits behind lane 1 headers");
      take_spare(64, 1100, -1, q);
      update_waits(q, 0, "S6 lanes in turn, lane 1 displaced");
      take_spare(64, 1100, -1, q);
      update_waits(q, 2, "S6 lanes in turn, lane 0 displaced");
      passed("S6 update waits at most 8 header cycles");

      // updates over open messages, in order behind the QP's headers
      freed = model.stat_free_by_update;
      take_spare(64, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 40, 32'hB200_0000 + q),
                  1, hdr(q, K_FIRST, e, 128, 1024), 0, '0, tg[0], u);
      push_gap(20);
      flush();
      expect_slot(2, "S5 two cycles behind a first packet");
      expect_code(tg[0], -1, "S5 first packet two cycles ahead");
      single(q, K_LAST, 64, 0, R_STATE, "S5 last packet after the update", t);

      take_spare(64, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 40, 32'hB200_0000 + q),
                  1, hdr(q, K_FIRST, e, 128, 1024), 0, '0, tg[0], u);
      push0(hdr(q, K_MIDDLE, e + 1, 128, 0), tg[1]);
      push_gap(20);
      flush();
      expect_slot(2, "S5 one cycle behind a middle packet");
      expect_code(tg[0], -1, "S5 first packet");
      expect_code(tg[1], -1, "S5 middle packet one cycle ahead");
      single(q, K_LAST, 64, 0, R_STATE, "S5 last packet after the update", t);

      take_spare(64, 1100, -1, q);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 40, 32'hB200_0000 + q), 0, '0, 0, '0, t, u);
      push0(hdr(q, K_FIRST, e, 128, 1024), tg[0]);
      push_gap(20);
      flush();
      expect_slot(2, "S5 one cycle behind a first packet");
      expect_code(tg[0], -1, "S5 first packet one cycle ahead");
      single(q, K_LAST, 64, 0, R_STATE, "S5 last packet after the update", t);

      take_spare(64, 1100, -1, q);
      single(q, K_FIRST, 128, 1024, -1, "S5 first packet", t);
      e = model.tc_epsn[q];
      push_update(make_tc_update(q[11:0], 1'b1, qp_domain(q), e + 40, 32'hB200_0000 + q), 0, '0, 0, '0, t, u);
      push0(hdr(q, K_LAST, e, 128, 0), tg[0]);
      push_gap(20);
      flush();
      expect_slot(2, "S5 one cycle behind a last packet");
      expect_code(tg[0], -1, "S5 last packet one cycle ahead");
      if (model.stat_free_by_update - freed != 3)
        die($sformatf("model: %0d identifiers freed by updates, 3 expected", model.stat_free_by_update - freed));
      census(0, 1100, "S5 every identifier after the updates");
      passed("S5 update frees an open message in order");
    endtask

    // ========================================================================
    // ECC errors injected through the ring
    // ========================================================================

    task inject(int store, bit dbl);
      bit [31:0] v;
      ring_write(8'h22, {28'd0, 1'b1, dbl, 2'(store)});
      ring_read(8'h22, v);
      if (v[3] != 1'b1 || v[2:0] != {dbl, 2'(store)})
        die($sformatf("ECC_INJECT reads %h after arming", v));
    endtask

    task injected();
      bit [31:0] v;
      ring_read(8'h22, v);
      if (v[3] != 1'b0)
        die($sformatf("ECC_INJECT reads %h after the write, bit 3 still set", v));
      if (model.inj_armed)
        die("model: injection still armed");
    endtask

    // ECC_ALARM bit 1 set by the uncorrectable errors just counted, then
    // cleared alone by a write of 1 to it.
    task uncorrected_alarm_set(string source);
      if (!model.uncorrected_alarm)
        die($sformatf("model: uncorrectable-error alarm not set by %s", source));
      ring_check(8'h21, $sformatf("ECC_ALARM after uncorrectable errors in %s", source));
      ring_write(8'h21, 32'd2);
      ring_check(8'h21, $sformatf("ECC_ALARM cleared after %s", source));
    endtask

    task one(int q, int kind, int paylen, bit [31:0] msglen, int code, string what);
      int t;
      push0(hdr(q, kind, tp.psn[q], paylen, msglen), t);
      push_gap(3);
      flush();
      expect_code(t, code, what);
      if (code == -1)
        tp.psn[q]++;
    endtask

    task one_s(int q, int s, int code, string what);
      int t;
      push0(make_header(q[11:0], s[9:0], tp.psn[q], K_ONLY, 14'd64, 32'd64, 32'h5000 + q), t);
      push_gap(3);
      flush();
      expect_code(t, code, what);
      if (code == -1)
        tp.psn[q]++;
    endtask


    // Two core-register reads with a gap of one to twelve ring cycles. The
    // second read is answered busy in place while the first is in progress,
    // and is served, with an empty slot in its place, once the first response
    // has left.
    task ring_back_to_back();
      int served = 0;
      int busy = 0;
      while (acc_busy)
        @(ring_tick);
      repeat (4) @(ring_tick);
      ring_free = 1;
      for (int gap = 1; gap <= 12; gap++) begin
        bit [49:0] first = make_flit(6'd0, 1'b0, 1'b0, 8'h10, 32'h0000_1111, 2'd0);
        bit [49:0] second = make_flit(6'd0, 1'b0, 1'b0, 8'h15, 32'h0000_2222, 2'd0);
        int        first_at = -1;
        int        second_at = -1;
        int        busy_at = -1;
        int        slot;
        ring_log.delete();
        ring_log_cycle.delete();
        ring_in_cycle.delete();
        @(ring_tick);
        ring_send_q.push_back(first);
        repeat (gap) @(ring_tick);
        ring_send_q.push_back(second);
        repeat (40) @(ring_tick);
        if (ring_in_cycle.size() != 2)
          die("back-to-back reads: requests not sent");
        slot = ring_in_cycle[1] + 2;
        foreach (ring_log[i]) begin
          bit [49:0] f = ring_log[i];
          if (f[47] && f[39:32] == 8'h10 && f[49:48] == 2'd0 && f[31:0] == model.cnt_accepted && first_at < 0)
            first_at = ring_log_cycle[i];
          else if (f[47] && f[39:32] == 8'h15 && f[49:48] == 2'd0 && f[31:0] == model.cnt_upd_applied && second_at < 0)
            second_at = ring_log_cycle[i];
          else if (f == {2'd2, 1'b1, second[46:0]} && busy_at < 0)
            busy_at = ring_log_cycle[i];
          else
            die($sformatf("back-to-back reads %0d ring cycles apart: flit %h in ring cycle %0d", gap, f, ring_log_cycle[i]));
        end
        if (first_at < 0 || (second_at < 0) == (busy_at < 0))
          die($sformatf("back-to-back reads %0d ring cycles apart: responses in ring cycles %0d, %0d, busy %0d",
                        gap, first_at, second_at, busy_at));
        if (busy_at >= 0 && (busy_at != slot || first_at < busy_at))
          die($sformatf("back-to-back reads %0d ring cycles apart: busy answer in ring cycle %0d, slot %0d, first response %0d",
                        gap, busy_at, slot, first_at));
        if (second_at >= 0 && first_at >= slot)
          die($sformatf("back-to-back reads %0d ring cycles apart: second read served while the first response waited",
                        gap));
        if (busy_at >= 0)
          busy++;
        else
          served++;
      end
      ring_free = 0;
      for (int i = 0; i < 4; i++) begin
        exp_fwd_v[i] = 0;
        exp_empty[i] = 0;
      end
      need(busy, 1, "busy answer to a read behind another");
      need(served, 1, "read served right behind another");
    endtask

    task ring_tests();
      bit [1:0]  st;
      bit [31:0] v;
      bit [31:0] id;

      // read-only and missing registers
      ring_read(8'h00, id);
      ring_access(1, 8'h00, 32'h0, 4, st, v);
      if (st != 2'd0)
        die($sformatf("write to ID: status %0d", st));
      ring_read(8'h00, v);
      if (v != id)
        die("write to ID changed it");
      ring_access(0, 8'h02, 32'h0, 16, st, v);
      if (st != 2'd1)
        die($sformatf("read of address 02: status %0d, expected error", st));
      ring_access(0, 8'h3F, 32'h0, 16, st, v);
      if (st != 2'd1)
        die($sformatf("read of address 3F: status %0d, expected error", st));
      ring_access(1, 8'hF0, 32'h0, 16, st, v);
      if (st != 2'd1)
        die($sformatf("write of address F0: status %0d, expected error", st));

      // flits of other nodes, and responses, are passed on
      @(ring_tick);
      ring_send_q.push_back(make_flit(6'd5, 0, 0, 8'h10, 32'h1111_1111, 2'd0));
      ring_send_q.push_back(make_flit(6'd63, 1, 0, 8'h22, 32'h2222_2222, 2'd0));
      ring_send_q.push_back(make_flit(6'd0, 0, 1, 8'h10, 32'h3333_3333, 2'd0));
      ring_send_q.push_back(make_flit(6'd9, 1, 1, 8'h01, 32'h4444_4444, 2'd2));
      repeat (8) @(ring_tick);

      // a request while one is in progress is answered busy in place
      begin
        @(ring_tick);
        acc_limit = 16;
        ring_send_q.push_back(make_flit(6'd0, 0, 0, 8'h10, 32'h0, 2'd0));
        ring_send_q.push_back(make_flit(6'd0, 0, 0, 8'h11, 32'h0, 2'd0));
        while (!(acc_busy && acc_done))
          @(ring_tick);
        @(ring_tick);
        acc_busy = 0;
        acc_done = 0;
        need(busy_seen, 1, "busy response");
      end

      // the response waits for an empty slot
      begin
        @(ring_tick);
        acc_limit = 40;
        ring_send_q.push_back(make_flit(6'd0, 0, 0, 8'h12, 32'h0, 2'd0));
        for (int k = 0; k < 24; k++)
          ring_send_q.push_back(make_flit(6'd7, k[0], 0, 8'(k), rand32(), 2'd0));
        while (!(acc_busy && acc_done))
          @(ring_tick);
        if (acc_resp_cycle - acc_cycle < 24)
          die("response sent while the ring was full");
        @(ring_tick);
        acc_busy = 0;
        acc_done = 0;
      end

      ring_back_to_back();

      // counters load on a write, every bit both ways, threshold reset value
      ring_check(8'h20, "ECC_THRESHOLD");
      for (int a = 8'h10; a <= 8'h15; a++) begin
        bit [31:0] saved;
        ring_read(8'(a), saved);
        ring_write(8'(a), 32'hA5C3_5A3C ^ 32'(a));
        ring_check(8'(a), "counter after a write");
        ring_write(8'(a), ~(32'hA5C3_5A3C ^ 32'(a)));
        ring_check(8'(a), "counter after a write");
        ring_write(8'(a), saved);
      end
      ring_check(8'h21, "ECC_ALARM after writes of every counter");
      ring_write(8'h10, 32'd1000);
      ring_check(8'h10, "HDR_ACCEPTED");
      ring_write(8'h12, 32'hFFFF_FFFE);
      ring_check(8'h12, "CPL_SENT");
    endtask

    task test_ecc();
      int t;
      int u;

      setup_all_srqs(64);
      for (int q = 0; q < 64; q++)
        setup_qp(q, 24'(q * 3));
      for (int q = 64; q < 1200; q++)
        setup_qp(q, 24'(q * 3));
      for (int q = 56; q < 64; q++)
        upd_q.push_back(make_tc_update(q[11:0], 1'b1, 16'h01FF, tp.psn[q], 32'hC000_0000 + q));
      wait_updates();
      wait_quiet();

      ring_tests();

      // single-bit error in a target context
      inject(0, 0);
      upd_q.push_back(make_tc_update(12'd10, 1'b1, qp_domain(10), tp.psn[10], 32'hC000_000A));
      wait_updates();
      wait_cycles(20);
      injected();
      one(10, K_ONLY, 64, 64, -1, "header on a corrected target context");
      ring_check(8'h13, "ECC_CORRECTED");
      one(10, K_ONLY, 64, 64, -1, "header after the write-back");
      ring_check(8'h13, "ECC_CORRECTED");

      // alarm
      ring_write(8'h20, model.cnt_corrected + 1);
      ring_check(8'h21, "ECC_ALARM");
      inject(0, 0);
      upd_q.push_back(make_tc_update(12'd12, 1'b1, qp_domain(12), tp.psn[12], 32'hC000_000C));
      wait_updates();
      wait_cycles(20);
      injected();
      push0(hdr(12, K_ONLY, tp.psn[12] + 7, 64, 64), t);
      push_gap(3);
      flush();
      expect_code(t, R_PSN, "PSN failure on a corrected word");
      ring_check(8'h13, "ECC_CORRECTED");
      ring_check(8'h21, "ECC_ALARM");
      if (!model.ecc_alarm)
        die("model: alarm not set");
      one(12, K_ONLY, 64, 64, -1, "header on a corrected word read twice");
      ring_write(8'h21, 32'd2);
      ring_check(8'h21, "ECC_ALARM after a write of 1 to bit 1");
      ring_write(8'h21, 32'd1);
      ring_check(8'h21, "ECC_ALARM");
      ring_write(8'h20, 32'hFFFF_FFFF);

      // double-bit error in a target context
      inject(0, 1);
      upd_q.push_back(make_tc_update(12'd11, 1'b1, qp_domain(11), tp.psn[11], 32'hC000_000B));
      wait_updates();
      wait_cycles(20);
      injected();
      push0(hdr(11, K_ONLY, tp.psn[11], 64, 64), t);
      push0(hdr(11, K_ONLY, tp.psn[11], 64, 64), u);
      push_gap(3);
      flush();
      expect_code(t, R_ECC, "uncorrectable target context");
      expect_code(u, R_ECC, "header forwarded from an uncorrectable context");
      one(11, K_ONLY, 64, 64, R_ECC, "uncorrectable context read again");
      ring_check(8'h14, "ECC_UNCORRECTED");
      ring_write(8'h21, 32'd1);
      uncorrected_alarm_set("target-context headers, after a write of 1 to bit 0");
      upd_q.push_back(make_tc_update(12'd11, 1'b1, qp_domain(11), tp.psn[11], 32'hC000_100B));
      wait_updates();
      wait_cycles(20);
      ring_check(8'h14, "ECC_UNCORRECTED");
      uncorrected_alarm_set("target-context update over the uncorrectable word");
      one(11, K_ONLY, 64, 64, -1, "header after the update replaced the word");

      // SRQ contexts, read from every pipe
      inject(1, 0);
      upd_q.push_back(make_srq_update(10'd12, 1'b1, 16'h01FF, srq_cq_of(12), srq_pool_of(12)));
      wait_updates();
      wait_cycles(20);
      injected();
      for (int q = 56; q < 56 + pipes; q++)
        one_s(q, 12, -1, "header on a corrected SRQ context");
      one_s(56, 12, -1, "second header on a corrected SRQ context");
      ring_check(8'h13, "ECC_CORRECTED");
      inject(1, 1);
      upd_q.push_back(make_srq_update(10'd13, 1'b1, 16'h01FF, srq_cq_of(13), srq_pool_of(13)));
      wait_updates();
      wait_cycles(20);
      injected();
      for (int q = 56; q < 56 + pipes; q++)
        one_s(q, 13, R_ECC, "uncorrectable SRQ context");
      ring_check(8'h14, "ECC_UNCORRECTED");
      uncorrected_alarm_set("SRQ contexts");
      upd_q.push_back(make_srq_update(10'd13, 1'b1, 16'h01FF, srq_cq_of(13), srq_pool_of(13)));
      wait_updates();
      wait_cycles(20);
      one_s(57, 13, -1, "SRQ context rewritten");

      // single-bit error in a message context
      inject(2, 0);
      one(20, K_FIRST, 300, 900, -1, "first packet");
      wait_cycles(20);
      injected();
      one(20, K_MIDDLE, 300, 0, -1, "middle packet on a corrected message context");
      one(20, K_LAST, 300, 0, -1, "last packet");
      ring_check(8'h13, "ECC_CORRECTED");

      // double-bit error in a message context, read by middle packets
      inject(2, 1);
      one(21, K_FIRST, 300, 1200, -1, "first packet");
      wait_cycles(20);
      injected();
      one(21, K_MIDDLE, 300, 0, -1, "middle packet on a failed message");
      one(21, K_MIDDLE, 300, 0, -1, "second middle packet on a failed message");
      one(21, K_LAST, 300, 0, -1, "last packet of a failed message");
      ring_check(8'h14, "ECC_UNCORRECTED");
      uncorrected_alarm_set("message contexts, middle packet");

      // double-bit error read by a last packet
      inject(2, 1);
      one(22, K_FIRST, 300, 600, -1, "first packet");
      wait_cycles(20);
      injected();
      one(22, K_LAST, 300, 0, -1, "last packet on an uncorrectable message context");
      uncorrected_alarm_set("message contexts, last packet");

      // single-bit error read by a last packet, then the identifier reused
      inject(2, 0);
      one(23, K_FIRST, 300, 600, -1, "first packet");
      wait_cycles(20);
      injected();
      one(23, K_LAST, 300, 0, -1, "last packet on a corrected message context");
      for (int q = 24; q < 40; q++)
        one(q, K_FIRST, 100, 200, -1, "first packet after the error");
      for (int q = 24; q < 40; q++)
        one(q, K_LAST, 100, 0, -1, "last packet after the error");

      wait_quiet();
      check_counters();
      ecc_cases();
      ecc_lanes();
      alarm_race();
      check_counters();
      need(model.stat_err_results, 4, "error result");
      need(model.stat_err_completions, 2, "error completion");
    endtask


    function int other_srq(int q);
      for (int s = 0; s < 64; s++)
        if (s != tp.srqn[q] && model.srq_valid[s] && model.srq_err[s] == 2'd0 &&
            model.srq_domain[s] == model.tc_domain[q])
          return s;
      return -1;
    endfunction

    task ecc_cases();
      int         q;
      int         r;
      int         x;
      int         s2;
      int         t;
      int         u;
      int         mark;
      int         tags [$];
      bit [31:0]  counted;
      bit [127:0] c;

      // a correctable error in the word that an update replaces is not counted
      take_spare(0, 56, -1, q);
      inject(0, 0);
      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC100_0000 + q));
      wait_updates();
      wait_cycles(20);
      injected();
      if (model.tc_err[q] != 2'd1)
        die("model: the update did not take the injected error");
      counted = model.cnt_corrected;
      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC200_0000 + q));
      wait_updates();
      wait_cycles(20);
      ring_check(8'h13, "ECC_CORRECTED after an update over a corrected word");
      if (model.cnt_corrected != counted)
        die("model: an update read was counted");
      single(q, K_ONLY, 64, 64, -1, "header on the rewritten word", t);
      ring_check(8'h13, "ECC_CORRECTED");
      passed("update read of a corrected word not counted");

      // an injected error reaches the macro, not the write-buffer entry
      take_spare(0, 56, q, r);
      inject(0, 1);
      push0(hdr(r, K_ONLY, model.tc_epsn[r], 64, 64), tags[0]);
      push_gap(5);
      push0(hdr(r, K_ONLY, model.tc_epsn[r] + 1, 64, 64), t);
      push_gap(2);
      flush();
      injected();
      expect_code(tags[0], -1, "write-back that takes the error");
      expect_code(t, -1, "header that takes the entry from the write buffer");
      tags.delete();
      take_spare(0, 56, q, r);
      inject(0, 1);
      single(r, K_ONLY, 64, 64, -1, "write-back that takes the error", t);
      wait_cycles(20);
      injected();
      single(r, K_ONLY, 64, 64, R_ECC, "header that reads the drained entry", t);
      upd_q.push_back(make_tc_update(r[11:0], 1'b1, qp_domain(r), model.tc_epsn[r], 32'hC300_0000 + r));
      wait_updates();
      single(r, K_ONLY, 64, 64, -1, "header after the update", t);

      // In every bank of every pipe, an entry drains in the cycle after its
      // write, so a header seven cycles behind its writer reads the macro.
      for (int p = 0; p < pipes; p++)
        for (int b = 0; b < model.banks; b++) begin
          r = -1;
          for (int i = p; i < 1200 && r < 0; i += pipes)
            if (model.bank_of(i) == b && usable(i))
              r = i;
          if (r < 0)
            die($sformatf("no usable QP in bank %0d of pipe %0d", b, p));
          inject(0, 1);
          push0(hdr(r, K_ONLY, model.tc_epsn[r], 64, 64), tags[0]);
          push_gap(6);
          push0(hdr(r, K_ONLY, model.tc_epsn[r] + 1, 64, 64), t);
          push_gap(2);
          flush();
          injected();
          expect_code(tags[0], -1, "write-back that takes the error");
          expect_code(t, R_ECC, $sformatf("header that reads the drained entry in bank %0d of pipe %0d", b, p));
          upd_q.push_back(make_tc_update(r[11:0], 1'b1, qp_domain(r), model.tc_epsn[r], 32'hC300_0000 + r));
          wait_updates();
        end
      passed("injected error seen through the macro only");

      // a message read that takes the word of a write still in stage 10 is
      // not counted, for a correctable and for an uncorrectable word
      for (int dbl = 0; dbl < 2; dbl++) begin
        bit [31:0] corrected;
        bit [31:0] uncorrected;
        wait_quiet();
        corrected = model.cnt_corrected;
        uncorrected = model.cnt_uncorrected;
        take_spare(0, 56, -1, q);
        inject(2, dbl[0]);
        single(q, K_FIRST, 300, 1200, -1, "first packet whose write takes the error", t);
        wait_cycles(20);
        injected();
        push0(hdr(q, K_MIDDLE, model.tc_epsn[q], 300, 0), tags[0]);
        push_gap(2);
        push0(hdr(q, K_MIDDLE, model.tc_epsn[q] + 1, 300, 0), t);
        push_gap(2);
        flush();
        expect_code(tags[0], -1, "middle packet that reads the error");
        expect_code(t, -1, "middle packet three cycles behind it");
        if (oc_res[t][0] != dbl[0])
          die($sformatf("middle packet three cycles behind an error read: error bit %0d", oc_res[t][0]));
        if (model.cnt_corrected - corrected != 32'(1 - dbl) || model.cnt_uncorrected - uncorrected != 32'(dbl))
          die($sformatf("model: message reads behind a stage-10 write counted, %0d corrected and %0d uncorrected", model.cnt_corrected - corrected, model.cnt_uncorrected - uncorrected));
        ring_check(8'h13, "ECC_CORRECTED after reads behind a stage-10 write");
        ring_check(8'h14, "ECC_UNCORRECTED after reads behind a stage-10 write");
        single(q, K_LAST, 300, 0, -1, "last packet", t);
        tags.delete();
      end
      passed("message read behind a write in stage 10 not counted");

      // uncorrectable message word with no credit left
      take_spare(0, 56, -1, q);
      take_spare(0, 56, q, r);
      s2 = other_srq(q);
      if (s2 < 0)
        die("S4: no second SRQ in the domain of the QP");
      open_many(64, 1200, 1023 - model.open_count, -1, "all identifiers but one open");
      inject(2, 1);
      single(q, K_FIRST, 300, 900, -1, "S4 first packet", t);
      x = oc_res[t][34:25];
      wait_cycles(20);
      injected();

      cpl_mode = CPL_LOW;
      tags.delete();
      for (int i = 0; i < 1200 && tags.size() < 32; i++)
        if (i != q && i != r && usable(i)) begin
          push0(hdr(i, K_ONLY, model.tc_epsn[i], 64, 64), t);
          tags.push_back(t);
        end
      if (tags.size() < 32)
        die("S4: not enough QPs to take every credit");
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, "S4 only packet taking a credit");
      if (model.credits != 0)
        die($sformatf("model: %0d credits left", model.credits));
      mark = cycle;
      push0(make_header(q[11:0], 10'(s2), model.tc_epsn[q], K_MIDDLE, 14'd300, 32'd0, 32'h4400_0001), t);
      push_gap(2);
      flush();
      expect_msg(t, x, "S4 middle packet on an uncorrectable word");
      if (!oc_res[t][0])
        die("S4: middle packet result without the error bit");
      single(r, K_FIRST, 128, 1024, R_NOMSG, "S4 first packet while the failed message is open", t);
      push0(make_header(q[11:0], 10'(s2), model.tc_epsn[q], K_LAST, 14'd300, 32'd0, 32'h4400_0002), t);
      push_gap(2);
      flush();
      expect_code(t, R_CREDIT, "S4 last packet with no credit");

      cpl_mode = CPL_HIGH;
      wait_quiet();
      if (completions_of(q, mark) != 0)
        die("S4: completion sent for the middle packet");
      mark = cycle;
      push0(make_header(q[11:0], 10'(s2), model.tc_epsn[q], K_LAST, 14'd300, 32'd0, 32'h4400_0003), t);
      push_gap(2);
      flush();
      expect_msg(t, x, "S4 last packet of the failed message");
      if (!oc_res[t][0] || oc_res[t][24:15] != s2 || oc_res[t][92:81] != model.srq_cq[s2])
        die($sformatf("S4: last packet result %h", oc_res[t]));
      wait_cycles(10);
      completion_of(q, mark, c);
      if (!c[1] || c[67:36] != 0 || c[35:26] != s2 || c[13:2] != model.srq_cq[s2] || c[99:68] != 32'h4400_0003)
        die($sformatf("S4: completion %h, expected an error completion of 0 bytes on SRQ %0d", c, s2));
      single(r, K_FIRST, 128, 1024, -1, "S4 first packet after the last packet", t);
      expect_msg(t, x, "S4 identifier freed by the last packet");
      close_all(0, 1200);
      passed("S4 uncorrectable message word without a credit");
      passed("M4 uncorrectable message word without a credit");
      census(0, 1200, "every identifier after the failed message");
    endtask

    // Correctable message words read on both lanes from every bank, by middle
    // and last packets. The injected error lands in offset bit 0, so the first
    // packet's paylen alternates between even and odd to correct that bit both
    // ways. Which bank is granted is not specified, so rounds go on until every
    // lane, bank and reader kind has been seen.
    task ecc_lanes();
      bit        seen [2][4][2];
      int        polarity [2][2];
      int        left;
      int        q;
      int        t;
      int        id;
      int        lane;
      int        reader;
      int        kind;
      int        paylen;
      int        round;
      bit [31:0] counted;
      string     what;

      foreach (seen[l, b, r])
        seen[l][b][r] = 0;
      foreach (polarity[l, p])
        polarity[l][p] = 0;
      left = 16;
      take_spare(0, 56, -1, q);

      for (round = 0; left > 0; round++) begin
        if (round == 80)
          die($sformatf("correctable message words: %0d lane, bank and reader combinations unseen after 80 rounds", left));

        // first packet, whose write takes the error
        paylen = 300 + round % 2;
        inject(2, 0);
        single(q, K_FIRST, paylen, 4 * paylen, -1, "first packet whose write takes a single error", t);
        id = oc_res[t][34:25];
        wait_cycles(20);
        injected();

        // reader: the first lane and kind that this bank still lacks
        lane = round % 2;
        reader = (round / 2) % 2;
        for (int k = 3; k >= 0; k--)
          if (!seen[k / 2][id % 4][k % 2]) begin
            lane = k / 2;
            reader = k % 2;
          end
        kind = (reader == 0) ? K_MIDDLE : K_LAST;
        what = $sformatf("%s packet on lane %0d reading identifier %0d with offset bit 0 inverted",
                         (reader == 0) ? "middle" : "last", lane, id);

        counted = model.cnt_corrected;
        single_on(lane, q, kind, 100, 0, -1, what, t);
        expect_offset(t, paylen, what);
        if (oc_res[t][0])
          die($sformatf("%s: error bit set", what));
        if (model.cnt_corrected != counted + 1)
          die($sformatf("model: %s counted %0d corrected errors", what, model.cnt_corrected - counted));
        ring_check(8'h13, $sformatf("ECC_CORRECTED after the %s", what));

        // the corrected word written back by a middle packet
        if (reader == 0) begin
          single_on(lane, q, K_LAST, 100, 0, -1, "last packet after the corrected write-back", t);
          expect_offset(t, paylen + 100, "last packet after the corrected write-back");
        end

        if (!seen[lane][id % 4][reader])
          left--;
        seen[lane][id % 4][reader] = 1;
        polarity[lane][paylen % 2]++;
      end

      for (int l = 0; l < 2; l++)
        for (int p = 0; p < 2; p++)
          need(polarity[l][p], 1, $sformatf("correction of offset bit 0 to %0d on lane %0d", p, l));
      ring_check(8'h14, "ECC_UNCORRECTED after the correctable message words");
      passed($sformatf("correctable message word on both lanes, every bank, middle and last (%0d rounds)", round));
    endtask

    // ========================================================================
    // Register writes against a counted uncorrectable error
    // ========================================================================

    // A ring cycle whose falling edge lies 0.45 to 0.50 ns after that of
    // core_clk. A write sent in such a cycle reaches the core registers the
    // same number of core cycles later every time, whatever its address.
    // The window is this narrow because the request crosses into core_clk
    // some ring cycles later, and each ring cycle moves the phase by 0.728 ns
    // of the 0.909 ns core period: a window of 0.3 ns came to straddle a
    // core_clk edge there, and the write then landed one cycle apart from
    // one step to the next.
    task phase_tick();
      do
        @(ring_tick);
      while (ring_ns - now_ns < 0.45 || ring_ns - now_ns >= 0.50);
    endtask

    // A write sent in a phase_tick and a header to the uncorrectable QP q
    // presented delay core cycles later. The caller updates the model.
    task racing_write(bit [7:0] addr, bit [31:0] v, int q, int delay);
      int t;
      while (acc_busy)
        @(ring_tick);
      phase_tick();
      acc_limit = 16;
      ring_send_q.push_back(make_flit(6'd0, 1'b1, 1'b0, addr, v, 2'd0));
      push_gap(delay);
      push0(hdr(q, K_ONLY, tp.psn[q], 64, 64), t);
      while (!(acc_busy && acc_done))
        @(ring_tick);
      @(ring_tick);
      if (acc_resp[49:48] != 2'd0)
        die($sformatf("racing write of %h: status %0d", addr, acc_resp[49:48]));
      acc_busy = 0;
      acc_done = 0;
      flush();
      expect_code(t, R_ECC, "header on the uncorrectable context beside a write");
    endtask

    // Set over clear. Every write is sent in a phase_tick, so it lands a
    // fixed number of core cycles later, and the header to the uncorrectable
    // QP is presented one core cycle earlier in each step. A load of
    // ECC_UNCORRECTED in each step shows where the error falls: the count
    // keeps it while the write lands first, and loses it from the step in
    // which both fall in one cycle on. A write of 1 to ECC_ALARM bit 1 with
    // the same timing then meets the error before, in and after its cycle,
    // and the model decides each outcome from that order.
    task alarm_race();
      int        q;
      int        order;
      int        first_lost;
      int        ahead;
      int        behind;
      bit [31:0] loaded;
      bit [31:0] count;
      string     what;

      take_spare(0, 56, -1, q);
      inject(0, 1);
      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC600_0000 + q));
      wait_updates();
      wait_cycles(20);
      injected();
      tp.psn[q] = model.tc_epsn[q];

      first_lost = -1;
      ahead = 0;
      behind = 0;
      for (int delay = ALARM_DELAY; delay >= 0 && behind < 2; delay--) begin
        ring_write(8'h21, 32'd2);
        ring_check(8'h21, "ECC_ALARM before a load of ECC_UNCORRECTED beside an error");
        loaded = 32'h0001_0000 + 32'(delay);
        racing_write(8'h14, loaded, q, delay);
        ring_read(8'h14, count);
        if (count == loaded + 1) begin
          if (first_lost >= 0)
            die($sformatf("ECC_UNCORRECTED kept the error at delay %0d after losing it at delay %0d", delay, first_lost));
          order = -1;
          ahead++;
        end else if (count == loaded) begin
          if (first_lost < 0) begin
            if (ahead == 0)
              die($sformatf("ECC_UNCORRECTED lost the error at the first delay, %0d", delay));
            first_lost = delay;
            order = 0;
          end else begin
            order = 1;
            behind++;
          end
        end else begin
          die($sformatf("ECC_UNCORRECTED reads %h after a load of %h beside one error", count, loaded));
        end
        what = (order < 0) ? "ahead of" : ((order == 0) ? "in the cycle of" : "after");
        model.reg_write_racing(8'h14, loaded, order);
        ring_check(8'h21, $sformatf("ECC_ALARM after a load of ECC_UNCORRECTED %s an error", what));

        racing_write(8'h21, 32'd2, q, delay);
        model.reg_write_racing(8'h21, 32'd2, order);
        ring_check(8'h21, $sformatf("ECC_ALARM after a write of 1 to bit 1 %s an error", what));
        ring_check(8'h14, $sformatf("ECC_UNCORRECTED after a write of ECC_ALARM %s an error", what));
      end
      if (first_lost < 0 || behind < 2)
        die($sformatf("writes beside an error: %0d ahead, lost at delay %0d, %0d after", ahead, first_lost, behind));

      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC700_0000 + q));
      wait_updates();
      wait_cycles(20);
      ring_write(8'h21, 32'd3);
      ring_check(8'h21, "ECC_ALARM after a write of 3");
      passed($sformatf("uncorrectable-error alarm set over clear, at delay %0d", first_lost));
    endtask

    // ========================================================================
    // Core reset alone
    // ========================================================================

    task random_headers(int n);
      int t;
      int u;
      for (int k = 0; k < n; k++) begin
        int qa = below(256);
        int qb = below(256);
        push(1, hdr(qa, K_ONLY, 24'(below(4)), 64, 64), 1, hdr(qb, K_ONLY, 24'(below(4)), 64, 64), t, u);
      end
    endtask

    task traffic_on(int count);
      for (int q = 0; q < count; q++) begin
        tp.window[q] = 2;
        for (int m = 0; m < 40; m++)
          tp.add_random_message(q, 3);
      end
      gen_mode = G_STREAMS;
    endtask

    // Drops the messages not yet begun and lets the others finish.
    task traffic_finish();
      for (int q = 0; q < 4096; q++) begin
        int sent_part = tp.next[q] - tp.acked[q];
        int keep = 0;
        while (keep < tp.pkt[q].size()) begin
          bit [1:0] k = tp.pkt[q][keep][47:46];
          if (keep >= sent_part && (k == K_ONLY || k == K_FIRST))
            break;
          keep++;
        end
        if (keep < tp.pkt[q].size()) begin
          tp.psn[q] = tp.pkt[q][keep][45:22];
          while (tp.pkt[q].size() > keep)
            void'(tp.pkt[q].pop_back());
        end
      end
      wait_quiet();
      gen_mode = G_NONE;
    endtask


    // An identifier held by a target context that turns uncorrectable stays
    // out of service when an update replaces the context.
    task reset_cases();
      int        q;
      int        r;
      int        t;
      bit [31:0] counted;

      take_spare(256, 1200, -1, q);
      single(q, K_FIRST, 128, 1024, -1, "M5 first packet", t);
      inject(0, 1);
      single(q, K_MIDDLE, 128, 0, -1, "M5 middle packet whose write-back takes the error", t);
      wait_cycles(20);
      injected();
      single(q, K_LAST, 128, 0, R_ECC, "M5 last packet on the uncorrectable context", t);
      counted = model.cnt_uncorrected;
      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q] + 10, 32'hC500_0000 + q));
      wait_updates();
      wait_cycles(10);
      if (model.cnt_uncorrected != counted + 1)
        die("model: the update over the uncorrectable context was not counted");
      ring_check(8'h14, "ECC_UNCORRECTED after the update");

      for (int round = 0; round < 2; round++) begin
        open_many(0, 1200, 1023, q, "M5 1,023 messages open");
        take_spare(0, 1200, q, r);
        for (int k = 0; k < 3; k++) begin
          single(r, K_FIRST, 128, 1024, R_NOMSG, "M5 first packet with one identifier out of service", t);
          wait_cycles(50);
        end
        close_all(0, 1200);
      end
      passed("M5 identifier lost under an uncorrectable target context");
    endtask

    task test_reset_core();
      bit [1:0]  st;
      bit [31:0] v;

      setup_all_srqs(64);
      for (int q = 0; q < 1200; q++)
        setup_qp(q, 24'd0);
      wait_updates();
      ring_write(8'h20, 32'h0000_1234);
      ring_check(8'h20, "ECC_THRESHOLD");
      reset_cases();
      if (!model.uncorrected_alarm)
        die("model: uncorrectable-error alarm not set before the core reset");
      ring_check(8'h21, "ECC_ALARM before the core reset");

      traffic_on(256);
      cpl_mode = CPL_RANDOM;
      wait_cycles(500);

      // reset falls while a core register read is in flight
      fork
        begin
          ring_access(0, 8'h10, 32'h0, 16, st, v);
        end
        begin
          repeat (2) @(ring_tick);
          wait_cycles(3);
          req_core_fall = 1;
        end
      join
      gen_mode = G_NONE;
      random_headers(1200);
      wait_cycles(30);
      tp.reset_all();

      // ring accesses to core registers while the core is in reset
      repeat (8) @(ring_tick);
      for (int k = 0; k < 4; k++) begin
        ring_access(0, 8'h10 + 8'(k), 32'h0, 4, st, v);
        if (st != 2'd1)
          die($sformatf("core register read during reset: status %0d", st));
      end
      ring_access(1, 8'h20, 32'h0000_4321, 4, st, v);
      if (st != 2'd1)
        die($sformatf("core register write during reset: status %0d", st));
      ring_read(8'h01, v);
      if (v[1:0] != 2'b01)
        die($sformatf("STATUS reads %h during reset", v));
      ring_read(8'h00, v);

      // access in the first ring cycle after the reset rises
      @(ring_tick);
      req_core_rise = 1;
      while (!core_rst_now)
        @(core_tick);
      ring_access(0, 8'h10, 32'h0, 4, st, v);
      if (st != 2'd1)
        die($sformatf("core register read in the sweep: status %0d", st));
      ring_read(8'h01, v);
      if (v[1] != 1'b0)
        die($sformatf("STATUS reads %h during the sweep", v));

      // headers across the end of the sweep, then contexts set up again
      flush();
      if (!model.sweep_done())
        die("no header was decided after the sweep");
      while (!upd_ready_now)
        @(core_tick);
      wait_quiet();
      ring_check(8'h10, "HDR_ACCEPTED");
      ring_check(8'h12, "CPL_SENT");
      ring_check(8'h20, "ECC_THRESHOLD");
      ring_check(8'h21, "ECC_ALARM after the core reset");
      ring_write(8'h11, 32'd0);
      model.cnt_deferred = 0;
      ring_read(8'h01, v);
      if (v[1:0] != 2'b10)
        die($sformatf("STATUS reads %h after the sweep", v));

      setup_all_srqs(64);
      for (int q = 0; q < 128; q++)
        setup_qp(q, 24'(q));
      wait_updates();
      traffic_on(128);
      wait_cycles(1200);
      traffic_finish();
      cpl_mode = CPL_HIGH;
      wait_quiet();
      check_counters();

      // the core reset has put every identifier back in service
      for (int q = 128; q < 1100; q++)
        setup_qp(q, 24'(q));
      wait_updates();
      close_all(0, 1100);
      census(0, 1100, "M5 every identifier after the core reset");
      check_counters();
      need(model.stat_code[R_INIT], 200, "INIT defer");
      need(model.stat_code[R_DOMAIN], 10, "DOMAIN defer right after the sweep");
    endtask

    // ========================================================================
    // Ring reset alone
    // ========================================================================

    task test_reset_ring();
      bit [1:0]  st;
      bit [31:0] v;
      bit [31:0] id;

      setup_all_srqs(64);
      for (int q = 0; q < 256; q++)
        setup_qp(q, 24'd0);
      wait_updates();
      ring_write(8'h20, 32'h0000_0055);
      traffic_on(256);
      cpl_mode = CPL_RANDOM;
      wait_cycles(300);

      // reset falls while a write of a core register is in flight
      while (acc_busy)
        @(ring_tick);
      @(ring_tick);
      acc_limit = 16;
      ring_send_q.push_back(make_flit(6'd0, 1'b1, 1'b0, 8'h20, 32'h0000_0077, 2'd0));
      while (!acc_busy)
        @(ring_tick);
      @(ring_tick);
      req_ring_fall = 1;
      while (ring_rst_now)
        @(ring_tick);
      repeat (6) @(ring_tick);
      req_ring_rise = 1;
      while (!ring_rst_now)
        @(ring_tick);

      // access in the first ring cycle after the reset has ended
      while (rcycle < ring_rise + RING_RST_MAX - 2)
        @(ring_tick);
      ring_access(0, 8'h00, 32'h0, 4, st, id);
      if (st != 2'd0 || id[31:8] != 24'h5258_01)
        die($sformatf("ID read right after the ring reset: status %0d value %h (ring cycle %0d, reset rose in %0d)",
                      st, id, acc_cycle, ring_rise));
      if (acc_cycle != ring_rise + RING_RST_MAX)
        die($sformatf("ID read sent in ring cycle %0d, reset rose in %0d", acc_cycle, ring_rise));
      ring_access(0, 8'h10, 32'h0, 16, st, v);
      if (st != 2'd0)
        die($sformatf("core register read after the ring reset: status %0d", st));
      ring_read(8'h20, v);
      if (v != 32'h55 && v != 32'h77)
        die($sformatf("ECC_THRESHOLD reads %h after a write abandoned by the ring reset", v));
      model.ecc_threshold = v;

      // the core kept counting
      wait_cycles(1000);
      traffic_finish();
      cpl_mode = CPL_HIGH;
      wait_quiet();
      check_counters();
      ring_check(8'h20, "ECC_THRESHOLD");
      @(ring_tick);
      for (int k = 0; k < 6; k++)
        ring_send_q.push_back(make_flit(6'(k + 1), k[0], k[1], 8'(k), rand32(), 2'(k % 3)));
      repeat (10) @(ring_tick);
    endtask

    // ========================================================================
    // Forwarding hazards
    // ========================================================================

    task test_hazard();
      int        t;
      int        u;
      int        stride;
      int        tags [$];
      bit [23:0] pa [4];
      int        qa [4];

      stride = pipes * ((16 + pipes - 1) / pipes);
      setup_all_srqs(64);
      for (int k = 0; k < 64; k++)
        for (int p = 0; p < pipes; p++)
          setup_qp(k * stride + p, 24'(k));
      for (int q = 1; q < 40; q++)
        if (q % stride != 0)
          setup_qp(q, 24'(q * 11));
      wait_updates();

      // alternating QPs in one bank of one pipe, on both lanes, take their
      // contexts from headers in flight. Six QPs of one pipe in turn take them
      // from write-buffer entries that drain in the same cycle.
      qa[0] = 0;
      qa[1] = stride;
      qa[2] = 1;
      qa[3] = 1 + stride;
      for (int i = 0; i < 4; i++)
        pa[i] = tp.psn[qa[i]];
      for (int k = 0; k < 40; k++) begin
        int a = k % 2;
        push(1, hdr(qa[a], K_ONLY, pa[a], 64, 64), 1, hdr(qa[2 + a], K_ONLY, pa[2 + a], 64, 64), t, u);
        tags.push_back(t);
        tags.push_back(u);
        pa[a]++;
        pa[2 + a]++;
      end
      push_gap(2);
      flush();
      foreach (tags[i])
        expect_code(tags[i], -1, $sformatf("alternating header %0d", i));
      tags.delete();
      for (int q = 0; q < 4096; q++)
        tp.psn[q] = model.tc_epsn[q];
      tp.prune();
      tp.ordered = 1;
      for (int k = 0; k < 6; k++)
        for (int l = 0; l < 2; l++) begin
          int q = l + k * pipes;
          tp.lanes[q] = 1 << l;
          tp.window[q] = 3;
          for (int m = 0; m < 30; m++)
            tp.add_packet(q, K_ONLY, 64, 64, 32'(m));
        end
      gen_mode = G_STREAMS;
      wait_quiet();
      gen_mode = G_NONE;
      tp.ordered = 0;
      need(model.stat_hit_drained, 50, "buffer hit on an entry drained and reused in the same cycle");

      // back-to-back headers of one QP, every kind
      begin
        bit [23:0] p3 = tp.psn[3];
        bit [23:0] p5 = tp.psn[5];
        int        kinds [$];
        for (int k = 0; k < 6; k++) kinds.push_back(K_ONLY);
        kinds.push_back(K_FIRST);
        for (int k = 0; k < 5; k++) kinds.push_back(K_MIDDLE);
        kinds.push_back(K_LAST);
        kinds.push_back(K_FIRST);
        kinds.push_back(K_LAST);
        for (int k = 0; k < 6; k++) kinds.push_back(K_ONLY);
        foreach (kinds[k]) begin
          push(1, hdr(3, kinds[k], p3, 100 + k, 2000), 1, hdr(5, K_ONLY, p5, 200 + k, 3000), t, u);
          tags.push_back(t);
          tags.push_back(u);
          p3++;
          p5++;
        end
        push_gap(2);
        flush();
        foreach (tags[i])
          expect_code(tags[i], (3 % pipes == 5 % pipes && i % 2 == 1) ? R_COLLIDE : -1, $sformatf("back-to-back header %0d", i));
        tp.psn[3] = model.tc_epsn[3];
        tp.psn[5] = model.tc_epsn[5];
        tags.delete();
      end

      // a header deferred at stage 7 and the same QP one cycle behind it
      cpl_mode = CPL_LOW;
      for (int q = 14; q < 38; q++)
        if (q % stride != 0) begin
          push0(hdr(q, K_ONLY, tp.psn[q], 64, 64), t);
          tags.push_back(t);
          push0(hdr(q, K_ONLY, tp.psn[q] + 1, 64, 64), t);
          tags.push_back(t);
        end
      push_gap(2);
      flush();
      if (model.credits != 0)
        die($sformatf("model: %0d credits left", model.credits));
      for (int q = 14; q < 38; q++)
        if (q % stride != 0)
          tp.psn[q] = model.tc_epsn[q];
      begin
        bit [23:0] p7 = tp.psn[7];
        bit [23:0] p9 = tp.psn[9];
        int        tg [8];
        push0(hdr(7, K_ONLY, p7, 64, 64), tg[0]);
        push0(hdr(7, K_ONLY, p7 + 1, 64, 64), tg[1]);
        push0(hdr(7, K_ONLY, p7 + 2, 64, 64), tg[2]);
        push_gap(1);
        push0(hdr(9, K_FIRST, p9, 64, 128), tg[3]);
        push0(hdr(9, K_MIDDLE, p9 + 1, 32, 0), tg[4]);
        push0(hdr(9, K_LAST, p9 + 2, 32, 0), tg[5]);
        push0(hdr(9, K_ONLY, p9 + 3, 64, 64), tg[6]);
        push_gap(2);
        push0(hdr(7, K_ONLY, p7 + 5, 64, 64), tg[7]);
        push0(hdr(7, K_ONLY, p7, 64, 64), t);
        push_gap(2);
        flush();
        expect_code(tg[0], R_CREDIT, "only packet with no credit");
        expect_code(tg[1], R_DEP, "header one cycle behind a CREDIT defer");
        expect_code(tg[2], R_PSN, "header one cycle behind a DEP defer, on the context before both");
        expect_code(tg[3], -1, "first packet with no credit");
        expect_code(tg[4], -1, "middle packet with no credit");
        expect_code(tg[5], R_CREDIT, "last packet with no credit");
        expect_code(tg[6], R_DEP, "header one cycle behind a deferred last packet");
        expect_code(tg[7], R_PSN, "PSN failure");
        expect_code(t, R_CREDIT, "header behind a PSN failure is not DEP");
        cpl_mode = CPL_HIGH;
        wait_cycles(20);
        push0(hdr(7, K_ONLY, p7, 64, 64), tg[0]);
        push0(hdr(7, K_ONLY, p7 + 1, 64, 64), tg[1]);
        push0(hdr(9, K_LAST, p9 + 2, 32, 0), tg[5]);
        push0(hdr(9, K_ONLY, p9 + 3, 64, 64), tg[6]);
        push_gap(2);
        flush();
        for (int k = 0; k < 2; k++)
          expect_code(tg[k], -1, "resent header");
        expect_code(tg[5], -1, "resent last packet");
        expect_code(tg[6], -1, "resent only packet");
        tp.psn[7] = p7 + 2;
        tp.psn[9] = p9 + 4;
      end
      wait_quiet();

      hazard_cases();

      // many QPs in one bank of each pipe in turn fill its write buffer, on
      // lane 0 for even pipes and lane 1 for odd ones
      gen_mode = G_STREAMS;
      for (int p = 0; p < pipes; p++) begin
        for (int k = 0; k < 64; k++) begin
          int q = k * stride + p;
          tp.lanes[q] = (p % 2 == 0) ? 1 : 2;
          tp.psn[q] = model.tc_epsn[q];
          for (int m = 0; m < 6; m++)
            tp.add_packet(q, K_ONLY, 64, 64, 32'(m));
        end
        wait_quiet();
        need(model.stat_wbuf_pipe[p], 10, $sformatf("WBUF defer in pipe %0d", p));
      end
      need(model.stat_code_lane1[R_WBUF], 10, "WBUF defer on lane 1");

      // few QPs, deep windows, every kind
      for (int q = 1; q < 9; q++) begin
        tp.lanes[q] = 3;
        tp.window[q] = 5;
        tp.psn[q] = model.tc_epsn[q];
        for (int m = 0; m < 25; m++)
          tp.add_random_message(q, 5);
      end
      cpl_mode = CPL_RANDOM;
      wait_quiet();
      gen_mode = G_NONE;
      cpl_mode = CPL_HIGH;
      check_counters();
      need(model.stat_code[R_DEP], 10, "DEP defer");
      need(model.stat_item_hits, 100, "context forwarded from a header in flight");
      need(model.stat_buffer_hits, 20, "context taken from the write buffer");

      resend_cases();
    endtask


    // Streams that carry a header of one QP in every cycle, with a transport
    // that goes back to its oldest unacknowledged packet on every defer. A
    // defer must not pass from each header to the next for good.
    task resend_cases();
      int q;
      int a;
      int b;
      int t;
      int mark;
      int dep;
      int mcwbuf;
      int base0;
      int base1;
      int lens [$];

      // R1: an only packet deferred CREDIT, with 13 more packets of its QP
      // behind it on lane 0, and the completion port stalled until cycle 20
      wait_quiet();
      q = spare_qp(40, 4096, -1);
      cpl_mode = CPL_LOW;
      for (int i = 40; i < 4096 && model.credits > 0; i++)
        if (i != q && usable(i)) begin
          push0(hdr(i, K_ONLY, model.tc_epsn[i], 64, 64), t);
          push_gap(2);
          flush();
        end
      if (model.credits != 0)
        die($sformatf("model: %0d credits left", model.credits));
      tp.psn[q] = model.tc_epsn[q];
      tp.lanes[q] = 1;
      tp.window[q] = 16;
      for (int m = 0; m < 40; m++)
        tp.add_packet(q, K_ONLY, 64, 64, 32'(m));
      dep = model.stat_code[R_DEP];
      base0 = tp.acked[q];
      gen_mode = G_STREAMS;
      mark = cycle;
      wait_cycles(20);
      cpl_mode = CPL_HIGH;
      while (!tp.qp_idle(q) && cycle - mark < 3000)
        @(core_tick);
      gen_mode = G_NONE;
      if (!tp.qp_idle(q))
        die($sformatf("R1: %0d of 40 packets accepted in 3,000 cycles, %0d DEP defers",
                      tp.acked[q] - base0, model.stat_code[R_DEP] - dep));
      wait_quiet();
      passed($sformatf("R1 resent stream after a CREDIT defer, 40 packets in %0d cycles", cycle - mark));

      // R2: two open messages in two pipes, a middle packet of each on its
      // own lane in every cycle, which fill the message-context write buffer
      a = spare_qp(40, 4096, -1);
      b = a + 1;
      while (!usable(b) || b % pipes == a % pipes)
        b++;
      lens.delete();
      for (int k = 0; k < 62; k++)
        lens.push_back(64);
      tp.psn[a] = model.tc_epsn[a];
      tp.psn[b] = model.tc_epsn[b];
      tp.lanes[a] = 1;
      tp.lanes[b] = 2;
      tp.window[a] = 16;
      tp.window[b] = 16;
      tp.add_message(a, lens);
      tp.add_message(b, lens);
      dep = model.stat_code[R_DEP];
      mcwbuf = model.stat_code[R_MCWBUF];
      base0 = tp.acked[a];
      base1 = tp.acked[b];
      gen_mode = G_STREAMS;
      mark = cycle;
      while (!(tp.qp_idle(a) && tp.qp_idle(b)) && cycle - mark < 3000)
        @(core_tick);
      gen_mode = G_NONE;
      if (!(tp.qp_idle(a) && tp.qp_idle(b)))
        die($sformatf("R2: %0d and %0d of 62 packets accepted in 3,000 cycles, %0d DEP defers",
                      tp.acked[a] - base0, tp.acked[b] - base1, model.stat_code[R_DEP] - dep));
      need(model.stat_code[R_MCWBUF] - mcwbuf, 2, "R2 MCWBUF defer");
      wait_quiet();
      passed($sformatf("R2 two resent messages past MCWBUF, 62 packets each in %0d cycles", cycle - mark));
    endtask


    // QP 7 expects PSN 10. An only packet with no credit left and the next
    // PSN one cycle behind it, then a first packet with its middle packet
    // right behind.
    task hazard_cases();
      int        t;
      int        tg [6];
      int        q;
      int        mark;
      bit [23:0] e;
      bit [127:0] c;

      wait_quiet();
      upd_q.push_back(make_tc_update(12'd7, 1'b1, qp_domain(7), 24'd10, 32'hC000_0007));
      wait_updates();
      q = 9 + pipes;
      while (!usable(q))
        q++;
      e = model.tc_epsn[q];

      cpl_mode = CPL_LOW;
      for (int i = 14; i < 4096 && model.credits > 0; i++)
        if (usable(i) && i != q && i != 7) begin
          push0(hdr(i, K_ONLY, model.tc_epsn[i], 64, 64), t);
          push_gap(2);
          flush();
        end
      if (model.credits != 0)
        die($sformatf("model: %0d credits left", model.credits));
      push0(hdr(7, K_ONLY, 24'd10, 64, 64), tg[0]);
      push0(hdr(7, K_ONLY, 24'd11, 64, 64), tg[1]);
      push0(hdr(q, K_FIRST, e, 700, 1000), tg[2]);
      push0(hdr(q, K_MIDDLE, e + 1, 200, 0), tg[3]);
      push_gap(2);
      flush();
      expect_code(tg[0], R_CREDIT, "S1 only packet with no credit");
      expect_code(tg[1], R_DEP, "S1 next PSN one cycle behind it");
      expect_code(tg[2], -1, "S1 first packet");
      expect_msg(tg[3], oc_res[tg[2]][34:25], "S1 middle packet one cycle behind its first packet");
      expect_offset(tg[3], 700, "S1 middle packet one cycle behind its first packet");

      cpl_mode = CPL_HIGH;
      wait_quiet();
      mark = cycle;
      push0(hdr(7, K_ONLY, 24'd10, 64, 64), tg[0]);
      push0(hdr(7, K_ONLY, 24'd11, 64, 64), tg[1]);
      push0(hdr(q, K_LAST, e + 2, 100, 0), tg[2]);
      push_gap(2);
      flush();
      expect_code(tg[0], -1, "S1 only packet resent");
      expect_code(tg[1], -1, "S1 next PSN resent");
      expect_msg(tg[2], oc_res[tg[3]][34:25], "S1 last packet");
      expect_offset(tg[2], 900, "S1 last packet");
      wait_cycles(10);
      completion_of(q, mark, c);
      if (c[67:36] != 32'd1000 || c[1])
        die($sformatf("S1: completion %h, expected 1000 bytes", c));
      if (completions_of(7, mark) != 2)
        die("S1: QP 7 does not have two completions");
      sync_psn();
      passed("S1 forwarded PSN of a deferred header");
    endtask

    // ========================================================================
    // Random traffic, updates and backpressure
    // ========================================================================

    task test_random();
      int count = (seed % 2 == 0) ? 24 : 192;
      int locked_until [4096];
      int run = 6000;
      int stop;

      setup_all_srqs(64);
      for (int q = 0; q < count; q++) begin
        setup_qp(q, rand32());
        locked_until[q] = 0;
      end
      wait_updates();
      tp.scramble = 1;
      for (int q = 0; q < count; q++) begin
        tp.window[q] = 1 + below(4);
        tp.lanes[q] = (below(6) == 0) ? 1 + below(2) : 3;
      end
      cpl_mode = CPL_RANDOM;
      gen_mode = G_STREAMS;
      stop = cycle + run;
      while (cycle < stop) begin
        // one long stretch of backpressure in the middle of the run
        if (stop - cycle <= run / 2 && stop - cycle > run / 2 - 10)
          cpl_mode = CPL_LOW;
        else if (stop - cycle <= run / 2 - 200)
          cpl_mode = CPL_RANDOM;
        for (int k = 0; k < 4; k++) begin
          int q = below(count);
          if (!tp.locked[q] && tp.pkt[q].size() < 6)
            tp.add_random_message(q, 6);
        end
        for (int q = 0; q < count; q++)
          if (tp.locked[q]) begin
            if (locked_until[q] < 0 && upd_q.size() == 0 && !model.upd_pend)
              locked_until[q] = cycle + 40;
            else if (locked_until[q] > 0 && cycle > locked_until[q]) begin
              tp.locked[q] = 0;
              locked_until[q] = 0;
            end
          end
        if (upd_q.size() == 0 && below(4) == 0) begin
          int q = below(count);
          case (below(4))
            0, 1: if (!tp.locked[q] && tp.qp_idle(q)) begin
              bit [191:0] w = make_tc_update(q[11:0], 1'b1, qp_domain(q), tp.psn[q], rand32());
              w[191:87] = {rand32(), rand32(), rand32(), rand32()};
              tp.locked[q] = 1;
              locked_until[q] = -1;
              upd_q.push_back(w);
            end
            2: begin
              int s = below(64);
              bit [191:0] w = make_srq_update(10'(s), 1'b1, qp_domain(s), 12'(rand32()), 21'(rand32()));
              w[191:87] = {rand32(), rand32(), rand32(), rand32()};
              upd_q.push_back(w);
            end
            default: upd_q.push_back({rand32(), rand32(), rand32(), rand32(), rand32(), 30'(rand32()), 2'(2 + below(2))});
          endcase
        end
        wait_cycles(10);
      end
      for (int q = 0; q < count; q++)
        tp.locked[q] = 0;
      traffic_finish();
      cpl_mode = CPL_HIGH;
      wait_quiet();
      check_counters();
      need(model.stat_kind[K_MIDDLE], 50, "accepted middle packet");
      need(model.stat_code[R_CREDIT], 1, "CREDIT defer");
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task run();
      rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (rng == 0)
        rng = 1;
      case (test)
        "workload":     cycle_limit = 150000;
        default:        cycle_limit = 120000;
      endcase
      bring_up();
      case (test)
        "workload":     test_workload();
        "psn":          test_psn();
        "message":      test_message();
        "exhaust":      test_exhaust();
        "backpressure": test_backpressure();
        "update":       test_update();
        "ecc":          test_ecc();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "hazard":       test_hazard();
        "random":       test_random();
        default:        die($sformatf("unknown test %s", test));
      endcase
      summary();
      $display("FIGURE cycles %0d", cycle);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

    task summary();
      string codes = "";
      for (int c = 1; c <= 12; c++)
        if (model.stat_code[c] > 0)
          codes = {codes, $sformatf(" %s=%0d", reason_name(c), model.stat_code[c])};
      $display("%s: %0d cycles, %0d accepted (only %0d first %0d middle %0d last %0d), defers:%s",
               test, cycle, model.stat_accepted, model.stat_kind[0], model.stat_kind[1],
               model.stat_kind[2], model.stat_kind[3], codes);
      foreach (cases[i])
        $display("%s: case %s", test, cases[i]);
    endtask

  endclass

endpackage
