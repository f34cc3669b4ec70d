# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set site CoreSite
set thread_count 4

# macros, found by master
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set traceback_master RM_IHPSG13_1P_256x32_c2_bm_bist

# floorplan
set target_utilization 0.60
set die_aspect 4.0
set core_margin 10.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# macro placement
set column_width 800.0
set stack_channel 30.0
set buffer_setback 40.0
set halo_pin_side 40.0
set halo_stack_end 40.0
set halo_back 10.0

# pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set north_ports {smp_*}
set south_ports {dec_*}
set west_ports {clk rst_n apb_* scan_*}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dly*}
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.70
set place_timing_driven 1
set engine_seeds 1
# at eight engines, each engine held in its column for a first global placement
set engine_regions_at_eight 1

# read-bus registers held in the centre column during global placement: x pitch, and rows per bit
set bus_register_block 1
set bus_register_pitch_x 30.0
set bus_register_rows 4

# setup repair at placement, from placement wires, so that detailed routing starts near closure
set place_setup_margin 0.0

# spares, each kind within reach of every instance
set spare_pattern {spare}
set spare_kinds {nand nor inv mux sdf}
set spare_clocks {clk apb_pclk}
set spare_reach 150.0
set spare_area_share 0.02

# a member may lie this far from its cluster's site, and legalization may move it this much more
set spare_spread 20.0
set spare_drift 10.0

# the clock tree, repair and hold buffers add about a tenth to the cell area after the spares are placed
set spare_area_growth 1.10

# timing
set setup_uncertainty 0.24
set derate_early 0.95
set derate_late 1.05

# design repair: reset and scan enable trees run long, and estimates before routing read their
# wires lighter than extraction, so long wires are cut and slew and load keep a margin; scan_en
# sits under case analysis in function mode, which otherwise leaves its net unbuffered
set repair_limit_options {-slew_margin 20 -cap_margin 20 -case_ports}
set repair_design_options [list -max_wire_length 400 {*}$repair_limit_options]
