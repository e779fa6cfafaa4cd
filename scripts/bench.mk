# Top-level bench on the pattern SRAM model with a stuck bit

.PHONY: bench-fault

bench-fault:
	scripts/bench_fault.sh
