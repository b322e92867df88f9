# ============================================================================
# Makefile
# Synthesis, partition layout, checks and sign-off runs
# ============================================================================

include tools/tools.mk

BUILD      := build/flow
PARTITIONS := ppe_engine ppe_table_access
LEVELS     := $(PARTITIONS) ppe_cluster
STAGES     := floorplan power scan global stitch detail

MACROS_ppe_engine       := fakeram_256x64 fakeregfile_128x64
MACROS_ppe_table_access := fakeregfile_64x64
MACROS_ppe_cluster      :=

SCRIPT_floorplan := floorplan
SCRIPT_power     := power
SCRIPT_scan      := scan
SCRIPT_global    := global_place
SCRIPT_stitch    := stitch
SCRIPT_detail    := detail_place

.PHONY: all synth cells ci early equiv check-floorplan check-floorplan-bad design $(LEVELS) FORCE
.DELETE_ON_ERROR:

all: $(PARTITIONS) synth

# ---------------------------------------------------------------- sources
rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
sdc_of = constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc

# A stage runs again only when the content of its inputs or its command
# changes, whatever the files' dates: its stamp is rewritten only then.
# $(1) stamp, $(2) input files, $(3) command text
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ---------------------------------------------------------------- synthesis
# $(1) level
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$@,$(call rtl_of,$(1)) $(call sdc_of,$(1)) tools/synth_$(1).tcl,$$(call synthesize,$(1),X,Y))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(call rtl_of,$(1)))

$(1).synth: $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(addsuffix .synth,$(LEVELS))

# ---------------------------------------------------------------- partition layout
# $(1) level, $(2) stage, $(3) input file of the stage
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) FORCE
	$$(call stamp,$$@,$(3) flow/setup.tcl flow/checks.tcl flow/$(1).tcl flow/$(SCRIPT_$(2)).tcl \
	  $(if $(filter floorplan,$(2)),flow/arrange_$(1).tcl) $(call sdc_of,$(1)),$$(call place_and_route,$(SCRIPT_$(2)),X))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	rm -f $(BUILD)/$(1)/$(2)/faults.txt
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(3) INPUT_DB=$(3) \
	  $$(call place_and_route,$(SCRIPT_$(2)),$(BUILD)/$(1)/$(2)) || { tail -5 $(BUILD)/$(1)/$(2)/screen.txt; exit 1; }

$(1).$(2): $(BUILD)/$(1)/$(2)/$(1).odb
endef
$(foreach level,$(PARTITIONS),\
  $(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth/synth.v))\
  $(eval $(call stage_rules,$(level),power,$(BUILD)/$(level)/floorplan/$(level).odb))\
  $(eval $(call stage_rules,$(level),scan,$(BUILD)/$(level)/power/$(level).odb))\
  $(eval $(call stage_rules,$(level),global,$(BUILD)/$(level)/scan/$(level).odb))\
  $(eval $(call stage_rules,$(level),stitch,$(BUILD)/$(level)/global/$(level).odb))\
  $(eval $(call stage_rules,$(level),detail,$(BUILD)/$(level)/stitch/$(level).odb)))

ppe_engine: ppe_engine.detail
ppe_table_access: ppe_table_access.detail
ppe_cluster: ppe_cluster.synth

FORCE:
