# Top level from synthesis to GDS

TOP = build/smap
TOP_FILES ?= $(filter-out rtl/smap_chain.sv,$(call design_files,design.json))
TOP_SDC = constraints/smap.func.sdc
TOP_CONSTRAINTS = $(TOP_SDC) constraints/ports.sdc
TOP_NETLIST = $(TOP)/synth/smap.v
TOP_CONFIG = flow/smap/config.mk
TOP_SCRIPTS = $(wildcard flow/smap/*.tcl) flow/smap/flow_budgets.sdc flow/gate_place.tcl flow/bist_place.tcl flow/spares.tcl \
    flow/via_resistance.tcl $(TOP_CONFIG)
TOP_ORFS = $(TOP)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/smap/base
TOP_FLOORPLAN = $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED = $(TOP)/place/smap.def

# partition views and layout, written by the partition's own run
CHAIN_VIEWS ?= build/smap_chain/views
CHAIN_GDS ?= build/smap_chain/final/smap_chain.gds
TOP_LAYOUT_VARS = CHAIN_VIEWS=$(CHAIN_VIEWS) CHAIN_GDS=$(CHAIN_GDS)
include tools/top.mk

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_NETLIST)

# The partitions enter synthesis as cells of their slow timing view.
$(TOP_NETLIST): SYNTH_LIBS += $(CHAIN_VIEWS)/smap_chain_slow.lib
$(TOP_NETLIST): $(TOP_FILES) $(TOP_CONSTRAINTS) $(CHAIN_VIEWS)/smap_chain_slow.lib tools/synth.tcl
	$(call synthesize,smap,$@,$(TOP_FILES),$(TOP_SDC))

# The outline follows the partition's abstract and the band sizes that the
# top's settings give.
TOP_OUTLINE_MK = build/flow/smap/outline.mk

$(TOP_OUTLINE_MK): $(CHAIN_VIEWS)/smap_chain.lef $(TOP_CONFIG) flow/top_outline.py
	mkdir -p $(dir $@)
	python3 flow/top_outline.py --lef $< --config $(TOP_CONFIG) --make $@

# The stock flow starts from the netlist as synthesized.
top-floorplan: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS) $(CHAIN_VIEWS)/smap_chain.lef $(TOP_OUTLINE_MK) tools/top.mk
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-1_synth do-floorplan $(TOP_LAYOUT_VARS))

top-place: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_FLOORPLAN)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(TOP_LAYOUT_VARS))
	$(call top_report,3_3_place_gp,place,0,REPORT_SDC=2_floorplan)
	$(call top_picture,place)

# $(1) stage, $(2) folder under $(TOP), $(3) 1 for extracted parasitics, $(4) further variables
define top_report
$(call layout_script,$(TOP_CONFIG),$(TOP_ORFS),flow/smap/report.tcl,report_$(2),$(TOP_LAYOUT_VARS) \
    REPORT_STAGE=$(1) REPORT_DIR=$(abspath $(TOP)/$(2)) REPORT_EXTRACT=$(3) $(4))
endef

# $(1) folder under $(TOP) that holds the DEF
define top_picture
PICTURE_DEF=$(TOP)/$(1)/smap.def PICTURE_PNG=$(TOP)/smap_$(1).png PICTURE_LEFS="$(SYNTH_LEFS) $(CHAIN_VIEWS)/smap_chain.lef" \
    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl
endef

# Clock tree, after timing repair and legalization of the placement
TOP_CTS = $(TOP)/cts/smap.def
.PHONY: top-cts top-route top-final
top-cts: $(TOP_CTS)

$(TOP_CTS): $(TOP_PLACED)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc $(TOP_LAYOUT_VARS))
	$(call top_report,3_place,detail,0)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-4_1_cts do-4_cts $(TOP_LAYOUT_VARS))
	$(call top_report,4_cts,cts,0)

# Global and detailed routing with filler
TOP_ROUTED = $(TOP)/route/smap.def
top-route: $(TOP_ROUTED)

$(TOP_ROUTED): $(TOP_CTS) $(TOP_LAYOUT_TOOLS)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-5_1_grt $(TOP_LAYOUT_VARS))
	$(call top_report,5_1_grt,grt,0,REPORT_SDC=4_cts)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_LAYOUT_VARS))
	$(call top_report,5_route,route,1)
	$(call top_picture,route)

# Final database and GDS with the partitions' and stream banks' layouts merged
TOP_FINAL = $(TOP)/final/smap.gds
top-final: $(TOP_FINAL)

$(TOP_FINAL): $(TOP_ROUTED) $(CHAIN_GDS) flow/timing_netlist.tcl
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-finish do-gds $(TOP_LAYOUT_VARS))
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/smap.def
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/smap.v
	$(call layout_script,$(TOP_CONFIG),$(TOP_ORFS),flow/timing_netlist.tcl,6_timing_netlist,$(TOP_LAYOUT_VARS) \
	    TIMING_NETLIST=$(abspath $(TOP))/final/smap_timing.v) > /dev/null
	python3 scripts/gds_stamp.py $(TOP_RESULTS)/6_final.gds $@

# Early sign-off of the synthesized top: constraints against the limits in
# every mode, on the partitions' timing views
.PHONY: top-early
top-early: $(TOP_NETLIST)
	signoff run signoff/smap.toml --early $(TOP_NETLIST) --out build/ci/smap.early

# Without views from a later partition run, those of the placed partition serve.
$(CHAIN_VIEWS)/smap_chain_slow.lib $(CHAIN_VIEWS)/smap_chain.lef &:
	$(MAKE) chain-views-placed
