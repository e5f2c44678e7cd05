# ECO
# An ECO changes B0's routed layout as released: the patched RTL is synthesized with B0's settings, the
# registers whose logic changed are found by name, and a gate-level patch at their inputs, written in
# eco/, is added to B0's final database with every old gate kept. Only the nets whose pins changed are
# routed again, with every other net's wiring held.
ECO_BASE_DIR = $(BUILD)_b0/final
ECO_DIR = $(LAYOUT_DIR)/eco
ECO_ROUTE_DIR = $(LAYOUT_DIR)/eco_route
ECO_REAL_DIR = $(abspath $(shell readlink -f build))/$(notdir $(LAYOUT_DIR))/eco
ECO_PATCH = eco/$(ECO)/patch.txt
RELEASED_NETLIST = $(BUILD)/synth/synth.v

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
$(ECO_DIR)/edits.sha256: $(ECO_DIR)/changed.txt $(ECO_BASE_DIR)/final.v $(SYNTH_NETLIST) $(ECO_PATCH) \
        scripts/eco_netlist.py scripts/cell_models.py $(SS_LIBS) FORCE
	$(call write-stamp,$(ECO))

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.sha256
	rm -f $@
	python3 -B scripts/eco_netlist.py --routed $(ECO_BASE_DIR)/final.v --patched $(SYNTH_NETLIST) \
	    --changed $(ECO_DIR)/changed.txt --patch $(ECO_PATCH) --lib $(SS_LIBS) --macro $(MACROS) \
	    --prefix $(ECO) --tcl $@ --nets $(ECO_DIR)/nets.txt --loaded $(ECO_DIR)/loaded.txt \
	    --verilog $(ECO_DIR)/edited.v --report $(ECO_DIR)/netlist.txt

$(ECO_DIR)/nets.txt $(ECO_DIR)/loaded.txt $(ECO_DIR)/netlist.txt $(ECO_DIR)/edited.v: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/proved: $(ECO_DIR)/edits.tcl
	rm -f $@
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO_DIR)/edited.v EQUIV_FOLDER=eco_equivalence
	touch $@

# EDITS AND PLACEMENT
# The filler goes, the edits are made, and the new cells are placed with every other cell locked.
$(ECO_DIR)/inputs.sha256: $(ECO_DIR)/proved $(ECO_DIR)/edits.tcl $(ECO_BASE_DIR)/final.odb flow/eco.tcl scripts/eco_sites.py flow/stage.tcl \
        $(LAYOUT_HOOKS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(FILL_CELLS) $(ECO_CELL_PADDING) $(ECO_LONG_NET))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) ECO=$(ECO) ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/edits.tcl \
	    ECO_NETS=$(ECO_DIR)/nets.txt $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^eco: [0-9]|^\[INFO DPL' $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb

# ROUTING OF THE CHANGED NETS
# In a session from the DEF the held nets' wires become fixed special wiring, the changed nets are
# routed, and their wiring is spliced into the edited DEF, whose other lines stay as they were.
$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_DIR)/eco.def $(ECO_DIR)/nets.txt flow/eco_route.tcl scripts/eco_splice.py \
        $(LAYOUT_LEFS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(MIN_ROUTING_LAYER) $(ECO_MAX_ROUTING_LAYER) $(CLOCK_TRUNK_LAYERS) $(ROUTE_THREADS))

$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/inputs.sha256
	rm -f $@
	ECO_DEF_IN=$(ECO_DIR)/eco.def ECO_NETS=$(ECO_DIR)/nets.txt ECO_SCRATCH=$(ECO_ROUTE_DIR) THREADS=$(ROUTE_THREADS) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" $(PNR_RUN) flow/eco_route.tcl \
	    > $(ECO_ROUTE_DIR)/route.log 2>&1 || { tail -30 $(ECO_ROUTE_DIR)/route.log; exit 1; }
	grep '^eco_route:' $(ECO_ROUTE_DIR)/route.log
	python3 -B scripts/eco_splice.py --patched $(ECO_DIR)/eco.def --routed $(ECO_ROUTE_DIR)/scratch.def \
	    --nets $(ECO_DIR)/nets.txt --out $@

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

doc/layout_$(VARIANT)_area.png: $(FINAL_DIR)/final.def $(ECO_DIR)/nets.txt scripts/eco_picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$(FINAL_DIR)/final.def \
	PICTURE_CELLS='$(ECO)_cell_*' PICTURE_NEW_NETS='$(ECO)_net_*' PICTURE_NETS=$(ECO_DIR)/nets.txt PICTURE_PNG=$@ \
	PICTURE_WIDTH=640 $(ECO_PICTURE_RUN) scripts/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	grep '^eco-picture:' $(ECO_DIR)/picture.log
