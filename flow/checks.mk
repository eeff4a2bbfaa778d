# Scan shift through every chain, and unknown outputs after reset

include tools/sim.mk

OWN = build/ownchecks
SCAN_LIBERTY = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS = $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
MACRO_MODELS = $(foreach macro,$(SRAMS),tb/models/$(macro).v)
SCAN = python3 scripts/scan_chains.py

.PHONY: chain-scan chain-scan-case top-scan xcheck xcheck-case xcheck-netlist

# scan shift
# $(1) folder, $(2) top, $(3) netlist, $(4) chain count, $(5) further options
scan_trace = $(SCAN) trace --netlist $(3) --liberty $(SCAN_LIBERTY) --top $(2) --chains $(4) $(5) \
    --out $(1)/chains.json | tee $(1)/trace.log

# $(1) folder, $(2) netlists, $(3) chains file
define scan_shift
$(SCAN) bench --chains $(3) --reset rst_n --reset presetn --out $(1)/scan_tb.sv
$(call simulate_netlist,$(1)/shift.log,scan_tb,$(CELL_MODELS) $(MACRO_MODELS) $(2) $(1)/scan_tb.sv) \
    || { tail -20 $(1)/shift.log; exit 1; }
endef

CHAIN_SCAN = $(OWN)/smap_chain
CHAIN_SCAN_NETLIST = $(CHAIN)/place/smap_chain.v

chain-scan: $(CHAIN_PLACED)
	mkdir -p $(CHAIN_SCAN)
	$(call scan_trace,$(CHAIN_SCAN),smap_chain,$(CHAIN_SCAN_NETLIST),4)
	$(call scan_shift,$(CHAIN_SCAN),$(CHAIN_SCAN_NETLIST),$(CHAIN_SCAN)/chains.json)
	$(SCAN) check --chains $(CHAIN_SCAN)/chains.json --log $(CHAIN_SCAN)/shift.log | tee $(CHAIN_SCAN)/check.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chain-scan-case

# Two broken copies of the netlist. Exchanging the shift and data inputs of
# one register must stop the trace, and the shift run along the intact chains
# must fail on that register's chain alone. A shift enable tied low leaves the
# chains whole, so only the shift run can see it. A spare register wired into
# the design but left off the chains must stop the trace too.
CHAIN_SWAP = $(OWN)/smap_chain_swap
CHAIN_ENABLE = $(OWN)/smap_chain_enable
CHAIN_SPARE = $(OWN)/smap_chain_spare

chain-scan-case: $(CHAIN_SCAN)/chains.json
	mkdir -p $(CHAIN_SWAP) $(CHAIN_ENABLE)
	sed -f tests/cases/scan_swap.sed $(CHAIN_SCAN_NETLIST) > $(CHAIN_SWAP)/smap_chain.v
	test "$$(diff $(CHAIN_SCAN_NETLIST) $(CHAIN_SWAP)/smap_chain.v | grep -c '^>')" = 2
	! $(call scan_trace,$(CHAIN_SWAP),smap_chain,$(CHAIN_SWAP)/smap_chain.v,4)
	grep -q '^FAIL  chain [0-3]: nothing shifts from ' $(CHAIN_SWAP)/trace.log
	$(call scan_shift,$(CHAIN_SWAP),$(CHAIN_SWAP)/smap_chain.v,$(CHAIN_SCAN)/chains.json)
	! $(SCAN) check --chains $(CHAIN_SCAN)/chains.json --log $(CHAIN_SWAP)/shift.log > $(CHAIN_SWAP)/check.log
	cat $(CHAIN_SWAP)/check.log
	test "$$(grep -c 'FAIL$$' $(CHAIN_SWAP)/check.log)" = 2
	sed -f tests/cases/scan_enable_cut.sed $(CHAIN_SCAN_NETLIST) > $(CHAIN_ENABLE)/smap_chain.v
	test "$$(diff $(CHAIN_SCAN_NETLIST) $(CHAIN_ENABLE)/smap_chain.v | grep -c '^>')" = 1
	$(call scan_trace,$(CHAIN_ENABLE),smap_chain,$(CHAIN_ENABLE)/smap_chain.v,4)
	$(call scan_shift,$(CHAIN_ENABLE),$(CHAIN_ENABLE)/smap_chain.v,$(CHAIN_ENABLE)/chains.json)
	! $(SCAN) check --chains $(CHAIN_ENABLE)/chains.json --log $(CHAIN_ENABLE)/shift.log > $(CHAIN_ENABLE)/check.log
	cat $(CHAIN_ENABLE)/check.log
	test "$$(grep -c 'FAIL$$' $(CHAIN_ENABLE)/check.log)" = 2
	mkdir -p $(CHAIN_SPARE)
	sed -f tests/cases/scan_spare_wired.sed $(CHAIN_SCAN_NETLIST) > $(CHAIN_SPARE)/smap_chain.v
	test "$$(diff $(CHAIN_SCAN_NETLIST) $(CHAIN_SPARE)/smap_chain.v | grep -c '^>')" = 2
	! $(call scan_trace,$(CHAIN_SPARE),smap_chain,$(CHAIN_SPARE)/smap_chain.v,4)
	grep -q '^FAIL  1 scan registers on no chain: spare_00_sdfrbpq_1_0$$' $(CHAIN_SPARE)/trace.log

# The top's chains run through the partitions, whose own chains are traced
# first in the partition netlist that the top's layout was built with.
TOP_SCAN = $(OWN)/smap
TOP_SCAN_NETLIST ?= $(TOP)/place/smap.v
TOP_SCAN_CHAIN ?= $(CHAIN_FINAL)/smap_chain.v

top-scan: $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAIN)
	mkdir -p $(TOP_SCAN)/smap_chain
	$(call scan_trace,$(TOP_SCAN)/smap_chain,smap_chain,$(TOP_SCAN_CHAIN),4)
	$(call scan_trace,$(TOP_SCAN),smap,$(TOP_SCAN_NETLIST),5,--block $(TOP_SCAN)/smap_chain/chains.json)
	$(call scan_shift,$(TOP_SCAN),$(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAIN),$(TOP_SCAN)/chains.json)
	$(SCAN) check --chains $(TOP_SCAN)/chains.json --log $(TOP_SCAN)/shift.log | tee $(TOP_SCAN)/check.log

# unknown outputs after reset
XCHECK = $(OWN)/xcheck
XCHECK_BENCH = $(CELL_MODELS) $(MACRO_MODELS) scripts/xcheck_tb.sv
TOP_RTL = $(call design_files,design.json)
XCHECK_RTL ?= $(TOP_RTL)

xcheck: $(TOP_RTL) $(XCHECK_BENCH)
	mkdir -p $(XCHECK)
	$(call simulate_rtl,$(XCHECK)/rtl.log,xcheck_tb,$(XCHECK_RTL) $(XCHECK_BENCH)) || { tail -30 $(XCHECK)/rtl.log; exit 1; }
	cat $(XCHECK)/rtl.log
	grep -q '^PASS' $(XCHECK)/rtl.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-case

# An RTL copy whose matrix port keeps swap_pending out of reset must fail on
# mat_ready alone.
XCHECK_CASE = $(OWN)/xcheck_case

xcheck-case: tests/cases/xcheck_swap_reset.patch
	rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE)
	cp -r rtl $(XCHECK_CASE)/
	patch -s -p1 -d $(XCHECK_CASE) < $<
	! $(call simulate_rtl,$(XCHECK_CASE)/rtl.log,xcheck_tb,$(addprefix $(XCHECK_CASE)/,$(TOP_RTL)) $(XCHECK_BENCH))
	grep unknown $(XCHECK_CASE)/rtl.log
	test "$$(grep -c ' unknown in ' $(XCHECK_CASE)/rtl.log)" = 1
	grep -q '^mat_ready  unknown in ' $(XCHECK_CASE)/rtl.log
	grep -q '^FAIL' $(XCHECK_CASE)/rtl.log

# The synthesized top holds the partitions as cells, so their RTL stands in.
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)
XCHECK_CHAIN ?= $(CHAIN_FILES)

xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_BENCH)
	mkdir -p $(XCHECK)
	$(call simulate_netlist,$(XCHECK)/netlist.log,xcheck_tb,$(XCHECK_TOP_NETLIST) $(XCHECK_CHAIN) \
	    $(XCHECK_BENCH)) || { tail -30 $(XCHECK)/netlist.log; exit 1; }
	cat $(XCHECK)/netlist.log
	grep -q '^PASS' $(XCHECK)/netlist.log

# Every run of the bench once more, on the RTL with the project's checkers
# bound to its modules (tests/checkers). Sign-off's bench check refuses a
# bench that reaches inside the design, so the checkers run here.
CHECKERS = $(sort $(wildcard tests/checkers/*.sv))
BENCH_CHECKERS = build/checkers
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
BENCH_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

# $(1) folder of the RTL, $(2) log, $(3) run
define bench_checked
$(call simulate_rtl,$(2),smap_tb,-I tb $(CELL_MODEL_DIR)/sg13g2_udp.v -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
    $(patsubst rtl/%,$(1)/%,$(TOP_RTL)) $(BENCH_FILES) $(CHECKERS) +test=$(3) +period_ns=$(BENCH_PERIOD))
endef

.PHONY: bench-checkers bench-checkers-case

bench-checkers:
	rm -rf $(BENCH_CHECKERS)/runs && mkdir -p $(BENCH_CHECKERS)/runs
	test -n "$(CHECKERS)"
	for run in $(BENCH_RUNS); do \
	    $(call bench_checked,rtl,$(BENCH_CHECKERS)/runs/$$run.log,$$run) || { tail -5 $(BENCH_CHECKERS)/runs/$$run.log; exit 1; }; \
	    tail -1 $(BENCH_CHECKERS)/runs/$$run.log | grep -q '^BENCH PASS$$' || { echo "$$run: no BENCH PASS"; exit 1; }; \
	    echo "$$run: BENCH PASS with the checkers"; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-checkers-case

# A clock gate whose cell takes the inverted clock must fail the checkers.
bench-checkers-case: tests/cases/checkers_gate_clock.sed
	rm -rf $(BENCH_CHECKERS)/case && mkdir -p $(BENCH_CHECKERS)/case
	cp -r rtl $(BENCH_CHECKERS)/case/rtl
	sed -i -f $< $(BENCH_CHECKERS)/case/rtl/smap_clock_gate.sv
	test "$$(diff rtl/smap_clock_gate.sv $(BENCH_CHECKERS)/case/rtl/smap_clock_gate.sv | grep -c '^>')" = 1
	! $(call bench_checked,$(BENCH_CHECKERS)/case/rtl,$(BENCH_CHECKERS)/case/rst_min.log,rst_min)
	grep -m1 'gated clock rose while the clock was low' $(BENCH_CHECKERS)/case/rst_min.log
