# KATAHDIN-BSP build

REV ?= base
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/$(REV)
RESULTS := $(BUILD)/results/ihp-sg13g2/katahdin_bsp/$(REV)
REPORTS := $(BUILD)/reports/ihp-sg13g2/katahdin_bsp/$(REV)

ifeq ($(filter $(REV),base final),)
$(error REV must be base or final, not '$(REV)')
endif

# Run a stage of OpenROAD-flow-scripts on this revision
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_VARIANT=$(REV) \
	REV=$(REV) \
	NUM_CORES=$(NUM_CORES)

# The project's tests, as CI runs them: the reference model, the engine's schedule, and the bench
# with mutants and coverage on the RTL of both revisions
.PHONY: test
test: build
	python3 -m pytest -q tests/test_model.py
	python3 model/schedule.py
	! python3 model/schedule.py --bad-map range > build/schedule_bad.log 2>&1
	grep "SCHEDULE FAIL" build/schedule_bad.log
	signoff run signoff/bsp_base.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)
	signoff run signoff/bsp_final.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

.PHONY: all build synth floorplan place cts grt route final eco units timing clock-report check-floorplan check-floorplan-bad image clean

all: final

# Keep build/ a plain folder when the checkout has none
build:
	@mkdir -p build

synth: build
	$(ORFS) synth
	python3 scripts/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_units.txt

floorplan: build
	$(ORFS) floorplan

place: build
	$(ORFS) place

cts: build
	$(ORFS) cts

grt: build
	$(ORFS) grt

route: build
	$(ORFS) route

final: build
	$(ORFS) finish

# Repair the finished layout on its extracted parasitics into the variant REV_eco, then write its
# final database, netlist, parasitics and GDS there
ECO_VARIANT := $(REV)_eco
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/katahdin_bsp/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/reports/ihp-sg13g2/katahdin_bsp/$(ECO_VARIANT)
ORFS_ECO := $(subst FLOW_VARIANT=$(REV),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

eco: build
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco ECO_STEP=6_2_eco \
		ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS))
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_3_eco ECO_STEP=6_3_eco \
		ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS))
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Run any other target of the stock flow, for example orfs-clean_place to restart from placement
orfs-%: build
	$(ORFS) $*

# Count cells by unit, at synthesis and, once placed, in the placed design
units:
	python3 scripts/unit_cells.py $(REPORTS)/synth_stat.txt
	test ! -f $(RESULTS)/3_place.odb || ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/unit_cells.tcl

# Hold the placed design to the floorplan and scan targets
CHECK := PIN_ORDER=flow/pin_order.txt FLOW_CONFIG=flow/config.mk REV=$(REV) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

check-floorplan:
	ODB=$(RESULTS)/3_place.odb $(CHECK)

# Plant faults in a copy of the placed design and expect the check to find each of them
check-floorplan-bad:
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BUILD)/bad_floorplan.odb \
		openroad -no_init -no_splash -exit scripts/make_bad_floorplan.tcl
	! ODB=$(BUILD)/bad_floorplan.odb $(CHECK) > $(BUILD)/bad_floorplan.log 2>&1
	grep "FAIL: orientation: u_engine.u_bank0 " $(BUILD)/bad_floorplan.log
	grep "FAIL: keep-out: [1-9][0-9]* cells inside" $(BUILD)/bad_floorplan.log
	grep "FAIL: pins: .* astray pk_valid" $(BUILD)/bad_floorplan.log
	grep "FAIL: supply: VDD: .* SRAMs u_phasor.u_table1" $(BUILD)/bad_floorplan.log
	grep "FAIL: supply: VDD: u_phasor.u_table1 VDD! has [1-9][0-9]* of" $(BUILD)/bad_floorplan.log
	@echo "The floorplan check found every planted fault"

# Report the placed design's worst paths by class
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Report insertion delay, skew, the clk/aclk balance, port registers and SRAM clocks at one stage,
# the finished layout after its ECO for 6_final
CLOCK_STAGE ?= 4_cts
clock-report:
	$(if $(filter 6_final,$(CLOCK_STAGE)),$(ORFS_ECO),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock CLOCK_STAGE=$(CLOCK_STAGE)

# Draw the placed design, or the database that ODB names, as build/REV/layout.png
IMAGE_ODB = $(or $(ODB),$(RESULTS)/3_place.odb)
IMAGE_SHAPES := $(BUILD)/layout_shapes.txt

# KLayout runs with a hidden window on the offscreen platform, because its plain batch mode (-zz) has no fonts for the labels
image:
	@mkdir -p $(BUILD)
	ODB=$(IMAGE_ODB) SHAPES=$(IMAGE_SHAPES) \
		openroad -no_init -no_splash -threads 2 -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_image.py \
		-rd shapes=$(IMAGE_SHAPES) -rd png_file=$(BUILD)/layout.png -rd revision=$(REV)

clean:
	rm -rf $(BUILD)

# Simulate the final netlist in four states through each reset
FOUR_STATE_NETLIST ?= $(ECO_RESULTS)/6_final.v

.PHONY: four-state four-state-bad

four-state: build
	python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --work $(BUILD)/four_state

# Float the register behind pk_valid in a copy of the netlist and expect the simulation to fail
four-state-bad: build
	! python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --work $(BUILD)/four_state_bad --plant-fault \
		> $(BUILD)/four_state_bad.log 2>&1
	grep "plant: pk_valid comes from" $(BUILD)/four_state_bad.log
	grep "FOUR-STATE FAIL: unknown control outputs .*: pk_valid$$" $(BUILD)/four_state_bad.log
	@echo "The four-state simulation found the planted fault"

# Write the hand-off views of the finished layout, or of the database that ODB names, into build/REV/views
VIEWS := $(BUILD)/views
VIEWS_SCRIPT = REV=$(REV) ODB=$(or $(ODB),$(ECO_RESULTS)/6_final.odb) scripts/views.sh

.PHONY: views views-bad

views:
	VIEWS=$(VIEWS) LOGS=$(BUILD)/logs/views $(VIEWS_SCRIPT)

# Spoil a copy of the views and expect the check to find each fault, and a missing input
BAD_VIEWS := $(BUILD)/views_bad
SLOW_MODEL := katahdin_bsp_slow_1p08V_125C.lib

views-bad:
	! REV=$(REV) ODB=$(BUILD)/missing.odb VIEWS=$(BAD_VIEWS) LOGS=$(BUILD)/logs/views_bad scripts/views.sh > $(BUILD)/views_bad.log 2>&1
	grep "FAIL: input missing.odb is missing" $(BUILD)/views_bad.log
	rm -rf $(BAD_VIEWS)
	cp -rs $(abspath $(VIEWS)) $(BAD_VIEWS)
	rm $(BAD_VIEWS)/katahdin_bsp_lvs.v $(BAD_VIEWS)/katahdin_bsp.gds $(BAD_VIEWS)/func.sdc $(BAD_VIEWS)/shift.sdc
	rm $(BAD_VIEWS)/katahdin_bsp.lef $(BAD_VIEWS)/$(SLOW_MODEL)
	touch $(BAD_VIEWS)/katahdin_bsp.gds
	cp constraints/func.sdc $(BAD_VIEWS)/func.sdc
	sed 's/sg13g2_buf_4/sg13g2_buf_9/' $(VIEWS)/shift.sdc > $(BAD_VIEWS)/shift.sdc
	# Move pk_valid 20 um north along the east edge
	perl -pe 'if (/^  PIN pk_valid$$/ .. /^  END pk_valid$$/) { s/RECT (\S+) (\S+) (\S+) (\S+)/sprintf("RECT %s %.3f %s %.3f", $$1, $$2 + 20, $$3, $$4 + 20)/e }' \
		$(VIEWS)/katahdin_bsp.lef > $(BAD_VIEWS)/katahdin_bsp.lef
	# Add 0.2 ns to the setup of smp_valid at the slow corner
	perl -0pe 's/(pin\("smp_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . sprintf("%.5f", $$2 + 0.2)/se' \
		$(VIEWS)/$(SLOW_MODEL) > $(BAD_VIEWS)/$(SLOW_MODEL)
	! VIEWS=$(BAD_VIEWS) LOGS=$(BUILD)/logs/views_bad $(VIEWS_SCRIPT) check >> $(BUILD)/views_bad.log 2>&1
	grep "FAIL: katahdin_bsp_lvs.v is missing" $(BUILD)/views_bad.log
	grep "FAIL: katahdin_bsp.gds is empty" $(BUILD)/views_bad.log
	grep "FAIL: func.sdc names /opt/signoff" $(BUILD)/views_bad.log
	grep "FAIL: shift.sdc does not read back: .*sg13g2_buf_9" $(BUILD)/views_bad.log
	grep "FAIL: lef: layout: .*pk_valid has 1 shapes" $(BUILD)/views_bad.log
	grep "FAIL: liberty slow: smp_valid setup_rising clk rise: model" $(BUILD)/views_bad.log
	@echo "The views check found every planted fault"

# Shift through every scan chain of the routed final netlist
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_WORK ?= $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-bad

scan-shift: build
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_WORK)

# Tie one scan input of chain 3 low in a copy of the netlist and expect the simulation to fail
scan-shift-bad: build
	@mkdir -p $(BUILD)
	! python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_WORK)_bad --plant-fault tie > $(BUILD)/scan_shift_bad.log 2>&1
	grep "FAIL: chain 3: .* is fed from sg13g2_tielo planted_tie" $(BUILD)/scan_shift_bad.log
	grep "FAIL: chain 3: [1-9][0-9]* of [0-9]* bits wrong with resets inactive" $(BUILD)/scan_shift_bad.log
	grep "SCAN SHIFT FAIL" $(BUILD)/scan_shift_bad.log
	@echo "The scan shift simulation found the planted fault"

# Hold the routed design to the floorplan and scan targets, utilization at its routed window
check-routed:
	ODB=$(ECO_RESULTS)/6_final.odb STAGE=routed GRT_LOG=$(BUILD)/logs/ihp-sg13g2/katahdin_bsp/$(REV)/5_1_grt.log $(CHECK)

# Build both revisions to GDS from this checkout, then run the sign-off command and the
# project's own checks on each. It takes hours and runs outside CI. With make -j2 the two revisions
# run side by side, each revision's steps in order, and their sign-off runs take turns at the run table.
.PHONY: signoff check-routed signoff-%

signoff: signoff-base signoff-final

# Once the layout is built, every check runs even when one before it fails, and the target then fails.
signoff-%:
	$(MAKE) -j1 REV=$* final eco
	status=0; \
	$(MAKE) -j1 REV=$* check-routed || status=1; \
	$(MAKE) -j1 REV=$* clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) -j1 REV=$* scan-shift scan-shift-bad || status=1; \
	$(MAKE) -j1 REV=$* four-state four-state-bad || status=1; \
	$(MAKE) -j1 REV=$* views views-bad || status=1; \
	flock build/signoff.lock signoff run signoff/bsp_$*.toml -j $(NUM_CORES) --record || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check of $* failed, see above"; fi; \
	exit $$status

# Fit the layer parasitics of the flow's estimates to the extracted routed layout (flow/set_rc.tcl).
# The sign-off's slow corner takes the extracted capacitance times 1.12, and setup is repaired there.
RC_SOURCE ?= the routed $(REV)
correlate-rc: build
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlate_rc.tcl RUN_LOG_NAME_STEM=5_5_rc RC_CSV=$(abspath $(BUILD))/net_rc.csv
	python3 scripts/correlate_rc.py $(BUILD)/net_rc.csv --source "$(RC_SOURCE)" --cap-scale 1.12 --out flow/set_rc.tcl

.PHONY: correlate-rc
