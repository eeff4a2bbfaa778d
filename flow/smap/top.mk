# Top level through global placement

TOP = build/smap
TOP_FILES ?= $(filter-out rtl/smap_chain.sv,$(call design_files,design.json))
TOP_SDC = constraints/smap.func.sdc
TOP_CONSTRAINTS = $(TOP_SDC) constraints/ports.sdc
TOP_NETLIST = $(TOP)/synth/smap.v
TOP_CONFIG = flow/smap/config.mk
TOP_SCRIPTS = $(wildcard flow/smap/*.tcl) $(TOP_CONFIG)
TOP_ORFS = $(TOP)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/smap/base
TOP_FLOORPLAN = $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED = $(TOP)/place/smap.def

# partition views, written by the partition's own run
CHAIN_VIEWS ?= build/smap_chain/views
TOP_LAYOUT_VARS = CHAIN_VIEWS=$(CHAIN_VIEWS)

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_NETLIST)

# The partitions enter synthesis as cells of their slow timing view.
$(TOP_NETLIST): SYNTH_LIBS += $(CHAIN_VIEWS)/smap_chain_slow.lib
$(TOP_NETLIST): $(TOP_FILES) $(TOP_CONSTRAINTS) $(CHAIN_VIEWS)/smap_chain_slow.lib tools/synth.tcl
	$(call synthesize,smap,$@,$(TOP_FILES),$(TOP_SDC))

# The stock flow starts from the netlist as synthesized.
top-floorplan: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS) $(CHAIN_VIEWS)/smap_chain.lef
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-1_synth do-floorplan $(TOP_LAYOUT_VARS))

top-place: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_FLOORPLAN)
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(TOP_LAYOUT_VARS))
	mkdir -p $(dir $@)
	$(call layout_script,$(TOP_CONFIG),$(TOP_ORFS),flow/smap/report_place.tcl,report_place,$(TOP_LAYOUT_VARS) REPORT_DIR=$(dir $@))
	PICTURE_DEF=$@ PICTURE_PNG=$(TOP)/smap.png PICTURE_LEFS="$(SYNTH_LEFS) $(CHAIN_VIEWS)/smap_chain.lef" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl
