package mpa_model_pkg;

  // SIZES
  localparam int INKS = 8;
  localparam int PASSES = 8;
  localparam int PIXELS = 16;
  localparam int REGIONS = 64;
  localparam int TILE_WORDS = 512;
  localparam int PACKET_BEATS = 2 * TILE_WORDS;
  localparam int EG_CREDITS = 16;
  localparam int NOZZLE_OFFSET_MAX = 48;
  localparam int FACTOR_FULL = 16;

  // TIMING, IN CORE EDGES FROM THE ACCEPTANCE EDGE OF A SLOT
  localparam int READ_EDGE = 2;            // SRAM captures the word address
  localparam int EGRESS_EDGE = 7;          // egress port register loaded
  localparam int LATENCY = EGRESS_EDGE + 1;
  localparam int FEEDBACK_SLOTS = 4;       // factor and boundary step reach slot s+4
  localparam int LOOP = FEEDBACK_SLOTS + 3;
  localparam int RESET_EDGE = 4;           // core registers clear on the fourth edge after the fall

  // A mask write is sure to be in the tile this many core cycles after the
  // high half was accepted on the mask-load port. The bound is loose on purpose:
  // the port gives no sign of completion, so the model only needs an upper limit.
  localparam int SETTLE_CYCLES = 400;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int MAX_CANDIDATES = 4;

  class mpa_beat;
    longint     slot;
    int         region;
    int         factor;
    int         word [INKS];
    bit [31:0]  levels [INKS];
    int         ncand [INKS];
    bit [255:0] data [INKS][MAX_CANDIDATES];
    int         place [INKS];
    longint     line [INKS];
    int         offset [INKS][PASSES];
  endclass

  class mpa_event;
    longint land;
    bit     is_step;
    int     ink;
    int     region;
    int     factor;
    int     dir [PASSES];
    longint from_slot;                  // slot of the pixel beat that caused a step
    bit     wait_line;                  // second reading of BALANCE.line (release 1.3)
  endclass

  class mpa_model;

    // TOP STATE
    int     limit [REGIONS];
    int     factor [REGIONS];
    int     credits [INKS];
    bit     credit_q [INKS];
    bit     ready;
    bit     running;
    longint cycle;
    longint beats_seen;

    // PARTITION REGISTERS
    int line_beats [INKS];
    int pos_beat [INKS];
    int pos_line [INKS];
    int tile_log [INKS];
    int bnd [INKS][PASSES];             // index 1 to 7
    bit bal_en [INKS];
    bit bal_line [INKS];
    int bal_interval [INKS];
    int off_next [INKS][PASSES];

    // PACKER STATE
    bit         restart [INKS];
    int         off_line [INKS][PASSES];
    int         place [INKS];
    longint     line_count [INKS];
    bit [31:0]  prev1 [INKS][PASSES];
    bit [31:0]  prev2 [INKS][PASSES];
    bit [31:0]  prev3 [INKS][PASSES];

    // BALANCER COUNTS
    int cnt [INKS][REGIONS][PASSES];
    bit taint [INKS][REGIONS];
    int steps_taken [INKS];

    // STEPS THAT WAIT FOR A LINE START (release 1.3)
    // A step whose second reading of BALANCE.line is 1 is judged at its edge,
    // on the boundaries from before that edge, and held for one slot: it
    // applies only if that slot holds a pixel beat that is a line start, and
    // a BOUNDARY write in the slot before it still wins for its own boundary.
    bit     held_valid [INKS];
    longint held_slot [INKS];
    int     held_from [INKS][PASSES];
    int     held_to [INKS][PASSES];
    longint written_slot [INKS][PASSES];
    bit     bnd_free [INKS];            // a write or a step with line = 0 since the last beat
    int     last_bnd [INKS][PASSES];    // boundaries of the last pixel beat
    int     line_steps [INKS];          // steps taken at a line start under line = 1
    int     line_drops [INKS];          // steps dropped under line = 1

    // MASK TILES
    bit [127:0] cand [INKS][TILE_WORDS][$];
    longint     settle [INKS][TILE_WORDS];
    bit         unloaded [INKS][TILE_WORDS];

    // MASK WRITE PAIRING
    bit         wait_valid [INKS];
    bit         wait_unknown [INKS];
    int         wait_word [INKS];
    bit [63:0]  wait_data [INKS];

    // PIPELINE
    mpa_beat  pending [$];
    mpa_event events [$];
    mpa_beat  out;
    string    faults [$];

    function new();
      for (int i = 0; i < INKS; i++)
        for (int w = 0; w < TILE_WORDS; w++) begin
          cand[i][w].delete();
          settle[i][w] = -1;
          unloaded[i][w] = 1;
        end
      cycle = 0;
      clear();
    endfunction

    function void fault(string text);
      if (faults.size() < 20) begin
        faults.push_back($sformatf("edge %0d: %s", cycle, text));
        $display("model fault at edge %0d: %s", cycle, text);
      end
    endfunction

    // CORE RESET
    // Called instead of clock() for the edge at which the core registers clear.
    function void reset_edge();
      cycle++;
      clear();
    endfunction

    function void clear();
      running = 0;
      ready = 0;
      out = null;
      pending.delete();
      events.delete();
      beats_seen = 0;
      for (int r = 0; r < REGIONS; r++) begin
        limit[r] = 384;
        factor[r] = FACTOR_FULL;
      end
      for (int i = 0; i < INKS; i++) begin
        credits[i] = EG_CREDITS;
        credit_q[i] = 0;
        line_beats[i] = 15;
        pos_beat[i] = 0;
        pos_line[i] = 0;
        tile_log[i] = 3;
        for (int k = 1; k < PASSES; k++)
          bnd[i][k] = 32 * k;
        bal_en[i] = 0;
        bal_line[i] = 0;
        bal_interval[i] = 0;
        held_valid[i] = 0;
        held_slot[i] = -1;
        bnd_free[i] = 1;
        line_steps[i] = 0;
        line_drops[i] = 0;
        for (int k = 0; k < PASSES; k++)
          written_slot[i][k] = -1;
        restart[i] = 1;
        place[i] = 0;
        steps_taken[i] = 0;
        for (int p = 0; p < PASSES; p++) begin
          off_next[i][p] = 0;
          off_line[i][p] = 0;
          prev1[i][p] = 0;
          prev2[i][p] = 0;
          prev3[i][p] = 0;
        end
        for (int r = 0; r < REGIONS; r++) begin
          taint[i][r] = 0;
          for (int p = 0; p < PASSES; p++)
            cnt[i][r][p] = 0;
        end
        // the partition's write queue is cleared with the core
        wait_valid[i] = 0;
        wait_unknown[i] = 0;
        wait_word[i] = 0;
        wait_data[i] = 0;
      end
    endfunction

    // First edge after the release at which the core runs again.
    function void start();
      running = 1;
      ready = 1;
    endfunction

    // ONE CORE EDGE
    function void clock(bit take, bit is_cfg, bit [5:0] region, bit [255:0] data,
                        bit [INKS-1:0] credit_pins);
      int count;
      cycle++;
      out = null;
      if (!running) begin
        ready = 0;
        for (int i = 0; i < INKS; i++)
          credit_q[i] = 0;
        return;
      end

      // credits
      ready = 1;
      for (int i = 0; i < INKS; i++) begin
        count = credits[i];
        if (credit_q[i] && count < EG_CREDITS)
          count++;
        if (take && !is_cfg)
          count--;
        credits[i] = count;
        credit_q[i] = credit_pins[i];
        if (credits[i] < 1)
          ready = 0;
      end

      // slot: held steps at a line start, pixel work, then feedback from
      // slot s-3, then configuration, then the second reading of line
      line_start_steps(take && !is_cfg);
      if (take && !is_cfg)
        pixel(region, data);
      land();
      if (take && is_cfg)
        configure(data);
      second_reading();

      if (pending.size() > 0 && pending[0].slot + EGRESS_EDGE == cycle)
        out = pending.pop_front();
    endfunction

    // CONFIGURATION BEAT
    function void configure(bit [255:0] data);
      int        addr;
      bit [7:0]  mask;
      bit [31:0] value;
      addr = data[37:32];
      mask = data[47:40];
      value = data[31:0];
      if (data[48])
        limit[addr] = value[8:0];
      for (int i = 0; i < INKS; i++) begin
        if (!mask[i])
          continue;
        if (addr == 0)
          line_beats[i] = value[15:0];
        else if (addr == 1) begin
          pos_beat[i] = value[15:0];
          pos_line[i] = value[31:16];
          restart[i] = 1;
        end
        else if (addr == 2)
          tile_log[i] = value[3:0];
        else if (addr >= 8 && addr <= 14) begin
          bnd[i][addr - 7] = (value[8:0] > 256) ? 256 : value[8:0];
          written_slot[i][addr - 7] = cycle;
          bnd_free[i] = 1;
        end
        else if (addr == 16) begin
          bal_en[i] = value[0];
          bal_line[i] = value[1];
          bal_interval[i] = value[7:4];
        end
        else if (addr >= 24 && addr <= 31)
          off_next[i][addr - 24] = (value[5:0] > NOZZLE_OFFSET_MAX) ? NOZZLE_OFFSET_MAX : value[5:0];
      end
    endfunction

    // PIXEL BEAT
    function void pixel(bit [5:0] region, bit [255:0] data);
      mpa_beat  b;
      mpa_event e;
      int       total;
      b = new();
      b.slot = cycle;
      b.region = region;
      total = 0;
      for (int i = 0; i < INKS; i++)
        for (int j = 0; j < PIXELS; j++)
          total += data[32 * i + 2 * j +: 2];
      b.factor = factor[region];
      for (int i = 0; i < INKS; i++)
        ink_pixel(i, b, data[32 * i +: 32]);

      // limiter
      e = new();
      e.land = cycle + FEEDBACK_SLOTS - 1;
      e.is_step = 0;
      e.region = region;
      // A limit other than 0 keeps at least one drop in sixteen.
      if (total <= limit[region])
        e.factor = FACTOR_FULL;
      else if (limit[region] == 0)
        e.factor = 0;
      else begin
        e.factor = (FACTOR_FULL * limit[region]) / total;
        if (e.factor < 1)
          e.factor = 1;
      end
      events.push_back(e);

      beats_seen++;
      pending.push_back(b);
    endfunction

    function int tile_width(int i);
      if (tile_log[i] < 1)
        return 1;
      if (tile_log[i] > 9)
        return 9;
      return tile_log[i];
    endfunction

    function int pass_of(int i, int rank);
      int pass;
      pass = 0;
      for (int k = 1; k < PASSES; k++)
        if (bnd[i][k] <= rank)
          pass++;
      return pass;
    endfunction

    static function bit [3:0] reverse4(bit [3:0] v);
      return {v[0], v[1], v[2], v[3]};
    endfunction

    function void ink_pixel(int i, mpa_beat b, bit [31:0] levels);
      int         t;
      int         addr;
      int         r;
      int         rank;
      int         pass;
      int         level;
      int         inc [PASSES];
      bit         halve;
      bit [127:0] words [$];
      bit [31:0]  now [PASSES];
      bit [127:0] window;
      bit [255:0] egress;
      mpa_event   e;

      // position and address
      t = tile_width(i);
      addr = ((pos_line[i] << t) | (pos_beat[i] & ((1 << t) - 1))) & (TILE_WORDS - 1);
      // Release 1.3: within a line the boundaries change only by a BOUNDARY
      // write or a step whose second reading of line was 0, so every step
      // taken under line = 1 applies from a line start.
      if (!line_start(i) && !bnd_free[i])
        for (int k = 1; k < PASSES; k++)
          if (bnd[i][k] != last_bnd[i][k])
            fault($sformatf("ink %0d: boundary %0d stepped inside a line under BALANCE.line = 1", i, k));
      bnd_free[i] = 0;
      for (int k = 1; k < PASSES; k++)
        last_bnd[i][k] = bnd[i][k];
      if (restart[i] || pos_beat[i] == 0) begin
        for (int p = 0; p < PASSES; p++) begin
          off_line[i][p] = off_next[i][p];
          prev1[i][p] = 0;
          prev2[i][p] = 0;
          prev3[i][p] = 0;
        end
        place[i] = 0;
        line_count[i]++;
        restart[i] = 0;
      end
      b.word[i] = addr;
      b.levels[i] = levels;
      b.place[i] = place[i];
      b.line[i] = line_count[i];
      for (int p = 0; p < PASSES; p++)
        b.offset[i][p] = off_line[i][p];
      if (pos_beat[i] == line_beats[i]) begin
        pos_beat[i] = 0;
        pos_line[i] = (pos_line[i] + 1) & 16'hffff;
      end
      else
        pos_beat[i] = (pos_beat[i] + 1) & 16'hffff;

      // one egress word per candidate mask word
      read_word(i, addr, cycle + READ_EDGE, words);
      b.ncand[i] = 0;
      for (int c = 0; c < words.size(); c++) begin
        for (int p = 0; p < PASSES; p++)
          now[p] = 0;
        for (int j = 0; j < PIXELS; j++) begin
          level = levels[2 * j +: 2];
          rank = words[c][8 * j +: 8];
          pass = pass_of(i, rank);
          if (level != 0 && reverse4(rank[3:0]) < b.factor) begin
            now[pass][2 * j +: 2] = level;
          end
        end
        for (int p = 0; p < PASSES; p++) begin
          // Three beats of history cover the largest accepted range, 48 pixels.
          window = {now[p], prev1[i][p], prev2[i][p], prev3[i][p]};
          window = window >> (2 * (48 - off_line[i][p]));
          egress[32 * p +: 32] = window[31:0];
        end
        if (b.ncand[i] == 0 || b.data[i][b.ncand[i] - 1] != egress) begin
          b.data[i][b.ncand[i]] = egress;
          b.ncand[i]++;
        end
        if (c == words.size() - 1) begin
          for (int p = 0; p < PASSES; p++) begin
            prev3[i][p] = prev2[i][p];
            prev2[i][p] = prev1[i][p];
            prev1[i][p] = now[p];
          end
        end
      end
      place[i]++;

      // A word that may be old or new is only predictable while nothing later
      // depends on which one was read: balancer off and no offset in the line.
      r = b.region;
      if (words.size() > 1) begin
        taint[i][r] = 1;
        if (bal_en[i])
          fault($sformatf("ink %0d word %0d may be old or new while the balancer is on", i, addr));
        for (int p = 0; p < PASSES; p++)
          if (off_line[i][p] != 0)
            fault($sformatf("ink %0d word %0d may be old or new while offsets are set", i, addr));
      end

      // coverage counts, before thinning
      for (int p = 0; p < PASSES; p++)
        inc[p] = 0;
      for (int j = 0; j < PIXELS; j++) begin
        level = levels[2 * j +: 2];
        rank = words[words.size() - 1][8 * j +: 8];
        pass = pass_of(i, rank);
        inc[pass] += level;
      end
      halve = 0;
      for (int p = 0; p < PASSES; p++)
        if (cnt[i][r][p] >= 32768)
          halve = 1;
      for (int p = 0; p < PASSES; p++)
        cnt[i][r][p] = halve ? (cnt[i][r][p] + inc[p]) >> 1 : cnt[i][r][p] + inc[p];

      // boundary step; with line = 1 every pixel beat causes one (release 1.3)
      if (bal_en[i] && (bal_line[i] || (beats_seen % (64'd1 << bal_interval[i])) == 0)) begin
        if (taint[i][r])
          fault($sformatf("ink %0d region %0d steps on counts of an uncertain word", i, r));
        e = new();
        e.land = cycle + FEEDBACK_SLOTS - 1;
        e.is_step = 1;
        e.ink = i;
        e.region = r;
        e.from_slot = cycle;
        e.wait_line = bal_line[i];
        e.dir[0] = 0;
        for (int k = 1; k < PASSES; k++) begin
          if (cnt[i][r][k - 1] > cnt[i][r][k])
            e.dir[k] = -1;
          else if (cnt[i][r][k - 1] < cnt[i][r][k])
            e.dir[k] = 1;
          else
            e.dir[k] = 0;
        end
        events.push_back(e);
      end
    endfunction

    // FEEDBACK LANDING
    function void land();
      mpa_event e;
      int       b [PASSES + 1];
      int       nb [PASSES + 1];
      bit       ordered;
      while (events.size() > 0 && events[0].land == cycle) begin
        e = events.pop_front();
        if (!e.is_step) begin
          factor[e.region] = e.factor;
          continue;
        end
        b[0] = 0;
        b[PASSES] = 256;
        for (int k = 1; k < PASSES; k++)
          b[k] = bnd[e.ink][k];
        ordered = 1;
        for (int k = 1; k < PASSES - 1; k++)
          if (b[k] > b[k + 1])
            ordered = 0;
        if (!ordered)
          continue;
        nb = b;
        for (int k = 1; k < PASSES; k++) begin
          if (e.dir[k] < 0 && b[k] >= b[k - 1] + 2)
            nb[k] = b[k] - 1;
          else if (e.dir[k] > 0 && b[k] + 2 <= b[k + 1])
            nb[k] = b[k] + 1;
        end
        if (e.wait_line) begin
          // held for the slot s of the line start; a write in this slot wins
          held_valid[e.ink] = 1;
          held_slot[e.ink] = cycle + 1;
          for (int k = 1; k < PASSES; k++) begin
            held_from[e.ink][k] = b[k];
            held_to[e.ink][k] = nb[k];
          end
          for (int k = 1; k < PASSES - 1; k++)
            if (nb[k] > nb[k + 1])
              fault($sformatf("ink %0d boundaries crossed", e.ink));
          continue;
        end
        bnd_free[e.ink] = 1;
        for (int k = 1; k < PASSES; k++) begin
          if (nb[k] != b[k])
            steps_taken[e.ink]++;
          bnd[e.ink][k] = nb[k];
        end
        for (int k = 1; k < PASSES - 1; k++)
          if (nb[k] > nb[k + 1])
            fault($sformatf("ink %0d boundaries crossed", e.ink));
      end
    endfunction

    // LINE STARTS (release 1.3)
    // The next pixel beat of an ink is a line start as the packer counts them.
    function bit line_start(int i);
      return restart[i] || pos_beat[i] == 0;
    endfunction

    // Second reading of BALANCE.line, in the slot after the pixel beat that
    // caused the step, with that slot's write: it decides whether the step
    // waits for a line start.
    function void second_reading();
      foreach (events[n])
        if (events[n].is_step && events[n].from_slot == cycle - 1)
          events[n].wait_line = bal_line[events[n].ink];
    endfunction

    // A held step is taken when this slot holds a pixel beat that is a line
    // start of its ink, and dropped otherwise.
    function void line_start_steps(bit is_pixel);
      for (int i = 0; i < INKS; i++) begin
        if (!held_valid[i] || held_slot[i] != cycle)
          continue;
        held_valid[i] = 0;
        if (!is_pixel || !line_start(i)) begin
          line_drops[i]++;
          continue;
        end
        line_steps[i]++;
        for (int k = 1; k < PASSES; k++)
          if (held_to[i][k] != held_from[i][k] && written_slot[i][k] != cycle - 1) begin
            bnd[i][k] = held_to[i][k];
            steps_taken[i]++;
          end
      end
    endfunction

    // MASK TILE
    function void read_word(int i, int w, longint at, ref bit [127:0] words [$]);
      if (settle[i][w] >= 0 && settle[i][w] != NEVER && at >= settle[i][w])
        collapse(i, w);
      if (unloaded[i][w] || cand[i][w].size() == 0) begin
        fault($sformatf("ink %0d word %0d read before it was loaded", i, w));
        words = '{128'h0};
        return;
      end
      words = cand[i][w];
    endfunction

    function void collapse(int i, int w);
      bit [127:0] last;
      last = cand[i][w][cand[i][w].size() - 1];
      cand[i][w].delete();
      cand[i][w].push_back(last);
      settle[i][w] = -1;
      unloaded[i][w] = 0;
    endfunction

    // The egress showed the newest candidate, so the word is written.
    function void resolve(int i, int w);
      if (cand[i][w].size() > 1)
        collapse(i, w);
    endfunction

    function void write_word(int i, int w, bit [127:0] value, longint now, bit sure);
      if (settle[i][w] >= 0 && settle[i][w] != NEVER && now >= settle[i][w])
        collapse(i, w);
      if (cand[i][w].size() == 0 || cand[i][w][cand[i][w].size() - 1] != value) begin
        if (cand[i][w].size() >= MAX_CANDIDATES)
          void'(cand[i][w].pop_front());
        cand[i][w].push_back(value);
      end
      else if (settle[i][w] < 0)
        return;
      settle[i][w] = sure ? now + SETTLE_CYCLES : NEVER;
    endfunction

    // One beat accepted on the mask-load port; index counts from the packet start.
    function void mask_beat(int dest, int index, bit [63:0] half, longint now, bit sure);
      if (index >= PACKET_BEATS)
        return;
      if (index % 2 == 0) begin
        wait_valid[dest] = 1;
        wait_unknown[dest] = 0;
        wait_word[dest] = index / 2;
        wait_data[dest] = half;
        return;
      end
      if (wait_unknown[dest] && sure)
        fault($sformatf("ink %0d high half while the waiting half is unknown", dest));
      if (wait_valid[dest] && wait_word[dest] == index / 2) begin
        write_word(dest, index / 2, {half, wait_data[dest]}, now, sure);
        wait_valid[dest] = 0;
      end
    endfunction

    // Any reset: writes still in flight may or may not land.
    function void mask_disturb();
      for (int i = 0; i < INKS; i++) begin
        for (int w = 0; w < TILE_WORDS; w++)
          if (settle[i][w] >= 0 && settle[i][w] != NEVER && cycle >= settle[i][w])
            collapse(i, w);
          else if (settle[i][w] >= 0)
            settle[i][w] = NEVER;
      end
    endfunction

    // A fabric reset alone leaves the core domain running, so every half taken before
    // it reaches its partition, and a waiting half stays until the next packet's.
    function void mask_fabric_reset();
    endfunction

    // DIRECTED HELPERS
    // Egress of one ink for a word, with the present boundaries, no thinning and no offset.
    function bit [255:0] plain_egress(int i, bit [127:0] word, bit [31:0] levels);
      bit [255:0] egress;
      int         level;
      int         pass;
      egress = 0;
      for (int j = 0; j < PIXELS; j++) begin
        level = levels[2 * j +: 2];
        pass = pass_of(i, word[8 * j +: 8]);
        egress[32 * pass + 2 * j +: 2] = level;
      end
      return egress;
    endfunction

  endclass

endpackage
