NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/lvcd
RESULTS = $(BUILD)/results
STAMPS = $(BUILD)/stamps
VIEWS = $(BUILD)/views
LOGS = $(BUILD)/logs

RTL ?= $(sort $(wildcard rtl/*.sv))

# the platform sets DONT_USE_CELLS itself, so only the command line overrides it
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the stock flow's goals run in order even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/lvcd/config.mk) \
	VERILOG_FILES="$(abspath $(RTL))" \
	WORK_HOME=$(abspath $(BUILD)) \
	RESULTS_DIR=$(abspath $(RESULTS)) \
	LOG_DIR=$(abspath $(BUILD)/logs) \
	REPORTS_DIR=$(abspath $(BUILD)/reports) \
	OBJECTS_DIR=$(abspath $(BUILD)/objects) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place resize cts grt route final views keep-views signoff own-checks \
	clock-report check-final fourstate-final shift-final read-views \
	check-floorplan early function fourstate shift gate-faults ci clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
resize: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb $(RESULTS)/5_5_route_restore.done
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# a stage reruns only when the digest of its inputs changes. The digest file is
# rewritten only then, so its time stamp follows content, not edits.
define digest
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# digest of one section of the flow settings, so that a placement setting reruns placement only
CONFIG = flow/lvcd/config.mk
section = $(firstword $(shell sed -n '/^# $(1)$$/,/^$$/p' $(CONFIG) | sha256sum))

# synthesis
# only the clock period of the SDC reaches Yosys, so the rest of the SDC is an input of
# the database step and of later stages.
PERIOD = $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' constraints/lvcd_flow.sdc | head -1)
SYNTH_INPUTS = $(RTL) flow/lvcd/keep_registers.tcl

$(STAMPS)/synth.sha: FORCE
	$(call digest,$(SYNTH_INPUTS),$(DONT_USE) $(PERIOD) $(call section,synthesis))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys

NETLIST_INPUTS = $(RESULTS)/1_2_yosys.v constraints/lvcd_flow.sdc flow/cell_report.tcl

$(STAMPS)/netlist.sha: $(RESULTS)/1_2_yosys.v FORCE
	$(call digest,$(NETLIST_INPUTS),)

$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha
	cp constraints/lvcd_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(BUILD)/reports STAGE=1_synth \
	  $(OPENROAD) flow/cell_report.tcl

# floorplan, macros, taps and power grid
FLOORPLAN_INPUTS = $(STAMPS)/netlist.sha \
	flow/lvcd/floorplan.tcl flow/lvcd/pins.tcl flow/lvcd/pdn.tcl flow/scan_replace.tcl

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(DONT_USE) $(call section,timing corners) $(call section,floorplan))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# global placement
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl \
	flow/report_place.tcl flow/cell_report.tcl constraints/lvcd_func.sdc

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(PLACE_INPUTS),$(DONT_USE) $(call section,placement) $(call section,routing))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(BUILD)/reports STAGE=3_3_place_gp \
	  $(OPENROAD) flow/cell_report.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(BUILD)/reports $(OPENROAD) flow/report_place.tcl

# the stages after global placement skip the stock metrics, whose power report takes
# minutes at this size, and write their own timing report instead. The report is no
# input of any stage.
ORFS_LATE = $(ORFS) SKIP_REPORT_METRICS=1
timed = @mkdir -p $(LOGS); /usr/bin/time -v -o $(LOGS)/$(1).time

# A long stage first checks the room on the build's disk, since a full disk loses its
# result in the last write (run 17's repair route, 1 hour 30 minutes).
ROUTE_ROOM_GB = 20
room = @mkdir -p $(RESULTS); free=$$(df -Pk $(RESULTS) | awk 'NR == 2 {print int($$4 / 1048576)}'); \
	test "$$free" -ge $(1) || { echo "only $$free GB free under $(RESULTS), $(1) GB needed"; exit 1; }
report = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(BUILD)/reports STAGE=$(1) PARASITICS=$(2) CLOCKS=$(3) \
	$(OPENROAD) flow/report_timing.tcl

# resizing and detailed placement
RESIZE_INPUTS = $(STAMPS)/place.sha flow/lvcd/dpl_pre.tcl

$(STAMPS)/resize.sha: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(RESIZE_INPUTS),$(DONT_USE) $(call section,detailed placement))

$(RESULTS)/3_place.odb: $(STAMPS)/resize.sha
	$(call timed,resize) $(ORFS_LATE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call report,3_place,placement,ideal)

# clock tree, with timing repair against it
CTS_INPUTS = $(STAMPS)/resize.sha flow/lvcd/cts_pre.tcl flow/lvcd/cts_post.tcl flow/lvcd/restitch.tcl \
	constraints/lvcd_flow.sdc constraints/lvcd_flow_hold.sdc

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call digest,$(CTS_INPUTS),$(DONT_USE) $(call section,clock tree))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(call timed,cts) $(ORFS_LATE) do-4_1_cts do-4_cts
	$(call report,4_cts,placement,propagated)

# global route, with repair on its parasitics and antenna repair
GRT_INPUTS = $(STAMPS)/cts.sha flow/lvcd/grt_pre.tcl flow/lvcd/grt_post.tcl

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call digest,$(GRT_INPUTS),$(DONT_USE) $(call section,global route))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call timed,grt) $(ORFS_LATE) do-5_1_grt
	$(call report,5_1_grt,global_routing,propagated)

# detailed route and filler cells. A revision routes only the nets that its patch opened.
ifeq ($(ECO_REVISION),)
ROUTE_INPUTS = $(STAMPS)/grt.sha
ROUTE_STEP = do-5_2_route
else
ROUTE_INPUTS = $(STAMPS)/grt.sha flow/eco/route.py flow/eco/markers.py flow/eco/messages.py
ROUTE_STEP = RUN_SCRIPT=$(abspath flow/eco/route.py) RUN_LOG_NAME_STEM=5_2_route run
endif

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(ROUTE_INPUTS),$(DONT_USE) $(call section,detailed route))

# the detailed router's worker memory comes back to the system only under jemalloc. With
# the default allocator it held 47 GB, all of the machine, before its first pass ended; with
# jemalloc it rose to 41 GB for moments and fell back to 5 to 10 GB between batches.
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	@test -f $(JEMALLOC) || { echo "missing $(JEMALLOC) (Debian package libjemalloc2)"; exit 1; }
	$(call room,$(ROUTE_ROOM_GB))
	$(call timed,route) env LD_PRELOAD=$(JEMALLOC) $(ORFS_LATE) $(ROUTE_STEP) do-5_3_fillcell

# post-route ECO: threshold-voltage swaps on the routed database (flow/lvcd/route_eco.tcl).
# A slew that no swap mends takes a larger driver, which is placed and routed alone
# (flow/lvcd/route_repair.py). The stage fails where a miss is left.
ROUTE_ECO_INPUTS = $(STAMPS)/route.sha flow/lvcd/route_eco.tcl flow/lvcd/route_repair.py flow/eco/messages.py flow/eco/wires.py

$(STAMPS)/route_eco.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call digest,$(ROUTE_ECO_INPUTS),$(DONT_USE))

$(RESULTS)/5_route.odb: $(STAMPS)/route_eco.sha
	$(call room,$(ROUTE_ROOM_GB))
	rm -f $@ $(RESULTS)/5_4_changes.txt $(RESULTS)/5_5_route_restore.done $(RESULTS)/5_5_route_restore_in.odb
	$(call timed,route_eco) env LD_PRELOAD=$(JEMALLOC) $(ORFS_LATE) \
	  RUN_SCRIPT=$(abspath flow/lvcd/route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco run
	test ! -f $(RESULTS)/5_4_changes.txt || env LD_PRELOAD=$(JEMALLOC) /usr/bin/time -v -o $(LOGS)/route_repair.time \
	  $(ORFS_LATE) RUN_SCRIPT=$(abspath flow/lvcd/route_repair.py) RUN_LOG_NAME_STEM=5_4_route_repair run
	test -f $@
	$(ORFS_LATE) do-5_route.sdc

# Where the repair route ends with markers of the router, the nets that it routed again with
# their pins unchanged take back their wires of the full route (flow/lvcd/route_restore.py),
# checked by the router's checker. The stage writes 5_route.odb in place from the repair's
# result, kept as 5_5_route_restore_in.odb, and leaves it as it is where no marker is left.
ROUTE_RESTORE_INPUTS = $(STAMPS)/route_eco.sha flow/lvcd/route_restore.py flow/eco/markers.py flow/eco/messages.py

$(STAMPS)/route_restore.sha: $(RESULTS)/5_route.odb FORCE
	$(call digest,$(ROUTE_RESTORE_INPUTS),)

$(RESULTS)/5_5_route_restore.done: $(STAMPS)/route_restore.sha
	$(call timed,route_restore) $(ORFS_LATE) \
	  RUN_SCRIPT=$(abspath flow/lvcd/route_restore.py) RUN_LOG_NAME_STEM=5_5_route_restore run
	cp $(STAMPS)/route_restore.sha $@

ROUTED = $(RESULTS)/5_5_route_restore.done

# final database, extraction, report and GDS
FINAL_INPUTS = $(STAMPS)/route_restore.sha flow/lvcd/layer_rc.tcl

$(STAMPS)/final.sha: $(ROUTED) FORCE
	$(call digest,$(FINAL_INPUTS),$(DONT_USE) $(call section,final report))

# the stock final report opens the GUI to save images, which aborts without a display
$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(call timed,final) env QT_QPA_PLATFORM=offscreen $(ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call report,6_final,spef,propagated)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(call timed,gds) $(ORFS_LATE) do-gds

# hand-off views
# each corner's Liberty is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output. The Liberty views read the functional SDC
# without its driving cells, which the timing model would add to every arc.
VIEW_FILES = lvcd.gds lvcd.lef lvcd.v lvcd_func.sdc lvcd_shift.sdc \
	lvcd_slow.lib lvcd_fast.lib lvcd_slow.spef lvcd_fast.spef
VIEW_INPUTS = $(STAMPS)/final.sha flow/write_views.tcl constraints/lvcd_func.sdc constraints/lvcd_shift.sdc

# the views' read-back clocks the chip's registers from the clock report, so make views writes
# it too. A figure over its limit fails make clock-report, which runs again in the own checks,
# and not this step. A report that stops short is removed.
CLOCK_REPORT = $(BUILD)/reports/clock_report.txt
CLOCK_MODES ?= func shift
CLOCK_INPUTS = $(STAMPS)/final.sha scripts/clock_report.tcl constraints/lvcd_func.sdc constraints/lvcd_shift.sdc

$(STAMPS)/clock_report.sha: $(RESULTS)/6_final.odb FORCE
	$(call digest,$(CLOCK_INPUTS),$(CLOCK_MODES))

$(CLOCK_REPORT): $(STAMPS)/clock_report.sha
	$(MAKE) --no-print-directory clock-report || grep '^FAIL' $@ || { rm -f $@; exit 1; }

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(CLOCK_REPORT)

$(STAMPS)/views.sha: $(RESULTS)/6_final.odb FORCE
	$(call digest,$(VIEW_INPUTS),$(DONT_USE))

# the LEF and Liberty are kept in the repository, so they name the step that wrote them
written = written by make views (flow/write_views.tcl) from $(RESULTS)/6_final.odb

$(VIEWS)/lvcd.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lvcd.lef $(VIEWS)/lvcd.v &: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) VIEW=layout CORNER=slow $(OPENROAD) flow/write_views.tcl
	sed -i '1i # $(written)' $(VIEWS)/lvcd.lef

$(VIEWS)/lvcd_func.sdc $(VIEWS)/lvcd_shift.sdc: $(VIEWS)/lvcd_%.sdc: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) VIEW=constraints MODE=$* CORNER=slow $(OPENROAD) flow/write_views.tcl

$(VIEWS)/lvcd_views.sdc: constraints/lvcd_func.sdc
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $< > $@

$(VIEWS)/lvcd_%.lib $(VIEWS)/lvcd_%.spef: $(STAMPS)/views.sha $(VIEWS)/lvcd_views.sdc
	RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) VIEW=timing CORNER=$* $(OPENROAD) flow/write_views.tcl
	sed -i 's|^\(  comment *: \)"";|\1"$(written)";|' $(VIEWS)/lvcd_$*.lib

# copies of the built LEF and Liberty for the repository, which sign-off compares with
# the ones it builds. The netlist, SPEF and GDS are never kept.
KEPT_VIEWS ?= views/lvcd

keep-views:
	mkdir -p $(KEPT_VIEWS)
	cp $(VIEWS)/lvcd.lef $(VIEWS)/lvcd_slow.lib $(VIEWS)/lvcd_fast.lib $(KEPT_VIEWS)/

# the project's own checks of a final database. They build nothing and read their inputs
# as they stand, so that make can run them on a revision's folder or on a planted fault.
# A revision keeps the base's outline, so its floorplan is held to the base's netlist.
OWN_CHECKS = clock-report check-final fourstate-final shift-final read-views
SYNTH_ODB ?= $(RESULTS)/1_synth.odb

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# clock skew and insertion at the port registers and macros, in every mode and corner
clock-report:
	@mkdir -p $(BUILD)/reports
	rm -f $(CLOCK_REPORT)
	status=0; \
	for mode in $(CLOCK_MODES); do \
	  MODE=$$mode ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	    REPORT=$(CLOCK_REPORT) $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	cat $(CLOCK_REPORT); \
	exit $$status

check-final:
	openroad -python -no_splash -exit scripts/check_floorplan.py --final \
	  --synth $(SYNTH_ODB) --placed $(RESULTS)/6_final.odb \
	  --config flow/lvcd/config.mk

fourstate-final:
	python3 scripts/fourstate_sim.py $(VIEWS)/lvcd.v --work $(BUILD)/sim/fourstate_final

shift-final:
	python3 scripts/shift_sim.py $(RESULTS)/6_final.odb --work $(BUILD)/sim/shift_final --threads 2

# the views as an integrator reads them: the abstract and both timing models under a top of
# its own in OpenROAD and OpenSTA, then the netlist with each mode's constraints. The chip's
# registers at the ports are clocked at the mean arrival that the clock report gives.
read-views:
	status=0; \
	for corner in slow fast; do \
	  for tool in "$(OPENROAD)" "sta -no_splash -exit"; do \
	    VIEWS_DIR=$(VIEWS) CLOCK_REPORT=$(CLOCK_REPORT) PART=block CORNER=$$corner \
	      $$tool scripts/read_views.tcl || status=1; \
	  done; \
	done; \
	for run in func:slow func:fast shift:slow; do \
	  VIEWS_DIR=$(VIEWS) PART=netlist MODE=$${run%:*} CORNER=$${run#*:} \
	    sta -no_splash -threads $(NUM_CORES) -exit scripts/read_views.tcl || status=1; \
	done; \
	exit $$status

# the whole sign-off: every stage from a clean checkout, the command with its release bars
# (the own checks' planted faults included), then the project's own checks, for the base
# and each revision. Every check runs, and the target fails if any of them failed.
SIGNOFF_RUN = signoff run --release -j $(NUM_CORES)

signoff: views
	status=0; \
	$(SIGNOFF_RUN) signoff/lvcd.toml --out build/signoff/lvcd.full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for revision in b b_flag; do \
	  { $(MAKE) --no-print-directory eco-$$revision && \
	    $(SIGNOFF_RUN) signoff/lvcd_$$revision.toml --out build/signoff/lvcd_$$revision.full; } || status=1; \
	  $(MAKE) --no-print-directory own-checks-$$revision || status=1; \
	done; \
	exit $$status

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(call timed,check-floorplan) openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_3_place_gp.odb \
	  --config flow/lvcd/config.mk

# sign-off of the sources: lock, design, bench, coverage and mutants
function:
	$(call timed,function) signoff run signoff/lvcd.toml --only lock,design,bench,coverage,mutants \
	  -j $(NUM_CORES) --out build/signoff/lvcd.function

# constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	$(call timed,early) signoff run signoff/lvcd.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

# gate-level checks of the project's own
fourstate: $(RESULTS)/1_2_yosys.v
	$(call timed,fourstate) python3 scripts/fourstate_sim.py $< --work $(BUILD)/sim/fourstate

shift: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/shift_sim.py $< --work $(BUILD)/sim/shift --threads 2

# each gate-level check must fail on its planted fault
gate-faults: $(RESULTS)/1_2_yosys.v $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)/sim/faults
	python3 tests/cases/netlist_faults.py hold-flop $(RESULTS)/1_2_yosys.v $(BUILD)/sim/faults/hold_flop.v
	! python3 scripts/fourstate_sim.py $(BUILD)/sim/faults/hold_flop.v --work $(BUILD)/sim/faults/fourstate > $(BUILD)/sim/faults/fourstate.out
	grep -q '^FAIL power_on: m_axis_tvalid unknown' $(BUILD)/sim/faults/fourstate.out
	python3 tests/cases/netlist_faults.py drop-scan-enable $(RESULTS)/3_3_place_gp.odb $(BUILD)/sim/faults/drop_scan_enable.v
	! python3 scripts/shift_sim.py $(BUILD)/sim/faults/drop_scan_enable.v --work $(BUILD)/sim/faults/shift > $(BUILD)/sim/faults/shift.out
	grep -q '^FAIL chain 3: .* bits wrong' $(BUILD)/sim/faults/shift.out

# late changes: patched copies of the sources
include eco/source.mk
include eco/layout.mk

# the landing checks. They skip the stock metrics of the floorplan and global placement,
# which nothing reads and whose power report takes minutes at this size. The databases
# come out the same.
ci: export SKIP_REPORT_METRICS = 1
ci: function place check-floorplan early fourstate

clean:
	rm -rf $(BUILD)
