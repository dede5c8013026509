`verilator_config
lint_off -rule UNUSEDPARAM -file "*/svm_pkg.sv"
