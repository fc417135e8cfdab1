# Release 1.1 frame-drop ECO targets

# The Makefile does not include this file. These targets ran at commit 1d69dc8, on the release 1.0 RTL and
# layouts, before the frame-drop change went into the RTL itself.

# Release 1.1, the frame-drop status change: a patch of the RTL, bench and model applied to a copy of them,
# which the frozen sources never see, then the copy's synthesis, a content-hashed stage like the others
ECO_COPY := build/eco/src
ECO_JSON := build/eco/design.json
ECO_PATCHES := eco/frame_drop_rtl.patch eco/frame_drop_bench.patch
ECO_A_BUILD := build/senlis_rxp_eco
SIGNOFF_ECO_A := eco/signoff/senlis_rxp_eco.toml

.PHONY: eco-source eco-bench eco-synth ci-parts

eco-source:
	eco/eco_source.sh $(ECO_COPY) $(ECO_JSON) $(ECO_PATCHES)

# Bench, coverage and mutants of the copy
eco-bench: eco-source
	signoff run $(SIGNOFF_ECO_A) --only lock,design,bench,coverage,mutants -j 6

eco-synth: eco-source
	$(MAKE) synth BUILD=$(ECO_A_BUILD) DESIGN_JSON=$(ECO_JSON)

# Release 1.1 layouts: revision A's in build/senlis_rxp_eco, revision B's in build/senlis_rxp_revb_eco, each
# from its revision's routed 1.0 database. The edit (eco/frame_drop_edit.tcl) places the new cells and
# routes the nets it touched, the repair (eco/frame_drop_repair.tcl) mends the new paths with the clock
# ports driven and undriven within 1.0's clock pin window, and the final stage fills and writes the views.
ifeq ($(REVISION),B)
ECO_BUILD := build/senlis_rxp_revb_eco
ECO_START := build/senlis_rxp_revb
ECO_START_GUIDES := $(ECO_START)/6_4_eco_*.guide
ECO_WINDOW := WINDOW_LATE=8.0 WINDOW_EARLY=37.3
ECO_START_TARGET := revb
else
ECO_BUILD := $(ECO_A_BUILD)
ECO_START := $(REVISION_A_BUILD)
ECO_START_GUIDES := $(ECO_START)/6_1_grt.guide
ECO_WINDOW := WINDOW_LATE=16.9 WINDOW_EARLY=25.8
ECO_START_TARGET := gds
endif
ECO_TCL := eco/frame_drop_common.tcl $(LATE_SCRIPTS)

.PHONY: frame-drop frame-drop-stages

frame-drop:
	$(MAKE) $(ECO_START_TARGET) REVISION=$(REVISION)
	$(MAKE) eco-synth
	$(MAKE) frame-drop-stages REVISION=$(REVISION) BUILD=$(ECO_BUILD)

# The last of the start's guide files is the one its final database was routed on
frame-drop-stages:
	$(call stage,7_1_edit,$(BUILD)/7_1_edit.odb,$(ECO_START)/6_final.odb.hash $(ECO_START)/scan_chains.txt $(ECO_START_GUIDES) eco/frame_drop_edit.tcl $(ECO_TCL),THREADS=$(THREADS),\
		sh -c 'START_DB=$(ECO_START)/6_final.odb START_CHAINS=$(ECO_START)/scan_chains.txt START_GUIDES=$$(ls $(ECO_START_GUIDES) | sort -V | tail -n 1) $(OPENROAD) eco/frame_drop_edit.tcl')
	@cat $(BUILD)/7_1_edit_report.txt
	$(call stage,7_2_repair,$(BUILD)/7_2_repair.odb,$(BUILD)/7_1_edit.odb.hash eco/frame_drop_repair.tcl flow/extract.tcl $(ECO_TCL),THREADS=$(THREADS) $(ECO_WINDOW),\
		$(ECO_WINDOW) $(OPENROAD) eco/frame_drop_repair.tcl)
	@cat $(BUILD)/7_2_repair_report.txt
	$(call stage,6_final,$(BUILD)/6_final.odb,$(BUILD)/7_2_repair.odb.hash eco/frame_drop_final.tcl flow/report.tcl $(ECO_TCL),THREADS=$(THREADS),\
		sh -c '$(OPENROAD) eco/frame_drop_final.tcl && MODE=func $(OPENROAD) flow/report.tcl && MODE=shift $(OPENROAD) flow/report.tcl')
	@cat $(BUILD)/6_final_report.txt
	$(call stage,6_gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.odb.hash flow/gds.sh,,flow/gds.sh)


ECO_B_BUILD := build/senlis_rxp_revb_eco

.PHONY: eco-xcheck eco-checks-a eco-checks-b eco-compare-pins

# Four-state reset run of the patched copy
eco-xcheck: eco-source
	DESIGN_JSON=$(ECO_JSON) scripts/xcheck.sh

# SLVT share, port registers' clocks and clock slew, and scan shift through every chain, of revision A
eco-checks-a:
	$(MAKE) check-vt check-clocks BUILD=$(ECO_A_BUILD) CHECK_DB=$(ECO_A_BUILD)/6_final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_A_BUILD)/6_final.v SCAN_CHAINS=$(ECO_A_BUILD)/scan_chains.txt \
		SCAN_OUT_DIR=$(ECO_A_BUILD)/scan

# The same of revision B, whose chains are revision A's release 1.1 chains
eco-checks-b:
	$(MAKE) check-vt check-clocks BUILD=$(ECO_B_BUILD) CHECK_DB=$(ECO_B_BUILD)/6_final.odb
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_B_BUILD)/6_final.v SCAN_CHAINS=$(ECO_A_BUILD)/scan_chains.txt \
		SCAN_OUT_DIR=$(ECO_B_BUILD)/scan

# Pins of each release 1.1 layout against its revision's release 1.0 layout, and of the two revisions
eco-compare-pins:
	@$(call run_check,compare_pins,$(CHECKS_DIR)/eco_pins_a,compare_pins,REVISION_A_DB=$(REVISION_A_DB) REVISION_B_DB=$(ECO_A_BUILD)/6_final.odb)
	@$(call run_check,compare_pins,$(CHECKS_DIR)/eco_pins_b,compare_pins,REVISION_A_DB=$(REVISION_B_DB) REVISION_B_DB=$(ECO_B_BUILD)/6_final.odb)
	@$(call run_check,compare_pins,$(CHECKS_DIR)/eco_pins_ab,compare_pins,REVISION_A_DB=$(ECO_A_BUILD)/6_final.odb REVISION_B_DB=$(ECO_B_BUILD)/6_final.odb)
