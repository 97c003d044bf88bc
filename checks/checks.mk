# Project checks outside CI

include tools/checks-tools.mk

CHECKS_BUILD ?= $(BUILD)/checks
CASES_BUILD := $(CHECKS_BUILD)/cases
CHECK_NETLIST ?= $(BUILD)/layout/3_place.v
SCAN_CHAINS ?= $(dir $(CHECK_NETLIST))scan_chains.txt
VT_TARGETS ?= 1
CHECK_RTL ?= $(RTL)
CHECK_TB ?= $(TB)

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CLOCK_GATE_MODEL := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL := models/fakeregfile_128x64.sv
CHECK_MODELS := $(SRAM_MODEL) $(wildcard checks/models/*.v)

.PHONY: checks check-scan-shift check-four-state check-reset-views check-header-stages check-vt-mix
.PHONY: check-window-wrap check-clock-gates
.PHONY: check-cases case-scan-si-moved case-scan-se-low case-four-state-reset-removed case-reset-views-raw-copy
.PHONY: case-window-wrap-bit13 case-clock-gate-open
.PHONY: case-header-extra-flop case-header-bypass case-header-foreign case-vt-all-slvt
.PHONY: workload-seeds write-lanes

checks: check-scan-shift check-four-state check-reset-views check-header-stages check-vt-mix check-window-wrap \
  check-clock-gates

# Check commands
# $(call scan_shift,NETLIST,CHAINS,OUT) logs to OUT/check.log
define scan_shift
mkdir -p $(3) && python3 checks/scan_shift.py --netlist $(1) --chains $(2) --liberty $(SS_LIBS) \
  --kit-models $(KIT_MODELS) --models $(CHECK_MODELS) --testbench checks/scan_shift_tb.sv --out $(3) \
  --simulate "$(call simulate_netlist,$(3)/files.f,scan_shift_tb,1,)" 2>&1 | tee $(3)/check.log
endef

# $(call four_state,RTL_FILES,OUT) logs to OUT/simulation.log
define four_state
checks/four_state.sh $(2) "$(call simulate,$(2)/files.f,four_state_tb,1,)" $(1) $(SRAM_MODEL) \
  $(KIT_CLOCK_GATE_MODEL) checks/four_state_tb.sv
endef

# $(call reset_views,RTL_FILES,OUT) logs to OUT/simulation.log
define reset_views
checks/reset_views.sh $(2) "$(call simulate,$(2)/files.f,mtr_tb,1,+test=reset_cross +period_ns=$(CORE_PERIOD_NS))" $(1) \
  $(SRAM_MODEL) $(KIT_CLOCK_GATE_MODEL) $(CHECK_TB)
endef

# $(call window_wrap,RTL_FILES,OUT) logs to OUT/simulation.log and OUT/check.log
# The run passes 65,536 ticks, so the time unit is scaled down to fit it inside the watchdog.
define window_wrap
checks/window_wrap.sh $(2) "$(call simulate,$(2)/files.f,mtr_tb,1,+test=window_wrap $(SCALED_TIME))" $(1) \
  $(SRAM_MODEL) $(KIT_CLOCK_GATE_MODEL) $(CHECK_TB)
endef

# $(call clock_gates,RTL_FILES,OUT) logs to OUT/simulation.log and OUT/check.log
# The latency run leaves every bank idle between single requests, refreshes and ring accesses.
define clock_gates
checks/clock_gates.sh $(2) "$(call simulate,$(2)/files.f,mtr_tb,1,+test=latency)" $(1) \
  $(SRAM_MODEL) $(KIT_CLOCK_GATE_MODEL) $(CHECK_TB)
endef

# $(call header_stages,NETLIST,LOG)
define header_stages
mkdir -p $(dir $(2)) && python3 checks/header_stages.py --netlist $(1) --liberty $(SS_LIBS) 2>&1 | tee $(2)
endef

# $(call vt_mix,NETLIST,OPTIONS,LOG)
define vt_mix
mkdir -p $(dir $(3)) && python3 checks/vt_mix.py --netlist $(1) $(2) 2>&1 | tee $(3)
endef

# The checks on the current design
check-scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(CHECK_NETLIST),$(SCAN_CHAINS),$(CHECKS_BUILD)/scan_shift)

check-four-state: $(CHECK_RTL)
	$(call four_state,$(CHECK_RTL),$(CHECKS_BUILD)/four_state)

check-reset-views: $(CHECK_RTL) $(CHECK_TB)
	$(call reset_views,$(CHECK_RTL),$(CHECKS_BUILD)/reset_views)

check-window-wrap: $(CHECK_RTL) $(CHECK_TB)
	$(call window_wrap,$(CHECK_RTL),$(CHECKS_BUILD)/window_wrap)

check-clock-gates: $(CHECK_RTL) $(CHECK_TB)
	$(call clock_gates,$(CHECK_RTL),$(CHECKS_BUILD)/clock_gates)

check-header-stages: $(CHECK_NETLIST)
	$(call header_stages,$(CHECK_NETLIST),$(CHECKS_BUILD)/header_stages.log)

# The targets apply after leakage recovery, so give VT_TARGETS=0 for an earlier netlist
check-vt-mix: $(CHECK_NETLIST)
	$(call vt_mix,$(CHECK_NETLIST),$(if $(filter 1,$(VT_TARGETS)),--targets),$(CHECKS_BUILD)/vt_mix.log)

# Planted faults
# Each case writes a bad input from a good one and passes only when its check fails on the planted fault.
check-cases: case-scan-si-moved case-scan-se-low case-four-state-reset-removed case-reset-views-raw-copy \
  case-header-extra-flop case-header-bypass case-header-foreign case-vt-all-slvt case-window-wrap-bit13 case-clock-gate-open

# $(call expect_failure,NAME,COMMAND,LOG,PATTERN)
define expect_failure
@echo "$(1): running the check on the bad input"
if $(2); then echo "$(1): FAIL, the check passed a bad input"; exit 1; fi
@grep -q "$(4)" $(3) || { echo "$(1): FAIL, the check failed without naming the planted fault"; exit 1; }
@echo "$(1): PASS, the check failed on the planted fault"
endef

case-scan-si-moved: BAD = $(CASES_BUILD)/scan_si_moved
case-scan-si-moved: $(CHECK_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(BAD)
	python3 tests/cases/scan_break.py si_moved $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD).v
	$(call expect_failure,$@,$(call scan_shift,$(BAD).v,$(SCAN_CHAINS),$(BAD)),$(BAD)/check.log,chain 3 is broken)

case-scan-se-low: BAD = $(CASES_BUILD)/scan_se_low
case-scan-se-low: $(CHECK_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(BAD)
	python3 tests/cases/scan_break.py se_low $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD).v
	$(call expect_failure,$@,$(call scan_shift,$(BAD).v,$(SCAN_CHAINS),$(BAD)),$(BAD)/check.log,^chain 3: FAIL)

case-four-state-reset-removed: BAD = $(CASES_BUILD)/four_state
case-four-state-reset-removed: BAD_RTL = $(addprefix $(BAD)/,$(RTL))
case-four-state-reset-removed:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	cp -r rtl $(BAD)/
	patch -s -p1 -d $(BAD) < tests/cases/four_state_rob_reset_removed.patch
	$(call expect_failure,$@,$(call four_state,$(BAD_RTL),$(BAD)),$(BAD)/simulation.log,rsp0_valid is unknown)

case-reset-views-raw-copy: BAD = $(CASES_BUILD)/reset_views
case-reset-views-raw-copy: BAD_RTL = $(addprefix $(BAD)/,$(RTL))
case-reset-views-raw-copy:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	cp -r rtl $(BAD)/
	patch -s -p1 -d $(BAD) < tests/cases/reset_views_raw_copy.patch
	$(call expect_failure,$@,$(call reset_views,$(BAD_RTL),$(BAD)),$(BAD)/simulation.log,u_ring_node.core_reset changed)

case-window-wrap-bit13: BAD = $(CASES_BUILD)/window_wrap
case-window-wrap-bit13: BAD_RTL = $(addprefix $(BAD)/,$(RTL))
case-window-wrap-bit13:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	cp -r rtl $(BAD)/
	patch -s -p1 -d $(BAD) < tests/cases/window_wrap_bit13.patch
	$(call expect_failure,$@,$(call window_wrap,$(BAD_RTL),$(BAD)),$(BAD)/check.log,FAIL after 'window 8191 to 8192 .*: port [0-3]: meter [0-9]* accepted)

case-clock-gate-open: BAD = $(CASES_BUILD)/clock_gates
case-clock-gate-open: BAD_RTL = $(addprefix $(BAD)/,$(RTL))
case-clock-gate-open:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	cp -r rtl $(BAD)/
	patch -s -p1 -d $(BAD) < tests/cases/clock_gate_open.patch
	$(call expect_failure,$@,$(call clock_gates,$(BAD_RTL),$(BAD)),$(BAD)/check.log,bank 6: pipe clock pulsed while its pipe was idle)

case-header-extra-flop: BAD = $(CASES_BUILD)/header_extra_flop
case-header-extra-flop: $(CHECK_NETLIST)
	mkdir -p $(CASES_BUILD)
	python3 tests/cases/header_break.py extra_flop $(CHECK_NETLIST) $(BAD).v
	$(call expect_failure,$@,$(call header_stages,$(BAD).v,$(BAD).log),$(BAD).log,hdr_out_data\[5\] through 3 flops)

case-header-foreign: BAD = $(CASES_BUILD)/header_foreign
case-header-foreign: $(CHECK_NETLIST)
	mkdir -p $(CASES_BUILD)
	python3 tests/cases/header_break.py foreign $(CHECK_NETLIST) $(BAD).v
	$(call expect_failure,$@,$(call header_stages,$(BAD).v,$(BAD).log),$(BAD).log,takes pin B from logic g_bank)

case-header-bypass: BAD = $(CASES_BUILD)/header_bypass
case-header-bypass: $(CHECK_NETLIST)
	mkdir -p $(CASES_BUILD)
	python3 tests/cases/header_break.py bypass $(CHECK_NETLIST) $(BAD).v
	$(call expect_failure,$@,$(call header_stages,$(BAD).v,$(BAD).log),$(BAD).log,hdr_out_data\[5\] through 0 flops)

case-vt-all-slvt: BAD = $(CASES_BUILD)/vt_all_slvt
case-vt-all-slvt: $(CHECK_NETLIST)
	mkdir -p $(CASES_BUILD)
	sed -E -f tests/cases/vt_all_slvt.sed $(CHECK_NETLIST) > $(BAD).v
	$(call expect_failure,$@,$(call vt_mix,$(BAD).v,--targets,$(BAD).log),$(BAD).log,SLVT 100.0% is above 35%)

# Workload figure on seeds 1 to 8
# Each run takes its number as both the simulator's seed and the bench's, since
# the traffic follows mostly the simulator's.
WORKLOAD_SEEDS_BUILD := $(CHECKS_BUILD)/workload_seeds

workload-seeds:
	checks/workload_seeds.sh $(WORKLOAD_SEEDS_BUILD) \
	  "$(call simulate,$(WORKLOAD_SEEDS_BUILD)/files.f,mtr_tb,@SEED@,+test=workload +seed=@SEED@)" \
	  $(RTL) $(SRAM_MODEL) $(KIT_CLOCK_GATE_MODEL) $(TB)

# Cells of write lanes 2 and 3
# Queue depth 2 never writes these lanes, yet the synthesized netlist keeps logic for them. The report counts
# the cells that would go if the netlist knew every queue count to stay at 0 to 2.
write-lanes: $(BUILD)/synth/mtr.v
	mkdir -p $(CHECKS_BUILD)
	python3 checks/write_lanes.py --netlist $< --liberty $(SS_LIBS) --report $(CHECKS_BUILD)/write_lanes.txt
