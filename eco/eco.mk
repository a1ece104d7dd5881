# Release 1.1: the cut-packet ECO on release 1.0's routed database

ECO_SOURCE = build/eco
ECO_BUILD = build/dre_eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_LOGS = $(ECO_BUILD)/logs
ECO_RUN = BUILD_DIR=$(ECO_BUILD) ECO_START=$(DRE_BUILD) FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -threads $(FLOW_THREADS) -exit -no_init -no_splash
ECO_ROUTE_RUN = BUILD_DIR=$(ECO_BUILD) FLOW_THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -threads $(ROUTE_THREADS) -exit -no_init -no_splash

.PHONY: eco-source eco-test eco-synth eco-change eco-route eco-finish eco-quick eco-own-checks eco-picture

# The finishing stages run the release's own rules in a sub-make whose
# DRE_BUILD is the ECO's folder. The ECO's rules stay out of that make, or
# they would name the same files.
ifneq ($(abspath $(DRE_BUILD)),$(abspath $(ECO_BUILD)))

# Rewrite a stage's stamp only when the content of its inputs changes. The
# inputs may be globs that the shell expands, for files that an earlier stage
# writes.
define eco_stamp
$(ECO_STAMPS)/$(1): flow-inputs $(3)
	@mkdir -p $(ECO_STAMPS)
	@sha1sum $(2) | sed -e 's|  $(ECO_BUILD)/|  |' -e 's|  $(DRE_BUILD)/|  release/|' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $(1) changed"; fi
endef

# Patched copy of the sources
$(eval $(call eco_stamp,patch,$(RTL_FILES) tb/*.sv sim/*.sv design.json scripts/bench.sh signoff/pending \
  eco/rtl.patch eco/tb.patch eco/apply.sh))
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/patch
	eco/apply.sh $(ECO_SOURCE)

# Testbench runs on the patched copy
eco-test: $(ECO_SOURCE)/design.json
	BENCH_BUILD=$(abspath $(ECO_BUILD))/bench $(ECO_SOURCE)/scripts/bench.sh

# Synthesis of the patched copy, which sign-off's equiv compares the ECO's
# final netlist with
$(eval $(call eco_stamp,synth,$(ECO_SOURCE)/rtl/*.sv flow/config.mk flow/synth_keep.tcl constraints/flow.sdc,\
  $(ECO_SOURCE)/design.json))
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth
	rm -rf $(ECO_BUILD)/synth
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_BUILD)/synth NUM_CORES=$(FLOW_THREADS) RTL_DIR=$(ECO_SOURCE)/rtl synth
	cp $(ECO_BUILD)/synth/results/asap7/dre/base/1_2_yosys.v $@

# Gate change, legalization and global route on release 1.0's final database
$(eval $(call eco_stamp,change,$(DRE_BUILD)/6_route.odb $(DRE_BUILD)/6_final.odb $(DRE_BUILD)/6_final.spef eco/change.tcl eco/cut_hit.tcl \
  flow/eco_common.tcl $(FLOW_COMMON),$(DRE_BUILD)/6_final.odb))
eco-change: $(ECO_BUILD)/6_change.odb

$(ECO_BUILD)/6_change.odb: $(ECO_STAMPS)/change
	mkdir -p $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/6_change.log eco/change.tcl

# Route of the changed nets among the kept wires, held as fixed shapes in a
# session from the DEF, and the splice of their wires into the database
$(eval $(call eco_stamp,route,$(ECO_BUILD)/6_change.odb $(ECO_BUILD)/6_change.def $(ECO_BUILD)/reports/6_change_nets.txt \
  eco/route.tcl eco/route_seed.txt eco/splice.tcl eco/wires.tcl $(FLOW_COMMON),$(ECO_BUILD)/6_change.odb))
eco-route: $(ECO_BUILD)/6_route.odb

$(ECO_BUILD)/6_route.odb: $(ECO_STAMPS)/route
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_BUILD)/6_route_wires.txt
	for round in 1 2 3 4 5; do \
	  ECO_ROUTE_ROUND=$$round $(ECO_ROUTE_RUN) -log $(ECO_LOGS)/6_route_$$round.log eco/route.tcl; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ]
	$(ECO_RUN) -log $(ECO_LOGS)/6_splice.log eco/splice.tcl

# Threshold swaps, fill, GDS and timing by the release's own stages
eco-finish: $(ECO_BUILD)/6_route.odb
	$(MAKE) --no-print-directory DRE_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_route.odb finish

$(ECO_BUILD)/6_final.gds: eco-finish
	@:

# Sign-off checks of the patched copy that need only the sources
eco-quick: $(ECO_SOURCE)/design.json
	signoff run signoff/dre_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_quick

# The project's own checks on the ECO's final database and patched RTL
eco-own-checks:
	XCHECK_DESIGN=$(ECO_SOURCE)/design.json CHECKS_BUILD=$(ECO_BUILD)/checks $(MAKE) --no-print-directory \
	  BUILD=$(ECO_BUILD) own-checks

# Layout pictures of the ECO's cells for the run record
eco-picture: $(ECO_BUILD)/6_final.gds
	BUILD_DIR=$(ECO_BUILD) PICTURE_DIR=$(ECO_BUILD)/reports QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash eco/picture.tcl

endif
