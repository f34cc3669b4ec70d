../../../rtl/mlse_pkg.sv
../../../rtl/mlse_sync.sv
../../../rtl/mlse_reset_sync.sv
../../../rtl/mlse_apb_bridge.sv
../../../rtl/mlse_regs.sv
