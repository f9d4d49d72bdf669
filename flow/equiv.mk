# Reciprocal cone proof

EQUIV_PIVOT_DIR = build/equiv-pivot
EQUIV_PIVOT_THREADS = 4
EQUIV_PIVOT_PLANT = u_pivot.u_recip.correction_3[20]
EQUIV_UNIT = tools/equiv_unit.sh

.PHONY: equiv-pivot equiv-pivot-fault

# Prove the multiplier registers of the reciprocal in the final netlist, cone by cone
equiv-pivot: $(FINAL).v
	THREADS=$(EQUIV_PIVOT_THREADS) UNIT_CHECK=$(EQUIV_UNIT) tests/equiv/run_pivot.sh $(FINAL).v $(EQUIV_PIVOT_DIR)/proof

# Change one gate of a cone in a copy of the netlist, and pass only if both routes find it
equiv-pivot-fault: $(FINAL).v
	THREADS=$(EQUIV_PIVOT_THREADS) UNIT_CHECK=$(EQUIV_UNIT) PLANT='$(EQUIV_PIVOT_PLANT)' PIVOT_GROUPS=correction \
	    tests/equiv/run_pivot.sh $(FINAL).v $(EQUIV_PIVOT_DIR)/fault
