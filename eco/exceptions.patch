diff -ru a/scripts/exception_reach.tsv b/scripts/exception_reach.tsv
--- a/scripts/exception_reach.tsv
+++ b/scripts/exception_reach.tsv
@@ -20,9 +20,9 @@
 func	set_false_path -hold -from [get_ports rst_core_n] -to [all_registers -async_pins]	RESETN	2	the same pins as the bound above
 shift	set_case_analysis 1 [get_ports scan_en]	untimed	0	selects the scan inputs, and the flops keep their unconditional D checks, so no endpoint loses its timing
 shift	set_case_analysis 1 [get_ports test_mode]	untimed	0	opens the reset bypass, and no endpoint loses its timing
-shift	set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_core_n]	D	13528	13584 clk_core scan flops, each with core_reset in its next state (a synchronous reset or a load enable qualified by it), less 57 whose D synthesis ties to 0 (empty contenders and fixed index bits of the gather age tree), plus the core reset synchronizer first stage in hclk 1
+shift	set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_core_n]	D	13544	13600 clk_core scan flops (13584 of release 1.0 and the 16 LATE flops of release 1.1), each with core_reset in its next state (a synchronous reset or a load enable qualified by it), less 57 whose D synthesis ties to 0 (empty contenders and fixed index bits of the gather age tree), plus the core reset synchronizer first stage in hclk 1
 shift	set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_core_n]	ENA	238	each of the 238 clock gates takes reset into its enable, so that the flops behind it see the reset
 shift	set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_core_n]	RESETN	2	clear pins of the two reset synchronizer stages, which the pin still reaches (the removal check that the reason drops)
-shift	set_false_path -hold -from [get_ports rst_core_n]	D	13528	the same pins as the bound above
+shift	set_false_path -hold -from [get_ports rst_core_n]	D	13544	the same pins as the bound above
 shift	set_false_path -hold -from [get_ports rst_core_n]	ENA	238	the same pins as the bound above
 shift	set_false_path -hold -from [get_ports rst_core_n]	RESETN	2	the same pins as the bound above
