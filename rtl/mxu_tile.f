rtl/mxu_pkg.sv
rtl/mxu_clock_gate.sv
rtl/mxu_pe.sv
rtl/mxu_weight_bank.sv
rtl/mxu_column_decoder.sv
rtl/mxu_acc_bank.sv
rtl/mxu_tile_control.sv
rtl/mxu_write_buffer.sv
rtl/mxu_tile_drain.sv
rtl/mxu_tile.sv
