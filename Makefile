SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := simtile
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

RTL_PACKAGE := rtl/simtile_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

export PLATFORM_DIR THREADS RTL_FILES PYTHON_EXE
export STAGE_DIR := $(OUT)
export REPORT_DIR := $(OUT)/reports
export LIB_DIR := $(OUT)/lib

.PHONY: all synth floorplan pdn swap global_place place scan cts global_route detail_route finish gds ci-place libs \
        check-floorplan check-floorplan-bad power-sources signoff clean FORCE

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
COMMON := flow/common.tcl flow/image.py $(KIT)
SDC := constraints/func.sdc constraints/shift.sdc

$(OUT)/hash/1_synth: flow/synth.tcl flow/synth_timing.tcl flow/abc.script flow/settings/synth.tcl $(COMMON) \
                     $(RTL_FILES) $(SDC) FORCE | $(LIBS)
	$(hash_inputs)

$(OUT)/1_synth.v: $(OUT)/hash/1_synth
	$(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/synth_timing.tcl 2>&1 | tee $(OUT)/logs/1_synth_timing.log

$(OUT)/hash/2_floorplan: $(OUT)/1_synth.v flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/2_floorplan.odb: $(OUT)/hash/2_floorplan
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_floorplan.log

$(OUT)/hash/3_pdn: $(OUT)/2_floorplan.odb flow/pdn.tcl flow/settings/pdn.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/3_pdn.odb: $(OUT)/hash/3_pdn
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/pdn.tcl 2>&1 | tee $(OUT)/logs/3_pdn.log

$(OUT)/hash/4_swap: $(OUT)/3_pdn.odb flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/4_swap.odb: $(OUT)/hash/4_swap
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_swap.tcl 2>&1 | tee $(OUT)/logs/4_swap.log

$(OUT)/hash/5_global_place: $(OUT)/4_swap.odb flow/global_place.tcl flow/settings/place.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/5_global_place.odb: $(OUT)/hash/5_global_place
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_place.tcl 2>&1 | tee $(OUT)/logs/5_global_place.log

$(OUT)/hash/6_place: $(OUT)/5_global_place.odb flow/place.tcl flow/settings/place.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/6_place.odb: $(OUT)/hash/6_place
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(OUT)/logs/6_place.log

$(OUT)/hash/7_scan: $(OUT)/6_place.odb flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/stitch.tcl $(COMMON) $(SDC) FORCE
	$(hash_inputs)

$(OUT)/7_scan.odb: $(OUT)/hash/7_scan
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan_stitch.tcl 2>&1 | tee $(OUT)/logs/7_scan.log

POST_PLACE := flow/corners.tcl $(COMMON) $(SDC)

$(OUT)/hash/8_cts: $(OUT)/7_scan.odb flow/cts.tcl flow/settings/cts.tcl $(POST_PLACE) FORCE
	$(hash_inputs)

$(OUT)/8_cts.odb: $(OUT)/hash/8_cts
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl 2>&1 | tee $(OUT)/logs/8_cts.log

$(OUT)/hash/9_global_route: $(OUT)/8_cts.odb flow/global_route.tcl flow/settings/route.tcl $(POST_PLACE) FORCE
	$(hash_inputs)

$(OUT)/9_global_route.odb: $(OUT)/hash/9_global_route
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/global_route.tcl 2>&1 | tee $(OUT)/logs/9_global_route.log

$(OUT)/hash/10_detail_route: $(OUT)/9_global_route.odb flow/detail_route.tcl flow/settings/route.tcl $(POST_PLACE) FORCE
	$(hash_inputs)

$(OUT)/10_detail_route.odb: $(OUT)/hash/10_detail_route
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/detail_route.tcl 2>&1 | tee $(OUT)/logs/10_detail_route.log

$(OUT)/hash/11_final: $(OUT)/10_detail_route.odb flow/finish.tcl flow/settings/finish.tcl $(POST_PLACE) FORCE
	$(hash_inputs)

$(OUT)/11_final.odb: $(OUT)/hash/11_final
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/finish.tcl 2>&1 | tee $(OUT)/logs/11_final.log

$(OUT)/11_final.def $(OUT)/11_final.v: $(OUT)/11_final.odb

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
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@.part -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/logs/12_gds.log
	mv $@.part $@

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
finish: $(OUT)/11_final.odb
gds: $(OUT)/$(DESIGN).gds

# the flow through global placement, for every landing
ci-place: $(OUT)/5_global_place.odb check-floorplan

# floorplan and scan targets on the placed database
CHECKED_DB ?= $(OUT)/5_global_place.odb
check-floorplan: $(CHECKED_DB) $(OUT)/2_floorplan.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb CHECKED_DB=$(CHECKED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(OUT)/logs/check_floorplan.log

# the check must reject a floorplan with a turned bank and a moved pin
check-floorplan-bad: $(OUT)/5_global_place.odb $(OUT)/2_floorplan.odb
	PLACED_DB=$(OUT)/5_global_place.odb BAD_DB=$(OUT)/floorplan_bad.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl \
	  2>&1 | tee $(OUT)/logs/floorplan_bad.log
	if FLOORPLAN_DB=$(OUT)/2_floorplan.odb CHECKED_DB=$(OUT)/floorplan_bad.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(OUT)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep "^FAIL" $(OUT)/logs/check_floorplan_bad.log; \
	fi

# bump sites, as signoff/simtile.toml lists them under [power]
power-sources: $(OUT)/3_pdn.odb
	PDN_DB=$< $(OPENROAD) -no_init -exit scripts/power_sources.tcl

clean:
	rm -rf $(OUT)

FORCE:
