rtl/ardrossan_pkg.sv
rtl/clock_gate.sv
rtl/reset_pipeline.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/mbist_group_pipe.sv
rtl/mbist_controller.sv
rtl/mbist_unit.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeram7_256x32.v
tests/unit/mbist_collar_tb.sv
