tb/models/fakeram_256x128.sv
tb/raisin_voq_ref_pkg.sv
tb/raisin_voq_tb.sv
