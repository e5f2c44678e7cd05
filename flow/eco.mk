# ECO
# An ECO changes B0's routed layout as released: the patched RTL is synthesized with B0's settings, the
# registers whose logic changed are found by name, and a gate-level patch at their inputs, written in
# eco/, is added to B0's final database with every old gate kept. Only the nets whose pins changed are
# routed again, with every other net's wiring held.
# ECO 1 changes B0's layout, and ECO 2 that of B0 after ECO 1, in the metal layers alone, from spares.
eco_base_eco1 = b0
eco_base_eco2 = b0_eco1
eco_metal_only_eco2 = 1
ECO_BASE = $(eco_base_$(ECO))
ECO_METAL_ONLY = $(eco_metal_only_$(ECO))

# In a change of the metal layers alone an old net that only gains pins keeps its wiring and gets a
# branch, since routing it again whole would change its delay to every old load and every layer that
# its old wires use.
ECO_BRANCH = $(if $(ECO_METAL_ONLY),$(ECO_DIR)/branch.txt)

# An old net that loses a pin is cut at it: the via and the wire that reach the pin go, the rest of its
# wiring stays, and a branch joins it again where it also gains a pin.
ECO_CUT = $(if $(ECO_METAL_ONLY),$(ECO_DIR)/cut.txt)
ECO_BASE_DIR = $(BUILD)_$(ECO_BASE)/final
ECO_DIR = $(LAYOUT_DIR)/eco
ECO_ROUTE_DIR = $(LAYOUT_DIR)/eco_route
ECO_ROUTE_DEF = $(if $(ECO_METAL_ONLY),$(ECO_DIR)/cut.def,$(ECO_DIR)/eco.def)
ECO_ROUTE_NETS = $(if $(ECO_METAL_ONLY),$(ECO_DIR)/route_nets.txt,$(ECO_DIR)/nets.txt)
ECO_ROUTE_BRANCH = $(if $(ECO_METAL_ONLY),$(ECO_DIR)/route_branch.txt)
ECO_REAL_DIR = $(abspath $(shell readlink -f build))/$(notdir $(LAYOUT_DIR))/eco
ECO_PATCH = eco/$(ECO)/patch.txt
RELEASED_NETLIST = $(if $(filter b0,$(ECO_BASE)),$(BUILD),$(BUILD)_$(ECO_BASE))/synth/synth.v

# The base layout of an ECO on another ECO is brought up to date by a make of that level.
ifneq ($(filter b0_eco%,$(ECO_BASE)),)
$(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.v $(RELEASED_NETLIST): FORCE
	$(MAKE) --no-print-directory VARIANT=$(ECO_BASE) $@
endif

.PHONY: eco final gds
eco final: $(FINAL_DIR)/final.odb
gds: $(FINAL_DIR)/final.gds

# CHANGED REGISTERS
# B0's final stage is made first, since it also brings the released synthesis up to date.
$(ECO_DIR)/points.sha256: $(ECO_BASE_DIR)/final.def $(RELEASED_NETLIST) $(SYNTH_NETLIST) $(ECO_POINTS_JOB) \
        $(ECO_POINTS_SCRIPT) FORCE
	$(call write-stamp,$(TOOL_VERSIONS))

$(ECO_DIR)/changed.txt: $(ECO_DIR)/points.sha256
	@echo "changed registers, log in $(ECO_DIR)/points/points.log"
	$(call eco_points,$(ECO_REAL_DIR)/points,$(RELEASED_NETLIST),$(SYNTH_NETLIST),$@)

# NETLIST EDITS
# The patch's terms are found in the routed netlist by function, and the edited netlist is proved
# equal to the patched RTL before anything is placed.
$(ECO_DIR)/edits.sha256: $(ECO_DIR)/changed.txt $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/final.def $(SYNTH_NETLIST) $(ECO_PATCH) \
        scripts/eco_netlist.py scripts/cell_models.py $(SS_LIBS) FORCE
	$(call write-stamp,$(ECO))

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.sha256
	rm -f $@
	python3 -B scripts/eco_netlist.py --routed $(ECO_BASE_DIR)/final.v --patched $(SYNTH_NETLIST) \
	    --changed $(ECO_DIR)/changed.txt --patch $(ECO_PATCH) --lib $(SS_LIBS) --macro $(MACROS) \
	    --prefix $(ECO) --tcl $@ --nets $(ECO_DIR)/nets.txt --loaded $(ECO_DIR)/loaded.txt \
	    --verilog $(ECO_DIR)/edited.v --report $(ECO_DIR)/netlist.txt --def $(ECO_BASE_DIR)/final.def \
	    $(if $(ECO_BRANCH),--branch $(ECO_BRANCH)) $(if $(ECO_CUT),--cut $(ECO_CUT))

$(ECO_DIR)/nets.txt $(ECO_DIR)/loaded.txt $(ECO_DIR)/netlist.txt $(ECO_DIR)/edited.v $(ECO_BRANCH) $(ECO_CUT): \
        $(ECO_DIR)/edits.tcl

$(ECO_DIR)/proved: $(ECO_DIR)/edits.tcl
	rm -f $@
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO_DIR)/edited.v EQUIV_FOLDER=eco_equivalence EQUIV_HINTS=
	touch $@

# EDITS AND PLACEMENT
# The filler goes, the edits are made, and the new cells are placed with every other cell locked.
$(ECO_DIR)/inputs.sha256: $(ECO_DIR)/proved $(ECO_DIR)/edits.tcl $(ECO_BASE_DIR)/final.odb flow/eco.tcl scripts/eco_sites.py flow/stage.tcl \
        $(LAYOUT_HOOKS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(FILL_CELLS) $(ECO_CELL_PADDING) $(ECO_LONG_NET) $(ECO_METAL_ONLY))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) ECO=$(ECO) ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/edits.tcl \
	    ECO_NETS=$(ECO_DIR)/nets.txt ECO_BRANCH=$(ECO_BRANCH) ECO_CUT=$(ECO_CUT) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^eco: [0-9]|^\[INFO DPL' $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/cut_pins.txt: $(ECO_DIR)/eco.odb

# CUTS AT LOST PINS
$(ECO_DIR)/cut.def: $(ECO_DIR)/eco.def $(ECO_DIR)/cut_pins.txt $(ECO_DIR)/nets.txt $(ECO_BRANCH) scripts/eco_cut.py \
        scripts/def_wiring.py $(TECH_LEF)
	rm -f $@
	python3 -B scripts/eco_cut.py --def $(ECO_DIR)/eco.def --tech $(TECH_LEF) --pins $(ECO_DIR)/cut_pins.txt \
	    --nets $(ECO_DIR)/nets.txt --branch $(ECO_BRANCH) --out $@ --route $(ECO_DIR)/route_nets.txt \
	    --route-branch $(ECO_DIR)/route_branch.txt --report $(ECO_DIR)/cut_report.txt

$(ECO_DIR)/route_nets.txt $(ECO_DIR)/route_branch.txt: $(ECO_DIR)/cut.def

# ROUTING OF THE CHANGED NETS
# In a session from the DEF the held nets' wires become fixed special wiring, the changed nets are
# routed, and their wiring is spliced into the edited DEF, whose other lines stay as they were. The top
# layers are tried in the order that ECO_TOP_LAYERS gives, lowest first, and the first that routes
# every net without a violation is kept, each try with its own log.
$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_ROUTE_DEF) $(ECO_ROUTE_NETS) $(ECO_ROUTE_BRANCH) flow/eco_route.tcl \
        scripts/eco_splice.py $(LAYOUT_LEFS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(MIN_ROUTING_LAYER) $(ECO_TOP_LAYERS) $(CLOCK_TRUNK_LAYERS) $(ROUTE_THREADS))

$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/inputs.sha256
	rm -f $@ $(ECO_ROUTE_DIR)/top_layer.txt
	@for top in $(ECO_TOP_LAYERS); do \
	    echo "routing the changed nets up to $$top, log in $(ECO_ROUTE_DIR)/route_$$top.log"; \
	    if ECO_DEF_IN=$(ECO_ROUTE_DEF) ECO_NETS=$(ECO_ROUTE_NETS) ECO_BRANCH=$(ECO_ROUTE_BRANCH) \
	        ECO_SCRATCH=$(ECO_ROUTE_DIR) ECO_MAX_ROUTING_LAYER=$$top THREADS=$(ROUTE_THREADS) TECH_LEF=$(TECH_LEF) \
	        CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(PNR_RUN) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/route_$$top.log 2>&1; then \
	        echo $$top > $(ECO_ROUTE_DIR)/top_layer.txt; \
	        cp $(ECO_ROUTE_DIR)/route_$$top.log $(ECO_ROUTE_DIR)/route.log; \
	        break; \
	    fi; \
	    grep '^eco_route:\|^Error' $(ECO_ROUTE_DIR)/route_$$top.log | tail -4; \
	done; \
	test -s $(ECO_ROUTE_DIR)/top_layer.txt || { echo "eco_route: no top layer of $(ECO_TOP_LAYERS) routes the changed nets"; exit 1; }
	grep '^eco_route:' $(ECO_ROUTE_DIR)/route.log
	python3 -B scripts/eco_splice.py --patched $(ECO_ROUTE_DEF) --routed $(ECO_ROUTE_DIR)/scratch.def \
	    --nets $(ECO_ROUTE_NETS) --out $@ $(if $(ECO_CUT),--cut $(ECO_CUT) --tech $(TECH_LEF))

# FILL AND FINAL CHECKS
$(FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DIR)/routed.def flow/eco_finish.tcl flow/stage.tcl $(LAYOUT_HOOKS) \
        $(SDC_FILES) $(LAYOUT_LEFS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(FILL_CELLS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) ECO_ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def ECO_NETS=$(ECO_DIR)/nets.txt \
	    ECO_BASE_DB=$(ECO_BASE_DIR)/final.odb $(PNR_RUN) flow/eco_finish.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -30 $(FINAL_DIR)/final.log; exit 1; }
	$(STAGE_SUMMARY) $(FINAL_DIR)/final.log

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb

# SLACK BEFORE AND AFTER
# Setup and hold slack on B0's final layout and on the ECO's, each on its own extracted wires, in ps: of
# every touched endpoint, of every endpoint that moved by more than ECO_SLACK_MOVE outside the changed
# registers, and through the other loads of every old net that gains a load.
.PHONY: eco-slack
ECO_SLACK_MOVE = 3
ECO_SLACK_ENV = $(LATE_ENV) ECO=$(ECO) SLACK_DIR=$(ECO_DIR) SLACK_ENDPOINTS=$(FINAL_DIR)/touched_endpoints.txt \
    SLACK_NETS=$(ECO_DIR)/loaded.txt SLACK_CHANGED=$(ECO_DIR)/changed.txt

eco-slack: $(ECO_DIR)/slack.txt

$(ECO_DIR)/slack.txt: $(FINAL_DIR)/final.odb flow/eco_slack.tcl scripts/eco_slack.py
	$(ECO_SLACK_ENV) SLACK_DB=$(ECO_BASE_DIR)/final.odb SLACK_OUT=$(ECO_DIR)/slack_before.txt $(PNR_RUN) \
	    flow/eco_slack.tcl > $(ECO_DIR)/slack_before.log 2>&1 || { tail -20 $(ECO_DIR)/slack_before.log; exit 1; }
	$(ECO_SLACK_ENV) SLACK_DB=$(FINAL_DIR)/final.odb SLACK_OUT=$(ECO_DIR)/slack_after.txt $(PNR_RUN) \
	    flow/eco_slack.tcl > $(ECO_DIR)/slack_after.log 2>&1 || { tail -20 $(ECO_DIR)/slack_after.log; exit 1; }
	python3 -B scripts/eco_slack.py --before $(ECO_DIR)/slack_before.txt --after $(ECO_DIR)/slack_after.txt \
	    --changed $(ECO_DIR)/changed.txt --move $(ECO_SLACK_MOVE) --out $@ --moved $(ECO_DIR)/slack_moved.txt \
	    --nets $(ECO_DIR)/slack_nets.txt

# PICTURE OF THE CHANGED AREA
# The highlights need OpenROAD's viewer, which draws without a display here.
.PHONY: eco-picture
ECO_PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(or $(OPENROAD_GUI),openroad) -gui -no_init -exit

eco-picture: doc/layout_$(VARIANT)_area.png

doc/layout_$(VARIANT)_area.png: $(FINAL_DIR)/final.def $(ECO_DIR)/nets.txt $(ECO_DIR)/edits.tcl scripts/eco_picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$(FINAL_DIR)/final.def \
	PICTURE_CELLS="$(ECO)_cell_* $$(sed -n 's/^eco_take \(.*\)$$/\1/p; s/^eco_disconnect \(.*\) D$$/\1/p' $(ECO_DIR)/edits.tcl)" \
	PICTURE_NEW_NETS='$(ECO)_net_*' PICTURE_NETS=$(ECO_DIR)/nets.txt PICTURE_PNG=$@ \
	PICTURE_WIDTH=640 $(ECO_PICTURE_RUN) scripts/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	grep '^eco-picture:' $(ECO_DIR)/picture.log

# UNCHANGED LAYERS
# The metal and via layers that the ECO leaves as the base layout has them, for the [frozen] layers list
# of a change of the metal layers alone: all but those of the wires, patches and vias that it adds or
# removes, piece by piece.
.PHONY: eco-layers
eco-layers: $(ECO_DIR)/layers.txt

$(ECO_DIR)/layers.txt: $(FINAL_DIR)/final.def $(ECO_BASE_DIR)/final.def scripts/eco_layers.py scripts/def_wiring.py
	python3 -B scripts/eco_layers.py --tech $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --before $(ECO_BASE_DIR)/final.def --after $(FINAL_DIR)/final.def --out $@ --report $(ECO_DIR)/layers_report.txt
