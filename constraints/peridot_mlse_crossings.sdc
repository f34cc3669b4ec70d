# resets
# rst_n and apb_presetn are asserted asynchronously and leave reset through their own two-stage synchronizer,
# so only the spread of the raw reset over its synchronizer (or, under scan_mode, over its domain) is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# the release is retimed by the synchronizer, so a hold check against either clock has no meaning
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb handshake, apb_pclk to clk
# the request level enters the clk synchronizer and is sampled twice before it is used
set_max_delay 8.0 -ignore_clock_latency -from [get_pins u_apb_bridge.request_q*/CLK] -to [get_clocks clk]
# the synchronizer absorbs the metastable window, so the request has no hold relation to clk
set_false_path -hold -from [get_pins u_apb_bridge.request_q*/CLK] -to [get_clocks clk]
# direction, address and write data are loaded with the rising request and stay still until the acknowledge,
# which clk sees two cycles after the request at the earliest
set_max_delay 8.0 -ignore_clock_latency -from [get_pins {u_apb_bridge.request_write_q*/CLK u_apb_bridge.request_address_q*/CLK u_apb_bridge.request_write_data_q*/CLK}] -to [get_clocks clk]
# held words are read only once the request has passed the synchronizer, so they have no hold relation to clk
set_false_path -hold -from [get_pins {u_apb_bridge.request_write_q*/CLK u_apb_bridge.request_address_q*/CLK u_apb_bridge.request_write_data_q*/CLK}] -to [get_clocks clk]

# apb handshake, clk to apb_pclk
# the acknowledge and the core-in-reset levels enter the apb_pclk synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb_bridge.u_acknowledge_sync.stage1_q*/D u_apb_bridge.u_restart_sync.stage1_q*/D}]
# both synchronizers absorb the metastable window, so neither level has a hold relation to apb_pclk
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb_bridge.u_acknowledge_sync.stage1_q*/D u_apb_bridge.u_restart_sync.stage1_q*/D}]
# read data and the error flag are loaded on the clk edge that raises the acknowledge and held until the next
# access, and the bridge takes them only after the acknowledge has passed its synchronizer, two apb_pclk cycles
# later at the earliest
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_apb_bridge.prdata_q*/D u_apb_bridge.pslverr_q*/D}]
# held words are taken behind the synchronized acknowledge, so they have no hold relation to apb_pclk
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb_bridge.prdata_q*/D u_apb_bridge.pslverr_q*/D}]
