package zvc_tb_pkg;
  import zvc_pkg::*;

  // TYPES
  typedef bit [LINE_BITS-1:0] line_t;
  typedef bit [DATA_W-1:0]    beat_t;
  typedef bit [STRB_W-1:0]    strb_t;
  typedef bit [AXI_ADDR_W-1:0] addr_t;

  localparam int LINES = 1 << LINE_W;
  localparam int LINE_BYTES = LINE_BITS / 8;
  localparam int INIT_CYCLES = BANK_WORDS;

  typedef struct packed {
    bit [3:0] code;
    bit [2:0] sectors;
    line_t    image;
  } encoding_t;

  typedef struct {
    int    line;
    line_t data;
    int    gap;         // idle cycles before the first beat
    int    beat_gap;    // idle cycles between the beats
  } store_cmd_t;

  typedef struct {
    int line;
    int gap;
  } load_cmd_t;

  // Behaviour of one slice's NPU and memory, changed by the test while it runs.
  typedef struct {
    addr_t base;
    int    read_latency_min;
    int    read_latency_max;
    int    read_jitter;      // cycles of disorder among released read bursts
    int    write_latency_min;
    int    write_latency_max;
    int    awready_pct;
    int    wready_pct;
    int    arready_pct;
    int    rvalid_pct;
    int    bvalid_pct;
    int    ld_ready_pct;
    int    bresp_error_pct;
    int    rresp_error_pct;
    bit    no_accept;        // any new acceptance is an error
    bit    init_expected;    // a table clear or BIST is on its way
  } agent_cfg_t;

  typedef struct {
    int stores_accepted;     // since the last core reset
    int loads_accepted;
    int lines_stored;        // second store beats
    int lines_loaded;        // second load beats
    int write_errors;
    int read_errors;
    int inits_seen;
    int same_cycle_pairs;    // store and load of one line accepted together
    int waits_on_line;       // acceptances of a line with an earlier request open
    int max_load_latency;    // first R beat to first load beat
    int max_read_latency;    // AR to first R beat, as the memory delivered it
    int reads_overtaking;    // bursts started before an older one
    int reads_interleaved;   // bursts started while another is half sent
    int loads_timed;
    int load_accept_cycle;   // latest acceptance of each kind
    int store_accept_cycle;
    bit quiet;               // nothing to send and nothing outstanding
    bit drained;             // nothing outstanding, requests may wait at the pins
  } agent_stats_t;

  // SHARED STATE
  agent_cfg_t   cfg        [SLICES];
  agent_stats_t stats      [SLICES];
  store_cmd_t   store_cmds [SLICES][$];
  load_cmd_t    load_cmds  [SLICES][$];
  bit [3:0]     table_code [SLICES][LINES];
  beat_t        memory     [SLICES][longint unsigned];   // by beat address
  int           errors = 0;
  bit           finishing = 1'b0;
  bit           report_requested = 1'b0;

  // CHECK REPORTING
  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 20 && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // RANDOM STIMULUS
  // A xorshift generator of our own keeps stimulus identical in every simulator.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [15:0] nonzero_value();
      bit [15:0] value;
      value = 16'(next() >> 8);
      return (value == 0) ? 16'h3f80 : value;
    endfunction

    // Each value is zero with the given chance in 1000.
    function line_t dense_line(int zero_permille);
      line_t line;
      for (int i = 0; i < VALUES; i++) begin
        if (int'(next() % 1000) < zero_permille) begin
          line[16*i +: 16] = '0;
        end else begin
          line[16*i +: 16] = nonzero_value();
        end
      end
      return line;
    endfunction

    // Exactly count nonzero values in random lanes.
    function line_t sparse_line(int count);
      line_t line;
      int lanes [VALUES];
      int pick;
      int swap;
      line = '0;
      for (int i = 0; i < VALUES; i++) begin
        lanes[i] = i;
      end
      for (int i = 0; i < count; i++) begin
        pick = range(i, VALUES - 1);
        swap = lanes[i];
        lanes[i] = lanes[pick];
        lanes[pick] = swap;
        line[16*lanes[i] +: 16] = nonzero_value();
      end
      return line;
    endfunction

    // Any size, with ZERO, one-sector and RAW lines more often than chance.
    function line_t any_line();
      case (range(0, 9))
        0: return '0;
        1: return sparse_line(range(61, 64));
        2: return sparse_line(range(1, 12));
        default: return sparse_line(range(1, 64));
      endcase
    endfunction
  endclass

  // LINE FORMAT
  function automatic encoding_t encode(line_t line);
    encoding_t result;
    int count;
    count = 0;
    result.image = '0;
    for (int i = 0; i < VALUES; i++) begin
      if (line[16*i +: 16] != 0) begin
        result.image[i] = 1'b1;
        result.image[64 + 16*count +: 16] = line[16*i +: 16];
        count++;
      end
    end
    if (count == 0) begin
      result.code = CODE_ZERO;
      result.sectors = 0;
      result.image = '0;
    end else if (count > 60) begin
      result.code = CODE_RAW;
      result.sectors = 4;
      result.image = line;
    end else begin
      result.sectors = 3'((8 + 2*count + 31) / 32);
      result.code = 4'(result.sectors);
    end
    return result;
  endfunction

  function automatic int sectors_of(bit [3:0] code);
    if (code == CODE_ZERO) begin
      return 0;
    end
    if (code >= 1 && code <= 4) begin
      return code;
    end
    return 4;
  endfunction

  function automatic strb_t beat_strobe(int sectors, int beat);
    int bytes;
    bytes = sectors * 32 - beat * 64;
    if (bytes >= 64) begin
      return '1;
    end
    if (bytes <= 0) begin
      return '0;
    end
    return {32'h0, 32'hffff_ffff};
  endfunction

  function automatic beat_t byte_mask(strb_t strobe);
    beat_t mask;
    for (int i = 0; i < STRB_W; i++) begin
      mask[8*i +: 8] = {8{strobe[i]}};
    end
    return mask;
  endfunction

  // OFFSET TABLE
  function automatic int bank_of(int slice, int line);
    return ((line & 7) + 2 * slice) % BANKS;
  endfunction

  // MEMORY NEVER WRITTEN
  // Every beat address has its own fixed random content.
  function automatic beat_t raw_beat(addr_t address);
    beat_t beat;
    bit [63:0] state;
    state = {address[39:6], 30'h2545f491};
    for (int i = 0; i < DATA_W / 32; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      beat[32*i +: 32] = state[63:32] ^ state[31:0];
    end
    return beat;
  endfunction

  function automatic beat_t memory_read(int slice, addr_t address);
    longint unsigned key;
    key = longint'(address >> 6);
    if (memory[slice].exists(key)) begin
      return memory[slice][key];
    end
    return raw_beat(address);
  endfunction

  function automatic void memory_write(int slice, addr_t address, beat_t data, strb_t strobe);
    beat_t mask;
    mask = byte_mask(strobe);
    memory[slice][longint'(address >> 6)] = (memory_read(slice, address) & ~mask) | (data & mask);
  endfunction

  function automatic addr_t line_address(int slice, int line);
    return cfg[slice].base + addr_t'(line) * LINE_BYTES;
  endfunction

  function automatic line_t memory_line(int slice, int line);
    addr_t address;
    address = line_address(slice, line);
    return {memory_read(slice, address + 64), memory_read(slice, address)};
  endfunction

endpackage
