# ============================================================================
# slice_bench.mk  Simulator command lines of the slice testbench
# ============================================================================

SLICE_SIM  ?= verilator
FLOW_HOME  ?= /opt/orfs/flow

# The RTL instantiates the kit's clock gate cell, so the kit's cell models
# are read as a library.
SLICE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# $(call slice_bench_build_verilator,OUT_DIR,SOURCES,DEFINES)
define slice_bench_build_verilator
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module txr_slice_tb $(addprefix +define+,$(3)) \
  -v $(SLICE_CELL_MODELS) $(2) \
  --Mdir $(1)/obj -o txr_slice_tb > $(1)/build.log 2>&1 \
  || { grep '%Error' $(1)/build.log | head -20; exit 1; }
endef

# $(call slice_bench_run_verilator,OUT_DIR,PLUSARGS)
slice_bench_run_verilator = $(1)/obj/txr_slice_tb $(2)

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
# Poppy compiles and runs in one call, so its build step only writes the
# source list.
define slice_bench_build_poppy
mkdir -p $(1)
printf '%s\n' -nospecify -timescale 1ns/1ps --threads 4 $(addprefix +define+,$(3)) \
  -v $(SLICE_CELL_MODELS) $(2) > $(1)/sources.f
endef

slice_bench_run_poppy = poppy sim -f $(1)/sources.f --top txr_slice_tb $(2)

# Simulator of the four-state runs of either bench, whose registers start
# unknown
FOUR_STATE_SIM ?= poppy

slice_bench_build = $(call slice_bench_build_$(SLICE_SIM),$(1),$(2),$(3))
slice_bench_run   = $(call slice_bench_run_$(SLICE_SIM),$(1),$(2))
