--timescale 1ns/1ps
rtl/zvc_pkg.sv
rtl/zvc_bank.sv
rtl/zvc_bist.sv
rtl/zvc_clock_mux.sv
rtl/zvc_compactor.sv
rtl/zvc_expand_masks.sv
rtl/zvc_expander.sv
rtl/zvc_line_assembly.sv
rtl/zvc_load_datapath.sv
rtl/zvc_prefix_sum.sv
rtl/zvc_reg_port.sv
rtl/zvc_regfile.sv
rtl/zvc_reset_sync.sv
rtl/zvc_rob.sv
rtl/zvc_rob_ram.sv
rtl/zvc_sector_aligner.sv
rtl/zvc_sector_packer.sv
rtl/zvc_slice.sv
rtl/zvc_slice_admit.sv
rtl/zvc_slice_output.sv
rtl/zvc_slice_rob_control.sv
rtl/zvc_slice_store_port.sv
rtl/zvc_slice_tracker.sv
rtl/zvc_slice_write_queue.sv
rtl/zvc_store_datapath.sv
rtl/zvc_sync.sv
rtl/zvc_table.sv
rtl/zvc_table_queue.sv
rtl/zvc_table_ram.sv
rtl/zvc_top.sv
rtl/zvc_zero_detect.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/zvc_tb_pkg.sv
tb/zvc_tb_slice.sv
tb/zvc_tb.sv
