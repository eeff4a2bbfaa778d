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
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

include tools/tools.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# chain partition
CHAIN = build/flow/smap_chain
CHAIN_FILES ?= $(call design_files,designs/smap_chain.json)
CHAIN_SDC = constraints/smap_chain.func.sdc
CHAIN_CONSTRAINTS = $(wildcard constraints/*.sdc)
CHAIN_NETLIST = $(CHAIN)/synth/smap_chain.v
CHAIN_ORFS = $(CHAIN)/orfs
CHAIN_RESULTS = $(CHAIN_ORFS)/results/ihp-sg13g2/smap_chain/base
CHAIN_LOGS = $(CHAIN_ORFS)/logs/ihp-sg13g2/smap_chain/base
CHAIN_CONFIG = flow/smap_chain/config.mk
CHAIN_SCRIPTS = $(wildcard flow/smap_chain/*.tcl) $(CHAIN_CONFIG)
CHAIN_PLACED = $(CHAIN)/place/smap_chain.def
CHAIN_LAYOUT_VARS = CHAIN_NETLIST=$(abspath $(CHAIN_NETLIST)) FLOORPLAN_MK=$(CHAIN)/floorplan.mk \
    FLOORPLAN_TCL=$(CHAIN)/floorplan.tcl

.PHONY: chain-synth chain-place chain-eqcheck chain-picture ci-flow check-floorplan-case

chain-synth: $(CHAIN_NETLIST)

$(CHAIN_NETLIST): $(CHAIN_FILES) $(CHAIN_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,smap_chain,$@,$(CHAIN_FILES),$(CHAIN_SDC))

$(CHAIN)/floorplan.mk $(CHAIN)/floorplan.tcl &: $(CHAIN_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $< --lef $(SYNTH_LEFS) --make $(CHAIN)/floorplan.mk --tcl $(CHAIN)/floorplan.tcl

chain-place: $(CHAIN_PLACED)

$(CHAIN_PLACED): $(CHAIN)/floorplan.mk $(CHAIN_CONSTRAINTS) $(CHAIN_SCRIPTS) flow/export.tcl
	rm -rf $(CHAIN_ORFS)
	$(call layout,$(CHAIN_CONFIG),$(CHAIN_ORFS),place $(CHAIN_LAYOUT_VARS))
	mkdir -p $(dir $@)
	$(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/export.tcl,export,$(CHAIN_LAYOUT_VARS) EXPORT_DIR=$(CHAIN)/place)

chain-eqcheck: $(CHAIN_PLACED)
	$(call reference,smap_chain,$(CHAIN)/eqcheck-ref/smap_chain.ref.v,$(CHAIN_FILES),scan_out)
	$(call equivalence,$(CHAIN)/eqcheck,smap_chain,$(CHAIN)/eqcheck-ref/smap_chain.ref.v,$(CHAIN)/place/smap_chain.v,$(CHAIN)/synth/stages,scan_out)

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

# A pin moved off its feedthrough partner must fail the floorplan check, on that item alone.
check-floorplan-case:
	mkdir -p $(CHAIN)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_moved.def --floorplan tests/cases/floorplan_pin_moved.tcl \
	    --config $(CHAIN_CONFIG) --scan unstitched > $(CHAIN)/floorplan_case.log
	cat $(CHAIN)/floorplan_case.log
	test "$$(grep -c '^FAIL' $(CHAIN)/floorplan_case.log)" = 1
	grep -q '^FAIL  feedthrough heights' $(CHAIN)/floorplan_case.log

include flow/smap/top.mk

# Continuous integration: front-end sign-off of both levels, the partition
# through global placement with its checks and equivalence, early sign-off.
CI = build/ci
.PHONY: ci ci-signoff ci-early

ci: ci-signoff ci-flow chain-eqcheck ci-early

ci-signoff:
	signoff run signoff/smap_chain.toml --only lock,design,bench,mutants --out $(CI)/smap_chain
	signoff run signoff/smap.toml --only lock,design,bench,mutants --out $(CI)/smap

ci-early: $(CHAIN_PLACED)
	signoff run signoff/smap_chain.toml --early $(CHAIN_PLACED) --out $(CI)/smap_chain.early
