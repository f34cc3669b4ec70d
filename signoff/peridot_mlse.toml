include = ["signoff/peridot_mlse.limits.toml", "signoff/peridot_mlse.power.toml"]
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/peridot_mlse.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peridot_mlse_func.sdc", "constraints/peridot_mlse_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peridot_mlse_shift.sdc", "constraints/peridot_mlse_crossings.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan mode hands each raw reset straight to its domain, so the reset entry holds in function only
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds each reset still while it shifts and captures"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q"]
reason = "request level of the four-phase apb handshake, sampled by the two-stage synchronizer in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q", "u_regs.restart_q"]
reason = "acknowledge and core-in-reset levels of the apb handshake, sampled by the bridge's two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write_q", "u_apb_bridge.request_address_q", "u_apb_bridge.request_write_data_q"]
reason = "direction, address and write data are loaded with the rising request and held until the acknowledge, and the register block takes them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data_q", "u_regs.response_error_q"]
reason = "read data and error are loaded on the clk edge that raises the acknowledge and held until the next access, and the bridge takes them only behind its synchronized acknowledge or core-in-reset level"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the rtl ties scan_out low and leaves scan_in open"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses and the interface ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field reaches above bit 22, so the bridge's copies of these bits have no reader"

# the kit's extra rules run on one core and had not finished after 105 minutes on this die;
# a release leaves them out above 10,000 cells as well
[decks]
extra_rules = false
