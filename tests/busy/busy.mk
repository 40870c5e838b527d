# Busy with and without the stale count
# Include from the Makefile after SRC is set. The checks read the patched
# RTL that the sources stage writes. The late-snapshot run puts one more hclk flop
# in front of the slave's snapshot synchroniser and must end in a
# counterexample, which shows that the comparison can see a difference.
BUSY_BUILD = $(BUILD)/busy

.PHONY: check-busy busy-mutant

busy-mutant: sources
	mkdir -p $(BUSY_BUILD)
	sed -e 's/^module vq_ahb_slave /module vq_ahb_slave_mutant /' \
	  -e 's/ || (status_stale_d != 3.d0);$$/;/' \
	  $(SRC)/rtl/vq_ahb_slave.sv > $(BUSY_BUILD)/vq_ahb_slave_mutant.sv
	test "$$(diff $(SRC)/rtl/vq_ahb_slave.sv $(BUSY_BUILD)/vq_ahb_slave_mutant.sv | grep -c '^>')" = 2

check-busy: busy-mutant
	sby -f -d $(BUSY_BUILD)/bmc tests/busy/busy_stale.sby bmc
	status=0; sby -f -d $(BUSY_BUILD)/late_snapshot tests/busy/busy_stale.sby late_snapshot || status=$$?; \
	  if [ $$status != 2 ]; then echo "FAIL: the late snapshot gave no counterexample" >&2; exit 1; fi
