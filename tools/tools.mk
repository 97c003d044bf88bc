# Tool commands for the Makefile

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_THREADS ?= 8

comma := ,
space := $(subst x,,x x)

# Tool versions, part of each stage's stamp
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Synthesis
# $(call synthesize,OUT[,RTL_DIR]): netlist, reports and equivalence stages in OUT, from rtl/ or RTL_DIR, under
# the functional constraints of FUNC_SDC.
define synthesize
FUNC_SDC=$(abspath $(FUNC_SDC)) gatesyn tools/synth.tcl $(abspath $(1)) $(SYNTH_THREADS) $(if $(2),$(abspath $(2))) 2>&1 | tee $(1)/synth.log
endef

# $(call synthesize_patch,OUT,SOURCE,TOP,SDC): an ECO's patch logic, mapped to RVT, as OUT/patch.v.
define synthesize_patch
gatesyn tools/synth_patch.tcl $(abspath $(1)) $(abspath $(2)) $(3) $(abspath $(4)) $(SYNTH_THREADS) 2>&1 \
  | tee $(1)/synth.log
endef

# Layout
# LAYOUT_HOOKS holds the router's own steps, which the flow scripts call by name.
# $(call run_layout,SCRIPT,LOG): one flow script with a fixed thread count, so that runs repeat exactly.
LAYOUT_HOOKS := tools/layout_hooks.tcl

define run_layout
LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) THREADS=$(LAYOUT_THREADS) laypnr -threads $(LAYOUT_THREADS) -no_splash \
  -no_init -exit -log $(2) $(1)
endef

# Simulation
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS): compile and run at once in four states.
define simulate
poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)
endef

# Equivalence reference
# $(call equiv_reference,OUT,REMOVED_PORTS[,RTL_FILES]): the RTL as a flat word-level reference.
define equiv_reference
gatesyn ref --top mtr $(foreach lib,$(SS_LIBS),--lib $(lib)) $(foreach port,$(2),--remove-port $(port)) \
  --findings $(1)/ref.findings -o $(1)/ref.v $(or $(3),$(RTL))
endef

# Equivalence job
# $(call equiv_job,DIR,EXTRA[,JOB]): the common job (tools/equiv.yaml, netlist against the RTL, unless JOB names
# another) with the libraries copied beside it and any extra keys.
define equiv_job
mkdir -p $(1)/in/lib
cp $(SS_LIBS) $(1)/in/lib/
{ cat $(or $(3),tools/equiv.yaml); \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(notdir $(SS_LIBS)),'in/lib/$(lib)'))]"; \
  echo "threads: $(EQUIV_THREADS)"; \
  $(if $(2),echo "$(2)";) } > $(1)/job.yaml
endef

# Equivalence clean-up
# $(call clear_equivalence,DIR): remove an earlier run's work folders from DIR.
define clear_equivalence
rm -rf $(1)/eqcheck.work.*
endef

# Equivalence run
# $(call check_equivalence,DIR): run in the real folder, since the checker refuses paths through links,
# and pass only on exit 0.
define check_equivalence
cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# Planted difference
# $(call check_difference,DIR): pass only if the equivalence job does not pass (any exit but 0). With registers
# free, a changed gate can end with no relation between the registers (exit 2) rather than a difference
# (exit 1); either is a failed job, which is what the planted case has to show.
define check_difference
cd $$(realpath $(1)) && { status=0; eqcheck --config job.yaml || status=$$?; \
  echo "equivalence exit status $$status"; test $$status -ne 0; }
endef

