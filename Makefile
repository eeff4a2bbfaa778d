# Mudminnow-SMAP builds

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# kit
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SYNTH_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
EQUIV_LIBS = $(SYNTH_LIBS)
# Cells that synthesis never picks, as in the platform's own list, except the
# clock gate with a test enable (sg13g2_slgcp_1): the RTL instantiates it
# behind smap_clock_gate, with its test enable on scan_en so that scan shift
# clocks every register. The gate without a test enable stays barred, since a
# register behind it would stop shifting.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CLOCK_GATE = sg13g2_slgcp_1

include tools/tools.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# chain partition
CHAIN = build/flow/smap_chain
CHAIN_FILES ?= $(call design_files,designs/smap_chain.json)
CHAIN_SDC = constraints/smap_chain.func.sdc
CHAIN_CONSTRAINTS = $(wildcard constraints/smap_chain.*.sdc) constraints/ports.sdc
CHAIN_NETLIST = $(CHAIN)/synth/smap_chain.v
CHAIN_ORFS = $(CHAIN)/orfs
CHAIN_RESULTS = $(CHAIN_ORFS)/results/ihp-sg13g2/smap_chain/base
CHAIN_LOGS = $(CHAIN_ORFS)/logs/ihp-sg13g2/smap_chain/base
CHAIN_CONFIG = flow/smap_chain/config.mk
CHAIN_SCRIPTS = $(addprefix flow/smap_chain/,scan_replace.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl \
    tracks.tcl fastroute.tcl scan_stitch.tcl global_place.tcl) flow/gate_place.tcl flow/bist_place.tcl flow/spares.tcl $(CHAIN_CONFIG)
CHAIN_STAGES = flow/smap_chain/stages.mk
CHAIN_PLACED = $(CHAIN)/place/smap_chain.def
CHAIN_LAYOUT_VARS = CHAIN_NETLIST=$(abspath $(CHAIN_NETLIST)) FLOORPLAN_MK=$(CHAIN)/floorplan.mk \
    FLOORPLAN_TCL=$(CHAIN)/floorplan.tcl
include tools/chain.mk

.PHONY: chain-synth chain-place chain-cts chain-route chain-final chain-views chain-equiv chain-picture \
    ci-flow check-floorplan-case

chain-synth: $(CHAIN_NETLIST)

$(CHAIN_NETLIST): $(CHAIN_FILES) $(CHAIN_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,smap_chain,$@,$(CHAIN_FILES),$(CHAIN_SDC))

# The outline is sized at 53% from the first netlist of release 2.2, in
# which the self-test compares from the partition's read registers, at
# 1:1.3, and then held, so that later netlists move neither the
# partition's pins nor the top.
CHAIN_CORE = 913.44 1186.92

$(CHAIN)/floorplan.mk $(CHAIN)/floorplan.tcl &: $(CHAIN_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $< --lef $(SYNTH_LEFS) --make $(CHAIN)/floorplan.mk --tcl $(CHAIN)/floorplan.tcl \
	    --core $(CHAIN_CORE)

chain-place: $(CHAIN_PLACED)

$(CHAIN_PLACED): $(CHAIN)/floorplan.mk $(CHAIN_CONSTRAINTS) $(CHAIN_SCRIPTS) flow/export.tcl
	rm -rf $(CHAIN_ORFS)
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),place $(CHAIN_LAYOUT_VARS))
	mkdir -p $(dir $@)
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/export.tcl,export,$(CHAIN_LAYOUT_VARS) EXPORT_DIR=$(CHAIN)/place)

# clock tree, timing repair behind it, and the tree's own figures
CHAIN_CTS = $(CHAIN)/cts/smap_chain.def

chain-cts: $(CHAIN_CTS)

$(CHAIN_CTS): $(CHAIN_PLACED) $(CHAIN_STAGES) flow/smap_chain/cts_repair.tcl flow/clock_report.tcl
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),do-cts $(CHAIN_LAYOUT_VARS))
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/clock_report.tcl,4_clock_tree,$(CHAIN_LAYOUT_VARS) \
	    CLOCK_SOURCE=4_cts.odb CLOCK_SDC=$(CHAIN_SDC) CLOCK_REPORT=4_clock_tree.rpt) > /dev/null
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/export.tcl,export_cts,$(CHAIN_LAYOUT_VARS) \
	    EXPORT_STAGE=4_cts EXPORT_DIR=$(dir $@)) > /dev/null

# global route, which must leave free tracks on every edge, then detailed route
CHAIN_GRT = $(CHAIN)/grt/smap_chain.def
CHAIN_ROUTED = $(CHAIN)/route/smap_chain.def

chain-route: $(CHAIN_ROUTED)

$(CHAIN_GRT): $(CHAIN_CTS) flow/smap_chain/global_route.tcl
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),do-5_1_grt $(CHAIN_LAYOUT_VARS))
	$(call route_overflow,$(CHAIN_LOGS)/5_1_grt.log)
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/export.tcl,export_grt,$(CHAIN_LAYOUT_VARS) \
	    EXPORT_STAGE=5_1_grt EXPORT_DIR=$(dir $@)) > /dev/null

$(CHAIN_ROUTED): $(CHAIN_GRT) flow/smap_chain/route_repair.tcl flow/via_resistance.tcl flow/smap_chain/stages.sdc $(CHAIN_ROUTED_TOOLS)
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),do-5_2_route $(CHAIN_LAYOUT_VARS))
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/export.tcl,export_route,$(CHAIN_LAYOUT_VARS) \
	    EXPORT_STAGE=5_2_route EXPORT_SDC=5_1_grt EXPORT_DIR=$(dir $@)) > /dev/null

# Fill, extraction, final reports and GDS with the memories merged in. The
# GDS merge writes the time of its run into the library and every structure,
# so the copy gets fixed dates, and a rebuild of the same layout has the same
# hash.
CHAIN_FINAL = build/smap_chain/final
CHAIN_GDS = $(CHAIN_FINAL)/smap_chain.gds

chain-final: $(CHAIN_GDS)

$(CHAIN_GDS): $(CHAIN_ROUTED) flow/timing_netlist.tcl
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds $(CHAIN_LAYOUT_VARS))
	mkdir -p $(CHAIN_FINAL)
	for kind in def v sdc spef; do cp $(CHAIN_RESULTS)/6_final.$$kind $(CHAIN_FINAL)/smap_chain.$$kind; done
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/timing_netlist.tcl,6_timing_netlist,$(CHAIN_LAYOUT_VARS) \
	    TIMING_NETLIST=$(abspath $(CHAIN_FINAL))/smap_chain_timing.v) > /dev/null
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/clock_report.tcl,6_clock_tree,$(CHAIN_LAYOUT_VARS) \
	    CLOCK_SOURCE=6_final.odb CLOCK_SDC=$(CHAIN_SDC) CLOCK_SPEF=$(abspath $(CHAIN_RESULTS))/6_final.spef \
	    CLOCK_REPORT=6_clock_tree.rpt) > /dev/null
	PICTURE_DEF=$(CHAIN_FINAL)/smap_chain.def PICTURE_PNG=$(CHAIN)/smap_chain_routed.png PICTURE_LEFS="$(SYNTH_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(CHAIN)/picture.log
	python3 scripts/gds_stamp.py $(CHAIN_RESULTS)/6_final.gds $@

# Abstract and timing views, one session a corner, so that each view gets
# its own corner's clock-to-output.
CHAIN_VIEWS = build/smap_chain/views
CHAIN_VIEW_FILES = $(CHAIN_VIEWS)/smap_chain.lef $(foreach corner,slow typ fast,$(CHAIN_VIEWS)/smap_chain_$(corner).lib)

# $(1) database in the results folder, $(2) further variables
define chain_views
mkdir -p $(CHAIN_VIEWS)
for corner in slow typ fast; do \
    $(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/views.tcl,views_$$corner,$(CHAIN_LAYOUT_VARS) \
        CORNERS=$$corner VIEW_SOURCE=$(1) VIEW_SDC=$(CHAIN_SDC) VIEW_DIR=$(CHAIN_VIEWS) \
        VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) $(2)) > /dev/null; \
    test -s $(CHAIN_VIEWS)/smap_chain_$$corner.lib; \
done
grep -q "LAYER TopMetal1" $(CHAIN_VIEWS)/smap_chain.lef
endef

.PHONY: chain-views-placed
chain-views-placed: $(CHAIN_PLACED) flow/views.tcl
	rm -f $(CHAIN_VIEW_FILES) $(CHAIN_ROUTED_VIEWS)
	$(call chain_views,3_place.odb)

# The routed views are timed on the parasitics that the partition's sign-off
# extracted, with their corner spread, so that the top and the flat run see
# the same wires. The partition's whole sign-off run must come first.
CHAIN_SIGNOFF_SPEFS = $(abspath build/signoff/smap_chain/parasitics)

# The routed views are remade only when the layout, the script or the
# parasitics change, so that a later make does not lay out the top again.
CHAIN_SIGNOFF_SPEF_FILES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(CHAIN_SIGNOFF_SPEFS)/$(corner).spef)
CHAIN_ROUTED_VIEWS = $(CHAIN_VIEWS)/routed.stamp

chain-views: $(CHAIN_GDS) flow/views.tcl
	for spef in $(CHAIN_SIGNOFF_SPEF_FILES); do \
	    test $$spef -nt $(CHAIN_GDS) || { echo "chain-views: run the partition's sign-off on this layout first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(CHAIN_ROUTED_VIEWS)

$(CHAIN_ROUTED_VIEWS): $(CHAIN_GDS) flow/views.tcl $(CHAIN_SIGNOFF_SPEF_FILES)
	rm -f $(CHAIN_VIEW_FILES) $@
	$(call chain_views,6_final.odb,VIEW_SPEF_DIR=$(CHAIN_SIGNOFF_SPEFS))
	touch $@

chain-equiv: $(CHAIN_PLACED)
	$(call reference,smap_chain,$(CHAIN)/equiv-ref/smap_chain.ref.v,$(CHAIN_FILES),scan_out)
	$(call equivalence,$(CHAIN)/equiv,smap_chain,$(CHAIN)/equiv-ref/smap_chain.ref.v,$(CHAIN)/place/smap_chain.v,$(CHAIN)/synth/stages,scan_out)

chain-picture: $(CHAIN_PLACED)
	PICTURE_DEF=$(CHAIN_PLACED) PICTURE_PNG=$(CHAIN)/smap_chain.png PICTURE_LEFS="$(SYNTH_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl

# Placed partition held to its constraints, floorplan and supply checks
ci-flow: $(CHAIN_PLACED)
	for mode in func shift; do \
	    $(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/checks.tcl,check_$$mode,$(CHAIN_LAYOUT_VARS) CHECK_SDC=constraints/smap_chain.$$mode.sdc); \
	    $(call constraint_warnings,$(CHAIN_LOGS)/check_$$mode.log); \
	done
	python3 scripts/check_floorplan.py --def $(CHAIN_PLACED) --floorplan $(CHAIN)/floorplan.tcl --config $(CHAIN_CONFIG)
	$(MAKE) check-floorplan-case

# A pin moved off its feedthrough partner must fail the floorplan check, on
# that item alone, and so must a spare wired into the design.
check-floorplan-case: $(CHAIN_PLACED)
	mkdir -p $(CHAIN)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_moved.def --floorplan tests/cases/floorplan_pin_moved.tcl \
	    --config $(CHAIN_CONFIG) --scan unstitched > $(CHAIN)/floorplan_case.log
	cat $(CHAIN)/floorplan_case.log
	test "$$(grep -c '^FAIL' $(CHAIN)/floorplan_case.log)" = 1
	grep -q '^FAIL  feedthrough heights' $(CHAIN)/floorplan_case.log
	sed -f tests/cases/floorplan_spare_wired.sed $(CHAIN_PLACED) > $(CHAIN)/floorplan_spare.def
	test "$$(diff $(CHAIN_PLACED) $(CHAIN)/floorplan_spare.def | grep -c '^>')" = 1
	! python3 scripts/check_floorplan.py --def $(CHAIN)/floorplan_spare.def --floorplan $(CHAIN)/floorplan.tcl \
	    --config $(CHAIN_CONFIG) > $(CHAIN)/floorplan_spare.log
	cat $(CHAIN)/floorplan_spare.log
	test "$$(grep -c '^FAIL' $(CHAIN)/floorplan_spare.log)" = 1
	grep -q '^FAIL  spares: .*wired into the design: spare_00_buf_4_0, spare_00_dlygate4sd3_1_0' $(CHAIN)/floorplan_spare.log

include flow/smap/top.mk
include flow/area.mk
include flow/checks.mk
include flow/power.mk
include flow/flat.mk
include flow/pictures.mk

# reference model against numpy and the standard's field definitions
.PHONY: model-check

model-check:
	python3 model/smap_model.py --selftest

# Continuous integration: the model's self-test, front-end sign-off of both
# levels, the partition through global placement with its checks, scan shift
# and equivalence, the reset check on the RTL, and early sign-off of both
# levels.
CI = build/ci
.PHONY: ci ci-signoff ci-early

ci: model-check ci-signoff ci-flow chain-equiv chain-scan xcheck bench-checkers ci-early top-early

ci-signoff:
	signoff run signoff/smap_chain.toml --only lock,design,bench,coverage,mutants --out $(CI)/smap_chain
	signoff run signoff/smap.toml --only lock,design,bench,coverage,mutants --out $(CI)/smap

ci-early: $(CHAIN_PLACED)
	signoff run signoff/smap_chain.toml --early $(CHAIN_PLACED) --out $(CI)/smap_chain.early

include flow/launch.mk
include flow/handoff.mk
include flow/drc.mk

# Both levels from a clean checkout to GDS, their sign-off runs one after the
# other, and the project's own checks on the layouts. The partition's views
# are written from its sign-off parasitics, so its run comes before the top.
.PHONY: signoff

signoff: chain-final
	signoff run signoff/smap_chain.toml
	$(MAKE) chain-views top-final
	signoff run signoff/smap.toml
	$(MAKE) chain-scan top-scan xcheck xcheck-netlist bench-checkers flat-timing check-targets check-database compare-activity
include flow/handoff_timing.mk
