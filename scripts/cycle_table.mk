# CYCLE TABLE
# Records and cycles of the model and the RTL bench on every case, as tabled in the rebanking note
BUILD ?= build
THREADS ?= 4
CYCLE_TABLE := $(BUILD)/cycle_table

.PHONY: cycle-table cycle-table-selftest

cycle-table:
	@mkdir -p $(CYCLE_TABLE)
	@python3 scripts/cycle_table.py --work $(CYCLE_TABLE) --threads $(THREADS) \
		> $(CYCLE_TABLE)/table.rst; status=$$?; cat $(CYCLE_TABLE)/table.rst; exit $$status

# The bad copy drops record 99 of the workload and lowers its count to match, so only the
# comparison with the model and the bench can find it.
cycle-table-selftest:
	@rm -rf $(CYCLE_TABLE)/selftest && mkdir -p $(CYCLE_TABLE)/selftest
	@cp -r tests/cases $(CYCLE_TABLE)/selftest/cases
	@sed -i '101d' $(CYCLE_TABLE)/selftest/cases/workload/records.hex
	@sed -i '3s/.*/'"$$(printf '%08x' $$(( 0x$$(sed -n 3p tests/cases/workload/meta.hex) - 1 )))"'/' \
		$(CYCLE_TABLE)/selftest/cases/workload/meta.hex
	@if python3 scripts/cycle_table.py --cases $(CYCLE_TABLE)/selftest/cases --work $(CYCLE_TABLE)/selftest \
		--threads $(THREADS) > $(CYCLE_TABLE)/selftest/table.log 2>&1; then \
		echo "SELFTEST FAIL: cycle-table passed a case with a record removed"; exit 1; \
	else \
		grep -E '^(MISMATCH|cycle table)' $(CYCLE_TABLE)/selftest/table.log | cut -c1-160 | head -n 4; \
		echo "SELFTEST PASS: cycle-table failed on a case with a record removed"; \
	fi
