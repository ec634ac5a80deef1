# floorplan
# The width comes from the macro rows: four strips of 416.64 um in two pairs
# 5.28 um apart inside a pair and 200.16 um apart across the centre, so the
# core is 1877.28 um wide (3911 sites). The height comes from 50 percent
# utilization: 716,200 um2 of cells after scan and 445,400 um2 of macros
# need 2.32 mm2, which is 326 rows (1232.28 um) and an aspect ratio of 1.52.
# The core starts on the cell grid, and the margins of 4.80 and 7.56 um
# leave room for the pins on the die edge.
export DIE_AREA = 0 0 1886.88 1247.40
export CORE_AREA = 4.80 7.56 1882.08 1239.84
export SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_PAIR_GAP = 5.0
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# pins
export FOOTPRINT_TCL = flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# scan flops
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export MACRO_HALO_X = 3.0
export MACRO_HALO_Y = 3.78

# power grid
# TopMetal1 strap pairs repeat every 75.6 um across the die.
export PDN_TCL = flow/pdn.tcl
export SUPPLY_STRAP_WIDTH = 3.0
export SUPPLY_STRAP_PITCH = 75.6
export SUPPLY_STRAP_OFFSET = 13.6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/read_registers.tcl
export TNS_END_PERCENT = 100

# scan chains
export POST_GLOBAL_PLACE_TCL = flow/global_place_hook.tcl
export SCAN_CHAINS = 8
export SCAN_BAND_HEIGHT = 60
export SCAN_FIRST_CLOCK = clk
