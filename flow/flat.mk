# Flat timing of the assembled top, and the targets that sign-off leaves unmeasured

include tools/flat.mk

FLAT = build/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_INPUTS = --kit $(KIT) --sram $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram --macros $(SRAMS)

.PHONY: flat-timing flat-timing-7.27 flat-timing-case flat-timing-slack-case check-targets check-targets-case check-targets-utilization-case

# $(1) folder with the corners' .env files, $(2) mode, $(3) corner, $(4) folder of the top's SDC
define flat_session
mkdir -p $(1)/$(2)/$(3) && source $(1)/$(3).env && start=$$(date +%s) && \
    $(call flat_timer,$(1)/$(2)/$(3)/session.log,FLAT_TOP=smap FLAT_ROOT=$(CURDIR) FLAT_SDC=$(or $(4),constraints)/smap.$(2).sdc \
    FLAT_DATA=$(abspath $(1))/$(2)/$(3)/data.tsv FLAT_PATHS=$(abspath $(1))/$(2)/$(3)/paths.rpt) && \
    $(call flat_cut_trees,$(1)/$(2)/$(3)/session.log) && \
    echo "$(2) $(3): $$(( $$(date +%s) - start )) s"
endef

flat-timing:
	rm -rf $(FLAT)/func $(FLAT)/shift $(FLAT)/spef
	python3 scripts/flat_timing.py inputs --out $(FLAT) $(FLAT_INPUTS)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$(FLAT),$$mode,$$corner); \
	done; done
	python3 scripts/flat_timing.py report --out $(FLAT)

# The same layouts at 7.27 ns, the period of the 137.5 MHz core clock: the
# top's SDCs with the core clock and its one-cycle bounds at 7.27 ns, all else
# as signed off at 6.25 ns
FLAT_727 = build/flat-7.27

flat-timing-7.27:
	rm -rf $(FLAT_727) && mkdir -p $(FLAT_727)/sdc
	for mode in $(FLAT_MODES); do \
	    sed -e 's/-period 6.25 /-period 7.27 /' -e 's/^set_max_delay 6.25 /set_max_delay 7.27 /' \
	        constraints/smap.$$mode.sdc > $(FLAT_727)/sdc/smap.$$mode.sdc; \
	    test "$$(grep -c '6\.25' $(FLAT_727)/sdc/smap.$$mode.sdc)" = 0; \
	done
	grep -q -- '-period 7.27 ' $(FLAT_727)/sdc/smap.func.sdc
	python3 scripts/flat_timing.py inputs --out $(FLAT_727) $(FLAT_INPUTS)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$(FLAT_727),$$mode,$$corner,$(FLAT_727)/sdc); \
	done; done
	python3 scripts/flat_timing.py report --out $(FLAT_727)

# Reading the partition's SPEF for u_chain1 twice, in place of u_chain2,
# leaves u_chain2 without parasitics, which must fail the annotation item at
# both corners on that instance alone. The slacks and margins that the bare
# instance moves may fail as well.
FLAT_CASE = $(FLAT)/case

flat-timing-case: tests/cases/flat_spef_path.sed
	rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)
	python3 scripts/flat_timing.py inputs --out $(FLAT_CASE) $(FLAT_INPUTS)
	for corner in $(FLAT_CORNERS); do sed -i -f $< $(FLAT_CASE)/$$corner.env; done
	test "$$(grep -o 'u_chain1 ' $(FLAT_CASE)/slow.env | wc -l)" = 3
	$(call flat_session,$(FLAT_CASE),func,slow)
	$(call flat_session,$(FLAT_CASE),func,fast)
	! python3 scripts/flat_timing.py report --out $(FLAT_CASE) --modes func > $(FLAT_CASE)/report.log
	grep '^FAIL' $(FLAT_CASE)/report.log
	test "$$(grep -c '^FAIL  func/[a-z]*: .* has parasitics on' $(FLAT_CASE)/report.log)" = 2
	test "$$(grep -c '^FAIL  func/[a-z]*: u_chain2 has parasitics on 0.0% ' $(FLAT_CASE)/report.log)" = 2

# Worst slacks below zero in every session, and bc_valid late at every
# instance, must fail the report on those items alone: the eight slacks and
# the setup margin of bc_* at the slow corner of both modes.
FLAT_SLACK_CASE = $(FLAT)/slack_case

flat-timing-slack-case: tests/cases/flat_negative.sed
	rm -rf $(FLAT_SLACK_CASE) && mkdir -p $(FLAT_SLACK_CASE)
	cp $(FLAT)/inputs.json $(FLAT_SLACK_CASE)/
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    mkdir -p $(FLAT_SLACK_CASE)/$$mode/$$corner; \
	    cp $(FLAT)/$$mode/$$corner/session.log $(FLAT_SLACK_CASE)/$$mode/$$corner/; \
	    sed -f $< $(FLAT)/$$mode/$$corner/data.tsv > $(FLAT_SLACK_CASE)/$$mode/$$corner/data.tsv; \
	    test "$$(diff $(FLAT)/$$mode/$$corner/data.tsv $(FLAT_SLACK_CASE)/$$mode/$$corner/data.tsv | grep -c '^>')" = 6; \
	done; done
	! python3 scripts/flat_timing.py report --out $(FLAT_SLACK_CASE) > $(FLAT_SLACK_CASE)/report.log
	grep '^FAIL' $(FLAT_SLACK_CASE)/report.log
	test "$$(grep -c '^FAIL  ' $(FLAT_SLACK_CASE)/report.log)" = 10
	test "$$(grep -c '^FAIL  [a-z]*/[a-z]*: worst setup slack -1.500 ns$$' $(FLAT_SLACK_CASE)/report.log)" = 4
	test "$$(grep -c '^FAIL  [a-z]*/[a-z]*: worst hold slack -0.400 ns$$' $(FLAT_SLACK_CASE)/report.log)" = 4
	test "$$(grep -c '^FAIL  [a-z]*/slow: bc_\* setup margin -[0-9.]* ns against .* at u_chain[0-3]/bc_valid$$' $(FLAT_SLACK_CASE)/report.log)" = 2

# targets of the specification that sign-off does not measure
TARGETS = $(FLAT)/targets

check-targets:
	mkdir -p $(TARGETS)
	python3 scripts/check_targets.py --out $(TARGETS)/targets.json | tee $(TARGETS)/targets.log

# The partition's sample strobe moved to its north edge must fail the layout
# items on the pin sides alone.
TARGETS_CASE = $(TARGETS)/case

check-targets-case: tests/cases/targets_pin_side.sed build/smap_chain/final/smap_chain.def
	mkdir -p $(TARGETS_CASE)
	sed -f $< build/smap_chain/final/smap_chain.def > $(TARGETS_CASE)/smap_chain.def
	test "$$(diff build/smap_chain/final/smap_chain.def $(TARGETS_CASE)/smap_chain.def | grep -c '^>')" = 1
	! python3 scripts/check_targets.py --items layout --partition-def $(TARGETS_CASE)/smap_chain.def > $(TARGETS_CASE)/targets.log
	cat $(TARGETS_CASE)/targets.log
	test "$$(grep -c '^FAIL' $(TARGETS_CASE)/targets.log)" = 1
	grep -q '^FAIL  partition pin sides: .*smp_valid north (not south)' $(TARGETS_CASE)/targets.log
	$(MAKE) check-targets-utilization-case

# A partition core filled to 54% must fail the utilization item alone, since
# the outline is sized at 53% and held to 0.2 points.
check-targets-utilization-case: tests/cases/targets_utilization_54.tcl
	mkdir -p $(TARGETS_CASE)
	! python3 scripts/check_targets.py --items layout --floorplan $< > $(TARGETS_CASE)/utilization.log
	cat $(TARGETS_CASE)/utilization.log
	test "$$(grep -c '^FAIL' $(TARGETS_CASE)/utilization.log)" = 1
	grep -q '^FAIL  partition utilization at the floorplan: 54.00% of the core (target 53% +- 0.2)' $(TARGETS_CASE)/utilization.log
