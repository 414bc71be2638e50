// Stored line images waiting for their table update, AW and W beats.
module zvc_slice_write_queue
  import zvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ADMISSION
  input  logic                   reserve,       // a store enters the datapath
  output logic                   room,

  // DATAPATH RESULT
  input  logic                   result_valid,
  input  logic [3:0]             result_code,
  input  logic [LINE_BITS-1:0]   result_data,
  input  logic [TRACKER_W-1:0]   result_tag,
  input  logic [LINE_W-1:0]      result_line,
  input  logic [AXI_ADDR_W-8:0]  base,

  // TABLE UPDATE
  output logic                   tbl_up_valid,
  input  logic                   tbl_up_ready,
  output logic [LINE_W-1:0]      tbl_up_line,
  output logic [3:0]             tbl_up_code,
  output logic [TRACKER_W-1:0]   tbl_up_tag,

  // AXI4 WRITE ADDRESS
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [AXI_LEN_W-1:0]   axi_awlen,

  // AXI4 WRITE DATA
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [DATA_W-1:0]      axi_wdata,
  output logic [STRB_W-1:0]      axi_wstrb,
  output logic                   axi_wlast
);

  // Four lines cover the path from admission through the datapath to the last W beat at one
  // line every two cycles, and three at one line every four.
  localparam int DEPTH = (LANES > 16) ? 4 : 3;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [STRB_W-1:0] LOW_HALF = {{(STRB_W/2){1'b0}}, {(STRB_W/2){1'b1}}};

  logic [LINE_BITS-1:0]   data [DEPTH];
  logic [3:0]             code [DEPTH];
  logic [LINE_W-1:0]      line [DEPTH];
  logic [TRACKER_W-1:0]   tag [DEPTH];

  logic [INDEX_W:0]       tail;           // top bit flips at each wrap
  logic [INDEX_W:0]       update_ptr;
  logic [INDEX_W:0]       address_ptr;
  logic [INDEX_W:0]       data_ptr;
  logic                   data_beat;      // next W beat of the line at data_ptr

  logic [COUNT_W-1:0]     update_count;   // lines reserved and not yet past each pointer
  logic [COUNT_W-1:0]     address_count;
  logic [COUNT_W-1:0]     data_count;

  logic                   update_ready;
  logic                   address_ready;
  logic                   data_ready;
  logic                   update_pop;
  logic                   address_pop;
  logic                   address_load;
  logic                   data_pop;
  logic                   data_load;
  logic                   address_zero;
  logic                   data_zero;
  logic [3:0]             data_code;
  logic                   data_last;
  logic                   update_valid;
  logic                   address_valid;
  logic                   data_valid;

  function automatic logic [INDEX_W:0] next_index(logic [INDEX_W:0] index);
    if (index[INDEX_W-1:0] == INDEX_W'(DEPTH - 1)) begin
      return {~index[INDEX_W], {INDEX_W{1'b0}}};
    end
    return index + 1'b1;
  endfunction

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (result_valid) begin
      tail <= next_index(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      data[tail[INDEX_W-1:0]] <= result_data;
      code[tail[INDEX_W-1:0]] <= result_code;
      line[tail[INDEX_W-1:0]] <= result_line;
      tag[tail[INDEX_W-1:0]] <= result_tag;
    end
  end

  // CREDITS
  assign room = (update_count != COUNT_W'(DEPTH))
              & (address_count != COUNT_W'(DEPTH))
              & (data_count != COUNT_W'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
      address_count <= '0;
      data_count <= '0;
    end else begin
      update_count <= update_count + COUNT_W'(reserve) - COUNT_W'(update_pop);
      address_count <= address_count + COUNT_W'(reserve) - COUNT_W'(address_pop);
      data_count <= data_count + COUNT_W'(reserve) - COUNT_W'(data_pop);
    end
  end

  // TABLE UPDATE
  assign update_ready = update_ptr != tail;
  assign update_pop = update_ready & (~update_valid | tbl_up_ready);
  assign tbl_up_valid = update_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ptr <= '0;
      update_valid <= 1'b0;
    end else begin
      if (update_pop) begin
        update_ptr <= next_index(update_ptr);
      end
      if (update_pop) begin
        update_valid <= 1'b1;
      end else if (tbl_up_ready) begin
        update_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_pop) begin
      tbl_up_line <= line[update_ptr[INDEX_W-1:0]];
      tbl_up_code <= code[update_ptr[INDEX_W-1:0]];
      tbl_up_tag <= tag[update_ptr[INDEX_W-1:0]];
    end
  end

  // WRITE ADDRESS
  // ZERO lines write nothing and are passed over, one a cycle.
  assign address_ready = address_ptr != tail;
  assign address_zero = code[address_ptr[INDEX_W-1:0]] == CODE_ZERO;
  assign address_load = address_ready & ~address_zero & (~address_valid | axi_awready);
  assign address_pop = address_load | (address_ready & address_zero);
  assign axi_awvalid = address_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_ptr <= '0;
      address_valid <= 1'b0;
    end else begin
      if (address_pop) begin
        address_ptr <= next_index(address_ptr);
      end
      if (address_load) begin
        address_valid <= 1'b1;
      end else if (axi_awready) begin
        address_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!address_valid || axi_awready) begin
      axi_awaddr <= {base + (AXI_ADDR_W-7)'(line[address_ptr[INDEX_W-1:0]]), 7'b0};
      axi_awlen <= AXI_LEN_W'(code[address_ptr[INDEX_W-1:0]] != 4'h1 && code[address_ptr[INDEX_W-1:0]] != 4'h2);
    end
  end

  // WRITE DATA
  assign data_ready = data_ptr != tail;
  assign data_code = code[data_ptr[INDEX_W-1:0]];
  assign data_zero = data_code == CODE_ZERO;
  assign data_last = data_beat | (data_code == 4'h1) | (data_code == 4'h2);
  assign data_load = data_ready & ~data_zero & (~data_valid | axi_wready);
  assign data_pop = (data_load & data_last) | (data_ready & data_zero);
  assign axi_wvalid = data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ptr <= '0;
      data_beat <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (data_pop) begin
        data_ptr <= next_index(data_ptr);
      end
      if (data_load) begin
        data_beat <= ~data_last;
      end
      if (data_load) begin
        data_valid <= 1'b1;
      end else if (axi_wready) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!data_valid || axi_wready) begin
      axi_wdata <= data_beat ? data[data_ptr[INDEX_W-1:0]][LINE_BITS-1:DATA_W] : data[data_ptr[INDEX_W-1:0]][DATA_W-1:0];
      axi_wlast <= data_last;
      if (data_code == 4'h1 || (data_beat && data_code == 4'h3)) begin
        axi_wstrb <= LOW_HALF;
      end else begin
        axi_wstrb <= '1;
      end
    end
  end

endmodule
