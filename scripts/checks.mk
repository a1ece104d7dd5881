# Project checks beside the sign-off command

BUILD ?= build/dre
XCHECK_NETLIST ?= $(BUILD)/6_final.v
SCAN_DESIGN ?= $(BUILD)/6_final.odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
VT_DESIGN ?= $(BUILD)/6_final.odb

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-shift vt-share own-checks

# Unknown control outputs after reset, on the RTL and on a netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	scripts/xcheck.sh

xcheck-netlist:
	scripts/xcheck.sh $(XCHECK_NETLIST)

# Shift through every scan chain
scan-shift:
	scripts/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS)

# SLVT share of the standard cells
vt-share:
	VT_DESIGN=$(VT_DESIGN) openroad -exit -no_init -no_splash scripts/vt_share.tcl

own-checks: xcheck scan-shift vt-share
