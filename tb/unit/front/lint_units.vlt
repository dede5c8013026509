`verilator_config
lint_off -file "*/blend.sv"
lint_off -file "*/tile_cache.sv"
