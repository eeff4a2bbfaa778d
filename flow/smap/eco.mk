# Release 1.2.1: transmit chain disable, made in metal only on the routed top
# of release 1.2
#
# The base is built from the sources in this checkout, which stay those of
# release 1.2. The change of RTL and bench is the patch in eco/, applied to a
# copy under build/eco/src, whose design file names the copy.

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/chain_off.patch
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_NETLIST = $(ECO)/synth/smap.v
ECO_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/smap/eco
ECO_SCRIPTS = flow/eco.tcl flow/smap/eco_chain_off.tcl

.PHONY: eco-src eco-synth eco-layout

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py --design $(ECO_DESIGN) --prefix $(ECO_SRC)

eco-synth: $(ECO_NETLIST)

# the changed top, synthesized as the base was, on the same partition view
$(ECO_NETLIST): SYNTH_LIBS += $(CHAIN_VIEWS)/smap_chain_slow.lib
$(ECO_NETLIST): $(ECO_DESIGN) $(TOP_CONSTRAINTS) $(CHAIN_VIEWS)/smap_chain_slow.lib tools/synth.tcl
	$(call synthesize,smap,$@,$(filter-out $(ECO_SRC)/rtl/smap_chain.sv,$(call design_files,$(ECO_DESIGN))),$(TOP_SDC))

eco-layout: $(TOP_FINAL)

# nets of the base that the change joins, found by their function
ECO_NETS = $(ECO)/nets.tcl

$(ECO_NETS): $(TOP_BASE) scripts/eco_nets.py
	mkdir -p $(dir $@)
	python3 scripts/eco_nets.py --netlist $(TOP)/base/smap.v --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --top smap --out $@

# spares wired and the touched nets routed again on the base's final
# database, then the final report and the GDS of the flow's variant "eco",
# which are the final top
$(TOP_FINAL): $(TOP_BASE) $(ECO_NETS) $(ECO_SCRIPTS)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(call layout_script,$(TOP_CONFIG),$(TOP_ORFS),flow/smap/eco_chain_off.tcl,eco_chain_off,$(TOP_LAYOUT_VARS) \
	    FLOW_VARIANT=eco ECO_BASE=$(abspath $(TOP_RESULTS)) ECO_NETS=$(abspath $(ECO_NETS)))
	$(call layout,$(TOP_CONFIG),$(TOP_ORFS),do-6_report do-gds FLOW_VARIANT=eco $(TOP_LAYOUT_VARS))
	mkdir -p $(dir $@)
	for kind in def v; do cp $(ECO_RESULTS)/6_final.$$kind $(TOP)/final/smap.$$kind; done
	cp $(ECO_RESULTS)/6_final.gds $@

# The four-state reset check and the early sign-off of the top take the
# changed RTL and its netlist.
XCHECK_TOP_NETLIST = $(ECO_NETLIST)
XCHECK_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
xcheck: $(ECO_DESIGN)
EARLY_TOP_NETLIST = $(ECO_NETLIST)
top-early: $(ECO_NETLIST)

# Trial of the partition's spares, not released: one spare buffer put in
# metal only on the partition of release 1.2, judged by its own sign-off
# configuration's frozen, layout and timing groups
TRIAL_RESULTS = $(CHAIN_ORFS)/results/ihp-sg13g2/smap_chain/trial
TRIAL_FINAL = build/smap_chain_trial/final
TRIAL_GDS = $(TRIAL_FINAL)/smap_chain.gds

.PHONY: chain-trial chain-trial-signoff

chain-trial: $(TRIAL_GDS)

$(TRIAL_GDS): $(CHAIN_GDS) flow/eco.tcl flow/smap_chain/eco_trial.tcl
	rm -rf $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_RESULTS)
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/smap_chain/eco_trial.tcl,eco_trial,$(CHAIN_LAYOUT_VARS) \
	    FLOW_VARIANT=trial ECO_BASE=$(abspath $(CHAIN_RESULTS)))
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),do-6_report do-gds FLOW_VARIANT=trial $(CHAIN_LAYOUT_VARS))
	mkdir -p $(TRIAL_FINAL)
	for kind in def v; do cp $(TRIAL_RESULTS)/6_final.$$kind $(TRIAL_FINAL)/smap_chain.$$kind; done
	cp $(TRIAL_RESULTS)/6_final.gds $@

chain-trial-signoff: $(TRIAL_GDS)
	signoff run signoff/smap_chain_trial.toml --only frozen,layout,timing --out build/signoff/smap_chain_trial
TOP_SCAN_NETLIST = $(TOP)/final/smap.v

# What the change did: spares used, nets routed again by layer, and the
# timing of its paths on the sign-off parasitics of the changed top
.PHONY: eco-report
eco-report: $(TOP_FINAL)
	mkdir -p $(ECO)
	python3 scripts/eco_report.py --base $(TOP)/base/smap.def --eco $(TOP)/final/smap.def --out $(ECO)/eco_report.rst
	test -s build/signoff/smap/parasitics/slow_1p08V_125C.spef
	for mode in func shift; do \
	    $(call layout_script,$(TOP_CONFIG),$(TOP_ORFS),flow/smap/eco_paths.tcl,eco_paths_$$mode,$(TOP_LAYOUT_VARS) \
	        FLOW_VARIANT=eco ECO_SDC=constraints/smap.$$mode.sdc ECO_SPEF_DIR=$(abspath build/signoff/smap/parasitics) \
	        ECO_PATHS=$(abspath $(ECO))/eco_paths_$$mode.rpt) > /dev/null; \
	    test -s $(ECO)/eco_paths_$$mode.rpt; \
	done
