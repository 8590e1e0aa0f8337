# ============================================================================
# tools.mk : commands of the team's synthesis, layout and proof tools
# ============================================================================

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
EQUIV_TOOL    := eqcheck
SIM_TOOL      := poppy

# Printed into the fingerprint of every stage, so a new tool build redoes it.
TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
                 $(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT  := tools/synth.tcl

# Folders searched by the RTL's include lines
RTL_INCLUDES  ?= rtl

run_synthesis  = RTL_INCLUDES="$(RTL_INCLUDES)" $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ============================================================================
# Layout
# ============================================================================

# Stage scripts may name a hook of the same name in tools/hooks.
LAYOUT_HOOKS  := tools/hooks

# $(call run_layout,SCRIPT,LOG)
run_layout     = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_TEMPLATE := tools/equivalence.yaml.in
EQUIV_BUDGET_S := 3600

# $(call run_reference,OUT,SOURCES)
run_reference  = $(SYNTH_TOOL) ref --top $(DESIGN) --threads $(THREADS) \
                 $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS),--lib $(lib)) \
                 $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
                 --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# $(call run_equivalence,FOLDER), run inside the real folder
run_equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml

# Proof of one release's RTL against another's, through the newer netlist
RTL_EQUIV_TEMPLATE := tools/rtl_equivalence.yaml.in

# $(call run_words,FOLDER,SOURCES,INCLUDES,KEEP), the word-level text of
# the RTL in FOLDER/words.v, from a synthesis of its own
run_words      = SYNTH_DIR=$(1) SYNTH_WORDS=$(1)/words.v RTL_FILES="$(2)" RTL_INCLUDES="$(3)" \
                 KEEP_MODULES="$(4)" $(SYNTH_TOOL) $(SYNTH_SCRIPT)

export LAYOUT_HOOKS
