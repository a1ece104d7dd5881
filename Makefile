# Straubing-DRE build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/dre.toml
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all
.PHONY: all test lint signoff-quick signoff-early signoff ci ci-sources ci-flow views view-files views-selftest clean check-floorplan

include flow/flow.mk
-include scripts/checks.mk

all: views

# Testbench runs on the RTL
test:
	scripts/bench.sh

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module dre scripts/lint.vlt \
	  -Isim sim/fakeram_256x128.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Sign-off checks that need only the sources (coverage from RTL freeze on)
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/quick

# Constraints and taps on the placed database
signoff-early: $(DRE_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(DRE_BUILD)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Continuous integration: the sources beside the flow through placement
ci:
	$(MAKE) --no-print-directory -j 2 ci-sources ci-flow

ci-sources:
	$(MAKE) --no-print-directory signoff-quick

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory signoff-early check-floorplan

# Whole sign-off from a clean checkout, then the project's own scripts on the
# final database. SIGNOFF_FLAGS=--record adds the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/dre
	$(MAKE) --no-print-directory own-checks

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode,
# each read back. The views take FLOW_THREADS sessions of one thread at a
# time. For the views of a finished database without running the flow, treat
# the stream as up to date: make views VIEWS_BUILD=DIR -o DIR/6_final.gds
VIEWS_BUILD ?= $(DRE_BUILD)
VIEWS_DIR = $(VIEWS_BUILD)/views
VIEW_MODES := func shift mbist
VIEW_CORNERS := slow typical fast
VIEW_FILES := dre_func.sdc $(VIEW_CORNERS:%=dre_%.lib) dre_shift.sdc dre_mbist.sdc dre_bumps.txt dre.lef \
  dre.gds dre.v dre.spef dre_scan_chains.txt
VIEW_CHECKS := view-check-lef $(VIEW_CORNERS:%=view-check-lib-%) $(VIEW_MODES:%=view-check-sdc-%)
VIEW_SESSION = BUILD_DIR=$(DRE_BUILD) FLOW_THREADS=1 openroad -threads 1 -exit -no_init -no_splash
VIEW_STA = BUILD_DIR=$(DRE_BUILD) FLOW_THREADS=1 VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit
RUN_NAME ?=

views: $(VIEWS_BUILD)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)/logs
	$(MAKE) --no-print-directory -j $(FLOW_THREADS) DRE_BUILD=$(VIEWS_BUILD) VIEWS_BUILD=$(VIEWS_BUILD) view-files
	$(MAKE) --no-print-directory -j $(FLOW_THREADS) DRE_BUILD=$(VIEWS_BUILD) VIEWS_BUILD=$(VIEWS_BUILD) $(VIEW_CHECKS)
	ls -l $(VIEWS_DIR)

view-files: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

$(VIEWS_DIR)/dre.gds:
	cp $(DRE_BUILD)/6_final.gds $@

$(VIEWS_DIR)/dre.v:
	cp $(DRE_BUILD)/6_final.v $@

$(VIEWS_DIR)/dre.spef:
	cp $(DRE_BUILD)/6_final.spef $@

$(VIEWS_DIR)/dre_scan_chains.txt:
	cp $(DRE_REPORTS)/scan_chains.txt $@

$(VIEWS_DIR)/dre.lef: flow/views_abstract.tcl $(VIEWS_DIR)/dre_bumps.txt
	$(VIEW_SESSION) -log $(DRE_LOGS)/views_abstract.log flow/views_abstract.tcl

$(VIEWS_DIR)/dre_bumps.txt: flow/bump_map.tcl
	RUN_NAME=$(RUN_NAME) $(VIEW_SESSION) -log $(DRE_LOGS)/views_bumps.log flow/bump_map.tcl

$(VIEWS_DIR)/dre_%.sdc: flow/views_sdc.tcl
	VIEW_MODE=$* $(VIEW_SESSION) -log $(DRE_LOGS)/views_$*.log flow/views_sdc.tcl

# The timing models are written from the functional view, less its drivers
$(VIEWS_DIR)/dre_%.lib: flow/views.tcl $(VIEWS_DIR)/dre_func.sdc
	VIEW_CORNER=$* $(VIEW_SESSION) -log $(DRE_LOGS)/views_$*.log flow/views.tcl

# Read each view back on its own
view-check-lef: $(VIEWS_DIR)/dre.lef
	VIEW_KIND=lef VIEW_FILE=$< BUILD_DIR=$(DRE_BUILD) FLOW_THREADS=1 VIEWS_DIR=$(VIEWS_DIR) \
	  openroad -threads 1 -exit -no_init -no_splash -log $(DRE_LOGS)/view_check_lef.log scripts/check_views.tcl

view-check-lib-%: $(VIEWS_DIR)/dre_%.lib
	set -o pipefail; VIEW_KIND=lib VIEW_FILE=$< $(VIEW_STA) scripts/check_views.tcl 2>&1 | tee $(DRE_LOGS)/view_check_lib_$*.log

view-check-sdc-%: $(VIEWS_DIR)/dre_%.sdc $(VIEWS_DIR)/dre.v
	set -o pipefail; VIEW_KIND=sdc VIEW_MODE=$* VIEW_FILE=$< $(VIEW_STA) scripts/check_views.tcl 2>&1 \
	  | tee $(DRE_LOGS)/view_check_sdc_$*.log

# Show that each read-back fails on a damaged view: a truncated abstract, a
# model with a pin renamed and constraints that name a missing port
SELFTEST_DIR = $(VIEWS_BUILD)/views-selftest
views-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	head -n 200 $(VIEWS_DIR)/dre.lef > $(SELFTEST_DIR)/truncated.lef
	sed 's/pin("evt_ready")/pin("evt_ready_renamed")/' $(VIEWS_DIR)/dre_typical.lib > $(SELFTEST_DIR)/renamed_pin.lib
	printf '%s\n' 'create_clock -name clk -period 909 [get_ports clk]' \
	  'create_clock -name tck -period 20000 [get_ports tck]' \
	  'set_input_delay 365 -clock clk [get_ports hit_word]' > $(SELFTEST_DIR)/missing_port.sdc
	@status=0; \
	for view in lef:truncated.lef:openroad:'FAIL|Error' lib:renamed_pin.lib:sta:evt_ready_renamed \
	    sdc:missing_port.sdc:sta:hit_word; do \
	  IFS=: read kind file tool reason <<< "$$view"; \
	  echo "views-selftest: reading the damaged $$file"; \
	  if VIEW_KIND=$$kind VIEW_MODE=func VIEW_FILE=$(SELFTEST_DIR)/$$file BUILD_DIR=$(VIEWS_BUILD) FLOW_THREADS=1 \
	      VIEWS_DIR=$(VIEWS_DIR) $$tool -no_init -no_splash -exit scripts/check_views.tcl \
	      > $(SELFTEST_DIR)/$$file.log 2>&1; then \
	    echo "views-selftest: FAIL, the check passed the damaged $$file"; status=1; \
	  elif ! grep -Eq "$$reason" $(SELFTEST_DIR)/$$file.log; then \
	    echo "views-selftest: FAIL, the check refused $$file without naming $$reason"; status=1; \
	  else \
	    grep -E 'FAIL|Error' $(SELFTEST_DIR)/$$file.log | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "views-selftest: every damaged view was refused"; fi; \
	exit $$status

clean:
	rm -rf build/dre build/bench build/signoff build/checks

# Floorplan and scan targets on the placed design
check-floorplan: $(DRE_BUILD)/4_place.odb
	BUILD_DIR=$(DRE_BUILD) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
