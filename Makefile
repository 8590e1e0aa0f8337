# ============================================================================
# Makefile : build of the burgee_pf block
# ============================================================================

DESIGN        := burgee_pf
BUILD         ?= build/$(DESIGN)
THREADS       := 8

RTL_FILES     ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SDC_FILE      := constraints/$(DESIGN).sdc
SIGNOFF_CONF  := signoff/$(DESIGN).toml
LANES         ?=

# Modules that synthesis keeps, so that their cells can be counted
KEEP_MODULES  ?= burgee_pf_request_crossbar burgee_pf_response_crossbar burgee_pf_dispatch

# Release 1.1 is a functional ECO on the routed database of release 1.0,
# release 1.2 a base-layer revision on that of release 1.1 (spare cells and
# revision tie pairs), and release 1.3 a metal-only ECO on that of release
# 1.2, built from its spare cells. Release 2.0 takes release 1.3's RTL
# through the whole flow on a smaller outline of its own, and release 3.0
# takes it through again at 833 ps on that outline. Release 3.1 is release
# 3.0 with the ready inputs at the last multiplexer, through the same flow.
# RELEASE names the release that the targets build and check, each in its
# own folder and from patched copies of the RTL for the later ones. ECO=1 is
# the older name of RELEASE=1.1.
RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD     := build/$(DESIGN)_eco
R12_BUILD     := build/$(DESIGN)_1_2
R13_BUILD     := build/$(DESIGN)_1_3
R20_BUILD     := build/$(DESIGN)_2_0
R30_BUILD     := build/$(DESIGN)_3_0
R31_BUILD     := build/$(DESIGN)_3_1
RELEASE_SETTINGS :=

# The main clock's period in ps, which the constraints take as 909 when it
# is empty
CLOCK_PERIOD  :=
ECO           ?= 0
ifeq ($(ECO),1)
RELEASE       := 1.1
endif
RELEASE       ?= 1.0

# The patched sources of release 1.1, also for the bench targets of
# release 1.0's make. Each release applies its own patches after those of
# the release before.
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
R12_PATCHES   := eco/release_1_2/rtl.patch eco/release_1_2/tb.patch
R13_PATCHES   := eco/release_1_3/rtl.patch eco/release_1_3/tb.patch
R30_PATCHES   := $(wildcard eco/release_3_0/rtl.patch)
R31_PATCHES   := eco/release_3_1/rtl.patch
ECO_NEW_RTL   :=
ECO_SIM_BUILD := build/tb_eco

ifeq ($(RELEASE),1.1)
BUILD         := $(ECO_BUILD)
SIGNOFF_CONF  := signoff/$(DESIGN)_eco.toml
SIGNOFF_NAME  := eco
ECO_BASE      := $(RELEASE_BUILD)
ECO_START     := $(RELEASE_BUILD)/5_3_eco.odb
else ifeq ($(RELEASE),1.2)
BUILD         := $(R12_BUILD)
ECO_SRC       := $(R12_BUILD)/src
ECO_PATCHES   += $(R12_PATCHES)
ECO_NEW_RTL   := burgee_pf_revision.v
ECO_SIM_BUILD := build/tb_1_2
SIGNOFF_CONF  := signoff/$(DESIGN)_1_2.toml
SIGNOFF_NAME  := release_1_2
ECO_BASE      := $(ECO_BUILD)
ECO_START     := $(ECO_BUILD)/5_4_finish.odb
else ifeq ($(RELEASE),1.3)
BUILD         := $(R13_BUILD)
ECO_SRC       := $(R13_BUILD)/src
ECO_PATCHES   += $(R12_PATCHES) $(R13_PATCHES)
ECO_NEW_RTL   := burgee_pf_revision.v
ECO_SIM_BUILD := build/tb_1_3
SIGNOFF_CONF  := signoff/$(DESIGN)_1_3.toml
SIGNOFF_NAME  := release_1_3
ECO_BASE      := $(R12_BUILD)
ECO_START     := $(R12_BUILD)/5_4_finish.odb
else ifeq ($(RELEASE),2.0)
BUILD         := $(R20_BUILD)
ECO_SRC       := $(R20_BUILD)/src
ECO_PATCHES   += $(R12_PATCHES) $(R13_PATCHES)
ECO_NEW_RTL   := burgee_pf_revision.v
ECO_SIM_BUILD := build/tb_2_0
SIGNOFF_CONF  := signoff/$(DESIGN)_2_0.toml
SIGNOFF_NAME  := release_2_0
RELEASE_SETTINGS := flow/settings_2_0.tcl
else ifeq ($(RELEASE),3.0)
BUILD         := $(R30_BUILD)
ECO_SRC       := $(R30_BUILD)/src
ECO_PATCHES   += $(R12_PATCHES) $(R13_PATCHES) $(R30_PATCHES)
ECO_NEW_RTL   := burgee_pf_revision.v
ECO_SIM_BUILD := build/tb_3_0
SIGNOFF_CONF  := signoff/$(DESIGN)_3_0.toml
SIGNOFF_NAME  := release_3_0
RELEASE_SETTINGS := flow/settings_3_0.tcl
CLOCK_PERIOD  := 833
SIM_PERIOD    := 0.833
else ifeq ($(RELEASE),3.1)
BUILD         := $(R31_BUILD)
ECO_SRC       := $(R31_BUILD)/src
ECO_PATCHES   += $(R12_PATCHES) $(R13_PATCHES) $(R30_PATCHES) $(R31_PATCHES)
ECO_NEW_RTL   := burgee_pf_revision.v burgee_pf_ready_select.v
KEEP_MODULES  += burgee_pf_ready_select
ECO_SIM_BUILD := build/tb_3_1
SIGNOFF_CONF  := signoff/$(DESIGN)_3_1.toml
SIGNOFF_NAME  := release_3_1
RELEASE_SETTINGS := flow/settings_3_1.tcl
CLOCK_PERIOD  := 833
SIM_PERIOD    := 0.833
else ifeq ($(RELEASE),1.0)
SIGNOFF_NAME  := release
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 or 3.1, not $(RELEASE))
endif

# $(call patched_rtl,SOURCE,NEW_FILES), the RTL of a patched copy
patched_rtl    = $(sort $(patsubst rtl/%,$(1)/rtl/%,$(wildcard rtl/*.v rtl/*.sv)) \
                   $(addprefix $(1)/rtl/,$(2)))

ifneq ($(RELEASE),1.0)
RTL_FILES     := $(call patched_rtl,$(ECO_SRC),$(ECO_NEW_RTL))
RTL_INCLUDES  := $(ECO_SRC)/rtl
endif

include flow/kit.mk
include tools/tools.mk
include tools/sim.mk

export DESIGN THREADS SDC_FILE LANES KEEP_MODULES RELEASE_SETTINGS CLOCK_PERIOD

# A period of its own goes into every fingerprint, so the stages are made
# again when it changes.
PERIOD_WORDS  := $(if $(CLOCK_PERIOD),CLOCK_PERIOD=$(CLOCK_PERIOD))

SHELL         := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place early check-floorplan equivalence clean-flow FORCE

all: place

# ============================================================================
# Fingerprints
# ============================================================================

# A stage redoes only when the content of its inputs changes. Each stage
# depends on a fingerprint file that is rewritten only when the hashes of its
# sources differ, so a fresh checkout over a kept build redoes nothing.

HASH          := $(BUILD)/hash
FLOW_COMMON   := flow/load.tcl flow/settings.tcl $(RELEASE_SETTINGS) flow/kit.mk tools/tools.mk $(SDC_FILE) \
                 $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# $(call fingerprint,NAME,FILES,WORDS)
define fingerprint
$(HASH)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(HASH)/tools.sum: FORCE
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); } 2>&1 | grep -v '^Note' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ============================================================================
# Sources of releases 1.1 and 1.2
# ============================================================================

# The later releases change no file of rtl/ or tb/. Their patches in eco/
# are applied to copies, and a copy is replaced only where its content
# changes, so that the fingerprints of the stages hold.

.PHONY: eco-src eco-bench eco-xcheck

eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	@rm -rf $(ECO_SRC).new

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench SIM_BUILD=$(ECO_SIM_BUILD) SIM_RTL_DIR=$(ECO_SRC)/rtl SIM_TB_DIR=$(ECO_SRC)/tb

eco-xcheck: eco-src
	@$(MAKE) --no-print-directory xcheck SIM_BUILD=$(ECO_SIM_BUILD) SIM_RTL_DIR=$(ECO_SRC)/rtl SIM_TB_DIR=$(ECO_SRC)/tb

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/synth.v

$(eval $(call fingerprint,synth,$(RTL_FILES) $(wildcard rtl/*.vh) $(SYNTH_SCRIPT) flow/kit.mk tools/tools.mk $(SDC_FILE),$(RTL_FILES) LANES=$(LANES) KEEP=$(KEEP_MODULES)$(if $(PERIOD_WORDS), $(PERIOD_WORDS))))

ifneq ($(RELEASE),1.0)
$(HASH)/synth.sum: eco-src
endif

$(BUILD)/synth.v: $(HASH)/synth.sum $(HASH)/tools.sum
	@echo "== synthesis"
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -rf $(BUILD)/stages
	@SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" $(run_synthesis) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_units.rpt

# ============================================================================
# Layout stages
# ============================================================================

# $(call layout_stage,NAME,SCRIPT,INPUT)
define layout_stage
$(BUILD)/$(1).odb: $(3) $(HASH)/$(1).sum $(HASH)/tools.sum
	@echo "== $(1)"
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$(3) STAGE_OUTPUT=$$@.new STAGE_REPORT=$(BUILD)/reports/$(1).rpt \
	  STAGE_NAME=$(1) STAGE_DIR=$(BUILD) \
	  $(call run_layout,$(2),$(BUILD)/logs/$(1).log) \
	  || { tail -30 $(BUILD)/logs/$(1).log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $(BUILD)/reports/$(1).rpt

$(eval $(call fingerprint,$(1),$(2) $(FLOW_COMMON),$(PERIOD_WORDS)))
endef

ifneq ($(filter 1.0 2.0 3.0 3.1,$(RELEASE)),)

# Floorplan
$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,$(BUILD)/synth.v))
$(eval $(call layout_stage,2_2_macros,flow/macro_place.tcl,$(BUILD)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,flow/pin_place.tcl,$(BUILD)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_taps,flow/tapcell.tcl,$(BUILD)/2_3_pins.odb))
$(eval $(call layout_stage,2_5_power,flow/power_grid.tcl,$(BUILD)/2_4_taps.odb))
$(eval $(call layout_stage,2_6_scan_swap,flow/scan_swap.tcl,$(BUILD)/2_5_power.odb))

# Placement
$(eval $(call layout_stage,3_1_global_place,flow/global_place.tcl,$(BUILD)/2_6_scan_swap.odb))
$(eval $(call layout_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_timing_place,flow/timing_place.tcl,$(BUILD)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_4_repair_design,flow/repair_design.tcl,$(BUILD)/3_3_timing_place.odb))
$(eval $(call layout_stage,3_5_detail_place,flow/detail_place.tcl,$(BUILD)/3_4_repair_design.odb))

STAGES        := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_power 2_6_scan_swap \
                 3_1_global_place 3_2_scan_stitch 3_3_timing_place 3_4_repair_design 3_5_detail_place
PLACED        := $(BUILD)/3_5_detail_place.odb

# Releases 2.0 to 3.1 place their spare groups on the legal placement,
# ahead of the clock tree, from a plan that the stage makes of its input.
ifneq ($(filter 2.0 3.0 3.1,$(RELEASE)),)
$(eval $(call layout_stage,3_6_spares,flow/spare_groups.tcl,$(BUILD)/3_5_detail_place.odb))
$(eval $(call fingerprint,spare_groups,flow/spare_plan.py flow/spare_common.tcl))
$(BUILD)/3_6_spares.odb: $(HASH)/spare_groups.sum
STAGES        += 3_6_spares
PLACED        := $(BUILD)/3_6_spares.odb

$(BUILD)/spare_plan.txt: $(BUILD)/3_6_spares.odb
	@test -s $@
endif
.PHONY: $(STAGES)

$(STAGES): %: $(BUILD)/%.odb

floorplan: $(BUILD)/2_6_scan_swap.odb
place: $(PLACED)

# The detailed placement stage also writes the placed DEF and netlist, and
# the spare stage of releases 2.0 to 3.1 writes them again. A recipe, even one that only
# checks the file, has make take the view as renewed, so that what is made
# from it is made again.
$(BUILD)/placed.def $(BUILD)/placed.v: $(PLACED)
	@test -s $@

# Clock tree and timing repair
$(eval $(call layout_stage,4_1_clock_tree,flow/clock_tree.tcl,$(PLACED)))
$(eval $(call layout_stage,4_2_scan_order,flow/scan_order.tcl,$(BUILD)/4_1_clock_tree.odb))
$(eval $(call layout_stage,4_3_repair_timing,flow/repair_timing.tcl,$(BUILD)/4_2_scan_order.odb))

# Routing and finish
$(eval $(call layout_stage,5_1_global_route,flow/global_route.tcl,$(BUILD)/4_3_repair_timing.odb))
$(eval $(call layout_stage,5_2_detail_route,flow/detail_route.tcl,$(BUILD)/5_1_global_route.odb))
$(eval $(call layout_stage,5_3_eco,flow/eco.tcl,$(BUILD)/5_2_detail_route.odb))
FINISH_INPUT  := $(BUILD)/5_3_eco.odb
else

# The later releases are patches on the routed database of the release
# before. What that release must give is made by a make of its own where it
# is missing.
PREVIOUS      := $(if $(filter 1.1,$(RELEASE)),1.0,$(if $(filter 1.2,$(RELEASE)),1.1,1.2))

$(ECO_START) $(ECO_BASE)/synth.v $(ECO_BASE)/final.v:
	@$(MAKE) --no-print-directory ECO=0 RELEASE=$(PREVIOUS) final

# The cone comparison of the new synthesis against the previous release's.
# Release 1.2 names its new cells apart from release 1.1's, and takes the
# revision tie cells as leaves of the cones, so that the read mux gets a
# real input from each and the cells keep their synthesis names.
ifeq ($(RELEASE),1.2)
ECO_DIFF_FLAGS := --prefix=eco12_ --leaf-cells=u_config.u_revision.*
endif
ECO_DIFF_INPUTS := flow/eco_diff.py $(ECO_BASE)/synth.v $(BUILD)/synth.v $(ECO_BASE)/final.v
$(eval $(call fingerprint,eco_patch,$(ECO_DIFF_INPUTS),$(ECO_DIFF_FLAGS)))
$(HASH)/eco_patch.sum: $(ECO_DIFF_INPUTS)

$(BUILD)/eco_patch.txt: $(HASH)/eco_patch.sum
	@echo "== eco_patch.txt"
	@mkdir -p $(BUILD)/reports
	@python3 flow/eco_diff.py $(ECO_DIFF_FLAGS) $(ECO_BASE)/synth.v $(BUILD)/synth.v $(ECO_BASE)/final.v \
	  $@.new $(BUILD)/reports/eco_diff.rpt $(LIB_SLOW) $(MACRO_LIBS)
	@mv $@.new $@

# The spare groups' places, planned on the start's final DEF.
SPARE_PLAN_INPUTS := flow/spare_plan.py $(ECO_BASE)/final.def
$(eval $(call fingerprint,spare_plan,$(SPARE_PLAN_INPUTS)))
$(HASH)/spare_plan.sum: $(SPARE_PLAN_INPUTS)

$(BUILD)/spare_plan.txt: $(HASH)/spare_plan.sum
	@echo "== spare_plan.txt"
	@mkdir -p $(BUILD)/reports
	@python3 flow/spare_plan.py $(ECO_BASE)/final.def $@.new $(BUILD)/reports/spare_plan.rpt $(CELL_LEFS) $(MACRO_LEFS)
	@mv $@.new $@
	@cat $(BUILD)/reports/spare_plan.rpt

ifeq ($(RELEASE),1.1)

# Release 1.1: the patch of the changed cones, then the post-route repair
# of release 1.0 on the result.
$(eval $(call layout_stage,6_1_eco_patch,flow/eco_patch.tcl,$(ECO_START)))
$(BUILD)/6_1_eco_patch.odb: $(BUILD)/eco_patch.txt
$(eval $(call layout_stage,6_2_eco_repair,flow/eco.tcl,$(BUILD)/6_1_eco_patch.odb))
FINISH_INPUT  := $(BUILD)/6_2_eco_repair.odb

.PHONY: 6_1_eco_patch 6_2_eco_repair
6_1_eco_patch 6_2_eco_repair: %: $(BUILD)/%.odb

else ifeq ($(RELEASE),1.2)

# Release 1.2: the fill of release 1.1's final database is taken out, the
# read mux cone is patched as in release 1.1, the spare groups and the
# partners of the revision tie cells are placed and tied, and the post-route
# repair and the finish stage follow, which puts the fill back.
$(eval $(call layout_stage,7_1_unfill,flow/unfill.tcl,$(ECO_START)))
$(eval $(call layout_stage,7_2_eco_patch,flow/eco_patch.tcl,$(BUILD)/7_1_unfill.odb))
$(BUILD)/7_2_eco_patch.odb: $(BUILD)/eco_patch.txt
$(eval $(call layout_stage,7_3_spares,flow/spare_cells.tcl,$(BUILD)/7_2_eco_patch.odb))
$(BUILD)/7_3_spares.odb: $(BUILD)/spare_plan.txt $(HASH)/spare_common.sum
$(eval $(call fingerprint,spare_common,flow/spare_common.tcl))
$(eval $(call layout_stage,7_4_eco_repair,flow/eco.tcl,$(BUILD)/7_3_spares.odb))
FINISH_INPUT  := $(BUILD)/7_4_eco_repair.odb

.PHONY: 7_1_unfill 7_2_eco_patch 7_3_spares 7_4_eco_repair
7_1_unfill 7_2_eco_patch 7_3_spares 7_4_eco_repair: %: $(BUILD)/%.odb

else

# Release 1.3: the new logic is made of spare cells in metal alone on
# release 1.2's final database, by one stage with its own routing tail, and
# the finish stage writes the views. No stage adds, removes or resizes a
# cell.
$(eval $(call layout_stage,8_1_metal_eco,flow/metal_eco.tcl,$(ECO_START)))
$(eval $(call fingerprint,eco_route,flow/eco_route.tcl flow/wire_diff.py))
$(BUILD)/8_1_metal_eco.odb: $(HASH)/eco_route.sum
FINISH_INPUT  := $(BUILD)/8_1_metal_eco.odb

.PHONY: 8_1_metal_eco metal-eco-plan
8_1_metal_eco: %: $(BUILD)/%.odb

# The spare cells and pin changes of the stage, listed without routing
metal-eco-plan: $(ECO_START)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@ECO_PLAN_ONLY=1 STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=/dev/null STAGE_REPORT=/dev/null \
	  STAGE_NAME=metal_eco_plan STAGE_DIR=$(BUILD) \
	  $(call run_layout,flow/metal_eco.tcl,$(BUILD)/logs/metal_eco_plan.log) \
	  || { tail -30 $(BUILD)/logs/metal_eco_plan.log; exit 1; }
	@grep -E '^(cell|pin|net)' $(BUILD)/logs/metal_eco_plan.log

endif
endif

$(eval $(call layout_stage,5_4_finish,flow/finish.tcl,$(FINISH_INPUT)))

ROUTE_STAGES  := 4_1_clock_tree 4_2_scan_order 4_3_repair_timing 5_1_global_route 5_2_detail_route 5_3_eco 5_4_finish
.PHONY: $(ROUTE_STAGES) cts route final gds picture

$(ROUTE_STAGES): %: $(BUILD)/%.odb

cts: $(BUILD)/4_3_repair_timing.odb
route: $(BUILD)/5_2_detail_route.odb
final: $(BUILD)/final.gds $(BUILD)/reports/layout.png

# The finish stage also writes the final DEF, netlist, constraints and
# parasitics.
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/5_4_finish.odb
	@test -s $@

# ============================================================================
# Final views
# ============================================================================

# The GDS is streamed from the final DEF with the kit's cell layouts, and
# the picture is drawn from the same DEF.
gds: $(BUILD)/final.gds
picture: $(BUILD)/reports/layout.png

$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	@echo "== final.gds"
	@klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.new.gds \
	  -rd lyt_file=$(KIT_LYT) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds_files="$(KIT_GDS)" -rd black_boxes="$(MACROS)" -rd top=$(DESIGN) \
	  > $(BUILD)/logs/stream_gds.log 2>&1 || { tail -20 $(BUILD)/logs/stream_gds.log; rm -f $(BUILD)/final.new.gds; exit 1; }
	@mv $(BUILD)/final.new.gds $@
	@tail -3 $(BUILD)/logs/stream_gds.log

# Release 1.1's picture marks the cells that its patch added, releases
# 1.2 and 2.0 to 3.1 the spare groups and the revision tie pairs, release 1.3's
# the spare cells used and their new nets.
ifeq ($(RELEASE),1.1)
PICTURE_SCRIPT := flow/eco_image.py
PICTURE_ARGS  := -rd base_script=flow/layout_image.py -rd mark_pattern=eco_cell_
else ifeq ($(RELEASE),1.2)
PICTURE_SCRIPT := flow/spare_image.py
PICTURE_ARGS  := -rd base_script=flow/layout_image.py
else ifneq ($(filter 2.0 3.0 3.1,$(RELEASE)),)
PICTURE_SCRIPT := flow/spare_image.py
PICTURE_ARGS  := -rd base_script=flow/layout_image.py
else ifeq ($(RELEASE),1.3)
PICTURE_SCRIPT := flow/metal_eco_image.py
PICTURE_ARGS  := -rd base_script=flow/layout_image.py -rd use_file=$(BUILD)/spare_use.txt
else
PICTURE_SCRIPT := flow/layout_image.py
PICTURE_ARGS  :=
endif

$(BUILD)/reports/layout.png: $(BUILD)/final.def $(PICTURE_SCRIPT) flow/layout_image.py
	@echo "== layout.png"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r $(PICTURE_SCRIPT) $(PICTURE_ARGS) -rd def_file=$(BUILD)/final.def \
	  -rd lyt_file=$(KIT_LYT) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd image_file=$@ -rd width=800 > $(BUILD)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/layout_image.log; exit 1; }
	@test -s $@ || { echo "no picture was written"; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

# The views for slice integration: the abstract, a timing model at each
# corner, plain constraints of each mode, the clock report, and copies of
# the final netlist, parasitics and GDS.
VIEW_DIR      := $(BUILD)/views
VIEW_WORK     := $(BUILD)/view_work
VIEW_CORNERS  := ss tt ff
corner_ss     := slow
corner_tt     := typical
corner_ff     := fast
VIEW_MODES    := func shift
VIEW_CORNER_NAMES := $(foreach corner,$(VIEW_CORNERS),$(corner_$(corner)))

VIEW_FILES    := $(VIEW_DIR)/$(DESIGN).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
                 $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_ss.spef $(VIEW_DIR)/$(DESIGN)_ff.spef \
                 $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc) \
                 $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN)_clock.rpt

.PHONY: views check-views clock-report

views: $(VIEW_FILES)

$(eval $(call fingerprint,views,flow/views.tcl $(FLOW_COMMON),$(PERIOD_WORDS)))
$(eval $(call fingerprint,timing_model,flow/timing_model.tcl $(FLOW_COMMON),$(PERIOD_WORDS)))
$(eval $(call fingerprint,clock_report,flow/clock_report.tcl $(FLOW_COMMON),$(PERIOD_WORDS)))

$(VIEW_DIR)/$(DESIGN).lef: $(BUILD)/5_4_finish.odb $(HASH)/views.sum $(HASH)/tools.sum
	@echo "== $(@F)"
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$< STAGE_OUTPUT=$@.new STAGE_REPORT=$(BUILD)/reports/views_lef.rpt VIEW_WORK=$(VIEW_WORK) \
	  $(call run_layout,flow/views.tcl,$(BUILD)/logs/views_lef.log) \
	  || { tail -30 $(BUILD)/logs/views_lef.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(BUILD)/reports/views_lef.rpt

$(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD)/5_4_finish.odb $(BUILD)/final.spef $(HASH)/timing_model.sum $(HASH)/tools.sum
	@echo "== $(@F)"
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$< STAGE_OUTPUT=$@.new STAGE_REPORT=$(BUILD)/reports/views_$*.rpt VIEW_WORK=$(VIEW_WORK) \
	  VIEW_CORNER=$(corner_$*) VIEW_LIBRARY=$(DESIGN)_$* VIEW_SPEF=$(BUILD)/final.spef \
	  $(call run_layout,flow/timing_model.tcl,$(BUILD)/logs/views_$*.log) \
	  || { tail -30 $(BUILD)/logs/views_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(BUILD)/reports/views_$*.rpt

# The kit's extraction rules hold one RC model, so the slow and fast
# parasitics are the one extraction of the final layout. The copy stops if
# the rules come to hold more than one.
$(VIEW_DIR)/$(DESIGN)_ss.spef $(VIEW_DIR)/$(DESIGN)_ff.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEW_DIR)
	@models=$$(grep -c '^DensityModel' $(KIT_RC_RULES)); test "$$models" = 1 \
	  || { echo "$(KIT_RC_RULES) holds $$models RC models, so each corner needs its own extraction"; exit 1; }
	@cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(VIEW_DIR)
	@cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEW_DIR)
	@cp $< $@

# The constraints of each mode, written out by the timer with the port
# budgets resolved, so that they read without the sign-off procedures.
$(VIEW_DIR)/$(DESIGN)_%.sdc: $(BUILD)/final.v $(BUILD)/final.spef $(HASH)/views.sum $(HASH)/tools.sum
	@echo "== $(@F)"
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$(BUILD)/final.v STAGE_OUTPUT=$@.new STAGE_REPORT=$(BUILD)/reports/views_$*.rpt VIEW_WORK=$(VIEW_WORK) \
	  VIEW_MODE=$* VIEW_SPEF=$(BUILD)/final.spef \
	  $(call run_layout,flow/views.tcl,$(BUILD)/logs/views_$*.log) \
	  || { tail -30 $(BUILD)/logs/views_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(BUILD)/reports/views_$*.rpt

# The clock from the clk port at every mode and corner, one session each,
# gathered into one report.
CLOCK_SECTIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNER_NAMES),$(VIEW_WORK)/clock_$(mode)_$(corner).rpt))

clock-report: $(VIEW_DIR)/$(DESIGN)_clock.rpt

$(VIEW_DIR)/$(DESIGN)_clock.rpt: $(BUILD)/final.v $(BUILD)/final.spef $(HASH)/clock_report.sum $(HASH)/tools.sum
	@echo "== $(@F)"
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(BUILD)/logs
	@rm -f $(CLOCK_SECTIONS)
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNER_NAMES); do \
	    log=$(BUILD)/logs/clock_$${mode}_$$corner.log; \
	    STAGE_INPUT=$(BUILD)/final.v VIEW_SPEF=$(BUILD)/final.spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      STAGE_OUTPUT=$(VIEW_WORK)/clock_$${mode}_$$corner.rpt \
	      $(call run_layout,flow/clock_report.tcl,$$log) || { tail -30 $$log; exit 1; }; \
	  done; \
	done
	@{ echo "Clock of $(DESIGN), written by flow/clock_report.tcl from the final netlist and parasitics."; \
	  echo "Times are in ps from the clk port, early and late with the SDC's derates. Levels count"; \
	  echo "the tree cells from the port to a sink."; \
	  echo; cat $(CLOCK_SECTIONS); } > $@.new
	@mv $@.new $@
	@grep -E '^Mode|^  (insertion|skew|worst)' $@

# Every view read back against the final layout and netlist: the abstract's
# pins, layers and size, each timing model against the flat block at its
# corner, and the plain constraints of each mode against the project's. Each
# timing step leaves its figures in the work folder for the last one.
CHECK_VIEWS_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) FINAL_DEF=$(BUILD)/final.def \
                  FINAL_NETLIST=$(BUILD)/final.v FINAL_SPEF=$(BUILD)/final.spef \
                  CHECK_REPORT=$(BUILD)/reports/check_views.rpt

check-views: $(VIEW_FILES) $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef
	@mkdir -p $(VIEW_WORK) $(BUILD)/reports $(BUILD)/logs
	@rm -f $(VIEW_WORK)/check_*.txt
	@status=0; \
	for corner in $(VIEW_CORNER_NAMES); do \
	  for step in flat model; do \
	    log=$(BUILD)/logs/check_views_$${step}_$$corner.log; \
	    CHECK_STEP=$$step CHECK_CORNER=$$corner $(CHECK_VIEWS_ENV) $(call run_layout,scripts/check_views.tcl,$$log) \
	      || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	for mode in $(VIEW_MODES); do \
	  for sdc in project view; do \
	    log=$(BUILD)/logs/check_views_$${mode}_$$sdc.log; \
	    CHECK_STEP=constraints CHECK_MODE=$$mode CHECK_SDC=$$sdc $(CHECK_VIEWS_ENV) $(call run_layout,scripts/check_views.tcl,$$log) \
	      || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	$(CHECK_VIEWS_ENV) $(call run_layout,scripts/check_views.tcl,$(BUILD)/logs/check_views.log) || status=1; \
	grep -E '^(PASS|FAIL|Error)' $(BUILD)/logs/check_views.log || status=1; exit $$status

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD)/placed.def $(BUILD)/synth.v
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@PLACED_DEF=$(BUILD)/placed.def SYNTH_NETLIST=$(BUILD)/synth.v CHECK_REPORT=$(BUILD)/reports/check_floorplan.rpt \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(BUILD)/logs/check_floorplan.log; exit $$status

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONF) --early $(BUILD)/placed.def

# Clock insertion, skew and tree slew at every corner and mode, on the final
# layout with extracted parasitics, and the hold buffer and SLVT shares.
CLOCK_CORNERS := slow typical fast
CLOCK_MODES   := func shift
HOLD_LISTS    := $(RELEASE_BUILD)/hold_buffers.txt $(RELEASE_BUILD)/hold_buffers_routed.txt \
                 $(RELEASE_BUILD)/hold_buffers_eco.txt
ifneq ($(filter 2.0 3.0 3.1,$(RELEASE)),)
HOLD_LISTS    := $(BUILD)/hold_buffers.txt $(BUILD)/hold_buffers_routed.txt $(BUILD)/hold_buffers_eco.txt
else ifneq ($(RELEASE),1.0)
HOLD_LISTS    += $(ECO_BUILD)/hold_buffers_eco.txt
endif
ifneq ($(filter 1.2 1.3,$(RELEASE)),)
HOLD_LISTS    += $(R12_BUILD)/hold_buffers_eco.txt
endif

.PHONY: check-clock check-cells

check-clock: $(BUILD)/5_4_finish.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(BUILD)/logs/check_clock_$${mode}_$${corner}.log; \
	    STAGE_INPUT=$< CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PARASITICS=extract \
	      CHECK_REPORT=$(BUILD)/reports/clock_$${mode}_$${corner}.rpt \
	      $(call run_layout,scripts/check_clock.tcl,$$log) || status=1; \
	    grep -E "^$$mode $$corner: |^Error" $$log || { echo "$$mode $$corner: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# From release 3.1 on, a cell is named as a hold buffer exactly when a hold
# list holds it.
HOLD_NAMES_EXACT := $(if $(filter 3.1,$(RELEASE)),1,0)

check-cells: $(BUILD)/5_4_finish.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$< HOLD_LISTS="$(HOLD_LISTS)" HOLD_NAMES_EXACT=$(HOLD_NAMES_EXACT) CHECK_REPORT=$(BUILD)/reports/check_cells.rpt \
	  $(call run_layout,scripts/check_cells.tcl,$(BUILD)/logs/check_cells.log); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|Error)' $(BUILD)/logs/check_cells.log || status=1; exit $$status

# The name check must fail on a copy of the final layout in which a buffer
# that no hold list holds is named as a hold buffer, with a copy of the last
# hold list that holds another buffer not named as one. In the same copy a
# buffer stands at a D pin that must take none, which must fail too.
CELL_FAULT_DIR := $(BUILD)/cell_fault

.PHONY: check-cells-fault

check-cells-fault: $(BUILD)/5_4_finish.odb
	@test "$(HOLD_NAMES_EXACT)" = 1 || { echo "$@: release $(RELEASE) does not name its hold buffers exactly"; exit 1; }
	@rm -rf $(CELL_FAULT_DIR) && mkdir -p $(CELL_FAULT_DIR)
	@cp $(lastword $(HOLD_LISTS)) $(CELL_FAULT_DIR)/hold_list.txt
	@STAGE_INPUT=$< STAGE_OUTPUT=$(CELL_FAULT_DIR)/misnamed.odb FAULT_LIST=$(CELL_FAULT_DIR)/hold_list.txt \
	  $(call run_layout,scripts/cell_name_fault.tcl,$(CELL_FAULT_DIR)/fault.log) \
	  || { tail -20 $(CELL_FAULT_DIR)/fault.log; exit 1; }
	@grep -E '^(renamed|listed|buffered)' $(CELL_FAULT_DIR)/fault.log
	@if STAGE_INPUT=$(CELL_FAULT_DIR)/misnamed.odb HOLD_NAMES_EXACT=1 \
	  HOLD_LISTS="$(filter-out $(lastword $(HOLD_LISTS)),$(HOLD_LISTS)) $(CELL_FAULT_DIR)/hold_list.txt" \
	  CHECK_REPORT=$(CELL_FAULT_DIR)/check_cells.rpt \
	  $(call run_layout,scripts/check_cells.tcl,$(CELL_FAULT_DIR)/check.log); then \
	  echo "FAIL the cell check passed the misnamed buffer"; exit 1; fi
	@grep -E '^FAIL hold buffer names +1 named but not listed .*, 1 listed but not named' $(CELL_FAULT_DIR)/check.log \
	  || { echo "FAIL the cell check failed, but not on both names"; exit 1; }
	@grep -E '^FAIL unbuffered D pins +1 of [0-9]+ registers' $(CELL_FAULT_DIR)/check.log \
	  || { echo "FAIL the cell check failed, but not on the buffered D pin"; exit 1; }
	@echo "PASS the cell check failed on all three faults"

# The spare groups and revision tie pairs of release 1.2
include scripts/spares.mk

# ============================================================================
# Scan shift
# ============================================================================

# A pseudo-random pattern and then its complement are shifted through every
# chain of the final netlist at once, and each scan_out must repeat its
# scan_in after exactly the chain's length, with the polarity that the
# netlist gives. The kit's cell models carry the RVT suffix only, so a copy
# under every suffix is made in the scan folder for each run.
SCAN_DIR      := $(BUILD)/scan
SCAN_TABLE    := $(SCAN_DIR)/chains.txt
SCAN_MODELS   := $(SCAN_DIR)/cells.v
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_FILES     = $(SCAN_MODELS) $(sort $(wildcard macros/fakeram7_*.v)) $(BUILD)/final.v tests/scan/scan_shift_tb.sv

.PHONY: check-scan

check-scan: $(BUILD)/final.v
	@mkdir -p $(SCAN_DIR)
	@tclsh tests/scan/cell_models.tcl $(SCAN_MODELS) "$(VT_TAGS)" \
	  $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
	@tclsh tests/scan/trace_chains.tcl $(BUILD)/final.v $(SCAN_TABLE)
	@$(call run_scan_shift,$(SCAN_FILES),$(SCAN_TABLE)) > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log || status=1; \
	  if [ $$status = 0 ]; then grep -E '^(chain|PASS)' $(SCAN_DIR)/shift.log; \
	  else tail -30 $(SCAN_DIR)/shift.log; echo "FAIL scan shift, see $(SCAN_DIR)/shift.log"; fi; \
	  exit $$status

# ============================================================================
# Testbench on a netlist
# ============================================================================

# One testbench run on the final netlist of BUILD, with the kit's cell
# models and no delays, so that each release's bench can be run on the
# other's netlist. The bench is that of SIM_TB_DIR.
NETLIST_DIR   := $(BUILD)/netlist_bench
NETLIST_RUN   ?= +test=reset +seed=1
NETLIST_LOG   ?= $(NETLIST_DIR)/bench.log

.PHONY: netlist-bench

netlist-bench: $(BUILD)/final.v
	@mkdir -p $(NETLIST_DIR)
	@tclsh tests/scan/cell_models.tcl $(NETLIST_DIR)/cells.v "$(VT_TAGS)" \
	  $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
	@$(call run_netlist_bench,$(NETLIST_DIR)/cells.v $(sort $(wildcard macros/fakeram7_*.v)) $(BUILD)/final.v \
	  +incdir+$(SIM_TB_DIR) $(SIM_BENCH),$(NETLIST_RUN)) > $(NETLIST_LOG) 2>&1; \
	  tb/verdict.sh $(NETLIST_LOG) $$?

# ============================================================================
# Sign-off
# ============================================================================

# One whole run at a time on the machine. The timing run serves between
# layouts. The configuration is told the build folder. make signoff signs
# off releases 1.0 to 1.3 in turn and then releases 2.0, 3.0 and 3.1, each
# layout with the project's own checks and the sign-off command.
SIGNOFF_JOBS  ?= 8

.PHONY: signoff signoff-layout signoff-timing

signoff:
	@status=0; \
	$(MAKE) --no-print-directory RELEASE=1.0 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.1 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.2 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.3 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=2.0 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=3.0 signoff-layout || status=1; \
	$(MAKE) --no-print-directory RELEASE=3.1 signoff-layout || status=1; \
	$(MAKE) --no-print-directory check-releases || status=1; \
	exit $$status

# Releases 1.2 to 3.1 add the check of the spare plan, and of the check
# itself on faulty copies of their databases.
ifneq ($(filter 1.2 1.3 2.0 3.0 3.1,$(RELEASE)),)
LAYOUT_CHECKS := check-spares check-spares-faults
endif

# The releases laid out whole add the floorplan check, which CI runs only
# for the newest, and release 3.1 the name check's own fault.
ifneq ($(filter 1.0 2.0 3.0 3.1,$(RELEASE)),)
LAYOUT_CHECKS += check-floorplan
endif
ifeq ($(RELEASE),3.1)
LAYOUT_CHECKS += check-cells-fault
endif

# The synthesized netlist is the sign-off's equivalence reference, which
# release 1.3's layout stages do not read, so it is named here.
signoff-layout: final views $(BUILD)/synth.v
	@status=0; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run $(SIGNOFF_CONF) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	exit $$status

signoff-timing: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONF) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/timing_$(SIGNOFF_NAME)

# The equivalence checker refuses paths through the build link and inputs in
# its own folder, so it runs in the real folder with the inputs one below.
EQUIV_DIR      = $(realpath $(BUILD))/equivalence
empty         :=
space         := $(empty) $(empty)
comma         := ,
EQUIV_LIBS    := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),'$(lib)')))

# From release 1.3 on, the spare flip-flops that hold RTL registers take
# those registers' names in the proof's copy of the netlist.
ifeq ($(RELEASE),1.3)
EQUIV_NAMES   := | python3 flow/spare_names.py $(BUILD)/spare_use.txt $(BUILD)/synth.v
endif

equivalence: $(BUILD)/final.v $(BUILD)/synth.v
	@test -d "$(realpath $(BUILD))"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@cp -r $(BUILD)/stages $(EQUIV_DIR)/inputs/stages
	@set -o pipefail; python3 tools/drop_ports.py scan_out < $(BUILD)/final.v $(EQUIV_NAMES) > $(EQUIV_DIR)/inputs/netlist.v
	@$(call run_reference,$(EQUIV_DIR)/inputs/reference.v,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(EQUIV_LIBS)|" $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	$(call run_equivalence,$(EQUIV_DIR))

# Release 3.1 changes the structure of the ready paths and neither a
# register nor a next-state function of release 3.0. Each release's RTL is
# synthesized to a word-level text whose registers keep their RTL names,
# and both texts are proved equal to release 3.1's netlist register by
# register, which makes the two RTL texts equal.
.PHONY: rtl-equivalence

ifeq ($(RELEASE),3.1)
RTL_EQUIV_DIR  = $(realpath $(BUILD))/rtl_equivalence
R30_RTL_FILES := $(call patched_rtl,$(R30_BUILD)/src,burgee_pf_revision.v)
R30_KEEP      := $(filter-out burgee_pf_ready_select,$(KEEP_MODULES))

rtl-equivalence: $(BUILD)/synth.v
	@test -d "$(realpath $(BUILD))"
	@$(MAKE) --no-print-directory RELEASE=3.0 eco-src
	@rm -rf $(RTL_EQUIV_DIR)
	@mkdir -p $(RTL_EQUIV_DIR)/words_3_0/reports $(RTL_EQUIV_DIR)/words_3_1/reports
	@$(call run_words,$(RTL_EQUIV_DIR)/words_3_0,$(R30_RTL_FILES),$(R30_BUILD)/src/rtl,$(R30_KEEP)) \
	  > $(RTL_EQUIV_DIR)/words_3_0/synth.log 2>&1 || { tail -20 $(RTL_EQUIV_DIR)/words_3_0/synth.log; exit 1; }
	@$(call run_words,$(RTL_EQUIV_DIR)/words_3_1,$(RTL_FILES),$(RTL_INCLUDES),$(KEEP_MODULES)) \
	  > $(RTL_EQUIV_DIR)/words_3_1/synth.log 2>&1 || { tail -20 $(RTL_EQUIV_DIR)/words_3_1/synth.log; exit 1; }
	@for release in 3_0 3_1; do \
	  folder=$(RTL_EQUIV_DIR)/proof_$$release; \
	  mkdir -p $$folder/inputs; \
	  cp $(RTL_EQUIV_DIR)/words_$$release/words.v $$folder/inputs/words.v; \
	  cp $(BUILD)/synth.v $$folder/inputs/netlist.v; \
	  sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(EQUIV_LIBS)|" $(RTL_EQUIV_TEMPLATE) > $$folder/job.yaml; \
	  echo "== release $$release RTL against release 3.1's netlist"; \
	  ( $(call run_equivalence,$$folder) ) > $$folder/run.log 2>&1 || { tail -20 $$folder/run.log; exit 1; }; \
	  tail -n 1 $$folder/run.log; \
	done
else
rtl-equivalence:
	@echo "$@: only release 3.1 is proved against the RTL of the release before"; exit 1
endif

# Releases 1.0 to 3.1 must rebuild exactly as released. eco/released.sha256
# holds the hashes of their final DEFs and netlists, written by sha256sum
# from the clean builds of run 013 (releases 1.0 and 1.1), run 015
# (release 1.2), run 016 (release 1.3, given again by run 017), run 019
# (release 2.0, given again by run 020), run 023 (release 3.0) and run 030
# (release 3.1).
.PHONY: check-releases

check-releases:
	@sha256sum --strict -c eco/released.sha256

# The late paths of a routed build timed at another period, at every
# corner with its extracted parasitics, by class. Nothing is rebuilt: the
# build is timed as it stands.
MEASURE_BUILD ?= $(BUILD)
MEASURE_PERIOD ?= $(CLOCK_PERIOD)
MEASURE_MARGIN ?= 60
MEASURE_DIR   := build/measure/$(notdir $(MEASURE_BUILD))_$(MEASURE_PERIOD)

.PHONY: path-classes

path-classes:
	@test -s $(MEASURE_BUILD)/5_4_finish.odb -a -s $(MEASURE_BUILD)/final.spef \
	  || { echo "$(MEASURE_BUILD) holds no routed database and parasitics"; exit 1; }
	@test -n "$(MEASURE_PERIOD)" || { echo "MEASURE_PERIOD is not set"; exit 1; }
	@mkdir -p $(MEASURE_DIR)
	@for corner in slow typical fast; do \
	  CLOCK_PERIOD=$(MEASURE_PERIOD) STAGE_INPUT=$(MEASURE_BUILD)/5_4_finish.odb CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(MEASURE_BUILD)/final.spef CHECK_MARGIN=$(MEASURE_MARGIN) CHECK_OUT=$(MEASURE_DIR)/$$corner \
	    $(call run_layout,tools/path_classes.tcl,$(MEASURE_DIR)/$$corner.log) \
	    || { tail -20 $(MEASURE_DIR)/$$corner.log; exit 1; }; \
	  cat $(MEASURE_DIR)/$$corner.summary; \
	done
	@python3 tools/path_classes.py $(MEASURE_DIR)/slow.tsv $(MEASURE_MARGIN) | tee $(MEASURE_DIR)/classes.txt

clean-flow:
	rm -rf $(BUILD)

# ============================================================================
# Continuous integration
# ============================================================================

# The steps of every landing, each a make target or a sign-off run, counted
# and summarized by scripts/ci.sh.
.PHONY: ci function-signoff layout-signoff

# Coverage and mutants judge the frozen testbench of release 1.0; the later
# releases' runs take the groups that their patches can move.
ifneq ($(RELEASE),1.0)
FUNCTION_GROUPS := lock,design,bench
function-signoff: eco-src
else
FUNCTION_GROUPS := lock,design,bench,coverage,mutants
endif

function-signoff:
	signoff run $(SIGNOFF_CONF) -j $(SIGNOFF_JOBS) --only $(FUNCTION_GROUPS) --out build/signoff/function_$(SIGNOFF_NAME)

# The later releases' layouts are also held to their frozen starts.
LAYOUT_GROUPS := placement,routing,slack,electrical
ifneq ($(RELEASE),1.0)
LAYOUT_GROUPS := $(LAYOUT_GROUPS),frozen
endif

layout-signoff: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONF) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --only $(LAYOUT_GROUPS) --out build/signoff/layout_$(SIGNOFF_NAME)

ci:
	@bash scripts/ci.sh
