rtl/ardrossan_pkg.sv
-y rtl
-y tb/models
+libext+.sv+.v
tb/ardrossan_tb.sv
