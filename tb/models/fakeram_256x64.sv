// Simulation model of the 256 x 64 single-port table macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic        stuck_bit;   // bit 0 of every word reads as 1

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
      rd_out <= {mem[addr_in][63:1], mem[addr_in][0] | stuck_bit};
    end
  end

endmodule
