// Two-flop synchronizer with an asynchronous active-low clear.
module mpa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      first <= '0;
      synced <= '0;
    end else begin
      first <= data;
      synced <= first;
    end
  end

endmodule
