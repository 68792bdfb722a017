// ----------------------------------------------------------------------------
// rxd_transport.sv : receive transport model with go-back-N resend
// ----------------------------------------------------------------------------

package rxd_transport_pkg;

  import rxd_ref_pkg::*;

  class rxd_transport;

    int         pipes;
    bit [31:0]  rng;

    // per QP stream
    bit [127:0] pkt      [4096][$];
    int         acked    [4096];
    int         next     [4096];
    int         gen      [4096];
    int         inflight [4096];
    int         window   [4096];
    int         lanes    [4096];
    int         fatal    [4096];
    bit [23:0]  psn      [4096];
    bit [9:0]   srqn     [4096];
    bit         locked   [4096];
    bit         listed   [4096];
    int         active   [$];
    int         retry_q  [$];

    // headers in flight, by tag
    int         tag_qpn  [int];
    int         tag_seq  [int];
    int         tag_gen  [int];

    // reserved bits and unread fields are randomised when set
    bit         scramble;
    bit         ordered;
    int         rr;
    int         sent;
    int         resent;
    int         dropped;
    string      error;

    function new(int n, int seed);
      pipes = n;
      rng = 32'h9E37_79B9 ^ seed;
      if (rng == 0)
        rng = 1;
      scramble = 0;
      ordered = 0;
      rr = 0;
      sent = 0;
      resent = 0;
      dropped = 0;
      error = "";
      reset_all();
    endfunction

    function void reset_all();
      for (int q = 0; q < 4096; q++) begin
        pkt[q].delete();
        acked[q]    = 0;
        next[q]     = 0;
        gen[q]      = 0;
        inflight[q] = 0;
        window[q]   = 1;
        lanes[q]    = 3;
        fatal[q]    = 0;
        psn[q]      = '0;
        srqn[q]     = q % 64;
        locked[q]   = 0;
        listed[q]   = 0;
      end
      active.delete();
      retry_q.delete();
      tag_qpn.delete();
      tag_seq.delete();
      tag_gen.delete();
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

    // ========================================================================
    // Stream building
    // ========================================================================

    function void list(int q);
      if (!listed[q]) begin
        listed[q] = 1;
        active.push_back(q);
      end
    endfunction

    function void add_packet(int q, int kind, int paylen, bit [31:0] msglen, bit [31:0] imm);
      bit [127:0] h = make_header(q[11:0], srqn[q], psn[q], kind[1:0], paylen[13:0], msglen, imm);
      if (scramble) begin
        h[127:126] = rand32();
        if (kind == K_MIDDLE || kind == K_LAST)
          h[93:62] = rand32();
        if (kind == K_FIRST || kind == K_MIDDLE)
          h[125:94] = rand32();
      end
      psn[q] = psn[q] + 1;
      pkt[q].push_back(h);
      list(q);
    endfunction

    // A message of the given payload lengths, one packet each.
    function void add_message(int q, int lens [$]);
      bit [31:0] total = 0;
      bit [31:0] imm = rand32();
      foreach (lens[i])
        total += lens[i];
      if (lens.size() == 1) begin
        add_packet(q, K_ONLY, lens[0], total, imm);
        return;
      end
      foreach (lens[i]) begin
        int kind = (i == 0) ? K_FIRST : ((i == lens.size() - 1) ? K_LAST : K_MIDDLE);
        add_packet(q, kind, lens[i], total, imm);
      end
    endfunction

    function void add_random_message(int q, int max_packets);
      int n = 1 + below(max_packets);
      int lens [$];
      for (int i = 0; i < n; i++)
        lens.push_back(below(4) == 0 ? below(16384) : 64 + below(4033));
      add_message(q, lens);
    endfunction

    // ========================================================================
    // Sending
    // ========================================================================

    function bit ready_to_send(int q, int lane, int avoid_pipe);
      if (locked[q])
        return 0;
      if (next[q] - acked[q] >= pkt[q].size())
        return 0;
      if (inflight[q] >= window[q])
        return 0;
      if ((lanes[q] & (1 << lane)) == 0)
        return 0;
      if (avoid_pipe >= 0 && (q % pipes) == avoid_pipe)
        return 0;
      return 1;
    endfunction

    function bit send(int q, int tag, output bit [127:0] h);
      h = pkt[q][next[q] - acked[q]];
      tag_qpn[tag] = q;
      tag_seq[tag] = next[q];
      tag_gen[tag] = gen[q];
      if (next[q] < acked[q] + pkt[q].size())
        next[q]++;
      inflight[q]++;
      sent++;
      return 1;
    endfunction

    // Picks a stream for a lane, from a random start in the active list.
    function bit pick(int lane, int avoid_pipe, int avoid_qpn, int tag, output bit [127:0] h, output int qpn);
      int n = active.size();
      int start;
      qpn = -1;
      if (n == 0)
        return 0;
      start = ordered ? rr % n : below(n);
      for (int k = 0; k < n; k++) begin
        int q = active[(start + k) % n];
        if (q == avoid_qpn)
          continue;
        if (ready_to_send(q, lane, avoid_pipe)) begin
          qpn = q;
          rr = start + k + 1;
          return send(q, tag, h);
        end
      end
      return 0;
    endfunction

    function void prune();
      int keep [$];
      foreach (active[i]) begin
        int q = active[i];
        if (pkt[q].size() > 0 || inflight[q] > 0)
          keep.push_back(q);
        else
          listed[q] = 0;
      end
      active = keep;
    endfunction

    // ========================================================================
    // Outcomes
    // ========================================================================

    // kind: 0 none, 1 result, 2 defer
    function void outcome(int tag, int kind, bit [23:0] dfr);
      int q;
      int s;
      int g;
      if (!tag_qpn.exists(tag))
        return;
      q = tag_qpn[tag];
      s = tag_seq[tag];
      g = tag_gen[tag];
      tag_qpn.delete(tag);
      tag_seq.delete(tag);
      tag_gen.delete(tag);
      if (inflight[q] > 0)
        inflight[q]--;

      if (kind == 1) begin
        if (s != acked[q]) begin
          if (error == "")
            error = $sformatf("qpn %0d: packet %0d accepted while packet %0d was the oldest unacknowledged", q, s, acked[q]);
          return;
        end
        void'(pkt[q].pop_front());
        acked[q]++;
        if (next[q] < acked[q])
          next[q] = acked[q];
        fatal[q] = 0;
        return;
      end

      if (g != gen[q] || s < acked[q] || s >= next[q])
        return;
      next[q] = s;
      gen[q]++;
      resent++;
      retry_q.push_back(q);

      // a context that refuses the oldest packet for good is given up
      if (kind == 2 && s == acked[q] &&
          (dfr[3:0] == R_DOMAIN || dfr[3:0] == R_ECC || dfr[3:0] == R_STATE || dfr[3:0] == R_PSN)) begin
        fatal[q]++;
        if (fatal[q] >= 16)
          drop(q);
      end
    endfunction

    function void drop(int q);
      if (pkt[q].size() > 0)
        psn[q] = pkt[q][0][45:22];
      dropped += pkt[q].size();
      pkt[q].delete();
      next[q] = acked[q];
      gen[q]++;
      fatal[q] = 0;
    endfunction

    function bit idle();
      foreach (active[i]) begin
        int q = active[i];
        if (pkt[q].size() > 0 || inflight[q] > 0)
          return 0;
      end
      return 1;
    endfunction

    function bit qp_idle(int q);
      return pkt[q].size() == 0 && inflight[q] == 0;
    endfunction

    function int pending();
      int n = 0;
      foreach (active[i])
        n += pkt[active[i]].size();
      return n;
    endfunction

  endclass

endpackage
