# Own layout checks of the sign-off run

REVISION_A_DB ?= $(REVISION_A_BUILD)/6_final.odb
REVISION_B_DB ?= build/senlis_rxp_revb/6_final.odb
REVISION_A_SYNTH ?= $(REVISION_A_BUILD)/1_synth.v
FLOORPLAN_A_DB ?= $(REVISION_A_BUILD)/4_place.odb
FLOORPLAN_B_DB ?= build/senlis_rxp_revb/4_place.odb
ifeq ($(REVISION),B)
CHECK_DB ?= $(REVISION_B_DB)
else
CHECK_DB ?= $(REVISION_A_DB)
endif

# Extracted parasitics beside the database when there are any, or else estimates from the placement
CHECK_SPEF ?= $(wildcard $(CHECK_DB:.odb=.spef))
# Port registers within 5% of their clock's period of the mean arrival
SKEW_LIMIT_PCT ?= 5

CHECKS_DIR := build/checks
REVISION_CHECKS_DIR := $(CHECKS_DIR)/$(notdir $(BUILD))
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECK_ENV_COMMON := THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen
FLOORPLAN_B_ENV := REVISION=B REVISION_A_DIR=$(REVISION_A_BUILD) REVISION_A_DB=$(REVISION_A_DB) \
	SYNTH_NETLIST=$(REVISION_A_SYNTH) TARGET_UTILIZATION=55.6 TARGET_ASPECT=2.2222

.PHONY: check-vt check-clocks compare-pins check-floorplan-b checks-selftest

# Run a check script with its log and reports in one folder; true only when its last line is its PASS line.
# Arguments: script, folder, log name, settings.
run_check = { mkdir -p $(2); \
	{ OUT_DIR=$(2) $(CHECK_ENV_COMMON) $(4) $(OPENROAD) scripts/$(1).tcl; echo $$? > $(2)/$(3).status; } 2>&1 \
		| tee $(2)/$(3).log | grep --line-buffered "^$(1):"; \
	if [ "$$(cat $(2)/$(3).status)" = 0 ] && [ "$$(tail -n 1 $(2)/$(3).log)" = "$(1): PASS" ]; then true; else \
		grep -q "^$(1): FAIL (" $(2)/$(3).log || { tail -n 5 $(2)/$(3).log; echo "$(1): FAIL (no verdict, see $(2)/$(3).log)"; }; \
		false; fi; }

# SLVT share of the cells
check-vt:
	@$(call run_check,check_vt,$(REVISION_CHECKS_DIR),check_vt,DB=$(CHECK_DB))

# Port registers' clock arrival and clock slew in the functional mode, whose port budgets count from the
# mean arrival. In the shift mode scan_en reaches every flop, and no budget counts from the mean.
check-clocks:
	@$(call run_check,check_clocks,$(REVISION_CHECKS_DIR),check_clocks_func,DB=$(CHECK_DB) MODE=func SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT) \
		$(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)))

# South and west pins of both revisions at the same place, supply pins inside revision B's die
compare-pins:
	@$(call run_check,compare_pins,$(CHECKS_DIR),compare_pins,REVISION_A_DB=$(REVISION_A_DB) REVISION_B_DB=$(REVISION_B_DB))

# Revision B's placed design against its floorplan targets
check-floorplan-b:
	@$(call run_check,check_floorplan,$(CHECKS_DIR),check_floorplan_b,$(FLOORPLAN_B_ENV) PLACED_DB=$(FLOORPLAN_B_DB))

# Damage a copy of a database into $(SELFTEST_DIR)/damaged.odb. Arguments: damage, database, settings.
damage_copy = { mkdir -p $(SELFTEST_DIR); \
	if ! OUT_DIR=$(SELFTEST_DIR) $(CHECK_ENV_COMMON) DAMAGE=$(1) SOURCE_DB=$(2) SELFTEST=$(SELFTEST_DIR) \
		SYNTH_NETLIST=$(REVISION_A_SYNTH) $(3) $(OPENROAD) scripts/damage_floorplan.tcl > $(SELFTEST_DIR)/$(1).damage.log 2>&1; then \
		tail -n 5 $(SELFTEST_DIR)/$(1).damage.log; echo "checks-selftest: could not damage a copy of $(2) for $(1)"; exit 1; \
	fi; }

# Run a check on a damaged copy, which must fail with a line that holds the given text.
# Arguments: damage, script, settings, text.
expect_failure = { echo "checks-selftest: $(1), expecting $(2) to fail"; \
	if OUT_DIR=$(SELFTEST_DIR) $(CHECK_ENV_COMMON) $(3) $(OPENROAD) scripts/$(2).tcl > $(SELFTEST_DIR)/$(1).log 2>&1; then \
		echo "checks-selftest: $(2) passed the copy with $(1)"; exit 1; \
	fi; \
	if ! grep -qF '$(4)' $(SELFTEST_DIR)/$(1).log; then \
		tail -n 20 $(SELFTEST_DIR)/$(1).log; echo "checks-selftest: $(2) did not report '$(4)' for $(1)"; exit 1; \
	fi; \
	grep -F '$(4)' $(SELFTEST_DIR)/$(1).log | cut -c1-200; \
	tail -n 1 $(SELFTEST_DIR)/$(1).log | grep -vF '$(4)' | cut -c1-200; }

# Each new check fails once on a damaged copy
checks-selftest:
	@$(call damage_copy,slvt,$(CHECK_DB))
	@$(call expect_failure,slvt,check_vt,DB=$(SELFTEST_DIR)/damaged.odb,check_vt: FAIL)
	@$(call damage_copy,signal_pin,$(REVISION_A_DB))
	@$(call expect_failure,signal_pin,compare_pins,REVISION_A_DB=$(REVISION_A_DB) REVISION_B_DB=$(SELFTEST_DIR)/damaged.odb,ntf_valid moved)
	@$(call damage_copy,cell_in_halo,$(FLOORPLAN_A_DB),REVISION=A)
	@$(call expect_failure,cell_in_halo,check_floorplan,REVISION=A PLACED_DB=$(SELFTEST_DIR)/damaged.odb SYNTH_NETLIST=$(REVISION_A_SYNTH),FAIL halos:)
	@$(call damage_copy,aspect,$(FLOORPLAN_B_DB),REVISION=B)
	@$(call expect_failure,outline_b,check_floorplan,$(FLOORPLAN_B_ENV) PLACED_DB=$(SELFTEST_DIR)/damaged.odb,FAIL outline:)
	@$(call damage_copy,supply_pin_north,$(FLOORPLAN_B_DB),REVISION=B)
	@$(call expect_failure,supply_pin_north_b,check_floorplan,$(FLOORPLAN_B_ENV) PLACED_DB=$(SELFTEST_DIR)/damaged.odb,FAIL supply_pins:)
	@$(call damage_copy,cell_in_halo,$(FLOORPLAN_B_DB),REVISION=B)
	@$(call expect_failure,cell_in_halo_b,check_floorplan,$(FLOORPLAN_B_ENV) PLACED_DB=$(SELFTEST_DIR)/damaged.odb,FAIL halos:)
	@$(call damage_copy,clock_delay,$(CHECK_DB))
	@register=$$(sed -n 's/^damage_floorplan: [0-9]* buffers delay the clock of \(.*\) by .*/\1/p' $(SELFTEST_DIR)/clock_delay.damage.log); \
	$(call expect_failure,clock_delay,check_clocks,DB=$(SELFTEST_DIR)/damaged.odb MODE=func SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT),check_clocks: FAIL); \
	if ! grep -F "$$register " $(SELFTEST_DIR)/check_clocks_func.txt | grep -q ' over$$'; then \
		echo "checks-selftest: check_clocks did not find the delayed register $$register"; exit 1; \
	fi; \
	grep -F "$$register " $(SELFTEST_DIR)/check_clocks_func.txt
	@echo "checks-selftest: every damaged copy failed its check"
