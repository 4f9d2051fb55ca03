model/dse_model_pkg.sv
model/dse_solver_model_pkg.sv
model/dse_stream_model_pkg.sv
model/dse_pa_model_pkg.sv
tests/model/dse_model_test.sv
