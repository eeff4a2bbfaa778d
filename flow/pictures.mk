# Layout and routing-congestion pictures of both final layouts, for the run records

PICTURES = build/pictures
PICTURE_SRAM_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
TOP_PICTURE_LEFS = $(SYNTH_LEFS) $(CHAIN_VIEWS)/smap_chain.lef

.PHONY: pictures

# $(1) DEF, $(2) LEF files, $(3) routing layers, $(4) layer adjustments, $(5) name
define congestion_picture
PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_LAYERS=$(3) PICTURE_ADJUSTMENT="$(4)" PICTURE_CSV=$(PICTURES)/$(5)_congestion.csv \
    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init -no_settings flow/congestion.tcl > $(PICTURES)/$(5)_congestion.log 2>&1
test -s $(PICTURES)/$(5)_congestion.csv
endef

pictures: $(TOP_FINAL) $(CHAIN_GDS)
	mkdir -p $(PICTURES)
	PICTURE_DEF=$(CHAIN_FINAL)/smap_chain.def PICTURE_PNG=$(PICTURES)/smap_chain.png PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_RESOLUTION=0.8 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(PICTURES)/smap_chain.log 2>&1
	PICTURE_DEF=$(TOP)/final/smap.def PICTURE_PNG=$(PICTURES)/smap.png PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_RESOLUTION=1.6 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(PICTURES)/smap.log 2>&1
	$(call congestion_picture,$(CHAIN_FINAL)/smap_chain.def,$(SYNTH_LEFS),Metal1-TopMetal1,Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15,smap_chain)
	python3 scripts/heatmap_png.py --csv $(PICTURES)/smap_chain_congestion.csv --def $(CHAIN_FINAL)/smap_chain.def \
	    --lef $(PICTURE_SRAM_LEFS) --outline $(SRAMS) --um-per-pixel 0.8 --png $(PICTURES)/smap_chain_congestion.png
	$(call congestion_picture,$(TOP)/final/smap.def,$(TOP_PICTURE_LEFS),Metal2-TopMetal1,Metal2-TopMetal1 0.05,smap)
	python3 scripts/heatmap_png.py --csv $(PICTURES)/smap_congestion.csv --def $(TOP)/final/smap.def \
	    --lef $(PICTURE_SRAM_LEFS) $(CHAIN_VIEWS)/smap_chain.lef --outline $(SRAMS) --blocked smap_chain \
	    --um-per-pixel 2 --png $(PICTURES)/smap_congestion.png
