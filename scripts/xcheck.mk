# Four-state reset check

XCHECK_NETLIST ?= build/senlis_rxp/1_synth.v

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-damage

# RTL of design.json, then the synthesized netlist, each with traffic after the walk
# Both always run, and a missing netlist fails; make synth builds it.
xcheck:
	@status=0; \
	scripts/xcheck.sh || status=1; \
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) || status=1; \
	if [ $$status -ne 0 ]; then echo "xcheck: RTL or netlist run failed, see build/xcheck"; fi; \
	exit $$status

xcheck-rtl:
	scripts/xcheck.sh

# Gate-level netlist with the kit's cell models
xcheck-netlist:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST)

# Copy of the RTL whose DMA output valid has lost its reset, which must fail
xcheck-damage:
	scripts/xcheck.sh --damage
