# ============================================================================
# Makefile  Build, test and sign-off targets of Blencathra-TXR
# ============================================================================

.DEFAULT_GOAL := help

help:
	@echo "targets: see README.rst"

-include tools/flow.mk
-include mk/flow.mk
-include tools/bench.mk
-include mk/bench.mk
-include mk/model.mk
-include mk/ci.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/eco_bench.mk
-include mk/metal_bench.mk
-include mk/metal.mk
-include mk/metal_flow.mk
-include mk/assertions.mk
-include mk/slice_bench.mk
-include tools/slice_bench.mk
-include tools/checks.mk
-include mk/checks.mk
-include tools/equiv.mk
-include mk/equiv.mk
-include tools/early.mk
-include mk/early.mk
-include tools/flat.mk
-include mk/flat.mk
-include mk/hold_classes.mk
-include mk/spread.mk
-include mk/grade.mk
-include mk/revision_b.mk
-include mk/power.mk
-include mk/b_bench.mk
-include mk/map_bench.mk
