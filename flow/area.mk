# Cell area by unit, from synthesis runs that keep every module grouped

AREA = build/area
AREA_CHAIN_NETLIST = $(AREA)/smap_chain/smap_chain.v
AREA_TOP_NETLIST = $(AREA)/smap/smap.v
AREA_TABLE = $(AREA)/area.rst
AREA_BY_UNIT = python3 scripts/area_by_unit.py --lef $(SYNTH_LEFS) $(CHAIN_VIEWS)/smap_chain.lef

.PHONY: area-table area-table-case

$(AREA_CHAIN_NETLIST): SYNTH_SETTINGS = GROUPED=1
$(AREA_CHAIN_NETLIST): $(CHAIN_FILES) $(CHAIN_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,smap_chain,$@,$(CHAIN_FILES),$(CHAIN_SDC))

$(AREA_TOP_NETLIST): SYNTH_SETTINGS = GROUPED=1
$(AREA_TOP_NETLIST): SYNTH_LIBS += $(CHAIN_VIEWS)/smap_chain_slow.lib
$(AREA_TOP_NETLIST): $(TOP_FILES) $(TOP_CONSTRAINTS) $(CHAIN_VIEWS)/smap_chain_slow.lib tools/synth.tcl
	$(call synthesize,smap,$@,$(TOP_FILES),$(TOP_SDC))

# The grouped totals are printed beside those of the netlists that the
# layout starts from, counted the same way.
area-table: $(AREA_CHAIN_NETLIST) $(AREA_TOP_NETLIST) $(CHAIN_NETLIST) $(TOP_NETLIST) scripts/area_by_unit.py flow/floorplan.py
	$(AREA_BY_UNIT) --level smap_chain $(AREA_CHAIN_NETLIST) $(CHAIN_NETLIST) \
	    --level smap $(AREA_TOP_NETLIST) $(TOP_NETLIST) > $(AREA_TABLE).part || { cat $(AREA_TABLE).part; exit 1; }
	mv $(AREA_TABLE).part $(AREA_TABLE)
	cat $(AREA_TABLE)

# Three broken copies of the grouped partition must each fail on their own
# fault: no cell of the LEF files, one cell of an unknown kind, and one cell
# renamed into a unit that the partition does not have.
AREA_CASES = $(AREA)/cases

# $(1) case, $(2) sed script, $(3) expected FAIL text
define area_case
sed -E '$(2)' $(AREA_CHAIN_NETLIST) > $(AREA_CASES)/$(1).v
! $(AREA_BY_UNIT) --level smap_chain $(AREA_CASES)/$(1).v $(CHAIN_NETLIST) > $(AREA_CASES)/$(1).log
cat $(AREA_CASES)/$(1).log
test "$$(grep -c '^FAIL' $(AREA_CASES)/$(1).log)" = 1
grep -q '^FAIL  smap_chain: .*$(3)' $(AREA_CASES)/$(1).log
endef

area-table-case: $(AREA_CHAIN_NETLIST) $(CHAIN_NETLIST) scripts/area_by_unit.py
	mkdir -p $(AREA_CASES)
	$(call area_case,no_cells,s/^( +)(sg13g2|RM)_/\1unknown_/,no cells of the LEF files)
	$(call area_case,unknown_cell,/^  sg13g2_a22oi_1 /{s//  sg13g2_a22oi_9 /;:next;n;bnext},cells of no LEF file: sg13g2_a22oi_9 )
	$(call area_case,no_unit,/^(  sg13g2_\w+ )\\u_mapper\./{s//\1\\u_spare./;:next;n;bnext},cells in no unit: u_spare\.[^ ]* (1 in all))
