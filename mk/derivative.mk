# DERIVATIVE AT LANES = 10
# The 100 MHz derivative builds mud_node and mud_top at LANES = 10 as the levels mud_node_l10 and
# mud_top_l10, under build/mud_node_l10 and build/mud_top_l10, with the release's stage rules: each stage
# reads the module's constraints and layout scripts and the level's own settings (flow/<level>/setup.tcl),
# and synthesis sets the define MUD_LANES=10. The release's targets, stamps and layouts do not change.
L10_LEVELS := mud_node_l10 mud_top_l10
L10_NODE := $(BUILD)/mud_node_l10
L10_NODE_ABSTRACT := $(L10_NODE)/mud_node.lef $(L10_NODE)/mud_node_slow.lib $(L10_NODE)/mud_node_fast.lib
L10_NODE_TYPICAL_VIEW := $(L10_NODE)/mud_node_typical.lib
L10_SIGNOFF_JOBS_mud_node_l10 ?= 6
L10_SIGNOFF_JOBS_mud_top_l10 ?= 3

.PHONY: l10-synth l10-place l10-route l10-gds l10-signoff l10 $(L10_LEVELS:%=signoff-%)

$(BUILD)/mud_node_l10/synth.sha: $(call rtl_of,mud_node_l10)
$(BUILD)/mud_top_l10/synth.sha: $(call rtl_of,mud_top_l10)
$(BUILD)/mud_top_l10/floorplan.sha: $(L10_NODE_ABSTRACT)

# ROUTED NODE VIEWS, one session for each corner role, as the release's
$(L10_NODE)/mud_node.lef: $(L10_NODE)/final.odb $(L10_NODE)/final_slow.spef flow/views.tcl $(PNR_HOOKS)
	FLOW_BLOCK=mud_node_l10 FLOW_BUILD=$(@D) FLOW_ROLE=slow $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_slow.log 2>&1
$(L10_NODE)/mud_node_slow.lib: $(L10_NODE)/mud_node.lef
	@test -s $@
$(L10_NODE)/mud_node_fast.lib: $(L10_NODE)/final.odb $(L10_NODE)/final_fast.spef flow/views.tcl
	FLOW_BLOCK=mud_node_l10 FLOW_BUILD=$(@D) FLOW_ROLE=fast $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_fast.log 2>&1
$(L10_NODE_TYPICAL_VIEW): $(L10_NODE)/final.odb $(L10_NODE)/final_typical.spef flow/views.tcl
	FLOW_BLOCK=mud_node_l10 FLOW_BUILD=$(@D) FLOW_ROLE=typical $(TIMEOUT) $(PNR_RUN) flow/views.tcl > $(@D)/views_typical.log 2>&1

# GDS
$(L10_NODE)/final.gds: $(L10_NODE)/final.def flow/gds.py
	$(TIMEOUT) $(PYTHON) flow/gds.py $< $@ $(GDS_ARGS_mud_node) > $(@D)/gds.log 2>&1
$(BUILD)/mud_top_l10/final.gds: $(BUILD)/mud_top_l10/final.def flow/gds.py $(L10_NODE)/final.gds $(L10_NODE)/mud_node.lef
	$(TIMEOUT) $(PYTHON) flow/gds.py $< $@ --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --lef $(L10_NODE)/mud_node.lef --gds $(L10_NODE)/final.gds > $(@D)/gds.log 2>&1

# LEVEL TARGETS
l10-synth: $(L10_LEVELS:%=$(BUILD)/%/synth.v)
l10-place: $(L10_LEVELS:%=$(BUILD)/%/placed.odb)
l10-route: $(L10_LEVELS:%=$(BUILD)/%/final.odb)
l10-gds: $(L10_LEVELS:%=$(BUILD)/%/final.gds) $(L10_NODE_TYPICAL_VIEW)
$(foreach level,$(L10_LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(L10_LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/placed.odb))
$(foreach level,$(L10_LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/final.odb))

# WHOLE SIGN-OFF OF THE DERIVATIVE
# The node's run first, since the top's reads it; never beside another whole sign-off run or a CI run.
# The top's run takes three jobs: at four, in run 14, its own processes reached 48 GB eight minutes in (the
# driver 17 GB, two synthesis jobs of 11.7 GB each and a timer of 8 GB) and the kernel stopped it; at two,
# in run 15, they peaked at 31 GB and reached the DRC windows after 2 h; at three, in run 15's probe, the
# machine peaked at 40.5 GB over the first 44 min, which covered the function groups and the DRC's cut.
signoff-mud_node_l10: $(L10_NODE)/final.gds $(L10_NODE)/final.def
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/mud_node_l10.toml -j $(L10_SIGNOFF_JOBS_mud_node_l10) $(SIGNOFF_ARGS)
signoff-mud_top_l10: $(BUILD)/mud_top_l10/final.gds $(BUILD)/mud_top_l10/final.def $(L10_NODE)/final.gds \
    $(L10_NODE_ABSTRACT) $(L10_NODE_TYPICAL_VIEW)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/mud_top_l10.toml -j $(L10_SIGNOFF_JOBS_mud_top_l10) $(SIGNOFF_ARGS)

l10-signoff:
	@$(MAKE) --no-print-directory l10-gds || { echo "make l10-signoff: the layouts did not build"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory signoff-mud_node_l10 || status=1; \
	$(MAKE) --no-print-directory signoff-mud_top_l10 || status=1; \
	exit $$status

l10: l10-signoff

# OWN CHECKS AT L = 10
# The release's layout checks and the top timed with the node's views, run on the derivative's final
# layouts under build/checks_l10, and the equivalence and four-state checks of its levels.
L10_CHECK_VARS := LAYOUT_CHECKS=$(BUILD)/checks_l10 FLOW_LEVEL_mud_node=mud_node_l10 FLOW_LEVEL_mud_top=mud_top_l10 \
  FINAL_DEF_mud_node=$(L10_NODE)/final.def FINAL_DEF_mud_top=$(BUILD)/mud_top_l10/final.def \
  FINAL_NETLIST_mud_node=$(L10_NODE)/final.v FINAL_NETLIST_mud_top=$(BUILD)/mud_top_l10/final.v \
  FINAL_SPEF_mud_node_slow=$(L10_NODE)/final_slow.spef FINAL_SPEF_mud_node_fast=$(L10_NODE)/final_fast.spef \
  FINAL_SPEF_mud_top_slow=$(BUILD)/mud_top_l10/final_slow.spef \
  FINAL_SPEF_mud_top_fast=$(BUILD)/mud_top_l10/final_fast.spef FINAL_NODE_LEF=$(L10_NODE)/mud_node.lef \
  FINAL_GDS_mud_node=$(L10_NODE)/final.gds NODE_SIGNOFF_DIR=$(BUILD)/signoff/mud_node_l10 VIEW_NODE_LIBS=$(L10_NODE)
EQUIV_NETLIST_mud_node_l10 ?= $(L10_NODE)/final.v
EQUIV_NETLIST_mud_top_l10 ?= $(BUILD)/mud_top_l10/final.v
EQUIV_STAGES_mud_node_l10 ?= $(L10_NODE)/stages
EQUIV_STAGES_mud_top_l10 ?= $(BUILD)/mud_top_l10/stages
XCHECK_NETLIST_mud_node_l10 ?=
XCHECK_NETLIST_mud_top_l10 ?=
$(foreach level,$(L10_LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: l10-checks l10-layout-checks l10-equiv l10-xcheck l10-drc-deck l10-check-drc-deck
l10-layout-checks:
	$(MAKE) --no-print-directory layout-checks check-views $(L10_CHECK_VARS)
l10-drc-deck:
	$(MAKE) --no-print-directory drc-deck $(L10_CHECK_VARS)
l10-check-drc-deck:
	$(MAKE) --no-print-directory check-drc-deck $(L10_CHECK_VARS)
l10-equiv: $(L10_LEVELS:%=equiv-%)
l10-xcheck: $(L10_LEVELS:%=xcheck-%)
l10-checks:
	@status=0; \
	$(MAKE) --no-print-directory l10-layout-checks || status=1; \
	$(MAKE) --no-print-directory l10-equiv || status=1; \
	$(MAKE) --no-print-directory l10-xcheck || status=1; \
	exit $$status

# Each stage's database stays for a restart from it, as the release's do.
.PRECIOUS: $(foreach level,$(L10_LEVELS),$(addprefix $(BUILD)/$(level)/,floorplan.odb placed.odb cts.odb routed.odb \
  eco.odb final.odb))

# GRID ALIGNMENT EXPERIMENT (review finding R-13)
# The derivative's top laid out again with its M7 straps moved half their 5 um pitch against the nodes, and
# sign-off's power and drop analysis on it alone, to show how the drop at the nodes follows the alignment.
R13_SHIFT := 2.5
R13_BUILD := $(BUILD)/r13_shift
R13_STAGES := floorplan place cts route eco finish

.PHONY: r13-shift
r13-shift: $(R13_BUILD)/mud_top_l10/final.gds
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/mud_top_l10.toml --only power,ir -j $(L10_SIGNOFF_JOBS_mud_top_l10) \
	  -D layout=$(R13_BUILD)/mud_top_l10 --out $(BUILD)/signoff/mud_top_l10_shift

$(R13_BUILD)/mud_top_l10/final.def: $(BUILD)/mud_top_l10/synth.v $(L10_NODE_ABSTRACT) flow/mud_top_l10/setup.tcl \
    flow/mud_top/floorplan.tcl
	mkdir -p $(@D)
	ln -sfn $(abspath $(L10_NODE)) $(R13_BUILD)/mud_node_l10
	cp $< $(@D)/synth.v
	for stage in $(R13_STAGES); do \
	  FLOW_M7_SHIFT=$(R13_SHIFT) FLOW_BLOCK=mud_top_l10 FLOW_BUILD=$(@D) $(TIMEOUT) $(PNR_RUN) flow/$$stage.tcl \
	    > $(@D)/$$stage.log 2>&1 || exit 1; \
	done
$(R13_BUILD)/mud_top_l10/final.gds: $(R13_BUILD)/mud_top_l10/final.def $(L10_NODE)/final.gds
	$(TIMEOUT) $(PYTHON) flow/gds.py $< $@ --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --lef $(L10_NODE)/mud_node.lef --gds $(L10_NODE)/final.gds > $(@D)/gds.log 2>&1

# TOP COVERAGE AND MUTANTS AT L = 10, A MEASUREMENT
# Sign-off measures neither while the locked upstream run fails at L = 10 (tb/pending). This measures both
# from the other eleven runs, to be read against the release's; it signs off nothing, and the items stay
# open in the derivative's sign-off.
L10_MEASURE := $(BUILD)/measure/mud_top_l10_no_upstream.json
$(L10_MEASURE): designs/mud_top_l10.json scripts/drop_bench_run.py
	mkdir -p $(@D)
	$(PYTHON) scripts/drop_bench_run.py $< upstream $@
.PHONY: l10-top-measure
l10-top-measure: $(L10_MEASURE)
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/measure/mud_top_l10_no_upstream.toml --only coverage,mutants \
	  -j $(L10_SIGNOFF_JOBS_mud_top_l10) --out $(BUILD)/signoff/mud_top_l10.measure
