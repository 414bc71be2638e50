`timescale 1ns/1ps

module zvc_xprop_tb;
  import zvc_pkg::*;

  // CLOCKS AND RESETS
  // Every flop of the design starts unknown. Both reset pins are held low for exactly the two
  // edges that their synchronizers need, so a control flop that misses the reset stays unknown.
  // Inputs are unknown while a reset holds its domain and quiet from its release until traffic
  // starts, so no input can clear such a flop before the outputs are checked.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #0.417 clk_core = ~clk_core;
  always #5.0 clk_cfg = ~clk_cfg;

  bit core_unknown = 1'b1;            // core inputs unknown
  bit cfg_unknown = 1'b1;             // reg_req unknown
  bit traffic_on = 1'b0;              // NPU and memory may toggle their inputs

  // NPU STREAMS
  logic [SLICES-1:0]             st_valid = 'x;
  logic [SLICES-1:0]             st_ready;
  logic [SLICES-1:0][LINE_W-1:0] st_line = 'x;
  logic [SLICES-1:0][DATA_W-1:0] st_data = 'x;
  logic [SLICES-1:0]             st_last = 'x;
  logic [SLICES-1:0]             ldreq_valid = 'x;
  logic [SLICES-1:0]             ldreq_ready;
  logic [SLICES-1:0][LINE_W-1:0] ldreq_line = 'x;
  logic [SLICES-1:0]             ld_valid;
  logic [SLICES-1:0]             ld_ready = 'x;
  logic [SLICES-1:0][LINE_W-1:0] ld_line;
  logic [SLICES-1:0][DATA_W-1:0] ld_data;
  logic [SLICES-1:0]             ld_last;

  // AXI4 MANAGERS
  logic [SLICES-1:0]                 awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic [SLICES-1:0]                 arvalid, arready, rvalid, rready, rlast;
  logic [SLICES-1:0][AXI_ID_W-1:0]   awid, bid, arid, rid;
  logic [SLICES-1:0][AXI_ADDR_W-1:0] awaddr, araddr;
  logic [SLICES-1:0][AXI_LEN_W-1:0]  awlen, arlen;
  logic [SLICES-1:0][2:0]            awsize, arsize;
  logic [SLICES-1:0][1:0]            awburst, arburst, bresp, rresp;
  logic [SLICES-1:0][DATA_W-1:0]     wdata, rdata;
  logic [SLICES-1:0][STRB_W-1:0]     wstrb;

  // REGISTER PORT
  logic                  reg_req = 1'bx;
  logic                  reg_ack;
  logic                  reg_write = 'x;
  logic [REG_ADDR_W-1:0] reg_addr = 'x;
  logic [REG_DATA_W-1:0] reg_wdata = 'x;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic [5*SCAN_CHAINS-1:0] scan_out;

  `define ZVC_SLICE_PORTS(S) \
    .npu``S``_st_valid    (st_valid[S]), \
    .npu``S``_st_ready    (st_ready[S]), \
    .npu``S``_st_line     (st_line[S]), \
    .npu``S``_st_data     (st_data[S]), \
    .npu``S``_st_last     (st_last[S]), \
    .npu``S``_ldreq_valid (ldreq_valid[S]), \
    .npu``S``_ldreq_ready (ldreq_ready[S]), \
    .npu``S``_ldreq_line  (ldreq_line[S]), \
    .npu``S``_ld_valid    (ld_valid[S]), \
    .npu``S``_ld_ready    (ld_ready[S]), \
    .npu``S``_ld_line     (ld_line[S]), \
    .npu``S``_ld_data     (ld_data[S]), \
    .npu``S``_ld_last     (ld_last[S]), \
    .axi``S``_awvalid     (awvalid[S]), \
    .axi``S``_awready     (awready[S]), \
    .axi``S``_awid        (awid[S]), \
    .axi``S``_awaddr      (awaddr[S]), \
    .axi``S``_awlen       (awlen[S]), \
    .axi``S``_awsize      (awsize[S]), \
    .axi``S``_awburst     (awburst[S]), \
    .axi``S``_wvalid      (wvalid[S]), \
    .axi``S``_wready      (wready[S]), \
    .axi``S``_wdata       (wdata[S]), \
    .axi``S``_wstrb       (wstrb[S]), \
    .axi``S``_wlast       (wlast[S]), \
    .axi``S``_bvalid      (bvalid[S]), \
    .axi``S``_bready      (bready[S]), \
    .axi``S``_bid         (bid[S]), \
    .axi``S``_bresp       (bresp[S]), \
    .axi``S``_arvalid     (arvalid[S]), \
    .axi``S``_arready     (arready[S]), \
    .axi``S``_arid        (arid[S]), \
    .axi``S``_araddr      (araddr[S]), \
    .axi``S``_arlen       (arlen[S]), \
    .axi``S``_arsize      (arsize[S]), \
    .axi``S``_arburst     (arburst[S]), \
    .axi``S``_rvalid      (rvalid[S]), \
    .axi``S``_rready      (rready[S]), \
    .axi``S``_rid         (rid[S]), \
    .axi``S``_rdata       (rdata[S]), \
    .axi``S``_rresp       (rresp[S]), \
    .axi``S``_rlast       (rlast[S]),

  zvc_top dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    `ZVC_SLICE_PORTS(0)
    `ZVC_SLICE_PORTS(1)
    `ZVC_SLICE_PORTS(2)
    `ZVC_SLICE_PORTS(3)
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_clk_top (1'b0),
    .scan_clk_s0  (1'b0),
    .scan_clk_s1  (1'b0),
    .scan_clk_s2  (1'b0),
    .scan_clk_s3  (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  `undef ZVC_SLICE_PORTS

  for (genvar s = 0; s < SLICES; s++) begin : g_memory
    zvc_xprop_memory u_memory (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .unknown (core_unknown),
      .quiet   (!traffic_on),
      .awvalid (awvalid[s]),
      .awready (awready[s]),
      .awaddr  (awaddr[s]),
      .awlen   (awlen[s]),
      .wvalid  (wvalid[s]),
      .wready  (wready[s]),
      .wdata   (wdata[s]),
      .wstrb   (wstrb[s]),
      .wlast   (wlast[s]),
      .bvalid  (bvalid[s]),
      .bready  (bready[s]),
      .bid     (bid[s]),
      .bresp   (bresp[s]),
      .arvalid (arvalid[s]),
      .arready (arready[s]),
      .arid    (arid[s]),
      .araddr  (araddr[s]),
      .arlen   (arlen[s]),
      .rvalid  (rvalid[s]),
      .rready  (rready[s]),
      .rid     (rid[s]),
      .rdata   (rdata[s]),
      .rresp   (rresp[s]),
      .rlast   (rlast[s])
    );
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge. The check of a domain starts at the first edge after
  // its reset is taken and then stays on, through the later resets as well.
  bit  core_checked = 1'b0;
  bit  cfg_checked = 1'b0;
  bit  settling = 1'b0;
  int  unknowns = 0;
  int  core_cycles = 0;
  int  quiet_cycles [$];              // cycles checked after each core reset release, before traffic

  int  unknown_count [string];
  real unknown_last [string];

  function automatic void unknown(string port);
    unknowns++;
    unknown_count[port]++;
    unknown_last[port] = $realtime;
    if (unknowns <= 20) begin
      $display("unknown at %0.3f ns: %s", $realtime, port);
    end
  endfunction

  initial begin
    repeat (3) @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_cfg);
    cfg_checked = 1'b1;
  end

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_cycles++;
      if (settling) begin
        quiet_cycles[$]++;
      end
      for (int s = 0; s < SLICES; s++) begin
        string npu;
        string axi;

        npu = $sformatf("npu%0d_", s);
        axi = $sformatf("axi%0d_", s);

        // control, never unknown
        if ($isunknown(st_ready[s])) unknown({npu, "st_ready"});
        if ($isunknown(ldreq_ready[s])) unknown({npu, "ldreq_ready"});
        if ($isunknown(ld_valid[s])) unknown({npu, "ld_valid"});
        if ($isunknown(ld_last[s])) unknown({npu, "ld_last"});
        if ($isunknown(awvalid[s])) unknown({axi, "awvalid"});
        if ($isunknown(wvalid[s])) unknown({axi, "wvalid"});
        if ($isunknown(wlast[s])) unknown({axi, "wlast"});
        if ($isunknown(bready[s])) unknown({axi, "bready"});
        if ($isunknown(arvalid[s])) unknown({axi, "arvalid"});
        if ($isunknown(rready[s])) unknown({axi, "rready"});

        // fixed AXI fields, never unknown
        if ($isunknown(awid[s])) unknown({axi, "awid"});
        if ($isunknown(awsize[s])) unknown({axi, "awsize"});
        if ($isunknown(awburst[s])) unknown({axi, "awburst"});
        if ($isunknown(arsize[s])) unknown({axi, "arsize"});
        if ($isunknown(arburst[s])) unknown({axi, "arburst"});

        // data, known while valid
        if (ld_valid[s] && $isunknown(ld_line[s])) unknown({npu, "ld_line"});
        if (ld_valid[s] && $isunknown(ld_data[s])) unknown({npu, "ld_data"});
        if (awvalid[s] && $isunknown(awaddr[s])) unknown({axi, "awaddr"});
        if (wvalid[s] && $isunknown(wdata[s])) unknown({axi, "wdata"});
        if (awvalid[s] && $isunknown(awlen[s])) unknown({axi, "awlen"});
        if (wvalid[s] && $isunknown(wstrb[s])) unknown({axi, "wstrb"});
        if (arvalid[s] && $isunknown(araddr[s])) unknown({axi, "araddr"});
        if (arvalid[s] && $isunknown(arid[s])) unknown({axi, "arid"});
        if (arvalid[s] && $isunknown(arlen[s])) unknown({axi, "arlen"});
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checked) begin
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // REGISTER ACCESS
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BASE_LO = 8'h10;
  localparam logic [7:0] REG_STORE_LINES = 8'h30;
  localparam logic [7:0] REG_LOAD_LINES = 8'h40;

  task automatic access(logic write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_cfg);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    do @(posedge clk_cfg); while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 'x;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    do @(posedge clk_cfg); while (reg_ack !== 1'b0);
  endtask

  task automatic configure();
    logic [31:0] rdata;

    for (int s = 0; s < SLICES; s++) begin
      access(1'b1, REG_BASE_LO + 8'(8 * s), 32'h0100_0000 * (s + 1), rdata);
    end
    access(1'b1, REG_CTRL, 32'h0000_000F, rdata);
  endtask

  // NPU TRAFFIC
  int delivered [SLICES];

  always @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      if (ld_valid[s] === 1'b1 && ld_ready[s] === 1'b1 && ld_last[s] === 1'b1) begin
        delivered[s]++;
      end
      ld_ready[s] <= core_unknown ? 1'bx : traffic_on && $urandom_range(3) != 0;
    end
  end

  // Lines of four kinds: 0 sparse, 1 all zero, 2 dense, 3 a single nonzero value.
  function automatic logic [DATA_W-1:0] half_line(int kind, int half);
    logic [DATA_W-1:0] data;

    for (int i = 0; i < HALF_VALUES; i++) begin
      logic [15:0] value;

      value = 16'($urandom_range(16'hFFFF, 1));
      case (kind)
        0: data[16 * i +: 16] = ($urandom_range(3) == 0) ? value : 16'h0000;
        1: data[16 * i +: 16] = 16'h0000;
        2: data[16 * i +: 16] = value;
        default: data[16 * i +: 16] = (half == 0 && i == 5) ? 16'h8000 : 16'h0000;
      endcase
    end
    return data;
  endfunction

  task automatic store(int s, int line, int kind);
    for (int half = 0; half < 2; half++) begin
      @(posedge clk_core);
      st_valid[s] <= 1'b1;
      st_line[s] <= (half == 0) ? LINE_W'(line) : 'x;
      st_data[s] <= half_line(kind, half);
      st_last[s] <= 1'(half);
      do @(posedge clk_core); while (st_ready[s] !== 1'b1);
      st_valid[s] <= 1'b0;
      st_line[s] <= 'x;
      st_data[s] <= 'x;
      st_last[s] <= 'x;
    end
  endtask

  task automatic request(int s, int line);
    @(posedge clk_core);
    ldreq_valid[s] <= 1'b1;
    ldreq_line[s] <= LINE_W'(line);
    do @(posedge clk_core); while (ldreq_ready[s] !== 1'b1);
    ldreq_valid[s] <= 1'b0;
    ldreq_line[s] <= 'x;
  endtask

  // Stores and loads of one slice run side by side on eight lines, so that they meet in flight.
  localparam int LINES_A_ROUND = 16;

  task automatic traffic(int s);
    int expected;

    expected = delivered[s] + LINES_A_ROUND;
    fork
      for (int n = 0; n < LINES_A_ROUND; n++) begin
        store(s, $urandom_range(12, 5), $urandom_range(3));
      end
      for (int n = 0; n < LINES_A_ROUND; n++) begin
        request(s, $urandom_range(12, 5));
      end
    join
    wait (delivered[s] == expected);
  endtask

  task automatic traffic_all();
    settling = 1'b0;
    traffic_on = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      fork
        automatic int slice = s;
        traffic(slice);
      join_none
    end
    wait fork;
    traffic_on = 1'b0;
  endtask

  task automatic stop_npu();
    traffic_on = 1'b0;
    st_valid <= '0;
    st_line <= 'x;
    st_data <= 'x;
    st_last <= 'x;
    ldreq_valid <= '0;
    ldreq_line <= 'x;
  endtask

  // INPUTS AROUND RESET
  always @(core_unknown) begin
    if (core_unknown) begin
      st_valid <= 'x;
      st_line <= 'x;
      st_data <= 'x;
      st_last <= 'x;
      ldreq_valid <= 'x;
      ldreq_line <= 'x;
      ld_ready <= 'x;
    end else begin
      st_valid <= '0;
      ldreq_valid <= '0;
      ld_ready <= '0;
    end
  end

  always @(cfg_unknown) begin
    reg_req <= cfg_unknown ? 1'bx : 1'b0;
  end

  // Transfers still complete until the reset is taken, so inputs turn unknown only at that edge.
  // They turn quiet at the edge at which the reset is released.
  task automatic take_core_reset();
    rst_core_n <= 1'b0;
    repeat (2) @(posedge clk_core);
    core_unknown <= 1'b1;
  endtask

  task automatic release_core_reset();
    rst_core_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    core_unknown <= 1'b0;
    quiet_cycles.push_back(0);
    settling = 1'b1;
  endtask

  task automatic take_cfg_reset();
    rst_cfg_n <= 1'b0;
    repeat (2) @(posedge clk_cfg);
    cfg_unknown <= 1'b1;
  endtask

  task automatic release_cfg_reset();
    rst_cfg_n <= 1'b1;
    repeat (2) @(posedge clk_cfg);
    cfg_unknown <= 1'b0;
  endtask

  // TEST
  int rounds = 0;

  initial begin
    logic [31:0] rdata;

    fork
      begin
        repeat (2) @(posedge clk_core);
        release_core_reset();
      end
      begin
        repeat (2) @(posedge clk_cfg);
        release_cfg_reset();
      end
    join

    // after reset and table initialization
    configure();
    traffic_all();
    rounds++;
    access(1'b0, REG_STATUS, 'x, rdata);
    access(1'b0, REG_STORE_LINES, 'x, rdata);
    access(1'b0, REG_LOAD_LINES + 8'd12, 'x, rdata);

    // core reset in the middle of traffic
    fork
      begin
        fork
          traffic_all();
        join_none
        repeat (60) @(posedge clk_core);
        disable fork;
      end
    join
    stop_npu();
    take_core_reset();
    repeat (6) @(posedge clk_core);
    release_core_reset();
    configure();
    traffic_all();
    rounds++;

    // register port reset during a read
    fork
      begin
        fork
          access(1'b0, REG_STORE_LINES, 'x, rdata);
        join_none
        repeat (2) @(posedge clk_cfg);
        disable fork;
      end
    join
    reg_req <= 1'b0;
    take_cfg_reset();
    repeat (4) @(posedge clk_cfg);
    release_cfg_reset();
    repeat (3) @(posedge clk_cfg);
    access(1'b0, REG_STATUS, 'x, rdata);
    traffic_all();
    rounds++;

    finish();
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("watchdog: traffic not finished after 200 us");
    finish();
  end

  // Both core releases must be followed by a quiet stretch of at least the table's
  // initialization, or the check after release did not run.
  function automatic void finish();
    int shortest;

    shortest = (quiet_cycles.size() == 0) ? 0 : quiet_cycles.min()[0];
    if (unknowns == 0 && rounds == 3 && quiet_cycles.size() == 2 && shortest >= BANK_WORDS) begin
      $display("XPROP PASS: %0d core cycles checked, %0d of them quiet after the two core releases (%0d and %0d), %0d traffic rounds, %0d lines loaded, no unknown control output",
               core_cycles, quiet_cycles.sum(), quiet_cycles[0], quiet_cycles[1], rounds, delivered.sum());
    end else begin
      foreach (unknown_count[name]) begin
        $display("%s unknown in %0d samples, the last at %0.3f ns", name, unknown_count[name], unknown_last[name]);
      end
      $display("XPROP FAIL: %0d unknown outputs, %0d of 3 traffic rounds finished, %0d quiet stretches after core release (shortest %0d cycles)",
               unknowns, rounds, quiet_cycles.size(), shortest);
    end
    $finish;
  endfunction

endmodule
