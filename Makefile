# Hemipode-MTR build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Speed grade
# Without GRADE the rules build the 900 MHz grade (releases 1.0 and 1.1) in build/. GRADE names a further
# speed grade, whose file grades/GRADE/grade.mk sets its build folder, RTL, testbench, constraints, sign-off
# configuration and layout settings; the same rules then build it in that folder (make mtr_1ghz-place runs
# make GRADE=mtr_1ghz place).
GRADE ?=
GRADES := mtr_1ghz
RELEASE_BUILD := build
ifeq ($(GRADE),)
BUILD := build
SIGNOFF := signoff/mtr.toml
RTL_DIR :=
RTL := rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB := tb/mtr_model.sv tb/mtr_tb.sv
FUNC_SDC := constraints/mtr_func.sdc
CORE_PERIOD_NS := 1.111
LAYOUT_SETTINGS :=
GRADE_NAME := 900 MHz grade
else
include grades/$(GRADE)/grade.mk
endif
FUNC_SDC_FILES := $(FUNC_SDC) constraints/mtr_func_common.sdc
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# SS libraries
# LVT comes first because the first library sets the units, and the SRAM last because its Liberty is in ns
# and pF.
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(LIB_DIR)/fakeregfile_128x64.lib
export SS_LIBS

include tools/tools.mk

# Layout
# flow/layout.mk sets LAYOUT (its build folder), FLOORPLAN_DEF, PLACED_DEF and PLACED_NETLIST (with the
# scan chains), and the rules that make them from $(BUILD)/synth/mtr.v.
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
endif

# Limits of leakage recovery
# The SLVT and LVT cells left after recovery by unit and reason, and what setup
# a unit would lose if its cells kept for slack moved one step up in Vt.
RECOVERY_LIMITS := $(LAYOUT)/reports/recovery_limits.txt

$(RECOVERY_LIMITS): $(LAYOUT)/6_final.odb flow/recovery_limits.tcl
	$(LAYOUT_ENV) $(call run_layout,flow/recovery_limits.tcl,$(LAYOUT)/recovery_limits.log)

leakage: $(RECOVERY_LIMITS)
handoff: $(RECOVERY_LIMITS)

# README picture of the placement by unit
# Generated into doc/ and committed with this rule as its generator.
doc/units.png: $(FINAL_DEF) flow/unit_picture.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/unit_picture.py -rd def=$(FINAL_DEF) -rd out=$@ -rd width=800

.PHONY: units-picture
units-picture: doc/units.png

# Hand-off views
include flow/handoff.mk

# Project checks outside CI
include checks/checks.mk

ifeq ($(GRADE),)
# Release 1.1: tick period ECO
# The patches in eco/tick_period apply to a copy of rtl/ and tb/, which is synthesized whole. The ECO
# stage then changes the released routed database, and the level signs off as mtr_tick.
ECO_NAME := tick_period
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_TB := $(ECO_BUILD)/tb/mtr_model.sv $(ECO_BUILD)/tb/mtr_tb.sv
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/mtr.v
ECO_SIGNOFF := signoff/mtr_tick.toml

# ECO layout
include flow/eco.mk

.PHONY: eco-copy eco-synth eco-equiv eco-equiv-layout eco-equiv-layout-rtl case-eco-equiv-patch-gate
.PHONY: eco-checks eco-bench eco-early

# Patched copy of the RTL and testbench
$(ECO_BUILD)/copy.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(RTL) tb/mtr_model.sv tb/mtr_tb.sv $(ECO_PATCHES)

$(ECO_RTL) $(ECO_TB) &: $(ECO_BUILD)/copy.stamp
	@echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy of rtl/ and tb/"
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch; done
	touch $(ECO_RTL) $(ECO_TB)

eco-copy: $(ECO_RTL) $(ECO_TB)

# Synthesis of the patched copy
$(ECO_BUILD)/synth/inputs.stamp: $(ECO_RTL) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(SYNTH_VERSION)" $(ECO_RTL) $(FUNC_SDC_FILES) $(SIGNOFF_SDC_HELPER) $(SS_LIBS) tools/synth.tcl

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.stamp
	@echo "eco: synthesis of the patched RTL into $@"
	$(call synthesize,$(@D),$(ECO_BUILD)/rtl)

eco-synth: $(ECO_SYNTH_NETLIST)

# Equivalence of the patched synthesized netlist
$(ECO_BUILD)/equiv/synth/inputs.stamp: $(ECO_SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(EQUIV_VERSION)" $(ECO_SYNTH_NETLIST) $(ECO_RTL) tools/equiv.yaml

$(ECO_BUILD)/equiv/synth/passed: $(ECO_BUILD)/equiv/synth/inputs.stamp
	@echo "eco: equivalence of $(ECO_SYNTH_NETLIST) against the patched RTL"
	rm -rf $(@D)/in $@
	$(call clear_equivalence,$(@D))
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D)/in,,$(ECO_RTL))
	cp $(ECO_SYNTH_NETLIST) $(@D)/in/netlist.v
	cp -r $(ECO_BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_job,$(@D),)
	$(call check_equivalence,$(@D))
	touch $@

eco-equiv: $(ECO_BUILD)/equiv/synth/passed

# Testbench and early constraint checks of the patched design
eco-bench: $(ECO_RTL) $(ECO_TB)
	signoff run $(ECO_SIGNOFF) --only $(BENCH_CHECKS) --out $(ECO_BUILD)/signoff/bench

# The constraints name scan pins, so the early checks read the patched netlist after the floorplan's scan swap.
eco-early: $(ECO_FLOORPLAN_DEF)
	signoff run $(ECO_SIGNOFF) --early $(ECO_FLOORPLAN_DEF) --out $(ECO_BUILD)/signoff/early

# Equivalence of the ECO netlist against the patched RTL, in two steps
# The ECO netlist is release 1.0's synthesis with patch logic, and the inner stages of neither synthesis lead
# from the patched RTL to it, so the proof goes through the synthesized patched copy: eco-equiv proves the copy
# against the patched RTL, and this job the ECO netlist against the copy. Both jobs are in mode replace, where
# every power-up of the candidate acts as one of the golden, so every power-up of the ECO netlist acts as one
# of the patched RTL. As for the placed netlist, the scan outputs are taken off both netlists and scan enable
# is held low.
$(ECO_BUILD)/equiv/layout/inputs.stamp: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(EQUIV_VERSION)" $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) tools/equiv_netlist.yaml \
	  scripts/remove_port.tcl

$(ECO_BUILD)/equiv/layout/passed: $(ECO_BUILD)/equiv/layout/inputs.stamp $(ECO_BUILD)/equiv/synth/passed
	@echo "eco: equivalence of $(ECO_NETLIST) against the synthesized patched copy $(ECO_SYNTH_NETLIST)"
	rm -rf $(@D)/in $@
	$(call clear_equivalence,$(@D))
	mkdir -p $(@D)/in
	tclsh scripts/remove_port.tcl $(ECO_SYNTH_NETLIST) scan_out $(@D)/in/golden.v
	tclsh scripts/remove_port.tcl $(ECO_NETLIST) scan_out $(@D)/in/netlist.v
	$(call equiv_job,$(@D),constants: {scan_en: 0},tools/equiv_netlist.yaml)
	$(call check_equivalence,$(@D))
	touch $@

eco-equiv-layout: $(ECO_BUILD)/equiv/layout/passed

# The same job fails on a patch gate of the ECO netlist changed from NAND to AND.
case-eco-equiv-patch-gate: BAD = $(ECO_BUILD)/equiv/case_patch_gate
case-eco-equiv-patch-gate: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) tests/cases/eco_patch_gate.sed
	rm -rf $(BAD)/in
	$(call clear_equivalence,$(BAD))
	mkdir -p $(BAD)/in
	sed -f tests/cases/eco_patch_gate.sed $(ECO_NETLIST) > $(BAD)/bad.v
	test "$$(diff $(ECO_NETLIST) $(BAD)/bad.v | grep -c '^>')" -eq 1
	tclsh scripts/remove_port.tcl $(ECO_SYNTH_NETLIST) scan_out $(BAD)/in/golden.v
	tclsh scripts/remove_port.tcl $(BAD)/bad.v scan_out $(BAD)/in/netlist.v
	$(call equiv_job,$(BAD),constants: {scan_en: 0},tools/equiv_netlist.yaml)
	$(call check_difference,$(BAD))

# The one-step job against the patched RTL, kept as a listed miss: with the hints of release 1.0's synthesis
# (nearly all of the ECO netlist is the release's) or of the patched copy's, the checker finds no relation
# between the registers and ends with no answer.
$(ECO_BUILD)/equiv/layout_rtl/inputs.stamp: $(ECO_NETLIST) $(ECO_RTL) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(EQUIV_VERSION)" $(ECO_NETLIST) $(ECO_RTL) tools/equiv.yaml scripts/remove_port.tcl

$(ECO_BUILD)/equiv/layout_rtl/passed: $(ECO_BUILD)/equiv/layout_rtl/inputs.stamp $(BUILD)/synth/mtr.v
	@echo "eco: one-step equivalence of $(ECO_NETLIST) against the patched RTL"
	rm -rf $(@D)/in $@
	$(call clear_equivalence,$(@D))
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D)/in,scan_out,$(ECO_RTL))
	tclsh scripts/remove_port.tcl $(ECO_NETLIST) scan_out $(@D)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_job,$(@D),constants: {scan_en: 0})
	$(call check_equivalence,$(@D))
	touch $@

eco-equiv-layout-rtl: $(ECO_BUILD)/equiv/layout_rtl/passed

# The project's own checks on the ECO netlist, the patched RTL and the patched testbench
eco-checks: $(ECO_NETLIST) $(ECO_RTL) $(ECO_TB)
	$(MAKE) checks CHECK_NETLIST=$(ECO_NETLIST) CHECK_RTL="$(ECO_RTL)" CHECK_TB="$(ECO_TB)" \
	  CHECKS_BUILD=$(ECO_BUILD)/checks VT_TARGETS=$(VT_TARGETS)
endif

.PHONY: all synth equiv bench early floorplan place layout-missing clean FORCE
.PHONY: ci-bench ci-place ci-equiv ci-early ci-floorplan ci-eco-bench ci-eco-early
.PHONY: ci-mtr_1ghz-bench ci-mtr_1ghz-place ci-mtr_1ghz-equiv ci-mtr_1ghz-early ci-mtr_1ghz-floorplan

all: synth equiv bench early

# Synthesis
$(BUILD)/synth/inputs.stamp: $(RTL) FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ -t "$(SYNTH_VERSION)" $(RTL) $(FUNC_SDC_FILES) $(SIGNOFF_SDC_HELPER) $(SS_LIBS) tools/synth.tcl

$(BUILD)/synth/mtr.v: $(BUILD)/synth/inputs.stamp
	@echo "synthesis: $(words $(RTL)) RTL files into $@"
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_DIR))

synth: $(BUILD)/synth/mtr.v

# Equivalence of the synthesized netlist
$(BUILD)/equiv/synth/inputs.stamp: $(BUILD)/synth/mtr.v FORCE
	@scripts/stamp $@ -t "$(EQUIV_VERSION)" $(BUILD)/synth/mtr.v $(RTL) tools/equiv.yaml

$(BUILD)/equiv/synth/passed: $(BUILD)/equiv/synth/inputs.stamp
	@echo "equivalence: $(BUILD)/synth/mtr.v against the RTL"
	rm -rf $(@D)/in $@
	$(call clear_equivalence,$(@D))
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D)/in,)
	cp $(BUILD)/synth/mtr.v $(@D)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_job,$(@D),)
	$(call check_equivalence,$(@D))
	touch $@

EQUIV_RESULTS := $(BUILD)/equiv/synth/passed

# Equivalence of the placed netlist
# The scan outputs are taken off both sides, and scan enable is held low.
ifdef PLACED_NETLIST
$(BUILD)/equiv/place/inputs.stamp: $(PLACED_NETLIST) FORCE
	@scripts/stamp $@ -t "$(EQUIV_VERSION)" $(PLACED_NETLIST) $(RTL) tools/equiv.yaml scripts/remove_port.tcl

$(BUILD)/equiv/place/passed: $(BUILD)/equiv/place/inputs.stamp $(BUILD)/synth/mtr.v
	@echo "equivalence: $(PLACED_NETLIST) against the RTL"
	rm -rf $(@D)/in $@
	$(call clear_equivalence,$(@D))
	mkdir -p $(@D)/in
	$(call equiv_reference,$(@D)/in,scan_out)
	tclsh scripts/remove_port.tcl $(PLACED_NETLIST) scan_out $(@D)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_job,$(@D),constants: {scan_en: 0})
	$(call check_equivalence,$(@D))
	touch $@

EQUIV_RESULTS += $(BUILD)/equiv/place/passed
endif

equiv: $(EQUIV_RESULTS)

# Testbench
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# Constraints before routing
# They are judged on the placed DEF once the layout exists, else on the synthesized netlist.
EARLY_INPUT = $(or $(PLACED_DEF),$(BUILD)/synth/mtr.v)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# Layout stages
floorplan: $(or $(FLOORPLAN_DEF),layout-missing)

place: $(or $(PLACED_DEF),layout-missing)

layout-missing:
	@echo "layout: flow/layout.mk is missing" >&2
	@exit 1

# Steps of continuous integration
# make ci runs the steps in order, goes on past a failed one, and fails if any failed. A step written with a
# trailing & starts in the background and is waited for at the end, where its log is printed: the early
# checks of the ECO level and of the 1.0 GHz grade spend most of their time in a one-thread audit, and
# need nothing that a later step builds. The grade's placement goes first, so that its early checks can
# start.
CI_STEPS := eco-early& mtr_1ghz-place mtr_1ghz-early& bench place equiv early floorplan eco-bench \
  mtr_1ghz-bench mtr_1ghz-equiv mtr_1ghz-floorplan
CI_DIR := $(BUILD)/ci

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; failures=""; background=""; \
	for entry in $(foreach step,$(CI_STEPS),'$(step)'); do \
	  step=$${entry%&}; \
	  if [ "$$step" != "$$entry" ]; then \
	    echo "ci: step $$step starts in the background"; \
	    ( start=$$SECONDS; \
	      if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        echo "passed in $$((SECONDS - start)) s"; else echo "FAILED in $$((SECONDS - start)) s"; fi \
	      > $(CI_DIR)/$$step.verdict ) & \
	    background="$$background $$step"; \
	    continue; \
	  fi; \
	  echo "ci: step $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: step $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: step $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	wait; \
	for step in $$background; do \
	  echo "ci: step $$step, from the background"; \
	  cat $(CI_DIR)/$$step.log; \
	  verdict=$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null || echo "FAILED without a verdict"); \
	  echo "ci: step $$step $$verdict"; \
	  case $$verdict in \
	    passed*) passed=$$((passed + 1));; \
	    *) failed=$$((failed + 1)); failures="$$failures $$step";; \
	  esac; \
	done; \
	echo "ci: failed steps:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench: bench

ci-place: place

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan

# The ECO level's testbench without coverage and mutants, and its constraints on the synthesized netlist
ci-eco-bench:
	$(MAKE) --no-print-directory eco-bench BENCH_CHECKS=lock,design,bench

ci-eco-early: eco-early

# The 1.0 GHz grade: its testbench without coverage and mutants, its flow through placement, the equivalence
# of its synthesized and placed netlists, its constraints on the placement and its floorplan check against
# release 1.0's floorplan
ci-mtr_1ghz-bench:
	$(MAKE) --no-print-directory mtr_1ghz-bench BENCH_CHECKS=lock,design,bench

ci-mtr_1ghz-place: mtr_1ghz-place

ci-mtr_1ghz-equiv: mtr_1ghz-equiv

ci-mtr_1ghz-early: mtr_1ghz-early

ci-mtr_1ghz-floorplan: $(FLOORPLAN_DEF)
	$(MAKE) --no-print-directory mtr_1ghz-check-floorplan

# Whole sign-off
# Every stage from synthesis to the GDS and the hand-off views of the three levels: release 1.0 (mtr), the tick
# period ECO on it (mtr_tick) and the 1.0 GHz grade (mtr_1ghz). Then the project's own checks on each final
# netlist, the equivalence jobs of each level, and the sign-off command at each level. Most of a level's
# sign-off is the one-thread audit of each mode's constraints, so the levels overlap: scripts/signoff_levels.py
# starts a level once every level already running has run for 20 minutes, the running levels hold at most the
# given number of tool sessions, and 24 GB are free. A level that starts inside another's first minutes, when
# that one holds few sessions but has not yet grown, ran the machine out of memory. At mtr_1ghz the two audits started 21 minutes into the run and took about 96 minutes, and the
# other checks held up to six more sessions until 45 minutes in. Two levels side by side at 8 jobs each ran
# out of the machine's 47 GB. The command
# writes its reports to $(BUILD)/signoff/mtr, $(ECO_BUILD)/signoff/mtr_tick and
# $(BUILD)/mtr_1ghz/signoff/mtr_1ghz, and the logs beside them.
.PHONY: signoff

GRADE_BUILD := $(BUILD)/mtr_1ghz
SIGNOFF_LEVELS = signoff/mtr.toml:$(BUILD)/signoff/mtr:$(SIGNOFF_JOBS):0 \
  $(ECO_SIGNOFF):$(ECO_BUILD)/signoff/mtr_tick:$(SIGNOFF_JOBS_SECOND):4 \
  signoff/mtr_1ghz.toml:$(GRADE_BUILD)/signoff/mtr_1ghz:$(SIGNOFF_JOBS_THIRD):6

# The release run is make signoff SIGNOFF_FLAGS=--release.
signoff: handoff eco-handoff $(ECO_SYNTH_NETLIST) $(ECO_TB) mtr_1ghz-handoff
	mkdir -p $(BUILD)/signoff $(ECO_BUILD)/signoff $(GRADE_BUILD)/signoff
	$(MAKE) checks CHECK_NETLIST=$(BUILD)/layout/6_final.v VT_TARGETS=$(VT_TARGETS) || status=$$?; \
	$(MAKE) eco-checks || status=$$?; \
	$(MAKE) mtr_1ghz-checks mtr_1ghz-check-floorplan-final CHECK_NETLIST=$(GRADE_BUILD)/layout/6_final.v \
	  VT_TARGETS=1 || status=$$?; \
	$(MAKE) equiv eco-equiv-layout mtr_1ghz-equiv || status=$$?; \
	python3 scripts/signoff_levels.py --flags="$(SIGNOFF_FLAGS)" $(SIGNOFF_LEVELS) || status=$$?; \
	exit $${status:-0}

SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_SECOND ?= 6
SIGNOFF_JOBS_THIRD ?= 4
SIGNOFF_FLAGS ?=

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/signoff $(LAYOUT)

# A grade's own rules
ifneq ($(GRADE),)
include grades/$(GRADE)/rules.mk
endif

# A grade's targets from the top: make mtr_1ghz-TARGET is make GRADE=mtr_1ghz TARGET.
$(addsuffix -%,$(GRADES)): FORCE
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst -, ,$@)) $*

FORCE:
