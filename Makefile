FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD ?= build/dhz
THREADS ?= 8
SRAM_LIB_DIR = $(abspath $(BUILD))/lib
export BUILD THREADS PLATFORM_DIR SRAM_LIB_DIR

include flow/config.mk

# Every stage to GDS, then the hand-off views.
.DEFAULT_GOAL := all
.PHONY: all
all: final
	$(MAKE) --no-print-directory handoff

STAGE = flow/scripts/stage.sh
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
LOGS = $(BUILD)/logs

KIT = CLK_PERIOD_NS TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SYNTHESIS = SYNTH_ARGS VERILOG_FILES LIB_FILES ADDITIONAL_LIBS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS
LOADED = flow/scripts/load.tcl constraints/dhz_func.sdc constraints/dhz_common.sdc

# $(call openroad_stage,NAME,INPUT,SCRIPT,SETTINGS)
define openroad_stage
	$(STAGE) $(1) $(LOGS)/$(1).log "$(BUILD)/$(1).odb" "$(2) flow/scripts/$(3) $(LOADED)" "$(KIT) $(4)" \
	  $(OPENROAD) flow/scripts/$(3)
endef

.PHONY: libs synth floorplan macros pins scan pdn global_place scan_chains place clock_tree cts global_route route eco final \
  check-insertion check-floorplan check-antenna-strict check-early clean-flow

# SRAM VIEWS
libs:
	mkdir -p $(SRAM_LIB_DIR)
	for lib in $(notdir $(SLOW_LIB_FILES) $(FAST_LIB_FILES)); do \
	  case $$lib in RM_*) sed 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' \
	    $(PLATFORM_DIR)/lib/$$lib > $(SRAM_LIB_DIR)/$$lib ;; esac; \
	done

# SYNTHESIS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(abspath $(BUILD))/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS = $(abspath $(BUILD))/orfs/results/ihp-sg13g2/dhz/base

synth: libs
	$(STAGE) 1_synth $(LOGS)/1_synth.log "$(BUILD)/1_synth.v" "$(VERILOG_FILES)" "$(KIT) $(SYNTHESIS)" \
	  sh -c '$(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v'

# FLOORPLAN
floorplan: synth
	$(call openroad_stage,2_1_floorplan,$(BUILD)/1_synth.v,floorplan.tcl,DIE_AREA CORE_AREA)

macros: floorplan
	$(call openroad_stage,2_2_macros,$(BUILD)/2_1_floorplan.odb,macros.tcl,MACRO_CHANNEL_UM MACRO_HALO_UM)

pins: macros
	$(call openroad_stage,2_3_pins,$(BUILD)/2_2_macros.odb,pins.tcl,)

scan: pins
	$(call openroad_stage,2_4_scan,$(BUILD)/2_3_pins.odb,scan.tcl,)

pdn: scan
	$(call openroad_stage,2_5_pdn,$(BUILD)/2_4_scan.odb,pdn.tcl,)

# PLACEMENT
global_place: pdn
	$(call openroad_stage,3_1_global_place,$(BUILD)/2_5_pdn.odb,global_place.tcl,PLACE_DENSITY)

scan_chains: global_place
	$(call openroad_stage,3_2_scan_chains,$(BUILD)/3_1_global_place.odb,scan_chains.tcl,SCAN_CHAINS_CLK SCAN_CHAINS_PCLK)

place: scan_chains
	$(call openroad_stage,3_3_detail_place,$(BUILD)/3_2_scan_chains.odb,detail_place.tcl,)

# CLOCK TREE
clock_tree: place
	$(call openroad_stage,4_1_clock_tree,$(BUILD)/3_3_detail_place.odb flow/scripts/clock_arrival.tcl,clock_tree.tcl,CTS_BUF_DISTANCE_UM)

cts: clock_tree
	$(call openroad_stage,4_2_timing_repair,$(BUILD)/4_1_clock_tree.odb flow/scripts/timing_report.tcl,timing_repair.tcl,HOLD_SLACK_MARGIN)

# ROUTE
global_route: cts
	$(call openroad_stage,5_1_global_route,$(BUILD)/4_2_timing_repair.odb flow/scripts/timing_report.tcl,global_route.tcl,ROUTING_ADJUSTMENTS ANTENNA_CELL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN)

route: global_route
	$(call openroad_stage,5_2_detail_route,$(BUILD)/5_1_global_route.odb,detail_route.tcl,ANTENNA_CELL FILL_CELLS)

# ECO
# Mends the last misses on the routed database with sign-off's parasitics.
eco: route
	$(STAGE) 5_3_eco $(LOGS)/5_3_eco.log "$(BUILD)/5_3_eco.odb" \
	  "$(BUILD)/5_2_detail_route.odb flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/timing_report.tcl $(LOADED)" "$(KIT) ANTENNA_CELL FILL_CELLS HOLD_SLACK_MARGIN" \
	  sh -c 'export ECO_INPUT=5_2_detail_route ECO_OUTPUT=5_3_eco_1 && $(OPENROAD) flow/scripts/eco_extract.tcl && $(OPENROAD) flow/scripts/eco.tcl && \
	    export ECO_INPUT=5_3_eco_1 ECO_OUTPUT=5_3_eco && $(OPENROAD) flow/scripts/eco_extract.tcl && $(OPENROAD) flow/scripts/eco.tcl'


# FINAL VIEWS
# The GDS is streamed from the final DEF with the kit's layer map, and the
# cells' and macros' own layouts are merged in.
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export STREAM_GDS

final: eco
	$(STAGE) 6_final $(LOGS)/6_final.log "$(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds" \
	  "$(BUILD)/5_3_eco.odb flow/scripts/final.tcl flow/scripts/timing_report.tcl flow/scripts/stream.py $(LOADED)" "$(KIT) FILL_CELLS STREAM_GDS" \
	  sh -c '$(OPENROAD) flow/scripts/final.tcl && klayout -zz -r flow/scripts/stream.py'

# Clock insertion on clk at the slow corner, worst sink and its path.
# INSERTION_DB names another database, INSERTION_LIMIT_NS another limit.
INSERTION_DB ?= $(BUILD)/6_final.odb
INSERTION_LIMIT_NS ?= 2.7
export INSERTION_DB INSERTION_LIMIT_NS
check-insertion:
	$(OPENROAD) flow/scripts/clock_insertion.tcl

# CHECKS
# Holds the placed design and the flow settings to the floorplan and scan
# targets. CHECK_DB names another database.
check-floorplan:
	$(OPENROAD) flow/scripts/check_floorplan.tcl

# The kit's antenna deck with each layer judged only by the diffusion joined up
# to it (flow/scripts/antenna_strict.py), on the merged final GDS.
ANTENNA_GDS ?= $(BUILD)/6_final.gds
check-antenna-strict:
	python3 flow/scripts/antenna_strict.py $(ANTENNA_GDS) dhz $(BUILD)/antenna

# Both speed grades judge the one layout. The 120 MHz configuration is run
# without CLK_PERIOD_NS, so its SDC takes its own period.
check-early:
	env -u CLK_PERIOD_NS signoff run signoff/dhz.toml --early $(BUILD)/3_3_detail_place.odb
	signoff run signoff/dhz150.toml --early $(BUILD)/3_3_detail_place.odb

clean-flow:
	rm -rf $(BUILD)

# LANDING CHECKS
# Each is one step of .ci/run.
.PHONY: ci check-model check-vectors check-function check-fullsize check-bench

ci:
	bash .ci/run

check-model:
	python3 -m model.test_model

# The committed vectors must equal what the model makes now.
check-vectors:
	rm -rf build/vectors-check
	python3 tests/cases/make_vectors.py --out build/vectors-check
	diff -r tests/cases/vectors build/vectors-check

check-function:
	env -u CLK_PERIOD_NS signoff run signoff/dhz.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/dhz150.toml --only lock,design,bench --out build/signoff/function150

check-fullsize:
	tests/run_fullsize.sh

# The block bench with its internal monitors, the unit benches, then the
# frame-end bench at window depths 16 and 48.
check-bench:
	tests/run_bench.sh
	tests/run_unit.sh
	tests/run_frame_end.sh

# LAYOUT PICTURE
PICTURE_DB ?= $(BUILD)/3_3_detail_place.odb
PICTURE ?= runs/placed.png
.PHONY: picture
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_DEF=$(BUILD)/picture.def $(OPENROAD) flow/scripts/write_def.tcl
	mkdir -p $(dir $(PICTURE))
	DEF=$(BUILD)/picture.def PNG=$(PICTURE) klayout -zz -r flow/scripts/picture.py

# CELL COUNTS
# By unit from a hierarchical synthesis, and on a database of the flow.
COUNT_DB ?= $(BUILD)/3_3_detail_place.odb
.PHONY: unit-cells cell-count
unit-cells:
	mkdir -p $(BUILD)/reports
	RTL_FILES="rtl/dhz_pkg.sv $(filter-out rtl/dhz_pkg.sv,$(wildcard rtl/*.sv))" UNIT_CELLS=$(BUILD)/reports/unit_cells.txt \
	  yosys -q -c flow/scripts/unit_cells.tcl > $(BUILD)/logs/unit_cells.log

cell-count:
	COUNT_DB=$(COUNT_DB) $(OPENROAD) flow/scripts/cell_count.tcl

# Synthesized area by cell class (the flow's netlist) and by unit (the same
# settings with the hierarchy kept).
.PHONY: area-tables
area-tables: synth
	$(ORFS) WORK_HOME=$(abspath $(BUILD))/unit-area SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(abspath $(BUILD))/unit-area/results/ihp-sg13g2/dhz/base/1_2_yosys.v > $(LOGS)/unit_area.log
	python3 flow/scripts/area_tables.py $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/1_synth.v \
	  $(abspath $(BUILD))/unit-area/reports/ihp-sg13g2/dhz/base/synth_stat.txt | tee $(BUILD)/reports/area_tables.txt

# OWN CHECKS
# Shift simulation through every scan chain. SCAN_DB names another database,
# and SCAN_BREAK=K cuts chain K in the netlist to see the check fail.
.PHONY: check-scan check-xprop
SCAN_DB ?= $(BUILD)/3_3_detail_place.odb
check-scan:
	SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(BUILD)/reports/scan_chains.txt SCAN_BREAK=$(SCAN_BREAK) tests/run_scan.sh

# Memory test of the eight SRAMs through the pixel path. MEMTEST_STUCK=MACRO:WORD:BIT:VALUE
# plants another stuck bit, which the faulty run must catch.
.PHONY: check-memtest
check-memtest:
	tests/run_memtest.sh $(MEMTEST_STUCK)

# Four-state reset simulation in Icarus. XPROP_NETLIST names another netlist,
# and XPROP_RESET_CYCLES=0 leaves the resets high to see the check fail.
XPROP_NETLIST ?= $(BUILD)/1_synth.v
XPROP_RESET_CYCLES ?= 4
check-xprop:
	XPROP_NETLIST=$(XPROP_NETLIST) XPROP_RESET_CYCLES=$(XPROP_RESET_CYCLES) tests/run_xprop.sh

# SIGN-OFF
# Builds the final views, then runs the sign-off command and the project's own
# checks on them. Every part runs, and the target fails at the end if any part
# failed. SIGNOFF_PARTS runs fewer parts on an existing build.
SIGNOFF_OUT ?= build/signoff/dhz
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_PARTS ?= signoff-run check-scan check-xprop check-insertion check-floorplan check-antenna-strict handoff check-handoff
.PHONY: signoff signoff-parts signoff-run worst-paths

signoff: final
	$(MAKE) --no-print-directory signoff-parts

signoff-parts:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "=== $$part"; \
	  $(MAKE) --no-print-directory $$part SCAN_DB=$(BUILD)/6_final.odb XPROP_NETLIST=$(BUILD)/6_final.v \
	    INSERTION_DB=$(BUILD)/6_final.odb CHECK_DB=$(BUILD)/6_final.odb || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED: $(SIGNOFF_PARTS)"

# The command exits 0 on an OPEN verdict too, so only a PASS line passes here.
# Each grade runs in full, and the target fails if either misses.
signoff-run:
	mkdir -p $(LOGS)
	env -u CLK_PERIOD_NS signoff run signoff/dhz.toml -D layout=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --record 2>&1 | tee $(LOGS)/signoff.log
	signoff run signoff/dhz150.toml -D layout=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)150 --record 2>&1 | tee $(LOGS)/signoff150.log
	tail -n 1 $(LOGS)/signoff.log | grep -q '^SIGNOFF PASS'
	tail -n 1 $(LOGS)/signoff150.log | grep -q '^SIGNOFF PASS'

# Worst setup and hold path of the sign-off run in SIGNOFF_OUT, as an excerpt
# for runs/ named after RUN.
RUN ?= latest
worst-paths:
	python3 flow/scripts/worst_paths.py $(SIGNOFF_OUT) $(RUN) runs/$(RUN)-worst-paths.txt

define newline


endef

# HAND-OFF VIEWS
# Built from the final views of BUILD into BUILD/handoff once the final stage
# has run. Each step runs again only when its inputs change.
HANDOFF = $(BUILD)/handoff
HANDOFF_FINAL = $(BUILD)/6_final.odb
export HANDOFF
.PHONY: handoff check-handoff

# $(call handoff_sdc,MODE,CORNER,VIEW,PERIOD)
# VIEW dhz is the 120 MHz grade, with CLK_PERIOD_NS unset, and dhz150 the
# 150 MHz grade.
define handoff_sdc
	$(STAGE) handoff_sdc_$(3)_$(1)_$(2) $(LOGS)/handoff_sdc_$(3)_$(1)_$(2).log "$(HANDOFF)/$(3)_$(1)_$(2).sdc" \
	  "$(HANDOFF_FINAL) $(HANDOFF)/dhz_$(2).spef flow/scripts/handoff_sdc.tcl constraints/dhz_$(1).sdc constraints/dhz_common.sdc" \
	  "SLOW_LIB_FILES FAST_LIB_FILES" env $(4) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_VIEW=$(3) $(OPENROAD) flow/scripts/handoff_sdc.tcl
endef

# $(call handoff_liberty,CORNER)
define handoff_liberty
	$(STAGE) handoff_liberty_$(1) $(LOGS)/handoff_liberty_$(1).log "$(HANDOFF)/dhz_$(1).lib" \
	  "$(HANDOFF_FINAL) $(HANDOFF)/dhz_$(1).spef flow/scripts/handoff_liberty.tcl constraints/dhz_func.sdc constraints/dhz_common.sdc" \
	  "SLOW_LIB_FILES FAST_LIB_FILES" env -u CLK_PERIOD_NS HANDOFF_CORNER=$(1) $(OPENROAD) flow/scripts/handoff_liberty.tcl
endef

handoff:
	mkdir -p $(HANDOFF)
	$(STAGE) handoff_gds $(LOGS)/handoff_gds.log "$(HANDOFF)/dhz.gds" "$(BUILD)/6_final.gds flow/scripts/handoff_gds.py" "STREAM_GDS" \
	  python3 flow/scripts/handoff_gds.py $(BUILD)/6_final.gds $(HANDOFF)/dhz.gds
	$(STAGE) handoff_netlist $(LOGS)/handoff_netlist.log "$(HANDOFF)/dhz.v" "$(BUILD)/6_final.v" "" \
	  cp $(BUILD)/6_final.v $(HANDOFF)/dhz.v
	$(STAGE) handoff_abstract $(LOGS)/handoff_abstract.log "$(HANDOFF)/dhz.lef $(HANDOFF)/dhz_pins.csv" \
	  "$(HANDOFF_FINAL) flow/scripts/handoff_abstract.tcl" "SC_LEF ADDITIONAL_LEFS" $(OPENROAD) flow/scripts/handoff_abstract.tcl
	$(STAGE) handoff_chains $(LOGS)/handoff_chains.log "$(HANDOFF)/dhz_scan_chains.csv" \
	  "$(HANDOFF_FINAL) flow/scripts/handoff_chains.tcl" "" $(OPENROAD) flow/scripts/handoff_chains.tcl
	$(STAGE) handoff_spef $(LOGS)/handoff_spef.log "$(HANDOFF)/dhz_slow.spef $(HANDOFF)/dhz_fast.spef" \
	  "$(HANDOFF_FINAL) flow/scripts/handoff_spef.tcl" "" $(OPENROAD) flow/scripts/handoff_spef.tcl
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call handoff_sdc,$(mode),$(corner),dhz,-u CLK_PERIOD_NS)$(newline)\
	  $(call handoff_sdc,$(mode),$(corner),dhz150,CLK_PERIOD_NS=6.666)$(newline)))
	$(call handoff_liberty,slow)
	$(call handoff_liberty,fast)

# Checks the views against the netlist, the pin table, an STA of the same
# database and the per-port slacks of a sign-off run on that database
# (HANDOFF_SIGNOFF, the run's output folder).
HANDOFF_SIGNOFF ?= build/signoff/dhz
check-handoff:
	mkdir -p $(HANDOFF)/check
	python3 flow/scripts/handoff_gds.py $(HANDOFF)/dhz.gds
	$(foreach corner,slow fast,$(foreach conditions,model signoff,\
	  env -u CLK_PERIOD_NS HANDOFF_CORNER=$(corner) HANDOFF_CONDITIONS=$(conditions) HANDOFF_TIMING_REPORT=$(HANDOFF)/check/timing_$(corner)_$(conditions).tsv \
	  $(OPENROAD) flow/scripts/handoff_timing.tcl > $(HANDOFF)/check/timing_$(corner)_$(conditions).log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/check/timing_$(corner)_$(conditions).log; exit 1; };))
	python3 flow/scripts/handoff_check.py --handoff $(HANDOFF) --netlist $(HANDOFF)/dhz.v \
	  --database $(HANDOFF_FINAL) --signoff $(HANDOFF_SIGNOFF) --cell-lef $(SC_LEF) $(ADDITIONAL_LEFS)
