# ============================================================================
# Makefile
# Synthesis, partition layout, checks and sign-off runs
# ============================================================================

include tools/tools.mk

BUILD      := build/flow
PARTITIONS := ppe_engine ppe_table_access
LEVELS     := $(PARTITIONS) ppe_cluster

MACROS_ppe_engine       := fakeram_256x64 fakeregfile_128x64
MACROS_ppe_table_access := fakeregfile_64x64
MACROS_ppe_cluster      :=

SCRIPT_floorplan := floorplan
SCRIPT_power     := power
SCRIPT_scan      := scan
SCRIPT_global    := global_place
SCRIPT_stitch    := stitch
SCRIPT_detail    := detail_place
SCRIPT_route     := global_route
SCRIPT_clock     := clock_tree
SCRIPT_groute    := route_guides
SCRIPT_droute    := detail_route
SCRIPT_final     := final

SCRIPT_floorplan_ppe_cluster := cluster_floorplan
SCRIPT_power_ppe_cluster     := cluster_power
SCRIPT_stitch_ppe_cluster    := cluster_stitch

# $(1) level, $(2) stage
script_of = $(or $(SCRIPT_$(2)_$(1)),$(SCRIPT_$(2)))

.PHONY: all versions eco-rtl synth views handoff signoff check-partition-power-bad images check-routed check-routed-bad scan-shift scan-shift-bad scan-shift-gate-bad flat-timing flat-timing-bad cells ci early equiv four-state four-state-bad enable-checks enable-checks-bad mutants check-floorplan check-floorplan-bad check-flow-stops design $(LEVELS) FORCE \
        $(addprefix early.,$(LEVELS)) $(addprefix design.,$(LEVELS))
.DELETE_ON_ERROR:

all: $(PARTITIONS) synth

versions:
	@$(TOOL_VERSIONS)

# ---------------------------------------------------------------- sources
rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
sdc_of = $(wildcard constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).views.sdc)

# A stage runs again only when the content of its inputs or its command
# changes, whatever the files' dates: its stamp is rewritten only then.
# $(1) stamp, $(2) input files, $(3) command text
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ---------------------------------------------------------------- synthesis
# The cluster is synthesized against the partitions' slow views.
SYNTH_VIEWS_ppe_cluster := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views_slow/$(level).lib)

# $(1) level
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: $(SYNTH_VIEWS_$(1)) FORCE
	$$(call stamp,$$@,$(call rtl_of,$(1)) $(call sdc_of,$(1)) tools/synth_$(1).tcl $(SYNTH_VIEWS_$(1)),$$(call synthesize,$(1),X,Y))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	PARTITION_VIEWS="$(SYNTH_VIEWS_$(1))" $$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(call rtl_of,$(1)))

$(1).synth: $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(addsuffix .synth,$(LEVELS))

# ---------------------------------------------------------------- layout
# The cluster's stages also read the partitions' abstracts and their slow
# and fast views.
STAGE_VIEWS_ppe_cluster := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views_slow/$(level).lib \
                             $(BUILD)/$(level)/views_fast/$(level).lib $(BUILD)/$(level)/views_slow/$(level).lef)

# $(1) level, $(2) stage, $(3) input file of the stage
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) $(STAGE_VIEWS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $(STAGE_VIEWS_$(1)) flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/$(1).tcl \
	  flow/$(call script_of,$(1),$(2)).tcl $(if $(filter floorplan,$(2)),flow/arrange_$(1).tcl) $(call sdc_of,$(1)),$$(call place_and_route,$(call script_of,$(1),$(2)),X))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	rm -f $(BUILD)/$(1)/$(2)/faults.txt
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(3) INPUT_DB=$(3) \
	  $$(call place_and_route,$(call script_of,$(1),$(2)),$(BUILD)/$(1)/$(2)) || { tail -5 $(BUILD)/$(1)/$(2)/screen.txt; exit 1; }

$(1).$(2): $(BUILD)/$(1)/$(2)/$(1).odb
endef
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth/synth.v))\
  $(eval $(call stage_rules,$(level),power,$(BUILD)/$(level)/floorplan/$(level).odb))\
  $(eval $(call stage_rules,$(level),scan,$(BUILD)/$(level)/power/$(level).odb))\
  $(eval $(call stage_rules,$(level),global,$(BUILD)/$(level)/scan/$(level).odb))\
  $(eval $(call stage_rules,$(level),stitch,$(BUILD)/$(level)/global/$(level).odb))\
  $(eval $(call stage_rules,$(level),detail,$(BUILD)/$(level)/stitch/$(level).odb))\
  $(eval $(call stage_rules,$(level),clock,$(BUILD)/$(level)/detail/$(level).odb))\
  $(eval $(call stage_rules,$(level),groute,$(BUILD)/$(level)/clock/$(level).odb))\
  $(eval $(call stage_rules,$(level),droute,$(BUILD)/$(level)/groute/$(level).odb))\
  $(eval $(call stage_rules,$(level),final,$(BUILD)/$(level)/droute/$(level).odb)))
$(eval $(call stage_rules,ppe_cluster,route,$(BUILD)/ppe_cluster/detail/ppe_cluster.odb))

# ---------------------------------------------------------------- hand-off views
# Each level's views come from its routed and extracted layout, the final
# stage. CI builds the partitions' views from detailed placement instead
# (VIEW_STAGE=detail), since it runs no clock tree or routing. Each corner's
# Liberty view is written in a session of its own, from the views
# constraints, which have no input driver. The slow session also writes the
# abstract LEF. Sign-off reads the typical view beside the slow and fast.
VIEW_STAGE ?= final
view_spef   = $(if $(filter final,$(VIEW_STAGE)),$(BUILD)/$(1)/final/$(1).spef)

# $(1) level, $(2) corner
define view_rules
$(BUILD)/$(1)/views_$(2)/inputs.sha: $(BUILD)/$(1)/$(VIEW_STAGE)/$(1).odb $(STAGE_VIEWS_$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/$(VIEW_STAGE)/$(1).odb $(call view_spef,$(1)) $(STAGE_VIEWS_$(1)) flow/setup.tcl flow/checks.tcl \
	  flow/reports.tcl flow/$(1).tcl flow/views.tcl $(call sdc_of,$(1)),$$(call place_and_route,views,X) $(2))

$(BUILD)/$(1)/views_$(2)/$(1).lib: $(BUILD)/$(1)/views_$(2)/inputs.sha
	rm -f $(BUILD)/$(1)/views_$(2)/faults.txt
	LEVEL=$(1) CORNER=$(2) STAGE_DIR=$(BUILD)/$(1)/views_$(2) INPUT_DB=$(BUILD)/$(1)/$(VIEW_STAGE)/$(1).odb \
	  $(if $(call view_spef,$(1)),SPEF=$(call view_spef,$(1))) \
	  $$(call place_and_route,views,$(BUILD)/$(1)/views_$(2)) || { tail -5 $(BUILD)/$(1)/views_$(2)/screen.txt; exit 1; }
endef
CORNERS := slow typical fast
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

views_of = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views_$(corner)/$(1).lib)

# The slow session writes the abstract too.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/views_slow/$(level).lef: $(BUILD)/$(level)/views_slow/$(level).lib))
$(foreach level,$(LEVELS),$(eval $(level).views: $(call views_of,$(level))))
views: $(addsuffix .views,$(PARTITIONS))

ppe_engine: ppe_engine.detail ppe_engine.views
ppe_table_access: ppe_table_access.detail ppe_table_access.views
ppe_cluster: ppe_cluster.route

# The set handed to integration for every level of both revisions: GDS,
# DEF, netlist and SPEF from the final stage, Liberty at three corners, the
# LEF, and the constraints of each mode written flat. The ECO revision has
# its own engine and the cluster's GDS around it; the table access and the
# top's own netlist, parasitics and views are the base's.
HANDOFF     := build/handoff
MODES       := func shift
handoff_dir  = $(HANDOFF)/$(1)/$(2)

# $(1) revision, $(2) level, $(3) final folder, $(4) views folder, $(5) GDS
define handoff_rules
$(call handoff_dir,$(1),$(2))/collected: $(3)/$(2).odb $(3)/$(2).spef $(foreach corner,$(CORNERS),$(4)/views_$(corner)/$(2).lib) $(5) flow/handoff_sdc.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(5) $(3)/$(2).def $(3)/$(2).v $(3)/$(2).spef $(4)/views_slow/$(2).lef $$(@D)/
	$$(foreach corner,$(CORNERS),cp $(4)/views_$$(corner)/$(2).lib $$(@D)/$(2)_$$(corner).lib;)
	$$(foreach mode,$(MODES),LEVEL=$(2) STAGE_DIR=$(3) INPUT_DB=$(3)/$(2).odb SPEF=$(3)/$(2).spef MODE=$$(mode) OUTPUT=$$(@D)/$(2).$$(mode).sdc \
	  $$(call place_and_route,handoff_sdc,$$(@D)) || exit 1;)
	touch $$@
endef
# The final stage writes the GDS and parasitics beside its database.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final/$(level).gds $(BUILD)/$(level)/final/$(level).spef: $(BUILD)/$(level)/final/$(level).odb))
$(eval $(BUILD)/ppe_engine_eco/final/ppe_engine.gds $(BUILD)/ppe_engine_eco/final/ppe_engine.spef: $(BUILD)/ppe_engine_eco/final/ppe_engine.odb)

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,base,$(level),$(BUILD)/$(level)/final,$(BUILD)/$(level),$(BUILD)/$(level)/final/$(level).gds)))
$(eval $(call handoff_rules,eco,ppe_engine,$(BUILD)/ppe_engine_eco/final,$(BUILD)/ppe_engine_eco,$(BUILD)/ppe_engine_eco/final/ppe_engine.gds))
$(eval $(call handoff_rules,eco,ppe_table_access,$(BUILD)/ppe_table_access/final,$(BUILD)/ppe_table_access,$(BUILD)/ppe_table_access/final/ppe_table_access.gds))
$(eval $(call handoff_rules,eco,ppe_cluster,$(BUILD)/ppe_cluster/final,$(BUILD)/ppe_cluster,$(BUILD)/ppe_cluster_eco/final/ppe_cluster.gds))

handoff: $(foreach revision,base eco,$(foreach level,$(LEVELS),$(call handoff_dir,$(revision),$(level))/collected))

FORCE:

# ---------------------------------------------------------------- equivalence
# The last netlist of a partition's flow against its RTL, with scan_en low.
# $(1) level
define equivalence_rules
$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/detail/$(1).odb
	rm -rf $(BUILD)/$(1)/equiv
	tools/equiv_inputs.sh $(1) $(BUILD)/$(1)/equiv $(BUILD)/$(1)/detail/$(1).v $(BUILD)/$(1)/synth/stages \
	  $(CELL_LIBS) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS_$(1))))
	$$(call reference,$(1),$(BUILD)/$(1)/equiv,$(call rtl_of,$(1)),$(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS_$(1)))))
	$$(call equivalence,$(1),$(BUILD)/$(1)/equiv) || { tail -3 $(BUILD)/$(1)/equiv/equivalence.out; exit 1; }
	tail -1 $(BUILD)/$(1)/equiv/equivalence.out
	touch $$@

$(1).equiv: $(BUILD)/$(1)/equiv/passed
endef
$(foreach level,$(PARTITIONS),$(eval $(call equivalence_rules,$(level))))

equiv: $(addsuffix .equiv,$(PARTITIONS))

# ---------------------------------------------------------------- floorplan check
CLUSTER_ROUTE := $(BUILD)/ppe_cluster/route/ppe_cluster

check-floorplan: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/detail/$(level).odb) $(CLUSTER_ROUTE).odb
	$(foreach level,$(PARTITIONS),python3 scripts/check_floorplan.py $(level) $(BUILD)/$(level)/detail/$(level).def &&) true
	python3 scripts/check_floorplan.py ppe_cluster $(CLUSTER_ROUTE).def --build $(BUILD) --segments $(CLUSTER_ROUTE).segments

# The check on copies of the engine's and the cluster's DEF with planted
# faults. It passes only when the check fails on each of them.
check-floorplan-bad: $(BUILD)/ppe_engine/detail/ppe_engine.odb $(CLUSTER_ROUTE).odb
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/ppe_engine/detail/ppe_engine.def > $(BUILD)/ppe_engine/detail/bad.def
	! python3 scripts/check_floorplan.py ppe_engine $(BUILD)/ppe_engine/detail/bad.def > $(BUILD)/ppe_engine/detail/bad.txt
	cat $(BUILD)/ppe_engine/detail/bad.txt
	grep -q "FAIL  macros/u_header_vector.u_bank_even.u_regfile/orientation" $(BUILD)/ppe_engine/detail/bad.txt
	grep -q "FAIL  pins/clk" $(BUILD)/ppe_engine/detail/bad.txt
	grep -q "FAIL  scan/chain" $(BUILD)/ppe_engine/detail/bad.txt
	grep -q "FAIL  utilization" $(BUILD)/ppe_engine/detail/bad.txt
	sed -f tests/cases/cluster_bad.sed $(CLUSTER_ROUTE).def > $(BUILD)/ppe_cluster/route/bad.def
	! python3 scripts/check_floorplan.py ppe_cluster $(BUILD)/ppe_cluster/route/bad.def --build $(BUILD) \
	  --segments $(CLUSTER_ROUTE).segments > $(BUILD)/ppe_cluster/route/bad.txt
	cat $(BUILD)/ppe_cluster/route/bad.txt
	grep -q "FAIL  partitions/u_engine1/orientation" $(BUILD)/ppe_cluster/route/bad.txt
	grep -q "FAIL  partitions/table_access" $(BUILD)/ppe_cluster/route/bad.txt
	grep -q "FAIL  pins/tbl_req_key\[0\]" $(BUILD)/ppe_cluster/route/bad.txt
	grep -q "FAIL  outline/notch_cells" $(BUILD)/ppe_cluster/route/bad.txt
	grep -q "FAIL  scan/chain/7" $(BUILD)/ppe_cluster/route/bad.txt

# ---------------------------------------------------------------- flow stops
# Each case plants one fault in a scratch copy of the engine's scripts and
# constraints, and runs the stage that must stop on it with its message:
# case, stage script, planted file, stage input, message.
STOP_CASES := \
  unmatched:floorplan:constraints/ppe_engine.sdc:synth/synth.v:match.nothing \
  unconstrained:global_place:constraints/ppe_engine.sdc:scan/ppe_engine.odb:unconstrained.items \
  overlap:floorplan:flow/arrange_ppe_engine.tcl:synth/synth.v:illegal.macros \
  supply:power:flow/power.tcl:floorplan/ppe_engine.odb:broken.supply.grids

check-flow-stops: $(BUILD)/ppe_engine/scan/ppe_engine.odb
	@for case in $(STOP_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  scratch=$(BUILD)/stops/$$1; rm -rf $$scratch; mkdir -p $$scratch/out; \
	  cp -r flow constraints $$scratch; sed -i -f tests/cases/flow_stops/$$1.sed $$scratch/$$3; \
	  input=$$(realpath $(BUILD)/ppe_engine/$$4); \
	  if (cd $$scratch && LEVEL=ppe_engine STAGE_DIR=out NETLIST=$$input INPUT_DB=$$input \
	      $(call place_and_route,$$2,out)); then echo "$$1: the stage did not stop"; exit 1; fi; \
	  grep -q "$$5" $$scratch/out/faults.txt || { echo "$$1: no stop for $$5"; exit 1; }; \
	  echo "$$1: $$(head -1 $$scratch/out/faults.txt)"; \
	done

# ---------------------------------------------------------------- pictures
# One small picture of each level's routed layout, and the cluster's
# congestion map after global routing, both committed.
IMAGE_DEF_ppe_engine       := $(BUILD)/ppe_engine/final/ppe_engine.def
IMAGE_DEF_ppe_table_access := $(BUILD)/ppe_table_access/final/ppe_table_access.def
IMAGE_DEF_ppe_cluster      := $(BUILD)/ppe_cluster/final/ppe_cluster.def
IMAGE_WIDTH_ppe_engine       := 520
IMAGE_WIDTH_ppe_table_access := 640
IMAGE_WIDTH_ppe_cluster      := 800

$(foreach level,$(LEVELS),$(eval doc/images/$(level).png: $(IMAGE_DEF_$(level)) flow/images.tcl ; \
  mkdir -p doc/images && LEVEL=$(level) BUILD=$(BUILD) DEF=$$< PNG=$$@ WIDTH=$(IMAGE_WIDTH_$(level)) \
  $$(call draw,images) > $(BUILD)/$(level).image.txt 2>&1))

runs/cluster_congestion.png: $(BUILD)/ppe_cluster/route/ppe_cluster.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/ppe_cluster/route/ppe_cluster.segments $(BUILD)/ppe_cluster/route/ppe_cluster.def $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --blocks $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views_slow/$(level).lef) --summary $(BUILD)/ppe_cluster/route/congestion.txt

images: $(foreach level,$(LEVELS),doc/images/$(level).png) runs/cluster_congestion.png

# ---------------------------------------------------------------- routed checks
# What sign-off does not measure, on each level's final stage: skew and
# insertion delay, the SLVT share, utilization and channels. Each check is
# also run on a planted fault, and passes there only when it fails.
FINAL_OF = $(BUILD)/$(1)/final/$(1)

check-routed: $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	@failed=0; for level in $(LEVELS); do \
	  echo "---- $$level clock"; python3 scripts/check_clock.py $$level $(BUILD)/$$level/final/clock.txt || failed=1; \
	  echo "---- $$level layout"; python3 scripts/check_routed.py $$level $(BUILD)/$$level/final/$$level.def --build $(BUILD) \
	    > $(BUILD)/$$level/final/routed.txt || failed=1; grep -v "^pass" $(BUILD)/$$level/final/routed.txt; \
	done; test $$failed -eq 0

check-routed-bad: $(call FINAL_OF,ppe_engine).odb
	! python3 scripts/check_clock.py ppe_engine tests/cases/clock_skewed.txt > $(BUILD)/clock_bad.txt
	grep -q "FAIL skew over" $(BUILD)/clock_bad.txt
	sed -f tests/cases/slvt_bad.sed $(call FINAL_OF,ppe_engine).def > $(BUILD)/ppe_engine/final/bad.def
	! python3 scripts/check_routed.py ppe_engine $(BUILD)/ppe_engine/final/bad.def > $(BUILD)/routed_bad.txt
	grep -q "FAIL  slvt" $(BUILD)/routed_bad.txt
	@echo "both checks fail on their planted faults"

# ---------------------------------------------------------------- scan shift
# Every cluster chain shifted from its scan input to its scan output, on the
# final netlists with zero-delay cell models written from the kit's, with the
# handshake pins checked low throughout. The bad run cuts chain 7 at its
# input and must fail.
SCAN        := $(BUILD)/scan
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(SCAN)/cells.v: scripts/scan_cells.py
	mkdir -p $(SCAN)
	python3 scripts/scan_cells.py $@ $(CELL_MODELS)

# $(1) file list, $(2) cluster netlist, and optionally $(3) engine netlist
# and $(4) chain record in place of the base ones
scan_list = { echo "--timescale 1ns/10ps"; echo scripts/scan_shift_tb.sv; echo $(SCAN)/cells.v; ls tb/macros/*.sv; \
  echo $(or $(3),$(call FINAL_OF,ppe_engine).v); echo $(call FINAL_OF,ppe_table_access).v; echo $(2); \
  awk '{print "+length" $$2 "=" $$4}' $(or $(4),$(BUILD)/ppe_cluster/stitch/chain.txt); } > $(1)

scan-shift: $(SCAN)/cells.v $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	$(call scan_list,$(SCAN)/shift.f,$(call FINAL_OF,ppe_cluster).v)
	$(call simulate,$(SCAN)/shift.f,scan_shift_tb,1) > $(SCAN)/shift.txt 2>&1 || { tail -12 $(SCAN)/shift.txt; exit 1; }
	grep -A9 "^chain 0:" $(SCAN)/shift.txt
	grep -q "^handshake pins: 0 of" $(SCAN)/shift.txt

scan-shift-bad: $(SCAN)/cells.v $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	sed -f tests/cases/scan_shift_bad.sed $(call FINAL_OF,ppe_cluster).v > $(SCAN)/bad.v
	$(call scan_list,$(SCAN)/bad.f,$(SCAN)/bad.v)
	! $(call simulate,$(SCAN)/bad.f,scan_shift_tb,1) > $(SCAN)/bad.txt 2>&1
	grep "^chain 7:" $(SCAN)/bad.txt
	grep -q "^7 passed, 1 failed" $(SCAN)/bad.txt

# The handshake pins must stay low through the shift with rst_n low, since
# in scan mode the pin drives every pin gate past its copy flip-flop. The
# bad run drives hdr_in_tready from that copy, whose chain data must then
# show on the pin while every chain still shifts.
scan-shift-gate-bad: $(SCAN)/cells.v $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	net=$$(sed -n '/u_gate_hdr_in[.]copy_n/,/;/s/.*[.]QN(\([^)]*\)).*/\1/p' $(call FINAL_OF,ppe_cluster).v | head -1); \
	  test -n "$$net" || { echo "FAILED: no output net of u_gate_hdr_in's copy in the netlist"; exit 1; }; \
	  sed "s/COPY_NET/$$net/" tests/cases/scan_gate_bad.sed > $(SCAN)/gate_bad.sed
	sed -f $(SCAN)/gate_bad.sed $(call FINAL_OF,ppe_cluster).v > $(SCAN)/gate_bad.v
	grep -q "hdr_in_tready_bypassed" $(SCAN)/gate_bad.v && grep -q "^ assign hdr_in_tready = " $(SCAN)/gate_bad.v
	$(call scan_list,$(SCAN)/gate_bad.f,$(SCAN)/gate_bad.v)
	! $(call simulate,$(SCAN)/gate_bad.f,scan_shift_tb,1) > $(SCAN)/gate_bad.txt 2>&1
	grep "^handshake pins:" $(SCAN)/gate_bad.txt
	grep -q "^handshake pins: [1-9][0-9]* of" $(SCAN)/gate_bad.txt
	grep -q "^8 passed, 0 failed" $(SCAN)/gate_bad.txt

# ---------------------------------------------------------------- flat timing
# The cluster timed flat, with each level's final netlist and parasitics,
# the engine's at all four places, in both modes at both corners, beside the
# top's own sign-off slack. The bad run reads a functional clock of 700 ps
# and must fail.
FLAT := $(BUILD)/flat
FLAT_RUNS := func:slow func:fast shift:slow shift:fast

# $(1) output folder, $(2) constraints folder, $(3) more settings
flat_runs = for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run\#\#*:}; \
	  MODE=$$mode CORNER=$$corner BUILD=$(BUILD) SDC_DIR=$(2) OUT=$(1)/$$mode.$$corner.txt $(3) \
	    $(call place_and_route,../scripts/flat_timing,$(1)) || exit 1; \
	done

flat-timing: $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	mkdir -p $(FLAT)
	$(call flat_runs,$(FLAT),constraints)
	python3 scripts/compare_flat.py $(FLAT) $(SIGNOFF_OUT)/ppe_cluster.full/report.json

flat-timing-bad: $(foreach level,$(LEVELS),$(call FINAL_OF,$(level)).odb)
	mkdir -p $(FLAT)/bad/constraints
	cp constraints/ppe_cluster*.sdc $(FLAT)/bad/constraints
	sed -i -f tests/cases/flat_bad.sed $(FLAT)/bad/constraints/ppe_cluster.func.sdc
	$(call flat_runs,$(FLAT)/bad,$(FLAT)/bad/constraints)
	! python3 scripts/compare_flat.py $(FLAT)/bad $(SIGNOFF_OUT)/ppe_cluster.full/report.json > $(FLAT)/bad/compare.txt
	cat $(FLAT)/bad/compare.txt
	grep -q "^func   slow .* FAIL$$" $(FLAT)/bad/compare.txt

# ---------------------------------------------------------------- ECO revision
# The revision after netlist freeze (woken slots first) lives in eco/ as
# patches against the frozen RTL. They are applied to a copy, so the base
# RTL and its layouts stay as they are. A patch that no longer applies
# exactly stops the build.
ECO        := build/eco
ECO_RTL    := $(ECO)/rtl
ECO_INPUTS := $(shell find rtl -type f) $(sort $(wildcard eco/*.patch))

$(ECO)/rtl.applied: $(ECO_INPUTS)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL)
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -d $(ECO) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-rtl: $(ECO)/rtl.applied

# ---------------------------------------------------------------- layout ECO
# The revision patched into the routed engine. The select loop's nets are
# found in the base netlist and the priority pick is added there, then the
# engine gets its own final stage and views. A synthesis of the patched RTL
# is the netlist that sign-off and the equivalence check compare it with.
# The cluster keeps its routed top, and its own final stage takes the ECO
# engine.
ENGINE_ECO  := $(BUILD)/ppe_engine_eco
CLUSTER_ECO := $(BUILD)/ppe_cluster_eco
ENGINE_BASE := $(BUILD)/ppe_engine/final/ppe_engine
eco_rtl_of   = $(patsubst rtl/%,$(ECO_RTL)/%,$(call rtl_of,$(1)))
engine_libs  = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS_ppe_engine)))

$(ENGINE_ECO)/synth/synth.v: $(ECO)/rtl.applied tools/synth_ppe_engine.tcl $(call sdc_of,ppe_engine)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,ppe_engine,$(@D),$(call eco_rtl_of,ppe_engine))

$(ENGINE_ECO)/nets.tcl: $(ENGINE_BASE).odb scripts/select_nets.py
	mkdir -p $(@D)
	python3 scripts/select_nets.py $(ENGINE_BASE).v $@

$(ENGINE_ECO)/droute/ppe_engine.odb: $(ENGINE_ECO)/nets.tcl $(ENGINE_BASE).odb flow/eco_engine.tcl flow/setup.tcl flow/ppe_engine.tcl \
                                     flow/checks.tcl flow/reports.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=ppe_engine STAGE_DIR=$(@D) INPUT_DB=$(ENGINE_BASE).odb ECO_NETS=$(ENGINE_ECO)/nets.tcl \
	  $(call place_and_route,eco_engine,$(@D)) || { tail -5 $(@D)/screen.txt; exit 1; }

$(ENGINE_ECO)/final/ppe_engine.odb: $(ENGINE_ECO)/droute/ppe_engine.odb flow/final.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=ppe_engine STAGE_DIR=$(@D) INPUT_DB=$< \
	  $(call place_and_route,final,$(@D)) || { tail -5 $(@D)/screen.txt; exit 1; }

# Every threshold swap must lie on a path through the ECO's own cells. The
# bad case lists one more swap, a hold cell on a program data port.
eco-swaps: $(ENGINE_ECO)/droute/ppe_engine.odb
	python3 scripts/check_eco_swaps.py $(ENGINE_ECO)/droute/ppe_engine.v $(ENGINE_ECO)/droute/added.txt

eco-swaps-bad: $(ENGINE_ECO)/droute/ppe_engine.odb
	mkdir -p $(ENGINE_ECO)/swaps_bad
	cat $(ENGINE_ECO)/droute/added.txt tests/cases/eco_swap_outside.txt > $(ENGINE_ECO)/swaps_bad/added.txt
	! python3 scripts/check_eco_swaps.py $(ENGINE_ECO)/droute/ppe_engine.v $(ENGINE_ECO)/swaps_bad/added.txt > $(ENGINE_ECO)/swaps_bad/check.txt
	grep "^FAIL  input593 " $(ENGINE_ECO)/swaps_bad/check.txt

# One corner a session, as for the base views.
define eco_view_rules
$(ENGINE_ECO)/views_$(1)/ppe_engine.lib: $(ENGINE_ECO)/final/ppe_engine.odb flow/views.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	LEVEL=ppe_engine CORNER=$(1) STAGE_DIR=$$(@D) INPUT_DB=$(ENGINE_ECO)/final/ppe_engine.odb SPEF=$(ENGINE_ECO)/final/ppe_engine.spef \
	  $$(call place_and_route,views,$$(@D)) || { tail -5 $$(@D)/screen.txt; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rules,$(corner))))
$(ENGINE_ECO)/views_slow/ppe_engine.lef: $(ENGINE_ECO)/views_slow/ppe_engine.lib

# The ECO netlist against the patched RTL, as for the base partitions.
$(ENGINE_ECO)/equiv/passed: $(ENGINE_ECO)/final/ppe_engine.odb $(ENGINE_ECO)/synth/synth.v
	rm -rf $(ENGINE_ECO)/equiv
	tools/equiv_inputs.sh ppe_engine $(ENGINE_ECO)/equiv $(ENGINE_ECO)/final/ppe_engine.v $(ENGINE_ECO)/synth/stages \
	  $(CELL_LIBS) $(engine_libs)
	$(call reference,ppe_engine,$(ENGINE_ECO)/equiv,$(call eco_rtl_of,ppe_engine),$(engine_libs))
	$(call equivalence,ppe_engine,$(ENGINE_ECO)/equiv) || { tail -3 $(ENGINE_ECO)/equiv/equivalence.out; exit 1; }
	tail -1 $(ENGINE_ECO)/equiv/equivalence.out
	touch $@

# The same check against the base RTL must find the changed pick: it passes
# only when the equivalence check ends with a difference.
eco-equiv-bad: $(ENGINE_ECO)/final/ppe_engine.odb
	rm -rf $(ENGINE_ECO)/equiv_base
	tools/equiv_inputs.sh ppe_engine $(ENGINE_ECO)/equiv_base $(ENGINE_ECO)/final/ppe_engine.v $(BUILD)/ppe_engine/synth/stages \
	  $(CELL_LIBS) $(engine_libs)
	$(call reference,ppe_engine,$(ENGINE_ECO)/equiv_base,$(call rtl_of,ppe_engine),$(engine_libs))
	! $(call equivalence,ppe_engine,$(ENGINE_ECO)/equiv_base)
	$(call difference,$(ENGINE_ECO)/equiv_base)
	tail -1 $(ENGINE_ECO)/equiv_base/equivalence.out

# The ECO cluster's own final stage: the base top's routed DEF read with the
# ECO engine's abstract, written again as a database and DEF, and the GDS
# merged around the ECO engine. Its DEF must equal the base's outside the
# header. Sign-off's frozen check stops on a DEF that equals its start, so
# this comparison stands in for it. The bad case moves one engine in a copy
# and passes only when the comparison fails on it.
ECO_TOP := $(CLUSTER_ECO)/final/ppe_cluster

$(ECO_TOP).odb: $(BUILD)/ppe_cluster/final/ppe_cluster.odb $(BUILD)/ppe_table_access/views_slow/ppe_table_access.lef \
                $(BUILD)/ppe_table_access/final/ppe_table_access.gds $(ENGINE_ECO)/views_slow/ppe_engine.lef \
                $(ENGINE_ECO)/final/ppe_engine.gds flow/eco_cluster.tcl flow/ppe_cluster.tcl scripts/compare_def.py
	rm -rf $(@D) && mkdir -p $(@D)
	LEVEL=ppe_cluster STAGE_DIR=$(@D) INPUT_DEF=$(BUILD)/ppe_cluster/final/ppe_cluster.def \
	  ENGINE_LEF=$(ENGINE_ECO)/views_slow/ppe_engine.lef ENGINE_GDS=$(ENGINE_ECO)/final/ppe_engine.gds \
	  $(call place_and_route,eco_cluster,$(@D)) || { tail -5 $(@D)/screen.txt; exit 1; }
	python3 scripts/compare_def.py $(BUILD)/ppe_cluster/final/ppe_cluster.def $(ECO_TOP).def > $(@D)/frozen.txt \
	  || { cat $(@D)/frozen.txt; exit 1; }
	tail -1 $(@D)/frozen.txt

$(ECO_TOP).def $(ECO_TOP).gds: $(ECO_TOP).odb

eco-cluster-bad: $(ECO_TOP).odb
	sed -f tests/cases/eco_cluster_bad.sed $(ECO_TOP).def > $(CLUSTER_ECO)/final/bad.def
	! cmp -s $(ECO_TOP).def $(CLUSTER_ECO)/final/bad.def
	! python3 scripts/compare_def.py $(BUILD)/ppe_cluster/final/ppe_cluster.def $(CLUSTER_ECO)/final/bad.def > $(CLUSTER_ECO)/final/bad.txt
	grep FAIL $(CLUSTER_ECO)/final/bad.txt
	grep -q "^FAIL  components/u_engine1: was .*, is .*71760" $(CLUSTER_ECO)/final/bad.txt

# The scan shift with the ECO engine at all four places. Chains 0 to 3 each
# run through one engine, so each is longer by what the ECO added to the
# engine's chain. The bad run keeps the base lengths and must fail on
# exactly those four chains.
ENGINE_CHAINS := 0 1 2 3

$(SCAN)/eco_chain.txt: $(BUILD)/ppe_cluster/stitch/chain.txt $(ENGINE_ECO)/droute/ppe_engine.odb
	mkdir -p $(@D)
	added=$$(( $$(awk 'NR == 1 {print $$4}' $(ENGINE_ECO)/droute/chain.txt) - $$(awk 'NR == 1 {print $$4}' $(BUILD)/ppe_engine/stitch/chain.txt) )); \
	awk -v added=$$added -v engines="$(ENGINE_CHAINS)" 'BEGIN {split(engines, list); for (i in list) through[list[i]] = 1} \
	  {if ($$2 in through) $$4 += added; print}' $< > $@

scan-shift-eco: $(SCAN)/cells.v $(SCAN)/eco_chain.txt $(ENGINE_ECO)/final/ppe_engine.odb $(foreach level,ppe_table_access ppe_cluster,$(call FINAL_OF,$(level)).odb)
	$(call scan_list,$(SCAN)/eco_shift.f,$(call FINAL_OF,ppe_cluster).v,$(ENGINE_ECO)/final/ppe_engine.v,$(SCAN)/eco_chain.txt)
	$(call simulate,$(SCAN)/eco_shift.f,scan_shift_tb,1) > $(SCAN)/eco_shift.txt 2>&1 || { tail -12 $(SCAN)/eco_shift.txt; exit 1; }
	grep -A9 "^chain 0:" $(SCAN)/eco_shift.txt

scan-shift-eco-bad: $(SCAN)/cells.v $(ENGINE_ECO)/final/ppe_engine.odb $(foreach level,ppe_table_access ppe_cluster,$(call FINAL_OF,$(level)).odb)
	$(call scan_list,$(SCAN)/eco_bad.f,$(call FINAL_OF,ppe_cluster).v,$(ENGINE_ECO)/final/ppe_engine.v)
	! $(call simulate,$(SCAN)/eco_bad.f,scan_shift_tb,1) > $(SCAN)/eco_bad.txt 2>&1
	grep "^chain [0-3]:" $(SCAN)/eco_bad.txt
	grep -q "^4 passed, 4 failed" $(SCAN)/eco_bad.txt

# Flat timing with the ECO engine at all four places, beside the top's own
# slack in the ECO cluster's slack run.
flat-timing-eco: $(ENGINE_ECO)/final/ppe_engine.odb $(foreach level,ppe_table_access ppe_cluster,$(call FINAL_OF,$(level)).odb)
	mkdir -p $(FLAT)/eco
	$(call flat_runs,$(FLAT)/eco,constraints,ENGINE_FINAL=$(ENGINE_ECO)/final)
	python3 scripts/compare_flat.py $(FLAT)/eco $(SIGNOFF_OUT)/ppe_cluster_eco.full/report.json

.PHONY: eco-engine eco-swaps eco-swaps-bad eco-equiv eco-equiv-bad eco-cluster eco-cluster-bad scan-shift-eco scan-shift-eco-bad flat-timing-eco
eco-engine: $(ENGINE_ECO)/final/ppe_engine.odb $(foreach corner,$(CORNERS),$(ENGINE_ECO)/views_$(corner)/ppe_engine.lib) $(ENGINE_ECO)/synth/synth.v
eco-equiv: $(ENGINE_ECO)/equiv/passed
eco-cluster: $(ECO_TOP).odb $(ECO_TOP).def $(ECO_TOP).gds

# ---------------------------------------------------------------- sign-off runs
# Lock, sources and bench are run at every level. The early run judges the
# constraints and taps on each level's placed DEF.
SIGNOFF_OUT := build/signoff

# The RTL is frozen, so the cluster's run also measures the bench's coverage
# of the whole RTL.
DESIGN_CHECKS             := lock,design,bench
DESIGN_CHECKS_ppe_cluster := lock,design,bench,coverage

design: $(addprefix design.,$(LEVELS))
$(foreach level,$(LEVELS),$(eval design.$(level): ; signoff run signoff/$(level).toml --only $(or $(DESIGN_CHECKS_$(level)),$(DESIGN_CHECKS)) -j $(THREADS) --out $(SIGNOFF_OUT)/$(level).bench))

# ---------------------------------------------------------------- whole sign-off
# Both revisions from their sources to GDS and views: the base at every
# level, and the ECO engine with the cluster around it. The partitions' whole
# runs go side by side, then the two clusters' runs, and last the project's
# own checks of the routed layouts. Every step runs, whatever an earlier one
# gave. SIGNOFF_FLAGS=--record writes each run's figures into
# runs/signoff.csv.
SIGNOFF_CHECKS := check-routed check-routed-bad scan-shift scan-shift-bad scan-shift-gate-bad flat-timing flat-timing-bad \
                  eco-swaps eco-swaps-bad eco-equiv eco-equiv-bad eco-cluster-bad scan-shift-eco scan-shift-eco-bad flat-timing-eco
PARTITION_RUNS := ppe_engine ppe_table_access ppe_engine_eco
CLUSTER_RUNS   := ppe_cluster ppe_cluster_eco
PARTITION_JOBS ?= 4
SIGNOFF_FLAGS  ?=
CLUSTER_JOBS   ?= 6

# A cluster's IR analysis loads each partition with the power of that
# partition's whole run, so the cluster runs only once both have one.
PARTITION_REPORTS             := $(foreach level,$(PARTITIONS),$(SIGNOFF_OUT)/$(level).full/report.json)
PARTITION_REPORTS_ppe_cluster := $(PARTITION_REPORTS)
PARTITION_REPORTS_ppe_cluster_eco := $(SIGNOFF_OUT)/ppe_engine_eco.full/report.json $(SIGNOFF_OUT)/ppe_table_access.full/report.json

# $(1) configurations, $(2) jobs of each; the runs go side by side.
define whole_runs
	pids=""; \
	for config in $(1); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $(2) --out $(SIGNOFF_OUT)/$$config.full > $(SIGNOFF_OUT)/$$config.full.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(1); do echo "---- sign-off $$config"; tail -1 $(SIGNOFF_OUT)/$$config.full.txt; done
endef

signoff: handoff eco-engine eco-cluster
	@mkdir -p $(SIGNOFF_OUT); failed=0; \
	$(call whole_runs,$(PARTITION_RUNS),$(PARTITION_JOBS)); \
	ready=""; \
	for config in $(CLUSTER_RUNS); do \
	  case $$config in \
	    ppe_cluster)     reports="$(PARTITION_REPORTS_ppe_cluster)" ;; \
	    ppe_cluster_eco) reports="$(PARTITION_REPORTS_ppe_cluster_eco)" ;; \
	  esac; \
	  if python3 scripts/check_partition_power.py $$reports; then ready="$$ready $$config"; \
	  else failed=1; echo "FAILED sign-off $$config: a partition has no power of its own"; fi; \
	done; \
	$(call whole_runs,$$ready,$(CLUSTER_JOBS)); \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "---- $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=1; echo "FAILED $$step"; }; \
	done; \
	test $$failed -eq 0

# The partition power check on a report without power, where it must fail.
check-partition-power-bad:
	! python3 scripts/check_partition_power.py tests/cases/partition_report_no_power.json > $(SIGNOFF_OUT)/partition_power_bad.txt
	grep -q "^FAIL  tests/cases/partition_report_no_power.json: no partition power" $(SIGNOFF_OUT)/partition_power_bad.txt

# ---------------------------------------------------------------- four-state reset check
# The check passes on the cluster and must fail when the reset is left out,
# and when one lane stage register loses its reset.
FOUR_STATE := build/four_state
ICG_MODEL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES  := rtl/ppe_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/table_access/*.sv rtl/top/*.sv))

$(FOUR_STATE)/files.f: $(RTL_FILES) tb/ppe_reset_x_tb.sv $(wildcard tb/macros/*.sv)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(wildcard tb/macros/*.sv) $(ICG_MODEL) tb/ppe_reset_x_tb.sv > $@

four-state: $(FOUR_STATE)/files.f
	$(call simulate,$<,ppe_reset_x_tb,1) > $(FOUR_STATE)/run.txt 2>&1
	grep -q "RESET X PASS" $(FOUR_STATE)/run.txt

four-state-bad: $(FOUR_STATE)/files.f
	! $(call simulate,$<,ppe_reset_x_tb,1) +skip_reset > $(FOUR_STATE)/bad.txt 2>&1
	grep -q "RESET X FAIL" $(FOUR_STATE)/bad.txt
	sed -f tests/cases/four_state_pending.sed rtl/top/ppe_lane_stage.sv > $(FOUR_STATE)/ppe_lane_stage.sv
	! cmp -s rtl/top/ppe_lane_stage.sv $(FOUR_STATE)/ppe_lane_stage.sv
	sed 's|^rtl/top/ppe_lane_stage.sv$$|$(FOUR_STATE)/ppe_lane_stage.sv|' $< > $(FOUR_STATE)/pending.f
	! $(call simulate,$(FOUR_STATE)/pending.f,ppe_reset_x_tb,1) > $(FOUR_STATE)/pending.txt 2>&1
	grep -q "RESET X FAIL" $(FOUR_STATE)/pending.txt

# ---------------------------------------------------------------- enable checks
# The cluster bench with checks bound to clock-gate enables, bank reads,
# readout buffer rows, the lane stages, the reset copies and the reply data
# writes. Every run passes on the RTL. Each fault in
# tests/cases/enable_faults is planted in a copy of one RTL file, and the run
# that the fault names must then fail, by its exit code or by a last line
# other than BENCH PASS, with the check that it names.
ENABLE_CHECKS := build/enable_checks
ENABLE_TESTS  := workload four_tables reply_wake backpressure core_reset reply_reset fabric_reset fabric_reset_write \
                 one_table idle_one program_load collisions isa reset_cuts halt_drain
ENABLE_FAULTS := $(sort $(wildcard tests/cases/enable_faults/*.sed))
bench_of       = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)

$(ENABLE_CHECKS)/files.f: $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/macros/*.sv) designs/ppe_cluster.json
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(ICG_MODEL) $(filter-out tb/ppe_cluster_tb.sv,$(call bench_of,ppe_cluster)) \
	  tb/ppe_enable_checks.sv tb/ppe_lane_checks.sv tb/ppe_cluster_tb.sv > $@

enable-checks: $(ENABLE_CHECKS)/files.f
	@failed=0; \
	for test in $(ENABLE_TESTS); do \
	  if $(call simulate_bench,$<,ppe_cluster_tb,1) +test=$$test > $(ENABLE_CHECKS)/$$test.txt 2>&1 \
	     && [ "$$(tail -1 $(ENABLE_CHECKS)/$$test.txt)" = "BENCH PASS" ]; then \
	    echo "passed $$test"; \
	  else \
	    echo "FAILED $$test"; failed=1; \
	  fi; \
	done; \
	exit $$failed

enable-checks-bad: $(ENABLE_CHECKS)/files.f
	@test -n "$(ENABLE_FAULTS)" || { echo "FAILED: no faults in tests/cases/enable_faults"; exit 1; }
	@failed=0; \
	for fault in $(ENABLE_FAULTS); do \
	  name=$$(basename $$fault .sed); module=$${name%%.*}; dir=$(ENABLE_CHECKS)/$$name; \
	  source=$$(ls rtl/*/$$module.sv); test=$$(sed -n 's/^# test: //p' $$fault); expect=$$(sed -n 's/^# expect: //p' $$fault); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed -f $$fault $$source > $$dir/$$module.sv; \
	  sed "s|^$$source\$$|$$dir/$$module.sv|" $< > $$dir/files.f; \
	  if cmp -s $$source $$dir/$$module.sv || ! grep -q "^$$dir/$$module.sv\$$" $$dir/files.f; then \
	    echo "FAILED $$name: the fault is not planted"; failed=1; \
	  elif $(call simulate_bench,$$dir/files.f,ppe_cluster_tb,1) +test=$$test > $$dir/run.txt 2>&1 \
	       && [ "$$(tail -1 $$dir/run.txt)" = "BENCH PASS" ]; then \
	    echo "FAILED $$name: test $$test passed"; failed=1; \
	  elif grep -q -F "$$expect" $$dir/run.txt; then \
	    echo "caught $$name"; \
	  else \
	    echo "FAILED $$name: no $$expect in $$dir/run.txt"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- mutants
mutants:
	signoff run signoff/ppe_cluster.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_cluster.mutants

early: $(addprefix early.,$(LEVELS))
early.ppe_cluster: $(CLUSTER_ROUTE).odb $(foreach level,$(PARTITIONS),$(call views_of,$(level)))
	signoff run signoff/ppe_cluster.toml --early $(CLUSTER_ROUTE).def -j $(THREADS) --out $(SIGNOFF_OUT)/ppe_cluster.early
define early_rules
early.$(1): $(BUILD)/$(1)/detail/$(1).odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/detail/$(1).def -j $(THREADS) --out $(SIGNOFF_OUT)/$(1).early
endef
$(foreach level,$(PARTITIONS),$(eval $(call early_rules,$(level))))

# ---------------------------------------------------------------- cell counts
# Synthesized cells of each level against the specification's estimates,
# the cluster with four engines.
cells: synth
	@printf "%-18s %10s %10s\n" level cells estimate
	@for entry in ppe_engine:21000 ppe_table_access:19000 ppe_cluster:10000; do \
	  level=$${entry%%:*}; \
	  printf "%-18s %10s %10s\n" $$level $$(awk '$$1 == "cells" {print $$2}' $(BUILD)/$$level/synth/results.txt) $${entry##*:}; \
	done
	@awk '$$1 == "cells" {total += (FILENAME ~ /ppe_engine/ ? 4 : 1) * $$2} END {printf "%-18s %10d %10d\n", "cluster, all", total, 113000}' \
	  $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/results.txt)

# ---------------------------------------------------------------- continuous integration
# Every step runs, whatever an earlier one gave, and the last line counts
# them. Two lanes run side by side: the layout steps, and the testbench,
# reset and mutant steps, which share no files with them. Each step keeps its
# log, and a failed step's tail is shown.
CI_FLOW  := $(LEVELS) equiv $(addprefix early.,$(LEVELS)) check-floorplan check-floorplan-bad check-flow-stops
CI_TESTS := $(addprefix design.,$(LEVELS)) four-state four-state-bad enable-checks enable-checks-bad mutants \
            check-partition-power-bad
CI_LOGS  := $(SIGNOFF_OUT)/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory VIEW_STAGE=detail $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$result $$step $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	lane $(CI_FLOW) > $(CI_LOGS)/flow.txt & \
	lane $(CI_TESTS) > $(CI_LOGS)/tests.txt & \
	wait; \
	cat $(CI_LOGS)/flow.txt $(CI_LOGS)/tests.txt; \
	for step in $$(awk '$$1 == "FAILED" {print $$2}' $(CI_LOGS)/flow.txt $(CI_LOGS)/tests.txt); do \
	  echo "---- $$step"; tail -20 $(CI_LOGS)/$$step.log; \
	done; \
	passed=$$(cat $(CI_LOGS)/flow.txt $(CI_LOGS)/tests.txt | grep -c '^passed'); \
	failed=$$(cat $(CI_LOGS)/flow.txt $(CI_LOGS)/tests.txt | grep -c '^FAILED'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_FLOW) $(CI_TESTS))
