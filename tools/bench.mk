# The bench script gives the bench's top and file list on the command line.
BENCH_CACHE ?= build/tb/poppy
PLUSARGS ?= +test=workload

.PHONY: bench-sim
bench-sim:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_LIST)" || { echo "bench-sim needs BENCH_TOP and BENCH_LIST"; exit 1; }
	@mkdir -p $(BENCH_CACHE)
	poppy sim -f $(BENCH_LIST) --top $(BENCH_TOP) --threads 4 --cache $(BENCH_CACHE) -nospecify $(PLUSARGS)
