--timescale 1ns/1ps
+incdir+tb
-y rtl
-y sim
+libext+.sv
tb/sce_tb.sv
