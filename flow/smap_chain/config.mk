# Chain partition, from the synthesized netlist to GDS

export DESIGN_NAME = smap_chain
export DESIGN_NICKNAME = smap_chain
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(CHAIN_NETLIST)
export SDC_FILE = constraints/smap_chain.func.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# floorplan, written by flow/floorplan.py
include $(FLOORPLAN_MK)
export FLOORPLAN_TCL
export POST_FLOORPLAN_TCL = flow/smap_chain/scan_replace.tcl
export IO_CONSTRAINTS = flow/smap_chain/pins.tcl
export MACRO_PLACEMENT_TCL = flow/smap_chain/macros.tcl
# The macro placer fences the macros off with soft blockages as wide as this
# halo. The platform's 40 um took a third of the cell bands between the
# macros and pushed the transform engine into the side channels, so the halo
# is kept at the 10 um that the rows are cut by.
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/smap_chain/tapcell.tcl
export PDN_TCL = flow/smap_chain/pdn.tcl

# routing layers and tracks, set with the floorplan
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = flow/smap_chain/tracks.tcl
export FASTROUTE_TCL = flow/smap_chain/fastroute.tcl

# placement
export PLACE_DENSITY = 0.75

# scan chains, stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = flow/smap_chain/global_place.tcl

# clock tree to GDS
include flow/smap_chain/stages.mk
