model/hje_model_pkg.sv
tb/hje_tb.sv
