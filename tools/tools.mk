# SYNTHESIS
# gatesyn reads the RTL with the slow libraries and writes a flat netlist whose cell names begin with their
# unit's instance name.
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/txd.v

$(SYNTH_NETLIST): $(RTL_FILES) constraints/txd_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RTL_FILES="$(RTL_FILES)" NUM_DECODERS="$(NUM_DECODERS)" \
	  SDC_FILE=constraints/txd_func.sdc SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]|OUT-012" $(SYNTH_DIR)/synth.log || true

# PLACE AND ROUTE
# laypnr takes OpenROAD's commands and runs the stock flow's steps and the hooks in flow/.
PNR_EXE = /usr/local/bin/laypnr
