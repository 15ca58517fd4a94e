BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow

# Left empty, the RTL's own value stands. Trial builds give it on the command line, with their own SYNTH_DIR,
# since make does not notice a change of this value.
NUM_DECODERS ?=

FLOW_DIR = $(abspath $(BUILD)/flow)
RESULTS = $(FLOW_DIR)/results/asap7/txd/base
REPORTS = $(FLOW_DIR)/reports/asap7/txd/base
LOGS = $(FLOW_DIR)/logs/asap7/txd/base
OBJECTS = $(FLOW_DIR)/objects/asap7/txd/base

# The detailed placement step writes these beside its database.
PLACED_DEF = $(RESULTS)/3_place.def
PLACED_NETLIST = $(RESULTS)/3_place.v

include tools/tools.mk
include tools/checks.mk

# The flow takes the netlist as given, so its own synthesis steps are marked done.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/steps.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

SIGNOFF = signoff run -j $(THREADS) signoff/txd.toml

.PHONY: synth floorplan place cts route ci-flow picture clean-flow
.PHONY: ci ci-signoff ci-early check-layout check-layout-selftest final gds handoff picture-routed signoff

synth: $(SYNTH_NETLIST)

# A new netlist or constraint restarts the flow from its first step.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/txd_func.sdc
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/txd_func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place

cts: $(RESULTS)/1_2_yosys.v
	$(FLOW) cts

route: $(RESULTS)/1_2_yosys.v
	$(FLOW) route

# Any one step of the flow, such as flow-2_2_floorplan_macro or flow-3_3_place_gp. Each step saves its database,
# and a step reruns only when one before it has changed.
flow-%: $(RESULTS)/1_2_yosys.v
	$(FLOW) $*

# Through global placement, then the checks that CI holds the placed design to.
ci-flow: $(RESULTS)/1_2_yosys.v
	$(FLOW) $(RESULTS)/3_3_place_gp.odb
	rm -f $(REPORTS)/ci_checks.txt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=ci_checks
	tail -1 $(REPORTS)/ci_checks.txt | grep -qx "CHECKS PASS"

clean-flow:
	rm -rf $(FLOW_DIR)

# A picture of the placed layout, drawn by OpenROAD from the DEF that the placement step writes.
PICTURE ?= runs/placed.png

picture: place
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PICTURE) \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# CI
# Every part runs even after one fails, so that a run shows all that is wrong, and each part is timed.
CI_PARTS = ci-signoff ci-flow place ci-equivalence ci-early check-layout check-layout-selftest check-through-bus \
  check-scan-chains checks-selftest

ci:
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "ci: $$part $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-signoff:
	$(SIGNOFF) --out $(BUILD)/signoff/txd --only lock,design,bench,mutants,coverage

ci-early: place
	$(SIGNOFF) --out $(BUILD)/signoff/txd.early --early $(PLACED_DEF)

# LAYOUT CHECK
# The placed design and the flow's own settings, held to the floorplan and scan targets.
CHECK_LAYOUT = openroad -exit -no_splash -threads 1 scripts/check_layout.tcl
LAYOUT_CASES = tests/cases/layout
LAYOUT_SELFTEST = $(BUILD)/check_layout

check-layout: place
	$(FLOW) vars
	LAYOUT_DEF=$(PLACED_DEF) FLOW_VARS=$(OBJECTS)/vars.tcl $(CHECK_LAYOUT)

# The check must pass the good case and fail each bad one on exactly the check that the case names. The cases
# are rebuilt by their generator first and must match the committed ones.
check-layout-selftest:
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/cases
	tclsh $(LAYOUT_CASES)/make_cases.tcl $(LAYOUT_SELFTEST)/cases
	for file in $(LAYOUT_SELFTEST)/cases/*; do cmp $$file $(LAYOUT_CASES)/$$(basename $$file) || exit 1; done
	@passed=0; failed=0; \
	while read def vars expected; do \
	  log=$(LAYOUT_SELFTEST)/$${def%.def}.$${vars%.tcl}.log; \
	  LAYOUT_DEF=$(LAYOUT_CASES)/$$def FLOW_VARS=$(LAYOUT_CASES)/$$vars $(CHECK_LAYOUT) > $$log 2>&1; \
	  status=$$?; \
	  others=$$(grep '^FAIL ' $$log | grep -cv "^FAIL $$expected:"); \
	  if ! grep -q '^check_layout: [0-9]* passed, [0-9]* failed$$' $$log; then verdict="no closing line"; \
	  elif [ $$expected = pass ]; then [ $$status = 0 ] && verdict=ok || verdict="failed a good layout"; \
	  elif [ $$status = 0 ]; then verdict="passed a bad layout"; \
	  elif ! grep -q "^FAIL $$expected:" $$log; then verdict="did not fail $$expected"; \
	  elif [ $$others != 0 ]; then verdict="failed other checks too"; \
	  else verdict=ok; fi; \
	  if [ "$$verdict" = ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "$$def $$vars $$expected: $$verdict"; \
	done < $(LAYOUT_CASES)/cases.txt; \
	echo "check-layout-selftest: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ] && [ $$passed -gt 0 ]

# SIGN-OFF
# Routing, fill and the final report with extracted parasitics at each corner, then the GDS. Sign-off reads
# the DEF, since its own tools can't read the router's database.
FINAL_DEF = $(RESULTS)/6_final.def
FINAL_GDS = $(RESULTS)/6_final.gds

final: $(RESULTS)/1_2_yosys.v
	$(FLOW) finish

gds: final
	$(FLOW) gds

# The flow streams the GDS again on every run, with new time stamps, so the hand-off takes the layout as it stands
# after the sign-off run that judged it, and builds one only where there is none.
$(FINAL_GDS):
	$(MAKE) --no-print-directory gds

# A picture of the routed layout, drawn by OpenROAD from the final DEF.
ROUTED_PICTURE ?= runs/routed.png

picture-routed: final
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(ROUTED_PICTURE) \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# Views for the chip: GDS, DEF, LEF, netlist, parasitics, constraints and a timing model at each corner.
HANDOFF = $(abspath $(BUILD)/handoff)

handoff: $(FINAL_GDS)
	$(FLOW) vars
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/txd.gds
	cp $(FINAL_DEF) $(HANDOFF)/txd.def
	cp $(RESULTS)/6_final.v $(HANDOFF)/txd.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/txd.spef
	cp $(REPORTS)/scan_chains.txt $(HANDOFF)/txd_scan_chains.txt
	cp constraints/txd_func.sdc constraints/txd_shift.sdc constraints/txd_capture.sdc $(HANDOFF)
	grep -v set_driving_cell constraints/txd_func.sdc > $(HANDOFF)/txd_views.sdc
	for corner in slow fast; do \
	  FLOW_VARS=$(OBJECTS)/vars.tcl HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	    $(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/handoff.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cd $(HANDOFF) && sha256sum txd* > manifest.txt

# The sign-off command and the project's own checks both run, and either failing fails the target.
signoff: gds
	@status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
