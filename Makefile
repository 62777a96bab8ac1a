NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/lvcd
RESULTS = $(BUILD)/results
STAMPS = $(BUILD)/stamps

RTL ?= $(sort $(wildcard rtl/*.sv))

# the platform sets DONT_USE_CELLS itself, so only the command line overrides it
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

.PHONY: synth floorplan place check-floorplan early function fourstate shift gate-faults ci clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb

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
SYNTH_INPUTS = $(RTL)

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
FLOORPLAN_INPUTS = $(STAMPS)/netlist.sha flow/size_core.tcl \
	flow/lvcd/floorplan.tcl flow/lvcd/pins.tcl flow/lvcd/pdn.tcl flow/scan_replace.tcl

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(DONT_USE) $(call section,timing corners) $(call section,floorplan))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	RESULTS_DIR=$(RESULTS) UTILIZATION=46 ASPECT=1.5 $(OPENROAD) flow/size_core.tcl
	$(ORFS) DIE_AREA="$$(sed -n 1p $(RESULTS)/core_size.txt)" \
	  CORE_AREA="$$(sed -n 2p $(RESULTS)/core_size.txt)" do-floorplan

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

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_3_place_gp.odb \
	  --config flow/lvcd/config.mk

# sign-off of the sources: lock, design, bench, coverage and mutants
function:
	signoff run signoff/lvcd.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/lvcd.function

# constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/lvcd.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

# gate-level checks of the project's own
fourstate: $(RESULTS)/1_2_yosys.v
	python3 scripts/fourstate_sim.py $< --work $(BUILD)/sim/fourstate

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

# the landing checks
ci: function place check-floorplan early fourstate

clean:
	rm -rf $(BUILD)
