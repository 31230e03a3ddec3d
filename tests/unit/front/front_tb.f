rtl/clock_gate.sv
rtl/register_pipe.sv
rtl/sram_256x128.sv
rtl/carry_save_adder.sv
rtl/carry_save_tree.sv
rtl/config_word.sv
rtl/ingress_control.sv
rtl/current_buffer.sv
rtl/pixel_lanes.sv
rtl/candidate_egress.sv
rtl/front_unit.sv
rtl/config_registers.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tests/unit/front/front_tb.sv
