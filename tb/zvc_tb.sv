module zvc_tb;
  import zvc_pkg::*;
  import zvc_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real  period_ns = 0.833;
  bit   clocks_on = 1'b1;
  localparam real CFG_PERIOD_NS = 10.0;

  // REGISTER PORT AND TEST PINS
  logic                   reg_req = 1'b0;
  logic                   reg_ack;
  logic                   reg_write = 1'b0;
  logic [REG_ADDR_W-1:0]  reg_addr = '0;
  logic [REG_DATA_W-1:0]  reg_wdata = '0;
  logic [REG_DATA_W-1:0]  reg_rdata;
  logic                   scan_clk_top = 1'b0;
  logic                   scan_clk_s0 = 1'b0;
  logic                   scan_clk_s1 = 1'b0;
  logic                   scan_clk_s2 = 1'b0;
  logic                   scan_clk_s3 = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [5*SCAN_CHAINS-1:0] scan_in = '0;
  logic [5*SCAN_CHAINS-1:0] scan_out;

  // NPU STREAMS AND AXI4 MANAGERS
  logic npu0_st_valid, npu0_st_ready, npu0_st_last, npu0_ldreq_valid, npu0_ldreq_ready, npu0_ld_valid, npu0_ld_ready, npu0_ld_last;
  logic [LINE_W-1:0] npu0_st_line, npu0_ldreq_line, npu0_ld_line;
  logic [DATA_W-1:0] npu0_st_data, npu0_ld_data;
  logic axi0_awvalid, axi0_awready, axi0_wvalid, axi0_wready, axi0_wlast, axi0_bvalid, axi0_bready, axi0_arvalid, axi0_arready, axi0_rvalid, axi0_rready, axi0_rlast;
  logic [AXI_ID_W-1:0] axi0_awid, axi0_bid, axi0_arid, axi0_rid;
  logic [AXI_ADDR_W-1:0] axi0_awaddr, axi0_araddr;
  logic [AXI_LEN_W-1:0] axi0_awlen, axi0_arlen;
  logic [2:0] axi0_awsize, axi0_arsize;
  logic [1:0] axi0_awburst, axi0_bresp, axi0_arburst, axi0_rresp;
  logic [DATA_W-1:0] axi0_wdata, axi0_rdata;
  logic [STRB_W-1:0] axi0_wstrb;
  logic npu1_st_valid, npu1_st_ready, npu1_st_last, npu1_ldreq_valid, npu1_ldreq_ready, npu1_ld_valid, npu1_ld_ready, npu1_ld_last;
  logic [LINE_W-1:0] npu1_st_line, npu1_ldreq_line, npu1_ld_line;
  logic [DATA_W-1:0] npu1_st_data, npu1_ld_data;
  logic axi1_awvalid, axi1_awready, axi1_wvalid, axi1_wready, axi1_wlast, axi1_bvalid, axi1_bready, axi1_arvalid, axi1_arready, axi1_rvalid, axi1_rready, axi1_rlast;
  logic [AXI_ID_W-1:0] axi1_awid, axi1_bid, axi1_arid, axi1_rid;
  logic [AXI_ADDR_W-1:0] axi1_awaddr, axi1_araddr;
  logic [AXI_LEN_W-1:0] axi1_awlen, axi1_arlen;
  logic [2:0] axi1_awsize, axi1_arsize;
  logic [1:0] axi1_awburst, axi1_bresp, axi1_arburst, axi1_rresp;
  logic [DATA_W-1:0] axi1_wdata, axi1_rdata;
  logic [STRB_W-1:0] axi1_wstrb;
  logic npu2_st_valid, npu2_st_ready, npu2_st_last, npu2_ldreq_valid, npu2_ldreq_ready, npu2_ld_valid, npu2_ld_ready, npu2_ld_last;
  logic [LINE_W-1:0] npu2_st_line, npu2_ldreq_line, npu2_ld_line;
  logic [DATA_W-1:0] npu2_st_data, npu2_ld_data;
  logic axi2_awvalid, axi2_awready, axi2_wvalid, axi2_wready, axi2_wlast, axi2_bvalid, axi2_bready, axi2_arvalid, axi2_arready, axi2_rvalid, axi2_rready, axi2_rlast;
  logic [AXI_ID_W-1:0] axi2_awid, axi2_bid, axi2_arid, axi2_rid;
  logic [AXI_ADDR_W-1:0] axi2_awaddr, axi2_araddr;
  logic [AXI_LEN_W-1:0] axi2_awlen, axi2_arlen;
  logic [2:0] axi2_awsize, axi2_arsize;
  logic [1:0] axi2_awburst, axi2_bresp, axi2_arburst, axi2_rresp;
  logic [DATA_W-1:0] axi2_wdata, axi2_rdata;
  logic [STRB_W-1:0] axi2_wstrb;
  logic npu3_st_valid, npu3_st_ready, npu3_st_last, npu3_ldreq_valid, npu3_ldreq_ready, npu3_ld_valid, npu3_ld_ready, npu3_ld_last;
  logic [LINE_W-1:0] npu3_st_line, npu3_ldreq_line, npu3_ld_line;
  logic [DATA_W-1:0] npu3_st_data, npu3_ld_data;
  logic axi3_awvalid, axi3_awready, axi3_wvalid, axi3_wready, axi3_wlast, axi3_bvalid, axi3_bready, axi3_arvalid, axi3_arready, axi3_rvalid, axi3_rready, axi3_rlast;
  logic [AXI_ID_W-1:0] axi3_awid, axi3_bid, axi3_arid, axi3_rid;
  logic [AXI_ADDR_W-1:0] axi3_awaddr, axi3_araddr;
  logic [AXI_LEN_W-1:0] axi3_awlen, axi3_arlen;
  logic [2:0] axi3_awsize, axi3_arsize;
  logic [1:0] axi3_awburst, axi3_bresp, axi3_arburst, axi3_rresp;
  logic [DATA_W-1:0] axi3_wdata, axi3_rdata;
  logic [STRB_W-1:0] axi3_wstrb;

  // SLICE AGENTS
  zvc_tb_slice #(.SLICE(0)) u_agent0 (
    .clk(clk_core), .rst_n(rst_core_n),
    .st_valid(npu0_st_valid), .st_ready(npu0_st_ready), .st_line(npu0_st_line), .st_data(npu0_st_data), .st_last(npu0_st_last),
    .ldreq_valid(npu0_ldreq_valid), .ldreq_ready(npu0_ldreq_ready), .ldreq_line(npu0_ldreq_line),
    .ld_valid(npu0_ld_valid), .ld_ready(npu0_ld_ready), .ld_line(npu0_ld_line), .ld_data(npu0_ld_data), .ld_last(npu0_ld_last),
    .awvalid(axi0_awvalid), .awready(axi0_awready), .awid(axi0_awid), .awaddr(axi0_awaddr), .awlen(axi0_awlen),
    .awsize(axi0_awsize), .awburst(axi0_awburst),
    .wvalid(axi0_wvalid), .wready(axi0_wready), .wdata(axi0_wdata), .wstrb(axi0_wstrb), .wlast(axi0_wlast),
    .bvalid(axi0_bvalid), .bready(axi0_bready), .bid(axi0_bid), .bresp(axi0_bresp),
    .arvalid(axi0_arvalid), .arready(axi0_arready), .arid(axi0_arid), .araddr(axi0_araddr), .arlen(axi0_arlen),
    .arsize(axi0_arsize), .arburst(axi0_arburst),
    .rvalid(axi0_rvalid), .rready(axi0_rready), .rid(axi0_rid), .rdata(axi0_rdata), .rresp(axi0_rresp), .rlast(axi0_rlast)
  );

  zvc_tb_slice #(.SLICE(1)) u_agent1 (
    .clk(clk_core), .rst_n(rst_core_n),
    .st_valid(npu1_st_valid), .st_ready(npu1_st_ready), .st_line(npu1_st_line), .st_data(npu1_st_data), .st_last(npu1_st_last),
    .ldreq_valid(npu1_ldreq_valid), .ldreq_ready(npu1_ldreq_ready), .ldreq_line(npu1_ldreq_line),
    .ld_valid(npu1_ld_valid), .ld_ready(npu1_ld_ready), .ld_line(npu1_ld_line), .ld_data(npu1_ld_data), .ld_last(npu1_ld_last),
    .awvalid(axi1_awvalid), .awready(axi1_awready), .awid(axi1_awid), .awaddr(axi1_awaddr), .awlen(axi1_awlen),
    .awsize(axi1_awsize), .awburst(axi1_awburst),
    .wvalid(axi1_wvalid), .wready(axi1_wready), .wdata(axi1_wdata), .wstrb(axi1_wstrb), .wlast(axi1_wlast),
    .bvalid(axi1_bvalid), .bready(axi1_bready), .bid(axi1_bid), .bresp(axi1_bresp),
    .arvalid(axi1_arvalid), .arready(axi1_arready), .arid(axi1_arid), .araddr(axi1_araddr), .arlen(axi1_arlen),
    .arsize(axi1_arsize), .arburst(axi1_arburst),
    .rvalid(axi1_rvalid), .rready(axi1_rready), .rid(axi1_rid), .rdata(axi1_rdata), .rresp(axi1_rresp), .rlast(axi1_rlast)
  );

  zvc_tb_slice #(.SLICE(2)) u_agent2 (
    .clk(clk_core), .rst_n(rst_core_n),
    .st_valid(npu2_st_valid), .st_ready(npu2_st_ready), .st_line(npu2_st_line), .st_data(npu2_st_data), .st_last(npu2_st_last),
    .ldreq_valid(npu2_ldreq_valid), .ldreq_ready(npu2_ldreq_ready), .ldreq_line(npu2_ldreq_line),
    .ld_valid(npu2_ld_valid), .ld_ready(npu2_ld_ready), .ld_line(npu2_ld_line), .ld_data(npu2_ld_data), .ld_last(npu2_ld_last),
    .awvalid(axi2_awvalid), .awready(axi2_awready), .awid(axi2_awid), .awaddr(axi2_awaddr), .awlen(axi2_awlen),
    .awsize(axi2_awsize), .awburst(axi2_awburst),
    .wvalid(axi2_wvalid), .wready(axi2_wready), .wdata(axi2_wdata), .wstrb(axi2_wstrb), .wlast(axi2_wlast),
    .bvalid(axi2_bvalid), .bready(axi2_bready), .bid(axi2_bid), .bresp(axi2_bresp),
    .arvalid(axi2_arvalid), .arready(axi2_arready), .arid(axi2_arid), .araddr(axi2_araddr), .arlen(axi2_arlen),
    .arsize(axi2_arsize), .arburst(axi2_arburst),
    .rvalid(axi2_rvalid), .rready(axi2_rready), .rid(axi2_rid), .rdata(axi2_rdata), .rresp(axi2_rresp), .rlast(axi2_rlast)
  );

  zvc_tb_slice #(.SLICE(3)) u_agent3 (
    .clk(clk_core), .rst_n(rst_core_n),
    .st_valid(npu3_st_valid), .st_ready(npu3_st_ready), .st_line(npu3_st_line), .st_data(npu3_st_data), .st_last(npu3_st_last),
    .ldreq_valid(npu3_ldreq_valid), .ldreq_ready(npu3_ldreq_ready), .ldreq_line(npu3_ldreq_line),
    .ld_valid(npu3_ld_valid), .ld_ready(npu3_ld_ready), .ld_line(npu3_ld_line), .ld_data(npu3_ld_data), .ld_last(npu3_ld_last),
    .awvalid(axi3_awvalid), .awready(axi3_awready), .awid(axi3_awid), .awaddr(axi3_awaddr), .awlen(axi3_awlen),
    .awsize(axi3_awsize), .awburst(axi3_awburst),
    .wvalid(axi3_wvalid), .wready(axi3_wready), .wdata(axi3_wdata), .wstrb(axi3_wstrb), .wlast(axi3_wlast),
    .bvalid(axi3_bvalid), .bready(axi3_bready), .bid(axi3_bid), .bresp(axi3_bresp),
    .arvalid(axi3_arvalid), .arready(axi3_arready), .arid(axi3_arid), .araddr(axi3_araddr), .arlen(axi3_arlen),
    .arsize(axi3_arsize), .arburst(axi3_arburst),
    .rvalid(axi3_rvalid), .rready(axi3_rready), .rid(axi3_rid), .rdata(axi3_rdata), .rresp(axi3_rresp), .rlast(axi3_rlast)
  );

  // DESIGN
  zvc_top dut (.*);

  // REGISTER MAP
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_BIST_FAIL = 8'h08;
  localparam bit [7:0] REG_AXI_ERR = 8'h0C;
  localparam bit [7:0] REG_TABLE_INDEX = 8'h50;
  localparam bit [7:0] REG_TABLE_DATA = 8'h54;
  localparam bit [31:0] TABLE_CLEAR = 32'h100;
  localparam bit [31:0] BIST_START = 32'h200;
  localparam bit [31:0] BIST_DONE = 32'h400;

  function automatic bit [7:0] reg_base_lo(int slice);
    return 8'(8'h10 + 8 * slice);
  endfunction

  function automatic bit [7:0] reg_base_hi(int slice);
    return 8'(8'h14 + 8 * slice);
  endfunction

  function automatic bit [7:0] reg_store_lines(int slice);
    return 8'(8'h30 + 4 * slice);
  endfunction

  function automatic bit [7:0] reg_load_lines(int slice);
    return 8'(8'h40 + 4 * slice);
  endfunction

  // RUN STATE
  string        test_name;
  random_source stimulus;
  int           core_cycle = 0;
  addr_t        bases [SLICES];
  int           register_ack_cycle;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // CLOCK GENERATION
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    while (clocks_on) begin
      #(low) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // clk_cfg starts at an odd offset so that its edges drift against clk_core
  initial begin
    #(3.137);
    while (clocks_on) begin
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b0;
    end
  end

  // REGISTER PORT DRIVER
  // The driver acts 1 ns after each clk_cfg edge, so the design samples settled pins and
  // the driver sees the outputs of the edge just passed.
  task automatic cfg_step();
    @(posedge clk_cfg);
    #(1.0);
  endtask

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] value, output bit done);
    int waited;
    done = 1'b0;
    value = '0;
    cfg_step();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      cfg_step();
      waited++;
      if (!rst_cfg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 3000) begin
        fail($sformatf("register access to %h not acknowledged", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    register_ack_cycle = core_cycle;
    reg_req = 1'b0;
    do begin
      cfg_step();
      waited++;
      if (!rst_cfg_n || waited > 3000) begin
        return;
      end
    end while (reg_ack !== 1'b0);
    reg_addr = 8'(stimulus.next());
    reg_wdata = stimulus.next();
    reg_write = 1'(stimulus.next());
    done = 1'b1;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit        done;
    register_access(1'b1, address, data, value, done);
    if (!done) begin
      fail($sformatf("write of register %h did not complete", address));
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    bit done;
    register_access(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of register %h did not complete", address));
    end
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // REGISTER PORT MONITOR
  int          cfg_edges_since_fall = 0;
  int          cfg_edges_since_rise = 0;
  bit          cfg_reset_taken = 1'b0;
  bit          cfg_reset_cleared = 1'b0;
  bit          request_open = 1'b0;
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_since_rise = 0;
      cfg_edges_since_fall++;
      if (cfg_edges_since_fall == 2) begin
        cfg_reset_taken = 1'b1;
      end
      cfg_reset_cleared = cfg_edges_since_fall >= 3;
      // reg_ack is low from the edge that takes the reset, reg_rdata one edge later
      if ((cfg_edges_since_fall >= 3 && reg_ack !== 1'b0) || (cfg_edges_since_fall >= 4 && reg_rdata !== '0)) begin
        fail($sformatf("reg_ack %b reg_rdata %h while clk_cfg domain is in reset", reg_ack, reg_rdata));
      end
      request_open = 1'b0;
    end else begin
      cfg_edges_since_fall = 0;
      if (cfg_edges_since_rise < 3) begin
        cfg_edges_since_rise++;
      end
      if (cfg_reset_taken && cfg_edges_since_rise <= 2
          && (reg_ack !== 1'b0 || (cfg_reset_cleared && reg_rdata !== '0))) begin
        fail($sformatf("reg_ack %b reg_rdata %h before clk_cfg reset release", reg_ack, reg_rdata));
      end
      if (cfg_edges_since_rise == 3) begin
        if ($isunknown({reg_ack, reg_rdata})) begin
          fail("reg_ack or reg_rdata unknown");
        end
        if (reg_ack === 1'b1 && ack_before !== 1'b1 && !request_open) begin
          fail("reg_ack rose with no request");
        end
        if (reg_ack === 1'b0 && ack_before === 1'b1 && reg_req) begin
          fail("reg_ack fell while reg_req is high");
        end
        if (reg_rdata !== rdata_before && !(reg_ack === 1'b1 && ack_before !== 1'b1)) begin
          fail($sformatf("reg_rdata changed from %h to %h outside an acknowledge", rdata_before, reg_rdata));
        end
      end
      if (reg_req) begin
        request_open = 1'b1;
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1) begin
        request_open = 1'b0;
      end
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic at_negedge();
    @(negedge clk_core);
  endtask

  function automatic bit all_quiet();
    for (int s = 0; s < SLICES; s++) begin
      if (!stats[s].quiet) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic dump_state();
    report_requested = 1'b1;
    #(0.01);
    report_requested = 1'b0;
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 4) begin
      at_negedge();
      calm = all_quiet() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_slice_drained(int slice, int limit, string what);
    int waited;
    waited = 0;
    while (!stats[slice].drained) begin
      at_negedge();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: slice %0d not drained after %0d cycles", what, slice, limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic arm_watchdog(real microseconds);
    fork
      begin
        #(microseconds * 1000.0);
        $display("BENCH FAIL: watchdog after %0.1f us in test %s", microseconds, test_name);
        dump_state();
        $finish;
      end
    join_none
  endtask

  // STIMULUS
  function automatic void push_store(int slice, int line, line_t data, int gap = 0, int beat_gap = 0);
    store_cmd_t command;
    command.line = line;
    command.data = data;
    command.gap = gap;
    command.beat_gap = beat_gap;
    store_cmds[slice].push_back(command);
  endfunction

  function automatic void push_load(int slice, int line, int gap = 0);
    load_cmd_t command;
    command.line = line;
    command.gap = gap;
    load_cmds[slice].push_back(command);
  endfunction

  // Stores and loads in random order over a few lines, so that they meet on lines often.
  function automatic void random_traffic(int slice, int operations, int first_line, int line_count,
                                         int stride, int max_gap);
    int line;
    for (int i = 0; i < operations; i++) begin
      line = (first_line + stride * stimulus.range(0, line_count - 1)) % LINES;
      if (stimulus.chance(50)) begin
        push_store(slice, line, stimulus.any_line(), stimulus.range(0, max_gap), stimulus.range(0, max_gap / 2));
      end else begin
        push_load(slice, line, stimulus.range(0, max_gap));
      end
    end
  endfunction

  function automatic void set_latency(int slice, int read_min, int read_max, int write_min, int write_max);
    cfg[slice].read_latency_min = read_min;
    cfg[slice].read_latency_max = read_max;
    cfg[slice].write_latency_min = write_min;
    cfg[slice].write_latency_max = write_max;
  endfunction

  function automatic void set_latency_all(int read_min, int read_max, int write_min, int write_max);
    for (int s = 0; s < SLICES; s++) begin
      set_latency(s, read_min, read_max, write_min, write_max);
    end
  endfunction

  // SET-UP
  task automatic program_bases();
    for (int s = 0; s < SLICES; s++) begin
      write_register(reg_base_lo(s), bases[s][31:0]);
      write_register(reg_base_hi(s), 32'(bases[s][39:32]));
      cfg[s].base = bases[s];
    end
  endtask

  // A slice may still take requests until the write is performed, so acceptances are
  // flagged only from its acknowledge on.
  task automatic set_enable(bit [3:0] mask, bit [31:0] extra = 0);
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s]) begin
        cfg[s].no_accept = 1'b0;
      end
    end
    write_register(REG_CTRL, extra | 32'(mask));
    for (int s = 0; s < SLICES; s++) begin
      if (!mask[s]) begin
        cfg[s].no_accept = 1'b1;
      end
    end
  endtask

  task automatic read_table(int slice, int line, output bit [3:0] code);
    bit [31:0] value;
    write_register(REG_TABLE_INDEX, {14'b0, 2'(slice), 3'b0, 13'(line)});
    for (int poll = 0; poll < 20; poll++) begin
      read_register(REG_TABLE_DATA, value);
      if (value[31]) begin
        break;
      end
    end
    if (value[31] !== 1'b1 || value[30:4] !== '0) begin
      fail($sformatf("TABLE_DATA %h for slice %0d line %0d", value, slice, line));
    end
    code = value[3:0];
  endtask

  task automatic check_table(int slice, int line);
    bit [3:0] code;
    read_table(slice, line, code);
    if (code !== table_code[slice][line]) begin
      fail($sformatf("table code of slice %0d line %0d is %h, expected %h", slice, line, code, table_code[slice][line]));
    end
  endtask

  task automatic final_checks(bit [31:0] axi_errors = 0, bit [31:0] bist_fail = 0, bit bist_done = 1'b0);
    wait_quiet(40000, "end of run");
    expect_register(REG_STATUS, 32'hF | (bist_done ? BIST_DONE : 0), "STATUS at the end");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(reg_store_lines(s), stats[s].stores_accepted, $sformatf("STORE_LINES[%0d]", s));
      expect_register(reg_load_lines(s), stats[s].lines_loaded, $sformatf("LOAD_LINES[%0d]", s));
    end
    expect_register(REG_AXI_ERR, axi_errors, "AXI_ERR at the end");
    expect_register(REG_BIST_FAIL, bist_fail, "BIST_FAIL at the end");
  endtask

  // WORKLOAD
  localparam int WORKLOAD_LINES = 2400;
  localparam int WORKLOAD_WARMUP = 500;
  localparam int WORKLOAD_WINDOW = 3500;

  task automatic run_workload();
    int   start;
    int   opening [2*SLICES];
    int   closing [2*SLICES];
    real  rate;
    real  lowest;

    set_latency_all(40, 90, 10, 40);
    program_bases();
    for (int s = 0; s < SLICES; s++) begin
      start = stimulus.range(0, LINES - 1);
      for (int i = 0; i < WORKLOAD_LINES; i++) begin
        push_store(s, (start + i) % LINES, stimulus.dense_line(40));
        push_load(s, (start + LINES - 1024 + i) % LINES);
      end
    end
    set_enable(4'hF);

    wait_cycles(WORKLOAD_WARMUP);
    for (int s = 0; s < SLICES; s++) begin
      opening[2*s] = stats[s].lines_stored;
      opening[2*s+1] = stats[s].lines_loaded;
    end
    wait_cycles(WORKLOAD_WINDOW);
    for (int s = 0; s < SLICES; s++) begin
      closing[2*s] = stats[s].lines_stored;
      closing[2*s+1] = stats[s].lines_loaded;
    end
    lowest = 1.0e9;
    for (int i = 0; i < 2 * SLICES; i++) begin
      rate = (closing[i] - opening[i]) * 1000.0 / WORKLOAD_WINDOW;
      $display("slice %0d %s %0.1f lines per kcycle, reads answered within %0d cycles",
               i / 2, (i % 2 == 1) ? "loads " : "stores", rate, stats[i / 2].max_read_latency);
      if (rate < lowest) begin
        lowest = rate;
      end
    end

    final_checks();
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE lines_per_kcycle %0.1f", $floor(lowest * 10.0) / 10.0);

    // The memory latencies stay inside the ones that the full rate must cover.
    if (lowest < 0.995 * 1000.0 * LANES / VALUES) begin
      fail($sformatf("lowest stream moves %0.1f lines per kcycle, below 99.5%% of %0.1f",
                     lowest, 1000.0 * LANES / VALUES));
    end
  endtask

  // LOAD LATENCY
  task automatic run_latency();
    int sizes [6] = '{1, 20, 40, 60, 64, 0};
    int latencies [11] = '{1, 2, 3, 4, 5, 6, 9, 17, 33, 64, 99};

    program_bases();
    set_enable(4'h1);
    at_negedge();
    foreach (sizes[k]) begin
      push_store(0, 200 + k, stimulus.sparse_line(sizes[k]), 1);
    end
    wait_quiet(2000, "latency stores");

    foreach (latencies[l]) begin
      set_latency(0, latencies[l], latencies[l], 5, 5);
      foreach (sizes[k]) begin
        at_negedge();
        push_load(0, 200 + k);
        wait_quiet(2000, "latency load");
      end
    end

    final_checks();
    if (stats[0].loads_timed < 5 * $size(latencies)) begin
      fail($sformatf("only %0d loads were timed", stats[0].loads_timed));
    end
    $display("FIGURE load_latency_cycles %0d", stats[0].max_load_latency);
    if (stats[0].max_load_latency > 11) begin
      fail($sformatf("load latency %0d cycles exceeds 11", stats[0].max_load_latency));
    end
  endtask

  // LINE FORMATS
  localparam int MAX_CASES = 64;

  task automatic run_formats();
    line_t     vectors [3*MAX_CASES+1];
    int        cases;
    int        slice;
    int        line;
    encoding_t encoding;
    line_t     mask;
    line_t     expected;
    line_t     stored;

    $readmemh("tests/cases/formats.hex", vectors);
    cases = int'(vectors[0]);
    if (cases < 20 || cases > MAX_CASES) begin
      fail($sformatf("tests/cases/formats.hex holds %0d cases", cases));
      return;
    end
    program_bases();
    set_enable(4'hF);

    // the bench's own encoder must agree with the model's vectors
    for (int i = 0; i < cases; i++) begin
      encoding = encode(vectors[3*i+1]);
      for (int b = 0; b < LINE_BYTES; b++) begin
        mask[8*b +: 8] = {8{vectors[3*i+3][8+b]}};
      end
      if (encoding.code != vectors[3*i+3][3:0] || encoding.image != vectors[3*i+2]
          || {beat_strobe(encoding.sectors, 1), beat_strobe(encoding.sectors, 0)} != vectors[3*i+3][135:8]) begin
        fail($sformatf("format case %0d: bench encoder disagrees with the model", i));
      end
    end

    at_negedge();
    for (int i = 0; i < cases; i++) begin
      push_store(i % SLICES, 1000 + 37 * i, vectors[3*i+1], i % 3, i % 2);
    end
    wait_quiet(5000, "format stores");

    // memory image: strobed bytes from the model, the rest untouched
    for (int i = 0; i < cases; i++) begin
      slice = i % SLICES;
      line = 1000 + 37 * i;
      for (int b = 0; b < LINE_BYTES; b++) begin
        mask[8*b +: 8] = {8{vectors[3*i+3][8+b]}};
      end
      expected = (vectors[3*i+2] & mask)
                 | ({raw_beat(line_address(slice, line) + 64), raw_beat(line_address(slice, line))} & ~mask);
      stored = memory_line(slice, line);
      if (stored != expected) begin
        fail($sformatf("format case %0d: memory image of slice %0d line %0d differs from the model", i, slice, line));
      end
    end

    at_negedge();
    for (int i = 0; i < cases; i++) begin
      push_load(i % SLICES, 1000 + 37 * i, i % 2);
    end
    wait_quiet(5000, "format loads");

    for (int i = 0; i < cases; i += 3) begin
      check_table(i % SLICES, 1000 + 37 * i);
    end
    final_checks();
  endtask

  // MODEL COUNTEREXAMPLES
  // Lines 40 and 48 of slice 0 share word 0 of bank 0, line 168 is word 1 of that bank and
  // line 41 is in bank 1.
  function automatic line_t line_with_code(int code);
    case (code)
      1: return stimulus.sparse_line(10);
      2: return stimulus.sparse_line(20);
      3: return stimulus.sparse_line(36);
      4: return stimulus.sparse_line(52);
      CODE_ZERO: return '0;
      default: return stimulus.sparse_line(64);
    endcase
  endfunction

  task automatic settle_line(int line, line_t data);
    at_negedge();
    push_store(0, line, data);
    wait_quiet(3000, $sformatf("store of line %0d", line));
  endtask

  task automatic expect_idle(bit [3:0] expected, string what);
    bit [31:0] value;
    read_register(REG_STATUS, value);
    if (value[3:0] !== expected) begin
      fail($sformatf("%s: STATUS.IDLE %h, expected %h", what, value[3:0], expected));
    end
  endtask

  typedef enum {NO_WRITE, CLEAR, DISABLE} control_write_t;

  // X1 of line 40 is read for a long time, store S of a new line waits behind it and
  // loads X2 to X4 follow. The control write, if any, is made while S waits.
  task automatic store_behind_load(int read_latency, control_write_t action, string what);
    bit [31:0] value;
    int        request_cycle;
    int        loads_before;
    int        inits_before;

    settle_line(40, line_with_code(2));
    set_latency(0, read_latency, read_latency, 5, 5);
    loads_before = stats[0].loads_accepted;
    inits_before = stats[0].inits_seen;
    at_negedge();
    push_load(0, 40);
    push_store(0, 40, line_with_code(3), 2);
    for (int i = 0; i < 3; i++) begin
      push_load(0, 40, 3);
    end
    if (action == NO_WRITE) begin
      wait_quiet(3000, what);
      return;
    end

    while (stats[0].loads_accepted < loads_before + 2) begin
      at_negedge();
    end
    if (action == DISABLE) begin
      set_enable(4'hE);
      expect_idle(4'hE, $sformatf("%s, S waiting", what));
      wait_slice_drained(0, 3000, what);
      expect_idle(4'hF, $sformatf("%s, S released", what));
      set_enable(4'hF);
      wait_quiet(3000, what);
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      cfg[s].init_expected = 1'b1;
    end
    write_register(REG_CTRL, 32'hF | TABLE_CLEAR);

    // X3 is taken only after the clear has run
    for (int poll = 0; poll < 100; poll++) begin
      request_cycle = core_cycle;
      read_register(REG_CTRL, value);
      if (!value[8]) begin
        break;
      end
      if (stats[0].loads_accepted > loads_before + 2 && stats[0].load_accept_cycle > 0
          && stats[0].load_accept_cycle <= request_cycle) begin
        fail($sformatf("%s: load taken in cycle %0d, while the clear read pending at %0d",
                       what, stats[0].load_accept_cycle, request_cycle));
      end
    end
    if (value !== 32'hF) begin
      fail($sformatf("%s: CTRL %h after the clear", what, value));
    end
    wait_quiet(3000, what);
    if (stats[0].inits_seen != inits_before + 1) begin
      fail($sformatf("%s: loads after the clear were not held back for the initialization", what));
    end
    check_table(0, 40);
  endtask

  task automatic run_model_cases();
    line_t zero_line;
    int    lines_before;
    int    opening [SLICES];
    int    progress [SLICES];
    int    slowest;
    int    fastest;
    int    low_bits;
    int    line;
    int    busy_bank;

    zero_line = '0;
    set_enable(4'hF);

    // store waiting behind a load
    store_behind_load(50, NO_WRITE, "store behind a held read");

    // load right behind a RAW store, then behind a ZERO store
    set_latency(0, 20, 20, 5, 5);
    settle_line(40, line_with_code(2));
    at_negedge();
    push_store(0, 40, line_with_code(0));
    push_load(0, 40, 2);
    wait_quiet(3000, "load behind a RAW store");
    at_negedge();
    push_store(0, 40, zero_line);
    push_load(0, 40, 2);
    wait_quiet(3000, "load behind a ZERO store");

    // store and load in one cycle, then store, load, store on a slow write
    settle_line(40, line_with_code(2));
    at_negedge();
    push_load(0, 40);
    push_store(0, 40, zero_line);
    push_load(0, 40, 6);
    wait_quiet(3000, "ZERO store and load together");
    set_latency(0, 20, 20, 40, 40);
    at_negedge();
    push_store(0, 40, stimulus.sparse_line(60));
    push_load(0, 40, 2);
    push_store(0, 40, stimulus.sparse_line(5), 3);
    wait_quiet(3000, "store, load, store");

    // ZERO store alone, then between two written stores
    set_latency(0, 20, 20, 5, 5);
    lines_before = stats[0].stores_accepted;
    at_negedge();
    push_store(0, 40, zero_line);
    wait_quiet(3000, "ZERO store alone");
    expect_register(reg_store_lines(0), lines_before + 1, "STORE_LINES after a ZERO store");
    expect_idle(4'hF, "ZERO store alone");
    at_negedge();
    push_load(0, 40);
    push_store(0, 41, line_with_code(3));
    push_store(0, 40, zero_line);
    push_store(0, 42, line_with_code(1));
    push_load(0, 41, 8);
    push_load(0, 40);
    push_load(0, 42);
    wait_quiet(3000, "ZERO store between written stores");

    // write response long after the table update
    set_latency(0, 20, 20, 60, 60);
    at_negedge();
    push_store(0, 40, stimulus.sparse_line(10));
    push_load(0, 40, 2);
    wait_quiet(3000, "late write response");

    // table clear, then a disable, while a store waits behind a load
    store_behind_load(200, CLEAR, "clear while a store waits");
    store_behind_load(200, DISABLE, "disable while a store waits");

    // stores of two lines of one word, back to back
    set_latency(0, 20, 20, 1, 1);
    at_negedge();
    push_store(0, 40, line_with_code(2));
    push_store(0, 48, line_with_code(3));
    push_load(0, 40, 6);
    push_load(0, 48);
    wait_quiet(3000, "two updates of one word");
    check_table(0, 40);
    check_table(0, 48);
    at_negedge();
    push_store(0, 40, zero_line);
    push_load(0, 40, 2);
    wait_quiet(3000, "lookup right after the acknowledgement");

    // updates of one word queued behind a busy bank
    // Slice 0 stores every line of twelve words of bank 0 while the other slices load the
    // bank in bursts, so its updates wait in the queue and are issued back to back after
    // each burst. Every line is stored once, so a lost update is not written over later.
    set_latency_all(10, 30, 5, 10);
    at_negedge();
    for (int s = 1; s < SLICES; s++) begin
      for (int i = 0; i < 120; i++) begin
        push_store(s, 8 * i + (BANKS - 2 * s), stimulus.any_line(), (i % 12 == 0) ? 60 : 0);
        push_load(s, 8 * i + (BANKS - 2 * s) + 1024, (i % 12 == 0) ? 60 : 0);
      end
    end
    for (int word = 0; word < 12; word++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        push_store(0, 128 * word + 8 * nibble, line_with_code(1 + (nibble + word) % 4));
      end
    end
    wait_quiet(6000, "updates of one word at a busy bank");
    at_negedge();
    for (int word = 0; word < 12; word++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        push_load(0, 128 * word + 8 * nibble);
      end
    end
    wait_quiet(3000, "loads of the queued words");
    check_table(0, 40);
    check_table(0, 48);

    // all eight ports on bank 0, no slice starved
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 300; i++) begin
        push_store(s, 2048 + 8 * i + (BANKS - 2 * s) % BANKS, stimulus.any_line());
        push_load(s, 5120 + 8 * i + (BANKS - 2 * s) % BANKS);
      end
    end
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      opening[s] = stats[s].lines_stored + stats[s].lines_loaded;
    end
    wait_cycles(1000);
    slowest = 1 << 30;
    fastest = 0;
    for (int s = 0; s < SLICES; s++) begin
      progress[s] = stats[s].lines_stored + stats[s].lines_loaded - opening[s];
      slowest = (progress[s] < slowest) ? progress[s] : slowest;
      fastest = (progress[s] > fastest) ? progress[s] : fastest;
    end
    $display("lines moved on bank 0 in 1000 cycles: %0d %0d %0d %0d", progress[0], progress[1], progress[2], progress[3]);
    if (2 * slowest < fastest) begin
      fail($sformatf("bank 0 shared unfairly: %0d to %0d lines in 1000 cycles", slowest, fastest));
    end
    wait_quiet(20000, "every port on bank 0");

    // every bank in turn from all slices, loads behind the stores
    // Each slice's update queue fills with lines of one bank and turns over several times, so
    // every pair of its entries meets on each bank.
    set_latency_all(10, 20, 1, 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      at_negedge();
      for (int s = 0; s < SLICES; s++) begin
        low_bits = (bank - 2 * s + 2 * BANKS) % BANKS;
        for (int i = 0; i < 16; i++) begin
          line = 4608 + 8 * (16 * bank + i) + low_bits;
          push_store(s, line, stimulus.any_line());
          push_load(s, line, (i == 0) ? 40 : 3);
        end
      end
      wait_quiet(4000, $sformatf("stores and loads on bank %0d", bank));
    end

    // acknowledgement from a free bank while slice 1's updates wait at a busy one
    // Three updates wait behind the other slices' traffic, then one goes to the free bank. The
    // load of the third store's line comes while its update waits, and must not be taken before
    // the update is written, or it reads the line as RAW.
    for (int bank = 0; bank < BANKS; bank++) begin
      busy_bank = (bank + 4) % BANKS;
      at_negedge();
      for (int s = 0; s < SLICES; s++) begin
        if (s != 1) begin
          low_bits = (busy_bank - 2 * s + 2 * BANKS) % BANKS;
          for (int i = 0; i < 24; i++) begin
            push_store(s, 5632 + 8 * i + low_bits, stimulus.any_line());
            push_load(s, 3584 + 8 * i + low_bits);
          end
        end
      end
      low_bits = (busy_bank - 2 + 2 * BANKS) % BANKS;
      for (int i = 0; i < 3; i++) begin
        push_store(1, 6144 + 64 * bank + 8 * i + low_bits, stimulus.sparse_line(20), (i == 0) ? 40 : 0);
      end
      push_store(1, 6144 + 64 * bank + 24 + (bank - 2 + 2 * BANKS) % BANKS, stimulus.any_line());
      push_load(1, 6144 + 64 * bank + 16 + low_bits, 60);
      wait_quiet(4000, $sformatf("acknowledgement from bank %0d", bank));
    end

    // lookups placed against the write-back of an update
    set_latency_all(20, 20, 1, 1);
    settle_line(48, line_with_code(3));
    settle_line(168, line_with_code(1));
    for (int offset = 0; offset < 32; offset++) begin
      at_negedge();
      push_store(0, 40, line_with_code(1 + offset % 4));
      push_load(0, (offset % 2 == 1) ? 168 : 48, offset / 2);
      wait_quiet(3000, "lookup against a write-back");
    end
    check_table(0, 40);
    check_table(0, 48);
    check_table(0, 168);
    set_latency_all(20, 60, 5, 30);
  endtask

  // ORDERING HAZARDS
  task automatic hazard_round(int slice, int line, line_t first, line_t second);
    // store, then load in the next cycle
    at_negedge();
    push_store(slice, line, first);
    push_load(slice, line, 1);
    wait_quiet(3000, "store then load");

    // load and store in one cycle
    at_negedge();
    push_load(slice, line);
    push_store(slice, line, second);
    wait_quiet(3000, "load and store together");

    // store, load, store
    at_negedge();
    push_store(slice, line, first);
    push_store(slice, line, second);
    push_load(slice, line, 1);
    wait_quiet(3000, "store, load, store");

    // load, load, store
    at_negedge();
    push_load(slice, line);
    push_load(slice, line);
    push_store(slice, line, first, 2);
    wait_quiet(3000, "load, load, store");

    // store, store, then load
    at_negedge();
    push_store(slice, line, second);
    push_store(slice, line, first);
    push_load(slice, line, 4);
    wait_quiet(3000, "store, store, load");
  endtask

  task automatic run_hazards();
    line_t zero_line;
    int    bank;
    int    word;
    int    low_bits;
    int    line;

    zero_line = '0;
    set_latency_all(20, 60, 5, 30);
    program_bases();
    run_model_cases();

    // each pair of formats on its own line of slice 0
    hazard_round(0, 40, stimulus.dense_line(0), stimulus.sparse_line(3));
    hazard_round(0, 41, stimulus.sparse_line(55), zero_line);
    hazard_round(0, 42, zero_line, stimulus.sparse_line(20));
    hazard_round(0, 43, stimulus.sparse_line(12), stimulus.dense_line(10));

    // load in flight, store waiting, more loads presented behind it
    set_latency(0, 200, 220, 5, 30);
    at_negedge();
    push_store(0, 50, stimulus.sparse_line(30));
    wait_quiet(3000, "store before the long load");
    at_negedge();
    push_load(0, 50);
    push_store(0, 50, stimulus.sparse_line(50), 3);
    push_load(0, 50, 6);
    for (int i = 0; i < 6; i++) begin
      push_load(0, 50);
    end
    wait_quiet(6000, "store behind a long load");

    // ZERO store alone, then with a load right behind it
    set_latency(0, 20, 60, 5, 30);
    at_negedge();
    push_store(0, 60, zero_line);
    wait_quiet(3000, "ZERO store");
    at_negedge();
    push_load(0, 60);
    push_store(0, 61, zero_line);
    push_load(0, 61, 2);
    wait_quiet(3000, "load after ZERO store");

    // ZERO store between two written stores, with loads in between and long write responses
    set_latency(0, 20, 60, 120, 160);
    at_negedge();
    push_store(0, 62, stimulus.dense_line(0));
    push_store(0, 62, zero_line);
    push_store(0, 62, stimulus.sparse_line(7));
    push_load(0, 62, 1);
    push_load(0, 62, 1);
    push_load(0, 62, 1);
    push_load(0, 62, 8);
    wait_quiet(6000, "ZERO store between written stores");

    // hazards waiting on long write responses while other lines stream
    set_latency(0, 20, 60, 250, 300);
    at_negedge();
    push_store(0, 70, stimulus.sparse_line(40));
    push_load(0, 70, 1);
    push_store(0, 70, stimulus.dense_line(0));
    push_load(0, 70);
    for (int i = 0; i < 16; i++) begin
      push_store(0, 80 + i, stimulus.any_line());
    end
    wait_quiet(8000, "hazards on long write responses");

    // all slices on lines of one bank, mostly one word each
    set_latency_all(10, 60, 5, 40);
    bank = stimulus.range(0, BANKS - 1);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      low_bits = (bank - 2 * s + 2 * BANKS) % BANKS;
      word = stimulus.range(0, 63);
      random_traffic(s, 220, (word << 7) | low_bits, 16, 8, 2);
      random_traffic(s, 60, low_bits, 8, 8 * 131, 2);
    end
    wait_quiet(20000, "one bank from every slice");

    for (int s = 0; s < SLICES; s++) begin
      low_bits = (bank - 2 * s + 2 * BANKS) % BANKS;
      for (int i = 0; i < LINES; i += 8) begin
        if (table_code[s][i + low_bits] != CODE_RAW) begin
          check_table(s, i + low_bits);
          break;
        end
      end
    end

    // a load right behind a store at every depth of the store tracker
    set_latency_all(20, 40, 150, 150);
    for (int depth = 0; depth < TRACKER_ENTRIES; depth++) begin
      at_negedge();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < depth; i++) begin
          push_store(s, 6000 + i, stimulus.sparse_line(20));
        end
        push_store(s, 6100 + depth, stimulus.any_line());
        push_load(s, 6100 + depth, 4 * depth + 4);
      end
      wait_quiet(3000, "load behind a store in the tracker");
    end

    // loads right behind stores that alternate between a busy bank and free ones
    set_latency_all(10, 20, 1, 2);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      low_bits = (BANKS - 2 * s) % BANKS;
      for (int i = 0; i < 80; i++) begin
        line = 7500 + 8 * (i / 2) + ((i % 2 == 0) ? low_bits : (low_bits + 1 + i % 7) % BANKS);
        push_store(s, line, stimulus.any_line());
        push_load(s, line, 1);
      end
    end
    wait_quiet(20000, "loads behind stores at a busy bank");

    $display("slice 0 ordering cases: %0d same-cycle pairs, %0d requests behind an open one of their line",
             stats[0].same_cycle_pairs, stats[0].waits_on_line);
    final_checks();
  endtask

  // CORE RESET
  task automatic run_reset_core();
    int        stored_lines [SLICES][$];
    int        release_cycle;

    set_latency_all(30, 90, 20, 40);
    program_bases();
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 200; i++) begin
        push_store(s, 3000 + i, stimulus.any_line());
        push_load(s, 2900 + i);
      end
    end
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 200 && stored_lines[s].size() < 4; i++) begin
        if (table_code[s][3000 + i] != CODE_RAW) begin
          stored_lines[s].push_back(3000 + i);
        end
      end
    end

    // the pin falls between edges with reads and writes outstanding
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    fork
      begin
        // a register access that is pending across the reset
        wait_cycles(5);
        write_register(reg_base_lo(1), bases[1][31:0]);
      end
      begin
        wait_cycles(40);
        #(period_ns * 0.6);
        rst_core_n = 1'b1;
        release_cycle = core_cycle + 2;
      end
    join
    if (register_ack_cycle < release_cycle + INIT_CYCLES) begin
      fail($sformatf("register write acknowledged at cycle %0d, before the table initialization after release at %0d",
                     register_ack_cycle, release_cycle));
    end

    // the table reads RAW, the registers are back at their reset values
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < stored_lines[s].size(); i++) begin
        check_table(s, stored_lines[s][i]);
      end
    end
    expect_register(reg_base_lo(1), bases[1][31:0], "BASE_LO[1] written across the core reset");
    expect_register(REG_CTRL, 0, "CTRL after the core reset");
    expect_register(reg_store_lines(0), 0, "STORE_LINES[0] after the core reset");

    // requests wait at the pins and are taken as soon as the slices are enabled
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < stored_lines[s].size(); i++) begin
        push_load(s, stored_lines[s][i]);
      end
      random_traffic(s, 80, 3000, 24, 1, 1);
    end
    program_bases();
    set_enable(4'hF);
    final_checks();
  endtask

  // CONFIGURATION RESET
  task automatic run_reset_cfg();
    bit [31:0] value;
    bit        done;

    set_latency_all(30, 90, 10, 40);
    program_bases();
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, 300, 500 * (s + 1), 40, 1, 1);
    end
    write_register(REG_TABLE_INDEX, 32'h0001_0123);
    expect_register(REG_TABLE_INDEX, 32'h0001_0123, "TABLE_INDEX during traffic");

    // the pin falls between clk_cfg edges while a write waits for its acknowledge
    fork
      register_access(1'b1, REG_TABLE_INDEX, 32'h0002_0456, value, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_cfg);
        #(3.3);
        rst_cfg_n = 1'b0;
      end
    join
    repeat (5) @(posedge clk_cfg);
    #(6.1);
    rst_cfg_n = 1'b1;

    // an access that starts in the first cycle after the release
    @(posedge clk_cfg);
    expect_register(reg_base_lo(2), bases[2][31:0], "BASE_LO[2] after clk_cfg reset");
    expect_register(REG_CTRL, 32'hF, "CTRL after clk_cfg reset");
    write_register(REG_TABLE_INDEX, 32'h0002_0456);
    expect_register(REG_TABLE_INDEX, 32'h0002_0456, "TABLE_INDEX repeated after clk_cfg reset");
    expect_register(REG_AXI_ERR, 0, "AXI_ERR after clk_cfg reset");
    final_checks();
  endtask

  // REGISTER PORT ACROSS A CORE RESET
  localparam int ACK_EDGES = 3;
  localparam int HOLD_EDGES = 25;
  localparam int ACK_TIMEOUT_EDGES = 200;
  localparam int ACK_FALL_EDGES = 60;
  localparam int QUIET_EDGES = 8;

  task automatic write_across_reset(int delay, bit [31:0] value);
    int    release_cycle;
    string what;

    what = $sformatf("BASE_LO[1] written from %0d cycles into a core reset", delay);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    fork
      begin
        wait_cycles(delay);
        write_register(reg_base_lo(1), value);
      end
      begin
        wait_cycles(30);
        #(period_ns * 0.3);
        rst_core_n = 1'b1;
        release_cycle = core_cycle + 2;
      end
    join
    if (register_ack_cycle < release_cycle + INIT_CYCLES) begin
      fail($sformatf("%s: acknowledged at cycle %0d, before the initialization after release at %0d ended",
                     what, register_ack_cycle, release_cycle));
    end
    expect_register(reg_base_lo(1), value, what);
  endtask

  // offset counts clk_core cycles from the clk_cfg edge that should raise reg_ack. With
  // switch_pins the requester moves the pins to a write of BASE_LO[2] once it sees reg_ack, as
  // the protocol allows, and that write must never be performed.
  task automatic read_across_reset(int offset, bit switch_pins);
    bit [31:0] index;
    bit [31:0] first_data;
    bit [31:0] held_data;
    int        edges;
    int        ack_edge;
    bit        ack_high;
    bit        ack_fell;
    bit        ack_rose;
    bit        data_moved;
    string     what;

    what = $sformatf("read of TABLE_INDEX%s, core reset %0d cycles from reg_ack",
                     switch_pins ? " with the pins then on a write" : "", offset);
    index = {14'b0, 2'(stimulus.next()), 3'b0, 13'(stimulus.next())};
    write_register(REG_TABLE_INDEX, index);

    ack_edge = 0;
    ack_high = 1'b0;
    ack_fell = 1'b0;
    data_moved = 1'b0;
    first_data = '0;
    held_data = '0;
    fork
      begin
        cfg_step();
        reg_write = 1'b0;
        reg_addr = REG_TABLE_INDEX;
        reg_wdata = stimulus.next();
        reg_req = 1'b1;
        cfg_step();
        for (edges = 1; ack_edge == 0 ? edges <= ACK_TIMEOUT_EDGES : edges <= ack_edge + HOLD_EDGES; edges++) begin
          cfg_step();
          if (reg_ack === 1'b1 && !ack_high) begin
            held_data = reg_rdata;
            if (ack_edge == 0) begin
              ack_edge = edges;
              first_data = reg_rdata;
              if (switch_pins) begin
                reg_write = 1'b1;
                reg_addr = reg_base_lo(2);
                reg_wdata = 32'hDEAD_0000;
              end
            end
          end else if (reg_ack === 1'b1 && reg_rdata !== held_data) begin
            data_moved = 1'b1;
          end else if (reg_ack !== 1'b1 && ack_high) begin
            ack_fell = 1'b1;
          end
          ack_high = reg_ack === 1'b1;
        end
        reg_req = 1'b0;
      end
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_cfg);
        #(ACK_EDGES * CFG_PERIOD_NS + offset * period_ns);
        @(posedge clk_core);
        #(period_ns * 0.3);
        rst_core_n = 1'b0;
        wait_cycles(5);
        rst_core_n = 1'b1;
      end
    join

    // reg_req low, pins left as they are
    // The watch lasts at least QUIET_EDGES, so that an access performed as reg_req fell is
    // acknowledged before BASE_LO[2] is read.
    ack_rose = 1'b0;
    for (edges = 0; edges < QUIET_EDGES || (reg_ack === 1'b1 && edges < ACK_FALL_EDGES); edges++) begin
      cfg_step();
      if (reg_ack === 1'b1 && !ack_high) begin
        ack_rose = 1'b1;
        held_data = reg_rdata;
      end else if (reg_ack === 1'b1 && reg_rdata !== held_data) begin
        data_moved = 1'b1;
      end
      ack_high = reg_ack === 1'b1;
    end

    if (ack_edge == 0) begin
      fail($sformatf("%s: reg_ack not seen within %0d edges of clk_cfg", what, ACK_TIMEOUT_EDGES));
    end else if (offset >= 0 && ack_edge != ACK_EDGES) begin
      fail($sformatf("%s: reg_ack rose after edge %0d of clk_cfg, expected %0d", what, ack_edge, ACK_EDGES));
    end
    if (ack_edge != 0 && first_data !== index && (offset >= 0 || first_data !== 0)) begin
      fail($sformatf("%s: TABLE_INDEX read %h, expected %h", what, first_data, index));
    end
    if (ack_fell) begin
      fail($sformatf("%s: reg_ack fell while reg_req was high", what));
    end
    if (data_moved) begin
      fail($sformatf("%s: reg_rdata changed while reg_ack was high", what));
    end
    if (ack_rose) begin
      fail($sformatf("%s: reg_ack rose after reg_req fell", what));
    end
    if (reg_ack === 1'b1) begin
      fail($sformatf("%s: reg_ack still high %0d edges after reg_req fell", what, ACK_FALL_EDGES));
    end
    if (switch_pins) begin
      expect_register(reg_base_lo(2), 0, $sformatf("%s: BASE_LO[2]", what));
    end
  endtask

  task automatic run_reset_reg_ack();
    int delays [6] = '{2, 12, 60, 140, 220, 250};

    // writes that wait through the reset and the initialization after it
    foreach (delays[i]) begin
      write_across_reset(delays[i], {25'(stimulus.next()) | 25'h1, 7'b0});
    end

    // a held read against a core reset from before its acknowledge to long after it
    for (int offset = -32; offset <= 100; offset += 4) begin
      read_across_reset(offset, 1'b1);
    end
    for (int offset = -32; offset <= 100; offset += 12) begin
      read_across_reset(offset, 1'b0);
    end
    final_checks();
  endtask

  // REGISTERS
  task automatic run_regs();
    bit [7:0]  unmapped [7] = '{8'h58, 8'h5C, 8'h60, 8'h7C, 8'h80, 8'hC4, 8'hFC};
    bit [31:0] value;
    int        stable [SLICES][$];
    int        line;
    int        accepted;

    // reset values
    expect_register(REG_CTRL, 0, "CTRL reset value");
    expect_register(REG_STATUS, 32'hF, "STATUS after reset");
    expect_register(REG_BIST_FAIL, 0, "BIST_FAIL reset value");
    expect_register(REG_AXI_ERR, 0, "AXI_ERR reset value");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(reg_base_lo(s), 0, "BASE_LO reset value");
      expect_register(reg_base_hi(s), 0, "BASE_HI reset value");
      expect_register(reg_store_lines(s), 0, "STORE_LINES reset value");
      expect_register(reg_load_lines(s), 0, "LOAD_LINES reset value");
    end
    expect_register(REG_TABLE_INDEX, 0, "TABLE_INDEX reset value");
    expect_register(REG_TABLE_DATA, 0, "TABLE_DATA reset value");

    // unmapped addresses and ignored address bits
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_register(REG_CTRL, 0, "CTRL after writes to unmapped addresses");
    write_register(8'h13, 32'h1234_5680);
    expect_register(8'h11, 32'h1234_5680, "BASE_LO[0] through address bits 1:0");

    // implemented bits
    for (int s = 0; s < SLICES; s++) begin
      write_register(reg_base_lo(s), 32'hFFFF_FFFF);
      expect_register(reg_base_lo(s), 32'hFFFF_FF80, "BASE_LO width");
      write_register(reg_base_hi(s), 32'hFFFF_FFFF);
      expect_register(reg_base_hi(s), 32'h0000_00FF, "BASE_HI width");
    end
    write_register(REG_CTRL, 32'hFFFF_FCF5);
    expect_register(REG_CTRL, 32'h5, "CTRL without its request bits");
    write_register(REG_CTRL, 0);
    write_register(REG_TABLE_INDEX, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_INDEX, 32'h0003_1FFF, "TABLE_INDEX width");
    check_table(3, 13'h1FFF);

    // read-only and write-one-to-clear registers keep their values
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
    write_register(REG_AXI_ERR, 32'hFFFF_FFFF);
    write_register(REG_TABLE_DATA, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      write_register(reg_store_lines(s), 32'hFFFF_FFFF);
      write_register(reg_load_lines(s), 32'hFFFF_FFFF);
    end
    expect_register(REG_STATUS, 32'hF, "STATUS after a write");
    expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after a write");
    expect_register(REG_AXI_ERR, 0, "AXI_ERR after a write");
    expect_register(REG_TABLE_DATA, 32'h8000_0000, "TABLE_DATA after a write");
    expect_register(reg_store_lines(1), 0, "STORE_LINES after a write");
    expect_register(reg_load_lines(3), 0, "LOAD_LINES after a write");

    // every slice at its own base, counters and codes after the traffic
    program_bases();
    for (int s = 0; s < SLICES; s++) begin
      expect_register(reg_base_lo(s), bases[s][31:0], "BASE_LO");
      expect_register(reg_base_hi(s), 32'(bases[s][39:32]), "BASE_HI");
    end
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, 120, 100 * s, 30, 3, 1);
    end
    wait_quiet(10000, "traffic at programmed bases");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(reg_store_lines(s), stats[s].stores_accepted, "STORE_LINES after traffic");
      expect_register(reg_load_lines(s), stats[s].lines_loaded, "LOAD_LINES after traffic");
      for (int i = 0; i < 30 && stable[s].size() < 3; i++) begin
        if (table_code[s][100 * s + 3 * i] != CODE_RAW) begin
          stable[s].push_back(100 * s + 3 * i);
        end
      end
    end

    // codes of settled lines while other lines are stored and loaded
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 300; i++) begin
        push_store(s, 4000 + i, stimulus.any_line());
        push_load(s, 3900 + i);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < stable[s].size(); i++) begin
        check_table(s, stable[s][i]);
      end
    end

    // half a store held back by the NPU keeps the slice busy, and its second beat is
    // still taken after the slice is disabled
    accepted = stats[1].stores_accepted;
    at_negedge();
    push_store(1, 5300, stimulus.sparse_line(40), 0, 800);
    while (stats[1].stores_accepted == accepted) begin
      at_negedge();
    end
    set_enable(4'hD);
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %h: slice 1 holds the first beat of a store but reads idle", value));
    end
    wait_slice_drained(1, 2000, "second beat after the disable");
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS %h: slice 1 not idle after its last store", value));
    end
    set_enable(4'hF);
    at_negedge();
    push_load(1, 5300);
    wait_quiet(3000, "load of the store taken while disabled");

    // disable slice 1 mid-stream: it finishes its lines and becomes idle
    at_negedge();
    for (int i = 0; i < 200; i++) begin
      push_store(1, 5000 + i, stimulus.dense_line(20));
      push_load(1, 4900 + i);
    end
    wait_cycles(150);
    set_enable(4'hD);
    wait_slice_drained(1, 4000, "disabled slice 1");
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS %h: disabled and drained slice 1 is not idle", value));
    end

    // a disabled slice whose load data the NPU does not take is not idle
    at_negedge();
    cfg[2].ld_ready_pct = 0;
    for (int i = 0; i < 20; i++) begin
      push_load(2, 4900 + i);
    end
    while (stats[2].loads_accepted - stats[2].lines_loaded < 4) begin
      at_negedge();
    end
    set_enable(4'h9);
    wait_cycles(300);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("STATUS %h: slice 2 holds load data but reads idle", value));
    end
    cfg[2].ld_ready_pct = 100;
    wait_slice_drained(2, 4000, "disabled slice 2");
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("STATUS %h: slice 2 drained but not idle", value));
    end
    set_enable(4'hF);
    wait_quiet(20000, "traffic after re-enable");

    // new bases and a table clear, then traffic at the new addresses
    set_enable(4'h0);
    for (int s = 0; s < SLICES; s++) begin
      bases[s] = bases[s] + addr_t'(40'h1_0000_0000) + addr_t'(s * 128 * 4096);
      cfg[s].init_expected = 1'b1;
    end
    program_bases();
    set_enable(4'hF, TABLE_CLEAR);
    for (int poll = 0; poll < 50; poll++) begin
      read_register(REG_CTRL, value);
      if (!value[8]) begin
        break;
      end
    end
    if (value !== 32'hF) begin
      fail($sformatf("CTRL %h after the table clear", value));
    end
    expect_register(REG_STATUS, 32'hF, "STATUS after the table clear");
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, 100, 100 * s, 30, 3, 1);
    end
    wait_quiet(10000, "traffic after the table clear");
    for (int s = 0; s < SLICES; s++) begin
      if (stats[s].inits_seen != 1) begin
        fail($sformatf("slice %0d: no gap in acceptance for the table clear", s));
      end
      line = stable[s].size() > 0 ? stable[s][0] : 0;
      check_table(s, line);
    end
    final_checks();
  endtask

  // BIST
  task automatic run_bist_once(bit [31:0] enable, bit expect_done_cleared);
    bit [31:0] control;
    bit [31:0] status;
    bit        busy_seen;
    bit        repeated;

    for (int s = 0; s < SLICES; s++) begin
      cfg[s].init_expected = 1'b1;
    end
    write_register(REG_CTRL, BIST_START | enable);
    busy_seen = 1'b0;
    repeated = 1'b0;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(REG_CTRL, control);
      if (!control[9]) begin
        break;
      end
      read_register(REG_STATUS, status);
      if (status[9]) begin
        busy_seen = 1'b1;
        if (expect_done_cleared && status[10]) begin
          fail($sformatf("STATUS %h: BIST_DONE still set while BIST runs", status));
        end
        if (!repeated) begin
          // a second request while BIST runs is ignored
          write_register(REG_CTRL, BIST_START | enable);
          repeated = 1'b1;
        end
      end
    end
    if (control !== enable) begin
      fail($sformatf("CTRL %h after BIST", control));
    end
    if (!busy_seen) begin
      fail("STATUS never showed BIST_BUSY while CTRL.BIST_START read 1");
    end
    read_register(REG_STATUS, status);
    if (status[10:8] !== 3'b100) begin
      fail($sformatf("STATUS %h after BIST", status));
    end
  endtask

  task automatic run_bist();
    int start;
    int snapshot [SLICES][$];

    set_latency_all(30, 90, 10, 40);
    program_bases();
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      start = 1000 * s + 17;
      for (int i = 0; i < 900; i++) begin
        push_store(s, start + i, stimulus.any_line());
        push_load(s, (i < 300) ? start + 4000 + i : start + i - 300);
      end
    end
    wait_cycles(800);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 300 && snapshot[s].size() < 3; i++) begin
        if (table_code[s][1000 * s + 17 + i] != CODE_RAW) begin
          snapshot[s].push_back(1000 * s + 17 + i);
        end
      end
    end

    // BIST requested while every slice is busy
    run_bist_once(32'hF, 1'b0);
    expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after BIST");
    wait_quiet(20000, "traffic around BIST");
    for (int s = 0; s < SLICES; s++) begin
      if (stats[s].inits_seen != 1) begin
        fail($sformatf("slice %0d: no gap in acceptance around BIST", s));
      end
      for (int i = 0; i < snapshot[s].size(); i++) begin
        check_table(s, snapshot[s][i]);
      end
    end

    // a second BIST on an idle block clears BIST_DONE while it runs
    run_bist_once(32'hF, 1'b1);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, 60, 1000 * s + 17, 40, 1, 1);
    end
    final_checks(0, 0, 1'b1);
  endtask

  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_bist_fault();
    string     fault;
    bit [31:0] expected;
    bit [31:0] status;
    bit [31:0] control;
    int        line;

    // The memory models fault every instance whose path contains the pattern, so
    // 1.u_macro, for example, takes bank 1 and sector macro 1 of every slice.
    expected = 0;
    void'($value$plusargs("ram_fault=%s", fault));
    for (int b = 0; b < BANKS; b++) begin
      expected[b] = contains($sformatf("u_table.u_bank%0d.u_macro", b), fault);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        expected[8 + 4*s + k] = contains($sformatf("u_slice%0d.u_rob.u_sector%0d.u_macro", s, k), fault);
      end
    end
    if (expected == 0) begin
      fail($sformatf("+ram_fault=%s names no bank, slice or sector macro", fault));
      return;
    end

    write_register(REG_CTRL, BIST_START);
    for (int poll = 0; poll < 400; poll++) begin
      read_register(REG_CTRL, control);
      if (!control[9]) begin
        break;
      end
    end
    read_register(REG_STATUS, status);
    if (status[10:8] !== 3'b100) begin
      fail($sformatf("STATUS %h after BIST", status));
    end
    expect_register(REG_BIST_FAIL, expected, $sformatf("BIST_FAIL with +ram_fault=%s", fault));

    // the slices and banks without a fault still work
    program_bases();
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      if (expected[8 + 4*s +: 4] == 0) begin
        for (int i = 0; i < 40; i++) begin
          line = 16 * i + s;
          if (!expected[bank_of(s, line)]) begin
            push_store(s, line, stimulus.any_line(), 1);
            push_load(s, line, 3);
          end
        end
      end
    end
    final_checks(0, expected, 1'b1);
  endtask

  // CLEAR AND BIST AT THE END OF AN INITIALIZATION
  // March C- makes ten accesses to each of 256 addresses, then drains for ten cycles.
  localparam int MARCH_CYCLES = 10 * BANK_WORDS + 10;

  function automatic bit [31:0] operation_bit(bit bist);
    return bist ? BIST_START : TABLE_CLEAR;
  endfunction

  function automatic string operation_name(bit bist);
    return bist ? "BIST" : "clear";
  endfunction

  // A second write that waited for the initialization is performed as it ends, with no
  // operation pending or running, so its operation must start. Up to four clk_cfg cycles pass
  // between a performed access and the requester seeing reg_ack, hence the slack.
  task automatic operation_at_init_end(bit first_bist, bit second_bist, int delay, inout int met,
                                       inout bit bist_ran);
    bit [31:0] control;
    bit [31:0] status;
    int        first_ack;
    int        start;
    int        second_ack;
    int        cleared_ack;
    int        reopen;
    int        slack;
    int        accepted [SLICES];
    bit        waited;
    bit        bit_seen;
    bit        busy_seen;
    string     what;

    what = $sformatf("%s, then %s %0d cycles after its acknowledge", operation_name(first_bist),
                     operation_name(second_bist), delay);
    slack = int'(4 * CFG_PERIOD_NS / period_ns);
    for (int s = 0; s < SLICES; s++) begin
      cfg[s].init_expected = 1'b1;
      accepted[s] = stats[s].loads_accepted;
    end
    write_register(REG_CTRL, 32'hF | operation_bit(first_bist));
    first_ack = register_ack_cycle;
    bist_ran |= first_bist;

    // one load a slice waits at its port through both operations
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      push_load(s, stimulus.range(0, LINES - 1));
    end

    wait_cycles(first_ack + delay - core_cycle);
    start = core_cycle;
    write_register(REG_CTRL, 32'hF | operation_bit(second_bist));
    second_ack = register_ack_cycle;

    // an access that is not held back completes within five clk_cfg cycles of the call
    waited = second_ack - start > int'(6 * CFG_PERIOD_NS / period_ns);

    bit_seen = 1'b0;
    busy_seen = 1'b0;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(REG_CTRL, control);
      if (control[9:8] == 2'b00) begin
        break;
      end
      bit_seen |= control[second_bist ? 9 : 8];
      read_register(REG_STATUS, status);
      busy_seen |= status[9];
    end
    cleared_ack = register_ack_cycle;
    wait_quiet(3000, what);
    if (control[9:8] != 2'b00) begin
      fail($sformatf("%s: CTRL %h, still busy after 100 polls", what, control));
      return;
    end

    if (waited) begin
      met++;
      if (second_bist && !busy_seen) begin
        fail($sformatf("%s: the write waited for the initialization and BIST never ran (CTRL.BIST_START %s)",
                       what, bit_seen ? "read 1" : "never read 1"));
        return;
      end
      if (!second_bist && !bit_seen && cleared_ack - second_ack < INIT_CYCLES - slack) begin
        fail($sformatf("%s: the write waited for the initialization and no second clear ran (CTRL.TABLE_CLEAR read 0 %0d cycles after the acknowledge)",
                       what, cleared_ack - second_ack));
        return;
      end
      reopen = second_ack + INIT_CYCLES - slack;
    end else begin
      reopen = first_ack + INIT_CYCLES - slack;
    end
    bist_ran |= busy_seen;

    // the ports stay closed through the last initialization
    for (int s = 0; s < SLICES; s++) begin
      if (stats[s].loads_accepted != accepted[s] + 1) begin
        fail($sformatf("%s: slice %0d took %0d loads, expected 1", what, s, stats[s].loads_accepted - accepted[s]));
      end else if (stats[s].load_accept_cycle < reopen) begin
        fail($sformatf("%s: slice %0d took its load at cycle %0d, before the initialization ended (not before %0d)",
                       what, s, stats[s].load_accept_cycle, reopen));
      end
    end
    expect_register(REG_CTRL, 32'hF, what);
    expect_register(REG_STATUS, 32'hF | (bist_ran ? BIST_DONE : 0), what);
    expect_register(REG_BIST_FAIL, 0, what);
  endtask

  task automatic run_op_after_init();
    int clear_delays [5] = '{0, 60, 120, 180, 240};
    int bist_delays [4] = '{20, 60, 140, 220};
    int march_delays [2] = '{40, 180};
    int met [4];
    bit bist_ran;

    set_latency_all(20, 40, 5, 10);
    program_bases();
    set_enable(4'hF);
    bist_ran = 1'b0;
    met = '{0, 0, 0, 0};

    // second request during the initialization of a clear
    foreach (bist_delays[i]) begin
      operation_at_init_end(1'b0, 1'b1, bist_delays[i], met[1], bist_ran);
    end
    foreach (clear_delays[i]) begin
      operation_at_init_end(1'b0, 1'b0, clear_delays[i], met[0], bist_ran);
    end

    // second request during the initialization that ends BIST
    foreach (march_delays[i]) begin
      operation_at_init_end(1'b1, 1'b1, MARCH_CYCLES + march_delays[i], met[3], bist_ran);
    end
    foreach (march_delays[i]) begin
      operation_at_init_end(1'b1, 1'b0, MARCH_CYCLES + march_delays[i], met[2], bist_ran);
    end

    // met is indexed by {first is BIST, second is BIST}
    $display("second writes that waited for an initialization: %0d clear-clear, %0d clear-BIST, %0d BIST-clear, %0d BIST-BIST",
             met[0], met[1], met[2], met[3]);
    foreach (met[pair]) begin
      if (met[pair] == 0) begin
        fail($sformatf("no %s request waited for the initialization that ends %s",
                       operation_name(pair[0]), operation_name(pair[1])));
      end
    end
    final_checks(0, 0, bist_ran);
  endtask

  // AXI ERROR RESPONSES
  task automatic axi_error_phase(int operations, bit [31:0] expected_min, string what);
    bit [31:0] expected;
    int        writes_before [SLICES];
    int        reads_before [SLICES];
    for (int s = 0; s < SLICES; s++) begin
      writes_before[s] = stats[s].write_errors;
      reads_before[s] = stats[s].read_errors;
    end
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, operations, 700 * s + 3, 20, 1, 1);
    end
    wait_quiet(20000, what);
    expected = 0;
    for (int s = 0; s < SLICES; s++) begin
      expected[s] = stats[s].write_errors != writes_before[s];
      expected[8 + s] = stats[s].read_errors != reads_before[s];
    end
    if ((expected & expected_min) != expected_min) begin
      fail($sformatf("%s: the memory model sent too few error responses (%h)", what, expected));
    end
    expect_register(REG_AXI_ERR, expected, what);
  endtask

  task automatic run_axi_err();
    set_latency_all(10, 60, 5, 30);
    program_bases();
    set_enable(4'hF);

    // write errors of slice 1
    cfg[1].bresp_error_pct = 30;
    axi_error_phase(120, 32'h002, "write errors of slice 1");
    write_register(REG_AXI_ERR, 32'h0000_0000);
    write_register(REG_AXI_ERR, 32'h0000_0401);
    expect_register(REG_AXI_ERR, 32'h002, "AXI_ERR after clearing other bits");
    write_register(REG_AXI_ERR, 32'h002);
    expect_register(REG_AXI_ERR, 0, "AXI_ERR after clearing bit 1");

    // read errors of slice 2
    cfg[1].bresp_error_pct = 0;
    cfg[2].rresp_error_pct = 30;
    axi_error_phase(120, 32'h400, "read errors of slice 2");
    write_register(REG_AXI_ERR, 32'h400);
    expect_register(REG_AXI_ERR, 0, "AXI_ERR after clearing bit 10");

    // both kinds on every slice, cleared in two steps
    for (int s = 0; s < SLICES; s++) begin
      cfg[s].bresp_error_pct = 15;
      cfg[s].rresp_error_pct = 15;
    end
    axi_error_phase(160, 32'hF0F, "errors on every slice");
    write_register(REG_AXI_ERR, 32'h00F);
    expect_register(REG_AXI_ERR, 32'hF00, "AXI_ERR after clearing the write bits");
    write_register(REG_AXI_ERR, 32'hF00);
    for (int s = 0; s < SLICES; s++) begin
      cfg[s].bresp_error_pct = 0;
      cfg[s].rresp_error_pct = 0;
    end
    final_checks();
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    for (int s = 0; s < SLICES; s++) begin
      set_latency(s, 150, 300, 60, 200);
      cfg[s].read_jitter = 40;
      cfg[s].awready_pct = 60;
      cfg[s].wready_pct = 55;
      cfg[s].arready_pct = 60;
      cfg[s].rvalid_pct = 70;
      cfg[s].bvalid_pct = 60;
      cfg[s].ld_ready_pct = 50;
    end
    program_bases();
    set_enable(4'hF);
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      random_traffic(s, 260, 2000 + 300 * s, 64, 1, 4);
    end
    wait_quiet(60000, "traffic under back-pressure");

    // streams of distinct lines keep many reads in flight
    at_negedge();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 150; i++) begin
        push_store(s, 6000 + i, stimulus.any_line(), stimulus.range(0, 2), stimulus.range(0, 1));
        push_load(s, (i < 60) ? 2000 + 300 * s + i : 6000 + i - 60, stimulus.range(0, 1));
      end
    end
    wait_quiet(60000, "streams under back-pressure");
    for (int s = 0; s < SLICES; s++) begin
      cfg[s].ld_ready_pct = 100;
    end
    final_checks();
  endtask

  // SCAN SHIFT
  // A zero delay is left out because Verilator then misses the clock edge that follows it.
  task automatic scan_clock(int index, real phase, int periods);
    if (phase > 0.0) begin
      #(phase);
    end
    repeat (periods) begin
      case (index)
        0: scan_clk_top = 1'b1;
        1: scan_clk_s0 = 1'b1;
        2: scan_clk_s1 = 1'b1;
        3: scan_clk_s2 = 1'b1;
        default: scan_clk_s3 = 1'b1;
      endcase
      #(2.0);
      case (index)
        0: scan_clk_top = 1'b0;
        1: scan_clk_s0 = 1'b0;
        2: scan_clk_s1 = 1'b0;
        3: scan_clk_s2 = 1'b0;
        default: scan_clk_s3 = 1'b0;
      endcase
      #(2.0);
    end
  endtask

  task automatic scan_pulse(int index);
    #(4.0);
    scan_clock(index, 0.0, 1);
    #(4.0);
  endtask

  function automatic bit [7:0] slice_handshakes(int slice);
    case (slice)
      0: return {npu0_st_ready, npu0_ldreq_ready, npu0_ld_valid, axi0_awvalid, axi0_wvalid, axi0_bready, axi0_arvalid, axi0_rready};
      1: return {npu1_st_ready, npu1_ldreq_ready, npu1_ld_valid, axi1_awvalid, axi1_wvalid, axi1_bready, axi1_arvalid, axi1_rready};
      2: return {npu2_st_ready, npu2_ldreq_ready, npu2_ld_valid, axi2_awvalid, axi2_wvalid, axi2_bready, axi2_arvalid, axi2_rready};
      default: return {npu3_st_ready, npu3_ldreq_ready, npu3_ld_valid, axi3_awvalid, axi3_wvalid, axi3_bready, axi3_arvalid, axi3_rready};
    endcase
  endfunction

  task automatic run_shift();
    localparam int PERIODS = 400;
    logic [4:0] stitched;   // level 0 is the top, level s+1 slice s
    logic [5*SCAN_CHAINS-1:0] seen_low;

    expect_register(REG_STATUS, 32'hF, "STATUS before scan");

    // slices enabled and a read held at its acknowledge, so that a reset shows
    program_bases();
    set_enable(4'hF);
    cfg_step();
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    reg_req = 1'b1;
    for (int wait_edges = 0; wait_edges < 20 && reg_ack !== 1'b1; wait_edges++) begin
      cfg_step();
    end
    wait_cycles(4);
    clocks_on = 1'b0;
    #(20.0);
    scan_mode = 1'b1;
    #(4.0);
    scan_en = 1'b1;
    #(4.0);

    // SHIFT
    // RTL ties every scan_out low, while a stitched level shows its old flop values there,
    // inverted once per flop. A level with any high scan_out bit has lost its state.
    stitched = '0;
    seen_low = '0;
    fork
      scan_clock(0, 0.0, PERIODS);
      scan_clock(1, 0.8, PERIODS);
      scan_clock(2, 1.6, PERIODS);
      scan_clock(3, 2.4, PERIODS);
      scan_clock(4, 3.2, PERIODS);
      begin
        #(0.4);
        for (int p = 0; p < PERIODS; p++) begin
          scan_in = 40'({stimulus.next(), stimulus.next()});
          if (p > 4 && $isunknown({scan_out, reg_ack, npu0_st_ready, npu1_st_ready, npu2_st_ready, npu3_st_ready,
                                   npu0_ld_valid, npu1_ld_valid, npu2_ld_valid, npu3_ld_valid,
                                   axi0_awvalid, axi1_awvalid, axi2_awvalid, axi3_awvalid,
                                   axi0_arvalid, axi1_arvalid, axi2_arvalid, axi3_arvalid})) begin
            fail($sformatf("unknown output in scan shift period %0d", p));
          end
          seen_low |= ~scan_out;
          for (int level = 0; level < 5; level++) begin
            if (scan_out[SCAN_CHAINS*level +: SCAN_CHAINS] !== '0) begin
              stitched[level] = 1'b1;
            end
          end
          #(4.0);
        end
      end
    join
    #(4.0);
    scan_en = 1'b0;
    #(4.0);
    $display("scan levels with stitched chains %b", stitched);

    // A live chain alternates wherever its flops agree, so a scan_out bit that stays
    // high for the whole shift is stuck.
    if (~seen_low !== '0) begin
      fail($sformatf("scan_out %h high through the whole shift", ~seen_low));
    end

    // STATE BEFORE THE RESET
    // Only a level without chains still holds the read and the enabled slices. A slice also
    // needs an unstitched top, since it keeps clocking through the shift on the top's outputs.
    if (!stitched[0] && (reg_ack !== 1'b1 || reg_rdata === '0)) begin
      fail($sformatf("reg_ack %b reg_rdata %h before the reset in scan mode", reg_ack, reg_rdata));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!stitched[0] && !stitched[s + 1] && slice_handshakes(s)[7:6] !== 2'b11) begin
        fail($sformatf("slice %0d handshakes %b before the reset in scan mode", s, slice_handshakes(s)));
      end
    end

    // RESET IN SCAN MODE
    // The reset pins bypass the synchronizers, so the reset is taken at the first capture
    // pulse. reg_ack is low from that edge and reg_rdata clears one edge later.
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_pulse(0);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b after the first reset pulse of scan_clk_top", reg_ack));
    end
    scan_pulse(0);
    if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
      fail($sformatf("reg_ack %b reg_rdata %h after reset pulses of scan_clk_top", reg_ack, reg_rdata));
    end
    for (int s = 0; s < SLICES; s++) begin
      scan_pulse(s + 1);
      scan_pulse(s + 1);
      if (slice_handshakes(s) !== '0) begin
        fail($sformatf("slice %0d handshake outputs %b after reset pulses of its scan clock", s, slice_handshakes(s)));
      end
    end
    reg_req = 1'b0;
    scan_mode = 1'b0;
  endtask

  // RUN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    stimulus = new(64'(seed) * 64'h5851_f42d_4c95_7f2d + 64'(test_name.len()));
    bases = '{40'h12_3456_7880, 40'h45_6000_0000, 40'h8a_bcde_f000, 40'hf0_0000_0100};
    for (int s = 0; s < SLICES; s++) begin
      cfg[s] = '{default: 0};
      stats[s] = '{default: 0};
      set_latency(s, 20, 60, 5, 30);
      cfg[s].awready_pct = 100;
      cfg[s].wready_pct = 100;
      cfg[s].arready_pct = 100;
      cfg[s].rvalid_pct = 100;
      cfg[s].bvalid_pct = 100;
      cfg[s].ld_ready_pct = 100;
    end

    case (test_name)
      "workload": arm_watchdog(40.0);
      "backpressure", "hazards", "regs", "reset_reg_ack", "op_after_init": arm_watchdog(60.0);
      "reset_core": arm_watchdog(85.0);
      "bist": arm_watchdog(100.0);
      default: arm_watchdog(25.0);
    endcase

    // both resets from time 0, released between edges
    #(13.3);
    rst_core_n = 1'b1;
    #(31.9);
    rst_cfg_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "formats": run_formats();
      "hazards": run_hazards();
      // Sign-off allows twelve bench runs, so the register port's reset test follows the core
      // reset test, and the operations written at the end of an initialization follow BIST.
      "reset_core": begin
        run_reset_core();
        run_reset_reg_ack();
      end
      "reset_cfg": run_reset_cfg();
      "reset_reg_ack": run_reset_reg_ack();
      "regs": run_regs();
      "bist": begin
        run_bist();
        run_op_after_init();
      end
      "bist_fault": run_bist_fault();
      "op_after_init": run_op_after_init();
      "axi_err": run_axi_err();
      "backpressure": run_backpressure();
      "shift": run_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d stores, %0d loads, %0d write errors, %0d read errors, %0d reads overtaking, %0d interleaved",
               s, stats[s].stores_accepted, stats[s].lines_loaded, stats[s].write_errors, stats[s].read_errors,
               stats[s].reads_overtaking, stats[s].reads_interleaved);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
