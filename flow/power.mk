# Workload power estimate of both levels from their sign-off output

POWER = build/power
POWER_CHAIN_SIGNOFF ?= build/signoff/smap_chain
POWER_TOP_SIGNOFF ?= build/signoff/smap
POWER_LIBERTY ?= $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_CHAIN_TARGET_MW ?= 22.9
POWER_TOP_TARGET_MW ?= 109.8
POWER_PERIOD_NS ?= 6.25
POWER_ESTIMATE = python3 scripts/power_estimate.py

# The probe's references name the registers of this release, so its RTL is
# taken from the release commit and not from the working tree.
POWER_RELEASE ?= e265bbd
POWER_PROBE = $(POWER)/probe
POWER_COUNTS = $(POWER_PROBE)/counts.txt
POWER_MODELS = $(foreach macro,$(SRAMS),tb/models/$(macro).v)

# units of the tables by unit, first match wins
POWER_CHAIN_UNITS = --unit 'feedthrough=^ft_q$$' --unit 'working banks=^(port_[ab]_q$$|g_bank)' \
    --unit 'input registers=^[a-z_]+_q$$' --unit 'transform=^u_xform\.' --unit 'mapper=^u_mapper\.' \
    --unit 'matrix store=^u_matrix\.' --unit 'readout=^u_readout\.'
POWER_TOP_UNITS = --unit 'feedthrough=^rxf_(west|out)$$' --unit 'branch registers=^u_branch[0-9]\.' \
    --unit 'broadcast and rotator=^u_broadcast\.' --unit 'point port=^u_point_port\.' \
    --unit 'sequencer=^u_sequencer\.' --unit 'registers=^(u_regs|u_apb)\.' --unit 'matrix port=^u_matrix_port\.' \
    --unit 'stream banks=^u_bank[0-9]\.' --unit 'partitions=^u_chain[0-9]$$' \
    --unit 'resets=^(u_core_sync|u_core_reset|u_chain_reset[0-9]|u_apb_sync)\.'

.PHONY: power-estimate power-estimate-case power-report compare-activity compare-activity-case

$(POWER_COUNTS): scripts/power_probe.sv tb/smap_tb.sv $(POWER_MODELS)
	rm -rf $(POWER_PROBE) && mkdir -p $(POWER_PROBE)/release
	git archive $(POWER_RELEASE) rtl design.json | tar -x -C $(POWER_PROBE)/release
	$(call simulate_rtl,$(POWER_PROBE)/probe.log,power_probe,\
	    $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	        $(POWER_PROBE)/release/design.json $(POWER_PROBE)/release) \
	    $(POWER_MODELS) tb/smap_tb.sv scripts/power_probe.sv \
	    +test=workload +period_ns=$(POWER_PERIOD_NS) +power_counts=$@) || { tail -20 $(POWER_PROBE)/probe.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_PROBE)/probe.log
	test -s $@

# The partition's estimate comes first: the top counts each of its instances at it.
power-estimate: $(POWER_COUNTS)
	$(POWER_ESTIMATE) $(POWER_CHAIN_SIGNOFF) --liberty $(POWER_LIBERTY) --counts $(POWER_COUNTS) $(POWER_CHAIN_UNITS) \
	    --target-mw $(POWER_CHAIN_TARGET_MW) --out $(POWER)/smap_chain > /dev/null
	$(POWER_ESTIMATE) $(POWER_TOP_SIGNOFF) --liberty $(POWER_LIBERTY) --counts $(POWER_COUNTS) $(POWER_TOP_UNITS) \
	    --block smap_chain=$(POWER)/smap_chain/estimate.json --target-mw $(POWER_TOP_TARGET_MW) --out $(POWER)/smap > /dev/null
	for level in smap_chain smap; do sed -n '/^Measures/,$$p' $(POWER)/$$level/estimate.txt; done

# The same tables of the levels as signed off now, by part and by unit,
# without the probe of release 1.0's registers
POWER_REPORT = $(POWER)/signoff

power-report:
	$(POWER_ESTIMATE) $(POWER_CHAIN_SIGNOFF) --liberty $(POWER_LIBERTY) $(POWER_CHAIN_UNITS) \
	    --out $(POWER_REPORT)/smap_chain > /dev/null
	$(POWER_ESTIMATE) $(POWER_TOP_SIGNOFF) --liberty $(POWER_LIBERTY) $(POWER_TOP_UNITS) \
	    --block smap_chain=$(POWER_REPORT)/smap_chain/estimate.json --out $(POWER_REPORT)/smap > /dev/null
	for level in smap_chain smap; do sed -n '/^By part/,/^Register groups/p' $(POWER_REPORT)/$$level/estimate.txt; done

# One line of the power table broken must fail on that line, and every tenth
# row left out must fail the comparison with report.json.
POWER_CASE = $(POWER)/case

power-estimate-case:
	rm -rf $(POWER_CASE)
	for case in line rows; do mkdir -p $(POWER_CASE)/$$case && cp -rs $(abspath $(POWER_CHAIN_SIGNOFF))/. $(POWER_CASE)/$$case; \
	    rm $(POWER_CASE)/$$case/power/instances.tsv; done
	sed -f tests/cases/power_instance_line.sed $(POWER_CHAIN_SIGNOFF)/power/instances.tsv > $(POWER_CASE)/line/power/instances.tsv
	test "$$(diff $(POWER_CHAIN_SIGNOFF)/power/instances.tsv $(POWER_CASE)/line/power/instances.tsv | grep -c '^>')" = 1
	! $(POWER_ESTIMATE) $(POWER_CASE)/line --liberty $(POWER_LIBERTY) --out $(POWER_CASE)/line/out 2> $(POWER_CASE)/line.log
	cat $(POWER_CASE)/line.log
	grep -q 'instances.tsv:2: cannot read' $(POWER_CASE)/line.log
	sed -f tests/cases/power_rows_dropped.sed $(POWER_CHAIN_SIGNOFF)/power/instances.tsv > $(POWER_CASE)/rows/power/instances.tsv
	! $(POWER_ESTIMATE) $(POWER_CASE)/rows --liberty $(POWER_LIBERTY) --out $(POWER_CASE)/rows/out 2> $(POWER_CASE)/rows.log
	cat $(POWER_CASE)/rows.log
	grep -q 'in report.json (more than 1%)' $(POWER_CASE)/rows.log

# The self-test's compare gates must not switch in the workload, so that the
# comparators stay still while the read registers serve the function.
COMPARE_ACTIVITY = python3 scripts/compare_activity.py --netlist $(CHAIN_FINAL)/smap_chain.v \
    --activity $(POWER_CHAIN_SIGNOFF)/activity/activity.tcl

compare-activity:
	$(COMPARE_ACTIVITY)

# The sample outputs' buffers, taken as if they were compare gates, switch.
compare-activity-case:
	mkdir -p $(POWER)
	! $(COMPARE_ACTIVITY) --net smp_data --expect 24 > $(POWER)/compare_case.log
	cat $(POWER)/compare_case.log
	grep -q '^FAIL  24 of 24 compare gates switch in the workload' $(POWER)/compare_case.log
