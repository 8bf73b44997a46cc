`timescale 1ns/1ps

// Shift test of every scan chain of a netlist, one clock domain at a time.
module scan_shift_tb;

  localparam int  MAX_CHAINS = 64;
  localparam real PERIOD_NS = 10.0;           // scan shift at 100 MHz
  localparam int  MARGIN = 8;                 // extra fill cycles
  localparam int  PATTERN_TAIL = 64;          // pattern bits compared after the marker

  logic [1:0]            clock = '0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_harness harness (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN TABLE
  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int domain [MAX_CHAINS];
  int errors = 0;
  int compared = 0;

  task automatic read_table();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("scan: FAIL no chain table");
      $fatal(1, "no chain table");
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain])) begin
        $display("scan: FAIL chain %0d is missing from the table", chain);
        $fatal(1, "incomplete chain table");
      end
    end
  endtask

  task automatic pulse(int clock_index);
    #(PERIOD_NS / 2) clock[clock_index] = 1'b1;
    #(PERIOD_NS / 2) clock[clock_index] = 1'b0;
  endtask

  task automatic report(int chain, int cycle, logic seen, logic expected, string phase);
    errors++;
    if (errors <= 20) begin
      $display("scan: chain %0d %s cycle %0d: scan_out %b, expected %b", chain, phase, cycle, seen, expected);
    end
  endtask

  // SHIFT ONE DOMAIN
  // Every chain of the domain is first filled with zeros. Then a pattern starts
  // with a single one, which must reach scan_out after exactly the chain's length,
  // followed by random bits, each inverted where the chain inverts.
  task automatic shift_domain(int clock_index);
    int            longest = 0;
    int            members = 0;
    bit            pattern [MAX_CHAINS][$];
    int            first_one [MAX_CHAINS];

    for (int chain = 0; chain < chains; chain++) begin
      if (domain[chain] != clock_index) continue;
      members++;
      first_one[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end
    if (members == 0) return;

    scan_in = '0;
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      pulse(clock_index);
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (domain[chain] != clock_index) continue;
      compared++;
      if (scan_out[chain] !== 1'(invert[chain])) begin
        report(chain, longest + MARGIN, scan_out[chain], 1'(invert[chain]), "after the zero fill,");
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      pattern[chain].push_back(1'b1);
      for (int bit_index = 1; bit_index < longest + PATTERN_TAIL; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int cycle = 0; cycle < longest + PATTERN_TAIL; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        logic expected;
        if (domain[chain] != clock_index) continue;
        if (cycle >= length[chain] + PATTERN_TAIL) continue;
        if (cycle < length[chain]) begin
          expected = 1'(invert[chain]);
        end else begin
          expected = pattern[chain][cycle - length[chain]] ^ 1'(invert[chain]);
        end
        if (first_one[chain] < 0 && scan_out[chain] === ~1'(invert[chain])) begin
          first_one[chain] = cycle;
        end
        compared++;
        if (scan_out[chain] !== expected) begin
          report(chain, cycle, scan_out[chain], expected, "pattern");
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      pulse(clock_index);
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (domain[chain] != clock_index) continue;
      $display("scan: chain %0d on clock %0d: %0d registers, %s, first one out after %0d shifts",
               chain, clock_index, length[chain], invert[chain] ? "inverting" : "not inverting", first_one[chain]);
    end
  endtask

  initial begin
    read_table();
    shift_domain(0);
    shift_domain(1);
    $display("scan: %0d chains, %0d bits compared, %0d wrong", chains, compared, errors);
    if (errors > 0) begin
      $display("scan: FAIL %0d wrong bits", errors);
      $error("scan chains do not shift");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
