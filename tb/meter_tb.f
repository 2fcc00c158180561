model/meter_model_pkg.sv
tb/meter_check_pkg.sv
tb/meter_tb.sv
