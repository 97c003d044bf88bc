# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

HANDOFF_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/mtr_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/mtr_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/mtr_$(mode).sdc)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing_$(mode)_$(corner).rpt))
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,mtr.gds mtr.lef mtr.v scan_chains.txt leakage_route.txt leakage_final.txt)
HANDOFF_FILES := $(HANDOFF)/mtr.gds $(HANDOFF)/mtr.lef $(HANDOFF)/mtr.v $(HANDOFF)/mtr_physical.v \
  $(HANDOFF)/scan_chains.txt $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_TIMING) \
  $(HANDOFF)/leakage_route.txt $(HANDOFF)/leakage_final.txt $(HANDOFF)/check_views.rpt

.PHONY: handoff case-views-pin-layer
check-cases: case-views-pin-layer

handoff: final views $(HANDOFF)/MANIFEST.txt

$(HANDOFF):
	mkdir -p $@

# Copies of the final views
$(HANDOFF)/mtr.gds: $(FINAL_GDS)
$(HANDOFF)/mtr.lef: $(VIEWS_DIR)/mtr.lef
$(HANDOFF)/mtr.v: $(LAYOUT)/6_final.v
$(HANDOFF)/scan_chains.txt: $(LAYOUT)/scan_chains.txt
$(HANDOFF)/leakage_route.txt: $(LAYOUT)/reports/leakage_route.txt
$(HANDOFF)/leakage_final.txt: $(LAYOUT)/reports/leakage_final.txt

$(HANDOFF_COPIES): | $(HANDOFF)
	cp $< $@

$(HANDOFF_LIBERTY): $(HANDOFF)/%.lib: $(VIEWS_DIR)/%.lib | $(HANDOFF)
	cp $< $@

# Each corner's SPEF is written in the session of its Liberty
$(HANDOFF_SPEF): $(HANDOFF)/%.spef: $(VIEWS_DIR)/%.lib | $(HANDOFF)
	cp $(VIEWS_DIR)/$*.spef $@

# Netlist with taps and fillers
$(HANDOFF)/mtr_physical.v: $(LAYOUT)/6_final.odb flow/physical_netlist.tcl | $(HANDOFF)
	@echo "hand-off: netlist with the physical cells"
	$(LAYOUT_ENV) PHYSICAL_NETLIST=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(call run_layout,flow/physical_netlist.tcl,$(LAYOUT)/physical_netlist.log)

# Timing of each mode, one corner a session
# The functional mode reads the grade's constraints.
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/mtr_$(1).sdc)

# $(call handoff_timing,MODE,CORNER,EXTRA_ENV)
define handoff_timing
$(LAYOUT_ENV) LAYOUT_CORNERS=$(2) TIMING_MODE=$(1) MODE_SDC=$(call mode_sdc,$(1)) \
  TIMING_REPORT=$(HANDOFF)/timing_$(1)_$(2).rpt HANDOFF_THREADS=$(HANDOFF_THREADS) $(3) \
  $(call run_layout,flow/handoff_timing.tcl,$(LAYOUT)/handoff_timing_$(1)_$(2).log)
endef

TIMING_INPUTS := $(LAYOUT)/6_final.odb flow/handoff_timing.tcl $(CORNER_COMMON) \
  $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode)))

# The SS session also writes the mode's constraints as the timer holds them
$(HANDOFF)/timing_%_ss.rpt $(HANDOFF)/mtr_%.sdc: $(TIMING_INPUTS) | $(HANDOFF)
	@echo "hand-off: $* timing at ss"
	$(call handoff_timing,$*,ss,SDC_OUTPUT=$(HANDOFF)/mtr_$*.sdc)

$(HANDOFF)/timing_%_ff.rpt: $(TIMING_INPUTS) | $(HANDOFF)
	@echo "hand-off: $* timing at ff"
	$(call handoff_timing,$*,ff)

# Readback of the abstract and the timing models
# $(call check_views,LEF,REPORT,LOG)
define check_views
TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(1) VIEWS_LIBERTY="$(HANDOFF_LIBERTY)" VIEWS_DEF=$(FINAL_DEF) \
  VIEWS_RTL=$(filter %/mtr.sv,$(RTL)) VIEWS_CHAINS=$(HANDOFF)/scan_chains.txt VIEWS_REPORT=$(2) \
  openroad -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(3)
endef

CHECK_VIEWS_INPUTS := $(HANDOFF)/mtr.lef $(HANDOFF_LIBERTY) $(FINAL_DEF) $(filter %/mtr.sv,$(RTL)) $(HANDOFF)/scan_chains.txt \
  scripts/check_views.tcl

$(HANDOFF)/check_views.rpt: $(CHECK_VIEWS_INPUTS)
	@echo "hand-off: readback check of the LEF and Liberty"
	$(call check_views,$(HANDOFF)/mtr.lef,$@,$(LAYOUT)/check_views.log)

# Planted fault: one LEF pin on another layer
case-views-pin-layer: BAD = $(CASES_BUILD)/views_pin_layer
case-views-pin-layer: $(CHECK_VIEWS_INPUTS) tests/cases/views_pin_layer.sed
	mkdir -p $(CASES_BUILD)
	sed -f tests/cases/views_pin_layer.sed $(HANDOFF)/mtr.lef > $(BAD).lef
	if cmp -s $(HANDOFF)/mtr.lef $(BAD).lef; then echo "$@: the fault was not planted"; exit 1; fi
	$(call expect_failure,$@,$(call check_views,$(BAD).lef,$(BAD).rpt,$(BAD).log),$(BAD).log,ring_in_data\[3\] is on M3)

# Manifest
# The commit stamp changes with HEAD or with the state of the tracked files, so that the manifest names the
# commit that built the views.
HANDOFF_HEAD = $(shell git rev-parse HEAD)
HANDOFF_COMMIT = $(HANDOFF_HEAD)$(if $(shell git --no-optional-locks status --porcelain --untracked-files=no), with uncommitted changes)

$(LAYOUT)/handoff_commit.stamp: FORCE
	@scripts/stamp $@ -t "$(HANDOFF_COMMIT)"

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(LAYOUT)/handoff_commit.stamp
	@echo "hand-off: manifest of $(HANDOFF)"
	{ echo "Hemipode-MTR hand-off views$(if $(GRADE), of the $(GRADE_NAME))"; \
	  echo "Built from commit $(HANDOFF_COMMIT)"; \
	  echo; \
	  printf '%-22s %12s  %s\n' File Bytes SHA-256; \
	  for file in $(notdir $(HANDOFF_FILES)); do \
	    printf '%-22s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) \
	      $$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1); \
	  done; } > $@
	cat $@
