# Tick period ECO on the released layout

ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_PATCH_NETLIST := $(ECO_BUILD)/patch/patch.v
ECO_PATCH_LISTS := $(ECO_LAYOUT)/patch.tcl
ECO_DEF := $(ECO_LAYOUT)/7_eco.def
ECO_GDS := $(ECO_LAYOUT)/7_eco.gds
ECO_NETLIST := $(ECO_LAYOUT)/7_eco.v

.PHONY: eco-patch eco-layout eco-gds eco-floorplan

# Floorplan of the patched netlist, for the early constraint checks
# The constraints name scan pins, which exist only once the floorplan has swapped in the scan flops, so the
# patched netlist goes through the release's floorplan stage in a folder of its own.
ECO_FLOORPLAN_DEF := $(ECO_BUILD)/floorplan/2_floorplan.def

$(ECO_BUILD)/floorplan/floorplan.stamp: $(ECO_SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(ECO_SYNTH_NETLIST) $(LAYOUT_COMMON) \
	  flow/floorplan.tcl flow/pdn.tcl

$(ECO_FLOORPLAN_DEF): $(ECO_BUILD)/floorplan/floorplan.stamp
	@echo "eco: floorplan of $(ECO_SYNTH_NETLIST)"
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(ECO_SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(@D) \
	  $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

eco-floorplan: $(ECO_FLOORPLAN_DEF)

# Patch logic
$(ECO_BUILD)/patch/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(SYNTH_VERSION)" eco/$(ECO_NAME)/patch.sv eco/$(ECO_NAME)/patch.sdc $(SS_LIBS) \
	  tools/synth_patch.tcl

$(ECO_PATCH_NETLIST): $(ECO_BUILD)/patch/inputs.stamp
	@echo "eco: synthesis of the patch logic"
	$(call synthesize_patch,$(@D),eco/$(ECO_NAME)/patch.sv,mtr_tick_period_patch,eco/$(ECO_NAME)/patch.sdc)

$(ECO_PATCH_LISTS): $(ECO_PATCH_NETLIST) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --netlist $< --out $@

eco-patch: $(ECO_PATCH_LISTS)

# ECO stage on the released database after recovery
$(ECO_LAYOUT)/eco.stamp: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef $(ECO_PATCH_LISTS) FORCE
	@scripts/stamp $@ -t "$(LAYOUT_VERSION) threads $(LAYOUT_THREADS)" $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef \
	  $(LAYOUT)/scan_chains.txt $(ECO_PATCH_LISTS) $(CORNER_COMMON) flow/eco.mk flow/eco.tcl

$(ECO_DEF) $(ECO_NETLIST) $(ECO_LAYOUT)/7_eco.odb $(ECO_LAYOUT)/7_eco.spef $(ECO_LAYOUT)/scan_chains.txt &: \
  $(ECO_LAYOUT)/eco.stamp
	@echo "eco: tick period on $(LAYOUT)/6_final.odb"
	mkdir -p $(ECO_LAYOUT)/reports
	FLOW_HOME=$(FLOW_HOME) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(ECO_LAYOUT) START_DB=$(LAYOUT)/6_final.odb START_SPEF=$(LAYOUT)/6_final.spef \
	  START_CHAINS=$(LAYOUT)/scan_chains.txt PATCH=$(ECO_PATCH_LISTS) \
	  $(call run_layout,flow/eco.tcl,$(ECO_LAYOUT)/eco.log)

eco-layout: $(ECO_DEF)

# GDS of the ECO layout
$(ECO_GDS): $(ECO_DEF) flow/gds.py
	@echo "eco: GDS of $(ECO_DEF)"
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DEF) -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/gds.log >&2; exit 1; }

eco-gds: $(ECO_GDS)

# Hand-off views of the ECO layout
# The release's view scripts read LAYOUT_DIR/6_final.*, so the ECO's final database is linked under those
# names in a folder of its own, and the scripts run unchanged.
ECO_FINAL := $(ECO_BUILD)/final
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_VIEWS := $(ECO_FINAL)/views
ECO_LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(ECO_FINAL)

ECO_HANDOFF_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/mtr_$(corner).lib)
ECO_HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/mtr_$(corner).spef)
ECO_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/mtr_$(mode).sdc)
ECO_HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(ECO_HANDOFF)/timing_$(mode)_$(corner).rpt))
ECO_HANDOFF_FILES := $(ECO_HANDOFF)/mtr.gds $(ECO_HANDOFF)/mtr.lef $(ECO_HANDOFF)/mtr.v \
  $(ECO_HANDOFF)/mtr_physical.v $(ECO_HANDOFF)/scan_chains.txt $(ECO_HANDOFF_SPEF) $(ECO_HANDOFF_LIBERTY) \
  $(ECO_HANDOFF_SDC) $(ECO_HANDOFF_TIMING) $(ECO_HANDOFF)/leakage_start.txt $(ECO_HANDOFF)/leakage_eco.txt \
  $(ECO_HANDOFF)/eco_change.rpt $(ECO_HANDOFF)/check_views.rpt

.PHONY: eco-handoff

eco-handoff: $(ECO_HANDOFF)/MANIFEST.txt

$(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef $(ECO_FINAL)/6_final.v &: $(ECO_LAYOUT)/7_eco.odb \
  $(ECO_LAYOUT)/7_eco.spef $(ECO_NETLIST)
	mkdir -p $(ECO_FINAL)
	ln -sfn ../layout/7_eco.odb $(ECO_FINAL)/6_final.odb
	ln -sfn ../layout/7_eco.spef $(ECO_FINAL)/6_final.spef
	ln -sfn ../layout/7_eco.v $(ECO_FINAL)/6_final.v

# Views of each corner, each in a session of its own
$(ECO_VIEWS)/mtr.lef $(ECO_VIEWS)/mtr_ss.lib &: $(ECO_FINAL)/6_final.odb flow/views.tcl $(CORNER_COMMON)
	@echo "eco hand-off: views at ss"
	$(ECO_LAYOUT_ENV) VIEW_CORNER=ss $(call run_layout,flow/views.tcl,$(ECO_FINAL)/views_ss.log)

$(ECO_VIEWS)/mtr_tt.lib $(ECO_VIEWS)/mtr_ff.lib: $(ECO_VIEWS)/mtr_%.lib: $(ECO_FINAL)/6_final.odb flow/views.tcl \
  $(CORNER_COMMON)
	@echo "eco hand-off: views at $*"
	$(ECO_LAYOUT_ENV) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(ECO_FINAL)/views_$*.log)

$(ECO_HANDOFF):
	mkdir -p $@

$(ECO_HANDOFF)/mtr.gds: $(ECO_GDS) | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/mtr.lef: $(ECO_VIEWS)/mtr.lef | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/mtr.v: $(ECO_NETLIST) | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/scan_chains.txt: $(ECO_LAYOUT)/scan_chains.txt | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/eco_change.rpt: $(ECO_LAYOUT)/7_eco.odb | $(ECO_HANDOFF)
	cp $(ECO_LAYOUT)/reports/7_eco_change.rpt $@

$(ECO_HANDOFF_LIBERTY): $(ECO_HANDOFF)/%.lib: $(ECO_VIEWS)/%.lib | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF_SPEF): $(ECO_HANDOFF)/%.spef: $(ECO_VIEWS)/%.lib | $(ECO_HANDOFF)
	cp $(ECO_VIEWS)/$*.spef $@

$(ECO_HANDOFF)/mtr_physical.v: $(ECO_FINAL)/6_final.odb flow/physical_netlist.tcl | $(ECO_HANDOFF)
	@echo "eco hand-off: netlist with the physical cells"
	$(ECO_LAYOUT_ENV) PHYSICAL_NETLIST=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(call run_layout,flow/physical_netlist.tcl,$(ECO_FINAL)/physical_netlist.log)

# Cells and TT leakage by flavour at the start and after the ECO
$(ECO_HANDOFF)/leakage_start.txt: $(LAYOUT)/6_final.v scripts/leakage_by_vt.py | $(ECO_HANDOFF)
	python3 scripts/leakage_by_vt.py $< > $@

$(ECO_HANDOFF)/leakage_eco.txt: $(ECO_NETLIST) scripts/leakage_by_vt.py | $(ECO_HANDOFF)
	python3 scripts/leakage_by_vt.py $< > $@

# Timing of each mode, one corner a session
ECO_TIMING_INPUTS := $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.spef flow/handoff_timing.tcl $(CORNER_COMMON) \
  $(foreach mode,$(HANDOFF_MODES),constraints/mtr_$(mode).sdc)

$(ECO_HANDOFF)/timing_%_ss.rpt $(ECO_HANDOFF)/mtr_%.sdc: $(ECO_TIMING_INPUTS) | $(ECO_HANDOFF)
	@echo "eco hand-off: $* timing at ss"
	$(ECO_LAYOUT_ENV) LAYOUT_CORNERS=ss TIMING_MODE=$* MODE_SDC=constraints/mtr_$*.sdc \
	  TIMING_REPORT=$(ECO_HANDOFF)/timing_$*_ss.rpt SDC_OUTPUT=$(ECO_HANDOFF)/mtr_$*.sdc \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(call run_layout,flow/handoff_timing.tcl,$(ECO_FINAL)/timing_$*_ss.log)

$(ECO_HANDOFF)/timing_%_ff.rpt: $(ECO_TIMING_INPUTS) | $(ECO_HANDOFF)
	@echo "eco hand-off: $* timing at ff"
	$(ECO_LAYOUT_ENV) LAYOUT_CORNERS=ff TIMING_MODE=$* MODE_SDC=constraints/mtr_$*.sdc \
	  TIMING_REPORT=$(ECO_HANDOFF)/timing_$*_ff.rpt \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(call run_layout,flow/handoff_timing.tcl,$(ECO_FINAL)/timing_$*_ff.log)

# Readback of the abstract and the timing models against the ECO layout and the patched RTL
$(ECO_HANDOFF)/check_views.rpt: $(ECO_HANDOFF)/mtr.lef $(ECO_HANDOFF_LIBERTY) $(ECO_DEF) $(ECO_BUILD)/rtl/mtr.sv \
  $(ECO_HANDOFF)/scan_chains.txt scripts/check_views.tcl
	@echo "eco hand-off: readback check of the LEF and Liberty"
	TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(ECO_HANDOFF)/mtr.lef VIEWS_LIBERTY="$(ECO_HANDOFF_LIBERTY)" VIEWS_DEF=$(ECO_DEF) \
	  VIEWS_RTL=$(ECO_BUILD)/rtl/mtr.sv VIEWS_CHAINS=$(ECO_HANDOFF)/scan_chains.txt VIEWS_REPORT=$@ \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(ECO_FINAL)/check_views.log

# Manifest
$(ECO_LAYOUT)/handoff_commit.stamp: FORCE
	@scripts/stamp $@ -t "$(HANDOFF_COMMIT)"

$(ECO_HANDOFF)/MANIFEST.txt: $(ECO_HANDOFF_FILES) $(ECO_LAYOUT)/handoff_commit.stamp
	@echo "eco hand-off: manifest of $(ECO_HANDOFF)"
	{ echo "Hemipode-MTR release 1.1 (tick period ECO) hand-off views"; \
	  echo "Built from commit $(HANDOFF_COMMIT)"; \
	  echo; \
	  printf '%-22s %12s  %s\n' File Bytes SHA-256; \
	  for file in $(notdir $(ECO_HANDOFF_FILES)); do \
	    printf '%-22s %12s  %s\n' $$file $$(stat -c %s $(ECO_HANDOFF)/$$file) \
	      $$(sha256sum $(ECO_HANDOFF)/$$file | cut -d' ' -f1); \
	  done; } > $@
	cat $@

# Picture of the new cells for the run record
# Generated into runs/ and committed with this rule as its generator.
runs/007-eco.png: $(LAYOUT)/6_final.def $(ECO_DEF) flow/eco_picture.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/eco_picture.py -rd start=$(LAYOUT)/6_final.def -rd final=$(ECO_DEF) \
	  -rd out=$@ -rd width=800

.PHONY: eco-picture
eco-picture: runs/007-eco.png
