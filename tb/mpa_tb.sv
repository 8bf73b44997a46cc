`timescale 1ns/1ps

module mpa_tb;
  import mpa_model_pkg::*;

  localparam int RELEASE_EDGES_MAX = 16;     // core release to in_ready high
  localparam int FAB_RESET_EDGES = 4;        // fall to ml_tready low, in fab_clk edges
  localparam int STALL_LIMIT = 4000;         // cycles a beat may wait before the bench calls a hang
  localparam int QUEUE_DEPTH = 48;

  // ADDRESSES
  localparam int A_LINE = 'h00;
  localparam int A_POSITION = 'h01;
  localparam int A_TILE = 'h02;
  localparam int A_BOUNDARY = 'h08;
  localparam int A_BALANCE = 'h10;
  localparam int A_OFFSET = 'h18;
  localparam bit [7:0] ALL = 8'hff;

  // CLOCKS AND RESETS
  int   core_period_ps = 943;
  int   core_high_ps;
  int   core_low_ps;
  int   fab_period_ps = 1250;
  int   fab_phase_ps;
  real  period_ns;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;

  // DUT PORTS
  logic         in_valid = 0;
  logic         in_cfg = 0;
  logic [5:0]   in_region = 0;
  logic [255:0] in_data = 0;
  wire          in_ready;
  logic         ml_tvalid = 0;
  logic         ml_tlast = 0;
  logic [2:0]   ml_tdest = 0;
  logic [63:0]  ml_tdata = 0;
  wire          ml_tready;
  wire  [7:0]   eg_valid;
  wire  [255:0] eg_data [INKS];
  logic [7:0]   eg_credit = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [18:0]  scan_in = 0;
  wire  [18:0]  scan_out;

  mpa_top dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_cfg     (in_cfg),
    .in_region  (in_region),
    .in_data    (in_data),
    .ml_tvalid  (ml_tvalid),
    .ml_tready  (ml_tready),
    .ml_tlast   (ml_tlast),
    .ml_tdest   (ml_tdest),
    .ml_tdata   (ml_tdata),
    .eg0_valid  (eg_valid[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (eg_credit[0]),
    .eg1_valid  (eg_valid[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (eg_credit[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_data   (eg_data[2]),
    .eg2_credit (eg_credit[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_data   (eg_data[3]),
    .eg3_credit (eg_credit[3]),
    .eg4_valid  (eg_valid[4]),
    .eg4_data   (eg_data[4]),
    .eg4_credit (eg_credit[4]),
    .eg5_valid  (eg_valid[5]),
    .eg5_data   (eg_data[5]),
    .eg5_credit (eg_credit[5]),
    .eg6_valid  (eg_valid[6]),
    .eg6_data   (eg_data[6]),
    .eg6_credit (eg_credit[6]),
    .eg7_valid  (eg_valid[7]),
    .eg7_data   (eg_data[7]),
    .eg7_credit (eg_credit[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  // A generator of our own, so that a seed gives the same run in every simulator.
  longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;

  function int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function int pick(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function bit chance(int per_mille);
    return (rand32() % 1000) < per_mille;
  endfunction

  function bit [255:0] rand256();
    bit [255:0] v;
    for (int k = 0; k < 8; k++)
      v[32 * k +: 32] = rand32();
    return v;
  endfunction

  // RESULTS
  mpa_model model;
  longint   edge_no = 0;
  longint   fab_edge_no = 0;
  string test = "workload";
  bit    trace = 0;
  bit    test_pins = 0;
  int    errors = 0;
  bit    concluded = 0;

  function void fail(string text);
    errors++;
    if (errors <= 12)
      $display("MISS at %0.3f ns, core edge %0d: %s", $realtime, edge_no, text);
    if (errors >= 40)
      conclude();
  endfunction

  function void conclude();
    if (concluded)
      return;
    concluded = 1;
    foreach (model.faults[k])
      fail({"model: ", model.faults[k]});
    if (errors > 0) begin
      $display("%0d misses in test %s", errors, test);
      $display("BENCH FAIL");
      $error("test %s failed", test);
    end
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // CLOCK GENERATION
  bit clocks_set = 0;

  // The clocks wait for the settings of the run, which the main block makes.
  initial begin
    core_clk = 0;
    wait (clocks_set);
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
    end
  end

  initial begin
    fab_clk = 0;
    wait (clocks_set);
    #(fab_phase_ps * 1ps);
    forever begin
      #((fab_period_ps / 2) * 1ps);
      fab_clk = 1;
      #((fab_period_ps - fab_period_ps / 2) * 1ps);
      fab_clk = 0;
    end
  end

  always @(posedge core_clk)
    edge_no++;

  always @(posedge fab_clk)
    fab_edge_no++;

  // Distance in ps from a time to the nearest edge of either clock.
  function longint edge_distance(longint t);
    longint d;
    longint r;
    longint best;
    r = t % core_period_ps;
    best = (r < core_period_ps - r) ? r : core_period_ps - r;
    d = (r > core_low_ps) ? r - core_low_ps : core_low_ps - r;
    if (d < best)
      best = d;
    if (t >= fab_phase_ps) begin
      r = (t - fab_phase_ps) % fab_period_ps;
      d = (r < fab_period_ps - r) ? r : fab_period_ps - r;
      if (d < best)
        best = d;
      d = (r > fab_period_ps / 2) ? r - fab_period_ps / 2 : fab_period_ps / 2 - r;
      if (d < best)
        best = d;
    end
    return best;
  endfunction

  function longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Move a little so that the next reset edge falls on no clock edge.
  task automatic step_off_edges(int min_ps);
    while (edge_distance(now_ps()) < min_ps)
      #1ps;
  endtask

  // MODEL AND CORE-SIDE STATE
  bit       judge = 0;
  bit       judge_fab = 0;
  longint   clear_edge = -1;
  longint   release_edge = -1;
  bit       release_late = 0;
  longint   core_fall_fedge = -1000;
  longint   fab_fall_fedge = -1000;

  typedef struct packed {
    bit         idle;
    bit         cfg;
    bit [5:0]   region;
    bit [255:0] data;
    int         tag;
  } slot_t;

  slot_t  stim_q [$];
  slot_t  head;
  bit     driving = 0;
  bit     acc_next = 0;
  int     stall_cycles = 0;
  longint accept_edges [$];
  longint tag_slot [int];
  int     slot_tag [longint];
  mpa_beat tag_beat [int];
  bit [255:0] tag_seen [int];               // key: tag * 8 + ink

  // LATENCY AND THROUGHPUT
  int     latency_min = 1000;
  int     latency_max = -1;
  bit     count_on = 0;
  longint count_first = -1;
  longint count_last = -1;
  int     count_beats [INKS];

  // EGRESS RECORD
  bit         record_on = 0;
  bit [255:0] seen [longint];

  function longint seen_key(int ink, longint line, int place);
    return (line << 20) | (longint'(place) << 3) | ink;
  endfunction

  // SERIALIZER MODELS
  int       ser_fill [INKS];
  int       ser_drain = 1000;               // per mille of cycles in which a beat leaves
  longint   ser_stall_until = 0;
  bit [7:0] surplus_req = 0;
  bit       reset_credit_noise = 0;

  // AMBIGUOUS READS SEEN
  int ambiguous_old = 0;
  int ambiguous_new = 0;

  // CORE CLOCK: ONE PASS PER CYCLE
  // Everything happens at the falling edge: the outputs of the last rising edge
  // are judged, and the inputs of the next one are driven.
  always @(negedge core_clk)
    core_tick();

  function void core_tick();
    bit ready_now;
    ready_now = (in_ready === 1'b1);
    if (judge)
      judge_core(ready_now);
    serializer();
    drive_ingress(ready_now);
  endfunction

  function void judge_core(bit ready_now);
    if ($isunknown(in_ready))
      fail("in_ready is unknown");
    if ($isunknown(eg_valid))
      fail($sformatf("egress valid is unknown: %b", eg_valid));

    if (model.running) begin
      if (ready_now != model.ready)
        fail($sformatf("in_ready %0d, expected %0d (credits %0d %0d %0d %0d %0d %0d %0d %0d)",
                       ready_now, model.ready, model.credits[0], model.credits[1], model.credits[2],
                       model.credits[3], model.credits[4], model.credits[5], model.credits[6],
                       model.credits[7]));
      judge_egress();
      return;
    end

    for (int i = 0; i < INKS; i++)
      if (eg_valid[i] !== 1'b0)
        fail($sformatf("ink %0d egress valid while the core is in reset", i));
    if (ready_now) begin
      if (core_rst_n !== 1'b1 || release_edge < 0)
        fail("in_ready high while the core is in reset");
      else if (edge_no - release_edge > RELEASE_EDGES_MAX)
        fail($sformatf("in_ready rose %0d edges after the release", edge_no - release_edge));
      model.start();
    end
    else if (core_rst_n === 1'b1 && release_edge >= 0 && !release_late &&
             edge_no - release_edge > RELEASE_EDGES_MAX) begin
      release_late = 1;
      fail("in_ready still low long after the core reset was released");
    end
  endfunction

  // A word read as neither candidate: look for each of its halves among the
  // words loaded so far and the data driven while the mask port was idle. The
  // search is only sure when the beat has drops on every pixel.
  function void explain_mix(int i, mpa_beat b);
    bit [127:0] words [$];
    bit [255:0] want;
    bit [255:0] form;
    bit [127:0] word;
    bit         found;
    for (int half = 0; half < 2; half++) begin
      found = 0;
      want = 0;
      for (int p = 0; p < PASSES; p++)
        want[32 * p + 16 * half +: 16] = eg_data[i][32 * p + 16 * half +: 16];
      for (int w = 0; w <= 64 * INKS && !found; w++) begin
        words.delete();
        if (w < 64 * INKS)
          words = model.cand[w / 64][w % 64];
        else begin
          foreach (idle_data[k])
            words.push_back({idle_data[k], idle_data[k]});
          foreach (sent_data[k])
            words.push_back({sent_data[k], sent_data[k]});
        end
        foreach (words[c])
          for (int side = 0; side < 2 && !found; side++) begin
            word = words[c];
            if (side != half)
              word = {word[63:0], word[127:64]};
            form = model.plain_egress(i, word, b.levels[i]);
            for (int p = 0; p < PASSES; p++)
              form[32 * p + 16 * (1 - half) +: 16] = 0;
            if (form === want) begin
              found = 1;
              $display("  ink %0d word %0d: its %s half looks like the %s half of %s", i, b.word[i],
                       half ? "high" : "low", side ? "high" : "low",
                       w < 64 * INKS ? $sformatf("ink %0d word %0d, form %0d of %0d", w / 64, w % 64,
                                                 c, words.size()) :
                       c < idle_data.size() ? "data driven while the port was idle" :
                       $sformatf("mask beat %0d accepted before", words.size() - c));
            end
          end
      end
    end
  endfunction

  function void judge_egress();
    mpa_beat b;
    int      match;
    b = model.out;
    for (int i = 0; i < INKS; i++) begin
      if (b == null) begin
        if (eg_valid[i] !== 1'b0)
          fail($sformatf("ink %0d egress valid with no beat due", i));
        continue;
      end
      if (eg_valid[i] !== 1'b1) begin
        fail($sformatf("ink %0d beat of slot %0d missing", i, b.slot));
        continue;
      end
      match = -1;
      for (int c = 0; c < b.ncand[i]; c++)
        if (eg_data[i] === b.data[i][c] && match < 0)
          match = c;
      if (match < 0) begin
        for (int p = 0; p < PASSES; p++)
          if (eg_data[i][32 * p +: 32] !== b.data[i][b.ncand[i] - 1][32 * p +: 32]) begin
            fail($sformatf("ink %0d slot %0d word %0d region %0d pass %0d: expected %h seen %h%s",
                           i, b.slot, b.word[i], b.region, p,
                           b.data[i][b.ncand[i] - 1][32 * p +: 32], eg_data[i][32 * p +: 32],
                           b.ncand[i] > 1 ? $sformatf(" (word old or new, %0d forms)", b.ncand[i]) : ""));
            break;
          end
        if (b.ncand[i] > 1)
          explain_mix(i, b);
      end
      else if (b.ncand[i] > 1) begin
        if (match == b.ncand[i] - 1) begin
          ambiguous_new++;
          model.resolve(i, b.word[i]);
        end
        else
          ambiguous_old++;
      end
      if (record_on)
        seen[seen_key(i, b.line[i], b.place[i])] = eg_data[i];
    end
    if (b != null && slot_tag.exists(b.slot)) begin
      tag_beat[slot_tag[b.slot]] = b;
      for (int i = 0; i < INKS; i++)
        tag_seen[slot_tag[b.slot] * 8 + i] = eg_data[i];
    end
  endfunction

  // Latency is read off the ports: the oldest accepted pixel beat against the
  // next egress beat, which carries its zero-offset pass data.
  always @(negedge core_clk) begin
    if (judge && model.running && eg_valid[0] === 1'b1 && accept_edges.size() > 0) begin
      int latency;
      latency = int'(edge_no + 1 - accept_edges.pop_front());
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (count_on && judge)
      for (int i = 0; i < INKS; i++)
        if (eg_valid[i] === 1'b1) begin
          count_beats[i]++;
          if (i == 0) begin
            if (count_first < 0)
              count_first = edge_no + 1;
            count_last = edge_no + 1;
          end
        end
  end

  function void serializer();
    bit cred;
    for (int i = 0; i < INKS; i++) begin
      cred = 0;
      if (core_rst_n !== 1'b1) begin
        ser_fill[i] = 0;
        cred = reset_credit_noise && chance(400);
      end
      else begin
        if (ser_fill[i] > 0 && edge_no >= ser_stall_until && chance(ser_drain)) begin
          ser_fill[i]--;
          cred = 1;
        end
        if (judge && eg_valid[i] === 1'b1) begin
          ser_fill[i]++;
          if (ser_fill[i] > EG_CREDITS)
            fail($sformatf("serializer of ink %0d overrun: %0d beats held", i, ser_fill[i]));
        end
        if (surplus_req[i]) begin
          cred = 1;
          surplus_req[i] = 0;
        end
      end
      eg_credit[i] = cred;
    end
  endfunction

  function void drive_ingress(bit ready_now);
    if (driving && (head.idle || acc_next)) begin
      void'(stim_q.pop_front());
      stall_cycles = 0;
    end
    else if (driving) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT)
        fail("ingress beat not accepted for too long");
    end

    driving = stim_q.size() > 0;
    if (driving)
      head = stim_q[0];
    if (driving && !head.idle) begin
      in_valid = 1;
      in_cfg = head.cfg;
      in_region = head.region;
      in_data = head.data;
    end
    else begin
      in_valid = 0;
      in_cfg = rand32() % 2;
      in_region = rand32() % 64;
      in_data = rand256();
    end

    acc_next = in_valid && ready_now;
    if (trace && acc_next)
      $display("slot %0d %s region %0d data %h", edge_no + 1, in_cfg ? "cfg" : "pixel", in_region,
               in_cfg ? in_data[63:0] : in_data);
    if (acc_next && !in_cfg)
      accept_edges.push_back(edge_no + 1);
    if (acc_next && head.tag != 0) begin
      tag_slot[head.tag] = edge_no + 1;
      slot_tag[edge_no + 1] = head.tag;
    end

    model.cycle = edge_no;
    if (edge_no + 1 == clear_edge) begin
      model.reset_edge();
      accept_edges.delete();
      judge = 1;
    end
    else
      model.clock(acc_next, in_cfg, in_region, in_data, eg_credit);
  endfunction

  // RESET EDGES
  always @(negedge core_rst_n or negedge fab_rst_n or posedge core_rst_n or posedge fab_rst_n)
    if (trace)
      $display("%0d ps resets core %b fabric %b, core edge %0d", now_ps(), core_rst_n, fab_rst_n, edge_no);

  always @(negedge core_rst_n) begin
    clear_edge = edge_no + RESET_EDGE;
    release_edge = -1;
    release_late = 0;
    core_fall_fedge = fab_edge_no;
    model.mask_disturb();
    ml_unsure = 1;
  end

  always @(posedge core_rst_n)
    release_edge = edge_no;

  always @(negedge fab_rst_n) begin
    fab_fall_fedge = fab_edge_no;
    model.mask_fabric_reset();
    ml_unsure = 1;
  end

  // MASK-LOAD MASTER
  class mpa_packet;
    int        dest [$];
    bit [63:0] half [$];
  endclass

  mpa_packet  ml_q [$];
  mpa_packet  ml_cur;
  int         ml_index = 0;
  bit         ml_seen_ready = 0;
  bit         ml_unsure = 0;
  int         ml_gap = 0;                   // per mille of idle beats
  int         ml_stop_at = -1;              // beat index at which the master pauses
  int         ml_wait = 0;
  longint     ml_handshakes = 0;
  longint     ml_last_handshake_ps = 0;
  bit [127:0] intended [INKS][TILE_WORDS];

  always @(negedge fab_clk)
    fab_tick();

  bit         ml_offered = 0;
  bit [63:0]  idle_data [$];
  bit [63:0]  sent_data [$];
  bit [67:0]  ml_offer = 0;

  function void fab_tick();
    bit handshake;
    bit in_reset;
    bit restart;
    restart = 0;
    handshake = (ml_tvalid === 1'b1) && ml_seen_ready;
    in_reset = (core_rst_n !== 1'b1) || (fab_rst_n !== 1'b1);

    if (!judge_fab && fab_rst_n === 1'b0 && fab_edge_no >= fab_fall_fedge + FAB_RESET_EDGES)
      judge_fab = 1;
    if (judge_fab) begin
      if ($isunknown(ml_tready))
        fail("ml_tready is unknown");
      if (ml_tready === 1'b1 &&
          ((fab_rst_n !== 1'b1 && fab_edge_no >= fab_fall_fedge + FAB_RESET_EDGES) ||
           (core_rst_n !== 1'b1 && fab_edge_no >= core_fall_fedge + FAB_RESET_EDGES)))
        fail("ml_tready high while a reset is asserted");
    end

    if (trace && handshake && ml_cur != null)
      $display("%0d ps mask beat %0d ink %0d%s", now_ps(), ml_index, ml_cur.dest[ml_index],
               ml_unsure ? " unsure" : "");
    if (handshake && ml_cur != null) begin
      model.mask_beat(ml_cur.dest[ml_index], ml_index, ml_cur.half[ml_index], edge_no, !ml_unsure);
      sent_data.push_back(ml_cur.half[ml_index]);
      if (sent_data.size() > 2000)
        void'(sent_data.pop_front());
      ml_index++;
      ml_handshakes++;
      ml_last_handshake_ps = now_ps();
      if (ml_index == ml_cur.half.size())
        ml_cur = null;
    end

    if (in_reset) begin
      // The master restarts its packet after any reset. In a core reset alone it
      // keeps offering the beat, to show that the port takes nothing.
      ml_unsure = 1;
      if (fab_rst_n !== 1'b1)
        ml_tvalid = 0;
      else if (ml_cur != null)
        ml_tvalid = 1;
      ml_wait = 0;
    end
    else begin
      restart = ml_unsure;
      if (ml_unsure) begin
        ml_unsure = 0;
        ml_index = 0;
        ml_tvalid = 0;
      end
      if (ml_tvalid === 1'b1 && !handshake) begin
        ml_wait++;
        if (ml_wait == STALL_LIMIT * 2)
          fail("mask-load beat not accepted for too long");
      end
      else begin
        ml_wait = 0;
        if (ml_cur == null && ml_q.size() > 0) begin
          ml_cur = ml_q.pop_front();
          ml_index = 0;
        end
        ml_tvalid = ml_cur != null && ml_index != ml_stop_at && !chance(ml_gap);
      end
    end

    if (ml_cur != null && ml_index < ml_cur.half.size()) begin
      ml_tdata = ml_cur.half[ml_index];
      ml_tdest = ml_cur.dest[ml_index];
      ml_tlast = ml_index == ml_cur.half.size() - 1;
    end
    else if (ml_tvalid !== 1'b1) begin
      ml_tdata = {rand32(), rand32()};
      idle_data.push_back(ml_tdata);
      if (idle_data.size() > 200)
        void'(idle_data.pop_front());
      ml_tdest = rand32() % 8;
      ml_tlast = rand32() % 2;
    end
    ml_seen_ready = (ml_tready === 1'b1);

    // a beat once offered stays until it is taken, resets aside
    if (judge_fab && ml_offered && !handshake && !in_reset && !restart &&
        (ml_tvalid !== 1'b1 || {ml_tlast, ml_tdest, ml_tdata} !== ml_offer))
      fail("mask-load beat withdrawn or changed before it was accepted");
    ml_offered = ml_tvalid === 1'b1;
    ml_offer = {ml_tlast, ml_tdest, ml_tdata};
  endfunction

  // STIMULUS HELPERS
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic push(slot_t s);
    while (stim_q.size() >= QUEUE_DEPTH)
      @(negedge core_clk);
    stim_q.push_back(s);
  endtask

  int pixels_sent = 0;                      // since power-up, whatever the resets

  task automatic pixel(int region, bit [255:0] data, int tag = 0);
    slot_t s;
    s.idle = 0;
    s.cfg = 0;
    s.region = region;
    s.data = data;
    s.tag = tag;
    push(s);
    pixels_sent++;
  endtask

  function bit [255:0] cfg_data(int addr, bit [7:0] inks, bit top, bit [31:0] value);
    bit [255:0] d;
    d = rand256();
    d[31:0] = value;
    d[37:32] = addr;
    d[47:40] = inks;
    d[48] = top;
    return d;
  endfunction

  task automatic write_reg(int addr, bit [7:0] inks, bit top, bit [31:0] value, int tag = 0);
    slot_t s;
    s.idle = 0;
    s.cfg = 1;
    s.region = rand32() % 64;
    s.data = cfg_data(addr, inks, top, value);
    s.tag = tag;
    push(s);
  endtask

  task automatic set_limit(int region, int value);
    write_reg(region, 8'h00, 1, value);
  endtask

  task automatic idle(int n);
    slot_t s;
    s = '0;
    s.idle = 1;
    repeat (n)
      push(s);
  endtask

  task automatic drain();
    while (stim_q.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic flush();
    drain();
    cycles(LATENCY + 6);
  endtask

  // PIXEL DATA
  function bit [255:0] solid(int level);
    bit [255:0] d;
    for (int k = 0; k < 128; k++)
      d[2 * k +: 2] = level;
    return d;
  endfunction

  function bit [255:0] halftone(int density, int low_level);
    bit [255:0] d;
    d = 0;
    for (int k = 0; k < 128; k++)
      if (chance(density))
        d[2 * k +: 2] = pick(low_level, 3);
    return d;
  endfunction

  function int drops(bit [31:0] word);
    int n;
    n = 0;
    for (int j = 0; j < PIXELS; j++)
      if (word[2 * j +: 2] != 0)
        n++;
    return n;
  endfunction

  // MASK WORDS
  // Ranks whose low nibbles are a permutation of 0 to 15, like a blue-noise mask.
  function bit [127:0] perm_word();
    int         order [PIXELS];
    int         k;
    int         swap;
    bit [127:0] w;
    for (int j = 0; j < PIXELS; j++)
      order[j] = j;
    for (int j = PIXELS - 1; j > 0; j--) begin
      k = pick(0, j);
      swap = order[j];
      order[j] = order[k];
      order[k] = swap;
    end
    for (int j = 0; j < PIXELS; j++)
      w[8 * j +: 8] = {4'(rand32()), 4'(order[j])};
    return w;
  endfunction

  // Word w holds ranks 16w to 16w+15, so sixteen words hold every rank once.
  function bit [127:0] ramp_word(int w);
    bit [127:0] v;
    for (int j = 0; j < PIXELS; j++)
      v[8 * j +: 8] = 8'(16 * w + j);
    return v;
  endfunction

  function mpa_packet packet(int ink, int words);
    mpa_packet p;
    p = new();
    for (int w = 0; w < words; w++) begin
      p.dest.push_back(ink);
      p.half.push_back(intended[ink][w][63:0]);
      p.dest.push_back(ink);
      p.half.push_back(intended[ink][w][127:64]);
    end
    return p;
  endfunction

  task automatic load(int ink, int words);
    ml_q.push_back(packet(ink, words));
  endtask

  task automatic wait_loads_sent();
    while (ml_q.size() > 0 || ml_cur != null)
      @(negedge fab_clk);
  endtask

  task automatic wait_loads();
    wait_loads_sent();
    cycles(SETTLE_CYCLES + 8);
  endtask

  task automatic load_all(int words, bit ramp);
    for (int i = 0; i < INKS; i++) begin
      for (int w = 0; w < words; w++)
        intended[i][w] = ramp ? ramp_word(w % 16) : perm_word();
      load(i, words);
    end
    wait_loads();
  endtask

  // RESETS
  task automatic reset_pulse(bit core, bit fab, int length_ps);
    step_off_edges(3);
    if (core)
      core_rst_n = 0;
    if (fab)
      fab_rst_n = 0;
    #(length_ps * 1ps);
    step_off_edges(3);
    if (core)
      core_rst_n = 1;
    if (fab)
      fab_rst_n = 1;
  endtask

  task automatic wait_running();
    int n;
    n = 0;
    while (!model.running && n < 200) begin
      @(negedge core_clk);
      n++;
    end
    if (!model.running)
      fail("the core did not come out of reset");
  endtask

  // The test inputs only open the clock gates. Inside a reset of both domains
  // every gate but those of the FIFO rows is open anyway and the FIFO is
  // emptied, so raising them there leaves the ports as they are.
  task automatic pulse_test_pins();
    #3ns;
    step_off_edges(3);
    scan_en = 1;
    #3ns;
    step_off_edges(3);
    scan_en = 0;
    test_mode = 1;
    #3ns;
    step_off_edges(3);
    test_mode = 0;
  endtask

  task automatic power_up();
    #1.013ns;
    core_rst_n = 0;
    fab_rst_n = 0;
    if (test_pins)
      fork
        pulse_test_pins();
      join_none
    #12.3ns;
    core_rst_n = 1;
    #0.371ns;
    fab_rst_n = 1;
    wait_running();
  endtask

  // Settings that keep a stream on mask words 0 to 15, also from a core reset on.
  task automatic short_lines(bit [7:0] inks = ALL);
    write_reg(A_TILE, inks, 0, 9);
    write_reg(A_LINE, inks, 0, 15);
  endtask

  task automatic boundaries(int b1, int b2, int b3, int b4, int b5, int b6, int b7);
    write_reg(A_BOUNDARY + 0, ALL, 0, b1);
    write_reg(A_BOUNDARY + 1, ALL, 0, b2);
    write_reg(A_BOUNDARY + 2, ALL, 0, b3);
    write_reg(A_BOUNDARY + 3, ALL, 0, b4);
    write_reg(A_BOUNDARY + 4, ALL, 0, b5);
    write_reg(A_BOUNDARY + 5, ALL, 0, b6);
    write_reg(A_BOUNDARY + 6, ALL, 0, b7);
  endtask

  task automatic offsets(int o0, int o1, int o2, int o3, int o4, int o5, int o6, int o7);
    write_reg(A_OFFSET + 0, ALL, 0, o0);
    write_reg(A_OFFSET + 1, ALL, 0, o1);
    write_reg(A_OFFSET + 2, ALL, 0, o2);
    write_reg(A_OFFSET + 3, ALL, 0, o3);
    write_reg(A_OFFSET + 4, ALL, 0, o4);
    write_reg(A_OFFSET + 5, ALL, 0, o5);
    write_reg(A_OFFSET + 6, ALL, 0, o6);
    write_reg(A_OFFSET + 7, ALL, 0, o7);
  endtask

  // LOOP MEASUREMENT AT THE PORTS
  // A heavy beat of the probe region is followed by light beats of the same
  // region. The first light beat that the egress shows thinned gives the slot
  // distance, and the loop figure is that distance plus 3.
  localparam int PROBE_REGION = 62;
  localparam int PROBE_LIMIT = 128;
  localparam int PROBE_LENGTH = 6;
  int probe_groups = 0;
  int loop_min = 1000;
  int loop_max = -1;

  task automatic probe_group();
    probe_groups++;
    pixel(PROBE_REGION, solid(3), probe_groups * 16);
    for (int d = 1; d <= PROBE_LENGTH; d++)
      pixel(PROBE_REGION, solid(1), probe_groups * 16 + d);
  endtask

  // Kept drops of a tagged beat, gathered from the egress beats that its
  // offsets move it to (offsets in whole beats only).
  function int kept_at_ports(int tag);
    mpa_beat b;
    int      n;
    int      shift;
    longint  key;
    b = tag_beat[tag];
    n = 0;
    for (int i = 0; i < INKS; i++)
      for (int p = 0; p < PASSES; p++) begin
        shift = b.offset[i][p] / 16;
        key = seen_key(i, b.line[i], b.place[i] + shift);
        if (!seen.exists(key))
          return -1;
        n += drops(seen[key][32 * p +: 32]);
      end
    return n;
  endfunction

  function void measure_loops(string label);
    int first;
    int kept;
    bit complete;
    for (int g = 1; g <= probe_groups; g++) begin
      if (!tag_beat.exists(g * 16))
        continue;
      complete = 1;
      for (int d = 1; d <= PROBE_LENGTH; d++)
        if (!tag_beat.exists(g * 16 + d) || tag_slot[g * 16 + d] != tag_slot[g * 16] + d)
          complete = 0;
      if (!complete)
        continue;
      first = 0;
      for (int d = 1; d <= PROBE_LENGTH && first == 0; d++) begin
        kept = kept_at_ports(g * 16 + d);
        if (kept < 0) begin
          first = -1;
          break;
        end
        if (kept < INKS * PIXELS)
          first = d;
      end
      if (first <= 0)
        continue;
      if (first + 3 < loop_min)
        loop_min = first + 3;
      if (first + 3 > loop_max)
        loop_max = first + 3;
    end
    $display("%s: loop %0d to %0d cycles over %0d probe groups, model %0d", label, loop_min, loop_max,
             probe_groups, LOOP);
    if (loop_max < 0)
      fail("no complete probe group to measure the loop");
    else if (loop_min != LOOP || loop_max != LOOP)
      fail($sformatf("loop measured %0d to %0d, model %0d", loop_min, loop_max, LOOP));
  endfunction

  function void check_latency(string label);
    $display("%s: latency %0d to %0d cycles, model %0d", label, latency_min, latency_max, LATENCY);
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency measured %0d to %0d, model %0d", latency_min, latency_max, LATENCY));
  endfunction

  function void clear_measures();
    latency_min = 1000;
    latency_max = -1;
    loop_min = 1000;
    loop_max = -1;
    tag_beat.delete();
    tag_slot.delete();
    slot_tag.delete();
    tag_seen.delete();
    seen.delete();
    probe_groups = 0;
  endfunction

  // TESTS
  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int  line_beats;
    int  lines;
    int  region;
    int  run;
    int  tone [5];
    real rate;
    real worst;
    line_beats = 128;
    lines = 24;
    tone = '{900, 600, 350, 150, 500};

    load_all(TILE_WORDS, 0);
    write_reg(A_LINE, ALL, 0, line_beats - 1);
    write_reg(A_TILE, ALL, 0, 7);
    write_reg(A_POSITION, ALL, 0, 0);
    offsets(0, 0, 0, 0, 16, 16, 32, 32);
    write_reg(A_BALANCE, ALL, 0, 1 | (2 << 4));
    set_limit(1, 300);
    set_limit(2, 250);
    set_limit(3, 200);
    set_limit(4, 160);
    set_limit(PROBE_REGION, PROBE_LIMIT);
    flush();

    clear_measures();
    record_on = 1;
    count_on = 1;
    region = 0;
    run = 0;
    for (int l = 0; l < lines; l++) begin
      int n;
      n = 0;
      while (n < line_beats) begin
        if (n == 40 && l % 2 == 1) begin
          probe_group();
          n += PROBE_LENGTH + 1;
          continue;
        end
        if (n >= line_beats - 2)
          pixel(region, 0);
        else begin
          if (run == 0) begin
            region = pick(0, 4);
            run = pick(8, 40);
          end
          run--;
          pixel(region, halftone(tone[region], 1));
        end
        n++;
      end
    end
    flush();
    count_on = 0;

    worst = 1000.0;
    for (int i = 0; i < INKS; i++) begin
      rate = 16.0 * count_beats[i] / (count_last - count_first + 1);
      if (rate < worst)
        worst = rate;
    end
    check_latency("workload");
    measure_loops("workload");
    $display("FIGURE ink_pixels_per_cycle %0.2f", worst);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE loop_cycles %0d", loop_max);
    if (worst < 16.0)
      fail($sformatf("throughput %0.2f pixels per cycle per ink, below 16", worst));
  endtask

  // MASK LOADS AND READS
  // Eight lines of eight beats read words 0 to 63 once.
  task automatic tile_pixel(int n, bit [255:0] data);
    if (n % 64 == 0)
      write_reg(A_POSITION, ALL, 0, 0);
    pixel(pick(0, 63), data);
  endtask

  task automatic test_mask();
    mpa_packet p;

    // DR-1: a tile loaded while the ingress is idle, then streamed
    load_all(64, 0);
    write_reg(A_TILE, ALL, 0, 3);
    write_reg(A_LINE, ALL, 0, 7);
    for (int n = 0; n < 128; n++)
      tile_pixel(n, halftone(700, 1));
    flush();

    // DR-11: every word is reloaded while lines read it; every rank moves by
    // 128, so a word read half old and half new matches neither candidate
    for (int i = 0; i < INKS; i++) begin
      for (int w = 0; w < 64; w++)
        intended[i][w] = intended[i][w] ^ {16{8'h80}};
      load(i, 64);
    end
    begin
      int n;
      n = 0;
      while (ml_q.size() > 0 || ml_cur != null) begin
        tile_pixel(n, solid(3));
        n++;
      end
    end
    for (int n = 0; n < SETTLE_CYCLES + 128; n++)
      tile_pixel(n, solid(3));
    flush();
    $display("reads during loads: %0d old words, %0d new words", ambiguous_old, ambiguous_new);
    if (ambiguous_old + ambiguous_new == 0)
      fail("no beat read a word while it was being loaded");

    // a packet past the end of the tile: beats from 1,024 on are dropped
    for (int w = 0; w < TILE_WORDS; w++)
      intended[3][w] = perm_word();
    p = packet(3, TILE_WORDS);
    for (int k = 0; k < 6; k++) begin
      p.dest.push_back(3);
      p.half.push_back(~intended[3][k / 2][64 * (k % 2) +: 64]);
    end
    ml_q.push_back(p);
    wait_loads();
    write_reg(A_TILE, 8'h08, 0, 9);
    write_reg(A_LINE, 8'h08, 0, TILE_WORDS - 1);
    write_reg(A_POSITION, ALL, 0, 0);
    for (int n = 0; n < TILE_WORDS + 8; n++) begin
      if (n % 64 == 63)
        write_reg(A_POSITION, 8'hf7, 0, 0);
      pixel(pick(0, 63), halftone(800, 1));
    end
    flush();
  endtask

  // Lines of three beats read words 8l to 8l + 2 of lines 0 to 7.
  task automatic short_line_pixel(int n, bit [255:0] data);
    if (n % 24 == 0)
      write_reg(A_POSITION, ALL, 0, 0);
    pixel(pick(0, 63), data);
  endtask

  // Mask loads while lines of three beats are read back to back. Such a line
  // ends on bank 0 and the next starts there, so a waiting word can find its
  // bank read at two edges in a row. Packets of three words rewrite words 0 to 2
  // as they are, so that words 2 and 0, both on bank 0, reach the partition one
  // after the other: the second then waits behind the first. Only the second
  // bench runs this test.
  task automatic test_write_wait();
    int n;
    load_all(64, 0);
    write_reg(A_TILE, ALL, 0, 3);
    write_reg(A_LINE, ALL, 0, 2);
    for (int i = 0; i < INKS; i++)
      for (int k = 0; k < 16; k++)
        load(i, 3);
    n = 0;
    while ((ml_q.size() > 0 || ml_cur != null) && n < STALL_LIMIT) begin
      short_line_pixel(n, solid(3));
      n++;
    end
    if (n == STALL_LIMIT)
      fail("mask loads still waiting after the lines of the run");
    for (int k = 0; k < 48; k++)
      short_line_pixel(k, solid(3));
    flush();
  endtask

  // CONFIGURATION BETWEEN BACK-TO-BACK BEATS
  function int random_region();
    return chance(500) ? pick(0, 7) : pick(0, 62);
  endfunction

  task automatic random_config();
    int       kind;
    bit [7:0] inks;
    int       addr;
    bit [31:0] value;
    bit       top;
    kind = pick(0, 12);
    inks = chance(500) ? ALL : (chance(500) ? 8'(1 << pick(0, 7)) : 8'(rand32()));
    top = 0;
    value = rand32();
    case (kind)
      0, 1: begin
        addr = A_LINE;
        if (chance(900))
          value[15:0] = pick(0, 24);
      end
      2, 3: begin
        addr = A_POSITION;
        if (chance(800))
          value[15:0] = pick(0, 24);
      end
      4: begin
        addr = A_TILE;
        value[3:0] = pick(0, 15);
      end
      5, 6: begin
        addr = A_BOUNDARY + pick(0, 6);
        value[8:0] = pick(0, 256);
      end
      7: begin
        addr = A_BALANCE;
        value[0] = chance(600);
        value[7:4] = chance(800) ? pick(0, 3) : pick(0, 15);
      end
      8, 9: begin
        addr = A_OFFSET + pick(0, 7);
        value[5:0] = pick(0, 63);
      end
      10, 11: begin
        // a limit write, sometimes landing on the same address of partitions
        addr = pick(0, 62);
        top = 1;
        if (addr >= A_BOUNDARY && addr < A_BOUNDARY + 7)
          value[8:0] = pick(0, 256);
        if (chance(700))
          inks = 0;
      end
      default: begin
        addr = chance(500) ? pick(3, 7) : pick(32, 63);
        if (chance(300))
          addr = (chance(500)) ? 15 : pick(17, 23);
      end
    endcase
    if (top && addr == 63)
      addr = 62;
    write_reg(addr, inks, top, value);
  endtask

  // R2-6: a POSITION or TILE write directly followed by a pixel beat
  // reads the new address. Offsets, balancer and thinning are held off, so the
  // egress of the beat is its own passes.
  int address_checks = 0;

  function int tile_address(int line, int beat, int t);
    return ((line << t) | (beat & ((1 << t) - 1))) & (TILE_WORDS - 1);
  endfunction

  task automatic address_check();
    int saved;
    int b1;
    int l1;
    int b2;
    int l2;
    int base;
    int expect_new [3];
    int expect_old [3];
    bit [255:0] want;
    bit [255:0] stale;
    drain();
    saved = ser_drain;
    ser_drain = 1000;
    ser_stall_until = 0;
    cycles(30);

    b1 = pick(0, 13);
    l1 = pick(0, 65535);
    do begin
      b2 = pick(0, 13);
      l2 = pick(0, 65535);
      expect_new[1] = tile_address(l2, b2, 4);
      expect_old[1] = tile_address(l1, b1 + 1, 4);
      expect_new[2] = tile_address(l2, b2 + 1, 2);
      expect_old[2] = tile_address(l2, b2 + 1, 4);
    end while (expect_new[1] == expect_old[1] || expect_new[2] == expect_old[2]);
    expect_new[0] = tile_address(l1, b1, 4);
    expect_old[0] = expect_new[0];

    address_checks++;
    base = 100000 + address_checks * 16;
    write_reg(A_BALANCE, ALL, 0, 0);
    offsets(0, 0, 0, 0, 0, 0, 0, 0);
    write_reg(A_TILE, ALL, 0, 4);
    write_reg(A_LINE, ALL, 0, 15);
    write_reg(A_POSITION, ALL, 0, {16'(l1), 16'(b1)});
    pixel(63, solid(3), base + 1);
    write_reg(A_POSITION, ALL, 0, {16'(l2), 16'(b2)}, base + 2);
    pixel(63, solid(3), base + 3);
    write_reg(A_TILE, ALL, 0, 2, base + 4);
    pixel(63, solid(3), base + 5);
    flush();

    for (int k = 0; k < 3; k++) begin
      int tag;
      tag = base + 1 + 2 * k;
      if (!tag_beat.exists(tag)) begin
        fail("address check beat not seen");
        continue;
      end
      if (k > 0 && tag_slot[tag] != tag_slot[tag - 1] + 1)
        fail("address check beat not in the slot after its write");
      for (int i = 0; i < INKS; i++) begin
        want = model.plain_egress(i, intended[i][expect_new[k]], '1);
        stale = model.plain_egress(i, intended[i][expect_old[k]], '1);
        if (tag_seen[tag * 8 + i] !== want)
          fail($sformatf("ink %0d: beat after the %s write did not read word %0d", i,
                         k == 2 ? "TILE" : "POSITION", expect_new[k]));
        else if (k > 0 && want === stale)
          fail("address check cannot tell the words apart");
      end
    end
    ser_drain = saved;
  endtask

  // A line of more than 65,000 beats, entered by a POSITION write two beats
  // before its end. The third beat ends the line and the fourth must read beat
  // 0 of the next line, which needs every high bit of the position and of
  // LINE_BEATS, although the address takes only the low four. With an idle
  // slot behind the write the first beat takes the position from its register,
  // without one from the write's bypass.
  task automatic long_line_check(bit gap);
    int saved;
    int last;
    int line;
    int base;
    int expect_word [4];
    int stale_word;
    bit [255:0] want;
    bit [255:0] stale;
    drain();
    saved = ser_drain;
    ser_drain = 1000;
    ser_stall_until = 0;
    cycles(30);

    last = pick(65026, 65535);
    line = pick(0, 65535);
    for (int k = 0; k < 3; k++)
      expect_word[k] = tile_address(line, last - 2 + k, 4);
    expect_word[3] = tile_address(line + 1, 0, 4);
    stale_word = tile_address(line, last + 1, 4);

    address_checks++;
    base = 100000 + address_checks * 16;
    write_reg(A_BALANCE, ALL, 0, 0);
    offsets(0, 0, 0, 0, 0, 0, 0, 0);
    write_reg(A_TILE, ALL, 0, 4);
    write_reg(A_LINE, ALL, 0, last);
    write_reg(A_POSITION, ALL, 0, {16'(line), 16'(last - 2)});
    if (gap)
      idle(1);
    for (int k = 0; k < 4; k++)
      pixel(63, solid(3), base + k);
    flush();

    for (int k = 0; k < 4; k++) begin
      if (!tag_beat.exists(base + k)) begin
        fail("long line beat not seen");
        continue;
      end
      for (int i = 0; i < INKS; i++) begin
        want = model.plain_egress(i, intended[i][expect_word[k]], '1);
        stale = model.plain_egress(i, intended[i][stale_word], '1);
        if (tag_seen[(base + k) * 8 + i] !== want)
          fail($sformatf("ink %0d: beat %0d of a line of %0d beats did not read word %0d", i,
                         k < 3 ? last - 2 + k : 0, last + 1, expect_word[k]));
        else if (k == 3 && want === stale)
          fail("long line check cannot tell the words apart");
      end
    end
    ser_drain = saved;
  endtask

  task automatic test_config();
    load_all(TILE_WORDS, 0);
    set_limit(63, 511);
    address_check();
    ser_drain = 700;
    for (int n = 0; n < 2500; n++) begin
      if (n % 500 == 499)
        address_check();
      if (n % 300 == 150)
        ser_stall_until = edge_no + pick(20, 60);
      if (chance(150))
        random_config();
      else if (chance(40))
        idle(pick(1, 3));
      else
        pixel(random_region(), halftone(pick(0, 1000), 1));
    end
    long_line_check(0);
    long_line_check(1);
    flush();
  endtask

  // LATENCY, LOOP AND NOZZLE OFFSETS
  task automatic offset_phase(string label, int o0, int o1, int o2, int o3, int o4, int o5,
                              int o6, int o7, bit measure);
    clear_measures();
    record_on = 1;
    for (int l = 0; l < 12; l++) begin
      int n;
      n = 0;
      while (n < 16) begin
        if (l == 0 && n == 7)
          offsets(o0, o1, o2, o3, o4, o5, o6, o7);
        if (l >= 2 && l % 2 == 0 && n == 2) begin
          probe_group();
          n += PROBE_LENGTH + 1;
          continue;
        end
        if (n >= 14)
          pixel(pick(0, 5), 0);
        else
          pixel(pick(0, 5), halftone(600, 1));
        n++;
      end
    end
    flush();
    record_on = 0;
    check_latency(label);
    if (measure)
      measure_loops(label);
  endtask

  task automatic test_offset();
    int line;
    load_all(32, 0);
    short_lines();
    write_reg(A_POSITION, ALL, 0, 0);
    set_limit(PROBE_REGION, PROBE_LIMIT);

    // DR-4: latency and loop with offsets at 0 and at the maximum
    offset_phase("offsets 0", 0, 0, 0, 0, 0, 0, 0, 0, 1);
    offset_phase("offsets 48", 48, 48, 48, 48, 48, 48, 48, 48, 1);
    offset_phase("offsets 0 and 48", 0, 48, 0, 48, 0, 48, 0, 48, 1);

    // DR-8: writes above the maximum are clamped
    offset_phase("offsets clamped", 63, 56, 49, 48, 47, 33, 1, 0, 0);

    // DR-8: offset writes anywhere in a line, lines of several lengths, line
    // ends with and without the blank margin, restarts by POSITION writes
    clear_measures();
    line = 15;
    for (int n = 0; n < 1500; n++) begin
      if (chance(60))
        write_reg(A_OFFSET + pick(0, 7), chance(700) ? ALL : 8'(rand32()), 0,
                  (chance(500) ? rand32() & ~32'h3f : 0) | (chance(200) ? pick(49, 63) : pick(0, 48)));
      if (chance(8)) begin
        line = chance(500) ? 15 : pick(3, 31);
        write_reg(A_LINE, ALL, 0, line);
        write_reg(A_POSITION, ALL, 0, 0);
      end
      if (chance(5))
        write_reg(A_POSITION, ALL, 0, pick(0, line));
      pixel(pick(0, 5), halftone(chance(100) ? 1000 : 500, 1));
    end
    flush();
    check_latency("offsets random");
  endtask

  // LIMITER AND THINNING
  function int pass_drops(int tag, int ink, int pass);
    return drops(tag_seen[tag * 8 + ink][32 * pass +: 32]);
  endfunction

  task automatic test_limiter();
    int region;
    int kept;
    int got;
    int steps;
    load_all(16, 1);
    short_lines();
    write_reg(A_POSITION, ALL, 0, 0);

    // DR-3: regions above and below their limits, alternating
    set_limit(10, 200);
    set_limit(12, 100);
    set_limit(13, 300);
    for (int n = 0; n < 800; n++) begin
      case (n / 200)
        0: region = 10 + n % 2;
        1: region = 10 + (n / 2) % 4;
        2: region = 10 + (n / 3) % 4;
        default: region = pick(10, 13);
      endcase
      if (n % 97 == 96)
        set_limit(pick(10, 13), pick(0, 511));
      case (region)
        10: pixel(region, solid(3));
        11: pixel(region, halftone(500, 1));
        12: pixel(region, halftone(400, 1));
        default: pixel(region, halftone(pick(300, 1000), 1));
      endcase
    end
    flush();

    // R2-5: factor 14/16 with boundaries at 32, 64, ... 224 thins every pass alike
    clear_measures();
    set_limit(20, 340);
    for (int n = 0; n < 4; n++)
      pixel(20, solid(3));
    write_reg(A_POSITION, ALL, 0, 0);
    for (int n = 0; n < 16; n++)
      pixel(20, solid(3), 1 + n);
    flush();
    for (int i = 0; i < INKS; i++)
      for (int p = 0; p < PASSES; p++) begin
        kept = 0;
        for (int n = 0; n < 16; n++)
          kept += pass_drops(1 + n, i, p);
        if (kept != 28)
          fail($sformatf("ink %0d pass %0d kept %0d of 32 drops at factor 14, expected 28", i, p, kept));
      end

    // limit changed behind a region's last pixel beat
    // The slots after the write carry no pixel beat, so the factor of the
    // region must stay the one of that beat (16 or 4) until its next beat.
    for (int k = 0; k < 8; k++) begin
      region = 40 + k;
      set_limit(region, (k % 2 == 0) ? 384 : 96);
      pixel(region, solid(3));
      set_limit(region, (k % 2 == 0) ? 96 : 384);
      if (k < 4)
        idle(2 + 3 * k);
      else
        repeat (2 + k)
          set_limit(50, pick(0, 511));
      for (int n = 0; n < 3; n++)
        pixel(region, solid(3));
    end
    flush();

    // R2-1: the factor follows the ink of each beat, also after 20,000
    // beats of one region have halved its counts many times
    // The step schedule counts pixel beats since reset in 15 bits. From beat
    // 8,000 to 16,400 the interval is 14, so the only step due is at beat
    // 16,384, and an idle slot at beat 12,000 finds bit 13 of the count set.
    clear_measures();
    set_limit(30, 200);
    write_reg(A_BALANCE, ALL, 0, 1 | (4 << 4));
    for (int n = 0; n < 20000; n++) begin
      if (pixels_sent == 8000) begin
        drain();
        cycles(8);
        steps = model.steps_taken[0];
        write_reg(A_BALANCE, ALL, 0, 1 | (14 << 4));
      end
      if (pixels_sent == 12000)
        idle(1);
      if (pixels_sent == 16400) begin
        drain();
        cycles(8);
        if (model.steps_taken[0] == steps)
          fail("no boundary step at beat 16384 with interval 14");
        write_reg(A_BALANCE, ALL, 0, 1 | (4 << 4));
      end
      pixel(30, solid(3));
    end
    for (int g = 0; g < 8; g++) begin
      pixel(30, solid(3));
      repeat (3)
        pixel(31, 0);
      pixel(30, solid(1), 1 + 2 * g);
      pixel(30, solid(2));
      repeat (3)
        pixel(31, 0);
      pixel(30, solid(1), 2 + 2 * g);
    end
    flush();
    for (int t = 1; t <= 16; t++) begin
      got = 0;
      for (int i = 0; i < INKS; i++)
        for (int p = 0; p < PASSES; p++)
          got += pass_drops(t, i, p);
      kept = (t % 2 == 1) ? 8 * 8 : 12 * 8;
      if (got != kept)
        fail($sformatf("probe %0d after a %s beat kept %0d drops, expected %0d", t,
                       t % 2 == 1 ? "solid" : "light", got, kept));
    end

    // factor at the edges of the limit rule
    write_reg(A_BALANCE, ALL, 0, 0);
    limit_floor();
  endtask

  // FACTOR AT THE EDGES OF THE LIMIT RULE
  // A probe is a solid beat four slots after the beat under test, in the same
  // region. With ramp words each ink keeps exactly f of its 16 drops, so the
  // probe shows the factor that the partitions received.
  int floor_tag = 0;
  int floor_probes = 0;

  function bit [255:0] beat_of_total(int total);
    bit [255:0] d;
    int         k;
    d = 0;
    while (total > 0) begin
      k = pick(0, 127);
      if (d[2 * k +: 2] != 3) begin
        d[2 * k +: 2] = d[2 * k +: 2] + 1;
        total--;
      end
    end
    return d;
  endfunction

  function void check_probe(string label, int tag, int from_tag, int distance, int factor);
    int kept;
    if (!tag_slot.exists(tag) || !tag_slot.exists(from_tag) || !tag_seen.exists(tag * 8)) begin
      fail($sformatf("%s: probe beat not seen", label));
      return;
    end
    if (tag_slot[tag] - tag_slot[from_tag] != distance) begin
      fail($sformatf("%s: probe %0d slots after its beat, expected %0d", label,
                     tag_slot[tag] - tag_slot[from_tag], distance));
      return;
    end
    for (int i = 0; i < INKS; i++) begin
      kept = 0;
      for (int p = 0; p < PASSES; p++)
        kept += pass_drops(tag, i, p);
      if (kept != factor) begin
        fail($sformatf("%s: ink %0d thinned by factor %0d, expected %0d", label, i, kept, factor));
        return;
      end
    end
    floor_probes++;
  endfunction

  // Every case is checked before the next, so that a wrong factor is reported
  // before the model's misses can end the run.
  task automatic floor_case(int region, int limit, int total, int factor);
    floor_tag += 2;
    set_limit(region, limit);
    pixel(region, beat_of_total(total), floor_tag);
    idle(3);
    pixel(region, solid(3), floor_tag + 1);
    flush();
    check_probe($sformatf("limit %0d, total %0d", limit, total), floor_tag + 1, floor_tag, 4, factor);
  endtask

  // A LIMIT write at a slot from -2 to 3 around a full beat in slot 0. The
  // probe in slot 4 shows the factor of that beat, and a second probe in slot
  // 8 the factor of the first, which every write precedes.
  task automatic write_case(int region, int old_limit, int old_factor, int new_limit, int new_factor,
                            int write_slot);
    string label;
    floor_tag += 4;
    label = $sformatf("LIMIT write in slot %0d, limit %0d to %0d", write_slot, old_limit, new_limit);
    set_limit(region, old_limit);
    idle(2);
    if (write_slot == -2) begin
      set_limit(region, new_limit);
      idle(1);
    end
    if (write_slot == -1)
      set_limit(region, new_limit);
    pixel(region, solid(3), floor_tag);
    for (int k = 1; k <= 3; k++)
      if (k == write_slot)
        write_reg(region, 8'h00, 1, new_limit, floor_tag + 3);
      else
        idle(1);
    pixel(region, solid(3), floor_tag + 1);
    idle(3);
    pixel(region, solid(3), floor_tag + 2);
    flush();
    if (write_slot > 0 && tag_slot.exists(floor_tag + 3) && tag_slot[floor_tag + 3] - tag_slot[floor_tag] != write_slot)
      fail($sformatf("%s: write taken in slot %0d", label, tag_slot[floor_tag + 3] - tag_slot[floor_tag]));
    check_probe(label, floor_tag + 1, floor_tag, 4, write_slot < 0 ? new_factor : old_factor);
    check_probe({label, ", second probe"}, floor_tag + 2, floor_tag, 8, new_factor);
  endtask

  // Region, limit, total and expected factor of each case: limit 0 and a total
  // of 0, 16 L against T around 16, 32 and 368, the upper end of the rule, and
  // the limit as bits 8:0 of the write.
  int floor_cases [32][4] = '{
    '{5, 0, 0, 16},
    '{5, 0, 1, 0},
    '{5, 0, 0, 16},
    '{5, 0, 384, 0},
    '{5, 1, 0, 16},
    '{6, 1, 1, 16},
    '{6, 1, 2, 8},
    '{6, 1, 15, 1},
    '{6, 1, 16, 1},
    '{6, 1, 17, 1},
    '{6, 1, 384, 1},
    '{7, 2, 16, 2},
    '{7, 2, 31, 1},
    '{7, 2, 32, 1},
    '{7, 2, 33, 1},
    '{7, 5, 384, 1},
    '{8, 23, 367, 1},
    '{8, 23, 368, 1},
    '{8, 23, 369, 1},
    '{8, 23, 384, 1},
    '{8, 24, 384, 1},
    '{8, 25, 384, 1},
    '{9, 47, 384, 1},
    '{9, 48, 384, 2},
    '{9, 100, 101, 15},
    '{9, 100, 100, 16},
    '{9, 200, 384, 8},
    '{9, 383, 384, 15},
    '{9, 384, 384, 16},
    '{9, 511, 384, 16},
    '{10, 'h200, 384, 0},
    '{10, 'h201, 384, 1}
  };

  // Region, old limit and factor, new limit and factor of the write cases
  int write_cases [3][5] = '{
    '{11, 0, 0, 1, 1},
    '{12, 1, 1, 0, 0},
    '{13, 384, 16, 23, 1}
  };

  task automatic limit_floor();
    clear_measures();

    foreach (floor_cases[i])
      floor_case(floor_cases[i][0], floor_cases[i][1], floor_cases[i][2], floor_cases[i][3]);

    // LIMIT writes in the slots around a full beat
    for (int slot = -2; slot <= 3; slot++) begin
      if (slot == 0)
        continue;
      foreach (write_cases[i])
        write_case(write_cases[i][0], write_cases[i][1], write_cases[i][2], write_cases[i][3],
                   write_cases[i][4], slot);
    end

    // a write on each side of the beat
    floor_tag += 4;
    set_limit(14, 384);
    idle(2);
    set_limit(14, 1);
    pixel(14, solid(3), floor_tag);
    set_limit(14, 0);
    idle(2);
    pixel(14, solid(3), floor_tag + 1);
    idle(3);
    pixel(14, solid(3), floor_tag + 2);
    flush();
    check_probe("LIMIT writes in slots -1 and 1, limit 1 then 0", floor_tag + 1, floor_tag, 4, 1);
    check_probe("LIMIT writes in slots -1 and 1, second probe", floor_tag + 2, floor_tag, 8, 0);
    $display("limit rule: %0d probes showed the expected factor", floor_probes);
  endtask

  task automatic test_limit_floor();
    load_all(16, 1);
    short_lines();
    write_reg(A_POSITION, ALL, 0, 0);
    limit_floor();
  endtask

  // BALANCER AND BOUNDARIES
  task automatic test_balance();
    int steps;
    int pass;
    int last;
    int share [PASSES];
    int total;
    load_all(16, 1);
    short_lines();
    write_reg(A_POSITION, ALL, 0, 0);

    // DR-10: a boundary at 256 empties the pass above it
    clear_measures();
    write_reg(A_BOUNDARY + 6, ALL, 0, 256);
    for (int n = 0; n < 32; n++)
      pixel(1, solid(3), 100 + n);
    write_reg(A_BOUNDARY + 6, ALL, 0, 300);
    for (int n = 0; n < 16; n++)
      pixel(1, solid(3), 200 + n);
    write_reg(A_BOUNDARY + 6, ALL, 0, 255);
    for (int n = 0; n < 16; n++)
      pixel(1, solid(3), 300 + n);
    write_reg(A_BOUNDARY + 0, ALL, 0, 0);
    for (int n = 0; n < 16; n++)
      pixel(1, solid(3), 400 + n);
    flush();
    for (int i = 0; i < INKS; i++) begin
      total = 0;
      for (int n = 0; n < 32; n++)
        total += pass_drops(100 + n, i, 7);
      for (int n = 0; n < 16; n++)
        total += pass_drops(200 + n, i, 7);
      if (total != 0)
        fail($sformatf("ink %0d: pass 7 has drops with its boundary at 256", i));
      total = 0;
      for (int n = 0; n < 16; n++)
        total += pass_drops(300 + n, i, 7);
      if (total != 1)
        fail($sformatf("ink %0d: pass 7 has %0d drops with its boundary at 255, expected 1", i, total));
      total = 0;
      for (int n = 0; n < 16; n++)
        total += pass_drops(400 + n, i, 0);
      if (total != 0)
        fail($sformatf("ink %0d: pass 0 has drops with its boundary at 0", i));
    end
    boundaries(32, 64, 96, 128, 160, 192, 224);

    // R2-2: boundaries out of order stop the balancer until rewritten
    clear_measures();
    boundaries(32, 64, 100, 90, 160, 192, 224);
    steps = model.steps_taken[0];
    write_reg(A_BALANCE, ALL, 0, 1);
    for (int n = 0; n < 160; n++)
      pixel(3, {8{32'h0000_ffff}}, 500 + n);
    flush();
    for (int n = 0; n < 16; n++)
      for (int i = 0; i < INKS; i++)
        if (tag_seen[(500 + n) * 8 + i] !== tag_seen[(644 + n) * 8 + i])
          fail($sformatf("ink %0d: passes moved with boundaries out of order", i));
    if (model.steps_taken[0] != steps)
      fail("model stepped boundaries that are out of order");
    write_reg(A_BOUNDARY + 3, ALL, 0, 110);
    for (int n = 0; n < 64; n++)
      pixel(3, {8{32'h0000_ffff}});
    flush();
    if (model.steps_taken[0] == steps)
      fail("balancer did not resume once the boundaries were in order");

    // R2-2: a balancer far from balance spreads the passes and never
    // crosses two boundaries
    clear_measures();
    write_reg(A_BALANCE, ALL, 0, 0);
    idle(4);
    boundaries(1, 2, 3, 4, 5, 6, 7);
    write_reg(A_POSITION, ALL, 0, 0);
    write_reg(A_BALANCE, ALL, 0, 1);
    for (int n = 0; n < 800; n++)
      pixel(4, solid(3), 1000 + n);
    write_reg(A_BALANCE, ALL, 0, 0);
    flush();
    for (int n = 0; n < 800; n++)
      for (int i = 0; i < INKS; i++) begin
        last = 0;
        for (int j = 0; j < PIXELS; j++) begin
          pass = -1;
          for (int p = 0; p < PASSES; p++)
            if (tag_seen[(1000 + n) * 8 + i][32 * p + 2 * j +: 2] != 0)
              pass = p;
          if (pass < last)
            fail($sformatf("ink %0d beat %0d: pixel %0d of a rising rank went to pass %0d after pass %0d",
                           i, n, j, pass, last));
          last = pass;
        end
      end
    for (int i = 0; i < INKS; i++) begin
      total = 0;
      for (int p = 0; p < PASSES; p++) begin
        share[p] = 0;
        for (int n = 784; n < 800; n++)
          share[p] += pass_drops(1000 + n, i, p);
        total += share[p];
      end
      for (int p = 0; p < PASSES; p++)
        if (2 * share[p] > total)
          fail($sformatf("ink %0d: pass %0d still holds %0d of %0d drops", i, p, share[p], total));
    end

    // release 1.3: BALANCE.line
    balance_line();
  endtask

  // BALANCE.LINE (release 1.3)
  // Every word of the tile holds ranks 96 to 111 (even words) or 112 to 127
  // (odd words), and TILE is 1, so that consecutive beats of a line alternate
  // between the two and every solid beat shows the pass of each of the 32
  // ranks around the seven boundaries, which each case starts at 98 to 122.
  // Beats of a line that read the same word must then show the same passes
  // wherever the boundaries held still, which the bench checks at the ports,
  // apart from the model. The bench keeps its own count of line starts (beat
  // 0, the first pixel beat after reset and after a POSITION write). Each case
  // has a region of its own, whose counts start from zero, and writes the
  // boundaries again, so that a miss in one case does not carry into the next.
  // +line_case=NAME runs one case alone.
  //
  // A case is a series of phases. Functions queue each phase's slots, one
  // task plays them and flushes, and functions check what the egress showed,
  // so that the slots of all cases pass through a single call of push.
  localparam int LB_LINE = 15;              // LINE_BEATS: lines of 16 beats
  localparam int LB_CASES = 11;
  string lb_names [LB_CASES] = '{"line1", "line0", "interval", "enable0", "midline", "position",
                                 "cfg_before", "idle_start", "edge_write", "balance_s3", "reset"};
  string lb_only = "";
  int    lb_tag = 20000;                    // tag of the last pixel beat queued
  int    lb_beat = 0;                       // bench's position of the next pixel beat
  bit    lb_restart = 0;
  int    lb_line = 0;                       // bench's line number, one a line start
  int    lb_line_of [int];                  // tag: line
  int    lb_word_of [int];                  // tag: parity of the word read
  int    lb_cases = 0;
  int    lb_a;                              // tags and values that a phase keeps for its check
  int    lb_b;
  int    lb_c;
  int    lb_k;
  int    lb_v;

  typedef struct packed {
    bit    reset;                           // a core reset 20 cycles on, while the slots go on
    slot_t s;
  } lb_op_t;

  lb_op_t lb_q [$];
  bit     lb_reset_done = 0;

  function bit lb_run(string name);
    return lb_only == "" || lb_only == name;
  endfunction

  function void lb_slot(slot_t s);
    lb_op_t op;
    op.reset = 0;
    op.s = s;
    lb_q.push_back(op);
  endfunction

  function void lb_px(int region);
    slot_t s;
    lb_tag++;
    if (lb_restart || lb_beat == 0)
      lb_line++;
    lb_restart = 0;
    lb_line_of[lb_tag] = lb_line;
    lb_word_of[lb_tag] = lb_beat % 2;
    lb_beat = (lb_beat == LB_LINE) ? 0 : lb_beat + 1;
    s.idle = 0;
    s.cfg = 0;
    s.region = region;
    s.data = solid(3);
    s.tag = lb_tag;
    lb_slot(s);
  endfunction

  function void lb_pxs(int region, int n);
    repeat (n)
      lb_px(region);
  endfunction

  function void lb_write(int addr, bit [31:0] value, int tag = 0);
    slot_t s;
    s.idle = 0;
    s.cfg = 1;
    s.region = rand32() % 64;
    s.data = cfg_data(addr, ALL, 0, value);
    s.tag = tag;
    lb_slot(s);
  endfunction

  function void lb_idle(int n);
    slot_t s;
    s = '0;
    s.idle = 1;
    repeat (n)
      lb_slot(s);
  endfunction

  function void lb_position(int beat, int line = 0);
    lb_write(A_POSITION, {16'(line), 16'(beat)});
    lb_beat = beat;
    lb_restart = 1;
  endfunction

  // a configuration beat that writes nothing (address 5)
  function void lb_noop();
    lb_write(5, rand32());
  endfunction

  function void lb_boundaries(int b1, int b2, int b3, int b4, int b5, int b6, int b7);
    int b [7];
    b = '{b1, b2, b3, b4, b5, b6, b7};
    for (int k = 0; k < 7; k++)
      lb_write(A_BOUNDARY + k, b[k]);
  endfunction

  // Boundaries at 98 to 122, balancer set, position 0 of line 0. The slots
  // before the writes are idle, so no step of an earlier case is still due.
  function void lb_begin(string name, bit [31:0] balance);
    lb_cases++;
    lb_write(A_BALANCE, 0);
    lb_idle(5);
    lb_boundaries(98, 102, 106, 110, 114, 118, 122);
    lb_write(A_BALANCE, balance);
    lb_position(0);
    $display("balance line: case %s, from pixel beat %0d", name, pixels_sent);
  endfunction

  // All slots queued, then the pipeline flushed.
  task automatic lb_play();
    bit resetting;
    resetting = 0;
    lb_reset_done = 0;
    for (int n = 0; n < lb_q.size(); n++) begin
      if (lb_q[n].reset) begin
        resetting = 1;
        fork
          begin
            cycles(20);
            reset_pulse(1, 0, 10000);
            lb_reset_done = 1;
          end
        join_none
        continue;
      end
      push(lb_q[n].s);
      if (!lb_q[n].s.idle && !lb_q[n].s.cfg)
        pixels_sent++;
    end
    lb_q.delete();
    if (resetting) begin
      wait (lb_reset_done);
      wait_running();
    end
    flush();
  endtask

  function bit lb_differs(int t1, int t2);
    for (int i = 0; i < INKS; i++)
      if (tag_seen[t1 * 8 + i] !== tag_seen[t2 * 8 + i])
        return 1;
    return 0;
  endfunction

  // Over the pixel beats tagged a to b: the lines in which two beats of the
  // same word differ (mid), and the line starts at which the beats differ
  // from the line before (starts), each line by its first beat of each word.
  function void lb_count(int a, int b, output int mid, output int starts);
    int first [2];
    int prev [2];
    int cur;
    bit changed;
    mid = 0;
    starts = 0;
    cur = -1;
    changed = 0;
    first = '{-1, -1};
    prev = '{-1, -1};
    for (int t = a; t <= b + 1; t++) begin
      if (t <= b && !lb_line_of.exists(t))
        continue;
      if (t <= b && !tag_seen.exists(t * 8)) begin
        fail($sformatf("balance line: beat %0d not seen at the egress", t));
        continue;
      end
      if (t > b || lb_line_of[t] != cur) begin
        if (cur >= 0) begin
          for (int w = 0; w < 2; w++)
            if (prev[w] >= 0 && first[w] >= 0 && lb_differs(prev[w], first[w])) begin
              starts++;
              break;
            end
          prev = first;
        end
        if (t > b)
          break;
        cur = lb_line_of[t];
        first = '{-1, -1};
        changed = 0;
      end
      if (first[lb_word_of[t]] < 0)
        first[lb_word_of[t]] = t;
      else if (!changed && lb_differs(first[lb_word_of[t]], t)) begin
        changed = 1;
        mid++;
      end
    end
  endfunction

  // Lines a to b must keep one set of boundaries each; with starts_want >= 0
  // exactly that many line starts change them, with -1 at least one.
  function void lb_flat(string label, int a, int b, int starts_want);
    int mid;
    int starts;
    lb_count(a, b, mid, starts);
    if (mid != 0)
      fail($sformatf("balance line, %s: passes changed inside %0d lines with BALANCE.line 1",
                     label, mid));
    if (starts_want < 0 && starts == 0)
      fail($sformatf("balance line, %s: the boundaries never stepped at a line start", label));
    if (starts_want >= 0 && starts != starts_want)
      fail($sformatf("balance line, %s: passes changed at %0d line starts, expected %0d", label,
                     starts, starts_want));
  endfunction

  // Lines a to b must show a change inside exactly `want` lines, or inside
  // at least one with -1.
  function void lb_moved(string label, int a, int b, int want);
    int mid;
    int starts;
    lb_count(a, b, mid, starts);
    if ((want < 0 && mid == 0) || (want >= 0 && mid != want))
      fail($sformatf("balance line, %s: passes changed inside %0d lines, expected %s", label, mid,
                     want < 0 ? "at least one" : $sformatf("%0d", want)));
  endfunction

  function void lb_gap(string label, int from_tag, int to_tag, int gap);
    if (!tag_slot.exists(from_tag) || !tag_slot.exists(to_tag))
      fail($sformatf("balance line, %s: beat not taken", label));
    else if (tag_slot[to_tag] - tag_slot[from_tag] != gap)
      fail($sformatf("balance line, %s: %0d slots between the beats, expected %0d", label,
                     tag_slot[to_tag] - tag_slot[from_tag], gap));
  endfunction

  // The model's own count of steps taken and dropped under line 1 since the
  // mark, against the case's plan. A mark is set while the pipeline is empty.
  int lb_taken0;
  int lb_dropped0;
  int lb_steps0;

  function void lb_mark();
    lb_taken0 = model.line_steps[0];
    lb_dropped0 = model.line_drops[0];
    lb_steps0 = model.steps_taken[0];
  endfunction

  function void lb_plan(string label, int taken, int dropped);
    if (taken >= 0 && model.line_steps[0] - lb_taken0 != taken)
      fail($sformatf("balance line, %s: model took %0d steps at line starts, plan %0d", label,
                     model.line_steps[0] - lb_taken0, taken));
    if (dropped >= 0 && model.line_drops[0] - lb_dropped0 != dropped)
      fail($sformatf("balance line, %s: model dropped %0d steps, plan %0d", label,
                     model.line_drops[0] - lb_dropped0, dropped));
  endfunction

  function void lb_boundary_is(string label, int k, int v);
    if (model.bnd[0][k] != v)
      fail($sformatf("balance line, %s: model's boundary %0d at %0d after its write of %0d", label, k,
                     model.bnd[0][k], v));
  endfunction

  // Slots of phase ph of case c; 0 after the last phase.
  function bit lb_build(int c, int ph);
    lb_op_t op;
    case (lb_names[c])
      // line 1, interval 0: a step at each line start whose slot s - 4 holds
      // a pixel beat, none inside a line (bits 3:2 set, which are ignored)
      "line1":
        case (ph)
          0: lb_begin("line1", 1 | 2 | (3 << 2));
          1: begin
            lb_mark();
            lb_a = lb_tag + 1;
            lb_pxs(40, 6 * 16);
          end
          default: return 0;
        endcase
      // line 0, interval 0: release 1.2.1's schedule, a step after every beat
      "line0":
        case (ph)
          0: begin
            lb_begin("line0", 1);
            lb_a = lb_tag + 1;
            lb_pxs(41, 2 * 16);
          end
          default: return 0;
        endcase
      // line 1 ignores the interval: 15 would allow no step in this run
      "interval":
        case (ph)
          0: lb_begin("interval", 1 | 2 | (15 << 4));
          1: begin
            lb_mark();
            lb_a = lb_tag + 1;
            lb_pxs(42, 6 * 16);
          end
          default: return 0;
        endcase
      // line 1 with enable 0: no step at all (bits 3:2 and 31:8 set)
      "enable0":
        case (ph)
          0: lb_begin("enable0", 32'hffff_ff0e);
          1: begin
            lb_mark();
            lb_a = lb_tag + 1;
            lb_pxs(43, 4 * 16);
          end
          default: return 0;
        endcase
      // line written in mid-line: set at beat 8, cleared at beat 5
      "midline":
        case (ph)
          0: begin
            lb_begin("midline", 1);
            lb_pxs(44, 16 + 8);
            lb_write(A_BALANCE, 1 | 2);
            lb_pxs(44, 8);
            lb_a = lb_tag + 1;
            lb_pxs(44, 3 * 16);
            lb_b = lb_tag;
            lb_pxs(44, 5);
            lb_write(A_BALANCE, 1);
            lb_c = lb_tag + 1;
            lb_pxs(44, 11);
          end
          default: return 0;
        endcase
      // POSITION writes: the first pixel beat after one starts a line, also at
      // a beat other than 0 and behind idle slots, and beat 0 after the wrap
      // starts the next
      "position":
        case (ph)
          0: lb_begin("position", 1 | 2);
          1: begin
            lb_mark();
            lb_a = lb_tag + 1;
            lb_pxs(45, 16);
            lb_pxs(45, 6);
            lb_position(0, 2);
            lb_pxs(45, 10);
            lb_position(9, 4);
            lb_pxs(45, 7 + 16);
            lb_pxs(45, 5);
            lb_position(3, 6);
            lb_idle(2);
            lb_pxs(45, 13 + 4);
            lb_position(0, 8);
            lb_pxs(45, 16);
          end
          default: return 0;
        endcase
      // a line start whose slot s - 4 holds a configuration beat, an idle slot
      // or a BALANCE write: no step there, so the line shows the passes of the
      // line before it
      "cfg_before":
        case (ph)
          0: lb_begin("cfg_before", 1 | 2);
          1: begin
            lb_mark();
            lb_pxs(46, 16);
            lb_a = lb_tag + 1;
            lb_pxs(46, 13);
            lb_noop();
            lb_pxs(46, 3 + 13);
            lb_idle(1);
            lb_pxs(46, 3 + 13);
            lb_write(A_BALANCE, 1 | 2);
            lb_pxs(46, 3 + 16);
          end
          default: return 0;
        endcase
      // a line start preceded by empty slots, in which the position is
      // already at beat 0: the step of the line's last beat is dropped
      "idle_start":
        case (ph)
          0: lb_begin("idle_start", 1 | 2);
          1: begin
            lb_mark();
            lb_pxs(47, 16);
            lb_a = lb_tag + 1;
            lb_pxs(47, 16);
            lb_idle(4);
            lb_pxs(47, 16);
            lb_noop();
            lb_idle(2);
            lb_noop();
            lb_pxs(47, 16);
          end
          default: return 0;
        endcase
      // BOUNDARY write in slot s - 1 of a line start: the step is judged on
      // the boundaries before the write and the write wins for its own
      // boundary, which it puts one above its lower neighbour. In mid-line
      // the step is dropped and the write alone applies.
      "edge_write":
        case (ph)
          0: begin
            lb_begin("edge_write", 1 | 2);
            lb_pxs(48, 2 * 16);
          end
          1: begin
            lb_mark();
            lb_k = 4;
            lb_v = model.bnd[0][lb_k - 1] + 1;
            lb_a = lb_tag + 1;
            lb_pxs(48, 16);
            lb_write(A_BOUNDARY + lb_k - 1, lb_v, 30001);
            lb_px(48);
            lb_b = lb_tag;
            lb_pxs(48, 15);
          end
          2: begin
            lb_mark();
            lb_k = 3;
            lb_v = model.bnd[0][lb_k - 1] + 1;
            lb_pxs(48, 16 + 7);
            lb_write(A_BOUNDARY + lb_k - 1, lb_v, 30002);
            lb_c = lb_tag + 1;
            lb_pxs(48, 9);
          end
          default: return 0;
        endcase
      // BALANCE write in slot s - 3: it changes the second reading of line
      "balance_s3":
        case (ph)
          // line set there, interval 0: the step of the beat in s - 4 waits;
          // it is taken where s is a line start and dropped where it is not
          0: lb_begin("balance_s3", 1);
          1: begin
            lb_mark();
            lb_pxs(49, 16 + 14);
            lb_a = lb_tag;
            lb_write(A_BALANCE, 1 | 2, 30011);
            lb_pxs(49, 2);
            lb_px(49);
            lb_b = lb_tag;
            lb_pxs(49, 15);
          end
          2: begin
            lb_mark();
            lb_pxs(49, 16 + 6);
            lb_write(A_BALANCE, 1);
            lb_pxs(49, 3);
            lb_a = lb_tag;
            lb_write(A_BALANCE, 1 | 2, 30012);
            lb_pxs(49, 7);
            lb_c = lb_tag + 1;
            lb_pxs(49, 16);
          end
          // line cleared there, interval 15: the step that line 1 caused
          // applies from slot s in mid-line, and none follows
          3: begin
            lb_begin("balance_s3, line cleared", 1 | 2 | (15 << 4));
            lb_pxs(50, 16);
            lb_a = lb_tag + 1;
            lb_pxs(50, 6);
            lb_write(A_BALANCE, 1 | (15 << 4), 30013);
            lb_pxs(50, 10);
            lb_b = lb_tag + 1;
            lb_pxs(50, 2 * 16);
          end
          // BALANCE 0 there: enable is read with the beat alone, so the step
          // that line 1 caused still applies from slot s
          4: begin
            lb_begin("balance_s3, BALANCE 0", 1 | 2 | (15 << 4));
            lb_pxs(51, 16);
            lb_a = lb_tag + 1;
            lb_pxs(51, 6);
            lb_write(A_BALANCE, 0, 30014);
            lb_pxs(51, 10);
            lb_b = lb_tag + 1;
            lb_pxs(51, 2 * 16);
          end
          default: return 0;
        endcase
      // core reset while steps wait: line is 0 again, with the balancer off
      // until BALANCE is written. The RTL's line is seen only with enable 1,
      // which every BALANCE write sets together with it.
      "reset":
        case (ph)
          0: begin
            lb_begin("reset", 1 | 2);
            lb_pxs(52, 16 + 10);
          end
          1: begin
            op = '0;
            op.reset = 1;
            lb_q.push_back(op);
            lb_pxs(52, 40);
          end
          2: begin
            lb_write(A_TILE, 1);
            lb_write(A_LINE, LB_LINE);
            lb_boundaries(98, 102, 106, 110, 114, 118, 122);
            lb_position(0);
            lb_mark();
            lb_a = lb_tag + 1;
            lb_pxs(53, 3 * 16);
          end
          3: begin
            lb_write(A_BALANCE, 1);
            lb_position(0);
            lb_a = lb_tag + 1;
            lb_pxs(53, 16);
          end
          4: begin
            lb_begin("reset, line 1", 1 | 2);
            lb_a = lb_tag + 1;
            lb_pxs(54, 4 * 16);
          end
          default: return 0;
        endcase
      default: return 0;
    endcase
    return 1;
  endfunction

  // What the egress showed after phase ph of case c.
  function void lb_check(int c, int ph);
    case (lb_names[c])
      "line1":
        if (ph == 1) begin
          lb_flat("line 1, interval 0", lb_a, lb_tag, -1);
          lb_plan("line 1, interval 0", 5, 6 * 16 - 5);
        end
      "line0":
        lb_moved("line 0, interval 0", lb_a, lb_tag, -1);
      "interval":
        if (ph == 1) begin
          lb_flat("line 1, interval 15", lb_a, lb_tag, -1);
          lb_plan("line 1, interval 15", 5, -1);
        end
      "enable0":
        if (ph == 1) begin
          lb_flat("line 1, enable 0", lb_a, lb_tag, 0);
          lb_plan("line 1, enable 0", 0, 0);
          if (model.steps_taken[0] != lb_steps0)
            fail("balance line, line 1, enable 0: model stepped the boundaries");
        end
      "midline": begin
        lb_flat("line set in mid-line", lb_a, lb_b, -1);
        lb_moved("line cleared in mid-line", lb_c, lb_tag, 1);
      end
      "position":
        // nine line starts, each with a pixel beat in slot s - 4 but the
        // first: four at beat 0 after a wrap, five after a POSITION write (one
        // at beat 9, one behind two idle slots)
        if (ph == 1) begin
          lb_flat("POSITION writes", lb_a, lb_tag, -1);
          lb_plan("POSITION writes", 8, -1);
        end
      "cfg_before":
        // four lines, with no step at the starts of the last three
        if (ph == 1) begin
          lb_flat("no pixel beat in slot s - 4", lb_a, lb_tag, 0);
          lb_plan("no pixel beat in slot s - 4", 1, -1);
        end
      "idle_start":
        if (ph == 1) begin
          lb_flat("empty slots before a line start", lb_a, lb_tag, 0);
          lb_plan("empty slots before a line start", 1, -1);
        end
      "edge_write":
        if (ph == 1) begin
          lb_gap("BOUNDARY write in slot s - 1", lb_a + 13, lb_b, 4);
          lb_gap("BOUNDARY write in slot s - 1", 30001, lb_b, 1);
          lb_boundary_is("BOUNDARY write in slot s - 1", lb_k, lb_v);
          lb_plan("BOUNDARY write in slot s - 1", 1, -1);
          lb_flat("BOUNDARY write in slot s - 1", lb_b, lb_tag, 0);
        end
        else if (ph == 2) begin
          lb_gap("BOUNDARY write in mid-line", 30002, lb_c, 1);
          lb_plan("BOUNDARY write in mid-line", 1, -1);
          lb_boundary_is("BOUNDARY write in mid-line", lb_k, lb_v);
        end
      "balance_s3":
        case (ph)
          1: begin
            lb_gap("line set in slot s - 3 before a line start", lb_a, 30011, 1);
            lb_gap("line set in slot s - 3 before a line start", lb_a, lb_b, 4);
            lb_plan("line set in slot s - 3 before a line start", 1, 18);
            lb_flat("line set in slot s - 3 before a line start", lb_b, lb_tag, 0);
          end
          2: begin
            lb_gap("line set in slot s - 3 in mid-line", lb_a, 30012, 1);
            lb_plan("line set in slot s - 3 in mid-line", 2, -1);
            lb_flat("line set in slot s - 3 in mid-line", lb_c, lb_tag, 0);
          end
          3: begin
            lb_gap("line cleared in slot s - 3", lb_a + 5, 30013, 1);
            lb_moved("line cleared in slot s - 3", lb_a, lb_b - 1, 1);
            lb_flat("after line cleared in slot s - 3", lb_b, lb_tag, 0);
          end
          4: begin
            lb_gap("BALANCE 0 in slot s - 3", lb_a + 5, 30014, 1);
            lb_moved("BALANCE 0 in slot s - 3", lb_a, lb_b - 1, 1);
            lb_flat("after BALANCE 0 in slot s - 3", lb_b, lb_tag, 0);
          end
          default: ;
        endcase
      "reset":
        case (ph)
          2: begin
            lb_flat("after a core reset, BALANCE not written", lb_a, lb_tag, 0);
            lb_plan("after a core reset, BALANCE not written", 0, 0);
          end
          3: lb_moved("BALANCE 1 after a core reset", lb_a, lb_tag, -1);
          4: lb_flat("line 1 after a core reset", lb_a, lb_tag, -1);
          default: ;
        endcase
      default: ;
    endcase
  endfunction

  task automatic balance_line();
    void'($value$plusargs("line_case=%s", lb_only));
    clear_measures();
    write_reg(A_BALANCE, ALL, 0, 0);
    for (int i = 0; i < INKS; i++) begin
      for (int w = 0; w < 64; w++)
        intended[i][w] = ramp_word(6 + w % 2);
      load(i, 64);
    end
    wait_loads();
    write_reg(A_TILE, ALL, 0, 1);
    write_reg(A_LINE, ALL, 0, LB_LINE);
    for (int c = 0; c < LB_CASES; c++) begin
      if (!lb_run(lb_names[c]))
        continue;
      for (int ph = 0; lb_build(c, ph); ph++) begin
        lb_play();
        lb_check(c, ph);
      end
    end
    write_reg(A_BALANCE, ALL, 0, 0);
    flush();
    $display("balance line: %0d cases", lb_cases);
  endtask

  // COUNTS PAST 16 BITS
  task automatic test_wrap();
    load_all(16, 1);
    short_lines();
    write_reg(A_POSITION, ALL, 0, 0);

    // DR-5: one region past 65,536 drops in one pass. The counts of passes 6
    // and 7 end in the opposite order if pass 7 wraps instead of halving, so
    // the first boundary steps show it.
    boundaries(0, 0, 0, 0, 0, 0, 0);
    for (int n = 0; n < 1400; n++)
      pixel(2, solid(3));
    boundaries(0, 0, 0, 0, 0, 0, 256);
    for (int n = 0; n < 200; n++)
      pixel(2, solid(3));
    boundaries(32, 64, 96, 128, 160, 192, 224);
    write_reg(A_BALANCE, ALL, 0, 1);
    for (int n = 0; n < 64; n++)
      pixel(2, solid(3));
    write_reg(A_BALANCE, ALL, 0, 0);
    flush();
  endtask

  // CORE RESET IN MID-TRAFFIC
  // Chunks are short so that, after a core reset, the default tile settings
  // never reach a word that was not loaded.
  int bg_line = 15;
  bit bg_balance = 1;
  bit bg_dense = 0;                         // drops on every pixel show every rank

  int bg_line_set = 15;

  task automatic chunk();
    int line;
    line = bg_line;
    short_lines();
    write_reg(A_LINE, ALL, 0, line);
    if (line != bg_line_set) begin
      bg_line_set = line;
      write_reg(A_POSITION, ALL, 0, 0);
    end
    if (bg_balance) begin
      write_reg(A_BALANCE, ALL, 0, 1 | (1 << 4));
      write_reg(A_OFFSET + pick(0, 7), ALL, 0, pick(0, 32));
      set_limit(pick(0, 63), pick(40, 400));
      set_limit(pick(0, 63), pick(40, 400));
    end
    for (int n = 0; n < 14; n++)
      pixel(pick(0, 63), bg_dense ? solid(pick(1, 3)) : halftone(pick(200, 1000), 1));
  endtask

  task automatic surplus_check();
    int saved;
    int n;
    bit quiet;
    drain();
    saved = ser_drain;
    ser_drain = 1000;
    ser_stall_until = 0;
    n = 0;
    do begin
      cycles(1);
      n++;
      quiet = model.running && model.pending.size() == 0;
      for (int i = 0; i < INKS; i++)
        if (ser_fill[i] != 0 || model.credits[i] != EG_CREDITS || eg_credit[i])
          quiet = 0;
    end while (!quiet && n < 200);
    surplus_req = 8'(rand32()) | 8'h01;
    cycles(3);
    surplus_req = ALL;
    cycles(3);
    // the serializer now holds every beat: sixteen fit, a seventeenth overruns it
    ser_stall_until = edge_no + 80;
    short_lines();
    for (int k = 0; k < 40; k++)
      pixel(pick(0, 7), halftone(500, 1));
    drain();
    cycles(100);
    ser_drain = saved;
  endtask

  task automatic test_core_reset();
    int     factor_limits [2] = '{264, 100};  // factors 11 and 4 at 384 drops
    int     kind;
    int     length;
    longint pause;
    load_all(16, 0);
    reset_credit_noise = 1;
    for (int k = 0; k < 14; k++) begin
      ser_drain = pick(500, 1000);
      kind = k % 4;
      length = (k % 3 == 0) ? 10000 : pick(10000, 25000);
      fork
        begin
          for (int c = 0; c < 6; c++)
            chunk();
        end
        begin
          cycles(pick(20, 100));
          pause = pick(1, core_period_ps - 1);
          #(pause * 1ps);
          reset_pulse(kind != 3, kind >= 2, length);
        end
      join
      if (k % 4 == 1)
        ser_stall_until = edge_no + pick(30, 60);
    end
    chunk();
    flush();

    // factors of every region held, then cleared by a core reset
    // Every region is thinned to 11/16 and then to 4/16, and the second beat of
    // a region, 64 slots after its first, is thinned by the factor held in its
    // row. Between them, bits 0 to 3 of every row are once set and once
    // clear. After the reset, the first beat of each region comes before any
    // factor of its own can land.
    reset_credit_noise = 0;
    ser_drain = 1000;
    write_reg(A_BALANCE, ALL, 0, 0);
    offsets(0, 0, 0, 0, 0, 0, 0, 0);
    foreach (factor_limits[f]) begin
      for (int r = 0; r < REGIONS; r++)
        set_limit(r, factor_limits[f]);
      for (int r = 0; r < REGIONS; r++)
        pixel(r, solid(3));
      for (int r = 0; r < REGIONS; r++)
        pixel(r, solid(3));
    end
    flush();
    reset_pulse(1, 0, 10000);
    wait_running();
    short_lines();
    for (int r = 0; r < REGIONS; r++)
      pixel(REGIONS - 1 - r, solid(3));
    flush();
  endtask

  // EGRESS CREDITS
  task automatic test_credits();
    longint pause;
    load_all(16, 0);

    // credits exhausted and returning, at several drain rates
    for (int k = 0; k < 8; k++) begin
      ser_drain = (k % 2 == 1) ? 1000 : pick(50, 400);
      ser_stall_until = edge_no + pick(20, 80);
      for (int c = 0; c < 3; c++)
        chunk();
    end
    flush();

    // surplus credits while every credit is home
    for (int k = 0; k < 3; k++)
      surplus_check();

    // credits pulsed while the core is in reset are ignored: right after the
    // reset the serializer holds every beat, and a counted pulse would overrun it
    reset_credit_noise = 1;
    for (int k = 0; k < 4; k++) begin
      ser_drain = 1000;
      fork
        begin
          for (int c = 0; c < 3; c++)
            chunk();
        end
        begin
          cycles(pick(10, 40));
          pause = pick(1, core_period_ps - 1);
          #(pause * 1ps);
          reset_pulse(1, k % 2, pick(10000, 20000));
          wait_running();
          ser_stall_until = edge_no + 80;
        end
      join
      flush();
    end
    reset_credit_noise = 0;
    surplus_check();
  endtask

  // A surplus credit counted at the edge that takes a beat, with every credit
  // home. The credit covers no beat, so the count falls to 15 at that edge and
  // the stalled serializer then holds sixteen beats, not seventeen.
  task automatic surplus_at_take();
    int n;
    bit quiet;
    drain();
    ser_drain = 1000;
    ser_stall_until = 0;
    n = 0;
    do begin
      cycles(1);
      n++;
      quiet = model.running && model.pending.size() == 0;
      for (int i = 0; i < INKS; i++)
        if (ser_fill[i] != 0 || model.credits[i] != EG_CREDITS || eg_credit[i])
          quiet = 0;
    end while (!quiet && n < 200);
    if (!quiet)
      fail("credits not all home before the surplus credit");

    // credit driven at the next falling edge, the first beat at the one after
    ser_stall_until = edge_no + 200;
    #1ps;
    surplus_req = ALL;
    @(negedge core_clk);
    #1ps;
    for (int k = 0; k < 24; k++)
      pixel(pick(0, 63), halftone(500, 1));
    cycles(80);
    ser_stall_until = 0;
    flush();
    cycles(40);
  endtask

  task automatic test_surplus_take();
    load_all(16, 0);
    short_lines();
    for (int k = 0; k < 8; k++)
      surplus_at_take();
  endtask

  // MASK LOADS ACROSS RESETS
  bit bg_run = 0;

  task automatic background();
    while (bg_run)
      chunk();
  endtask

  task automatic new_content(int ink, int words);
    for (int w = 0; w < words; w++)
      intended[ink][w] = perm_word();
  endtask

  task automatic wait_handshakes(int n);
    longint target;
    target = ml_handshakes + n;
    while (ml_handshakes < target && (ml_q.size() > 0 || ml_cur != null))
      @(negedge fab_clk);
  endtask

  task automatic settle_resets();
    wait_running();
    while (fab_rst_n !== 1'b1 || core_rst_n !== 1'b1)
      @(negedge fab_clk);
    cycles(40);
  endtask

  // Time of the next rising edge of a clock after now, in ps.
  function longint next_edge_ps(bit fab);
    longint t;
    longint k;
    t = now_ps();
    if (!fab) begin
      k = (t - core_low_ps) / core_period_ps + 1;
      return k * core_period_ps + core_low_ps;
    end
    k = (t - fab_phase_ps - fab_period_ps / 2) / fab_period_ps + 1;
    return fab_phase_ps + fab_period_ps / 2 + k * fab_period_ps;
  endfunction

  task automatic reset_near_edge(bit core, bit fab, bit fab_clock, int delta_ps);
    longint target;
    target = next_edge_ps(fab_clock) + delta_ps;
    if (target <= now_ps())
      target += fab_clock ? fab_period_ps : core_period_ps;
    while (edge_distance(target) == 0)
      target++;
    #((target - now_ps()) * 1ps);
    if (core)
      core_rst_n = 0;
    if (fab)
      fab_rst_n = 0;
    #10ns;
    target = next_edge_ps(!fab_clock) - delta_ps;
    if (target <= now_ps())
      target += fab_clock ? core_period_ps : fab_period_ps;
    while (edge_distance(target) == 0)
      target++;
    #((target - now_ps()) * 1ps);
    core_rst_n = 1;
    fab_rst_n = 1;
  endtask

  task automatic verify_tiles(int words);
    for (int i = 0; i < INKS; i++) begin
      new_content(i, words);
      load(i, words);
    end
    wait_loads();
    bg_line = words - 1;
    cycles(4 * words);
    bg_line = 15;
  endtask

  task automatic start_background();
    bg_balance = 0;
    bg_dense = 1;
    ml_gap = 100;
    load_all(32, 0);
    bg_run = 1;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    bg_run = 0;
    drain();
  endtask

  // FABRIC RESETS AND UNPAIRED MASK HALVES
  task automatic test_fab_reset();
    int        ink;
    longint    pause;
    mpa_packet p;
    start_background();

    // fabric reset alone in mid-packet while pixel traffic goes on
    for (int k = 0; k < 8; k++) begin
      ink = k;
      new_content(ink, 32);
      load(ink, 32);
      wait_handshakes(pick(3, 50));
      reset_pulse(0, 1, (k % 2 == 0) ? 10000 : pick(10000, 16000));
      settle_resets();
      wait_loads_sent();
    end

    // fabric reset alone while the FIFO is full and the router waits for
    // credits, falling just before a fabric edge at which a beat may be taken
    ml_gap = 0;
    for (int k = 0; k < 64; k++) begin
      ink = pick(0, 7);
      new_content(ink, 16);
      load(ink, 16);
      wait_handshakes(pick(8, 28));
      pause = next_edge_ps(1) + longint'(pick(0, 4)) * fab_period_ps - pick(1, 300) - now_ps();
      #(pause * 1ps);
      reset_pulse(0, 1, 10000);
      settle_resets();
      wait_loads_sent();
    end
    ml_gap = 100;

    // R2-3: a fabric reset after a low half was sent. Six of them on
    // one ink would use up its four credits if a replaced half kept its credit.
    for (int k = 0; k < 6; k++) begin
      new_content(5, 8);
      ml_stop_at = 1;
      load(5, 8);
      while (ml_index < 1 || ml_cur == null)
        @(negedge fab_clk);
      cycles(40);
      step_off_edges(3);
      fab_rst_n = 0;
      ml_stop_at = -1;
      #10ns;
      step_off_edges(3);
      fab_rst_n = 1;
      settle_resets();
      wait_loads_sent();
    end

    // R2-3: packets of odd length leave a low half waiting
    for (int k = 0; k < 6; k++) begin
      p = packet(2, 1);
      p.dest.push_back(2);
      p.half.push_back(rand32());
      ml_q.push_back(p);
    end
    new_content(2, 8);
    load(2, 8);

    // R2-3: a high half with no low half before it. The packet's second
    // beat goes to ink 0, which has no half waiting; the data repeats ink 1's
    // word 0, so ink 1 reads the same word whether the router steers by beat
    // or by packet.
    load(0, 8);
    for (int k = 0; k < 6; k++) begin
      p = new();
      p.dest.push_back(1);
      p.half.push_back(intended[1][0][63:0]);
      p.dest.push_back(0);
      p.half.push_back(intended[1][0][127:64]);
      ml_q.push_back(p);
    end
    wait_loads_sent();

    // many loads of every ink afterwards
    verify_tiles(64);
    verify_tiles(64);
    stop_background();
    held_start_reset();
  endtask

  // PACKET START HELD IN THE ROUTER ACROSS A FABRIC RESET
  // Every pixel beat reads word 0, so bank 0 is never free for a mask write
  // and the four halves of ink 0's first packet keep all its credits. The next
  // packet's first half then waits in the router, and a fabric reset must drop
  // it together with the FIFO.
  bit hold_run = 0;

  task automatic hold_bank();
    while (hold_run)
      pixel(pick(0, 63), solid(3));
  endtask

  task automatic held_start_reset();
    mpa_packet p;
    ml_gap = 0;
    ser_drain = 1000;
    ser_stall_until = 0;

    // FIFO pointers back to entry 0, so the held half sits in entry 0
    reset_pulse(0, 1, 10000);
    settle_resets();
    write_reg(A_TILE, ALL, 0, 9);
    write_reg(A_LINE, ALL, 0, 0);
    write_reg(A_POSITION, ALL, 0, 0);
    hold_run = 1;
    fork
      hold_bank();
    join_none
    cycles(20);

    // credits of inks 0 and 1 used up, then a one-beat packet and a packet for ink 0
    // The entry behind the held half is a packet start too. A head that the reset
    // failed to clear is reloaded from the read side at the first edges of the
    // reset, and it would be dropped there if that entry were not a start.
    new_content(0, 2);
    load(0, 2);
    new_content(1, 2);
    load(1, 2);
    p = new();
    p.dest.push_back(0);
    p.half.push_back({rand32(), rand32()});
    ml_q.push_back(p);
    new_content(0, 2);
    load(0, 2);
    wait_loads_sent();
    cycles(20);
    reset_pulse(0, 1, 10000);
    settle_resets();

    // a high half for ink 0 word 0 with no low half before it. The data repeats
    // ink 2's word 0, so steering by packet would change no tile either.
    p = new();
    p.dest.push_back(2);
    p.half.push_back(intended[2][0][63:0]);
    p.dest.push_back(0);
    p.half.push_back(intended[2][0][127:64]);
    ml_q.push_back(p);
    wait_loads_sent();
    cycles(20);
    hold_run = 0;
    drain();

    // banks free: the queued words land and the high half is dropped
    cycles(200);
    for (int n = 0; n < 32; n++)
      pixel(pick(0, 63), solid(3));
    flush();
  endtask

  // PACKETS COMPLETE AT THE PORT BEFORE A FABRIC RESET
  // The master restarts only a packet in progress, so a packet whose last beat
  // was taken before fab_rst_n falls must reach its tile in full. Each packet
  // moves every rank by 128 and then by 64, so the pass of every pixel tells
  // the three forms of a word apart.
  task automatic test_packet_reset();
    int     ink;
    int     tag;
    int     lost;
    longint pause;
    load_all(8, 0);
    write_reg(A_TILE, ALL, 0, 9);
    write_reg(A_LINE, ALL, 0, 7);
    for (int k = 0; k < 16; k++) begin
      ink = k % INKS;
      for (int w = 0; w < 8; w++)
        intended[ink][w] = intended[ink][w] ^ (k < INKS ? {16{8'h80}} : {16{8'h40}});
      load(ink, 8);
      wait_loads_sent();
      pause = next_edge_ps(1) + longint'(k % 4) * fab_period_ps + pick(1, 300) - now_ps();
      #(pause * 1ps);
      reset_pulse(0, 1, 10000);
      settle_resets();
      cycles(SETTLE_CYCLES + 8);

      // each word of the packet read once, through all drops
      write_reg(A_POSITION, ALL, 0, 0);
      for (int w = 0; w < 8; w++)
        pixel(pick(0, 63), solid(3), 7001 + 8 * k + w);
      flush();
      lost = 0;
      for (int w = 0; w < 8; w++) begin
        tag = 7001 + 8 * k + w;
        if (!tag_beat.exists(tag))
          fail("packet reset read-back beat not seen");
        else if (tag_seen[tag * 8 + ink] !== model.plain_egress(ink, intended[ink][w], '1))
          lost++;
      end
      if (lost > 0)
        fail($sformatf("ink %0d: %0d of 8 words of a packet completed %0d fab_clk cycles before fab_rst_n not written",
                       ink, lost, k % 4 + 1));
    end
  endtask

  // RESETS ACROSS THE MASK-LOAD FIFO
  task automatic test_reset_sweep();
    int     ink;
    int     delta [12];
    longint pause;
    delta = '{1, -1, 2, -2, 3, -3, 5, -5, 8, -8, 13, -13};
    start_background();

    // DR-6: each reset alone and both, at 10 ns, in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++)
      for (int d = 0; d < 16; d++) begin
        ink = (d + kind) % INKS;
        new_content(ink, 32);
        load(ink, 32);
        wait_handshakes(pick(1, 20));
        pause = longint'(d) * core_period_ps + pick(1, core_period_ps - 1);
        #(pause * 1ps);
        reset_pulse(kind != 1, kind != 0, (d % 4 == 3) ? pick(10000, 20000) : 10000);
        settle_resets();
        wait_loads_sent();
      end
    verify_tiles(32);

    // R2-4: resets close to a clock edge while the router pops
    for (int k = 0; k < 18; k++) begin
      ink = k % INKS;
      new_content(ink, 32);
      load(ink, 32);
      wait_handshakes(pick(2, 30));
      reset_near_edge(k % 3 != 1, k % 3 != 0, k % 2, delta[k % 12]);
      settle_resets();
      wait_loads_sent();
    end
    verify_tiles(64);
    stop_background();
  endtask

  // RUN CONTROL
  int watchdog_us = 400;

  initial begin
    int seed;
    seed = 1;
    period_ns = 0.943;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_pins = $test$plusargs("test_pins");
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    rng = rng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(rand32());
    fab_phase_ps = 137 + pick(0, 900);
    clocks_set = 1;
    for (int i = 0; i < INKS; i++) begin
      ser_fill[i] = 0;
      count_beats[i] = 0;
      for (int w = 0; w < TILE_WORDS; w++)
        intended[i][w] = 0;
    end
    model = new();
    $display("test %s seed %0d core period %0d ps", test, seed, core_period_ps);

    power_up();
    case (test)
      "workload":    test_workload();
      "mask":        test_mask();
      "write_wait":  test_write_wait();
      "config":      test_config();
      "offset":      test_offset();
      "limiter":     test_limiter();
      "limit_floor": test_limit_floor();
      "balance":     test_balance();
      "wrap":        test_wrap();
      "core_reset":  test_core_reset();
      "credits":     test_credits();
      "fab_reset":   test_fab_reset();
      "reset_sweep": test_reset_sweep();
      "surplus_take": test_surplus_take();
      "packet_reset": test_packet_reset();
      default:       fail({"unknown test ", test});
    endcase
    flush();
    conclude();
  end

  initial begin
    #(watchdog_us * 1us);
    fail("watchdog: the run did not finish in time");
    conclude();
  end

endmodule
