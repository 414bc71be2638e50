// Two-flop synchronizer for level signals.
module zvc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // FIRST STAGE
  // Kept free of reset so that no gate sits between the crossing and the flop.
  always_ff @(posedge clk) begin
    meta_q <= d;
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
