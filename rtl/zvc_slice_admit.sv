// Load request port and the admission of both streams in acceptance order.
module zvc_slice_admit
  import zvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // CONFIGURATION
  input  logic                   cfg_enable,
  input  logic [AXI_ADDR_W-1:0]  cfg_base,
  output logic                   enable,
  output logic [AXI_ADDR_W-8:0]  base,          // address bits 39:7

  // NPU LOAD REQUESTS
  input  logic                   npu_ldreq_valid,
  output logic                   npu_ldreq_ready,
  input  logic [LINE_W-1:0]      npu_ldreq_line,

  // STORE PORT
  input  logic                   store_valid,
  input  logic [LINE_W-1:0]      store_line,
  input  logic [LINE_W-1:0]      store_next_line,   // the line in the store port after this edge
  input  logic                   store_take,
  input  logic                   store_feed_free,
  output logic                   store_go,

  // LOAD PORT
  output logic                   load_valid,
  output logic [LINE_W-1:0]      load_line,
  output logic                   load_take,
  output logic                   load_go,

  // LINE SEARCH
  output logic [LINE_W-1:0]      query_line,
  input  logic                   tracker_hit,
  input  logic                   rob_hit,

  // RESOURCES
  input  logic                   tracker_free,
  input  logic                   write_room,
  input  logic                   rob_room
);

  logic serve_load;                    // the search serves the load port in this cycle
  logic load_first;                    // the load port holds the older request
  logic ports_match;
  logic store_go_next;
  logic load_go_next;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (store_go || load_go) begin
      base <= cfg_base[AXI_ADDR_W-1:7];
    end
  end

  // LOAD PORT REGISTER
  assign npu_ldreq_ready = enable & (~load_valid | load_go);
  assign load_take = npu_ldreq_valid & npu_ldreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_take | (load_valid & ~load_go);
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      load_line <= npu_ldreq_line;
    end
  end

  // ACCEPTANCE ORDER
  // A load taken at the same edge as a store counts as the older one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_first <= 1'b0;
    end else if (store_take) begin
      load_first <= 1'b1;
    end else if (load_take) begin
      load_first <= 1'b0;
    end
  end

  // SEARCH TURN
  // The two ports take the line search in alternate cycles. A request needs one search cycle
  // before it can move, so each port still moves a request every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_load <= 1'b0;
    end else begin
      serve_load <= ~serve_load;
    end
  end

  // The searched line has its own register, loaded with the line that the port will hold
  // in the next cycle, to keep the port mux off the search.
  always_ff @(posedge clk) begin
    if (serve_load) begin
      query_line <= store_next_line;
    end else begin
      query_line <= load_take ? npu_ldreq_line : load_line;
    end
  end

  assign ports_match = load_line == store_line;

  // ADMISSION
  // A request in a port register has been accepted, so it moves on whatever the enable says.
  // Otherwise a slice disabled for a clear or BIST would hold it and never become idle.
  assign store_go_next = ~serve_load
                       & store_valid
                       & ~tracker_hit
                       & ~rob_hit
                       & ~(load_valid & load_first & ports_match)
                       & tracker_free
                       & write_room
                       & store_feed_free;

  assign load_go_next = serve_load
                      & load_valid
                      & ~tracker_hit
                      & ~rob_hit
                      & ~(store_valid & ~load_first & ports_match)
                      & rob_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_go <= 1'b0;
      load_go <= 1'b0;
    end else begin
      store_go <= store_go_next;
      load_go <= load_go_next;
    end
  end

endmodule
