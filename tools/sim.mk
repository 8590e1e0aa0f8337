# ============================================================================
# sim.mk : simulator commands for the testbench runs
# ============================================================================

# ============================================================================
# Sources
# ============================================================================

# The ECO's runs name the patched copies of rtl/ and tb/.
SIM_BUILD    ?= build/tb
SIM_PERIOD   ?= 0.909
SIM_THREADS  ?= 8
SIM_RTL_DIR  ?= rtl
SIM_TB_DIR   ?= tb
SIM_RTL      := $(sort $(wildcard $(SIM_RTL_DIR)/*.v))
SIM_RTL_HEADERS := $(sort $(wildcard $(SIM_RTL_DIR)/*.vh))
SIM_MACROS   := $(sort $(wildcard macros/fakeram7_*.v)) macros/ICGx2_ASAP7_75t_L.v \
                macros/TIEHIx1_ASAP7_75t_L.v macros/TIELOx1_ASAP7_75t_L.v
SIM_BENCH    := $(SIM_TB_DIR)/burgee_pf_tb.sv
SIM_HEADERS  := $(SIM_TB_DIR)/burgee_pf_model.svh $(SIM_TB_DIR)/burgee_pf_tests.svh
SIM_RUNS     := $(SIM_TB_DIR)/runs.txt
SIM_FILES    := $(SIM_BUILD)/files.f
SIM_VERILATOR := $(SIM_BUILD)/verilator/Vburgee_pf_tb

.PHONY: bench bench-verilator xcheck

$(SIM_FILES): $(SIM_RTL) $(SIM_RTL_HEADERS) $(SIM_MACROS) $(SIM_BENCH) $(SIM_HEADERS)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(SIM_MACROS) $(SIM_RTL) +incdir+$(SIM_RTL_DIR) +incdir+$(SIM_TB_DIR) $(SIM_BENCH) > $@

# Runs every line of the run list through the command in $(1), one log each,
# and fails at the end if any run failed.
define sim_each_run
	@status=0; total=$$(date +%s.%N); \
	while read -r args; do \
	  case "$$args" in '#'*|'') continue ;; esac; \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  log=$(SIM_BUILD)/$(2)-$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) > $$log 2>&1; code=$$?; \
	  tb/verdict.sh $$log $$code || status=1; \
	  awk "BEGIN { printf \"      %.2f s\n\", $$(date +%s.%N) - $$start }"; \
	done < $(SIM_RUNS); \
	awk "BEGIN { printf \"all runs %.2f s\n\", $$(date +%s.%N) - $$total }"; \
	exit $$status
endef

# ============================================================================
# Four-state runs
# ============================================================================

POPPY_SIM := poppy sim -f $(SIM_FILES) --top burgee_pf_tb --threads 1 --build-threads $(SIM_THREADS)

bench: $(SIM_FILES)
	$(call sim_each_run,$(POPPY_SIM) --seed $${seed:-1} $$args +period_ns=$(SIM_PERIOD),poppy)

# No control output may be unknown once reset has acted.
xcheck: $(SIM_FILES)
	@$(POPPY_SIM) --seed 1 +test=xcheck +seed=1 +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/xcheck.log 2>&1; \
	tb/verdict.sh $(SIM_BUILD)/xcheck.log $$?

# ============================================================================
# Two-state runs, built as the sign-off bench check builds them
# ============================================================================

$(SIM_VERILATOR): $(SIM_FILES)
	verilator --binary --timing -Wno-fatal --top-module burgee_pf_tb -f $(SIM_FILES) \
	  -Mdir $(SIM_BUILD)/verilator -j $(SIM_THREADS) > $(SIM_BUILD)/verilator-build.log 2>&1

bench-verilator: $(SIM_VERILATOR)
	$(call sim_each_run,$(SIM_VERILATOR) $$args +period_ns=$(SIM_PERIOD),verilator)

# ============================================================================
# Scan shift on a netlist
# ============================================================================

# The cells' specify blocks are left out, so the netlist shifts with zero
# delay and every register starts unknown.
# $(call run_scan_shift,FILES,CHAIN_TABLE)
run_scan_shift = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb \
                 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(1) +chains=$(2)

# ============================================================================
# Testbench run on a netlist
# ============================================================================

# $(call run_netlist_bench,FILES,PLUSARGS)
run_netlist_bench = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top burgee_pf_tb --seed 1 \
                    --threads 1 --build-threads $(SIM_THREADS) $(1) $(2) +period_ns=$(SIM_PERIOD)
