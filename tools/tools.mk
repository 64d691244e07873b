# Tool commands and the synthesis and equivalence rules

# Tools
THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM ?= poppy
EQUIV ?= eqcheck

# Layout hooks
# flow/route.tcl sources this script for the repair after detailed routing, which uses a command of the router's own.
ROUTE_REPAIR_TCL ?= tools/route_repair.tcl
export ROUTE_REPAIR_TCL

# Hold repair options of the router's own
# Ends that already meet the hold margin get no further padding. Without this the repair kept a median of
# about 30 ps beyond the margin at the buffered ends of r07, most of its 7,219 hold buffers.
HOLD_REPAIR_OPTIONS ?= -hold_missed_only
export HOLD_REPAIR_OPTIONS

# Clock tree options of the router's own
# None: with -clone_clock_gates the tree builder made 380 copies of its own beside the clock tree stage's
# split of each gate, and sized most gates to ICGx8DC, so the routed block of r09 missed its area target.
CTS_OPTIONS ?=
export CTS_OPTIONS

# ECO repair options of the router's own
# The hold repair pads only the ends that miss the margin, and the setup repair moves no cell that it leaves unchanged.
ECO_SETUP_OPTIONS ?= -skip_cell_moves
ECO_HOLD_OPTIONS ?= $(HOLD_REPAIR_OPTIONS)
export ECO_SETUP_OPTIONS ECO_HOLD_OPTIONS
# The release 1.7 finish stage repairs hold only at the ends that miss 0 ps, and aims them 10 ps past it.
CONTROL_FINISH_HOLD_OPTIONS ?= -hold_beyond 10

# Design sources
# Take the file list from design.json, leaving out the macro models, since the macros come from their Liberty.
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*.sv)
endif
endif
SYNTH_SOURCES = $(filter-out rtl/models/%,$(RTL_FILES))

# Slow-corner libraries
# RVT comes first and alone brings the sequential cells, so flops, latches and clock gates stay RVT.
LIB_DIR = $(or $(FLOW_HOME),$(error FLOW_HOME must name the flow's installation))/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz)) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
	$(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/pau.v
SYNTH_SDC = flow/pau_func.sdc
# Folder from which the constraints may read further files (the grade's read the block's)
SYNTH_SDC_ROOT ?=
SYNTH_PARAMETERS ?=
SYNTH_EFFORT ?= medium
# The 1.0 GHz grade synthesizes at high effort, which builds at medium too and keeps the faster of the two
GRADE_SYNTH_EFFORT ?= high
SYNTH_REFERENCE = $(SYNTH_DIR)/reference.v

.PHONY: synth synth-counts equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(SYNTH_SOURCES)) sources into $@"
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_ROOT=$(SYNTH_SDC_ROOT) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^synth:|ERROR|FLOW-04[012]|SDC-002' $(SYNTH_DIR)/synth.log; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then echo "synth: failed, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; fi
	@cat $(SYNTH_DIR)/reports/synth_summary.txt

# Count cells at each accepted header FIFO depth
synth-counts: $(SYNTH_SOURCES) tools/synth.tcl
	@for depth in 3 4 5 6; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -B $(SYNTH_DIR)/depth$$depth/pau.v SYNTH_DIR=$(SYNTH_DIR)/depth$$depth \
	    SYNTH_PARAMETERS=HDR_FIFO_DEPTH=$$depth || exit 1; \
	done

# Equivalence reference from the RTL as written
$(SYNTH_REFERENCE): $(SYNTH_SOURCES) tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@echo "equiv: writing the reference $@"
	@$(SYNTH) ref --top pau $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  --findings $(SYNTH_DIR)/reference.findings -o $@ $(SYNTH_SOURCES) > $(SYNTH_DIR)/reference.log 2>&1 || \
	  { tail -n 20 $(SYNTH_DIR)/reference.log; rm -f $@; exit 1; }

# Equivalence of a netlist with the RTL
# The checker refuses paths through a symbolic link, so it runs in the real folder behind build.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL_S ?= 900
EQUIV_GOLDEN_X ?= free

equiv: $(EQUIV_NETLIST) $(SYNTH_REFERENCE)
	@mkdir -p build/eqcheck
	@EQUIV=$(EQUIV) tools/equiv.sh "$$(cd build/eqcheck && pwd -P)" $(EQUIV_NETLIST) $(SYNTH_REFERENCE) $(SYNTH_DIR)/stages \
	  $(EQUIV_SCAN) $(EQUIV_WALL_S) $(THREADS) $(EQUIV_GOLDEN_X) $(SYNTH_LIBERTY)
