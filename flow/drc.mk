# The top's layout against the kit's extra rules as well. Its sign-off
# configuration leaves them out over 10,000 cells, since they take about two
# hours on this die, so this run reads a copy with them on, and lists the
# markers by rule and place.

DRC_EXTRA = build/drc_extra
SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
DRC_MARKERS = python3 scripts/drc_markers.py --top-def $(TOP)/final/smap.def \
    --partition-def $(CHAIN_FINAL)/smap_chain.def --lef $(SRAM_LEFS)

.PHONY: drc-extra drc-extra-case drc-extra-probe drc-extra-probe-case

drc-extra: $(TOP_FINAL)
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/smap.toml > $(DRC_EXTRA)/smap.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/smap.toml
	signoff run $(DRC_EXTRA)/smap.toml --only drc -j 4 --out $(DRC_EXTRA)/run | tee $(DRC_EXTRA)/run.log || true
	$(DRC_MARKERS) --drc $(DRC_EXTRA)/run/drc | tee $(DRC_EXTRA)/markers.txt

# A marker file cut short must stop the listing.
drc-extra-case: tests/cases/drc_markers_cut.lyrdb
	rm -rf $(DRC_EXTRA)/case && mkdir -p $(DRC_EXTRA)/case
	cp $< $(DRC_EXTRA)/case/
	! $(DRC_MARKERS) --drc $(DRC_EXTRA)/case > $(DRC_EXTRA)/case/markers.txt
	grep -q '^FAIL ' $(DRC_EXTRA)/case/markers.txt

# Minimum-area markers inside partition outlines, measured in the assembled
# GDS, in the copy that the run judged and in the partition's own GDS. Inside
# a black box the run keeps a partition shape only near the top's own
# shapes, so a wire can be judged without the via pads that complete it.
MIN_AREA_PROBE = $(KLAYOUT_PYTHON) scripts/min_area_probe.py --merged $(TOP)/final/smap.gds \
    --judged $(DRC_EXTRA)/run/drc/checked.gds --partition $(CHAIN_FINAL)/smap_chain.gds \
    --top-def $(TOP)/final/smap.def --partition-def $(CHAIN_FINAL)/smap_chain.def

drc-extra-probe:
	if grep -Eq '^place +M[0-9]\.d ' $(DRC_EXTRA)/markers.txt; then \
	    $(MIN_AREA_PROBE) --lyrdb $(DRC_EXTRA)/run/drc/*.lyrdb | tee $(DRC_EXTRA)/min_area.txt; \
	else \
	    grep -q '^rule ' $(DRC_EXTRA)/markers.txt && echo "no minimum-area marker in $(DRC_EXTRA)/markers.txt" | tee $(DRC_EXTRA)/min_area.txt; \
	fi

# A marker outside every partition must stop the measurement.
drc-extra-probe-case:
	! $(MIN_AREA_PROBE) --marker M4.d 30.0 30.0 30.2 30.665 > $(DRC_EXTRA)/min_area_case.txt
	cat $(DRC_EXTRA)/min_area_case.txt
	grep -q '^FAIL .*outside every smap_chain instance' $(DRC_EXTRA)/min_area_case.txt
