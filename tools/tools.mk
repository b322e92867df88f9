# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT,\
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export FLOW_HOME

# ---------------------------------------------------------------- versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ---------------------------------------------------------------- synthesis
# $(1) level, $(2) output folder, $(3) RTL files
synthesize = gatesyn --run-record $(2)/record.json tools/synth_$(1).tcl $(2) $(3) > $(2)/log.txt 2>&1

# ---------------------------------------------------------------- layout
# Warnings of the router's timer that concern a partition's timing model and
# no constraint line, which the flow's constraint check passes over. The
# budgets' helper sets off the first timing update after the clock tree
# while the constraints are read. STA-3792 then names the table access's rst
# and rst_n_sync, whose flip-flops in the top load the same synchronizer
# output and switch in the same cycle, as the reset pipeline intends.
export MODEL_NOTES := STA-3792

# $(1) stage script, $(2) stage folder. LEVEL, STAGE_DIR, NETLIST and
# INPUT_DB come from the environment.
place_and_route = laypnr -no_splash -threads $(THREADS) -exit -log $(2)/log.txt flow/$(1).tcl > $(2)/screen.txt 2>&1

# ---------------------------------------------------------------- pictures
# $(1) picture script. LEVEL, DEF, PNG and WIDTH come from the environment.
draw = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(1).tcl

# ---------------------------------------------------------------- simulation
# $(1) file list, $(2) bench top, $(3) seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# The cluster bench starts every register at zero, as its sign-off runs do.
# From a four-state start the epoch, which has no reset, stays unknown and
# puts X on the request tags, which the bench's lookup engines refuse.
simulate_bench = poppy sim -f $(1) --top $(2) --seed $(3) --x-initial 0 --threads 1 --build-threads 4

# ---------------------------------------------------------------- equivalence
# The reference is the RTL as word-level cells, without the scan output that
# only the layout drives. eqcheck refuses linked paths, so it runs in the real
# folder with its inputs one folder below.
# $(1) level, $(2) folder, $(3) RTL files, $(4) macro Liberty files
reference   = gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(4)) --remove-port scan_out \
                --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1
equivalence = (cd $$(realpath $(2)) && eqcheck --config job.yaml > equivalence.out 2>&1)

# A check that ended with a difference found, not with no answer.
# $(1) folder
difference = grep -q "Verdict: NOT-EQUIVALENT" $(1)/equivalence.out
