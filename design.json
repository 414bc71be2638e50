{
  "top": "zvc_top",
  "files": [
    "rtl/zvc_pkg.sv",
    "rtl/zvc_bank.sv",
    "rtl/zvc_bist.sv",
    "rtl/zvc_clock_mux.sv",
    "rtl/zvc_compactor.sv",
    "rtl/zvc_expand_masks.sv",
    "rtl/zvc_expander.sv",
    "rtl/zvc_line_assembly.sv",
    "rtl/zvc_load_datapath.sv",
    "rtl/zvc_prefix_sum.sv",
    "rtl/zvc_reg_port.sv",
    "rtl/zvc_regfile.sv",
    "rtl/zvc_reset_sync.sv",
    "rtl/zvc_rob.sv",
    "rtl/zvc_rob_ram.sv",
    "rtl/zvc_sector_aligner.sv",
    "rtl/zvc_sector_packer.sv",
    "rtl/zvc_slice.sv",
    "rtl/zvc_slice_admit.sv",
    "rtl/zvc_slice_output.sv",
    "rtl/zvc_slice_rob_control.sv",
    "rtl/zvc_slice_store_port.sv",
    "rtl/zvc_slice_tracker.sv",
    "rtl/zvc_slice_write_queue.sv",
    "rtl/zvc_store_datapath.sv",
    "rtl/zvc_sync.sv",
    "rtl/zvc_table.sv",
    "rtl/zvc_table_queue.sv",
    "rtl/zvc_table_ram.sv",
    "rtl/zvc_top.sv",
    "rtl/zvc_zero_detect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_s0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_s1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_s2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_s3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zvc_tb",
    "files": [
      "tb/zvc_tb_pkg.sv",
      "tb/zvc_tb_slice.sv",
      "tb/zvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=hazards",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=bist",
      "+test=bist_fault +ram_fault=1.u_macro",
      "+test=axi_err",
      "+test=backpressure",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zvc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "zvc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zvc_top/config.tcl",
    "sdc": [
      "constraints/zvc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
