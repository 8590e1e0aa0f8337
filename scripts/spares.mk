# ============================================================================
# spares.mk : checks of the spare groups and revision tie pairs
# ============================================================================

# The spare groups and the revision tie pairs come with release 1.2, so the
# targets run on its build and on those of the releases after it. Release
# 1.3 uses spare cells, which the list of its metal stage names, and reads
# REVISION 3. Releases 2.0 to 3.1 place their groups with the design,
# read REVISION 3 and take the distance bounds to the nearest spare cell of
# each kind.

.PHONY: check-spares check-spares-faults

SPARE_FAULT_DIR := $(BUILD)/spare_faults

# Each fault, and the check's line that must fail on it
SPARE_FAULTS    := group:groups untied:tied loaded:outputs revision:revision

ifeq ($(RELEASE),1.2)
SPARE_PLAN_FILE := $(BUILD)/spare_plan.txt
SPARE_ENV       := SPARE_REVISION=2
else ifeq ($(RELEASE),1.3)
SPARE_PLAN_FILE := $(R12_BUILD)/spare_plan.txt
SPARE_ENV       := SPARE_REVISION=3 SPARE_USE=$(BUILD)/spare_use.txt
SPARE_FAULTS    += used_tied:used
else ifneq ($(filter 2.0 3.0 3.1,$(RELEASE)),)
SPARE_PLAN_FILE := $(BUILD)/spare_plan.txt
SPARE_ENV       := SPARE_REVISION=3 SPARE_NEAREST=1
SPARE_FAULTS    += flop_far:distance
endif

ifneq ($(SPARE_PLAN_FILE),)

check-spares: $(BUILD)/5_4_finish.odb $(SPARE_PLAN_FILE)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@STAGE_INPUT=$< SPARE_PLAN=$(SPARE_PLAN_FILE) $(SPARE_ENV) CHECK_REPORT=$(BUILD)/reports/check_spares.rpt \
	  $(call run_layout,scripts/check_spares.tcl,$(BUILD)/logs/check_spares.log); \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|Error)' $(BUILD)/logs/check_spares.log || status=1; exit $$status

# Each fault is made in a copy of the final database, and the check must
# fail on that copy at the fault's own line. A fault that cannot be made,
# or a check that fails elsewhere alone, fails the target.
check-spares-faults: $(BUILD)/5_4_finish.odb $(SPARE_PLAN_FILE)
	@mkdir -p $(SPARE_FAULT_DIR)
	@status=0; \
	for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; \
	  faulty=$(SPARE_FAULT_DIR)/$$fault.odb; \
	  make_log=$(SPARE_FAULT_DIR)/$${fault}_make.log; \
	  check_log=$(SPARE_FAULT_DIR)/$${fault}_check.log; \
	  rm -f $$faulty; \
	  if ! STAGE_INPUT=$< STAGE_OUTPUT=$$faulty SPARE_FAULT=$$fault $(SPARE_ENV) \
	       $(call run_layout,scripts/spare_faults.tcl,$$make_log) || ! test -s $$faulty; then \
	    tail -5 $$make_log; echo "FAIL fault $$fault not made, see $$make_log"; status=1; continue; \
	  fi; \
	  grep '^spare fault' $$make_log; \
	  STAGE_INPUT=$$faulty SPARE_PLAN=$(SPARE_PLAN_FILE) $(SPARE_ENV) CHECK_REPORT=$(SPARE_FAULT_DIR)/$$fault.rpt \
	    $(call run_layout,scripts/check_spares.tcl,$$check_log); \
	  checked=$$?; \
	  grep -E '^(FAIL|Error)' $$check_log | sed 's/^/  /'; \
	  if [ $$checked = 0 ]; then \
	    echo "FAIL fault $$fault passes the check, see $$check_log"; status=1; \
	  elif ! grep -qE "^FAIL +$$item" $$check_log; then \
	    echo "FAIL fault $$fault not caught at $$item, see $$check_log"; status=1; \
	  else \
	    echo "PASS fault $$fault caught at $$item"; \
	  fi; \
	done; \
	exit $$status

else

check-spares check-spares-faults:
	@echo "$@: the spare groups come with release 1.2; run make RELEASE=1.2, 1.3, 2.0, 3.0 or 3.1 $@"; exit 1

endif
