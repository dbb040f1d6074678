include tools/tools.mk

# The machine's flow scripts and process kits, where its profile does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export FLOW_THREADS := $(THREADS)
BUILD := build
LEVELS := mud_node mud_top
TIMEOUT := timeout 7200

.PHONY: all synth floorplan place report pictures abstract check-floorplan versions clean-flow FORCE
all: place

# RTL of a level, as its design file lists it
rtl_of = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# A derivative level (NAME_l10, mk/derivative.mk) builds the module NAME at LANES = 10. It takes NAME's
# constraints and layout scripts, and its own settings file adds its sizes to NAME's. The stage rules name
# their inputs through these, so that a level's stamps list the files that its stages read.
.SECONDEXPANSION:
module_of = $(patsubst %_l10,%,$(1))
defines_of = $(if $(filter %_l10,$(1)),MUD_LANES=10)
settings_of = $(if $(filter %_l10,$(1)),flow/$(1)/setup.tcl) flow/$(call module_of,$(1))/setup.tcl
sdc_of = constraints/$(call module_of,$(1)).sdc
script_of = flow/$(call module_of,$(1))/$(2)

# A stamp holds the hash of its inputs and is rewritten only when that changes, so that a stage is redone
# when its inputs' content changes and not when their dates do.
# make signoff runs two makes side by side, so each writes its own temporary file.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Stamps are kept between runs; make would delete them as intermediate files.
.PRECIOUS: $(BUILD)/%/synth.sha $(BUILD)/%/floorplan.sha $(BUILD)/%/placed.sha $(BUILD)/%/placed_full.png

FLOW_COMMON := flow/common.tcl flow/platform.tcl constraints/grade.tcl
NODE_ABSTRACT := $(BUILD)/mud_node/mud_node.lef $(BUILD)/mud_node/mud_node_slow.lib $(BUILD)/mud_node/mud_node_fast.lib
NODE_TYPICAL_VIEW := $(BUILD)/mud_node/mud_node_typical.lib

# SYNTHESIS
$(BUILD)/%/synth.sha: tools/synth.tcl flow/platform.tcl constraints/grade.tcl $$(call sdc_of,$$*) designs/%.json FORCE
	$(stamp)
$(BUILD)/mud_node/synth.sha: $(call rtl_of,mud_node)
$(BUILD)/mud_top/synth.sha: $(call rtl_of,mud_top)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha
	SYNTH_MODULE=$(call module_of,$*) SYNTH_DEFINES='$(call defines_of,$*)' \
	  $(TIMEOUT) $(SYNTH_RUN) $* $(@D) $(call rtl_of,$*) > $(@D)/synth.log 2>&1
	-python3 scripts/cell_counts.py $@ > $(@D)/cell_counts.txt; cat $(@D)/cell_counts.txt

# FLOORPLAN
$(BUILD)/%/floorplan.sha: $(BUILD)/%/synth.v flow/floorplan.tcl flow/scan.tcl $$(call settings_of,$$*) \
    $$(call script_of,$$*,floorplan.tcl) $$(call sdc_of,$$*) $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/mud_top/floorplan.sha: $(NODE_ABSTRACT)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1

# PLACEMENT
$(BUILD)/%/placed.sha: $(BUILD)/%/floorplan.odb flow/place.tcl flow/scan.tcl $$(call settings_of,$$*) $$(call sdc_of,$$*) \
    $(FLOW_COMMON) FORCE
	$(stamp)

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1

# REPORTS AND PICTURES
$(BUILD)/%/placed.rpt: $(BUILD)/%/placed.odb flow/report.tcl
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/report.tcl > $@.log 2>&1
	mv $@.log $@

# The drawing tool writes a full-colour picture at 0.13 um a pixel, where each row of cells is two pixels
# high; ImageMagick reduces it to 256 colours at the same size, which keeps the floorplan, macros and
# strips readable at under 2 MB. The README's picture is the final top at 1,600 pixels wide.
MAGICK ?= magick
PICTURE_COLOURS := -colors 256 -define png:compression-level=9

$(BUILD)/%/placed_full.png: $(BUILD)/%/placed.odb flow/image.tcl
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(TIMEOUT) \
	  openroad -exit -no_init flow/image.tcl > $(@D)/image.log 2>&1

$(BUILD)/%/placed.png: $(BUILD)/%/placed_full.png
	$(MAGICK) $< $(PICTURE_COLOURS) $@

# NODE ABSTRACT
# The top takes the routed node as a hardened block: its LEF and a timing view for each corner role, whose
# rules are in mk/backend.mk.

# LEVEL TARGETS
synth: $(LEVELS:%=$(BUILD)/%/synth.v)
floorplan: $(LEVELS:%=$(BUILD)/%/floorplan.odb)
place: $(LEVELS:%=$(BUILD)/%/placed.odb)
report: $(LEVELS:%=$(BUILD)/%/placed.rpt)
pictures: $(LEVELS:%=$(BUILD)/%/placed.png)
abstract: $(NODE_ABSTRACT)

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/placed.odb))
$(foreach level,$(LEVELS),$(eval $(level)-report: $(BUILD)/$(level)/placed.rpt))
$(foreach level,$(LEVELS),$(eval $(level)-picture: $(BUILD)/$(level)/placed.png))

# CHECKS
check-floorplan: $(LEVELS:%=$(BUILD)/%/placed.odb)
	python3 scripts/check_floorplan.py mud_node $(BUILD)/mud_node/placed.def
	python3 scripts/check_floorplan.py mud_top $(BUILD)/mud_top/placed.def --lef $(BUILD)/mud_node/mud_node.lef

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(LEVELS:%=$(BUILD)/%)

# PROJECT CHECKS
include mk/test.mk mk/checks.mk mk/model.mk mk/signoff.mk mk/ci.mk mk/lanes.mk mk/views.mk
-include mk/backend.mk
include mk/derivative.mk
