SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# LEVELS
# LEVEL=eco builds the functional ECO of the AXI responses in a folder of its
# own, starting from the base's final database. The base's stage rules are
# left out there, so that no base stage can run in the ECO's folder.
# LEVEL=rxeq_80 lays out the 80 MHz speed grade from its own synthesis with
# the base's stage rules, in a folder of its own, on 6 threads from the tree
# on. LEVEL=rxeq_80_eco adds the AFE reset's init to that layout as a
# functional ECO, in a folder of its own again; its final database is the
# grade that is signed off and handed off.
# LEVEL=rxeq_lp builds the low-power revision of the 75 MHz block the same
# way, with a sizing stage after detailed routing.
LEVEL ?= base
BASE_BUILD := build/rxeq
ECO_BUILD := build/rxeq_eco
GRADE_BUILD := build/rxeq_80
GRADE_ECO_BUILD := build/rxeq_80_eco
LOW_POWER_BUILD := build/rxeq_lp
ifeq ($(LEVEL),eco)
BUILD := $(ECO_BUILD)
endif
ifeq ($(LEVEL),rxeq_80)
BUILD := $(GRADE_BUILD)
endif
ifeq ($(LEVEL),rxeq_80_eco)
BUILD := $(GRADE_ECO_BUILD)
endif
ifeq ($(LEVEL),rxeq_lp)
BUILD := $(LOW_POWER_BUILD)
endif
BUILD ?= $(BASE_BUILD)
LANES ?= 4
PYTHON ?= python3
LEVEL_DESIGNS := eco:eco/design.json rxeq_80:grade/layout.json rxeq_80_eco:grade/design.json \
  rxeq_lp:low_power/design.json
DESIGN_JSON := $(or $(patsubst $(LEVEL):%,%,$(filter $(LEVEL):%,$(LEVEL_DESIGNS))),design.json)
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
STAGE_LEVELS := base rxeq_80 rxeq_lp

# THREADS
# make signoff runs the levels side by side, and each tool session then holds
# as many of the pool's tokens as it runs threads (scripts/lease.sh). A
# stage's thread count is the same with or without the pool, and so is its
# result.
# MEMORY
# Each session also holds a token of a second pool for every GB of its peak
# memory, the second argument of leased, so that sessions side by side stay
# within the machine's 47 GB. The figures are the stage timer's peaks from
# the low-power revision's first build (run 019), rounded up: placement and
# 4-thread sessions under 2 GB, the tree and global routing under 3,
# detailed routing 6.7 GB on 6 threads, the sizing stage 7.0 GB, the repair
# stage 7.5 GB and the electrical stage 7.8 GB.
LEASE ?=
MEMORY_POOL ?= 44
leased = $(if $(LEASE),env LEASE_POOL=$(CURDIR)/build/memory LEASE_SIZE=$(MEMORY_POOL) $(LEASE) $(or $(2),1) \
  env LEASE_POOL=$(LEASE_POOL) LEASE_SIZE=$(LEASE_SIZE) $(LEASE) $(1) )
ROUTE_THREADS := $(if $(filter rxeq_80 rxeq_80_eco rxeq_lp,$(LEVEL)),6,8)
# The grade's ECO runs the flow's scripts with the grade's settings and
# constraints (flow/setup.tcl reads LEVEL).
FLOW_LEVEL := $(if $(filter rxeq_80_eco,$(LEVEL)),env LEVEL=rxeq_80 )
OPENROAD ?= $(call leased,4,3)$(FLOW_LEVEL)openroad -exit -no_init -threads 4
ROUTE_OPENROAD ?= $(call leased,$(ROUTE_THREADS),8)$(FLOW_LEVEL)openroad -exit -no_init -threads $(ROUTE_THREADS)
YOSYS ?= $(call leased,1,2)$(FLOW_LEVEL)yosys -q

TIMING_DRIVEN ?= 0

export BUILD_DIR := $(BUILD)
export LANES TIMING_DRIVEN LEVEL

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_FAST_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C_fast.lib
SHIPPED_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/lef/$(SRAM).lef
SHIPPED_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
KEYS := $(BUILD)/keys

SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script $(SRAM_LIB)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/physical.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl \
  flow/pins.tcl flow/power.tcl $(SRAM_LIB)
GLOBAL_PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/setup.tcl flow/physical.tcl flow/global_place.tcl flow/scan.tcl \
  flow/skew_schedule.csv flow/power.tcl flow/reports.tcl constraints/*.sdc $(SRAM_LIB)
PLACE_INPUTS := $(BUILD)/3_1_place_gp.odb flow/setup.tcl flow/physical.tcl flow/place.tcl flow/macros.tcl flow/power.tcl \
  flow/reports.tcl constraints/*.sdc \
  $(SRAM_LIB)
TIMING_INPUTS := $(BUILD)/3_place.odb flow/setup.tcl flow/physical.tcl flow/timing.tcl flow/reports.tcl constraints/*.sdc $(SRAM_LIB)
STAGE_SCRIPTS := flow/setup.tcl flow/physical.tcl flow/power.tcl flow/reports.tcl flow/corners.tcl \
  constraints/*.sdc $(SRAM_LIB) $(SRAM_FAST_LIB)
CTS_INPUTS := $(BUILD)/3_place.odb flow/cts.tcl flow/cts_hold.tcl flow/clocks.tcl flow/clock_tree.tcl flow/skew_schedule.csv $(STAGE_SCRIPTS)
GLOBAL_ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/route.tcl flow/clocks.tcl flow/clock_tree.tcl $(STAGE_SCRIPTS)
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb flow/route.tcl flow/clocks.tcl $(STAGE_SCRIPTS)
# The low-power revision's repair starts from its sizing stage.
REPAIR_START := $(if $(filter rxeq_lp,$(LEVEL)),5_1_size,5_route)
SIZE_INPUTS := $(BUILD)/5_route.odb flow/eco_size.tcl flow/eco_repair.tcl flow/clocks.tcl scripts/sram_transitions.py \
  scripts/sram_transitions.tcl scripts/checklib.py $(STAGE_SCRIPTS)
REPAIR_INPUTS := $(BUILD)/$(REPAIR_START).odb flow/eco_repair.tcl $(STAGE_SCRIPTS)
ELECTRICAL_INPUTS := $(BUILD)/5_2_repair.odb flow/eco_electrical.tcl flow/eco_repair.tcl flow/clocks.tcl $(STAGE_SCRIPTS)
SETUP_INPUTS := $(BUILD)/5_3_electrical.odb flow/eco_setup.tcl flow/eco_electrical.tcl flow/eco_repair.tcl flow/clocks.tcl \
  $(STAGE_SCRIPTS)
ECO_INPUTS := $(BUILD)/5_4_setup.odb flow/eco.tcl flow/eco_electrical.tcl flow/eco_repair.tcl flow/clocks.tcl \
  $(STAGE_SCRIPTS)
FINAL_INPUTS := $(BUILD)/5_2_eco.odb flow/finish.tcl flow/corridors.tcl $(STAGE_SCRIPTS)
GDS_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(SRAM_GDS) $(LAYER_MAP)
CHECK_INPUTS := $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb flow/setup.tcl flow/physical.tcl flow/scan.tcl \
  flow/skew_schedule.csv flow/macros.tcl scripts/check_floorplan.tcl

.PHONY: all ci ci-function ci-flow ci-function-eco ci-grade ci-low-power size repair signoff views views-update check-views clock-checks hold-share sram-transitions scan-shift four-state synth floorplan global_place place timing check images cts global_route route \
  electrical setup hold_eco final final_timing gds early clean eco-sources FORCE
all: synth floorplan global_place place timing check images cts global_route route repair electrical setup hold_eco final final_timing gds

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants on the RTL of the base and the ECO level,
# the grade's and the revision's bench and synthesis, and the flow to
# placement with its own checks and the sign-off's early run on the placed
# database. The five parts run side by side, each with its output kept
# together.
ci:
	$(MAKE) --no-print-directory -j5 --output-sync=recurse ci-function ci-flow ci-function-eco ci-grade ci-low-power

ci-function:
	$(PYTHON) model/check_model.py
	$(PYTHON) scripts/four_state.py --work build/checks/four_state
	signoff run signoff/rxeq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-flow: place check
	signoff run signoff/rxeq.toml --early $(BUILD)/3_place.odb --out build/signoff/ci-early

# The ECO configuration's bench, coverage and mutants on the patched sources,
# the four-state run of the patched RTL, and the sign-off's early run on the
# patched synthesis, which the ECO level does not place on its own
ci-function-eco: eco-sources
	$(MAKE) --no-print-directory LEVEL=eco four-state
	signoff run signoff/rxeq_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco
	$(MAKE) --no-print-directory LEVEL=eco synth
	signoff run signoff/rxeq_eco.toml --early $(ECO_BUILD)/1_synth.v --out build/signoff/ci-early-eco

# The speed grade's lock, design and bench on its sources (the layout's with
# the AFE reset's patches), their synthesis and the sign-off's early run on
# that netlist. The grade's layout is not synthesized here.
ci-grade: grade-eco-sources
	signoff run signoff/rxeq_80.toml --only lock,design,bench --out build/signoff/ci-grade
	$(MAKE) --no-print-directory LEVEL=rxeq_80_eco synth
	signoff run signoff/rxeq_80.toml --early $(GRADE_ECO_BUILD)/1_synth.v --out build/signoff/ci-early-grade

# The low-power revision's lock, design and bench on its sources, its
# synthesis and the sign-off's early run on that netlist
ci-low-power: low-power-sources
	signoff run signoff/rxeq_lp.toml --only lock,design,bench --out build/signoff/ci-low-power
	$(MAKE) --no-print-directory LEVEL=rxeq_lp synth
	signoff run signoff/rxeq_lp.toml --early $(LOW_POWER_BUILD)/1_synth.v --out build/signoff/ci-early-low-power

# PROJECT CHECKS
# The scan shift check takes about ten minutes, all of it in Icarus on the
# core_clk chains, so it stays out of CI.
SCAN_DATABASE ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_place.odb)
scan-shift:
	$(call leased,1,3)$(PYTHON) scripts/scan_shift.py $(SCAN_DATABASE) --work $(CHECKS_WORK)/scan_shift

four-state:
	$(call leased,1)$(PYTHON) scripts/four_state.py --work $(CHECKS_WORK)/four_state $(FOUR_STATE_ARGS)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_place_gp.odb
place: $(BUILD)/3_place.odb
timing: $(REPORTS)/3_place_func.txt $(REPORTS)/3_place_shift.txt
check: $(REPORTS)/check_floorplan.txt
images: $(REPORTS)/2_floorplan.png $(REPORTS)/3_place.png $(REPORTS)/4_cts.png $(REPORTS)/6_final.png
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
size: $(BUILD)/5_1_size.odb
repair: $(BUILD)/5_2_repair.odb
electrical: $(BUILD)/5_3_electrical.odb
setup: $(BUILD)/5_4_setup.odb
hold_eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
FINAL_CORNER_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/6_final_$(mode)_$(corner).txt))
final_timing: $(FINAL_CORNER_REPORTS) $(REPORTS)/6_final.txt

# CONTENT KEYS
# A key file changes only when the hash of its stage's inputs (and settings)
# changes, so a stage reruns on new content and never on a new date alone.
define update_key
	@mkdir -p $(KEYS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(KEYS)/sram_lib: FORCE
	$(call update_key,$(SHIPPED_SRAM_LIB) Makefile,)
$(KEYS)/synth: FORCE | $(SRAM_LIB)
	$(call update_key,$(SYNTH_INPUTS),LANES=$(LANES))
$(KEYS)/floorplan: FORCE | $(BUILD)/1_synth.v
	$(call update_key,$(FLOORPLAN_INPUTS),)
$(KEYS)/global_place: FORCE | $(BUILD)/2_floorplan.odb
	$(call update_key,$(GLOBAL_PLACE_INPUTS),TIMING_DRIVEN=$(TIMING_DRIVEN))
$(KEYS)/place: FORCE | $(BUILD)/3_1_place_gp.odb
	$(call update_key,$(PLACE_INPUTS),)
$(KEYS)/timing: FORCE | $(BUILD)/3_place.odb
	$(call update_key,$(TIMING_INPUTS),)
$(KEYS)/check: FORCE | $(BUILD)/3_place.odb
	$(call update_key,$(CHECK_INPUTS),)
$(KEYS)/images: FORCE | $(BUILD)/3_place.odb
	$(call update_key,$(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb flow/setup.tcl flow/physical.tcl flow/image.tcl,)
$(KEYS)/route_images: FORCE | $(BUILD)/6_final.odb
	$(call update_key,$(BUILD)/4_cts.odb $(BUILD)/6_final.odb flow/setup.tcl flow/physical.tcl flow/layout_image.tcl,)
$(KEYS)/sram_views: FORCE
	$(call update_key,$(SHIPPED_SRAM_LIB) $(SHIPPED_SRAM_LEF) Makefile,)
$(KEYS)/cts: FORCE | $(BUILD)/3_place.odb $(SRAM_FAST_LIB)
	$(call update_key,$(CTS_INPUTS),)
$(KEYS)/global_route: FORCE | $(BUILD)/4_cts.odb $(SRAM_FAST_LIB)
	$(call update_key,$(GLOBAL_ROUTE_INPUTS),)
$(KEYS)/route: FORCE | $(BUILD)/5_1_grt.odb $(SRAM_FAST_LIB)
	$(call update_key,$(ROUTE_INPUTS),)
$(KEYS)/size: FORCE | $(BUILD)/5_route.odb $(SRAM_FAST_LIB)
	$(call update_key,$(SIZE_INPUTS),)
$(KEYS)/repair: FORCE | $(BUILD)/$(REPAIR_START).odb $(SRAM_FAST_LIB)
	$(call update_key,$(REPAIR_INPUTS),)
$(KEYS)/electrical: FORCE | $(BUILD)/5_2_repair.odb $(SRAM_FAST_LIB)
	$(call update_key,$(ELECTRICAL_INPUTS),)
$(KEYS)/setup: FORCE | $(BUILD)/5_3_electrical.odb $(SRAM_FAST_LIB)
	$(call update_key,$(SETUP_INPUTS),)
$(KEYS)/eco: FORCE | $(BUILD)/5_4_setup.odb $(SRAM_FAST_LIB)
	$(call update_key,$(ECO_INPUTS),)
$(KEYS)/final: FORCE | $(BUILD)/5_2_eco.odb $(SRAM_FAST_LIB)
	$(call update_key,$(FINAL_INPUTS),)
$(KEYS)/final_timing: FORCE | $(BUILD)/6_final.odb $(SRAM_FAST_LIB)
	$(call update_key,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/corner_timing.tcl $(STAGE_SCRIPTS),)
$(KEYS)/gds: FORCE | $(BUILD)/6_final.odb
	$(call update_key,$(GDS_INPUTS),)

# LIBRARY
# Run-time copies are replaced only when their content changes, so that a
# new Makefile alone never makes them newer than the stages that read them.
define replace_if_changed
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The SRAM's Liberty with the specification's 0.15 ns input transition limit
# in place of the 0.04 ns of its address and mask pins, which no cell meets.
$(SRAM_LIB): $(KEYS)/sram_lib
	@mkdir -p $(dir $@)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' $(SHIPPED_SRAM_LIB) > $@.new
	$(replace_if_changed)

# The fast corner reads the same view under another library name, since a
# second library of one name is dropped.
$(SRAM_FAST_LIB): $(SRAM_LIB)
	sed '1s/^library (\([A-Za-z0-9_]*\)_lib)/library (\1_fast_lib)/' $< > $@.new
	$(replace_if_changed)

# The SRAM's LEF with a gate area on each input, so that antenna rules
# protect them. The flow gives the database's view the same figure.
$(SRAM_LEF): $(KEYS)/sram_views
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{print; if (pin) print "      ANTENNAGATEAREA 0.06 ;"; next} \
	  /^ *END /{pin=0} {print}' $(SHIPPED_SRAM_LEF) > $@.new
	$(replace_if_changed)

# STAGES
$(BUILD)/1_synth.v: $(KEYS)/synth
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL)" SYNTH_OUT=$@ /usr/bin/time -f "time synth %e s, peak %M kB" $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

ifneq ($(filter $(STAGE_LEVELS),$(LEVEL)),)
$(BUILD)/2_floorplan.odb: $(KEYS)/floorplan
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "time floorplan %e s, peak %M kB" $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_1_place_gp.odb: $(KEYS)/global_place
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "time global_place %e s, peak %M kB" $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_place_gp.log

$(BUILD)/3_place.odb: $(KEYS)/place
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "time place %e s, peak %M kB" $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(REPORTS)/3_place_%.txt: $(KEYS)/timing
	MODE=$* STAGE=3_place /usr/bin/time -f "time timing $* %e s, peak %M kB" $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/3_place_$*.log

$(BUILD)/4_cts.odb: $(KEYS)/cts
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "time cts %e s, peak %M kB" $(ROUTE_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	/usr/bin/time -f "time cts hold %e s, peak %M kB" $(ROUTE_OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(LOGS)/4_cts_hold.log

$(BUILD)/5_1_grt.odb: $(KEYS)/global_route
	ROUTE_STEP=global /usr/bin/time -f "time global_route %e s, peak %M kB" $(ROUTE_OPENROAD) flow/route.tcl 2>&1 \
	  | tee $(LOGS)/5_1_grt.log

# The clock check judges the tree on global routing's parasitics, and
# detailed routing starts only if it passes. It judges the tree alone there:
# insertion, skew, the schedule's arrivals and capture order. The slack of
# the paths that the schedule's rows serve is reported but not judged, since
# their hold is repaired after detailed routing (the hold ECO); the clock
# check on the final database judges it (run 012: at global routing every
# row's arrival was within its tolerance, and the served paths into the
# macros' pins were up to 0.062 ns short of hold at ff).
$(REPORTS)/5_1_grt_clocks.txt: $(BUILD)/5_1_grt.odb
	$(PYTHON) scripts/clock_checks.py --tree-only --database $< --spef-slow $(BUILD)/5_1_grt_estimate_slow.spef \
	  --spef-fast $(BUILD)/5_1_grt_estimate_fast.spef --schedule flow/skew_schedule.csv --work $(BUILD)/checks/clocks_grt \
	  --source "the global-routed database with global routing's estimated parasitics" 2>&1 | tee $@.new
	mv $@.new $@

$(BUILD)/5_route.odb: $(KEYS)/route $(SRAM_LEF) $(REPORTS)/5_1_grt_clocks.txt
	ROUTE_STEP=detailed /usr/bin/time -f "time route %e s, peak %M kB" $(ROUTE_OPENROAD) flow/route.tcl 2>&1 \
	  | tee $(LOGS)/5_route.log

# SIZING
# The low-power revision sizes cells down on the routed database (flow/
# eco_size.tcl): the picks on the routed database's own extraction at ss,
# hold at ff on the same parasitics before and after the new masters, then
# the candidate's extraction at ss, tt and ff, the SRAM input transition
# measurement on it (the stage stops if any pin is over 0.15 ns at any
# corner), and setup at ss and hold at ff on it, one corner a session. The
# candidate becomes 5_1_size.odb only after all of these.
SIZE_CANDIDATE := $(BUILD)/5_1_size_candidate
SIZE_PARASITICS := $(BUILD)/checks/size_parasitics
$(BUILD)/5_1_size.odb: $(KEYS)/size $(SRAM_LEF)
	rm -f $(SIZE_CANDIDATE).odb
	for corner in slow fast; do \
	  REPAIR_STEP=extract STAGE=5_route CORNER=$$corner /usr/bin/time -f "time size extract %e s, peak %M kB" \
	    $(OPENROAD) flow/eco_repair.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/5_1_size_extract.log
	SIZE_STEP=size /usr/bin/time -f "time size %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco_size.tcl 2>&1 \
	  | tee $(LOGS)/5_1_size.log
	SIZE_STEP=hold /usr/bin/time -f "time size hold %e s, peak %M kB" $(OPENROAD) flow/eco_size.tcl 2>&1 \
	  | tee $(LOGS)/5_1_size_hold.log
	for corner in slow typical fast; do \
	  REPAIR_STEP=extract STAGE=5_1_size_candidate CORNER=$$corner /usr/bin/time -f "time size extract %e s, peak %M kB" \
	    $(OPENROAD) flow/eco_repair.tcl || exit 1; \
	done 2>&1 | tee -a $(LOGS)/5_1_size_extract.log
	rm -rf $(SIZE_PARASITICS) && mkdir -p $(SIZE_PARASITICS)
	ln -s $(abspath $(SIZE_CANDIDATE))_slow.spef $(SIZE_PARASITICS)/ss_100C_1v60.spef
	ln -s $(abspath $(SIZE_CANDIDATE))_typical.spef $(SIZE_PARASITICS)/tt_025C_1v80.spef
	ln -s $(abspath $(SIZE_CANDIDATE))_fast.spef $(SIZE_PARASITICS)/ff_n40C_1v95.spef
	$(call leased,2,3)$(PYTHON) scripts/sram_transitions.py --database $(SIZE_CANDIDATE).odb --parasitics $(SIZE_PARASITICS) \
	  --liberty $(SRAM_LIB) --work $(BUILD)/checks/size_sram_transitions --table $(REPORTS)/5_1_size_sram_transitions.rst \
	  --source "the sizing stage's candidate with the flow's extraction" 2>&1 | tee $(LOGS)/5_1_size_sram.log
	for corner in slow fast; do \
	  SIZE_STEP=check CORNER=$$corner /usr/bin/time -f "time size check %e s, peak %M kB" $(OPENROAD) flow/eco_size.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/5_1_size_check.log
	mv $(SIZE_CANDIDATE).odb $@

# Slew, capacitance and setup are repaired at ss on sign-off's extracted
# parasitics, then checked on a new extraction. Each extraction runs in a
# session of its own, since extract_parasitics rewrites wires that a later
# detailed_route in the same session would read (DRT-1010).
$(BUILD)/5_2_repair.odb: $(KEYS)/repair $(SRAM_LEF)
	REPAIR_STEP=extract STAGE=$(REPAIR_START) CORNER=slow /usr/bin/time -f "time repair extract %e s, peak %M kB" $(OPENROAD) \
	  flow/eco_repair.tcl 2>&1 | tee $(LOGS)/5_2_repair_extract.log
	REPAIR_STEP=repair REPAIR_START=$(REPAIR_START) /usr/bin/time -f "time repair %e s, peak %M kB" $(ROUTE_OPENROAD) \
	  flow/eco_repair.tcl 2>&1 \
	  | tee $(LOGS)/5_2_repair.log
	REPAIR_STEP=extract STAGE=5_2_repair CORNER=slow /usr/bin/time -f "time repair extract %e s, peak %M kB" $(OPENROAD) \
	  flow/eco_repair.tcl 2>&1 | tee -a $(LOGS)/5_2_repair_extract.log
	REPAIR_STEP=check /usr/bin/time -f "time repair check %e s, peak %M kB" $(OPENROAD) flow/eco_repair.tcl 2>&1 \
	  | tee $(LOGS)/5_2_repair_check.log

# A second repair at ss reads the repaired database with its own extraction
# (made by the rule above), where the nets that the first repair added have
# their wires; it also takes the builder's delay chain off the forwarded
# clock and buffers the gates that the antenna rounds left.
$(BUILD)/5_3_electrical.odb: $(KEYS)/electrical $(SRAM_LEF)
	ELECTRICAL_STEP=repair /usr/bin/time -f "time electrical %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco_electrical.tcl 2>&1 \
	  | tee $(LOGS)/5_3_electrical.log
	ELECTRICAL_STEP=antennas /usr/bin/time -f "time electrical antennas %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco_electrical.tcl \
	  2>&1 | tee $(LOGS)/5_3_electrical_antennas.log
	REPAIR_STEP=extract STAGE=5_3_electrical CORNER=slow /usr/bin/time -f "time electrical extract %e s, peak %M kB" \
	  $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(LOGS)/5_3_electrical_extract.log
	ELECTRICAL_STEP=check /usr/bin/time -f "time electrical check %e s, peak %M kB" $(OPENROAD) flow/eco_electrical.tcl 2>&1 \
	  | tee $(LOGS)/5_3_electrical_check.log

# Setup at ss on the electrical stage's own extraction (made by the rule
# above), on the paths that fail there.
$(BUILD)/5_4_setup.odb: $(KEYS)/setup $(SRAM_LEF)
	SETUP_STEP=repair /usr/bin/time -f "time setup %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco_setup.tcl 2>&1 \
	  | tee $(LOGS)/5_4_setup.log
	REPAIR_STEP=extract STAGE=5_4_setup CORNER=slow /usr/bin/time -f "time setup extract %e s, peak %M kB" \
	  $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(LOGS)/5_4_setup_extract.log
	SETUP_STEP=check /usr/bin/time -f "time setup check %e s, peak %M kB" $(OPENROAD) flow/eco_setup.tcl 2>&1 \
	  | tee $(LOGS)/5_4_setup_check.log

# Hold misses left after the repairs are repaired at ff on extracted
# parasitics.
$(BUILD)/5_2_eco.odb: $(KEYS)/eco
	REPAIR_STEP=extract STAGE=5_4_setup CORNER=fast /usr/bin/time -f "time eco extract %e s, peak %M kB" $(OPENROAD) \
	  flow/eco_repair.tcl 2>&1 | tee $(LOGS)/5_2_eco_extract.log
	/usr/bin/time -f "time eco %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef $(REPORTS)/6_final_cells.txt: $(KEYS)/final
	/usr/bin/time -f "time final %e s, peak %M kB" $(ROUTE_OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
endif

# Each mode at each corner in a session of its own, on the extracted
# parasitics.
define corner_timing
$$(REPORTS)/6_final_$(1)_$(2).txt: $$(KEYS)/final_timing
	MODE=$(1) CORNER=$(2) STAGE=6_final $$(OPENROAD) flow/corner_timing.tcl 2>&1 | tee $$(LOGS)/6_final_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call corner_timing,$(mode),$(corner)))))

# The stage's summary, from those sessions and the final stage's cell figures.
$(REPORTS)/6_final.txt: $(FINAL_CORNER_REPORTS) $(REPORTS)/6_final_cells.txt
	for report in $(FINAL_CORNER_REPORTS); do \
	  grep -E '^(func|shift) +(slow|fast) +all ' $$report || { echo "$$report has no summary lines" >&2; exit 1; }; \
	done > $@.new
	cat $(REPORTS)/6_final_cells.txt >> $@.new
	mv $@.new $@
	cat $@

# GDS
# The DEF is streamed with the kit's layer map, and the cells' and SRAMs'
# layouts merged. KLayout's technology file lists the LEFs by absolute path,
# since relative ones count from the DEF's folder.
$(BUILD)/klayout.lyt: $(KEYS)/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(SRAM_LEF)) --reference-dir $(abspath $(BUILD)) --map-files $(LAYER_MAP)

$(BUILD)/6_final.gds: $(KEYS)/gds $(BUILD)/klayout.lyt $(SRAM_LEF)
	/usr/bin/time -f "time gds %e s, peak %M kB" $(call leased,1)klayout -zz -rd design_name=rxeq -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(LOGS)/6_gds.log

ifneq ($(filter $(STAGE_LEVELS),$(LEVEL)),)
$(REPORTS)/check_floorplan.txt: $(KEYS)/check
	CHECK_STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log
	grep -E "^(PASS|FAIL|chain|utilization|check_floorplan)" $(LOGS)/check_floorplan.log > $@

# Stages with a clock tree or wires are drawn without the supply grid.
$(REPORTS)/4_cts.png $(REPORTS)/6_final.png: $(KEYS)/route_images
	STAGE=$(basename $(notdir $@)) IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl \
	  > $(LOGS)/$(basename $(notdir $@))_image.log 2>&1

$(REPORTS)/%.png: $(KEYS)/images
	STAGE=$* IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/$*_image.log 2>&1
endif

# VIEWS
# The hand-off set, every view from the final database. Each timing model and
# each hand-off SDC is written in a session of its own corner, on the
# parasitics extracted at that corner. The committed copies in views/ are
# renewed by views-update, and sign-off holds them equal to the built ones.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff tt
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rxeq_$(mode)_$(corner).lib))
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rxeq_$(mode)_$(corner).sdc))
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rxeq_$(corner).spef)
COMMITTED_VIEWS := $(VIEWS)/rxeq.lef $(VIEW_MODELS) $(VIEW_SDC)

views: $(VIEWS)/rxeq.gds $(VIEWS)/rxeq.lef $(VIEWS)/rxeq.v $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_SDC)

# The ECO level's views and the speed grade's are kept apart from the
# base's. The grade's are its ECO's; its layout's own views are not handed
# off.
COMMITTED_VIEWS_DIR := views$(if $(filter eco,$(LEVEL)),/eco)$(if $(filter rxeq_80_eco,$(LEVEL)),/rxeq_80)$(if \
  $(filter rxeq_lp,$(LEVEL)),/$(LEVEL))
views-update: views
	@$(if $(filter rxeq_80,$(LEVEL)),echo "make views-update: the grade's views are its ECO's (LEVEL=rxeq_80_eco)" >&2; exit 2)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/

check-views: views
	$(call leased,8,6)$(PYTHON) scripts/check_views.py --build $(BUILD) --work $(CHECKS_WORK)/views \
	  --constraints $(if $(filter rxeq_80 rxeq_80_eco,$(LEVEL)),rxeq_80,rxeq)

$(KEYS)/views: FORCE | $(BUILD)/6_final.odb $(SRAM_LIB)
	$(call update_key,$(BUILD)/6_final.odb $(BUILD)/6_final.def flow/views.tcl flow/corridors.tcl scripts/handoff_sdc.tcl \
	  $(STAGE_SCRIPTS),)

# The GDS is the flow's own, with every layout merged.
$(VIEWS)/rxeq.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rxeq.lef: $(KEYS)/views
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log

$(VIEWS)/rxeq.v $(VIEWS)/rxeq_power.v &: $(KEYS)/views
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_netlist.log

$(VIEWS)/rxeq_%.spef: $(KEYS)/views
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=spef CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_spef_$*.log

define view_timing
$$(VIEWS)/rxeq_$(1)_$(2).lib: $$(KEYS)/views $$(VIEWS)/rxeq_$(2).spef
	VIEW=lib MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(LOGS)/views_$(1)_$(2).log
$$(VIEWS)/rxeq_$(1)_$(2).sdc: $$(KEYS)/views $$(VIEWS)/rxeq_$(2).spef
	MODE=$(1) CORNER=$(2) $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $$(LOGS)/views_sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# FUNCTIONAL ECO
# The ECO level changes the AXI responses and the AFE reset's init on release
# 1.1's final database. The patched sources are a copy in the ECO's build
# folder, so that the base's RTL and scripts still rebuild release 1.1
# exactly.
ECO_SOURCES := $(ECO_BUILD)/src
GRADE_ECO_SOURCES := $(GRADE_ECO_BUILD)/src
ECO_KEYS := $(ECO_BUILD)/keys
RESPONSE_PATCHES := eco/axi_responses_rtl.patch eco/axi_responses_tb.patch eco/axi_responses_four_state.patch
AFE_RESET_PATCHES := eco/afe_reset_rtl.patch eco/afe_reset_tb.patch
ECO_PATCHES := $(RESPONSE_PATCHES) $(AFE_RESET_PATCHES)

define patched_sources
$(2)/keys/sources: FORCE
	@mkdir -p $(2)/keys
	@{ sha256sum rtl/*.sv tb/*.sv tb/*.svh tests/four_state/*.sv $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/patched: $(2)/keys/sources
	rm -rf $(1)
	mkdir -p $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb $(1)/
	cp -r tests/four_state $(1)/tests/
	for patch in $(3); do patch -d $(1) -p1 --no-backup-if-mismatch < $$$$patch; done
	touch $$@
endef
$(eval $(call patched_sources,$(ECO_SOURCES),$(ECO_BUILD),$(ECO_PATCHES)))

.PHONY: eco-sources eco-level eco grade-eco
eco-sources: $(ECO_SOURCES)/patched

# The ECO level from the base's final database, in a make of its own
eco: final
	$(MAKE) --no-print-directory LEVEL=eco eco-level

# The grade's ECO from the grade's final database, each in a make of its own
grade-eco:
	$(MAKE) --no-print-directory LEVEL=rxeq_80 all
	$(MAKE) --no-print-directory LEVEL=rxeq_80_eco eco-level

# The ECO stages serve both ECOs. Each starts from its layout's final
# database and synthesis, with its own patched sources. The grade's slave
# already has the response registers, so its ECO adds the init alone.
ifneq ($(filter eco rxeq_80_eco,$(LEVEL)),)
ECO_START := $(if $(filter eco,$(LEVEL)),$(BASE_BUILD),$(GRADE_BUILD))
ECO_LEVEL_SOURCES := $(if $(filter eco,$(LEVEL)),$(ECO_SOURCES),$(GRADE_ECO_SOURCES))
ECO_SLAVE := $(ECO_SOURCES)/rtl/rxeq_axi_slave.sv
ECO_STAGE_SCRIPTS := flow/eco_level.tcl flow/eco_electrical.tcl flow/eco_repair.tcl flow/scan.tcl flow/clocks.tcl flow/clock_tree.tcl \
  flow/corridors.tcl $(STAGE_SCRIPTS)

eco-level: $(BUILD)/6_final.odb final_timing gds $(REPORTS)/6_final.png

$(KEYS)/synth: | $(ECO_LEVEL_SOURCES)/patched
FOUR_STATE_ARGS := --replace rtl/rxeq_axi_slave.sv=$(ECO_LEVEL_SOURCES)/rtl/rxeq_axi_slave.sv \
  --replace rtl/rxeq_sequencer.sv=$(ECO_LEVEL_SOURCES)/rtl/rxeq_sequencer.sv \
  --bench $(ECO_LEVEL_SOURCES)/tests/four_state/rxeq_four_state_tb.sv
four-state: $(ECO_LEVEL_SOURCES)/patched

# The response logic alone, mapped as the full synthesis maps it. Its cells
# are the ones that the ECO adds.
$(KEYS)/eco_slave: FORCE | $(ECO_SOURCES)/patched $(SRAM_LIB)
	$(call update_key,$(ECO_SLAVE) flow/setup.tcl flow/eco_synth.tcl flow/abc.script,)
$(BUILD)/eco_slave.json: $(KEYS)/eco_slave
	@mkdir -p $(LOGS)
	ECO_SLAVE=$(ECO_SLAVE) ECO_CELLS_JSON=$@ $(YOSYS) -l $(LOGS)/eco_slave.log -c flow/eco_synth.tcl

# The new registers are the flops that the patched netlist has and the
# layout's has not. The sequencer's, which holds the AFE reset's level from
# the last edge, is added by its own rule in flow/eco_level.tcl; the rest are
# the slave's, with their decode (the ECO level's alone).
ECO_ELSEWHERE := sequencer.afe_running_last_reg
ECO_SLAVE_NETLIST := $(if $(filter eco,$(LEVEL)),$(BUILD)/eco_slave.json)
$(KEYS)/eco_cells: FORCE | $(ECO_SLAVE_NETLIST) $(BUILD)/1_synth.v
	$(call update_key,$(ECO_START)/1_synth.v $(BUILD)/1_synth.v $(ECO_SLAVE_NETLIST) scripts/eco_cells.py,$(ECO_ELSEWHERE))
$(BUILD)/eco_cells.tcl: $(KEYS)/eco_cells
	$(PYTHON) scripts/eco_cells.py --base $(ECO_START)/1_synth.v --patched $(BUILD)/1_synth.v \
	  $(if $(ECO_SLAVE_NETLIST),--slave $(ECO_SLAVE_NETLIST)) $(foreach flop,$(ECO_ELSEWHERE),--elsewhere $(flop)) --out $@

$(KEYS)/eco_netlist: FORCE | $(BUILD)/eco_cells.tcl $(SRAM_LIB) $(SRAM_FAST_LIB)
	$(call update_key,$(ECO_START)/6_final.odb $(BUILD)/eco_cells.tcl $(ECO_STAGE_SCRIPTS),)
$(BUILD)/eco_1_netlist.odb: $(KEYS)/eco_netlist
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_STEP=netlist ECO_BASE=$(ECO_START)/6_final.odb /usr/bin/time -f "time eco netlist %e s, peak %M kB" $(OPENROAD) \
	  flow/eco_level.tcl 2>&1 | tee $(LOGS)/eco_1_netlist.log

# Sign-off's equivalence on the ECO's netlist, before any layout work.
$(REPORTS)/eco_1_equiv.txt: $(BUILD)/eco_1_netlist.odb $(BUILD)/1_synth.v
	signoff run $(SIGNOFF_CONFIG) --only equiv -D database=eco_1_netlist --out build/signoff/$(SIGNOFF_NAME)-netlist
	$(PYTHON) -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"].get("equiv", {}); \
	  print("equiv", check.get("status")); [print(" ", item["name"], item["status"], item.get("text", "")) \
	  for item in check.get("items", [])]; sys.exit(check.get("status") != "pass")' \
	  build/signoff/$(SIGNOFF_NAME)-netlist/report.json > $@.new
	mv $@.new $@

$(KEYS)/eco_place: FORCE | $(BUILD)/eco_1_netlist.odb
	$(call update_key,$(BUILD)/eco_1_netlist.odb $(ECO_STAGE_SCRIPTS),)
$(BUILD)/eco_2_place.odb: $(KEYS)/eco_place $(REPORTS)/eco_1_equiv.txt
	ECO_STEP=place /usr/bin/time -f "time eco place %e s, peak %M kB" $(OPENROAD) flow/eco_level.tcl 2>&1 \
	  | tee $(LOGS)/eco_2_place.log

$(KEYS)/eco_route: FORCE | $(BUILD)/eco_2_place.odb $(SRAM_LEF)
	$(call update_key,$(BUILD)/eco_2_place.odb $(ECO_STAGE_SCRIPTS),)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef $(BUILD)/6_final.v $(REPORTS)/6_final_cells.txt: $(KEYS)/eco_route
	ECO_STEP=route /usr/bin/time -f "time eco route %e s, peak %M kB" $(ROUTE_OPENROAD) flow/eco_level.tcl 2>&1 \
	  | tee $(LOGS)/eco_3_route.log

$(KEYS)/eco_image: FORCE | $(BUILD)/6_final.odb
	$(call update_key,$(BUILD)/6_final.odb flow/setup.tcl flow/physical.tcl flow/layout_image.tcl,)
$(REPORTS)/6_final.png: $(KEYS)/eco_image
	STAGE=6_final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl > $(LOGS)/6_final_image.log 2>&1
endif

# SPEED GRADE
# The 80 MHz grade has the ECO level's function. It is laid out from release
# 1.2's function, the base's sources with the response patches and then the
# grade's own (grade/layout.json), by the base's stage rules; that layout is
# release 1.3. The AFE reset's init is then added by the ECO stages on its
# final database, with the AFE reset's patches on top of the same sources
# (grade/design.json). Laid out from its own synthesis with the init, the
# grade's tree stage missed two of its limits (run 020).
GRADE_SOURCES := $(GRADE_BUILD)/src
GRADE_PATCHES := $(RESPONSE_PATCHES) $(sort $(wildcard grade/*.patch))
$(eval $(call patched_sources,$(GRADE_SOURCES),$(GRADE_BUILD),$(GRADE_PATCHES)))
$(eval $(call patched_sources,$(GRADE_ECO_SOURCES),$(GRADE_ECO_BUILD),$(GRADE_PATCHES) $(AFE_RESET_PATCHES)))

# The ECO level's sources once more, in the grade's folder, for the RTL
# comparison. The ECO level's own copy is not used, since make signoff may
# be making it in the ECO's lane at the same time.
GRADE_REFERENCE := $(GRADE_BUILD)/reference
$(eval $(call patched_sources,$(GRADE_REFERENCE),$(GRADE_BUILD)/reference_keys,$(ECO_PATCHES)))

.PHONY: grade-sources grade-eco-sources low-power-sources compare-pins compare-rtl
grade-sources: $(GRADE_SOURCES)/patched
grade-eco-sources: $(GRADE_ECO_SOURCES)/patched

ifeq ($(LEVEL),rxeq_80)
$(KEYS)/synth: | $(GRADE_SOURCES)/patched
FOUR_STATE_ARGS := --replace rtl/rxeq_axi_slave.sv=$(GRADE_SOURCES)/rtl/rxeq_axi_slave.sv \
  --bench $(GRADE_SOURCES)/tests/four_state/rxeq_four_state_tb.sv
four-state: $(GRADE_SOURCES)/patched
endif

# LOW-POWER REVISION
# The revision has the ECO level's function with held registers behind clock
# gates: the base's sources with the ECO's patches, then its own, copied into
# its build folder as the grade's are, and laid out by the base's stage rules.
LOW_POWER_SOURCES := $(LOW_POWER_BUILD)/src
LOW_POWER_PATCHES := $(ECO_PATCHES) $(sort $(wildcard low_power/*.patch))
$(eval $(call patched_sources,$(LOW_POWER_SOURCES),$(LOW_POWER_BUILD),$(LOW_POWER_PATCHES)))
LOW_POWER_REFERENCE := $(LOW_POWER_BUILD)/reference
$(eval $(call patched_sources,$(LOW_POWER_REFERENCE),$(LOW_POWER_BUILD)/reference_keys,$(ECO_PATCHES)))
low-power-sources: $(LOW_POWER_SOURCES)/patched

ifeq ($(LEVEL),rxeq_lp)
LOW_POWER_CHANGED := rxeq.sv rxeq_axi_slave.sv rxeq_sequencer.sv rxeq_lane.sv rxeq_combiner.sv
$(KEYS)/synth: | $(LOW_POWER_SOURCES)/patched
FOUR_STATE_ARGS := $(foreach file,$(LOW_POWER_CHANGED),--replace rtl/$(file)=$(LOW_POWER_SOURCES)/rtl/$(file)) \
  --bench $(LOW_POWER_SOURCES)/tests/four_state/rxeq_four_state_tb.sv
four-state: $(LOW_POWER_SOURCES)/patched
endif

# COMPARISONS
# The grade's and the revision's abstracts carry the base's pins on the same
# layers at the same positions, so that either drops into the chip floorplan
# in place of the 75 MHz block.
COMPARED_SOURCES := $(if $(filter rxeq_lp,$(LEVEL)),$(LOW_POWER_SOURCES),$(GRADE_ECO_SOURCES))
COMPARED_REFERENCE := $(if $(filter rxeq_lp,$(LEVEL)),$(LOW_POWER_REFERENCE),$(GRADE_REFERENCE))
COMPARED_BUILD := $(if $(filter rxeq_lp,$(LEVEL)),$(LOW_POWER_BUILD),$(GRADE_ECO_BUILD))
COMPARED_DESIGN := $(if $(filter rxeq_lp,$(LEVEL)),low_power/design.json,grade/design.json)
compare-pins: $(COMPARED_BUILD)/views/rxeq.lef
	$(call leased,1)$(PYTHON) scripts/compare_pins.py views/rxeq.lef $<

# The reference RTL (the ECO level's, for the grade and for the revision) and the level's, side by side on every bench run, with every port
# compared in every cycle.
compare-rtl: $(COMPARED_REFERENCE)/patched $(COMPARED_SOURCES)/patched
	$(call leased,4,3)$(PYTHON) scripts/compare_rtl.py --reference $(COMPARED_REFERENCE) --candidate $(COMPARED_SOURCES) \
	  --design $(COMPARED_DESIGN) --work build/checks/$(notdir $(COMPARED_BUILD))/compare_rtl

# SIGN-OFF
# Every level gets its sign-off run and the project's own checks, each of
# which runs even when an earlier one has failed. The clock and SRAM
# transition checks read the run's extracted parasitics, so they follow it,
# and the others run beside it. make signoff runs a lane for each level in
# SIGNOFF_LEVELS: the speed grade and the low-power revision from their first
# stage, beside the base, and the ECO level once the base's final database is
# built. Each lane builds its level and its views, then signs it off. Every
# tool session holds tokens of a pool of SIGNOFF_POOL threads, so the lanes
# never keep more busy. Sign-off records its figures under a lock, one row
# set per configuration, so the sign-offs may overlap. Each lane logs to its
# level's logs folder.
SIGNOFF_NAME := $(if $(filter eco,$(LEVEL)),rxeq_eco,$(if $(filter rxeq_80 rxeq_80_eco,$(LEVEL)),rxeq_80,$(if \
  $(filter rxeq_lp,$(LEVEL)),rxeq_lp,rxeq)))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_FLAGS ?=
SIGNOFF_POOL ?= 15
# A sign-off run kept 3.5 threads busy on average (run 016: 7,098 s of CPU
# time in 2,039 s), so it holds 5 tokens.
SIGNOFF_THREADS ?= 5
# Its routing check reached 10 GB in run 017.
SIGNOFF_MEMORY ?= 11
# At most SIGNOFF_SLOTS sign-off runs at once, since the pool counts threads
# and not memory. In run 017 three sign-off runs at once (two of make's and
# one started by hand) ran the 47 GB machine out of memory, and the kernel
# killed one's routing check (openroad at 10 GB). A run takes its slot
# before its threads.
SIGNOFF_SLOTS ?= 2
signoff_slot = $(if $(LEASE),env LEASE_POOL=$(CURDIR)/build/signoff_slots LEASE_SIZE=$(SIGNOFF_SLOTS) $(LEASE) 1 \
  env LEASE_POOL=$(LEASE_POOL) LEASE_SIZE=$(LEASE_SIZE) )
CHECKS_WORK := build/checks$(if $(filter eco,$(LEVEL)),/eco)$(if $(filter rxeq_80 rxeq_80_eco,$(LEVEL)),/rxeq_80)$(if \
  $(filter rxeq_lp,$(LEVEL)),/rxeq_lp)
# The grade's floorplan check runs on its layout, in the layout's make.
SIDE_CHECKS := $(if $(filter eco,$(LEVEL)),,$(if $(filter rxeq_80_eco,$(LEVEL)),grade-check,check)) scan-shift four-state \
  hold-share check-views $(if $(filter rxeq_80_eco rxeq_lp,$(LEVEL)),compare-pins compare-rtl)
RUN_CHECKS := clock-checks sram-transitions
LANE_BUILD := $(if $(filter eco,$(LEVEL)),eco-level views,$(if $(filter rxeq_80_eco,$(LEVEL)),grade-eco views,all views))
LANE_LOGS := $(BASE_BUILD)/logs $(ECO_BUILD)/logs $(GRADE_BUILD)/logs $(GRADE_ECO_BUILD)/logs $(LOW_POWER_BUILD)/logs
# The grade's lane is its ECO's, which builds the grade's layout first.
LANE_LEVELS := rxeq_80:rxeq_80_eco rxeq_lp:rxeq_lp
.PHONY: grade-check
grade-check:
	$(MAKE) --no-print-directory LEVEL=rxeq_80 check
.PHONY: signoff-run signoff-release side-checks run-checks signoff-lane
SIGNOFF_LEVELS ?= base eco rxeq_80 rxeq_lp
SIGNOFF_LEVEL_BUILDS := base:$(BASE_BUILD) eco:$(ECO_BUILD) rxeq_80:$(GRADE_ECO_BUILD) rxeq_lp:$(LOW_POWER_BUILD)
level_build = $(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_LEVEL_BUILDS)))
signoff:
	@$(if $(filter-out base eco rxeq_80 rxeq_lp,$(SIGNOFF_LEVELS)),echo "make signoff: unknown levels \
	  $(filter-out base eco rxeq_80 rxeq_lp,$(SIGNOFF_LEVELS))" >&2; exit 2;) \
	mkdir -p $(LANE_LOGS); status=0; lanes=""; \
	export LEASE=$(CURDIR)/scripts/lease.sh LEASE_POOL=$(CURDIR)/build/threads LEASE_SIZE=$(SIGNOFF_POOL); \
	$(foreach level,$(filter rxeq_80 rxeq_lp,$(SIGNOFF_LEVELS)),\
	  $(MAKE) --no-print-directory LEVEL=$(patsubst $(level):%,%,$(filter $(level):%,$(LANE_LEVELS))) signoff-lane \
	    > $(call level_build,$(level))/logs/signoff_lane.log 2>&1 & lanes="$$lanes $$!";) \
	if [ -n "$(filter base eco,$(SIGNOFF_LEVELS))" ]; then \
	  if $(MAKE) --no-print-directory all > $(BASE_BUILD)/logs/signoff_build.log 2>&1; then \
	    $(if $(filter eco,$(SIGNOFF_LEVELS)),$(MAKE) --no-print-directory LEVEL=eco signoff-lane \
	      > $(ECO_BUILD)/logs/signoff_lane.log 2>&1 & lanes="$$lanes $$!";) \
	    $(if $(filter base,$(SIGNOFF_LEVELS)),$(MAKE) --no-print-directory signoff-lane \
	      > $(BASE_BUILD)/logs/signoff_lane.log 2>&1 || status=1;) \
	    true; \
	  else \
	    echo "make signoff: the base did not build, so neither did the ECO level"; status=1; \
	  fi; \
	fi; \
	for lane in $$lanes; do wait $$lane || status=1; done; \
	for log in $(foreach level,$(SIGNOFF_LEVELS),$(call level_build,$(level))/logs/signoff_lane.log); do \
	  [ -f $$log ] && { echo "==> $$log"; tail -n 60 $$log; }; \
	done; \
	exit $$status

signoff-lane:
	@status=0; \
	$(MAKE) --no-print-directory $(LANE_BUILD) || { echo "make signoff: $(LEVEL) did not build"; exit 1; }; \
	$(MAKE) --no-print-directory side-checks > $(LOGS)/signoff_side_checks.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory run-checks > $(LOGS)/signoff_run_checks.log 2>&1 || status=1; \
	wait $$side || status=1; \
	if [ -n "$(SIGNOFF_RELEASE)" ] && [ $$status -eq 0 ]; then $(MAKE) --no-print-directory signoff-release || status=1; fi; \
	for log in $(LOGS)/signoff_side_checks.log $(LOGS)/signoff_run_checks.log; do \
	  echo "==> $$log"; tail -n 30 $$log; \
	done; \
	exit $$status

signoff-run:
	$(signoff_slot)$(call leased,$(SIGNOFF_THREADS),$(SIGNOFF_MEMORY))signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# With SIGNOFF_RELEASE set, a lane whose sign-off and checks all passed runs
# the release bars as well, through the same slots.
SIGNOFF_RELEASE ?=
signoff-release:
	$(signoff_slot)$(call leased,$(SIGNOFF_THREADS),$(SIGNOFF_MEMORY))signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)-release

side-checks run-checks:
	@status=0; \
	for target in $(if $(filter side-checks,$@),$(SIDE_CHECKS),$(RUN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $(LEVEL) $$target failed"; status=1; }; \
	done; \
	exit $$status

# The sign-off run names its parasitics after the Liberty corners.
SIGNOFF_SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/ss_*.spef) $(SIGNOFF_OUT)/parasitics/ss.spef)
SIGNOFF_FAST_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/ff_*.spef) $(SIGNOFF_OUT)/parasitics/ff.spef)
clock-checks:
	$(call leased,4,3)$(PYTHON) scripts/clock_checks.py --database $(BUILD)/6_final.odb --spef-slow $(SIGNOFF_SLOW_SPEF) \
	  --spef-fast $(SIGNOFF_FAST_SPEF) --schedule flow/skew_schedule.csv --work $(CHECKS_WORK)/clocks \
	  --table $(VIEWS)/rxeq_skew_schedule.rst --source "the final database with sign-off's extracted parasitics"

hold-share:
	$(call leased,1,2)$(PYTHON) scripts/hold_share.py --database $(BUILD)/6_final.odb --work $(CHECKS_WORK)/hold_share \
	  --table $(VIEWS)/rxeq_hold_share.rst

# The delay of the forwarded clock at its pin, from which the AXI budgets
# count, at ss, tt and ff on the sign-off run's extracted parasitics.
AXI_CLOCK_OUT_REPORTS ?= $(REPORTS)
.PHONY: axi-clock-out
axi-clock-out:
	@mkdir -p $(AXI_CLOCK_OUT_REPORTS)
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  AXI_DATABASE=$(BUILD)/6_final.odb AXI_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef AXI_CORNER=$$corner \
	    AXI_REPORT=$(AXI_CLOCK_OUT_REPORTS)/axi_clock_out_$$corner.txt $(OPENROAD) scripts/axi_clock_out.tcl; \
	done

# Every SRAM input but the clocks, at ss, tt and ff on the sign-off run's
# extracted parasitics.
SRAM_TRANSITIONS_WORK ?= $(CHECKS_WORK)/sram_transitions
sram-transitions:
	$(call leased,2,3)$(PYTHON) scripts/sram_transitions.py --database $(BUILD)/6_final.odb --parasitics $(SIGNOFF_OUT)/parasitics \
	  --liberty $(SRAM_LIB) --work $(SRAM_TRANSITIONS_WORK) --table $(REPORTS)/sram_transitions.rst \
	  --source "the final database with sign-off's extracted parasitics"

# What the low-power revision's sizing stage bought: sign-off's power session
# on the final database again, with the resized cells put back.
.PHONY: size-power
size-power:
	SIZE_POWER_DATABASE=$(BUILD)/6_final.odb SIZE_POWER_RUN=$(SIGNOFF_OUT) SIZE_POWER_CELLS=$(REPORTS)/5_1_size_cells.txt \
	  SIZE_POWER_REPORT=$(REPORTS)/size_power.txt $(OPENROAD) scripts/size_power.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/rxeq.toml --early $(BUILD)/3_place.odb --out build/flow-early

clean:
	rm -rf $(BUILD)
