{
  "top": "hoodoo_rmd",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hoodoo_rmd_tb",
    "files": ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv", "tb/hoodoo_rmd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=input_gaps",
      "+test=edges",
      "+test=protocol",
      "+test=early_header",
      "+test=reset_input",
      "+test=reset_output",
      "+test=mix +seed=1",
      "+test=mix +seed=2"
    ]
  }
}
