# KATAHDIN-BSP build

REV ?= base
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

BUILD ?= build/$(REV)
RESULTS := $(BUILD)/results/ihp-sg13g2/katahdin_bsp/$(REV)
REPORTS := $(BUILD)/reports/ihp-sg13g2/katahdin_bsp/$(REV)

ifeq ($(filter $(REV),base final),)
$(error REV must be base or final, not '$(REV)')
endif

# A functional ECO on a signed layout is a variant named for the revision and the patches that it
# applies in turn: ECO=velocity gives final_velocity, and ECO=empty_irq, made on the shipped layouts,
# gives base_empty_irq and final_velocity_empty_irq. The checks of its layout write to build/REV/ECO.
ECO ?=
ECO_PATCHES_velocity := velocity
ECO_PATCHES_empty_irq := $(if $(filter final,$(REV)),velocity) empty_irq
# The layouts of release 2.0 (V2=1) take the RTL of release 1.3, the base with the EMPTY interrupt and
# the final with the velocity format and the EMPTY interrupt, with the pairing and AXI reset fixes on
# top, through the whole flow again as the variant REV_v2, with spare cells placed before the clock
# tree. Their checks write to build/REV/v2.
V2 ?=
ifneq ($(V2),)
ifneq ($(ECO),)
$(error V2=1 takes the patches of release 1.3 and the fixes itself, so ECO is left out)
endif
PATCHES := $(ECO_PATCHES_empty_irq) pairing_axi_reset
VARIANT := $(REV)_v2
CHECKS := $(BUILD)/v2
else ifeq ($(ECO),)
VARIANT := $(REV)
CHECKS := $(BUILD)
else
ifeq ($(ECO_PATCHES_$(ECO)),)
$(error no ECO is named $(ECO))
endif
ifeq ($(ECO)-$(REV),velocity-base)
$(error ECO=velocity applies to REV=final)
endif
PATCHES := $(ECO_PATCHES_$(ECO))
VARIANT := $(REV)_$(subst $() ,_,$(strip $(PATCHES)))
CHECKS := $(BUILD)/$(ECO)
endif
# The patched copy of the sources, build/velocity for the velocity ECO and build/VARIANT for the others
ECO_COPY := build/$(patsubst final_velocity,velocity,$(VARIANT))

# Run a stage of OpenROAD-flow-scripts on this revision, or on one of its variants
ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_VARIANT=$(1) \
	REV=$(REV) \
	NUM_CORES=$(NUM_CORES)
ORFS := $(call ORFS_IN,$(REV))
ifneq ($(V2),)
RESULTS := $(BUILD)/results/ihp-sg13g2/katahdin_bsp/$(VARIANT)
REPORTS := $(BUILD)/reports/ihp-sg13g2/katahdin_bsp/$(VARIANT)
ORFS := $(call ORFS_IN,$(VARIANT)) VERILOG_FILES="$$(ls $(abspath $(ECO_COPY))/rtl/*.sv | sort | tr '\n' ' ')"
endif

# The project's tests, as CI runs them: the reference model, the engine's schedule, and the bench
# with mutants and coverage on the patched RTL of both revisions of release 2.0
.PHONY: test
test: build
	python3 -m pytest -q tests/test_model.py
	python3 model/schedule.py
	! python3 model/schedule.py --bad-map range > build/schedule_bad.log 2>&1
	grep "SCHEDULE FAIL" build/schedule_bad.log
	$(MAKE) REV=base V2=1 eco-source
	signoff run signoff/bsp_base_v2.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)
	$(MAKE) REV=final V2=1 eco-source
	signoff run signoff/bsp_final_v2.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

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
# final database, netlist, parasitics and GDS there. The rounds take the variant to start from.
RESULTS_IN = $(BUILD)/results/ihp-sg13g2/katahdin_bsp/$(1)
REPORTS_IN = $(BUILD)/reports/ihp-sg13g2/katahdin_bsp/$(1)
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(call RESULTS_IN,$(ECO_VARIANT))
ECO_REPORTS := $(call REPORTS_IN,$(ECO_VARIANT))
ORFS_ECO := $(call ORFS_IN,$(ECO_VARIANT))

# The checks and views read the signed layout REV_eco (or final_ECO_eco), or with SPARES=1 its
# spare-cell variant, whose checks write to a spares folder beside the layout's own
SPARES ?=
SPARE_VARIANT := $(VARIANT)_spares
SPARE_RESULTS := $(call RESULTS_IN,$(SPARE_VARIANT))
METAL_ECOS := empty_irq
ifneq ($(filter $(ECO),$(METAL_ECOS)),)
# A metal-only ECO's layout is its variant itself, and it carries the spares
LAYOUT_VARIANT := $(VARIANT)
SPARES := 1
else ifneq ($(V2),)
# A layout of release 2.0 is its variant after the ECO rounds, and it carries the spares
LAYOUT_VARIANT := $(ECO_VARIANT)
SPARES := 1
else ifeq ($(SPARES),)
LAYOUT_VARIANT := $(ECO_VARIANT)
else
ifneq ($(VARIANT),$(filter $(VARIANT),base final_velocity))
$(error spare cells go on the shipped layouts, REV=base or REV=final ECO=velocity, not $(VARIANT))
endif
LAYOUT_VARIANT := $(SPARE_VARIANT)
CHECKS := $(CHECKS)/spares
endif
LAYOUT_RESULTS := $(call RESULTS_IN,$(LAYOUT_VARIANT))
ORFS_LAYOUT := $(call ORFS_IN,$(LAYOUT_VARIANT))

# One round on the layout of the variant $(1), as the step $(3), into the variant $(2)_eco, with any
# further settings $(4)
eco_round = $(call ORFS_IN,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_STEP=$(3) \
	ECO_RESULTS=$(abspath $(call RESULTS_IN,$(2)_eco)) ECO_REPORTS=$(abspath $(call REPORTS_IN,$(2)_eco)) $(4)

define eco_rounds
	@mkdir -p $(call RESULTS_IN,$(1)_eco) $(call REPORTS_IN,$(1)_eco)
	$(call eco_round,$(1),$(1),6_2_eco)
	$(call ORFS_IN,$(1)_eco) do-6_report
	$(call eco_round,$(1)_eco,$(1),6_3_eco)
	$(call ORFS_IN,$(1)_eco) do-6_report do-gds
	cp $(call RESULTS_IN,$(1)_eco)/6_1_fill.sdc $(call RESULTS_IN,$(1)_eco)/6_final.sdc
endef

eco: build
	$(call eco_rounds,$(VARIANT))

# Copy the sources into build/velocity or build/VARIANT and apply the ECO's patches there in turn,
# then renew the test cases with the patched model and run its tests. The tree itself is never patched.

.PHONY: eco-source eco-layout

eco-source:
	test -n "$(PATCHES)"
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests $(ECO_COPY)/
	$(foreach patch,$(PATCHES),patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < eco/$(patch)/$(patch).patch &&) true
	cd $(ECO_COPY) && python3 model/gen_cases.py > cases.log
	python3 -m pytest -q $(ECO_COPY)/tests/test_model.py

# Synthesize the patched RTL as the variant final_ECO, take the changed registers' new cones into
# the signed database final_eco, route them, and repair the result in two rounds into final_ECO_eco
SIGNED := $(call RESULTS_IN,$(REV)_eco)
ECO_WORK := $(call RESULTS_IN,$(VARIANT))
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
NETLIST_JSON = yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top katahdin_bsp; write_json $(2)"

eco-layout: eco-source
	test -f $(SIGNED)/6_final.odb
	$(call ORFS_IN,$(VARIANT)) synth VERILOG_FILES="$$(ls $(abspath $(ECO_COPY))/rtl/*.sv | sort | tr '\n' ' ')"
	$(call NETLIST_JSON,$(RESULTS)/1_2_yosys.v,$(ECO_WORK)/signed_synth.json)
	$(call NETLIST_JSON,$(ECO_WORK)/1_2_yosys.v,$(ECO_WORK)/patched_synth.json)
	ODB=$(SIGNED)/6_final.odb INSTANCES=$(ECO_WORK)/signed_instances.txt \
		openroad -no_init -no_splash -exit flow/eco_instances.tcl
	python3 scripts/eco_cones.py $(ECO_WORK)/signed_synth.json $(ECO_WORK)/patched_synth.json \
		$(ECO_WORK)/signed_instances.txt --liberty $(word 1,$(ECO_LIBERTY)) --tag eco_$(ECO) \
		--tcl $(ECO_WORK)/eco_edits.tcl --report $(ECO_WORK)/eco_cones.txt
	# Change a gate of the AXI slave, which the ECO leaves alone, and expect the comparison to see it
	python3 scripts/eco_cones.py $(ECO_WORK)/signed_synth.json $(ECO_WORK)/patched_synth.json \
		$(ECO_WORK)/signed_instances.txt --liberty $(word 1,$(ECO_LIBERTY)) --tag eco_$(ECO) \
		--tcl $(ECO_WORK)/eco_edits_bad.tcl --report $(ECO_WORK)/eco_cones_bad.txt \
		--plant-fault 'bsp_axi_slave$$katahdin_bsp.u_axi' > $(ECO_WORK)/eco_cones_bad.log
	grep "u_axi: [1-9][0-9]* register inputs changed" $(ECO_WORK)/eco_cones_bad.log
	$(call ORFS_IN,$(VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_1_eco_patch \
		ECO_START=../$(REV)_eco/6_final ECO_EDITS=$(abspath $(ECO_WORK))/eco_edits.tcl
	$(call ORFS_IN,$(VARIANT)) do-6_report
	$(call eco_rounds,$(VARIANT))

# Lay out the RTL of release 1.3 afresh (V2=1): the whole flow from the synthesis of the patched copy
# into REV_v2, then the ECO rounds into REV_v2_eco until one changes nothing
.PHONY: v2-layout eco-converge

v2-layout: eco-source
	test -n "$(V2)"
	$(ORFS) finish
	$(call eco_rounds,$(VARIANT))
	$(MAKE) --no-print-directory eco-converge
	$(MAKE) --no-print-directory density-fill

# Repeat the ECO round on the extraction of the one before, sizing cells alone, until a round changes
# no cell, four more at most. A round times the nets that its own repair adds without their wires, so
# only the next round sees them: in run R27 the base's second round split a reset net with an
# sg13g2_buf_1 that drove 287 fF, and the sign-off found a clock gate's enable 0.62 ns late.
ECO_LOGS := $(BUILD)/logs/ihp-sg13g2/katahdin_bsp/$(ECO_VARIANT)

eco-converge: build
	test -n "$(V2)"
	for round in 4 5 6 7; do \
		if grep -q "^ECO: 0 new or resized cells" $(ECO_LOGS)/6_$$((round - 1))_eco.log; then exit 0; fi; \
		$(call eco_round,$(ECO_VARIANT),$(VARIANT),6_$${round}_eco,ECO_SIZING_ONLY=1) || exit 1; \
		$(ORFS_ECO) do-6_report do-gds || exit 1; \
		cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	done; \
	grep -q "^ECO: 0 new or resized cells" $(ECO_LOGS)/6_7_eco.log || { echo "ECO: the rounds still change cells in 6_7_eco"; exit 1; }

# Cover a copy of the finished GDS with one Metal2 slab, which no fill can bring under the density
# maximum, and expect the fill to fail on it
.PHONY: density-fill-bad

density-fill-bad: build
	test -n "$(V2)"
	@mkdir -p $(CHECKS)
	klayout -b -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$(CHECKS)/bad_fill_in.gds -r scripts/density_slab.py
	! klayout -b -r scripts/density_fill.py -rd in_gds=$(CHECKS)/bad_fill_in.gds -rd in_def=$(ECO_RESULTS)/6_final.def \
		-rd out_gds=$(CHECKS)/bad_fill_out.gds -rd threads=$(NUM_CORES) > $(CHECKS)/bad_fill.log 2>&1
	grep "density_fill: .*Metal2.* outside the limits" $(CHECKS)/bad_fill.log
	@echo "The density fill found the planted Metal2 slab"

# Fill the finished GDS to the kit's density rules. The block's LEF obstructs Metal1 to Metal5, so
# the chip's own fill can't reach inside it. TopMetal2 is the chip's and gets none.
.PHONY: density-fill

density-fill: build
	test -n "$(V2)"
	klayout -b -r scripts/density_fill.py -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd in_def=$(ECO_RESULTS)/6_final.def \
		-rd out_gds=$(ECO_RESULTS)/6_final.gds -rd threads=$(NUM_CORES)

# Check the antenna rules on the finished GDS with a copy of the kit's deck, made at run time, that
# credits a diode or a driver to a gate only from the metal that joins them. check_antennas does not
# see the SRAMs' own wire, and the kit's deck credits a driver that only a higher metal joins, so
# both pass SRAM nets that this finds. It takes about 15 minutes at four threads on the whole block.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
ANTENNA_WORK ?= $(CHECKS)/antenna
# The deck opens its report relative to the input's folder, so both paths are absolute
ANTENNA_RUN = klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(1)) -rd topcell=katahdin_bsp \
	-rd report=$(abspath $(ANTENNA_WORK)/$(2).lyrdb) -rd threads=$(NUM_CORES) > $(ANTENNA_WORK)/$(2).log 2>&1 && \
	python3 scripts/antenna_report.py $(ANTENNA_WORK)/$(2).lyrdb --log $(ANTENNA_WORK)/$(2).log > $(ANTENNA_WORK)/$(2).txt

.PHONY: antenna-deck antenna-strict antenna-strict-bad

antenna-deck: build
	@mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	# Make sure that each change took, since the kit's deck may have moved on
	grep -q "put('has_diode', 0)" $(ANTENNA_WORK)/strict.drc
	grep -q '{ "d" => diode, var => eval' $(ANTENNA_WORK)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $(ANTENNA_WORK)/strict.drc
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_WORK)/strict.drc

antenna-strict: antenna-deck
	$(call ANTENNA_RUN,$(ANTENNA_GDS),antenna); status=$$?; cat $(ANTENNA_WORK)/antenna.txt; exit $$status

# Run the deck on one planted gate, whose Metal2 plate joins its diode only on Metal3, and expect it
# to fail there, where the kit's own deck passes
antenna-strict-bad: antenna-deck
	klayout -b -r scripts/antenna_plant.py -rd top_cell=katahdin_bsp -rd out_gds=$(ANTENNA_WORK)/bad_antenna.gds
	! { $(call ANTENNA_RUN,$(ANTENNA_WORK)/bad_antenna.gds,bad_antenna); }
	grep "antenna: Ant.b_Metal2 at .*, cumulative metal ratio 1004.8 at Ant.b_Metal2" $(ANTENNA_WORK)/bad_antenna.txt
	grep "ANTENNA STRICT FAIL" $(ANTENNA_WORK)/bad_antenna.txt
	@echo "The strict antenna deck found the planted gate"

# Make a functional ECO in metal alone on a shipped spare layout (ECO=empty_irq): synthesize the
# patched RTL as the variant, find what it adds and map that onto spare gates and flops, then rewire
# the spares of the spare layout, route the fix's nets alone and write the variant's final database
.PHONY: metal-eco

METAL_FROM := $(patsubst %_$(ECO),%,$(VARIANT))
METAL_START := $(call RESULTS_IN,$(METAL_FROM)_spares)
SPARE_PITCH = python3 scripts/spare_pitch.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--rc flow/set_rc.tcl --reach $(SPARE_REACH)

metal-eco: eco-source
	test "$(ECO)" = empty_irq
	test -f $(METAL_START)/6_final.odb
	$(call ORFS_IN,$(VARIANT)) synth VERILOG_FILES="$$(ls $(abspath $(ECO_COPY))/rtl/*.sv | sort | tr '\n' ' ')"
	$(call NETLIST_JSON,$(call RESULTS_IN,$(METAL_FROM))/1_2_yosys.v,$(ECO_WORK)/signed_synth.json)
	$(call NETLIST_JSON,$(ECO_WORK)/1_2_yosys.v,$(ECO_WORK)/patched_synth.json)
	$(call NETLIST_JSON,$(METAL_START)/6_final.v,$(ECO_WORK)/spare_layout.json)
	# List the spare layout's driver pins with less slack than a fix at the reach needs
	$(SPARE_PITCH) > $(ECO_WORK)/spare_pitch.txt
	$(call ORFS_IN,$(METAL_FROM)_spares) run RUN_SCRIPT=$(CURDIR)/scripts/tap_slack.tcl RUN_LOG_NAME_STEM=6_tap_slack_$(ECO) \
		SLACK_PREFIX=$(abspath $(ECO_WORK))/tap_slack TAP_SLACK=$(abspath $(ECO_WORK))/tap_slack.txt \
		SLACK_NEEDED=$$(sed -n 's/.* needs \([0-9.]*\) ns of slack.*/\1/p' $(ECO_WORK)/spare_pitch.txt)
	python3 scripts/metal_cones.py $(ECO_WORK)/signed_synth.json $(ECO_WORK)/patched_synth.json \
		$(ECO_WORK)/spare_layout.json --liberty $(word 1,$(ECO_LIBERTY)) --spare-plan flow/spare_plan.tcl \
		--low-slack $(ECO_WORK)/tap_slack.txt --edits $(ECO_WORK)/metal_edits.json --report $(ECO_WORK)/metal_cones.txt
	# Change a gate of the deramp unit, which the ECO leaves alone, and expect the comparison to see it,
	# then hold the clock gates' enables low in the proof of the added registers and expect it to fail
	python3 scripts/metal_cones.py $(ECO_WORK)/signed_synth.json $(ECO_WORK)/patched_synth.json \
		$(ECO_WORK)/spare_layout.json --liberty $(word 1,$(ECO_LIBERTY)) --spare-plan flow/spare_plan.tcl \
		--low-slack $(ECO_WORK)/tap_slack.txt --edits $(ECO_WORK)/metal_edits_bad.json --report $(ECO_WORK)/metal_cones_bad.txt \
		--plant-fault 'bsp_deramp$$katahdin_bsp.u_deramp' > $(ECO_WORK)/metal_cones_bad.log || true
	python3 scripts/metal_cones.py $(ECO_WORK)/signed_synth.json $(ECO_WORK)/patched_synth.json \
		$(ECO_WORK)/spare_layout.json --liberty $(word 1,$(ECO_LIBERTY)) --spare-plan flow/spare_plan.tcl \
		--low-slack $(ECO_WORK)/tap_slack.txt --edits $(ECO_WORK)/metal_edits_bad.json --report $(ECO_WORK)/metal_cones_bad.txt \
		--plant-enable >> $(ECO_WORK)/metal_cones_bad.log
	grep "changed register inputs by unit: .*u_deramp [1-9]" $(ECO_WORK)/metal_cones_bad.log
	grep "irq_status.* does not keep its value while u_regfile/u_gate/u_cell's enable is low" $(ECO_WORK)/metal_cones_bad.log
	# Try again, up to four times, while a route leaves violations and refuses the spares near them
	rm -f $(ECO_WORK)/metal_refused.txt
	for attempt in 1 2 3 4; do \
		refused=$$(cat $(ECO_WORK)/metal_refused.txt 2>/dev/null | wc -l); \
		$(call ORFS_IN,$(VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_metal_eco_$$attempt \
			METAL_START=../$(METAL_FROM)_spares/6_final METAL_SPEF=$(abspath $(METAL_START))/6_final.spef \
			METAL_EDITS=$(abspath $(ECO_WORK))/metal_edits.json METAL_TAG=eco_$(ECO) \
			METAL_REFUSED=$(abspath $(ECO_WORK))/metal_refused.txt \
			SLACK_NEEDED=$$(sed -n 's/.* needs \([0-9.]*\) ns of slack.*/\1/p' $(ECO_WORK)/spare_pitch.txt) && break; \
		cp $(call REPORTS_IN,$(VARIANT))/6_1_metal_drc.rpt $(call REPORTS_IN,$(VARIANT))/6_1_metal_drc_$$attempt.rpt || true; \
		if [ $$attempt -eq 4 ] || [ $$(cat $(ECO_WORK)/metal_refused.txt 2>/dev/null | wc -l) -eq $$refused ]; then exit 1; fi; \
		echo "metal-eco: attempt $$attempt left routing violations near spares, which the next attempt leaves out"; \
	done
	$(call ORFS_IN,$(VARIANT)) do-6_report do-gds
	cp $(ECO_WORK)/6_1_fill.sdc $(ECO_WORK)/6_final.sdc
	# Time the paths that the fix touches on the extracted spare layout and on the fixed one
	$(call ORFS_IN,$(METAL_FROM)_spares) run RUN_SCRIPT=$(CURDIR)/scripts/metal_slack.tcl RUN_LOG_NAME_STEM=6_metal_slack_$(ECO) \
		METAL_EDITS=$(abspath $(ECO_WORK))/metal_edits.json METAL_TAG=eco_$(ECO) SLACK_PREFIX=$(abspath $(ECO_WORK))/slack_before
	$(call ORFS_IN,$(VARIANT)) run RUN_SCRIPT=$(CURDIR)/scripts/metal_slack.tcl RUN_LOG_NAME_STEM=6_metal_slack \
		METAL_EDITS=$(abspath $(ECO_WORK))/metal_edits.json METAL_TAG=eco_$(ECO) SLACK_PREFIX=$(abspath $(ECO_WORK))/slack_after

# Add spare-cell clusters to the shipped signed layout, base_eco for the base and final_velocity_eco
# for the final's velocity ECO, as the variant base_spares or final_velocity_spares, then write its
# final database, netlist, parasitics and GDS there
.PHONY: spares

spares: build
	test "$(VARIANT)" = base -o "$(VARIANT)" = final_velocity
	test -f $(ECO_RESULTS)/6_final.odb
	$(call ORFS_IN,$(SPARE_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=6_1_spares \
		SPARE_START=../$(ECO_VARIANT)/6_final
	$(call ORFS_IN,$(SPARE_VARIANT)) do-6_report do-gds
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc

# Give the slack that a fix at the spare clusters' reach needs at the slow corner, and count the
# register inputs of the units that fixes most likely change which have less (add SPARES=1 for the
# spare layout)
.PHONY: spare-budget

SPARE_REACH := $(shell sed -n 's/^set ::spare_reach \([0-9]*\).*/\1/p' flow/spare_plan.tcl)

spare-budget: build
	python3 scripts/spare_pitch.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--rc flow/set_rc.tcl --reach $(SPARE_REACH) | tee $(BUILD)/spare_pitch.txt
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/spare_slack.tcl RUN_LOG_NAME_STEM=6_spare_slack \
		SLACK_NEEDED=$$(sed -n 's/.* needs \([0-9.]*\) ns of slack.*/\1/p' $(BUILD)/spare_pitch.txt)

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
	ODB=$(RESULTS)/3_place.odb SPARES=$(SPARES) $(CHECK)

# Plant faults in a copy of the placed design and expect the check to find each of them
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CHECKS)/bad_floorplan.odb \
		openroad -no_init -no_splash -exit scripts/make_bad_floorplan.tcl
	! ODB=$(CHECKS)/bad_floorplan.odb SPARES=$(SPARES) $(CHECK) > $(CHECKS)/bad_floorplan.log 2>&1
	grep "FAIL: orientation: u_engine.u_bank0 " $(CHECKS)/bad_floorplan.log
	grep "FAIL: keep-out: [1-9][0-9]* cells inside" $(CHECKS)/bad_floorplan.log
	grep "FAIL: pins: .* astray pk_valid" $(CHECKS)/bad_floorplan.log
	grep "FAIL: supply: VDD: .* SRAMs u_phasor.u_table1" $(CHECKS)/bad_floorplan.log
	grep "FAIL: supply: VDD: u_phasor.u_table1 VDD! has [1-9][0-9]* of" $(CHECKS)/bad_floorplan.log
	@echo "The floorplan check found every planted fault"

# Report the placed design's worst paths by class
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Report insertion delay, skew, the clk/aclk balance, port registers and SRAM clocks at one stage,
# the finished layout after its ECO for 6_final
CLOCK_STAGE ?= 4_cts
clock-report:
	$(if $(filter 6_final,$(CLOCK_STAGE)),$(ORFS_LAYOUT),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock CLOCK_STAGE=$(CLOCK_STAGE)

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
FOUR_STATE_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v

.PHONY: four-state four-state-bad

FOUR_STATE_BENCH := $(if $(PATCHES),$(ECO_COPY)/tb/four_state_tb.sv,tb/four_state_tb.sv)

four-state: build
	python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --bench $(FOUR_STATE_BENCH) --work $(CHECKS)/four_state

# Float the register behind pk_valid in a copy of the netlist and expect the simulation to fail
four-state-bad: build
	@mkdir -p $(CHECKS)
	! python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --bench $(FOUR_STATE_BENCH) --work $(CHECKS)/four_state_bad --plant-fault \
		> $(CHECKS)/four_state_bad.log 2>&1
	grep "plant: pk_valid comes from" $(CHECKS)/four_state_bad.log
	grep "FOUR-STATE FAIL: unknown control outputs .*: pk_valid$$" $(CHECKS)/four_state_bad.log
	@echo "The four-state simulation found the planted fault"

# Write the hand-off views of the finished layout, or of the database that ODB names, into build/REV/views
# (build/final/ECO/views for an ECO)
VIEWS := $(CHECKS)/views
VIEWS_SCRIPT = REV=$(REV) ECO=$(ECO) V2=$(V2) SPARES=$(if $(filter $(ECO),$(METAL_ECOS)),,$(SPARES)) ODB=$(or $(ODB),$(LAYOUT_RESULTS)/6_final.odb) scripts/views.sh

.PHONY: views views-bad

views:
	VIEWS=$(VIEWS) LOGS=$(CHECKS)/logs/views $(VIEWS_SCRIPT)

# Spoil a copy of the views and expect the check to find each fault, and a missing input
BAD_VIEWS := $(CHECKS)/views_bad
SLOW_MODEL := katahdin_bsp_slow_1p08V_125C.lib

views-bad:
	@mkdir -p $(CHECKS)
	! REV=$(REV) ODB=$(CHECKS)/missing.odb VIEWS=$(BAD_VIEWS) LOGS=$(CHECKS)/logs/views_bad scripts/views.sh > $(CHECKS)/views_bad.log 2>&1
	grep "FAIL: input missing.odb is missing" $(CHECKS)/views_bad.log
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
	! VIEWS=$(BAD_VIEWS) LOGS=$(CHECKS)/logs/views_bad $(VIEWS_SCRIPT) check >> $(CHECKS)/views_bad.log 2>&1
	grep "FAIL: katahdin_bsp_lvs.v is missing" $(CHECKS)/views_bad.log
	grep "FAIL: katahdin_bsp.gds is empty" $(CHECKS)/views_bad.log
	grep "FAIL: func.sdc names /opt/signoff" $(CHECKS)/views_bad.log
	grep "FAIL: shift.sdc does not read back: .*sg13g2_buf_9" $(CHECKS)/views_bad.log
	grep "FAIL: lef: layout: .*pk_valid has 1 shapes" $(CHECKS)/views_bad.log
	grep "FAIL: liberty slow: smp_valid setup_rising clk rise: model" $(CHECKS)/views_bad.log
	@echo "The views check found every planted fault"

# Shift through every scan chain of the routed final netlist
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_WORK ?= $(CHECKS)/scan_shift

.PHONY: scan-shift scan-shift-bad

scan-shift: build
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_WORK)

# Tie one scan input of chain 3 low in a copy of the netlist and expect the simulation to fail
scan-shift-bad: build
	@mkdir -p $(CHECKS)
	! python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_WORK)_bad --plant-fault tie > $(CHECKS)/scan_shift_bad.log 2>&1
	grep "FAIL: chain 3: .* is fed from sg13g2_tielo planted_tie" $(CHECKS)/scan_shift_bad.log
	grep "FAIL: chain 3: [1-9][0-9]* of [0-9]* bits wrong with resets inactive" $(CHECKS)/scan_shift_bad.log
	grep "SCAN SHIFT FAIL" $(CHECKS)/scan_shift_bad.log
	@echo "The scan shift simulation found the planted fault"

# Hold the routed design to the frozen outline, the floorplan and scan targets, and its utilization ceiling
CHECK_ROUTED := STAGE=routed GRT_LOG=$(BUILD)/logs/ihp-sg13g2/katahdin_bsp/$(if $(V2),$(VARIANT),$(REV))/5_1_grt.log \
	METAL_FIX=$(filter $(ECO),$(METAL_ECOS)) $(CHECK)

check-routed:
	ODB=$(LAYOUT_RESULTS)/6_final.odb SPARES=$(SPARES) $(CHECK_ROUTED)

# Grow the outline of a copy of the routed design by one row and expect the check to find it
check-routed-bad:
	@mkdir -p $(CHECKS)
	ODB=$(LAYOUT_RESULTS)/6_final.odb BAD_ODB=$(CHECKS)/bad_outline.odb \
		openroad -no_init -no_splash -exit scripts/make_bad_outline.tcl
	! ODB=$(CHECKS)/bad_outline.odb SPARES=$(SPARES) $(CHECK_ROUTED) > $(CHECKS)/bad_outline.log 2>&1
	grep "FAIL: outline: die (.*) um, frozen (.*) um$$" $(CHECKS)/bad_outline.log
	grep "FAIL: outline: core (.*) um, frozen (.*) um$$" $(CHECKS)/bad_outline.log
	grep "FAIL: outline: keep-out (.*) um, frozen (.*) um$$" $(CHECKS)/bad_outline.log
	@echo "The routed check found the planted outline change"

# Remove one spare cluster and float one spare input in a copy of the spare layout, on a metal fix
# also tie an input of a spare in use to another cluster's tie, and expect the routed check to find each
check-spares-bad:
	@mkdir -p $(CHECKS)
	test -n "$(SPARES)"
	ODB=$(LAYOUT_RESULTS)/6_final.odb BAD_ODB=$(CHECKS)/bad_spares.odb \
		openroad -no_init -no_splash -exit scripts/make_bad_spares.tcl | tee $(CHECKS)/bad_spares_plant.log
	! ODB=$(CHECKS)/bad_spares.odb SPARES=$(SPARES) $(CHECK_ROUTED) > $(CHECKS)/bad_spares.log 2>&1
	grep "FAIL: spares: [0-9]* clusters, [0-9]* grid points in the plan" $(CHECKS)/bad_spares.log
	grep "FAIL: spares: .* 1 without spare_r[0-9]*_c[0-9]* missing" $(CHECKS)/bad_spares.log
	grep "FAIL: spares: [12] spare inputs not tied by a tie cell of their cluster .*spare_r[0-9]*_c[0-9]*_inv_1_0/A" $(CHECKS)/bad_spares.log
	pin=$$(sed -n 's/^Fault: \(.*\) of a spare in use .*/\1/p' $(CHECKS)/bad_spares_plant.log); \
		test "$(ECO)" != empty_irq || grep "FAIL: spares: 2 spare inputs not tied by a tie cell of their cluster .*$$pin" $(CHECKS)/bad_spares.log
	@echo "The routed check found the removed cluster, the floating spare input and, on a metal fix, the spare in use on another cluster's tie"

# Build the two layouts of release 2.0 and run the sign-off command and the project's own checks on
# each. It takes hours and runs outside CI; make -j2 runs the two side by side. The layouts of release
# 1.3 and their ECO, spare and metal stages below are no longer part of it (the README names the
# commit that builds them).
.PHONY: signoff check-routed check-routed-bad check-spares-bad signoff-% layout-% signoff-velocity \
	layout-velocity layout-base-spares layout-velocity-spares signoff-base-spares signoff-velocity-spares \
	layout-base-empty-irq layout-velocity-empty-irq signoff-base-empty-irq signoff-velocity-empty-irq \
	layout-base-v2 layout-final-v2 signoff-base-v2 signoff-final-v2

signoff: signoff-base-v2 signoff-final-v2

layout-base-v2:
	$(MAKE) -j1 REV=base V2=1 v2-layout

layout-final-v2:
	$(MAKE) -j1 REV=final V2=1 v2-layout

layout-%:
	$(MAKE) -j1 REV=$* final eco

layout-velocity: layout-final
	$(MAKE) -j1 REV=final ECO=velocity eco-layout

layout-base-spares: layout-base
	$(MAKE) -j1 REV=base spares

layout-velocity-spares: layout-velocity
	$(MAKE) -j1 REV=final ECO=velocity spares

layout-base-empty-irq: layout-base-spares
	$(MAKE) -j1 REV=base ECO=empty_irq metal-eco

layout-velocity-empty-irq: layout-velocity-spares
	$(MAKE) -j1 REV=final ECO=empty_irq metal-eco

# Once the layout is built, every check runs even when one before it fails, and the target then fails.
# The arguments are the layout's make settings, the configuration, its run-table lock and any
# further checks.
signoff_checks = status=0; \
	$(MAKE) -j1 $(1) check-routed || status=1; \
	$(MAKE) -j1 $(1) check-routed-bad || status=1; \
	$(if $(4),$(MAKE) -j1 $(1) $(4) || status=1;) \
	$(MAKE) -j1 $(1) clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) -j1 $(1) scan-shift scan-shift-bad || status=1; \
	$(MAKE) -j1 $(1) four-state four-state-bad || status=1; \
	$(MAKE) -j1 $(1) views views-bad || status=1; \
	flock build/signoff_$(3).lock signoff run signoff/$(2).toml -j $(NUM_CORES) --record || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check of $(2) failed, see above"; fi; \
	exit $$status

signoff-%: layout-%
	$(call signoff_checks,REV=$*,bsp_$*,layouts)

signoff-velocity: layout-velocity
	$(call signoff_checks,REV=final ECO=velocity,bsp_final_velocity,velocity)

signoff-base-spares: layout-base-spares
	$(call signoff_checks,REV=base SPARES=1,bsp_base_spares,layouts,check-spares-bad)

signoff-velocity-spares: layout-velocity-spares
	$(call signoff_checks,REV=final ECO=velocity SPARES=1,bsp_final_velocity_spares,velocity,check-spares-bad)

signoff-base-empty-irq: layout-base-empty-irq
	$(call signoff_checks,REV=base ECO=empty_irq,bsp_base_empty_irq,layouts,check-spares-bad)

signoff-velocity-empty-irq: layout-velocity-empty-irq
	$(call signoff_checks,REV=final ECO=empty_irq,bsp_final_velocity_empty_irq,velocity,check-spares-bad)

signoff-base-v2: layout-base-v2
	$(call signoff_checks,REV=base V2=1,bsp_base_v2,layouts,check-spares-bad density-fill-bad antenna-strict antenna-strict-bad)

signoff-final-v2: layout-final-v2
	$(call signoff_checks,REV=final V2=1,bsp_final_v2,velocity,check-spares-bad density-fill-bad antenna-strict antenna-strict-bad)

# Break down the clock power of a signed layout, from its sign-off folder, into build/clock_power/NAME
CLOCK_CONFIG ?= bsp_base_v2
CLOCK_SIGNOFF ?= build/signoff/$(CLOCK_CONFIG)
CLOCK_OUT = build/clock_power/$(notdir $(CLOCK_SIGNOFF))
CLOCK_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CLOCK_LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CLOCK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# The typical SRAM views are the sign-off's own copies, with which its power run kept the activity of the read data
CLOCK_LIBERTY_TYPICAL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CLOCK_SIGNOFF)/power/macro0.lib $(CLOCK_SIGNOFF)/power/macro1.lib $(CLOCK_SIGNOFF)/power/macro2.lib

.PHONY: clock-power

clock-power: build
	@mkdir -p $(CLOCK_OUT)
	SIGNOFF_DIR=$(CLOCK_SIGNOFF) OUT_DIR=$(CLOCK_OUT) LIBERTY_SLOW="$(CLOCK_LIBERTY_SLOW)" LIBERTY_TYPICAL="$(CLOCK_LIBERTY_TYPICAL)" \
		openroad -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl
	python3 scripts/clock_power.py --signoff $(CLOCK_SIGNOFF) --tables $(CLOCK_OUT) \
		--liberty $(word 1,$(CLOCK_LIBERTY_TYPICAL)) --out $(CLOCK_OUT)/breakdown.txt

# Draw the clk trees of two clock tables (make clock-power) side by side
CLOCK_IMAGE_LEFT ?= build/clock_power/bsp_base_empty_irq
CLOCK_IMAGE_RIGHT ?= build/clock_power/bsp_base_v2
CLOCK_IMAGE_LEFT_TITLE ?= Release 1.3 base
CLOCK_IMAGE_RIGHT_TITLE ?= Release 2.0 base
CLOCK_IMAGE ?= build/clock_image/clock_tree.png

.PHONY: clock-image

clock-image: build
	@mkdir -p $(dir $(CLOCK_IMAGE))
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/clock_tree_image.py \
		-rd left=$(CLOCK_IMAGE_LEFT) -rd right=$(CLOCK_IMAGE_RIGHT) \
		-rd "left_title=$(CLOCK_IMAGE_LEFT_TITLE)" -rd "right_title=$(CLOCK_IMAGE_RIGHT_TITLE)" \
		-rd sram_lef=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef -rd png_file=$(CLOCK_IMAGE)

# Run the kit's density rules on a finished layout, which the sign-off configurations of release 1.3
# leave out: a copy of the configuration named by DENSITY with density on, checked by drc alone
DENSITY ?= bsp_base_empty_irq

.PHONY: density-check

density-check: build
	@mkdir -p build/density
	{ cat signoff/$(DENSITY).toml; printf '\n# density rules on, for this check alone\n[decks]\ndensity = true\n'; } \
		> build/density/$(DENSITY).toml
	signoff run build/density/$(DENSITY).toml --only drc --out build/density/$(DENSITY) -j $(NUM_CORES)

# Fit the layer parasitics of the flow's estimates to the extracted routed layout (flow/set_rc.tcl).
# The sign-off's slow corner takes the extracted capacitance times 1.12, and setup is repaired there.
RC_SOURCE ?= the routed $(REV)
correlate-rc: build
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlate_rc.tcl RUN_LOG_NAME_STEM=5_5_rc RC_CSV=$(abspath $(BUILD))/net_rc.csv
	python3 scripts/correlate_rc.py $(BUILD)/net_rc.csv --source "$(RC_SOURCE)" --cap-scale 1.12 --out flow/set_rc.tcl

.PHONY: correlate-rc
