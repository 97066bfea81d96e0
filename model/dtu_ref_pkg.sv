// ===========================================================================
// dtu_ref_pkg.sv: bit-exact reference model of dtu
// ===========================================================================

package dtu_ref_pkg;

  import dtu_coef_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  // Revision of the design under test (A = 0, B = 1)
  localparam int     REVISION    = 0;

  localparam int     LANES       = 8;
  localparam int     D_MIN       = 88;
  localparam int     D_MAX       = 32680;
  localparam int     STRETCHES   = 4;
  localparam longint STRETCH_AGE = 16384;
  localparam int     RING        = 64;
  localparam int     HISTORY     = 65536;

  // Branches of command landings. The ahb run is the widest, with 182, 272
  // and 420 at a clk period of 12.5, 10 and 8 ns (DTU testbench, section
  // 3.1), so 1024 leaves more than twice the widest at 8 ns. Beyond the
  // limit merge() stops the run, since a cut set can fail a correct design.
`ifdef DTU_REF_MAX_BRANCH
  localparam int     MAX_BRANCH  = `DTU_REF_MAX_BRANCH;
`else
  localparam int     MAX_BRANCH  = 1024;
`endif

  localparam longint FAR_PAST    = -(64'sd1 <<< 40);

  localparam int CMD_SEGMENT  = 0;
  localparam int CMD_CANCEL   = 1;
  localparam int CMD_TIMELOAD = 2;
  localparam int CMD_SNAPSHOT = 3;
  localparam int CMD_CLEAR    = 4;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STAGE   = 12'h010;
  localparam logic [11:0] ADDR_SWITCH  = 12'h050;
  localparam logic [11:0] ADDR_TLOAD   = 12'h058;
  localparam logic [11:0] ADDR_COUNT   = 12'h060;
  localparam logic [11:0] ADDR_EPOCH   = 12'h068;

  typedef logic signed [127:0] wide_t;
  typedef logic [47:0]         term_t;

  // Staged values a command carries into the sample domain
  typedef struct {
    logic [4:0]      bits;
    logic [7:0][47:0] set;
    term_t           switch_count;
    term_t           load_value;
  } command_t;

  // Expected outcome of one slot
  typedef struct {
    longint      slot;
    bit          valid;
    bit          epoch;
    bit          invalid;
    bit          window_invalid;
    bit          guard;
    bit          check_data;
    logic [63:0] data;
    bit          pending;
    bit          guard_sticky;
    bit          late_sticky;
    term_t       count;
    int          delay;
    int          phase;
    longint      window;
  } result_t;

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic wide_t wrap_u(wide_t value, int width);
    wide_t mask;
    mask = (wide_t'(1) <<< width) - 1;
    return value & mask;
  endfunction

  function automatic wide_t wrap_s(wide_t value, int width);
    wide_t low;
    low = wrap_u(value, width);
    return (low <<< (128 - width)) >>> (128 - width);
  endfunction

  function automatic wide_t from_unsigned(term_t value);
    return wide_t'({80'd0, value});
  endfunction

  function automatic wide_t from_signed(term_t value);
    return wrap_s(from_unsigned(value), 48);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sine(int a);
    return int'(SINE[a & 255]);
  endfunction

  function automatic int cosine(int a);
    return int'(SINE[(a + 64) & 255]);
  endfunction

  function automatic int coef(int taps, int q, int t);
    case (taps)
      6:       return int'(FIR_6[q][t]);
      7:       return int'(FIR_7[q][t]);
      default: return int'(FIR_8[q][t]);
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Input history, shared by every branch
  // -------------------------------------------------------------------------

  class dtu_ref_input;

    logic [15:0] data  [HISTORY];
    bit          valid [HISTORY];
    bit          epoch [HISTORY];
    longint      tag   [HISTORY];
    int          misses;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tag[i]) begin
        tag[i]   = -1;
        data[i]  = '0;
        valid[i] = 0;
        epoch[i] = 0;
      end
      misses = 0;
    endfunction

    function void put(longint slot, bit v, bit e, logic [15:0] d);
      int index = int'(slot % HISTORY);
      tag[index]   = slot;
      valid[index] = v;
      epoch[index] = e;
      data[index]  = d;
    endfunction

    function bit valid_at(longint slot);
      int index;
      if (slot < 0) return 0;
      index = int'(slot % HISTORY);
      return tag[index] == slot && valid[index];
    endfunction

    function bit epoch_at(longint slot);
      int index;
      if (slot < 0) return 0;
      index = int'(slot % HISTORY);
      return tag[index] == slot && epoch[index];
    endfunction

    function logic [15:0] data_at(longint slot);
      return slot < 0 ? '0 : data[int'(slot % HISTORY)];
    endfunction

    // Value of input sample s (code 00 is -3, 11 is +3)
    function int value(longint s);
      longint word = s >>> 3;
      int     lane = int'(s & 7);
      int     index;
      logic [1:0] code;
      if (word < 0) begin
        misses++;
        return 0;
      end
      index = int'(word % HISTORY);
      if (tag[index] != word) begin
        misses++;
        return 0;
      end
      code = data[index][2*lane +: 2];
      return 2 * int'(code) - 3;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Sample-domain state: one hypothesis of where commands landed
  // -------------------------------------------------------------------------

  class dtu_ref_state;

    dtu_ref_input history;
    int           revision;
    int           taps;

    longint  slot;
    term_t   count;
    term_t   epoch_count;
    bit      armed;
    term_t   arm_value;

    // Kept generator terms, each held sign- or zero-extended
    wide_t   p, d1, d2, d3;
    wide_t   f, g1, g2, g3;

    logic [7:0][47:0] next_set;
    term_t   next_switch;
    bit      pending;
    bit      guard_sticky;
    bit      late_sticky;

    longint  stretch_first [$];
    longint  stretch_end   [$];
    bit      stretch_open  [$];

    longint  segment_slot;
    logic [7:0][47:0] segment_set;

    bit      cmd_applied;
    bit      cmd_ok;
    longint  cmd_slot;
    term_t   snap_count;
    term_t   snap_epoch;
    term_t   snap_prior_count;
    term_t   snap_prior_epoch;

    result_t ring [RING];

    // Events seen, for the run summary
    int      switches, late_switches, loads, wraps;
    int      merges, drops, guard_words, lane_steps, shared_samples, skipped_samples;

    function new(dtu_ref_input history, int revision, int taps);
      this.history  = history;
      this.revision = revision;
      this.taps     = taps;
      reset();
    endfunction

    function void reset();
      slot         = -1;
      count        = 48'hFFFF_FFFF_FFF8;
      epoch_count  = '0;
      armed        = 0;
      arm_value    = '0;
      p  = 0; d1 = 0; d2 = 0; d3 = 0;
      f  = 0; g1 = 0; g2 = 0; g3 = 0;
      next_set     = '0;
      next_switch  = '0;
      pending      = 0;
      guard_sticky = 0;
      late_sticky  = 0;
      stretch_first.delete();
      stretch_end.delete();
      stretch_open.delete();
      stretch_first.push_back(FAR_PAST);
      stretch_end.push_back(0);
      stretch_open.push_back(1);
      segment_slot = 0;
      segment_set  = '0;
      cmd_applied  = 0;
      cmd_ok       = 0;
      cmd_slot     = -1;
      snap_count   = '0;
      snap_epoch   = '0;
      snap_prior_count = '0;
      snap_prior_epoch = '0;
      foreach (ring[i]) begin
        ring[i]      = '{default: 0};
        ring[i].slot = -1;
      end
      switches = 0; late_switches = 0; loads = 0; wraps = 0;
      merges = 0; drops = 0; guard_words = 0;
      lane_steps = 0; shared_samples = 0; skipped_samples = 0;
    endfunction

    function string summary();
      string text;
      text = $sformatf("switches %0d (late %0d), time-base loads %0d, count wraps %0d, ",
                       switches, late_switches, loads, wraps);
      text = {text, $sformatf("stretch merges %0d, drops %0d, valid words in guard %0d, ",
                              merges, drops, guard_words)};
      text = {text, $sformatf("words with a lane step %0d, lanes sharing a sample %0d, skipping one %0d",
                              lane_steps, shared_samples, skipped_samples)};
      return text;
    endfunction

    function dtu_ref_state copy();
      dtu_ref_state other = new(history, revision, taps);
      other.slot          = slot;
      other.count         = count;
      other.epoch_count   = epoch_count;
      other.armed         = armed;
      other.arm_value     = arm_value;
      other.p  = p;  other.d1 = d1; other.d2 = d2; other.d3 = d3;
      other.f  = f;  other.g1 = g1; other.g2 = g2; other.g3 = g3;
      other.next_set      = next_set;
      other.next_switch   = next_switch;
      other.pending       = pending;
      other.guard_sticky  = guard_sticky;
      other.late_sticky   = late_sticky;
      other.stretch_first = stretch_first;
      other.stretch_end   = stretch_end;
      other.stretch_open  = stretch_open;
      other.segment_slot  = segment_slot;
      other.segment_set   = segment_set;
      other.cmd_applied   = cmd_applied;
      other.cmd_ok        = cmd_ok;
      other.cmd_slot      = cmd_slot;
      other.snap_count    = snap_count;
      other.snap_epoch    = snap_epoch;
      other.snap_prior_count = snap_prior_count;
      other.snap_prior_epoch = snap_prior_epoch;
      other.ring          = ring;
      other.switches        = switches;
      other.late_switches   = late_switches;
      other.loads           = loads;
      other.wraps           = wraps;
      other.merges          = merges;
      other.drops           = drops;
      other.guard_words     = guard_words;
      other.lane_steps      = lane_steps;
      other.shared_samples  = shared_samples;
      other.skipped_samples = skipped_samples;
      return other;
    endfunction

    // Equal state and equal expectations for every slot not yet compared
    function bit same(dtu_ref_state other, longint checked);
      if (slot != other.slot || count != other.count || epoch_count != other.epoch_count) return 0;
      if (armed != other.armed || (armed && arm_value != other.arm_value)) return 0;
      if (p != other.p || d1 != other.d1 || d2 != other.d2 || d3 != other.d3) return 0;
      if (f != other.f || g1 != other.g1 || g2 != other.g2 || g3 != other.g3) return 0;
      if (pending != other.pending) return 0;
      if (pending && (next_set != other.next_set || next_switch != other.next_switch)) return 0;
      if (guard_sticky != other.guard_sticky || late_sticky != other.late_sticky) return 0;
      if (stretch_first.size() != other.stretch_first.size()) return 0;
      foreach (stretch_first[i]) begin
        if (stretch_first[i] != other.stretch_first[i] || stretch_end[i] != other.stretch_end[i] ||
            stretch_open[i] != other.stretch_open[i]) return 0;
      end
      if (cmd_applied != other.cmd_applied || cmd_ok != other.cmd_ok) return 0;
      if (snap_count != other.snap_count || snap_epoch != other.snap_epoch) return 0;
      if (snap_prior_count != other.snap_prior_count || snap_prior_epoch != other.snap_prior_epoch) return 0;
      if (segment_slot != other.segment_slot || segment_set != other.segment_set) return 0;
      for (longint s = checked + 1; s <= slot; s++) begin
        if (s >= 0 && !same_result(ring[s % RING], other.ring[s % RING])) return 0;
      end
      return 1;
    endfunction

    function bit same_result(result_t a, result_t b);
      return a.slot == b.slot && a.valid == b.valid && a.epoch == b.epoch &&
             a.invalid == b.invalid && a.guard == b.guard && a.check_data == b.check_data &&
             a.data == b.data && a.pending == b.pending && a.guard_sticky == b.guard_sticky &&
             a.late_sticky == b.late_sticky && a.count == b.count;
    endfunction

    // Generator
    // -----------------------------------------------------------------------

    function void load();
      p  = wrap_u(from_unsigned(next_set[0]) <<< 7, 55);
      d1 = wrap_s(from_signed(next_set[1]) <<< 16, 64);
      d2 = wrap_s(from_signed(next_set[2]) <<< 28, 76);
      d3 = from_signed(next_set[3]);
      f  = from_unsigned(next_set[4]);
      g1 = wrap_s(from_signed(next_set[5]) <<< 24, 72);
      g2 = wrap_s(from_signed(next_set[6]) <<< 24, 72);
      g3 = from_signed(next_set[7]);
      segment_slot = slot;
      segment_set  = next_set;
    endfunction

    function void step();
      wide_t p_old  = p,  d1_old = d1, d2_old = d2;
      wide_t f_old  = f,  g1_old = g1, g2_old = g2;
      p  = wrap_u(p_old + (d1_old >>> 29), 55);
      d1 = wrap_s(d1_old + (d2_old >>> 28), 64);
      d2 = wrap_s(d2_old + d3, 76);
      f  = wrap_u(f_old + (g1_old >>> 24), 48);
      g1 = wrap_s(g1_old + (g2_old >>> 28), 72);
      g2 = wrap_s(g2_old + g3, 72);
    endfunction

    // Visible terms of the current slot
    function wide_t visible_p();  return p >>> 7;   endfunction
    function wide_t visible_d1(); return d1 >>> 16; endfunction
    function wide_t visible_f();  return f;         endfunction
    function wide_t visible_g1(); return g1 >>> 24; endfunction

    // Stretch list
    // -----------------------------------------------------------------------

    function bit stretch_is_open();
      int last = stretch_open.size() - 1;
      return last >= 0 && stretch_open[last];
    endfunction

    function void update_stretches(longint n, bit v);
      if (!v && !stretch_is_open()) begin
        if (stretch_first.size() == STRETCHES) begin
          merges++;
          stretch_first[1] = stretch_first[0];
          stretch_first.delete(0);
          stretch_end.delete(0);
          stretch_open.delete(0);
        end
        stretch_first.push_back(n);
        stretch_end.push_back(0);
        stretch_open.push_back(1);
      end
      if (v && stretch_is_open()) begin
        stretch_end[stretch_end.size() - 1]   = n;
        stretch_open[stretch_open.size() - 1] = 0;
      end
      for (int i = stretch_first.size() - 1; i >= 0; i--) begin
        if (!stretch_open[i] && stretch_end[i] <= n - STRETCH_AGE) begin
          drops++;
          stretch_first.delete(i);
          stretch_end.delete(i);
          stretch_open.delete(i);
        end
      end
    endfunction

    function bit in_stretch(longint word);
      foreach (stretch_first[i]) begin
        if (word >= stretch_first[i] && (stretch_open[i] || word < stretch_end[i])) return 1;
      end
      return 0;
    endfunction

    // Command acting at the current slot, after its switch decision
    // -----------------------------------------------------------------------

    function bit execute(command_t command);
      if (command.bits[CMD_SEGMENT] && pending) return 0;
      if (command.bits[CMD_CANCEL] && !pending) return 0;
      if (command.bits[CMD_SEGMENT]) begin
        next_set    = command.set;
        next_switch = command.switch_count;
        pending     = 1;
      end
      if (command.bits[CMD_CANCEL]) pending = 0;
      if (command.bits[CMD_TIMELOAD]) begin
        armed     = 1;
        arm_value = command.load_value;
      end
      if (command.bits[CMD_SNAPSHOT]) begin
        snap_count = count;
        snap_epoch = epoch_count;
      end
      if (command.bits[CMD_CLEAR]) begin
        guard_sticky = 0;
        late_sticky  = 0;
      end
      return 1;
    endfunction

    // One slot
    // -----------------------------------------------------------------------

    function void take(bit apply, command_t command);
      longint  m = slot + 1;
      bit      v = history.valid_at(m);
      bit      e = history.epoch_at(m);
      term_t   diff;
      bit      switched, late_event, below, above;
      wide_t   vp, vd1, vf, vg1;
      int      d [LANES];
      int      phi [LANES];
      int      c0, clamp_c;
      longint  dw;
      result_t r;

      slot = m;

      // Time base
      count = count + 48'd8;
      if (m > 0 && count < 48'd8) wraps++;
      if (v && e && armed) begin
        count = arm_value;
        armed = 0;
        loads++;
      end
      if (v && e) epoch_count = count;

      // Switch or step
      diff       = count - next_switch;
      switched   = pending && !diff[47];
      late_event = switched && diff >= 48'd8;
      if (switched) begin
        load();
        pending = 0;
        switches++;
        late_switches += late_event;
      end else begin
        step();
      end

      // Command, then this slot's own events
      if (apply) begin
        cmd_ok      = execute(command);
        cmd_applied = 1;
        cmd_slot    = m;
      end
      if (late_event) late_sticky = 1;

      // Lane delay and phase
      vp  = visible_p();
      vd1 = visible_d1();
      vf  = visible_f();
      vg1 = visible_g1();
      for (int l = 0; l < LANES; l++) begin
        d[l]   = int'(wrap_u(vp + ((wide_t'(l) * vd1) >>> 23), 48) >>> 28);
        phi[l] = int'(wrap_u(vf + ((wide_t'(l) * vg1) >>> 3), 48) >>> 40);
      end

      // Window and guard
      c0    = (d[0] + 15) >> 4;
      below = d[0] < 16 * D_MIN;
      above = d[0] > 16 * D_MAX;
      clamp_c = c0;
      if (revision != 0 && below) clamp_c = D_MIN;
      if (revision != 0 && above) clamp_c = D_MAX;
      dw = longint'((clamp_c + 11) >> 3);

      update_stretches(m, v);
      if ((below || above) && v) begin
        guard_sticky = 1;
        guard_words++;
      end
      if (v) begin
        bit stepped = 0;
        for (int l = 1; l < LANES; l++) begin
          int c_prev = (d[l-1] + 15) >> 4;
          int c_this = (d[l] + 15) >> 4;
          if (c_this != c0) stepped = 1;
          if (c_this == c_prev + 1) shared_samples++;
          if (c_this == c_prev - 1) skipped_samples++;
        end
        lane_steps += stepped;
      end

      r = '{default: 0};
      r.slot           = m;
      r.valid          = v;
      r.epoch          = v && e;
      r.window         = m - dw;
      r.window_invalid = in_stretch(m - dw) || in_stretch(m - dw + 1) || in_stretch(m - dw + 2);
      r.guard          = below || above;
      r.invalid        = v && (r.window_invalid || (revision != 0 && r.guard));
      r.check_data     = v && !r.invalid && !r.guard;
      r.data           = '0;
      r.pending        = pending;
      r.guard_sticky   = guard_sticky;
      r.late_sticky    = late_sticky;
      r.count          = count;
      r.delay          = d[0];
      r.phase          = phi[0];
      if (r.check_data) r.data = output_word(m, d, phi);
      ring[m % RING] = r;
    endfunction

    // Interpolator and rotator
    // -----------------------------------------------------------------------

    function logic [63:0] output_word(longint m, int d [LANES], int phi [LANES]);
      logic [63:0] word = '0;
      int centre = (taps - 1) >> 1;
      for (int l = 0; l < LANES; l++) begin
        int     c   = (d[l] + 15) >> 4;
        longint i   = 8 * m + l - c;
        int     q   = (-d[l]) & 15;
        int     acc = 0;
        int     y, re, im;
        logic [3:0] re_bits, im_bits;
        for (int t = 0; t < taps; t++) begin
          acc += coef(taps, q, t) * history.value(i + t - centre);
        end
        y  = clamp((acc + 1) >>> 1, -128, 127);
        re = clamp((y * cosine(phi[l]) + 1024) >>> 11, -8, 7);
        im = clamp((-(y * sine(phi[l])) + 1024) >>> 11, -8, 7);
        re_bits = re[3:0];
        im_bits = im[3:0];
        word[8*l +: 4]     = re_bits;
        word[8*l + 4 +: 4] = im_bits;
      end
      return word;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Sample-domain model with one branch per possible command landing slot
  // -------------------------------------------------------------------------

  class dtu_ref_model;

    dtu_ref_input history;
    dtu_ref_state branches [$];
    int           revision;
    int           taps;
    bit           command_open;
    command_t     command;
    longint       checked;
    int           widest;

    function new(int revision, int taps);
      dtu_ref_state first;
      this.revision = revision;
      this.taps     = taps;
      history       = new();
      first         = new(history, revision, taps);
      branches.push_back(first);
      command_open  = 0;
      checked       = -1;
      widest        = 1;
    endfunction

    // Sample-domain reset. The snapshot registers sit on the fabric side, and
    // a command in flight keeps what it did before the reset, because its
    // acknowledge may still reach the fabric side.
    function void reset();
      dtu_ref_state old [$] = branches;
      history.clear();
      branches.delete();
      foreach (old[i]) begin
        dtu_ref_state fresh = new(history, revision, taps);
        fresh.snap_count       = old[i].snap_count;
        fresh.snap_epoch       = old[i].snap_epoch;
        fresh.snap_prior_count = old[i].snap_prior_count;
        fresh.snap_prior_epoch = old[i].snap_prior_epoch;
        fresh.cmd_applied      = old[i].cmd_applied;
        fresh.cmd_ok           = old[i].cmd_ok;
        fresh.cmd_slot         = old[i].cmd_slot;
        branches.push_back(fresh);
      end
      command_open = 0;
      checked      = -1;
      merge();
    endfunction

    function longint slot();
      return branches[0].slot;
    endfunction

    function term_t count_at(longint m);
      return branches[0].count + term_t'(8 * (m - branches[0].slot));
    endfunction

    function void take(longint m, bit v, bit e, logic [15:0] d);
      int n = branches.size();
      history.put(m, v, e, d);
      for (int i = 0; i < n; i++) begin
        if (command_open && !branches[i].cmd_applied) begin
          dtu_ref_state child = branches[i].copy();
          child.take(1, command);
          branches.push_back(child);
        end
        branches[i].take(0, command);
      end
      merge();
    endfunction

    function void merge();
      for (int i = branches.size() - 1; i > 0; i--) begin
        for (int j = 0; j < i; j++) begin
          if (branches[i].same(branches[j], checked)) begin
            branches.delete(i);
            break;
          end
        end
      end
      if (branches.size() > widest) widest = branches.size();
      if (branches.size() > MAX_BRANCH)
        $fatal(1, "%0d branches of command landings, over the limit of %0d (DTU_REF_MAX_BRANCH)",
               branches.size(), MAX_BRANCH);
    endfunction

    // Commands
    // -----------------------------------------------------------------------

    function void command_begin(command_t c);
      command      = c;
      command_open = 1;
      foreach (branches[i]) begin
        branches[i].cmd_applied      = 0;
        branches[i].snap_prior_count = branches[i].snap_count;
        branches[i].snap_prior_epoch = branches[i].snap_epoch;
      end
    endfunction

    function void command_stop();
      command_open = 0;
    endfunction

    // Keeps the branches that agree with the response. With aborted set, an
    // ERROR may also mean that the command never acted.
    function int command_end(bit ok, bit aborted);
      dtu_ref_state keep [$];
      command_open = 0;
      foreach (branches[i]) begin
        dtu_ref_state b = branches[i];
        if (b.cmd_applied && b.cmd_ok == ok) keep.push_back(b);
        else if (aborted && !ok && !b.cmd_applied) keep.push_back(b);
      end
      if (keep.size() == 0) return 0;
      branches = keep;
      return keep.size();
    endfunction

    // Response to a command whose handshake a sample reset cut. OKAY: the
    // command acted before the reset, with OKAY. ERROR: whatever it did in
    // the sample domain is gone, and COUNT and EPOCH keep their old value.
    // own_error tells that the command may have ended with its own ERROR,
    // which sets no LOST.
    function int command_end_cut(bit ok, output bit own_error);
      dtu_ref_state keep [$];
      own_error    = 0;
      command_open = 0;
      foreach (branches[i]) begin
        dtu_ref_state b = branches[i];
        if (ok) begin
          if (b.cmd_applied && b.cmd_ok) keep.push_back(b);
        end else begin
          if (b.cmd_applied && !b.cmd_ok) own_error = 1;
          b.snap_count  = b.snap_prior_count;
          b.snap_epoch  = b.snap_prior_epoch;
          b.cmd_applied = 0;
          b.cmd_ok      = 0;
          keep.push_back(b);
        end
      end
      if (keep.size() == 0) return 0;
      branches = keep;
      merge();
      return keep.size();
    endfunction

    // Fabric reset clears the snapshot registers
    function void clear_snapshot();
      foreach (branches[i]) begin
        branches[i].snap_count       = '0;
        branches[i].snap_epoch       = '0;
        branches[i].snap_prior_count = '0;
        branches[i].snap_prior_epoch = '0;
      end
    endfunction

    // Checks
    // -----------------------------------------------------------------------

    function string describe(result_t r);
      return $sformatf("d0=%0d/16 phi0=%0d W=%0d window_invalid=%0b guard=%0b",
                       r.delay, r.phase, r.window, r.window_invalid, r.guard);
    endfunction

    function string compare(result_t r, bit v, bit inv, bit ep, logic [63:0] data);
      if (r.valid != v)
        return $sformatf("out_valid exp %0b got %0b (Interface 4.1)", r.valid, v);
      if (r.epoch != ep)
        return $sformatf("out_epoch exp %0b got %0b (Interface 4.1)", r.epoch, ep);
      if (r.invalid != inv)
        return $sformatf("out_invalid exp %0b got %0b (%s, Interface 4.3/4.4) %s",
                         r.invalid, inv,
                         string'(!r.valid         ? "no valid word" :
                                 r.window_invalid ? "window" :
                                 r.guard          ? "guard" : "no invalid expected"),
                         describe(r));
      if (!v && data != '0)
        return $sformatf("out_data exp 0 got %h with out_valid low (Interface 4.1)", data);
      if (r.check_data && data != r.data) begin
        string lanes = "";
        for (int l = 0; l < LANES; l++) begin
          if (data[8*l +: 8] != r.data[8*l +: 8])
            lanes = {lanes, $sformatf(" lane%0d I/Q exp %0d/%0d got %0d/%0d", l,
                     $signed(r.data[8*l +: 4]), $signed(r.data[8*l+4 +: 4]),
                     $signed(data[8*l +: 4]), $signed(data[8*l+4 +: 4]))};
        end
        return $sformatf("out_data exp %h got %h (Interface 4.5/4.6)%s %s",
                         r.data, data, lanes, describe(r));
      end
      return "";
    endfunction

    // Compares one output word; keeps the branches that match it
    function string check(longint m, bit v, bit inv, bit ep, logic [63:0] data,
                          output bit data_checked, output bit flagged);
      dtu_ref_state keep [$];
      string why = "";
      data_checked = 0;
      flagged      = 0;
      foreach (branches[i]) begin
        result_t r = branches[i].ring[m % RING];
        string   s;
        if (r.slot != m) begin
          if (why == "") why = $sformatf("model holds no result for slot %0d", m);
          continue;
        end
        s = compare(r, v, inv, ep, data);
        if (s == "") begin
          keep.push_back(branches[i]);
          data_checked |= r.check_data;
          flagged      |= r.invalid;
        end else if (why == "") begin
          why = s;
        end
      end
      checked = m;
      if (keep.size() == 0) return why;
      branches = keep;
      return "";
    endfunction

    // STATUS bits of the sample domain seen at some slot in [first, last]
    function bit status_fits(dtu_ref_state b, longint first, longint last,
                             bit pending_read, bit guard_read, bit late_read);
      bit pending_ok = 0, guard_ok = 0, late_ok = 0;
      for (longint s = first; s <= last; s++) begin
        bit pv = 0, gv = 0, lv = 0;
        if (s >= 0 && b.ring[s % RING].slot == s) begin
          pv = b.ring[s % RING].pending;
          gv = b.ring[s % RING].guard_sticky;
          lv = b.ring[s % RING].late_sticky;
        end
        pending_ok |= pv == pending_read;
        guard_ok   |= gv == guard_read;
        late_ok    |= lv == late_read;
      end
      return pending_ok && guard_ok && late_ok;
    endfunction

    function bit check_status(longint first, longint last,
                              bit pending_read, bit guard_read, bit late_read);
      dtu_ref_state keep [$];
      foreach (branches[i])
        if (status_fits(branches[i], first, last, pending_read, guard_read, late_read))
          keep.push_back(branches[i]);
      if (keep.size() == 0) return 0;
      branches = keep;
      return 1;
    endfunction

    // One half of COUNT or EPOCH as read
    function bit check_snapshot(bit epoch, bit high, logic [31:0] value);
      dtu_ref_state keep [$];
      foreach (branches[i]) begin
        term_t       held = epoch ? branches[i].snap_epoch : branches[i].snap_count;
        logic [31:0] part = high ? {16'd0, held[47:32]} : held[31:0];
        if (part == value) keep.push_back(branches[i]);
      end
      if (keep.size() == 0) return 0;
      branches = keep;
      return 1;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Fabric-side register file
  // -------------------------------------------------------------------------

  class dtu_ref_regs;

    term_t stage [10];
    bit    known_low [10];
    bit    known_high [10];
    bit    lost;
    bit    lost_known;

    function new();
      foreach (stage[i]) begin
        stage[i]      = '0;
        known_low[i]  = 0;
        known_high[i] = 0;
      end
      lost       = 0;
      lost_known = 1;
    endfunction

    function bit is_stage(logic [11:0] addr);
      return addr >= ADDR_STAGE && addr < ADDR_COUNT;
    endfunction

    // ERROR for size, alignment, map and access (command outcomes aside)
    function bit access_error(bit write, logic [11:0] addr, logic [2:0] size);
      if (size != 3'd2 || addr[1:0] != 2'd0) return 1;
      if (addr == ADDR_ID || addr == ADDR_STATUS) return write;
      if (addr == ADDR_COMMAND) return 0;
      if (is_stage(addr)) return 0;
      if (addr >= ADDR_COUNT && addr <= ADDR_EPOCH + 4) return write;
      return 1;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      int index = int'((addr - ADDR_STAGE) >> 3);
      if (!is_stage(addr)) return;
      if (addr[2]) begin
        stage[index][47:32] = data[15:0];
        known_high[index]   = 1;
      end else begin
        stage[index][31:0]  = data;
        known_low[index]    = 1;
      end
    endfunction

    function bit read_stage(logic [11:0] addr, output logic [31:0] value);
      int index = int'((addr - ADDR_STAGE) >> 3);
      value = addr[2] ? {16'd0, stage[index][47:32]} : stage[index][31:0];
      return addr[2] ? known_high[index] : known_low[index];
    endfunction

    function command_t command(logic [4:0] bits);
      command_t c;
      c.bits = bits;
      for (int i = 0; i < 8; i++) c.set[i] = stage[i];
      c.switch_count = stage[8];
      c.load_value   = stage[9];
      return c;
    endfunction

  endclass

endpackage
