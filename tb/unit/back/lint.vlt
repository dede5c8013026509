`verilator_config
// shared package constants are used by other units
lint_off -rule UNUSEDPARAM -file "*svm_pkg.sv"
