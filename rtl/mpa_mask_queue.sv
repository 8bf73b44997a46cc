// Mask write queue that pairs the halves of a word and returns their credits.
module mpa_mask_queue (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         mw_valid,
  input  logic [9:0]   mw_addr,
  input  logic [63:0]  mw_data,
  output logic         mw_credit,

  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  input  logic         write_done
);

  logic              mw_valid_q;
  logic [9:0]        mw_addr_q;
  logic [63:0]       mw_data_q;

  logic              arrive_low;
  logic              arrive_high;
  logic              pair;
  logic              replaced;
  logic              dropped;

  logic              low_valid;
  logic [8:0]        low_word;
  logic [63:0]       low_data;
  logic              low_clock;

  logic [1:0][8:0]   entry_words;
  logic [1:0][127:0] entry_data;
  logic              push_index;
  logic              pop_index;
  logic [1:0]        used;

  logic [2:0]        returned;
  logic [2:0]        owed;

  // PORT REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      mw_valid_q <= 1'b0;
    end else begin
      mw_valid_q <= mw_valid;
    end
  end

  always_ff @(posedge clock) begin
    mw_addr_q <= mw_addr;
    mw_data_q <= mw_data;
  end

  // PAIRING
  assign arrive_low = mw_valid_q && !mw_addr_q[0];
  assign arrive_high = mw_valid_q && mw_addr_q[0];
  assign pair = arrive_high && low_valid && low_word == mw_addr_q[9:1];
  assign replaced = arrive_low && low_valid;
  assign dropped = arrive_high && !pair;

  // WAITING LOW HALF
  always_ff @(posedge clock) begin
    if (reset) begin
      low_valid <= 1'b0;
    end else if (arrive_low) begin
      low_valid <= 1'b1;
    end else if (pair) begin
      low_valid <= 1'b0;
    end
  end

  mpa_clock_gate u_low_gate (
    .clock       (clock),
    .enable      (arrive_low || reset),
    .test_enable (test_enable),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= mw_addr_q[9:1];
    low_data <= mw_data_q;
  end

  // WORD QUEUE
  // Two words hold all four credits, so the queue cannot overflow.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clock;
    logic [8:0]   word;
    logic [127:0] data;

    mpa_clock_gate u_gate (
      .clock       (clock),
      .enable      ((pair && push_index == 1'(i)) || reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= low_word;
      data <= {mw_data_q, low_data};
    end

    assign entry_words[i] = word;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      push_index <= 1'b0;
      pop_index <= 1'b0;
      used <= 2'd0;
    end else begin
      if (pair) begin
        push_index <= !push_index;
      end
      if (write_done) begin
        pop_index <= !pop_index;
      end
      used <= used + 2'(pair) - 2'(write_done);
    end
  end

  assign write_valid = used != 2'd0;
  assign write_bank = entry_words[pop_index][0];
  assign write_row = entry_words[pop_index][8:1];
  assign write_data = entry_data[pop_index];

  // CREDITS
  // A written word returns two credits, a replaced or dropped half one.
  assign returned = 3'(replaced) + 3'(dropped) + (write_done ? 3'd2 : 3'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      owed <= 3'd0;
      mw_credit <= 1'b0;
    end else begin
      owed <= owed + returned - 3'(owed != 3'd0);
      mw_credit <= owed != 3'd0;
    end
  end

endmodule
