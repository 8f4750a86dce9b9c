UNITS := fp_fma fp_add fp_rsqrt fp_recip
VT ?= RVT

.PHONY: bench corrupt timing tables

bench:
	./run_bench.sh

# the bench must fail when one expected bit is flipped
corrupt:
	if ./run_bench.sh --corrupt fma > /dev/null 2>&1; then echo "corrupt vector passed"; exit 1; fi
	@echo "corrupt vector was reported"

timing:
	for unit in $(UNITS); do ./run_timing.sh $$unit $(VT) || exit 1; done

tables:
	cd ../../.. && python3 tests/unit/arith/gen_tables.py
