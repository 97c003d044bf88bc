# Layout through placement

LAYOUT := $(BUILD)/layout
SYNTH_NETLIST := $(BUILD)/synth/mtr.v
FLOORPLAN_DEF := $(LAYOUT)/2_floorplan.def
PLACED_DEF := $(LAYOUT)/3_place.def
PLACED_NETLIST := $(LAYOUT)/3_place.v
LAYOUT_PICTURE := $(LAYOUT)/3_place.png
PICTURE_WIDTH ?= 800

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_COMMON := flow/layout.mk flow/setup.tcl flow/settings.tcl flow/scan.tcl $(FUNC_SDC_FILES) $(SIGNOFF_SDC_HELPER) \
  $(LAYOUT_SETTINGS)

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

# Timing gate of a saved stage at SS
# The worst path of each group, the update loop, the queue credit path, the flavour mix and the request
# ready and header valid enable paths, in reports/STAGE_gate.rpt: make gate GATE_STAGES="3_place 5_route".
GATE_STAGES ?= 3_place
GATE_REPORTS = $(foreach stage,$(GATE_STAGES),$(LAYOUT)/reports/$(stage)_gate.rpt)

$(LAYOUT)/reports/%_gate.rpt: $(LAYOUT)/%.odb flow/gate_report.tcl $(CORNER_COMMON)
	@echo "layout: timing gate of $*"
	$(LAYOUT_ENV) GATE_STAGE=$* $(call run_layout,flow/gate_report.tcl,$(LAYOUT)/$*_gate.log)

.PHONY: gate
gate: $(GATE_REPORTS)

# Floorplan and scan targets on the placed design
# A grade in the released outline bounds its utilization instead of the sizing target and compares its pins,
# supply pins and SRAM places with the released floorplan (FLOORPLAN_REFERENCES, set by the grade).
FLOORPLAN_CHECK_FLAGS ?=
FLOORPLAN_REFERENCES ?=

# $(call check_floorplan,PLACED_DEF,REFERENCES)
define check_floorplan
python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(1) --flow flow $(FLOORPLAN_CHECK_FLAGS) \
  $(addprefix --reference ,$(2))
endef

check-floorplan: $(PLACED_DEF)
	$(call check_floorplan,$(PLACED_DEF),$(FLOORPLAN_REFERENCES))

# Layout from the clock trees on

CTS_DEF := $(LAYOUT)/4_cts.def
ROUTED_DEF := $(LAYOUT)/5_route.def
FINAL_DEF := $(LAYOUT)/6_final.def
FINAL_GDS := $(LAYOUT)/6_final.gds
FINAL_PICTURE := $(LAYOUT)/6_final.png
VIEWS_DIR := $(LAYOUT)/views
VIEW_CORNERS := ss tt ff
VIEWS := $(VIEWS_DIR)/mtr.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mtr_$(corner).lib)

CORNER_COMMON := flow/layout.mk flow/corners.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(FUNC_SDC_FILES) \
  $(SIGNOFF_SDC_HELPER) $(LAYOUT_SETTINGS)
GDS_ALLOW_EMPTY := fakeregfile_.*

.PHONY: cts route recover final gds views leakage

# Clock trees and repair at both corners
$(LAYOUT)/cts.stamp: $(PLACED_DEF) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(PLACED_DEF) $(CORNER_COMMON) flow/cts.tcl

$(CTS_DEF) $(LAYOUT)/4_cts.odb &: $(LAYOUT)/cts.stamp
	@echo "layout: clock trees on $(PLACED_DEF)"
	$(LAYOUT_ENV) $(call run_layout,flow/cts.tcl,$(LAYOUT)/cts.log)

cts: $(CTS_DEF)

# Global and detailed routing, repair and fill
$(LAYOUT)/route.stamp: $(CTS_DEF) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(CTS_DEF) $(CORNER_COMMON) flow/route.tcl

$(ROUTED_DEF) $(LAYOUT)/5_route.odb &: $(LAYOUT)/route.stamp
	@echo "layout: routing of $(CTS_DEF)"
	$(LAYOUT_ENV) $(call run_layout,flow/route.tcl,$(LAYOUT)/route.log)

route: $(ROUTED_DEF)

# Leakage recovery by threshold voltage
RECOVERED_DB := $(LAYOUT)/5_recover.odb

$(LAYOUT)/recover.stamp: $(ROUTED_DEF) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(ROUTED_DEF) $(CORNER_COMMON) flow/recover.tcl

$(RECOVERED_DB) $(LAYOUT)/5_route.v &: $(LAYOUT)/recover.stamp
	@echo "layout: leakage recovery of $(ROUTED_DEF)"
	$(LAYOUT_ENV) $(call run_layout,flow/recover.tcl,$(LAYOUT)/recover.log)

recover: $(RECOVERED_DB)

# Final checks, DEF, netlist, constraints and parasitics
$(LAYOUT)/final.stamp: $(RECOVERED_DB) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(RECOVERED_DB) $(CORNER_COMMON) flow/finish.tcl

$(FINAL_DEF) $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.v $(LAYOUT)/6_final.sdc &: $(LAYOUT)/final.stamp
	@echo "layout: final checks of $(RECOVERED_DB)"
	$(LAYOUT_ENV) $(call run_layout,flow/finish.tcl,$(LAYOUT)/final.log)

# Cells and TT leakage by flavour before and after recovery
LEAKAGE_REPORTS := $(LAYOUT)/reports/leakage_route.txt $(LAYOUT)/reports/leakage_final.txt

$(LAYOUT)/reports/leakage_route.txt: $(LAYOUT)/5_route.v scripts/leakage_by_vt.py
	python3 scripts/leakage_by_vt.py $< > $@

$(LAYOUT)/reports/leakage_final.txt: $(LAYOUT)/6_final.v scripts/leakage_by_vt.py
	python3 scripts/leakage_by_vt.py $< > $@

leakage: $(LEAKAGE_REPORTS)

# GDS merged from the kit's cell layouts
# The SRAM model has no layout, so its cell is allowed to stay empty.
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "layout: GDS of $(FINAL_DEF)"
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LAYOUT)/gds.log 2>&1 \
	  || { tail -5 $(LAYOUT)/gds.log >&2; exit 1; }

gds: $(FINAL_GDS)

# Picture of the routed design
$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@echo "layout: picture of $(FINAL_DEF)"
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_PICTURE)

# Views of each corner, each in a session of its own
$(VIEWS_DIR)/mtr.lef $(VIEWS_DIR)/mtr_ss.lib &: $(FINAL_DEF) flow/views.tcl $(CORNER_COMMON)
	@echo "layout: views at ss"
	$(LAYOUT_ENV) VIEW_CORNER=ss $(call run_layout,flow/views.tcl,$(LAYOUT)/views_ss.log)

$(VIEWS_DIR)/mtr_tt.lib $(VIEWS_DIR)/mtr_ff.lib: $(VIEWS_DIR)/mtr_%.lib: $(FINAL_DEF) flow/views.tcl $(CORNER_COMMON)
	@echo "layout: views at $*"
	$(LAYOUT_ENV) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(LAYOUT)/views_$*.log)

views: $(VIEWS) $(LAYOUT)/6_final.v $(LAYOUT)/6_final.sdc $(FINAL_GDS) $(LEAKAGE_REPORTS)

# README picture of the streamed layout
# Generated into doc/ and committed with this rule as its generator.
doc/layout.png: $(FINAL_GDS) flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL_GDS) \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@ -rd width=440 -rd height=528

.PHONY: readme-picture
readme-picture: doc/layout.png
