BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow

# Left empty, the RTL's own value stands. Trial builds give it on the command line, with their own SYNTH_DIR,
# since make does not notice a change of this value.
NUM_DECODERS ?=

include tools/tools.mk

FLOW_DIR = $(abspath $(BUILD)/flow)
RESULTS = $(FLOW_DIR)/results/asap7/txd/base
REPORTS = $(FLOW_DIR)/reports/asap7/txd/base
LOGS = $(FLOW_DIR)/logs/asap7/txd/base

# The flow takes the netlist as given, so its own synthesis steps are marked done.
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/steps.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow picture clean-flow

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
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(PICTURE) \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
