rtl/rmd_pkg.sv
rtl/rmd_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/rmd_reciprocal.sv
tests/unit/rmd_reciprocal_tb.sv
