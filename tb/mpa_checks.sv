// TOP-LEVEL STATE
// The checkers are bound to mpa_top, the kit's clock-gating cell and the mask
// macro model, not to our wrappers, because the mutant check simulates a
// flattened copy of the design in which only these keep their module names.
// The partition's own checker follows it only into the partition's copy.
module mpa_top_check (
  input logic       core_clk,
  input logic       fab_clk,
  input logic       core_rst_n,
  input logic       in_valid,
  input logic       in_ready,
  input logic       in_cfg,
  input logic       ml_tvalid,
  input logic       ml_tready,
  input logic [2:0] ml_tdest
);

  logic [1:0]  synced;
  logic [2:0]  stage;
  logic        core_reset;            // asserted in a cycle whose closing edge clears the core
  logic [1:0]  edges = 2'd0;
  logic        armed = 1'b0;

  logic [2:0]  taken;                 // pixel beat accepted, bit k at k edges before the last
  logic [2:0]  cleared;               // core cleared, likewise
  logic        read_due;

  localparam int INKS = 8;

  // Mask macro activity, by partition, bank and half (0 low, 1 high). The macro
  // checkers stamp each access with the time of its edge.
  realtime     last_edge = -1.0;
  realtime     read_time [INKS][2][2];
  realtime     write_time [INKS][2][2];
  logic [7:0]  write_row [INKS][2][2];
  longint      macro_writes [INKS];
  longint      mask_beats [INKS];

  // CORE RESET STAGE
  // Built from the pin as the specification gives it: two synchronizer stages,
  // two flops and the stage of each unit and partition.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      synced <= 2'b00;
    else
      synced <= {synced[0], 1'b1};

  always @(posedge core_clk) begin
    last_edge = $realtime;
    stage <= {stage[1:0], synced[1]};
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    if (core_reset && edges == 2'd3)
      armed <= 1'b1;
  end

  assign core_reset = !stage[2];

  // PIXEL BEATS DUE AT THE MACROS
  // A beat accepted at edge s is read at edge s + 2 unless either of the two
  // edges before that clears the core.
  always @(posedge core_clk) begin
    taken <= {taken[1:0], in_valid && in_ready && !in_cfg};
    cleared <= {cleared[1:0], core_reset};
  end

  assign read_due = taken[2] && cleared[2:1] == 2'b00;

  initial
    for (int ink = 0; ink < INKS; ink++) begin
      macro_writes[ink] = 0;
      mask_beats[ink] = 0;
    end

  always @(posedge fab_clk)
    if (ml_tvalid && ml_tready)
      mask_beats[ml_tdest] <= mask_beats[ml_tdest] + 1;

  // MASK MACRO ENABLES
  // Macro accesses are stamped at the rising edge and judged at the falling
  // edge, for each partition on its own. A pixel beat reads both halves of one
  // bank in every partition, and a word is written into both halves of a bank
  // at one row.
  function automatic logic [3:0] accessed(realtime stamps [2][2]);
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++)
        accessed[2 * bank + half] = stamps[bank][half] == last_edge;
  endfunction

  function automatic string macro_names(logic [3:0] macros);
    string names = "";
    for (int k = 0; k < 4; k++)
      if (macros[k])
        names = {names, names == "" ? "" : ", ", $sformatf("bank %0d %s", k / 2, k % 2 ? "high" : "low")};
    return names == "" ? "none" : names;
  endfunction

  always @(negedge core_clk)
    if (armed)
      for (int ink = 0; ink < INKS; ink++) begin
        logic [3:0] read;
        logic [3:0] written;
        string      fault;

        read = accessed(read_time[ink]);
        written = accessed(write_time[ink]);
        fault = "";
        if (read != 4'b0000 && !read_due)
          fault = $sformatf("macros read with no pixel beat due (%s)", macro_names(read));
        else if (written[1:0] == 2'b01 || written[1:0] == 2'b10 || written[3:2] == 2'b01 || written[3:2] == 2'b10)
          fault = $sformatf("one half of a mask word written (%s)", macro_names(written));
        else
          for (int bank = 0; bank < 2; bank++)
            if (written[2 * bank] && write_row[ink][bank][0] != write_row[ink][bank][1])
              fault = $sformatf("the halves of a mask word written at rows %0d and %0d of bank %0d",
                                write_row[ink][bank][0], write_row[ink][bank][1], bank);
        if (fault == "" && macro_writes[ink] > mask_beats[ink])
          fault = $sformatf("%0d macro writes for %0d mask beats", macro_writes[ink], mask_beats[ink]);

        mask_enable: assert (fault == "")
          else $error("ink %0d: %s", ink, fault);
        mask_read: assert (!read_due || read == 4'b0011 || read == 4'b1100)
          else $error("ink %0d: %s read for a pixel beat, expected both halves of one bank", ink,
                      macro_names(read));
      end

endmodule

// CLOCK GATES
// Bound to every ICG cell. What the cell makes of its pins is the kit's model,
// so the checks are on the pins: the clock must be one of the top's clocks as
// it is, and the enables must follow the test inputs and the core reset.
module mpa_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  logic       off_core = 1'b0;        // clock pin rose while core_clk was low
  logic       off_fab = 1'b0;         // and while fab_clk, which the FIFO rows use, was low
  logic [1:0] edges = 2'd0;

  always @(posedge CLK) begin
    if (!mpa_top.core_clk)
      off_core = 1'b1;
    if (!mpa_top.fab_clk)
      off_fab = 1'b1;

    if (edges == 2'd3) begin
      gate_clock: assert (!off_core || !off_fab)
        else $error("clock pin follows neither core_clk nor fab_clk");
      gate_test_enable: assert (SE == (mpa_top.scan_en || mpa_top.test_mode))
        else $error("test enable %b with scan_en %b and test_mode %b", SE, mpa_top.scan_en,
                    mpa_top.test_mode);
      if (off_fab && !off_core && u_top_check.armed && u_top_check.core_reset)
        gate_reset: assert (ENA || SE)
          else $error("core clock gate closed while the core is in reset");
    end
    else
      edges <= edges + 2'd1;
  end

endmodule

// MASK MACROS
// The partition, bank and half are read from the instance path, which keeps
// u_inkN, g_bank[B] and u_low or u_high in the RTL and in flattened copies.
module mpa_macro_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int ink = -1;
  int bank = -1;
  int half = -1;

  function automatic int digit_after(string path, string key);
    for (int k = 0; k + key.len() < path.len(); k++)
      if (path.substr(k, k + key.len() - 1) == key && path[k + key.len()] >= "0" && path[k + key.len()] <= "9")
        return path[k + key.len()] - "0";
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    ink = digit_after(path, "u_ink");
    bank = digit_after(path, "g_bank[");
    for (int k = 0; k + 5 < path.len(); k++) begin
      if (path.substr(k, k + 4) == "u_low")
        half = 0;
      if (path.substr(k, k + 5) == "u_high")
        half = 1;
    end
    if (ink < 0 || bank < 0 || half < 0)
      $fatal(1, "mask macro %s has no partition, bank or half in its path", path);
  end

  always @(posedge clk)
    if (ce_in && we_in) begin
      u_top_check.write_time[ink][bank][half] = $realtime;
      u_top_check.write_row[ink][bank][half] = addr_in;
      u_top_check.macro_writes[ink]++;
    end
    else if (ce_in)
      u_top_check.read_time[ink][bank][half] = $realtime;

endmodule

// MASK WRITE WAITS
// Bound to every partition, which keeps its module name in the partition's own
// flattened copy but not in the top's. The halves taken at the partition's
// mw_* port are paired by the rules of the interface, and every complete word
// must reach its macros in arrival order. A word can be written from the second
// edge after its high half is taken: one edge for the port register and one for
// the queue. Along a line it waits at most three edges more.
//
// Along a line the reads alternate banks, and a bank is read at two edges in a
// row only where a line ends and the next starts. A word that saw more than one
// such repeat while it waited was not waiting along a line, and is left out.
module mpa_ink_check (
  input logic       core_clk,
  input logic       mw_valid,
  input logic [9:0] mw_addr
);

  localparam int WAIT_MAX = 3;

  typedef struct {
    logic [8:0] word;
    longint     ready;                // first edge at which it can be written
    int         repeats;              // edges since then that read the bank read just before
    bit         judged;
    bit         off_line;
  } word_t;

  int         ink = -1;
  logic       taken_valid;            // the half taken at the last edge
  logic [9:0] taken_addr;
  logic       clearing;               // the last edge cleared the core
  logic       low_valid = 1'b0;
  logic [8:0] low_word;
  word_t      queue [$];
  longint     edges = 0;
  int         read_bank = -1;         // bank read at the last edge, -1 for none

  int         words = 0;              // figures for +bound_figures
  int         longest = 0;
  int         off_line = 0;

  function automatic logic [3:0] accessed(realtime stamps [2][2]);
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++)
        accessed[2 * bank + half] = stamps[bank][half] == u_top_check.last_edge;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 5 < path.len(); k++)
      if (path.substr(k, k + 4) == "u_ink" && path[k + 5] >= "0" && path[k + 5] <= "9")
        ink = path[k + 5] - "0";
    if (ink < 0)
      $fatal(1, "partition %s has no ink number in its path", path);
  end

  always @(posedge core_clk) begin
    taken_valid <= mw_valid;
    taken_addr <= mw_addr;
    clearing <= u_top_check.core_reset;
  end

  always @(negedge core_clk) begin
    logic [3:0] read;
    logic [3:0] written;
    int         bank;
    int         previous;
    logic [7:0] row;

    edges++;
    read = accessed(u_top_check.read_time[ink]);
    written = accessed(u_top_check.write_time[ink]);
    previous = read_bank;
    read_bank = read[1:0] != 2'b00 ? 0 : (read[3:2] != 2'b00 ? 1 : -1);

    // WRITE AT THIS EDGE
    if (written != 4'b0000) begin
      bank = written[1:0] != 2'b00 ? 0 : 1;
      row = u_top_check.write_row[ink][bank][written[2 * bank] ? 0 : 1];
      if (u_top_check.armed) begin
        mask_write_order: assert (queue.size() > 0 && queue[0].word == {row, 1'(bank)})
          else $error("ink %0d: word %0d written, %s", ink, {row, 1'(bank)},
                      queue.size() > 0 ? $sformatf("word %0d has waited longest", queue[0].word)
                                       : "no complete word waiting");
      end
      if (queue.size() > 0) begin
        if (!queue[0].off_line && edges - queue[0].ready > longest)
          longest = int'(edges - queue[0].ready);
        if (queue[0].off_line)
          off_line++;
        words++;
        void'(queue.pop_front());
      end
    end

    // WORDS STILL WAITING
    foreach (queue[k])
      if (edges >= queue[k].ready && !queue[k].judged) begin
        if (read_bank >= 0 && read_bank == previous)
          queue[k].repeats++;
        if (edges - queue[k].ready >= WAIT_MAX) begin
          queue[k].judged = 1'b1;
          queue[k].off_line = queue[k].repeats > 1;
          if (u_top_check.armed)
            mask_write_wait: assert (queue[k].off_line)
              else $error("ink %0d: word %0d waits more than %0d cycles along a line", ink,
                          queue[k].word, WAIT_MAX);
        end
      end

    // PAIRING
    if (clearing === 1'b1) begin
      queue.delete();
      low_valid = 1'b0;
    end
    else if (taken_valid === 1'b1 && !taken_addr[0]) begin
      low_valid = 1'b1;
      low_word = taken_addr[9:1];
    end
    else if (taken_valid === 1'b1 && low_valid && low_word == taken_addr[9:1]) begin
      queue.push_back('{word: low_word, ready: edges + 2, repeats: 0, judged: 1'b0, off_line: 1'b0});
      low_valid = 1'b0;
    end
  end

  final
    if ($test$plusargs("bound_figures"))
      $display("bound: ink %0d wrote %0d words, longest wait %0d cycles along a line, %0d words off a line",
               ink, words, longest, off_line);

endmodule

// BINDINGS
bind mpa_top mpa_top_check u_top_check (.*);
bind ICGx1_ASAP7_75t_R mpa_gate_check u_gate_check (.*);
bind fakeram_256x64 mpa_macro_check u_macro_check (.*);
bind mpa_ink mpa_ink_check u_ink_check (.*);
