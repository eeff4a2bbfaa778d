# Timing part of the hand-off

HO_TIMING = build/ho_timing
HANDOFF_SDC ?= build/handoff_sdc

# Final layouts and their extracted parasitics. The top's SPEF is nominal
# and gets the kit's spread at each corner here, as in the flat run; the
# partition's come from its sign-off, one a corner.
FINAL_ODB_smap ?= $(TOP_RESULTS)/6_final.odb
FINAL_ODB_smap_chain ?= $(CHAIN_RESULTS)/6_final.odb
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHAIN_SPEF_slow ?= build/signoff/smap_chain/parasitics/slow_1p08V_125C.spef
CHAIN_SPEF_fast ?= build/signoff/smap_chain/parasitics/fast_1p32V_m40C.spef
RC_SCALE_slow = 1.12
RC_SCALE_fast = 0.88
SPEFS_smap = slow $(HO_TIMING)/spef/smap_slow.spef fast $(HO_TIMING)/spef/smap_fast.spef
SPEFS_smap_chain = slow $(CHAIN_SPEF_slow) fast $(CHAIN_SPEF_fast)

LEVEL_CONFIG_smap = $(TOP_CONFIG)
LEVEL_CONFIG_smap_chain = $(CHAIN_CONFIG)
LEVEL_VARS_smap = $(TOP_LAYOUT_VARS)
LEVEL_VARS_smap_chain = $(CHAIN_LAYOUT_VARS)
SDC_HELPER ?= /opt/signoff/sdc.tcl

handoff-sdc handoff-sdc-case abstract-compare: LAYOUT_THREADS = 4

# Corner copies of the top's SPEF
define top_spefs
mkdir -p $(HO_TIMING)/spef
for corner in slow fast; do \
    scale=$$( [ $$corner = slow ] && echo $(RC_SCALE_slow) || echo $(RC_SCALE_fast) ); \
    sed "1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(TOP_SPEF) > $(HO_TIMING)/spef/smap_$$corner.spef; \
    head -40 $(HO_TIMING)/spef/smap_$$corner.spef | grep -q "^\*C_UNIT $$scale PF$$"; \
done
endef

# One session of flow/write_sdc.tcl on a level's final layout
# $(1) level, $(2) log name, $(3) SDC, $(4) figures, $(5) further variables
define sdc_session
$(call layout_script,$(LEVEL_CONFIG_$(1)),$(HO_TIMING)/orfs,flow/write_sdc.tcl,$(2),$(LEVEL_VARS_$(1)) \
    HANDOFF_ODB=$(FINAL_ODB_$(1)) HANDOFF_SPEFS="$(SPEFS_$(1))" HANDOFF_SDC=$(3) HANDOFF_FIGURES=$(4) \
    HANDOFF_HELPER=$(SDC_HELPER) $(5)) > /dev/null
endef

# Worst slacks of both sessions side by side, a row each
# $(1) level, $(2) mode, $(3) figures of the project's SDC, $(4) those of the written one, $(5) rows
SDC_ROW = %-11s %-6s %-6s %-6s %-8s %9s %9s %10s  %s\n
SDC_COMPARE = { difference = $$8 - $$4; \
    bad = NF != 8 || $$1 != $$5 || $$2 != $$6 || $$3 != $$7 || ($$4 == "none") != ($$8 == "none") \
        || difference > 0.001 || difference < -0.001; \
    printf "$(SDC_ROW)", level, mode, $$1, $$2, $$3, $$4, $$8, sprintf("%.4f", difference), bad ? "FAIL" : "ok" }
define sdc_compare
test "$$(wc -l < $(3))" = 12 && test "$$(wc -l < $(4))" = 12
paste -d ' ' $(3) $(4) | awk -v level=$(1) -v mode=$(2) '$(SDC_COMPARE)' >> $(5)
endef

SDC_HEADER = echo "Worst slack of each level, mode and corner in ns, timed once on the project's SDC"; \
    echo "(read behind a built tree, with the sign-off helper) and once on the written SDC"; \
    echo "alone, on the same layout and parasitics: of all paths, of the paths from the"; \
    echo "inputs and of those to the outputs. A difference over 1 ps fails. The second"; \
    echo "session also refuses a written SDC that sources a file or calls a command of the"; \
    echo "sign-off helper ($(SDC_HELPER))."; \
    echo; \
    echo "smap: $(FINAL_ODB_smap), $(TOP_SPEF) (C x $(RC_SCALE_slow) slow, x $(RC_SCALE_fast) fast)"; \
    echo "smap_chain: $(FINAL_ODB_smap_chain), $(CHAIN_SPEF_slow), $(CHAIN_SPEF_fast)"; \
    echo; \
    printf "$(SDC_ROW)" level mode check corner paths project written difference ""

# $(1) level, $(2) mode
define handoff_level_mode
$(call sdc_session,$(1),$(1)_$(2)_project,constraints/$(1).$(2).sdc,$(HANDOFF_SDC)/work/$(1).$(2).project, \
    HANDOFF_WRITE=$(HANDOFF_SDC)/$(1).$(2).sdc)
$(call sdc_session,$(1),$(1)_$(2)_written,$(HANDOFF_SDC)/$(1).$(2).sdc,$(HANDOFF_SDC)/work/$(1).$(2).written)
$(call sdc_compare,$(1),$(2),$(HANDOFF_SDC)/work/$(1).$(2).project,$(HANDOFF_SDC)/work/$(1).$(2).written,$(HANDOFF_SDC)/work/rows.txt)
endef

.PHONY: handoff-sdc handoff-sdc-case

handoff-sdc:
	rm -rf $(HANDOFF_SDC) && mkdir -p $(HANDOFF_SDC)/work
	$(top_spefs)
	head -40 $(CHAIN_SPEF_slow) | grep -q "^\*C_UNIT $(RC_SCALE_slow) PF$$"
	head -40 $(CHAIN_SPEF_fast) | grep -q "^\*C_UNIT $(RC_SCALE_fast) PF$$"
	$(call handoff_level_mode,smap,func)
	$(call handoff_level_mode,smap,shift)
	$(call handoff_level_mode,smap_chain,func)
	$(call handoff_level_mode,smap_chain,shift)
	{ $(SDC_HEADER); cat $(HANDOFF_SDC)/work/rows.txt; echo; \
	  grep -q FAIL $(HANDOFF_SDC)/work/rows.txt && echo FAIL || echo PASS; } > $(HANDOFF_SDC)/compare.txt
	cat $(HANDOFF_SDC)/compare.txt
	! grep -q FAIL $(HANDOFF_SDC)/work/rows.txt

# A written SDC with the minimum input delay of bc_valid moved by -1 ns must
# fail the comparison on the partition's hold figures of all paths and of the
# input paths alone, and one that calls the sign-off helper again must be
# refused.
HANDOFF_SDC_CASE = $(HO_TIMING)/handoff_sdc_case

handoff-sdc-case: tests/cases/handoff_sdc_delay.sed tests/cases/handoff_sdc_helper.sed
	rm -rf $(HANDOFF_SDC_CASE) && mkdir -p $(HANDOFF_SDC_CASE)
	$(call sdc_session,smap_chain,case_project,constraints/smap_chain.func.sdc,$(HANDOFF_SDC_CASE)/project, \
	    HANDOFF_WRITE=$(HANDOFF_SDC_CASE)/written.sdc)
	sed -f tests/cases/handoff_sdc_delay.sed $(HANDOFF_SDC_CASE)/written.sdc > $(HANDOFF_SDC_CASE)/delay.sdc
	test "$$(diff $(HANDOFF_SDC_CASE)/written.sdc $(HANDOFF_SDC_CASE)/delay.sdc | grep -c '^>')" = 1
	$(call sdc_session,smap_chain,case_delay,$(HANDOFF_SDC_CASE)/delay.sdc,$(HANDOFF_SDC_CASE)/delay)
	$(call sdc_compare,smap_chain,func,$(HANDOFF_SDC_CASE)/project,$(HANDOFF_SDC_CASE)/delay,$(HANDOFF_SDC_CASE)/rows.txt)
	cat $(HANDOFF_SDC_CASE)/rows.txt
	test "$$(grep -c 'FAIL$$' $(HANDOFF_SDC_CASE)/rows.txt)" = 4
	test "$$(grep 'FAIL$$' $(HANDOFF_SDC_CASE)/rows.txt | grep -cE ' hold +(slow|fast) +(all|inputs) ')" = 4
	sed -f tests/cases/handoff_sdc_helper.sed $(HANDOFF_SDC_CASE)/written.sdc > $(HANDOFF_SDC_CASE)/helper.sdc
	rm -f $(HO_TIMING)/orfs/logs/ihp-sg13g2/smap_chain/base/case_helper.log
	! $(call sdc_session,smap_chain,case_helper,$(HANDOFF_SDC_CASE)/helper.sdc,$(HANDOFF_SDC_CASE)/helper)
	grep -A3 "does not stand alone" $(HO_TIMING)/orfs/logs/ihp-sg13g2/smap_chain/base/case_helper.log
	test "$$(grep -cE '^[0-9]+: ' $(HO_TIMING)/orfs/logs/ihp-sg13g2/smap_chain/base/case_helper.log)" = 2

# Excerpts of the flat run short enough to commit. Each port group keeps its
# worst path on the check that binds at the corner: setup at the slow corner,
# hold at the fast one.
FLAT_EXCERPTS = $(FLAT)/excerpts
EXCERPT_SECTIONS = 13
EXCERPT_DROP = /^== group /{ skip = index($$0, ", " drop ",") > 0; } /^== [a-z]/ && !/^== group /{ skip = 0; } !skip

.PHONY: flat-excerpts

flat-excerpts:
	rm -rf $(FLAT_EXCERPTS) && mkdir -p $(FLAT_EXCERPTS)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    source=$(FLAT)/$$mode/$$corner/excerpts.rpt; \
	    out=$(FLAT_EXCERPTS)/$$mode.$$corner.rpt; \
	    test -s $$source || { echo "FAIL  $$source: missing, so the flat run did not write its excerpts"; exit 1; }; \
	    drop=$$( [ $$corner = slow ] && echo hold || echo setup ); \
	    { echo "Generated by make flat-excerpts from $$source (flow/flat_timing.tcl)"; echo; \
	      awk -v drop=$$drop '$(EXCERPT_DROP)' $$source; } > $$out; \
	    sections=$$(grep -c '^== ' $$out); \
	    test $$sections = $(EXCERPT_SECTIONS) || { echo "FAIL  $$out: $$sections sections, not $(EXCERPT_SECTIONS)"; exit 1; }; \
	    echo "$$out: $$(wc -l < $$out) lines"; \
	done; done

# Port margins of the flat run against budget versions 2 and 3
.PHONY: margin-report margin-report-case margin-report-miss-case

margin-report:
	python3 scripts/margin_report.py --flat $(FLAT) --out $(FLAT)/margin_report.rst

# A budget line left unparsed, a port group missing from one session's data
# and a missing mode and corner must each fail the report, and nothing else.
MARGIN_CASE = $(HO_TIMING)/margin_case

margin-report-case: tests/cases/margin_budget_line.sed tests/cases/margin_group_removed.sed
	rm -rf $(MARGIN_CASE) && mkdir -p $(MARGIN_CASE)/func/slow $(MARGIN_CASE)/func/fast $(MARGIN_CASE)/shift/slow
	cp $(FLAT)/inputs.json $(MARGIN_CASE)/
	sed -f tests/cases/margin_group_removed.sed $(FLAT)/func/slow/data.tsv > $(MARGIN_CASE)/func/slow/data.tsv
	test "$$(grep -c '	cfg_' $(MARGIN_CASE)/func/slow/data.tsv)" = 0
	cp $(FLAT)/func/fast/data.tsv $(MARGIN_CASE)/func/fast/
	cp $(FLAT)/shift/slow/data.tsv $(MARGIN_CASE)/shift/slow/
	sed -f tests/cases/margin_budget_line.sed constraints/smap_chain.budgets_v3.sdc > $(MARGIN_CASE)/budgets_v3.sdc
	test "$$(diff constraints/smap_chain.budgets_v3.sdc $(MARGIN_CASE)/budgets_v3.sdc | grep -c '^>')" = 1
	! python3 scripts/margin_report.py --flat $(MARGIN_CASE) --v3 $(MARGIN_CASE)/budgets_v3.sdc \
	    constraints/smap_chain.MODE.sdc --out $(MARGIN_CASE)/margin_report.rst > $(MARGIN_CASE)/report.log
	cat $(MARGIN_CASE)/report.log
	test "$$(grep -c '^FAIL' $(MARGIN_CASE)/report.log)" = 3
	grep -q '^FAIL  .*budgets_v3.sdc:[0-9]*: unparsed budget line: .*mw_\*' $(MARGIN_CASE)/report.log
	grep -q '^FAIL  func/slow: no pin of group cfg_\*' $(MARGIN_CASE)/report.log
	grep -q '^FAIL  shift/fast: .*missing' $(MARGIN_CASE)/report.log
	test ! -e $(MARGIN_CASE)/margin_report.rst

# bc_valid late at every instance must fail the report on the setup rows of
# bc_* in both modes, and the report is still written with its misses.
MARGIN_MISS_CASE = $(HO_TIMING)/margin_miss_case

margin-report-miss-case: tests/cases/flat_negative.sed
	rm -rf $(MARGIN_MISS_CASE) && mkdir -p $(MARGIN_MISS_CASE)
	cp $(FLAT)/inputs.json $(MARGIN_MISS_CASE)/
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    mkdir -p $(MARGIN_MISS_CASE)/$$mode/$$corner; \
	    sed -f $< $(FLAT)/$$mode/$$corner/data.tsv > $(MARGIN_MISS_CASE)/$$mode/$$corner/data.tsv; \
	done; done
	! python3 scripts/margin_report.py --flat $(MARGIN_MISS_CASE) --out $(MARGIN_MISS_CASE)/margin_report.rst \
	    > $(MARGIN_MISS_CASE)/report.log
	cat $(MARGIN_MISS_CASE)/report.log
	test "$$(grep -c '^FAIL' $(MARGIN_MISS_CASE)/report.log)" = 2
	test "$$(grep -c '^FAIL  miss: ``bc_\*`` in [a-z]*, setup: -[0-9.]* ns against version 3 at u_chain[0-3]/bc_valid$$' $(MARGIN_MISS_CASE)/report.log)" = 2
	grep -q ' 2 misses$$' $(MARGIN_MISS_CASE)/report.log
	test -s $(MARGIN_MISS_CASE)/margin_report.rst

# Slack at the partition pins of the top timed on the partitions' timing
# views, against the flat run, one session a mode and corner
ABSTRACT = $(HO_TIMING)/abstract

.PHONY: abstract-compare

# The top is read with the SPEF that the flat run read for it, so that only
# the partitions differ between the two sessions.
abstract-compare:
	rm -rf $(ABSTRACT) && mkdir -p $(ABSTRACT)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    spef=$$(awk -F '\t' '$$1 == "spef" && $$2 == "top" { print $$3 }' $(FLAT)/$$mode/$$corner/data.tsv); \
	    test -s "$$spef" || { echo "FAIL  $(FLAT)/$$mode/$$corner/data.tsv names no top SPEF that exists"; exit 1; }; \
	    $(call layout_script,$(TOP_CONFIG),$(HO_TIMING)/orfs,flow/abstract_slack.tcl,abstract_$${mode}_$${corner}, \
	        $(TOP_LAYOUT_VARS) CORNERS=$$corner ABSTRACT_ODB=$(FINAL_ODB_smap) \
	        ABSTRACT_SPEF=$$spef ABSTRACT_SDC=constraints/smap.$$mode.sdc \
	        ABSTRACT_PARTITION=smap_chain ABSTRACT_DATA=$(ABSTRACT)/$$mode.$$corner.tsv) > /dev/null; \
	done; done
	python3 scripts/abstract_compare.py --flat $(FLAT) --views $(ABSTRACT) --layout $(FINAL_ODB_smap) \
	    --out $(HO_TIMING)/abstract_compare.rst

# Scan outputs of one instance missing from the views' session must stop
# the comparison, since their slack could not be compared.
ABSTRACT_CASE = $(HO_TIMING)/abstract_case

.PHONY: abstract-compare-case

abstract-compare-case: tests/cases/abstract_pins_removed.sed
	rm -rf $(ABSTRACT_CASE) && mkdir -p $(ABSTRACT_CASE)
	cp $(ABSTRACT)/*.tsv $(ABSTRACT_CASE)/
	sed -i -f $< $(ABSTRACT_CASE)/func.slow.tsv
	test "$$(diff $(ABSTRACT)/func.slow.tsv $(ABSTRACT_CASE)/func.slow.tsv | grep -c '^<')" = 4
	! python3 scripts/abstract_compare.py --flat $(FLAT) --views $(ABSTRACT_CASE) \
	    --out $(ABSTRACT_CASE)/abstract_compare.rst > $(ABSTRACT_CASE)/compare.log
	cat $(ABSTRACT_CASE)/compare.log
	test "$$(grep -c '^FAIL' $(ABSTRACT_CASE)/compare.log)" = 1
	grep -q '^FAIL  func/slow: 4 pins of group scan_out missing from the views' $(ABSTRACT_CASE)/compare.log
	test ! -e $(ABSTRACT_CASE)/abstract_compare.rst
