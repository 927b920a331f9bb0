rtl/txr_pkg.sv
model/txr_model_pkg.sv
tests/model_selftest/txr_model_selftest.sv
