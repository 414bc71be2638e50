module zvc_xprop_memory
  import zvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  unknown,    // readies unknown
  input  logic                  quiet,      // readies low

  // WRITE CHANNELS
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_ADDR_W-1:0] awaddr,
  input  logic [AXI_LEN_W-1:0]  awlen,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [DATA_W-1:0]     wdata,
  input  logic [STRB_W-1:0]     wstrb,
  input  logic                  wlast,
  output logic                  bvalid,
  input  logic                  bready,
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,

  // READ CHANNELS
  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [AXI_LEN_W-1:0]  arlen,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [DATA_W-1:0]     rdata,
  output logic [1:0]            rresp,
  output logic                  rlast
);

  typedef struct {
    logic [AXI_ID_W-1:0]   id;
    logic [AXI_ADDR_W-1:0] addr;
    int                    beats;
  } burst_t;

  logic [DATA_W-1:0] memory [logic [AXI_ADDR_W-1:0]];
  burst_t            write_bursts [$];
  burst_t            read_bursts [$];
  logic [DATA_W-1:0] write_beats [$];
  logic [STRB_W-1:0] write_strobes [$];
  int                write_lasts;
  int                responses;
  int                read_beat;

  // Unwritten memory returns a mix of zero and nonzero halfwords, so that code 1 to 4 lines
  // read from it still expand to known data.
  function automatic logic [DATA_W-1:0] fill(logic [AXI_ADDR_W-1:0] addr);
    logic [DATA_W-1:0] data;

    for (int i = 0; i < DATA_W / 32; i++) begin
      data[32 * i +: 32] = {16'h0000, addr[21:6] ^ 16'(i)};
    end
    return data;
  endfunction

  task automatic idle_outputs();
    bvalid <= 1'b0;
    bid <= 'x;
    bresp <= 'x;
    rvalid <= 1'b0;
    rid <= 'x;
    rdata <= 'x;
    rresp <= 'x;
    rlast <= 'x;
  endtask

  initial begin
    awready = 1'bx;
    wready = 1'bx;
    arready = 1'bx;
    idle_outputs();
  end

  // READIES
  // AXI4 leaves them free while ARESETn is low, so the bench makes them unknown there.
  always @(posedge clk) begin
    awready <= unknown ? 1'bx : !quiet && $urandom_range(3) != 0;
    wready <= unknown ? 1'bx : !quiet && $urandom_range(3) != 0;
    arready <= unknown ? 1'bx : !quiet && $urandom_range(3) != 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_outputs();
      write_bursts.delete();
      read_bursts.delete();
      write_beats.delete();
      write_strobes.delete();
      write_lasts = 0;
      responses = 0;
      read_beat = 0;
    end else begin
      // REQUESTS
      if (awvalid && awready) begin
        write_bursts.push_back('{id: '0, addr: awaddr, beats: int'(awlen) + 1});
      end
      if (wvalid && wready) begin
        write_beats.push_back(wdata);
        write_strobes.push_back(wstrb);
        if (wlast) begin
          write_lasts++;
        end
      end
      if (arvalid && arready) begin
        read_bursts.push_back('{id: arid, addr: araddr, beats: int'(arlen) + 1});
      end

      // WRITES
      if (write_bursts.size() > 0 && write_lasts > 0) begin
        burst_t burst;

        burst = write_bursts.pop_front();
        write_lasts--;
        for (int beat = 0; beat < burst.beats; beat++) begin
          logic [AXI_ADDR_W-1:0] addr;
          logic [DATA_W-1:0]     data;
          logic [STRB_W-1:0]     strobes;

          addr = burst.addr + AXI_ADDR_W'(64 * beat);
          data = memory.exists(addr) ? memory[addr] : fill(addr);
          strobes = write_strobes.pop_front();
          for (int b = 0; b < STRB_W; b++) begin
            if (strobes[b]) begin
              data[8 * b +: 8] = write_beats[0][8 * b +: 8];
            end
          end
          void'(write_beats.pop_front());
          memory[addr] = data;
        end
        responses++;
      end

      // WRITE RESPONSES
      if (bvalid && bready) begin
        responses--;
      end
      if (!bvalid || bready) begin
        if (responses > 0 && $urandom_range(1)) begin
          bvalid <= 1'b1;
          bid <= '0;
          bresp <= AXI_RESP_OKAY;
        end else begin
          bvalid <= 1'b0;
          bid <= 'x;
          bresp <= 'x;
        end
      end

      // READ DATA
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == read_bursts[0].beats) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (read_bursts.size() > 0 && $urandom_range(1)) begin
          logic [AXI_ADDR_W-1:0] addr;

          addr = read_bursts[0].addr + AXI_ADDR_W'(64 * read_beat);
          rvalid <= 1'b1;
          rid <= read_bursts[0].id;
          rdata <= memory.exists(addr) ? memory[addr] : fill(addr);
          rresp <= AXI_RESP_OKAY;
          rlast <= (read_beat + 1 == read_bursts[0].beats);
        end else begin
          rvalid <= 1'b0;
          rid <= 'x;
          rdata <= 'x;
          rresp <= 'x;
          rlast <= 'x;
        end
      end
    end
  end

endmodule
