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

# TOOLS
# These come with the machine and no package registry has them, so CI stops at once where one is missing.
TOOL_COMMANDS = gatesyn laypnr eqcheck

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed" >&2; exit 1; }; \
	done

# PLACE AND ROUTE
# laypnr takes OpenROAD's commands and runs the stock flow's steps and the hooks in flow/.
PNR_EXE = /usr/local/bin/laypnr

# laypnr's tree builder spends skew on slack unless -max_skew bounds it, so the tree is held to 25 ps. The flow's
# CTS_ARGS in flow/config.mk takes these options on.
export PNR_CTS_ARGS = -max_skew 25

# laypnr's hold repair also pads ends that meet its margin narrowly. On the routed layout, after the hold buffer
# trim of flow/hold_trim.tcl, one end under the margin brought 1,279 such buffers, so the repair there mends the ends
# that miss the margin and no others. flow/route_post.tcl takes these options on.
export PNR_ROUTED_HOLD_ARGS = -hold_missed_only

# EQUIVALENCE
# eqcheck proves a netlist of the layout equal to the RTL with scan_en held at 0, where the scan outputs are not
# compared: they come off the reference and off a copy of the netlist, with the tap cells, which have no
# function. The synthesis stages guide the search. eqcheck refuses a path through a symbolic link and inputs in
# its own folder, so it runs in the resolved folder and reads its inputs from in/. CI proves the placed netlist.
# The routed one is proved as well, since sign-off proves it equal to the synthesized netlist but leaves some
# points of the synthesized netlist against the RTL to random cycles.
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_ROUTED_DIR = $(BUILD)/equivalence_routed
EQUIV_ROUTED_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(EQUIV_LIB_DIR)/fakeram_256x64.lib
comma = ,

# Arguments: the netlist, the job's folder.
define equivalence
$(if $(NUM_DECODERS),$(error the equivalence check compares the RTL with its own NUM_DECODERS only))
rm -rf $(2)
mkdir -p $(2)/in $(2)/out
gatesyn ref --top txd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(2)/in/ref.v \
  --findings $(2)/in/findings.txt $(RTL_FILES) > $(2)/out/ref.log 2>&1 \
  || (tail -20 $(2)/out/ref.log; exit 1)
perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/; s/^\s*TAPCELL_\w+ \S+ \(\);\n//mg' \
  $(1) > $(2)/in/net.v
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
( cat tools/eqcheck.yaml; \
  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "threads: $(THREADS)" ) > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > out/eqcheck.log 2>&1 \
  || (tail -20 out/eqcheck.log; exit 1)
grep "Verdict:" $(2)/out/eqcheck.log
endef

.PHONY: ci-equivalence check-equivalence-routed
ci-equivalence: place
	$(call equivalence,$(PLACED_NETLIST),$(EQUIV_DIR))

# The layout is taken as it stands, and built only where there is none.
check-equivalence-routed: $(RESULTS)/6_final.gds
	$(call equivalence,$(EQUIV_ROUTED_NETLIST),$(EQUIV_ROUTED_DIR))
