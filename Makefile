SHELL = /bin/bash
DESIGN = arras_gfu
BUILD = build/$(DESIGN)

include flow/config.mk
include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all synth equivalence lint bench model FORCE
.DELETE_ON_ERROR:

all: place

# DESIGN SOURCES
# design.json lists the sources in their reading order. The fast grade and each ECO have a description of
# their own, an ECO's naming its patched copy of the sources.
DESIGN_DESCRIPTION = $(if $(filter fast,$(GRADE))$(ECO),design_$(VARIANT).json,design.json)
design = $(shell python3 -c "import json; value = json.load(open('$(DESIGN_DESCRIPTION)'))$(1); print(*value if isinstance(value, list) else [value] if value else [])")
ifneq ($(wildcard $(DESIGN_DESCRIPTION)),)
RTL_FILES := $(call design,['files'])
RTL_INCLUDES := $(call design,['inc'])
BENCH_TOP := $(call design,['bench']['top'])
BENCH_FILES := $(call design,['bench']['files'])
BENCH_INCLUDES := $(call design,['bench']['inc'])
BENCH_TIMESCALE := $(call design,['bench'].get('timescale'))
MACROS := $(call design,['macros'])
endif
RTL_HEADERS = $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDES)) $(addsuffix /*.vh,$(RTL_INCLUDES)))
MODELS = $(wildcard tb/models/*.v tb/models/*.sv)

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Liberty by corner. The macros have a typical view only, which serves at every corner.
cell_libs = $(foreach flavour,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call cell_libs,SS) $(MACRO_LIBS)
TT_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)
FF_LIBS = $(call cell_libs,FF) $(MACRO_LIBS)

# CONSTRAINTS
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC)

# CONTENT STAMPS
# Each stage depends on a stamp that holds the sha256 sums of its input files and of its settings.
# The stamp is checked on every run but rewritten only when a sum changes, so a stage is redone when
# the content of its inputs changes, not their dates.
define write-stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))' | sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FORCE:

# ECO SOURCES
# An ECO leaves the frozen RTL, model and bench as they are. Its patches, in eco/NAME, are applied in
# order to a copy under the build folder, which the ECO's design description names. ECO 2 is made on
# top of ECO 1, so its copy takes ECO 1's patches first.
ECO_SOURCE = $(BUILD)_$(VARIANT)/source
eco_chain_eco2 = eco1 eco2
ECO_CHAIN = $(or $(eco_chain_$(ECO)),$(ECO))
ECO_PATCHES = $(foreach eco,$(ECO_CHAIN),$(addprefix eco/$(eco)/,rtl.patch model.patch bench.patch))
ECO_ORIGINALS = $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-source
eco-source: $(if $(ECO),$(ECO_SOURCE)/applied)

ifneq ($(ECO),)
$(ECO_SOURCE)/inputs.sha256: $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	$(call write-stamp,$(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $@
	@cp --parents $(ECO_ORIGINALS) $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES) $(BENCH_FILES)): $(ECO_SOURCE)/applied ;
endif

# SYNTHESIS
# A0 and B0 share one netlist, and the fast grade and each ECO have their own.
SYNTH_BUILD = $(if $(filter fast,$(GRADE))$(ECO),$(BUILD)_$(VARIANT),$(BUILD))
SYNTH_DIR = $(SYNTH_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(FUNC_SDC) $(SS_LIBS) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(SYNTH_RUN) $(VT_FLAVOURS) $(THREADS) $(GRADE_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis, log in $(SYNTH_DIR)/synth.log"
	@DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" FUNC_SDC=$(FUNC_SDC) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL, with the scan ports left out of both and
# the scan enable held low. The layout include may point EQUIV_NETLIST at a later netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FOLDER ?= equivalence
# The synthesis stages that guide the proof's search. An ECO's edited netlist is the base's netlist with a
# patch, which the patched synthesis's stages do not describe, so its proof runs with none (they led the
# search of ECO 2's proof astray: undecided after about 9 minutes, against equivalent in under 2 minutes without).
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR = $(SYNTH_BUILD)/$(EQUIV_FOLDER)
EQUIV_REAL = $(abspath $(shell readlink -f build))/$(notdir $(SYNTH_BUILD))/$(EQUIV_FOLDER)
comma = ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(SS_LIBS))))

equivalence: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: design.json $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_NETLIST) $(EQUIV_NETLIST) $(EQUIV_JOB) $(EQUIV_DROP_PORTS_SCRIPT) $(SS_LIBS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(EQUIV_RUN) $(EQUIV_HINTS))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@rm -rf $(EQUIV_REAL)/in
	@mkdir -p $(EQUIV_REAL)/in
	@echo "equivalence of $(EQUIV_NETLIST) to the RTL, log in $(EQUIV_DIR)/equivalence.log"
	@$(SYNTH_REFERENCE) --remove-port scan_out --findings $(EQUIV_REAL)/in/findings.txt -o $(EQUIV_REAL)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_REAL)/reference.log 2>&1 || { tail -20 $(EQUIV_REAL)/reference.log; exit 1; }
	@$(EQUIV_DROP_PORTS) $(EQUIV_NETLIST) $(EQUIV_REAL)/in/netlist.v scan_out
	$(if $(EQUIV_HINTS),@cp -r $(EQUIV_HINTS) $(EQUIV_REAL)/in/stages)
	@{ cat $(EQUIV_JOB); echo "liberty_files: [$(EQUIV_LIBERTY)]"; $(if $(EQUIV_HINTS),echo "$(EQUIV_HINTS_KEY)";) } > $(EQUIV_REAL)/job.yaml
	@cd $(EQUIV_REAL) && $(EQUIV_RUN) > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
	@$(EQUIV_VERDICT) $(EQUIV_REAL)/equivalence.log
	@touch $@

# LINT
lint:
	$(SYNTH_LINT) $(addprefix --ours ,$(MODELS)) $(RTL_FILES)

# BENCH
# The bench is built once with Verilator's options and each run of design.json starts from the
# project's root, as sign-off runs it. A run passes when its last line before the simulator's own
# closing lines is BENCH PASS and no error was printed. BENCH_PATCH names a change to a copy of the
# RTL, such as a case in tests/cases, for a bench that must fail. That bench is built and run in a
# folder of its own.
BENCH_PATCH ?=
BENCH_DIR = $(BUILD)$(if $(ECO),_$(VARIANT))/bench$(if $(BENCH_PATCH),_$(basename $(notdir $(BENCH_PATCH))))
BENCH_RTL = $(if $(BENCH_PATCH),$(addprefix $(BENCH_DIR)/,$(RTL_FILES)),$(RTL_FILES))
BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)
# The bench runs at the grade's period, which its design description gives.
BENCH_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_DESCRIPTION)'))['clocks'][0]['period_ns'])")

$(BENCH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(RTL_HEADERS) $(BENCH_FILES) $(MODELS) $(BENCH_PATCH) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(SIM_VERILATE) $(BENCH_TIMESCALE))

$(BENCH_BINARY): $(BENCH_DIR)/inputs.sha256
	@rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/rtl
	$(if $(BENCH_PATCH),@cp --parents $(RTL_FILES) $(BENCH_DIR) && patch -s -p1 -d $(BENCH_DIR) < $(BENCH_PATCH))
	@echo "bench build, log in $(BENCH_DIR)/build.log"
	@$(SIM_VERILATE) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(addprefix --timescale ,$(BENCH_TIMESCALE)) \
	    $(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(filter-out $(BENCH_FILES),$(MODELS)) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	@failed=0; \
	while read -r arguments; do \
	    log=$(BENCH_DIR)/$$(echo "$$arguments" | tr -d '+' | tr ' ' ',').log; \
	    timeout 600 $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error|^%Fatal' $$log; then \
	        echo "pass  $$arguments"; \
	    else \
	        echo "FAIL  $$arguments  ($$log)"; failed=1; \
	    fi; \
	done < <(python3 -c "import json; print(*json.load(open('$(DESIGN_DESCRIPTION)'))['bench']['plusargs'], sep='\n')"); \
	exit $$failed

# RESET STATE
# A bench of the RTL alone that looks inside it: every pipeline valid bit is 0 after an edge with rst_n
# low, and each lane's valids follow dispatch's. Sign-off's bench, gate and mutant runs can't take a bench
# that reaches into the design, so it runs here. RESET_STATE_PATCH names a change to a copy of the RTL.
.PHONY: reset-state
RESET_STATE_PATCH ?=
RESET_STATE_DIR = $(BUILD)$(if $(ECO),_$(VARIANT))/reset_state$(if $(RESET_STATE_PATCH),_$(basename $(notdir $(RESET_STATE_PATCH))))
RESET_STATE_RTL = $(if $(RESET_STATE_PATCH),$(addprefix $(RESET_STATE_DIR)/,$(RTL_FILES)),$(RTL_FILES))

reset-state: $(RTL_FILES) $(MODELS) tests/reset_state_tb.sv
	@rm -rf $(RESET_STATE_DIR)
	@mkdir -p $(RESET_STATE_DIR)
	$(if $(RESET_STATE_PATCH),@cp --parents $(RTL_FILES) $(RESET_STATE_DIR) && patch -s -p1 -d $(RESET_STATE_DIR) < $(RESET_STATE_PATCH))
	@$(SIM_VERILATE) --top-module reset_state_tb -Mdir $(RESET_STATE_DIR)/obj --timescale 1ns/1ps \
	    $(addprefix -I,$(RTL_INCLUDES)) $(MODELS) $(RESET_STATE_RTL) tests/reset_state_tb.sv \
	    > $(RESET_STATE_DIR)/build.log 2>&1 || { tail -30 $(RESET_STATE_DIR)/build.log; exit 1; }
	@$(RESET_STATE_DIR)/obj/Vreset_state_tb +period_ns=$(BENCH_PERIOD_NS) > $(RESET_STATE_DIR)/run.log 2>&1; \
	if [ "$$(grep -v '^- ' $(RESET_STATE_DIR)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass  reset-state"; \
	else \
	    echo "FAIL  reset-state ($(RESET_STATE_DIR)/run.log)"; \
	    grep -E '^ERROR|BENCH FAIL|^%' $(RESET_STATE_DIR)/run.log | head -5; \
	    exit 1; \
	fi

# MODEL
model: $(if $(ECO),$(ECO_SOURCE)/applied)
	python3 -m unittest discover -s $(if $(ECO),$(ECO_SOURCE)/)model -p 'test_*.py'

include flow/layout.mk
include flow/handoff.mk

# SIGN-OFF
SIGNOFF_CONFIG = signoff/arras_gfu.toml
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci function-check early-check early-check-fast eco-function-check

# The checks of every landing: the bench on the RTL and the reset-state bench, the flow through placement with its own stage
# checks, equivalence of the placed netlist to the RTL, the early sign-off on the placed layout and
# the floorplan and scan check, the early sign-off of the fast grade on its synthesized netlist, and the
# model and the bench of B0 after ECO 1 and after ECO 2 on their patched copies.
ci: model function-check reset-state place early-check floorplan-check
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early-check-fast VARIANT=b0_fast
	$(MAKE) model eco-function-check VARIANT=b0_eco1
	$(MAKE) model eco-function-check VARIANT=b0_eco2

function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function -j $(THREADS)

early-check: $(PLACE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

early-check-fast: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN)_b0_fast.toml --early $(SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early_fast -j $(THREADS)

eco-function-check: eco-source
	signoff run $(SIGNOFF_VARIANT_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/function_$(VARIANT) -j $(THREADS)

# ============================================================================
# OWN CHECKS
# What sign-off does not measure: the scan shift through every chain of the placed netlist, the
# four-state reset simulation of the RTL, and the SLVT share and utilisation of the placement.
include tools/checks.mk

.PHONY: scan-sim xprop vt-check

# SCAN SHIFT
# SCAN_SIM_FAULT=swap or cut runs the same check on a broken copy of the netlist, which must fail.
SCAN_SIM_DIR = $(LAYOUT_DIR)/scan_sim
SCAN_SIM_FAULT ?=
SCAN_SIM_NETLIST ?= $(PLACE_DIR)/place.v

scan-sim: $(SCAN_SIM_NETLIST)
	python3 -B scripts/scan_shift.py --netlist $(SCAN_SIM_NETLIST) --chains $(PLACE_DIR)/scan_chains.txt \
	    --top $(DESIGN) --lib $(call cell_libs,SS) --models $(MACROS:%=tb/models/%.v) \
	    --simulator "$(SIM_FOUR_STATE)" --out $(SCAN_SIM_DIR)$(if $(SCAN_SIM_FAULT),_$(SCAN_SIM_FAULT) --fault $(SCAN_SIM_FAULT))

# RESET AND UNKNOWN VALUES
# Each run passes when the bench ends with XPROP PASS and the simulator exits with 0. XPROP_PATCH
# names a change to a copy of the RTL, such as a case in tests/cases, for a run that must fail.
XPROP_DIR = $(LAYOUT_DIR)/xprop
XPROP_PATCH ?=
XPROP_RTL = $(if $(XPROP_PATCH),$(addprefix $(XPROP_DIR)/,$(RTL_FILES)),$(RTL_FILES))

xprop: $(RTL_FILES) $(MODELS) tests/xprop_tb.sv
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	$(if $(XPROP_PATCH),cp --parents $(RTL_FILES) $(XPROP_DIR) && patch -s -p1 -d $(XPROP_DIR) < $(XPROP_PATCH))
	@failed=0; \
	for inputs in zero x; do \
	    log=$(XPROP_DIR)/inputs_$$inputs.log; \
	    if $(SIM_FOUR_STATE) $(MODELS) $(XPROP_RTL) tests/xprop_tb.sv --top xprop_tb +inputs=$$inputs > $$log 2>&1 \
	        && grep -q '^XPROP PASS' $$log; then \
	        echo "pass  inputs=$$inputs, $$(grep -c '^XPROP READ' $$log) AXI reads, $$(sed -n 's/^XPROP RESULTS //p' $$log) results"; \
	    else \
	        echo "FAIL  inputs=$$inputs ($$log)"; \
	        grep -E '^XPROP (MISMATCH|FAIL)|rror' $$log | head -8; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# THRESHOLD VOLTAGE MIX AND UTILISATION
VT_CHECK_DEF ?= $(PLACE_DIR)/place.def

vt-check: $(VT_CHECK_DEF) $(SYNTH_NETLIST)
	python3 -B scripts/vt_mix.py --def $(VT_CHECK_DEF) --netlist $(SYNTH_NETLIST) --lef $(LAYOUT_LEFS) \
	    --variant $(CHECK_VARIANT)

# WORST PATHS
# The worst setup paths of each path group on the placed layout at SS, for comparing placements.
.PHONY: worst-paths

WORST_PATHS = 20

worst-paths: $(PLACE_DIR)/place.odb scripts/worst_paths.tcl $(FUNC_SDC)
	$(LAYOUT_ENV) WORST_PATHS=$(WORST_PATHS) $(PNR_RUN) scripts/worst_paths.tcl > $(PLACE_DIR)/worst_paths.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/worst_paths.log; exit 1; }
	grep -E '^worst slack|^tns' $(PLACE_DIR)/worst_paths.log
	@echo "report in $(PLACE_DIR)/worst_paths.log"

# ============================================================================
# WHOLE SIGN-OFF
# Rebuilds the layout from the committed files to GDS, writes the supply bumps for the drop analysis,
# then runs the sign-off command and the project's own checks. Each part runs even when an earlier one
# fails, and the target fails if any did.
.PHONY: signoff power-sources

# The sign-off command's own parallel jobs, apart from the layout's pinned threads. SIGNOFF_FLAGS adds
# options such as --record, which writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS = 8
SIGNOFF_FLAGS ?=

POWER_SOURCES = signoff/$(DESIGN)$(VARIANT_SUFFIX).sources.toml
SIGNOFF_VARIANT_CONFIG = signoff/$(DESIGN)$(VARIANT_SUFFIX).toml

power-sources: $(FINAL_DIR)/final.def scripts/power_sources.py
	python3 -B scripts/power_sources.py --def $(FINAL_DIR)/final.def --layer M9 --out $(POWER_SOURCES)

# B0's sign-off holds its layout to A0's final one ([frozen]), so A0 is built first, and its pins are
# compared with A0's. The fast grade is held to B0's in the same way.
signoff: gds power-sources $(if $(filter-out a0,$(VARIANT)),$(PIN_COMPARE_REFERENCE))
	@failed=0; \
	signoff run $(SIGNOFF_VARIANT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check || failed=1; \
	$(MAKE) --no-print-directory vt-check VT_CHECK_DEF=$(FINAL_DIR)/final.def || failed=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_NETLIST=$(FINAL_DIR)/final.v || failed=1; \
	$(MAKE) --no-print-directory xprop || failed=1; \
	$(MAKE) --no-print-directory reset-state || failed=1; \
	$(MAKE) --no-print-directory clock-check || failed=1; \
	$(if $(filter-out a0,$(VARIANT)),$(MAKE) --no-print-directory pin-compare || failed=1;) \
	$(if $(ECO),$(MAKE) --no-print-directory final-equivalence || failed=1;) \
	exit $$failed

# An ECO's final netlist is proved against its patched RTL, without the patched synthesis's stages as
# hints, since it is the base's netlist with a patch.
.PHONY: final-equivalence
final-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FINAL_DIR)/final.v EQUIV_FOLDER=final_equivalence EQUIV_HINTS=

# ============================================================================
# CLOCK TREE CHECK
# Insertion delay and skew at every flop and macro clock pin of the routed layout, from extracted
# parasitics in one session for each corner. The caps and aims can be given on the command line, so
# that the check is seen to fail.
.PHONY: clock-check

CLOCK_CHECK_DIR = $(LAYOUT_DIR)/clock_check
# Another database can be named, so that the check is seen to fail on one without parasitics. With
# CLOCK_CHECK_SPEF the check times that file's parasitics (the hand-off SPEF, say) instead of its own
# extraction.
CLOCK_CHECK_DB = $(FINAL_DIR)/final.odb
CLOCK_CHECK_SPEF =
CLOCK_CHECK_CORNERS = SS FF TT
INSERTION_CAP = 350
SKEW_CAP = 80
INSERTION_AIM = 300
SKEW_AIM = 60

# A corner passes only on its own PASS line.
clock_check_corner = $(LAYOUT_ENV) CHECK_CORNER=$(1) CHECK_LIBS="$($(1)_LIBS)" CHECK_DB=$(CLOCK_CHECK_DB) \
    CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
    CHECK_DIR=$(CLOCK_CHECK_DIR) INSERTION_CAP=$(INSERTION_CAP) SKEW_CAP=$(SKEW_CAP) INSERTION_AIM=$(INSERTION_AIM) \
    SKEW_AIM=$(SKEW_AIM) $(PNR_RUN) scripts/clock_check.tcl > $(CLOCK_CHECK_DIR)/$(1).log 2>&1 || failed=1; \
    grep '^clock-check:' $(CLOCK_CHECK_DIR)/$(1).log || tail -20 $(CLOCK_CHECK_DIR)/$(1).log; \
    grep -q '^clock-check: $(1) PASS' $(CLOCK_CHECK_DIR)/$(1).log || failed=1;

clock-check: $(CLOCK_CHECK_DB) $(CLOCK_CHECK_SPEF) scripts/clock_check.tcl $(FUNC_SDC)
	@mkdir -p $(CLOCK_CHECK_DIR)
	@echo "clock-check: $(CLOCK_CHECK_DB), logs in $(CLOCK_CHECK_DIR)"
	@failed=0; \
	$(foreach corner,$(CLOCK_CHECK_CORNERS),$(call clock_check_corner,$(corner))) \
	exit $$failed
