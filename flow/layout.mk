# LAYOUT
# Both outlines come from one netlist: A0 builds under $(BUILD), B0 under $(BUILD)_b0 and the fast grade
# under $(BUILD)_b0_fast, one folder a stage, each with its database, DEF and log.
VARIANT_SUFFIX = $(if $(filter a0,$(VARIANT)),,_$(VARIANT))
LAYOUT_DIR = $(BUILD)$(VARIANT_SUFFIX)

# An ECO keeps B0's floorplan, pins, scan chains and placement, and builds only its own final stage.
STAGE_BASE = $(if $(ECO),$(BUILD)_b0,$(LAYOUT_DIR))
FLOORPLAN_DIR = $(STAGE_BASE)/floorplan
SCAN_DIR = $(STAGE_BASE)/scan
PLACE_DIR = $(STAGE_BASE)/place
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The cells fill about a fifth of the free rows. Targets from 0.40 to 0.65 were tried on the first netlist:
# the global route's crowded share fell with the target, from 6.4% of the die at 0.65 to 3.3% at 0.40,
# and 0.45 gave the best slack between registers and at the outputs.
PLACE_DENSITY = 0.45

# The picture is drawn by OpenROAD's own renderer, without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(or $(OPENROAD_GUI),openroad) -no_init -exit

LAYOUT_ENV = DESIGN=$(DESIGN) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SS_LIBS="$(SS_LIBS)" SYNTH_NETLIST=$(SYNTH_NETLIST) \
    FUNC_SDC=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT_DIR) PLACE_DENSITY=$(PLACE_DENSITY) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# The placed netlist, scan chains and all, for equivalence against the RTL.
PLACED_NETLIST = $(PLACE_DIR)/place.v

.PHONY: floorplan scan place floorplan-check pin-compare layout-picture

ifeq ($(ECO),)
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
scan: $(SCAN_DIR)/scan.odb
place: $(PLACE_DIR)/place.odb

# FLOORPLAN
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) flow/floorplan.py flow/macros.py flow/pins.py flow/floorplan.tcl \
        flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl $(LAYOUT_LEFS) $(SS_LIBS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(VARIANT) $(die_a0) $(die_b0) $(VT_FLAVOURS) $(STREAM_STRAP_PITCH))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $@
	python3 -B flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(DESIGN) --lef $(LAYOUT_LEFS) --variant $(OUTLINE) \
	    --die-a0 $(die_a0) --die-b0 $(die_b0) --out $(FLOORPLAN_DIR) | tee $(FLOORPLAN_DIR)/outline.txt
	python3 -B flow/macros.py --outline $(FLOORPLAN_DIR)/outline.json --netlist $(SYNTH_NETLIST) --top $(DESIGN) \
	    --lef $(MACRO_LEFS) --out $(FLOORPLAN_DIR)/macros.tcl > $(FLOORPLAN_DIR)/macros.txt
	python3 -B flow/pins.py --outline $(FLOORPLAN_DIR)/outline.json --macros $(FLOORPLAN_DIR)/macros.json \
	    --netlist $(SYNTH_NETLIST) --top $(DESIGN) --out $(FLOORPLAN_DIR)/pins.tcl \
	    --order $(FLOORPLAN_DIR)/pin_order.txt | tee $(FLOORPLAN_DIR)/pins.txt
	$(LAYOUT_ENV) STAGE_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# SCAN FLOPS
$(SCAN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb flow/scan_insert.tcl FORCE
	$(call write-stamp,$(TOOL_VERSIONS))

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) STAGE_DIR=$(SCAN_DIR) FLOORPLAN_DB=$(FLOORPLAN_DIR)/floorplan.odb $(PNR_RUN) flow/scan_insert.tcl \
	    > $(SCAN_DIR)/scan.log 2>&1 || { tail -30 $(SCAN_DIR)/scan.log; exit 1; }
	grep '^scan:' $(SCAN_DIR)/scan.log

# PLACEMENT
# Global placement, the scan chains stitched on it, then detailed placement. B0 stitches A0's chains, and
# the fast grade, a netlist of its own, stitches by its own placement.
SCAN_ORDER = $(if $(filter b0,$(VARIANT)),$(BUILD)/place/scan_chains.txt)

$(PLACE_DIR)/inputs.sha256: $(SCAN_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS) $(FUNC_SDC) $(SCAN_ORDER) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(PLACE_DENSITY) $(GRADE_SETTINGS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) SCAN_DB=$(SCAN_DIR)/scan.odb SCAN_ORDER=$(SCAN_ORDER) $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	grep -E '^scan:|^worst slack|^tns|^Design area|GRT-0096|^Total ' $(PLACE_DIR)/place.log

$(PLACE_DIR)/place.def $(PLACE_DIR)/place.v $(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/place.odb

# SPARE CELLS
# B0 and the fast grade carry sets of spare gates for later changes of the metal layers alone, placed
# on the free sites of the detailed placement so that no placed cell moves. A0 has none.
SPARE_VARIANTS = b0 b0_fast
SPARE_DIR = $(LAYOUT_DIR)/spares

ifneq ($(filter $(SPARE_VARIANTS),$(VARIANT)),)
.PHONY: spares
spares: $(SPARE_DIR)/spares.odb

$(SPARE_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb $(PLACE_DIR)/place.def flow/spares.tcl scripts/spare_plan.py \
        $(LAYOUT_LEFS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(SPARE_REACH) $(SPARE_MARGIN))

$(SPARE_DIR)/spares.odb: $(SPARE_DIR)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) PLACE_DB=$(PLACE_DIR)/place.odb PLACE_DEF=$(PLACE_DIR)/place.def SPARE_REACH=$(SPARE_REACH) \
	    SPARE_MARGIN=$(SPARE_MARGIN) $(PNR_RUN) flow/spares.tcl > $(SPARE_DIR)/spares.log 2>&1 \
	    || { tail -30 $(SPARE_DIR)/spares.log; exit 1; }
	grep -E '^spare plan: .*(sets,|farthest)|^spares:' $(SPARE_DIR)/spares.log

$(SPARE_DIR)/spares.def: $(SPARE_DIR)/spares.odb
endif
endif

# CHECKS
# The placed pins of B0 and of the fast grade are also compared with their reference's. Both parts run,
# and the target fails if either did. An ECO is checked on its routed layout, as B0's outline. The levels
# with spare cells also run the spare check on their own routed layout, so there the target needs the
# final stage.
CHECK_VARIANT = $(if $(ECO),b0,$(VARIANT))
FLOORPLAN_CHECK_DEF = $(if $(ECO),$(LAYOUT_DIR)/final/final.def,$(PLACE_DIR)/place.def)
spare_level = $(filter b0 b0_fast b0_eco%,$(VARIANT))

floorplan-check: $(FLOORPLAN_CHECK_DEF)
	@echo "floorplan-check: $(FLOORPLAN_CHECK_DEF)"
	@failed=0; \
	python3 -B scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --netlist $(SYNTH_NETLIST) --top $(DESIGN) \
	    --lef $(LAYOUT_LEFS) --config flow/config.mk --variant $(CHECK_VARIANT) || failed=1; \
	$(if $(filter-out a0,$(VARIANT)),$(MAKE) --no-print-directory pin-compare \
	    PIN_COMPARE_REFERENCE=$(REFERENCE_LAYOUT_DIR)/$(if $(ECO),final/final.def,place/place.def) \
	    PIN_COMPARE_DEF=$(FLOORPLAN_CHECK_DEF) || failed=1; \
	    $(if $(spare_level),$(MAKE) --no-print-directory spare-check || failed=1;)) \
	exit $$failed

# PIN COMPARISON
# B0's pins against A0's, whose east edge moves, and the fast grade's against B0's on every edge, from the
# routed layouts unless other DEFs are named, such as the case in tests/cases that must fail.
fast_grade = $(filter b0_fast,$(VARIANT))
REFERENCE_LAYOUT_DIR = $(BUILD)$(if $(fast_grade),_b0)
PIN_COMPARE_REFERENCE ?= $(REFERENCE_LAYOUT_DIR)/final/final.def
PIN_COMPARE_DEF ?= $(BUILD)$(if $(fast_grade),_b0_fast,$(if $(ECO),_$(VARIANT),_b0))/final/final.def
pin_compare_names = $(if $(fast_grade),B0 B0_FAST,A0 B0$(if $(ECO),_$(ECO)))
pin_compare_moved = $(if $(fast_grade),,--moved-edge east)

pin-compare: $(PIN_COMPARE_REFERENCE) $(PIN_COMPARE_DEF) scripts/compare_pins.py
	python3 -B scripts/compare_pins.py --reference $(PIN_COMPARE_REFERENCE) --candidate $(PIN_COMPARE_DEF) \
	    --names $(pin_compare_names) $(pin_compare_moved)

# The comparisons and B0's chains need another outline's layout, which a make of that outline brings up
# to date.
define other-layout
$(BUILD)$(if $(filter a0,$(1)),,_$(1))/place/place.def $(BUILD)$(if $(filter a0,$(1)),,_$(1))/place/scan_chains.txt \
        $(BUILD)$(if $(filter a0,$(1)),,_$(1))/final/final.def: FORCE
	$$(MAKE) --no-print-directory VARIANT=$(1) $$@
endef
$(foreach other,$(filter-out $(VARIANT),a0 b0 b0_fast),$(eval $(call other-layout,$(other))))

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database of the one before and times setup at SS and hold at FF, in both
# modes.
CTS_DIR = $(LAYOUT_DIR)/cts
ROUTE_DIR = $(LAYOUT_DIR)/route
FINAL_DIR = $(LAYOUT_DIR)/final
LATE_ENV = $(LAYOUT_ENV) FF_LIBS="$(FF_LIBS)" SHIFT_SDC=$(SHIFT_SDC)
LAYOUT_SETTINGS = $(LAYOUT_DONT_USE) $(HOLD_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
    $(GRADE_SETTINGS)
STAGE_SUMMARY = grep -E '^(cts|cts_tree|global_route|global_route_repaired|route|final):|^Design area|^Total |^\[INFO LPN-0001\]'

ifeq ($(ECO),)
.PHONY: cts route final gds

cts: $(CTS_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
final: $(FINAL_DIR)/final.odb
gds: $(FINAL_DIR)/final.gds

# CLOCK TREE
# The tree starts from the placement, with the spare cells where a level has them.
CTS_START = $(if $(filter $(SPARE_VARIANTS),$(VARIANT)),$(SPARE_DIR)/spares.odb,$(PLACE_DIR)/place.odb)

$(CTS_DIR)/inputs.sha256: $(CTS_START) flow/cts.tcl flow/stage.tcl $(LAYOUT_HOOKS) $(SDC_FILES) $(FF_LIBS) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(LAYOUT_SETTINGS) $(CLOCK_WIRE_LAYER) $(CLOCK_TRUNK_LAYERS) $(CTS_BUFFERS) \
	    $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CLOCK_DELAY_BUFFER) $(CLOCK_BALANCE_TOLERANCE) $(CLOCK_RAIL_END_REACH))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) PLACE_DB=$(CTS_START) $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	$(STAGE_SUMMARY) $(CTS_DIR)/cts.log

# ROUTING
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb flow/route.tcl flow/stage.tcl $(LAYOUT_HOOKS) $(SDC_FILES) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(LAYOUT_SETTINGS) $(CLOCK_TRUNK_LAYERS) $(ROUTED_HOLD_MARGIN) $(ROUTE_THREADS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) CTS_DB=$(CTS_DIR)/cts.odb $(PNR_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	$(STAGE_SUMMARY) $(ROUTE_DIR)/route.log

$(ROUTE_DIR)/route.def: $(ROUTE_DIR)/route.odb

# FILL AND FINAL CHECKS
$(FINAL_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb flow/finish.tcl flow/stage.tcl $(LAYOUT_HOOKS) $(SDC_FILES) FORCE
	$(call write-stamp,$(TOOL_VERSIONS) $(FILL_CELLS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha256
	rm -f $@
	$(LATE_ENV) ROUTE_DB=$(ROUTE_DIR)/route.odb $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -30 $(FINAL_DIR)/final.log; exit 1; }
	$(STAGE_SUMMARY) $(FINAL_DIR)/final.log

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb
else
include flow/eco.mk
endif

# GDS
# The routed DEF is streamed with the platform's layer map, and each standard cell takes its layout
# from the kit's GDS. The macros ship without one and stay empty cells.
CELL_GDS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DIR)/final.def flow/gds.py $(CELL_GDS) $(GDS_TECH) $(LAYOUT_LEFS) FORCE
	$(call write-stamp,$(GDS_ALLOW_EMPTY))

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	python3 -B flow/gds.py --def $(FINAL_DIR)/final.def --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --tech $(GDS_TECH) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	grep '^gds:' $(FINAL_DIR)/gds.log

# PICTURE
# The routed layout, drawn by OpenROAD's own renderer without a display.
layout-picture: doc/layout_$(VARIANT).png

doc/layout_$(VARIANT).png: $(FINAL_DIR)/final.def scripts/layout_picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$(FINAL_DIR)/final.def \
	PICTURE_PNG=$@ PICTURE_WIDTH=480 $(PICTURE_RUN) scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# SPARE CELLS
# The spare sets of the routed layout: complete sets, their reach to every register outside the macro
# channels, and free M2 tracks over every spare input. SPARE_CHECK_DEF names another DEF, and
# SPARE_CHECK_DROP reads the layout without one set, for a check that must fail, such as
#     make spare-check VARIANT=b0 SPARE_CHECK_DROP=general36
SPARE_CHECK_DEF ?= $(FINAL_DIR)/final.def
SPARE_CHECK_DROP ?=
SPARE_REACH = 20
SPARE_FREE_TRACKS = 1

.PHONY: spare-check
spare-check: $(SPARE_CHECK_DEF) scripts/check_spares.py
	python3 -B scripts/check_spares.py --def $(SPARE_CHECK_DEF) --lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) \
	    --min-free-tracks $(SPARE_FREE_TRACKS) $(if $(SPARE_CHECK_DROP),--drop-set $(SPARE_CHECK_DROP))

# SPARE MAP
# The spare sets of the routed layout over its macros and channels, drawn by OpenROAD's viewer, which
# draws without a display here.
SPARE_MAP_DEF ?= $(FINAL_DIR)/final.def
SPARE_MAP_RUN = QT_QPA_PLATFORM=offscreen $(or $(OPENROAD_GUI),openroad) -gui -no_init -exit

.PHONY: spare-map
spare-map: doc/spare_map_$(VARIANT).png

doc/spare_map_$(VARIANT).png: $(SPARE_MAP_DEF) scripts/spare_map.tcl
	@mkdir -p $(FINAL_DIR)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$(SPARE_MAP_DEF) PICTURE_PNG=$@ \
	PICTURE_WIDTH=640 $(SPARE_MAP_RUN) scripts/spare_map.tcl > $(FINAL_DIR)/spare_map.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/spare_map.log; exit 1; }
	grep '^spare-map:' $(FINAL_DIR)/spare_map.log
