export DESIGN_NAME = smap
export DESIGN_NICKNAME = smap
export PLATFORM = ihp-sg13g2

export SDC_FILE = constraints/smap.func.sdc

# partitions and stream banks
CHAIN_VIEWS ?= build/smap_chain/views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(CHAIN_VIEWS)/smap_chain.lef
CHAIN_GDS ?= build/smap_chain/final/smap_chain.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(CHAIN_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(CHAIN_VIEWS)/smap_chain_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(CHAIN_VIEWS)/smap_chain_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib $(CHAIN_VIEWS)/smap_chain_typ.lib

# Floorplan. Four partitions with 20 um channels and 65 um of column and
# margin on each side make the width, and the partitions, the sample band
# below them and the 279 um strip above make the height. flow/top_outline.py
# writes the outline from the partition's abstract and these sizes. At 40 um,
# as up to release 2.0, a column's fence of 104 scan registers grew to
# 330 um, three times the feedthrough band, its input buffers were pushed
# below it, and global routing overflowed there. The sample band holds the
# sample port buffers and their delay cells under each partition. At 20 um,
# as up to release 1.0, the placer pushed some of them up the channels into
# the strip; at 40 um it was nearly empty in release 2.1's congestion map,
# and 28 um keeps the top within its area goal.
export PARTITION_CHANNEL = 20
export SIDE_COLUMN = 65
export SAMPLE_BAND = 28
export STRIP_HEIGHT = 279
TOP_OUTLINE_MK ?= build/flow/smap/outline.mk
include $(TOP_OUTLINE_MK)
export POST_FLOORPLAN_TCL = flow/smap/floorplan.tcl
export LAYER_PARASITICS_FILE = flow/smap/layer_rc.tcl
export PDN_TCL = flow/smap/pdn.tcl

# placement
# The strip's logic is packed tighter than up to release 2.0 (0.55): at the
# wider outline of 2.1 the broadcast's stages spread out, weak cells drove
# 0.1 pF wires, and sign-off read -0.06 ns on s1_shift to s2_phase, which
# the routed repair could not mend. At 0.65 the top met 6.25 ns with
# +0.076 ns.
export PLACE_DENSITY = 0.65
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# branch registers over their pins, then scan chains stitched by location
export POST_GLOBAL_PLACE_TCL = flow/smap/global_place.tcl

# repair
# The stream banks need about 0.85 ns of hold on their inputs at the slow
# corner, which a margin of 0.1 ns keeps clear at sign-off.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# clock tree
# The partitions' clock pins carry their insertion delay in the timing
# views, and the tree is balanced against it. IHP's fanout limit of 8 binds
# the leaves. The tree is built of buf_4 to buf_16 alone: with the kit's
# smaller buffers and inverters it had two buf_1 levels on the way to some
# branch registers, which reached them 0.7 ns after the top's mean at 6.25 ns
# and broke the partitions' command budget.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/smap/post_cts.tcl
# No buf_1 in front of a partition clock pin: a buf_1 at the leaf driver,
# driving the routed wire to u_chain1's pin, put that partition's registers
# 0.16 ns later at the slow corner than the placement estimate that met its
# target within 0.02 ns, and 0.345 ns after the top's mean.
export PARTITION_CLOCK_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# 0.2 ns holds the partitions' registers close enough to the branch
# registers that feed them (the command, matrix, configuration and reset
# budgets), and no later than the sample ports allow.
export PARTITION_CLOCK_DELAY = 0.20
export PARTITION_CLOCK_STEP = 0.02
# A pin further off its target than this stops the flow. The partition's
# stage bounds allow a neighbour's clock up to twice this less the step
# earlier than its own (flow/smap_chain/stages.sdc).
export PARTITION_CLOCK_TOLERANCE = 0.02
# At the fast corner a pin may come at most this much after its west
# neighbour's, since the feedthrough from the west partition loses hold by
# that difference. In release 2.1 those inputs kept at least 0.181 ns of
# hold against version 3 with a difference of 0.030 ns (u_chain3), and the
# slow step alone gives about 0.01 ns at the fast corner. The least margin
# was the top's west column into u_chain0 (+0.032 ns), which the delay cells
# of flow/smap/budget_delays.tcl hold.
export PARTITION_CLOCK_FAST_STEP = 0.02
# Stream-bank clock pins get a buffer of their own, of one of these sizes,
# fed from the net up the tree nearest this much ahead of the registers that
# take their reads, and the flow stops unless each port's advance then lies
# in the plan's range.
export MACRO_CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export MACRO_CLOCK_ADVANCE = 0.3
export MACRO_CLOCK_ADVANCE_MIN = 0.2
export MACRO_CLOCK_ADVANCE_MAX = 0.45
export MACRO_CLOCK_FANOUT = 8
export MACRO_CLOCK_STAGES = 2
export MACRO_CLOCK_STAGE_BUFFER = sg13g2_buf_4
export TOP_MODE_SDC = $(SDC_FILE)

# routing
export FASTROUTE_TCL = flow/smap/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/smap/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Filler only: the decap cells break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
