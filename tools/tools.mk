# Command lines of synthesis, layout and equivalence (gatesyn, laypnr, eqcheck)

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
LAYPNR ?= $(shell command -v laypnr)

# synthesis
# $(1) top, $(2) netlist, $(3) sources, $(4) SDC files
define synthesize
mkdir -p $(dir $(2))
gatesyn --run-record $(2).run.json tools/synth.tcl $(1) $(2) $(dir $(2))stages $(SYNTH_THREADS) \
    "LIBS=$(SYNTH_LIBS)" "LEF=$(SYNTH_LEFS)" "SDC=$(4)" "SDC_DIRS=/opt/signoff constraints" \
    "FILES=$(3)" "DONT_USE=$(DONT_USE)" "FREE=$(CLOCK_GATE)" "RESET=rst_n" $(SYNTH_SETTINGS) > $(2).log 2>&1 || { tail -40 $(2).log; exit 1; }
grep -E "^(Note|Warning|Error): \[(FLOW|SDC)-" $(2).log || true
endef

# Equivalence reference of the RTL, written by synthesis from the same sources
# $(1) top, $(2) reference, $(3) sources, $(4) output ports to leave out
define reference
mkdir -p $(dir $(2))
gatesyn ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
    -o $(2) --findings $(2).findings $(3)
endef

# layout by the stock flow, on the router
# $(1) configuration, $(2) work folder, $(3) targets and variables
layout = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) $(3)

# a script of OpenROAD commands, run by the router in the flow's settings
# $(1) configuration, $(2) work folder, $(3) script, $(4) log name, $(5) further variables
layout_script = $(call layout,$(1),$(2),run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5))

# Fail on constraint lines that name nothing; the timer only warns of them.
# $(1) log
define constraint_warnings
! grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" $(1)
endef

# Global route overflow: print the router's last count against the adjusted
# capacity, and fail where edges are short of real tracks.
# $(1) log
define route_overflow
grep "GRT-9010" $(1) | tail -1
! { grep "GRT-9010" $(1) | tail -1 | grep -v "all have free tracks"; }
endef

# equivalence of a netlist from the flow against the RTL
# $(1) folder, $(2) top, $(3) reference, $(4) netlist, $(5) synthesis stages, $(6) output ports to leave out
# The scan outputs are left out on both sides: the RTL ties them low, and the
# stitched layout drives them from the last flop of each chain.
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(3) $(3).boxes $(1)/in/
sed -E $(foreach port,$(6),-e 's/^( *)$(port),$$/\1/' -e 's/^ *output (\[[0-9:]+\] )?$(port);/ wire \1$(port);/') \
    $(4) > $(1)/in/netlist.v
cp -r $(5) $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/$(notdir $(3))', 'in/$(notdir $(3)).boxes']"; \
  echo "  - ['in/netlist.v', 'in/$(notdir $(3)).boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml
endef
