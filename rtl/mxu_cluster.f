// Cluster sources in compile order, tile first
rtl/mxu_pkg.sv
rtl/mxu_sync.sv
rtl/mxu_reset_sync.sv
rtl/mxu_clock_gate.sv
rtl/mxu_skid_buffer.sv
rtl/mxu_weight_bank.sv
rtl/mxu_acc_bank.sv
rtl/mxu_write_buffer.sv
rtl/mxu_column_decoder.sv
rtl/mxu_pe.sv
rtl/mxu_tile_control.sv
rtl/mxu_tile_drain.sv
rtl/mxu_tile.sv
rtl/mxu_reset_control.sv
rtl/mxu_apb_slave.sv
rtl/mxu_apb_crossing.sv
rtl/mxu_registers.sv
rtl/mxu_sequencer.sv
rtl/mxu_spine.sv
rtl/mxu_weight_router.sv
rtl/mxu_drain_arbiter.sv
rtl/mxu_requant_lane.sv
rtl/mxu_out_packer.sv
rtl/mxu_requantizer.sv
rtl/mxu_cluster.sv
