# Layout through placement

LAYOUT := $(BUILD)/layout
SYNTH_NETLIST := $(BUILD)/synth/mtr.v
FLOORPLAN_DEF := $(LAYOUT)/2_floorplan.def
PLACED_DEF := $(LAYOUT)/3_place.def
PLACED_NETLIST := $(LAYOUT)/3_place.v
LAYOUT_PICTURE := $(LAYOUT)/3_place.png
PICTURE_WIDTH ?= 800

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT)
LAYOUT_COMMON := flow/layout.mk flow/setup.tcl flow/scan.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER)

.PHONY: picture check-floorplan

# Floorplan, scan flops and power grid
$(LAYOUT)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(SYNTH_NETLIST) $(LAYOUT_COMMON) \
	  flow/floorplan.tcl flow/pdn.tcl

$(FLOORPLAN_DEF) $(LAYOUT)/2_floorplan.odb &: $(LAYOUT)/floorplan.stamp
	@echo "layout: floorplan of $(SYNTH_NETLIST)"
	mkdir -p $(LAYOUT)
	$(LAYOUT_ENV) $(call run_layout,flow/floorplan.tcl,$(LAYOUT)/floorplan.log)

# Placement, scan chains and repair
$(LAYOUT)/place.stamp: $(FLOORPLAN_DEF) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(FLOORPLAN_DEF) $(LAYOUT_COMMON) \
	  flow/place.tcl

$(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT)/3_place.odb $(LAYOUT)/scan_chains.txt &: $(LAYOUT)/place.stamp
	@echo "layout: placement of $(FLOORPLAN_DEF)"
	$(LAYOUT_ENV) $(call run_layout,flow/place.tcl,$(LAYOUT)/place.log)

# Picture of the placed design
$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.tcl
	@echo "layout: picture of $(PLACED_DEF)"
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

picture: $(LAYOUT_PICTURE)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) --flow flow
