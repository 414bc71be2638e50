module zvc_tb_slice
  import zvc_pkg::*;
  import zvc_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // NPU STREAMS
  output logic                  st_valid,
  input  logic                  st_ready,
  output logic [LINE_W-1:0]     st_line,
  output logic [DATA_W-1:0]     st_data,
  output logic                  st_last,
  output logic                  ldreq_valid,
  input  logic                  ldreq_ready,
  output logic [LINE_W-1:0]     ldreq_line,
  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic [LINE_W-1:0]     ld_line,
  input  logic [DATA_W-1:0]     ld_data,
  input  logic                  ld_last,

  // AXI4 SUBORDINATE
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [AXI_ADDR_W-1:0] awaddr,
  input  logic [AXI_LEN_W-1:0]  awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [DATA_W-1:0]     wdata,
  input  logic [STRB_W-1:0]     wstrb,
  input  logic                  wlast,
  output logic                  bvalid,
  input  logic                  bready,
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,
  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [AXI_LEN_W-1:0]  arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [DATA_W-1:0]     rdata,
  output logic [1:0]            rresp,
  output logic                  rlast
);

  // RECORDS
  typedef struct {
    int        line;
    line_t     data;
    encoding_t encoding;
    bit        complete;            // second beat taken
    bit        released;            // write response returned, or nothing to write
  } store_t;

  typedef struct {
    int    serial;
    int    line;
    int    source;                  // store that supplies the data, -1 for memory
    line_t memory_data;
    bit    read_issued;
    bit    read_done;
    int    beats;
    int    first_r_cycle;
  } load_t;

  typedef struct {
    int    store;
    int    line;
    addr_t address;
    int    len;
  } write_burst_t;

  typedef struct {
    beat_t data;
    strb_t strobe;
    bit    last;
  } write_beat_t;

  typedef struct {
    int                   store;
    int                   line;
    addr_t                address;
    int                   beats;
    bit [1:0][DATA_W-1:0] data;
    bit [1:0][STRB_W-1:0] strobe;
    int                   due;
  } response_t;

  typedef struct {
    int                   serial;
    int                   line;
    bit [AXI_ID_W-1:0]    id;
    int                   len;
    bit [1:0][DATA_W-1:0] data;
    int                   next_beat;
    int                   due;
    int                   first_cycle;
    int                   issue_cycle;
  } read_burst_t;

  typedef enum int {IDLE, GAP, FIRST, GAP2, SECOND} phase_t;

  // SCOREBOARD STATE
  random_source random;
  store_t       stores [$];           // by store number since the last core reset
  load_t        loads [$];            // in request order
  int           writes_wanted [$];    // complete stores that still owe an AW
  write_burst_t write_bursts [$];
  write_beat_t  write_beats [$];
  response_t    responses [$];
  read_burst_t  read_bursts [$];
  int           last_store [LINES];
  int           writes_open [LINES];
  int           reads_open [LINES];
  bit           id_busy [ROB_SLOTS];
  int           cycle = 0;
  int           load_serial;
  int           last_accept_cycle;
  int           accepted_load_line;
  int           write_beat_index;
  bit [1:0][DATA_W-1:0] burst_data;
  bit [1:0][STRB_W-1:0] burst_strobe;
  int           read_choice;
  bit [31:0]    noise;

  // RESET TRACKING
  int           edges_since_fall = 0;
  int           edges_since_rise = 0;
  bit           reset_taken = 1'b0;

  // NPU DRIVER STATE
  phase_t       store_phase;
  store_cmd_t   store_cmd;
  int           store_wait;
  int           store_record;
  phase_t       load_phase;
  load_cmd_t    load_cmd;
  int           load_wait;

  // STALLED OUTPUTS
  bit                                   ld_held;
  bit                                   aw_held;
  bit                                   w_held;
  bit                                   ar_held;
  logic [LINE_W+DATA_W:0]               ld_payload;
  logic [AXI_ID_W+AXI_ADDR_W+AXI_LEN_W+4:0] aw_payload;
  logic [DATA_W+STRB_W:0]               w_payload;
  logic [AXI_ID_W+AXI_ADDR_W+AXI_LEN_W+4:0] ar_payload;

  initial begin
    random = new(64'(SLICE + 1) * 64'h1000_0001);
    st_valid = 1'b0;
    st_line = '0;
    st_data = '0;
    st_last = 1'b0;
    ldreq_valid = 1'b0;
    ldreq_line = '0;
    ld_ready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // RESET OF THE MODEL
  function automatic void clear_table();
    for (int line = 0; line < LINES; line++) begin
      last_store[line] = -1;
      table_code[SLICE][line] = CODE_RAW;
    end
  endfunction

  function automatic void reset_model();
    stores.delete();
    loads.delete();
    writes_wanted.delete();
    write_bursts.delete();
    write_beats.delete();
    responses.delete();
    read_bursts.delete();
    store_cmds[SLICE].delete();
    load_cmds[SLICE].delete();
    clear_table();
    for (int line = 0; line < LINES; line++) begin
      writes_open[line] = 0;
      reads_open[line] = 0;
    end
    for (int id = 0; id < ROB_SLOTS; id++) begin
      id_busy[id] = 1'b0;
    end
    load_serial = 0;
    last_accept_cycle = cycle;
    write_beat_index = 0;
    read_choice = -1;
    store_phase = IDLE;
    load_phase = IDLE;
    ld_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    cfg[SLICE].init_expected = 1'b0;
    stats[SLICE].stores_accepted = 0;
    stats[SLICE].loads_accepted = 0;
    stats[SLICE].lines_stored = 0;
    stats[SLICE].lines_loaded = 0;
  endfunction

  // ACCEPTANCE
  // A table clear or BIST drains the slice and keeps its ports closed for more than the
  // 256 cycles of initialization, so the first acceptance after such a gap sees RAW codes.
  function automatic void note_acceptance(string kind, int line);
    if (cfg[SLICE].no_accept) begin
      fail($sformatf("slice %0d: %s of line %0d accepted while the slice is disabled", SLICE, kind, line));
    end
    if (cfg[SLICE].init_expected && cycle - last_accept_cycle > INIT_CYCLES) begin
      clear_table();
      cfg[SLICE].init_expected = 1'b0;
      stats[SLICE].inits_seen++;
    end
    last_accept_cycle = cycle;
  endfunction

  function automatic bit line_open(int line);
    if (last_store[line] >= 0 && !stores[last_store[line]].released) begin
      return 1'b1;
    end
    foreach (loads[i]) begin
      if (loads[i].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void accept_load(int line);
    load_t record;
    note_acceptance("load", line);
    if (line_open(line)) begin
      stats[SLICE].waits_on_line++;
    end
    record.serial = load_serial;
    record.line = line;
    record.source = last_store[line];
    record.memory_data = (record.source < 0) ? memory_line(SLICE, line) : '0;
    record.read_issued = 1'b0;
    record.read_done = 1'b0;
    record.beats = 0;
    record.first_r_cycle = 0;
    loads.push_back(record);
    load_serial++;
    accepted_load_line = line;
    stats[SLICE].loads_accepted++;
    stats[SLICE].load_accept_cycle = cycle;
  endfunction

  function automatic void accept_store(int line, beat_t first);
    store_t record;
    note_acceptance("store", line);
    if (accepted_load_line == line) begin
      stats[SLICE].same_cycle_pairs++;
    end else if (line_open(line)) begin
      stats[SLICE].waits_on_line++;
    end
    record.line = line;
    record.data = {{DATA_W{1'b0}}, first};
    record.encoding = '0;
    record.complete = 1'b0;
    record.released = 1'b0;
    stores.push_back(record);
    store_record = stores.size() - 1;
    last_store[line] = store_record;
    stats[SLICE].stores_accepted++;
    stats[SLICE].store_accept_cycle = cycle;
  endfunction

  function automatic void complete_store(beat_t second);
    int line;
    line = stores[store_record].line;
    stores[store_record].data[LINE_BITS-1:DATA_W] = second;
    stores[store_record].encoding = encode(stores[store_record].data);
    stores[store_record].complete = 1'b1;
    table_code[SLICE][line] = stores[store_record].encoding.code;
    if (stores[store_record].encoding.code == CODE_ZERO) begin
      stores[store_record].released = 1'b1;
    end else begin
      writes_wanted.push_back(store_record);
    end
    stats[SLICE].lines_stored++;
  endfunction

  // LOAD DATA
  function automatic void deliver_beat();
    load_t     head;
    line_t     expected;
    bit [3:0]  code;
    beat_t     difference;
    int        lane;
    if (loads.size() == 0) begin
      fail($sformatf("slice %0d: load data beat (line %0d) with no load outstanding", SLICE, ld_line));
      return;
    end
    head = loads[0];
    if (head.source >= 0) begin
      if (!stores[head.source].complete) begin
        fail($sformatf("slice %0d line %0d: load delivered before its store's second beat", SLICE, head.line));
      end
      expected = stores[head.source].data;
      code = stores[head.source].encoding.code;
    end else begin
      expected = head.memory_data;
      code = CODE_RAW;
    end
    if (code != CODE_ZERO && !head.read_done) begin
      fail($sformatf("slice %0d line %0d: load delivered before its read returned", SLICE, head.line));
    end
    if (ld_last !== 1'(head.beats) || ld_line !== LINE_W'(head.line)) begin
      fail($sformatf("slice %0d: load beat line %0d last %b, expected line %0d beat %0d",
                     SLICE, ld_line, ld_last, head.line, head.beats));
    end
    if (ld_data !== expected[DATA_W*head.beats +: DATA_W]) begin
      difference = ld_data ^ expected[DATA_W*head.beats +: DATA_W];
      lane = 0;
      while (lane < HALF_VALUES - 1 && difference[16*lane +: 16] == 0) begin
        lane++;
      end
      fail($sformatf("slice %0d line %0d beat %0d: data differs, value %0d is %h, expected %h (source %s, code %h)",
                     SLICE, head.line, head.beats, 32*head.beats + lane, ld_data[16*lane +: 16],
                     expected[DATA_W*head.beats + 16*lane +: 16],
                     (head.source >= 0) ? "store" : "memory", code));
    end
    if (head.beats == 0 && head.read_done) begin
      stats[SLICE].loads_timed++;
      if (cycle - head.first_r_cycle > stats[SLICE].max_load_latency) begin
        stats[SLICE].max_load_latency = cycle - head.first_r_cycle;
      end
    end
    if (head.beats == 1) begin
      loads.pop_front();
      stats[SLICE].lines_loaded++;
    end else begin
      loads[0].beats = 1;
    end
  endfunction

  // WRITE CHANNELS
  function automatic int line_of(logic [AXI_ADDR_W-1:0] address, string channel);
    addr_t offset;
    offset = addr_t'(address) - cfg[SLICE].base;
    if ($isunknown(address) || offset[6:0] != 0 || offset >= addr_t'(LINES * LINE_BYTES)) begin
      fail($sformatf("slice %0d: %s address %h is not a line of base %h", SLICE, channel, address, cfg[SLICE].base));
      return -1;
    end
    return int'(offset >> 7);
  endfunction

  function automatic void accept_aw();
    int line;
    int index;
    int store;
    int length;
    line = line_of(awaddr, "AW");
    index = -1;
    foreach (writes_wanted[i]) begin
      if (index < 0 && stores[writes_wanted[i]].line == line) begin
        index = i;
      end
    end
    store = -1;
    if (index < 0) begin
      fail($sformatf("slice %0d: AW to line %0d, which has no store waiting to be written", SLICE, line));
    end else begin
      store = writes_wanted[index];
      writes_wanted.delete(index);
      length = (stores[store].encoding.sectors > 2) ? 1 : 0;
      if (awid !== '0 || awsize !== AXI_SIZE_64B || awburst !== AXI_BURST_INCR || awlen !== AXI_LEN_W'(length)) begin
        fail($sformatf("slice %0d line %0d: AW id %0d size %0d burst %0d len %0d, expected len %0d",
                       SLICE, line, awid, awsize, awburst, awlen, length));
      end
      if (writes_open[line] != 0) begin
        fail($sformatf("slice %0d line %0d: second write of the line in flight", SLICE, line));
      end
      if (reads_open[line] != 0) begin
        fail($sformatf("slice %0d line %0d: write issued while a read of the line is open", SLICE, line));
      end
    end
    if (line >= 0) begin
      writes_open[line]++;
    end
    write_bursts.push_back('{store, line, addr_t'(awaddr), (awlen > 1) ? 1 : int'(awlen)});
  endfunction

  function automatic void match_writes();
    write_burst_t burst;
    write_beat_t  beat;
    encoding_t    encoding;
    strb_t        strobe;
    beat_t        expected;
    beat_t        difference;
    int           position;
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      burst = write_bursts[0];
      beat = write_beats.pop_front();
      if (burst.store >= 0) begin
        encoding = stores[burst.store].encoding;
        strobe = beat_strobe(encoding.sectors, write_beat_index);
        expected = encoding.image[DATA_W*write_beat_index +: DATA_W];
        if (beat.strobe != strobe) begin
          fail($sformatf("slice %0d line %0d beat %0d: strobes %h, expected %h (code %h)",
                         SLICE, burst.line, write_beat_index, beat.strobe, strobe, encoding.code));
        end
        difference = (beat.data ^ expected) & byte_mask(strobe);
        if (difference != 0) begin
          position = 0;
          while (position < STRB_W - 1 && difference[8*position +: 8] == 0) begin
            position++;
          end
          fail($sformatf("slice %0d line %0d beat %0d: written byte %0d is %h, expected %h (code %h)",
                         SLICE, burst.line, write_beat_index, 64*write_beat_index + position,
                         beat.data[8*position +: 8], expected[8*position +: 8], encoding.code));
        end
      end
      if (beat.last != (write_beat_index == burst.len)) begin
        fail($sformatf("slice %0d line %0d: WLAST %b on beat %0d of %0d",
                       SLICE, burst.line, beat.last, write_beat_index, burst.len + 1));
      end
      burst_data[write_beat_index] = beat.data;
      burst_strobe[write_beat_index] = beat.strobe;
      if (write_beat_index == burst.len) begin
        responses.push_back('{burst.store, burst.line, burst.address, burst.len + 1, burst_data, burst_strobe,
                              cycle + random.range(cfg[SLICE].write_latency_min, cfg[SLICE].write_latency_max) - 1});
        write_bursts.pop_front();
        write_beat_index = 0;
      end else begin
        write_beat_index++;
      end
    end
  endfunction

  function automatic void take_response();
    response_t response;
    response = responses.pop_front();
    for (int beat = 0; beat < response.beats; beat++) begin
      memory_write(SLICE, response.address + addr_t'(64 * beat), response.data[beat], response.strobe[beat]);
    end
    if (response.line >= 0) begin
      writes_open[response.line]--;
    end
    if (response.store >= 0) begin
      stores[response.store].released = 1'b1;
    end
    if (bresp != AXI_RESP_OKAY) begin
      stats[SLICE].write_errors++;
    end
  endfunction

  // READ CHANNELS
  function automatic bit read_expected(load_t record);
    if (record.source < 0 || !stores[record.source].complete) begin
      return 1'b1;
    end
    return stores[record.source].encoding.code != CODE_ZERO;
  endfunction

  function automatic void accept_ar();
    read_burst_t burst;
    int          line;
    int          index;
    int          source;
    int          length;
    line = line_of(araddr, "AR");
    index = -1;
    foreach (loads[i]) begin
      if (index < 0 && loads[i].line == line && !loads[i].read_issued && read_expected(loads[i])) begin
        index = i;
      end
    end
    burst.serial = -1;
    if (index < 0) begin
      fail($sformatf("slice %0d: AR to line %0d, which has no load waiting for a read", SLICE, line));
    end else begin
      source = loads[index].source;
      length = 1;
      if (source >= 0) begin
        length = (stores[source].encoding.sectors > 2) ? 1 : 0;
        if (!stores[source].released) begin
          fail($sformatf("slice %0d line %0d: read issued before the store it must return is released", SLICE, line));
        end
      end
      if (arsize !== AXI_SIZE_64B || arburst !== AXI_BURST_INCR || arlen !== AXI_LEN_W'(length)) begin
        fail($sformatf("slice %0d line %0d: AR size %0d burst %0d len %0d, expected len %0d",
                       SLICE, line, arsize, arburst, arlen, length));
      end
      if (reads_open[line] != 0 || writes_open[line] != 0) begin
        fail($sformatf("slice %0d line %0d: read issued while another request of the line is open", SLICE, line));
      end
      loads[index].read_issued = 1'b1;
      burst.serial = loads[index].serial;
    end
    if (id_busy[arid]) begin
      fail($sformatf("slice %0d: ARID %0d issued again before its read returned", SLICE, arid));
    end
    id_busy[arid] = 1'b1;
    if (line >= 0) begin
      reads_open[line]++;
    end
    burst.line = line;
    burst.id = arid;
    burst.len = (arlen > 1) ? 1 : int'(arlen);
    burst.data[0] = memory_read(SLICE, addr_t'(araddr));
    burst.data[1] = memory_read(SLICE, addr_t'(araddr) + 64);
    burst.next_beat = 0;
    burst.due = cycle + random.range(cfg[SLICE].read_latency_min, cfg[SLICE].read_latency_max) - 1;
    burst.first_cycle = 0;
    burst.issue_cycle = cycle;
    read_bursts.push_back(burst);
  endfunction

  function automatic void take_read_beat();
    read_burst_t burst;
    if (rresp != AXI_RESP_OKAY) begin
      stats[SLICE].read_errors++;
    end
    if (read_bursts[read_choice].next_beat == 0) begin
      foreach (read_bursts[i]) begin
        if (read_bursts[i].next_beat > 0) begin
          stats[SLICE].reads_interleaved++;
          break;
        end
      end
      foreach (read_bursts[i]) begin
        if (read_bursts[i].next_beat == 0 && read_bursts[i].issue_cycle < read_bursts[read_choice].issue_cycle) begin
          stats[SLICE].reads_overtaking++;
          break;
        end
      end
      read_bursts[read_choice].first_cycle = cycle;
      if (cycle - read_bursts[read_choice].issue_cycle > stats[SLICE].max_read_latency) begin
        stats[SLICE].max_read_latency = cycle - read_bursts[read_choice].issue_cycle;
      end
    end
    read_bursts[read_choice].next_beat++;
    burst = read_bursts[read_choice];
    if (burst.next_beat > burst.len) begin
      foreach (loads[i]) begin
        if (loads[i].serial == burst.serial) begin
          loads[i].read_done = 1'b1;
          loads[i].first_r_cycle = burst.first_cycle;
        end
      end
      if (burst.line >= 0) begin
        reads_open[burst.line]--;
      end
      id_busy[burst.id] = 1'b0;
      read_bursts.delete(read_choice);
      read_choice = -1;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void expect_quiet_outputs(string when);
    if ({st_ready, ldreq_ready, ld_valid, awvalid, wvalid, bready, arvalid, rready} !== '0) begin
      fail($sformatf("slice %0d: handshake outputs %b %s (st_ready ldreq_ready ld_valid awvalid wvalid bready arvalid rready)",
                     SLICE, {st_ready, ldreq_ready, ld_valid, awvalid, wvalid, bready, arvalid, rready}, when));
    end
  endfunction

  function automatic void check_outputs();
    if ($isunknown({st_ready, ldreq_ready, ld_valid, awvalid, wvalid, bready, arvalid, rready})) begin
      fail($sformatf("slice %0d: unknown handshake output", SLICE));
    end
    if (bready !== 1'b1) begin
      fail($sformatf("slice %0d: bready low outside reset", SLICE));
    end
    if (ld_held && (ld_valid !== 1'b1 || {ld_line, ld_data, ld_last} !== ld_payload)) begin
      fail($sformatf("slice %0d: load beat changed or withdrawn while stalled", SLICE));
    end
    if (aw_held && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_payload)) begin
      fail($sformatf("slice %0d: AW changed or withdrawn while stalled", SLICE));
    end
    if (w_held && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_payload)) begin
      fail($sformatf("slice %0d: W beat changed or withdrawn while stalled", SLICE));
    end
    if (ar_held && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_payload)) begin
      fail($sformatf("slice %0d: AR changed or withdrawn while stalled", SLICE));
    end
    if ((ld_valid === 1'b1 && $isunknown({ld_line, ld_data, ld_last}))
        || (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen, awsize, awburst}))
        || (wvalid === 1'b1 && $isunknown({wdata, wstrb, wlast}))
        || (arvalid === 1'b1 && $isunknown({arid, araddr, arlen, arsize, arburst}))) begin
      fail($sformatf("slice %0d: unknown payload on a valid output", SLICE));
    end
    ld_held = ld_valid === 1'b1 && ld_ready !== 1'b1;
    aw_held = awvalid === 1'b1 && awready !== 1'b1;
    w_held = wvalid === 1'b1 && wready !== 1'b1;
    ar_held = arvalid === 1'b1 && arready !== 1'b1;
    if (ld_held) begin
      ld_payload = {ld_line, ld_data, ld_last};
    end
    if (aw_held) begin
      aw_payload = {awid, awaddr, awlen, awsize, awburst};
    end
    if (w_held) begin
      w_payload = {wdata, wstrb, wlast};
    end
    if (ar_held) begin
      ar_payload = {arid, araddr, arlen, arsize, arburst};
    end
  endfunction

  // HANDSHAKES OF ONE EDGE
  // A load is taken before a store of the same edge, as the ordering rules say. AW and AR
  // are taken before R and B, so a request that overlaps its line's last beat is reported.
  function automatic void observe();
    accepted_load_line = -1;
    if (ldreq_valid && ldreq_ready === 1'b1) begin
      accept_load(load_cmd.line);
    end
    if (st_valid && st_ready === 1'b1) begin
      if (store_phase == FIRST) begin
        accept_store(store_cmd.line, store_cmd.data[DATA_W-1:0]);
      end else begin
        complete_store(store_cmd.data[LINE_BITS-1:DATA_W]);
      end
    end
    if (ld_valid === 1'b1 && ld_ready) begin
      deliver_beat();
    end
    if (awvalid === 1'b1 && awready) begin
      accept_aw();
    end
    if (wvalid === 1'b1 && wready) begin
      write_beats.push_back('{wdata, wstrb, wlast});
    end
    match_writes();
    if (arvalid === 1'b1 && arready) begin
      accept_ar();
    end
    if (rvalid && rready === 1'b1) begin
      take_read_beat();
    end
    if (bvalid && bready === 1'b1) begin
      take_response();
    end
  endfunction

  // NEXT OUTPUTS
  task automatic drive();
    int best;
    int key;

    // store stream
    if (st_valid && st_ready === 1'b1) begin
      store_phase = (store_phase == FIRST) ? GAP2 : IDLE;
      store_wait = store_cmd.beat_gap;
    end
    if (store_phase == IDLE && store_cmds[SLICE].size() > 0) begin
      store_cmd = store_cmds[SLICE].pop_front();
      store_phase = GAP;
      store_wait = store_cmd.gap;
    end
    if (store_phase == GAP || store_phase == GAP2) begin
      if (store_wait == 0) begin
        store_phase = (store_phase == GAP) ? FIRST : SECOND;
      end else begin
        store_wait--;
      end
    end
    st_valid <= store_phase == FIRST || store_phase == SECOND;
    st_last <= store_phase == SECOND;
    st_line <= (store_phase == FIRST) ? LINE_W'(store_cmd.line) : LINE_W'(noise);
    case (store_phase)
      FIRST: st_data <= store_cmd.data[DATA_W-1:0];
      SECOND: st_data <= store_cmd.data[LINE_BITS-1:DATA_W];
      default: st_data <= {16{noise}};
    endcase

    // load request stream
    if (ldreq_valid && ldreq_ready === 1'b1) begin
      load_phase = IDLE;
    end
    if (load_phase == IDLE && load_cmds[SLICE].size() > 0) begin
      load_cmd = load_cmds[SLICE].pop_front();
      load_phase = GAP;
      load_wait = load_cmd.gap;
    end
    if (load_phase == GAP) begin
      if (load_wait == 0) begin
        load_phase = FIRST;
      end else begin
        load_wait--;
      end
    end
    ldreq_valid <= load_phase == FIRST;
    ldreq_line <= (load_phase == FIRST) ? LINE_W'(load_cmd.line) : LINE_W'(noise >> 7);
    ld_ready <= random.chance(cfg[SLICE].ld_ready_pct);

    // subordinate readies
    awready <= random.chance(cfg[SLICE].awready_pct);
    wready <= random.chance(cfg[SLICE].wready_pct);
    arready <= random.chance(cfg[SLICE].arready_pct);

    // write responses in order
    if (!bvalid || bready === 1'b1) begin
      if (responses.size() > 0 && responses[0].due <= cycle && random.chance(cfg[SLICE].bvalid_pct)) begin
        bvalid <= 1'b1;
        bid <= '0;
        bresp <= random.chance(cfg[SLICE].bresp_error_pct) ? 2'(random.range(1, 3)) : AXI_RESP_OKAY;
      end else begin
        bvalid <= 1'b0;
        bid <= AXI_ID_W'(noise);
        bresp <= 2'(noise >> 9);
      end
    end

    // read data, beat by beat
    // The oldest released burst goes first, so at full rate every first beat stays within
    // its drawn latency. Bursts still overtake and interleave because latencies differ.
    if (!rvalid || rready === 1'b1) begin
      read_choice = -1;
      if (read_bursts.size() > 0 && random.chance(cfg[SLICE].rvalid_pct)) begin
        best = 0;
        foreach (read_bursts[i]) begin
          if (read_bursts[i].next_beat > 0 || read_bursts[i].due <= cycle) begin
            key = read_bursts[i].issue_cycle + random.range(0, cfg[SLICE].read_jitter);
            if (read_choice < 0 || key < best) begin
              read_choice = i;
              best = key;
            end
          end
        end
      end
      if (read_choice >= 0) begin
        rvalid <= 1'b1;
        rid <= read_bursts[read_choice].id;
        rdata <= read_bursts[read_choice].data[read_bursts[read_choice].next_beat];
        rresp <= random.chance(cfg[SLICE].rresp_error_pct) ? 2'(random.range(1, 3)) : AXI_RESP_OKAY;
        rlast <= read_bursts[read_choice].next_beat == read_bursts[read_choice].len;
      end else begin
        rvalid <= 1'b0;
        rid <= AXI_ID_W'(noise >> 3);
        rdata <= {16{~noise}};
        rresp <= 2'(noise >> 5);
        rlast <= noise[11];
      end
    end
  endtask

  task automatic drive_reset();
    st_valid <= 1'b0;
    ldreq_valid <= 1'b0;
    ld_ready <= 1'b0;
    awready <= 1'b0;
    wready <= 1'b0;
    arready <= 1'b0;
    bvalid <= 1'b0;
    rvalid <= 1'b0;
  endtask

  // STATE REPORT
  always @(posedge report_requested) begin
    $display("  slice %0d: %0d loads open (head line %0d, read %b/%b), %0d stores owe an AW, %0d AW and %0d W waiting, %0d responses, %0d reads, store driver %s, load driver %s",
             SLICE, loads.size(), (loads.size() > 0) ? loads[0].line : -1,
             (loads.size() > 0) ? loads[0].read_issued : 1'b0, (loads.size() > 0) ? loads[0].read_done : 1'b0,
             writes_wanted.size(), write_bursts.size(), write_beats.size(), responses.size(), read_bursts.size(),
             store_phase.name(), load_phase.name());
  end

  // CLOCK
  always @(posedge clk) begin
    cycle++;
    noise = random.next();
    if (!rst_n) begin
      edges_since_rise = 0;
      edges_since_fall++;
      if (edges_since_fall == 1) begin
        reset_model();
      end
      if (edges_since_fall == 2) begin
        reset_taken = 1'b1;
      end
      if (edges_since_fall >= 4) begin
        expect_quiet_outputs("while in reset");
      end
      drive_reset();
    end else begin
      edges_since_fall = 0;
      if (edges_since_rise < 4) begin
        edges_since_rise++;
      end
      if (reset_taken && edges_since_rise <= 3) begin
        expect_quiet_outputs("before reset release");
      end
      if (edges_since_rise == 4) begin
        check_outputs();
      end
      observe();
      drive();
    end
    stats[SLICE].drained = store_phase != GAP2 && store_phase != SECOND && loads.size() == 0
                           && writes_wanted.size() == 0 && write_bursts.size() == 0 && write_beats.size() == 0
                           && responses.size() == 0 && read_bursts.size() == 0;
    stats[SLICE].quiet = stats[SLICE].drained && store_phase == IDLE && load_phase == IDLE
                         && store_cmds[SLICE].size() == 0 && load_cmds[SLICE].size() == 0;
  end

endmodule
