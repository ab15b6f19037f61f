# Spare cells of the grade on a grid over the core: the trial placement
# without spares that the sites come from, the sites file, and the distance
# report of a layout's spare map

SPARE_TRIAL := build/spare_grid/trial
SPARE_TRIAL_THREADS := 4
SPARE_SITES := flow/spare_sites.tcl

.PHONY: sg900-spare-trial sg900-spare-sites sg900-spare-distances

# Placed and timed as the grade, with no spares, whatever SG900 names
sg900-spare-trial: eco1-source
	$(SG900_MAKE) BUILD=$(SPARE_TRIAL) VIEWS=$(SPARE_TRIAL)/views IR_OFFSET_BUILD=$(SPARE_TRIAL)/ir_offsets \
		SPARES=0 THREADS=$(SPARE_TRIAL_THREADS) stitch timing

# The sites file is committed, so the spare stage never waits on the trial.
sg900-spare-sites: sg900-spare-trial scripts/spare_sites.py
	$(PYTHON) scripts/spare_sites.py $(SPARE_TRIAL)/$(DESIGN)_placed.def $(SPARE_SITES).new
	mv $(SPARE_SITES).new $(SPARE_SITES)

# Distance of every placed cell to the nearest full cluster, for a layout
# folder (SG900=...) and its placed or final DEF
SPARE_DISTANCE_DEF ?= $(SG900)/$(DESIGN)_placed.def
SPARE_DISTANCES := $(basename $(SPARE_DISTANCE_DEF))_spare_distances.txt

sg900-spare-distances: $(SPARE_DISTANCES)

$(SPARE_DISTANCES): $(SPARE_DISTANCE_DEF) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --distances --title "Distance to the spare cells, $(notdir $<)" $< > $@.new
	@mv $@.new $@
	@sed -n '/^Placed standard cells/,$$p' $@
