rtl/swd_pkg.sv
rtl/swd_tile_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_256x128.sv
rtl/swd_node.sv
rtl/swd_tile_ctrl.sv
rtl/swd_tile.sv
rtl/swd_arrival.sv
rtl/swd_sequencer.sv
rtl/swd_packer.sv
rtl/swd_regs_core.sv
rtl/swd_regs.sv
rtl/swd_mbist.sv
rtl/swd_tap.sv
rtl/swd_top.sv
tb/swd_ref_pkg.sv
tb/fakeram_256x128.sv
tb/swd_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
