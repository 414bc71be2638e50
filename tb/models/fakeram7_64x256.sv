// Simulation model of the 64 x 256 single-port sector macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];
  logic         stuck_bit;   // bit 0 of every word reads as 1

  // FAULT INJECTION
  // +ram_fault=TEXT marks every instance whose path contains TEXT.
  initial begin
    string pattern;
    string path;

    stuck_bit = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          stuck_bit = 1'b1;
        end
      end
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= {mem[addr_in][255:1], mem[addr_in][0] | stuck_bit};
    end
  end

endmodule
