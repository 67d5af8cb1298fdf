rtl/mra_pkg.sv
rtl/mra_sync.sv
rtl/mra_clock_gate.sv
rtl/mra_sram_counter.sv
rtl/mra_sram_chunk.sv
rtl/mra_sram_word.sv
rtl/mra_desc_in.sv
rtl/mra_group_table.sv
rtl/mra_walker_order.sv
rtl/mra_walker_issue.sv
rtl/mra_walker.sv
rtl/mra_lanes.sv
rtl/mra_bank_queue.sv
rtl/mra_bank_pipe.sv
rtl/mra_bank.sv
rtl/mra_cmpl_out.sv
rtl/mra_membership.sv
rtl/mra_ahb_fabric.sv
rtl/mra_ahb_core.sv
rtl/mra_ahb.sv
rtl/iocaste_mra.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
tb/mra_tb_pkg.sv
tb/iocaste_mra_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
