# Seeded faults of the testbench

.PHONY: bench-fault-selftest

BENCH_FAULT_DIR := build/bench_fault
BENCH_FAULT_RUN := +test=dr7_core_reset,reset_error_pulse

# Each gearbox error pulse keeps its value through a core reset, so its counter counts a word
# that came before the reset
bench-fault-selftest:
	tests/bench_fault.sh tests/cases/gearbox_error_sop_no_reset.patch '$(BENCH_FAULT_RUN)' 'ERR_SOP reads 1' \
	  $(BENCH_FAULT_DIR)/error_sop
	tests/bench_fault.sh tests/cases/gearbox_error_keep_no_reset.patch '$(BENCH_FAULT_RUN)' 'ERR_KEEP reads 1' \
	  $(BENCH_FAULT_DIR)/error_keep
	tests/bench_fault.sh tests/cases/gearbox_error_empty_no_reset.patch '$(BENCH_FAULT_RUN)' 'ERR_EMPTY reads 1' \
	  $(BENCH_FAULT_DIR)/error_empty
