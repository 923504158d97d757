../../tb/models/icg_cell.sv
../../rtl/clock_gate.sv
../../rtl/aes_sbox.sv
../../rtl/aes_lane.sv
aes_lane_tb.sv
