ECO = build/eco

# the requirements' bounds on each change
ECO_MAX_ADDED = 200
ECO_MAX_MOVED = 400

.PHONY: eco-b eco-b_flag own-checks-b own-checks-b_flag keep-views-b keep-views-b_flag route-rounds-test

# the stages from synthesis to the patched global route belong to the revision. Route,
# fill, final report, GDS and views are the base recipes, with the detailed route held to
# the nets that the patch opened (flow/eco/route.py). They are run by a second make on the
# revision's build folder, which must not define these rules again.
ifeq ($(ECO_REVISION),)

# revision, build folder of the revision below, its synthesized netlist
define eco_revision

# start database, the final layout below unless given on the command line
ECO_START_$(1) ?= $(2)/results/6_final.odb

# synthesis of the patched copy, with the base settings
$(ECO)/$(1)/synth/results/1_2_yosys.v: eco-source-$(1) FORCE
	$$(MAKE) --no-print-directory ECO_REVISION=$(1) BUILD=$(ECO)/$(1)/synth \
	  RTL="$$$$(echo $(ECO)/$(1)/src/rtl/*.sv)" $$@

# netlist patch on the database below, up to the incremental global route
PATCH_INPUTS_$(1) = $(ECO)/$(1)/synth/results/1_2_yosys.v $(3) \
	$$(ECO_START_$(1)) $$(basename $$(ECO_START_$(1))).sdc \
	flow/eco/patch.py flow/eco/netlist.py flow/eco/messages.py flow/eco/wires.py flow/eco/netlist_json.tcl $(CONFIG)

$(ECO)/$(1)/stamps/grt.sha: $(ECO)/$(1)/synth/results/1_2_yosys.v $(3) $$(ECO_START_$(1)) FORCE
	@mkdir -p $$(@D)
	$$(call digest,$$(PATCH_INPUTS_$(1)),$(ECO_MAX_ADDED) $(ECO_MAX_MOVED))

$(ECO)/$(1)/results/5_1_grt.odb: $(ECO)/$(1)/stamps/grt.sha
	@mkdir -p $(ECO)/$(1)/objects $(ECO)/$(1)/logs
	NETLIST=$(ECO)/$(1)/synth/results/1_2_yosys.v JSON=$(ECO)/$(1)/objects/revision.json \
	  yosys -q -c flow/eco/netlist_json.tcl
	NETLIST=$(3) JSON=$(ECO)/$(1)/objects/older.json yosys -q -c flow/eco/netlist_json.tcl
	ECO_REVISION=$(1) ECO_START=$$(abspath $$(ECO_START_$(1))) \
	  ECO_START_SDC=$$(abspath $$(basename $$(ECO_START_$(1))).sdc) \
	  ECO_REVISION_JSON=$$(abspath $(ECO)/$(1)/objects/revision.json) \
	  ECO_OLDER_JSON=$$(abspath $(ECO)/$(1)/objects/older.json) \
	  ECO_MAX_ADDED=$(ECO_MAX_ADDED) ECO_MAX_MOVED=$(ECO_MAX_MOVED) \
	  /usr/bin/time -v -o $(ECO)/$(1)/logs/patch.time \
	  $$(ORFS) WORK_HOME=$$(abspath $(ECO)/$(1)) RESULTS_DIR=$$(abspath $(ECO)/$(1)/results) \
	  LOG_DIR=$$(abspath $(ECO)/$(1)/logs) REPORTS_DIR=$$(abspath $(ECO)/$(1)/reports) \
	  OBJECTS_DIR=$$(abspath $(ECO)/$(1)/objects) \
	  RUN_SCRIPT=$$(abspath flow/eco/patch.py) RUN_LOG_NAME_STEM=5_0_patch run

# detailed route, fill, final report, GDS and views
$(ECO)/$(1)/results/6_final.odb: $(ECO)/$(1)/results/5_1_grt.odb FORCE
	$$(MAKE) --no-print-directory ECO_REVISION=$(1) BUILD=$(ECO)/$(1) \
	  RTL="$$$$(echo $(ECO)/$(1)/src/rtl/*.sv)" -o $(ECO)/$(1)/results/5_1_grt.odb final views

eco-$(1): $(ECO)/$(1)/results/6_final.odb

# the project's own checks on the revision's final database and views
own-checks-$(1):
	$$(MAKE) --no-print-directory ECO_REVISION=$(1) BUILD=$(ECO)/$(1) SYNTH_ODB=$$(RESULTS)/1_synth.odb own-checks

keep-views-$(1):
	$$(MAKE) --no-print-directory ECO_REVISION=$(1) BUILD=$(ECO)/$(1) KEPT_VIEWS=views/lvcd_$(1) keep-views

endef

# The revision route's rounds (flow/eco/route.py) on a planted case of the stock flow's small
# design (tests/cases/route_rounds.py): the first round must end with markers, and a later
# round must open the nets at them and end with none. About 30 minutes at two threads; not part
# of the build or CI.
ROUNDS_TEST = build/route_rounds
ROUNDS_DESIGN = $(FLOW_HOME)/designs/asap7/gcd/config.mk

route-rounds-test:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROUNDS_DESIGN) \
	  WORK_HOME=$(abspath $(ROUNDS_TEST)) NUM_CORES=$(NUM_CORES) route
	rm -rf $(ROUNDS_TEST)/case && mkdir -p $(ROUNDS_TEST)/case/reports $(ROUNDS_TEST)/case/objects
	openroad -no_splash -exit -python tests/cases/route_rounds.py \
	  $(ROUNDS_TEST)/results/asap7/gcd/base/5_2_route.odb $(abspath $(ROUNDS_TEST)/case)
	cd $(ROUNDS_TEST)/case && RESULTS_DIR=$$PWD/results REPORTS_DIR=$$PWD/reports OBJECTS_DIR=$$PWD/objects \
	  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$$(command -v openroad) \
	  openroad -no_splash -exit -no_init -threads $(NUM_CORES) -python $(abspath flow/eco/route.py) > route.log 2>&1
	grep -Eq '^\[INFO ECO\] round 0: [1-9][0-9]* markers' $(ROUNDS_TEST)/case/route.log || \
	  { echo "FAIL the planted case left no marker after the first round"; exit 1; }
	grep -Eq '^\[INFO ECO\] .* opened at markers, 0 markers left$$' $(ROUNDS_TEST)/case/route.log || \
	  { echo "FAIL the planted case ends with markers"; exit 1; }
	@echo "PASS route rounds: $$(grep -E '^\[INFO ECO\] (round|[0-9]+ of)' $(ROUNDS_TEST)/case/route.log | tr '\n' ' ')"

$(eval $(call eco_revision,b,$(BUILD),$(RESULTS)/1_2_yosys.v))
$(eval $(call eco_revision,b_flag,$(ECO)/b,$(ECO)/b/synth/results/1_2_yosys.v))

endif
