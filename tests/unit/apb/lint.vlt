`verilator_config
lint_off -rule UNUSEDPARAM -file "*/mlse_pkg.sv"
