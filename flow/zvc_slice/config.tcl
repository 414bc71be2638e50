# FLOORPLAN
set utilization 0.46
set aspect_ratio 1.2
set core_margin 1.08                ;# four rows, twenty sites
set macro_master fakeram7_64x256
set macro_bottom 15.0               ;# die edge to the lower macros, for the AXI registers and their pins
set macro_halo {3.0 2.0}            ;# x y, kept free of rows
set macro_grid 2.16                 ;# common step of the rows and of the M4 tracks

# M6 RESERVATION
set band_share [expr {1.0 / 3.0}]
set band_clearance 0.128            ;# two M6 tracks, above the wide-wire spacing, between a band and its straps

# POWER GRID
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}    ;# half the M6 pitch, for the edge rows and those under bands
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5}
set rob_m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}

# PINS
set north_pins {npu_*}
set south_pins {axi_*}
set east_pins {tbl_* cfg_* bist_* scan_* clk rst_n}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set tap_distance 25

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_pattern {*meta_q*}         ;# first stage of every synchronizer, which may not end a chain
set scan_clock "clk rising; scan_clk_sS at the top, where these are chains 8+8S to 15+8S"

# PLACEMENT
set place_density 0.60
set max_fanout 32
set setup_margin 10                 ;# ps kept in hand for the clock tree and routing
