# Own checks of release 1.1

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
