# FLOORPLAN
set channel 10.8                    ;# between neighbouring blocks, at most 12
set edge_strip 10.8                 ;# along the north and south edges, at most 12
set side_strip 10.8                 ;# along the west and east edges
set slice_master zvc_slice
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set bank_master fakeram_256x64
set bank_halo {1.0 1.0}             ;# x y, kept free of rows
set table_utilization 0.50          ;# the top's own cells over the free part of the table column
set block_grid 2.16                 ;# common step of the rows and of the M4 and M5 tracks

# PINS
set north_pins {npu* scan_in* scan_out*}   ;# scan ports of chains 8 and up, beside their slices
set south_pins {axi* clk_* rst_core_n scan_*}
set west_pins {reg_* rst_cfg_n}          ;# the configuration reset stands beside reg_ack
set pin_layer_vertical M5
set pin_layer_horizontal M4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set tap_distance 25

# POWER GRID
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5}
set m7_straps {-width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0}
set m8_straps {-width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0}
set m9_straps {-width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0}
set bank_m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}
set bump_pitch 50.0                 ;# VDD and VSS alternate on one grid
set bump_pad 16.0

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_pattern {*meta_q*}         ;# first stage of every synchronizer, which may not end a chain
set scan_clock "scan_clk_top rising, the first of the five phases"

# PLACEMENT
set place_density 0.60
set max_fanout 32
set setup_margin 25                 ;# ps kept in hand for the clock tree, routing and extraction

# CLOCK TREE
# Behind its mux, the configuration tree follows the core tree, since scan_clk_top drives both muxes
# in the test modes.
set delayed_trees {u_clock_cfg.u_mux/Y clk_cfg u_clock_core.u_mux/Y clk_core}
# Each clock mux's inputs other than the clock that passes in the functional mode: the scan clock
# and the two select pins. Each gets a buffer of its own beside the mux once the tree stands.
set clock_muxes {u_clock_core.u_mux u_clock_cfg.u_mux}
set clock_mux_side_pins {A1 A2 B2}
set clock_mux_side_buffer BUFx4_ASAP7_75t_R
