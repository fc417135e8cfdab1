# senlis-rxp build

NUM_CTX ?= 4
# Threads of every tool run: the runs of record use eight, and a stage reruns when this changes
THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Revision A, or B, which starts from revision A's final netlist in a shorter die
REVISION ?= A
REVISION_A_BUILD := build/senlis_rxp
ifeq ($(REVISION),B)
BUILD := build/senlis_rxp_revb
else
BUILD := $(REVISION_A_BUILD)
endif
STAGE_ENV := OUT_DIR=$(BUILD) NUM_CTX=$(NUM_CTX) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) QT_QPA_PLATFORM=offscreen \
	REVISION=$(REVISION) REVISION_A_DIR=$(REVISION_A_BUILD)
YOSYS := yosys
OPENROAD := openroad -no_init -exit

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOOLS = $(shell $(YOSYS) -V; $(OPENROAD) -version)
STAGE_SCRIPTS := flow/common.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan pdn place ci-flow check-floorplan check-floorplan-selftest clean ci bench model early \
	scan scan-stitched cts shift-hold grt route final gds eco eco-route revb signoff

# Run a stage unless the hash of its inputs and settings equals the one kept beside its output.
# Arguments: stage name, output file, input files, settings, command.
define stage
	@mkdir -p $(BUILD)
	@hash=$$( { echo '$(4) $(TOOLS)'; cat $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ -f $(2).hash ] && [ "$$(cat $(2).hash)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, keeping $(2)"; \
	else \
		echo "$(1): running, log in $(BUILD)/$(1).log"; \
		start=$$(date +%s); \
		rm -f $(2).hash; \
		if ! $(STAGE_ENV) $(5) > $(BUILD)/$(1).log 2>&1; then \
			tail -n 30 $(BUILD)/$(1).log; \
			echo "$(1): FAILED"; \
			exit 1; \
		fi; \
		echo "$$hash" > $(2).hash; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Yosys keeps ABC's library cache under TMPDIR: give each build its own, away from other runs. ABC, which
# Yosys runs as a co-process, stalled at the mapping with TERM unset or dumb, so the stage names a terminal.
synth: export TMPDIR := $(abspath $(BUILD))/tmp
synth: export TERM := xterm
synth:
	@mkdir -p $(BUILD)/tmp
	$(call stage,1_synth,$(BUILD)/1_synth.v,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),NUM_CTX=$(NUM_CTX) THREADS=$(THREADS),$(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD)/synth_summary.txt

ifeq ($(REVISION),B)
# Revision B: revision A's final netlist without its clock tree and repair buffers, in a die 0.9 of revision A's height
floorplan:
	$(MAKE) final REVISION=A
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(REVISION_A_BUILD)/6_final.odb.hash flow/floorplan.tcl flow/revb_buffers.tcl constraints/pin_order.txt $(STAGE_SCRIPTS),THREADS=$(THREADS) REVISION=B,\
		sh -c '$(OPENROAD) flow/floorplan.tcl && $(OPENROAD) flow/revb_buffers.tcl')
	@cat $(BUILD)/2_floorplan_report.txt
else
floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v.hash flow/floorplan.tcl constraints/pin_order.txt $(STAGE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/2_floorplan_report.txt
endif

pdn: floorplan
	$(call stage,3_pdn,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb.hash flow/pdn.tcl $(STAGE_SCRIPTS),THREADS=$(THREADS) REVISION=$(REVISION),$(OPENROAD) flow/pdn.tcl)
	@cat $(BUILD)/3_pdn_report.txt

# Global placement and legalization, then setup repair in a session of its own
place: pdn
	$(call stage,4_1_place,$(BUILD)/4_1_place.odb,$(BUILD)/3_pdn.odb.hash flow/place.tcl $(STAGE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/4_1_place_report.txt
	$(call stage,4_place,$(BUILD)/4_place.odb,$(BUILD)/4_1_place.odb.hash flow/resize.tcl $(STAGE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/resize.tcl)
	@cat $(BUILD)/4_place_report.txt

# Scan chains stitched by location; revision B keeps revision A's chains, which its netlist carries
LATE_SCRIPTS := $(STAGE_SCRIPTS) flow/corners.tcl

# Share of the failing endpoints, in percent, that setup repair takes on after the tree; 0 repairs hold alone
SETUP_REPAIR_TNS ?= 100

ifeq ($(REVISION),B)
scan: place
	$(call stage,5_1_scan,$(BUILD)/5_1_scan.odb,$(BUILD)/4_place.odb.hash $(REVISION_A_BUILD)/scan_chains.txt,THREADS=$(THREADS),\
		sh -c 'cp $(BUILD)/4_place.odb $(BUILD)/5_1_scan.odb && cp $(REVISION_A_BUILD)/scan_chains.txt $(BUILD)/scan_chains.txt')
else
scan: place
	$(call stage,5_1_scan,$(BUILD)/5_1_scan.odb,$(BUILD)/4_place.odb.hash flow/scan.tcl $(STAGE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/scan.tcl)
	@cat $(BUILD)/5_1_scan_report.txt
endif

# Shift through every chain of the stitched netlist once the tree is built. Before the tree each
# clock port drives some 25,000 pins, and the check's trace of the chains' clocks takes hours.
scan-stitched: cts
	SCAN_OUT_DIR=$(BUILD)/scan scripts/scan_shift.sh $(BUILD)/5_2_cts.v $(BUILD)/scan_chains.txt

# Clock tree, then setup and hold repair at both corners; then the capture clock of the registers at the end
# of the longest paths is delayed (flow/skew.tcl)
CTS_SCRIPTS := flow/cts.tcl flow/skew.tcl
# Revision B's skew step delays revision A's register set (flow/skew.tcl reads REVISION for nothing else):
# with the plan registers alone delayed, revision B's global route of run 54 ended at -25.7 ps, its worst
# endpoints the descriptor cache's queue tails, as revision A's were before that set
CTS_SETTINGS :=
ifeq ($(REVISION),B)
CTS_SETTINGS := REVISION=A
endif
cts: scan
	$(call stage,5_2_cts,$(BUILD)/5_2_cts.odb,$(BUILD)/5_1_scan.odb.hash $(CTS_SCRIPTS) $(LATE_SCRIPTS),THREADS=$(THREADS) SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS)$(if $(CTS_SETTINGS), $(CTS_SETTINGS)),\
		sh -c 'for script in $(CTS_SCRIPTS); do SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS) $(CTS_SETTINGS) $(OPENROAD) $$script || exit 1; done')
	@cat $(BUILD)/5_2_cts_report.txt

# Hold repair in the shift mode, on its own
shift-hold: cts
	$(call stage,5_3_shift,$(BUILD)/5_3_shift.odb,$(BUILD)/5_2_cts.odb.hash flow/shift_hold.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/shift_hold.tcl)
	@cat $(BUILD)/5_3_shift_report.txt

# Global route, then setup and hold repair on its routes; revision B repairs with the layers' resistance
# and capacitance scaled to its routed extraction (factors of resistance, capacitance, via resistance)
GRT_SCRIPTS := flow/grt.tcl
GRT_SETTINGS :=
ifeq ($(REVISION),B)
REVB_WIRE_SCALE ?= 1.0,1.07,1.0
GRT_SCRIPTS := flow/revb_grt.tcl
GRT_SETTINGS := REVB_WIRE_SCALE=$(REVB_WIRE_SCALE)
endif
grt: shift-hold
	$(call stage,6_1_grt,$(BUILD)/6_1_grt.odb,$(BUILD)/5_3_shift.odb.hash $(GRT_SCRIPTS) $(LATE_SCRIPTS),THREADS=$(THREADS)$(if $(GRT_SETTINGS), $(GRT_SETTINGS)),\
		sh -c 'for script in $(GRT_SCRIPTS); do $(GRT_SETTINGS) $(OPENROAD) $$script || exit 1; done')
	@cat $(BUILD)/6_1_grt_report.txt

route: grt
	$(call stage,6_2_route,$(BUILD)/6_2_route.odb,$(BUILD)/6_1_grt.odb.hash flow/route.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/6_2_route_report.txt

# Threshold voltage swaps on the routed database for the last setup violations, with no wire changed
eco: route
	$(call stage,6_3_eco,$(BUILD)/6_3_eco.odb,$(BUILD)/6_2_route.odb.hash flow/eco.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/6_3_eco_report.txt

# Rounds of hold buffers, drive and setup repair on the routed database, with the touched nets routed again;
# a round's later routing attempts route every signal net again in a session of their own, and each routed
# round is closed by threshold voltage swaps of data cells; revision B's rounds also split register clock
# nets over their slew limit at the typical corner and swap clock buffers
ECO_ROUTE_SCRIPTS := flow/eco_route.sh flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_wires.tcl flow/eco.tcl
ifeq ($(REVISION),B)
ECO_ROUTE_SCRIPTS += flow/revb_eco_route.tcl flow/revb_swap.tcl flow/revb_clock_slew.tcl scripts/handoff_corners.tcl
endif
eco-route: eco
	$(call stage,6_4_eco,$(BUILD)/6_4_eco.odb,$(BUILD)/6_3_eco.odb.hash $(ECO_ROUTE_SCRIPTS) flow/extract.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),flow/eco_route.sh)
	@cat $(BUILD)/6_4_eco_report.txt

# Revision B: the paths between the two clocks timed with the clock ports undriven, as the tile drives
# them, and their data cells swapped where they miss the ECO's margin (flow/revb_xclk.tcl); its final stage
# then reads that database (flow/revb_final.tcl)
FINAL_FROM := eco-route
FINAL_INPUTS := $(BUILD)/6_4_eco.odb.hash
FINAL_TCL := flow/final.tcl
ifeq ($(REVISION),B)
xclk: eco-route
	$(call stage,6_5_xclk,$(BUILD)/6_5_xclk.odb,$(BUILD)/6_4_eco.odb.hash flow/revb_xclk.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),$(OPENROAD) flow/revb_xclk.tcl)
	@cat $(BUILD)/6_5_xclk_report.txt

FINAL_FROM := xclk
FINAL_INPUTS := $(BUILD)/6_5_xclk.odb.hash flow/revb_final.tcl
FINAL_TCL := flow/revb_final.tcl
endif

# Fill, final database, netlist, DEF, SDC, parasitics, reports and picture
final: $(FINAL_FROM)
	$(call stage,6_final,$(BUILD)/6_final.odb,$(FINAL_INPUTS) flow/final.tcl flow/report.tcl $(LATE_SCRIPTS),THREADS=$(THREADS),\
		sh -c '$(OPENROAD) $(FINAL_TCL) && MODE=func $(OPENROAD) flow/report.tcl && MODE=shift $(OPENROAD) flow/report.tcl')
	@cat $(BUILD)/6_final_report.txt

gds: final
	$(call stage,6_gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.odb.hash flow/gds.sh,,flow/gds.sh)

# Revision B to GDS
revb:
	$(MAKE) gds REVISION=B

# Floorplan and scan targets on the placed design; revision B is held to 55.6% and 20:9 on revision A's netlist
ifeq ($(REVISION),B)
CHECK_ENV := TARGET_UTILIZATION=55.6 TARGET_ASPECT=2.2222 SYNTH_NETLIST=$(REVISION_A_BUILD)/1_synth.v
endif

check-floorplan: place
	@$(STAGE_ENV) $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: check-floorplan

# Each check must fail once on a damaged copy of the placed design or of the synthesized netlist
SELFTEST := $(BUILD)/selftest
DAMAGES := north_pin:pins pin_order:pins macro_south:macro_orientation macro_in_strip:north_strip \
	aspect:aspect utilization:utilization plain_flop:scan_flops supply_pin:supply_pins routing_layer:routing_layers \
	cell_in_halo:halos

check-floorplan-selftest: place
	@mkdir -p $(SELFTEST)
	@for pair in $(DAMAGES); do \
		damage=$${pair%%:*}; check=$${pair#*:}; \
		echo "selftest: $$damage, expecting check $$check to fail"; \
		if ! $(STAGE_ENV) DAMAGE=$$damage SELFTEST=$(SELFTEST) $(OPENROAD) scripts/damage_floorplan.tcl > $(SELFTEST)/$$damage.damage.log 2>&1; then \
			tail -n 5 $(SELFTEST)/$$damage.damage.log; echo "selftest: could not damage a copy for $$damage"; exit 1; \
		fi; \
		if $(STAGE_ENV) PLACED_DB=$(SELFTEST)/damaged.odb SYNTH_NETLIST=$(SELFTEST)/damaged.v \
			$(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/$$damage.log 2>&1; then \
			echo "selftest: check_floorplan passed the copy with $$damage"; exit 1; \
		fi; \
		if ! grep -q "FAIL $$check:" $(SELFTEST)/$$damage.log; then \
			cat $(SELFTEST)/$$damage.log; echo "selftest: $$damage did not fail check $$check"; exit 1; \
		fi; \
		grep "FAIL $$check:" $(SELFTEST)/$$damage.log | cut -c1-160; \
	done
	@echo "selftest: every damaged copy failed its check"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Bench, coverage and mutants on the RTL through the sign-off command; items still open stand in signoff/pending
SIGNOFF_A := signoff/senlis_rxp.toml

bench:
	signoff run $(SIGNOFF_A) --only lock,design,bench,coverage,mutants -j 6

# Constraints and taps of the placed design, every mode and corner
early: place
	signoff run $(SIGNOFF_A) --early $(BUILD)/4_place.odb

# Continuous integration: bench, flow through placement with its checks, early sign-off
ci:
	$(MAKE) -j 3 ci-parts
	@echo "ci: done"

# The bench runs beside the flow, so that CI stays near 20 minutes
ci-parts: bench ci-flow early

include scripts/xcheck.mk
include scripts/scan_shift.mk
include scripts/signoff_checks.mk

# Both revisions to GDS, the sign-off command on each, and the project's own checks (scripts/signoff.sh)
SIGNOFF_B := signoff/senlis_rxp_revb.toml
REVISION_B_BUILD := build/senlis_rxp_revb

signoff:
	SIGNOFF_A=$(SIGNOFF_A) SIGNOFF_B=$(SIGNOFF_B) REVISION_B_BUILD=$(REVISION_B_BUILD) THREADS=$(THREADS) \
		scripts/signoff.sh

clean:
	rm -rf $(BUILD)

# Hand-off views of both revisions into build/handoff, with the manifest and pin tables kept in handoff/.
# A revision's GDS is built when it is missing and otherwise taken as it stands, because the stages' hashes
# include THREADS, and a hand-off at another thread count than the run's would rebuild the whole flow.
# HANDOFF_A and HANDOFF_B may name other folders of final views, and HANDOFF_RECORD another folder for
# the kept files. HANDOFF_RUN_A and HANDOFF_RUN_B name the runs.
HANDOFF_A ?= $(REVISION_A_BUILD)
HANDOFF_B ?= $(REVISION_B_BUILD)
HANDOFF_RECORD ?= handoff
# Revisions to hand off: a hand-off of one revision writes its views but compares no pins, and so fails
HANDOFF_REVISIONS ?= A B

.PHONY: handoff

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_$(revision))/6_final.gds)
	HANDOFF_A=$(HANDOFF_A) HANDOFF_B=$(HANDOFF_B) HANDOFF_RECORD=$(HANDOFF_RECORD) THREADS=$(THREADS) \
		HANDOFF_REVISIONS='$(HANDOFF_REVISIONS)' HANDOFF_RUN_A='$(HANDOFF_RUN_A)' HANDOFF_RUN_B='$(HANDOFF_RUN_B)' \
		scripts/handoff.sh

$(REVISION_A_BUILD)/6_final.gds:
	$(MAKE) gds

$(REVISION_B_BUILD)/6_final.gds:
	$(MAKE) revb
