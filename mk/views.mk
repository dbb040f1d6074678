# HAND-OFF VIEWS
# Each level's deliverables in build/<level>/views/, from its final database. The node's LEF and timing
# views are copies of the files that the top was laid out and signed off with; the top's own are written
# here, one session for each corner role.
PYTHON ?= python3
VIEW_LEVELS := mud_node mud_top
VIEW_ROLES := slow typical fast
VIEW_MODES := func shift
VIEW_TIMEOUT ?= timeout 3600
VIEW_NODE := $(BUILD)/mud_node/views
VIEW_TOP := $(BUILD)/mud_top/views
VIEW_NODE_FILES := $(NODE_ABSTRACT) $(NODE_TYPICAL_VIEW)

view_files = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v _physical.v $(VIEW_ROLES:%=_%.lib) \
  $(VIEW_ROLES:%=_%.spef) $(foreach mode,$(VIEW_MODES),$(VIEW_ROLES:%=_$(mode)_%.sdc)))

.PHONY: views check-views $(VIEW_LEVELS:%=%-views)

# The typical parasitics are reached only through pattern rules, which would make them intermediate files
# for make to delete.
.PRECIOUS: $(foreach level,$(VIEW_LEVELS),$(VIEW_ROLES:%=$(BUILD)/$(level)/final_%.spef))

# COPIES OF THE FINAL LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so the three corners' parasitics are the same file.
define view_copy_rules
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_copy_rules,$(level))))

# NETLIST WITH PHYSICAL CELLS, AND THE TOP'S ABSTRACT
$(VIEW_NODE)/mud_node_physical.v: $(BUILD)/mud_node/final.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	FLOW_BLOCK=mud_node FLOW_BUILD=$(BUILD)/mud_node FLOW_ROLE=slow HANDOFF_STEP=layout \
	  $(VIEW_TIMEOUT) $(PNR_RUN) flow/handoff.tcl > $(BUILD)/mud_node/handoff_layout.log 2>&1
$(VIEW_TOP)/mud_top.lef: $(BUILD)/mud_top/final.odb flow/handoff.tcl $(FLOW_COMMON) $(PNR_HOOKS)
	@mkdir -p $(@D)
	FLOW_BLOCK=mud_top FLOW_BUILD=$(BUILD)/mud_top FLOW_ROLE=slow HANDOFF_STEP=layout HANDOFF_LEF=$@ \
	  $(VIEW_TIMEOUT) $(PNR_RUN) flow/handoff.tcl > $(BUILD)/mud_top/handoff_layout.log 2>&1
$(VIEW_TOP)/mud_top_physical.v: $(VIEW_TOP)/mud_top.lef
	@test -s $@

# NODE LEF AND TIMING VIEWS
# Copied from the files that the top's floorplan stamp records; the check below holds them to it.
$(VIEW_NODE)/mud_node.lef: $(BUILD)/mud_node/mud_node.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_NODE)/mud_node_%.lib: $(BUILD)/mud_node/mud_node_%.lib
	@mkdir -p $(@D)
	cp $< $@

# TOP TIMING VIEWS
# Written like the node's: functional mode, no port driver and no derates, one session a corner role.
$(VIEW_TOP)/mud_top_%.lib: $(BUILD)/mud_top/final.odb $(BUILD)/mud_top/final_%.spef flow/handoff.tcl \
    constraints/mud_top.sdc $(FLOW_COMMON) $(VIEW_NODE_FILES)
	@mkdir -p $(@D)
	FLOW_BLOCK=mud_top FLOW_BUILD=$(BUILD)/mud_top FLOW_ROLE=$* HANDOFF_STEP=liberty \
	  $(VIEW_TIMEOUT) $(PNR_RUN) flow/handoff.tcl > $(BUILD)/mud_top/handoff_$*.log 2>&1

# CONSTRAINTS OF EACH MODE AND CORNER ROLE
# As sign-off reads them, written out by the timer: one session for each mode and role.
define view_sdc_rule
$(BUILD)/$(1)/views/$(1)_$(2)_%.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_%.spef flow/handoff.tcl \
    constraints/$(1).sdc $(FLOW_COMMON) $(if $(filter mud_top,$(1)),$(VIEW_NODE_FILES))
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_ROLE=$$* HANDOFF_STEP=sdc HANDOFF_MODE=$(2) \
	  $(VIEW_TIMEOUT) $(PNR_RUN) flow/handoff.tcl > $(BUILD)/$(1)/handoff_$(2)_$$*.log 2>&1
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(level),$(mode)))))

# CHECKSUMS
# The node's views must be the top's: the check fails when the top was built with other files.
$(VIEW_NODE)/SHA256SUMS: $(call view_files,mud_node) scripts/check_views.py
	$(PYTHON) scripts/check_views.py node-views $(VIEW_NODE) --stamp $(BUILD)/mud_top/floorplan.sha \
	  --node $(BUILD)/mud_node --same mud_node_typical.lib --same mud_node_slow.lib --same mud_node_fast.lib \
	  --same mud_node.lef --out $(BUILD)/mud_node/views.rpt
	cd $(@D) && sha256sum $(notdir $(call view_files,mud_node)) > SHA256SUMS
$(VIEW_TOP)/SHA256SUMS: $(call view_files,mud_top)
	cd $(@D) && sha256sum $(notdir $(call view_files,mud_top)) > SHA256SUMS

mud_node-views: $(VIEW_NODE)/SHA256SUMS
mud_top-views: $(VIEW_TOP)/SHA256SUMS
views: $(VIEW_LEVELS:%=%-views)

# NODE VIEWS AGAINST FLAT TIMING
# The top timed with the node's timing views, each mode and corner in a session of its own, set beside
# the flat timing of the chip. The comparison fails where a report or one of its sections is missing.
VIEW_CHECKS := $(LAYOUT_CHECKS)/views
VIEW_NODE_LIBS ?= $(VIEW_NODE)

define view_timing_rule
$(VIEW_CHECKS)/$(1)-$(2).rpt: flow/view_timing.tcl flow/platform.tcl constraints/mud_top.sdc constraints/grade.tcl \
    $(FINAL_NETLIST_mud_top) $(FINAL_SPEF_mud_top_$(2)) $(VIEW_NODE_LIBS)/mud_node_$(2).lib
	@mkdir -p $$(@D)
	VIEW_MODE=$(1) VIEW_ROLE=$(2) FLOW_THREADS=$(LAYOUT_THREADS) VIEW_NODE_LIB=$(VIEW_NODE_LIBS)/mud_node_$(2).lib \
	  VIEW_TOP_NETLIST=$(FINAL_NETLIST_mud_top) VIEW_TOP_SPEF=$(FINAL_SPEF_mud_top_$(2)) \
	  $(LAYOUT_TIMEOUT) $(PNR_RUN) flow/view_timing.tcl > $$@.new 2>&1
	mv $$@.new $$@
endef
$(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),$(eval $(call view_timing_rule,$(mode),$(role)))))
VIEW_TIMING_REPORTS := $(foreach mode,$(LAYOUT_MODES),$(foreach role,$(LAYOUT_ROLES),$(VIEW_CHECKS)/$(mode)-$(role).rpt))

check-views: $(VIEW_TIMING_REPORTS) $(FLAT_REPORTS) scripts/check_views.py
	$(PYTHON) scripts/check_views.py compare $(VIEW_TIMING_REPORTS) --flat $(FLAT_REPORTS) \
	  --out $(VIEW_CHECKS)/comparison.rpt
