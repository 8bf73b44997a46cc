`timescale 1ns/1ps

// BENCH OF THE MASK-LOAD CREDIT LOOP
// A bench of mpa_top at its ports, beside the design's bench, for the flow control of
// the mask-load port. Interface of the mask allocator, section Mask write queue in a
// partition: with LINE_BEATS 0 every pixel beat reads bank 0, and a write to bank 0
// waits for a slot without a pixel beat. Each ink has MASK_CREDITS (4) mask-write
// credits, in halves, and the FIFO holds ML_FIFO_DEPTH (8) entries behind the
// router's head entry (Specification of the mask allocator, section Mask load to
// pixel read). So while every ink reads word 0 at every edge, a packet that reloads
// ink 2's tile stops after words 0 and 1, which hold the ink's four credits, word 0
// waiting for its bank and word 1 behind it: the port takes four beats for the
// credits, one for the head entry and eight for the FIFO, 13 in all, and no more
// until the pixel beats pause. Word 0 is reloaded as it is, so that the beats read it
// the same whether it has been written or not. When the beats pause the load
// completes, and lines of 64 beats then read every word of every tile.
//
// Before that every ink's tile is loaded with the ingress idle, ink 2 first, and the
// other seven with 65 words each, so that halves sent to another partition after
// ink 2's last one are not a multiple of eight.
//
// The model (model/mpa_model.sv) judges in_ready and every egress beat at every
// edge. One run: +test=blocked_load.
module mpa_load_tb;
  import mpa_model_pkg::*;

  localparam int MASK_CREDITS = 4;           // Interface, Mask write queue in a partition
  localparam int ML_FIFO_DEPTH = 8;          // Specification, Mask load to pixel read
  localparam int BLOCKED_INK = 2;
  localparam int BLOCKED_BEATS = MASK_CREDITS + 1 + ML_FIFO_DEPTH;
  localparam int STALL_LIMIT = 4000;         // cycles a beat may wait before the bench calls a hang
  localparam int QUEUE_DEPTH = 48;

  localparam int A_LINE = 'h00;
  localparam int A_POSITION = 'h01;
  localparam int A_TILE = 'h02;
  localparam bit [7:0] ALL = 8'hff;

  // CLOCKS AND RESETS
  int   core_period_ps = 869;
  int   fab_period_ps = 1250;
  int   fab_phase_ps = 411;
  real  period_ns;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;
  bit   clocks_set = 0;
  longint edge_no = 0;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (19'd0),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  // A generator of our own, so that a run gives the same stimulus in every
  // simulator. It is a class so that its calls stay calls in the bench's one
  // initial process, which a simulator may otherwise expand at every call site.
  class mpa_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int pick(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit [127:0] word();
      bit [127:0] w;
      for (int k = 0; k < 4; k++)
        w[32 * k +: 32] = next();
      return w;
    endfunction

    function bit [255:0] beat();
      return {word(), word()};
    endfunction

    // Two-bit levels, each pixel a drop with the given chance.
    function bit [255:0] halftone(int per_mille);
      bit [255:0] d;
      d = 0;
      for (int k = 0; k < 128; k++)
        if (next() % 1000 < per_mille)
          d[2 * k +: 2] = pick(1, 3);
      return d;
    endfunction
  endclass

  mpa_random gen = new(64'h2b99_2ddf_a232_49d6);

  // RESULTS
  mpa_model model;
  string    test = "blocked_load";
  int       errors = 0;
  bit       concluded = 0;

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
  initial begin
    wait (clocks_set);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_clk = 1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 0;
    end
  end

  initial begin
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

  // CORE SIDE
  // Everything happens at the falling edge: the outputs of the last rising edge are
  // judged, and the inputs of the next one are driven.
  typedef struct packed {
    bit         cfg;
    bit [5:0]   region;
    bit [255:0] data;
  } slot_t;

  slot_t  stim_q [$];
  bit     driving = 0;
  bit     acc_next = 0;
  int     stall_cycles = 0;
  bit     judge = 0;
  longint clear_edge = -1;
  longint release_edge = -1;
  longint pixel_gaps = 0;                    // edges that take no pixel beat
  int     ser_fill [INKS];

  always @(negedge core_rst_n)
    clear_edge = edge_no + RESET_EDGE;

  always @(posedge core_rst_n)
    release_edge = edge_no;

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
    if ($isunknown(ml_tready))
      fail("ml_tready is unknown");
    if (model.running) begin
      if (ready_now != model.ready)
        fail($sformatf("in_ready %0d, expected %0d", ready_now, model.ready));
      judge_egress();
      return;
    end
    for (int i = 0; i < INKS; i++)
      if (eg_valid[i] !== 1'b0)
        fail($sformatf("ink %0d egress valid while the core is in reset", i));
    if (ready_now) begin
      if (core_rst_n !== 1'b1 || release_edge < 0)
        fail("in_ready high while the core is in reset");
      model.start();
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
      if (match < 0)
        fail($sformatf("ink %0d slot %0d word %0d: expected %h seen %h", i, b.slot, b.word[i],
                       b.data[i][b.ncand[i] - 1], eg_data[i]));
      else if (b.ncand[i] > 1 && match == b.ncand[i] - 1)
        model.resolve(i, b.word[i]);
    end
  endfunction

  // Each ink's serializer takes a beat off every cycle and returns its credit.
  function void serializer();
    for (int i = 0; i < INKS; i++) begin
      eg_credit[i] = 0;
      if (core_rst_n !== 1'b1)
        ser_fill[i] = 0;
      else begin
        if (ser_fill[i] > 0) begin
          ser_fill[i]--;
          eg_credit[i] = 1;
        end
        if (judge && eg_valid[i] === 1'b1) begin
          ser_fill[i]++;
          if (ser_fill[i] > EG_CREDITS)
            fail($sformatf("serializer of ink %0d overrun", i));
        end
      end
    end
  endfunction

  function void drive_ingress(bit ready_now);
    slot_t head;
    if (driving && acc_next) begin
      void'(stim_q.pop_front());
      stall_cycles = 0;
    end
    else if (driving) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT)
        fail("ingress beat not accepted for too long");
    end
    driving = stim_q.size() > 0;
    if (driving) begin
      head = stim_q[0];
      in_valid = 1;
      in_cfg = head.cfg;
      in_region = head.region;
      in_data = head.data;
    end
    else begin
      in_valid = 0;
      in_cfg = gen.next() % 2;
      in_region = gen.next() % 64;
      in_data = gen.beat();
    end
    acc_next = in_valid && ready_now;
    if (!(acc_next && !in_cfg))
      pixel_gaps++;
    model.cycle = edge_no;
    if (edge_no + 1 == clear_edge) begin
      model.reset_edge();
      judge = 1;
    end
    else
      model.clock(acc_next, in_cfg, in_region, in_data, eg_credit);
  endfunction

  // MASK-LOAD MASTER
  // Offers its beats back to back on fab_clk, and random data while it has none.
  int        ml_dest [$];
  bit [63:0] ml_half [$];
  bit        ml_last [$];
  int        ml_index = 0;                   // beat of the packet now offered
  bit        ml_seen_ready = 0;
  int        ml_wait = 0;
  longint    ml_handshakes = 0;

  always @(negedge fab_clk)
    fab_tick();

  function void fab_tick();
    bit handshake;
    handshake = (ml_tvalid === 1'b1) && ml_seen_ready;
    if (handshake) begin
      model.mask_beat(ml_dest[0], ml_index, ml_half[0], edge_no, 1'b1);
      ml_index = ml_last[0] ? 0 : ml_index + 1;
      void'(ml_dest.pop_front());
      void'(ml_half.pop_front());
      void'(ml_last.pop_front());
      ml_handshakes++;
      ml_wait = 0;
    end
    else if (ml_tvalid === 1'b1) begin
      ml_wait++;
      if (ml_wait == STALL_LIMIT * 2)
        fail("mask-load beat not accepted for too long");
    end
    ml_tvalid = fab_rst_n === 1'b1 && core_rst_n === 1'b1 && ml_dest.size() > 0;
    if (ml_tvalid) begin
      ml_tdest = ml_dest[0];
      ml_tdata = ml_half[0];
      ml_tlast = ml_last[0];
    end
    else begin
      ml_tdest = gen.next() % 8;
      ml_tdata = {gen.next(), gen.next()};
      ml_tlast = gen.next() % 2;
    end
    ml_seen_ready = (ml_tready === 1'b1);
  endfunction

  // STIMULUS
  bit [127:0] intended [INKS][64];

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic push(slot_t s);
    while (stim_q.size() >= QUEUE_DEPTH)
      @(negedge core_clk);
    stim_q.push_back(s);
  endtask

  task automatic pixel(bit [255:0] data);
    slot_t s;
    s.cfg = 0;
    s.region = gen.pick(0, 63);
    s.data = data;
    push(s);
  endtask

  task automatic write_reg(int addr, bit [7:0] inks, bit [31:0] value);
    slot_t s;
    s.cfg = 1;
    s.region = gen.pick(0, 63);
    s.data = gen.beat();
    s.data[31:0] = value;
    s.data[37:32] = addr;
    s.data[47:40] = inks;
    s.data[48] = 0;
    push(s);
  endtask

  task automatic drain();
    while (stim_q.size() > 0)
      @(negedge core_clk);
  endtask

  // A packet of the given words of an ink's tile, from word 0.
  function void load(int ink, int words);
    for (int w = 0; w < words; w++)
      for (int half = 0; half < 2; half++) begin
        ml_dest.push_back(ink);
        ml_half.push_back(intended[ink][w % 64][64 * half +: 64]);
        ml_last.push_back(w == words - 1 && half == 1);
      end
  endfunction

  task automatic wait_loads();
    while (ml_dest.size() > 0)
      @(negedge fab_clk);
    cycles(SETTLE_CYCLES + 8);
  endtask

  task automatic power_up();
    #1.013ns;
    core_rst_n = 0;
    fab_rst_n = 0;
    #12.3ns;
    core_rst_n = 1;
    #0.371ns;
    fab_rst_n = 1;
    for (int n = 0; n < 200 && !model.running; n++)
      @(negedge core_clk);
    if (!model.running)
      fail("the core did not come out of reset");
  endtask

  task automatic blocked_load();
    longint handshakes;
    longint gaps;
    longint edges;
    int     taken;

    // every tile loaded with the ingress idle
    for (int i = 0; i < INKS; i++)
      for (int w = 0; w < 64; w++)
        intended[i][w] = gen.word();
    load(BLOCKED_INK, 64);
    for (int i = 0; i < INKS; i++)
      if (i != BLOCKED_INK)
        load(i, 65);
    wait_loads();

    // one-beat lines on word 0, back to back, then the reload of ink 2
    write_reg(A_TILE, ALL, 9);
    write_reg(A_LINE, ALL, 0);
    write_reg(A_POSITION, ALL, 0);
    for (int w = 1; w < 64; w++)
      intended[BLOCKED_INK][w] = gen.word();
    for (int n = 0; n < 64; n++)
      pixel(gen.halftone(700));
    handshakes = ml_handshakes;
    gaps = pixel_gaps;
    edges = edge_no;
    load(BLOCKED_INK, 64);
    for (int n = 0; n < 400; n++)
      pixel(gen.halftone(700));
    taken = int'(ml_handshakes - handshakes);
    $display("load behind a waiting write: %0d beats taken in %0d edges of pixel beats", taken,
             edge_no - edges);
    if (pixel_gaps != gaps)
      fail("a slot without a pixel beat while the load waited");
    if (taken != BLOCKED_BEATS)
      fail($sformatf("ink %0d: the mask-load port took %0d beats while every pixel beat read bank 0, expected %0d",
                     BLOCKED_INK, taken, BLOCKED_BEATS));

    // the beats pause, the load completes, and lines of 64 beats read every word
    drain();
    wait_loads();
    write_reg(A_LINE, ALL, 63);
    write_reg(A_POSITION, ALL, 0);
    for (int n = 0; n < 64; n++)
      pixel(gen.halftone(900));
    drain();
    cycles(LATENCY + 6);
  endtask

  // RUN CONTROL
  initial begin
    period_ns = 0.869;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    for (int i = 0; i < INKS; i++)
      ser_fill[i] = 0;
    model = new();
    $display("test %s core period %0d ps", test, core_period_ps);
    clocks_set = 1;
    power_up();
    if (test == "blocked_load")
      blocked_load();
    else
      fail({"unknown test ", test});
    conclude();
  end

  initial begin
    #100us;
    fail("watchdog: the run did not finish in time");
    conclude();
  end

endmodule
