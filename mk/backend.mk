# CLOCK TREE, ROUTING, ECO AND FINAL LAYOUT
# Each stage starts from the database of the stage before it and is redone when the content of its inputs
# changes, by the Makefile's stamps.
BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
# A derivative level's own settings file, which the back-end stages read too; none for the release's levels
derived_settings = $(if $(filter %_l10,$(1)),flow/$(1)/setup.tcl)
NODE_FINAL_GDS := $(BUILD)/mud_node/final.gds

.PRECIOUS: $(BUILD)/%/cts.sha $(BUILD)/%/routed.sha $(BUILD)/%/eco.sha $(BUILD)/%/final.sha $(BUILD)/%/final_full.png
.PHONY: cts route eco finish gds backend final-pictures doc-pictures trunks $(LEVELS:%=%-backend)

# CLOCK TREE
$(BUILD)/%/cts.sha: $(BUILD)/%/placed.odb flow/cts.tcl $$(call script_of,$$*,clock.tcl) $$(call sdc_of,$$*) $(BACKEND_COMMON) \
    $$(call derived_settings,$$*) FORCE
	$(stamp)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1

# GLOBAL AND DETAILED ROUTE
$(BUILD)/%/routed.sha: $(BUILD)/%/cts.odb flow/route.tcl $$(call script_of,$$*,clock.tcl) $$(call script_of,$$*,route.tcl) \
    $$(call sdc_of,$$*) $(BACKEND_COMMON) $$(call derived_settings,$$*) FORCE
	$(stamp)

$(BUILD)/%/routed.odb: $(BUILD)/%/routed.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1

# ECO ON THE ROUTED DATABASE
$(BUILD)/%/eco.sha: $(BUILD)/%/routed.odb flow/eco.tcl $$(call script_of,$$*,clock.tcl) $$(call script_of,$$*,route.tcl) \
    $$(call sdc_of,$$*) $(BACKEND_COMMON) $$(call derived_settings,$$*) FORCE
	$(stamp)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
$(BUILD)/%/final.sha: $(BUILD)/%/eco.odb flow/finish.tcl $$(call script_of,$$*,route.tcl) $$(call sdc_of,$$*) $(BACKEND_COMMON) \
    $$(call derived_settings,$$*) FORCE
	$(stamp)

$(BUILD)/%/final.odb: $(BUILD)/%/final.sha
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/finish.tcl > $(@D)/finish.log 2>&1
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final_slow.spef $(BUILD)/%/final_fast.spef \
  $(BUILD)/%/final_typical.spef: $(BUILD)/%/final.odb
	@test -s $@

# ROUTED NODE VIEWS
# The top is laid out against the routed node: its LEF and one timing view for each corner role, each
# written in a session of its own. These rules take the place of the placed node's views.
$(BUILD)/mud_node/mud_node.lef: $(BUILD)/mud_node/final.odb $(BUILD)/mud_node/final_slow.spef flow/views.tcl $(PNR_HOOKS)
	FLOW_BLOCK=mud_node FLOW_BUILD=$(@D) FLOW_ROLE=slow $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_slow.log 2>&1
$(BUILD)/mud_node/mud_node_slow.lib: $(BUILD)/mud_node/mud_node.lef
	@test -s $@
$(BUILD)/mud_node/mud_node_fast.lib: $(BUILD)/mud_node/final.odb $(BUILD)/mud_node/final_fast.spef flow/views.tcl
	FLOW_BLOCK=mud_node FLOW_BUILD=$(@D) FLOW_ROLE=fast $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_fast.log 2>&1
$(NODE_TYPICAL_VIEW): $(BUILD)/mud_node/final.odb $(BUILD)/mud_node/final_typical.spef flow/views.tcl
	FLOW_BLOCK=mud_node FLOW_BUILD=$(@D) FLOW_ROLE=typical $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_typical.log 2>&1

# GDS
GDS_ARGS_mud_node := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
GDS_ARGS_mud_top := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  --lef $(BUILD)/mud_node/mud_node.lef --gds $(NODE_FINAL_GDS)

$(BUILD)/mud_node/final.gds: $(BUILD)/mud_node/final.def flow/gds.py
	$(TIMEOUT) $(PYTHON) flow/gds.py $< $@ $(GDS_ARGS_mud_node) > $(@D)/gds.log 2>&1
$(BUILD)/mud_top/final.gds: $(BUILD)/mud_top/final.def flow/gds.py $(NODE_FINAL_GDS) $(BUILD)/mud_node/mud_node.lef
	$(TIMEOUT) $(PYTHON) flow/gds.py $< $@ $(GDS_ARGS_mud_top) > $(@D)/gds.log 2>&1

# PICTURES AND TRUNK LAYERS
$(BUILD)/%/final_full.png: $(BUILD)/%/final.def flow/image.tcl
	FLOW_BLOCK=$* FLOW_BUILD=$(@D) FLOW_STAGE=final FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(TIMEOUT) openroad -exit -no_init flow/image.tcl > $(@D)/final_image.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final_full.png
	$(MAGICK) $< $(PICTURE_COLOURS) $@

$(BUILD)/mud_top/readme.png: $(BUILD)/mud_top/final_full.png
	$(MAGICK) $< -filter Lanczos -resize 1600x $(PICTURE_COLOURS) $@

# The pictures committed under doc/images are copies of these, made by this target after a run.
DOC_PICTURES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png $(BUILD)/$(level)/final.png)
doc-pictures: $(DOC_PICTURES) $(BUILD)/mud_top/readme.png
	for level in $(LEVELS); do for stage in placed final; do \
	  cp $(BUILD)/$$level/$$stage.png doc/images/$${level}_$$stage.png; done; done
	cp $(BUILD)/mud_top/readme.png doc/images/mud_top_readme.png

TRUNK_ARGS_mud_top := --lef $(BUILD)/mud_node/mud_node.lef
$(BUILD)/%/trunks.rpt: $(BUILD)/%/final.def scripts/check_layout.py
	python3 scripts/check_layout.py trunks $* $< $(TRUNK_ARGS_$*) > $@.new; status=$$?; mv $@.new $@; cat $@; exit $$status
$(BUILD)/mud_top/trunks.rpt: $(BUILD)/mud_node/mud_node.lef

# LEVEL TARGETS
cts: $(LEVELS:%=$(BUILD)/%/cts.odb)
route: $(LEVELS:%=$(BUILD)/%/routed.odb)
eco: $(LEVELS:%=$(BUILD)/%/eco.odb)
finish: $(LEVELS:%=$(BUILD)/%/final.odb)
gds: $(LEVELS:%=$(BUILD)/%/final.gds)
final-pictures: $(LEVELS:%=$(BUILD)/%/final.png)
trunks: $(LEVELS:%=$(BUILD)/%/trunks.rpt)
backend: gds abstract trunks final-pictures

$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/routed.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD)/$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-finish: $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-backend: $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/trunks.rpt $(BUILD)/$(level)/final.png))
mud_node-backend: $(NODE_ABSTRACT) $(NODE_TYPICAL_VIEW)
