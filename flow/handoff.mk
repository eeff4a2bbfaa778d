# Hand-off package of both levels, tied to one partition database

HANDOFF = build/handoff
HANDOFF_SDC ?= build/handoff_sdc
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHAIN_PARASITICS ?= build/signoff/smap_chain/parasitics
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_CONSTRAINTS = $(addprefix constraints/,smap.func.sdc smap.shift.sdc ports.sdc smap_chain.func.sdc \
    smap_chain.shift.sdc smap_chain.budgets_v1.sdc smap_chain.budgets_v2.sdc smap_chain.budgets_v3.sdc)
HANDOFF_RESOLVED = $(foreach level,smap smap_chain,$(foreach mode,func shift,$(HANDOFF_SDC)/$(level).$(mode).sdc))

.PHONY: handoff check-database check-database-case

# One partition database: the top's GDS, the partition views, the flat run and
# the manifest of their hashes. Options in $(3) take the place of those before.
# $(1) manifest, $(2) command named in its first line, $(3) further options
check_database = $(KLAYOUT_PYTHON) scripts/check_database.py \
    --top-gds $(TOP_FINAL) --top-def $(TOP)/final/smap.def --top-netlist $(TOP)/final/smap.v --top-spef $(TOP_SPEF) \
    --top-timing-netlist $(TOP)/final/smap_timing.v --partition-timing-netlist $(CHAIN_FINAL)/smap_chain_timing.v \
    --partition-gds $(CHAIN_GDS) --partition-def $(CHAIN_FINAL)/smap_chain.def \
    --partition-netlist $(CHAIN_FINAL)/smap_chain.v --partition-spef $(CHAIN_FINAL)/smap_chain.spef \
    --views $(CHAIN_VIEWS) --parasitics $(CHAIN_PARASITICS) --flat $(FLAT) --flow-config $(TOP_CONFIG) \
    --flow-vars $(TOP_LAYOUT_VARS) --signoff signoff/smap.toml --partition-signoff signoff/smap_chain.toml \
    --manifest $(1) --made-by "$(2)" $(3)

check-database:
	mkdir -p $(HANDOFF)
	$(call check_database,$(HANDOFF)/MANIFEST.sha256,make check-database,--sdc $(HANDOFF_CONSTRAINTS)) \
	    | tee $(HANDOFF)/check_database.log

# The layout and flat timing steps lead the prerequisites, so that a serial
# make has run them before the three reports that read their results. The
# check runs first, so a package whose database does not hold together gets
# no manifest and no copies. The copies are then held to the manifest, since
# another run may rewrite a source between the two.
handoff: $(TOP_FINAL) chain-views flat-timing handoff-sdc margin-report flat-excerpts abstract-compare
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/smap $(HANDOFF)/smap_chain $(HANDOFF)/flat
	$(call check_database,$(HANDOFF)/MANIFEST.sha256,make handoff,--sdc $(HANDOFF_CONSTRAINTS) $(HANDOFF_RESOLVED)) \
	    | tee $(HANDOFF)/check_database.log

# top, with the flow's nominal SPEF and the one that the flat run read at each corner
	cp $(TOP_FINAL) $(TOP)/final/smap.v $(TOP)/final/smap_timing.v $(HANDOFF)/smap/
	cp $(TOP_SPEF) $(HANDOFF)/smap/smap.spef
	for corner in $(FLAT_CORNERS); do \
	    spef=$$(awk -F '\t' '$$1 == "spef" && $$2 == "top" { print $$3 }' $(FLAT)/func/$$corner/data.tsv); \
	    cp $$spef $(HANDOFF)/smap/smap_$$corner.spef; \
	done
	cp $(HANDOFF_SDC)/smap.func.sdc $(HANDOFF_SDC)/smap.shift.sdc $(HANDOFF)/smap/

# partition
	cp $(CHAIN_GDS) $(CHAIN_FINAL)/smap_chain.v $(CHAIN_FINAL)/smap_chain_timing.v $(CHAIN_VIEW_FILES) $(HANDOFF)/smap_chain/
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    cp $(CHAIN_PARASITICS)/$${pair#*:}.spef $(HANDOFF)/smap_chain/smap_chain_$${pair%%:*}.spef; \
	done
	cp $(HANDOFF_SDC)/smap_chain.func.sdc $(HANDOFF_SDC)/smap_chain.shift.sdc $(HANDOFF)/smap_chain/
	cp constraints/smap_chain.budgets_v1.sdc constraints/smap_chain.budgets_v2.sdc constraints/smap_chain.budgets_v3.sdc $(HANDOFF)/smap_chain/

# flat timing
	cp $(FLAT)/flat_timing.rpt $(FLAT)/margin_report.rst $(HO_TIMING)/abstract_compare.rst $(HANDOFF)/flat/
	cp $(HANDOFF_SDC)/compare.txt $(HANDOFF)/flat/handoff_sdc_compare.txt
	cp -r $(FLAT)/excerpts $(HANDOFF)/flat/

	cd $(HANDOFF) && sha256sum smap/* smap_chain/* | while read -r sum file; do \
	    grep -q "^$$sum  " MANIFEST.sha256 || { echo "FAIL  $$file: not the file that the check hashed"; exit 1; }; \
	done
	@echo "$(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"

# Four broken inputs beside the real ones: a top GDS with u_chain3 moved
# 0.48 um and a stray Metal1 square in the partition cell, a partition DEF
# with one pin on another layer, a flat run whose u_chain2 read the flow's
# SPEF, and a partition netlist with physical-only cells in which one clock
# buffer has another size, which also is not the netlist that the flat run
# read. The check must fail on those six items alone, over whatever the run
# on the unchanged inputs fails.
DATABASE_CASE = build/handoff_case
DATABASE_CASE_FILES = --sdc $(HANDOFF_CONSTRAINTS) --flat $(DATABASE_CASE)/flat

check-database-case: tests/cases/database_top_edit.py tests/cases/database_pin_moved.sed tests/cases/database_spef_row.sed \
    tests/cases/database_timing_cell.sed
	rm -rf $(DATABASE_CASE) && mkdir -p $(DATABASE_CASE)/base

# flat inputs copied, so that both runs read the same ones
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    mkdir -p $(DATABASE_CASE)/flat/$$mode/$$corner && cp $(FLAT)/$$mode/$$corner/data.tsv $(DATABASE_CASE)/flat/$$mode/$$corner/; \
	done; done
	cp $(FLAT)/inputs.json $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(corner).env) $(DATABASE_CASE)/flat/
	$(call check_database,$(DATABASE_CASE)/base/MANIFEST.sha256,make check-database-case,$(DATABASE_CASE_FILES)) \
	    > $(DATABASE_CASE)/base.log || true

# broken copies
	$(KLAYOUT_PYTHON) tests/cases/database_top_edit.py $(TOP_FINAL) $(DATABASE_CASE)/smap.gds
	sed -f tests/cases/database_pin_moved.sed $(CHAIN_FINAL)/smap_chain.def > $(DATABASE_CASE)/smap_chain.def
	test "$$(diff $(CHAIN_FINAL)/smap_chain.def $(DATABASE_CASE)/smap_chain.def | grep -c '^>')" = 1
# The copy keeps the DEF's time, which the sign-off SPEF must not predate.
	touch -r $(CHAIN_FINAL)/smap_chain.def $(DATABASE_CASE)/smap_chain.def
	sed -f tests/cases/database_timing_cell.sed $(CHAIN_FINAL)/smap_chain_timing.v > $(DATABASE_CASE)/smap_chain_timing.v
	test "$$(diff $(CHAIN_FINAL)/smap_chain_timing.v $(DATABASE_CASE)/smap_chain_timing.v | grep -c '^>')" = 1
	sed -i -f tests/cases/database_spef_row.sed $(DATABASE_CASE)/flat/func/slow/data.tsv
	test "$$(diff $(FLAT)/func/slow/data.tsv $(DATABASE_CASE)/flat/func/slow/data.tsv | grep -c '^>')" = 1

	! $(call check_database,$(DATABASE_CASE)/MANIFEST.sha256,make check-database-case,$(DATABASE_CASE_FILES) \
	    --top-gds $(DATABASE_CASE)/smap.gds --partition-def $(DATABASE_CASE)/smap_chain.def \
	    --partition-timing-netlist $(DATABASE_CASE)/smap_chain_timing.v) > $(DATABASE_CASE)/case.log
	cat $(DATABASE_CASE)/case.log
	grep -q '^FAIL  instances: u_chain3 at .* has no instance there in the GDS' $(DATABASE_CASE)/case.log
	grep -q '^FAIL  partition layout: cell smap_chain layer 8/0: 1.000 um2 differ$$' $(DATABASE_CASE)/case.log
	grep -q '^FAIL  abstract pins: smp_valid: ' $(DATABASE_CASE)/case.log
	grep -q '^FAIL  flat func/slow: .*u_chain2 read build/smap_chain/final/smap_chain.spef, not the sign-off' \
	    $(DATABASE_CASE)/case.log
	grep -q '^FAIL  timing netlists: smap_chain: 1 instances of another cell' $(DATABASE_CASE)/case.log
	grep -q '^FAIL  flat inputs: partition_netlist is .*smap_chain_timing.v, not $(DATABASE_CASE)/smap_chain_timing.v' $(DATABASE_CASE)/case.log
	test "$$(grep -c '^FAIL' $(DATABASE_CASE)/case.log)" = "$$(( $$(grep -c '^FAIL' $(DATABASE_CASE)/base.log) + 6 ))"
	test ! -e $(DATABASE_CASE)/MANIFEST.sha256
