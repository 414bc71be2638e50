// Register port pins on clk_cfg and the handshake crossing into clk_core.
module zvc_reg_port
  import zvc_pkg::*;
(
  // CFG DOMAIN
  input  logic                       clk_cfg,
  input  logic                       rst_cfg_n,
  input  logic                       reg_req,
  output logic                       reg_ack,
  input  logic                       reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_ADDR_W-1:0]      reg_addr,     // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0]      reg_wdata,
  output logic [REG_DATA_W-1:0]      reg_rdata,

  // CORE DOMAIN
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       init_busy,
  output logic                       acc_valid,
  output logic                       acc_write,
  output logic [REG_ADDR_W-1:2]      acc_addr,
  output logic [REG_DATA_W-1:0]      acc_wdata,
  input  logic [REG_DATA_W-1:0]      acc_rdata
);

  // PIN REGISTERS
  logic                       req_pin_q;
  logic                       write_pin_q;
  logic [REG_ADDR_W-1:2]      addr_pin_q;
  logic [REG_DATA_W-1:0]      wdata_pin_q;
  logic                       ack_pin_q;
  logic [REG_DATA_W-1:0]      rdata_pin_q;

  // CORE SIDE
  logic                       req_core;
  logic                       taken_q;
  logic                       done_q;
  logic                       write_core_q;
  logic [REG_ADDR_W-1:2]      addr_core_q;
  logic [REG_DATA_W-1:0]      wdata_core_q;
  logic                       ack_cfg;

  // CFG PINS
  // Address and data are held by the requester from the edge that sees
  // reg_req until reg_ack, so their pin registers need no enable.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      req_pin_q <= 1'b0;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    write_pin_q <= reg_write;
    addr_pin_q <= reg_addr[REG_ADDR_W-1:2];
    wdata_pin_q <= reg_wdata;
  end

  // REQUEST INTO CLK_CORE
  // The handshake's core side is kept out of the core reset, so that a core
  // reset neither drops reg_ack nor takes a request again that was already
  // served. It clears once the request falls, and rst_cfg_n clears it
  // through req_pin_q.
  zvc_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (req_pin_q),
    .q     (req_core)
  );

  // CORE ACCESS
  // Address and data cross as qualified data. They are taken once the
  // synchronized request is high, long after their pin registers settled.
  // The access waits while the table is initialized.
  assign acc_valid = taken_q && !done_q && !init_busy;
  assign acc_write = write_core_q;
  assign acc_addr = addr_core_q;
  assign acc_wdata = wdata_core_q;

  // An access counts as done only outside the core reset, because the
  // register file ignores it there. A taken access then waits for the
  // initialization that follows the reset.
  always_ff @(posedge clk_core) begin
    taken_q <= req_core;
    done_q <= req_core && (done_q || (acc_valid && rst_core_n));
  end

  always_ff @(posedge clk_core) begin
    if (req_core && !taken_q) begin
      write_core_q <= write_pin_q;
      addr_core_q <= addr_pin_q;
      wdata_core_q <= wdata_pin_q;
    end
  end

  // ACKNOWLEDGE INTO CLK_CFG
  // done_q is the acknowledge level, and acc_rdata holds until the next access.
  zvc_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (done_q),
    .q     (ack_cfg)
  );

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ack_pin_q <= 1'b0;
      rdata_pin_q <= '0;
    end else begin
      ack_pin_q <= ack_cfg;
      if (ack_cfg && !ack_pin_q) begin
        rdata_pin_q <= acc_rdata;
      end
    end
  end

  // The acknowledge is forced low from the edge at which the reset is taken.
  assign reg_ack = ack_pin_q && rst_cfg_n;
  assign reg_rdata = rdata_pin_q;

endmodule
