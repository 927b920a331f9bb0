# ============================================================================
# eco_bench.mk  Testbench runs of the ECO revision
# ============================================================================

ECO_SLICE_BENCH_BUILD := build/eco/bench_slice
ECO_TOP_BENCH_BUILD   := build/eco/bench_top

.PHONY: bench-slice-eco bench-top-eco

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The base targets run again on the patched copy. The design description and
# build folder are given on the command line, because the base makefiles set
# them with := and name their build stamps after them.
bench-slice-eco: eco-sources
	$(MAKE) --no-print-directory bench-slice \
	  SLICE_BENCH_DESIGN=designs/txr_slice-eco.json \
	  SLICE_BENCH_BUILD=$(ECO_SLICE_BENCH_BUILD)

bench-top-eco: eco-sources
	$(MAKE) --no-print-directory bench-top \
	  TOP_BENCH_DESIGN=designs/txr_top-eco.json \
	  TOP_BENCH_BUILD=$(ECO_TOP_BENCH_BUILD)
