diff --git a/flow/rcn_top/rcn_top_func.sdc b/flow/rcn_top/rcn_top_func.sdc
--- a/flow/rcn_top/rcn_top_func.sdc
+++ b/flow/rcn_top/rcn_top_func.sdc
@@ -27,11 +27,6 @@
   set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
 }
 
-# slices
-# The base slice ties egress_opcode[3] low with a tie cell, so its view has
-# no arc there. A slice that drives the bit from a register needs this removed.
-set_case_analysis 0 [get_pins {u_slice_*/egress_opcode[3]}]
-
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late 1.05 -cell_delay
diff --git a/flow/rcn_top/rcn_top_shift.sdc b/flow/rcn_top/rcn_top_shift.sdc
--- a/flow/rcn_top/rcn_top_shift.sdc
+++ b/flow/rcn_top/rcn_top_shift.sdc
@@ -8,11 +8,6 @@
 # scan_en is held high, so every scan flop takes its scan input
 set_case_analysis 1 [get_ports scan_en]
 
-# slices
-# The base slice ties egress_opcode[3] low with a tie cell, so its view has
-# no arc there. A slice that drives the bit from a register needs this removed.
-set_case_analysis 0 [get_pins {u_slice_*/egress_opcode[3]}]
-
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late 1.05 -cell_delay
