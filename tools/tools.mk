# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# SYNTHESIS
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_LINT = $(SYNTH) lint --rules chip --top $(DESIGN) $(addprefix -I ,$(RTL_INCLUDES))
SYNTH_REFERENCE = $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) $(addprefix -I ,$(RTL_INCLUDES))

# PLACE AND ROUTE
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# SIMULATION
SIM_VERILATE = $(SIM) verilate --binary --timing -Wno-fatal -j $(THREADS)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the build folder's real path with its
# inputs one folder below.
EQUIV_RUN = $(EQUIV) --config job.yaml
EQUIV_JOB = tools/eqcheck/job.yaml
EQUIV_DROP_PORTS_SCRIPT = tools/eqcheck/drop_ports.py
EQUIV_DROP_PORTS = python3 $(EQUIV_DROP_PORTS_SCRIPT) --top $(DESIGN)
# The synthesis stages of the netlist under proof guide the search; the job names them in its folder.
EQUIV_HINTS_KEY = hints: ['in/stages']
# Prints the proof's verdict line from its log; only exit 0 of the run counts as a pass.
EQUIV_VERDICT = grep -o 'Verdict: [A-Z-]*'

# CHANGED POINTS OF AN ECO
# The released and the patched synthesis are compared register by register. The points search ends
# with exit 2 and lists every point that differs, which the script writes out one a line.
# $(call eco_points,REAL_FOLDER,RELEASED_NETLIST,PATCHED_NETLIST,LIST)
ECO_POINTS_JOB = tools/eqcheck/eco_points.yaml
ECO_POINTS_SCRIPT = tools/eqcheck/changed_points.py
define eco_points
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(2) $(1)/in/released.v
@cp $(3) $(1)/in/patched.v
@{ cat $(ECO_POINTS_JOB); echo "liberty_files: [$(EQUIV_LIBERTY)]"; } > $(1)/job.yaml
@cd $(1) && $(EQUIV_RUN) > points.log 2>&1; test $$? -eq 2 || { tail -5 $(1)/points.log; exit 1; }
python3 -B $(ECO_POINTS_SCRIPT) --report $(1)/report.json --out $(4)
endef
