# Flow stages of Straubing-DRE

FLOW_HOME ?= /opt/orfs/flow

# Drop a stage's result when its session fails after writing it
.DELETE_ON_ERROR:
DRE_BUILD ?= build/dre
FLOW_THREADS ?= 8
# Detailed routing takes 11 threads, the most that leave the machine room
# for the other stages' sessions
ROUTE_THREADS ?= 11
FLOW_MODES := func shift mbist
OPENROAD_RUN = BUILD_DIR=$(DRE_BUILD) FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -threads $(FLOW_THREADS) -exit -no_init -no_splash
ROUTE_RUN = BUILD_DIR=$(DRE_BUILD) FLOW_THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -threads $(ROUTE_THREADS) -exit -no_init -no_splash
DRE_SYNTH = $(DRE_BUILD)/synth
DRE_REPORTS = $(DRE_BUILD)/reports
DRE_LOGS = $(DRE_BUILD)/logs
DRE_STAMPS = $(DRE_BUILD)/stamps

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl $(SDC_FILES)

.PHONY: synth floorplan pdn place place-timing cts cts-timing global global-timing route route-timing eco eco-timing finish finish-timing flow-inputs

synth: $(DRE_BUILD)/1_synth.v
floorplan: $(DRE_BUILD)/2_floorplan.odb
pdn: $(DRE_BUILD)/3_pdn.odb
place: $(DRE_BUILD)/4_place.odb place-timing
cts: $(DRE_BUILD)/5_cts.odb cts-timing
global: $(DRE_BUILD)/6_1_global.odb global-timing
route: $(DRE_BUILD)/6_route.odb route-timing
eco: $(DRE_BUILD)/6_eco.odb eco-timing
finish: $(DRE_BUILD)/6_final.gds finish-timing

# Rewrite a stage's stamp only when the content of its inputs changes, so that
# a fresh checkout or a touched file reruns nothing that is up to date. The
# build folder is left out of the names, so that a build can be moved.
define content_stamp
$(DRE_STAMPS)/$(1): flow-inputs $(3)
	@mkdir -p $(DRE_STAMPS)
	@sha1sum $(2) | sed 's|  $(DRE_BUILD)/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef
flow-inputs:

$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/flow.sdc))
$(eval $(call content_stamp,floorplan,$(DRE_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),$(DRE_BUILD)/1_synth.v))
$(eval $(call content_stamp,pdn,$(DRE_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(DRE_BUILD)/2_floorplan.odb))
$(eval $(call content_stamp,place,$(DRE_BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON),$(DRE_BUILD)/3_pdn.odb))
$(eval $(call content_stamp,cts,$(DRE_BUILD)/4_place.odb flow/cts.tcl $(FLOW_COMMON),$(DRE_BUILD)/4_place.odb))
$(eval $(call content_stamp,global,$(DRE_BUILD)/5_cts.odb flow/global_route.tcl $(FLOW_COMMON),$(DRE_BUILD)/5_cts.odb))
$(eval $(call content_stamp,trunk,$(DRE_BUILD)/6_1_global.odb flow/trunk.tcl $(FLOW_COMMON),$(DRE_BUILD)/6_1_global.odb))
$(eval $(call content_stamp,route,$(DRE_BUILD)/6_1_trunk.odb flow/route.tcl $(FLOW_COMMON),$(DRE_BUILD)/6_1_trunk.odb))
$(eval $(call content_stamp,eco,$(DRE_BUILD)/6_route.odb flow/eco.tcl flow/eco_common.tcl $(FLOW_COMMON),$(DRE_BUILD)/6_route.odb))
$(eval $(call content_stamp,finish,$(DRE_BUILD)/6_eco.odb flow/finish.tcl $(FLOW_COMMON),$(DRE_BUILD)/6_eco.odb))

# Synthesize with ORFS, keeping its work under the build folder
$(DRE_BUILD)/1_synth.v: $(DRE_STAMPS)/synth
	mkdir -p $(DRE_REPORTS)
	rm -rf $(DRE_SYNTH)
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(DRE_SYNTH) NUM_CORES=$(FLOW_THREADS) synth
	cp $(DRE_SYNTH)/results/asap7/dre/base/1_2_yosys.v $@
	cp $(DRE_SYNTH)/reports/asap7/dre/base/synth_stat.txt $(DRE_REPORTS)/1_synth_stat.txt

$(DRE_BUILD)/2_floorplan.odb: $(DRE_STAMPS)/floorplan
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/2_floorplan.log flow/floorplan.tcl

$(DRE_BUILD)/3_pdn.odb: $(DRE_STAMPS)/pdn
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/3_pdn.log flow/pdn.tcl

$(DRE_BUILD)/4_place.odb: $(DRE_STAMPS)/place
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/4_place.log flow/place.tcl

$(DRE_BUILD)/5_cts.odb: $(DRE_STAMPS)/cts
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/5_cts.log flow/cts.tcl

$(DRE_BUILD)/6_1_global.odb: $(DRE_STAMPS)/global
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/6_1_global.log flow/global_route.tcl

# Repeat the long SRAM clock trunks and route them globally again
$(DRE_BUILD)/6_1_trunk.odb: $(DRE_STAMPS)/trunk
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/6_1_trunk.log flow/trunk.tcl

$(DRE_BUILD)/6_route.odb: $(DRE_STAMPS)/route
	mkdir -p $(DRE_LOGS)
	$(ROUTE_RUN) -log $(DRE_LOGS)/6_route.log flow/route.tcl

$(DRE_BUILD)/6_eco.odb: $(DRE_STAMPS)/eco
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/6_eco.log flow/eco.tcl

$(DRE_BUILD)/6_final.odb: $(DRE_STAMPS)/finish
	mkdir -p $(DRE_LOGS)
	$(OPENROAD_RUN) -log $(DRE_LOGS)/6_final.log flow/finish.tcl

# Stream the GDS with KLayout. The SRAM abstracts have no layout, so their
# cells stay empty in the stream.
KLAYOUT_TECH = $(DRE_BUILD)/klayout/dre.lyt
$(DRE_BUILD)/6_final.gds: $(DRE_BUILD)/6_final.odb
	mkdir -p $(dir $(KLAYOUT_TECH))
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(dir $(KLAYOUT_TECH))/tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $(abspath $(dir $(KLAYOUT_TECH)))/tech.lef \
	    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --reference-dir $(abspath $(DRE_BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dre -rd in_def=$(DRE_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DRE_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(DRE_LOGS)/6_final_gds.log; exit 1; }

# Time a stage in each sign-off mode, one session a mode
define mode_timing
$(1)-timing: $(DRE_REPORTS)/$(2)_timing.txt

$(DRE_REPORTS)/$(2)_timing.txt: $(DRE_BUILD)/$(2).odb flow/report_timing.tcl
	rm -f $$@
	for mode in $(FLOW_MODES); do \
	  STAGE=$(2) MODE=$$$$mode $(OPENROAD_RUN) -log $(DRE_LOGS)/$(2)_$$$$mode.log flow/report_timing.tcl || exit 1; \
	done
	cat $$@
endef

$(eval $(call mode_timing,place,4_place))
$(eval $(call mode_timing,cts,5_cts))
$(eval $(call mode_timing,global,6_1_global))
$(eval $(call mode_timing,route,6_route))
$(eval $(call mode_timing,eco,6_eco))
$(eval $(call mode_timing,finish,6_final))
