SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := simtile
# speed grade or ECO level: the sign-off configuration signoff/$(GRADE).toml and the build folder $(BUILD)/$(GRADE);
# simtile is the 850 MHz grade, simtile_1ghz the 1 GHz grade
GRADE ?= simtile
GRADES := simtile simtile_1ghz
# the ECO levels: the SRAM clock gates of eco1 on each grade's routed database.
# LEVEL names the configuration and the build folder; GRADE, as the stage
# scripts and constraints read it, stays the speed grade.
ECO_LEVELS := simtile_eco1 simtile_1ghz_eco1
# the derivatives: the array at another size in an outline of its own, built by
# the shared stages from rtl/ with the eco1 SRAM clock gates and the size's
# package patch. LEVEL names the configuration and the build folder, GRADE
# stays the 850 MHz grade, and the derivative's own settings and hooks, in
# flow/<size>/, are read by its stages alone (flow/<size>/level.tcl).
DERIVATIVES := simtile_2x2
LEVEL := $(GRADE)
ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
ECO := eco1
override GRADE := $(LEVEL:_eco1=)
else ifneq ($(filter $(LEVEL),$(DERIVATIVES)),)
DERIVATIVE := $(LEVEL:simtile_%=%)
override GRADE := simtile
else ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES) $(ECO_LEVELS) $(DERIVATIVES), not $(GRADE))
endif
BUILD ?= build
OUT := $(BUILD)/$(LEVEL)
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

RTL_PACKAGE := rtl/simtile_pkg.sv
RTL_SOURCES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
# an ECO level or a derivative synthesizes its patched copy of rtl/
RTL_PATCHES := $(strip $(if $(ECO)$(DERIVATIVE),eco/eco1_sram_clock_gate.patch) \
  $(if $(DERIVATIVE),flow/$(DERIVATIVE)/package.patch))
ifneq ($(RTL_PATCHES),)
RTL_FILES := $(addprefix $(OUT)/,$(RTL_SOURCES))
else
RTL_FILES := $(RTL_SOURCES)
endif

# a derivative runs every OpenROAD script through its level.tcl, which sources
# flow/<size>/after/X right after each flow/X that the script sources; those
# files and the two that apply them are inputs of every stage whose shared
# inputs they follow
ifdef DERIVATIVE
LEVEL_DIR := flow/$(DERIVATIVE)
override OPENROAD := LEVEL_DIR=$(LEVEL_DIR) LEVEL_OPENROAD=$(OPENROAD) flow/level_openroad.sh
level_inputs = flow/level_openroad.sh $(LEVEL_DIR)/level.tcl $(wildcard $(patsubst flow/%,$(LEVEL_DIR)/after/%,$(filter flow/%,$(1))))
else
level_inputs =
endif

# the patched copy of rtl/, and a design description that names it
ifneq ($(RTL_PATCHES),)
$(RTL_FILES) &: $(RTL_SOURCES) $(RTL_PATCHES)
	rm -rf $(OUT)/rtl $(OUT)/rtl.part
	mkdir -p $(OUT)/rtl.part
	cp -r rtl $(OUT)/rtl.part/
	for patch in $(RTL_PATCHES); do patch -s -p1 -d $(OUT)/rtl.part < $$patch; done
	mv $(OUT)/rtl.part/rtl $(OUT)/rtl
	rmdir $(OUT)/rtl.part

# a derivative's workload figure is its own slice time, which its limits bound
$(OUT)/design.json: design.json $(RTL_FILES)
	grep -q '"rtl/simtile.sv"' $<
	grep -q '"figure": "slice_cycles_at_four_units"' $<
	sed -e 's|"rtl/|"$(OUT)/rtl/|' $(if $(DERIVATIVE),-e 's|"slice_cycles_at_four_units"|"slice_cycles"|') $< > $@

.PHONY: patched-rtl
patched-rtl: $(RTL_FILES) $(OUT)/design.json
endif

export PLATFORM_DIR THREADS RTL_FILES PYTHON_EXE GRADE
export STAGE_DIR := $(OUT)
export REPORT_DIR := $(OUT)/reports
export LIB_DIR := $(OUT)/lib

.PHONY: all synth floorplan pdn swap global_place place scan cts global_route detail_route eco finish gds handoff ci-place libs \
        check-floorplan check-floorplan-bad check-chains-bad power-sources xcheck xcheck-bad scan-shift scan-shift-bad \
        check-vt-share check-outline check-clock-tree bank-paths \
        check-vt-share-bad check-outline-bad check-clock-tree-bad bank-paths-bad check-site check-site-bad \
        failing-classes hold-estimate-error placed-drop placed-drop-bad congestion-map signoff clean FORCE

all: place

# liberty copies
LIB_STEMS := $(foreach corner,SS FF TT,$(foreach vt,LVT RVT SLVT, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LIB_STEMS)))

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

# a stage is redone when the hash of its inputs changes, never on dates alone
define hash_inputs
	@mkdir -p $(OUT)/hash $(OUT)/logs $(REPORT_DIR)
	@sha256sum $(filter-out FORCE,$^) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

KIT := flow/settings/kit.tcl
# the pictures change no database, so flow/image.py is left out of the stage hashes
COMMON := flow/common.tcl $(KIT)
SDC := constraints/func.sdc constraints/shift.sdc

$(OUT)/hash/1_synth: flow/synth.tcl flow/synth_timing.tcl flow/abc.script flow/settings/synth.tcl $(COMMON) \
                     $(RTL_FILES) $(SDC) $(call level_inputs,flow/synth_timing.tcl $(COMMON)) FORCE | $(LIBS)
	$(hash_inputs)

$(OUT)/1_synth.v: $(OUT)/hash/1_synth
	$(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/synth_timing.tcl 2>&1 | tee $(OUT)/logs/1_synth_timing.log

POST_PLACE := flow/corners.tcl $(COMMON) $(SDC)

# stages from the floorplan to the ECO; an ECO level starts from its grade's
# routed database instead
ifndef ECO
$(OUT)/hash/2_floorplan: $(OUT)/1_synth.v flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/2_floorplan.odb: $(OUT)/hash/2_floorplan
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_floorplan.log

$(OUT)/hash/3_pdn: $(OUT)/2_floorplan.odb flow/pdn.tcl flow/settings/pdn.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/pdn.tcl flow/settings/pdn.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/3_pdn.odb: $(OUT)/hash/3_pdn
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/pdn.tcl 2>&1 | tee $(OUT)/logs/3_pdn.log

$(OUT)/hash/4_swap: $(OUT)/3_pdn.odb flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/4_swap.odb: $(OUT)/hash/4_swap
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_swap.tcl 2>&1 | tee $(OUT)/logs/4_swap.log

$(OUT)/hash/5_global_place: $(OUT)/4_swap.odb flow/global_place.tcl flow/settings/place.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/global_place.tcl flow/settings/place.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/5_global_place.odb: $(OUT)/hash/5_global_place
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_place.tcl 2>&1 | tee $(OUT)/logs/5_global_place.log

$(OUT)/hash/6_place: $(OUT)/5_global_place.odb flow/place.tcl flow/settings/place.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/place.tcl flow/settings/place.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/6_place.odb: $(OUT)/hash/6_place
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(OUT)/logs/6_place.log

$(OUT)/hash/7_scan: $(OUT)/6_place.odb flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/stitch.tcl $(COMMON) $(SDC) \
  $(call level_inputs,flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/stitch.tcl $(COMMON) $(SDC)) FORCE
	$(hash_inputs)

$(OUT)/7_scan.odb: $(OUT)/hash/7_scan
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_stitch.tcl 2>&1 | tee $(OUT)/logs/7_scan.log

# settings that the route and ECO stages source beyond their listed inputs; the
# released levels' lists stay as they were, and a derivative's amendments of
# these files are inputs of those stages
STAGE_SETTINGS := flow/settings/place.tcl flow/settings/cts.tcl
CTS_INPUTS := flow/cts.tcl flow/settings/cts.tcl flow/scan_reorder.tcl flow/settings/scan.tcl flow/settings/stitch.tcl \
  $(POST_PLACE)
$(OUT)/hash/8_cts: $(OUT)/7_scan.odb $(CTS_INPUTS) $(call level_inputs,$(CTS_INPUTS) flow/settings/place.tcl) FORCE
	$(hash_inputs)

$(OUT)/8_cts.odb: $(OUT)/hash/8_cts
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl 2>&1 | tee $(OUT)/logs/8_cts.log

$(OUT)/hash/9_global_route: $(OUT)/8_cts.odb flow/global_route.tcl flow/settings/route.tcl $(POST_PLACE) \
  $(call level_inputs,flow/global_route.tcl flow/settings/route.tcl $(POST_PLACE) $(STAGE_SETTINGS)) FORCE
	$(hash_inputs)

$(OUT)/9_global_route.odb: $(OUT)/hash/9_global_route
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_route.tcl 2>&1 | tee $(OUT)/logs/9_global_route.log

$(OUT)/hash/10_detail_route: $(OUT)/9_global_route.odb flow/detail_route.tcl flow/settings/route.tcl $(POST_PLACE) \
  $(call level_inputs,flow/detail_route.tcl flow/settings/route.tcl $(POST_PLACE) $(STAGE_SETTINGS)) FORCE
	$(hash_inputs)

$(OUT)/10_detail_route.odb: $(OUT)/hash/10_detail_route
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/detail_route.tcl 2>&1 | tee $(OUT)/logs/10_detail_route.log

$(OUT)/hash/10_extract: $(OUT)/10_detail_route.odb flow/extract.tcl flow/settings/finish.tcl \
  $(call level_inputs,flow/extract.tcl flow/settings/finish.tcl) FORCE
	$(hash_inputs)

$(OUT)/10_detail_route.spef: $(OUT)/hash/10_extract
	EXTRACT_DB=$(OUT)/10_detail_route.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -threads $(THREADS) -exit flow/extract.tcl \
	  2>&1 | tee $(OUT)/logs/10_extract.log

# clock pins that miss the clock plan on the extracted route move on the tree,
# and the ECO stage repairs on the extraction of the result
ECO_CLOCK_INPUTS := flow/eco_clock.tcl flow/eco1_common.tcl flow/settings/eco.tcl flow/settings/route.tcl \
  flow/settings/finish.tcl $(POST_PLACE)
$(OUT)/hash/10_eco_clock: $(OUT)/10_detail_route.odb $(OUT)/10_detail_route.spef $(ECO_CLOCK_INPUTS) \
                          $(call level_inputs,$(ECO_CLOCK_INPUTS) $(STAGE_SETTINGS)) FORCE
	$(hash_inputs)

$(OUT)/10_eco_clock.odb: $(OUT)/hash/10_eco_clock
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco_clock.tcl 2>&1 | tee $(OUT)/logs/10_eco_clock.log

$(OUT)/hash/10_eco_clock_extract: $(OUT)/10_eco_clock.odb flow/extract.tcl flow/settings/finish.tcl \
  $(call level_inputs,flow/extract.tcl flow/settings/finish.tcl) FORCE
	$(hash_inputs)

$(OUT)/10_eco_clock.spef: $(OUT)/hash/10_eco_clock_extract
	EXTRACT_DB=$(OUT)/10_eco_clock.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -threads $(THREADS) -exit flow/extract.tcl \
	  2>&1 | tee $(OUT)/logs/10_eco_clock_extract.log

ECO_INPUTS := flow/eco.tcl flow/eco1_common.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/settings/finish.tcl $(POST_PLACE)
$(OUT)/hash/10_eco: $(OUT)/10_eco_clock.odb $(OUT)/10_eco_clock.spef $(ECO_INPUTS) \
                    $(call level_inputs,$(ECO_INPUTS) $(STAGE_SETTINGS)) \
                    FORCE
	$(hash_inputs)

$(OUT)/10_eco.odb: $(OUT)/hash/10_eco
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco.tcl 2>&1 | tee $(OUT)/logs/10_eco.log

else
include flow/eco1.mk
endif

$(OUT)/hash/11_final: $(OUT)/10_eco.odb flow/finish.tcl flow/settings/finish.tcl $(POST_PLACE) \
  $(call level_inputs,flow/finish.tcl flow/settings/finish.tcl $(POST_PLACE) flow/settings/cts.tcl) FORCE
	$(hash_inputs)

$(OUT)/11_final.odb: $(OUT)/hash/11_final
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(OUT)/logs/11_final.log

$(OUT)/11_final.def $(OUT)/11_final.v $(OUT)/11_final.spef: $(OUT)/11_final.odb

# the kit's KLayout technology, with the LEF paths counted from the DEF's folder
KLAYOUT ?= klayout
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach master,fakeram_256x64 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(OUT)

# the fakeram macros have no layout
$(OUT)/$(DESIGN).gds: $(OUT)/11_final.def $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/11_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(OUT)/$(DESIGN).part.gds -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/logs/12_gds.log
	mv $(OUT)/$(DESIGN).part.gds $@

include flow/handoff.mk

# a derivative's sign-off also reads its design description, which names the patched RTL
ifdef DERIVATIVE
signoff: $(OUT)/design.json
endif

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
swap: $(OUT)/4_swap.odb
global_place: $(OUT)/5_global_place.odb
place: $(OUT)/6_place.odb
scan: $(OUT)/7_scan.odb
cts: $(OUT)/8_cts.odb
global_route: $(OUT)/9_global_route.odb
detail_route: $(OUT)/10_detail_route.odb
eco: $(OUT)/10_eco.odb
finish: $(OUT)/11_final.odb
gds: $(OUT)/$(DESIGN).gds

# stage databases for the checks and their bad inputs; an ECO level has those
# of its start
STAGES := $(if $(ECO),$(START_OUT),$(OUT))
FINAL_DB := $(OUT)/11_final.odb
FINAL_SPEF := $(OUT)/11_final.spef

# the flow through global placement, for every landing
ci-place: $(STAGES)/5_global_place.odb check-floorplan

# floorplan and scan targets on the placed database
CHECKED_DB ?= $(if $(ECO),$(FINAL_DB),$(STAGES)/5_global_place.odb)
check-floorplan: $(CHECKED_DB) $(STAGES)/2_floorplan.odb
	FLOORPLAN_DB=$(STAGES)/2_floorplan.odb CHECKED_DB=$(CHECKED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(OUT)/logs/check_floorplan.log

# the check must reject a floorplan with a turned bank and a moved pin
check-floorplan-bad: $(STAGES)/5_global_place.odb $(STAGES)/2_floorplan.odb
	PLACED_DB=$(STAGES)/5_global_place.odb BAD_DB=$(OUT)/floorplan_bad.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl \
	  2>&1 | tee $(OUT)/logs/floorplan_bad.log
	if FLOORPLAN_DB=$(STAGES)/2_floorplan.odb CHECKED_DB=$(OUT)/floorplan_bad.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(OUT)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep "^FAIL" $(OUT)/logs/check_floorplan_bad.log
	grep -q "^FAIL wires_below_m8" $(OUT)/logs/check_floorplan_bad.log

# the check must reject a stitched database with a chain cut at its first flop
check-chains-bad: $(STAGES)/7_scan.odb $(STAGES)/2_floorplan.odb
	PLACED_DB=$< BAD_DB=$(OUT)/chains_bad.odb $(OPENROAD) -no_init -exit tests/cases/chains_bad.tcl \
	  2>&1 | tee $(OUT)/logs/chains_bad.log
	if FLOORPLAN_DB=$(STAGES)/2_floorplan.odb CHECKED_DB=$(OUT)/chains_bad.odb $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan.tcl > $(OUT)/logs/check_chains_bad.log 2>&1; then \
	  echo "check_floorplan passed a cut chain"; exit 1; \
	fi
	grep "^FAIL" $(OUT)/logs/check_chains_bad.log
	grep -q "^FAIL chains:" $(OUT)/logs/check_chains_bad.log
	grep -q "^FAIL chain_flops:" $(OUT)/logs/check_chains_bad.log

# four-state simulation from reset in Icarus, and its failure on a netlist with a cut register input
XCHECK_NETLIST ?= $(OUT)/11_final.v
xcheck: $(XCHECK_NETLIST)
	WORK_DIR=$(OUT)/gatesim/xcheck scripts/run_xcheck.sh $< 2>&1 | tee $(OUT)/logs/xcheck.log

xcheck-bad: $(XCHECK_NETLIST)
	WORK_DIR=$(OUT)/gatesim/xcheck_bad tests/cases/xcheck_ready_undriven.sh $< 2>&1 | tee $(OUT)/logs/xcheck_bad.log

# scan shift through every chain of the final netlist, and its failure on broken chains
$(STAGES)/reports/8_cts_scan_chains.txt: $(STAGES)/8_cts.odb

scan-shift: $(OUT)/11_final.v $(STAGES)/reports/8_cts_scan_chains.txt
	WORK_DIR=$(OUT)/gatesim/scan_shift scripts/run_scan_shift.sh $^ 2>&1 | tee $(OUT)/logs/scan_shift.log

scan-shift-bad: $(OUT)/11_final.v $(STAGES)/reports/8_cts_scan_chains.txt
	WORK_DIR=$(OUT)/gatesim/scan_bad tests/cases/scan_bad_chains.sh $^ 2>&1 | tee $(OUT)/logs/scan_shift_bad.log

# estimated against extracted hold and setup slack at both corners, by endpoint class, behind the
# hold margins of each stage
$(REPORT_DIR)/hold_estimate_error.txt: $(OUT)/10_detail_route.odb $(OUT)/10_detail_route.spef \
                                       scripts/hold_estimate_error.tcl scripts/check_common.tcl flow/settings/place.tcl \
                                       flow/settings/cts.tcl flow/settings/route.tcl $(POST_PLACE)
	@mkdir -p $(OUT)/logs $(REPORT_DIR)
	CHECKED_DB=$(OUT)/10_detail_route.odb SPEF_FILE=$(OUT)/10_detail_route.spef $(OPENROAD) -no_init -threads $(THREADS) \
	  -exit scripts/hold_estimate_error.tcl 2>&1 | tee $(OUT)/logs/hold_estimate_error.log

hold-estimate-error: $(REPORT_DIR)/hold_estimate_error.txt

# targets of the specification that the sign-off command does not measure

check-vt-share: $(FINAL_DB)
	CHECKED_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl \
	  2>&1 | tee $(OUT)/logs/check_vt_share.log

check-outline: $(STAGES)/2_floorplan.odb $(FINAL_DB)
	FLOORPLAN_DB=$(STAGES)/2_floorplan.odb CHECKED_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit scripts/check_outline.tcl \
	  2>&1 | tee $(OUT)/logs/check_outline.log

# the routed tree by default; CLOCK_TREE_DB and CLOCK_TREE_SPEF take another database
CLOCK_TREE_DB ?= $(FINAL_DB)
CLOCK_TREE_SPEF ?= $(FINAL_SPEF)
check-clock-tree: $(CLOCK_TREE_DB) $(CLOCK_TREE_SPEF)
	CHECKED_DB=$(CLOCK_TREE_DB) SPEF_FILE=$(CLOCK_TREE_SPEF) $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  scripts/check_clock_tree.tcl 2>&1 | tee $(OUT)/logs/check_clock_tree.log

# failing setup endpoints at SS by path class and unit, on any stage database (FAILING_DB); the
# clock is ideal before the tree (CLOCK_TREE_BUILT=0)
FAILING_DB ?= $(STAGES)/8_cts.odb
CLOCK_TREE_BUILT ?= 1
failing-classes: $(FAILING_DB) | $(LIBS)
	@mkdir -p $(REPORT_DIR) $(OUT)/logs
	CHECKED_DB=$< CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) FAILING_FILE=$(REPORT_DIR)/$(basename $(notdir $<))_failing.txt \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/report_failing.tcl 2>&1 | tee $(OUT)/logs/failing_classes.log
	$(PYTHON_EXE) scripts/failing_classes.py $(REPORT_DIR)/$(basename $(notdir $<))_failing.txt \
	  | tee $(REPORT_DIR)/$(basename $(notdir $<))_failing_classes.txt

# the table of bank read paths, written to $(REPORT_DIR)/bank_paths.txt
bank-paths: $(FINAL_DB) $(FINAL_SPEF)
	CHECKED_DB=$(FINAL_DB) SPEF_FILE=$(FINAL_SPEF) $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  scripts/report_bank_paths.tcl 2>&1 | tee $(OUT)/logs/bank_paths.log

# whether the grade drops into the site of release 1.0: die, pins and bump sites against release 1.0's
# abstract and configuration, and the mean register insertion within the window that the link
# partners' hold at FF allows (release 1.0: run r07). The clock tree script's result lines are read
# whatever its own verdict, which check-clock-tree gives.
SITE_REFERENCE := handoff/$(DESIGN).lef
SITE_INSERTION := SS=332.4,FF=200.6
SITE_WINDOW := -40 10
SITE_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
SITE_CLOCK ?= $(REPORT_DIR)/clock_tree.txt
SITE_ARGS = $(SITE_REFERENCE) $(SITE_LEF) signoff/simtile.toml signoff/$(LEVEL).toml $(SITE_CLOCK) $(SITE_INSERTION) \
  $(SITE_WINDOW)

$(REPORT_DIR)/clock_tree.txt: $(CLOCK_TREE_DB) $(CLOCK_TREE_SPEF) scripts/check_clock_tree.tcl scripts/check_common.tcl \
                              $(POST_PLACE)
	@mkdir -p $(@D)
	-CHECKED_DB=$(CLOCK_TREE_DB) SPEF_FILE=$(CLOCK_TREE_SPEF) $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  scripts/check_clock_tree.tcl > $@.part 2>&1
	mv $@.part $@

check-site: $(SITE_LEF) $(SITE_CLOCK) $(SITE_REFERENCE)
	@mkdir -p $(OUT)/logs
	$(PYTHON_EXE) scripts/check_site.py $(SITE_ARGS) 2>&1 | tee $(OUT)/logs/check_site.log

check-site-bad: $(SITE_LEF) $(SITE_CLOCK) $(SITE_REFERENCE)
	@mkdir -p $(OUT)/logs
	WORK_DIR=$(OUT)/site_bad tests/cases/site_bad.sh $(SITE_ARGS) 2>&1 | tee $(OUT)/logs/site_bad.log

# congestion map of the global route: the demand of the route guides against the tracks that the
# layer adjustments and blockages leave, per gcell
$(REPORT_DIR)/9_congestion.png $(REPORT_DIR)/9_congestion.txt &: $(OUT)/9_global_route.odb \
  scripts/congestion_map.tcl scripts/congestion_map.py flow/settings/route.tcl flow/settings/floorplan.tcl
	@mkdir -p $(OUT)/logs $(REPORT_DIR)
	CHECKED_DB=$< $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/congestion_map.tcl \
	  2>&1 | tee $(OUT)/logs/congestion_map.log

congestion-map: $(REPORT_DIR)/9_congestion.png $(REPORT_DIR)/9_congestion.txt

# static drop on the placed database, from the level's bump sites, the specification's macro
# figures and the standard cells at TT
placed-drop: $(STAGES)/6_place.odb | $(LIBS)
	@mkdir -p $(OUT)/logs $(REPORT_DIR)
	CHECKED_DB=$< SIGNOFF_CONFIG=signoff/$(LEVEL).toml $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  scripts/placed_drop.tcl 2>&1 | tee $(OUT)/logs/placed_drop.log

# the drop check must fail with one bump site on each rail
placed-drop-bad: $(STAGES)/6_place.odb | $(LIBS)
	@mkdir -p $(OUT)/logs
	OPENROAD="$(OPENROAD)" WORK_DIR=$(OUT)/placed_drop_bad tests/cases/placed_drop_bad.sh signoff/$(LEVEL).toml $< \
	  2>&1 | tee $(OUT)/logs/placed_drop_bad.log

# each check must reject a bad database made from a good one
check-vt-share-bad: $(STAGES)/6_place.odb
	PLACED_DB=$< BAD_DB=$(OUT)/vt_bad.odb $(OPENROAD) -no_init -exit tests/cases/vt_bad.tcl \
	  2>&1 | tee $(OUT)/logs/vt_bad.log
	if CHECKED_DB=$(OUT)/vt_bad.odb $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl \
	    > $(OUT)/logs/check_vt_share_bad.log 2>&1; then \
	  echo "check_vt_share passed a bad database"; exit 1; \
	fi
	grep "^FAIL slvt_share" $(OUT)/logs/check_vt_share_bad.log

check-outline-bad: $(STAGES)/2_floorplan.odb
	FLOORPLAN_DB=$< BAD_DB=$(OUT)/outline_bad.odb $(OPENROAD) -no_init -exit tests/cases/outline_bad.tcl \
	  2>&1 | tee $(OUT)/logs/outline_bad.log
	if FLOORPLAN_DB=$(OUT)/outline_bad.odb CHECKED_DB=$(OUT)/outline_bad.odb $(OPENROAD) -no_init -exit \
	    scripts/check_outline.tcl > $(OUT)/logs/check_outline_bad.log 2>&1; then \
	  echo "check_outline passed a bad database"; exit 1; \
	fi
	grep "^FAIL frozen_outline" $(OUT)/logs/check_outline_bad.log
	grep "^FAIL die_aspect" $(OUT)/logs/check_outline_bad.log

check-clock-tree-bad: $(STAGES)/8_cts.odb
	PLACED_DB=$< BAD_DB=$(OUT)/clock_bad.odb $(OPENROAD) -no_init -exit tests/cases/clock_bad.tcl \
	  2>&1 | tee $(OUT)/logs/clock_bad.log
	if CHECKED_DB=$(OUT)/clock_bad.odb $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	    > $(OUT)/logs/check_clock_tree_bad.log 2>&1; then \
	  echo "check_clock_tree passed a bad database"; exit 1; \
	fi
	grep "^FAIL skew_SS" $(OUT)/logs/check_clock_tree_bad.log

bank-paths-bad: $(STAGES)/8_cts.odb
	PLACED_DB=$< BAD_DB=$(OUT)/bank_bad.odb $(OPENROAD) -no_init -exit tests/cases/bank_bad.tcl \
	  2>&1 | tee $(OUT)/logs/bank_bad.log
	if REPORT_DIR=$(OUT)/logs CHECKED_DB=$(OUT)/bank_bad.odb $(OPENROAD) -no_init -threads $(THREADS) -exit \
	    scripts/report_bank_paths.tcl > $(OUT)/logs/report_bank_paths_bad.log 2>&1; then \
	  echo "report_bank_paths passed a bad database"; exit 1; \
	fi
	grep "^FAIL slack" $(OUT)/logs/report_bank_paths_bad.log
	grep "^FAIL fixed_latency" $(OUT)/logs/report_bank_paths_bad.log

# every stage from this checkout to the GDS and the hand-off views, then the sign-off command in every
# mode and corner beside the project's own checks; a failure of one leaves the others to finish
# SIGNOFF_ARGS=--record renews runs/signoff.csv
# The site of release 1.0 does not bind a derivative, which has an outline of its own and is checked
# for drop on its placed database as well.
OWN_CHECKS := check-floorplan check-floorplan-bad xcheck xcheck-bad scan-shift scan-shift-bad \
  check-vt-share check-vt-share-bad check-outline check-outline-bad check-clock-tree check-clock-tree-bad \
  bank-paths bank-paths-bad $(if $(DERIVATIVE),placed-drop placed-drop-bad,check-site check-site-bad)
signoff: $(HANDOFF)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS) > $(OUT)/signoff.log 2>&1 & command=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check THREADS=2 > $(OUT)/logs/own_$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check, see $(OUT)/logs/own_$$check.log"; \
	  fi; \
	done > $(OUT)/own_checks.txt; \
	wait $$command; status=$$?; \
	cat $(OUT)/signoff.log $(OUT)/own_checks.txt; \
	if grep -q "^FAIL" $(OUT)/own_checks.txt; then status=1; fi; \
	exit $$status

# bump sites, as signoff/simtile.toml lists them under [power]
power-sources: $(OUT)/3_pdn.odb
	PDN_DB=$< $(OPENROAD) -no_init -exit scripts/power_sources.tcl

# enable duty of every SRAM on the workload run of the RTL, written to $(BUILD)/duty/duty.txt
.PHONY: duty
duty:
	@mkdir -p $(BUILD)/duty
	WORK_DIR=$(BUILD)/duty scripts/measure_duty.sh 2>&1 | tee $(BUILD)/duty/duty.log

clean:
	rm -rf $(OUT)

FORCE:
