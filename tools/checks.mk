# PROJECT CHECKS
# The design's own checks beside the sign-off command's, written in scripts/.
# laypnr reads the netlists and layouts with OpenROAD's commands, and Poppy
# simulates the netlists in four states with the kit's cell models. Each check
# prints a PASS or FAIL line for each item and a closing count, and passes only
# on a zero exit and a closing count with nothing failed.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_CASES = tests/cases/checks
CHECK_TCL = FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads 1
CHECK_TIMING = FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_splash -threads 3
CHECK_SIM = poppy sim -nospecify --threads 3 --build-threads 3
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Inputs. The self-test gives each its own cases on the command line. The
# flow's settings are written out into the checks' own folder.
CHECKS_FLOW_VARS ?= $(CHECKS_DIR)/flow/objects/asap7/txd/base/vars.tcl
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)
BUS_DESIGNS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST) $(PLACED_DEF) $(wildcard $(RESULTS)/6_final.def)
VT_DESIGNS ?= $(PLACED_DEF) $(wildcard $(RESULTS)/6_final.def)
CHAIN_NETLIST ?= $(PLACED_NETLIST)
CLOCK_DESIGN ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= constraints/txd_func.sdc
OUTLINE_DESIGN ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(PLACED_DEF))

CHECKS = check-scan-shift check-reset-known check-through-bus check-vt-share check-scan-chains check-clock-tree \
  check-outline check-equivalence-routed

.PHONY: checks checks-selftest $(CHECKS)

# Every check runs even after one fails.
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed = 0 ]

$(CHECKS_DIR)/flow/objects/asap7/txd/base/vars.tcl: flow/config.mk
	$(FLOW) WORK_HOME=$(abspath $(CHECKS_DIR)/flow) vars > /dev/null

# A laypnr check on one input: its own lines are shown, the rest is in its log.
# Arguments: script, log, the input's settings.
define tcl_check
mkdir -p $(dir $(2)); \
$(3) $(if $(filter check_clock_tree,$(1)),$(CHECK_TIMING),$(CHECK_TCL)) scripts/$(1).tcl > $(2) 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|$(1):)' $(2); \
[ $$status = 0 ] && grep -qE '^$(1): [0-9]+ passed, 0 failed$$' $(2)
endef

# Runs a check once for each design in a list, which must not be empty.
define each_design
@[ -n "$(strip $(2))" ] || { echo "FAIL inputs: no design is given to $(1)"; exit 1; }; \
failed=0; index=0; \
for design in $(2); do \
  index=$$((index + 1)); \
  { $(call tcl_check,$(1),$(CHECKS_DIR)/$(1)_$$index.log,CHECK_DESIGN=$$design FLOW_VARS=$(CHECKS_FLOW_VARS)); } \
    || failed=$$((failed + 1)); \
done; \
[ $$failed = 0 ]
endef

# SIMULATION MODELS
# The kit's models name RVT cells only, so a wrapper for each threshold voltage
# is written beside a renamed copy of them in the build folder.
$(CHECKS_DIR)/cells.v: scripts/cell_models.tcl
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/cell_models.tcl $(KIT_MODELS) $@

# SCAN SHIFT AND CAPTURE
# The chains are traced first for the order in which their flip-flops capture.
# Whether that trace also meets the balance and the stitch report is for
# check-scan-chains to say.
SCAN_DIR = $(CHECKS_DIR)/scan_shift

check-scan-shift: $(CHECKS_DIR)/cells.v $(CHECKS_FLOW_VARS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@CHECK_DESIGN=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_REPORT) SCAN_ORDER=$(SCAN_DIR)/scan_order.svh \
	  FLOW_VARS=$(CHECKS_FLOW_VARS) $(CHECK_TCL) scripts/check_scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1; \
	test -s $(SCAN_DIR)/scan_order.svh || { grep -E '^FAIL' $(SCAN_DIR)/trace.log; \
	  echo "FAIL trace: the chains of $(SCAN_NETLIST) can't be traced"; exit 1; }
	@$(CHECK_SIM) --top scan_shift_tb +incdir+$(SCAN_DIR) $(CHECKS_DIR)/cells.v model/fakeram_256x64.sv \
	  $(SCAN_NETLIST) scripts/scan_shift_tb.sv +chains=$(SCAN_REPORT) +seed=1 > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|scan_shift:)' $(SCAN_DIR)/sim.log; \
	[ $$status = 0 ] && grep -qE '^scan_shift: [0-9]+ passed, 0 failed$$' $(SCAN_DIR)/sim.log

# CONTROL OUTPUTS AFTER RESET
check-reset-known: $(CHECKS_DIR)/cells.v
	@[ -n "$(strip $(RESET_NETLISTS))" ] || { echo "FAIL inputs: no netlist is given"; exit 1; }; \
	failed=0; index=0; \
	for netlist in $(RESET_NETLISTS); do \
	  index=$$((index + 1)); \
	  log=$(CHECKS_DIR)/reset_known_$$index.log; \
	  echo "reset_known: $$netlist"; \
	  $(CHECK_SIM) --top reset_known_tb $(CHECKS_DIR)/cells.v model/fakeram_256x64.sv $$netlist \
	    scripts/reset_known_tb.sv > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|reset_known:)' $$log; \
	  { [ $$status = 0 ] && grep -qE '^reset_known: [0-9]+ passed, 0 failed$$' $$log; } || failed=$$((failed + 1)); \
	done; \
	[ $$failed = 0 ]

# THROUGH BUS, VT SHARE, CHAINS, CLOCK TREE AND OUTLINE
check-through-bus: $(CHECKS_FLOW_VARS)
	$(call each_design,check_through_bus,$(BUS_DESIGNS))

check-vt-share: $(CHECKS_FLOW_VARS)
	$(call each_design,check_vt_share,$(VT_DESIGNS))

check-scan-chains: $(CHECKS_FLOW_VARS)
	@$(call tcl_check,check_scan_chains,$(CHECKS_DIR)/check_scan_chains.log, \
	  CHECK_DESIGN=$(CHAIN_NETLIST) SCAN_CHAINS=$(SCAN_REPORT) FLOW_VARS=$(CHECKS_FLOW_VARS))

check-clock-tree: $(CHECKS_FLOW_VARS)
	@$(call tcl_check,check_clock_tree,$(CHECKS_DIR)/check_clock_tree.log, \
	  CHECK_DESIGN=$(CLOCK_DESIGN) CHECK_SDC=$(CLOCK_SDC) FLOW_VARS=$(CHECKS_FLOW_VARS))

check-outline: $(CHECKS_FLOW_VARS)
	$(call each_design,check_outline,$(OUTLINE_DESIGN))

# SELF-TEST
# Each case runs one check on inputs from the cases folder and must pass, or
# fail on exactly the items that it names (ITEM or ITEM:COUNT of FAIL lines)
# and no others. The cases are rebuilt by their generator first and must match
# the committed ones.
SELFTEST_DIR = $(CHECKS_DIR)/selftest

checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)/cases
	@tclsh $(CHECKS_CASES)/make_cases.tcl $(SELFTEST_DIR)/cases
	@for file in $(SELFTEST_DIR)/cases/*; do \
	  cmp $$file $(CHECKS_CASES)/$$(basename $$file) || exit 1; \
	done
	@passed=0; failed=0; number=0; \
	while read target settings; do \
	  case "$$target" in ''|'#'*) continue;; esac; \
	  number=$$((number + 1)); \
	  expected=$${settings##* }; \
	  inputs=$$(echo "$${settings% *}" | sed 's|=\([^ ]*\)|=$(CHECKS_CASES)/\1|g'); \
	  log=$(SELFTEST_DIR)/case_$$number.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target CHECKS_DIR=$(SELFTEST_DIR)/case_$$number \
	    CHECKS_FLOW_VARS=$(CHECKS_CASES)/flow_vars.tcl $$inputs > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  verdict=ok; \
	  if [ $$expected = pass ]; then \
	    [ $$status = 0 ] && ! grep -q '^FAIL ' $$log || verdict="failed a good input"; \
	  elif [ $$status = 0 ]; then \
	    verdict="passed a bad input"; \
	  else \
	    for item in $$(echo $$expected | tr , ' '); do \
	      name=$${item%%:*}; \
	      count=$$(grep -c "^FAIL $$name:" $$log); \
	      if [ $$count = 0 ]; then verdict="did not fail $$name"; \
	      elif [ "$$name" != "$$item" ] && [ $$count != $${item##*:} ]; then verdict="failed $$name $$count times"; fi; \
	    done; \
	    others=$$(grep '^FAIL ' $$log | grep -cvE "^FAIL ($$(echo $$expected | sed 's/:[0-9]*//g; s/,/|/g')):"); \
	    [ $$others = 0 ] || verdict="failed other items too"; \
	  fi; \
	  if [ "$$verdict" = ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$target $$settings: $$verdict"; \
	done < $(CHECKS_CASES)/cases.txt; \
	echo "checks-selftest: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ] && [ $$passed -gt 0 ]
