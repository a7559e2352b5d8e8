rtl/rmd_pkg.sv
rtl/rmd_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/rmd_delay.sv
rtl/rmd_range_kernel.sv
rtl/rmd_reciprocal.sv
rtl/rmd_guided_recon.sv
tests/unit/rmd_guided_recon_tb.sv
