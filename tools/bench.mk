BENCH_TOP ?= kinghorn_rte_tb
BENCH_LIST ?= tb/bench.f
BENCH_CACHE ?= build/tb/poppy
PLUSARGS ?= +test=workload

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_CACHE)
	poppy sim -f $(BENCH_LIST) --top $(BENCH_TOP) --threads 4 --cache $(BENCH_CACHE) -nospecify $(PLUSARGS)
